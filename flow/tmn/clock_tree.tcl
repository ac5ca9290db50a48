# Procedures on the built tree, sourced after clock_tree_synthesis (flow/tmn/clock.tcl): the
# memories' clock buffers, the clock pin check and the tree report
proc tmn_is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}]
}

# Register clock pins below a gate, through clock buffers only, and the buffers' output nets
proc tmn_gate_branch {gate} {
  set sinks {}
  set nets {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[tmn_is_clock_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sinks $nets]
}

# Nets of the root tree: reached from the clk port through clock buffers alone, so behind no
# gate. A memory clock pin joins only one of these nets, so that it keeps its clock and never
# ends up behind a gate.
proc tmn_root_nets {} {
  set block [ord::get_db_block]
  set root_nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $root_nets $net]} continue
    dict set root_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![tmn_is_clock_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend queue [$out getNet] }
      }
    }
  }
  return $root_nets
}

# Root tree nets driven by a buffer, each with its driver's arrival and place: the nets a
# memory may join
proc tmn_root_drivers {root_nets} {
  set candidates {}
  foreach net [dict keys $root_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set pin [sta::find_pin "[$driver getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net [get_property $pin arrival_max_rise] $x $y]
    }
  }
  return $candidates
}

# The candidate whose arrival is nearest the target, a micron of distance from (x, y) to its
# driver counting as weight ps; nets in skip are passed over. With per_um, each micron also adds
# that much to the arrival. Empty when none is left.
proc tmn_nearest {candidates x y target weight skip {per_um 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if {[dict exists $skip $net]} continue
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival + $per_um * $distance - $target) + $weight * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# Every memory clock pin and every gate's clock pin on a net behind no gate; stops the flow
# otherwise
proc tmn_check_clock_pins {} {
  set block [ord::get_db_block]
  set root_nets [tmn_root_nets]
  set wrong {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    if {![$master isBlock] && !$gate} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$gate} {
        if {$name ne "CLK"} continue
      } else {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/$name"]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
      }
      incr checked
      if {![dict exists $root_nets [$iterm getNet]]} {
        lappend wrong "[$inst getName]/$name on [[$iterm getNet] getName]"
      }
    }
  }
  foreach item $wrong { utl::warn FLW 965 "Clock pin behind a gate: $item" }
  if {[llength $wrong]} {
    utl::error FLW 966 "Clock pins: [llength $wrong] of $checked memory and gate clock pins are behind a clock gate."
  }
  utl::info FLW 967 "Clock pins: all $checked memory and gate clock pins are on nets behind no gate."
}

# Memory clock pins hung on the root tree, each memory behind a clock buffer of its own placed
# beside its clock pins. Hung straight on a leaf net (run 011), a histogram memory 29 um from the
# net's driver got 86 ps of wire delay at FF and a 195 ps slew, and came 16 ps after the register
# mean where it was aimed 50 ps before it. The buffer's input joins the root tree net whose driver
# arrival plus the delay from the buffer's input to the memory is nearest the target, no net
# taking two memories. That delay is modelled as a fixed part and 0.3 ps for each micron from the
# net's driver to the buffer; the fixed part is first taken as TMN_BANK_BUFFER_PS and then
# measured, over three passes. A micron of distance also counts as 0.2 ps in the choice, so that
# of two nets that fit about as well the nearer is taken. On run 011's tree the buffer, its input
# wire and the memory pin took 47 to 78 ps at SS.
proc tmn_memory_buffer_place {inst iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  # just outside the memory's halo, on the side of its pins
  set clearance [expr {round(($::env(TMN_BANK_HALO_UM) + 1.5) * $dbu)}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set bx [expr {[$box xMin] - $clearance}]
  } else {
    set bx [expr {[$box xMax] + $clearance}]
  }
  return [list $bx $y]
}

# A clock buffer of master, named name, centred at (x, y) and placed, driving a new clock net
# net_name; its input joins the net input unless that is empty. Returns the buffer and its net.
proc tmn_clock_buffer {master name net_name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT" && $input ne ""} { $iterm connect $input }
    if {$direction eq "OUTPUT"} { $iterm connect $net }
  }
  return [list $buffer $net]
}

