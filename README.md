# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/ldpc_dec_routed.png)

The picture is the routed block of release 1.2, drawn with M4 to M6 only: memory rows north and south,
soft-input pins on the west edge, decision pins on the east edge, control and test pins at the south
centre, and the M5 and M6 straps of the grid under the signal wires.

**Release 1.2, signed off.** Release 1.2 is a respin of the release 1.1 function, built from the same
locked sources, with the power and area that 1.0 and 1.1 left behind recovered: clock gating in
synthesis (300 gates for 2,282 flops), scan chains ordered by clock arrival, hold repair with the
library's hold cells, memory clock taps chosen again on the global routes, and a hold margin between
the two clocks in the main flow. Its abstract is byte-identical to that of 1.1 and 1.0, so the top
keeps its floorplan and routing and takes 1.2 with new timing models. Built from commit 1e66450 on
one clean checkout: `make signoff SIGNOFF_ARGS=--record` ends

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every project check passing, and `signoff run --release` on the same build then passes
(`SIGNOFF PASS ldpc_dec: 29 passed`, with the `record` check matching the recorded figures). The release record, with
the checksums of the hand-off views, is [runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst).

One target of the respin is not met: the static drop on VDD is 6.17 mV (0.8816%), against release
1.1's 6.16 mV (0.8804%). The worst point is the clock tap of one memory, at the die's west centre,
where the edge-fed grid drops most. Three placements of that tap were tried (listed in
`signoff/pending` with the figures); the best stands. VSS is 6.04 mV (1.1: 6.64 mV), so the larger
rail of the block and the top's 2.05% share of the limit are kept, but the top's VDD share shrinks
from 14.84 to 14.83 mV.


| release | commit | what it is | rebuild |
|---|---|---|---|
| 1.2 | 1e66450 | respin of 1.1, same abstract, less power and area | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 1e66450 |
| 1.1 | ec9ebfb | ECO 1 on the routed database of 1.0: failed-frame interrupt and counter, 25 ps clock-pin offset | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of ec9ebfb in a folder of its own, with no shared lock beside it; the run builds 1.0 and then ECO 1 |
| 1.0 | 9ec915b | first release | the same run as 1.1 rebuilds it byte for byte |

A rebuild is held to the views' checksums in the release records
([runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst),
[runs/2026-12-22-release-1.1.rst](runs/2026-12-22-release-1.1.rst),
[runs/2026-12-21-release-1.0.rst](runs/2026-12-21-release-1.0.rst)), to the recorded verdicts and to
the rows of `runs/signoff.csv` at its commit. The lock beside the main line now holds the 1.1 sources,
against which the files of ec9ebfb fail the lock check, so 1.0 and 1.1 are rebuilt away from it.
Such a rebuild of ec9ebfb on this machine repeated both views manifests and every row of
`runs/signoff.csv`, with `SIGNOFF PASS ldpc_dec: 27 passed` and `SIGNOFF PASS ldpc_dec_eco1:
28 passed`: without a lock the lock check is not applicable, where the release run passed it.

Some figures are estimates or samples. The memories are the kit's abstract register file with a
typical-only timing view and the specification's 2 mW each, so the paths through them, the power and
the IR drop are estimates, and the GDS holds the memories as empty cells. Sign-off's DRC deck runs on
sampled windows of 9.5 x 9.9 um: 276 of the 280 windows of release 1.2 in 15 draws, and all 280 of release 1.1 in 17 draws, all clean (the four left on 1.2 lie over memories or in rarely drawn windows). The kit has no LVS deck, so sign-off traces the metal to
the cells' pins, and it has no antenna rules.

**The RTL is frozen** as of commit b0f4209, and the released sources are those of release 1.1, locked.
The outline is a die of 190.080 x 138.240 um (26,276.7 um2) with a core of 185.760 x 133.920 um
(24,877.0 um2), set in the flow for every respin. Release 1.2 starts at 48.2% utilization (1.1: 49.1%).

## Targets and results

Figures come from the release 1.2 run of `make signoff` on a clean checkout of commit 1e66450
(`runs/signoff.csv`, [runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst)) unless
noted, with the figure of release 1.1 (commit ec9ebfb) beside it. The targets of release 1.2 are
the specification's and those of the respin.

