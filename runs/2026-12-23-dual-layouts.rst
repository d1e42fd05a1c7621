Layouts of ldpc_dec_dual: clock gates, memory taps and trims
============================================================

Five layouts of the derivative were taken from the floorplan to GDS, each at eight threads in
about 15 minutes, from the netlist of ``runs/2026-12-23-dual-synthesis-and-outline.rst`` on the
outline 233.280 x 164.160 um. Runs 1 to 3 and 5 routed with no violation at the first detailed
route, and their global routes left at most 62 gcell edges over the router's adjusted capacity, all
with free tracks (run 5: 18 edges by 18 tracks).
The figures are from the logs of the tree stage (``4_1_cts.log``), the route stage
(``5_1_grt.log``) and the final report (``6_report.log``).

=====  ============================================================  ==========  ============  ========  ========
run    change against the run before                                 gates       leads at FF   setup SS  hold FF
=====  ============================================================  ==========  ============  ========  ========
1      release 1.2's scripts and methods, tap levels 4               sized by    -11.3 - 46.7  -44.5     +7.8
                                                                     the repair  (routes)      (routes)  (routes)
2      gates sized by load and kept from the repairs; an early       all LVT     25.5 - 44.8   +14.0     +5.9
       memory gets a weaker tap buffer in place of a trim buffer
3      taps may hang one tree level higher (5 levels)                all LVT     31.3 - 44.3   +12.5     +6.1
4      a 10% slew margin in the route stage's first repair           all LVT     30.6 - 44.4   -43.7     +6.3
5      run 3, with design rules and setup repaired again after the   all LVT     31.4 - 44.5   +47.2     +3.9
       scan restitch on the global routes (0c00705)
=====  ============================================================  ==========  ============  ========  ========

Run 1 was stopped at the routes, so its figures are the route stage's. Runs 2 to 5 give the final
report's figures on the router's extraction; sign-off's figures of runs 3 and 5 are below and in
the release record. Run 3 has 2,331 hold-repair cells against the bound of
2,800 (``make hold-cells``), 2,241 of them HB3 and 1,523 on scan inputs.

Causes and fixes
----------------

**Clock gates sized up by the repair.** After the tree of run 1, the 473 clock gates had been sized
to 16 different cells, 39 of them SLVT and 29 of them ICGx8DC or ICGx6p67DC, though most drive
seven or eight flops. Before repair the worst setup ends were gate enables
(``clockgate$_117/ENA`` at -41.4 ps), and the repair sizes every cell together for slack and area,
the gates with the rest. For each gate of run 1 we timed the gate in its own place at ICGx1, x2 and
x3 (placement estimate, slow corner)::

  gate              cell after repair     fanout  slew   launch slack  | x1 slew, launch | x3 slew, launch
  clockgate$_121    ICGx8DC_L             2       28.0   +37.7         | 184.3, -52.3    | 65.8, +13.2
  clockgate$_118    ICGx6p67DC_SL         5       37.0   +128.0        | 247.4, +10.7    | 87.6, +95.9
  clockgate$_110    ICGx4_L               8       37.6   +537.4        | 126.3, +485.2   | 46.8, +533.0

The launch slack is the worst setup slack of paths that start at the gate's registers. Two kinds
stand out. Gates that drive a subtree or a long wire (2 to 5 loads, up to 250 ps of slew at x1)
were sized up because their registers launch paths with little slack, which a stronger gate starts
earlier. Gates that drive seven or eight nearby flops were sized up although their paths keep
hundreds of ps at x2, because the repair sizes cells on paths that meet as well. The first kind
needs the drive that its load asks for; the second needs no more than x2.

From run 2 each gate gets the smallest LVT ICG whose output slew stays within 40 ps at SS, as the
tree's own buffers do, and is kept from the repairs (``CLOCK_GATE_SLEW`` in the design's settings).
Run 2's 473 gates came out as 4 ICGx1, 266 ICGx2, 123 ICGx3, 51 ICGx4, 6 ICGx5, 15 ICGx6p67DC and
8 ICGx8DC, all LVT, and setup still closed at the tree (+23.7 ps). ``ldpc_dec`` keeps release 1.2's
sizing, since its views must not change.

