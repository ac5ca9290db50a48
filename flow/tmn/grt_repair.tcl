# Slew, setup and hold repair on global-route parasitics: a stage of its own between global and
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
# Hold is repaired here too, last, with the checks at clk_cfg registers left out as OpenSTA
# misreads them with both corners loaded (flow/tmn/hold_scope.tcl; they are repaired one corner at
# a time after the tree, flow/tmn/hold_cfg.tcl, and after routing, flow/tmn/eco_cfg.tcl). Until
# run 021 hold was repaired ahead of global routing on placement parasitics, and global routing
# then widened the register skew by about 35 ps: on run 019's tree C, 4,153 hold buffers placed
# ahead of it left 2,401 endpoints within the 10 ps margin on these parasitics (worst -34.0 ps),
# which the repair here then took on at about a hundred iterations a minute. With both corners
# loaded, the fast corner's setup checks at clk_cfg registers read optimistic (on run 013's global
# route: +148 ps at FF) and the slow corner's pessimistic (run 022: -155.6 ps from rst_n into a
# clk_cfg register, -32.7 ps with the slow corner alone), so the setup repair may do more there
# than sign-off needs, never less. After each repair
# the moved and new cells are legalized and their nets routed again by an incremental global
# route, which also gives the detailed router their guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/hold_scope.tcl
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

# Setup repair, then the reroute of what it changed. Buffers are not removed, so that the hold
# buffers (hold_cfg.tcl, and here the hold repair's) stay.
proc tmn_grt_setup {report} {
  repair_timing_helper -setup -repair_tns 100 -skip_buffer_removal -max_iterations $::env(TMN_CTS_ITERATIONS)
  tmn_grt_reroute $report
}

estimate_parasitics -global_routing
# Port budgets count from the register mean, which moves with the parasitics: the stage SDC
# names the register that was at the mean after the tree, and on run 022's global route that
# register was clocked at 405 ps at SS against a mean of 473 ps, so every input port read 68 ps
# short of hold (scan_in[6] to its chain's first flop at -130.8 ps) and every output port as much
# over. The SDC is read again over the stage SDC, as after routing (flow/tmn/routed.tcl), so that
# the budgets refer to a register at the mean of these parasitics.
set ::clock_tree_built 1
read_sdc $::env(TMN_SDC)
read_sdc $::env(TMN_SDC_PATHS)
set_propagated_clock [all_clocks]
tmn_grt_report "before repair"

unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
tmn_grt_reroute congestion_post_repair_design.rpt

tmn_grt_setup congestion_post_repair_timing.rpt

# Hold is repaired in two calls: to zero slack first, then to the margin. The resizer goes over
# every endpoint within the margin once per pass, worst first, and adds at most one buffer per
# driver of its path at each visit. On run 022's tree 3,784 endpoints were within the 10 ps
# margin, so one call spent its whole bound of 2,427 buffers in its first pass: the misses got one
# buffer each (scan_in[6] into its chain's first flop stayed at -99.3 ps after one), and from about
# 2,030 buffers on the total slack did not move, as buffers at endpoints between 0 and 10 ps would
# leave it. With the misses taken alone first, their later passes come round while the bound
# lasts. Each call is bounded by the buffers it may add (-max_iterations does not bound the hold
# repair); the resizer ends a call that reaches its bound with an error (RSZ-0060), the buffers it
# added staying in, and any other error stops the stage.
proc tmn_grt_hold {margin} {
  set bound $::env(TMN_HOLD_BUFFER_PERCENT)
  if {[catch {repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin \
      -max_buffer_percent $bound -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair to $margin ps stopped at its bound of $bound% of the instances: $message"
  }
}
tmn_hold_outside_cfg {
  tmn_grt_hold 0
  tmn_grt_hold $::env(HOLD_SLACK_MARGIN)
}
tmn_grt_reroute congestion_post_repair_hold.rpt

# Setup again after hold: on run 022's tree the hold buffers put on rst_n's tree for its own
# register paths left 118 endpoints of that tree short of setup at SS (worst -108.0 ps, the
# slow corner alone), where they had passed after the first setup repair.
tmn_grt_setup congestion_post_repair_setup.rpt
check_placement -verbose
tmn_grt_report "after repair"
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