| target | limit | measured, 1.2 | 1.1 | from |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +42.1 ps | +46.5 ps | sign-off |
| hold at FF, both modes | >= 0 | +7.9 ps | +8.9 ps | sign-off |
| axi_clk, shift mode | 2.222 ns, 100 MHz | met | met | sign-off |
| power, workload | at most 44.5 mW | 44.34 mW, of which 28.0 mW in the 14 memories | 45.57 mW | sign-off goal |
| cell area | at most 9,690 um2 | 9,584 um2 | 9,990 um2 | sign-off goal |
| hold-repair cells | at most 2,120 | 1,632 (547 on scan inputs) | 4,245 | `make hold-cells` |
| memory clock lead over the bank registers | 30 to 50 ps at FF | 32.2 to 42.5 ps at FF (59.1 to 74.8 ps at SS) | 10.8 to 71.3 ps at FF | `make memory-leads` |
| clock insertion at the port registers, core_clk / axi_clk | within 25 ps of 1.1 at SS and FF | SS 253.7 / 270.5 ps, FF 146.9 / 156.3 ps | SS 251.0 / 264.6 ps, FF 146.8 / 154.5 ps | sign-off goals |
| axi_clk pin against core_clk pin at the top | at least 25 ps each way at SS and FF | lag 37, lead 71 ps at FF; 76 and 172 ps at SS | lag 42, lead 53 ps at FF; 84 and 119 ps at SS | sign-off hold between the clocks and `make clock-crossing` |
| static IR drop | each rail no higher than 1.1's, and 3% | VDD 6.17 mV (0.88%), over 1.1 by 0.01 mV, listed open; VSS 6.04 mV (0.86%) | VDD 6.16 mV, VSS 6.64 mV | sign-off |
| abstract | identical to 1.1's | byte-identical (SHA-256 648a5194...) | | views manifest |
| pin map | unchanged | `make pin-map-check` passes | passes | own check |
| routing and layout checks | clean | 0 router violations; sign-off's DRC deck clean on its sampled windows; the GDS's metal traced to every cell pin with 0 opens and 0 shorts (the kit has no LVS deck) | same | sign-off routing, drc, lvs |
| DRC coverage | every window | 276 of 280 in 15 draws, all clean; 4 windows not checked | 280 of 280 in 17 draws, all clean | `signoff run --only drc --seed N` |
| slew, capacitance | Liberty and SDC limits | no pin over | no pin over | sign-off |
| clock-pin slew at TT | at most 60 ps | 31.2 ps | 27.2 ps | sign-off |
| iteration, one check-node unit | <= 1,072 cycles | 1,054 cycles | 1,054 | testbench +test=workload |
| round trip, check interval | <= 24, <= 8 cycles | 22, 8 cycles | 22, 8 | same |
| throughput, 16 frames of the workload |  | 1043 Mbit/s (mean 3.1 iterations) | 1043 Mbit/s | same |
| synthesized cells | ceiling 100,000 (locked) | 55,141 (clock gates replace 2,282 hold multiplexers) | 57,762 | sign-off |
| clock gates | | 310 (300 inferred, 10 in the RTL) for 12,283 flops | 10 | `make breakdown` |
| SLVT share | <= 32% of instances | 3.50% (2,154 of 61,497 cells) | 2.75% | `make slvt-share` |
| die, outline | 190.08 x 138.24 um, fixed; 50% starting utilization | 26,276.7 um2, 1.375:1, 48.2% | 26,276.7 um2, 49.1% | `make floorplan-check` |
| scan | 8 chains, shift at 100 MHz | 7 chains of 1,728 to 1,729 flops on core_clk, 185 on axi_clk, 17.29 us a load, shift simulation passes | same | `make scan-shift` |
| control outputs after reset | never unknown | none unknown in 4,593 cycles | same | `make xcheck` |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | none | `make gds-check` |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, top script | written, checked against each other; checksums in the release record | same | `make views` |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 27 of 30, 19 of 20 | same | sign-off |

The plan's 50,000 placed instances assumed 20,000 cells for each check-node unit. The synthesized unit
costs about 46,000, so the block has one unit and about 66,000 placed cells (doc/specification.rst,
Cells and threshold voltages). The design is neither padded nor cut.

## Closed and open

Closed in this state:

- Reference model with 64 tests, and generated test vectors (`model/`, `tests/cases/`).
- Full RTL at the specification's size, one module per file (`rtl/`), frozen.
- Self-checking testbench with twelve runs, all passing in Verilator and in the four-state simulator, a
  bit-exact unit test of the check-node unit (`tests/cnu/`), a unit test of its input registers
  (`tests/feed/`), and a checker bound into the unit that holds the 8 syndromes of every check in the
  twelve runs to distinct gf values and cost order (`tests/order/`, 31,373 checks), each passing in both
  simulators.
- Constraints by mode (`constraints/`), synthesis, the seven-layer platform, floorplan, pins, power grid,
  scan insertion, placement, clock tree, routing, GDS and an ECO stage (`flow/`, `tools/`).
- Hand-off views from `make views`: GDS, LEF abstract with the reserved M7 tracks open, Liberty at SS and
  FF, netlist, SPEF, an SDC for each mode and corner that needs no other file, and the set-up script for
  the top (`handoff/ldpc_dec_top.tcl`), held to each other by `scripts/check_views.py`, which also
  sources the set-up script in OpenROAD from a copy of the views folder. The GDS's build dates are
  cleared, so a rebuild of the release commit repeats every checksum of the manifest.
