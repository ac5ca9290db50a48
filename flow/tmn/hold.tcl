# Hold repair on the built tree, sourced ahead of global routing (PRE_GLOBAL_ROUTE_TCL).
#
# Both corners are loaded, so that the repair sees the slow corner's setup slack: with the fast
# corner alone (run 012's first global route) it put 117 ps delay cells on paths that then
# missed setup at SS by up to 410 ps. The repair leaves out the hold checks at clk_cfg registers,
# which OpenSTA misreads with both corners loaded, and releases scan_en
# (flow/tmn/hold_scope.tcl).
#
# The tree step's constraints stand: their port budgets refer to the clock pin of a register at
# the mean arrival (-reference_pin). Reading the SDC again after unset_input_delay crashed
# OpenSTA in its reference-pin input delays (ORD-2018, on run 011's tree database).
#
# The stage loads no list of cells not to use until after this hook; without it the repair took
# the platform's HB delay cells, which DONT_USE_CELLS bars. Clock wires are estimated on M5, as
# when the tree was built, not with the platform's 51 ohm/um.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
source $::env(TMN_FLOW)/hold_scope.tcl
tmn_hold_outside_cfg {
  estimate_parasitics -placement
  puts "Hold before repair:"
  report_worst_slack -min
  repair_timing_helper -hold
}
tmn_hold_legalize
puts "After the hold repair, with the checks at clk_cfg registers back:"
report_worst_slack -min
report_worst_slack -max
report_tns
