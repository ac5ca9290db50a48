# The netlist with supply pins (TMN_NETLIST) read back by OpenROAD with the kit's LEFs: it must
# link, and every supply pin of every instance must be connected. No Liberty is read, so the
# warning for each master without one is left out.
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(TMN_NETLIST)
link_design tmn_top

set block [ord::get_db_block]
set supplies 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "pg netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, $supplies supply pins, [llength $open] open"
if {!$supplies || [llength $open]} {
  error "supply pins open: [lrange $open 0 9]"
}
