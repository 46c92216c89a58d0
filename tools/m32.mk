# RELEASE 5.0 SYNTHESIS
# The release 5.0 copy of the sources is synthesized with the release 2.0
# script at four lanes, with the half-width SRAM's views in place of the
# 256 x 64 ones.
M32_SYNTH_DIR ?= build/m32/synth
M32_LANES := 4

$(M32_SYNTH_DIR)/fxe.v: $(M32_SRC)/applied constraints/fxe_func.sdc tools/synth_lp.tcl
	$(if $(strip $(M32_RTL_FILES)),,$(error no release 5.0 sources: M32_RTL_FILES is empty))
	mkdir -p $(M32_SYNTH_DIR)
	SYNTH_SRAM=fakeram7_256x32 gatesyn tools/synth_lp.tcl $(M32_SYNTH_DIR) $(M32_LANES) $(THREADS) constraints/fxe_func.sdc \
		$(LP_SYNTH_EFFORT) $(M32_RTL_FILES) > $(M32_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(M32_SYNTH_DIR)/synth.log; exit 1; }
	cat $(M32_SYNTH_DIR)/summary.txt

m32-synth: $(M32_SYNTH_DIR)/fxe.v

.PHONY: m32-synth
