Clock tree and first global route
=================================

Commit a82c618 on the placement of b0f4209 (one check-node unit, die 190.08 x 138.24 um), ``make cts``
then ``make route``.

Clock tree
----------

The memories' clock pins come off the port net before the tree is built and hang on taps of the register
tree afterwards, chosen at the fast corner no more than three tree levels above the bank-side registers.
Hold repair at the fast corner then needs 2,234 buffers (2,205 for hold, 29 from setup repair). Before
repair the fast-corner hold was -56.8 ps on 501 endpoints. Most buffered paths end at scan inputs (1,451),
then register D pins (361) and memory pins (133).

============================================ =============
Clock-tree setting                           Hold buffers
============================================ =============
memories on the port net, skew bound 30 ps   6,956
taps chosen at the slow corner               2,365
fast-corner taps, any tree level             3,263
fast-corner taps, four levels                2,901
fast-corner taps, three levels (kept)        2,234
============================================ =============

A skew bound of 30 ps gave 114 ps of skew, because the builder reserves 39 ps of it; 40 ps gave the kept
tree. core_clk reaches its registers at 251 to 312 ps (slow) and 147 to 198 ps (fast). axi_clk arrives
about 170 ps earlier than core_clk, which the port budgets absorb but which is not balanced yet. At the
fast corner ten memories lead their input registers by 23 to 31 ps, one by 2 ps, and four are 6 to 20 ps
late, so the planned 40 ps lead is not met: a long tap is mostly wire, which the fast corner does not
speed up.

After the tree and repair (placement estimates): slow setup +29.3 ps, slow hold +24.1 ps, fast setup
+303 ps, fast hold +10.2 ps, 71,882 cells, 5.5% SLVT.

Global route
------------

Global routing fails (GRT-0116) with the overflow far beyond repair::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M2        514581   392202     76.22%       26 /  0 / 82418
    M3        610124   539761     88.47%        0 / 60 / 83455
    M4        508889   437882     86.05%       13 /  0 / 82974
    M5        451186   361694     80.17%        0 / 24 / 57698
    M6        405234   378459     93.39%       10 /  0 / 86503
    Total    2490014  2109998     84.74%       49 / 84 / 393048

53% of the die asks for more than detailed routing can fill, up to 497% near (67.3, 33.1) um. The router
counts 9,442 nets crossing the edge of the check-node region against 6,046 tracks; congestion sits in the
columns on either side of the region while the band ends are empty. Wire length is 1.45 m on a 24,877 um2
core.

================================================= =========== ====================
Variant                                           Overflow    Die over capacity
================================================= =========== ====================
designed floorplan                                393,048     53%
same, no layer adjustment                         144,856     57%
check-node region at 35% density                  177,445     38%
35% starting utilization, die 226.4 x 164.2 um    215,692     31%
================================================= =========== ====================

The 35% die was taken on through a detailed route capped at 900 s (347,181 violations, mostly shorts)
and a GDS, only to exercise the back-end scripts. On that layout sign-off's slack, clocks and electrical
checks showed setup met at the slow corner (+9.2 ps), hold missed at the fast corner by 6.6 ps on 21
soft-input paths, clock-pin slew of 109 ps against 60 ps at the typical corner, and a port skew of 65 ps
against 55.6 ps. These figures rest on shorted wiring and only show which classes of fault to expect.

Diagnosis: the netlist needs about 85% of the M2 to M6 capacity of the specification's die before any
detailed-routing margin. Neither a larger die at 35% utilization nor a looser region brings the overflow
near zero, so the routing demand of the check-node unit's datapath, not only its placement, must come
down. Not run: detailed routing, extraction, GDS and sign-off on the designed floorplan.
