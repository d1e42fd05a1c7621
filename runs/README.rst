Runs
====

One line per run that decided something. Slack is the worst setup slack of core_clk at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 35 ps uncertainty. Placement figures use estimated wires and ideal
clocks, so they are estimates until the routed, extracted run.

========== ======= ================== ============ =========== ======= ========= ========== ============ =======================================
Run        Commit  Stage reached      WNS (ps)     TNS (ps)    Hold    Overflow  DRC        Area (um2)   Record
========== ======= ================== ============ =========== ======= ========= ========== ============ =======================================
synth-1    2581b23 synthesis, N_CNU 2 -58.9 (est.)  n/a         n/a     n/a       n/a       18,789 (syn) ``2026-12-21-first-synthesis.rst``
synth-2    b0f4209 synthesis, N_CNU 1 -42.8 (est.)  n/a         n/a     n/a       n/a       12,152 (syn) ``2026-12-21-first-synthesis.rst``
place-1    b0f4209 detailed placement +36.7        0           not run not run   not run    13,248 (pl)  ``2026-12-21-first-placement.rst``
cts-1      a82c618 clock tree, repair +29.3        0           +10.2   n/a       n/a        n/a          ``2026-12-21-clock-tree-and-global-route.rst``
route-1    a82c618 global route fails n/a          n/a         n/a     393,048   not run    n/a          ``2026-12-21-clock-tree-and-global-route.rst``
trial-35   a82c618 capped detailed    +9.2 (s/o)   n/a         -6.6    215,692   347,181    n/a          ``2026-12-21-clock-tree-and-global-route.rst``
exp-8      d03764e no region, pins    n/a          n/a         n/a     40        0          n/a          ``2026-12-21-routability-and-first-route.rst``
route-2    ee83f82 routed, GDS        +48.0        0           +9.4    0         0          n/a          ``2026-12-21-routability-and-first-route.rst``
signoff-1  ee83f82 whole sign-off     +70.6        0           +8.1    0         0          9,862 (s/o)  ``2026-12-21-first-signoff.rst``
rebuild-1  e350c82 routed, s/o timing +59.0 (s/o)   0           +5.5    0         0          n/a          ``2026-12-21-scan-enable-and-ir.rst``
route-3    3fb0279 routed, GDS        +23.7        0           +6.4    0         0          n/a          ``2026-12-21-scan-enable-and-ir.rst``
signoff-2  3fb0279 whole, recorded    +37.8        0           +7.9    0         0          9,737 (s/o)  ``2026-12-21-recorded-signoff.rst``
hold-1     badf5de trial, input hold  +45.4 (s/o)  0           +9.1    n/a       0 (router) n/a          ``2026-12-21-input-hold.rst``
scan-cut-1 5a7b723 routed, s/o timing +65.5 (s/o)   0           +5.7    0         0          n/a          ``2026-12-21-scan-enable-paths.rst``
scan-4T-1  99584b6 routed, s/o timing +67.2 (s/o)   0           +5.1    0         0          n/a          ``2026-12-21-scan-enable-paths.rst``
clk-A      d8d264c routed, s/o timing +64.3 (s/o)   0           +9.3    0         0          n/a          ``2026-12-21-clock-balance-and-memory-taps.rst``
clk-C      d8d264c routed, s/o timing +44.7 (s/o)   0           +9.4    0         0          n/a          ``2026-12-21-clock-balance-and-memory-taps.rst``
signoff-3  3e7b847 whole, recorded    +46.4        0           +7.8    0         0          9,954 (s/o)  ``2026-12-21-release-signoff.rst``
release-1  9ec915b whole, --release   +46.4        0           +7.8    0         0          9,954 (s/o)  ``2026-12-21-release-1.0.rst``
eco1-dev   687ecb7 ECO round, s/o     +46.5 (s/o)  0           +8.9    n/a       0          9,990 (s/o)  ``2026-12-22-eco1.rst``
release-2  ec9ebfb 1.0 again, --rel.  +46.4        0           +7.8    0         0          9,954 (s/o)  ``2026-12-22-release-1.1.rst``
eco1-rel   ec9ebfb ECO 1, --release   +46.5        0           +8.9    n/a       0          9,990 (s/o)  ``2026-12-22-release-1.1.rst``
rebuild-3  ec9ebfb 1.0, 1.1, no lock  +46.4, +46.5 0           +7.8    0         0          see text     ``2026-12-23-release-1.2.rst``
resp-B..J  d402259 global route, 8x   +12 to +25   0           +7 to 8 0         n/a        n/a          ``2026-12-22-respin-layouts.rst``
signoff-4  7e1570f whole, recorded    +39.8        0           +7.0    0         0          9,584 (s/o)  ``2026-12-23-release-1.2.rst``
release-3  7e1570f --release          +39.8        0           +7.0    0         0          9,584 (s/o)  ``2026-12-23-release-1.2.rst``
ir-8a      1d297df routed, IR only    +18.9 (flow) 0           +7.3    0         n/a        n/a          ``2026-12-23-release-1.2.rst``
ir-8b      1d297df routed, IR only    +24.4 (flow) 0           +7.4    0         n/a        n/a          ``2026-12-23-release-1.2.rst``
taps-5     1d297df routed             +23.1 (flow) 0           +1.2    0         n/a        n/a          ``2026-12-23-release-1.2.rst``
signoff-5  1e66450 whole, recorded    +42.1        0           +7.9    0         0          9,584 (s/o)  ``2026-12-23-release-1.2.rst``
release-4  1e66450 --release          +42.1        0           +7.9    0         0          9,584 (s/o)  ``2026-12-23-release-1.2.rst``
dsyn-1     0e0653e synthesis, dual    n/a          n/a         n/a     n/a       n/a        18,523 (syn) ``2026-12-23-dual-synthesis-and-outline.rst``
dual-1     uncomm. routes, stopped    -44.5 (grt)  n/a         +7.8    see text  n/a        n/a          ``2026-12-23-dual-layouts.rst``
dual-2     uncomm. routed, GDS        +14.0 (flow) 0           +5.9    see text  0 (router) n/a          ``2026-12-23-dual-layouts.rst``
dual-3     5a5bb50 whole sign-off     +30.2 (s/o)  0           +5.3    20 adj.   0          17,126 (s/o) ``2026-12-23-dual-layouts.rst``
dual-4     uncomm. routed, GDS        -43.7 (flow) -79.8       +6.3    n/a       n/a        n/a          ``2026-12-23-dual-layouts.rst``
signoff-6  70dc59e dual, recorded     +63.8        0           +2.6    18 adj.   0          17,126 (s/o) ``2026-12-23-release-2.0.rst``
signoff-7  70dc59e ldpc_dec, recorded +42.1        0           +7.9    0         0          9,584 (s/o)  ``2026-12-23-release-2.0.rst``
release-5  70dc59e dual, --release    +63.8        0           +2.6    18 adj.   0          17,126 (s/o) ``2026-12-23-release-2.0.rst``
release-6  70dc59e ldpc_dec, --rel.   +42.1        0           +7.9    0         0          9,584 (s/o)  ``2026-12-23-release-2.0.rst``
dec21-1    b9fe3d7 routed, s/o timing +27.4 (s/o)  0           +4.0    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-2    00f3338 routed, s/o timing +41.5 (s/o)  0           +6.0    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-3    c8a251e routed, s/o timing +57.0 (s/o)  0           -0.65   0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-4    6b53413 routed, s/o timing +31.3 (s/o)  0           +5.9    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-5    2b6baee routed, s/o timing +58.0 (s/o)  0           -0.06   0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-6/7  uncomm. routed, ECO        +37.1 (flow) 0           +9.0    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-8    uncomm. routed, s/o timing +56.7 (s/o)  0           +2.4    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
dec21-9    aba8ccd routed, s/o timing +57.2 (s/o)  0           +3.1    0         n/a        n/a          ``2026-12-24-release-2.1.rst``
signoff-8  57772f2 dual, recorded     +76.7        0           +4.9    0         0          17,106 (s/o) ``2026-12-24-release-2.1.rst``
signoff-9  57772f2 dec, goal missed   +57.2        0           +3.1    0         0          9,625 (s/o)  ``2026-12-24-release-2.1.rst``
signoff-10 1561d77 ldpc_dec, recorded +57.2        0           +3.1    0         0          9,625 (s/o)  ``2026-12-24-release-2.1.rst``
dec22-1    06f2778 routed, ECO (wkg)  +37.5 (flow) 0           +4.3    0         n/a        n/a          ``2026-12-24-release-2.2.rst``
signoff-11 06f2778 dual, recorded     +76.7        0           +4.9    0         0          17,106 (s/o) ``2026-12-24-release-2.2.rst``
signoff-12 06f2778 ldpc_dec, recorded +57.3        0           +2.7    0         0          9,625 (s/o)  ``2026-12-24-release-2.2.rst``
release-7  08d4e01 ldpc_dec, --rel.   +57.3        0           +2.7    0         0          9,625 (s/o)  ``2026-12-24-release-2.2.rst``
========== ======= ================== ============ =========== ======= ========= ========== ============ =======================================

