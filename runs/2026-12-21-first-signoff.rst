First whole sign-off run
========================

``signoff run signoff/ldpc_dec.toml -j 8`` on the routed layout of commit ee83f82 (the layout of
``2026-12-21-routability-and-first-route.rst``), 32 minutes. Verdict::

    SIGNOFF FAIL ldpc_dec (not signed off): 25 passed; failed: ir, electrical, record; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every functional, logic, timing and deck check passed: bench, coverage (100% of lines and branches),
mutants (26 of 30, 18 of 20), gate-level simulation of all runs on the synthesized and the final
netlist, equivalence, the RTL check, structure, crossings, placement, macros, grid, routing (no
router violation), DRC (no marker outside the rules that stock blocks break), LVS, parasitics,
corners, slack, clocks, sdc, constrained and exceptions.

================================== ===================== ====================================
Figure                             Value                 Specification
================================== ===================== ====================================
setup slack, func, SS              +70.6 ps              >= 0
hold slack, func, FF               +8.1 ps               >= 0
setup slack, func, TT / FF         +339.8 / +395.3 ps    >= 0
clock skew at the registers        39.4 ps
port skew                          14.3 ps
clock-pin slew at TT               33.3 ps               at most 60 ps
power, workload                    45.3 mW
memory power                       28.0 mW               14 x 2 mW
placed cells                       67,014                about 50,000
die                                190.08 x 138.24 um    1.4:1
================================== ===================== ====================================

Misses
------

* ``electrical``, ``slew/func/SS`` and ``slew/shift/SS``: ten pins over the 320 ps limit, the worst
  at 330.3 ps (``rebuffer904/A``). A repair of those nets in the ECO stage should clear them.
* ``electrical``, ``port_buffers``: the eight scan outputs are driven by the AND with scan_en that
  keeps them low in functional mode, with no buffer between the gate and the port. A buffer after
  the gate is the fix.
* ``ir``: the run read feed points of an earlier, larger die, which lie on no wire. The feed points
  are now generated from the grid (``signoff/power_sources.toml``). A second run of the power and IR
  checks with them (``--only power,ir --record``) passed power again and analysed VDD::

      Total power      : 4.53e-02 W
      Worstcase IR drop: 3.50e-02 V
      Percentage drop  : 4.99 %

  These lines were read from the solver's log while the check was still running, and they belong to
  the first of its solves, in which the north feed points hold no node and are dropped. The figure of
  35.0 mV is therefore that of straps fed from the south alone, not the check's result. The completed
  check, on a rebuild with the same grid and feed points, gave 6.14 mV on VDD and 6.36 mV on VSS
  (``2026-12-21-scan-enable-and-ir.rst``).
* ``record``: ``runs/signoff.csv`` has no row yet. It is written by a whole run with ``--record``.
* ``goals``: the iteration goal, open as listed (1054 cycles with one check-node unit).

Memory power came to 28.0 mW, the specification's 14 x 2 mW, so the memory Liberty copy without its
power groups works as the review asked.
