# ldpc_dec and ldpc_dec_dual: GF(64) layered NB-LDPC decoder in two sizes

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

One decoder is built in two sizes from the same RTL and the same scripts, each a block of its
own with its own outline, floorplan, grid, clock tree, sign-off and hand-off views:

- `ldpc_dec`, one check-node unit: 1,054 cycles an iteration, 1,043 Mbit/s on the workload,
  190.080 x 138.240 um.
- `ldpc_dec_dual`, two check-node units (`rtl/ldpc_dec_dual.sv`, the same ports, `N_CNU = 2`):
  550 cycles an iteration, 1,988 Mbit/s, 233.280 x 164.160 um.

![Routed layout of ldpc_dec](doc/images/ldpc_dec_routed.png)

The picture is the routed `ldpc_dec` of release 2.2, drawn with M4 to M6 only: memory rows north and
south, soft-input pins on the west edge, decision pins on the east edge, control and test pins at the
south centre, and the M5 and M6 straps of the grid under the signal wires. The derivative, drawn the
same way, is [doc/images/ldpc_dec_dual_routed.png](doc/images/ldpc_dec_dual_routed.png), and its
placement with each unit in its own colour (release 2.0)
[doc/images/ldpc_dec_dual_units.png](doc/images/ldpc_dec_dual_units.png).

**Release 2.2, signed off.** Release 2.2 lays out `ldpc_dec` again with one more step in the route
stage's ECO on the extracted detailed routes: a memory whose clock lead no tap buffer brings into the
30 to 50 ps window has its tap hung again on another tree net or at another place. It brings
`u_sym_bank_4` from 24.5 ps, where release 2.1 missed `make memory-leads`, to 41.6 ps. The RTL is
that of 2.1, which repairs the register block (an AXI4-Lite write whose address and data came in
different cycles was lost and never answered) and gives each block 1.5% of 0.7 V (10.5 mV) of the
static drop and the top the rest. `make signoff SIGNOFF_ARGS=--record JOBS=8` on a clean checkout
of commit 06f2778 ends

    SIGNOFF PASS ldpc_dec_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every project check of both designs passing and `signoff/pending` empty. The derivative's
