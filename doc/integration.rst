==========================
ldpc_dec integration notes
==========================

``ldpc_dec`` is a GF(64) layered NB-LDPC decoder for the rate-5/6 code of 768 symbols, 3,840
information bits a frame. It takes soft input from the demodulator on an AXI4-Stream port, returns
decisions with a status beat on a second one, and is set up by software over AXI4-Lite with one
interrupt line. The block is flat, holds 14 ``fakeregfile_128x64`` memories and measures
190.080 x 138.240 um, the outline frozen with the RTL. The SoC holds four instances.

These notes cover what the top needs. The decoding rules and the floorplan are in
``specification.rst``, and the port behaviour, the stream formats and the registers in
``interface.rst``.

Instantiation
=============

The top module is ``ldpc_dec`` with one parameter, ``N_CNU``, the number of check-node units. It
defaults to 1, which is the configuration that is synthesized and laid out. ``N_CNU = 2`` doubles
the decoding rate at about 46,000 more cells and would need its own layout and views.

=========================  ======  ==========  ==========  ==========  ===============================
port group                 pins    clock       edge        layer       use
=========================  ======  ==========  ==========  ==========  ===============================
``s_axis_llr_*``           99      core_clk    west        M4          soft input, 96-bit data
``m_axis_dec_*``           67      core_clk    east        M4          decisions, 64-bit data
``s_axil_*``, ``irq``      107     axi_clk     south       M5          registers and interrupt
``core_clk``, ``axi_clk``  2       own         south       M5          clocks
``core_rst_n``             1       core_clk    south       M5          core reset, active low
``axi_rst_n``              1       axi_clk     south       M5          register reset, active low
``scan_en``                1       static      south       M5          scan shift enable
``scan_in``, ``scan_out``  16      both        south       M5          8 chains, bit 7 on axi_clk
=========================  ======  ==========  ==========  ==========  ===============================

The stream pins are spread 0.48 um apart about the middle of the west and east edges. The 128 south
pins sit 0.192 um apart in a gap of the south memory row at the centre of the edge (x = 86.988 to
111.372 um in the layout of 3fb0279). Pin positions follow the floorplan, so the LEF abstract of the
delivered block is the reference.

Clocks and resets
=================

core_clk runs at 900 MHz and axi_clk at 450 MHz. The two must come from one source, synchronous,
with every rising edge of axi_clk on a rising edge of core_clk. The block has no synchronizers, and
its crossings are timed as synchronous paths. Both clocks enter at the south centre.

The block balances the two clock trees against each other. The project's clock report gives the
mean rising-edge arrival at each clock's registers, from the clock port, on the routed and extracted
layout of commit 3e7b847:

==========  ==========  ==========  ============================
clock       SS          FF          note
==========  ==========  ==========  ============================
core_clk    283.6 ps    164.3 ps    about 12,100 registers
axi_clk     281.1 ps    163.4 ps    151 registers
offset      -2.5 ps     -0.9 ps     axi_clk against core_clk
==========  ==========  ==========  ============================

The timing models carry these latencies. The top must deliver the two clocks to the block's ports
with their rising edges aligned, as it would for two registers of its own.

Both resets are synchronous and active low. The SoC releases each reset on its own clock. Either
reset can be asserted alone. A core reset drops the frames in flight and keeps the registers, and an
axi reset returns the registers to their defaults while the core finishes its frame.

Port timing
===========

The block is timed with the following external delays, in both directions. They count from the mean
clock arrival at the block's registers, so the top must meet them with its own clock tree and the
block's insertion delay in view.

==============================  ====================================
ports                           external delay, each way
==============================  ====================================
soft input (``s_axis_llr_*``)   450 ps
decisions (``m_axis_dec_*``)    500 ps
AXI4-Lite and irq               1,000 ps
core_rst_n, axi_rst_n           50% of the period (input)
scan_in, scan_out               30% of the period
==============================  ====================================

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output to see 10 fF. Hold
at every input is also met with no driver cell and 0 ps of minimum delay, because the layout repairs
input hold with 15 ps to spare (the fast timing model's own session reports the worst hold slack
with no driver). Setup is
timed at SS (0.63 V, 100 C) and hold also at FF (0.77 V, 0 C), with 5% OCV and 35 ps (setup) and
8 ps (hold) of clock uncertainty.

Power
=====

The block's own grid ends on M7, in straps one track (32 nm) wide on the two free tracks of every
three. VSS lies at x = 2.192 + 0.192 k um and VDD at x = 2.256 + 0.192 k um from the block origin
(k = 0 to 967). VDD and VSS enter only at the north and south ends of these
straps, where the block has its supply pins. The top must feed them there and nowhere along the
straps.

