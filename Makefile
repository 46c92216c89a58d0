SHELL := /bin/bash
.DEFAULT_GOAL := help

LANES ?= 5
THREADS ?= 4
JOBS ?= 4

include eco/eco.mk
include tools/tools.mk
include flow/flow.mk
include flow/eco1/eco1.mk
include flow/views.mk
include flow/model_check.mk
include bench/bench.mk
include checks/checks.mk

SIGNOFF_CONFIG := signoff/fxe.toml
PLACED_DEF := $(PNR_BUILD)/5_place.def
PLACED_NETLIST := $(PNR_BUILD)/5_place.v

.PHONY: help model cases-check lock function place route gds early floorplan-check placed-equiv ci

help:
	@echo "make ci          the checks that run on every landing (README, Checks)"
	@echo "make model       reference model tests and the case files against their generator"
	@echo "make bench       every testbench run in the two-state simulator"
	@echo "make synth       synthesis of the RTL (LANES=$(LANES))"
	@echo "make place       layout through detailed placement"
	@echo "make route       clock tree, routing, fill and final checks"
	@echo "make gds         GDS and a picture of the routed layout"
	@echo "make early       early sign-off on the placed design"
	@echo "make signoff     the routed design, the whole sign-off run and the project checks"
	@echo "make views       hand-off views for the SoC top: LEF, Liberty, netlist, SPEF, SDC, GDS"

# REFERENCE MODEL
model:
	python3 -m pytest -q model
	python3 model/gen_cases.py --check

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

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
# Every step runs, and the last line counts the steps that passed and failed.
CI_STEPS := model function synth place placed-equiv early floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Rebuilds every stage whose inputs changed up to the GDS, runs the whole
# sign-off and then the project's own checks on the routed design. Every part
# runs, and the target fails if any part failed.
SIGNOFF_OUT := build/signoff/fxe
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
FINAL_NETLIST := $(PNR_BUILD)/final.v
FINAL_DEF := $(PNR_BUILD)/final.def

signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks NETLIST=$(FINAL_NETLIST) LAYOUT=$(FINAL_DEF) LAYOUT_ROUTED=1 || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=$(PNR_BUILD)/final_equiv \
	  EQUIV_REMOVED_PORTS=scan_out || status=1; \
	exit $$status

# README PICTURE
# The committed picture is generated here from the routed database.
doc/images/fxe_routed.png: $(PNR_BUILD)/reports/final.png
	mkdir -p $(@D)
	convert $< -resize 720x -colors 64 $@

picture: doc/images/fxe_routed.png
.PHONY: picture signoff
