SHELL := /bin/bash
.DEFAULT_GOAL := help

LANES ?= 5
THREADS ?= 4
JOBS ?= 4

include eco/eco.mk
include eco/eco2.mk
include eco/lp.mk
include eco/hs.mk
include eco/l4.mk
include eco/m32.mk
include tools/tools.mk
include tools/lp.mk
include tools/hs.mk
include tools/l4.mk
include tools/m32.mk
include flow/flow.mk
include flow/eco1/eco1.mk
include flow/eco2/eco2.mk
include flow/lp/lp.mk
include flow/hs/hs.mk
include flow/l4/l4.mk
include flow/m32/m32.mk
include flow/views.mk
include flow/model_check.mk
include bench/bench.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/fxe.toml
SIGNOFF_ECO_CONFIG := signoff/fxe_eco1.toml
SIGNOFF_ECO2_CONFIG := signoff/fxe_eco2.toml
SIGNOFF_LP_CONFIG := signoff/fxe_lp.toml
SIGNOFF_HS_CONFIG := signoff/fxe_hs.toml
PLACED_DEF := $(PNR_BUILD)/5_place.def
PLACED_NETLIST := $(PNR_BUILD)/5_place.v

.PHONY: help model cases-check lock function place route gds early floorplan-check placed-equiv ci ci-group lp-early eco-function eco-early eco-checks \
	eco2-function eco2-default-frame eco2-early eco2-checks eco-equiv eco2-equiv \
	lp-checks lp-hold-buffers lp-equiv hs-early hs-checks hs-hold-buffers hs-port-skew hs-equiv \
	l4-early l4-checks l4-hold-buffers l4-port-skew l4-equiv \
	m32-early m32-checks m32-hold-buffers m32-port-skew m32-equiv

help:
	@echo "make ci          the checks that run on every landing (README, Building and checking)"
	@echo "make model       reference model tests and the case files against their generator"
	@echo "make bench       every testbench run in the two-state simulator"
	@echo "make synth       synthesis of the RTL (LANES=$(LANES))"
	@echo "make place       layout through detailed placement"
	@echo "make route       clock tree, routing, fill and final checks"
	@echo "make gds         GDS and a picture of the routed layout"
	@echo "make early       early sign-off on the placed design"
	@echo "make eco-gds     the release 1.1 ECO on the routed release 1.0 database, to its GDS"
	@echo "make eco2-gds    the release 1.2 metal-only ECO on the routed release 1.1 database, to its GDS"
	@echo "make lp-gds      the release 2.0 layout of the gated RTL, to its GDS"
	@echo "make lp-checks   the project checks on the release 2.0 layout"
	@echo "make hs-gds      the release 3.0 layout of the 1.2 GHz grade, to its GDS"
	@echo "make hs-checks   the project checks on the release 3.0 layout"
	@echo "make l4-gds      the release 4.0 layout of the four-lane RTL, to its GDS"
	@echo "make l4-checks   the project checks on the release 4.0 layout"
	@echo "make m32-gds     the release 5.0 layout on half-width SRAMs, to its GDS"
	@echo "make m32-checks  the project checks on the release 5.0 layout"
	@echo "make signoff     the seven routed levels, their whole sign-off runs and the project checks"
	@echo "make views       hand-off views for the SoC top from the release 3.0 layout: LEF, Liberty, netlist, SPEF, SDC, GDS"
	@echo "make l4-views    the same views from the release 4.0 layout"
	@echo "make m32-views   the same views from the release 5.0 layout"

# REFERENCE MODEL
model:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# The release 1.1 level runs on the patched copy of the sources.
eco-function: eco-sources
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco1_function

