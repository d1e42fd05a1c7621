Recorded whole sign-off run
===========================

``signoff run signoff/ldpc_dec.toml -j 8 --record`` on the routed layout of commit 3fb0279 (the layout
of ``2026-12-21-scan-enable-and-ir.rst``), 57 minutes, with ``signoff/pending`` down to the iteration
goal. The figures went to ``runs/signoff.csv``. Verdict::

    SIGNOFF OPEN ldpc_dec (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every check that applies passed, in both modes at the slow, typical and fast corners. The only open
item is the iteration goal (1,054 cycles against 560, stated for two check-node units). The record
check is not applicable in a run that writes the record.

Excerpts::

    PASS  electrical   13 of 13 items passed, 467 s
    PASS  slack        36 of 36 items passed, 472 s
    PASS  power        4 of 4 items passed, 1502 s
    PASS  gatesim      24 of 24 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 1565 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 51002 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 3410 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_iteration_cycles: 1054 (at most 560) [open: ...]

    slack         setup/func/SS 0.03782 ns, g_cnu[0].u_cnu.g_wb[2].u_wb_lane.order_ahead[20] to .symbol[32]
    electrical    slew/func/SS 0 pins over; worst rebuffer1754/A 0.2252 ns (at most 0.32)
    electrical    port_buffers 0 ports meet logic with no buffer or pad between
    ir            drop/VDD 0.896 % (at most 3), 6.27 mV at clkbuf_4_8_0_core_clk (151.146, 31.59)
    ir            drop/VSS 0.86657 % (at most 3), 6.07 mV at clkbuf_5_16__f_core_clk (176.31, 58.86)
    clocks        slew/func/TT 32.087 ps (at most 60); 0 of 12249 pins over
    coverage      lines 100 % (818 of 818), branches 100 % (309 of 309)
    mutants       all 26 of 30 caught; control 18 of 20 caught (1 set aside)

================================== ===================== ====================================
Figure                             Value                 Specification
================================== ===================== ====================================
setup slack, func, SS              +37.8 ps              >= 0
hold slack, FF                     +7.9 ps               >= 0
clock skew at the registers        31.5 ps
port skew, core_clk, SS            18.3 ps               at most 55.6 ps
clock-pin slew at TT               32.1 ps               at most 60 ps
core_clk insertion, SS / TT / FF   273 / 201 / 160 ps
power, workload, TT                45.1 mW
memory power                       28.0 mW               14 x 2 mW
static IR drop, VDD / VSS          6.27 / 6.07 mV        at most 21 mV (3%)
synthesized cells                  57,257                ceiling 100,000
cell area                          9,736.7 um2
signal wire length                 521,181 um
die / core area                    26,276.7 / 24,877 um2
================================== ===================== ====================================

The project's own checks ran on the same layout and passed: the floorplan check (starting
utilization 49.1%, pin sides, memory rows and orientation, M7 reserve at 48 nm, 8 chains), the SLVT
share (3.7% of 65,985 cells), the GDS hand-over check (no shape on M8, M9, V7, V8 or the reserve),
the scan-shift simulation (chains of 1,728 to 1,729 flops and 151, 17.29 us a load) and the
four-state reset check on the RTL and the final netlist.

Weaknesses that the run shows
-----------------------------

* Six mutants survived this run (four of the general draw, two of the control draw). The bars were
  met. Commit 514da84 answers two of them with better tests of the testbench (see below). The other
  four are now caught by unit tests, but the testbench still misses them.
* DRC ran on a fifth of the die's windows, as the check does by default.
* The memories are the kit's abstract register file, timed with a typical view and a 10% derate and
  powered at the specification's 2 mW, so the paths through them, the power and the IR drop are
  estimates.

Mutant survivors after the run
------------------------------

``signoff run --only bench,coverage,mutants`` on the testbench of 514da84 draws the same mutants and
catches 27 of 30 and 19 of 20 (one set aside by the memory rule). Bench and coverage pass (100% of
lines and branches), and ``--only gatesim`` passes all runs on the synthesized and the final netlist
(24 of 24). The bench figures are unchanged.

* 11, ``rtl/sched.sv:266`` (the constant in ``round_trip_running <= 1'b0`` inverted): the round-trip
  counter never stops, so ``PERF_ROUND_TRIP`` reads 926 x n mod 256 after a frame of n iterations
  (22 only for n = 5). The bench had only checked that the PERF registers were not 0. It now
  compares them with 1,054, 22 and 8 cycles, and six runs catch the mutant.
* 102, ``rtl/wb_lane.sv:93`` (the write condition of bit 21 of lane 4's extrinsic buffer inverted):
  the fourth extrinsic entry takes bit 3 of the third one's GF value. This reaches the decisions
  only in frames that are still unsettled when a write-back keeps four extrinsic entries. The new
  extrinsic case (12 frames at 2.5 dB, three iterations, 295 such posteriors over the 12 lanes) is
  sent in +test=nonconverge, which now catches it at frame 0, beat 29.

The other four change nothing that the testbench can observe at the ports, and a later
``signoff run --only mutants`` (344 s, same draw) still reports them as survivors, at 27 of 30 and
19 of 20. Each one now has a unit-level test that fails on it. ``make mutant-tests`` applies each
change to a copy of the RTL under ``build/`` and requires the named test to fail with its own
message, and the same tests pass on the RTL in ``make test``. The target runs in Verilator. We
also ran the four copies and the two bad selections once by hand in the four-state simulator, and
each failed there too.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 34

   * - mutant
     - change
     - test
     - failure on the copy
   * - 13
     - ``stage[12]`` stuck at 1 in the shift enable (``rtl/cnu.sv:147``)
     - ``tests/cnu``
     - 6,259 message changes without a shift
   * - 17
     - clock inverted at the upper feed clock gate (``rtl/clk_gate.sv:9``)
     - ``tests/feed``
     - 3,988 comparisons, and 658 loads while the clock is low
   * - 26
     - lane 3, candidate 3: the lower-slot term of slot 4 stuck at 0 (``rtl/vn_lane.sv:81``)
     - ``tests/cnu``
     - 12 records (4 records in each of 3 runs)
   * - 98
     - lane 8: bit 2 of ``next_matched`` stuck at 0 (``rtl/wb_lane.sv:87``)
     - ``tests/cnu``
     - 3 records (1 record in each of 3 runs)

* 13: the message register shifts in every cycle. It is read only by the write-back lanes in
  stages 8 to 15 and by ``msg_port`` at stage 15, and checks come at least 8 cycles apart, so both
  read the same syndromes as without the mutant. The unit test now compares the message register
  across every cycle without a shift (13,041 such cycles) and fails when it changes.
* 17: the upper feed registers load at the falling edge, half a cycle early, from bank registers
  that hold their values over the whole cycle, so no zero-delay run sees a difference. In silicon
  it is a half-cycle path that timing would judge. The feed test changes its data after both
  edges and fails when a gated register changes while the clock is low.
* 26 and 98: both matter only when two used slots of one message hold the same gf value. The
  unit writes no such message from well-formed posterior words, and a stored message is read only
  in later iterations of the frame that wrote it, so the ports can't reach them. A probe over all
  twelve runs (not part of the testbench) saw no equal values in 31,374 written and 20,736 read
  messages. The CNU trace now holds 28 records whose stored message repeats each gf value in
  every pair of slots and 48 whose new message repeats S0 in a later slot that matches each
  candidate of each lane. The old trace passes both copies, and the new one fails them.

No equivalence proof was run for these four, because a test catches each one. The mutant score
of sign-off comes from its own testbench runs and stays at 27 of 30 and 19 of 20.
