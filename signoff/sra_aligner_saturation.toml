include = ["signoff/sra_aligner.limits.toml", "signoff/power_sources.toml"]
design = "build/eco_saturation/design.json"
patience = 4

# Release 1.4: the SATURATION register, added by a functional ECO on the final
# database of release 1.3. make eco-saturation applies eco/saturation.patch to
# a copy under build/eco_saturation/, synthesizes the copy with the release's
# synthesis script for files.synth, and runs eco/saturation.tcl on the final
# database of release 1.3.
[vars]
odb = "build/eco_saturation/layout/6_final.odb"

[files]
synth = "build/eco_saturation/orfs/results/asap7/sra_aligner/base/1_2_yosys.v"
odb = "$odb"
gds = "build/eco_saturation/views/sra_aligner.gds"

# The ECO keeps the pins, outline, placement and clock tree of release 1.3.
# Its 11 flops are new sinks of two leaves of the free core_clk tree.
[frozen]
start = "build/layout/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.saturation*", "u_weight_engine.saturated_subband*"]
reason = "the SATURATION register of release 1.4: eight sticky bits in cfg_regs and the subband of the saturating update in weight_engine, added as new sinks of existing core_clk leaves"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# In shift mode the tester drives and strobes the functional ports like the
# scan ports, at 30% of the 10 ns period each side.
[[timing.port]]
name = ["ref_data*", "ref_valid", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "canc_*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# In func mode the scan ports are not driven by the tester, and the SDC keeps
# the budget of 30% of their chain clock's period each side.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# outline fixed at RTL freeze, 202.608 x 157.680 um
[[goal]]
figure = "die_width_um"
min = 202.6
max = 202.62

[[goal]]
figure = "die_height_um"
min = 157.67
max = 157.69

# power at TT in mode func on the workload run, with the macro addition
[[goal]]
figure = "power_mw"
max = 62

# the ECO's own targets: the list of eco/saturation.tcl has 69 cells, and
# start cells are neither removed nor moved
[[goal]]
figure = "cells_added"
max = 138

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_regs.ack_level", "u_ref_fifo.write_gray"]
reason = "request and acknowledge levels of the register port's four-phase handshake, and the FIFO write pointer in Gray code, each through a two-flop cdc_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset_cfg.first_stage", "u_core_reset_ref.first_stage"]
reason = "the core reset pin enters a reset_sync in each domain that it clears: the core, the register port's acknowledge side and the FIFO write side"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_reset.first_stage", "u_ref_reset_core.first_stage"]
reason = "the reference reset pin enters a reset_sync in ref_clk and one in core_clk, so either reset clears both FIFO sides"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.first_stage"]
reason = "the register port reset pin enters its reset_sync in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ref_fifo.g_entry[*].stored"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_addr", "u_cfg_port.request_we", "u_cfg_port.request_wdata"]
reason = "held request, stable from before the request level rises until the acknowledge returns, and taken only on the rise of the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.ack_rdata"]
reason = "held read data, stable while the acknowledge level is high, and taken by cfg_port on the rise of the synchronized acknowledge level"
