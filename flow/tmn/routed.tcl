# Procedures for the stages that work on the routed database: the timing ECO
# (flow/tmn/eco.tcl, flow/tmn/eco_cfg.tcl).

# Parasitics of the routed wires of the database odb, extracted in an OpenROAD session of its
# own and written to spef. The extraction rewrites the wires of the database it runs on: a DEF
# written after extraction of run 015's routed database has its wires in another form (paths
# joined across vias, points with an extension of 0) than one written before; that form went
# into run 015's final database, and sign-off's LVS found 100 of its shapes missing from the GDS
# made from it. So a database that is to be written is never extracted.
proc tmn_extract_spef {odb spef} {
  set script $spef.tcl
  set file [open $script w]
  puts $file "read_db {$odb}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $file "write_spef {$spef}"
  close $file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "no parasitics were written to $spef"
  }
}

# Parasitics of odb's routed wires (tmn_extract_spef), read once for each corner, then the
# slack they give. The SDC files in sdc_files are read after them (the functional SDC and its
# path exceptions, or the shift SDC), so that the port budgets refer to a register at the mean
# clock arrival of the routed tree; read over the stage SDC, their delays replace the old ones
# (unset_input_delay first crashed OpenSTA in its reference-pin input delays, ORD-2018, on run
# 011's tree database).
#
# Placement parasitics are estimated for every net first, and the SPEF then replaces them on the
# nets that it holds. With the SPEF alone, a net that a repair makes has no parasitics at all and
# is timed as a bare pin load (EST-0027, "using wire load models"): in run 023's ECO a BUFx2 hold
# buffer went onto rst_n's trunk, whose new net its setup guard saw without wire, and setup read
# -41.7 ps at SS once that net was routed. With the estimate made first, the resizer estimates
# each net that it makes or changes from its placement, and keeps the SPEF on every other.
proc tmn_routed_timing {odb spef when sdc_files} {
  file delete $spef
  tmn_extract_spef $odb $spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {[llength $sdc_files]} {
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
  }
  puts "Routed parasitics, $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}

# The functional SDC and its path exceptions, for tmn_routed_timing
proc tmn_func_sdc {} {
  return [list $::env(TMN_SDC) $::env(TMN_SDC_PATHS)]
}

# Setup repair by threshold-voltage swaps alone: the cells of the three flavours share their
# outlines and pins, so the wires stay as they are and need no new route. The resizer's own
# swap (repair_timing -sequence vt_swap) stopped the session on a routed database (signal 11 in
# grt::GlobalRouter::addDirtyNet from dbInst::swapMaster, on run 013's, with and without the
# global router's guides), so the swaps are made here with replace_cell, which ran without that
# fault (1,033 swaps on run 013's routed database, 74 on run 015's). Each round takes the worst path to each failing endpoint, up to
# TMN_VT_PATHS of them, and moves every cell on them one flavour faster (RVT to LVT, LVT to
# SLVT) where that flavour is not barred; it stops when no endpoint is below the margin or a
# round finds nothing to swap.
proc tmn_vt_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc tmn_vt_setup_pass {margin} {
  set db [ord::get_db]
  set total 0
  for {set round 1} {$round <= $::env(TMN_VT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $::env(TMN_VT_PATHS) \
      -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set swaps {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} continue
        set name [$db_inst getName]
        if {[dict exists $swaps $name]} continue
        set faster [tmn_vt_faster [[$db_inst getMaster] getName]]
        if {$faster eq "" || [$db findMaster $faster] eq "NULL"} continue
        if {[get_property [lindex [get_lib_cells */$faster] 0] dont_use]} continue
        dict set swaps $name [list $inst $faster]
      }
    }
    if {![dict size $swaps]} break
    dict for {name swap} $swaps {
      replace_cell {*}$swap
    }
    incr total [dict size $swaps]
    puts [format "Threshold-voltage pass, round %d: %d paths below %.1f ps, %d cells made faster; worst setup slack now %.2f ps." \
      $round [llength $ends] $margin [dict size $swaps] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  puts "After the threshold-voltage pass ($total swaps):"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ECO placement and unrouting, shared by the ECO's stages (flow/tmn/eco.tcl, flow/tmn/eco_cfg.tcl)

# Master and connections (pin name, net name) of every cell before a repair
proc tmn_eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [tmn_eco_connections $inst]]
  }
  return $before
}

