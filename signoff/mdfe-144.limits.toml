# Moorland-MDFE sign-off limits of the 144 MHz speed grade, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size about 105,000 cells; ceiling at twice that
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: the core clock at 144 MHz; register port and scan shift as in the 128 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.20832]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# stream input, adjacent FFT engine (budgets in ns, as in the 128 MHz grade)
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15.0

# stream output
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15.0

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_rdata*", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# clocks, resets, scan and BIST levels in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# scan shift, tester I/O at a quarter of the 40 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# sustained workload: first beat of one frame to the first beat of the next
[[goal]]
figure = "bench_frame_cycles"
max = 76000

# the outline of the 128 MHz grade, fixed at RTL freeze from 62% utilization: die 3,185.76 x 1,617.84 um
[[goal]]
figure = "die_area_um2"
max = 5154100
