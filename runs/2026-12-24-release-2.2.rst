Release 2.2
===========

Release 2.2 lays out ``ldpc_dec`` again so that every memory's clock lead at FF lies within 30 to
50 ps on the router's extraction, which ``make memory-leads`` checks inside ``make signoff``. In
release 2.1, ``u_sym_bank_4`` led its bank registers by 24.5 ps, its tap already the strongest
buffer that helped, and the check failed. The RTL, the testbench and the constraints are those of
2.1 (the testbench with the split write of 9f93ea1). ``ldpc_dec_dual`` is rebuilt by the same run
file for file.

The change: a tap hung again on the detailed routes
---------------------------------------------------

Commit 06f2778 adds a step to the route stage's ECO on the extracted detailed routes
(``flow/route_eco.tcl``). After the tap buffers have been resized for up to three rounds, a memory
still outside the window has its tap hung again: on each of the five tree nets that it may use
(the leaf net that clocks most of its bank's registers and the four above it), at five places from
the net's driver to the memory (0, 0.25, 0.5, 0.75 and 1 of the way). Each choice is placed, routed
and extracted, about 5 s each. Moving a tap reroutes the tree net that it leaves and the one that it
joins, and the memories hung on those nets move with them, so a place is scored on the leads that
the tap buffers could then give in place, and the buffers are chosen again afterwards.

Route stage of the release run (``5_2_route.log``), after the resizing rounds of release 2.1 had
brought ``u_msg_bank_1`` and ``u_sym_bank_10`` into the window and left ``u_sym_bank_4`` at
24.5 ps:

==========================  ======================  ==================================================
tree net of u_sym_bank_4    lead at 0 / 0.5 / 1     note
==========================  ======================  ==================================================
clknet_leaf_322             -45.7 / -40.1 / -36.2   the leaf net; far outside at every place
clknet_leaf_58              -13.8 / -11.3 / -6.3
clknet_4_11__f              -7.4 / +1.7 / +17.6
clknet_1_2_0                -2.3 / +19.9 / +40.4    at 0.75: 32.3 ps, chosen; three others 51.1 to
                                                    51.4 ps, which the buffers could mend
clknet_leaf_0               +4.6 / +26.7 / +53.7    the net of release 2.1 (at 0.5); at 0.75 and 1 the
                                                    message banks moved to 69 to 77 ps
==========================  ======================  ==================================================

Hung on ``clknet_1_2_0`` at 0.75, ``u_sym_bank_4`` came out at 34.8 ps once placed again. The
rerouting of ``clknet_leaf_0`` had moved ``u_sym_bank_5`` to 59.1 ps, whose tap was hung again in
its turn (43.3 ps, on ``clknet_leaf_0`` at another place), and a buffer round then gave
``u_msg_bank_0`` a BUFx10 (21.7 to 42.1 ps). The ECO's hold repair added two delay cells. The
route stage took 5.6 minutes, against 0.8 in release 2.1. The same route stage, run on a copy of the
release 2.1 build, gave the same database (sha1 fe254e2a of ``5_2_route.odb``) before the release
run.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record JOBS=8`` on a clean checkout of 06f2778, with ``build/``
linked to an empty folder and the locked files beside it, 05:48 to about 07:45 UTC, ``make`` exit 0.
Every project check of both designs passed, and ``signoff/pending`` is empty. Commit 08d4e01
records the run's ``runs/signoff.csv`` and empties ``signoff/pending``; it changes nothing else.

Verdicts::

    SIGNOFF PASS ldpc_dec_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ldpc_dec`` met all 15 goals of its settings, among them the static drop's 10.5 mV share.

Sign-off figures (``runs/signoff.csv`` and the runs' reports); the derivative's are those of 2.1:

=====================================  ===========================  ===========================
figure                                 ldpc_dec 2.2                 ldpc_dec 2.1
=====================================  ===========================  ===========================
setup slack, core_clk at SS            +57.3 ps                     +57.2 ps
hold slack at FF, TT, SS               +2.7, +13.7, +25.3 ps        +3.1, +11.7, +23.4 ps
power, workload at TT                  44.34 mW (28.03 memories)    44.34 mW (28.03 memories)
cell area                              9,625 um2                    9,625 um2
synthesized / placed cells             55,179 / 61,977              55,179 / 61,975
IR drop VDD / VSS                      6.38 / 6.87 mV               6.38 / 6.89 mV
insertion core_clk SS / TT / FF        268.2 / 196.0 / 156.3 ps     269.7 / 196.0 / 155.4 ps
insertion axi_clk SS / TT / FF         271.8 / 199.7 / 157.1 ps     271.8 / 199.7 / 157.1 ps
clock-pin slew at TT                   30.7 ps                      30.7 ps
clock skew / port skew                 60.0 / 33.3 ps               64.3 / 34.8 ps
wire length                            556,097 um                   556,135 um
router violations, DRC                 0; clean on 56 of 280        0; clean on 56 of 280
                                       windows                      windows
coverage, mutants                      100%; 27 of 30, 19 of 20     100%; 26 of 30, 19 of 20
=====================================  ===========================  ===========================

The derivative: setup +76.7 ps, hold +4.9 ps at FF, 54.92 mW, IR 7.26 / 7.45 mV, 29 of 30 and
17 of 20 mutants, as in 2.1. ``ldpc_dec``'s mutant score is that of the testbench of 9f93ea1, which
catches mutant 1 of the 2.1 record: survivors 13, 17 and 26, and control 98. The iteration, round
trip, interval and throughput are those of 2.1 (1,054, 22, 8 cycles, 1,043.1 Mbit/s).

Project checks of ``ldpc_dec``:

============================  ==================================================================
check                         release 2.2
============================  ==================================================================
floorplan                     pass, 48.3% at the start
scan chains                   1,728 to 1,729 and 206 flops, chains 3 and 6 inverted, pass
four-state reset              pass on RTL and netlist
SLVT share                    3.18% (1,969 of 61,977), pass
GDS hand-over                 pass
pin map against the abstract  pass
clock crossing at FF / SS     lag 43.0, lead 73.6 ps / lag 113.8, lead 175.6 ps, pass
hold-repair cells             1,813 (334 on scan inputs; limit 2,120), pass
memory leads at FF            34.9 to 49.8 ps, pass
input hold, no driver         +15.82 ps at scan_in[0], pass
============================  ==================================================================

Memory leads at FF and SS (``make memory-leads``)::

    memory             FF lead   SS lead
    u_msg_bank_0          43.2      92.9
    u_msg_bank_1          49.8     113.3
    u_sym_bank_0          37.9      69.0
    u_sym_bank_1          37.4      70.2
    u_sym_bank_2          39.6      97.8
    u_sym_bank_3          34.9      78.2
    u_sym_bank_4          41.6      77.3
    u_sym_bank_5          42.0      83.9
    u_sym_bank_6          35.5      70.3
    u_sym_bank_7          35.9      96.4
    u_sym_bank_8          39.7      68.3
    u_sym_bank_9          41.3      65.9
    u_sym_bank_10         36.9      96.3
    u_sym_bank_11         46.5      99.2
    memory leads: PASS, every lead at FF within 30 to 50 ps

``u_msg_bank_1`` lies 0.2 ps inside the upper bound.

Views manifests::

    ldpc_dec (06f2778)
    342513b62f1f76ce3f85b9874986195e5edf6aee2acb9fc766c04c44854e2f9f  ldpc_dec.gds
    648a51945f6b3300394634a20b1295a01db25f934e3451f0f9b63ed11b238192  ldpc_dec.lef
    18857d332943c3e3783f16e97a5106bf4e54e24fc4dce4a07a985efc10f7596e  ldpc_dec_slow.lib
    328bd070062d59453556b9f57646b3a0f1ea3f5a64897a375d6f860199596e3f  ldpc_dec_fast.lib
    17bf7fe401ed3f59ce3373787b2d66514ca4b8819a2969021decdf3d54430f40  ldpc_dec.v
    28c09712e2e5b4d6b07b6e3d6b746778a379025e6bf2791e02435206e857c5c9  ldpc_dec.spef
    fadba0c8bdf926b7de8522aba8a0d3d9f6fc312a956ae06f258d68c700d1739f  ldpc_dec_func_slow.sdc
    a2d2ea6e0068a8bc94126535ca493c04c05220f04522c170e8bb26fbfb015107  ldpc_dec_func_fast.sdc
    ab780d9024736aaf39c8a750839207a25a17fd2a3210403ef3cc88df14bc56e5  ldpc_dec_shift_slow.sdc
    fdd10cdef7c4f2d55294819ff4f9896f6edd7bead764e33d27c5491c29e9d13c  ldpc_dec_shift_fast.sdc
    d64561cfae574bb3652992a4a394c77aae19b4c0bd62e9f9ef9b6e6f82bb0bdb  ldpc_dec_top.tcl

The abstract and the set-up script are those of 2.1, byte for byte. The derivative's manifest is
that of 2.1 (``runs/2026-12-24-release-2.1.rst``) line for line.

CI: ``.ci/run`` on a clean clone of 06f2778 with ``CI=true`` and an empty HOME passed (exit 0) in
14 min 41 s, run beside the release run's layout and sign-off of ``ldpc_dec``.

Release check of ``ldpc_dec``: ``signoff run signoff/ldpc_dec.toml --release -j 8 --out
build/signoff/release`` on the same build, with the checkout moved to 08d4e01, 07:50 to 08:30 UTC,
exit 0::

    SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 19 of 19 figures with ``runs/signoff.csv``. ``--release`` was not run on
the derivative, whose views are those of 2.1.

Not run or not checked: ``signoff run --release`` on the derivative; further DRC draws on the 2.2 GDS; sign-off's own hold slacks between the
two clocks; flat timing with a top.
