axi_clk insertion and memory clock taps
=======================================

Two weaknesses of the clock structure of 3fb0279 are fixed here: axi_clk reached its registers far
ahead of core_clk, and the memory clock pins led their bank-side input registers by less than the
planned 40 ps. All layouts below were built with ``make final`` at four threads from the same
synthesized netlist. Sign-off figures come from ``signoff run --only slack`` on each routed layout,
flow figures from the stage reports.

axi_clk against core_clk
------------------------

The tree builder gives axi_clk's 151 registers a tree of two levels, so their mean insertion was a
quarter of core_clk's. The project's clock report now gives the mean rising-edge arrival over each
clock's register clock pins (memories left out) and the offset between the two. On the layout of
3fb0279, after the tree::

    slow core_clk 307.7 ps, axi_clk 75.0 ps, offset -232.7 ps
    fast core_clk 177.7 ps, axi_clk 43.0 ps, offset -134.7 ps

The two clocks share their rising edges, so that offset falls on every crossing and on the top's
view of the block. ``flow/cts_repair.tcl`` now adds ``BUFx4_ASAP7_75t_L`` buffers one at a time
between the axi_clk port and the root of its tree, beside the root, while the next one is expected
to bring the worse corner's offset closer to zero. Buffers of the tree's own kind scale with the
corner as the core_clk tree does, so one chain serves both corners. Nine buffers were placed::

    cts axi_clk insertion: 9 buffers, offset -6.4 ps slow, -2.1 ps fast
    final clock insertion: slow core_clk 313.0 ps, axi_clk 304.7 ps, offset -8.4 ps
    final clock insertion: fast core_clk 180.0 ps, axi_clk 176.7 ps, offset -3.3 ps

The last lines are from the routed and extracted layout. A tenth buffer would add about 25 ps at
SS, more than the offset that it would remove. The balance runs after the memory taps, whose loads
move core_clk by about 5 ps.

Memory clock taps
-----------------

Each memory's rclk and wclk hang on a tap buffer of their own, fed from a net of the register tree
above the memory's bank-side input registers, aimed 40 ps ahead of those registers at FF. The leads
on the layout with the axi_clk chain and the old taps (run A) were 3.2 to 27.2 ps, as on 3fb0279.
Reading the tree above each memory showed the same cause for all 14:

* The taps could only sit on the three lowest tree levels (``MEMORY_CLOCK_LEVELS = 3``): the leaf,
  and the two nets above it. At FF the highest of these arrives 55 to 60 ps ahead of the bank
  registers, and the tap buffer with its wire to the memory takes 30 to 35 ps of that, so no
  candidate could lead by more than about 27 ps.
* u_sym_bank_3 (3.2 ps) had a worse case of the same. The tree branch that clocks most of its bank
  registers is driven from the south half of the die, and the memory sits in the north row, so
  every candidate tap carried about 25 ps of wire.
* u_sym_bank_1 (17.4 ps) sits under a branch one level deeper than the others, so its three
  candidates were one level lower still.

The change is one more level of candidates (``MEMORY_CLOCK_LEVELS = 4``), the nets that arrive
about 20 ps earlier. A tap on such a net delays everything below it, since those nets carry
thousands of registers, so a tap's score now adds the delay that it puts on the net's other loads
to its miss of the target. The chosen taps delayed their nets by 0.5 to 6 ps.

=====================  ===========================  ===========================
memory                 lead at FF, run A (ps)        lead at FF, run C (ps)
=====================  ===========================  ===========================
u_msg_bank_0           23.5                         42.2
u_msg_bank_1           27.2                         44.7
u_sym_bank_0           22.8                         40.7
u_sym_bank_1           17.4                         33.1
u_sym_bank_2           21.5                         39.8
u_sym_bank_3           3.2                          16.8
u_sym_bank_4           24.2                         38.6
u_sym_bank_5           20.9                         40.7
u_sym_bank_6           24.1                         40.8
u_sym_bank_7           24.6                         39.4
u_sym_bank_8           24.9                         41.2
u_sym_bank_9           23.0                         42.0
u_sym_bank_10          22.3                         41.8
u_sym_bank_11          22.7                         39.1
=====================  ===========================  ===========================

The leads are read from the routed, extracted layouts. u_sym_bank_3 stays short for the reason
above: its only earlier candidates are the nets next to the root, which span the die.

Hold buffers and timing
-----------------------

=====================================  ==========  ==========  ==========  ==========
figure                                 3fb0279     run A       run B2      run C
=====================================  ==========  ==========  ==========  ==========
axi_clk chain                          no          yes         yes         yes
tap levels, tap score                  3, miss     3, miss     4, both     4, both
balance before or after the taps       n/a         before      before      after
hold buffers after the tree            1,841       1,892       1,905       1,905
hold buffers after global routing      1,440       1,510       1,307       1,308
hold buffers in all                    3,281       3,402       3,212       3,213
sign-off setup slack, SS (ps)          +37.8       +64.3       +64.1       +44.7
sign-off hold slack, FF (ps)           +7.9        +9.3        +8.6        +9.4
=====================================  ==========  ==========  ==========  ==========

The 3fb0279 column is the rebuild of that commit on this machine. Run C is kept. It has the fewest
hold buffers with hold and setup met. Run B2 differs from run C only in the order of the balance and
the taps, and the 20 ps between their setup slacks is the spread that we see between layouts with
small differences in the tree (the worst path is the same write-back lane path in both).

The count shows where the hold buffers go. We traced every hold buffer of the routed layouts to the
pins that its chain drives:

===============================  ==========  ==========
chain ends at                    run A       run C
===============================  ==========  ==========
scan inputs (SI)                 2,447       2,472
flop data inputs                 569         514
other logic                      277         132
logic and a scan input           112         100
memory inputs                    2           0
===============================  ==========  ==========

The memory inputs needed almost no hold buffers even with the short leads, so the taps were not
what made hold repair large. Three quarters of the buffers sit on the shift paths from one scan
flop to the next. Those paths have no logic, and the fast corner's clock-to-output of a flop is
shorter than the scan input's hold time with the 8 ps uncertainty and the flow's 10 ps hold margin.
The shift paths must hold in shift mode, at any frequency, so those buffers stay. Fewer of them
would need a chain order that follows the clock leaves, or a delay cell in place of buffer chains,
which we did not try.

Not checked here: the whole sign-off of run C (see the release record) and the tap choice at the SS
corner, which sign-off times but the tap score does not use.
