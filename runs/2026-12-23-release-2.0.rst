Release 2.0
===========

Release 2.0 adds ``ldpc_dec_dual``, the decoder with two check-node units, beside ``ldpc_dec`` 1.2.
Both are built from commit 70dc59e by one set of scripts, each with its settings file in
``flow/designs/``. The runs below used one clean checkout of that commit, with ``build/`` linked to an
empty folder and the shared lock beside it. Commits after 70dc59e change tests, documents and
records only.

1. ``make signoff SIGNOFF_ARGS=--record JOBS=8``, started 2026-12-23 07:57 UTC and ended 10:58 UTC
   (``make`` exit 0). For ``ldpc_dec_dual`` first and then ``ldpc_dec`` it ran synthesis, the
   layout to GDS (eight threads for the derivative, four for ``ldpc_dec``, as pinned in their
   settings), the views and their check, the whole sign-off and every project check. The derivative's
   layout reached GDS at 08:10 and its sign-off ran from 08:12 to 09:31 at four tools at once.
2. ``signoff run signoff/ldpc_dec_dual.toml --release -j 4 --out build/dual/signoff/release`` on the
   same build, started 09:40 UTC, while step 1 went on with ``ldpc_dec``: exit 0, with ``record`` 19 of 19 items passed against the ``ldpc_dec_dual`` rows that step 1 wrote to ``runs/signoff.csv``.
3. ``signoff run signoff/ldpc_dec.toml --release -j 8 --out build/signoff/release`` on the same
   build: started 11:38 UTC, exit 0, with ``record`` 19 of 19 items passed.

Verdicts::

    SIGNOFF PASS ldpc_dec_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec_dual: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds one row, release 1.2's VDD drop of ``ldpc_dec`` (6.17 mV against 1.1's
6.16 mV), which is the respin's own target and not a limit of sign-off; nothing of the derivative is
pending.

The derivative
--------------

