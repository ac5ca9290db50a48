# Slew and setup repair on global-route parasitics: a stage of its own between global and
# detailed routing (make route), on the global router's own result, whose database the Makefile
# then gives the detailed router.
#
# Placement parasitics understate the long nets. On run 013's global route the register read
# decode missed setup by 273 ps at SS (a NOR2x1 at 270 ps of slew into 12.7 fF, BUFx2 stages of
# fanout 10 at 231 ps), against 30 ps after the tree step, and 366 nets broke the slew limit; the
# routed layout then missed by 255 ps. On run 013's global route (4 threads, 17 minutes) this
# stage fixed 364 slew violations and took setup
# from -273.5 to -43.6 ps (32 endpoints, TNS -0.57 ns), every net routed. The clock is not
# touched here: the tree is built to meet its slew and port-register limits (doc/floorplan.rst).
#
# Hold is not repaired here. On run 013's global route the hold repair on these parasitics made
# 310 iterations in 20 minutes (the hold step ahead of global routing, on placement parasitics,
# made 4,480 in 3.4 minutes), so hold stays with the hold step. With both corners loaded, the fast
# corner's setup checks at clk_cfg registers read optimistic, never failing, so the setup repair
# is not misled (on run 013's global route: +148 ps at FF). After each repair the moved and new
# cells are legalized and their nets routed again by an incremental global route, which also
# gives the detailed router their guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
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

unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
tmn_grt_reroute congestion_post_repair_design.rpt

# Buffers are not removed, so that the hold step's buffers stay.
repair_timing_helper -setup -repair_tns 100 -skip_buffer_removal -max_iterations $::env(TMN_CTS_ITERATIONS)
tmn_grt_reroute congestion_post_repair_timing.rpt
check_placement -verbose
tmn_grt_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