- Integration notes for the chip team (`doc/integration.rst`): clock insertion at SS, TT and FF and the
  offset allowed between the two clock pins, port timing and its conditions, the pin map generated
  from the delivered abstract (`doc/pin_map.rst`), placement rules and the M7 reserve, supply feed
  points and the IR share left for the top, scan, and what the views rest on.
- ECO 1 (release 1.1), a scripted round on the routed release 1.0 database, which is built and
  checked from ec9ebfb. Its round script (`flow/eco_patch.tcl`) and the netlist patch tool
  (`scripts/eco_patch.py`), which finds changed registers by comparing two synthesized netlists, stay
  on the main line for a later ECO of 1.2.
- Release 1.2's recovery (`runs/2026-12-22-release-1.1-breakdown.rst`,
  `runs/2026-12-22-respin-layouts.rst`): clock gating in synthesis with its test enables joined to
  scan_en, chains stitched again by clock arrival after the tree and on the global routes, hold repair
  with HB3 and HB4 and a 32 ps margin between the two clocks, memory taps chosen again on the global
  routes and kept off the rails of strong tree buffers, all in the main flow.
- The project's own checks: floorplan and scan targets (the outline held exactly), scan shift through
  every chain, the four-state reset check, the SLVT share, the GDS hand-over check, the pin map against
  the abstract, the allowed clock-pin offset, the hold-cell count and the memory leads (`scripts/`,
  `tests/scan/`, `tests/xprop/`), each seen to fail on a bad input.

Open and known weaknesses (see `runs/`):

- The static drop on VDD, 6.17 mV, is 0.01 mV over release 1.1's 6.16 mV, the respin's target for
  each rail (`signoff/pending`). The worst point is one memory's clock tap at the die's west centre;
  three placements of it were tried ([runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst)).
- DRC is sampled by window. On release 1.2, 15 draws held 276 of the 280 windows; windows 1,11, 9,6, 16,10 and 19,7 were not checked by the deck. Draws favour windows with more signal wiring, so windows over memories come up rarely.
- Three mutants (13, 17, 26) of the whole design and one control mutant survive the sign-off
  testbench (27 of 30 and 19 of 20 caught). The testbench can't observe them at the ports. Unit tests
  catch all four on mutated copies of the RTL (`make mutant-tests`), but sign-off's score counts only
  its own testbench runs.
- The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.
- The clock gates take 0.71 mW, more than the 0.3 mW estimated: the tree stage sized many of them up
  (ICGx8DC, some SLVT). They were not sized back down.
- 7,084 inverters at flop outputs (323 um2, 0.46 mW) remain, because the library's flops have QN only
  and synthesis keeps every register's polarity for sign-off's pairing by name.
- Two more draws of sign-off's mutants on the 1.1 RTL (seeds 2 and 3, run during ECO 1) left a
  compare constant of the read decode (seed 2, not observable in any register value that the
  testbench reads, not yet explained) and the reset value of rdata bit 31 (seed 3, not specified while
  rvalid is low). The default draw, which sign-off judges, catches 27 of 30 and 19 of 20.
- The counters' upper bits (FRAMES_DECODED and FRAMES_FAILED from bit 8, FRAMES_DROPPED from bit 14)
  and their wrap are not reached in the testbench's runs.
- The views have not been used in a top; timing views exist at SS and FF only.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: `make test`, the mutant tests, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run, the floorplan check and the feed-point check |
| `make test` | model tests, generated files, the check-node unit and input-register tests and the syndrome order check, each in Verilator and in the four-state simulator (about 2 minutes) |
| `make mutant-tests` | each surviving sign-off mutant and two bad selections on a copy of the RTL, which the test named for it must fail (about 3.5 minutes) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing with the repair on the global routes, final reports and GDS, an ECO round |
| `make views` | the hand-off views into `build/layout/views/` |
| `make signoff` | placement checks, everything to GDS and the views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` for a release run) |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make pin-map-check`, `make clock-crossing` | the pin map in doc/pin_map.rst against the delivered abstract, and the slacks between the two clocks in the views, at least 25 ps each way (both in `make signoff`) |
| `make hold-cells`, `make memory-leads` | the hold-repair cells of the final netlist, at most 2,120, and every memory's clock lead at FF, 30 to 50 ps (both in `make signoff`) |
| `make breakdown` | cells, area and sign-off power of the final layout by group (`scripts/cell_breakdown.py`) |
| `make pin-map` | rewrites doc/pin_map.rst from the views' abstract |
| `make picture` | the picture of the routed block |
| `scripts/drc_windows.py` | the DRC windows that sign-off runs drew, read from their window clips |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
