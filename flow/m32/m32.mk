# RELEASE 5.0 LAYOUT
# The netlist on half-width SRAMs in release 4.0's outline, with its pins.
# The floorplan is release 5.0's, and every later stage runs the script of
# release 4.0 with the settings of the half-width SRAMs read last. Each stage
# runs again only when the content of an input changes.
M32_BUILD ?= build/m32/pnr
M32_NETLIST ?= $(M32_SYNTH_DIR)/fxe.v
M32_BASE ?= $(L4_BUILD)
m32_common := flow/m32/setup.tcl flow/m32/settings.tcl flow/l4/setup.tcl flow/lp/setup.tcl flow/fxe/setup.tcl $(wildcard flow/lib/*.tcl)
m32_env := PNR_BUILD=$(M32_BUILD) PNR_NETLIST=$(M32_NETLIST) M32_BASE_DEF=$(M32_BASE)/final.def PNR_SETTINGS=flow/m32/settings.tcl

.PHONY: m32-floorplan m32-power m32-scan m32-slice m32-place m32-clock m32-route m32-eco m32-recover m32-finish m32-gds \
	m32-picture m32-final-picture m32-spare-list m32-check m32-slice-report

define m32_digest
	@mkdir -p $(@D)
	@{ echo "netlist $(M32_NETLIST) base $(M32_BASE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) script, $(2) log name
define m32_run
	@mkdir -p $(M32_BUILD)/logs
	$(m32_env) $(pnr_command) $(1) > $(M32_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(M32_BUILD)/logs/$(2).log; exit 1; }
endef

# FLOORPLAN WITH RELEASE 4.0'S OUTLINE AND PINS
$(M32_BUILD)/1_floorplan.digest: flow/m32/floorplan.tcl $(m32_common) $(M32_NETLIST) $(M32_BASE)/final.def $(PNR_SDC) FORCE
	$(m32_digest)
$(M32_BUILD)/1_floorplan.odb: $(M32_BUILD)/1_floorplan.digest
	$(call m32_run,flow/m32/floorplan.tcl,1_floorplan)

# POWER GRID
$(M32_BUILD)/2_power.digest: flow/fxe/power.tcl $(m32_common) $(PNR_SDC) $(M32_BUILD)/1_floorplan.odb FORCE
	$(m32_digest)
$(M32_BUILD)/2_power.odb: $(M32_BUILD)/2_power.digest
	$(call m32_run,flow/fxe/power.tcl,2_power)

# SCAN REGISTERS
$(M32_BUILD)/3_scan.digest: flow/fxe/scan.tcl $(m32_common) $(PNR_SDC) $(M32_BUILD)/2_power.odb FORCE
	$(m32_digest)
$(M32_BUILD)/3_scan.odb: $(M32_BUILD)/3_scan.digest
	$(call m32_run,flow/fxe/scan.tcl,3_scan)

# SLICE PLACEMENT
$(M32_BUILD)/4_slice.digest: flow/fxe/slice.tcl $(m32_common) $(PNR_SDC) $(M32_BUILD)/3_scan.odb FORCE
	$(m32_digest)
$(M32_BUILD)/4_slice.odb: $(M32_BUILD)/4_slice.digest
	$(call m32_run,flow/fxe/slice.tcl,4_slice)
$(M32_BUILD)/slice_sites.tsv: $(M32_BUILD)/4_slice.odb ;

# SPARE FIELD, GLOBAL AND DETAILED PLACEMENT
$(M32_BUILD)/5_place.digest: flow/lp/place.tcl flow/eco1/spares_lib.tcl $(m32_common) $(PNR_SDC) $(M32_BUILD)/4_slice.odb FORCE
	$(m32_digest)
$(M32_BUILD)/5_place.odb: $(M32_BUILD)/5_place.digest
	$(call m32_run,flow/lp/place.tcl,5_place)
$(M32_BUILD)/spare_cells.tsv: $(M32_BUILD)/5_place.odb ;

# CLOCK TREE
$(M32_BUILD)/6_clock.digest: flow/m32/clock.tcl $(m32_common) $(PNR_HOOKS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(M32_BUILD)/5_place.odb FORCE
	$(m32_digest)
$(M32_BUILD)/6_clock.odb: $(M32_BUILD)/6_clock.digest
	$(call m32_run,flow/m32/clock.tcl,6_clock)

# GLOBAL AND DETAILED ROUTE
$(M32_BUILD)/7_route.digest: flow/lp/route.tcl $(m32_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(M32_BUILD)/6_clock.odb FORCE
	$(m32_digest)
$(M32_BUILD)/7_route.odb: $(M32_BUILD)/7_route.digest
	$(call m32_run,flow/lp/route.tcl,7_route)

# HOLD ON EXTRACTED WIRES
$(M32_BUILD)/8_eco.digest: flow/lp/eco.tcl flow/fxe/eco.tcl $(m32_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(M32_BUILD)/7_route.odb FORCE
	$(m32_digest)
$(M32_BUILD)/8_eco.odb: $(M32_BUILD)/8_eco.digest
	$(call m32_run,flow/lp/eco.tcl,8_eco)

# POWER AND AREA RECOVERY
$(M32_BUILD)/9_recover.digest: flow/lp/recover.tcl $(m32_common) $(PNR_SDC) $(PNR_SHIFT_SDC) $(M32_BUILD)/8_eco.odb FORCE
	$(m32_digest)
$(M32_BUILD)/9_recover.odb: $(M32_BUILD)/9_recover.digest
	$(call m32_run,flow/lp/recover.tcl,9_recover)

# FILL AND FINAL CHECKS
$(M32_BUILD)/final.digest: flow/lp/finish.tcl $(m32_common) $(PNR_SDC) $(M32_BUILD)/9_recover.odb FORCE
	$(m32_digest)
$(M32_BUILD)/final.odb: $(M32_BUILD)/final.digest
	$(call m32_run,flow/lp/finish.tcl,10_finish)
$(M32_BUILD)/final.def $(M32_BUILD)/final.v: $(M32_BUILD)/final.odb ;

# GDS
# The kit ships no layout of the half-width SRAM either.
M32_GDS_LEFS = $(filter-out %/fakeram_256x64.lef,$(GDS_LEFS)) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(M32_BUILD)/final.gds: $(M32_BUILD)/final.odb flow/fxe/gds.py
	GDS_DEF=$(M32_BUILD)/final.def GDS_FILE=$@ GDS_LEFS="$(M32_GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	  GDS_ALLOW_EMPTY=fakeram7_ klayout -zz -r flow/fxe/gds.py > $(M32_BUILD)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(M32_BUILD)/logs/final_gds.log; exit 1; }

# PICTURES AND CHECKS
$(M32_BUILD)/reports/5_place.png: $(M32_BUILD)/5_place.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_SETTINGS=flow/m32/settings.tcl PICTURE_DEF=$(M32_BUILD)/5_place.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(M32_BUILD)/logs/5_picture.log 2>&1

$(M32_BUILD)/reports/final.png: $(M32_BUILD)/final.odb flow/fxe/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_SETTINGS=flow/m32/settings.tcl PICTURE_DEF=$(M32_BUILD)/final.def PICTURE_FILE=$@ \
	  $(OPENROAD) flow/fxe/picture.tcl > $(M32_BUILD)/logs/final_picture.log 2>&1

m32-floorplan: $(M32_BUILD)/1_floorplan.odb
m32-power: $(M32_BUILD)/2_power.odb
m32-scan: $(M32_BUILD)/3_scan.odb
m32-slice: $(M32_BUILD)/4_slice.odb
m32-place: $(M32_BUILD)/5_place.odb
m32-clock: $(M32_BUILD)/6_clock.odb
m32-route: $(M32_BUILD)/7_route.odb
m32-eco: $(M32_BUILD)/8_eco.odb
m32-recover: $(M32_BUILD)/9_recover.odb
m32-finish: $(M32_BUILD)/final.odb
m32-gds: $(M32_BUILD)/final.gds $(M32_BUILD)/reports/final.png
m32-picture: $(M32_BUILD)/reports/5_place.png
m32-final-picture: $(M32_BUILD)/reports/final.png

# The committed spare list is the one that the placement stage writes. It is
# copied back after a run that changes the field, and sign-off compares the
# two.
m32-spare-list: $(M32_BUILD)/spare_cells.tsv
	cp $< flow/m32/spare_cells.tsv

m32-check: $(M32_BUILD)/5_place.odb
	FLOORPLAN_SETUP=flow/m32/setup.tcl FLOORPLAN_DEF=$(M32_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl

m32-slice-report: $(M32_BUILD)/final.odb
	SLICE_DATABASE=$(M32_BUILD)/final.odb PNR_BUILD=$(M32_BUILD) $(pnr_command) scripts/report_slice.tcl
