# zapateado_dec hard macro: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 cells; the bar is twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock, 102.4 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

# APB clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# scan shift, 20 MHz on both clock ports
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# front-end interface, adjacent block
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# sample port, host link across the die
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# test ports, a fifth of the period in either mode
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one frame of 128 channel updates every 25,600 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 25600

# latency from the last FIR to the sample port, the same on every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 1.5:1, core for 56% starting utilization, 10 um margin
[[goal]]
figure = "die_area_um2"
max = 4031000
