# Slew and setup repair on global-route parasitics, with the clock corrections that routing
# showed to be needed: a stage of its own between global and detailed routing (make route). It
# reads 5_1_grt_pre_repair.odb, which the Makefile keeps as the global router's own result, and
# writes 5_1_grt_repair.odb, which the Makefile copies to 5_1_grt.odb for the detailed router.
#
# Placement parasitics understate the long nets. On run 013's global route the register read
# decode missed setup by 273 ps at SS (a NOR2x1 at 270 ps of slew into 12.7 fF, BUFx2 stages of
# fanout 10 at 231 ps), against 30 ps after the tree step, and 366 nets broke the slew limit; the
# routed layout then missed by 255 ps. The same repair on those parasitics, tried on run 013's
# global route, fixed the 366 slew violations and brought setup to -33.8 ps (13 endpoints).
#
# It is a session of its own, not a hook of the global-route step: there, the clock corrections'
# new nets stopped the slew repair (EST-0104, inconsistent parasitics state) and the incremental
# global route after them stopped in its detailed placement (signal 11 in
# grt::GlobalRouter::addDirtyNet); run 015 was routed with the repair alone in that hook. As a
# session of its own, on run 013's global route (4 threads, 17 minutes): 12 port-register
# buffers and 14 leaf splits, 364 slew violations fixed, setup from -273.5 to -43.6 ps (32
# endpoints, TNS -0.57 ns), every net routed.
#
# Hold is not repaired here. On run 013's global route the hold repair on these parasitics made
# 310 iterations in 20 minutes (the hold step ahead of global routing, on placement parasitics,
# made 4,480 in 3.4 minutes), so hold stays with the hold step. With both corners loaded, the fast
# corner's setup checks at clk_cfg registers read optimistic, never failing, so the setup repair
# is not misled (on run 013's global route: +148 ps at FF). After each repair the moved and new
# cells are legalized and their nets routed again by an incremental global route, which also
# gives the detailed router their guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/gate_clocks.tcl
load_design 5_1_grt_pre_repair.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc tmn_grt_report {when} {
  puts "Global-route parasitics, $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}

proc tmn_grt_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
tmn_grt_report "before repair"

# The clock first (flow/tmn/gate_clocks.tcl): port registers further than
# TMN_ROUTED_PORT_SKEW_PS from the register mean get a clock buffer of their own, and leaf nets
# with a clock slew over TMN_ROUTED_CLOCK_SLEW_PS are split once. In run 013 both were first
# seen on the routed layout: 18 port registers 47 to 73 ps after the mean at SS, in one region
# of the tree, and 105 ps of clock slew at TT on one leaf net of the active set. Estimated from
# global routing alone after them, the parasitics stopped the slew repair (EST-0104); estimated
# from placement first, they did not.
# The incremental global route starts ahead of the changes, so that it sees every net they touch:
# started after them (run 013's global route), it left 17 clock nets of the splits unrouted
# (EST-0026, missing route).
global_route -start_incremental
tmn_port_register_buffers [tmn_core_register_mean] $::env(TMN_ROUTED_PORT_SKEW_PS) grt
tmn_split_slow_leaves $::env(TMN_ROUTED_CLOCK_SLEW_PS) 20 grt
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing

unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
tmn_grt_reroute congestion_post_repair_design.rpt

# Buffers are not removed, so that the hold step's buffers stay.
repair_timing_helper -setup -repair_tns 100 -skip_buffer_removal -max_iterations $::env(TMN_CTS_ITERATIONS)
tmn_grt_reroute congestion_post_repair_timing.rpt
check_placement -verbose
tmn_grt_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
