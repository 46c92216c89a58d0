# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LANES ?= 5
THREADS ?= 4
SEED ?= 1
TEST ?= workload

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/fxe.v

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/fxe_func.sdc tools/synth.tcl design.json
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) constraints/fxe_func.sdc $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# EQUIVALENCE
# EQUIV_NETLIST can name a later netlist (scan stitched), with EQUIV_REMOVED_PORTS = scan_out.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_REMOVED_PORTS ?=
# The synthesis stages guide the pairing of registers, with their ladder
# renamed to the netlist's flops by tools/eqcheck_job.tcl. EQUIV_HINTS= runs
# the search unguided, which can end undecided (run r22).
EQUIV_HINTS ?= $(SYNTH_DIR)/stages

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top fxe -G LANES=$(LANES) --threads $(THREADS) \
		$(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(EQUIV_DIR) $(EQUIV_NETLIST) "$(EQUIV_HINTS)" \
		$(SYNTH_DIR)/libraries.txt $(EQUIV_REMOVED_PORTS)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -1 run.log; exit $$status

# SIMULATION
# The RTL instantiates ICGx1_ASAP7_75t_L, for which the kit has no model of that flavor, so
# SIM_MODELS must name one.
SIM_MODELS ?=

sim:
	poppy sim --top $(BENCH_TOP) --seed $(SEED) --threads 1 $(SIM_MODELS) $(BENCH_FILES) $(RTL_FILES) +test=$(TEST)

sim-models: $(SYNTH_DIR)/cell_models.v

$(SYNTH_DIR)/cell_models.v: $(SYNTH_NETLIST)
	gatesyn models $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.txt)) -o $@

.PHONY: synth equiv sim sim-models

# PLACE AND ROUTE
# Each stage script of flow/ runs as the last argument of this command.
PNR ?= laypnr -threads $(THREADS) -exit
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# FOUR-STATE SIMULATION
# $(call sim4,FILE_LIST,TOPS,SEED,PARAMETERS,PLUSARGS)
sim4 = poppy sim -nospecify -f $(1) $(addprefix --top ,$(2)) --seed $(3) $(addprefix -G,$(4)) $(5)

# SYNTHESIS OF THE RELEASE 1.1 SOURCES
# The patched copy is synthesized with the same script and settings as the
# frozen RTL, so that the two netlists can be compared register by register.
ECO_SYNTH_DIR ?= build/eco1/synth

$(ECO_SYNTH_DIR)/fxe.v: $(ECO_SRC)/applied constraints/fxe_func.sdc tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(LANES) $(THREADS) constraints/fxe_func.sdc $(ECO_RTL_FILES) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

eco-synth: $(ECO_SYNTH_DIR)/fxe.v

.PHONY: eco-synth

# Release 1.2: the twice-patched copy, synthesized with the same script.
ECO2_SYNTH_DIR ?= build/eco2/synth

$(ECO2_SYNTH_DIR)/fxe.v: $(ECO2_SRC)/applied constraints/fxe_func.sdc tools/synth.tcl
	mkdir -p $(ECO2_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR) $(LANES) $(THREADS) constraints/fxe_func.sdc $(ECO2_RTL_FILES) \
		> $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO2_SYNTH_DIR)/summary.txt

eco2-synth: $(ECO2_SYNTH_DIR)/fxe.v

.PHONY: eco2-synth