Sign-off figures of ``ldpc_dec_dual`` (``runs/signoff.csv`` and the run's report):

=====================================  ==========================================================
figure                                 ldpc_dec_dual, 70dc59e
=====================================  ==========================================================
setup slack, core_clk at SS            +63.8 ps (flow's own final report: +47.2 ps)
hold slack, both modes                 +2.6 ps at FF, +14.4 ps at TT, +24.1 ps at SS
power, workload at TT                  54.58 mW, of which 28.10 mW in the 14 memories
clock power                            6.87 mW
cell area (sign-off)                   17,126 um2
synthesized / placed cells             99,514 / 111,154 (limit 207,000)
registers                              21,057
IR drop VDD / VSS                      7.61 / 7.81 mV (1.09 / 1.12%), goal 10.5 mV
clock-pin slew at TT                   33.5 ps (limit 60 ps)
clock skew / port skew                 50.7 / 29.2 ps
insertion core_clk SS / TT / FF        286.4 / 209.3 / 166.1 ps
insertion axi_clk SS / TT / FF         294.6 / 216.4 / 170.2 ps
iteration, round trip, check interval  550, 22, 8 cycles (goals 560, 24, 8)
throughput, 16 frames of the workload  1,988.3 Mbit/s
die                                    233.280 x 164.160 um, 38,295 um2 (goal 40,000 um2)
wire length                            983,216 um
router violations, DRC                 0; deck clean on its 82 windows (80,355 stock markers)
coverage, mutants                      100% lines and branches; 29 of 30 and 16 of 20
=====================================  ==========================================================

The mutants that survive sign-off's draw on the derivative are 18 (a dropped-event pulse) and the
control mutants 94, 99, 105 and 108; ``make mutant-tests`` catches all five on mutated copies of the
RTL (``tests/top``, ``tests/bank``, ``tests/hold``).

Power by group, from sign-off's per-instance power on the workload (``make DESIGN=ldpc_dec_dual
breakdown``), without the memories' 28 mW::

    group                         cells    um2        mW
    registers                     21,057   7,682.97  13.504
    clock gates                   473      144.24    0.891
    clock tree                    1,225    186.20    5.979
    hold repair                   2,323    204.41    0.049
    timing repair                 8,817    666.54    2.045
    flop output inverters         11,878   537.29    1.002
    other logic                   65,048   7,682.39  3.005
    port buffers, tie cells       333      22.38     0.009
    memories (own Liberty power)  14       3,932.54  0.099
    total                         111,168  21,058.97  26.581

The 473 clock gates, sized by their load and all LVT, take 1.9 uW a gate, against 2.3 uW for the
310 gates of ``ldpc_dec`` that the repairs sized up.

Project checks on the derivative's layout, all passed in step 1:

* floorplan: outline exactly 233.280 x 164.160 um, core 228.960 x 159.840 um, 50.5% at the start,
  14 memories in two rows, upright, pairs back to back, 0 cells in the halos, narrowest pin channel
  23.74 um, pins west 99, east 67, south 128, signals on M2 to M6, 4,772 M7 supply pins, the M7
  reserve 48 nm clear, 8 chains of 2,981 to 2,982 flops and 185, 21,057 scan flops, every one of the
  473 clock gates enabled by scan_en;
* scan shift through all 8 chains on the final netlist (2,982 cycles, 29.82 us a load);
* the four-state reset check on the RTL and on the final netlist;
* SLVT share 3.70% (4,109 of 111,154 cells, limit 32%);
* GDS hand-over: no shape on M8, M9, V7 or V8, and 78,738 M7 and 214,740 V6 shapes, none within 48 nm
  of the 1,215 reserved centres;
* views and pin map (``doc/pin_map_dual.rst`` equal to the one written from the delivered abstract);
* clock crossing on the views: the axi_clk pin may lag by 42.4 ps and lead by 63.5 ps at FF, and by
  115.3 and 156.1 ps at SS (at least 25 ps each way);
* hold-repair cells 2,323 (limit 2,800): 1,581 on scan inputs, 631 on flop data, 0 at memory inputs;
* memory leads at FF 31.4 to 44.5 ps (30 to 50 ps):

=============  =======  =======  =============  =======  =======
memory         FF       SS       memory         FF       SS
=============  =======  =======  =============  =======  =======
u_msg_bank_0   41.5     71.9     u_sym_bank_5   42.5     101.4
u_msg_bank_1   38.7     92.9     u_sym_bank_6   37.6     64.7
u_sym_bank_0   38.7     71.7     u_sym_bank_7   43.3     77.1
u_sym_bank_1   33.5     66.8     u_sym_bank_8   34.0     87.4
u_sym_bank_2   44.5     72.7     u_sym_bank_9   42.6     78.8
u_sym_bank_3   43.7     81.6     u_sym_bank_10  31.4     83.3
u_sym_bank_4   43.9     78.2     u_sym_bank_11  41.5     74.8
=============  =======  =======  =============  =======  =======

The route stage weakened four taps that led by more than 47 ps (``u_msg_bank_0`` and
``u_msg_bank_1`` to BUFx8, ``u_sym_bank_2`` and ``u_sym_bank_6`` to BUFx4) and moved four taps
16 rows off a tree buffer's rails.

The hold slack of +2.6 ps at FF is inside core_clk, on the layout alone. A top that times the block
flat may read hold inside a block a few ps worse than the block alone; the integration notes say so.

The layout of 70dc59e is that of 0c00705: a first build of that commit (a run whose ``make`` was
stopped during the derivative's sign-off) wrote the same views manifest, file for file, and its
sign-off had passed electrical, slack and corners before it was stopped.

Peak memory: during the sign-off of the derivative in step 1, the machine's memory in use, sampled
every 20 s, peaked at 26.8 GB of 47 GB, with a DRC draw of the derivative running beside it. The
first sign-off of the derivative (the layout of 5a5bb50, beside the CI run and another layout)
peaked at 29.5 GB.

ldpc_dec against release 1.2
----------------------------

``ldpc_dec`` built from 70dc59e repeats release 1.2 exactly: its views manifest equals the one in
``runs/2026-12-23-release-1.2.rst`` file for file (GDS ea11fd59..., abstract 648a5194...), and the 17
``ldpc_dec`` rows that step 1 wrote to ``runs/signoff.csv`` equal those committed for 1.2 (setup
+42.1 ps, hold +7.9 ps, 44.34 mW, 9,584 um2, 55,141 synthesized cells). The shared scripts' changes
for the derivative are guarded by its settings (clock gate sizing, five tap levels, eight layout
threads, the repair after the restitch) or change only what ``ldpc_dec`` never used (the trim by a
weaker tap buffer: no memory of ``ldpc_dec`` leads by more than 47 ps). Every project check passed on
its layout in step 1: floorplan (0 misses), scan shift, the four-state reset check, SLVT share 3.50%,
GDS hand-over, views and pin map, clock crossing (lag 44.0 and lead 71.3 ps at FF), hold cells
1,632 (at most 2,120) and memory leads.

Views
-----

``build/dual/layout/views/manifest.txt`` of the release build (SHA-256)::

    65413c3afe297180221af552b610822d6cb22c03bf5d1440759589d50ca00847  ldpc_dec_dual.gds
    3f07c380588445a7e5749a4759b4aa9609c361203cf85b49a3f3fb9df1f68e0d  ldpc_dec_dual.lef
    a9443607bfb8e4d95894f18b35d3b9bc3c0568a0e6fcc2104d5141b93db2d481  ldpc_dec_dual_slow.lib
    59b618e35c02aa8faeaee034578285755f5c50f8d816d16c0576d92bb89ab512  ldpc_dec_dual_fast.lib
    d6012a359d741fd7c9791df18be7cd17eff4563909af49e6b7b6b761b8a006a8  ldpc_dec_dual.v
    4bf6b23b1e0b3cce9e69b4f6784d78a228b1991ddad0d0457ee6f1d71703887f  ldpc_dec_dual.spef
    5f04cc0ec4d8d1f61921302b6784a1f518931c6a7c398e08ffc035e1680d77f6  ldpc_dec_dual_func_slow.sdc
    0673a78586346b01f4fb85956e1bd00f67a6075c683d0e25fc0878594e935afa  ldpc_dec_dual_func_fast.sdc
    e0f8ac99bd31fcfc42e112808042aab196471faedbb9976228a45e8474d85384  ldpc_dec_dual_shift_slow.sdc
    571bee90d69b49be34c1a3308925402246c2bb61cf9d92b75fa2cfce77900245  ldpc_dec_dual_shift_fast.sdc
    76ac8517504a9997d1b198234cb94dedde23020283f9e7209acba2e0f1047e81  ldpc_dec_dual_top.tcl

The ``ldpc_dec`` manifest of the release build is that of release 1.2, listed in its record.

DRC windows
-----------

==================================  ========  ===============  =========  =====
run                                 result    stock markers    windows    union
==================================  ========  ===============  =========  =====
ldpc_dec_dual, default (step 1)     pass      80,355           82         82
ldpc_dec_dual, ``--seed 1``         pass      78,308           82         148
ldpc_dec, default (step 1)          pass      50,558           56         56
==================================  ========  ===============  =========  =====

``--seed 1`` of the derivative ran on the build of 0c00705, whose GDS has the same checksum, as
``signoff run signoff/ldpc_dec_dual.toml --only drc --seed 1 -j 2``. Together the two draws held 148 of
the derivative's 408 windows; the other 260 were not checked. ``--seed 2`` was started and stopped
after 38 of its 82 windows to keep memory for the release runs; it gives no verdict and its windows
are not counted. On ``ldpc_dec`` the release run's default draw held 56 of 280 windows, clean; its
GDS is that of release 1.2, on which 15 draws had held 276 of the 280 windows (1.2 record). No seed
run of ``ldpc_dec`` was made in 2.0.

Windows are read from each run's clips by ``scripts/drc_windows.py``, which names a clip's window
from the clip's own extent; ``make drc-windows-test`` shows the naming on a drawn clip with few
vias. The draws are the default one and ``--seed 1``, ``--seed 2`` and so on in order; no seed was
chosen.

The testbench's defines
-----------------------

The testbench takes ``TB_DUT`` and ``TB_ITERATION_CYCLES``, with defaults ``ldpc_dec`` and 1,054.
The twelve ``ldpc_dec`` runs of sign-off's bench were run with the testbench of d3911a3 and with that
of the release commit (``signoff run signoff/ldpc_dec.toml --only bench``, each with its own
``--out``). Every log line is the same in both but three: the line of ``$finish`` (its file path and
line number, 2352 against 2361) and Verilator's two wall-time lines. ``--only lock,design,bench``
passes on both configurations in ``make ci``.

CI
--

``.ci/run`` on a clean clone of e5ef728 with the shared folder beside it, ``CI=true`` and an empty
HOME passed in 2,143 s (35.7 minutes), on a machine that was also running a sign-off of the
derivative and a layout. ``.ci/run`` on a clean clone of ebebb32, the code of the landing, passed in 1,886 s (31.4
minutes), on a machine that was running two sign-offs and a DRC draw beside it. Neither time was
taken on an idle machine; the aim of 20 minutes is not shown to be met.

Not run, sampled or estimated
-----------------------------

* DRC: sampled by window, as above. The memories are black boxes in DRC and LVS, taken as their LEF
  pins.
* The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.
* Sign-off's own hold slacks between the two clocks of the derivative were not read out; the offset
  allowed at the clock pins comes from ``make clock-crossing`` on the views.
* No top has been built with either block's views.
