# SETTINGS
CHECKS_BUILD ?= build/checks
CHECKS_CORES ?= 0,1
FLOW_HOME ?= /opt/orfs/flow
LANES ?= 5
NETLIST ?= build/pnr/5_place.v
LAYOUT ?= build/pnr/5_place.def
LAYOUT_ROUTED ?= 0

ifndef sim4
-include tools/tools.mk
endif

# A part with other macros names its flow settings and its SRAM model.
CHECKS_SETTINGS ?=
CHECKS_SRAM_MODEL ?= tb/fakeram_256x64.v

checks_pnr = PNR_SETTINGS=$(CHECKS_SETTINGS) taskset -c $(CHECKS_CORES) $(or $(PNR),$(error PNR, the place and route command, is not set))

# CELL MODELS
# The kit ships Verilog for the RVT flavor only, and the layout uses LVT and
# SLVT cells. The models are copied once for each flavor, and the primitives
# that every file repeats are kept once. Taps and fill stay RVT and keep the
# kit's empty modules.
CHECKS_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_MODELS := $(sort $(wildcard $(CHECKS_KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_lvt_slvt.v

$(CHECKS_CELLS): $(CHECKS_KIT_MODELS) $(CHECKS_KIT_VERILOG)/empty.v
	@test -n "$(CHECKS_KIT_MODELS)" || { echo 'no cell models in $(CHECKS_KIT_VERILOG)'; exit 1; }
	mkdir -p $(@D)
	awk '/^primitive/ { keep = !seen[$$2]++ } keep { print } /^endprimitive/ { keep = 0 }' $(CHECKS_KIT_MODELS) > $@
	for flavor in L SL; do \
		awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(CHECKS_KIT_MODELS) \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" >> $@; \
	done
	cat $(CHECKS_KIT_VERILOG)/empty.v >> $@

# SCAN SHIFT
# The chains are traced in the netlist, and the testbench takes their
# lengths and inversions from the package that the trace writes.
CHECKS_SCAN := $(CHECKS_BUILD)/scan

checks-scan: $(CHECKS_CELLS) checks/trace_scan_chains.tcl checks/scan_shift_tb.sv
	@test -f $(NETLIST) || { echo "FAIL scan_shift: no netlist $(NETLIST)"; exit 1; }
	@test -n '$(value sim4)' || { echo 'sim4 is not defined: tools/tools.mk must provide it'; exit 1; }
	rm -rf $(CHECKS_SCAN)
	mkdir -p $(CHECKS_SCAN)
	SCAN_NETLIST=$(NETLIST) SCAN_BUILD=$(CHECKS_SCAN) $(checks_pnr) checks/trace_scan_chains.tcl \
		> $(CHECKS_SCAN)/trace.log 2>&1 || { grep -E '^ERROR|Error' $(CHECKS_SCAN)/trace.log; exit 1; }
	grep -E '^chain|clock gates' $(CHECKS_SCAN)/trace.log
	printf '%s\n' $(CHECKS_CELLS) $(CHECKS_SRAM_MODEL) $(NETLIST) $(CHECKS_SCAN)/scan_chains_pkg.sv \
		checks/scan_shift_tb.sv > $(CHECKS_SCAN)/scan.f
	start=$$(date +%s); \
	taskset -c $(CHECKS_CORES) $(call sim4,$(CHECKS_SCAN)/scan.f,scan_shift_tb,1,,) > $(CHECKS_SCAN)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|ERROR|SCAN)' $(CHECKS_SCAN)/sim.log | head -60; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -q '^SCAN PASS' $(CHECKS_SCAN)/sim.log && test $$status -eq 0

.PHONY: checks-scan

# TARGETS ON THE LAYOUT
# Set LAYOUT_ROUTED=1 for a routed layout, which must then carry signal wires.
CHECKS_TARGETS := $(CHECKS_BUILD)/targets
CHECKS_SLICE_SITES ?= build/pnr/slice_sites.tsv
# CHECKS_OUTLINE names the DEF of an earlier layout whose die and core this
# one must keep. Utilization is then reported rather than held to 56%.
CHECKS_OUTLINE ?=
# CHECKS_SETUP names the flow settings of a layout with an outline of its
# own, whose frozen die and core it must keep.
CHECKS_SETUP ?=

checks-targets: checks/check_targets.tcl scripts/report_slice.tcl
	@test -f $(LAYOUT) || { echo "FAIL layout: no file $(LAYOUT)"; exit 1; }
	@mkdir -p $(CHECKS_TARGETS)
	@status=0; \
	TARGET_LAYOUT=$(LAYOUT) TARGET_ROUTED=$(LAYOUT_ROUTED) TARGET_OUTLINE=$(CHECKS_OUTLINE) TARGET_SETUP=$(CHECKS_SETUP) LANES=$(LANES) \
		$(checks_pnr) checks/check_targets.tcl > $(CHECKS_TARGETS)/targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO) ' $(CHECKS_TARGETS)/targets.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECKS_TARGETS)/targets.log; then \
		echo "FAIL targets: the check stopped, see $(CHECKS_TARGETS)/targets.log"; \
		grep -m 3 -E 'ERROR|Error' $(CHECKS_TARGETS)/targets.log; \
	fi; \
	SLICE_DATABASE=$(LAYOUT) SLICE_SITES=$(CHECKS_SLICE_SITES) SLICE_REPORT=$(CHECKS_TARGETS)/slice.rpt \
		$(checks_pnr) scripts/report_slice.tcl > $(CHECKS_TARGETS)/slice.log 2>&1; \
	if grep -q '^slice placement holds' $(CHECKS_TARGETS)/slice.log; then \
		echo "PASS slice_placement  $$(tail -n +2 $(CHECKS_TARGETS)/slice.rpt | grep -c pass) groups, every scripted register within its rows and in bit order"; \
	else \
		status=1; \
		echo "FAIL slice_placement  $$(grep -m 1 -E 'Error' $(CHECKS_TARGETS)/slice.log | sed 's/^Error: [^ ]*, [0-9]* //')"; \
	fi; \
	exit $$status

.PHONY: checks-targets

# ALL OF THE PROJECT'S OWN CHECKS
checks: checks-scan checks-targets bench-xcheck

.PHONY: checks
