# MODELS AGAINST FLAT TIMING
# MODEL_DIR can name a copy of the models, one with a damaged arc for
# instance. The netlist and parasitics always come from VIEWS_DIR. The views
# are read as they stand and never rebuilt here, so a missing one fails.
VIEWS_DIR ?= build/views
MODEL_DIR ?= $(VIEWS_DIR)
model_check_dir = $(MODEL_DIR)/work/model_check
model_check_report = $(MODEL_DIR)/work/model_check.rpt
# The flow settings of a layout with other macros, as the views recorded them.
model_check_settings = $(shell cat $(VIEWS_DIR)/work/settings.txt 2>/dev/null)
# Whether the views time scan_en, as the views recorded it.
model_check_scan_en = $(shell cat $(VIEWS_DIR)/work/scan_en_timed.txt 2>/dev/null)

.PHONY: model-check

# Every session runs. One that fails leaves no figures, and the comparison
# reports them as missing.
model-check:
	@mkdir -p $(model_check_dir)
	@rm -f $(model_check_dir)/*.txt $(model_check_report)
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    for view in model flat nominal; do \
	      name=$${mode}_$${corner}_$$view; \
	      VIEWS_DIR=$(VIEWS_DIR) MODEL_DIR=$(MODEL_DIR) MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_VIEW=$$view \
	        MODEL_FIGURES=$(model_check_dir)/$$name.txt \
	        PNR_SETTINGS=$(model_check_settings) VIEW_SCAN_EN_TIMED=$(model_check_scan_en) $(pnr_command) flow/fxe/model_timing.tcl > $(model_check_dir)/$$name.log 2>&1 \
	        || { echo "$$mode $$corner $$view session failed:"; tail -5 $(model_check_dir)/$$name.log; }; \
	    done; \
	  done; \
	done
	MODEL_CHECK_DIR=$(model_check_dir) MODEL_CHECK_REPORT=$(model_check_report) MODEL_DIR=$(MODEL_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_SCAN_EN_TIMED=$(model_check_scan_en) MODEL_CHECK_COMMIT=$$(git rev-parse --short HEAD 2>/dev/null) \
	  $(STA) flow/fxe/model_check.tcl
