include = ["signoff/ldpc_dec.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The two clocks share their rising edges, axi_clk at half the rate of core_clk.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/ldpc_dec.v"
def = "build/layout/final/ldpc_dec.def"
gds = "build/layout/final/ldpc_dec.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
# The Liberty copy is written at build time without the view's power groups, because the
# specification's figure for each memory is added on top.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "build/synth/fakeregfile_128x64.lib", typical = "build/synth/fakeregfile_128x64.lib", fast = "build/synth/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# POWER
# Supply enters only at the north and south ends of the M7 straps; the feed points are listed in
# signoff/power_sources.toml.
[power]
mode = "func"

# SEVEN-LAYER PLATFORM
# The layout is made with the build-time copy of the kit's technology LEF that drops M8, M9,
# V7 and V8, so sign-off reads the same views.
[platform]
lef = ["build/layout/platform/lef/asap7_tech_1x_201209.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/layout/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# RELEASE 1.2
# Power and area recovered from release 1.1 (45.57 mW, 9,990 um2). Each clock's insertion stays
# within 25 ps of release 1.1's at SS and FF (core_clk 251.0 and 146.8 ps, axi_clk 264.6 and
# 154.5 ps), so that the top's tree stands. The static drop is held to the block's share in the
# limits.
[[goal]]
figure = "power_mw"
max = 44.5

[[goal]]
figure = "cell_area_um2"
max = 9690

[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
min = 0.2260
max = 0.2759

[[goal]]
figure = "clock_arrival_core_clk_func_FF_ns"
min = 0.1218
max = 0.1717

[[goal]]
figure = "clock_arrival_axi_clk_func_SS_ns"
min = 0.2397
max = 0.2896

[[goal]]
figure = "clock_arrival_axi_clk_func_FF_ns"
min = 0.1295
max = 0.1794
