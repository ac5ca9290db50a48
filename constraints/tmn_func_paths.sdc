# tmn_top, functional mode: path exceptions on register pins (ps)
# Read after constraints/tmn_func.sdc. The flow reads this file only once the scan flops are in
# place (flow/tmn/scan.tcl), since the flop swap deletes the pins that it names.

# Register reads. The staged set and the interrupt enables are clocked by a gate on clk_core
# whose enable is cfg_enable & (write | reset), where cfg_enable is the clk_cfg gate's own
# enable: every edge that gate passes is a clk_cfg edge (an assertion in the register set
# checks the enable in every cycle of the bench). Their paths to clk_cfg registers, the read
# data and the interrupt, therefore have a whole clk_cfg period: the setup check starts at
# the clk_core edge that coincides with the previous clk_cfg edge, and hold stays at the
# same edge.
set staged_registers [get_pins {u_regs.staged_*/CLK u_regs.irq_enable*/CLK}]
set_multicycle_path -setup -start 2 -from $staged_registers -to [get_clocks clk_cfg]
set_multicycle_path -hold -start 1 -from $staged_registers -to [get_clocks clk_cfg]

# Register writes. For the same reason the staged set and the interrupt enables take data only
# at clk_core edges that are also clk_cfg edges, so paths into them from clk_cfg registers, the
# write address, data and strobes, also have a whole clk_cfg period: the setup check ends at
# the clk_core edge that coincides with the next clk_cfg edge, and hold stays at the launching
# edge.
set staged_inputs [get_pins {u_regs.staged_*/D u_regs.irq_enable*/D}]
set_multicycle_path -setup -end 2 -from [get_clocks clk_cfg] -to $staged_inputs
set_multicycle_path -hold -end 1 -from [get_clocks clk_cfg] -to $staged_inputs
