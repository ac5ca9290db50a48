# Flat timing of the view netlist with the view SPEF at one corner (OpenSTA): reads both back and
# writes the port figures (TMN_FIGURES) that the timing model of that corner is held to
set here [file dirname [info script]]
source $here/port_timing.tcl
source $here/read_view.tcl

# Parasitics
# Every driver with a load must be annotated. Unread inputs and the tree's dummy loads have no
# wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set drivers 0
set missing {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr drivers
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {![llength $net] || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> found] || $found != $drivers} {
  error "report_parasitic_annotation gave an unexpected report"
}
puts "flat: $drivers unannotated drivers, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "no parasitics for the loaded nets of [lrange $missing 0 9]"
}

source $here/model.sdc
tmn_port_constraints

set file [open $::env(TMN_FIGURES) w]
puts $file "corner\t$::env(TMN_CORNER)"

# Ports
foreach port [get_ports *] {
  puts $file "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Figures of the sampled ports
foreach {group ports} $tmn_sample_inputs {
  foreach port $ports {
    foreach {check side} {setup max hold min} {
      set value [tmn_input_check $port $side]
      if {$value eq ""} {
        error "$port has no $check path"
      }
      puts $file [format "%s\t%s\t%s\t%.2f" $check $group $port $value]
    }
  }
}
foreach {group ports} $tmn_sample_outputs {
  foreach port $ports {
    set late [tmn_output_arrival $port max]
    set early [tmn_output_arrival $port min]
    if {$late eq "" || $early eq ""} {
      error "$port has no clocked path"
    }
    puts $file [format "clock_to_output_max\t%s\t%s\t%.2f" $group $port $late]
    puts $file [format "clock_to_output_min\t%s\t%s\t%.2f" $group $port $early]
  }
}
close $file
puts "flat: figures in $::env(TMN_FIGURES)"
