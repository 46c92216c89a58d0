# SETTINGS
BENCH_BUILD ?= build/bench
BENCH_CORES ?= 0,1
BENCH_PERIOD ?= 1.0
BENCH_SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
BENCH_RUNS ?= $(BENCH_BUILD)/runs.txt
# BENCH_DESIGN=eco/fxe_eco1.json runs the release 1.1 sources.
BENCH_DESIGN ?= design.json

ifndef sim4
-include tools/tools.mk
endif

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')

# CELL MODELS
# The kit ships Verilog for the RVT flavor only. The LVT clock gate that the RTL
# instantiates behaves the same, so the model is copied under the LVT names.
BENCH_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(BENCH_BUILD)/cells/asap7sc7p5t_SEQ_LVT.v

$(BENCH_CELLS): $(BENCH_KIT_SEQ)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# RUN LISTS
$(BENCH_BUILD)/runs.txt: $(BENCH_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $@

$(BENCH_BUILD)/xcheck.txt:
	mkdir -p $(@D)
	echo '+test=fill +case=fill +frames=1 +xcheck' > $@

$(BENCH_BUILD)/lanes.txt:
	mkdir -p $(@D)
	printf '%s\n' '+test=window +case=window' '+test=stalls +case=window +seed=6' > $@

$(BENCH_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS)
	printf '%s\n' $^ > $@

$(BENCH_BUILD)/lanes.f: $(BENCH_BUILD)/bench.f tb/fxe_tb_lanes.sv
	cat $< > $@
	echo tb/fxe_tb_lanes.sv >> $@

# VERILATOR
$(BENCH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS)
	mkdir -p $(BENCH_BUILD)/obj
	taskset -c $(BENCH_CORES) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj $^ > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_BUILD)/verilator.log; exit 1; }

bench: $(BENCH_BUILD)/obj/V$(BENCH_TOP) $(BENCH_RUNS)
	scripts/run_bench.sh $(BENCH_BUILD)/verilator $(BENCH_RUNS) $(BENCH_PERIOD) \
		taskset -c $(BENCH_CORES) $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# FOUR-STATE SIMULATOR
# Every run of the list, the check that no control output is unknown after reset,
# and short runs at three and five lanes through the second top tb/fxe_tb_lanes.sv.
bench-sim4-tool:
	@test -n '$(value sim4)' || { echo 'sim4 is not defined: tools/tools.mk must provide it'; exit 1; }

bench-four-state: bench-sim4-tool $(BENCH_BUILD)/bench.f $(BENCH_RUNS)
	scripts/run_bench.sh $(BENCH_BUILD)/four_state $(BENCH_RUNS) $(BENCH_PERIOD) \
		taskset -c $(BENCH_CORES) $(call sim4,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(BENCH_SEED),,)

bench-xcheck: bench-sim4-tool $(BENCH_BUILD)/bench.f $(BENCH_BUILD)/xcheck.txt
	scripts/run_bench.sh $(BENCH_BUILD)/xcheck $(BENCH_BUILD)/xcheck.txt $(BENCH_PERIOD) \
		taskset -c $(BENCH_CORES) $(call sim4,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(BENCH_SEED),,)

bench-lanes: bench-sim4-tool $(BENCH_BUILD)/lanes.f $(BENCH_BUILD)/lanes.txt
	for lanes in 3 4; do \
		scripts/run_bench.sh $(BENCH_BUILD)/lanes_$$lanes $(BENCH_BUILD)/lanes.txt $(BENCH_PERIOD) \
			taskset -c $(BENCH_CORES) \
			$(call sim4,$(BENCH_BUILD)/lanes.f,$(BENCH_TOP) fxe_tb_lanes,$(BENCH_SEED),LANES=$$lanes,) \
			|| exit 1; \
	done

.PHONY: bench bench-four-state bench-xcheck bench-lanes bench-sim4-tool
