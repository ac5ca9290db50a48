# Abstract, netlists and pin order of the final database (TMN_ODB) into TMN_VIEWS
read_db $::env(TMN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(TMN_VIEWS)

# Abstract
# Every layer that the block uses is obstructed over the whole outline, so the chip routes
# nothing across it; the chip's grid joins the VDD and VSS pins on the M9 straps.
write_abstract_lef -bloat_occupied_layers $out/tmn_top.lef

# Netlists, without and with supply pins
# Fill, tap and decap cells have no signal pin and are left out of both, as in the flow's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
    if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/tmn_top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/tmn_top.pg.v

# Pin order
# Each signal pin is one shape on the outline. North and south pins count from west to east,
# west and east pins from north to south.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set key [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set key [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set key [expr {-[$box yMin]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set key [expr {-[$box yMin]}]
  } else {
    error "$name is not on the outline"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend pins [list $side $key $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

set file [open $out/tmn_top.pins.csv w]
puts $file "pin,direction,side,layer,order,x_um,y_um"
foreach side {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side key name direction layer x y
    incr order
    puts $file [format "%s,%s,%s,%s,%d,%.3f,%.3f" $name $direction $side $layer $order $x $y]
  }
  puts "pins: $order on the $side side"
}
close $file
puts "pins: [llength $pins] signal pins in $out/tmn_top.pins.csv"
