kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3                    # per rail, flat block

[routing]
top_layer = "M7"                   # seven-layer stack
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }   # specification's figure for each memory

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS

[[timing.port]]
name = ["s_axis_llr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axis_dec_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS

# One check-node unit, as the first synthesis set it: 2 x (64 checks x 8 cycles + 24-cycle
# round trip). Two units would be held to 560 cycles.
[[goal]]
figure = "bench_iteration_cycles"
max = 1072

[[goal]]
figure = "bench_round_trip_cycles"
max = 24

[[goal]]
figure = "bench_check_interval_cycles"
max = 8

# Outline frozen with the RTL: 190.080 x 138.240 um at 50% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 26277

# The block's share of the 3% static drop on either rail is 1.5% of 0.7 V, so that the top
# keeps the other half.
[[goal]]
figure = "ir_drop_mv"
max = 10.5
