# Llucmajor-SLC spillover canceller: sign-off limits of the specification.
# One level, the flat block "slc". Modes "func" and "shift". Clocks core_clk and hclk.

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 3                # static drop on each supply rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.52            # no crossing or asynchronous input is bounded looser than one core_clk period

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# clocks, scan shift at 50 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# drivers and loads, every mode
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# port budgets, functional mode
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 3.0]          # adjacent decimators

[[timing.port]]
name = ["rep_*"]
modes = ["func"]
input_ns = [0.0, 3.8]          # chirp generator, across the die

[[timing.port]]
name = ["out*"]
modes = ["func"]
output_ns = [0.0, 3.4]         # range FFT

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# port budgets, scan shift: tester timing at 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# throughput: one sample set every 32/LANES cycles, sustained
[[goal]]
figure = "set_interval_lane_cycles"
value = "bench_interval_cycles * bench_lanes"
max = 32

# latency: at most one sample-set interval plus 12 cycles from RX beat to cancelled beat
[[goal]]
figure = "latency_over_interval_cycles"
value = "bench_latency_cycles - bench_interval_cycles"
max = 12

# outline fixed at RTL freeze: 2,154.60 x 1,436.40 um, 3:2 at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 3094800
max = 3094900
