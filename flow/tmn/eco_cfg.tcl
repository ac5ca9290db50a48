# Hold repair at the clk_cfg registers on the routed database, with one corner loaded (CORNERS):
# steps of the ECO's stage (make eco), with the fast corner and then the slow one. The ECO's repair
# (flow/tmn/eco.tcl) loads both corners and leaves these checks out, for the reason
# given in flow/tmn/hold_cfg.tcl. The nets that the repair touches are left unrouted, and the
# ECO's route lays them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/hold_scope.tcl
source $::env(TMN_FLOW)/routed.tcl
set corner $::env(CORNERS)
set start $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT)
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
tmn_routed_timing $start.odb $start.spef "$corner corner, before the repair at clk_cfg registers" \
  [tmn_func_sdc]

tmn_hold_at_cfg_only
puts "Hold at clk_cfg registers, $corner corner:"
report_worst_slack -min
set before [tmn_eco_snapshot]
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min
tmn_eco_unroute [tmn_eco_place $before] $before
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
