# RELEASE 4.0 SYNTHESIS
# The release 4.0 copy of the sources is synthesized with the release 2.0
# script at four lanes.
L4_SYNTH_DIR ?= build/l4/synth
L4_LANES := 4

$(L4_SYNTH_DIR)/fxe.v: $(L4_SRC)/applied constraints/fxe_func.sdc tools/synth_lp.tcl
	$(if $(strip $(L4_RTL_FILES)),,$(error no release 4.0 sources: L4_RTL_FILES is empty))
	mkdir -p $(L4_SYNTH_DIR)
	gatesyn tools/synth_lp.tcl $(L4_SYNTH_DIR) $(L4_LANES) $(THREADS) constraints/fxe_func.sdc $(LP_SYNTH_EFFORT) \
		$(L4_RTL_FILES) > $(L4_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(L4_SYNTH_DIR)/synth.log; exit 1; }
	cat $(L4_SYNTH_DIR)/summary.txt

l4-synth: $(L4_SYNTH_DIR)/fxe.v

.PHONY: l4-synth
