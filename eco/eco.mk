# RELEASE 1.1 SOURCES
# The frozen sources of release 1.0 stay as they are. The edge-flag change is a
# set of patches, applied in list order to a copy under ECO_SRC, and the case
# generator of that copy writes its own cases. The copy is made again only when
# the content of a patch or of a patched source changes.
ECO_SRC ?= build/eco1/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl model tb tests/cases/README.rst
ECO_INPUTS := $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

$(ECO_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.digest
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb $(ECO_SRC)/
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

eco-sources: $(ECO_SRC)/applied

# Model tests of the patched copy, and its cases against its generator.
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO_SRC) && python3 model/gen_cases.py --check

.PHONY: eco-sources eco-model

$(ECO_SRC)/%: $(ECO_SRC)/applied ;
