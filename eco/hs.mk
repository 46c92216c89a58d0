# RELEASE 3.1 SOURCES
# The 1.2 GHz patch applies after the clock gate patch of release 2.0, and the
# restart patches last, to a copy of its own under HS_SRC. The model and
# cases are those of release 1.2 with the restart case, as in release 2.1.
HS_SRC ?= build/hs/src
HS_PATCHES := $(LP_BASE_PATCHES) eco/hs_rtl.patch $(RESTART_PATCHES)
HS_INPUTS := $(HS_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk eco/eco2.mk
HS_RTL_FILES := $(subst $(ECO_SRC)/,$(HS_SRC)/,$(ECO_RTL_FILES))
HS_BENCH_FILES := $(HS_SRC)/tb/fakeram_256x64.v $(HS_SRC)/tb/fxe_tb.sv

$(HS_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HS_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(HS_SRC)/applied: $(HS_SRC)/inputs.digest | $(ECO2_SRC)/applied
	rm -rf $(HS_SRC)/rtl $(HS_SRC)/model $(HS_SRC)/tb $(HS_SRC)/tests
	mkdir -p $(HS_SRC)/tests/cases
	cp -r rtl model tb $(HS_SRC)/
	cp tests/cases/README.rst $(HS_SRC)/tests/cases/
	for patch in $(HS_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(HS_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(HS_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(HS_RTL_FILES): $(HS_SRC)/applied ;

hs-sources: $(HS_SRC)/applied

# Model tests of the copy, its cases against its generator, and those cases
# against the release 1.2 cases that the testbench reads, the restart case aside.
hs-model: $(HS_SRC)/applied eco2-sources
	cd $(HS_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(HS_SRC) && python3 model/gen_cases.py --check
	diff -r -x held_restart $(HS_SRC)/tests/cases $(ECO2_SRC)/tests/cases

.PHONY: hs-sources hs-model

$(HS_SRC)/%: $(HS_SRC)/applied ;

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
hs-function: hs-sources
	signoff run $(SIGNOFF_HS_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/hs_function

.PHONY: hs-function

# GATE CHECKS
# The gate checks of release 2.0 on the release 3.0 copy. The packer's gates
# changed, so its three faults are written again for them in eco/hs_faults;
# the dispatcher's three are those of release 2.0.
HS_FAULTS_DIR ?= build/hs/faults
HS_FAULT_RUN ?= stalls +case=random +seed=1
HS_SIM_MODELS := $(HS_FAULTS_DIR)/cells/asap7sc7p5t_SEQ_LVT.v
HS_FAULTS := \
  body_every_cycle:body_clocked_on_write \
  body_first_beat_only:body_holds_written_beat \
  head_when_free:head_loads_held_beat \
  constants_on_stale:constants_load_when_empty \
  constants_without_stale:constants_load_on_request \
  constants_late:constants_hold_loaded_set

# cell models by the bench's rule
hs-assertions: $(HS_SRC)/applied
	@$(MAKE) --no-print-directory BENCH_BUILD=$(HS_FAULTS_DIR) $(HS_SIM_MODELS)
	@status=0; \
	$(MAKE) --no-print-directory sim RTL_FILES="$(HS_RTL_FILES)" BENCH_FILES="$(HS_BENCH_FILES)" \
	  SIM_MODELS=$(HS_SIM_MODELS) TEST="$(HS_FAULT_RUN)" > $(HS_FAULTS_DIR)/unbroken.log 2>&1 \
	  && echo "unbroken: passes" || { echo "unbroken: fails, see $(HS_FAULTS_DIR)/unbroken.log"; status=1; }; \
	for fault in $(HS_FAULTS); do \
	  name=$${fault%%:*}; assertion=$${fault#*:}; copy=$(HS_FAULTS_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(HS_SRC)/rtl $$copy/; \
	  patch --quiet --no-backup-if-mismatch -d $$copy -p1 < eco/hs_faults/$$name.patch || exit 1; \
	  if $(MAKE) --no-print-directory sim RTL_FILES="$(subst $(HS_SRC)/,$$copy/,$(HS_RTL_FILES))" BENCH_FILES="$(HS_BENCH_FILES)" \
	    SIM_MODELS=$(HS_SIM_MODELS) TEST="$(HS_FAULT_RUN)" > $$copy/sim.log 2>&1; then \
	    echo "$$name: passes, $$assertion did not fire"; status=1; \
	  elif grep -qw "$$assertion" $$copy/sim.log; then \
	    echo "$$name: $$assertion fired"; \
	  else \
	    echo "$$name: fails without $$assertion, see $$copy/sim.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: hs-assertions
