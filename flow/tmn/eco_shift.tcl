# Hold repair at the input ports in the shift mode, on the routed database with both corners
# loaded: a step of the ECO (make eco) after the repairs at clk_cfg registers one corner at a time
# (flow/tmn/eco_cfg.tcl). The nets that it touches are left unrouted, and the ECO's route lays them.
#
# Every other repair runs in the functional mode, where the AXI inputs are budgeted against
# clk_cfg's mean arrival. The shift mode budgets every input against clk_scan's, the mean of all
# registers, which on run 023's tree was some 40 ps earlier than the AXI registers' clock: sign-off
# found 39 to 49 endpoints about 20 ps short of hold in the shift mode, all from AXI inputs into
# u_axil (s_axil_araddr[5] into u_axil.reg_rd_addr[5], -19.0 ps at FF), with functional hold met.
# The paths between registers in the shift mode are those that the functional repairs cover with
# scan_en released (flow/tmn/hold_scope.tcl), on the same tree and gates, so this step repairs only
# the paths from input ports (below); the others are taken out of its scope, which writes no
# constraints.
# There is no generated clock in the shift mode, so both corners can be loaded; the shift mode's
# setup (a 10 ns period) does not guard the functional paths, which the ECO's repair after this
# step times and repairs again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
set start $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT)
# The flow's load_design reads the stage SDC, which is the functional one; the shift SDC is read
# once the routed parasitics are in.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
tmn_routed_timing $start.odb $start.spef "shift mode, before the repair at input ports" \
  [list $::env(TMN_SDC_SHIFT)]

# The shift SDC holds scan_en at 1, and in this session that takes the scan flops' D pins out of
# timing (their hold checks are conditional on SE), where sign-off's shift mode times them: in run
# 023 sign-off found s_axil_araddr[5] into u_axil.reg_rd_addr[5]/D at -19.0 ps at FF, a path that
# this session with scan_en held reported as unconstrained. scan_en is released here, so that both
# the D and the scan inputs are timed from the ports.
unset_case_analysis [get_ports scan_en]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_cells $macros]
puts "Hold from input ports, shift mode:"
report_worst_slack -min
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set before [tmn_eco_snapshot]
# Misses at every input but rst_n to zero slack, then the AXI inputs alone to the margin. The
# shift mode has no setup check to guard the functional paths in this session. In run 024 this
# step put a BUFx2 (36 ps) at rst_n, on the trunk of the input whose budget limits setup
# (flow/tmn/grt_repair.tcl): repaired to its margin, and again repaired to zero slack alone, for
# two registers near the port at -1.3 and -0.6 ps at FF (flag_valid, frame_open). rst_n's register
# paths are repaired in the functional mode (flow/tmn/eco.tcl) to the 10 ps margin, where the
# repair is guarded by setup and puts its buffers nearer the registers. The AXI inputs have a
# functional budget of 1,000 ps in a clk_cfg period of 1,886 ps (constraints/tmn_func.sdc), so
# their margin costs no setup.
set_false_path -hold -from [get_ports rst_n]
repair_timing -hold -setup_margin 0 -hold_margin 0 -verbose
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match s_axil_* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from $other_inputs
puts "Hold from AXI inputs, shift mode, after the repair to zero slack:"
report_worst_slack -min
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min
tmn_eco_unroute [tmn_eco_place $before] $before
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
