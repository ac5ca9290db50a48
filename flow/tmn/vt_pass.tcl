# Threshold-voltage pass on the routed database, a stage of its own between detailed routing and
# fill (make vt, part of make final). It reads 5_2_route_pre_vt.odb, which the Makefile keeps as
# the router's own result, and writes 5_2_route_vt.odb, which the Makefile copies to 5_2_route.odb
# for the fill and final steps.
#
# Setup paths that the routed parasitics show short are mended by threshold-voltage swaps alone,
# which leave every wire as it is, so no route follows (flow/tmn/routed.tcl). On run 013's routed
# database, with no other repair, eight rounds made 1,033 swaps and took setup at SS from -255.0
# to -140.2 ps and its TNS from -18.2 to -1.9 ns (the read decode needs the repair ahead of
# detailed routing, flow/tmn/grt_repair.tcl). Both corners are
# loaded; with them, the fast corner's setup checks at clk_cfg registers read optimistic, never
# failing, so the repair is not misled.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMN_FLOW)/routed.tcl
load_design 5_2_route_pre_vt.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
tmn_routed_timing $::env(RESULTS_DIR)/5_2_route_pre_vt.odb $::env(RESULTS_DIR)/5_2_route_pre_vt.spef \
  "before the pass" 1
tmn_vt_setup_pass $::env(TMN_VT_MARGIN_PS)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_vt.odb
