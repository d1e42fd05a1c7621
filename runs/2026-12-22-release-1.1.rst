Release 1.1
===========

Release 1.1 of ``ldpc_dec`` is ECO 1 on the routed database of release 1.0, built from commit
ec9ebfb. All runs below used one clean checkout of that commit, with ``build/`` linked to an empty
folder, on a machine of the same kind as the one that built release 1.0.

1. ``make signoff SIGNOFF_ARGS=--record JOBS=8``, started 2026-12-22 15:47 UTC and ended 16:55 UTC
   (68 minutes, ``make`` exit 0). It rebuilt release 1.0 (synthesis, layout to GDS at four threads,
   views and views check), ran its sign-off and the project's checks, then built the patched copy of
   the sources, its synthesis, the ECO round on the release database and the ECO's views, ran the
   ECO configuration's sign-off and the project's checks on the ECO's layout.
2. ``signoff run signoff/ldpc_dec_eco1.toml --release -j 8 --out build/signoff/release-eco1`` on the
   same build, started 16:55 UTC and ended 17:24 UTC (29 minutes, exit 0).
   It ran every check again with the release bars and compared the figures with the rows of
   ``ldpc_dec_eco1`` that step 1 wrote to ``runs/signoff.csv`` (``record``, 19 of 19 items passed).
3. ``signoff run signoff/ldpc_dec.toml --release -j 8 --out build/signoff/release``, started 17:24 UTC
   and ended 17:51 UTC (27 minutes, exit 0), with ``record`` 19 of 19 items passed against the
   ``ldpc_dec`` rows.

Verdicts, of ``make signoff`` (release 1.0, then ECO 1) and of the two release runs::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The rows of ``ldpc_dec`` that the run wrote to ``runs/signoff.csv``
are identical to those of release 1.0, and the run added the 17 rows of ``ldpc_dec_eco1``.

The release 1.0 part rebuilt the released database byte for byte: its views manifest, the GDS
included, is identical to the one in the release 1.0 record.

Sign-off checks of ECO 1
------------------------

From the ``make signoff`` run, in order of completion::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  macros       7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  crossings    2 of 2 items passed, 182 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  corners      11 of 11 items passed, 191 s
    PASS  frozen       7 of 7 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  rtl          6 of 6 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  bench        16 of 16 items passed, 273 s
    PASS  exceptions   3 of 3 items passed, 419 s
    PASS  constrained  19 of 19 items passed, 422 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  sdc          21 of 21 items passed, 422 s
    PASS  routing      6 of 6 items passed, 493 s
    PASS  coverage     4 of 4 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 581 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  ir           2 of 2 items passed, 1775 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Items that decided the ECO::

    frozen    ports, pins, pin_order, outline, placement, clock_tree   0 changes each
    frozen    listed          0 frozen.except names that match no change
    goals     cells_moved     0 (at most 0)
    goals     cells_added     469 (at most 932)
    goals     cells_removed   118 (at most 236)
    rtl       registers       12283 of 12283 registers' next states proved equal to the RTL
    equiv     registers       12283 of 12283 registers' next states proved equal to the synthesised netlist
    slack     setup/func/SS   0.046456 ns, g_cnu[0].u_feed.in_symbol[449] to g_vn[7] subtract_difference[5]
    slack     hold/func/FF    0.008864 ns, u_bubble_cn.syndrome[4] to u_presort.grid_value[27]/SI
    slack     output_hold/func/FF 0.05135 ns; output_setup/func/SS 0.27127 ns
    clocks    port_skew/func/SS/axi_clk 0.90 ps (at most 111.1), 55 port registers
    routing   rules           0 violations; opens 0 of 70119 signal nets
    lvs       opens           0 of 70121 nets open; shorts 0
    drc       deck            ran 258 rules, 0 violations; 50291 stock markers not judged
    mutants   all             27 of 30 caught; control 19 of 20 caught (1 set aside)
    coverage  lines           822 of 822; branches 312 of 312
    ir        drop/VDD        0.88043 % (at most 3), 6.16 mV
    ir        drop/VSS        0.94929 % (at most 3), 6.64 mV

The mutants that survive in the ECO's draw are 13, 17 and 26 (all) and 99 (control), against 13,
17, 26 and 98 in release 1.0. Mutant 99 of the patched RTL is the same change of ``wb_lane.sv:87``
as mutant 98 of the released RTL; the patch changes only ``axil_regs.sv``, and the control draw's
numbering moved by one. ``make mutant-tests`` catches all four on mutated copies of the released RTL.

Main figures
------------

