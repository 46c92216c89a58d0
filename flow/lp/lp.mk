# RELEASE 2.0 LAYOUT
# A new layout of the release 2.0 netlist inside the outline and pins of
# release 1.2. The stages that release 2.0 leaves as they were (power grid,
# scan registers, slice placement and the routed hold round) run the release
# 1.0 scripts on this build folder. Each stage runs again only when the
# content of an input changes.
LP_BUILD ?= build/lp/pnr
LP_NETLIST ?= $(LP_SYNTH_DIR)/fxe.v
LP_BASE ?= build/eco2/pnr
lp_common := flow/lp/setup.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
lp_env := PNR_BUILD=$(LP_BUILD) PNR_NETLIST=$(LP_NETLIST) LP_BASE_DEF=$(LP_BASE)/final.def

.PHONY: lp-floorplan lp-power lp-scan lp-slice lp-place lp-clock lp-route lp-eco lp-recover lp-finish lp-gds \
	lp-picture lp-final-picture lp-spare-list lp-check lp-slice-report

define lp_digest
	@mkdir -p $(@D)
	@{ echo "netlist $(LP_NETLIST) base $(LP_BASE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define lp_run
	@mkdir -p $(LP_BUILD)/logs
	$(lp_env) $(pnr_command) $(1) > $(LP_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(LP_BUILD)/logs/$(2).log; exit 1; }
endef

# FLOORPLAN FROM RELEASE 1.2
$(LP_BUILD)/1_floorplan.digest: flow/lp/floorplan.tcl $(lp_common) $(LP_NETLIST) $(LP_BASE)/final.def $(PNR_SDC) FORCE
	$(lp_digest)
$(LP_BUILD)/1_floorplan.odb: $(LP_BUILD)/1_floorplan.digest
	$(call lp_run,flow/lp/floorplan.tcl,1_floorplan)

# POWER GRID
$(LP_BUILD)/2_power.digest: flow/fxe/power.tcl $(lp_common) $(PNR_SDC) $(LP_BUILD)/1_floorplan.odb FORCE
	$(lp_digest)
$(LP_BUILD)/2_power.odb: $(LP_BUILD)/2_power.digest
	$(call lp_run,flow/fxe/power.tcl,2_power)

# SCAN REGISTERS
$(LP_BUILD)/3_scan.digest: flow/fxe/scan.tcl $(lp_common) $(PNR_SDC) $(LP_BUILD)/2_power.odb FORCE
	$(lp_digest)
$(LP_BUILD)/3_scan.odb: $(LP_BUILD)/3_scan.digest
	$(call lp_run,flow/fxe/scan.tcl,3_scan)

# SLICE PLACEMENT
$(LP_BUILD)/4_slice.digest: flow/fxe/slice.tcl $(lp_common) $(PNR_SDC) $(LP_BUILD)/3_scan.odb FORCE
	$(lp_digest)
$(LP_BUILD)/4_slice.odb: $(LP_BUILD)/4_slice.digest
	$(call lp_run,flow/fxe/slice.tcl,4_slice)
$(LP_BUILD)/slice_sites.tsv: $(LP_BUILD)/4_slice.odb ;

# SPARE FIELD, GLOBAL AND DETAILED PLACEMENT
$(LP_BUILD)/5_place.digest: flow/lp/place.tcl flow/eco1/spares_lib.tcl $(lp_common) $(PNR_SDC) $(LP_BUILD)/4_slice.odb FORCE
	$(lp_digest)
$(LP_BUILD)/5_place.odb: $(LP_BUILD)/5_place.digest
	$(call lp_run,flow/lp/place.tcl,5_place)
$(LP_BUILD)/spare_cells.tsv: $(LP_BUILD)/5_place.odb ;

# CLOCK TREE
$(LP_BUILD)/6_clock.digest: flow/lp/clock.tcl $(lp_common) $(PNR_HOOKS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(LP_BUILD)/5_place.odb FORCE
	$(lp_digest)
$(LP_BUILD)/6_clock.odb: $(LP_BUILD)/6_clock.digest
	$(call lp_run,flow/lp/clock.tcl,6_clock)

# GLOBAL AND DETAILED ROUTE
$(LP_BUILD)/7_route.digest: flow/lp/route.tcl $(lp_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(LP_BUILD)/6_clock.odb FORCE
	$(lp_digest)
$(LP_BUILD)/7_route.odb: $(LP_BUILD)/7_route.digest
	$(call lp_run,flow/lp/route.tcl,7_route)

# HOLD ON EXTRACTED WIRES
$(LP_BUILD)/8_eco.digest: flow/lp/eco.tcl flow/fxe/eco.tcl $(lp_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(LP_BUILD)/7_route.odb FORCE
	$(lp_digest)
$(LP_BUILD)/8_eco.odb: $(LP_BUILD)/8_eco.digest
	$(call lp_run,flow/lp/eco.tcl,8_eco)

# POWER AND AREA RECOVERY
$(LP_BUILD)/9_recover.digest: flow/lp/recover.tcl $(lp_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(LP_BUILD)/8_eco.odb FORCE
	$(lp_digest)
$(LP_BUILD)/9_recover.odb: $(LP_BUILD)/9_recover.digest
	$(call lp_run,flow/lp/recover.tcl,9_recover)

# FILL AND FINAL CHECKS
$(LP_BUILD)/final.digest: flow/lp/finish.tcl $(lp_common) $(PNR_SDC) $(LP_BUILD)/9_recover.odb FORCE
	$(lp_digest)
$(LP_BUILD)/final.odb: $(LP_BUILD)/final.digest
	$(call lp_run,flow/lp/finish.tcl,10_finish)
$(LP_BUILD)/final.def $(LP_BUILD)/final.v: $(LP_BUILD)/final.odb ;

# GDS
$(LP_BUILD)/final.gds: $(LP_BUILD)/final.odb flow/fxe/gds.py
	GDS_DEF=$(LP_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(LP_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(LP_BUILD)/logs/final_gds.log; exit 1; }

# PICTURES AND CHECKS
$(LP_BUILD)/reports/5_place.png: $(LP_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(LP_BUILD)/logs/5_picture.log 2>&1

$(LP_BUILD)/reports/final.png: $(LP_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(LP_BUILD)/logs/final_picture.log 2>&1

lp-floorplan: $(LP_BUILD)/1_floorplan.odb
lp-power: $(LP_BUILD)/2_power.odb
lp-scan: $(LP_BUILD)/3_scan.odb
lp-slice: $(LP_BUILD)/4_slice.odb
lp-place: $(LP_BUILD)/5_place.odb
lp-clock: $(LP_BUILD)/6_clock.odb
lp-route: $(LP_BUILD)/7_route.odb
lp-eco: $(LP_BUILD)/8_eco.odb
lp-recover: $(LP_BUILD)/9_recover.odb
lp-finish: $(LP_BUILD)/final.odb
lp-gds: $(LP_BUILD)/final.gds $(LP_BUILD)/reports/final.png
lp-picture: $(LP_BUILD)/reports/5_place.png
lp-final-picture: $(LP_BUILD)/reports/final.png

# The committed spare list is the one that the placement stage writes. It is
# copied back after a run that changes the field, and sign-off compares the
# two.
lp-spare-list: $(LP_BUILD)/spare_cells.tsv
	cp $< flow/lp/spare_cells.tsv

lp-check: $(LP_BUILD)/5_place.odb
	FLOORPLAN_DEF=$(LP_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

lp-slice-report: $(LP_BUILD)/final.odb
	SLICE_DATABASE=$(LP_BUILD)/final.odb PNR_BUILD=$(LP_BUILD) $(pnr_command) scripts/report_slice.tcl
