# Timing repair on the detailed placement, sourced after detailed_placement (POST_DETAIL_PLACE_TCL)
# With ideal clocks and placement parasitics, the setup repair here resizes, swaps threshold
# flavours, rebuffers and clones along the worst paths, so that the tree step starts near the
# target and its own repair, with the built tree, has little left to do. The stage's own metrics
# above are from before this repair; the figures printed here are after it.
puts "Placement repair: before"
report_worst_slack -max
# The iteration bound stops the repair where each step gains little: in run 008 the first
# 400 steps took WNS from -411 to -118 ps in 14 minutes, and the next 100 took 15 more.
set repair_args [list -setup -repair_tns $::env(TMN_PLACE_TNS_PERCENT) -max_iterations $::env(TMN_PLACE_ITERATIONS) \
  -skip_last_gasp -verbose]
if {[info exists ::env(SETUP_SLACK_MARGIN)]} { lappend repair_args -setup_margin $::env(SETUP_SLACK_MARGIN) }
repair_timing {*}$repair_args
detailed_placement
optimize_mirroring
utl::info FLW 951 "Placement violations after the repair: [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
puts "Placement repair: after"
report_worst_slack -max
