Scan enable paths in the layout
===============================

Sign-off's setup slack fell from +59.0 ps in the rebuild (the layout read ``func.sdc`` alone) to
+37.8 ps in signoff-2 (the layout reads ``layout.sdc`` after it, with scan_en free). We rebuilt both
layouts from the same netlist with ``make final`` on 4 threads, and sign-off's slack check gave the same
figures again (+59.025 and +37.82 ps, hold +5.5 and +7.9 ps). This record traces the difference.

Where the slack went
--------------------

The worst path of signoff-2 runs from ``order_ahead[20]`` to ``symbol[32]`` in ``g_wb[2]``. The same
path in both layouts, by the router's timer on its own extraction (SS, 5% derates)::

    rebuild    launch SDFHx2 SLVT  clock 291.7 ps  data 859.9 ps  capture 1360.9 ps  slack 106.9 ps
    signoff-2  launch SDFHx1 LVT   clock 314.9 ps  data 917.8 ps  capture 1381.3 ps  slack  24.9 ps

The cells are the same apart from a few rebuilt gates. The clock skew at the two ends differs by 3 ps.
The loss is in drive and threshold voltage: the launch register is 21 ps slower, and the logic 58 ps,
with several SLVT cells of the rebuild at LVT or RVT and smaller sizes. The whole layout shows the same:
6.4% SLVT cells in the rebuild and 3.2% in signoff-2. The scan_en trees are alike (727 and 738 buffers
and inverters for 12,249 SE pins), so they neither crowd the placement nor take the area.

Why
---

With scan_en free, the layout times paths that sign-off never does: scan_en to ``scan_out[7]`` through
the output gate, to the memory read and write enables, to the clock gates' test enables and to the SE
pins. The path to ``scan_out[7]`` has little room, because its input counts from the mean register clock
(about 300 ps) and its capture edge is that of axi_clk, whose tree is about 70 ps. The stage logs of
signoff-2 show repair working on these paths:

==============================  ================================  ==================================
stage                           rebuild                           signoff-2
==============================  ================================  ==================================
placement repair, final         +66.8 ps, 24,952 cells resized    +51.8 ps, 23,551 cells resized
core_clk tree                   493 buffers, 258 to 274 ps        672 buffers, 282 to 296 ps
before tree repair, worst end   +41.6 ps, a write-back register   -10.1 ps, ``scan_out[7]``
tree repair, worst ends         lane registers                    ``scan_out[7]``, then ``wen_in``
SLVT after the tree             8.0%                              2.8%
global route repair             +5.4 to +32.1 ps, 4 steps         +13.5 to +13.7 ps, 2 steps
router's final figure           +39.9 ps                          +23.7 ps
sign-off                        +59.0 ps                          +37.8 ps
==============================  ================================  ==================================

In the global route repair of signoff-2, ``scan_out[7]`` was again the worst end after the sizing step,
and the repair went straight to its finish, with no buffering or rebuilding step on the functional paths.
The deeper clock tree is part of the draw: the layout of scan-4T-1 below, with the scan_en paths
relaxed, also came out with 651 tree buffers (at 251 to 264 ps).

The placement is chaotic: scan_en's port buffer alone gives a new draw. We therefore placed each set of
constraints with five more seeds of global placement. The figures below are the router's timer on
``func.sdc`` (sign-off read 14 to 19 ps more on the four layouts timed by both):

=========================  ======  ======  ======  ======  ======  ======  =======
layout constraints         seed 1  seed 2  seed 3  seed 4  seed 5  seed 6  mean
=========================  ======  ======  ======  ======  ======  ======  =======
``func.sdc`` alone         39.9    37.7    64.0    40.0    53.8    29.1    44.1
scan_en free, timed        23.7    42.9    41.2    24.2    24.0    25.1    30.2
scan_en free, paths cut    48.7    44.6    55.5    34.0    47.7    19.5    41.7
=========================  ======  ======  ======  ======  ======  ======  =======

A scan_en path was the worst end at some repair step in five of the six timed draws (``scan_out[7]``
in seeds 1, 3 and 5, a memory write mask in seeds 4 and 6), and seed 2, where none was, gave the best of
them. The draws spread by 20 to 45 ps, with a standard deviation of 9 to 13 ps. The timed set is 14 ps
below the first and 11 ps below the third on the mean, which is about two standard errors. Most of the
21 ps between the rebuild and signoff-2 is therefore the draw, and timing scan_en costs some of it on
average. The cut set is no worse than the first.

Fix
---

``constraints/layout.sdc`` keeps scan_en free, so that its nets carry slew and repair sizes the tree,
and gives every path from it four periods::

    set_max_delay -from [get_ports scan_en] [expr {4 * $core_period}]

The seeds above cut the paths with ``set_false_path -from [get_ports scan_en]`` instead. That leaves the
SE pins without a check, and the placement check then failed::

    place check: endpoints: FAIL: Warning: There are 12259 unconstrained endpoints.

On the layout of seed 1 with the false path (scan-cut-1), sign-off gave::

    PASS  electrical   13 of 13 items passed, 622 s
    PASS  slack        36 of 36 items passed, 625 s
    figures: period_ns=1.111 setup_slack_ns=0.065478 hold_slack_ns=0.005667

The layout of the committed scripts (scan-4T-1, seed 1) passes the placement check and gives::

    place check: endpoints: pass
    place check: scan_enable: pass (767 buffers in 16 levels, widest net 48 pins)
    PASS  electrical   13 of 13 items passed, 670 s
    PASS  slack        36 of 36 items passed, 671 s
    figures: period_ns=1.111 setup_slack_ns=0.067218 hold_slack_ns=0.005097

Its worst path runs from ``order_ahead[19]`` to ``symbol[37]`` in ``g_wb[4]``.

==============================  ==============  ==============  ==============  ==============
figure                          rebuild-1       signoff-2       scan-cut-1      scan-4T-1
==============================  ==============  ==============  ==============  ==============
setup slack, func, SS           +59.0 ps        +37.8 ps        +65.5 ps        +67.2 ps
hold slack, func, FF            +5.5 ps         +7.9 ps         +5.7 ps         +5.1 ps
slew pins over 320 ps (SS)      35              0               0               0
scan_en tree cells              727             738             746             772
SLVT share (router's count)     6.4%            3.2%            3.5%            3.5%
core_clk tree buffers           493             672             468             651
hold buffers (tree, route)      1,965 + 1,312   1,841 + 1,440   1,870 + 1,211   1,811 + 1,351
==============================  ==============  ==============  ==============  ==============

The slew counts of the rebuild and signoff-2 are those of their earlier records. Each slack is one
draw: by the seeds above, taking the paths out of reach gains about 11 ps on the mean over the timed set, and a
single layout still spreads by 9 to 13 ps.

Only sign-off's slack and electrical checks and the placement check ran on the new layouts. DRC, LVS,
IR drop, power and the other project checks were not run, and ``runs/signoff.csv`` still holds the
figures of signoff-2, so the recorded run must be repeated before the record check can pass on this
layout.
