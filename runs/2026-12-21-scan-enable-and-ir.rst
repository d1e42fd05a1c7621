Scan enable tree, scan output buffers and the IR figure
=======================================================

The first whole sign-off run (``2026-12-21-first-signoff.rst``) left three misses: slew pins over
the limit, scan outputs without a port buffer, and a static drop of 35.0 mV on VDD. This record
covers their causes and the layout of commit 3fb0279 that clears them. The layout was rebuilt from
synthesis on a new machine, with the four-thread settings of ``make final``. A first rebuild used
the scripts of e350c82 with only the scan output buffer added (called the rebuild below).

IR drop
-------

The figure of 35.0 mV was read from the solver's log while the ir check was still running, and it
was the first of up to four solves. In that first solve only the south feed points count. Each feed
point is a 32 nm square at a strap end, and the solver places M7 nodes every 0.64 um from the south
end of each strap, from y = 0.016 to 137.92 um. The squares at the north ends (y = 138.208 to
138.240 um) hold no node, so the solver drops them, and the straps are fed from the south alone.
Sign-off then stretches each dropped source along its strap to the nearest node and solves again.
The last solve is the one that it judges.

We reproduced this with our own run of the same solver on the placed design, with the kit's layer
and via resistances and the logic power spread by cell area (17.3 mW of logic, 2 mW a memory):

==================================  ============  ============
feed points                         worst drop    mean drop
==================================  ============  ============
south ends only                     34.3 mV       21.2 mV
north and south ends                5.9 mV        4.4 mV
==================================  ============  ============

The map of the first case rises steadily from south to north, as a strap fed from one end does. The
grid itself needs no change. Sign-off's power and ir checks on the routed layout of the rebuild
(the grid and feed points of ee83f82) then completed::

    PASS  power        4 of 4 items passed, 639 s
    drop/VDD  0.87671 % (at most 3), 6.14 mV at clkbuf_5_2__f_core_clk (13.176, 66.69)
    drop/VSS  0.909 % (at most 3), 6.36 mV at clkbuf_5_11__f_core_clk (183.06, 71.28)
    note: static, with ideal supplies: VDD at the 1936 points of power.sources; VSS at the 1936 points of power.sources

The specification's sheet model gave 13 to 18 mV for 93 mA at the typical corner. The workload
draws 45.3 mW, of which 28.0 mW are the memories, and these sit in the north and south rows next to
the feed points, so the logic in the central band carries only about 17 mW.

Slew
----

The routed layout of the rebuild had 35 pins over the 320 ps limit at the slow corner, in both
modes::

    fail slew/func/SS: 35 pins over; worst g_cnu[0].u_cnu.u_bubble_cn.default_cost[0]$_DFFE_PP_/SE 0.381 ns (at most 0.32)

All of them lie on two nets of the scan_en buffer tree: one ``BUFx2`` driving 24 SE pins spread over
40 um (46 to 52 fF), and one ``INVx1`` driving 13 buffers of the next level. The layout read
``func.sdc``, which holds scan_en at 0 by case analysis. A constant net carries no slew in the
timer, so repair never saw these nets, and the flow's own final report listed no violation. With the
case analysis removed, the flow's timer gives 402.6 ps on the same pin.

The layout now reads ``constraints/layout.sdc`` after ``func.sdc``. It frees scan_en and times it
from core_clk. A first try with the 30% test-port budget on scan_en made the path through the scan
output gates to scan_out take the input and the output budget together, and repair spent itself on
that path (-200 ps on scan_out[7]), which sign-off holds constant in both modes. scan_en is static,
so it now has no external delay.

Scan outputs
------------

Each scan output is now driven by a ``BUFx2`` after the AND with scan_en. The scan-shift simulation
and the floorplan check follow the chains through it.

Results
-------

Sign-off's slack and electrical checks on the routed layout of 3fb0279::

    FAIL  electrical   13 of 16 items passed, 701 s
            fail pending/slew/func/SS: nothing fails under the pending row ldpc_dec:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row ldpc_dec:electrical:slew/shift/SS: remove the row
            fail pending/port_buffers: nothing fails under the pending row ldpc_dec:electrical:port_buffers: remove the row
    PASS  slack        36 of 36 items passed, 703 s
    figures: period_ns=1.111 setup_slack_ns=0.03782 hold_slack_ns=0.007908

==============================  ==============  ==============  ==============
figure                          ee83f82         rebuild         3fb0279
==============================  ==============  ==============  ==============
slew pins over 320 ps (SS)      10, 330.3 ps    35, 381 ps      0
scan outputs without a buffer   8               0               0
setup slack, func, SS           +70.6 ps        +59.0 ps        +37.8 ps
hold slack, func, FF            +8.1 ps         +5.5 ps         +7.9 ps
IR drop VDD / VSS               not finished    6.14 / 6.36 mV  6.27 / 6.07 mV
hold buffers (tree, route)      2,406 + 1,474   not counted     1,846 + 1,440
standard cells, taps and        67,014          not counted     65,985
fill aside
==============================  ==============  ==============  ==============

The first run's 10 slew pins are on the same scan_en tree. Setup slack fell by 21 ps from the
rebuild. The worst path is now inside a write-back lane (``order_ahead[13]`` to ``symbol[27]`` of
``g_wb[3]``); we have not traced why it lost slack. It still meets the period, so no ECO round was
needed.

The pending rows for slew, port buffers and the VDD drop were removed, and the whole sign-off was
run again with ``--record`` (``2026-12-21-recorded-signoff.rst``).
