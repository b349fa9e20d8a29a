include = ["signoff/rrm_top.limits.toml", "signoff/rrm_top_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/rrm_top/1_synth.v"
odb = "build/rrm_top/6_final.odb"
gds = "build/rrm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrm_top_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/rrm_top_func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rrm_top_scan_shift.sdc"]

[[macro]]
name = "rrm_merger"
lef = "build/rrm_merger/final_views/rrm_merger.lef"
gds = "build/rrm_merger/6_final.gds"
lib = { slow = "build/rrm_merger/final_views/rrm_merger_ss.lib", typical = "build/rrm_merger/final_views/rrm_merger_tt.lib", fast = "build/rrm_merger/final_views/rrm_merger_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_ack"]
reason = "The package switch answers on its own time. Its acknowledge passes the two-flop rrm_reset_sync in the power controller before any state logic."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the database after synthesis"

[power]
workload = "test=workload"
