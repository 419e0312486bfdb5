kind = "block"
kit = "asap7"
cells = 160000

[limits]
# The block's share of the 2% per rail: the drops of the block and of the
# NIC grid above its M7 pins add, and the specification gives each level 1%.
ir_drop_pct = 1

[power]
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["hw_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["db_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained rate: commands and acknowledgments accepted at the ports while
# the block holds its full credit backlog, where a cycle without a retire
# refuses a command. The response count of a window that opens on an idle
# block also counts the backlog's fill, in which nothing is refused.
[[goal]]
figure = "bench_min_sustained_cmd_per_kcycle"
min = 1000

[[goal]]
figure = "bench_min_sustained_ack_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 9

# Outline fixed at RTL freeze: the 325.080 x 232.200 um box of the L
[[goal]]
figure = "die_area_um2"
min = 75483
max = 75484
