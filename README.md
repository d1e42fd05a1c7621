# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/ldpc_dec_routed.png)

The picture is the routed block of release 1.1, drawn with M4 to M6 only: memory rows north and south,
soft-input pins on the west edge, decision pins on the east edge, control and test pins at the south
centre, and the M5 and M6 straps of the grid under the signal wires. ECO 1 changed cells only in a
window of 32 x 15 um at the south edge, beside the register block.

**Release 1.1, signed off.** Release 1.1 is ECO 1 on the routed database of release 1.0. It adds the
failed-frame interrupt and the FRAMES_FAILED counter (doc/interface.rst, revision 1.1) and lets the top
leave up to 25 ps between the two clock pins each way (42 ps of lag and 53 ps of lead at FF). Its
ports, pins, outline, M7 reserve and abstract are those of release 1.0. Built from commit ec9ebfb on
one clean checkout: `make signoff SIGNOFF_ARGS=--record` rebuilds release 1.0 byte for byte with its
own sign-off, then the ECO with its own configuration, and ends

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ldpc_dec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every project check passing on both layouts. `signoff run --release` on the same build then passes
on both configurations (`SIGNOFF PASS ldpc_dec_eco1: 30 passed` and `SIGNOFF PASS ldpc_dec: 29 passed`, each with the
`record` check matching the recorded figures). The release record, with the checksums of the hand-off
views, is [runs/2026-12-22-release-1.1.rst](runs/2026-12-22-release-1.1.rst), and the ECO's record
[runs/2026-12-22-eco1.rst](runs/2026-12-22-eco1.rst).

**Release 1.0** (commit 9ec915b, [runs/2026-12-21-release-1.0.rst](runs/2026-12-21-release-1.0.rst))
is the base of 1.1. Its sources (`rtl/`, `tb/ldpc_dec_tb.sv`, `design.json`, `tests/cases/`,
`constraints/`) stay as released; every change of ECO 1 to them is a patch in `eco/` that `make`
applies to a copy under `build/eco1/source/`.

Some figures are estimates or samples. The memories are the kit's abstract register file with a
typical-only timing view and the specification's 2 mW each, so the paths through them, the power and
the IR drop are estimates, and the GDS holds the memories as empty cells. Sign-off's DRC deck runs on
sampled windows: 260 of the die's 280 windows in 27 draws on release 1.0, and 177 in 5 draws on
release 1.1, among them every window that the ECO touched, all clean. The kit has no LVS deck, so
sign-off traces the metal to the cells' pins, and it has no antenna rules.

**The RTL is frozen** as of commit b0f4209, and the released sources as of 0690049. The outline is a die
of 190.080 x 138.240 um (26,276.7 um2) with a core of 185.760 x 133.920 um (24,877.0 um2), from 50%
starting utilization (49.1%).

## Targets and results

Figures come from the release 1.1 run of `make signoff` on a clean checkout of commit ec9ebfb
(`runs/signoff.csv`, [runs/2026-12-22-release-1.1.rst](runs/2026-12-22-release-1.1.rst)) unless
noted, with the figure of release 1.0 (commit 9ec915b) beside it.

