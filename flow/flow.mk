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

.PHONY: kit synth floorplan place cts route vt eco final ci-place check-floorplan core-size test-withdrawn-macro clean-flow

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

# Global route, then the project's repair and clock corrections on its parasitics
# (flow/tmn/grt_repair.tcl), then detailed route.
route: cts
	$(TMN_ORFS) grt
	$(call TMN_DB_STAGE,5_1_grt,repair,flow/tmn/grt_repair.tcl,flow/tmn/gate_clocks.tcl)
	$(TMN_ORFS) $(TMN_RESULTS)/5_2_route.odb

# Routing, the threshold-voltage pass, then fill, the final report and the GDS. The timing ECO
# below is not part of it: its detailed route has not yet converged (see eco).
final: vt
	$(TMN_ORFS) route
	$(TMN_ORFS) finish

# Stages of the project's own on a database of the flow, each a script run by the flow's "run"
# target: $(call TMN_DB_STAGE,STEM,NAME,SCRIPT,FILES) on STEM.odb (5_1_grt after global
# routing, 5_2_route after detailed routing). A flow result newer than the stage's last run is
# kept as STEM_pre_NAME.odb, which the script reads, so that the stage runs again from the same
# start whenever the script or the FILES it sources change; the stamp STEM_NAME.done holds their
# checksum. The script writes STEM_NAME.odb, copied to STEM.odb only once it exists (the "run"
# target pipes the log through tee, so the stage is judged by that database), so that a failed
# stage leaves the flow's result in place.
define TMN_DB_STAGE
	if [ ! -f $(TMN_RESULTS)/$(1)_$(2).done ] || [ $(TMN_RESULTS)/$(1).odb -nt $(TMN_RESULTS)/$(1)_$(2).done ]; then \
	  cp -p $(TMN_RESULTS)/$(1).odb $(TMN_RESULTS)/$(1)_pre_$(2).odb; rm -f $(TMN_RESULTS)/$(1)_$(2).done; \
	fi
	if [ "$$(cat $(TMN_RESULTS)/$(1)_$(2).done 2>/dev/null)" != "$$(cat $(3) $(4) | sha1sum)" ]; then \
	  rm -f $(TMN_RESULTS)/$(1)_$(2).odb \
	  && $(TMN_ORFS) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(1)_$(2) \
	  && test -f $(TMN_RESULTS)/$(1)_$(2).odb \
	  && cp -p $(TMN_RESULTS)/$(1)_$(2).odb $(TMN_RESULTS)/$(1).odb \
	  && cat $(3) $(4) | sha1sum > $(TMN_RESULTS)/$(1)_$(2).done; \
	fi
endef

# Threshold-voltage pass (flow/tmn/vt_pass.tcl): setup repair by swaps that leave the wires as
# they are.
vt: route
	$(call TMN_DB_STAGE,5_2_route,vt,flow/tmn/vt_pass.tcl,flow/tmn/routed.tcl)

# Timing ECO (flow/tmn/eco.tcl), to run by hand between 'route' and 'final'. Its detailed route
# has not yet converged: in runs 012 and 014, which extracted parasitics in the session that then
# routed, it reported about two million violations early in its first iteration; in run 017, with
# the extraction in a session of its own, 11,404 after the first and 737 after the tenth. It
# shares the hold repair of the hold step (flow/tmn/hold_scope.tcl), the clock procedures of the
# tree step (flow/tmn/gate_clocks.tcl) and those of the threshold-voltage pass
# (flow/tmn/routed.tcl).
eco:
	$(call TMN_DB_STAGE,5_2_route,eco,flow/tmn/eco.tcl,flow/tmn/hold_scope.tcl flow/tmn/gate_clocks.tcl flow/tmn/routed.tcl)

# CI: through global placement, which ends with the scan stitch and the placement checks. The
# stage reports are left out, and after the first floorplan step only the slow corner's Liberty
# is read, which saves about 15 s of loading a stage. The first step reads both because it writes
# the SDC of the later stages, whose memory derates name each corner's copy of the cells. Neither
# setting changes a database (the stages' checksums match those of a run with both corners).
ci-place: synth
	$(TMN_ORFS) SKIP_REPORT_METRICS=1 2_1_floorplan
	$(TMN_ORFS) SKIP_REPORT_METRICS=1 CORNERS=slow 3_3_place_gp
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