proc tmn_eco_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $connections
}

# Cells that the repair added or resized are legalized, every other cell holding its place.
# Returns them.
proc tmn_eco_place {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 950 "ECO: [llength $changed] cells added or resized."
  if {[llength $changed]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# The wires of every net on a changed cell go, and so do those of the nets on the cells that abut
# a changed cell in its row, whose pins can lose their access points to the new neighbour
# (DRT-1231 on untouched nets); the router lays them again along their guides. So do the wires of
# every net that moved to another pin of a cell whose master stayed (before: tmn_eco_snapshot):
# the setup repair swaps the inputs of commutative cells, and a kept wire then ends at the old pin.
# In runs 023 and 024 that broke the ECO's route (DRT-0206, "1 pin not visited" on net9053 and
# _087307_, whose AND2x4 sinks _240764_ and _240791_ had their A and B inputs swapped, RSZ-0043).
# This does not cover every net that the router may have to lay again: see tmn_route_session.
proc tmn_eco_unroute {changed before} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst $changed { dict set cells [$inst getName] $inst }
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] && [$other_box xMin] <= [$box xMax]} {
        dict set cells [$other getName] $other
      }
    }
  }
  set nets {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] || ![dict exists $before $name]} continue
    set was [lindex [dict get $before $name] 1]
    set now [tmn_eco_connections $inst]
    if {$was eq $now} continue
    incr rewired
    foreach connections [list $was $now] {
      dict for {pin net_name} $connections {
        if {[dict exists $was $pin] && [dict exists $now $pin]
            && [dict get $was $pin] eq [dict get $now $pin]} continue
        set net [$block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $net_name $net
        }
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  utl::info FLW 951 "ECO: wires of $unrouted nets removed, on [llength $changed] changed cells, [expr {[dict size $cells] - [llength $changed]}] cells beside them and $rewired cells with nets moved between their pins."
  return $unrouted
}

# Signal nets with more than one pin and no wire
proc tmn_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr count }
  }
  return $count
}

# Nets that bear the name of an instance are renamed (name_net). The extractor writes a net's inner
# nodes as name:index, which OpenSTA reads as a pin of the instance of that name when there is one
# (STA-1652, "pin mask_tree2973:8 not found", more than 1,000 times on run 023's routed
# parasitics: the write-mask trees of flow/tmn/mask_tree.tcl up to run 023 gave their buffers and
# nets the same stem), and those nets then lose part of their parasitics.
proc tmn_rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
  utl::info FLW 953 "$renamed nets that bore an instance's name renamed."
  return $renamed
}

# The route of the nets without wires in the database input, written to output: a global route
# that gives those nets their guides (every other net keeps its own) and a detailed route, on
# TMN_ROUTE_THREADS threads, in an OpenROAD session of its own so that a failed route leaves this
# session as it was. With mode "full", every signal net's wires are removed first and the global
# route lays every net, with the flow's layer settings.
#
# In run 023 the ECO's route of 2,715 nets stopped after its third iteration with DRT-0206
# (checkConnectivity): three nets that kept their wires each had a pin that no wire reached. The
# wire pieces left unconnected were 15 to 50 um from the pins, and no cell within 3 um of those
# pins had been changed; the router had laid parts of those nets again where they crossed its
# work and left them open. A retry with those nets' wires removed too routed clean. Which nets
# the router will break cannot be told ahead of the route, so when the route fails, the stage
# routes the whole design again from the repaired database, as the flow's own detailed route does
# (1 h 49 min at 12 threads on run 023).
proc tmn_route_session {input output mode {unroute_insts {}} {unroute_nets {}}} {
  set script $output.tcl
  set file [open $script w]
  puts $file "source {$::env(TMN_FLOW)/routed.tcl}"
  puts $file "read_db {$input}"
  if {$mode eq "full"} {
    puts $file {foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
source $::env(FASTROUTE_TCL)}
  } else {
    puts $file [list tmn_unroute_named $unroute_insts $unroute_nets]
  }
  puts $file {set unrouted [tmn_unrouted_nets]
utl::info FLW 952 "ECO: $unrouted nets to route."
if {$unrouted} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}}
  puts $file "write_db {$output}"
  close $file
  set log $output.log
  file delete $log
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(TMN_ROUTE_THREADS) $script \
      |& tee $log >@ stdout
  } message]
  if {$failed || ![file exists $output]} {
    error "no routed database was written to $output ($message)"
  }
}

