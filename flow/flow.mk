# SETTINGS
PNR_BUILD   ?= build/pnr
PNR_NETLIST ?= build/synth/fxe.v
PNR_SDC     ?= constraints/fxe_func.sdc
PNR_SHIFT_SDC ?= constraints/fxe_shift.sdc
export PNR_BUILD PNR_NETLIST PNR_SDC PNR_SHIFT_SDC

OPENROAD ?= openroad -no_init -threads 4 -exit
pnr_command = $(or $(PNR),$(error PNR, the place and route command, is not set))
pnr_common := flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: pnr-floorplan pnr-power pnr-scan pnr-slice pnr-place pnr-clock pnr-route pnr-eco pnr-finish pnr-gds pnr-picture \
	pnr-final-picture pnr-check pnr-slice-report pnr-ci FORCE
FORCE:

# A stage runs again only when the content of an input changes. Its digest is
# rewritten, and so made newer, only when the checksums differ.
define pnr_digest
	@mkdir -p $(@D)
	@{ echo "netlist $(PNR_NETLIST) constraints $(PNR_SDC)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define pnr_run
	@mkdir -p $(PNR_BUILD)/logs
	$(pnr_command) $(1) > $(PNR_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(PNR_BUILD)/logs/$(2).log; exit 1; }
endef

# FLOORPLAN
$(PNR_BUILD)/1_floorplan.digest: flow/fxe/floorplan.tcl $(pnr_common) $(PNR_NETLIST) $(PNR_SDC) FORCE
	$(pnr_digest)
$(PNR_BUILD)/1_floorplan.odb: $(PNR_BUILD)/1_floorplan.digest
	$(call pnr_run,flow/fxe/floorplan.tcl,1_floorplan)

# POWER GRID
$(PNR_BUILD)/2_power.digest: flow/fxe/power.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/1_floorplan.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/2_power.odb: $(PNR_BUILD)/2_power.digest
	$(call pnr_run,flow/fxe/power.tcl,2_power)

# SCAN REGISTERS
$(PNR_BUILD)/3_scan.digest: flow/fxe/scan.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/2_power.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/3_scan.odb: $(PNR_BUILD)/3_scan.digest
	$(call pnr_run,flow/fxe/scan.tcl,3_scan)

# SLICE PLACEMENT
$(PNR_BUILD)/4_slice.digest: flow/fxe/slice.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/3_scan.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/4_slice.odb: $(PNR_BUILD)/4_slice.digest
	$(call pnr_run,flow/fxe/slice.tcl,4_slice)
$(PNR_BUILD)/slice_sites.tsv: $(PNR_BUILD)/4_slice.odb ;

# GLOBAL AND DETAILED PLACEMENT
$(PNR_BUILD)/5_place.digest: flow/fxe/place.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/4_slice.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/5_place.odb: $(PNR_BUILD)/5_place.digest
	$(call pnr_run,flow/fxe/place.tcl,5_place)

# CLOCK TREE
$(PNR_BUILD)/6_clock.digest: flow/fxe/clock.tcl $(pnr_common) $(PNR_HOOKS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_BUILD)/5_place.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/6_clock.odb: $(PNR_BUILD)/6_clock.digest
	$(call pnr_run,flow/fxe/clock.tcl,6_clock)

# GLOBAL AND DETAILED ROUTE
$(PNR_BUILD)/7_route.digest: flow/fxe/route.tcl $(pnr_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_BUILD)/6_clock.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/7_route.odb: $(PNR_BUILD)/7_route.digest
	$(call pnr_run,flow/fxe/route.tcl,7_route)

# ECO ON THE ROUTED DATABASE
$(PNR_BUILD)/8_eco.digest: flow/fxe/eco.tcl $(pnr_common) $(wildcard flow/fxe/eco/*.tcl) $(PNR_SDC) $(PNR_SHIFT_SDC) \
	  $(PNR_BUILD)/7_route.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/8_eco.odb: $(PNR_BUILD)/8_eco.digest
	$(call pnr_run,flow/fxe/eco.tcl,8_eco)

# FILL AND FINAL CHECKS
$(PNR_BUILD)/final.digest: flow/fxe/finish.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/8_eco.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/final.odb: $(PNR_BUILD)/final.digest
	$(call pnr_run,flow/fxe/finish.tcl,9_finish)
$(PNR_BUILD)/final.def $(PNR_BUILD)/final.v: $(PNR_BUILD)/final.odb ;

# GDS
# The platform ships no layout of the SRAM, which stays an empty cell.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# As the stages, the merge runs again only when the content of an input
# changes, so that a fresh checkout keeps the GDS that sign-off judged.
define file_digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_BUILD)/gds.digest: $(PNR_BUILD)/final.def flow/fxe/gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(file_digest)
$(PNR_BUILD)/final.gds: $(PNR_BUILD)/gds.digest
	GDS_DEF=$(PNR_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(PNR_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(PNR_BUILD)/logs/final_gds.log; exit 1; }

# PICTURE AND CHECKS
$(PNR_BUILD)/reports/5_place.png: $(PNR_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(PNR_BUILD)/logs/5_picture.log 2>&1

$(PNR_BUILD)/reports/final.png: $(PNR_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(PNR_BUILD)/logs/final_picture.log 2>&1

pnr-floorplan: $(PNR_BUILD)/1_floorplan.odb
pnr-power: $(PNR_BUILD)/2_power.odb
pnr-scan: $(PNR_BUILD)/3_scan.odb
pnr-slice: $(PNR_BUILD)/4_slice.odb
pnr-place: $(PNR_BUILD)/5_place.odb
pnr-clock: $(PNR_BUILD)/6_clock.odb
pnr-route: $(PNR_BUILD)/7_route.odb
pnr-eco: $(PNR_BUILD)/8_eco.odb
pnr-finish: $(PNR_BUILD)/final.odb
pnr-gds: $(PNR_BUILD)/final.gds
pnr-picture: $(PNR_BUILD)/reports/5_place.png
pnr-final-picture: $(PNR_BUILD)/reports/final.png

pnr-check: $(PNR_BUILD)/5_place.odb
	FLOORPLAN_DEF=$(PNR_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

SLICE_DATABASE ?= $(PNR_BUILD)/5_place.odb
pnr-slice-report: $(SLICE_DATABASE)
	SLICE_DATABASE=$(SLICE_DATABASE) $(pnr_command) scripts/report_slice.tcl

pnr-ci: pnr-check pnr-slice-report pnr-picture
