# RELEASE 2.1 SOURCES
# The clock gate patch applies after those of release 1.2, and the restart
# patches, which start a frame that abandons another one without waiting for
# a held result beat, apply last, to a copy of its own under LP_SRC. Releases
# 3.1 and 4.1 take the restart patches last as well. The model and cases are
# those of release 1.2, and the testbench reads them from the release 1.2
# copy, so that copy is made first. The restart patches add one case, which
# the testbench reads from the part's own copy. This file is left out of the digest, so that the checks below
# can change without a new copy and a new synthesis.
LP_SRC ?= build/lp/src
LP_BASE_PATCHES := $(ECO2_PATCHES) eco/lp_rtl.patch
RESTART_PATCHES := eco/restart_rtl.patch eco/restart_model.patch eco/restart_bench.patch
LP_PATCHES := $(LP_BASE_PATCHES) $(RESTART_PATCHES)
LP_INPUTS := $(LP_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk eco/eco2.mk
LP_RTL_FILES := $(subst $(ECO_SRC)/,$(LP_SRC)/,$(ECO_RTL_FILES))
LP_BENCH_FILES := $(LP_SRC)/tb/fakeram_256x64.v $(LP_SRC)/tb/fxe_tb.sv

$(LP_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(LP_SRC)/applied: $(LP_SRC)/inputs.digest | $(ECO2_SRC)/applied
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb $(LP_SRC)/tests
	mkdir -p $(LP_SRC)/tests/cases
	cp -r rtl model tb $(LP_SRC)/
	cp tests/cases/README.rst $(LP_SRC)/tests/cases/
	for patch in $(LP_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(LP_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(LP_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(LP_RTL_FILES): $(LP_SRC)/applied ;

lp-sources: $(LP_SRC)/applied

# Model tests of the copy, its cases against its generator, and those cases
# against the release 1.2 cases that the testbench reads, the restart case aside.
lp-model: $(LP_SRC)/applied eco2-sources
	cd $(LP_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(LP_SRC) && python3 model/gen_cases.py --check
	diff -r -x held_restart $(LP_SRC)/tests/cases $(ECO2_SRC)/tests/cases

.PHONY: lp-sources lp-model

$(LP_SRC)/%: $(LP_SRC)/applied ;

# GATE CHECKS
# Each patch in eco/lp_faults breaks one gate enable of the release 2.0 copy,
# on a scratch copy of its own. The run must fail with the assertion named
# beside the fault, and the unbroken copy must pass the same run. Three of the
# faults change no port in that run, so only their assertions catch them.
LP_FAULTS_DIR ?= build/lp/faults
LP_FAULT_RUN ?= stalls +case=random +seed=1
LP_SIM_MODELS := $(LP_FAULTS_DIR)/cells/asap7sc7p5t_SEQ_LVT.v
LP_FAULTS := \
  body_every_cycle:body_clocked_on_write \
  body_first_beat_only:body_holds_written_beat \
  head_when_free:head_loads_held_beat \
  constants_on_stale:constants_load_when_empty \
  constants_without_stale:constants_load_on_request \
  constants_late:constants_hold_loaded_set

# cell models by the bench's rule
lp-assertions: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory BENCH_BUILD=$(LP_FAULTS_DIR) $(LP_SIM_MODELS)
	@status=0; \
	$(MAKE) --no-print-directory sim RTL_FILES="$(LP_RTL_FILES)" BENCH_FILES="$(LP_BENCH_FILES)" \
	  SIM_MODELS=$(LP_SIM_MODELS) TEST="$(LP_FAULT_RUN)" > $(LP_FAULTS_DIR)/unbroken.log 2>&1 \
	  && echo "unbroken: passes" || { echo "unbroken: fails, see $(LP_FAULTS_DIR)/unbroken.log"; status=1; }; \
	for fault in $(LP_FAULTS); do \
	  name=$${fault%%:*}; assertion=$${fault#*:}; copy=$(LP_FAULTS_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(LP_SRC)/rtl $$copy/; \
	  patch --quiet --no-backup-if-mismatch -d $$copy -p1 < eco/lp_faults/$$name.patch || exit 1; \
	  if $(MAKE) --no-print-directory sim RTL_FILES="$(subst $(LP_SRC)/,$$copy/,$(LP_RTL_FILES))" BENCH_FILES="$(LP_BENCH_FILES)" \
	    SIM_MODELS=$(LP_SIM_MODELS) TEST="$(LP_FAULT_RUN)" > $$copy/sim.log 2>&1; then \
	    echo "$$name: passes, $$assertion did not fire"; status=1; \
	  elif grep -qw "$$assertion" $$copy/sim.log; then \
	    echo "$$name: $$assertion fired"; \
	  else \
	    echo "$$name: fails without $$assertion, see $$copy/sim.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: lp-assertions

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
lp-function: lp-sources
	signoff run $(SIGNOFF_LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/lp_function

.PHONY: lp-function
