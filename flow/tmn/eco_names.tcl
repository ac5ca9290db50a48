# First step of the ECO (make eco): nets that bear an instance's name are renamed before any
# parasitics are extracted (flow/tmn/routed.tcl, tmn_rename_clashing_nets).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
load_design $::env(TMN_STAGE_INPUT).odb 5_1_grt.sdc
tmn_rename_clashing_nets
orfs_write_db $::env(RESULTS_DIR)/$::env(TMN_STAGE_OUTPUT).odb
