# Clock gates re-hung on the built tree, sourced after clock_tree_synthesis (flow/tmn/clock.tcl)
# The tree builder treats each clock gate as a leaf of the tree above it, and its latency
# balancer then lengthens the path into the gate to leaf level, so the registers behind a gate
# are clocked about a subtree's delay after the others (run 008: 590 ps behind the clk_cfg gate).
# Each gate's clock pin therefore moves to the tree net whose arrival is nearest the register
# mean less the delay of the gate's own branch, and buffers left driving nothing are removed.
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
# gate. A gate or a memory clock pin moves only onto one of these nets, so that it keeps its
# clock and never ends up behind a gate.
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
# gate or a memory may move onto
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

proc tmn_rehang_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  # the mean clock arrival of the registers behind no gate
  set gated {}
  foreach gate $gates {
    foreach name [lindex [tmn_gate_branch $gate] 0] { dict set gated $name 1 }
  }
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $gated [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { utl::error FLW 962 "Clock gates: no register outside a gate's branch has a clock arrival." }
  set register_mean [expr {$total / $count}]
  utl::info FLW 963 [format "Clock gates: %d registers behind no gate, mean clock arrival %.0f ps." $count $register_mean]
  set root_nets [tmn_root_nets]
  set candidates [tmn_root_drivers $root_nets]
  set moves {}
  foreach gate $gates {
    lassign [tmn_gate_branch $gate] sinks nets
    set total 0.0
    set count 0
    foreach name $sinks {
      set pin [sta::find_pin $name]
      if {$pin eq "" || ![get_property $pin is_clock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} continue
    set clock_iterm [$gate findITerm CLK]
    if {![dict exists $root_nets [$clock_iterm getNet]]} {
      utl::info FLW 964 "Clock gate [$gate getName] is behind another gate and stays where it is."
      continue
    }
    set gate_pin [sta::find_pin "[$gate getName]/CLK"]
    set gate_arrival [get_property $gate_pin arrival_max_rise]
    set branch [expr {$total / $count - $gate_arrival}]
    set target [expr {$register_mean - $branch}]
    lassign [$clock_iterm getAvgXY] found x y
    set branch_nets {}
    foreach net $nets { dict set branch_nets $net 1 }
    set best [tmn_nearest $candidates $x $y $target 0.5 $branch_nets]
    if {$best eq ""} continue
    lappend moves [list $gate $clock_iterm [lindex $best 0] [lindex $best 1] $gate_arrival $branch $target]
  }
  # All moves are chosen on the arrivals of the tree as built, then made.
  foreach move $moves {
    lassign $move gate clock_iterm net arrival gate_arrival branch target
    $clock_iterm disconnect
    $clock_iterm connect $net
    utl::info FLW 960 [format "Clock gate %s: branch %.0f ps, clock pin from %.0f ps to a net driven at %.0f ps (target %.0f ps)." \
      [$gate getName] $branch $gate_arrival $arrival $target]
  }
  # Buffers left driving nothing, repeatedly
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![tmn_is_clock_buffer $inst]} continue
      set loaded 0
      set is_clock 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set is_clock 1 }
        if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set loaded 1 }
      }
      if {$is_clock && !$loaded} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [$net getITermCount] == 0} { odb::dbNet_destroy $net }
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 961 "Clock gates: [llength $moves] moved, $removed clock buffers left without load removed."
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

# Port registers, whose port budgets are counted from the register mean, clocked near that mean.
# The sign-off allows them 5% of the period from it; in run 011 u_lane0.u_hist.read_valid came
# 60 ps after it at SS, on a leaf net of the tree builder's. A port register further than
# tolerance ps from the mean moves its clock pin to the root tree leaf net whose registers arrive
# nearest the mean, a micron of distance to the net's driver counting as 1 ps.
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

