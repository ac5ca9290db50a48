# Last step of each round of the ECO (make eco), with one corner loaded (CORNERS): the routed result
# of the round is timed on newly extracted parasitics in the functional mode, and if setup (at the
# slow corner), hold, a port register's clock or a register's clock slew misses a limit, the step
# leaves the marker TMN_STAGE_OUTPUT.full, on which the ECO's steps from the clock step on run a
# second time on the new wires (the steps marked @again in flow/flow.mk). The database passes on
# unchanged.
#
# The repairs of a round time the nets that they change on placement estimates (flow/tmn/routed.tcl),
# and the route then lays those nets as it can. On run 026 the round's route left the clock of the
# registers that the clock step had moved 6 to 17 ps later than the estimate had put it, and
# sign-off found six port registers 51 to 62 ps after the mean at SS (limit 47.15) and one hold
# check at FF 0.65 ps short, on a register that the clock step had moved. Each corner is read
# alone, since with both loaded OpenSTA mixes their clock latencies (flow/tmn/hold_cfg.tcl).
#
# The limits are sign-off's, read here on the project's own extraction and with the functional
# SDC's derates, which put the clock arrivals about 7% later than sign-off's reading (run 026: mean
# 435.6 ps here at SS, 406.3 ps in sign-off), so that a port register's distance from the mean
# reads larger here than there. The shift mode is not read here; its hold at the input ports has
# its own step (flow/tmn/eco_shift.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
source $::env(TMN_FLOW)/clock_tree.tcl
set corner $::env(CORNERS)
set start $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT)
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
tmn_routed_timing $start.odb $start.spef "$corner corner, check of the ECO's round" [tmn_func_sdc]

set misses {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$corner eq "slow" && $setup < 0} { lappend misses [format "setup %.1f ps" $setup] }
if {$hold < 0} { lappend misses [format "hold %.1f ps" $hold] }

# Port registers against the mean of the clk_core registers
set mean [tmn_core_register_mean]
set window [expr {$::env(TMN_PORT_WINDOW_PCT) / 100.0 * [get_property [get_clocks clk_core] period]}]
set ports {}
foreach inst [tmn_eco_port_registers] { dict set ports [$inst getName] 1 }
set outside 0
set worst_port 0.0
set slow_pins 0
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 60.0} { incr slow_pins }
  if {![dict exists $ports [$inst getName]]} continue
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set distance [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
  set worst_port [expr {max($worst_port, $distance)}]
  if {$distance > $window} {
    incr outside
    puts [format "Port register %s clocked %.1f ps from the mean" [$inst getName] $distance]
  }
}
if {$outside} { lappend misses [format "%d port registers beyond %.1f ps of the mean (worst %.1f)" $outside $window $worst_port] }
# Clock slew: sign-off's limit is 60 ps at TT, which the slow corner's slew bounds from above
if {$corner eq "slow" && $slow_pins} { lappend misses "$slow_pins clock pins over 60 ps of slew (worst [format %.1f $worst_slew])" }

utl::info FLW 968 [format "ECO check, %s corner: setup %.1f ps, hold %.1f ps, port registers up to %.1f ps from the mean %.1f ps, clock slew up to %.1f ps." \
  $corner $setup $hold $worst_port $mean $worst_slew]
if {[llength $misses]} {
  utl::warn FLW 969 "ECO check, $corner corner: [join $misses {; }]; the ECO's steps run again on these wires."
  set marker [open $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).full w]
  puts $marker [join $misses "\n"]
  close $marker
}
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
