# Scan: flop swap after the floorplan, chain stitching after global placement
# Sourced twice. While the flops are unplaced it swaps them, once they are placed it stitches them.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(TMN_SCAN_CHAINS)

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}
set placed [expr {[llength $scan_flops] && [[lindex $scan_flops 0] isPlaced]}]

if {!$placed} {
  # Swap
  # SDFHxN has the pins of DFFHQNxN plus SE and SI, so each flop is rebuilt under its own name.
  # The kit has no scan twin for the other flop kinds, so they stop the flow. SE stays open until
  # the stitch: resizing a port net with some 20,000 loads during global placement stalled it.
  set swapped 0
  foreach inst $plain_flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      utl::error FLW 911 "$name is a $master, which has no scan twin in the kit."
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    incr swapped
  }
  utl::info FLW 910 "Scan: swapped $swapped flops for SDFH."
  # The path exceptions name register pins, so they are read only now, on the new flops; the
  # stage's SDC, written after this hook, carries them on.
  read_sdc $::env(TMN_SDC_PATHS)
  return
}

# Stitch
# Chain i takes the i-th band of flops from the south. Within the band the flops are taken by
# clock domain, the ungated clock first and then each clock gate's flops, and each domain in
# columns from west to east, each column walked up and down in turn. QN feeds the next SI, so a
# chain inverts at every stage. The gated branches are clocked apart from the rest by up to about
# 100 ps, and a walk by place alone crossed between domains at thousands of stages, each a hold
# check on a shift path (run 010); by domain, a chain crosses at most once per gate.
if {[llength $plain_flops]} {
  utl::error FLW 912 "[llength $plain_flops] flops are not scan flops, first [[lindex $plain_flops 0] getName]."
}
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(5.0 * $dbu)}]
set located {}
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 913 "[$inst getName] is already stitched."
  }
  set box [$inst getBBox]
  lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set located [lsort -integer -index 1 $located]
set total [llength $located]

# Clock domain of a flop: the clock gate that drives its CLK net, or "" for the ungated clock
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  # The driver alone: a walk over every pin of the ungated clock net, once a flop, took 8 minutes.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set domains {}
  foreach item [lrange $located $first $last] {
    lassign $item x y inst
    dict lappend domains [clock_domain $inst] [list [expr {$x / $column}] $y $inst]
  }
  set walk {}
  foreach domain [lsort [dict keys $domains]] {
    set order {}
    foreach item [lsort -integer -index 0 [dict get $domains $domain]] {
      dict lappend order [lindex $item 0] $item
    }
    set upward 1
    dict for {index items} $order {
      set items [lsort -integer -index 1 $items]
      if {!$upward} { set items [lreverse $items] }
      foreach item $items { lappend walk [lindex $item 2] }
      set upward [expr {!$upward}]
    }
  }

  # scan_in[i] drives the first SI directly
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $walk {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $report "$chain [$inst getName]"
  }

  # scan_out[i] is tied low in the RTL, possibly behind a port buffer. The tie gives way to the
  # last QN, and a tie that then drives nothing is removed.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set load $bterm
  set tie_net $port_net
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set load [$driver findITerm A]
      set tie_net [$load getNet]
    }
  }
  # The chain's last output reaches the port through an AND with scan_en, so that scan_out
  # stays low in function instead of showing a flop that has no reset.
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set last_box [[lindex $walk end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  $load disconnect
  $load connect $gated_net
  if {[llength [$tie_net getBTerms]] == 0} {
    set ties {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 914 "Scan: chain $chain has [llength $walk] flops in [dict size $domains] clock domains."
}
close $report

# Scan enable
# The SE pins join scan_en through a tree built here by place: clusters of up to 24 neighbours
# behind one buffer at their centre, level by level, up to the port's own net.
proc buffer_level {loads level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set tile [expr {round(12.0 * [$block getDbUnitsPerMicron] * (1 << (2 * $level)))}]
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $y $iterm]
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 24} {
      set cluster [lrange $members $first [expr {$first + 23}]]
      set sum_x 0
      set sum_y 0
      foreach member $cluster {
        lassign $member x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "scan_en_buf_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
      foreach member $cluster { [lindex $member 2] connect $net }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net } elseif {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      incr index
    }
  }
  return $inputs
}

set loads {}
foreach inst $scan_flops { lappend loads [$inst findITerm SE] }
set level 0
while {[llength $loads] > 24} {
  set loads [buffer_level $loads $level]
  incr level
}
set root [[$block findBTerm scan_en] getNet]
foreach iterm $loads { $iterm connect $root }
utl::info FLW 915 "Scan: scan_en reaches [llength $scan_flops] flops through $level buffer levels."
