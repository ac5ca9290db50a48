# usage: TMN_ODB=build/tmn/results/asap7/tmn/base/6_final.odb TMN_CORNER=slow|fast [TMN_SPEF=FILE] openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl
# Clock insertion delay and skew at the register and memory clock pins, one corner a run
set corner slow
if {[info exists ::env(TMN_CORNER)]} {
  set corner $::env(TMN_CORNER)
}
if {$corner ni {slow fast}} {
  puts "clock: FAIL, corner $corner is neither slow nor fast"
  exit 1
}
set odb_file build/tmn/results/asap7/tmn/base/6_final.odb
if {[info exists ::env(TMN_ODB)]} {
  set odb_file $::env(TMN_ODB)
}
foreach file [list $odb_file constraints/tmn_func.sdc constraints/tmn_func_paths.sdc] {
  if {![file exists $file]} {
    puts "clock: FAIL, $file not found"
    exit 1
  }
}

# Libraries of the corner
# The memories have a typical view only, which serves both corners.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $odb_file
read_sdc constraints/tmn_func.sdc
read_sdc constraints/tmn_func_paths.sdc
set_propagated_clock [all_clocks]

# Parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(TMN_SPEF)]} {
  read_spef $::env(TMN_SPEF)
  set parasitics "read from $::env(TMN_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Sinks
# Register clock pins and the memories' clock pins, by the clock that reaches them. Clock gates
# belong to the tree and are no sinks.
set arrivals [dict create]
set unclocked {}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
set memories [lsort -unique $memories]
set pins {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ni $memories && ![string match ICG* $master]} {
    lappend pins $pin registers
  }
}
foreach master $memories {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend pins $pin memories
    }
  }
}
foreach {pin group} $pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals "$clock $group" [get_property $pin arrival_max_rise]
  }
}

# Table
puts "clock: $odb_file, $corner corner, parasitics $parasitics"
puts "clock: late arrival of the rising edge at each clock pin, from the clk port, with the constraints' derates"
puts [format "%-9s %-10s %6s %8s %8s %8s %8s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]
set mean [dict create]
foreach clock {clk_core clk_cfg} {
  set all {}
  foreach group {registers memories} {
    if {![dict exists $arrivals "$clock $group"]} {
      puts [format "%-9s %-10s %6d %8s %8s %8s %8s" $clock $group 0 - - - -]
      continue
    }
    set values [dict get $arrivals "$clock $group"]
    lappend all {*}$values
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set mean "$clock $group" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] \
      $low [dict get $mean "$clock $group"] $high [expr {$high - $low}]]
  }
  if {[llength $all] == 0} {
    puts "clock: FAIL, no clock pin is reached by $clock"
    exit 1
  }
  puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock "all" [llength $all] \
    [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
if {[dict exists $mean "clk_core memories"] && [dict exists $mean "clk_core registers"]} {
  set advance [expr {[dict get $mean "clk_core registers"] - [dict get $mean "clk_core memories"]}]
  puts [format "clock: the memories are clocked %.1f ps %s the clk_core registers, on average" \
    [expr {abs($advance)}] [expr {$advance >= 0 ? "before" : "after"}]]
}

if {[llength $unclocked]} {
  puts "clock: FAIL, [llength $unclocked] clock pins are reached by no clock, first [lrange $unclocked 0 4]"
  exit 1
}
puts "clock: PASS, every register and memory clock pin is reached by a clock"
