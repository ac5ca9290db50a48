# Procedures for the stages that work on the routed database: the threshold-voltage pass
# (flow/tmn/vt_pass.tcl) and the ECO (flow/tmn/eco.tcl).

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
# slack they give. With read_constraints, the functional SDC and its path exceptions are read
# again, so that the port budgets refer to a register at the mean clock arrival of the routed
# tree; read over the stage SDC, its delays replace the old ones (unset_input_delay first
# crashed OpenSTA in its reference-pin input delays, ORD-2018, on run 011's tree database).
proc tmn_routed_timing {odb spef when read_constraints} {
  file delete $spef
  tmn_extract_spef $odb $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {$read_constraints} {
    set ::clock_tree_built 1
    read_sdc $::env(TMN_SDC)
    read_sdc $::env(TMN_SDC_PATHS)
  }
  puts "Routed parasitics, $when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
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
