# l2mc_update (partition): limits from the specification

kind = "block"
kit = "asap7"
cells = 38000                      # 19000 planned

[limits]
ir_drop_pct = 1.0                  # partition's share of the 2% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_256x32 = 0.5

# Clocks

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

# Outline at RTL freeze: 151.74 x 86.94 um, from 54% utilization

[[goal]]
figure = "die_area_um2"
max = 13195

# Power on the bench's workload (release 1.1): 24.2 mW at release 1.0, of
# which 22.9 mW is the SRAMs'; they are addressed only while a command runs

[[goal]]
figure = "power_mw"
max = 18.0
