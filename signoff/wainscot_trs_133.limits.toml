# WAINSCOT-TRS sign-off limits of the 133 MHz grade, from the specification
# Only the core clock period differs from the 125 MHz grade

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 105,000 instances, because synthesis settings alone move the count by half
cells = 210000

[limits]
ir_drop_pct = 3.0

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks by mode, with the core clock at 133 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Pixel crossbar, adjacent
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
load_ff = 10

# Stage interface across the die
[[timing.port]]
name = ["ifm_*", "cor_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Other ports, and every port in scan shift, at 40% of the period
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Four pixels a cycle, a line at most every 320 cycles
[[goal]]
figure = "bench_line_cycles"
max = 320

# Outline fixed at RTL freeze: 2776 x 1735 um, 1.6:1 with the long edge south, for 62% utilization
[[goal]]
figure = "die_area_um2"
max = 4816360
