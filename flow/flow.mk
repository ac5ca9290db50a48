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

# The tree step repairs slew and setup with the slow corner alone (flow/tmn/clock.tcl). Hold at
# the clk_cfg registers is then repaired with one corner loaded at a time (flow/tmn/hold_cfg.tcl),
# and every other hold check after global routing with both corners (flow/tmn/grt_repair.tcl).
cts: place
	$(TMN_ORFS) CORNERS=slow cts
	$(call TMN_DB_STAGE,4_cts,hold,flow/tmn/hold_cfg.tcl=fast flow/tmn/hold_cfg.tcl=slow,flow/tmn/hold_scope.tcl)

# Global route, then the project's slew, setup and hold repair on its parasitics
# (flow/tmn/grt_repair.tcl), then detailed route.
route: cts
	$(TMN_ORFS) grt
	$(call TMN_DB_STAGE,5_1_grt,repair,flow/tmn/grt_repair.tcl=slow+fast,flow/tmn/hold_scope.tcl)
	$(TMN_ORFS) $(TMN_RESULTS)/5_2_route.odb

# Routing and the timing ECO, then fill, the final report and the GDS
final: eco
	$(TMN_ORFS) route
	$(TMN_ORFS) finish

# Stages of the project's own on a database of the flow: $(call TMN_DB_STAGE,STEM,NAME,STEPS,FILES)
# on STEM.odb (4_cts after the tree, 5_1_grt after global routing, 5_2_route after detailed
# routing). Each step is SCRIPT=CORNERS, a script that the flow's "run" target runs with those
# corners loaded (slow+fast for both); it reads the database TMN_STAGE_INPUT and writes
# TMN_STAGE_OUTPUT, each step reading what the one before wrote. A step written SCRIPT=CORNERS@again
# runs only if a step before it in the same run left a marker STEM_NAME_INDEX.full (the ECO's route
# writes one when it had to route the whole design again, the ECO's check when the result misses a
# limit); otherwise its input passes on unchanged. A step written SCRIPT=CORNERS@last runs only if
# a marker was left at or after the first step marked @again, that is, by the second round.
# A flow result newer than the stage's last run is kept as STEM_pre_NAME.odb, which the first step
# reads, so that the stage runs again from the same start whenever its scripts or the FILES they
# source change; the stamp STEM_NAME.done holds their checksum. The last step's database is copied
# to STEM_NAME.odb and then to STEM.odb only once every step has written its own (the "run" target
# pipes the log through tee, so each step is judged by its database), so that a failed stage
# leaves the flow's result in place.
define TMN_DB_STAGE
	if [ ! -f $(TMN_RESULTS)/$(1)_$(2).done ] || [ $(TMN_RESULTS)/$(1).odb -nt $(TMN_RESULTS)/$(1)_$(2).done ]; then \
	  cp -p $(TMN_RESULTS)/$(1).odb $(TMN_RESULTS)/$(1)_pre_$(2).odb; rm -f $(TMN_RESULTS)/$(1)_$(2).done; \
	fi
	sum=$$(cat $(sort $(foreach step,$(3),$(firstword $(subst =, ,$(step))))) $(4) | sha1sum); \
	if [ "$$(cat $(TMN_RESULTS)/$(1)_$(2).done 2>/dev/null)" != "$$sum" ]; then \
	  rm -f $(TMN_RESULTS)/$(1)_$(2).odb $(TMN_RESULTS)/$(1)_$(2)_*.full; input=$(1)_pre_$(2); index=0; again=0; \
	  for step in $(3); do \
	    index=$$((index + 1)); output=$(1)_$(2)_$$index; corners=$${step#*=}; \
	    if [ "$${corners%@last}" != "$$corners" ]; then \
	      corners=$${corners%@last}; needed=0; \
	      for marker in $(TMN_RESULTS)/$(1)_$(2)_*.full; do \
	        number=$${marker##*_}; number=$${number%.full}; \
	        if [ -f "$$marker" ] && [ "$$again" -gt 0 ] && [ "$$number" -ge "$$again" ]; then needed=1; fi; \
	      done; \
	      if [ "$$needed" = 0 ]; then \
	        echo "$$output: $${step%%=*} not needed in the last round, its input passes on"; \
	        cp -p $(TMN_RESULTS)/$$input.odb $(TMN_RESULTS)/$$output.odb || exit 1; \
	        input=$$output; continue; \
	      fi; \
	    fi; \
	    if [ "$${corners%@again}" != "$$corners" ]; then \
	      corners=$${corners%@again}; \
	      if [ "$$again" = 0 ]; then again=$$index; fi; \
	      if ! ls $(TMN_RESULTS)/$(1)_$(2)_*.full >/dev/null 2>&1; then \
	        echo "$$output: $${step%%=*} not needed again, its input passes on"; \
	        cp -p $(TMN_RESULTS)/$$input.odb $(TMN_RESULTS)/$$output.odb || exit 1; \
	        input=$$output; continue; \
	      fi; \
	    fi; \
	    TMN_STAGE_INPUT=$$input TMN_STAGE_OUTPUT=$$output $(TMN_ORFS) CORNERS="$${corners//+/ }" run \
	      RUN_SCRIPT=$(CURDIR)/$${step%%=*} RUN_LOG_NAME_STEM=$(1)_$(2)_$$index || exit 1; \
	    test -f $(TMN_RESULTS)/$$output.odb || exit 1; \
	    input=$$output; \
	  done; \
	  cp -p $(TMN_RESULTS)/$$input.odb $(TMN_RESULTS)/$(1)_$(2).odb \
	  && cp -p $(TMN_RESULTS)/$(1)_$(2).odb $(TMN_RESULTS)/$(1).odb \
	  && echo "$$sum" > $(TMN_RESULTS)/$(1)_$(2).done; \
	fi
endef

# Timing ECO on the routed database, one step a script (flow/tmn/routed.tcl holds what they share):
# nets that bear an instance's name renamed ahead of any extraction (eco_names.tcl); register clock
# pins outside the clock limits hung on another net of their branch of the tree (eco_clock.tcl);
# hold at the clk_cfg registers with the fast corner alone and then the slow one (eco_cfg.tcl);
# hold at the input ports in the shift mode (eco_shift.tcl); the repair with both corners
# (eco.tcl); the route of what the steps unrouted, or of the whole design if that fails
# (eco_route.tcl); the threshold-voltage pass on the routed result (eco_vt.tcl); a check of the
# result against the timing and clock limits at each corner alone (eco_check.tcl). When the route
# had to lay the whole design again, the repairs had been judged on wires that are gone (run 024:
# hold -27.3 ps at FF and 146 slew misses after its full route), and when the check finds a miss
# the route has laid the repaired nets otherwise than their estimates (run 026: six port registers
# and one hold check at FF); either way the steps from the clock step on run a second time on the
# new wires (the steps marked @again). When the second round's check or route leaves a marker, a
# last round runs (the steps marked @last): its first step takes clock pins over the slew bar to
# the nearest net of their branch (flow/tmn/eco_slew.tcl) in place of the clock step, whose long
# moves gave run 029 its clock slew and hold misses after two rounds, and the round's other steps
# are those of the rounds before. Whatever its check finds, the flow goes on to fill.
TMN_ECO_AFTER_CLOCK = flow/tmn/eco_cfg.tcl=fast flow/tmn/eco_cfg.tcl=slow \
  flow/tmn/eco_shift.tcl=slow+fast flow/tmn/eco.tcl=slow+fast flow/tmn/eco_route.tcl=slow \
  flow/tmn/eco_vt.tcl=slow+fast flow/tmn/eco_check.tcl=slow flow/tmn/eco_check.tcl=fast
TMN_ECO_REPAIR = flow/tmn/eco_clock.tcl=slow $(TMN_ECO_AFTER_CLOCK)
TMN_ECO_LAST = flow/tmn/eco_slew.tcl=slow $(TMN_ECO_AFTER_CLOCK)
TMN_ECO_STEPS = flow/tmn/eco_names.tcl=slow $(TMN_ECO_REPAIR) $(addsuffix @again,$(TMN_ECO_REPAIR)) \
  $(addsuffix @last,$(TMN_ECO_LAST))
eco: route
	$(call TMN_DB_STAGE,5_2_route,eco,$(TMN_ECO_STEPS),flow/tmn/hold_scope.tcl flow/tmn/routed.tcl flow/tmn/clock_tree.tcl)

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