==================================  ====================  ====================  ====================
figure                              release 1.1           release 1.0           specification
==================================  ====================  ====================  ====================
setup slack, func, SS               +46.5 ps              +46.4 ps              >= 0 at 1.111 ns
hold slack, FF                      +8.9 ps               +7.8 ps               >= 0
core-to-axi hold, FF / SS           +42.7 / +84.8 ps      +7.8 / +47.8 ps
axi-to-core hold, FF / SS           +55.9 / +123.8 ps     +45.8 / +112.3 ps
clock-pin offset allowed, FF        lag 42, lead 53 ps    lag 7, lead 42 ps     25 ps each way
clock-pin offset allowed, SS        lag 84, lead 119 ps   lag 47, lead 104 ps   25 ps each way
clock arrival SS, core / axi        251.0 / 264.6 ps      251.1 / 262.3 ps
clock arrival TT, core / axi        183.4 / 195.5 ps      183.5 / 193.8 ps
clock arrival FF, core / axi        146.8 / 154.5 ps      146.8 / 153.1 ps
clock-pin slew at TT                27.2 ps               27.2 ps               at most 60 ps
port skew, core_clk, SS             23.1 ps               23.1 ps               at most 55.6 ps
power, workload, TT                 45.6 mW               45.5 mW               memories 14 x 2 mW
static IR drop, VDD / VSS           6.16 / 6.64 mV        6.16 / 6.64 mV        at most 21 mV (3%)
iteration, round trip, interval     1,054 / 22 / 8        1,054 / 22 / 8        1,072 / 24 / 8
synthesized cells                   57,762                57,257
placed cells (taps, fill aside)     67,128                66,777
cell area (sign-off)                9,990.1 um2           9,953.9 um2
signal wire length                  522,820 um            520,273 um
SLVT share                          2.754% (1,849)        2.767% (1,848)        at most 32%
scan flops, axi_clk chain           12,283, 185           12,249, 151
==================================  ====================  ====================  ====================

The slacks between the clocks are the worst over the endpoints of each pair in sign-off's
per-endpoint reports at each corner. The allowed offset is the tighter of those and ``make
clock-crossing`` on the views (below). The synthesized cells of 1.1 are those of the patched RTL's
own synthesis, which equivalence compares the ECO netlist against; the ECO itself added 469 cells
to the release layout and removed 118.

Project checks on the ECO's layout
----------------------------------

All ran inside ``make signoff`` and passed:

* Views check (``make eco1-views``): abstract 190.08 x 138.24 um with 296 pins and 1,002 blockages,
  294 signal pins in each view, 990 M7 blockages, none within 48 nm of a reserved centre, each of the
  four SDC files read in OpenSTA with 0 messages, the top set-up script sourced from a copy of the
  views in OpenROAD.
* The abstract ``ldpc_dec.lef`` is byte-identical to that of release 1.0 (same checksum below), and
  the pin map check compares ``doc/pin_map.rst`` with the map generated from it, unchanged.
* Floorplan check on the ECO's final DEF: 0 misses (scan chains 1728 1728 1728 1729 1728 1728 1729
  185, 12,283 scan flops with none left out, pins west 99, east 67, south 128, M7 reserve at 48 nm).
  It reads the final DEF here, so its placed utilization (56.4%) counts the clock tree and hold
  buffers, which the release 1.0 check, made at placement, does not (54.4%).
* Scan shift through all eight chains in a simulation of the ECO's netlist::

      chain  traced  measured  parity  shift (us)  pass
          0    1728      1728       0       17.28  yes
          1    1728      1728       0       17.28  yes
          2    1728      1728       0       17.28  yes
          3    1729      1729       1       17.29  yes
          4    1728      1728       0       17.28  yes
          5    1728      1728       0       17.28  yes
          6    1729      1729       1       17.29  yes
          7     185       185       1        1.85  yes
      scan shift: one load or unload takes 1729 cycles, 17.29 us at 100 MHz

  Chain 7, on axi_clk, holds the 34 new flops.
* Four-state reset check on the patched RTL and on the ECO's netlist: 4,593 cycles after reset, no
  unknown control output.
* SLVT share: 1,849 SLVT cells of 67,128 (2.754%), limit 32%.
* GDS hand-over check on the ECO's GDS: 54,208 M7 and 145,200 V6 shapes, none in the reserve, nearest
  48 nm from a reserved centre; no shape on M8, M9, V7 or V8.
