# RELEASE 2.0 SYNTHESIS
# The release 2.0 copy of the sources is synthesized with a script of its
# own, so that the frozen script of releases 1.0 to 1.2 stays as it is.
# LP_SYNTH_SOURCES and LP_SYNTH_READY can name another copy for a trial.
LP_SRC ?= build/lp/src
LP_SYNTH_DIR ?= build/lp/synth
LP_SYNTH_SOURCES ?= $(LP_RTL_FILES)
LP_SYNTH_READY ?= $(LP_SRC)/applied
LP_SYNTH_EFFORT ?= high

$(LP_SYNTH_DIR)/fxe.v: $(LP_SYNTH_READY) constraints/fxe_func.sdc tools/synth_lp.tcl
	$(if $(strip $(LP_SYNTH_SOURCES)),,$(error no release 2.0 sources: LP_RTL_FILES is empty))
	mkdir -p $(LP_SYNTH_DIR)
	gatesyn tools/synth_lp.tcl $(LP_SYNTH_DIR) $(LANES) $(THREADS) constraints/fxe_func.sdc $(LP_SYNTH_EFFORT) \
		$(LP_SYNTH_SOURCES) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	cat $(LP_SYNTH_DIR)/summary.txt

lp-synth: $(LP_SYNTH_DIR)/fxe.v

.PHONY: lp-synth
