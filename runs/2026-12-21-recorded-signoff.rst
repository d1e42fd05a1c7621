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

* Six mutants survive (four of the general draw, two of the control draw). The bars are met, but each
  survivor is a gap in the testbench until a test catches it or it is shown to change nothing at the
  ports:

  - 11: ``rtl/sched.sv:266``, the constant in ``round_trip_running <= 1'b0`` inverted.
  - 13: ``rtl/cnu.sv:147``, ``stage[12]`` stuck at 1 in the bubble shift enable ``|stage[14:7]``.
  - 17: ``rtl/clk_gate.sv:9``, the clock of the upper feed clock gate inverted.
  - 26: ``rtl/vn_lane.sv:81``, the earlier-match test of lane 3 stuck at 0.
  - 98: ``rtl/wb_lane.sv:87``, bit 2 of the first-merge match mask stuck at 0 in lane 8.
  - 102: ``rtl/wb_lane.sv:93``, the slot-write condition of bit 21 inverted in lane 4.
* DRC ran on a fifth of the die's windows, as the check does by default.
* The memories are the kit's abstract register file, timed with a typical view and a 10% derate and
  powered at the specification's 2 mW, so the paths through them, the power and the IR drop are
  estimates.
