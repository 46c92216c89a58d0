# RELEASE 4.1 SOURCES
# The four-lane patch sets the top's lane count and applies after the clock
# gate patch of release 2.0, to a copy of its own under L4_SRC. The testbench
# patch of release 4.0, which changes only what follows from the lane count,
# applies after the testbench patches of releases 1.1 and 1.2, and the restart
# patches come last. The model is that of release 1.2.
L4_SRC ?= build/l4/src
L4_PATCHES := $(LP_BASE_PATCHES) eco/l4_rtl.patch $(wildcard eco/l4_bench.patch) $(RESTART_PATCHES)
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
# against the release 1.2 cases, the restart case aside.
l4-model: $(L4_SRC)/applied eco2-sources
	cd $(L4_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(L4_SRC) && python3 model/gen_cases.py --check
	diff -r -x held_restart $(L4_SRC)/tests/cases $(ECO2_SRC)/tests/cases

.PHONY: l4-sources l4-model

$(L4_SRC)/%: $(L4_SRC)/applied ;

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
SIGNOFF_L4_CONFIG := signoff/fxe_l4.toml

l4-function: l4-sources
	signoff run $(SIGNOFF_L4_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/l4_function

.PHONY: l4-function

# GATE CHECKS
# The gate checks of release 2.0 on the release 4.0 copy. At four lanes an
# entry of the beat buffer takes at most one beat a cycle, so the release 2.0
# fault that leaves the second beat out of the entry enable is the correct
# design here. Its place is taken by the entry enable one cycle late. The
# release 2.0 set runs with L4_FAULT_PATCHES=eco/lp_faults and its list.
L4_FAULTS_DIR ?= build/l4/faults
L4_FAULT_PATCHES ?= eco/l4_faults
L4_FAULT_RUN ?= stalls +case=random +seed=1
L4_SIM_MODELS := $(L4_FAULTS_DIR)/cells/asap7sc7p5t_SEQ_LVT.v
L4_FAULTS := \
  body_every_cycle:body_clocked_on_write \
  body_write_late:body_holds_written_beat \
  head_when_free:head_loads_held_beat \
  constants_on_stale:constants_load_when_empty \
  constants_without_stale:constants_load_on_request \
  constants_late:constants_hold_loaded_set

# cell models by the bench's rule
l4-assertions: $(L4_SRC)/applied
	@$(MAKE) --no-print-directory BENCH_BUILD=$(L4_FAULTS_DIR) $(L4_SIM_MODELS)
	@status=0; \
	$(MAKE) --no-print-directory sim RTL_FILES="$(L4_RTL_FILES)" BENCH_FILES="$(L4_BENCH_FILES)" \
	  SIM_MODELS=$(L4_SIM_MODELS) TEST="$(L4_FAULT_RUN)" > $(L4_FAULTS_DIR)/unbroken.log 2>&1 \
	  && echo "unbroken: passes" || { echo "unbroken: fails, see $(L4_FAULTS_DIR)/unbroken.log"; status=1; }; \
	for fault in $(L4_FAULTS); do \
	  name=$${fault%%:*}; assertion=$${fault#*:}; copy=$(L4_FAULTS_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(L4_SRC)/rtl $$copy/; \
	  patch --quiet --no-backup-if-mismatch -d $$copy -p1 < $(L4_FAULT_PATCHES)/$$name.patch || exit 1; \
	  if $(MAKE) --no-print-directory sim RTL_FILES="$(subst $(L4_SRC)/,$$copy/,$(L4_RTL_FILES))" BENCH_FILES="$(L4_BENCH_FILES)" \
	    SIM_MODELS=$(L4_SIM_MODELS) TEST="$(L4_FAULT_RUN)" > $$copy/sim.log 2>&1; then \
	    echo "$$name: passes, $$assertion did not fire"; status=1; \
	  elif grep -qw "$$assertion" $$copy/sim.log; then \
	    echo "$$name: $$assertion fired"; \
	  else \
	    echo "$$name: fails without $$assertion, see $$copy/sim.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: l4-assertions
