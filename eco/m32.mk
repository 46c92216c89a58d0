# RELEASE 5.1 SOURCES
# The half-width SRAM patch rebuilds the bank wrapper from two 256 x 32
# macros and applies after the release 4.1 patches, to a copy of its own
# under M32_SRC. The testbench is release 4.1's, with the model of the
# half-width macro in place of the 256 x 64 one. The model is that of
# release 1.2.
M32_SRC ?= build/m32/src
M32_PATCHES := $(L4_PATCHES) eco/m32_rtl.patch
M32_INPUTS := $(M32_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v) eco/eco.mk eco/eco2.mk
M32_RTL_FILES := $(subst $(ECO_SRC)/,$(M32_SRC)/,$(ECO_RTL_FILES))
M32_BENCH_FILES := $(M32_SRC)/tb/fakeram7_256x32.v $(M32_SRC)/tb/fxe_tb.sv

$(M32_SRC)/inputs.digest: FORCE
	@mkdir -p $(@D)
	@sha256sum $(M32_INPUTS) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(M32_SRC)/applied: $(M32_SRC)/inputs.digest | $(ECO2_SRC)/applied
	rm -rf $(M32_SRC)/rtl $(M32_SRC)/model $(M32_SRC)/tb $(M32_SRC)/tests
	mkdir -p $(M32_SRC)/tests/cases
	cp -r rtl model tb $(M32_SRC)/
	cp tests/cases/README.rst $(M32_SRC)/tests/cases/
	for patch in $(M32_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(M32_SRC) -p1 < $$patch || exit 1; \
	done
	cd $(M32_SRC) && python3 model/gen_cases.py > gen_cases.log
	cp $< $@

$(M32_RTL_FILES): $(M32_SRC)/applied ;

m32-sources: $(M32_SRC)/applied

# Model tests of the copy, its cases against its generator, and those cases
# against the release 1.2 cases, the restart case aside.
m32-model: $(M32_SRC)/applied eco2-sources
	cd $(M32_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(M32_SRC) && python3 model/gen_cases.py --check
	diff -r -x held_restart $(M32_SRC)/tests/cases $(ECO2_SRC)/tests/cases

.PHONY: m32-sources m32-model

$(M32_SRC)/%: $(M32_SRC)/applied ;

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
SIGNOFF_M32_CONFIG := signoff/fxe_m32.toml

m32-function: m32-sources
	signoff run $(SIGNOFF_M32_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/m32_function

.PHONY: m32-function

# GATE CHECKS
# The gate checks of release 4.0, with its faults, on the release 5.0 copy.
M32_FAULTS_DIR ?= build/m32/faults
M32_FAULT_PATCHES ?= eco/l4_faults
M32_FAULT_RUN ?= stalls +case=random +seed=1
M32_SIM_MODELS := $(M32_FAULTS_DIR)/cells/asap7sc7p5t_SEQ_LVT.v
M32_FAULTS := \
  body_every_cycle:body_clocked_on_write \
  body_write_late:body_holds_written_beat \
  head_when_free:head_loads_held_beat \
  constants_on_stale:constants_load_when_empty \
  constants_without_stale:constants_load_on_request \
  constants_late:constants_hold_loaded_set

# cell models by the bench's rule
m32-assertions: $(M32_SRC)/applied
	@$(MAKE) --no-print-directory BENCH_BUILD=$(M32_FAULTS_DIR) $(M32_SIM_MODELS)
	@status=0; \
	$(MAKE) --no-print-directory sim RTL_FILES="$(M32_RTL_FILES)" BENCH_FILES="$(M32_BENCH_FILES)" \
	  SIM_MODELS=$(M32_SIM_MODELS) TEST="$(M32_FAULT_RUN)" > $(M32_FAULTS_DIR)/unbroken.log 2>&1 \
	  && echo "unbroken: passes" || { echo "unbroken: fails, see $(M32_FAULTS_DIR)/unbroken.log"; status=1; }; \
	for fault in $(M32_FAULTS); do \
	  name=$${fault%%:*}; assertion=$${fault#*:}; copy=$(M32_FAULTS_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(M32_SRC)/rtl $$copy/; \
	  patch --quiet --no-backup-if-mismatch -d $$copy -p1 < $(M32_FAULT_PATCHES)/$$name.patch || exit 1; \
	  if $(MAKE) --no-print-directory sim RTL_FILES="$(subst $(M32_SRC)/,$$copy/,$(M32_RTL_FILES))" BENCH_FILES="$(M32_BENCH_FILES)" \
	    SIM_MODELS=$(M32_SIM_MODELS) TEST="$(M32_FAULT_RUN)" > $$copy/sim.log 2>&1; then \
	    echo "$$name: passes, $$assertion did not fire"; status=1; \
	  elif grep -qw "$$assertion" $$copy/sim.log; then \
	    echo "$$name: $$assertion fired"; \
	  else \
	    echo "$$name: fails without $$assertion, see $$copy/sim.log"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: m32-assertions

# SRAM MODEL
# The half-width model alone, and two halves against the 256 x 64 model over
# random traffic. The pair check runs once more with the kit's own model,
# which ORs a write into the old word and so must fail it.
M32_SRAM_CHECKS ?= build/m32/sram_model
M32_KIT_SRAM_MODEL = $(PLATFORM_DIR)/verilog/fakeram7_256x32.v

m32-sram-model:
	@mkdir -p $(M32_SRAM_CHECKS)
	@$(MAKE) --no-print-directory sim BENCH_TOP=fakeram7_256x32_tb RTL_FILES= SIM_MODELS= \
	  BENCH_FILES="tb/fakeram7_256x32.v tb/fakeram7_256x32_tb.sv" > $(M32_SRAM_CHECKS)/alone.log 2>&1; \
	  grep -E '^(FAIL|MODEL CHECK)' $(M32_SRAM_CHECKS)/alone.log; grep -q '^MODEL CHECK PASS' $(M32_SRAM_CHECKS)/alone.log
	@$(MAKE) --no-print-directory sim BENCH_TOP=fakeram7_256x32_pair_tb RTL_FILES= SIM_MODELS= \
	  BENCH_FILES="tb/fakeram_256x64.v tb/fakeram7_256x32.v tb/fakeram7_256x32_pair_tb.sv" > $(M32_SRAM_CHECKS)/pair.log 2>&1; \
	  grep -E 'cycles compared|^PAIR CHECK' $(M32_SRAM_CHECKS)/pair.log; grep -q '^PAIR CHECK PASS' $(M32_SRAM_CHECKS)/pair.log
	@$(MAKE) --no-print-directory sim BENCH_TOP=fakeram7_256x32_pair_tb RTL_FILES= SIM_MODELS= \
	  BENCH_FILES="tb/fakeram_256x64.v $(M32_KIT_SRAM_MODEL) tb/fakeram7_256x32_pair_tb.sv" > $(M32_SRAM_CHECKS)/kit.log 2>&1; \
	  grep -E 'cycles compared' $(M32_SRAM_CHECKS)/kit.log; \
	  if grep -q '^PAIR CHECK FAIL' $(M32_SRAM_CHECKS)/kit.log; then echo "kit model: fails the pair check, as it must"; \
	  else echo "kit model: the pair check did not fail it"; exit 1; fi

.PHONY: m32-sram-model
