# Worst setup path of each path class of the plan, on a placed or routed database
# usage: TMN_ODB=DB.odb TMN_SDC=constraints/tmn_func.sdc [TMN_SDC_PATHS=constraints/tmn_func_paths.sdc] [TMN_SPEF=F.spef] openroad -exit -no_init -no_splash scripts/path_classes.tcl
foreach name {TMN_ODB TMN_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "path classes: FAIL, $name is not set or its file is missing"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach pattern {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L R SL} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${pattern}_${vt}VT_SS_nldm_*]
    foreach file $files { read_liberty $file }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TMN_ODB)
read_sdc $::env(TMN_SDC)
if {[info exists ::env(TMN_SDC_PATHS)]} { read_sdc $::env(TMN_SDC_PATHS) }
source $platform/setRC.tcl
if {[info exists ::env(TMN_SPEF)]} {
  read_spef $::env(TMN_SPEF)
} else {
  estimate_parasitics -placement
}

# Classes by start and end instances
set classes {
  "knot read"              {u_lane*.u_knot.*} {u_lane*.u_knot.*}
  "histogram loop"         {u_lane*.u_hist.*} {u_lane*.u_hist.*}
  "gamut multipliers"      {u_lane*.u_gamut.*} {u_lane*.u_gamut.*}
  "luminance and log"      {u_lane*.u_luma.*} {u_lane*.u_luma.*}
  "gain multipliers"       {u_lane*.u_apply.*} {u_lane*.u_apply.*}
  "PQ encoder"             {u_lane*.g_pqenc*} {u_lane*.g_pqenc*}
  "engine, internal"       {u_engine.*} {u_engine.*}
  "engine writes to banks" {u_engine.*} {u_lane*.u_knot.* u_lane*.u_hist.*}
  "bank reads to engine"   {u_lane*.u_knot.* u_lane*.u_hist.*} {u_engine.*}
  "configuration to lanes" {u_regs.*} {u_lane*}
  "configuration, internal" {u_regs.* u_axil.*} {u_regs.* u_axil.*}
}
puts [format "%-26s %10s  %s" class "slack (ps)" "endpoint"]
set failed 0
foreach {class from to} $classes {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts "path classes: FAIL, class $class matches no cells"
    set failed 1
    continue
  }
  set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-26s %10s" $class "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-26s %10.1f  %s" $class [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Port groups
foreach {class ports} {
  "pixel inputs"  {pix_in_*}
  "pixel outputs" {pix_out_*}
  "AXI4-Lite in"  {s_axil_aw* s_axil_w* s_axil_ar* s_axil_bready s_axil_rready}
  "AXI4-Lite out" {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_rdata* s_axil_*resp* cfg_irq}
  "reset and phase" {rst_n cfg_phase}
} {
  set objects [get_ports -quiet $ports]
  set inputs {}
  set outputs {}
  foreach port $objects {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  if {[llength $inputs]} {
    set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $outputs -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} { puts [format "%-26s %10s" $class "no path"]; continue }
  set path [lindex $paths 0]
  puts [format "%-26s %10.1f  %s" $class [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max
report_tns
exit $failed
