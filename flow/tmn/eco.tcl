# Timing repair of the ECO on the routed database (make eco), after the hold repairs at clk_cfg
# registers one corner at a time (flow/tmn/eco_cfg.tcl) and at the input ports in the shift mode
# (flow/tmn/eco_shift.tcl). Its database goes to the ECO's route (flow/tmn/eco_route.tcl).
#
# Extracted parasitics at both corners (placement estimates for the nets that the repair makes,
# flow/tmn/routed.tcl), slew and capacitance repair, setup, hold, setup again, then legalization of
# the new and resized cells only and the removal of the wires that the route must lay again.
#
# The functional SDC is read again once the routed parasitics are in (flow/tmn/routed.tcl).
# scan_en is released from its case analysis for the slew repair, and the hold repair runs as
# after global routing (flow/tmn/hold_scope.tcl).
#
# In runs 012 and 014 the route reported about two million violations in its first iteration;
# the extraction had run on the database being repaired and routed, which rewrites its wires
# (flow/tmn/routed.tcl). With the extraction in a session of its own (run 017) the first
# iteration ended with 11,404 violations, but the count stalled at 737 after the tenth (583
# shorts on M2): the nets that kept their wires had lost their guides, so the router could not
# lay them again where they crossed the new cells. Every net now keeps its guides, and the nets
# on the cells beside a changed cell are laid again as well (flow/tmn/routed.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/hold_scope.tcl
source $::env(TMN_FLOW)/routed.tcl
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

tmn_routed_timing $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).odb \
  $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).spef "before repair" [tmn_func_sdc]
set before [tmn_eco_snapshot]

unset_case_analysis [get_ports scan_en]
# Slew and capacitance first: in run 011 the read decode ran through BUFx2 stages of fanout 10
# with 250 ps slews, and the scan_en tree had 1.0 ns at the SE pins. A margin of 10% covers the
# difference between these parasitics and those of the wires that the route lays again.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# Every failing endpoint (the tree step takes the worst share, TNS_END_PERCENT). Buffers are not
# removed, so that the hold buffers of the steps before it stay, as after global routing
# (flow/tmn/grt_repair.tcl); removing a buffer is one of the setup repair's moves (run 023's ECO
# made none).
set iterations [expr {[info exists ::env(TMN_ECO_ITERATIONS)] ? $::env(TMN_ECO_ITERATIONS) : 1000}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $iterations -skip_buffer_removal \
  -verbose
# The input ports' trunks are left alone by the hold repair (flow/tmn/routed.tcl).
set trunk [get_nets [tmn_input_trunk_nets]]
utl::info FLW 954 "ECO: [llength $trunk] nets of the input ports' repeater trees held out of the hold repair."
set_dont_touch $trunk
tmn_hold_outside_cfg {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
unset_dont_touch $trunk
# Setup again after hold, as after global routing (flow/tmn/grt_repair.tcl). In run 023 the stage
# repaired setup before hold only.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $iterations -skip_buffer_removal \
  -verbose
puts "After the repair, before the route:"
report_worst_slack -max
report_worst_slack -min
report_tns
tmn_eco_unroute [tmn_eco_place $before] $before
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
