# l2mc (top level): limits from the specification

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
period_ns = 1.666                  # 600 MHz, clk divided by 2
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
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
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["res*"]                    # replication-engine result, east edge
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_axi_*"]                 # AXI4-Lite, south edge
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["*"]                       # any other port outside scan shift
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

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
figure = "bench_lane_lookups_per_kcycle"   # 4.76 Gpackets/s over four lanes at 1.2 GHz
min = 991.7

[[goal]]
figure = "bench_max_latency_cycles"        # request to resolved mask
max = 12

# Outline at RTL freeze: 290.52 x 551.88 um, the partitions stacked with
# channels of at most 12 um, about 1:2

[[goal]]
figure = "die_area_um2"
max = 160340

# Power of the block on the bench's workload, every level (release 1.1):
# 275.7 mW at release 1.0

[[goal]]
figure = "power_mw"
max = 225.0
