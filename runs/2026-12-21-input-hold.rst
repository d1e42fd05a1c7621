Hold at the inputs without a driver
===================================

The fast timing view's own session reported a hold slack of -1.0 ps from scan_in[0] to the first flop of
chain 0. That session reads the functional constraints without ``set_driving_cell``, so every input
switches in zero time. This record looks at every input at FF with the final parasitics of the layout of
commit 3fb0279, each input at 0 ps minimum delay from the mean clock arrival, and compares the driver of
``constraints/func.sdc`` (``BUFx4_ASAP7_75t_R``) with no driver.

Inputs near zero
----------------

Slack is the worst hold slack from each input, in ps. Func and shift mode gave the same figures for every
input, because hold does not depend on the period and the scan inputs are timed to the flops' SI pins in
both. "No driver" takes the driver off every input, the clocks included. "Clocks driven" leaves it on
core_clk and axi_clk only. Of the 177 inputs, 142 have a timed path. The rest are the clocks, scan_en
(held by case analysis) and 32 AXI4-Lite address, data and strobe bits that reach no register.

========================  ========================================================  ======  =========  =============
input                     first register                                            driver  no driver  clocks driven
========================  ========================================================  ======  =========  =============
``scan_in[0]``            ``g_cnu[0].u_cnu.g_wb[6].u_wb_lane.extrinsic_value[17]``  +8.14   -2.33      -2.78
``scan_in[1]``            ``u_sym_bank_6.read_data[1]``                             +15.74  +4.48      +4.03
``core_rst_n``            ``u_core_reset.reset_n``                                  +15.49  +6.00      +5.51
``s_axis_llr_tdata[24]``  ``u_load_ctrl.u_input_buffer.skid_data[24]``              +10.81  +6.83      +6.38
``s_axis_llr_tdata[33]``  ``u_load_ctrl.u_input_buffer.out_data[33]``               +11.20  +7.57      +7.12
``s_axis_llr_tdata[59]``  ``u_load_ctrl.u_input_buffer.skid_data[59]``              +11.11  +8.00      +7.55
``s_axil_wdata[3]``       ``u_axil_regs.max_iter[3]``                               +10.49  +8.46      +7.75
``scan_in[2]``            ``g_cnu[0].u_cnu.g_wb[7].u_wb_lane.extrinsic_value[18]``  +14.41  +8.96      +8.51
========================  ========================================================  ======  =========  =============

With the driver, one input is under 10 ps and none under 0. Without it, 14 inputs are under 10 ps
(16 with the clocks driven), two under 5 ps and scan_in[0] under 0. The view's session said -1.0 ps
rather than -2.33 ps because it reads the constraints before the parasitics, so the register that stands
for the mean clock arrival is chosen on unannotated wires.

Cause
-----

The pin of scan_in[0] is at x = 91.06 um on the south edge, and the first flop of chain 0 is an
``SDFHx1`` at the south-west corner (x = 3.08 um). The port net runs 89.7 um to two hold buffers
(``hold11760``, ``BUFx2``, and ``hold13624``, ``BUFx4``) beside the flop. Extracted, it holds
10.06 fF and 1.6 kOhm.

An input path gets no reconvergence credit. Its launch is the early arrival at the reference register
(155.5 ps) and its capture the late arrival at the flop (175.7 ps, early 153.7 ps), so the 5% derates
alone open 20.2 ps. With 8 ps of uncertainty and the SI hold time of 9.5 ps, the path from the pin must
take 37.8 ps. It took:

================================  ========  =========
stage                             driver    no driver
================================  ========  =========
driver into the port net          6.2 ps    0
port wire                         5.7 ps    4.4 ps
``hold11760``                     17.7 ps   14.4 ps
``hold13624``                     16.3 ps   16.1 ps
slew at ``hold11760/A``           27.8 ps   14.8 ps
slack                             +8.14     -2.33
================================  ========  =========

