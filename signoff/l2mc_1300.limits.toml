# l2mc (top level), 1.3 GHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 20000                      # top level's own logic, 10,000 planned

[limits]
ir_drop_pct = 1.0                  # top's share of the 2% per rail

[routing]
top_layer = "M7"

# Clocks

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.538                  # 650 MHz, clk divided by 2
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.769                  # 1.3 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# Ports

[[timing.port]]
name = ["req*"]                    # parser request, west edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["res*"]                    # replication-engine result, east edge
modes = ["func"]
input_ns = [0.0, 0.351]
output_ns = [0.0, 0.351]

[[timing.port]]
name = ["s_axi_*"]                 # AXI4-Lite, south edge
modes = ["func"]
input_ns = [0.0, 0.618]
output_ns = [0.0, 0.618]

[[timing.port]]
name = ["*"]                       # any other port outside scan shift
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["*"]                       # tester, scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency

[[goal]]
figure = "bench_lane_lookups_per_kcycle"   # the 1.2 GHz grade's bar, the same cycles
min = 991.7

[[goal]]
figure = "bench_max_latency_cycles"        # request to resolved mask
max = 12

# Outline at RTL freeze: 290.52 x 551.88 um, the partitions stacked with
# channels of at most 12 um, about 1:2

[[goal]]
figure = "die_area_um2"
max = 160340

# Power of the block on the bench's workload, every level: the 1.2 GHz
# grade's 225.0 mW at the same energy per cycle

[[goal]]
figure = "power_mw"
max = 243.8
