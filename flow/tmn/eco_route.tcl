# Route of the ECO (make eco): the nets that the repairs before it left without wires
# (flow/tmn/eco_cfg.tcl, flow/tmn/eco_shift.tcl, flow/tmn/eco.tcl), then, if that route fails,
# the whole design again from the same database (flow/tmn/routed.tcl, tmn_route_session). This
# session loads no design: each route runs in a session of its own. After a full route the step
# leaves the marker TMN_STAGE_OUTPUT.full, on which the ECO's repairs run again (flow/flow.mk).
source $::env(TMN_FLOW)/routed.tcl
set input $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).odb
set output $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
file delete $output
if {[catch {tmn_route_session $input $output incremental} message]} {
  puts "The ECO's route of the nets without wires failed ($message); the whole design is routed again."
  file delete $output
  tmn_route_session $input $output full
  set marker [open $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).full w]
  puts $marker "the whole design was routed again: $message"
  close $marker
}