Without the driver the clock arrives 10.7 ps earlier at the reference register and 11.2 ps earlier at
the flop, which gives back 0.45 ps. The driver is worth 1.5 to 12.9 ps of hold slack at an input (2.2
to 13.4 ps with the clocks driven), most on the three scan inputs with long port wires (scan_in[6]
12.9 ps, scan_in[1] 11.3 ps, scan_in[0] 10.5 ps), because its slew also slows the first buffer.

The repair counted on that driver, with a hold margin of 10 ps. Timed with the placement estimate that
the clock-tree repair uses, the final layout gives the port net of scan_in[0] 16.0 fF and 42.3 ps up to
the first buffer's output, and 26.6 ps of slack. The repair after global routing brought the fast hold
slack of the design to +10.1 ps, and the extracted wires took the rest of the margin at scan_in[0]
(+8.14 ps).

Fix
---

The layout's constraints (``constraints/layout.sdc``, which sign-off does not read) would get every
input 15 ps earlier for hold, which covers the largest effect of the driver (13.4 ps):

.. code-block:: tcl

    # HOLD AT THE INPUTS
    # The top may drive an input straight from a wire and give it no external delay. The driver
    # that func.sdc sets adds up to 13 ps of delay and slew at an input at FF, so the layout
    # repairs hold as if every input changed 15 ps before the mean clock arrival.
    set_input_delay {*}$core_edge -min -15 $llr_inputs
    set_input_delay {*}$core_edge -min -15 [get_ports {m_axis_dec_tready core_rst_n}]
    set_input_delay {*}$core_edge -min -15 $core_scan_in
    set_input_delay {*}$axi_edge -min -15 $axil_inputs
    set_input_delay {*}$axi_edge -min -15 [get_ports {axi_rst_n scan_in[7]}]

Read after ``func.sdc``, the lines move the hold slack of every input by -15.00 ps and leave setup
alone. We built a trial layout with them from the same synthesis netlist, in a scratch folder with the
flow of commit badf5de, and timed it as above:

==========================================  =====================  =====================
figure                                      3fb0279                trial
==========================================  =====================  =====================
worst input, driver                         +8.14 (scan_in[0])     +22.93 (scan_in[6])
worst input, no driver                      -2.33 (scan_in[0])     +12.96 (scan_in[6])
worst input, clocks driven                  -2.78 (scan_in[0])     +12.05 (scan_in[6])
inputs under 10 ps, no driver               14                     0
hold buffers, clock tree and global route   1,841 and 1,440        1,993 and 1,132
design area (flow report)                   13,787 um2             13,907 um2
flow's final slow setup / fast hold         +23.7 / +6.4 ps        +29.4 / +9.2 ps
sign-off setup / hold                       +37.8 / +7.9 ps        +45.4 / +9.1 ps
router violations                           0                      0
==========================================  =====================  =====================

Sign-off ran on the trial with ``--only timing`` (8 groups, all passed); the 3fb0279 column is the
recorded whole run. The trial's other sign-off checks and the project's own checks were not run, and
its scan chains were stitched anew. The views of 3fb0279 needed a minimum delay of at least +2.4 ps from the mean clock arrival at
scan_in[0] at FF (+2.8 ps with the clock ports driven), or a driver no faster than
``BUFx4_ASAP7_75t_R`` there.

In the layout
-------------

The lines are in ``constraints/layout.sdc`` from commit 3e7b847 on, together with four periods on
the scan_en paths. On the routed layout of 3e7b847, timed at FF with its extracted parasitics, every
input at 0 ps minimum delay and no driver on any input, the clocks included:

==========================  ==========
input                       hold slack
==========================  ==========
``scan_in[0]``              +17.98 ps
``s_axil_wdata[1]``         +23.02 ps
``scan_in[6]``              +23.02 ps
``s_axil_awvalid``          +23.46 ps
==========================  ==========

All 142 timed inputs hold with at least 17.98 ps to spare. The fast timing view's own session, which
now reads the parasitics first, reports a worst hold slack of +7.9 ps over the whole block in the same
condition, on a register-to-register path. The inputs' hold buffers are counted in the release
record.