proc tmn_hang_memories {bank_clocks target mean} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TMN_BANK_CLOCK_BUFFER)]
  if {$master eq "NULL"} { utl::error FLW 943 "No cell $::env(TMN_BANK_CLOCK_BUFFER) for the memory clock buffers." }
  set per_um 0.3
  set weight 0.2
  set candidates [tmn_root_drivers [tmn_root_nets]]
  # pins by memory
  set memories {}
  foreach bank $bank_clocks {
    set iterm [lindex $bank 0]
    dict lappend memories [[$iterm getInst] getName] $iterm
  }
  # one buffer and one net for each memory, beside its clock pins
  set buffers {}
  set index 0
  dict for {name iterms} $memories {
    set inst [[lindex $iterms 0] getInst]
    lassign [tmn_memory_buffer_place $inst $iterms] bx by
    lassign [tmn_clock_buffer $master clkbuf_bank_$index clknet_bank_$index $bx $by ""] buffer net
    foreach iterm $iterms { $iterm connect $net }
    dict set buffers $name [list $buffer $bx $by]
    incr index
  }
  global_connect
  set fixed {}
  dict for {name entry} $buffers { dict set fixed $name $::env(TMN_BANK_BUFFER_PS) }
  foreach pass {1 2 3} {
    set taken {}
    dict for {name entry} $buffers {
      lassign $entry buffer bx by
      set input [$buffer findITerm A]
      set best [tmn_nearest $candidates $bx $by [expr {$target - [dict get $fixed $name]}] $weight $taken $per_um]
      if {$best eq ""} { utl::error FLW 941 "No root tree net left for $name." }
      set net [lindex $best 0]
      dict set taken $net 1
      if {[$input getNet] ne $net} {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
      }
    }
    estimate_parasitics -placement
    dict for {name entry} $buffers {
      lassign $entry buffer bx by
      set net [[$buffer findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found dx dy
          set driver_arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
      }
      set distance [expr {(abs($dx - $bx) + abs($dy - $by)) / double($dbu)}]
      set arrivals {}
      foreach iterm [dict get $memories $name] {
        lappend arrivals [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
      set pin_arrival [tcl::mathfunc::max {*}$arrivals]
      dict set fixed $name [expr {$pin_arrival - $driver_arrival - $per_um * $distance}]
      if {$pass == 3} {
        utl::info FLW 942 [format "Clock: %s behind %s on %s, %.0f um from its driver; clock pin at %.0f ps (%.0f ps from the driver), target %.0f ps, register mean %.0f ps." \
          $name [$buffer getName] [$net getName] $distance $pin_arrival [expr {$pin_arrival - $driver_arrival}] $target $mean]
      }
    }
  }
}

# Mean late clock arrival at the clock pins of the registers on clk_core
proc tmn_core_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] ne "clk_core"} continue
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
      break
    }
  }
  return [expr {$total / $count}]
}

# Registers next to a port, whose port budgets are counted from the register mean; the sign-off
# allows them 5% of the period from it
proc tmn_port_registers {} {
  set skip [get_ports {clk scan_en scan_in*}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skip $port] < 0} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} { lappend outputs $port }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set registers [$inst getName] $inst }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set registers [$inst getName] $inst }
  }
  return [dict values $registers]
}

# Clock arrival at the register clock pins, by the gate whose branch holds them, and at the
# port registers, against the mean of all registers
proc tmn_report_tree {when} {
  set branch_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach name [lindex [tmn_gate_branch $inst] 0] { dict set branch_of $name [$inst getName] }
  }
  set ports {}
  foreach inst [tmn_port_registers] { dict set ports [$inst getName] 1 }
  set arrivals {}
  set all {}
  set worst_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set branch "no gate"
    if {[dict exists $branch_of $name]} { set branch [dict get $branch_of $name] }
    dict lappend arrivals $branch $arrival
    if {[dict exists $ports [$inst getName]]} { dict lappend arrivals "port registers" $arrival }
    lappend all $arrival
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  utl::info FLW 980 [format "Clock tree %s: %d registers from %.0f to %.0f ps, mean %.0f ps, clock slew up to %.0f ps." \
    $when [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean $worst_slew]
  dict for {branch values} $arrivals {
    utl::info FLW 981 [format "  %-48s %5d registers from %.0f to %.0f ps, mean %.0f ps" $branch [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
