include = ["signoff/ldpc_dec.limits.toml", "signoff/power_sources.toml", "signoff/ldpc_dec_eco1_frozen.toml"]
design = "build/eco1/source/design.json"

# The two clocks share their rising edges, axi_clk at half the rate of core_clk.
related_clocks = [["core_clk", "axi_clk"]]

# ECO 1 on the release 1.0 database. The synthesized netlist is that of the patched RTL, so
# equiv proves the ECO netlist against the new function.
[files]
synth = "build/eco1/synth/ldpc_dec.v"
def = "build/eco1/layout/final/ldpc_dec.def"
gds = "build/eco1/layout/final/ldpc_dec.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco1/source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/source/constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/synth/fakeregfile_128x64.lib", typical = "build/synth/fakeregfile_128x64.lib", fast = "build/synth/fakeregfile_128x64.lib" }
model = ["build/eco1/source/rtl/models/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[5]",
         "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
         "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
         "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
         "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
         "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned, and no register field uses these data bits or upper byte strobes"

# COVERAGE
[[coverage.exclude]]
module = "sched"
text = ["default: begin"]
reason = "state takes only IDLE, ISSUE and DRAIN, from its reset and from every assignment, so the fourth code of its two bits never occurs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, in the release database and in the ECO alike"

# POWER
[power]
mode = "func"

# SEVEN-LAYER PLATFORM
[platform]
lef = ["build/layout/platform/lef/asap7_tech_1x_201209.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]


# ECO TARGETS
# The estimates come from the patch before the layout round (runs/2026-12-22-eco1.rst): 394 new
# cells and 118 removed, and about two hold buffers for each of the 36 core-to-axi endpoints
# under the widened hold margin. The bounds are twice the estimates.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 932

[[goal]]
figure = "cells_removed"
max = 236
