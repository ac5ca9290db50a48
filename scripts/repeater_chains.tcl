# usage: TMN_ODB=build/tmn/results/asap7/tmn/base/6_final.odb [TMN_SPEF=FILE] [TMN_CHAIN_MIN=6] [TMN_CLOCKS=propagated|ideal] openroad -exit -no_init -no_splash -threads 4 scripts/repeater_chains.tcl
# Buffer and inverter chains on data paths, with the worst setup slack through each, at SS
set odb_file build/tmn/results/asap7/tmn/base/6_final.odb
if {[info exists ::env(TMN_ODB)]} {
  set odb_file $::env(TMN_ODB)
}
set minimum 6
if {[info exists ::env(TMN_CHAIN_MIN)]} {
  set minimum $::env(TMN_CHAIN_MIN)
}
if {![string is integer -strict $minimum] || $minimum < 2} {
  puts "chains: FAIL, TMN_CHAIN_MIN '$minimum' is not an integer of at least 2"
  exit 1
}
set clocks propagated
if {[info exists ::env(TMN_CLOCKS)]} {
  set clocks $::env(TMN_CLOCKS)
}
if {$clocks ni {propagated ideal}} {
  puts "chains: FAIL, TMN_CLOCKS '$clocks' is neither propagated nor ideal"
  exit 1
}
set inputs [list $odb_file constraints/tmn_func.sdc constraints/tmn_func_paths.sdc]
if {[info exists ::env(TMN_SPEF)]} {
  lappend inputs $::env(TMN_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "chains: FAIL, $file not found"
    exit 1
  }
}

# Slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[catch {read_db $odb_file} message]} {
  puts "chains: FAIL, $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "chains: FAIL, $odb_file holds no block"
  exit 1
}

# Parasitics and constraints
# The port budgets refer to the register at the mean clock arrival (at_mean_arrival), which the
# SDC finds only with the tree's clocks propagated, so the flag of the tree step is set first and
# the routed parasitics are read ahead of it.
if {[info exists ::env(TMN_SPEF)]} {
  if {[catch {read_spef $::env(TMN_SPEF)} message]} {
    puts "chains: FAIL, $::env(TMN_SPEF): $message"
    exit 1
  }
  set parasitics "read from $::env(TMN_SPEF)"

  # Every driver with a load must have its parasitics, or the SPEF is cut short or is another
  # layout's. Unused input ports and the tree's dummy loads have none.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "chains: FAIL, the parasitic annotation report was not understood"
    exit 1
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "chains: FAIL, unannotated driver $name not found in the netlist"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  puts "Parasitics: $unannotated drivers unannotated ([llength $loaded] with loads), $partial partially"
  if {[llength $loaded] || $partial} {
    puts "chains: FAIL, [llength $loaded] drivers with loads and $partial partially without parasitics in $::env(TMN_SPEF): [lrange $loaded 0 4]"
    exit 1
  }
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc {constraints/tmn_func.sdc constraints/tmn_func_paths.sdc} {
  if {[catch {read_sdc $sdc} message]} {
    puts "chains: FAIL, $sdc: $message"
    exit 1
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(TMN_SPEF)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
report_worst_slack -max -digits 1

# Repeaters by master
# Every standard cell must have a Liberty view here, or its class would be guessed.
set kinds [dict create]
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    if {![string match FILLER* $master] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
      lappend unlinked $master
    }
    continue
  }
  if {[get_property $cell is_buffer]} {
    dict set kinds $master buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set kinds $master inverter
  }
}
if {[llength $unlinked]} {
  puts "chains: FAIL, no Liberty view for [llength $unlinked] masters: [lrange $unlinked 0 4]"
  exit 1
}
if {![dict size $kinds]} {
  puts "chains: FAIL, no buffer or inverter among the masters"
  exit 1
}

# Repeater graph
# A repeater's parent is the repeater that drives its input net. Clock network repeaters are left
# out: the tree is reported by scripts/clock_report.tcl.
set repeaters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} continue
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  if {$pin eq "NULL" || [sta::is_clock $pin]} continue
  dict set repeaters [$inst getName] [list $input $output [dict get $kinds $master]]
}
set parent [dict create]
set children [dict create]
dict for {name record} $repeaters {
  lassign $record input output kind
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $repeaters [[$iterm getInst] getName]]} {
      set child [[$iterm getInst] getName]
      dict set parent $child $name
      dict lappend children $name $child
    }
  }
}

