ECO 1: failed-frame interrupt and a wider clock-pin offset
==========================================================

ECO 1 changes the register block of release 1.0 and widens the offset that the top may leave between
the two clock pins. It is made on the routed release 1.0 database, which ``make`` rebuilds byte for
byte from the frozen sources, and is released as 1.1. The ports, pins, outline, M7 reserve and
abstract stay as released.

Figures below come from the release 1.1 run of commit ec9ebfb (``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout, ``runs/2026-12-22-release-1.1.rst``). The development
runs of commit 687ecb7 on an earlier machine gave the same figures, count for count and to 0.1 ps.

What changed
------------

* Request A, in ``eco/rtl.patch``: IRQ_STATUS and IRQ_ENABLE bit 2 (``failed``), the counter
  FRAMES_FAILED at 0x028, the unmapped range from 0x02C, and ID 0x4C440101. The failed event is the
  done pulse qualified by the scheduler's converged level of the frame, which has no reset, so a done
  pulse that finishes after a core reset still reports its own frame. Only ``axil_regs.sv`` changes.
* The testbench patch ``eco/tb.patch`` updates the revision 1.0 checks and adds the five cases of
  the request inside the existing twelve runs (doc/design_review.rst, rows 29 to 33).
* Request B: hold delay at the core-to-axi endpoints. The clock trees are unchanged.

How the patch is found
----------------------

``scripts/eco_patch.py`` compares the synthesized netlists of the released and the patched RTL
register by register. Synthesis of the whole design restructures logic far from the change, so only
the registers of ``u_axil_regs`` are candidates. An endpoint whose fan-in differs in structure is
then simulated on both netlists from shared random leaf values (64 blocks of 4,096 vectors, with a
bias drawn for each leaf and block, so that wide address decodes are exercised). Endpoints that
agree keep their routed logic. The equivalence check proves the result afterwards.

=================================================  ======
patch, before the layout round                     count
=================================================  ======
``u_axil_regs`` endpoints whose structure differs  160
of these, only restructured (kept)                 91
changed: new flops                                 34
changed: rdata[31:0], rresp[1], bresp[1], irq      35
new logic cells                                    360
released cells removed (their fan-in alone)        118
=================================================  ======

The new logic reads the released registers' outputs and, where the old logic read a port through
the input buffer and its hold buffers, the same delayed copy. The 34 new flops are scan flops that
take the clock net, scan enable and chain position of the released register whose name is closest
(``frames_failed[i]`` beside ``frames_decoded[i]``, the two interrupt bits beside bit 0).

The estimate for the ECO's own targets was made from this patch before the layout round: 394 cells
added by the patch, and about two hold buffers at each of the 36 core-to-axi endpoints that the
release database has under 32 ps at FF, so 466 added in all. It expects 118 removed and none moved.
The bounds in ``signoff/ldpc_dec_eco1.toml`` are twice these: 932 added, 236 removed, 0 moved.

Request B
---------

On release 1.0 the worst core-to-axi hold path (+7.8 ps at FF) leaves the top 7 ps of lag. A later
axi_clk pin takes margin from the core-to-axi hold paths, and an earlier one from the axi-to-core hold
paths (+45.8 ps at FF by sign-off, 42.0 ps by the views). Removing buffers from the axi_clk root
chain would move the whole axi_clk tree earlier. Each BUFx4 of the chain is about 15 ps at FF: one
fewer gives 22.8 ps of lag, two fewer leave 15.8 ps of lead, so no whole number of buffers gives 25 ps
both ways. It would also move the timing of every AXI4-Lite port and the insertion delays that the top
was given. We added hold delay at the endpoints instead. The
core-to-axi paths have about 700 ps of setup slack at FF and 300 ps at SS, so the delay costs
nothing that matters.

The layout round (``flow/eco1.tcl``) sets a hold uncertainty of 8 + 32 ps for core_clk to axi_clk
alone, takes every register and memory pin outside ``u_axil_regs`` out of the hold repair by a
false path, and repairs hold with cell moves and replacement off. The exceptions exist only in that
session and are removed before the results are written. The repair found 36 endpoints and inserted
75 hold buffers.