views are those of 2.1, file for file, and `ldpc_dec`'s abstract is that of 1.2. `signoff run
--release` of `ldpc_dec` on the same build at 08d4e01 ends `SIGNOFF PASS ldpc_dec: 29 passed`; it was not
run on the derivative.
The record, with the views' checksums, is [runs/2026-12-24-release-2.2.rst](runs/2026-12-24-release-2.2.rst).

| release | commit | what it is | rebuild |
|---|---|---|---|
| 2.2 | 06f2778 | `ldpc_dec` laid out again, memory taps hung again on the detailed routes; `ldpc_dec_dual` as in 2.1 | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 06f2778 |
| 2.1 | 57772f2, sign-off of `ldpc_dec` at 1561d77 | register block's write channels; IR share; both blocks laid out again, same abstracts | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 1561d77 |
| 2.0 | 70dc59e | `ldpc_dec_dual` added; `ldpc_dec` as in 1.2 | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 70dc59e builds and signs off both |
| 1.2 | 1e66450 | respin of 1.1, same abstract, less power and area | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 1e66450 |
| 1.1 | ec9ebfb | ECO 1 on the routed database of 1.0: failed-frame interrupt and counter, 25 ps clock-pin offset | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of ec9ebfb in a folder of its own, with no shared lock beside it; the run builds 1.0 and then ECO 1 |
| 1.0 | 9ec915b | first release | the same run as 1.1 rebuilds it byte for byte |

A rebuild is held to the views' checksums in the release records
([runs/2026-12-24-release-2.2.rst](runs/2026-12-24-release-2.2.rst),
[runs/2026-12-24-release-2.1.rst](runs/2026-12-24-release-2.1.rst),
[runs/2026-12-23-release-2.0.rst](runs/2026-12-23-release-2.0.rst),
[runs/2026-12-23-release-1.2.rst](runs/2026-12-23-release-1.2.rst),
[runs/2026-12-22-release-1.1.rst](runs/2026-12-22-release-1.1.rst),
[runs/2026-12-21-release-1.0.rst](runs/2026-12-21-release-1.0.rst)), to the recorded verdicts and to
the rows of `runs/signoff.csv` at its commit. Releases before 2.1 are rebuilt away from the current
lock, whose limits and sources have changed since.

Some figures are estimates or samples. The memories are the kit's abstract register file with a
typical-only timing view and the specification's 2 mW each, so the paths through them, the power and
the IR drop are estimates, and the GDS holds the memories as empty cells. Sign-off's DRC deck runs on
sampled windows of about 9.5 x 9.9 um: the release 2.2 draw held 56 of the 280 windows of `ldpc_dec`
and 82 of the 408 of `ldpc_dec_dual`, all clean; the rest of the 2.2 GDS was not checked. The kit has
no LVS deck, so sign-off traces the metal to the cells' pins, and it has no antenna rules.

The RTL was frozen at commit b0f4209 and has changed since only for a failing test or a review: ECO 1
(release 1.1), the derivative's top (2.0) and the register block's write channels (2.1).
`rtl/ldpc_dec_dual.sv` is the derivative's top alone. Each outline is set in its design's settings
(`flow/designs/`) and held exactly by the floorplan check: `ldpc_dec` a die of 190.080 x 138.240 um
(26,276.7 um2, 48.3% at the start), `ldpc_dec_dual` 233.280 x 164.160 um (38,295 um2, 50.7%).

## Targets and results

Figures come from the release 2.2 run of `make signoff` (commit 06f2778, `runs/signoff.csv`,
[runs/2026-12-24-release-2.2.rst](runs/2026-12-24-release-2.2.rst)) unless noted. The derivative's
figures are those of its 2.1 layout, which the 2.2 run rebuilt file for file.
The targets are the specification's, the locked limits of each design, and for `ldpc_dec` those that
release 1.2 set for power, area and clock insertion.

| target | limit, `ldpc_dec` | `ldpc_dec` 2.2 | limit, `ldpc_dec_dual` | `ldpc_dec_dual` 2.2 | from |
|---|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +57.3 ps | same | +76.7 ps | sign-off |
| hold at FF, both modes | >= 0 | +2.7 ps | >= 0 | +4.9 ps | sign-off |
| axi_clk, shift mode | 2.222 ns, 100 MHz | met | same | met | sign-off |
| power, workload at TT | at most 44.5 mW (1.2) | 44.34 mW, 28.0 in the memories | reported | 54.92 mW, 28.1 in the memories | sign-off |
| cell area | at most 9,690 um2 (1.2) | 9,625 um2 | reported | 17,106 um2 | sign-off |
| hold-repair cells | at most 2,120 | 1,813 (334 on scan inputs) | at most 2,800 | 2,513 (1,182 on scan inputs) | `make hold-cells` |
| memory clock lead over the bank registers | 30 to 50 ps at FF | 34.9 to 49.8 ps | same | 32.1 to 48.0 ps | `make memory-leads` |
| clock insertion at the port registers, core_clk / axi_clk | within 25 ps of 1.1 (1.2) | SS 268.2 / 271.8 ps, FF 156.3 / 157.1 ps | reported | SS 293.1 / 318.8 ps, FF 174.0 / 186.0 ps | sign-off |
| axi_clk pin against core_clk pin at the top | at least 25 ps each way at SS and FF | lag 43, lead 73 ps at FF; 113 and 175 ps at SS | same | lag 37, lead 77 ps at FF; 114 and 192 ps at SS | `make clock-crossing` |
| input hold, no driver, 0 ps minimum delay | >= 0 at every input | +15.82 ps (scan_in[0]) | same | +22.22 ps (axi_rst_n) | `make input-hold` |
| static IR drop per rail | 1.5% of 0.7 V, 10.5 mV (block share of 3%) | VDD 6.38 mV, VSS 6.87 mV | same | VDD 7.26 mV, VSS 7.45 mV | sign-off |
| abstract | unchanged for the top | byte-identical to 1.2 (648a5194...) | unchanged | byte-identical to 2.0 (3f07c380...) | views manifest |
| routing and layout checks | clean | 0 router violations; DRC deck clean on its windows; LVS by tracing, 0 opens, 0 shorts | same | same | sign-off routing, drc, lvs |
| DRC coverage | every window | 56 of 280 | every window | 82 of 408 | sign-off drc |
| slew, capacitance | Liberty and SDC limits | no pin over | same | no pin over | sign-off |
| clock-pin slew at TT | at most 60 ps | 30.7 ps | same | 28.3 ps | sign-off |
| iteration | at most 1,072 cycles | 1,054 | at most 560 | 550 | testbench +test=workload |
| round trip, check interval | at most 24, 8 cycles | 22, 8 | same | 22, 8 | same |
| throughput, workload of 16 frames in 50 iterations | | 1,043.1 Mbit/s | | 1,988.3 Mbit/s | same |
| synthesized cells | at most 100,000 | 55,179 | at most 207,000 | 100,264 | sign-off |
| placed cells | | 61,977 | | 112,642 | sign-off |
| clock gates | | 313 | | 476 | `make floorplan-check` |
| SLVT share | at most 32% of instances | 3.18% | same | 5.46% | `make slvt-share` |
| die, outline | fixed; 50% +/- 2.5% at the start | 190.080 x 138.240 um, 26,276.7 um2, 48.3% | at most 40,000 um2 | 233.280 x 164.160 um, 38,295 um2, 50.7% | `make floorplan-check` |
| scan | 8 chains, shift at 100 MHz | 1,728 to 1,729 flops and 206, 17.29 us a load | same | 2,981 to 2,982 flops and 206, 29.82 us a load | `make scan-shift` |
| control outputs after reset | never unknown | none unknown | same | none unknown | `make xcheck` |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | same | none | `make gds-check` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, top script | checked; checksums in the release record | same | same | `make views` |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%; 27 of 30, 19 of 20 | same | 100%; 29 of 30, 17 of 20 | sign-off |

The plan's 50,000 placed instances assumed 20,000 cells for each check-node unit. The synthesized unit
costs about 46,000, so `ldpc_dec` has about 62,000 placed cells with one unit and `ldpc_dec_dual`
about 113,000 with two (doc/specification.rst, Cells and threshold voltages). Neither is padded
nor cut.

## Closed and open

Closed in this state:

- Reference model with 64 tests, and generated test vectors (`model/`, `tests/cases/`).
- Full RTL at the specification's size, one module per file (`rtl/`).
- Self-checking testbench with twelve runs, all passing in Verilator and in the four-state simulator for
  both designs (its two defines select the top and the expected iteration cycles), a bit-exact unit
  test of the check-node unit (`tests/cnu/`), a unit test of its input registers (`tests/feed/`), a
  checker bound into the unit that holds the 8 syndromes of every check in the twelve runs to distinct
  gf values and cost order (`tests/order/`, 53,517 checks), unit tests of the memory wrapper's strobes
  (`tests/bank/`) and of the check-node unit's output hold (`tests/hold/`), and a test of the top's
  round trip and drop count on both designs (`tests/top/`).
- Constraints by mode (`constraints/`), synthesis, the seven-layer platform, floorplan, pins, power grid,
  scan insertion, placement, clock tree, routing with an ECO on the extracted detailed routes (memory
  tap buffers, taps hung again on the tree, and hold, for `ldpc_dec`), GDS and an ECO stage (`flow/`, `tools/`), one set of
  scripts for both designs, with each design's name, outline, memory rows, density, tree and tap
  settings and check bounds in its settings file (`flow/designs/`).
- Hand-off views from `make views`: GDS, LEF abstract with the reserved M7 tracks open, Liberty at SS and
  FF, netlist, SPEF, an SDC for each mode and corner that needs no other file, and the set-up script for
  the top (`handoff/ldpc_dec_top.tcl`, `handoff/ldpc_dec_dual_top.tcl`), for each design, held to each
  other by `scripts/check_views.py`, which also
  sources the set-up script in OpenROAD from a copy of the views folder. The GDS's build dates are
  cleared, so a rebuild of the release commit repeats every checksum of the manifest.
- Integration notes for the chip team (`doc/integration.rst`): clock insertion at SS, TT and FF and the
  offset allowed between the two clock pins, port timing and its conditions, the pin map generated
  from the delivered abstract (`doc/pin_map.rst`, `doc/pin_map_dual.rst`), placement rules and the M7
  reserve, supply feed points and the IR shares of the block and the top, scan, and what the views rest on,
  with a section for the derivative.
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
  the abstract, the allowed clock-pin offset, the hold-cell count, the memory leads and input hold
  without a driver (`scripts/`, `flow/input_hold.tcl`, `tests/scan/`, `tests/xprop/`), each seen to
  fail on a bad input.

Open and known weaknesses (see `runs/`):

- Hold at FF is thin on both blocks (+2.7 ps on `ldpc_dec`, +4.9 ps on the derivative), and no flat
  timing with a top has been run.
- The memory leads of `ldpc_dec` pass with little room: `u_msg_bank_1` at 49.8 ps lies 0.2 ps
  inside the window. The route stage's ECO reaches the window by hanging taps again on the tree,
  which moves the other memories on the nets that it reroutes (by up to 30 ps); it ends when no
  memory is outside or its steps are spent, and `make memory-leads` judges the result.
- DRC is sampled by window. The release 2.2 draw held 56 of the 280 windows of `ldpc_dec` and 82 of the
  408 of the derivative; no further draws were run on the 2.2 GDS.
- On `ldpc_dec` three mutants (13, 17, 26) and one control mutant (98) survive the sign-off
  testbench (27 of 30 and 19 of 20 caught), and on `ldpc_dec_dual` one mutant (18) and three control
  mutants (95, 100, 108) survive (29 of 30 and 17 of 20). Unit tests catch them on mutated copies of
  the RTL (`make mutant-tests`), but sign-off's score counts only its own testbench runs.
- The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.
- In `ldpc_dec` the clock gates are sized by the tree stage and the repairs (in 1.2 they took 0.71 mW,
  more than the 0.3 mW estimated). The derivative sizes each gate by its load and keeps it from the
  repairs (in 2.0, 473 gates at 1.9 uW a gate against 2.3 uW in `ldpc_dec`). `ldpc_dec` has not been
  moved to that sizing.
- 7,071 inverters at flop outputs (320 um2) remain in `ldpc_dec` 2.2, because the library's flops have QN only
  and synthesis keeps every register's polarity for sign-off's pairing by name.
- Two more draws of sign-off's mutants on the 1.1 RTL (seeds 2 and 3, run during ECO 1) left a
  compare constant of the read decode (seed 2, not observable in any register value that the
  testbench reads, not yet explained) and the reset value of rdata bit 31 (seed 3, not specified while
  rvalid is low). The default draw, which sign-off judges, catches 27 of 30 and 19 of 20.
- The counters' upper bits (FRAMES_DECODED and FRAMES_FAILED from bit 8, FRAMES_DROPPED from bit 14)
  and their wrap are not reached in the testbench's runs.
- The views have not been used in a top; timing views exist at SS and FF only.
- The two units of the derivative are placed freely and interleave bank by bank across the band
  ([doc/images/ldpc_dec_dual_units.png](doc/images/ldpc_dec_dual_units.png)); no region was needed,
  and none was tried.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: `make test` and the mutant tests, and for each design sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run, the floorplan check and the feed-point check, side by side (14.7 minutes on a clean clone of 06f2778, run beside the release run's sign-off of `ldpc_dec`) |
| `make test` | model tests, generated files, the check-node unit, input-register, memory-wrapper, output-hold and top tests, the DRC window script's test and the syndrome order check, the unit tests also in the four-state simulator |
| `make mutant-tests` | each surviving sign-off mutant of both designs and two bad selections on a copy of the RTL, which the test named for it must fail (11, three at a time) |
| `make DESIGN=ldpc_dec_dual ...` | any target below for the derivative, with its build folder `build/dual/`; without DESIGN a target works on `ldpc_dec` |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing with the repair on the global routes, final reports and GDS, an ECO round |
| `make views` | the hand-off views into `build/layout/views/` |
| `make signoff` | for both designs, one after the other: placement checks, everything to GDS and the views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` for a release run) |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make pin-map-check`, `make clock-crossing` | the pin map in the design's pin map file against the delivered abstract, and the slacks between the two clocks in the views, at least 25 ps each way (both in `make signoff`) |
| `make hold-cells`, `make memory-leads` | the hold-repair cells of the final netlist, at most 2,120 for `ldpc_dec` and 2,800 for the derivative, and every memory's clock lead at FF, 30 to 50 ps (both in `make signoff`) |
| `make input-hold` | every input's hold at FF on the final layout with no driver and 0 ps of minimum delay (`flow/input_hold.tcl`, in `make signoff`); `INPUT_HOLD_EXTRA_SDC` adds constraints, such as the early inputs of `tests/cases/input_hold_early.sdc` on which it fails |
| `make breakdown` | cells, area and sign-off power of the final layout by group (`scripts/cell_breakdown.py`) |
| `make pin-map` | rewrites doc/pin_map.rst from the views' abstract |
| `make picture`, `make unit-picture` | the picture of the routed block, and the placement with each unit in its own colour |
| `scripts/drc_windows.py` | the DRC windows that sign-off runs drew, read from their window clips |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
