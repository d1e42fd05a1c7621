Release sign-off
================

``make signoff SIGNOFF_ARGS=--record JOBS=8`` on a clean checkout of commit 3e7b847, with ``build/``
linked to an empty folder: synthesis, layout to GDS at four threads, the hand-off views and their
check, the whole sign-off run with ``--record``, and the project's own checks, about 80 minutes in
all, most of it in the IR check. Verdict::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The figures went to ``runs/signoff.csv``. Excerpts::

    PASS  slack        36 of 36 items passed, 685 s
    PASS  power        4 of 4 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 1523 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1648 s
    PASS  ir           2 of 2 items passed, 3611 s
    PASS  goals        4 of 4 items passed, 0 s

    slack         setup/func/SS 0.046432 ns, g_cnu[0].u_feed.in_symbol[449] to g_vn[7] subtract_difference[5]
    slack         hold/func/FF 0.007812 ns, u_sched.last_iterations[3] to u_axil_regs.frame_iterations[3]
    electrical    slew/func/SS 0 pins over; worst load_slew11640/A 0.2532 ns (at most 0.32)
    clocks        slew/func/TT 27.153 ps (at most 60); 0 of 12249 pins over
    clocks        port_skew/func/SS/core_clk 0.023138 ns (at most 0.05555)
    ir            drop/VDD 0.88043 % (at most 3), 6.16 mV at _092633_ (174.636, 65.07)
    ir            drop/VSS 0.94914 % (at most 3), 6.64 mV at clkbuf_4_9__f_core_clk (126.522, 103.68)
    mutants       all 27 of 30 caught; control 19 of 20 caught (1 set aside)

The worst setup and hold paths are in ``2026-12-21-release-paths.txt`` beside this record. The hold
path is a crossing from core_clk to axi_clk, launched early on core_clk and captured through the
axi_clk delay chain.

==================================  =====================  =====================  ==================
figure                              3fb0279 (signoff-2)    3e7b847 (release)      specification
==================================  =====================  =====================  ==================
verdict                             OPEN (goals)           PASS
setup slack, func, SS               +37.8 ps               +46.4 ps               >= 0
hold slack, FF                      +7.9 ps                +7.8 ps                >= 0
clock-pin slew at TT                32.1 ps                27.2 ps                at most 60 ps
port skew, core_clk, SS             18.3 ps                23.1 ps                at most 55.6 ps
clock skew (sign-off figure)        31.5 ps                48.8 ps
mean clock arrival SS, core / axi   (not balanced)         251.1 / 262.3 ps
mean clock arrival FF, core / axi   (not balanced)         146.8 / 153.1 ps
power, workload, TT                 45.1 mW                45.5 mW
memory power                        28.0 mW                28.0 mW                14 x 2 mW
static IR drop, VDD / VSS           6.27 / 6.07 mV         6.16 / 6.64 mV         at most 21 mV (3%)
placed cells (taps, fill aside)     65,985                 66,777                 about 66,000
cell area                           9,736.7 um2            9,953.9 um2
signal wire length                  521,181 um             520,273 um
hold buffers (tree, route)          1,846 + 1,440          2,630 + 1,526
==================================  =====================  =====================  ==================

The sign-off clock figures are its own mean arrivals at the port registers. The project's clock
report, over every register on the router's extraction, gives core_clk 283.6 ps and axi_clk 281.1 ps
at SS, and 164.3 and 163.4 ps at FF. The clock skew figure rose from 31.5 to 48.8 ps, and we did not
trace which pins set it. It has no limit, and the port skew and slack checks pass.

Project checks
--------------

The same run went on to the project's own checks. The scan-shift simulation passed through all eight
chains (1,728 to 1,729 flops on core_clk, 151 on axi_clk, 17.29 us a load), the four-state reset check
passed on the RTL and the final netlist (4,593 cycles, no unknown control output), the SLVT share is
2.8% (1,848 of 66,777 cells) and the GDS hand-over check found no shape on M8, M9, V7, V8 or the
reserved tracks. The views check passed inside ``make views``.

