# Buffer trees for the nets that drive many memory pins (the histogram write masks)
#
# A write-mask half drives 32 wmask_in pins, 0.144 um apart on one memory edge. The resizer's slew
# repair judges every junction of that net's Steiner path with the drive resistance of the net's
# own driver, so it put a buffer at each pin, every one driving the next (up to 31 in series after
# run 013's resize step). With one buffer per group of neighbouring pins in place first, it finds
# nothing left to repair there. Slew and setup repair buffers already on such a net are removed
# first, so that a placement that has the chains is mended as well; hold buffers stay.
proc tmn_mask_trees {{min_pins 16} {cluster_pins 8} {fanout 4} {buffer_cell BUFx4f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(($::env(TMN_BANK_HALO_UM) + 1.5) * $dbu)}]
  set repair_patterns {load_slew* max_cap* max_length* fanout* rebuffer* split*}

  # Memory input pins by the net that the first non-repair driver drives
  set roots [dict create]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || [get_property $pin is_clock]} continue
      set net [$iterm getNet]
      while {1} {
        set driver [tmn_mask_driver $net]
        if {$driver eq "" || ![tmn_mask_repair_buffer [$driver getInst] $repair_patterns]} break
        set net [tmn_mask_buffer_net [$driver getInst] input]
      }
      if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      dict set drivers [$driver getId] $driver
      dict lappend roots [$driver getId] $iterm
    }
  }

  set built 0
  dict for {driver_id pins} $roots {
    if {[llength $pins] < $min_pins} continue
    set driver [dict get $drivers $driver_id]

    # Repair buffers below the driver
    set removed {}
    set queue [list [$driver getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tmn_mask_repair_buffer $inst $repair_patterns]} {
          lappend removed [$inst getName]
          lappend queue [tmn_mask_buffer_net $inst output]
        }
      }
    }
    if {[llength $removed]} {
      remove_buffers {*}$removed
    }
    set net [$driver getNet]
    set net_name [$net getName]
    set stray 0
    foreach iterm $pins {
      if {[$iterm getNet] ne $net} {
        incr stray
      }
    }
    if {$stray} {
      utl::warn FLW 992 "Mask tree on $net_name skipped: $stray memory pins stay behind buffers that could not be removed."
      continue
    }

    # Groups of neighbouring pins on each memory edge
    set edges [dict create]
    foreach iterm $pins {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set side [expr {2 * $x < [$box xMin] + [$box xMax] ? "left" : "right"}]
      dict lappend edges [list [$inst getName] $side] [list $y $x $iterm]
    }
    set clusters {}
    dict for {edge members} $edges {
      lassign $edge inst_name side
      set box [[$block findInst $inst_name] getBBox]
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first $cluster_pins} {
        set group [lrange $members $first [expr {$first + $cluster_pins - 1}]]
        set y_sum 0
        set group_pins {}
        foreach member $group {
          lassign $member y x iterm
          incr y_sum $y
          lappend group_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set y [expr {$y_sum / [llength $group]}]
        if {$side eq "left"} {
          set x [expr {[$box xMin] - $clearance}]
        } else {
          set x [expr {[$box xMax] + $clearance}]
        }
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $group_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name mask_tree -net_name mask_net]
        lappend clusters [list $y $x [get_full_name $buffer]]
      }
    }

    # Trunk, when the driver would take more groups than the fanout
    set level $clusters
    set trunk 0
    while {[llength $level] > $fanout} {
      set level [lsort -integer -index 0 $level]
      set upper {}
      for {set first 0} {$first < [llength $level]} {incr first $fanout} {
        set group [lrange $level $first [expr {$first + $fanout - 1}]]
        set x_sum 0
        set y_sum 0
        set group_pins {}
        foreach member $group {
          lassign $member y x name
          incr x_sum $x
          incr y_sum $y
          lappend group_pins [get_pins $name/A]
        }
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $group_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name mask_tree -net_name mask_net]
        lappend upper [list $y $x [get_full_name $buffer]]
        incr trunk
      }
      set level $upper
    }
    utl::info FLW 990 "Mask tree on $net_name: [llength $pins] memory pins, [llength $removed] repair buffers removed, [llength $clusters] groups, $trunk trunk buffers."
    incr built
  }
  utl::info FLW 991 "Mask trees: $built nets with $min_pins or more memory pins."
  return $built
}

proc tmn_mask_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tmn_mask_repair_buffer {inst patterns} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc tmn_mask_buffer_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
}
