# LOBLOLLY-TMN sign-off limits, from the requirements (statement of work, section 3).
# Level tmn: flat, ASAP7. Modes: func (functional) and shift (scan shift).
kind = "block"
kit = "asap7"
cells = 100000                     # about 50,000 standard cells planned; a ceiling of twice that

[limits]
ir_drop_pct = 2.0                  # static IR drop at most 2% per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the chip's power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 5.0 }   # at full rate, for IR analysis

# Clocks. Uncertainty [hold, setup] = [8 ps, 28 ps] in every mode.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.887                  # 530 MHz, divided synchronously from clk_core, for AXI4-Lite
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets, counted from the mean clock arrival at the block's registers.
[[timing.port]]
name = ["pix_in_*", "rst_n", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.380]            # pixel input delay 380 ps; the other inputs on clk_core are held to the same budget
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]           # pixel output delay 450 ps
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 1.000]            # AXI4-Lite: 1,000 ps of its 1,887 ps cycle, in and out
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true                    # scan ports are held or unused in the functional mode
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]              # every port in scan shift: 40% of the 10 ns cycle outside the block
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Measured by the bench. Pixel latency: fixed, at most 32 cycles, input register to output register.
[[goal]]
figure = "bench_max_latency_cycles"
max = 32

[[goal]]
figure = "latency_spread_cycles"   # fixed latency: the same on every run
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Throughput: 2 pixels per cycle, 2.12 Gpixel/s against 1.99 Gpixel/s needed.
[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "throughput_gpixel_s"
value = "bench_min_pixels_per_cycle / period_ns"
min = 1.99

# The curve engine rewrites both lane copies within the 8,192-cycle frame gap.
[[goal]]
figure = "bench_max_curve_update_cycles"
max = 8192

# Outline, fixed at RTL freeze: die 479.52 x 138.24 um (core 475.20 x 133.92 um, 3.5:1),
# from 52% utilization of the frozen RTL's synthesized area.
[[goal]]
figure = "die_area_um2"
max = 66289