# Cells and nets that a failed route of the ECO names in its log: pins without an access point
# (DRT-1231) and nets with a pin that no wire reaches (DRT-0206). Returns {insts nets}.
proc tmn_route_failures {log} {
  set insts {}
  set nets {}
  if {![file exists $log]} { return [list $insts $nets] }
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> inst]} {
      dict set insts $inst 1
    } elseif {[regexp {^Error: (\S+) \d+ pins? not visited} $line -> net]} {
      dict set nets $net 1
    } elseif {[regexp {checkConnectivity break, net (\S+)} $line -> net]} {
      dict set nets $net 1
    }
  }
  close $file
  return [list [dict keys $insts] [dict keys $nets]]
}

# The wires of the named nets go, and those of every signal net on the named cells. As
# 'signoff help closing' records for DRT-1231 on nets that an ECO did not touch, the route then
# runs clean once those nets are laid again.
proc tmn_unroute_named {insts nets} {
  set block [ord::get_db_block]
  set named {}
  foreach name $insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 955 "ECO route: no cell $name in the database."
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set named [$net getName] $net
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 956 "ECO route: no net $name in the database."
      continue
    }
    dict set named $name $net
  }
  set unrouted 0
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  if {[llength $insts] || [llength $nets]} {
    utl::info FLW 957 "ECO route: wires of $unrouted nets removed, on [llength $insts] cells and [llength $nets] nets that a failed route named."
  }
}

# The nets of the input ports' repeater trees above their last level: every net from an input
# port (clocks aside) through buffers and inverters that drives a further buffer or inverter.
# The ECO's hold repair leaves them alone (set_dont_touch, lifted afterwards), so that a hold
# buffer for a register near a port goes on the net that reaches it, not on the trunk that reaches
# every register of the port. In run 024 the repair put a BUFx12f (hold9236) on the trunk of
# rst_n, the input whose 380 ps budget across the strip limits setup, and setup on rst_n's far
# registers went from +1.2 ps to -46 ps (u_lane1.u_knot.channel_active[0]), which the setup
# repair after it could take back only to -20.6 ps.
proc tmn_input_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} continue
    lappend queue $net
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_repeater 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      set drives_repeater 1
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$drives_repeater} {
      lappend trunk [$net getName]
    }
  }
  return $trunk
}

# Port registers as sign-off counts them, the registers on paths to and from the ports that the
# functional SDC constrains: those of tmn_port_registers, which the tree builder balances, and the
# first and last register of each scan chain, on scan_in and scan_out, which have port budgets in
# the functional mode too. Run 026's sign-off found the first register of chain 1 61.7 ps after
# the mean at SS, where the ECO's clock step had not looked. Shared by the clock step
# (flow/tmn/eco_clock.tcl) and the ECO's check (flow/tmn/eco_check.tcl); both source
# flow/tmn/clock_tree.tcl for tmn_port_registers.
proc tmn_eco_port_registers {} {
  set registers {}
  foreach inst [tmn_port_registers] { dict set registers [$inst getName] $inst }
  foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set registers [$inst getName] $inst }
  }
  foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set registers [$inst getName] $inst }
  }
  return [dict values $registers]
}
