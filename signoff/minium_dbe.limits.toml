# Minium-DBE limits, from its specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 0.8              # each Gray pointer bit to its first synchronizer stage

# Scan shift: every domain on the 100 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# core_clk divided by two outside the block
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Lane words are valid 50 to 450 ps after the lane clock at its pin
[[timing.port]]
name = "lane*_data"
modes = ["func"]
input_ns = [0.050, 0.450]
against = "pin"

[[timing.port]]
name = "flit_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "nack_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_nack_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rack_per_kflit"
min = 1000

[[goal]]
figure = "bench_cpl_per_kflit"
min = 1000

# Outline fixed at RTL freeze: a 2:1 rectangle at 52% starting utilization
# (core 309.744 x 155.250 um, die 314.064 x 159.570 um)
[[goal]]
figure = "die_area_um2"
max = 50115.2