Layout round
------------

1. Read the release database, extract it, report the slacks (``eco_start``).
2. Apply the patch: remove the 118 cells, create the new cells and flops, connect them, check that
   every touched net has exactly one driver.
3. Place each new cell at the mean of the placed cells on its nets. Take out the fill and decap
   cells around the new cells (1,769 cells in a window of 32 x 15 um) and lock every released cell.
4. Legalize, repair hold, legalize again, unlock.
5. Put back every fill cell that no new cell overlaps (1,362), and fill the gaps with new fill cells
   (434 of the ``eco1_FILL_`` prefix). 407 fill and decap cells stay removed.
6. Destroy the wires of every touched net (720) and route them again incrementally, then check
   antennas and placement, write the database, DEF, netlist and SDC, extract, and report
   (``eco_final``).

The router ended with 0 violations. Sign-off does not count fill cells in its figures.

Frozen figures
--------------

From sign-off's ``frozen`` check against the release 1.0 DEF:

=============== ======= ===========
figure          value   bound
=============== ======= ===========
cells_added     469     932
cells_removed   118     236
cells_resized   0
cells_moved     0       0
nets_rerouted   855
=============== ======= ===========

The 469 cells are 360 logic cells, 34 flops and 75 hold buffers. The 118 removed cells and the 34
flops added to the axi_clk tree are listed under ``except`` in ``signoff/ldpc_dec_eco1_frozen.toml``,
which ``make eco1-frozen`` writes from the patch and ``make eco1-frozen-check`` compares.

Slack and offset
----------------

====================================== ============ ============
figure                                 release 1.0  ECO 1
====================================== ============ ============
setup, core_clk at SS (sign-off)       +46.4 ps     +46.5 ps
hold at FF, whole block (sign-off)     +7.8 ps      +8.9 ps
core-to-axi hold at FF (sign-off)      +7.8 ps      +42.7 ps
axi-to-core hold at FF (sign-off)      +45.8 ps     +55.9 ps
core-to-axi hold at SS (sign-off)      +47.8 ps     +84.8 ps
axi-to-core hold at SS (sign-off)      +112.3 ps    +123.8 ps
lag allowed at FF, views               13.5 ps      48.9 ps
lead allowed at FF, views              42.0 ps      53.0 ps
lag allowed at SS, views               60.6 ps      98.6 ps
lead allowed at SS, views              104.8 ps     119.5 ps
axi_clk insertion at FF, SS (sign-off) 153.1, 262.3 154.5, 264.6
====================================== ============ ============

The sign-off lines are the worst slack over the endpoints of each clock pair in sign-off's
per-endpoint report (``timing/func/CORNER/sta.tsv``); the views lines are ``make clock-crossing``.
The tighter of the two gives the offset that the top may leave: the axi_clk pin may lag the core_clk
pin by up to 42 ps and lead it by up to 53 ps at FF, and by up to 84 ps and 119 ps at SS. The new
worst hold path of the block (+8.9 ps at FF) lies inside core_clk, as in release 1.0 before the
core-to-axi paths came first.

The new flops add 34 sinks to the axi_clk leaf nets, so axi_clk arrives 1.4 ps later at FF and
2.3 ps later at SS at the port registers.

Not checked or open
-------------------

* The flow's own report at the end of the round reads +20.2 ps for the fast core-to-axi hold, where
  sign-off and the views read +42.7 ps and +48.9 ps. Its path runs from the input port scan_en
  through the scan-out gate to the output port scan_out[7], with no register on it. The layout
  constraints clear the case analysis of scan_en so that one session repairs both modes, and so
  time this port-to-port path between the two clocks. Sign-off sets scan_en to a constant in each
  mode (0 in the functional mode, 1 in shift), so it times no path from that pin, which is a static
  mode signal for the top. The path does not bound the clock-pin offset, which concerns register
  paths.
* The hold buffers and memory taps of release 1.0 stay as they were (design review, row 28).
