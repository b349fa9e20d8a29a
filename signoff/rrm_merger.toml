include = "signoff/rrm_merger.limits.toml"
design = "designs/rrm_merger.json"

[files]
synth = "build/rrm_merger/1_synth.v"
odb = "build/rrm_merger/6_final.odb"
gds = "build/rrm_merger/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrm_merger_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rrm_merger_scan_shift.sdc"]

# Partition budgets: every port meets a flop within 20 um on both sides (plan, partition port budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the database after synthesis"

[power]
workload = "test=workload"