The top routes over the block on every third M7 track, at x = 0.016 + 0.192 m um from the block
origin (m = 0, 1, 2, ...). The block leaves these tracks free, with no M7 or V6 shape within 48 nm of
their centres. The stack ends at M7, with no M8 or M9.

The IR budget of the block is 3% of 0.7 V, 21 mV per rail, from the strap ends to the cells. The
drop of the chip grid up to the strap ends adds to it and must be budgeted at chip level.

Scan
====

The block has 8 scan chains of ``SDFH`` flops. Chains 0 to 6 shift on core_clk and chain 7 on
axi_clk, so no chain crosses a clock. scan_en must be held at 0 in functional mode. While scan_en is
high the memories neither read nor write, and the clock gates are open.

======  ==========  ======================
chain   clock       flops, 3fb0279
======  ==========  ======================
0 to 2  core_clk    1,728 each
3       core_clk    1,729
4, 5    core_clk    1,728 each
6       core_clk    1,729
7       axi_clk     151
======  ==========  ======================

Shift runs both clocks at 100 MHz. The longest chain sets the load at 1,729 cycles, 17.29 us.

The ASAP7 scan flop has only an inverted output, so every flop inverts the data it passes on. A
chain of odd length returns a flush pattern inverted, and one of even length returns it as sent. In
the layout of 3fb0279 chains 3, 6 and 7 invert.
Flush patterns must be compared with the parity of each chain's length in the delivered netlist,
because the chains are stitched anew at every placement and their lengths can change.

Hand-off views
==============

``make views`` builds the views from the final database into ``build/layout/views/``, with a
``manifest.txt`` of their checksums. The views are build results and are not kept in the
repository.

============================  ========================================================================
file                          content
============================  ========================================================================
``ldpc_dec.gds``              the block layout, memories as empty cells
``ldpc_dec.lef``              outline, pins and blockages; M7 is blocked everywhere but on the reserved
                              tracks, and the property ``LDPC_M7_RESERVED_TRACKS`` states them
``ldpc_dec_slow.lib``         timing model at SS, 0.63 V, 100 C
``ldpc_dec_fast.lib``         timing model at FF, 0.77 V, 0 C
``ldpc_dec.v``                the final netlist with the scan chains
``ldpc_dec.spef``             parasitics extracted from the routed block
``ldpc_dec_func_slow.sdc``    functional constraints at SS
``ldpc_dec_func_fast.sdc``    functional constraints at FF
``ldpc_dec_shift_slow.sdc``   scan shift constraints at SS
``ldpc_dec_shift_fast.sdc``   scan shift constraints at FF
``ldpc_dec_top.tcl``          set-up script for the top
============================  ========================================================================

``make views`` fails unless the abstract, both timing models and the netlist have the same ports
with the same directions, the abstract has the size of the die, signal pins lie on M4 and M5 and
supply pins at the M7 strap ends, and no M7 shape of the abstract comes within 48 nm of a reserved
track, including the top's first track past the east edge (x = 190.096 um). It also fails unless every SDC
file holds SDC commands only, none of which reads another file, and reads in OpenSTA with the netlist
and its corner's cell Liberty without a warning or an error.

Each timing model is written in a session with its corner alone, from the functional constraints
without the input driver, so that the driver's delay is not counted into the model's arcs. The models
carry the block's clock tree delays.

The set-up script reads the abstract and both timing models, with the top's corners named slow and
fast, and gives the placement rules (orientation R0, origin on a multiple of 0.192 um so that the
reserve stays on the top's M7 track grid), the supply connection and the block's IR budget.

Each SDC file reads on its own. It is written by the timer from a session on the final database
with the parasitics of its corner, after the mode's constraints have been applied, so the port
delays stand as numbers and the clocks are propagated. The delays count from the clock pin of one
register whose clock arrival lies at the mean of the block's registers (``-reference_pin``). That
register is chosen at each corner, which is why each corner has a file of its own.

Timers differ at an output with a reference pin. Sign-off takes the pin as the capturing clock, early
for setup and late for hold, with reconvergence credit. OpenSTA 3.1.0 takes the other arrival without
the credit, so its output slacks in the layout of 3fb0279 came out up to 33 ps larger in both checks.

The SDC files describe the block alone. At the top, the timing models stand in for the block.

The kit provides no layout for ``fakeregfile_128x64``, only its LEF, Liberty and a simulation model,
so the memory cells in the block's GDS are empty.