| target | specification | measured, 1.1 | 1.0 | from |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +46.5 ps | +46.4 ps | sign-off |
| hold at FF | >= 0 | +8.9 ps | +7.8 ps | sign-off |
| axi_clk | 2.222 ns | met (part of the setup figure above) | met | sign-off |
| shift mode | 100 MHz | met | met | sign-off |
| clock insertion, core_clk / axi_clk | balanced | SS 251.0 / 264.6 ps, TT 183.4 / 195.5 ps, FF 146.8 / 154.5 ps at the port registers | SS 251.1 / 262.3, FF 146.8 / 153.1 ps | sign-off |
| axi_clk pin against core_clk pin at the top | at least 25 ps each way at SS and FF | may lag by 42 ps and lead by 53 ps at FF, 84 and 119 ps at SS | lag 7, lead 42 ps at FF | sign-off hold between the clocks and `make clock-crossing` |
| routing and layout checks | clean | 0 router violations; sign-off's DRC deck clean on its sampled windows; the GDS's metal traced to every cell pin with 0 opens and 0 shorts (the kit has no LVS deck) | same | sign-off routing, drc, lvs |
| DRC coverage | | 177 of 280 windows in 5 draws, the eight that the ECO touched among them, all clean; 20 windows not checked on either release | 260 of 280 in 27 draws, all clean | `signoff run --only drc --seed N` |
| slew, capacitance | Liberty and SDC limits | no pin over | no pin over | sign-off |
| clock-pin slew at TT | at most 60 ps | 27.2 ps | 27.2 ps | sign-off |
| power, workload |  | 45.6 mW, of which 28.0 mW in the 14 memories | 45.5 mW | sign-off |
| static IR drop | <= 3% per rail | VDD 6.16 mV (0.88%), VSS 6.64 mV (0.95%); 2.05% left for the top's grid | same | sign-off |
| iteration, one check-node unit | <= 1,072 cycles (560 for two units) | 1,054 cycles | 1,054 | testbench +test=workload |
| round trip | <= 24 cycles | 22 cycles | 22 | same |
| check interval | <= 8 cycles | 8 cycles | 8 | same |
| throughput, 16 frames of the workload |  | 1043 Mbit/s (mean 3.1 iterations) | 1043 Mbit/s | same |
| placed cells | about 66,000 with one unit (planned 50,000 with two units of 20,000 cells) | 67,128 cells, taps and fill aside, and 14 memories | 66,777 | `make slvt-share` |
| synthesized cells | ceiling 100,000 (locked) | 57,762 logic cells (patched RTL) | 57,257 | sign-off |
| ECO 1 cells | added and removed at most twice the estimate, none moved | 469 added (at most 932), 118 removed (at most 236), 0 resized, 0 moved |  | sign-off frozen and goals |
| frozen ports, pins, outline, placement, clock tree | as in release 1.0 | 0 changes beyond the listed exceptions; abstract byte-identical to 1.0 |  | sign-off frozen, views manifest |
| SLVT share | <= 32% of instances | 2.75% (1,849 of 67,128 cells) | 2.77% (1,848 of 66,777) | `make slvt-share` |
| die area | at most 26,277 um2 (frozen outline) | 26,276.7 um2 | 26,276.7 um2 | sign-off |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% | same | `make floorplan-check` |
| scan | 8 chains, shift at 100 MHz | 7 chains of 1,728 to 1,729 flops on core_clk, 185 on axi_clk, 17.29 us a load, shift simulation passes | 151 on axi_clk | `make scan-shift` |
| control outputs after reset | never unknown | none unknown in 4,593 cycles, patched RTL and ECO netlist | same | `make xcheck` |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | none | `make gds-check` |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, top script | written, checked against each other, the top script sourced in OpenROAD; checksums in the release record | same | `make eco1-views` |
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
- ECO 1 (release 1.1): the register change as patches on a copy of the released sources (`eco/`),
  the testbench patch with the five cases of the change inside the twelve runs, and a scripted round on
  the routed release database (`scripts/eco_patch.py`, `flow/eco1.tcl`): it finds the changed
  registers by comparing the two synthesized netlists, rebuilds only their logic, places the new cells
  in freed fill space without moving a released cell, stitches the new flops into the axi_clk chain,
  repairs the core-to-axi hold paths to 32 ps, and reroutes the touched nets. Its own sign-off
  configuration (`signoff/ldpc_dec_eco1.toml`) holds the ports, pins, outline, placement and clock tree
  to release 1.0 and bounds the cells added and removed.
- The project's own checks: floorplan and scan targets, scan shift through every chain, the four-state
  reset check, the SLVT share, the GDS hand-over check, the pin map against the abstract and the clock
  crossing report on the views (`scripts/`, `tests/scan/`, `tests/xprop/`), each seen to fail on a bad
  input.

Open and known weaknesses (see `runs/`):

