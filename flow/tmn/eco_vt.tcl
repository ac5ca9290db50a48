# Last step of the ECO (make eco): timing on newly extracted parasitics of the routed result
# (flow/tmn/eco_route.tcl), then what setup still misses by threshold-voltage swaps, which leave
# the wires as they are (flow/tmn/routed.tcl). Its database goes to fill.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
tmn_routed_timing $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).odb \
  $::env(RESULTS_DIR)/$::env(TMN_STAGE_INPUT).spef "after the ECO's route" [tmn_func_sdc]
tmn_vt_setup_pass $::env(TMN_VT_MARGIN_PS)
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
