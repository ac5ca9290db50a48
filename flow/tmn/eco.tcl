# Timing ECO on the routed database, a stage of its own between detailed routing and fill
# (make eco). It reads 5_2_route_pre_eco.odb, which the Makefile keeps as the router's own
# result, so the stage can run again from the same start, and writes 5_2_route_eco.odb, which the
# Makefile copies to 5_2_route.odb for the fill and final steps.
#
# One round: extracted parasitics at both corners, the clock corrections, slew and capacitance
# repair, setup then hold repair, legalization of the new and resized cells only, then a global
# route that gives guides to the nets whose wires were removed, a detailed route of those nets
# alone and the threshold-voltage pass. The repaired and legalized database, before the global
# route, is kept as 5_2_eco_repaired.odb.
#
# The functional SDC is read again once the routed parasitics are in (flow/tmn/routed.tcl).
# scan_en is released from its case analysis for the slew repair, and the hold repair runs as
# ahead of global routing (flow/tmn/hold_scope.tcl).
#
# The stage is not part of make final: its detailed route has not yet converged. In run 014, with
# guides for the changed nets alone (95,047), it reported 1,998,689 violations at 30% of its first
# iteration, as run 012's had with the guides of every net, and was stopped. In both, the
# extraction had run on the database being repaired and routed, which rewrites its wires
# (flow/tmn/routed.tcl). With the extraction in a session of its own (run 017, on run 015's
# routed database) the first iteration ended with 11,404 violations, but the count then fell
# slowly, to 737 after the tenth (583 shorts on M2), and the route was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/hold_scope.tcl
source $::env(TMN_FLOW)/gate_clocks.tcl
source $::env(TMN_FLOW)/routed.tcl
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

if {!$tmn_from_repaired} {
  tmn_routed_timing $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.spef \
    "before repair" 1

  # Cells as they are now: only what the repair adds or resizes may move.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # The clock first, on the routed arrivals (flow/tmn/gate_clocks.tcl). Port registers further
  # than TMN_ROUTED_PORT_SKEW_PS from the register mean get a clock buffer of their own, on a tree
  # net that gives the mean: in run 013, 18 of them came 47 to 73 ps after it at SS, all in one
  # region of the tree. Leaf nets with a clock slew over TMN_ROUTED_CLOCK_SLEW_PS are split once:
  # run 013 had 105 ps at TT (108 at SS) on one leaf net of the active set, whose 30 sinks spread
  # over 84 um of the histogram band.
  lassign [tmn_port_register_buffers [tmn_core_register_mean] $::env(TMN_ROUTED_PORT_SKEW_PS) eco] clock_cells clock_nets
  lappend clock_cells {*}[tmn_split_slow_leaves $::env(TMN_ROUTED_CLOCK_SLEW_PS) 20 eco]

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
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
        || [lsearch -exact $clock_cells $inst] >= 0} {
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

  # The wires of every net on a changed cell, and of the leaf nets that lost port registers to
  # their new buffers, go; the router lays them again.
  set nets {}
  foreach net $clock_nets {
    dict set nets [$net getName] $net
  }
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

# Timing after the round, on newly extracted parasitics, then what setup still misses by
# threshold-voltage swaps, which leave the wires as they are (flow/tmn/routed.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
tmn_routed_timing $::env(RESULTS_DIR)/5_2_eco_routed.odb $::env(RESULTS_DIR)/5_2_route.spef "after repair" \
  $tmn_from_repaired
tmn_vt_setup_pass $::env(TMN_VT_MARGIN_PS)

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