Hold is the worst hold slack at the fast corner (FF). The runs of release 2.2 are dec22-1, the route
stage of ``ldpc_dec`` with its taps hung again, run on a copy of the release 2.1 build (the flow's
own figures on the extracted routes), and signoff-11 and signoff-12 from one ``make signoff
SIGNOFF_ARGS=--record`` of a clean checkout of 06f2778, whose rows ``runs/signoff.csv`` now holds;
signoff-11 rebuilt the derivative's 2.1 views file for file. release-7 is ``signoff run --release`` of
``ldpc_dec`` on the same build. The runs of release 2.1 are the nine layouts
of ``ldpc_dec`` with the repaired register block (dec21-1 to dec21-9), each through sign-off's slack and electrical
groups except dec21-6 and dec21-7, whose figures are the flow's own, and the release run of both
designs: signoff-8 and signoff-9 from one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of 57772f2, and signoff-10 the sign-off of ``ldpc_dec`` again on the same build at
1561d77, which takes out the release 1.2 goal on the drop. ``runs/signoff.csv`` held the
``ldpc_dec_dual`` rows of signoff-8 and the ``ldpc_dec`` rows of signoff-10 at release 2.1. The runs of release 2.0 are those of the
two-unit derivative ``ldpc_dec_dual`` and the release run of both designs. dsyn-1 is the
derivative's first synthesis with release 1.2's flow. dual-1 and dual-2 were taken with scripts that
were changed before they were committed in 0e0653e (clock gates sized by the repair, then by their
load; a BUFx2 trim, then weaker tap buffers), so their exact state is not in the history; the record
gives what differed. dual-3 is the layout of 5a5bb50, rebuilt byte for byte in a release run that
failed sign-off on one slew item (320.2 ps against 320 ps at a scan-out gate). dual-4 tried a 10% slew
margin in the route stage's first repair and was stopped before sign-off. The derivative's global
routes end with a few gcell edges over the router's adjusted capacity, all with free tracks (20 edges
by 20 tracks for dual-3, and at most 62 edges in dual-1 to dual-3), and every detailed route of the
derivative that ran had no violation. signoff-6, signoff-7, release-5 and release-6 are release 2.0: one ``make signoff
SIGNOFF_ARGS=--record`` of a clean checkout of 70dc59e (the derivative is the layout of 0c00705's
scripts, run 5 of its record) and ``signoff run --release`` on both configurations; ``ldpc_dec``
repeated release 1.2 byte for byte. The runs of
release 1.2: rebuild-3 is ``make
signoff`` of a clean checkout of ec9ebfb in a folder without the shared lock, which repeated both
release manifests and every row of ``runs/signoff.csv``. resp-B..J are the eight layouts of the
respin record, taken to the global routes only, from the scripts of d402259 with the changes that
the record lists; their slack and hold are the route stage's estimate. signoff-4 and release-3 are
the first release run of the respin, whose VDD drop was 6.56 mV. ir-8a and ir-8b are the scripts of
1d297df with a memory tap moved 8 rows off a tree buffer's rails, inside the tap choice and after
it, routed and run through sign-off's IR check alone (VDD 6.18 mV both; ir-8a missed a memory
lead), and taps-5 the same with taps on a fifth tree level, stopped at its memory leads; their
slack is the flow's own final figure. signoff-5 and release-4 are release 1.2.
At its release, ``runs/signoff.csv`` held the figures of signoff-5 as ``ldpc_dec`` and those of release 1.1 as
``ldpc_dec_eco1``. The run rebuild-1 is the scripts of e350c82 with the scan
output buffer, rebuilt on a new machine; route-3 gives the flow's own final figures (worst setup path from the feed
registers into a VN lane, at +23.7 ps against +37.8 ps in sign-off). At release 1.0, ``runs/signoff.csv`` held the figures of
signoff-3, the release run on a clean checkout; release-1, release 1.0, rebuilt the same layout on a clean
checkout of 9ec915b and wrote the same figures, then passed ``signoff run --release`` on that build. The runs release-2 and eco1-rel are one ``make signoff
SIGNOFF_ARGS=--record`` of a clean checkout of ec9ebfb, which rebuilt release 1.0 byte for byte and
then made ECO 1 on it, followed by ``signoff run --release`` on both configurations; their figures
are the ``ldpc_dec`` and ``ldpc_dec_eco1`` rows of ``runs/signoff.csv``. The run eco1-dev is ECO 1
made with the scripts of 687ecb7 on a rebuilt release database, with the same figures. The ECO
round reroutes only the touched nets incrementally and reports no global-route overflow. The run clk-A is the axi_clk chain of d8d264c with the
memory taps of 3fb0279 (three levels, scored on the miss alone, the chain placed before the taps). The run hold-1 is the flow of badf5de with five extra lines in the layout's constraints, timed by
sign-off alone. The run scan-cut-1 is the scripts of 5a7b723 with every scan_en path cut by a false path, and
scan-4T-1 gives these paths four periods instead; their record also lists six seeds of global placement
for each set of layout constraints. The run trial-35 is a 35% utilization die made only to
exercise the back-end scripts; its slack comes from sign-off on shorted wiring. Synthesis slack is the synthesis tool's own figure with ideal clocks and wires by fan-out, before any repair.
The Area column gives one of three figures, marked by stage. "syn" is the synthesis tool's cell area by
the Liberty areas, with the 14 memories (3,853 um2). "pl" is the layout flow's design area after detailed
placement, by the LEF outlines of the standard cells, the tap cells and the 14 memories (3,932 um2).
"s/o" is sign-off's cell_area_um2, the LEF outlines of the standard cells alone, without memories, taps,
fill and decap cells. The three are not comparable with each other.
