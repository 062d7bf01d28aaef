# l2mc_update (partition), 1.3 GHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 38000                      # 19000 planned

[limits]
ir_drop_pct = 1.0                  # partition's share of the 2% per rail

[routing]
top_layer = "M6"

# Stated SRAM powers scaled from 1.2 GHz by 1.3 / 1.2

[power]
macro_mw.fakeram_256x128 = 1.52
macro_mw.fakeram7_256x32 = 0.54

# Clocks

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

# Outline at RTL freeze: 151.74 x 86.94 um, from 54% utilization

[[goal]]
figure = "die_area_um2"
max = 13195

# Power on the bench's workload: the 1.2 GHz grade's 18.0 mW at the same
# energy per cycle

[[goal]]
figure = "power_mw"
max = 19.5
