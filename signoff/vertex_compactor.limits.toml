kind = "block"
kit = "asap7"
cells = 100000                        # twice the 50,000 estimated as placed

[limits]
ir_drop_pct = 3.0                     # static drop per rail

[routing]
top_layer = "M7"                      # signals on M1 to M7

[power]
macro_mw.fakeregfile_64x64 = 3.0      # each SRAM counted at 3 mW
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = "vtx_*"                        # vertex stream, west edge
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"                       # descriptor link, east edge
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"                        # AXI4 write master, east edge
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"                        # AHB-Lite slave, south edge
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                            # core clock, reset and scan ports, south edge
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PORTS IN SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "block_throughput"           # a 32-component block in 512/lanes cycles
value = "bench_block_cycles * bench_lanes"
max = 512.0

[[goal]]
figure = "block_throughput_late_responses"    # the same, every plane at 29 bits, write responses as late as the interface allows
value = "bench_max_beats4_late_response_block_cycles * bench_lanes"
max = 512.0

[[goal]]
figure = "one_beat_block_cycles_late_responses"    # 8-component blocks at the input's rate, under the same conditions
value = "bench_max_beats1_late_response_block_cycles"
max = 16.0

# OUTLINE

[[goal]]
figure = "die_area_um2"               # 174.960 x 126.360 um at RTL freeze: 1.4:1 at 46% starting utilization
max = 22108.0
