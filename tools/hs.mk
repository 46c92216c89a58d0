# RELEASE 3.0 SYNTHESIS
# The release 3.0 copy of the sources is synthesized at the grade's period
# with a script of its own. HS_SYNTH_SOURCES and HS_SYNTH_READY can name
# another copy for a trial.
HS_SYNTH_DIR ?= build/hs/synth
HS_SYNTH_SOURCES ?= $(HS_RTL_FILES)
HS_SYNTH_READY ?= $(HS_SRC)/applied
HS_SYNTH_EFFORT ?= high
HS_PERIOD_PS ?= 833

$(HS_SYNTH_DIR)/fxe.v: $(HS_SYNTH_READY) constraints/fxe_func.sdc tools/synth_hs.tcl
	$(if $(strip $(HS_SYNTH_SOURCES)),,$(error no release 3.0 sources: HS_RTL_FILES is empty))
	mkdir -p $(HS_SYNTH_DIR)
	gatesyn tools/synth_hs.tcl $(HS_SYNTH_DIR) $(LANES) $(THREADS) constraints/fxe_func.sdc $(HS_SYNTH_EFFORT) \
		$(HS_PERIOD_PS) $(HS_SYNTH_SOURCES) > $(HS_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(HS_SYNTH_DIR)/synth.log; exit 1; }
	cat $(HS_SYNTH_DIR)/summary.txt

hs-synth: $(HS_SYNTH_DIR)/fxe.v

.PHONY: hs-synth
