# SETTINGS
PNR_BUILD   ?= build/pnr
PNR_NETLIST ?= build/synth/fxe.v
PNR_SDC     ?= constraints/fxe_func.sdc
export PNR_BUILD PNR_NETLIST PNR_SDC

OPENROAD ?= openroad -no_init -threads 4 -exit
pnr_command = $(or $(PNR),$(error PNR, the place and route command, is not set))
pnr_common := flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: pnr-floorplan pnr-power pnr-scan pnr-slice pnr-place pnr-picture pnr-check pnr-slice-report pnr-ci FORCE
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

# GLOBAL AND DETAILED PLACEMENT
$(PNR_BUILD)/5_place.digest: flow/fxe/place.tcl $(pnr_common) $(PNR_SDC) $(PNR_BUILD)/4_slice.odb FORCE
	$(pnr_digest)
$(PNR_BUILD)/5_place.odb: $(PNR_BUILD)/5_place.digest
	$(call pnr_run,flow/fxe/place.tcl,5_place)

# PICTURE AND CHECKS
$(PNR_BUILD)/reports/5_place.png: $(PNR_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(PNR_BUILD)/logs/5_picture.log 2>&1

pnr-floorplan: $(PNR_BUILD)/1_floorplan.odb
pnr-power: $(PNR_BUILD)/2_power.odb
pnr-scan: $(PNR_BUILD)/3_scan.odb
pnr-slice: $(PNR_BUILD)/4_slice.odb
pnr-place: $(PNR_BUILD)/5_place.odb
pnr-picture: $(PNR_BUILD)/reports/5_place.png

pnr-check: $(PNR_BUILD)/5_place.odb
	FLOORPLAN_DEF=$(PNR_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

SLICE_DATABASE ?= $(PNR_BUILD)/5_place.odb
pnr-slice-report: $(SLICE_DATABASE)
	SLICE_DATABASE=$(SLICE_DATABASE) $(pnr_command) scripts/report_slice.tcl

pnr-ci: pnr-check pnr-slice-report pnr-picture
