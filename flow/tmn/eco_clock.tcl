# Clock step of the ECO (make eco), ahead of its hold repairs, with the slow corner loaded: register
# clock pins that the routed tree leaves outside the clock limits are hung on another net of their
# own branch of the tree, near them, whose pins see the clock where the limit wants it:
# - a port register (flow/tmn/clock_tree.tcl, tmn_port_registers, and the ends of the scan chains,
#   tmn_eco_port_registers in flow/tmn/routed.tcl) on clk_core clocked more than
#   TMN_PORT_WINDOW_PCT of the period, less TMN_ECO_CLOCK_MARGIN_PS, from the register mean;
# - a register clock pin whose edge is slower than TMN_ECO_CLOCK_SLEW_PS.
# The limits are sign-off's: port registers within 5% of the period of the mean at every corner,
# and clock slew at most 60 ps at TT. The slow corner gives the widest spread of arrivals, and a
# clock pin's slew there read 105.5 ps where TT read 100.8 (run 024), so the slew bar at SS sits a
# few ps under 60.
#
# On run 024's final layout the tree met neither: port registers up to 84.7 ps after the mean at
# SS (the interrupt registers of u_regs, on a leaf behind clknet_5_12_0_clk_regs, which the
# design's full route had laid again) and 14 clock pins over 60 ps at TT, one of them at 100.8.
# A pin's new net is chosen by the arrival and slew that the routed parasitics give at that
# net's pin nearest to the register (for a port register, at the latest of its pins; see
# tmn_eco_clock_candidate), within TMN_ECO_CLOCK_REACH_UM or, for a port register that finds no
# net there, TMN_ECO_CLOCK_PORT_REACH_UM (run 026 left three port registers 51 to 52 ps after the
# mean at SS, as no net qualified within 40 um of them), and a net takes at most
# TMN_ECO_CLOCK_MAX_ADDED moved pins, since their load delays the net's own pins (in a trial on
# run 024 without that bound, 11 registers went onto one net above the leaves). The candidates
# are the nets of the same branch (from the same gate or port, through clock buffers alone, with
# the same number of inverters), so a register never changes its clock or its gate. Both nets lose their
# wires and the ECO's route lays them again; the hold and setup repairs after this step time them
# on placement estimates beside the routed parasitics (flow/tmn/routed.tcl).
#
# In the ECO's last round (flow/tmn/eco_slew.tcl sets tmn_eco_clock_nearest) the step moves only
# clock pins over the slew bar, each to the nearest net of its branch that keeps it within the
# limits, as flow/tmn/eco_slew.tcl explains.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
source $::env(TMN_FLOW)/clock_tree.tcl
set nearest_mode [info exists ::tmn_eco_clock_nearest]
set start $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT)
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
tmn_routed_timing $start.odb $start.spef "slow corner, before the clock step" [tmn_func_sdc]

proc tmn_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The net above a clock net (the input net of its driver, if that is a clock buffer), or NULL
proc tmn_clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![tmn_is_clock_buffer $inst]} { return NULL }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return NULL
}

proc tmn_is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

# The root of a clock net's branch (the first net up the tree whose driver is no clock buffer) and
# the number of inverters from that root down to the net
proc tmn_clock_root {net} {
  set inverters 0
  while {1} {
    set parent [tmn_clock_parent $net]
    if {$parent eq "NULL"} { return [list $net $inverters] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [tmn_is_inverter [$iterm getInst]]} { incr inverters }
    }
    set net $parent
  }
}

