Release 1.0
===========

Release 1.0 of ``ldpc_dec`` is built from commit 9ec915b. Both runs below used one clean checkout
of that commit, with ``build/`` linked to an empty folder.

1. ``make signoff SIGNOFF_ARGS=--record JOBS=8``, started 2026-12-21 23:54 UTC and ended
   2026-12-22 01:01 UTC (67 minutes, ``make`` exit 0): synthesis, layout to GDS at four threads, the
   hand-off views and the views check, the whole sign-off run with ``--record``, and the project's
   own checks.
2. ``signoff run signoff/ldpc_dec.toml --release -j 8 --out build/signoff/release`` on the same
   build, started 2026-12-22 01:01 UTC and ended 01:50 UTC (49 minutes, exit 0). It ran every check
   again with the release bars, and compared the figures with ``runs/signoff.csv`` (``record``,
   19 of 19 items passed against its 2% bar).

Verdicts, of ``make signoff`` and of the release run::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The recorded figures written to ``runs/signoff.csv`` are identical to
the committed ones, which come from the clean run of commit 3e7b847.

The layout is that of commit 3e7b847: the final DEF and netlist are byte-identical to those of the
clean builds of 3e7b847 and 8017c1b, and the GDS is byte-identical to theirs once their build dates
are cleared (commit 8b07146 clears them at build time). The commits after 3e7b847 change the
sign-off target, the project's own checks, the top set-up script, the views check and documents.

Sign-off checks
---------------

From the ``make signoff`` run, in order of completion::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  crossings    2 of 2 items passed, 197 s
    PASS  macros       7 of 7 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  rtl          6 of 6 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 749 s
    PASS  electrical   13 of 13 items passed, 749 s
    PASS  slack        36 of 36 items passed, 752 s
    PASS  corners      11 of 11 items passed, 753 s
    PASS  bench        16 of 16 items passed, 848 s
    PASS  coverage     4 of 4 items passed, 849 s
    PASS  routing      6 of 6 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1183 s
    PASS  power        4 of 4 items passed, 1281 s
    PASS  exceptions   3 of 3 items passed, 1387 s
    PASS  constrained  19 of 19 items passed, 1388 s
    PASS  clocks       16 of 16 items passed, 1388 s
    PASS  sdc          21 of 21 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 1600 s
    PASS  ir           2 of 2 items passed, 3131 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Items::

    slack     setup/func/SS   0.046432 ns, g_cnu[0].u_feed.in_symbol[449] to g_vn[7] subtract_difference[5]
    slack     hold/func/FF    0.007812 ns, u_sched.last_iterations[3] to u_axil_regs.frame_iterations[3]
    slack     output_setup/func/SS 0.27125 ns; output_hold/func/FF 0.051433 ns
    electrical slew/func/SS   0 pins over; worst load_slew11640/A 0.2532 ns (at most 0.32)
    clocks    slew/func/TT    27.153 ps (at most 60); 0 of 12249 pins over
    clocks    port_skew/func/SS/core_clk 0.023138 ns (at most 0.05555)
    power     total           45.54 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD        0.88043 % (at most 3), 6.16 mV at _092633_ (174.636, 65.07)
    ir        drop/VSS        0.94914 % (at most 3), 6.64 mV at clkbuf_4_9__f_core_clk (126.522, 103.68)
    routing   rules           0 violations
    mutants   all             27 of 30 caught; control 19 of 20 caught (1 set aside)
    goals     bench_iteration_cycles 1054 (at most 1072); die_area_um2 26277 (at most 26277)

Main figures
------------

==================================  =========================  ==========================
figure                              release 1.0 (9ec915b)      specification
==================================  =========================  ==========================
setup slack, func, SS               +46.4 ps                   >= 0 at 1.111 ns
hold slack, FF                      +7.8 ps                    >= 0
clock-pin slew at TT                27.2 ps                    at most 60 ps
port skew, core_clk, SS             23.1 ps                    at most 55.6 ps
clock arrival SS, core / axi        251.1 / 262.3 ps
clock arrival TT, core / axi        183.5 / 193.8 ps
clock arrival FF, core / axi        146.8 / 153.1 ps
power, workload, TT                 45.5 mW                    memories 14 x 2 mW
static IR drop, VDD / VSS           6.16 / 6.64 mV             at most 21 mV (3%)
iteration, round trip, interval     1,054 / 22 / 8 cycles      1,072 / 24 / 8
throughput, workload                1,043.1 Mbit/s
synthesized cells                   57,257
placed cells (taps, fill aside)     66,777
cell area                           9,953.9 um2
die area                            26,276.7 um2               at most 26,277 um2
signal wire length                  520,273 um
SLVT share                          2.8% (1,848 cells)         at most 32%
==================================  =========================  ==========================

