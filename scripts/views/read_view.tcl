# The view netlist with its Liberty and SPEF, for the OpenSTA scripts of make views
suppress_msg 1212

foreach lib $::env(TMN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TMN_NETLIST)
link_design tmn_top
read_spef $::env(TMN_SPEF)