* Clock crossing on the ECO's views (OpenSTA with the views' netlist, SPEF and functional SDC)::

      corner  launch    capture        setup      hold
      slow    core_clk  axi_clk        249.0      98.6
      slow    axi_clk   core_clk       693.7     119.5
      slow    core_clk  core_clk        34.3      25.1
      slow    axi_clk   axi_clk        425.2      40.0
      slow    axi_clk pin may lag core_clk by 98.6 ps and lead it by 119.5 ps
      fast    core_clk  axi_clk        686.1      48.9
      fast    axi_clk   core_clk       887.5      53.0
      fast    core_clk  core_clk       352.1       8.9
      fast    axi_clk   axi_clk        828.4      13.6
      fast    axi_clk pin may lag core_clk by 48.9 ps and lead it by 53.0 ps

* Frozen table: ``signoff/ldpc_dec_eco1_frozen.toml`` equals the table written from the run's patch.

Views
-----

``build/eco1/layout/views/manifest.txt`` of the release build (SHA-256)::

    2b1c81d41649593670f0fdeefffea191750d9227cf05f46cd0cfc64a5d6b85e3  ldpc_dec.gds
    648a51945f6b3300394634a20b1295a01db25f934e3451f0f9b63ed11b238192  ldpc_dec.lef
    b3bb20a76b941b08a5de3bffe3e0ae47c6e23375cc8325624f67a19af4958ba6  ldpc_dec_slow.lib
    8accca40b17a638ba8bcf0dfc187920a9199efaf1e60d463e6d41ffcc85a387f  ldpc_dec_fast.lib
    1f008f56a92bdb11d1679e83d26b956288c53c67ca4fca47b81170e99423b5cf  ldpc_dec.v
    9f0b593a90641c8a845c513374dbf18b5fd9b6bc9d55d61735de2d25cc1fb825  ldpc_dec.spef
    bda361d8f8b6a8e5c312ca9d8bc9bc2924ff7a13a6927754624af900f6ac15ec  ldpc_dec_func_slow.sdc
    9ba41d797cb69d0da000ca69c193484856b35437edee6f551e854ab5f66d01ce  ldpc_dec_func_fast.sdc
    23bb0f355cc4df409f78bb290df84bf42e825d8067923f8ea22ecd7dd11c3c97  ldpc_dec_shift_slow.sdc
    61c2c8eec19f38cae2a92fad586b51598f884a5b3258013290dca7a2949f8346  ldpc_dec_shift_fast.sdc
    ae209a314a42dd6528195fc1bba10b3a65aca87e5190e113a7f2536d1758b5ce  ldpc_dec_top.tcl

The LEF and the top set-up script have the checksums of release 1.0. The views of release 1.0 that
the same run rebuilt in ``build/layout/views/`` repeat the release 1.0 manifest.

DRC windows
-----------

The deck runs on 56 of the die's 280 windows of 9.504 x 9.874 um in each run, and the default draw
of the ECO's sign-off run held none of the eight windows that the ECO window (89.9 to 122.3 um by
2.16 to 17.4 um) touches, columns 9 to 12 of rows 0 and 1. We read the draws of seeds 1 to 21 from
their window clips, without running the deck, and ran ``signoff run signoff/ldpc_dec_eco1.toml
--only drc --seed N -j 3`` on the release build for the four seeds that together hold those eight
windows:

======================  ======  =============  ==========  ================
run                     result  stock markers  windows     ECO windows held
======================  ======  =============  ==========  ================
ECO sign-off (default)  pass           50,291  56          none
seed 18                 pass           47,518  56          9,1
seed 4                  pass           49,811  56          9,0 10,1 12,0
seed 12                 pass           49,251  56          10,0 11,0 11,1
seed 9                  pass           47,879  56          11,0 12,0 12,1
together                                       177 of 280  all eight
======================  ======  =============  ==========  ================

Windows are given as (column, row) from the south-west corner. Each seed's draw was the same at
``-j 1`` and ``-j 3``. No run found a violation outside the rule classes that stock blocks break too.
The 103 windows of the 1.1 GDS that none of these five draws held were not checked on it; 83 of them
lie where ECO 1 changed nothing and were checked on the release 1.0 layout. The other 20 are the
windows that no draw has held on either release, listed in the release 1.0 record, all but one over
memories.

Not run, sampled or estimated
-----------------------------

* DRC: sampled by window, as above. The windows of the die that ECO 1 did not touch were checked by
  the 27 draws on the release 1.0 layout (260 of 280), whose cells and wires there are unchanged. The
  memories are black boxes in DRC and LVS, taken as their LEF pins.
* LVS: the kit has no LVS deck; sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
* Antenna: not applicable, the kit has no antenna rules. The ECO round's own antenna check found 0
  net and 0 pin violations.
* Equivalence (``equiv``, ``rtl``): compared with scan_en = 0 only, without the scan outputs. The
  new flops' scan path is covered by the scan shift simulation.
* Power and IR drop are estimates, as in release 1.0.
* Timing views: SS and FF only. No top has been built with the views of 1.1.
