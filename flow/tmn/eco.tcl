# Timing ECO on the routed database, a stage of its own between detailed routing and fill
# (make eco). It reads 5_2_route_pre_eco.odb, which the Makefile keeps as the router's own
# result, so the stage can run again from the same start, and writes 5_2_route.odb for the
# fill and final steps.
#
# One round: extracted parasitics at both corners, slew and capacitance repair, setup then hold
# repair, legalization of the new and resized cells only, then a global route that gives guides to
# the nets whose wires were removed and a detailed route of those nets alone. The repaired and
# legalized database, before the global route, is kept as 5_2_eco_repaired.odb.
#
# The stage SDC carries the path exceptions. The functional SDC is read again once the routed
# parasitics are in, so that the port budgets refer to a register at the mean clock arrival of the
# routed tree; read over the stage SDC, its delays replace the old ones (unset_input_delay first
# crashed OpenSTA in its reference-pin input delays, ORD-2018, on run 011's tree database).
# scan_en is released from its case analysis for the slew repair, and the hold repair runs as
# ahead of global routing (flow/tmn/hold_scope.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/hold_scope.tcl
# TMN_ECO_START=repaired starts again from the repaired database, at the global route.
set tmn_from_repaired [expr {[info exists ::env(TMN_ECO_START)] && $::env(TMN_ECO_START) eq "repaired"}]
if {$tmn_from_repaired} {
  load_design 5_2_eco_repaired.odb 5_1_grt.sdc
} else {
  load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Parasitics from the routed wires, written to SPEF and read once for each corner, then the
# slack they give
proc tmn_eco_timing {spef when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {$when eq "before repair" || $::tmn_from_repaired} {
    set ::clock_tree_built 1
    read_sdc $::env(TMN_SDC)
    read_sdc $::env(TMN_SDC_PATHS)
  }
  puts "ECO: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}
define_process_corner -ext_model_index 0 X
if {!$tmn_from_repaired} {
  tmn_eco_timing $::env(RESULTS_DIR)/5_2_route_pre_eco.spef "before repair"

  # Cells as they are now: only what the repair adds or resizes may move.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  unset_case_analysis [get_ports scan_en]
  # Slew and capacitance first: in run 011 the read decode ran through BUFx2 stages of fanout 10
  # with 250 ps slews, and the scan_en tree had 1.0 ns at the SE pins. A margin of 10% covers the
  # difference between these parasitics and those of the wires that the round lays again.
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  # Every failing endpoint (the tree step takes the worst share, TNS_END_PERCENT)
  set iterations [expr {[info exists ::env(TMN_ECO_ITERATIONS)] ? $::env(TMN_ECO_ITERATIONS) : 1000}]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $iterations -verbose
  tmn_hold_outside_cfg {
    repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 950 "ECO: [llength $changed] cells added or resized."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The wires of every net on a changed cell go; the router lays them again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 951 "ECO: [dict size $nets] nets to route again."
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
}

# A global route of the whole design gives the unrouted nets their guides. An incremental
# global route from this database (global_route -start_incremental ahead of the repair) was
# still maze-routing after 40 minutes in run 012; the stage's own route took 6. The global
# router routes only the nets without wires (run 012: 139,624 um) and does not count the wires
# of the others as demand, so its congestion figures say nothing about the layout.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# The global router writes a guide for every net. The detailed router lays every net that has
# guides through track assignment, so a net that keeps its wires would get a second copy of
# them (run 012: 1,966,525 violations in the first iteration). Only the unrouted nets keep
# their guides; the router keeps the wires of the others as they are.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  $net clearGuides
  incr kept
}
utl::info FLW 952 "ECO: $kept nets keep their wires and lose their guides."

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Timing after the round, on newly extracted parasitics
tmn_eco_timing $::env(RESULTS_DIR)/5_2_route.spef "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
