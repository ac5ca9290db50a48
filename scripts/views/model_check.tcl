# The Liberty model of one corner (TMN_LIB) read back by OpenSTA and held to the flat figures of
# the same corner (TMN_FIGURES, from flat.tcl); report in TMN_REPORT. The model carries one
# clock-to-output, the late one, so the early arrival at an output is held to a tolerance of its
# own (TMN_EARLY_TOLERANCE_PS), and every other figure to TMN_TOLERANCE_PS.
set here [file dirname [info script]]
source $here/port_timing.tcl
set tolerance $::env(TMN_TOLERANCE_PS)
set early_tolerance $::env(TMN_EARLY_TOLERANCE_PS)

# Flat figures
set ports {}
set figures {}
set file [open $::env(TMN_FIGURES)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    corner { set corner [lindex $fields 1] }
    port { dict set ports [lindex $fields 1] [lindex $fields 2] }
    setup - hold - clock_to_output_max - clock_to_output_min { lappend figures $fields }
    "" {}
    default { error "unread line in $::env(TMN_FIGURES): $line" }
  }
}
close $file
if {![info exists corner] || ![dict size $ports] || ![llength $figures]} {
  error "$::env(TMN_FIGURES) holds no corner, ports or figures"
}

# Model
read_liberty $::env(TMN_LIB)
set cell [lindex [get_lib_cells -quiet */tmn_top] 0]
if {$cell eq ""} {
  error "$::env(TMN_LIB) has no cell tmn_top"
}

# Ports against the netlist's, and a wrapper that instantiates the model
set failures {}
set seen {}
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [$port name]
  set direction [sta::liberty_port_direction $port]
  set range ""
  set bits [list $name]
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to
    set range "\[$from:$to\] "
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
  }
  foreach bit $bits {
    lappend seen $bit
    if {$bit in {VDD VSS}} {
      set supply($bit) $direction
    } elseif {![dict exists $ports $bit]} {
      lappend failures "$bit is in the model but not in the netlist"
    } elseif {[dict get $ports $bit] ne $direction} {
      lappend failures "$bit is an $direction in the model and an [dict get $ports $bit] in the netlist"
    }
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
foreach bit [dict keys $ports] {
  if {$bit ni $seen} {
    lappend failures "$bit is in the netlist but not in the model"
  }
}

set wrapper $::env(TMN_REPORT).v
set file [open $wrapper w]
puts $file "module tmn_model_check ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  tmn_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design tmn_model_check

source $here/model.sdc
tmn_port_constraints

# Comparison
set file [open $::env(TMN_REPORT) w]
puts $file "Timing model $::env(TMN_LIB) against the flat netlist at $corner (ps)"
puts $file "Tolerance $tolerance ps, and $early_tolerance ps on the early clock-to-output, which the model takes from the late one"
if {[array size supply]} {
  puts $file "Supply pins in the model as plain pins: [lsort [array names supply]]"
}
puts $file [format "%-20s %-6s %-20s %10s %10s %8s  %s" check group port flat model diff verdict]
set worst 0.0
set worst_early 0.0
foreach figure $figures {
  lassign $figure check group port flat
  switch -- $check {
    setup { set model [tmn_input_check $port max] }
    hold { set model [tmn_input_check $port min] }
    clock_to_output_max { set model [tmn_output_arrival $port max] }
    clock_to_output_min { set model [tmn_output_arrival $port min] }
  }
  if {$model eq ""} {
    set verdict "FAIL, no arc in the model"
    set diff ""
    lappend failures "$check of $port has no arc in the model"
  } else {
    set diff [expr {$model - $flat}]
    if {$check eq "clock_to_output_min"} {
      set worst_early [expr {max($worst_early, abs($diff))}]
    } else {
      set worst [expr {max($worst, abs($diff))}]
    }
    set limit [expr {$check eq "clock_to_output_min" ? $early_tolerance : $tolerance}]
    set verdict [expr {abs($diff) <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      lappend failures [format "%s of %s: model %.2f, flat %.2f" $check $port $model $flat]
    }
    set model [format %.2f $model]
    set diff [format %+.2f $diff]
  }
  puts $file [format "%-20s %-6s %-20s %10.2f %10s %8s  %s" $check $group $port $flat $model $diff $verdict]
}
puts $file [format "Largest difference %.2f ps, %.2f ps on the early clock-to-output, over %d figures; %d failures" \
  $worst $worst_early [llength $figures] [llength $failures]]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file

set file [open $::env(TMN_REPORT)]
puts -nonewline [read $file]
close $file
if {[llength $failures]} {
  exit 1
}
