# Biwa-NCM sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is twice that as the ceiling.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5

# Core and ring clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# DFE samples, west edge
[[timing.port]]
name = ["dfe_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# Measurement controller, east edge
[[timing.port]]
name = ["cmd_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

# Configuration ring, north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one pass of hypotheses over one SSB
[[goal]]
figure = "bench_pass_cycles"
max = 600

# Outline fixed at RTL freeze: die of 272.70 x 196.02 um, from 56% utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 53455
