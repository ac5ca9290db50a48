# After global placement: scan chains, then the checks that stop the flow in CI
source $::env(TMN_FLOW)/scan.tcl

set block [ord::get_db_block]
set failures {}

# Supplies
# Port buffers and scan edits added cells after the grid was built, so connect them first. The
# cells are not on rows yet, so the grid is checked on its own and the cells by their pins.
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$floating} { lappend failures "$floating supply pins are unconnected" }

# Memories inside the core, placed and fixed, overlapping no other memory
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "memory $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "memory $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "memory $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}

# Constraints
# The committed SDC and its path exceptions are read again against the placed netlist, so a
# name that matches nothing shows as a warning here.
utl::redirectStringBegin
foreach sdc [list $::env(TMN_SDC) $::env(TMN_SDC_PATHS)] {
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "constraint: $message"
  }
}
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|matches nothing|no valid objects} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}
utl::redirectStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks]
set setup_log [utl::redirectStringEnd]
if {!$clean} {
  puts $setup_log
  lappend failures "check_setup: [lindex [split [string trim $setup_log] "\n"] 0]"
}

if {[llength $failures]} {
  foreach failure $failures { puts "Placement check failed: $failure" }
  utl::error FLW 920 "[llength $failures] placement checks failed."
}
utl::info FLW 921 "Placement checks passed: supplies, memories, constraints."
