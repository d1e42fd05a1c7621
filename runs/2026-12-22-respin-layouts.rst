Release 1.2 layouts: hold cells, scan order and memory taps
===========================================================

The release 1.2 sources are those of release 1.1. Synthesis now gates 2,282 flops with 300 clock
gates (``runs/2026-12-22-release-1.1-breakdown.rst``), and every layout below starts from that
netlist, on the outline of release 1.1 (starting utilization 48.2% in the floorplan check). Each
run went from the floorplan to the global routes at four threads in about eight minutes, and each
was judged there, on the router's estimate of the routed wires, before any detailed routing. The
figures are from the logs of the tree stage (``4_1_cts.log``) and the route stage (``5_1_grt.log``)
and from ``scripts/cell_breakdown.py`` on a netlist written from ``5_1_grt.odb``.

Runs
----

=====  ==========================================================  ======  ======  =====  =====  =====  ===========  =========
run    change against the run before                               tree    routes  hold   scan   data   leads at FF  setup SS
=====  ==========================================================  ======  ======  =====  =====  =====  ===========  =========
B      chains by arrival in 12 ps steps; HB1 to HB4 and buffers;   1,473   1,407   2,893  1,634  1,009  14.4 - 46.0  +21.6
       5 ps margin at the tree and on the routes
C      no margin at the tree, 8 ps steps; a late tap moved one     905     2,773   -      -      -      36.8 - 61.8  not read
       tree level up on the routes
D      no tap move; taps chosen over six tree levels               988     1,703   2,730  1,064  1,380  not read     not read
F      four levels again; taps chosen again on the routes, late    905     1,846   2,751  -      -      20.1 - 44.0  not read
       pins counted three times
G      hold cells HB3 and HB4 only (other buffers still free)      894     1,144   2,110  1,024  913    29.3 - 44.1  +22.4
H      4 ps steps; tap target 42 ps                                729     1,134   1,876  834    878    26.6 - 43.5  +15.5
I      ordinary buffers barred during hold repair, HB2 to HB4;     731     1,234   1,982  800    1,039  33.8 - 43.9  +24.9
       a late tap gets BUFx16f or BUFx24
J      HB3 and HB4 only, buffers barred; chains ordered again on   726     1,243   1,632  548    941    33.1 - 44.4  +12.0
       the routes (360 tree-stage cells on shift paths removed)
=====  ==========================================================  ======  ======  =====  =====  =====  ===========  =========

"tree" and "routes" are the cells that each stage's hold repair added, "hold" the hold cells in the
netlist after the routes, split into those whose chain ends at a scan input and at a flop's data
pin. Release 1.1 has 4,245 hold cells, 2,558 of them on scan inputs and 847 on flop data. In run E
every tap above the leaf stood beside its tree net's driver. Every memory pin then came out 10 to
55 ps later than its target at the tree, whose hold repair added 2,274 cells, and the run was not
followed further.

Causes and fixes
----------------

**Margin at the tree.** In run B the tree stage padded every end to 5 ps on the placement estimate,
and the routes then moved the clock arrivals by a few ps, so that the route stage padded many of the
same ends again. From run C on, the tree stage repairs only misses.

**Long tap wires on upper tree nets.** In run D, with taps chosen over six tree levels, the hold
misses on the routes reached -25.6 ps at 175 ends. One of them, read on both estimates::

  placement estimate   clkbuf_4_5__f_core_clk/Y (BUFx8)   33.3 ps   ... order_cost[27]/CLK  180.1 ps
  global routes        clkbuf_4_5__f_core_clk/Y (BUFx8)   60.8 ps   ... order_cost[27]/CLK  218.9 ps

The net in front of that buffer carried the long wire of a memory tap placed beside its memory.
The placement estimate times that wire at M5's resistance and showed the registers below it
delayed by 1 to 6 ps; on the routes the branch came out 27 ps later. Taps are chosen over four
levels again, and on the routes the route stage chooses each tap again on incremental global
routes, where the delay that a tap adds to its net's registers is seen as routed. A pin that comes
out late counts three times in the score, because an early one can be trimmed and a late one can't.
A tap still under 32 ps of lead gets a BUFx16f or BUFx24 (run I on: five memories), and one over
47 ps gets a BUFx2 in front of its pins.

**Hold cells.** With the HB delay cells free, the repair took the smallest cell that closed each
step: HB1 in run B, BUFx2 in run G. Barring the ordinary buffers for the duration of the repair and
leaving HB3 and HB4 (about 30 and 40 ps at FF) gave one cell where two or three had stood.

**Scan order.** At 12 ps steps the scan-input cells stayed at 1,634: the routes moved branches of
the tree after the chains were ordered on the placement estimate. From run J the route stage orders
the chains again on the routed arrivals. The chains then take 8 to 13 passes of 4 ps each, and the
hold cells that the tree stage had put on shift paths alone go with their old connections.

**Cost.** Longer scan wires on the flops' outputs took setup at SS on the routes from +17 to
+24 ps down to +12.0 ps in run J, which the area recovery step then left alone (it works only
above 20 ps of slack).

Run J is the layout of the release run of commit 7e1570f. Its routed and extracted figures are in
the release record.

Not checked here
----------------

* These runs were judged on the global-route estimate only. No detailed route, extraction or
  sign-off was run on runs B to I.
* The memory leads above are the route stage's estimate; the release's figures come from the
  final report on the router's extraction (``make memory-leads``).
