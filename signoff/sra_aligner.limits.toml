# Subband reference aligner: limits from the specification
kind = "block"
kit = "asap7"

# The first estimate was about 50,000 placed cells. Trial synthesis at the
# smallest TAPS counted 79,296 cells, within this setting's ceiling.
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# functional clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west: reference bus on ref_clk
[[timing.port]]
name = ["ref_data*", "ref_valid"]
modes = ["func"]
input_ns = [1.6, 1.6]

# west: register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [0.0, 4.0]

# east: residual subbands and cancellation stream on core_clk
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.45, 0.45]

[[timing.port]]
name = ["canc_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# scan ports in shift mode, 30% of the period each side
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ring SRAM power for IR analysis
[power]
macro_mw.fakeram_256x64 = 1.5

# one reference sample in and one cancellation sample out every two cycles
[[goal]]
figure = "bench_cycles_per_input"
max = 2.0

[[goal]]
figure = "bench_cycles_per_output"
max = 2.0

# outline fixed at RTL freeze: 202.608 x 157.680 um, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 31946.0
max = 31948.0
