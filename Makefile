# LOBLOLLY-TMN: RTL, bench, implementation and sign-off
SHELL := /bin/bash
NUM_CORES ?= 4
SIGNOFF_CONFIG = signoff/tmn.toml
PYTHON_EXE ?= python3

.PHONY: test-repeater-chains pictures project-checks all tables check-tables model-test bench function early ci ci-function ci-flow signoff memory-plan memory-plan-check test-memory-plan check-withdrawn

all: final

# Generated tables of the RTL
tables:
	python3 scripts/gen_tables.py

check-tables:
	python3 scripts/gen_tables.py --check

# Reference model
model-test:
	python3 -m pytest -q model

# Function: lock, design, bench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(TMN_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out build/signoff/early

# Memory plan from the synthesized netlist, or from the final netlist and DEF once the DEF
# exists. MEMORY_PLAN_RUN names the run and commit in its header.
MEMORY_PLAN ?= doc/memory_plan.rst
MEMORY_PLAN_DEF ?= $(wildcard $(TMN_RESULTS)/6_final.def)
MEMORY_PLAN_RUN ?=

memory-plan:
	python3 scripts/memory_plan.py $(if $(MEMORY_PLAN_DEF),$(TMN_RESULTS)/6_final.v --def $(MEMORY_PLAN_DEF),$(TMN_RESULTS)/1_synth.v) \
	  --out $(MEMORY_PLAN) $(if $(MEMORY_PLAN_RUN),--run "$(MEMORY_PLAN_RUN)")

check-withdrawn:
	python3 scripts/check_withdrawn.py $(TMN_RESULTS)/1_synth.v

include flow/flow.mk
include flow/views.mk

# CI in two halves that .ci/run starts side by side
ci-function: check-tables model-test test-memory-plan function test-withdrawn-macro test-views-model test-repeater-chains

ci-flow: ci-place early check-withdrawn memory-plan-check

test-memory-plan:
	tests/cases/memory_plan/run.sh

test-repeater-chains:
	tests/cases/repeater_chains/run.sh

memory-plan-check:
	$(MAKE) --no-print-directory memory-plan MEMORY_PLAN=build/memory_plan.rst

ci: ci-function ci-flow

# Project checks on the final layout, for what sign-off does not measure: scan shift through
# every chain, four-state reset, SLVT share, utilization after routing, clock skew and insertion
# at both corners, the memory plan and the withdrawn shape in the netlists and the GDS.
FINAL_CHECKS = build/final-checks
project-checks:
	mkdir -p $(FINAL_CHECKS)
	scripts/scan_shift_sim.sh $(TMN_RESULTS)/6_final.v $(TMN_WORK)/reports/asap7/tmn/base/scan_chains.txt
	scripts/four_state_sim.sh $(TMN_RESULTS)/6_final.v
	TMN_ODB=$(TMN_RESULTS)/6_final.odb openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/slvt_share.tcl
	TMN_ODB=$(TMN_RESULTS)/6_final.odb TMN_PNG=$(FINAL_CHECKS)/final.png openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/utilization.tcl
	TMN_ODB=$(TMN_RESULTS)/6_final.odb TMN_CORNER=slow TMN_SPEF=$(TMN_RESULTS)/6_final.spef openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl
	TMN_ODB=$(TMN_RESULTS)/6_final.odb TMN_CORNER=fast TMN_SPEF=$(TMN_RESULTS)/6_final.spef openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl
	python3 scripts/memory_plan.py $(TMN_RESULTS)/6_final.v --def $(TMN_RESULTS)/6_final.def --out $(FINAL_CHECKS)/memory_plan.rst
	$(PYTHON_EXE) scripts/check_withdrawn.py $(TMN_RESULTS)/1_synth.v $(TMN_RESULTS)/6_final.v $(TMN_RESULTS)/6_final.gds

# Pictures for the documents, from the flow's own final images (ImageMagick): the routed layout and
# the flow's IR drop map of the final database, the latter named by the run (make pictures RUN=012)
TMN_REPORTS = $(abspath $(TMN_WORK))/reports/asap7/tmn/base
pictures:
	test -n "$(RUN)"
	magick $(TMN_REPORTS)/final_routing.webp.png -resize 1200x -colors 64 doc/images/routed.png
	magick $(TMN_REPORTS)/final_ir_drop.webp.png -resize 1200x -colors 64 doc/images/ir_drop_flow_$(RUN).png

# Whole sign-off from a clean checkout to GDS: the layout, the project checks and the command,
# which renews the recorded figures (runs/signoff.csv) from this run
signoff: final
	$(MAKE) --no-print-directory project-checks
	$(MAKE) --no-print-directory views
	signoff run $(SIGNOFF_CONFIG) --record -j $(NUM_CORES)
