# RELEASE 1.2 LAYOUT
# The phase reset ECO, in metal only, on the routed release 1.1 database in
# $(ECO_BUILD). Each stage reads the one before it and runs again only when
# the content of an input changes.
ECO2_BUILD ?= build/eco2/pnr
eco2_common := flow/eco2/setup.tcl flow/eco2/eco2_lib.tcl flow/eco1/eco_lib.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
eco2_env := PNR_BUILD=$(ECO2_BUILD) ECO_BASE=$(ECO_BUILD)

.PHONY: eco2-compare eco2-patch eco2-route eco2-finish eco2-gds

# $(1) script, $(2) log name
define eco2_run
	@mkdir -p $(ECO2_BUILD)/logs
	$(eco2_env) $(pnr_command) $(1) > $(ECO2_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(ECO2_BUILD)/logs/$(2).log; exit 1; }
endef

# NETLIST COMPARISON
# Registers are paired by RTL name between the routed release 1.1 netlist
# and the release 1.2 netlist, and each changed one gets its new next state
# as a function of routed nets.
$(ECO2_BUILD)/functions.digest: flow/eco2/compare_netlists.py flow/eco1/compare_netlists.py \
	  $(ECO_BUILD)/final.v $(ECO2_SYNTH_DIR)/fxe.v FORCE
	$(eco_digest)
$(ECO2_BUILD)/functions.json: $(ECO2_BUILD)/functions.digest
	@mkdir -p $(ECO2_BUILD)/reports
	python3 flow/eco2/compare_netlists.py --base $(ECO_BUILD)/final.v --new $(ECO2_SYNTH_DIR)/fxe.v \
	  --liberty $(shell cat $(ECO2_SYNTH_DIR)/libraries.txt) --json $@.new --report $(ECO2_BUILD)/reports/compare.rpt \
	  > $(ECO2_BUILD)/compare.log 2>&1 || { cat $(ECO2_BUILD)/compare.log; exit 1; }
	mv $@.new $@

# SPARE REWIRING
$(ECO2_BUILD)/p1_patch.digest: flow/eco2/patch.tcl flow/eco2/plan_spares.py $(eco2_common) \
	  constraints/fxe_func.sdc constraints/fxe_shift.sdc $(ECO2_BUILD)/functions.json \
	  $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/spare_cells.tsv FORCE
	$(eco_digest)
$(ECO2_BUILD)/p1_patch.odb: $(ECO2_BUILD)/p1_patch.digest
	$(call eco2_run,flow/eco2/patch.tcl,p1_patch)
$(ECO2_BUILD)/spare_cells.tsv $(ECO2_BUILD)/spare_patch.tcl: $(ECO2_BUILD)/p1_patch.odb ;

# INCREMENTAL ROUTE ON M1 TO M5
$(ECO2_BUILD)/p2_route.digest: flow/eco2/route.tcl $(eco2_common) $(ECO2_BUILD)/p1_patch.odb FORCE
	$(eco_digest)
$(ECO2_BUILD)/p2_route.odb: $(ECO2_BUILD)/p2_route.digest
	$(call eco2_run,flow/eco2/route.tcl,p2_route)

# FINAL CHECKS AND TIMING
$(ECO2_BUILD)/final.digest: flow/eco2/finish.tcl $(eco2_common) constraints/fxe_func.sdc constraints/fxe_shift.sdc \
	  $(ECO2_BUILD)/p2_route.odb FORCE
	$(eco_digest)
$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.digest
	$(call eco2_run,flow/eco2/finish.tcl,final)
$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v: $(ECO2_BUILD)/final.odb ;

# GDS AND PICTURE
$(ECO2_BUILD)/gds.digest: $(ECO2_BUILD)/final.def flow/fxe/gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(file_digest)
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/gds.digest
	GDS_DEF=$(ECO2_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(ECO2_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/logs/final_gds.log; exit 1; }

$(ECO2_BUILD)/reports/final.png: $(ECO2_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(ECO2_BUILD)/logs/final_picture.log 2>&1

# The slice sites of release 1.1 hold, since no cell moves.
$(ECO2_BUILD)/slice_sites.tsv: $(ECO_BUILD)/slice_sites.tsv $(ECO2_BUILD)/final.odb
	cp $< $@

eco2-compare: $(ECO2_BUILD)/functions.json
eco2-patch: $(ECO2_BUILD)/p1_patch.odb
eco2-route: $(ECO2_BUILD)/p2_route.odb
eco2-finish: $(ECO2_BUILD)/final.odb
eco2-gds: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/reports/final.png $(ECO2_BUILD)/slice_sites.tsv

# Written by the release 1.1 spare stage.
$(ECO_BUILD)/spare_cells.tsv: $(ECO_BUILD)/e2_spares.odb ;

# PICTURE OF THE CHANGE
# The committed close-up is generated here from the ECO layout: patched
# registers in red, the spares that serve them in blue, rewired nets by layer.
doc/images/fxe_eco2_change.png: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/spare_cells.tsv flow/eco2/picture.py flow/eco1/picture.py
	mkdir -p $(@D)
	python3 flow/eco2/picture.py --def $(ECO2_BUILD)/final.def --spares $(ECO2_BUILD)/spare_cells.tsv \
	  --nets $(ECO2_BUILD)/reports/p1_patch.rpt --svg $(ECO2_BUILD)/reports/eco2_change.svg --width 480 \
	  --lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	convert $(ECO2_BUILD)/reports/eco2_change.svg -colors 64 $@

eco2-picture: doc/images/fxe_eco2_change.png
.PHONY: eco2-picture