**A trim buffer overshoots.** On run 1's routes two memories led their registers by 48.6 and
47.9 ps at FF, over the bound of 47 ps, and each got a BUFx2 in front of its clock pins. Their leads
then came out at -11.3 and -41.6 ps (FF and SS). The two clock pins of a memory take 50 fF, and a
BUFx2 drives that with 108 ps of slew and 74 ps of delay. Even a BUFx12 adds 29 ps::

  trim buffer   pin arrival at FF   slew
  BUFx2         204.2 ps            108.1 ps
  BUFx4         180.0 ps            57.8 ps
  BUFx6f        163.8 ps            39.9 ps
  BUFx12        159.9 ps            25.2 ps

From run 2 a memory over 47 ps gets the weaker tap buffer (BUFx10, BUFx8, BUFx6f or BUFx4) that
brings its lead closest to 42 ps, and no buffer is added. Run 2 took two memories from 48.2 and
48.3 ps to 44.0 and 43.5 ps with a BUFx8 each. Release 1.2 had no memory over the bound, so its
layout does not change.

**Taps on a deeper tree.** In run 2 three memories stayed under 30 ps at FF (25.1, 26.0 and
28.2 ps on the routes), although the route stage gave each a BUFx16f. Their best tap among the four
nets nearest the leaf still came 25 ps after its target at the tree, because the derivative's tree
is a level deeper than that of ``ldpc_dec`` (core_clk insertion 322 ps at SS against 254 ps). From
run 3 a tap may hang on the fifth net up. The tree stage then put some memories too early, and the
route stage weakened four taps (BUFx8 twice, BUFx4 twice), after which every lead at FF lay within
31.3 to 44.3 ps.

Unit placement
--------------

The units were placed freely in every run. The picture with each unit in its own colour shows the
lanes of both units for one bank placed next to that bank, so CNU0 and CNU1 interleave across the
band. The routes showed no reason for regions: no overflow, and no violation at detailed routing.

Sign-off of run 3 and the repair after the scan restitch
--------------------------------------------------------

Run 3 was rebuilt byte for byte on a clean checkout of 5a5bb50, with the derivative's layout pinned
at eight threads (the same 31.3 to 44.3 ps leads, the same +12.5 ps setup). Its sign-off failed one
item, slew at SS in both modes::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst scan_out_gate_6/A 0.3202 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst scan_out_gate_6/A 0.3202 ns (at most 0.32)

The pin is the input of the gate in front of ``scan_out[6]``, at the south centre. Its net comes
from the last flop of chain 6 (an SDFHx1 in a write-back lane of CNU1) and also drives two gates of
the lane. The flow's own final report had already listed it, at 366.0 ps, with the flop's output at
355.5 ps. The route stage's scan restitch made that net: it stitches each chain again on the global
routes, after the stage has repaired design rules and setup, and nothing repairs them after it.
The stage's own figures show the cost at the slow corner::

  step on the global routes           setup WNS   failing ends
  after design and setup repair       +23.9 ps    0
  after the memory taps               +23.1 ps    0
  after the scan restitch             -15.6 ps    6
  after recovery and hold repair      -15.6 ps    6

and the final report gained it back to +12.5 ps on extraction.

Run 4 tried a slew margin of 10% in the stage's first design repair. It inserted 17 buffers and
resized 46 cells there, but the restitch that came after it drew other chains: setup fell to
-84.4 ps after the restitch and the final report gave -43.7 ps at SS with 2 failing ends, and slew
up to 422.5 ps on the same scan-out gate. The margin was dropped and the run stopped before
sign-off.

Run 5 repairs design rules and setup once more after the restitch, before recovery and hold repair
(``ROUTE_REPAIR_AFTER_SCAN`` in the derivative's settings, commit 0c00705). ``ldpc_dec`` leaves the
setting unset, so its layout and views stay those of release 1.2, whose sign-off found no slew or
setup miss. Run 5 is the release layout; its figures are in ``runs/2026-12-23-release-2.0.rst``.
