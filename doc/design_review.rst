=============
Design review
=============

The plan was reviewed against the requirements before design work started, by reviewers who worked
concrete cases through it and recomputed its budgets. Rows 1 to 9 come from that review. Rows 10 to
13 come from a second review of the algorithm, the streams and the resets, made after the plan was
fixed. Row 14 concerns the code table, which was replaced after the plan. Rows 15 to 24 come from a
review of the landed layout, scripts, tests and documents of commit 5a7b723. Every finding held, and
the specification carries the fixes. Rows 25 to 28 come from a review of commit 0690049, release
1.0. Rows 29 to 34 are the hazards of ECO 1, which adds the failed-frame interrupt and counter
(doc/interface.rst, revision 1.1), each with the test or run that covers it. The tests of rows 29 to
33 are runs of the testbench of release 1.1, which ECO 1 patched and which is now the locked
testbench, on the RTL of release 1.1. Rows 35 to 38 come from a review of the release 1.2 plan, a
respin of the 1.1 function with power and area recovered, and rows 39 to 44 are the hazards of that
respin. Rows 45 to 48 come from a review of release 1.2, rows 49 to 53 from a review of the plan of
the two-unit derivative ``ldpc_dec_dual`` (release 2.0), and rows 54 to 58 are the hazards of the
derivative. Rows 59 to 63 are the hazards of release 2.1, which repairs the register block's write
channels and lays out both blocks again, and row 64 is the hazard of release 2.2, which lays out
``ldpc_dec`` again with its memory taps hung again on the detailed routes.

