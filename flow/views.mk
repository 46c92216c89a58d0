# HAND-OFF VIEWS
# Built from the routed database and its GDS. Only the timing models need a
# session of their own for each corner.
VIEWS_DIR ?= build/views
VIEW_CORNERS := SS TT FF
# Release 3.0 hands off its new layout, and make l4-views the release 4.0
# views from the four-lane layout. VIEWS_LAYOUT=$(LP_BUILD) gives the
# views of release 2.0, $(ECO2_BUILD) those of release 1.2, $(ECO_BUILD)
# those of release 1.1 and $(PNR_BUILD) those of release 1.0.
VIEWS_LAYOUT ?= $(HS_BUILD)
# The core period of the layout's grade in ps, set ahead of the functional
# SDC; empty for the 1.0 GHz releases, whose SDC keeps 1000 ps.
VIEWS_CORE_PERIOD ?= $(if $(filter $(HS_BUILD),$(VIEWS_LAYOUT)),833,)
export VIEW_CORE_PERIOD := $(or $(VIEWS_CORE_PERIOD),1000)
# The layouts of releases 2.1 to 5.1 time scan_en in both modes, and those of
# releases 1.0 to 1.2 hold it constant. Set ahead of both SDCs.
VIEWS_SCAN_EN_TIMED ?= $(if $(filter $(PNR_BUILD) $(ECO_BUILD) $(ECO2_BUILD),$(VIEWS_LAYOUT)),,1)
export VIEW_SCAN_EN_TIMED := $(VIEWS_SCAN_EN_TIMED)
# The settings of a layout with an outline of its own, for the check of the
# abstract's size.
VIEWS_SETUP ?= $(if $(filter $(L4_BUILD),$(VIEWS_LAYOUT)),flow/l4/setup.tcl,$(if $(filter $(M32_BUILD),$(VIEWS_LAYOUT)),flow/m32/setup.tcl,))
export VIEW_SETUP := $(VIEWS_SETUP)
# The settings of a layout with other macros, which every view script reads
# last, and which the folder records for the model check.
VIEWS_SETTINGS ?= $(if $(filter $(M32_BUILD),$(VIEWS_LAYOUT)),flow/m32/settings.tcl,)
views_env := PNR_SETTINGS=$(VIEWS_SETTINGS)
STA ?= sta -no_init -exit
export VIEWS_DIR

views_work := $(VIEWS_DIR)/work
views_physical := $(addprefix $(VIEWS_DIR)/,fxe.lef fxe.v fxe.sdc fxe_shift.sdc $(foreach corner,$(VIEW_CORNERS),fxe_$(corner).spef))
views_func_models := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fxe_$(corner).lib)
views_shift_models := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fxe_shift_$(corner).lib)
views_models := $(views_func_models) $(views_shift_models)
views_all := $(views_physical) $(views_models) $(VIEWS_DIR)/fxe.gds $(VIEWS_DIR)/fxe_slice.rpt

.PHONY: views views-files views-check

# views-files builds and reads back the views alone, without the model check
# and the manifest, for a release run whose own checks need the models.
views: $(views_all) $(views_work)/views_check.rpt $(VIEWS_DIR)/MANIFEST
	@ls -l $(views_all) $(VIEWS_DIR)/MANIFEST

views-files: $(views_all) $(views_work)/views_check.rpt

views-check: $(views_work)/views_check.rpt

