# Constraints of one mode on the view netlist and SPEF (OpenSTA). With TMN_SDC_OUT, the mode's
# SDC files (TMN_SDC) are read and written again as one plain SDC, with the helper's port
# references resolved on the routed tree, and the slack they give goes beside it. With
# TMN_SDC_FIGURES, that plain SDC is read back and must give the same slack.
source [file join [file dirname [info script]] read_view.tcl]

set ::clock_tree_built 1
foreach sdc $::env(TMN_SDC) {
  read_sdc $sdc
}

# Slack
set figures {}
foreach side {max min} {
  lappend figures worst_$side [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  lappend figures total_$side [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
lappend figures clocks [lsort [lmap clock [all_clocks] { sta::get_name $clock }]]
puts "sdc: $figures"

if {[info exists ::env(TMN_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(TMN_SDC_OUT)
  set file [open $::env(TMN_SDC_OUT)]
  set text [read $file]
  close $file
  set file [open $::env(TMN_SDC_OUT) w]
  puts $file "# tmn_top, $::env(TMN_MODE) mode (ps, fF), from $::env(TMN_SDC) on the routed block at SS"
  puts -nonewline $file $text
  close $file
  set file [open $::env(TMN_SDC_OUT).figures w]
  puts $file $figures
  close $file
} else {
  set file [open $::env(TMN_SDC_FIGURES)]
  set reference [string trim [read $file]]
  close $file
  if {$figures ne $reference} {
    error "$::env(TMN_SDC) gives $figures, against $reference from the mode's own SDC"
  }
  puts "sdc: $::env(TMN_SDC) gives the slack of the mode's own SDC"
}