# Longest series path below each repeater
proc tmn_chain_depth {name} {
  global children depth next
  if {[dict exists $depth $name]} {
    return [dict get $depth $name]
  }
  set best 0
  set best_child ""
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      set child_depth [tmn_chain_depth $child]
      if {$child_depth > $best} {
        set best $child_depth
        set best_child $child
      }
    }
  }
  dict set depth $name [expr {$best + 1}]
  dict set next $name $best_child
  return [expr {$best + 1}]
}
set depth [dict create]
set next [dict create]
interp recursionlimit {} 20000

# Stage origins by the name the tool gave the instance
proc tmn_stage_origin {name} {
  foreach {pattern origin} {hold* hold load_slew* slew max_cap* slew max_length* slew fanout* slew wire* slew
                            rebuffer* setup split* setup clone* setup input* port output* port _* synthesis} {
    if {[string match $pattern $name]} {
      return $origin
    }
  }
  return other
}

# Chains from each root repeater
set chains {}
set untimed 0
dict for {name record} $repeaters {
  if {[dict exists $parent $name]} continue
  set length [tmn_chain_depth $name]
  if {$length < $minimum} continue
  lassign $record input output kind
  set start_net [[$input getNet] getName]
  set driver "(port)"
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set stages {}
  set inverters 0
  set origins [dict create]
  for {set stage $name} {$stage ne ""} {set stage [dict get $next $stage]} {
    lappend stages $stage
    if {[lindex [dict get $repeaters $stage] 2] eq "inverter"} {
      incr inverters
    }
    dict incr origins [tmn_stage_origin $stage]
  }
  set origin [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {string cat $key " " $count}] ", "]
  set in_tree 0
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue stage]
    incr in_tree
    if {[dict exists $children $stage]} {
      lappend queue {*}[dict get $children $stage]
    }
  }
  set last [lindex $stages end]
  set last_output [lindex [dict get $repeaters $last] 1]
  set ends {}
  foreach iterm [[$last_output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set root_pin [sta::find_pin "$name/[[$output getMTerm] getName]"]
  set slack [get_property $root_pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr untimed
    continue
  }
  lappend chains [list $slack $length $in_tree $inverters $start_net $driver $name $last [lindex [lsort $ends] 0] $origin]
}

# Report
puts "Repeater chains at SS, parasitics $parasitics, clocks $clocks: [dict size $repeaters] data-path repeaters"
puts "[llength $chains] chains of $minimum or more repeaters in series on timed paths ($untimed more on untimed paths)"
set by_origin [dict create]
foreach chain $chains {
  dict incr by_origin [lindex [split [lindex $chain 9] " "] 0]
}
puts "by the origin of most of their stages: [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_origin] {string cat $key " " $count}] ", "]"
puts [format "%9s %6s %6s %5s  %-22s %-48s %-44s %s" "slack_ps" length tree inv "stages" "start net" "driver" "first .. last repeater -> a load of the last"]
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain slack length in_tree inverters start_net driver first last end origin
  puts [format "%9.1f %6d %6d %5d  %-22s %-48s %-44s %s .. %s -> %s" $slack $length $in_tree $inverters $origin $start_net $driver $first $last $end]
}
set lengths [lsort -integer [lmap chain $chains {lindex $chain 1}]]
if {[llength $lengths]} {
  puts "lengths: shortest [lindex $lengths 0], longest [lindex $lengths end], total [tcl::mathop::+ {*}$lengths] repeaters"
}
