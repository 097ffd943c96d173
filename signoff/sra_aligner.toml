include = ["signoff/sra_aligner.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The layout can be pointed at an earlier stage for a partial run:
# signoff run signoff/sra_aligner.toml --only crossings -D odb=build/layout/5_1_global_route.odb
[vars]
odb = "build/layout/6_final.odb"

[files]
synth = "build/flow/orfs/results/asap7/sra_aligner/base/1_2_yosys.v"
odb = "$odb"
gds = "build/views/sra_aligner.gds"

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