The model tests are in ``model/tests/``, and ``+test=NAME`` is a run of ``tb/ldpc_dec_tb.sv``. The
last column gives the state of the checks named in the row. "Passes" means that every named test or
run passes on the current RTL, "not run" that the check needs a flow stage that has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 27 7 27 25 10

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - 1
     - Sign-off adds the specification's 2 mW per memory to the Liberty's own power of about 5 mW
       (1.345 pJ per clock edge), so the memories count 98 mW and the IR drop comes to about 38 mV
       against 21 mV.
     - high
     - The flow builds a copy of the memory Liberty without power and leakage groups, and the flow
       and sign-off read that copy. 2 mW is then each memory's whole power.
     - The memory Liberty copy written by ``scripts/memory_lib.py``. The sign-off power check, which
       must show about 28 mW of macro power.
     - Passes. The first whole sign-off run shows 28.0 mW of memory power in 45.3 mW
       (runs/2026-12-21-first-signoff.rst), and the recorded run 28.0 mW in 45.1 mW
       (runs/2026-12-21-recorded-signoff.rst).
   * - 2
     - With M7 alone and stock M6, the drop in the central band, where the logic sits, is about
       23 mV (3.3%). The plan also credited clock gating to CNU stages that run every cycle.
     - high
     - M5 straps of 0.216 um every 2.16 um per net over the whole core and the memories, joined by
       M6, for about 15 to 18 mV. Only the VN and presort stages are counted as gated.
     - The IR derivation in the specification. The sign-off power and IR checks with their sources
       at the north and south ends of the M7 straps, which come with the first full sign-off run.
     - Passes. With the feed points at the north and south strap ends, VDD drops 6.27 mV (0.90%) and
       VSS 6.07 mV (0.87%) against 21 mV (runs/2026-12-21-recorded-signoff.rst), below the estimate
       of 13 to 18 mV because the memories draw next to the feed points. An earlier 35.0 mV was the
       solver's first round, with the north feed points dropped
       (runs/2026-12-21-scan-enable-and-ir.rst).
   * - 3
     - A 9-bit cost and a 4-bit tag do not fit 8 syndromes in 128 bits. One saturating width for
       posteriors and messages breaks the layered subtraction (50 + 40 stored as 63 comes back as
       23).
     - high
     - Two widths. A stored syndrome is 6-bit GF, 6-bit cost and 4-bit tag with one deviation.
       Posterior costs are 8 bits and saturate at 255. A message cost saturates once, when it enters
       the grid, and that value is both merged and stored.
     - test_posterior_field_positions, test_message_slots_and_halves, test_syndrome_fields,
       test_posterior_costs_saturate_at_255, test_subtraction_removes_the_stored_message_cost,
       +test=fullscale against the model.
     - Passes.
   * - 4
     - Two edges deviate by the same difference. Only the cheaper copy is kept with its own tag, so
       the edge that owns it falls back to the default cost for that value.
     - medium
     - None to the architecture. A syndrome carries one deviation, and the model follows the same
       rule as the RTL. Removal now comes ahead of selection (row 12).
     - test_forced_duplicate_keeps_the_cheaper_entry, test_forced_duplicate_tie_goes_to_the_first_row,
       +test=duplicate.
     - Passes.
   * - 5
     - Frame done crosses as a toggle. A reset of one side alone leaves the two copies unequal, and
       a false done event follows the release.
     - medium
     - Events cross as pulses of exactly one axi cycle, idle at 0. Configuration crosses as levels
       sampled at a frame's start.
     - +test=reset_core, +test=reset_axi (status and irq in the first cycle after release).
     - Passes.
   * - 6
     - A registered tready stays high in the first reset cycle and a beat is lost. After a core
       reset the demodulator resumes mid-frame and every later frame is out of step.
     - medium
     - Each ready and valid output is ANDed with a registered reset copy at the port. A frame ends
       on tlast, and one that is not 192 beats is dropped and counted.
     - +test=reset_core, +test=reset_axi (a transfer offered in the first reset cycle),
       +test=malformed.
     - Passes.
   * - 7
     - A same-address read and write flagged as an error stops gate-level runs from all ones at the
       first cycle, and scan shift hits it about once in 512 cycles per memory.
     - medium
     - The memory model returns the old word and never stops. The wrapper's assertion is armed only
       after the first reset and with scan_en low, and the memory enables are held off in shift.
     - The sign-off gate-level simulation from random and all-ones starts, and the scan-shift
       simulation (``make scan-shift``).
     - Passes. Gate-level simulation of every run passes on the synthesized and the final netlist
       from three random starts and all ones, and the scan-shift simulation passes on the final
       netlist (runs/2026-12-21-recorded-signoff.rst).
   * - 8
     - With one CNU an iteration takes about 1,060 cycles, which the 560-cycle goal rejects, though
       one unit is allowed. A cells ceiling of 100,000 lets synthesis reach 150,000 cells.
     - medium
     - The case is now real. The first synthesis gave about 46,000 cells per unit, and ``N_CNU`` is 1,
       the count nearest the planned size. The iteration goal for one unit is restated as
       2 x (64 x 8 + 24) = 1,072 cycles, and the 560-cycle goal stays the figure for two units. The
       ceiling stays at twice the plan, and the placed-instance count is recorded at every run in
       ``runs/``.
     - bench_iteration_cycles, read from PERF_ITERATION in +test=workload. The synthesis and
       placement records in ``runs/``.
     - Measured, 1,054 cycles against the restated 1,072.
   * - 9
     - Counted from the issue register, the round trip is 24 cycles with no margin. Each memory input
       needs about 32 ps of hold delay at the fast corner, some 3,400 hold buffers, and tied write
       masks add 896 tie cells.
     - medium
     - The round trip is counted from the bank's read-address edge to its write edge (now 22 cycles,
       margin 2). Memory clock pins are tapped about 40 ps early, and the write mask follows the
       write enable.
     - bench_round_trip_cycles, read from PERF_ROUND_TRIP in +test=workload. The hold-buffer count
       after clock tree synthesis.
     - Round trip measured, 22 cycles. On the layout of 3fb0279, 1,846 hold buffers after the clock
       tree and 1,440 more after global routing (runs/2026-12-21-scan-enable-and-ir.rst). The memory
       clock pins lead their input registers by 3.2 to 27.2 ps at FF, short of the planned 40 ps,
       which row 16 takes up.
   * - 10
     - A value that the posterior did not keep comes back with the default VN cost. The next
       subtraction of the other layer's default makes its cost negative, and it wrongly becomes the
       best candidate.
     - high
     - Four skip flags in the symbol word mark such candidates, and their next subtraction is
       skipped. Posterior costs go to 8 bits to make room (4 x 6 + 3 x 8 + 2 x 6 + 4 = 64 bits).
     - test_flagged_candidate_skips_its_next_subtraction, and the bit-exact runs +test=workload,
       +test=nonconverge, +test=fullscale and +test=partial.
     - Passes.
   * - 11
     - A core reset while decisions are being sent leaves a packet without tlast, and the consumer
       joins it to the next packet.
     - medium
     - After every core reset the decision port first sends a status beat with aborted = 1 and tlast.
     - +test=reset_core.
     - Passes.
   * - 12
     - A duplicate found after selection leaves the check with 7 distinct syndromes in 8 cycles and
       one slot lost.
     - medium
     - Duplicates are removed among the grid rows before selection.
     - test_forced_duplicate_keeps_the_cheaper_entry, test_forced_duplicate_tie_goes_to_the_first_row,
       +test=duplicate, make syndrome-order.
     - Passes.
   * - 13
     - Drop events in consecutive core cycles merge into one axi pulse and are counted once.
     - low
     - tready is low for a cycle after a dropped frame's tlast, so drops are at least two core cycles
       apart and each reaches its own axi edge.
     - +test=malformed (four one-beat frames count 4).
     - Passes.
   * - 14
     - The first code table was linear in the column index. Every 4-cycle of the check graph then
       had a coefficient-ratio product of one and closed a weight-4 codeword.
     - high
     - The table comes from a seeded search that rejects weight-4 codewords and keeps the draw with
       the fewest weight-6 walks. The model checks the rules whenever it loads the table.
     - test_rules_reject_a_weight_four_codeword.
     - Passes.
   * - 15
     - axi_clk reaches its registers about 230 ps (SS) and 135 ps (FF) ahead of core_clk, and the
       two clocks share their rising edges, so the offset falls on every crossing and on the top.
     - medium
     - A chain of tree buffers at the axi_clk root, sized one buffer at a time after the memory
       taps, brings the mean insertions within 10 ps at both corners.
     - The clock report of every stage (``clock insertion`` lines) and the recorded sign-off's
       clocks check (runs/2026-12-21-clock-balance-and-memory-taps.rst,
       runs/2026-12-21-release-signoff.rst).
     - Passes.
   * - 16
     - The memory clock pins lead their bank-side input registers by 3.2 to 27.2 ps at FF against the
       planned 40 ps, and hold repair adds about 3,300 buffers.
     - medium
     - Taps may sit one tree level higher, and a tap's score counts the delay that it adds to its
       net. The leads reach about 40 ps on 13 of 14 memories. The hold buffers turned out to sit on
       the scan shift paths (three quarters) and lane registers, with almost none at the memories.
     - The memory lines of the clock report, and the hold-buffer counts traced to their ends
       (runs/2026-12-21-clock-balance-and-memory-taps.rst).
     - Passes. Leads and counts in the release record.
   * - 17
     - Setup slack at sign-off fell from +59.0 to +37.8 ps when the layout freed scan_en, and the
       cause was not traced.
     - low
     - Timed in the layout, the scan_en paths to scan_out[7] and the memory enables became the
       worst ends of repair. The layout constraints now cut every path from scan_en, which both
       sign-off modes hold constant.
     - Sign-off's slack on layouts of four placement seeds for each set of constraints
       (runs/2026-12-21-scan-enable-paths.rst).
     - Passes.
   * - 18
     - The hand-off SDC files source the sign-off command's helper from its install location,
       which chip integration will not have.
     - medium
     - ``make views`` writes each mode's constraints for each corner from a timing session on the
       final database, with the port budgets as numbers.
     - The views check, which fails on any command that reads another file and reads each file
       in a plain timer with the netlist and that corner's Liberty.
     - Passes.
   * - 19
     - The fast timing view shows -1.0 ps of hold at scan_in[0] with no input driver, so the top
       would inherit a negative margin.
     - medium
     - The layout repairs input hold as if every input arrived 15 ps early, more than the 13.4 ps
       that the sign-off driver is worth at any input. The views read the parasitics before the
       constraints.
     - The hold report of the fast timing view's session, with 0 ps minimum input delay and no
       driver (runs/2026-12-21-input-hold.rst).
     - Passes.
   * - 20
     - DRC ran on 56 of the die's 280 windows, the command's default draw.
     - low
     - Four more draws of windows on the release layout.
     - ``signoff run --only drc`` with four other seeds (runs/2026-12-21-release-signoff.rst).
     - Passes on 172 of 280 windows in five draws. The other 108 are not checked.
   * - 21
     - Four mutant survivors (13, 17, 26, 98) were answered by reading only.
     - medium
     - Unit tests catch each one on a mutated copy of the RTL. The sign-off testbench still cannot
       observe them at the ports.
     - ``make mutant-tests``, ``tests/cnu``, ``tests/feed``.
     - Passes. Still survivors of the sign-off draw.
   * - 22
     - The requirements name an insertion sorter, and the design has none.
     - low
     - Duplicates are removed among the grid rows ahead of selection, and the selection emits in cost
       order, so no sorter is needed. The specification states the departure.
     - ``make syndrome-order``, over every check of the 12 testbench runs.
     - Passes.
   * - 23
     - The specification plans about 50,000 placed instances, and the block places about 66,000.
     - low
     - The planned size is corrected with its reason (a CNU costs about 46,000 cells against the
       plan's 20,000). The design is neither padded nor cut.
     - The placed-cell count of each run in ``runs/``.
     - Corrected.
   * - 24
     - The README's picture shows the placed design, not the signed-off layout.
     - low
     - ``make picture`` draws the routed block with its pins, memory rows and M5 and M6 grid.
       Excerpts of the worst paths stand beside the release record.
     - The release record.
     - Done.
   * - 25
     - The axi_clk pin may lag the core_clk pin by only 7 ps at FF in release 1.0. Its worst hold
       path (+7.8 ps) runs from core_clk to axi_clk, and a top cannot promise that alignment.
     - high
     - ECO 1 adds hold delay at the 36 core-to-axi endpoints under 32 ps at FF, with the clock trees
       unchanged. A shift of the axi_clk root chain was rejected, because it moves every AXI port's
       timing and cannot give 25 ps both ways (axi-to-core hold is only 45.8 ps at FF).
     - Sign-off timing of ECO 1 and ``make clock-crossing`` on its views,
       runs/2026-12-22-eco1.rst.
     - Met in release 1.1 (ec9ebfb): lag 42 ps and lead 53 ps at FF, 84 and 119 ps at SS.
   * - 26
     - The runs table gave one Area column with figures of three kinds (synthesis 12,152, placement
       13,248, sign-off 9,954 um2) and no definition.
     - low
     - The column is split by stage, and each figure is defined under the table.
     - runs/README.rst
     - Done.
   * - 27
     - The README's target table said "DRC and LVS pass", while the kit has no LVS deck and sign-off
       traces metal to the cells' pins.
     - low
     - The row names the checks that ran: the router's own DRC count, sign-off's DRC deck on sampled
       windows and its connectivity trace.
     - README.md
     - Done.
   * - 28
     - About 4,200 hold buffers, three fifths on scan shift paths, and memory clock taps that lead by
       10.8 to 71.3 ps, are left from release 1.0.
     - medium
     - Left for a later recovery job. ECO 1 changes none of them, and adds only the hold cells of
       row 25.
     - Frozen figures of ECO 1 (no cell moved, none resized).
     - Open.
   * - 29
     - A failing frame is also a decoded one. A converging and a failing frame decided back to back
       could pass the wrong converged level to the event of the other.
     - medium
     - The failed event is the done event qualified by the converged level that the scheduler loads
       with the frame's decision, which holds until the next decision.
     - +test=nonconverge (failing, converging and failing frames back to back)
     - Passes.
   * - 30
     - A failed and a dropped event at the same edge.
     - medium
     - Each sets its own status bit and counts in its own counter.
     - +test=nonconverge (a one-beat frame's drop timed onto a failing frame's done edge, once with
       each enable)
     - Passes.
   * - 31
     - A W1C of ``failed`` at the edge at which the hardware sets it.
     - medium
     - The set wins, as for the other two bits.
     - +test=regs
     - Passes.
   * - 32
     - FRAMES_FAILED across axi_rst_n while frames decode, and a read in the first cycle after it.
     - medium
     - The counter and the bit are reset with the other registers, and the read returns 0.
     - +test=reset_axi
     - Passes.
   * - 33
     - The done event of a failing frame raised just before a core reset. A converged level cleared by
       the reset would count the frame wrongly.
     - high
     - The converged level has no reset, so the pulse that finishes after the reset still reports its
       own frame.
     - +test=reset_core (one-cycle core resets swept across a failing frame's done event)
     - Passes.
   * - 34
     - The failed counter adds a path from the core's converged level to 34 new axi_clk registers,
       and the new flops enter the axi_clk tree and scan chain of a frozen layout.
     - medium
     - The path is timed as a synchronous crossing, repaired with the other core-to-axi paths, and
       the new flops join the chain beside the registers whose clock net they share.
     - Sign-off of ECO 1 (timing, crossings, equivalence, frozen) and ``make eco1-checks`` (scan
       shift through every chain), runs/2026-12-22-release-1.1.rst.
     - Passes in release 1.1 (ec9ebfb).

   * - 35
     - The floorplan sized the die from the synthesized area at 50%, which gives 1.1's die only for
       7,943 to 8,564 um2 of cells. Clock gating removes some 210 to 330 um2, so the die could step
       down to 184.896 x 129.600 um, pass the floorplan check, and change the abstract.
     - high
     - The die and core are set in the flow at 1.1's figures, and the floorplan check holds them
       exactly (seen to fail on a 184.896 x 129.600 um die). The starting utilization (48.2%) is
       reported against the 50% +/- 2.5% band.
     - ``make floorplan-check`` on the first 1.2 placement; the abstract's checksum against 1.1's,
       runs/2026-12-23-release-1.2.rst
     - Passes in release 1.2 (1e66450).
   * - 36
     - The 25 ps offset between the clock pins came from ECO 1's hold repair, which leaves the main
       line. Without a crossing margin in the main repair, the FF core-to-axi hold falls back
       toward 1.0's +7.8 ps.
     - high
     - The main flow's hold repair, after the tree and on the global routes, gives the paths between
       the two clocks 32 ps more hold uncertainty in both directions and takes it off before writing.
     - Sign-off's slacks between the clocks and ``make clock-crossing`` (fails under 25 ps each
       way, seen to fail on the 1.0 views) on the routed 1.2 layout
     - Passes in release 1.2 (1e66450).
   * - 37
     - An IR target of 1.0% per rail is looser than 1.1's 0.88% and 0.95%. A block at 7.00 mV with
       the top's 14.36 mV makes 21.36 mV, over 3% of 0.7 V.
     - medium
     - Each rail at most its 1.1 figure (VDD 6.16 mV, VSS 6.645 mV); sign-off's goal holds the larger.
     - Sign-off's IR figures per rail on 1.2
     - VSS 6.04 mV passes; VDD 6.17 mV is 0.01 mV over, open in ``signoff/pending`` after three
       placements of the memory tap at its worst point (runs/2026-12-23-release-1.2.rst).
   * - 38
     - With the lock on the 1.1 sources, a checkout of ec9ebfb beside the new lock fails the lock
       check on ``axil_regs.sv`` and the testbench, and can't repeat its verdicts.
     - medium
     - Releases 1.0 and 1.1 are rebuilt from a clean checkout of ec9ebfb in a folder with no shared
       lock beside it. The rebuild is held to the recorded verdicts and the views' checksums.
     - The rebuild of ec9ebfb in runs/2026-12-23-release-1.2.rst: both manifests and every row of
       runs/signoff.csv repeated
     - Passes.
   * - 39
     - An inferred clock gate leaves synthesis with its test enable tied low, so shift would stop at
       its 7 or 8 flops.
     - high
     - The flow joins every gate's test enable to scan_en after the floorplan and removes the tie
       cells left driving nothing; the floorplan check follows scan_en to all 310 gates.
     - ``make floorplan-check``; ``make scan-shift`` through all 8 chains of the final netlist
     - Passes in release 1.2 (1e66450).
   * - 40
     - Clock gates move registers from multiplexed enables to gated clocks, which sign-off's
       equivalence must follow, and change the activity that power is judged on.
     - medium
     - Synthesis writes the gating hints; the equivalence check takes gates as enables. Sign-off's gate-level
       workload gives the gated clocks' activity.
     - ``make equiv`` and ``make equiv-placed`` (CI); sign-off equiv, rtl, gatesim and power
     - Passes in release 1.2 (1e66450).
   * - 41
     - Chains are stitched again after the tree and on the routes, so the placed chains that the
       floorplan check reads are not the final ones.
     - medium
     - The restitch keeps each chain's strip of flops, so lengths stay balanced, and reconnects the
       scan-out gate to the new last flop.
     - ``make scan-shift`` on the final netlist, all 8 chains
     - Passes in release 1.2 (1e66450).
   * - 42
     - Memory taps moved on the routes change the memories' clocks after the tree stage's hold
       repair, and the routes' estimate may still differ from extraction.
     - medium
     - The route stage repairs hold after the taps settle; the leads are read again on the router's
       extraction.
     - ``make memory-leads`` (30 to 50 ps at FF); sign-off hold at FF in both modes
     - Passes in release 1.2 (1e66450).
   * - 43
     - Gated branches and the new taps could move each clock's insertion, which the top's tree is
       balanced against.
     - medium
     - Sign-off goals hold each clock's insertion at SS and FF within 25 ps of 1.1's.
     - Sign-off goals on 1.2
     - Passes in release 1.2 (1e66450).
   * - 44
     - The crossing margin is applied as extra inter-clock uncertainty in the repair session; left
       in place, it would reach the written SDC and the views.
     - low
     - The uncertainty is set back to 8 ps right after each repair, before the stage writes.
     - The SDC that the tree and route stages write (``4_cts.sdc``, ``5_1_grt.sdc``), read on the
       layout of run J: every hold uncertainty is 8 ps, the inter-clock ones included. The views'
       SDCs are written from ``constraints/`` in sessions of their own.
     - Passes (run J of runs/2026-12-22-respin-layouts.rst).
   * - 45
     - The DRC seeds of the release 1.2 record were picked with a prediction of sign-off's draw,
       built outside the project from the sign-off command's installed source. The command is not
       read, copied or predicted.
     - high
     - From release 2.0 a DRC record holds the default draw and ``--seed 1``, ``--seed 2`` and so on
       in order, as many as time allows, and lists the windows that were drawn and those that were
       not. The 1.2 record carries a correction: its seed choice and its description of how the draw
       weighs windows came from that reading and are withdrawn.
     - The DRC section of runs/2026-12-23-release-2.0.rst
     - Done in the 2.0 record: the default draw and ``--seed 1`` of the derivative (148 of 408
       windows, clean, 260 not checked) and the default draw of ``ldpc_dec``; ``--seed 2`` was
       stopped unfinished.
   * - 46
     - ``scripts/drc_windows.py`` named a clip's window by a vote of its vias, which named window
       3,11 of the 1.0 and 1.1 clips as 2,11: a clip holds wiring up to 0.6 um outside its window,
       and a clip with few vias can have most of them in that margin.
     - medium
     - The window is named from the clip's own extent: the smallest box that every wire and via
       reaches into must fit exactly one window grown by 0.6 um, or the script fails (42fc179).
     - ``make drc-windows-test`` (in ``make test``): a drawn clip of window 3,11 of the
       derivative's die with three of its four vias in the margin inside 2,11 must be named 3,11,
       and a clip with wiring across two windows must fail. The via-vote version of d3911a3 names
       the first 2,11 and passes the second, so the test fails on it.
     - Passes (ebebb32).
   * - 47
     - The route stage logged its memory tap choice under the label of the tree stage, so a log
       reader could not tell the two choices apart.
     - low
     - The tap script labels its lines with the stage that runs it (``cts memory tap:`` and ``grt
       memory tap:``), and the route stage's trims likewise.
     - The layout logs of the release 2.0 run (``4_1_cts.log``, ``5_1_grt.log``) of both designs
     - Passes in release 2.0 (70dc59e).
   * - 48
     - The tree stage sized many clock gates up (ICGx8DC, some SLVT), so the 300 gates of release 1.2
       take 0.71 mW.
     - medium
     - Read on run 1 of the derivative: the repair sizes gates with every other cell, both where
       their registers launch paths with little slack and where their load needs no more than x2.
       In the derivative each gate gets the smallest LVT ICG that holds its output slew to 40 ps at
       SS and is kept from the repairs. ``ldpc_dec`` keeps 1.2's gates, because its views must not
       change.
     - runs/2026-12-23-dual-layouts.rst (runs 1 and 2); the gate power of the derivative's release
       layout (``make breakdown``)
     - The derivative's 473 gates, all LVT, take 0.89 mW (1.9 uW a gate) on its release layout
       (70dc59e), against 0.71 mW for the 310 gates of ``ldpc_dec`` (2.3 uW a gate). Open for
       ``ldpc_dec``, whose gates stay as released.
   * - 49
     - Adding the derivative's defines to the locked testbench breaks the lock for both designs.
     - high
     - The testbench left the lock for this job (the lock's ``tb/pending``). It takes two defines,
       the top and the expected iteration cycles, with defaults ``ldpc_dec`` and 1,054; nothing else
       changed.
     - ``signoff run --only lock,design,bench`` on both configurations (in ``make ci``); the twelve
       ``ldpc_dec`` run logs of sign-off's bench with the testbench of d3911a3 and of the release
       commit, compared line by line
     - Passes. The twelve logs differ only in the line number of ``$finish`` and Verilator's wall
       time lines (runs/2026-12-23-release-2.0.rst).
   * - 50
     - 1.x's placement density, 0.46, is below the derivative's own fill of its free area (about
       0.52) and would stop the placer, and a fill over 1.x's had never been routed.
     - high
     - The derivative's density is 0.56, from its own free area (specification, Floorplan of the
       derivative). The outline was judged at global route and on detailed routes before it was
       frozen.
     - The derivative's first global and detailed routes (runs/2026-12-23-dual-layouts.rst) and the
       release layout
     - Passes: every layout of the derivative routed with no detailed-route violation; the release
       layout's global route ended with 18 gcell edges over the router's adjusted capacity, all with free tracks.
   * - 51
     - The plan's first outline, 235.008 x 164.160 um, is 2.3% over 1.4:1 and breaks the 2% rule.
     - medium
     - Die 233.280 x 164.160 um (1.421:1), core 228.960 x 159.840 um, set in the derivative's
       settings and held exactly by the floorplan check.
     - ``make floorplan-check`` on the derivative's placement, in ``make ci`` and in ``make signoff``
     - Passes in release 2.0 (70dc59e): 50.5% at the start.
   * - 52
     - The shared scripts held 1.x's constants (outline, hold-cell bound, cell name of the views,
       linked top, log folder), so each would fail on the derivative or pass on the wrong design.
     - high
     - Every script takes the design and cell name, outline, bounds and build folder from the
       design's settings file (``flow/designs/``). The derivative's hold-cell bound is 2,800.
     - Every project check run on both layouts by ``make signoff``
     - Passes in release 2.0 (70dc59e): every project check passed on both layouts in one
       ``make signoff``.
   * - 53
     - The plan's IR estimate scaled 1.2's drop by the height and gave 9 mV; a band model gives about
       11.4 mV, and a top given 12 mV would pass 21 mV in total.
     - high
     - The block's share is 1.5% (10.5 mV per rail, a goal of the derivative's limits), and the
       integration notes give the top its share from the measured drop.
     - Sign-off's IR figures per rail on the derivative; doc/integration.rst
     - Passes in release 2.0 (70dc59e): VDD 7.61 mV, VSS 7.81 mV against 10.5 mV, with 1.x's
       straps; the top keeps 13.19 mV (doc/integration.rst).
   * - 54
     - A trim buffer in front of a memory that leads by too much adds its own delay and slew: the
       memory's two clock pins take 50 fF, and a BUFx2 took one lead from 48.6 to -11.3 ps at FF.
     - high
     - A memory over 47 ps gets the weaker tap buffer (BUFx10, BUFx8, BUFx6f or BUFx4) that brings
       its lead closest to 42 ps, and no buffer is added.
     - ``make memory-leads`` (30 to 50 ps at FF) on the derivative's release layout; sign-off hold
     - Passes in release 2.0 (70dc59e): four taps weakened on the global routes (BUFx8 twice,
       BUFx4 twice), every lead at FF within 31.4 to 44.5 ps.
   * - 55
     - The derivative's tree is a level deeper than that of ``ldpc_dec`` (insertion 322 against
       254 ps at SS), so taps on the four nets nearest the leaf came 25 ps late for three memories.
     - medium
     - A tap may hang on the fifth net up (``MEMORY_CLOCK_LEVELS = 5``), and the route stage weakens
       taps that then lead by too much.
     - ``make memory-leads`` on the derivative; sign-off setup and hold at both corners
     - Passes in release 2.0 (70dc59e): leads 31.4 to 44.5 ps at FF; sign-off setup +63.8 ps
       at SS, hold +2.6 ps at FF.
   * - 56
     - The units are placed freely and interleave bank by bank across the band, rather than split
       into halves, so a unit's lanes spread over the whole band and the check banks sit far from
       some of their lanes.
     - medium
     - No regions: the global routes showed no overflow and the detailed routes no violation, and
       setup closed. The picture with each unit in its own colour is kept in the records.
     - ``make unit-picture``; the global-route overflow and sign-off setup of the release layout
     - Passes in release 2.0 (70dc59e): 18 gcell edges over the adjusted capacity, all with
       free tracks, no detailed-route violation, setup +63.8 ps. No region was tried, so what one
       would gain is not known.
   * - 57
     - The sign-off draw of mutants on the derivative leaves 18, 94, 99, 105 and 108 alive: a
       dropped-event pulse, a memory read strobe, two check-node output holds and the round-trip
       marker, none of which the testbench sees at the ports.
     - medium
     - Unit tests of the memory wrapper (``tests/bank``), of the check-node unit's output hold
       (``tests/hold``) and of the top's round trip and drop count (``tests/top``) catch each on a
       mutated copy of the RTL. Sign-off's score counts only its own testbench, so they stay
       survivors there.
     - ``make mutant-tests`` (11 of 11 caught) and ``make test``, in ``make ci``
     - Passes (70dc59e).
   * - 58
     - At about 120,000 placed cells the derivative's sign-off could run out of the machine's 48 GB,
       and a layout repeats exactly only at a fixed thread count.
     - medium
     - The derivative's sign-off runs four tools at once and alone; the designs are signed off one
       after the other. Its layout threads are pinned at eight in its settings.
     - The memory in use during the release run's sign-off of the derivative, sampled every 20 s
     - Measured: during the release run's sign-off of the derivative the machine's memory in
       use peaked at 26.8 of 47 GB, with a DRC draw of the derivative running beside it; the first
       sign-off of the derivative, beside the CI run and a layout, peaked at 29.5 GB.
   * - 59
     - An AXI4-Lite master offers the write address in one cycle and the data in the next (or the
       other way round). Both handshakes complete, the write is never performed and bvalid never
       rises, so the master waits for ever.
     - high
     - The write address and data channels are taken on their own handshakes, each with its own
       registered ready, and the first beat is held until the other is in. The write takes effect
       at the edge that takes the second beat.
     - +test=regs, split writes one and three axi cycles apart in both orders, an unmapped address
       among them; fails on the register block of release 2.0 (19 errors)
     - Passes (975c689).
   * - 60
     - The edge at which a split write takes effect meets a read of the same register, or a
       hardware set of the IRQ_STATUS bit that it clears.
     - medium
     - The read returns the value before the write, and the set wins over the clear, as for a write
       whose beats come together (``interface.rst``, Where requests meet).
     - +test=regs, a read beside the second beat of two split writes, and the IRQ_STATUS clear
       against a done event
     - Passes (975c689).
   * - 61
     - A shift path between flops on different branches of the tree loses about 9 ps of hold from
       the global routes, where the last repair ran with a 5 ps margin, to the extracted detailed
       routes: sign-off read -0.65 ps at FF on one layout of ``ldpc_dec``.
     - high
     - ``ldpc_dec`` repairs hold once more on the extracted detailed routes, to 3 ps, as an ECO
       before the fill (``flow/route_eco.tcl``). A wider margin on the global routes took the hold
       cells over the limit.
     - Sign-off's hold check at FF on the release layout
     - Passes: +2.7 ps on ``ldpc_dec`` (06f2778); two delay cells added by the ECO.
   * - 62
     - The check banks' clock leads fall by 13 to 18 ps from the global routes to the extracted
       detailed routes, out of the 30 to 50 ps window that keeps the memory hold repair small.
     - low
     - The same ECO resizes the tap of every memory outside the window on the extracted routes,
       scored on all fourteen leads, for up to three rounds, and hangs a tap that no buffer brings
       in again on another tree net or at another place.
     - ``make memory-leads`` on the release layout of ``ldpc_dec``
     - Passes: 34.9 to 49.8 ps on ``ldpc_dec`` (06f2778); the derivative passes without the ECO.
   * - 63
     - The top drives an input straight from a wire at 0 ps of minimum delay. Releases 1.2 and 2.0
       stitched the chains and repaired hold again, and no run measured input hold in that
       condition on their layouts.
     - medium
     - ``make input-hold`` times every input that way on the final layout, in ``make signoff``; seen
       to fail with every input 40 ps early.
     - ``make input-hold`` on both release layouts
     - Passes: +15.82 ps on ``ldpc_dec``, +22.22 ps on ``ldpc_dec_dual`` (06f2778).
   * - 64
     - A tap that the ECO hangs on another tree net reroutes the net that it leaves and the one that
       it joins, and the memories hung on those nets move with them: the message banks by up to
       30 ps on the first layout that used the step.
     - medium
     - Each place is scored on the leads that the tap buffers could then give, every lead is taken
       again from the extracted routes after each change, and the buffers are chosen again after
       the taps are hung.
     - ``make memory-leads`` on the release layout of ``ldpc_dec``
     - Passes: 34.9 to 49.8 ps (06f2778). ``u_msg_bank_1`` at 49.8 ps lies 0.2 ps inside the
       bound.