proc tmn_even_port_registers {mean tolerance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root_nets [tmn_root_nets]
  # leaf nets of the root tree with their registers' mean arrival and their driver's place
  set leaves {}
  foreach net [dict keys $root_nets] {
    set driver ""
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[[$iterm getMTerm] getName] ne "CLK" || [tmn_is_clock_buffer [$iterm getInst]]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/CLK"]
      if {$pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$driver eq "" || $count == 0} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net [expr {$total / $count}] $x $y]
  }
  set moved 0
  set checked 0
  foreach inst [tmn_port_registers] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || ![dict exists $root_nets [$clock_iterm getNet]]} continue
    incr checked
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $mean) <= $tolerance} continue
    lassign [$clock_iterm getAvgXY] found x y
    set best [tmn_nearest $leaves $x $y $mean 1.0 {}]
    if {$best eq "" || [lindex $best 0] eq [$clock_iterm getNet]} continue
    set from [[$clock_iterm getNet] getName]
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 0]
    incr moved
    utl::info FLW 968 [format "Clock: port register %s at %.0f ps against a mean of %.0f ps, from %s to %s (registers there at %.0f ps, driver %.0f um away)." \
      [$inst getName] $arrival $mean $from [[lindex $best 0] getName] [lindex $best 1] \
      [expr {(abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)) / double($dbu)}]]
  }
  utl::info FLW 969 "Clock: $checked port registers on the root tree, $moved moved."
}

# Leaf nets wider than max_um (extent in x plus extent in y) split in two across their longer
# side: a copy of the leaf buffer, on the same input net, drives the far half, and each buffer
# sits at the middle of its half. The tree builder's leaf clusters keep their sink count in this
# strip but not their diameter: in run 012, 25 leaf nets spanned over 66 um after the clock step,
# and one of the active set's (85 um, 30 sinks) gave 106 ps of clock slew at TT against 60.
proc tmn_split_wide_leaves {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} { lappend queue $net }
  }
  set count 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [tmn_leaf_sinks $net] driver sinks
    if {[tmn_leaf_span $sinks] <= $max_um * $dbu} continue
    set copy [tmn_split_leaf $net split_$count]
    if {$copy eq ""} continue
    lappend queue $net [$block findNet clknet_leaf_split_$count]
    incr count
  }
  global_connect
  utl::info FLW 971 "Clock: $count leaf nets split."
}

# A net's driving instance and its sinks, each as {iterm x y}
proc tmn_leaf_sinks {net} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return [list $driver $sinks]
}

# The rounded mean place of sinks given as {iterm x y}
proc tmn_centroid {sinks} {
  set count [expr {double([llength $sinks])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count)}]]
}