The floorplan check failed in that run because ``build/layout/placed.def`` was missing. Only the
``place`` target writes that file, and ``make signoff`` did not run it. Commit cca325b makes
``make signoff`` run the placement checks first. ``make place floorplan-check`` in the same checkout
(the placement was up to date, so only the checks ran) then passed with 0 misses: starting utilization
49.1%, pins west 99, east 67, south 128, memory rows flush and upright, M7 reserve at 48 nm, 8 chains.

A second ``make signoff SIGNOFF_ARGS=--record JOBS=8`` on a clean checkout of commit 8017c1b, whose
layout scripts are those of 3e7b847, rebuilt the same layout (the final DEF is identical, byte for
byte) and ran without a break in 52 minutes. It ended SIGNOFF PASS with the same figures (its
``runs/signoff.csv`` is identical), and every project check passed in it: the placement checks, the
views check, the floorplan check, the scan-shift simulation, the four-state reset check on the RTL and
the final netlist, the SLVT share and the GDS hand-over check. ``make`` exited 0.

DRC windows
-----------

The DRC deck runs on 56 of the die's 280 windows of 9.504 x 9.874 um in each run. Four more runs
with ``signoff run signoff/ldpc_dec.toml --only drc --seed N`` drew other windows on the same GDS:

============  ========  ================  ==============================
run           result    stock markers     windows
============  ========  ================  ==============================
default draw  pass      50,294            56
seed 1        pass      49,317            56
seed 2        pass      48,079            56
seed 3        pass      49,652            56
seed 4        pass      49,763            56
together                                  172 of 280 (61.4%)
============  ========  ================  ==============================

No run found a violation outside the classes that stock blocks break too. The sign-off report does not
list its windows. ``scripts/drc_windows.py`` reads them from the window clips in each run's drc folder
(each clip's window is the one that holds most of its via centres). The 108 windows that no run drew,
38.6% of the die, were not checked by the deck.

Memory clock taps in this layout
--------------------------------

The tree of this layout is shallower than that of the runs in
``2026-12-21-clock-balance-and-memory-taps.rst``, and the taps reached 8.4 to 43.4 ps of lead at FF
on the placement estimate. On the extracted layout they read:

=====================  ============  =====================  ============
memory                 lead at FF    memory                 lead at FF
=====================  ============  =====================  ============
u_msg_bank_0           34.8 ps       u_sym_bank_5           10.8 ps
u_msg_bank_1           71.3 ps       u_sym_bank_6           29.7 ps
u_sym_bank_0           26.6 ps       u_sym_bank_7           26.4 ps
u_sym_bank_1           42.5 ps       u_sym_bank_8           32.7 ps
u_sym_bank_2           38.2 ps       u_sym_bank_9           26.6 ps
u_sym_bank_3           34.6 ps       u_sym_bank_10          52.4 ps
u_sym_bank_4           28.5 ps       u_sym_bank_11          50.7 ps
=====================  ============  =====================  ============

Long taps come out up to 29 ps earlier once extracted (u_msg_bank_1: 43.4 ps at the tree, 71.3 ps
routed), because the tap score times them on the placement estimate. The bank registers of some
memories also spread over 30 ps, so a single tap cannot lead all of them by 40 ps. Hold and setup
are met at both. Of the 4,172 hold cells, 2,558 sit on scan shift paths, 139 at the soft-input
registers (the 15 ps input hold margin) and 14 in front of memory inputs.

Not checked
-----------

* DRC on 108 of the 280 windows (see above).
* The memories are the kit's abstract register file with a typical-only timing view, timed with a
  10% derate and powered at the specification's 2 mW each, so the paths through them, the power and
  the IR drop are estimates.
* The hold buffer count is not a sign-off figure. It moves by several hundred between placement
  draws.