The clock arrivals are sign-off's means at the registers that meet the ports, from the clock pin.

Project checks
--------------

All ran inside ``make signoff`` and passed:

* Views check (inside ``make views``): abstract 190.08 x 138.24 um, 294 signal pins in the abstract,
  both timing models and the netlist; 990 M7 blockages, none within 48 nm of a reserved centre; each
  of the four SDC files read in OpenSTA with 0 messages; the top set-up script sourced from a copy of
  the views in OpenROAD with a one-block top, both timing models read and both supply pins connected.
* Floorplan check: 0 misses (starting utilization 49.1%, pins west 99, east 67, south 128, memory
  rows flush and upright, M7 reserve at 48 nm, 8 chains, 3,872 feed points).
* Scan shift through all eight chains in a simulation of the final netlist::

      chain  traced  measured  parity  shift (us)  pass
          0    1728      1728       0       17.28  yes
          1    1728      1728       0       17.28  yes
          2    1728      1728       0       17.28  yes
          3    1729      1729       1       17.29  yes
          4    1728      1728       0       17.28  yes
          5    1728      1728       0       17.28  yes
          6    1729      1729       1       17.29  yes
          7     151       151       1        1.51  yes
      scan shift: one load or unload takes 1729 cycles, 17.29 us at 100 MHz

* Four-state reset check on the RTL and on the final netlist: 4,593 cycles after reset, no unknown
  control output.
* SLVT share: 1,848 SLVT cells of 66,777 (2.767%), limit 32%.
* GDS hand-over check on the released GDS::

      gds check: build/layout/final/ldpc_dec.gds, cell ldpc_dec, die 190.080 x 138.240 um at the origin, database unit 0.00025 um
      gds check: 990 reserved M7 centres at x = 0.016 + 0.192 m um, clearance 48 nm
      layer  shapes  in reserve  nearest to a centre (nm)
      M7      54208           0  48.00
      V6     145200           0  48.00
      M8          0           -  -
      M9          0           -  -
      V7          0           -  -
      V8          0           -  -
      gds check: 2 M7 and V6 labels not measured
      gds check: PASS

* Pin map check: ``doc/pin_map.rst`` equals the map generated from the released abstract.
* Clock crossing on the views (OpenSTA with the views' netlist, SPEF and functional SDC)::

      corner  launch    capture        setup      hold
      slow    core_clk  axi_clk        317.1      60.6
      slow    axi_clk   core_clk       704.1     104.8
      slow    core_clk  core_clk        34.3      25.1
      slow    axi_clk   axi_clk        678.0      41.0
      fast    core_clk  axi_clk        694.9      13.5
      fast    axi_clk   core_clk       893.1      42.0
      fast    core_clk  core_clk       352.2       8.9
      fast    axi_clk   axi_clk        939.7      16.3

  The plain timer reads the views' own SPEF, which the router's extraction wrote; sign-off extracts
  its own. Its setup slack within core_clk at SS is 34.3 ps against sign-off's 46.4 ps, and its
  worst core-to-axi hold at FF 13.5 ps against sign-off's 7.8 ps.

The project's clock report on the release layout (router extraction, mean over all registers of
each clock): core_clk 283.6 ps and axi_clk 281.1 ps at SS (offset -2.5 ps), 164.3 and 163.4 ps at
FF (offset -0.9 ps).

Views
-----

``build/layout/views/manifest.txt`` of the release build (SHA-256)::

    cb5ffcb3920ddd4841ed1f879c40578f8785c5e61d32d4a64b779fd27f74a030  ldpc_dec.gds
    648a51945f6b3300394634a20b1295a01db25f934e3451f0f9b63ed11b238192  ldpc_dec.lef
    b9b5f36222dcc88337a20ae3f02f5fd40e67ec586684d8eb0ea9aa07424b92ba  ldpc_dec_slow.lib
    ddf5e58ae0b62f51bf8022a6f91dbce1e97988edf171d0210f14c88075ccaea9  ldpc_dec_fast.lib
    be91526bc63a85b2c189b5bbe25ddcc574231ee8634aefbf425b6cabe35c58a7  ldpc_dec.v
    a9af8c0f9fa8cdba789e6b9576b399c84087b2975afae0075b4a82ce9871728d  ldpc_dec.spef
    ac558a135e9b13002a05bffaff8c94048e3504adf1e1d2643556befe2896e8e3  ldpc_dec_func_slow.sdc
    4fab87535c7c7e7e8ceeddb5cebb7799e74505952e9a7c5d58edf6fa9f748f78  ldpc_dec_func_fast.sdc
    aead5f0586c1c717f30c1bbb5d71ff82bb7a35fac14a1b17f5d1e41d906ff639  ldpc_dec_shift_slow.sdc
    4ec479150265a5f989ee8cda3e794db617309bbaff0b6d9fb921300575b6b6e4  ldpc_dec_shift_fast.sdc
    ae209a314a42dd6528195fc1bba10b3a65aca87e5190e113a7f2536d1758b5ce  ldpc_dec_top.tcl

