=============
Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who worked
concrete cases through it and recomputed its budgets. Rows 1 to 9 come from that review. Rows 10 to
13 come from a second review of the algorithm, the streams and the resets, made after the plan was
fixed. Every finding held, and the specification carries the fixes.

The model tests are in ``model/tests/``, and ``+test=NAME`` is a run of ``tb/ldpc_dec_tb.sv``.
No test or run in the last column has a recorded result yet, because the tests, the testbench and
the flow are still being written. The rows marked "to come" also need the first run of the full
flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 33 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Sign-off adds the specification's 2 mW per memory to the Liberty's own power of about 5 mW
       (1.345 pJ per clock edge), so the memories count 98 mW and the IR drop comes to about 38 mV
       against 21 mV.
     - high
     - The flow builds a copy of the memory Liberty without power and leakage groups, and the flow
       and sign-off read that copy. 2 mW is then each memory's whole power.
     - The memory Liberty copy written by ``scripts/memory_lib.py``, which holds no power or leakage
       groups. The sign-off power check, which must show about 28 mW of macro power (to come with
       the first full run).
   * - 2
     - With M7 alone and stock M6, the drop in the central band, where the logic sits, is about
       23 mV (3.3%). The plan also credited clock gating to CNU stages that run every cycle.
     - high
     - M5 straps of 0.216 um every 2.16 um per net over the whole core and the macros, joined by M6,
       for about 15 to 18 mV. Only the VN and presort stages are counted as gated.
     - The IR derivation in the specification. The sign-off power and ir checks with power.sources
       at the north and south ends of the M7 straps (to come with the first full run).
   * - 3
     - A 9-bit cost and a 4-bit tag do not fit 8 syndromes in 128 bits. One saturating width for
       posteriors and messages breaks the layered subtraction (50 + 40 stored as 63 comes back as
       23).
     - high
     - Two widths. A stored syndrome is 6-bit GF, 6-bit cost and 4-bit tag with one deviation.
       Posterior costs are 8 bits and saturate at 255. A message cost saturates once, when it enters
       the grid, and that value is both merged and stored.
     - test_word_formats, test_saturation, +test=fullscale against the model.
   * - 4
     - Two edges deviate by the same difference. Only the cheaper copy is kept with its own tag, so
       the edge that owns it falls back to the default cost for that value.
     - medium
     - None to the architecture. A syndrome carries one deviation, and the model follows the same
       rule as the RTL. Removal now comes ahead of selection (row 12).
     - test_duplicate_removal, +test=duplicate.
   * - 5
     - Frame done crosses as a toggle. A reset of one side alone leaves the two copies unequal, and
       a false done event follows the release.
     - medium
     - Events cross as pulses of exactly one axi cycle, idle at 0. Configuration crosses as levels
       sampled at a frame's start.
     - +test=reset_core, +test=reset_axi (status and irq in the first cycle after release).
   * - 6
     - A registered tready stays high in the first reset cycle and a beat is lost. After a core
       reset the demodulator resumes mid-frame and every later frame is out of step.
     - medium
     - Each ready and valid output is ANDed with a registered reset copy at the port. A frame ends
       on tlast, and one that is not 192 beats is dropped and counted.
     - +test=reset_core, +test=reset_axi (a transfer offered in the first reset cycle),
       +test=malformed.
   * - 7
     - A same-address read and write flagged as an error stops gate-level runs from all ones at the
       first cycle, and scan shift hits it about once in 512 cycles per memory.
     - medium
     - The memory model returns the old word and never stops. The wrapper's assertion is armed only
       after the first reset and with scan_en low, and the memory enables are held off in shift.
     - The sign-off gatesim check from random and all-ones starts, and the scan-shift simulation
       (both to come).
   * - 8
     - With one CNU an iteration takes about 1,060 cycles, which the 560-cycle goal rejects, though
       one unit is allowed. A cells ceiling of 100,000 lets synthesis reach 150,000 cells.
     - medium
     - The 560-cycle goal holds for two units and is restated if synthesis leads to one. The ceiling
       stays at twice the plan, and the placed-instance count is tracked at every run.
     - The sign-off goals check on bench_iteration_cycles, read from PERF_ITERATION in
       +test=workload, and the placed-instance count in runs/ (to come).
   * - 9
     - Counted from the issue register, the round trip is 24 cycles with no margin. Each memory input
       needs about 32 ps of hold delay at the fast corner, some 3,400 hold buffers, and tied write
       masks add 896 tie cells.
     - medium
     - The round trip is counted from the bank's read-address edge to its write edge (now 22 cycles,
       margin 2). Memory clock pins are tapped about 40 ps early, and the write mask follows the
       write enable.
     - bench_round_trip_cycles, read from PERF_ROUND_TRIP in +test=workload, and the hold-buffer
       count after clock tree synthesis in runs/ (to come).
   * - 10
     - A value that the posterior did not keep comes back with the default VN cost. The next
       subtraction of the other layer's default makes its cost negative, and it wrongly becomes the
       best candidate.
     - high
     - Four skip flags in the symbol word mark such candidates, and their next subtraction is
       skipped. Posterior costs go to 8 bits to make room (4 x 6 + 3 x 8 + 2 x 6 + 4 = 64 bits).
     - test_skip_flag, and the bit-exact runs +test=workload, +test=nonconverge and
       +test=fullscale.
   * - 11
     - A core reset while decisions are being sent leaves a packet without tlast, and the consumer
       joins it to the next packet.
     - medium
     - After every core reset the decision port first sends a status beat with aborted = 1 and tlast.
     - +test=reset_core.
   * - 12
     - A duplicate found after selection leaves the check with 7 distinct syndromes in 8 cycles and
       one slot lost.
     - medium
     - Duplicates are removed among the grid rows before selection.
     - test_duplicate_removal, +test=duplicate.
   * - 13
     - Drop events in consecutive core cycles merge into one axi pulse and are counted once.
     - low
     - tready is low for a cycle after a dropped frame's tlast, so drops are at least two core cycles
       apart and each reaches its own axi edge.
     - +test=malformed (four one-beat frames count 4).
