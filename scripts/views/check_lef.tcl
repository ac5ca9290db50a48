# The abstract (TMN_LEF) read back by OpenROAD with the platform's tech LEF, against the pin table
# (TMN_PINS)
read_lef $::env(TECH_LEF)
read_lef $::env(TMN_LEF)
set master [[ord::get_db] findMaster tmn_top]
if {$master eq "NULL"} {
  error "$::env(TMN_LEF) has no macro tmn_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# Signal pins, one shape each, on the layer and at the place that the table gives
set file [open $::env(TMN_PINS)]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
foreach row $rows {
  lassign [split $row ,] name direction side layer order x y
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "$name is missing"
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$box getTechLayer] getName] ne $layer || abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
    lappend failures "$name is not on $layer at $x $y"
  }
}

# Supply pins on the M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend failures "no $type pin $name"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  if {!$straps} {
    lappend failures "$name has no M9 shape"
  }
  puts "lef: $name has $straps shapes on M9"
}
set extra [expr {[llength [$master getMTerms]] - [llength $rows] - 2}]
if {$extra} {
  lappend failures "$extra pins more than the table and the two supplies"
}

# Obstructions on every signal layer
set covered {}
foreach box [$master getObstructions] {
  lappend covered [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend failures "no obstruction on $layer"
  }
}

puts [format "lef: tmn_top %.3f x %.3f um, %d pins, obstructions on %s" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]] [lsort -unique $covered]]
foreach failure $failures {
  puts "lef: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