# Extent in x plus extent in y of the sinks, in database units
proc tmn_leaf_span {sinks} {
  if {![llength $sinks]} { return 0 }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# One leaf net split in two across its longer side: a copy of its buffer (clkbuf_NAME, driving
# clknet_leaf_NAME), on the same input net, takes the far half of the sinks, and each buffer moves
# to the middle of its half. Returns the copy, or nothing where the net has no clock buffer as
# its driver or fewer than two sinks.
proc tmn_split_leaf {net name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [tmn_leaf_sinks $net] driver sinks
  if {$driver eq "" || ![tmn_is_clock_buffer $driver] || [llength $sinks] < 2} { return "" }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set sinks [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { set input [$iterm getNet] }
  }
  if {$input eq "" || $input eq "NULL"} { return "" }
  set master [$driver getMaster]
  set near [lrange $sinks 0 [expr {$half - 1}]]
  set away [lrange $sinks $half end]
  lassign [tmn_clock_buffer $master clkbuf_$name clknet_leaf_$name {*}[tmn_centroid $away] $input] copy far
  foreach sink $away {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far
  }
  lassign [tmn_centroid $near] x y
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  utl::info FLW 970 [format "Clock: %s (%d sinks over %.0f um) split, half onto %s." \
    [$net getName] [llength $sinks] [expr {($dx + $dy) / double($dbu)}] [$far getName]]
  return $copy
}

# Leaf nets on whose register clock pins the slew exceeds limit_ps, and whose sinks spread over
# more than min_um, each split once (tmn_split_leaf, named TAG_split_N), on global-route or
# routed parasitics. Memory clock nets are left alone: each has one memory's pins only. Returns
# each split net's buffer and its copy.
proc tmn_split_slow_leaves {limit_ps min_um tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  set moved {}
  set count 0
  dict for {name net} $nets {
    lassign [tmn_leaf_sinks $net] driver sinks
    if {[tmn_leaf_span $sinks] <= $min_um * $dbu} {
      utl::warn FLW 973 "Clock: $name has a clock slew over $limit_ps ps on sinks within $min_um um, and is not split."
      continue
    }
    set copy [tmn_split_leaf $net ${tag}_split_$count]
    if {$copy eq ""} {
      utl::warn FLW 975 "Clock: $name has a clock slew over $limit_ps ps and no clock buffer to copy."
      continue
    }
    lappend moved $driver $copy
    incr count
  }
  global_connect
  utl::info FLW 974 "Clock: $count leaf nets with a clock slew over $limit_ps ps split."
  return $moved
}

# Port registers further than tolerance ps from the register mean, on global-route or routed
# parasitics. Moved to another leaf net, as in the clock step, they would have to go 30 to 140 um to
# reach one near the mean (run 013, where the late ones lie in one region of the tree). Instead
# the registers of each leaf net that are off the mean get a buffer of their own
# (TMN_BANK_CLOCK_BUFFER, about TMN_BANK_BUFFER_PS), at their middle, whose input joins the root
# tree net that, with 0.3 ps a micron of wire to it, gives the mean (clkbuf_port_TAG_N). Returns
# the buffers added and the leaf nets that lost registers.
proc tmn_port_register_buffers {mean tolerance tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(TMN_BANK_CLOCK_BUFFER)]
  set root_nets [tmn_root_nets]
  set candidates [tmn_root_drivers $root_nets]
  # not the memories' own nets, which run 50 ps early
  set skip {}
  foreach candidate $candidates {
    if {[string match clknet_bank_* [[lindex $candidate 0] getName]]} { dict set skip [lindex $candidate 0] 1 }
  }
  set groups {}
  set checked 0
  foreach inst [tmn_port_registers] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || ![dict exists $root_nets [$clock_iterm getNet]]} continue
    incr checked
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $mean) <= $tolerance} continue
    dict lappend groups [[$clock_iterm getNet] getName] [list $clock_iterm $arrival]
  }
  set added {}
  set touched {}
  set index 0
  dict for {name members} $groups {
    set iterms [lmap member $members { lindex $member 0 }]
    lassign [tmn_centroid [lmap iterm $iterms { lreplace [$iterm getAvgXY] 0 0 $iterm }]] x y
    set best [tmn_nearest $candidates $x $y [expr {$mean - $::env(TMN_BANK_BUFFER_PS)}] 0.2 $skip 0.3]
    if {$best eq ""} continue
    lassign [tmn_clock_buffer $master clkbuf_port_${tag}_$index clknet_port_${tag}_$index $x $y [lindex $best 0]] buffer net
    dict set touched $name [$block findNet $name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend added $buffer
    utl::info FLW 976 [format "Clock: %d port registers of %s, from %.0f to %.0f ps against a mean of %.0f ps, behind %s on %s (driven at %.0f ps, %.0f um away)." \
      [llength $iterms] $name [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]] \
      [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]] $mean [$buffer getName] \
      [[lindex $best 0] getName] [lindex $best 1] \
      [expr {(abs([lindex $best 2] - $x) + abs([lindex $best 3] - $y)) / double($dbu)}]]
    incr index
  }
  global_connect
  utl::info FLW 977 "Clock: $checked port registers on the root tree, $index buffers added for those further than $tolerance ps from the mean."
  return [list $added [dict values $touched]]
}
