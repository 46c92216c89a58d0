# RELEASE 4.0 LAYOUT
# The four-lane netlist in an outline of its own, with the pins of release 1.2
# in their order along each edge. The floorplan is release 4.0's, and every
# later stage runs the script of release 2.0 on this build folder. Each stage
# runs again only when the content of an input changes.
L4_BUILD ?= build/l4/pnr
L4_NETLIST ?= $(L4_SYNTH_DIR)/fxe.v
L4_BASE ?= build/eco2/pnr
l4_common := flow/l4/setup.tcl flow/l4/settings.tcl flow/lp/setup.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
l4_env := PNR_BUILD=$(L4_BUILD) PNR_NETLIST=$(L4_NETLIST) LP_BASE_DEF=$(L4_BASE)/final.def PNR_SETTINGS=flow/l4/settings.tcl

.PHONY: l4-floorplan l4-power l4-scan l4-slice l4-place l4-clock l4-route l4-eco l4-recover l4-finish l4-gds \
	l4-picture l4-final-picture l4-spare-list l4-check l4-slice-report

define l4_digest
	@mkdir -p $(@D)
	@{ echo "netlist $(L4_NETLIST) base $(L4_BASE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define l4_run
	@mkdir -p $(L4_BUILD)/logs
	$(l4_env) $(pnr_command) $(1) > $(L4_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(L4_BUILD)/logs/$(2).log; exit 1; }
endef

# FLOORPLAN WITH RELEASE 1.2'S PIN ORDER
$(L4_BUILD)/1_floorplan.digest: flow/l4/floorplan.tcl $(l4_common) $(L4_NETLIST) $(L4_BASE)/final.def $(PNR_SDC) FORCE
	$(l4_digest)
$(L4_BUILD)/1_floorplan.odb: $(L4_BUILD)/1_floorplan.digest
	$(call l4_run,flow/l4/floorplan.tcl,1_floorplan)

# POWER GRID
$(L4_BUILD)/2_power.digest: flow/fxe/power.tcl $(l4_common) $(PNR_SDC) $(L4_BUILD)/1_floorplan.odb FORCE
	$(l4_digest)
$(L4_BUILD)/2_power.odb: $(L4_BUILD)/2_power.digest
	$(call l4_run,flow/fxe/power.tcl,2_power)

# SCAN REGISTERS
$(L4_BUILD)/3_scan.digest: flow/fxe/scan.tcl $(l4_common) $(PNR_SDC) $(L4_BUILD)/2_power.odb FORCE
	$(l4_digest)
$(L4_BUILD)/3_scan.odb: $(L4_BUILD)/3_scan.digest
	$(call l4_run,flow/fxe/scan.tcl,3_scan)

# SLICE PLACEMENT
$(L4_BUILD)/4_slice.digest: flow/fxe/slice.tcl $(l4_common) $(PNR_SDC) $(L4_BUILD)/3_scan.odb FORCE
	$(l4_digest)
$(L4_BUILD)/4_slice.odb: $(L4_BUILD)/4_slice.digest
	$(call l4_run,flow/fxe/slice.tcl,4_slice)
$(L4_BUILD)/slice_sites.tsv: $(L4_BUILD)/4_slice.odb ;

# SPARE FIELD, GLOBAL AND DETAILED PLACEMENT
$(L4_BUILD)/5_place.digest: flow/lp/place.tcl flow/eco1/spares_lib.tcl $(l4_common) $(PNR_SDC) $(L4_BUILD)/4_slice.odb FORCE
	$(l4_digest)
$(L4_BUILD)/5_place.odb: $(L4_BUILD)/5_place.digest
	$(call l4_run,flow/lp/place.tcl,5_place)
$(L4_BUILD)/spare_cells.tsv: $(L4_BUILD)/5_place.odb ;

# CLOCK TREE
$(L4_BUILD)/6_clock.digest: flow/l4/clock.tcl $(l4_common) $(PNR_HOOKS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(L4_BUILD)/5_place.odb FORCE
	$(l4_digest)
$(L4_BUILD)/6_clock.odb: $(L4_BUILD)/6_clock.digest
	$(call l4_run,flow/l4/clock.tcl,6_clock)

# GLOBAL AND DETAILED ROUTE
$(L4_BUILD)/7_route.digest: flow/lp/route.tcl $(l4_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(L4_BUILD)/6_clock.odb FORCE
	$(l4_digest)
$(L4_BUILD)/7_route.odb: $(L4_BUILD)/7_route.digest
	$(call l4_run,flow/lp/route.tcl,7_route)

# HOLD ON EXTRACTED WIRES
$(L4_BUILD)/8_eco.digest: flow/lp/eco.tcl flow/fxe/eco.tcl $(l4_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(L4_BUILD)/7_route.odb FORCE
	$(l4_digest)
$(L4_BUILD)/8_eco.odb: $(L4_BUILD)/8_eco.digest
	$(call l4_run,flow/lp/eco.tcl,8_eco)

# POWER AND AREA RECOVERY
$(L4_BUILD)/9_recover.digest: flow/lp/recover.tcl $(l4_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(L4_BUILD)/8_eco.odb FORCE
	$(l4_digest)
$(L4_BUILD)/9_recover.odb: $(L4_BUILD)/9_recover.digest
	$(call l4_run,flow/lp/recover.tcl,9_recover)

# FILL AND FINAL CHECKS
$(L4_BUILD)/final.digest: flow/lp/finish.tcl $(l4_common) $(PNR_SDC) $(L4_BUILD)/9_recover.odb FORCE
	$(l4_digest)
$(L4_BUILD)/final.odb: $(L4_BUILD)/final.digest
	$(call l4_run,flow/lp/finish.tcl,10_finish)
$(L4_BUILD)/final.def $(L4_BUILD)/final.v: $(L4_BUILD)/final.odb ;

# GDS
$(L4_BUILD)/final.gds: $(L4_BUILD)/final.odb flow/fxe/gds.py
	GDS_DEF=$(L4_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram_ klayout -zz -r flow/fxe/gds.py > $(L4_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(L4_BUILD)/logs/final_gds.log; exit 1; }

# PICTURES AND CHECKS
$(L4_BUILD)/reports/5_place.png: $(L4_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(L4_BUILD)/logs/5_picture.log 2>&1

$(L4_BUILD)/reports/final.png: $(L4_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(L4_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(L4_BUILD)/logs/final_picture.log 2>&1

l4-floorplan: $(L4_BUILD)/1_floorplan.odb
l4-power: $(L4_BUILD)/2_power.odb
l4-scan: $(L4_BUILD)/3_scan.odb
l4-slice: $(L4_BUILD)/4_slice.odb
l4-place: $(L4_BUILD)/5_place.odb
l4-clock: $(L4_BUILD)/6_clock.odb
l4-route: $(L4_BUILD)/7_route.odb
l4-eco: $(L4_BUILD)/8_eco.odb
l4-recover: $(L4_BUILD)/9_recover.odb
l4-finish: $(L4_BUILD)/final.odb
l4-gds: $(L4_BUILD)/final.gds $(L4_BUILD)/reports/final.png
l4-picture: $(L4_BUILD)/reports/5_place.png
l4-final-picture: $(L4_BUILD)/reports/final.png

# The committed spare list is the one that the placement stage writes. It is
# copied back after a run that changes the field, and sign-off compares the
# two.
l4-spare-list: $(L4_BUILD)/spare_cells.tsv
	cp $< flow/l4/spare_cells.tsv

l4-check: $(L4_BUILD)/5_place.odb
	FLOORPLAN_DEF=$(L4_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

l4-slice-report: $(L4_BUILD)/final.odb
	SLICE_DATABASE=$(L4_BUILD)/final.odb PNR_BUILD=$(L4_BUILD) $(pnr_command) scripts/report_slice.tcl