A rebuild of commit 9ec915b at the flow's fixed thread count gives the same files; the GDS's
checksum repeats because its build dates are cleared.

DRC windows
-----------

The DRC deck runs on 56 of the die's 280 windows of 9.504 x 9.874 um in each run. Besides the
release run's own draw, ``signoff run signoff/ldpc_dec.toml --only drc --seed N -j 1`` drew other
windows: seeds 1 to 4 on the GDS of the clean build of 3e7b847 (the same layout, with build dates),
seeds 5 to 14 on the GDS of a clean build of commit 5504c40, byte-identical to the released GDS,
and seeds 15 to 26 on the release build itself. ``scripts/drc_windows.py`` reads each run's windows from its window clips.

=====================  ==============  ======  ==============  ========
run                    GDS             result  stock markers   windows
=====================  ==============  ======  ==============  ========
release run (default)  release         pass            50,294  56
seed 1                 3e7b847 build   pass            49,317  56
seed 2                 3e7b847 build   pass            48,079  56
seed 3                 3e7b847 build   pass            49,652  56
seed 4                 3e7b847 build   pass            49,763  56
seed 5                 5504c40 build   pass            49,930  56
seed 6                 5504c40 build   pass            49,689  56
seed 7                 5504c40 build   pass            50,914  56
seed 8                 5504c40 build   pass            50,184  56
seed 9                 5504c40 build   pass            47,637  56
seed 10                5504c40 build   pass            50,090  56
seed 11                5504c40 build   pass            51,852  56
seed 12                5504c40 build   pass            49,145  56
seed 13                5504c40 build   pass            47,344  56
seed 14                5504c40 build   pass            48,226  56
seed 15                release         pass            47,797  56
seed 16                release         pass            48,803  56
seed 17                release         pass            49,096  56
seed 18                release         pass            47,519  56
seed 19                release         pass            48,377  56
seed 20                release         pass            50,007  56
seed 21                release         pass            50,852  56
seed 22                release         pass            49,875  56
seed 23                release         pass            48,503  56
seed 24                release         pass            50,306  56
seed 25                release         pass            49,820  56
seed 26                release         pass            48,312  56
together                                                       260 of 280 (92.9%)
=====================  ==============  ======  ==============  ========

No run found a violation outside the rule classes that stock blocks break too. The 20 windows in
which the script found no draw's clip, 7.1% of the die, were not checked by the deck. As (column,
row) from the south-west corner: 0,6 2,2 3,0 3,1 3,2 3,11 4,2 4,13 8,0 8,2 11,11 11,13 12,11 12,12
12,13 16,11 16,12 16,13 17,1 17,3. All but 0,6 lie over memories (from their placements in the DEF).

Not run, sampled or estimated
-----------------------------

* DRC: sampled by window, as above. The memories are black boxes in DRC and LVS, taken as their LEF
  pins, because the kit has no layout for them.
* LVS: the kit has no LVS deck; sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* Antenna: not applicable, the kit has no antenna rules.
* Equivalence (``equiv``, ``rtl``): compared with scan_en = 0 only, without the scan outputs. The
  scan path is covered by the project's scan shift simulation of the final netlist.
* Crossings: the shift mode only shifts the chains and was not searched.
* Power: activity from a simulation without cell delays, so glitch power is left out; each memory
  counts the specification's 2 mW. Power and IR drop are estimates.
* Timing through the memories: their Liberty is typical only, derated 10% either way; those paths
  are estimates.
* IR: static drop only, with ideal supplies at the 1,936 strap ends of each rail. No dynamic drop
  and no electromigration check was run; the kit states no current limits.
* Mutants: 27 of 30 and 19 of 20 caught by the sign-off testbench; survivors 13, 17, 26 and 98,
  which unit tests catch on mutated copies of the RTL (``make mutant-tests``).
* Timing views: SS and FF only; no TT view is delivered. No top has been built with the views.
