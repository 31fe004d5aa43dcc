# ldpc_decoder: what both sign-off configurations share, the 1.25 GHz grade's and the 1.1 GHz one's
# Included by signoff/ldpc_decoder.toml and signoff/ldpc_decoder_1g1.toml.
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# The layout stage signed off: the ECO stage's output, or 6_final for the parasitics that the ECO reads
[vars]
stage = "7_eco"

[files]
synth = "build/flow/results/asap7/ldpc_decoder/base/1_synth.v"
def = "build/flow/results/asap7/ldpc_decoder/base/$stage.def"
gds = "build/flow/results/asap7/ldpc_decoder/base/$stage.gds"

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
