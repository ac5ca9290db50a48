# tmn_top, functional mode as the timing model and its check see it (ps)
create_clock -name clk_core -period 943 [get_ports clk]
set_propagated_clock [all_clocks]

# clk_cfg is left out: a clock created on a pin inside the block can carry no arc of the model,
# so the clk_cfg registers are timed by clk_core through their gate, and the AXI4-Lite ports get
# their arcs to clk.

# Scan shift is timed in its own mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]