- DRC is sampled by window. On release 1.0, 260 of the 280 windows were checked in 27 draws; on
  1.1, the default draw and four more that hold the eight windows of the ECO. The rest of the die
  was not checked by the deck.
- Three mutants (13, 17, 26) of the whole design and one control mutant survive the sign-off
  testbench (27 of 30 and 19 of 20 caught). The control survivor is the same change of
  `wb_lane.sv` in both releases, numbered 98 in 1.0 and 99 in the ECO's draw, whose file ECO 1 does
  not touch. The testbench can't observe them at the ports. Unit tests catch all four on mutated
  copies of the RTL (`make mutant-tests`), but sign-off's score counts only its own testbench runs.
- The memory clock taps lead their bank registers by 10.8 to 71.3 ps at FF in the released layout,
  against the planned 40 ps. The tap is chosen on the placement estimate, and long taps come out
  earlier once routed ([runs/2026-12-21-release-signoff.rst](runs/2026-12-21-release-signoff.rst), the
  same layout as release 1.0).
- About 4,200 hold buffers, 6% of the cells. Three fifths sit on the scan shift paths, and almost
  none at the memories ([runs/2026-12-21-clock-balance-and-memory-taps.rst](runs/2026-12-21-clock-balance-and-memory-taps.rst)).
- The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.
- In release 1.0 the top may let the axi_clk pin lag the core_clk pin by 7 ps at most at FF; release
  1.1 widens this to 42 ps of lag and 53 ps of lead.
- Two more draws of sign-off's mutants on the patched RTL (seeds 2 and 3) were run during ECO 1: seed 2
  caught 26 of 30 (86.7%), seed 3 caught 28 of 30 and 17 of 20. Their survivors in the register block are
  a compare constant of the read decode (seed 2, not observable in any register value that the testbench
  reads, not yet explained) and the reset value of rdata bit 31 (seed 3, not specified while rvalid is
  low). The default draw, which sign-off judges, catches 27 of 30 and 19 of 20.
- The counters' upper bits (FRAMES_DECODED and FRAMES_FAILED from bit 8, FRAMES_DROPPED from bit 14)
  and their wrap are not reached in the testbench's runs.
- The views have not been used in a top; timing views exist at SS and FF only.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: `make test`, the mutant tests, sign-off's lock, design, bench, coverage and mutant checks, the ECO configuration's lock, design and bench checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run, the floorplan check and the feed-point check |
| `make test` | model tests, generated files, the check-node unit and input-register tests and the syndrome order check, each in Verilator and in the four-state simulator (about 2 minutes) |
| `make mutant-tests` | each surviving sign-off mutant and two bad selections on a copy of the RTL, which the test named for it must fail (about 3.5 minutes) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, final reports and GDS, an ECO round |
| `make views` | the hand-off views into `build/layout/views/` |
| `make eco1-source`, `make eco1-synth` | the patched copy of the released sources in `build/eco1/source/`, and its synthesis |
| `make eco1`, `make eco1-views` | ECO 1 on the release database, and its hand-off views in `build/eco1/layout/views/` |
| `make eco1-checks` | the project's own checks on the ECO's layout, netlist, GDS and views, and the frozen table against the patch |
| `make eco1-frozen` | rewrites `signoff/ldpc_dec_eco1_frozen.toml` from the patch |
| `make signoff` | release 1.0: placement checks, everything to GDS and the views, its whole sign-off run and the project's own checks; then ECO 1 with its own sign-off run and checks (`SIGNOFF_ARGS=--record` for a release run) |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make pin-map-check`, `make clock-crossing` | the pin map in doc/pin_map.rst against the delivered abstract, and the slacks between the two clocks in the views (both in `make signoff`) |
| `make pin-map` | rewrites doc/pin_map.rst from the views' abstract |
| `make picture` | the picture of the routed block (`PICTURE_FINAL=build/eco1/layout/final` for release 1.1) |
| `scripts/drc_windows.py` | the DRC windows that sign-off runs drew, read from their window clips |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
