kind = "block"
kit = "ihp-sg13g2"
# planned size about 67,000 placed cells (release 3.0 placed 63,987, the memory
# self-test adds about 3,000), with room for the spread of synthesis settings
cells = 72000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9
max_delay_ns = 10

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.3]

# scan shift from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# frame input, west edge, scan converter adjacent
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# tile output and interrupt, east edge, memory interface across the die
[[timing.port]]
name = ["tile_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# register port, south edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 36000

# outline fixed at RTL freeze: die 2,949.60 x 1,950.48 um around a core of
# 2,889.60 x 1,927.80 um (52% starting utilization, 3:2)
[[goal]]
figure = "die_area_um2"
min = 5753000
max = 5753300
