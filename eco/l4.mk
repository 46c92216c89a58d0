# RELEASE 4.0 SOURCES
# The four-lane patch sets the top's lane count and applies after the clock
# gate patch of release 2.0, to a copy of its own under L4_SRC. The testbench
# patch of release 4.0, which changes only what follows from the lane count,
# applies after the two locked testbench patches. The model is that of
# release 1.2.
L4_SRC ?= build/l4/src
L4_PATCHES := $(LP_PATCHES) eco/l4_rtl.patch $(wildcard eco/l4_bench.patch)
L4_INPUTS := $(L4_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk eco/eco2.mk
L4_RTL_FILES := $(subst $(ECO_SRC)/,$(L4_SRC)/,$(ECO_RTL_FILES))
L4_BENCH_FILES := $(L4_SRC)/tb/fakeram_256x64.v $(L4_SRC)/tb/fxe_tb.sv

$(L4_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(L4_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(L4_SRC)/applied: $(L4_SRC)/inputs.digest | $(ECO2_SRC)/applied
	rm -rf $(L4_SRC)/rtl $(L4_SRC)/model $(L4_SRC)/tb $(L4_SRC)/tests
	mkdir -p $(L4_SRC)/tests/cases
	cp -r rtl model tb $(L4_SRC)/
	cp tests/cases/README.rst $(L4_SRC)/tests/cases/
	for patch in $(L4_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(L4_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(L4_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(L4_RTL_FILES): $(L4_SRC)/applied ;

l4-sources: $(L4_SRC)/applied

# Model tests of the copy, its cases against its generator, and those cases
# against the release 1.2 cases.
l4-model: $(L4_SRC)/applied eco2-sources
	cd $(L4_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(L4_SRC) && python3 model/gen_cases.py --check
	diff -r $(L4_SRC)/tests/cases $(ECO2_SRC)/tests/cases

.PHONY: l4-sources l4-model

$(L4_SRC)/%: $(L4_SRC)/applied ;

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
SIGNOFF_L4_CONFIG := signoff/fxe_l4.toml

l4-function: l4-sources
	signoff run $(SIGNOFF_L4_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/l4_function

.PHONY: l4-function
