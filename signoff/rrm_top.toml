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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_1"]
reason = "The core reset enters on its own time and reaches only the two-flop rrm_reset_sync of the core clock, whose second stage is the reset of all core logic."

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_axi_reset_sync.stage_1"]
reason = "The AXI reset enters on its own time and reaches only the two-flop rrm_reset_sync of axi_aclk, whose second stage is the reset of the register block."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The register block answers OKAY (00) or SLVERR (10) only; EXOKAY and DECERR are not used in AXI4-Lite here, so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "The register map is word-addressed, so the two byte-offset bits of each address are not decoded; the widest register holds 20 bits, so write data bits 31:20 and the strobe of byte lane 3 reach no register."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched on the database after synthesis"

[power]
workload = "test=workload"