# Every net of the branch below root, each with its number of inverters from the root and the
# input pins on it (clock buffers and clock sinks alike)
proc tmn_clock_branch {root} {
  set nets {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set inverters [lindex $queue 1]
    set queue [lrange $queue 2 end]
    if {[dict exists $nets [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend pins $iterm
      set inst [$iterm getInst]
      if {![tmn_is_clock_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet] [expr {$inverters + [tmn_is_inverter $inst]}]
        }
      }
    }
    dict set nets [$net getName] [list $net $inverters $pins]
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk_core] period]
set window [expr {$::env(TMN_PORT_WINDOW_PCT) / 100.0 * $period - $::env(TMN_ECO_CLOCK_MARGIN_PS)}]
# a port register moves when it lies beyond the limit less TMN_ECO_CLOCK_TRIGGER_PS, and then into
# the narrower window: one just outside that window stays where it is, as its own net keeps its
# wires unless another of its pins moves
set trigger [expr {$::env(TMN_PORT_WINDOW_PCT) / 100.0 * $period - $::env(TMN_ECO_CLOCK_TRIGGER_PS)}]
if {$nearest_mode} {
  # the last round moves no pin for its port distance, and a port register may go anywhere that
  # the ECO's check would pass, less the margin for the load that it adds to its new net
  set trigger 1e9
  set window [expr {$::env(TMN_PORT_WINDOW_PCT) / 100.0 * $period - $::env(TMN_ECO_SLEW_PORT_MARGIN_PS)}]
}
set slew_bar $::env(TMN_ECO_CLOCK_SLEW_PS)
set reach [expr {$::env(TMN_ECO_CLOCK_REACH_UM) * $dbu}]
set port_reach [expr {$::env(TMN_ECO_CLOCK_PORT_REACH_UM) * $dbu}]
set mean [tmn_core_register_mean]

# Clock pins outside the limits: name -> {iterm arrival slew port}
set ports {}
foreach inst [tmn_eco_port_registers] { dict set ports [$inst getName] 1 }
utl::info FLW 964 "Clock step: [dict size $ports] port registers."
set faults {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk_core" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  set port [dict exists $ports [$inst getName]]
  if {($port && abs($arrival - $mean) > $trigger) || $slew > $slew_bar} {
    dict set faults [$inst getName] [list $iterm $arrival $slew $port]
  }
}
utl::info FLW 960 [format "Clock step: register mean %.1f ps at SS; %d clock pins outside the limits (port registers beyond %.1f ps of the mean, or clock slew over %.1f ps); a moved port register goes within %.1f ps." \
  $mean [dict size $faults] $trigger $slew_bar $window]

# The net of the branch that a clock pin of register net (at x, y, clocked at arrival, a port
# register if port) goes to, with the clock that it is expected to see there, its slew and the
# distance to the net's nearest pin; or "" if no net within limit qualifies. added counts the pins
# that this step has hung on each net so far.
#
# A port register's clock on its new net is taken as the latest arrival and the slowest slew at any
# pin of that net, not as those at the pin nearest to it. In run 026, u_regs.frames[9] went to a net
# whose nearest pin saw the clock 25.3 ps after the mean, while others of its pins saw it 54 ps
# after; that net gave pins away in the same step and was laid again, and sign-off found frames[9]
# 55.8 ps after the mean. The same befell pair_rgb1[5] (+21.2 ps expected, +51.4 found).
proc tmn_eco_clock_candidate {net parity nets x y limit arrival port added} {
  global mean window slew_bar dbu nearest_mode
  set best ""
  set best_cost 1e9
  dict for {candidate_name candidate} $nets {
    lassign $candidate candidate_net inverters pins
    if {$candidate_name eq [$net getName] || $inverters != $parity} continue
    # the memories' own clock nets stay as they are (flow/tmn/clock_tree.tcl)
    set memory 0
    foreach pin_iterm $pins {
      if {[[[$pin_iterm getInst] getMaster] isBlock]} { set memory 1 }
    }
    if {$memory} continue
    # the pin of the candidate nearest to the register, and the clock there
    set nearest ""
    set nearest_distance 1e12
    foreach pin_iterm $pins {
      set pin_box [[$pin_iterm getInst] getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $pin_iterm
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > $limit} continue
    set sta_pin [tmn_sta_pin $nearest]
    if {$sta_pin eq ""} continue
    set new_arrival [get_property $sta_pin arrival_max_rise]
    set new_slew [get_property $sta_pin slew_max]
    if {$new_arrival eq ""} continue
    if {$port} {
      foreach pin_iterm $pins {
        set other [tmn_sta_pin $pin_iterm]
        if {$other eq ""} continue
        set other_arrival [get_property $other arrival_max_rise]
        if {$other_arrival ne "" && $other_arrival > $new_arrival} { set new_arrival $other_arrival }
        set new_slew [expr {max($new_slew, [get_property $other slew_max])}]
      }
    }
    if {$new_slew > $slew_bar - 3.0} continue
    set moved_here 0
    if {[dict exists $added $candidate_name]} { set moved_here [dict get $added $candidate_name] }
    if {$moved_here >= $::env(TMN_ECO_CLOCK_MAX_ADDED)
        || [llength $pins] + $moved_here >= $::env(TMN_ECO_CLOCK_MAX_PINS)} continue
    if {$port} {
      # a port register goes inside the window, where its clock comes nearest its own arrival:
      # the paths into and out of it were repaired on that arrival, and each picosecond it moves
      # earlier is lost by the input paths into it (run 025: port registers moved from up to
      # 88.8 ps after the mean to within 14 ps of it took setup on rst_n's paths from -18.3 to
      # -37.3 ps). The window's margin covers the load that the moved pins add to the new net
      # and the difference between its old wires and those that the route lays again.
      if {abs($new_arrival - $mean) > $window} continue
      set cost [expr {abs($new_arrival - $arrival)}]
    } else {
      # any other register keeps its arrival as nearly as it can
      if {abs($new_arrival - $mean) > abs($arrival - $mean) + 20.0 && abs($new_arrival - $arrival) > 20.0} continue
      set cost [expr {abs($new_arrival - $arrival)}]
    }
    if {$nearest_mode} { set cost $nearest_distance }
    if {$cost < $best_cost} {
      set best [list $candidate_net $new_arrival $new_slew [expr {$nearest_distance / double($dbu)}]]
      set best_cost $cost
    }
  }
  return $best
}

set branches {}
set added {}
set touched {}
set moved 0
dict for {name fault} $faults {
  lassign $fault iterm arrival slew port
  set net [$iterm getNet]
  lassign [tmn_clock_root $net] root parity
  if {![dict exists $branches [$root getName]]} {
    dict set branches [$root getName] [tmn_clock_branch $root]
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set reaches [list $reach]
  if {$port || $nearest_mode} { lappend reaches $port_reach }
  foreach limit $reaches {
    set best [tmn_eco_clock_candidate $net $parity [dict get $branches [$root getName]] $x $y $limit \
      $arrival $port $added]
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::warn FLW 961 [format "Clock step: no net of its branch near %s (clock at %.1f ps, %.1f ps from the mean, slew %.1f ps)." \
      $name $arrival [expr {$arrival - $mean}] $slew]
    continue
  }
  lassign $best new_net new_arrival new_slew distance
  utl::info FLW 962 [format "Clock step: %s from %s (%.1f ps, %+.1f ps from the mean, slew %.1f ps) to %s (%.1f ps, %+.1f ps, slew %.1f ps at its pin %.1f um away)." \
    $name [$net getName] $arrival [expr {$arrival - $mean}] $slew [$new_net getName] $new_arrival [expr {$new_arrival - $mean}] $new_slew $distance]
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  dict incr added [$new_net getName]
  $iterm disconnect
  $iterm connect $new_net
  incr moved
}
set unrouted 0
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 963 "Clock step: $moved clock pins hung on another net of their branch; wires of $unrouted clock nets removed."
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
