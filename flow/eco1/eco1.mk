# RELEASE 1.1 LAYOUT
# The edge-flag ECO on the routed release 1.0 database in $(PNR_BUILD). Each
# stage reads the one before it and runs again only when the content of an
# input changes, as the release 1.0 stages do.
ECO_BUILD ?= build/eco1/pnr
ECO_SYNTH_DIR ?= build/eco1/synth
eco_common := flow/eco1/setup.tcl flow/eco1/eco_lib.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
eco_env := PNR_BUILD=$(ECO_BUILD) ECO_BASE=$(PNR_BUILD)

.PHONY: eco-compare eco-change eco-spares eco-repair eco-route eco-finish eco-gds eco-picture

define eco_digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define eco_run
	@mkdir -p $(ECO_BUILD)/logs
	$(eco_env) $(pnr_command) $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef

# NETLIST COMPARISON
# Registers are paired by name between the routed release 1.0 netlist and the
# patched RTL's netlist, and the patch copies the cones of the new and changed
# registers.
$(ECO_BUILD)/patch.digest: flow/eco1/compare_netlists.py $(PNR_BUILD)/final.v $(ECO_SYNTH_DIR)/fxe.v FORCE
	$(eco_digest)
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.digest
	@mkdir -p $(ECO_BUILD)/reports
	python3 flow/eco1/compare_netlists.py --base $(PNR_BUILD)/final.v --new $(ECO_SYNTH_DIR)/fxe.v \
	  --liberty $(shell cat $(ECO_SYNTH_DIR)/libraries.txt) --tcl $@.new --report $(ECO_BUILD)/reports/compare.rpt \
	  > $(ECO_BUILD)/compare.log 2>&1 || { cat $(ECO_BUILD)/compare.log; exit 1; }
	mv $@.new $@

# FUNCTIONAL CHANGE
$(ECO_BUILD)/e1_change.digest: flow/eco1/change.tcl $(eco_common) $(ECO_BUILD)/patch.tcl \
	  $(PNR_BUILD)/final.odb $(PNR_BUILD)/slice_sites.tsv FORCE
	$(eco_digest)
$(ECO_BUILD)/e1_change.odb: $(ECO_BUILD)/e1_change.digest
	$(call eco_run,flow/eco1/change.tcl,e1_change)

# SPARE CELLS
$(ECO_BUILD)/e2_spares.digest: flow/eco1/spares.tcl $(wildcard flow/eco1/spares_lib.tcl) $(eco_common) \
	  $(ECO_BUILD)/e1_change.odb FORCE
	$(eco_digest)
$(ECO_BUILD)/e2_spares.odb: $(ECO_BUILD)/e2_spares.digest
	$(call eco_run,flow/eco1/spares.tcl,e2_spares)

# HOLD AND SETUP ON THE CHANGE
$(ECO_BUILD)/e3_repair.digest: flow/eco1/repair.tcl $(eco_common) constraints/fxe_func.sdc constraints/fxe_shift.sdc \
	  $(ECO_BUILD)/e2_spares.odb FORCE
	$(eco_digest)
$(ECO_BUILD)/e3_repair.odb: $(ECO_BUILD)/e3_repair.digest
	$(call eco_run,flow/eco1/repair.tcl,e3_repair)

# INCREMENTAL ROUTE
$(ECO_BUILD)/e4_route.digest: flow/eco1/route.tcl $(eco_common) $(ECO_BUILD)/e3_repair.odb FORCE
	$(eco_digest)
$(ECO_BUILD)/e4_route.odb: $(ECO_BUILD)/e4_route.digest
	$(call eco_run,flow/eco1/route.tcl,e4_route)

# FILL AND FINAL CHECKS
$(ECO_BUILD)/final.digest: flow/eco1/finish.tcl $(eco_common) constraints/fxe_func.sdc $(ECO_BUILD)/e4_route.odb FORCE
	$(eco_digest)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.digest
	$(call eco_run,flow/eco1/finish.tcl,final)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb ;

# GDS AND PICTURE
$(ECO_BUILD)/gds.digest: $(ECO_BUILD)/final.def flow/fxe/gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(file_digest)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.digest
	GDS_DEF=$(ECO_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(ECO_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/final_gds.log; exit 1; }

$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(ECO_BUILD)/logs/final_picture.log 2>&1

# Slice sites of release 1.0 and of the ECO, for the slice report of the ECO layout.
$(ECO_BUILD)/slice_sites.tsv: $(PNR_BUILD)/slice_sites.tsv $(ECO_BUILD)/final.odb
	cat $(PNR_BUILD)/slice_sites.tsv > $@
	tail -n +2 $(ECO_BUILD)/eco_sites.tsv >> $@

eco-compare: $(ECO_BUILD)/patch.tcl
eco-change: $(ECO_BUILD)/e1_change.odb
eco-spares: $(ECO_BUILD)/e2_spares.odb
eco-repair: $(ECO_BUILD)/e3_repair.odb
eco-route: $(ECO_BUILD)/e4_route.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final.png $(ECO_BUILD)/slice_sites.tsv

# PICTURE OF THE CHANGE
# The committed picture is generated here from the ECO layout: edge-flag cells
# and their delay buffers in red, spare cells in blue.
doc/images/fxe_eco1_cells.png: $(ECO_BUILD)/final.def flow/eco1/picture.py
	mkdir -p $(@D)
	python3 flow/eco1/picture.py --def $(ECO_BUILD)/final.def --svg $(ECO_BUILD)/reports/eco1_cells.svg \
	  --lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	convert $(ECO_BUILD)/reports/eco1_cells.svg -colors 64 $@

eco-picture: doc/images/fxe_eco1_cells.png
