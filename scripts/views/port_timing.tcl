# Port timing as the Liberty model gives it, for the flat netlist and for the model alike. With
# each port delay at 0 against clk_core at the clk pin, no clock uncertainty, no derate and no
# reconvergence (a port launches no clock), these are the model's own terms: an input's setup is
# its data delay less the capture clock's latency plus the register's setup, its hold the latency
# less the data delay plus the hold, and an output's clock-to-output is its arrival.

# Sampled ports by group
set tmn_sample_inputs {
  pixel {pix_in_valid pix_in_sof pix_in_eof pix_in_rgb0[29] pix_in_rgb1[0] pix_in_win1[3]}
  axi {s_axil_awvalid s_axil_awaddr[11] s_axil_wdata[0] s_axil_wstrb[2] s_axil_arvalid s_axil_araddr[2]
    s_axil_rready s_axil_bready}
  reset {rst_n}
  phase {cfg_phase}
}
set tmn_sample_outputs {
  pixel {pix_out_valid pix_out_sof pix_out_eol pix_out_rgb0[29] pix_out_rgb1[0] pix_out_win0[2]}
  axi {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rdata[0] s_axil_rdata[16]
    s_axil_rvalid cfg_irq}
}

# Ports against clk_core, as the model is characterized
proc tmn_port_constraints {} {
  set inputs [get_ports -quiet -filter "direction == input"]
  set_input_delay 0 -clock clk_core [delete_from_list $inputs [get_ports clk]]
  set_output_delay 0 -clock clk_core [all_outputs]
  set_load 10 [all_outputs]
}

# Setup (max) or hold (min) that an input asks at the clk pin, in ps; empty without a path
proc tmn_input_check {port side} {
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1] {
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [sta::time_sta_ui $worst]
}

# Latest (max) or earliest (min) arrival at an output after the clk edge, in ps; empty without a path
proc tmn_output_arrival {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}
