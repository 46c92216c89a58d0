# RELEASE 1.2 SOURCES
# The phase reset patches apply after those of release 1.1, to a copy of
# their own under ECO2_SRC, and that copy's case generator writes its cases.
ECO2_SRC ?= build/eco2/src
ECO2_PATCHES := $(ECO_PATCHES) $(wildcard eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_bench.patch)
ECO2_INPUTS := $(ECO2_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk eco/eco2.mk
ECO2_RTL_FILES := $(subst $(ECO_SRC)/,$(ECO2_SRC)/,$(ECO_RTL_FILES))

$(ECO2_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.digest
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/tests
	mkdir -p $(ECO2_SRC)/tests/cases
	cp -r rtl model tb $(ECO2_SRC)/
	cp tests/cases/README.rst $(ECO2_SRC)/tests/cases/
	for patch in $(ECO2_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO2_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(ECO2_RTL_FILES): $(ECO2_SRC)/applied ;

eco2-sources: $(ECO2_SRC)/applied

# Model tests of the twice-patched copy, and its cases against its generator.
eco2-model: $(ECO2_SRC)/applied
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO2_SRC) && python3 model/gen_cases.py --check

.PHONY: eco2-sources eco2-model

$(ECO2_SRC)/%: $(ECO2_SRC)/applied ;
