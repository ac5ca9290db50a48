# tmn_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 943 [get_ports clk]

# clk_cfg
# The divider clock gate passes every second rising edge of clk_core.
create_generated_clock -name clk_cfg -source [get_ports clk] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clkgen.u_cfg_gate.u_icg/GCLK]

# Margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry 10% in place of 5%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Scan shift is timed in its own mode, so the functional mode holds the enable low.
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Pixel, reset and phase inputs
set core_inputs [get_ports {pix_in_* rst_n cfg_phase scan_en scan_in[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 380 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Pixel and scan outputs
set core_outputs [get_ports {pix_out_* scan_out[*]}]
set_output_delay {*}$core_outside -max 450 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite, on clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid cfg_irq}]
set_input_delay {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
