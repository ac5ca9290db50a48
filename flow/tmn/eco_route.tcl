# Route of the ECO (make eco): the nets that the repairs before it left without wires
# (flow/tmn/eco_clock.tcl, flow/tmn/eco_cfg.tcl, flow/tmn/eco_shift.tcl, flow/tmn/eco.tcl), again
# with the nets that a failed route names unrouted too, and then, if that still fails, the whole
# design again from the same database (flow/tmn/routed.tcl, tmn_route_session). This
# session loads no design: each route runs in a session of its own. After a full route the step
# leaves the marker TMN_STAGE_OUTPUT.full, on which the ECO's repairs run again (flow/flow.mk).
source $::env(TMN_FLOW)/routed.tcl
set input $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).odb
set output $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
file delete $output
# The route of the nets without wires, and up to TMN_ECO_ROUTE_RETRIES more from the same input
# with the wires of the cells and nets that the failed routes named removed as well (run 025's
# route stopped in its third iteration with DRT-1231 on the scan-enable pins of two flops whose
# nets the repairs had not touched).
# The router repeats itself on the same input, so what the failed routes named is kept in
# TMN_STAGE_OUTPUT.retry with the input's checksum, and a new run of the step on the same input
# starts from it.
set input_sum [lindex [exec sha1sum $input] 0]
set insts {}
set nets {}
if {[file exists $output.retry]} {
  set file [open $output.retry]
  lassign [read $file] sum kept_insts kept_nets
  close $file
  if {$sum eq $input_sum} {
    set insts $kept_insts
    set nets $kept_nets
    puts "The ECO's route starts from what the failed routes on this input named: [llength $insts] cells and [llength $nets] nets."
  }
}
set routed 0
for {set attempt 0} {$attempt <= $::env(TMN_ECO_ROUTE_RETRIES)} {incr attempt} {
  if {![catch {tmn_route_session $input $output incremental $insts $nets} message]} {
    set routed 1
    break
  }
  lassign [tmn_route_failures $output.log] more_insts more_nets
  puts "The ECO's route failed ($message); it named [llength $more_insts] cells and [llength $more_nets] nets."
  file delete $output
  if {[llength $more_insts] + [llength $more_nets] == 0} break
  set insts [lsort -unique [concat $insts $more_insts]]
  set nets [lsort -unique [concat $nets $more_nets]]
  set file [open $output.retry w]
  puts $file [list $input_sum $insts $nets]
  close $file
}
if {!$routed} {
  puts "The ECO's route of the nets without wires failed; the whole design is routed again."
  tmn_route_session $input $output full
  set marker [open $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).full w]
  puts $marker "the whole design was routed again"
  close $marker
}
