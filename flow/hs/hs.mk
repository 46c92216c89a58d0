# RELEASE 3.0 LAYOUT
# A new layout of the release 3.0 netlist at 0.833 ns inside the outline and
# pins of release 1.2. The stages are those of release 2.0, with setup repair
# at placement. The power grid, scan registers, slice placement and routed
# hold round run the release 1.0 scripts after the release 3.0 settings. Each
# stage runs again only when the content of an input changes.
HS_BUILD ?= build/hs/pnr
HS_NETLIST ?= $(HS_SYNTH_DIR)/fxe.v
HS_BASE ?= build/eco2/pnr
hs_common := flow/hs/setup.tcl flow/lp/setup.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
hs_env := PNR_BUILD=$(HS_BUILD) PNR_NETLIST=$(HS_NETLIST) LP_BASE_DEF=$(HS_BASE)/final.def

.PHONY: hs-floorplan hs-power hs-scan hs-slice hs-place hs-clock hs-route hs-eco hs-recover hs-finish hs-gds \
	hs-picture hs-final-picture hs-spare-list hs-check hs-slice-report

define hs_digest
	@mkdir -p $(@D)
	@{ echo "netlist $(HS_NETLIST) base $(HS_BASE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define hs_run
	@mkdir -p $(HS_BUILD)/logs
	$(hs_env) $(pnr_command) $(1) > $(HS_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(HS_BUILD)/logs/$(2).log; exit 1; }
endef

# FLOORPLAN FROM RELEASE 1.2
$(HS_BUILD)/1_floorplan.digest: flow/hs/floorplan.tcl $(hs_common) $(HS_NETLIST) $(HS_BASE)/final.def $(PNR_SDC) FORCE
	$(hs_digest)
$(HS_BUILD)/1_floorplan.odb: $(HS_BUILD)/1_floorplan.digest
	$(call hs_run,flow/hs/floorplan.tcl,1_floorplan)

# POWER GRID
$(HS_BUILD)/2_power.digest: flow/hs/power.tcl flow/fxe/power.tcl $(hs_common) $(PNR_SDC) $(HS_BUILD)/1_floorplan.odb FORCE
	$(hs_digest)
$(HS_BUILD)/2_power.odb: $(HS_BUILD)/2_power.digest
	$(call hs_run,flow/hs/power.tcl,2_power)

# SCAN REGISTERS
$(HS_BUILD)/3_scan.digest: flow/hs/scan.tcl flow/fxe/scan.tcl $(hs_common) $(PNR_SDC) $(HS_BUILD)/2_power.odb FORCE
	$(hs_digest)
$(HS_BUILD)/3_scan.odb: $(HS_BUILD)/3_scan.digest
	$(call hs_run,flow/hs/scan.tcl,3_scan)

# SLICE PLACEMENT
$(HS_BUILD)/4_slice.digest: flow/hs/slice.tcl flow/fxe/slice.tcl $(hs_common) $(PNR_SDC) $(HS_BUILD)/3_scan.odb FORCE
	$(hs_digest)
$(HS_BUILD)/4_slice.odb: $(HS_BUILD)/4_slice.digest
	$(call hs_run,flow/hs/slice.tcl,4_slice)
$(HS_BUILD)/slice_sites.tsv: $(HS_BUILD)/4_slice.odb ;

# SPARE FIELD, GLOBAL AND DETAILED PLACEMENT
$(HS_BUILD)/5_place.digest: flow/hs/place.tcl flow/eco1/spares_lib.tcl $(hs_common) $(PNR_SDC) $(HS_BUILD)/4_slice.odb FORCE
	$(hs_digest)
$(HS_BUILD)/5_place.odb: $(HS_BUILD)/5_place.digest
	$(call hs_run,flow/hs/place.tcl,5_place)
$(HS_BUILD)/spare_cells.tsv: $(HS_BUILD)/5_place.odb ;

# CLOCK TREE
$(HS_BUILD)/6_clock.digest: flow/hs/clock.tcl $(hs_common) $(PNR_HOOKS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(HS_BUILD)/5_place.odb FORCE
	$(hs_digest)
$(HS_BUILD)/6_clock.odb: $(HS_BUILD)/6_clock.digest
	$(call hs_run,flow/hs/clock.tcl,6_clock)

# GLOBAL AND DETAILED ROUTE
$(HS_BUILD)/7_route.digest: flow/hs/route.tcl $(hs_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(HS_BUILD)/6_clock.odb FORCE
	$(hs_digest)
$(HS_BUILD)/7_route.odb: $(HS_BUILD)/7_route.digest
	$(call hs_run,flow/hs/route.tcl,7_route)

# HOLD ON EXTRACTED WIRES
$(HS_BUILD)/8_eco.digest: flow/hs/eco.tcl flow/fxe/eco.tcl $(hs_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(HS_BUILD)/7_route.odb FORCE
	$(hs_digest)
$(HS_BUILD)/8_eco.odb: $(HS_BUILD)/8_eco.digest
	$(call hs_run,flow/hs/eco.tcl,8_eco)

# POWER AND AREA RECOVERY
$(HS_BUILD)/9_recover.digest: flow/hs/recover.tcl $(hs_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(HS_BUILD)/8_eco.odb FORCE
	$(hs_digest)
$(HS_BUILD)/9_recover.odb: $(HS_BUILD)/9_recover.digest
	$(call hs_run,flow/hs/recover.tcl,9_recover)

# FILL AND FINAL CHECKS
$(HS_BUILD)/final.digest: flow/hs/finish.tcl $(hs_common) $(PNR_SDC) $(HS_BUILD)/9_recover.odb FORCE
	$(hs_digest)
$(HS_BUILD)/final.odb: $(HS_BUILD)/final.digest
	$(call hs_run,flow/hs/finish.tcl,10_finish)
$(HS_BUILD)/final.def $(HS_BUILD)/final.v: $(HS_BUILD)/final.odb ;

# GDS
$(HS_BUILD)/final.gds: $(HS_BUILD)/final.odb flow/fxe/gds.py
	GDS_DEF=$(HS_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(HS_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(HS_BUILD)/logs/final_gds.log; exit 1; }

# PICTURES AND CHECKS
$(HS_BUILD)/reports/5_place.png: $(HS_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HS_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(HS_BUILD)/logs/5_picture.log 2>&1

$(HS_BUILD)/reports/final.png: $(HS_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HS_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(HS_BUILD)/logs/final_picture.log 2>&1

hs-floorplan: $(HS_BUILD)/1_floorplan.odb
hs-power: $(HS_BUILD)/2_power.odb
hs-scan: $(HS_BUILD)/3_scan.odb
hs-slice: $(HS_BUILD)/4_slice.odb
hs-place: $(HS_BUILD)/5_place.odb
hs-clock: $(HS_BUILD)/6_clock.odb
hs-route: $(HS_BUILD)/7_route.odb
hs-eco: $(HS_BUILD)/8_eco.odb
hs-recover: $(HS_BUILD)/9_recover.odb
hs-finish: $(HS_BUILD)/final.odb
hs-gds: $(HS_BUILD)/final.gds $(HS_BUILD)/reports/final.png
hs-picture: $(HS_BUILD)/reports/5_place.png
hs-final-picture: $(HS_BUILD)/reports/final.png

# The committed spare list is the one that the placement stage writes. It is
# copied back after a run that changes the field, and sign-off compares the
# two.
hs-spare-list: $(HS_BUILD)/spare_cells.tsv
	cp $< flow/hs/spare_cells.tsv

hs-check: $(HS_BUILD)/5_place.odb
	FLOORPLAN_DEF=$(HS_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

hs-slice-report: $(HS_BUILD)/final.odb
	SLICE_DATABASE=$(HS_BUILD)/final.odb PNR_BUILD=$(HS_BUILD) $(pnr_command) scripts/report_slice.tcl
