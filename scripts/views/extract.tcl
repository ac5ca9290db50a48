# Routed parasitics of the final database for the hand-off SPEF. The session never writes the
# database, because extraction rewrites the wires of the database it runs on.
read_db $::env(TMN_ODB)

# Via resistance
# OpenRCX takes a via's resistance from its cut layer, which the tech LEF leaves at 0. The flow's
# own set_layer_rc leaves the platform's values on the database (run 015: 17.2 ohm on V1), and
# they are put on the cut layers again from setRC.tcl (kohm) so that the SPEF never depends on it.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: resistance set on $vias cut layers"

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TMN_SPEF)
