# Implementation flow targets, on ORFS; included by the root Makefile
FLOW_HOME ?= /opt/orfs/flow
TMN_WORK ?= $(CURDIR)/build/tmn
TMN_DESIGN_JSON ?= $(CURDIR)/design.json
NUM_CORES ?= 4

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets DONT_USE_CELLS
# itself, so the whole list goes on the command line. SDFH stays free for sizing after the swap.
TMN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

TMN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tmn/config.mk \
  WORK_HOME=$(abspath $(TMN_WORK)) TMN_DESIGN_JSON=$(abspath $(TMN_DESIGN_JSON)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TMN_DONT_USE)'
TMN_RESULTS = $(abspath $(TMN_WORK))/results/asap7/tmn/base

.PHONY: kit synth floorplan place cts route eco final ci-place check-floorplan core-size test-withdrawn-macro clean-flow

# Run-time memory list, rebuilt on every call so that it always follows the installed kit
kit:
	FLOW_HOME=$(FLOW_HOME) tclsh flow/tmn/setup.tcl $(TMN_WORK)/kit

# 1_synth.v is the name that sign-off and the project scripts read for the synthesized netlist.
synth: kit
	$(TMN_ORFS) synth
	cp -p $(TMN_RESULTS)/1_2_yosys.v $(TMN_RESULTS)/1_synth.v

floorplan: synth
	$(TMN_ORFS) floorplan

place: synth
	$(TMN_ORFS) place

# The tree step repairs slew and setup with the slow corner alone; hold is repaired ahead of
# global routing and in the ECO with both corners (flow/tmn/clock.tcl and flow/tmn/hold.tcl give
# the reasons).
cts: place
	$(TMN_ORFS) CORNERS=slow cts

route: cts
	$(TMN_ORFS) grt
	$(TMN_ORFS) $(TMN_RESULTS)/5_2_route.odb

# Routing, then fill, the final report and the GDS. The timing ECO below is not part of it yet:
# its detailed route has not run to the end on a full layout (see eco).
final: route
	$(TMN_ORFS) route
	$(TMN_ORFS) finish

# Timing ECO (flow/tmn/eco.tcl), to run between 'route' and 'final' (make route eco final). In
# run 012 its first detailed route read the guides of every net and reported 1,966,525 violations
# in its first iteration; the nets that keep their wires now lose their guides, and the router
# read 110,693 guides and began with no violation. A router result newer than the last ECO is
# kept as 5_2_route_pre_eco.odb, which the ECO reads, so that the stage runs again from the same
# start whenever the script's content changes. The stamp holds the checksum of the script and of
# the hold repair it shares with the hold step (flow/tmn/hold_scope.tcl). The flow's "run"
# target pipes the log through tee, so the stage is judged by the database it writes.
TMN_ECO_STAMP = $(TMN_RESULTS)/5_2_eco.done
eco:
	if [ ! -f $(TMN_ECO_STAMP) ] || [ $(TMN_RESULTS)/5_2_route.odb -nt $(TMN_ECO_STAMP) ]; then \
	  cp -p $(TMN_RESULTS)/5_2_route.odb $(TMN_RESULTS)/5_2_route_pre_eco.odb; rm -f $(TMN_ECO_STAMP); \
	fi
	if [ "$$(cat $(TMN_ECO_STAMP) 2>/dev/null)" != "$$(cat flow/tmn/eco.tcl flow/tmn/hold_scope.tcl | sha1sum)" ]; then \
	  rm -f $(TMN_RESULTS)/5_2_route.odb \
	  && $(TMN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tmn/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  && test -f $(TMN_RESULTS)/5_2_route.odb \
	  && cat flow/tmn/eco.tcl flow/tmn/hold_scope.tcl | sha1sum > $(TMN_ECO_STAMP); \
	fi

# CI: through global placement, which ends with the scan stitch and the placement checks. The
# stage reports are left out there, which saves minutes a stage and changes no result.
ci-place: synth
	$(TMN_ORFS) SKIP_REPORT_METRICS=1 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan TMN_PLACED=$(TMN_RESULTS)/3_3_place_gp.odb

TMN_PLACED ?= $(TMN_RESULTS)/3_place.odb
check-floorplan:
	TMN_PLACED=$(TMN_PLACED) openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Core for 52% utilization at 3.5:1 from the synthesized area (cells and memories). The height is
# kept to whole multiples of 2.16 um (see CORE_MARGIN_UM in flow/tmn/config.mk).
core-size:
	@awk '/Chip area for module/ { area = $$NF } END { core = area / 0.52; \
	  height = int(sqrt(core / 3.5) / 2.16 + 0.5) * 2.16; width = int(core / height / 0.054 + 0.5) * 0.054; \
	  printf "synthesized area %.0f um2: CORE_WIDTH=%.3f CORE_HEIGHT=%.2f\n", area, width, height }' \
	  $(TMN_WORK)/reports/asap7/tmn/base/synth_stat.txt

test-withdrawn-macro:
	tests/cases/withdrawn_macro/run.sh

clean-flow:
	rm -rf $(TMN_WORK)