# Early sign-off of the release 1.1 level on its synthesized netlist, since CI
# builds no ECO layout.
eco-early: eco-synth
	signoff run $(SIGNOFF_ECO_CONFIG) --early $(ECO_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/eco1_early

# The release 1.2 level, on the twice-patched copy.
eco2-function: eco2-sources
	signoff run $(SIGNOFF_ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco2_function

# Early sign-off of the release 1.2 level on its synthesized netlist.
eco2-early: eco2-synth
	signoff run $(SIGNOFF_ECO2_CONFIG) --early $(ECO2_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/eco2_early

# Early sign-off of release 2.0 on its synthesized netlist.
lp-early: lp-synth
	signoff run $(SIGNOFF_LP_CONFIG) --early $(LP_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/lp_early

# Early sign-off of release 3.0 on its synthesized netlist.
hs-early: hs-synth
	signoff run $(SIGNOFF_HS_CONFIG) --early $(HS_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/hs_early

# Early sign-off of release 4.0 on its synthesized netlist.
l4-early: l4-synth
	signoff run $(SIGNOFF_L4_CONFIG) --early $(L4_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/l4_early

# Early sign-off of release 5.0 on its synthesized netlist.
m32-early: m32-synth
	signoff run $(SIGNOFF_M32_CONFIG) --early $(M32_SYNTH_DIR)/fxe.v -j $(JOBS) --out build/signoff/m32_early

# The whole default frame, 135 x 135 tiles from the reset values, takes 33 s
# of simulation, more than the sign-off bench allows for all its runs, so it
# runs here on the release 1.2 RTL. The sign-off runs stop after tile (1, 1).
ECO2_WHOLE_FRAME := +test=default_frame +whole_frame

eco2-default-frame: eco2-sources
	mkdir -p build/eco2/bench
	echo '$(ECO2_WHOLE_FRAME)' > build/eco2/bench/whole_frame.txt
	$(MAKE) --no-print-directory bench BENCH_DESIGN=eco/fxe_eco2.json BENCH_BUILD=build/eco2/bench \
	  BENCH_RUNS=build/eco2/bench/whole_frame.txt

# LAYOUT THROUGH PLACEMENT
place: $(PNR_BUILD)/5_place.odb

# ROUTED LAYOUT AND GDS
route: $(PNR_BUILD)/final.odb

gds: $(PNR_BUILD)/final.gds $(PNR_BUILD)/reports/final.png

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_BUILD)/5_place.odb ;

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(JOBS) --out build/signoff/early

floorplan-check: pnr-check pnr-slice-report

placed-equiv: $(PNR_BUILD)/5_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(PNR_BUILD)/equiv EQUIV_REMOVED_PORTS=scan_out

# CONTINUOUS INTEGRATION
# Once the patched source copies are made, the steps of releases 1.0 and
# 1.1, those of release 1.2 and those of releases 2.0, 3.0, 4.0 and 5.0 run
# as six groups side by side. Every step runs, and each group's last line
# counts the steps that passed and failed.
CI_STEPS := model function synth place placed-equiv early floorplan-check eco-model eco-function eco-early
CI_ECO2_STEPS := eco2-model eco2-function eco2-default-frame eco2-early
CI_LP_STEPS := lp-model lp-assertions lp-function lp-synth lp-early
CI_HS_STEPS := hs-model hs-assertions hs-function hs-synth hs-early
CI_L4_STEPS := l4-model l4-assertions l4-function l4-synth l4-early
CI_M32_STEPS := m32-model m32-sram-model m32-assertions m32-function m32-synth m32-early
CI_LOGS := build/ci

ci:
	@$(MAKE) --no-print-directory eco-sources eco2-sources lp-sources hs-sources l4-sources m32-sources
	@mkdir -p $(CI_LOGS); status=0; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_STEPS)" > $(CI_LOGS)/releases_1.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_ECO2_STEPS)" > $(CI_LOGS)/release_1_2.log 2>&1 & eco2=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_LP_STEPS)" > $(CI_LOGS)/release_2.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_HS_STEPS)" > $(CI_LOGS)/release_3.log 2>&1 & third=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_L4_STEPS)" > $(CI_LOGS)/release_4.log 2>&1 & fourth=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_M32_STEPS)" > $(CI_LOGS)/release_5.log 2>&1 & fifth=$$!; \
	wait $$first || status=1; \
	wait $$eco2 || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	wait $$fourth || status=1; \
	wait $$fifth || status=1; \
	cat $(CI_LOGS)/releases_1.log $(CI_LOGS)/release_1_2.log $(CI_LOGS)/release_2.log $(CI_LOGS)/release_3.log $(CI_LOGS)/release_4.log \
	  $(CI_LOGS)/release_5.log; \
	exit $$status

ci-group:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_GROUP); do \
	  echo "=== $$step ($$(( $$(date +%s) - start )) s)"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s: $(CI_GROUP)"; \
	test $$failed -eq 0

# SIGN-OFF
# Rebuilds every stage whose inputs changed up to the GDS of the seven
# levels, the release 1.0 block, its release 1.1 ECO, the release 1.2 ECO on
# that and the layouts of releases 2.1, 3.1, 4.1 and 5.1, runs the whole
# sign-off of each and then the project's own checks on each routed design.
# Releases 1.0 to 1.2 and releases 2.1 to 5.1 run as two streams side by
# side, each level after the other within its stream, and each stream writes
# a log of its own in build/signoff. Every part runs, and the target fails if
# any part failed.
SIGNOFF_OUT := build/signoff/fxe
SIGNOFF_ECO_OUT := build/signoff/fxe_eco1
SIGNOFF_ECO2_OUT := build/signoff/fxe_eco2
SIGNOFF_LP_OUT := build/signoff/fxe_lp
SIGNOFF_HS_OUT := build/signoff/fxe_hs
SIGNOFF_L4_OUT := build/signoff/fxe_l4
SIGNOFF_M32_OUT := build/signoff/fxe_m32
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, and
# SIGNOFF_LP_FLAGS, SIGNOFF_HS_FLAGS, SIGNOFF_L4_FLAGS and SIGNOFF_M32_FLAGS
# set to --release hold those releases to the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_ECO2_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_HS_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_L4_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_M32_FLAGS ?= $(SIGNOFF_FLAGS)
FINAL_NETLIST := $(PNR_BUILD)/final.v
FINAL_DEF := $(PNR_BUILD)/final.def

# The planted faults of the latest releases read their hand-off views, so
# those are built first.
signoff: gds eco-gds eco2-gds lp-gds hs-gds l4-gds m32-gds
	@status=0; \
	$(MAKE) --no-print-directory views-files || status=1; \
	$(MAKE) --no-print-directory l4-views-files || status=1; \
	$(MAKE) --no-print-directory m32-views-files || status=1; \
	mkdir -p build/signoff; \
	$(MAKE) --no-print-directory signoff-releases-1 > build/signoff/releases_1.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-releases-2 > build/signoff/releases_2.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat build/signoff/releases_1.log build/signoff/releases_2.log; \
	exit $$status

signoff-releases-1:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks NETLIST=$(FINAL_NETLIST) LAYOUT=$(FINAL_DEF) LAYOUT_ROUTED=1 || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(PNR_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(JOBS) $(SIGNOFF_ECO_FLAGS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run $(SIGNOFF_ECO2_CONFIG) -j $(JOBS) $(SIGNOFF_ECO2_FLAGS) --out $(SIGNOFF_ECO2_OUT) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

signoff-releases-2:
	@status=0; \
	signoff run $(SIGNOFF_LP_CONFIG) -j $(JOBS) $(SIGNOFF_LP_FLAGS) --out $(SIGNOFF_LP_OUT) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	signoff run $(SIGNOFF_HS_CONFIG) -j $(JOBS) $(SIGNOFF_HS_FLAGS) --out $(SIGNOFF_HS_OUT) || status=1; \
	$(MAKE) --no-print-directory hs-checks || status=1; \
	signoff run $(SIGNOFF_L4_CONFIG) -j $(JOBS) $(SIGNOFF_L4_FLAGS) --out $(SIGNOFF_L4_OUT) || status=1; \
	$(MAKE) --no-print-directory l4-checks || status=1; \
	signoff run $(SIGNOFF_M32_CONFIG) -j $(JOBS) $(SIGNOFF_M32_FLAGS) --out $(SIGNOFF_M32_OUT) || status=1; \
	$(MAKE) --no-print-directory m32-checks || status=1; \
	exit $$status

# The project's checks on the ECO layout: scan shift, layout targets with
# the slice sites of both releases, the floorplan check, the four-state
# check of the patched sources and the equivalence of the routed netlist
# with the patched RTL.
eco-checks: eco-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(ECO_BUILD)/final.v LAYOUT=$(ECO_BUILD)/final.def LAYOUT_ROUTED=1 \
	  CHECKS_BUILD=build/eco1/checks CHECKS_SLICE_SITES=$(ECO_BUILD)/slice_sites.tsv \
	  BENCH_DESIGN=eco/fxe_eco1.json BENCH_BUILD=build/eco1/bench || status=1; \
	FLOORPLAN_DEF=$(ECO_BUILD)/e3_placement.def $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status

# The project's checks on the release 1.2 layout, as for release 1.1. No cell
# moved, so the slice sites are those of release 1.1. The four patched
# registers keep their release 1.1 flops, whose names carry the old reset
# value, so the equivalence job pairs them with the release 1.2 stages by
# RTL register name (run r22).
eco2-checks: eco2-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(ECO2_BUILD)/final.v LAYOUT=$(ECO2_BUILD)/final.def LAYOUT_ROUTED=1 \
	  CHECKS_BUILD=build/eco2/checks CHECKS_SLICE_SITES=$(ECO2_BUILD)/slice_sites.tsv \
	  BENCH_DESIGN=eco/fxe_eco2.json BENCH_BUILD=build/eco2/bench || status=1; \
	FLOORPLAN_DEF=$(ECO2_BUILD)/placement.def $(OPENROAD) scripts/check_floorplan.tcl > $(ECO2_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(ECO2_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory eco2-equiv || status=1; \
	$(MAKE) --no-print-directory eco2-default-frame || status=1; \
	exit $$status

# The project's checks on the release 2.0 layout: scan shift, the layout
# targets with the die and core held to release 1.2's and utilization
# reported, the slice report with release 2.0's sites, the floorplan check,
# the four-state check of the release 2.0 sources, hold buffers by cause and
# the equivalence of the routed netlist with the release 2.0 RTL.
LP_CHECKS := build/lp/checks
# Hold buffers outside port paths, the target set from the trial placement
# and clock tree of the gated RTL (run r24).
LP_HOLD_TARGET ?= 1900

lp-checks: lp-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(LP_BUILD)/final.v LAYOUT=$(LP_BUILD)/final.def LAYOUT_ROUTED=1 \
	  CHECKS_BUILD=$(LP_CHECKS) CHECKS_SLICE_SITES=$(LP_BUILD)/slice_sites.tsv CHECKS_OUTLINE=$(ECO2_BUILD)/final.def \
	  BENCH_DESIGN=eco/fxe_lp.json BENCH_BUILD=build/lp/bench || status=1; \
	FLOORPLAN_DEF=$(LP_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(LP_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(LP_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory lp-hold-buffers || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	exit $$status

lp-hold-buffers: $(LP_BUILD)/final.def scripts/report_hold_buffers.tcl
	@mkdir -p $(LP_CHECKS)
	HOLD_DESIGN=$(LP_BUILD)/final.def HOLD_REPORT=$(LP_CHECKS)/hold_buffers.rpt HOLD_MAX_OUTSIDE_PORTS=$(LP_HOLD_TARGET) \
	  $(OPENROAD) scripts/report_hold_buffers.tcl > $(LP_CHECKS)/hold_buffers.log 2>&1 \
	  || { tail -5 $(LP_CHECKS)/hold_buffers.log; exit 1; }
	grep -E '^(PASS|FAIL|cause|total)' $(LP_CHECKS)/hold_buffers.log || tail -12 $(LP_CHECKS)/hold_buffers.rpt

# Equivalence of the routed release 2.0 netlist with the release 2.0 RTL.
lp-equiv: $(LP_BUILD)/final.v $(LP_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LP_BUILD)/final.v EQUIV_DIR=$(LP_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(LP_RTL_FILES)" SYNTH_DIR=$(LP_SYNTH_DIR)

# The project's checks on the release 3.0 layout: those of release 2.0 on
# the release 3.0 sources and layout, and the clock arrival of the port
# registers against their mean at each corner.
HS_CHECKS := build/hs/checks
# Hold buffers outside port paths. The faster cells of the grade shorten the
# short paths between the stage gates' branches, and the trial layouts of
# run r28 needed 2,279 to 2,637, so the ceiling is 2,700 (release 2.0: 1,654
# under its target of 1,900).
HS_HOLD_TARGET ?= 2700

hs-checks: hs-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(HS_BUILD)/final.v LAYOUT=$(HS_BUILD)/final.def LAYOUT_ROUTED=1 \
	  CHECKS_BUILD=$(HS_CHECKS) CHECKS_SLICE_SITES=$(HS_BUILD)/slice_sites.tsv CHECKS_OUTLINE=$(ECO2_BUILD)/final.def \
	  BENCH_DESIGN=eco/fxe_hs.json BENCH_BUILD=build/hs/bench || status=1; \
	FLOORPLAN_DEF=$(HS_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(HS_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(HS_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory hs-hold-buffers || status=1; \
	$(MAKE) --no-print-directory hs-port-skew || status=1; \
	$(MAKE) --no-print-directory hs-equiv || status=1; \
	exit $$status

hs-hold-buffers: $(HS_BUILD)/final.def scripts/report_hold_buffers.tcl
	@mkdir -p $(HS_CHECKS)
	HOLD_DESIGN=$(HS_BUILD)/final.def HOLD_REPORT=$(HS_CHECKS)/hold_buffers.rpt HOLD_MAX_OUTSIDE_PORTS=$(HS_HOLD_TARGET) \
	  $(OPENROAD) scripts/report_hold_buffers.tcl > $(HS_CHECKS)/hold_buffers.log 2>&1 \
	  || { tail -5 $(HS_CHECKS)/hold_buffers.log; exit 1; }
	grep -E '^(PASS|FAIL|cause|total)' $(HS_CHECKS)/hold_buffers.log || tail -12 $(HS_CHECKS)/hold_buffers.rpt

# Port registers within 30 ps of their mean clock arrival at SS, TT and FF,
# on the routed database's own extraction.
HS_PORT_SKEW_LIMIT ?= 30.0

hs-port-skew: $(HS_BUILD)/final.odb scripts/report_port_skew.tcl
	@mkdir -p $(HS_CHECKS)
	@status=0; for corner in SS TT FF; do \
	  SKEW_CORNER=$$corner SKEW_LIMIT=$(HS_PORT_SKEW_LIMIT) SKEW_REPORT=$(HS_CHECKS)/port_skew_$$corner.rpt \
	    $(hs_env) $(pnr_command) scripts/report_port_skew.tcl > $(HS_CHECKS)/port_skew_$$corner.log 2>&1 \
	    || { tail -5 $(HS_CHECKS)/port_skew_$$corner.log; status=1; }; \
	  grep -E '^(PASS|FAIL)' $(HS_CHECKS)/port_skew_$$corner.log || status=1; \
	done; exit $$status

# Equivalence of the routed release 3.0 netlist with the release 3.0 RTL.
hs-equiv: $(HS_BUILD)/final.v $(HS_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(HS_BUILD)/final.v EQUIV_DIR=$(HS_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(HS_RTL_FILES)" SYNTH_DIR=$(HS_SYNTH_DIR)

# The project's checks on the release 4.0 layout: those of release 3.0 at
# four lanes, with the die and core held to the frozen figures of the
# release 4.0 settings and utilization reported.
L4_CHECKS := build/l4/checks
L4_SETUP := flow/l4/setup.tcl
# Hold buffers outside port paths. The bank clock lead moves the south
# lanes' stage gates in the four-lane floorplan, and the first routed layout
# needed 2,007 (run r31), so the target is 2,100 (release 2.0: 1,900).
L4_HOLD_TARGET ?= 2100

l4-checks: l4-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(L4_BUILD)/final.v LAYOUT=$(L4_BUILD)/final.def LAYOUT_ROUTED=1 LANES=4 \
	  CHECKS_BUILD=$(L4_CHECKS) CHECKS_SLICE_SITES=$(L4_BUILD)/slice_sites.tsv CHECKS_SETUP=$(L4_SETUP) \
	  BENCH_DESIGN=eco/fxe_l4.json BENCH_BUILD=build/l4/bench || status=1; \
	FLOORPLAN_SETUP=$(L4_SETUP) FLOORPLAN_DEF=$(L4_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(L4_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(L4_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory l4-hold-buffers || status=1; \
	$(MAKE) --no-print-directory l4-port-skew || status=1; \
	$(MAKE) --no-print-directory l4-equiv || status=1; \
	exit $$status

l4-hold-buffers: $(L4_BUILD)/final.def scripts/report_hold_buffers.tcl
	@mkdir -p $(L4_CHECKS)
	HOLD_DESIGN=$(L4_BUILD)/final.def HOLD_REPORT=$(L4_CHECKS)/hold_buffers.rpt HOLD_MAX_OUTSIDE_PORTS=$(L4_HOLD_TARGET) \
	  $(OPENROAD) scripts/report_hold_buffers.tcl > $(L4_CHECKS)/hold_buffers.log 2>&1 \
	  || { tail -5 $(L4_CHECKS)/hold_buffers.log; exit 1; }
	grep -E '^(PASS|FAIL|cause|total)' $(L4_CHECKS)/hold_buffers.log || tail -12 $(L4_CHECKS)/hold_buffers.rpt

# Port registers within 30 ps of their mean clock arrival at SS, TT and FF.
l4-port-skew: $(L4_BUILD)/final.odb scripts/report_port_skew.tcl
	@mkdir -p $(L4_CHECKS)
	@status=0; for corner in SS TT FF; do \
	  SKEW_CORNER=$$corner SKEW_LIMIT=$(HS_PORT_SKEW_LIMIT) SKEW_REPORT=$(L4_CHECKS)/port_skew_$$corner.rpt \
	    $(l4_env) $(pnr_command) scripts/report_port_skew.tcl > $(L4_CHECKS)/port_skew_$$corner.log 2>&1 \
	    || { tail -5 $(L4_CHECKS)/port_skew_$$corner.log; status=1; }; \
	  grep -E '^(PASS|FAIL)' $(L4_CHECKS)/port_skew_$$corner.log || status=1; \
	done; exit $$status

# Equivalence of the routed release 4.0 netlist with the release 4.0 RTL.
l4-equiv: $(L4_BUILD)/final.v $(L4_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(L4_BUILD)/final.v EQUIV_DIR=$(L4_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(L4_RTL_FILES)" SYNTH_DIR=$(L4_SYNTH_DIR) LANES=4

# The project's checks on the release 5.0 layout: those of release 4.0 on
# the half-width SRAMs, with the die and core held to release 4.0's.
M32_CHECKS := build/m32/checks
M32_SETUP := flow/m32/setup.tcl
# Hold buffers outside port paths, at most release 4.0's target.
M32_HOLD_TARGET ?= 2100

m32-checks: m32-gds
	@status=0; \
	$(MAKE) --no-print-directory checks NETLIST=$(M32_BUILD)/final.v LAYOUT=$(M32_BUILD)/final.def LAYOUT_ROUTED=1 LANES=4 \
	  CHECKS_BUILD=$(M32_CHECKS) CHECKS_SLICE_SITES=$(M32_BUILD)/slice_sites.tsv CHECKS_SETUP=$(M32_SETUP) \
	  CHECKS_SETTINGS=flow/m32/settings.tcl CHECKS_SRAM_MODEL=tb/fakeram7_256x32.v \
	  BENCH_DESIGN=eco/fxe_m32.json BENCH_BUILD=build/m32/bench || status=1; \
	FLOORPLAN_SETUP=$(M32_SETUP) FLOORPLAN_DEF=$(M32_BUILD)/5_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(M32_BUILD)/logs/floorplan_check.log 2>&1 \
	  || { tail -5 $(M32_BUILD)/logs/floorplan_check.log; status=1; }; \
	$(MAKE) --no-print-directory m32-hold-buffers || status=1; \
	$(MAKE) --no-print-directory m32-port-skew || status=1; \
	$(MAKE) --no-print-directory m32-equiv || status=1; \
	exit $$status

m32-hold-buffers: $(M32_BUILD)/final.def scripts/report_hold_buffers.tcl
	@mkdir -p $(M32_CHECKS)
	PNR_SETTINGS=flow/m32/settings.tcl HOLD_DESIGN=$(M32_BUILD)/final.def HOLD_REPORT=$(M32_CHECKS)/hold_buffers.rpt \
	  HOLD_MAX_OUTSIDE_PORTS=$(M32_HOLD_TARGET) $(OPENROAD) scripts/report_hold_buffers.tcl > $(M32_CHECKS)/hold_buffers.log 2>&1 \
	  || { tail -5 $(M32_CHECKS)/hold_buffers.log; exit 1; }
	grep -E '^(PASS|FAIL|cause|total)' $(M32_CHECKS)/hold_buffers.log || tail -12 $(M32_CHECKS)/hold_buffers.rpt

m32-port-skew: $(M32_BUILD)/final.odb scripts/report_port_skew.tcl
	@mkdir -p $(M32_CHECKS)
	@status=0; for corner in SS TT FF; do \
	  SKEW_CORNER=$$corner SKEW_LIMIT=$(HS_PORT_SKEW_LIMIT) SKEW_REPORT=$(M32_CHECKS)/port_skew_$$corner.rpt \
	    $(m32_env) $(pnr_command) scripts/report_port_skew.tcl > $(M32_CHECKS)/port_skew_$$corner.log 2>&1 \
	    || { tail -5 $(M32_CHECKS)/port_skew_$$corner.log; status=1; }; \
	  grep -E '^(PASS|FAIL)' $(M32_CHECKS)/port_skew_$$corner.log || status=1; \
	done; exit $$status

# Equivalence of the routed release 5.0 netlist with the release 5.0 RTL.
m32-equiv: $(M32_BUILD)/final.v $(M32_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(M32_BUILD)/final.v EQUIV_DIR=$(M32_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(M32_RTL_FILES)" SYNTH_DIR=$(M32_SYNTH_DIR) LANES=4

# Equivalence of the routed release 1.1 netlist with the patched RTL.
eco-equiv: $(ECO_BUILD)/final.v $(ECO_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_BUILD)/final.v EQUIV_DIR=$(ECO_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# Equivalence of the routed release 1.2 netlist with the twice-patched RTL.
eco2-equiv: $(ECO2_BUILD)/final.v $(ECO2_SYNTH_DIR)/fxe.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_BUILD)/final.v EQUIV_DIR=$(ECO2_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR)

# README PICTURE
# The committed picture is generated here from the routed database of the
# latest release, the new layout of release 3.0.
doc/images/fxe_routed.png: $(HS_BUILD)/reports/final.png
	mkdir -p $(@D)
	convert $< -resize 720x -colors 64 $@

# The four-lane layout of release 4.0 beside it.
doc/images/fxe_l4_routed.png: $(L4_BUILD)/reports/final.png
	mkdir -p $(@D)
	convert $< -resize 560x -colors 64 $@

# The release 5.0 layout on half-width SRAMs, shown in the release history.
doc/images/fxe_m32_routed.png: $(M32_BUILD)/reports/final.png
	mkdir -p $(@D)
	convert $< -resize 560x -colors 64 $@

picture: doc/images/fxe_routed.png doc/images/fxe_l4_routed.png doc/images/fxe_m32_routed.png
.PHONY: picture signoff signoff-releases-1 signoff-releases-2