# LAYOUT
# The views of one folder come from one layout. The record is rewritten, and
# so made newer, only when VIEWS_LAYOUT names another layout, which may be
# older than the views in the folder.
$(views_work)/layout.txt: FORCE
	@mkdir -p $(@D)
	@echo $(VIEWS_LAYOUT) $(VIEWS_CORE_PERIOD) $(VIEWS_SCAN_EN_TIMED) $(VIEWS_SETUP) $(VIEWS_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo $(VIEWS_SETTINGS) > $(@D)/settings.txt
	@echo $(VIEWS_SCAN_EN_TIMED) > $(@D)/scan_en_timed.txt

# ABSTRACT, NETLIST, PARASITICS AND SDC
# The views' SDCs are those of the two modes without their driving cells.
$(views_work)/fxe_views.sdc: $(PNR_SDC) $(views_work)/layout.txt
	@mkdir -p $(@D)
	{ $(if $(VIEWS_CORE_PERIOD),echo 'set ::fxe_core_period $(VIEWS_CORE_PERIOD)';) \
	  $(if $(VIEWS_SCAN_EN_TIMED),echo 'set ::fxe_scan_en_timed 1';) \
	  grep -v '^[[:space:]]*set_driving_cell' $<; } > $@
	! grep -q set_driving_cell $@

$(views_work)/fxe_views_shift.sdc: $(PNR_SHIFT_SDC) $(views_work)/layout.txt
	@mkdir -p $(@D)
	{ $(if $(VIEWS_SCAN_EN_TIMED),echo 'set ::fxe_scan_en_timed 1';) \
	  grep -v '^[[:space:]]*set_driving_cell' $<; } > $@
	! grep -q set_driving_cell $@

$(views_physical) &: $(VIEWS_LAYOUT)/final.odb $(views_work)/layout.txt $(views_work)/fxe_views.sdc $(views_work)/fxe_views_shift.sdc \
    flow/fxe/views.tcl $(pnr_common)
	PNR_BUILD=$(VIEWS_LAYOUT) VIEW_SDC=$(views_work)/fxe_views.sdc VIEW_SHIFT_SDC=$(views_work)/fxe_views_shift.sdc \
	  $(views_env) $(pnr_command) flow/fxe/views.tcl > $(views_work)/views.log 2>&1 \
	  || { tail -30 $(views_work)/views.log; exit 1; }

# SLICE PLACEMENT
# The report of the routed database, which the top receives with the views.
$(VIEWS_DIR)/fxe_slice.rpt: $(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/slice_sites.tsv $(views_work)/layout.txt scripts/report_slice.tcl $(pnr_common)
	@mkdir -p $(views_work)
	PNR_BUILD=$(VIEWS_LAYOUT) SLICE_DATABASE=$(VIEWS_LAYOUT)/final.odb SLICE_SITES=$(VIEWS_LAYOUT)/slice_sites.tsv SLICE_REPORT=$@.new \
	  $(views_env) $(pnr_command) scripts/report_slice.tcl > $(views_work)/slice.log 2>&1 \
	  || { rm -f $@.new; tail -5 $(views_work)/slice.log; exit 1; }
	mv $@.new $@

# MANIFEST
# Names the commit, the passing sign-off run of this layout and every view.
# It is written after the models have been checked against flat timing, and
# stops unless the sign-off report passed on this very DEF and GDS.
SIGNOFF_REPORT ?= build/signoff/fxe_hs/report.json
SIGNOFF_RUN ?=
$(VIEWS_DIR)/MANIFEST: $(views_all) $(views_work)/views_check.rpt model-check $(SIGNOFF_REPORT) scripts/write_manifest.tcl FORCE
	SIGNOFF_RUN=$(SIGNOFF_RUN) tclsh scripts/write_manifest.tcl $(VIEWS_DIR) $(SIGNOFF_REPORT) $(VIEWS_LAYOUT) > $@.new \
	  || { rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# TIMING MODELS
# One model for each mode and corner, each from the SDC of its mode.

$(views_func_models): $(VIEWS_DIR)/fxe_%.lib: $(VIEWS_DIR)/fxe_%.spef $(views_work)/fxe_views.sdc \
    flow/fxe/timing_model.tcl $(pnr_common) $(VIEWS_LAYOUT)/final.odb
	PNR_BUILD=$(VIEWS_LAYOUT) VIEW_MODE=func VIEW_CORNER=$* VIEW_SDC=$(views_work)/fxe_views.sdc \
	  $(views_env) $(pnr_command) flow/fxe/timing_model.tcl > $(views_work)/timing_model_func_$*.log 2>&1 \
	  || { tail -30 $(views_work)/timing_model_func_$*.log; exit 1; }

$(views_shift_models): $(VIEWS_DIR)/fxe_shift_%.lib: $(VIEWS_DIR)/fxe_%.spef $(views_work)/fxe_views_shift.sdc \
    flow/fxe/timing_model.tcl $(pnr_common) $(VIEWS_LAYOUT)/final.odb
	PNR_BUILD=$(VIEWS_LAYOUT) VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$(views_work)/fxe_views_shift.sdc \
	  $(views_env) $(pnr_command) flow/fxe/timing_model.tcl > $(views_work)/timing_model_shift_$*.log 2>&1 \
	  || { tail -30 $(views_work)/timing_model_shift_$*.log; exit 1; }

# GDS
# A copy, so that the hand-off stays with the other views when the layout is rebuilt.
$(VIEWS_DIR)/fxe.gds: $(VIEWS_LAYOUT)/final.gds $(views_work)/layout.txt
	@mkdir -p $(@D)
	cp $< $@

# CHECKS
# The abstract and the parasitics are read back by the place and route tool,
# and the timing models by the open timer, which is what the top reads them
# with. Each mode's models are read in a session of their own, since both
# name the cell fxe.
$(views_work)/views_check.rpt: $(views_all) flow/fxe/views_check.tcl flow/fxe/models_check.tcl $(VIEWS_SETUP)
	$(views_env) $(pnr_command) flow/fxe/views_check.tcl > $(views_work)/views_check.log 2>&1 \
	  || { tail -30 $(views_work)/views_check.log; exit 1; }
	for mode in func shift; do \
	  MODELS_MODE=$$mode $(STA) flow/fxe/models_check.tcl > $(views_work)/models_check_$$mode.log 2>&1 \
	    || { tail -30 $(views_work)/models_check_$$mode.log; exit 1; }; \
	done
	cat $(views_work)/views_check.txt $(views_work)/models_check_func.txt $(views_work)/models_check_shift.txt > $@
	cat $@

# RELEASE 4.0 VIEWS
# The four-lane layout's views go to a folder of their own.
L4_VIEWS_DIR ?= build/views_l4

l4-views l4-views-files:
	$(MAKE) --no-print-directory $(patsubst l4-%,%,$@) VIEWS_LAYOUT=$(L4_BUILD) VIEWS_DIR=$(L4_VIEWS_DIR) \
	  SIGNOFF_REPORT=build/signoff/fxe_l4/report.json

l4-model-check:
	$(MAKE) --no-print-directory model-check VIEWS_DIR=$(L4_VIEWS_DIR)

.PHONY: l4-views l4-views-files l4-model-check

# RELEASE 5.0 VIEWS
# The views of the layout on half-width SRAMs go to a folder of their own.
M32_VIEWS_DIR ?= build/views_m32

m32-views m32-views-files:
	$(MAKE) --no-print-directory $(patsubst m32-%,%,$@) VIEWS_LAYOUT=$(M32_BUILD) VIEWS_DIR=$(M32_VIEWS_DIR) \
	  SIGNOFF_REPORT=build/signoff/fxe_m32/report.json

m32-model-check:
	$(MAKE) --no-print-directory model-check VIEWS_DIR=$(M32_VIEWS_DIR)

.PHONY: m32-views m32-views-files m32-model-check
