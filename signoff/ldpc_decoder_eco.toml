include = ["signoff/ldpc_decoder.limits.toml", "signoff/power_sources.toml"]
name = "ldpc_decoder_eco"
design = "build/eco/source/design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# The patched RTL's synthesis, and the metal-only ECO's layout on the release 1.3 database
[files]
synth = "build/eco/synth/ldpc_decoder.v"
def = "build/flow/results/asap7/ldpc_decoder/release_1_3_1/8_eco.def"
gds = "build/flow/results/asap7/ldpc_decoder/release_1_3_1/8_eco.gds"

# Release 1.3's base layers stay as made, and so do the masks of M6, M7, V5 and V6.
[frozen]
start = "build/flow/results/asap7/ldpc_decoder/base/7_eco.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M6", "M7", "V5", "V6"]
reason = """Release 1.3.1 is a metal-only change: it connects spare cells that release 1.3 placed, and every cell, fill and tap keeps its master and place. The changed nets are routed on M2 to M5, so the M6 and M7 masks and the V5 and V6 via masks are those of release 1.3."""

[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The seven-layer copy has its own extraction rules, without M8 and M9.
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

# The memories' timing views are the kit's with its placeholder power removed (1.345 pJ a clock edge for every
# size), so that their power is the specification's figure in power.macro_mw alone.
[[macro]]
name = "fakeram7_64x256"
lib = "build/macro_views/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/macro_views/fakeregfile_128x64.lib"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/macro_views/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both response fields is constant 0 by design"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "CONFIG has fields only in bits 1:0, 11:8 and 16, and every other register is read-only, so the other write data bits and the strobe of the top byte select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# Targets of release 1.3.1
# Release 1.3's goals hold. The change uses spare cells only, so no cell is added, removed, moved or resized.
[[goal]]
figure = "power_mw"
max = 44.1

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "bench_frame_interval_cycles"
max = 1302

[[goal]]
figure = "bench_latency_cycles"
max = 2499

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
