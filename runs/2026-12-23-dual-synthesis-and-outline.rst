First synthesis and outline of ldpc_dec_dual
============================================

We synthesized ``ldpc_dec_dual`` (the locked RTL with ``N_CNU = 2`` behind ``rtl/ldpc_dec_dual.sv``)
with release 1.2's script, clock gating included, at commit 0e0653e. ``ldpc_dec`` was synthesized
from the same checkout and gave the netlist of release 1.2 byte for byte, so the new top file does
not touch it.

=================  ==========  ==========  ==================  ===================  ==================
design             cells       registers   area (um2)          LVT / RVT / SLVT %   core_clk slack
=================  ==========  ==========  ==================  ===================  ==================
ldpc_dec (1.2)     55,155      12,283      11,999.99           as released          -84.3 ps (est.)
ldpc_dec_dual      99,528      21,057      18,523.32           28.6 / 64.7 / 6.7    -84.7 ps (est.)
=================  ==========  ==========  ==================  ===================  ==================

The area includes the 14 memories (3,932.5 um2). The slack is synthesis's own, with ideal clocks and
wires by fanout, before any repair. The first synthesis of two units (``runs/2026-12-21-first-synthesis.rst``)
gave 103,478 cells and 18,789 um2, from an earlier RTL and a script without clock gating, so the two
are not compared here. The locked ceiling is 207,000 cells.

Outline
-------

At the floorplan the netlist holds 14,670.7 um2 of standard cells (LEF outlines, after the clock
gates' test enables are joined) and 3,932.5 um2 of memories, 18,603 um2 together. At 50% that asks
for a core of 37,206 um2. The die width steps by 1.728 um and the height by 8.64 um, and the core is
inset 2.16 um on each side. Within 2% of 1.4:1 only one height gives a start inside 50% +/- 2.5%:

=========================  ==================  ==================  ==========  ==============
die (um)                   core (um)           core area (um2)     aspect      start
=========================  ==================  ==================  ==========  ==============
217.728 x 155.520          213.408 x 151.200   32,267              1.400       57.7%
233.280 x 164.160          228.960 x 159.840   36,597              1.421       50.8%
235.008 x 164.160          230.688 x 159.840   36,873              1.432       out of 2%
241.920 x 172.800          237.600 x 168.480   40,031              1.400       46.5%
=========================  ==================  ==================  ==========  ==============

The outline is 233.280 x 164.160 um (135 x 1.728 by 19 x 8.64), 38,295 um2 against the limit of
40,000 um2. It is fixed in ``flow/designs/ldpc_dec_dual.mk``, and the floorplan check holds the
placed design to it exactly.

First placement
---------------

The memory rows are those of 1.x with the check banks moved: check bank 0 is centred in the north
row (x = 113.888 um, the core centre at 116.64 um) and check bank 1 starts at x = 133.632 um in the
south row, east of the 30 um gap of the control pins (pins from x = 106.188 to 130.572 um). The
narrowest channel is 25.6 um. Placement took 11 s at a target density of 0.56.

==============================  ============================================
item                            first placement
==============================  ============================================
standard cells                  112,794 (LVT 21,917, RVT 86,903, SLVT 3,974)
scan flops                      21,057, in 8 chains
clock gates                     453 inferred, 20 in the RTL
scan_en tree                    1,036 buffers in 17 levels
core_clk WNS (estimate)         +34.6 ps, TNS 0
axi_clk WNS (estimate)          +334.8 ps
design utilization              57% of the core, memories included
==============================  ============================================

The place check passed (constraints, endpoints, memories, supplies, scan enable, legality). The
timing is the placement estimate with ideal clocks.

The unit picture (``make unit-picture``) shows the two units interleaved across the band, not split
into a north and a south half as the plan expected. Each unit's twelve VN and write-back lanes sit
near the symbol bank that they read and write, and the lanes of both units for one bank share that
place. The global route of this placement had 62 gcell edges over their adjusted capacity, all with
free tracks, and the first detailed route ended with no violation, so the units stay unconstrained.

Not checked here: timing with the tree and routed wires, and power and IR, which come with the
layout runs (``runs/2026-12-23-dual-layouts.rst``).