Tests and runs
==============

The model tests run under pytest. The testbench runs check themselves against the model's vectors
in ``tests/cases/`` and pass both in Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - check
     - covers
     - result
   * - model tests, 64 in ``model/tests/``
     - the rows above, and the early-stop rules in test_noiseless_frame_stops_after_one_iteration,
       test_frame_without_a_codeword_stops_at_max_iter and test_max_iter_zero_runs_one_iteration
     - 64 pass
   * - ``tests/cnu``
     - the check-node unit alone against the model's trace, 720 records in three runs (2,160
       checks), including messages that repeat a gf value in two used slots, and the message
       register held in every cycle without a shift
     - passes in both simulators
   * - ``tests/feed``
     - the CNU input registers against a reference, with data that changes after both clock edges,
       so a gated register that loads at the falling edge fails
     - passes in both simulators
   * - ``make syndrome-order``
     - a checker bound into the CNU over the 12 testbench runs: the 8 emitted syndromes of each check
       are the stored message, in non-decreasing cost, with distinct gf values in the slots whose
       tag is not 15 (53,517 checks)
     - passes in both simulators
   * - ``tests/bank``, ``tests/hold``, ``tests/top``
     - the memory wrapper's registered strobes and read data against a reference (5,738 cycles); the
       check-node unit's outputs held outside the cycles that load them, over the model's trace
       (54,971 checks); and the top's round trip with a frame loading behind and its drop count
       around a core reset, on both designs
     - pass (``make test``)
   * - ``make mutant-tests``
     - copies of the RTL with the sign-off survivors 13, 17, 26 and 98 of ``ldpc_dec``, the
       survivors 18, 94, 99, 105 and 108 of ``ldpc_dec_dual`` and two bad selections, each of which
       the test named for it must fail
     - all 11 caught
   * - +test=workload
     - 16 frames back to back, bit-exact, the PERF registers against 1,054 (550 with two units), 22
       and 8 cycles, and throughput
     - passes
   * - +test=reset_core, +test=reset_axi
     - a reset of each domain alone, the aborted status beat, registers and events around it
     - pass
   * - +test=backpressure, +test=slots_busy
     - decision stalls, and frames offered while both slots are busy
     - pass
   * - +test=nonconverge
     - frames that stop at max_iter without converging, then the 12 extrinsic frames (2.5 dB, three
       iterations), in which every write-back lane keeps posteriors of four extrinsic entries,
       compared bit for bit
     - passes
   * - +test=regs
     - register access, strobes, responses and the interrupt, and writes whose address and data
       beats come in different cycles, in both orders
     - passes
   * - +test=fullscale, +test=duplicate
     - full-scale LLRs with cost saturation, and forced grid duplicates
     - pass
   * - +test=malformed
     - short, long and one-beat frames between good frames
     - passes
   * - +test=partial
     - 12 frames decided after two iterations, compared bit for bit, which shows every cost of the
       first layers
     - passes
   * - memory Liberty copy
     - ``scripts/memory_lib.py`` writes it without power and leakage groups
     - built, read by the flow
   * - power and IR with sources at the M7 strap ends
     - rows 1 and 2
     - pass, runs/2026-12-21-recorded-signoff.rst
   * - hold-buffer count
     - row 9
     - counted, runs/2026-12-21-scan-enable-and-ir.rst
   * - gate-level and scan-shift simulation
     - row 7
     - pass, runs/2026-12-21-recorded-signoff.rst
