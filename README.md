# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/ldpc_dec_routed.png)

The picture is the routed block of release 1.0 (the layout of commit 3e7b847, rebuilt byte for byte),
drawn with M4 to M6 only: memory rows north and south, soft-input pins on the west edge, decision pins
on the east edge, control and test pins at the south centre, and the M5 and M6 straps of the grid under
the signal wires.

**Release 1.0, signed off.** Built from commit 9ec915b on one clean checkout: `make signoff` ends
`SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
`signoff/pending` is empty and every project check passes; `signoff run signoff/ldpc_dec.toml --release`
on the same build then passes its release bars (`SIGNOFF PASS ldpc_dec: 29 passed`, with the record check comparing every figure with `runs/signoff.csv`). The release record, with the
checksums of the hand-off views, is [runs/2026-12-21-release-1.0.rst](runs/2026-12-21-release-1.0.rst);
the notes for the chip team are [doc/integration.rst](doc/integration.rst).

Estimated or sampled, not measured in full: the memories are the kit's abstract register file with a
typical-only timing view and the specification's 2 mW each, so paths through them, power and IR drop
are estimates, and the GDS holds them as empty cells; DRC ran on 260 of the die's 280 windows in 27 draws (the other 20, 7.1% of the die, were not checked); the kit has no LVS
deck (sign-off traced metal to the cells' pins) and no antenna rules.

**The RTL is frozen** as of commit b0f4209. The outline is a die of 190.080 x 138.240 um (26,276.7 um2)
with a core of 185.760 x 133.920 um (24,877.0 um2), from 50% starting utilization (49.1%).

## Targets and results

Figures come from the release 1.0 run of `make signoff` on a clean checkout of commit 9ec915b
(`runs/signoff.csv`, [runs/2026-12-21-release-1.0.rst](runs/2026-12-21-release-1.0.rst)) unless noted.

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +46.4 ps | sign-off, 9ec915b |
| hold at FF | >= 0 | +7.8 ps | sign-off, 9ec915b |
| axi_clk | 2.222 ns | met (part of the setup figure above) | sign-off, 9ec915b |
| shift mode | 100 MHz | met | sign-off, 9ec915b |
| clock insertion, core_clk / axi_clk | balanced | SS 251.1 / 262.3 ps, TT 183.5 / 193.8 ps, FF 146.8 / 153.1 ps at the port registers | sign-off, 9ec915b |
| axi_clk pin against core_clk pin at the top | one source, aligned edges | may lag by 7 ps and lead by 40 ps at FF | sign-off hold and `make clock-crossing`, 9ec915b |
| input hold with no driver, 0 ps | not in the specification | +18.0 ps at worst (scan_in[0]) | runs/2026-12-21-input-hold.rst (same layout) |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, 9ec915b |
| DRC coverage | | 260 of 280 windows (92.9%) in 27 draws, all clean; 20 windows not checked | `signoff run --only drc --seed N` |
| slew, capacitance | Liberty and SDC limits | no pin over | sign-off, 9ec915b |
| clock-pin slew at TT | at most 60 ps | 27.2 ps | sign-off, 9ec915b |
| power, workload | | 45.5 mW, of which 28.0 mW in the 14 memories | sign-off, 9ec915b |
| static IR drop | <= 3% per rail | VDD 6.16 mV (0.88%), VSS 6.64 mV (0.95%); 2.05% left for the top's grid | sign-off, 9ec915b |
| iteration, one check-node unit | <= 1,072 cycles (560 for two units) | 1,054 cycles | testbench +test=workload |
| round trip | <= 24 cycles | 22 cycles | same |
| check interval | <= 8 cycles | 8 cycles | same |
| throughput, 16 frames of the workload | | 1043 Mbit/s (mean 3.1 iterations) | same |
| placed cells | about 66,000 with one unit (planned 50,000 with two units of 20,000 cells) | 66,777 cells, taps and fill aside, and 14 memories | `make slvt-share`, 9ec915b |
| synthesized cells | ceiling 100,000 (locked) | 57,257 logic cells | sign-off, 9ec915b |
| SLVT share | <= 32% of instances | 2.8% (1,848 of 66,777 cells) | `make slvt-share`, 9ec915b |
| die area | at most 26,277 um2 (frozen outline) | 26,276.7 um2 | sign-off, 9ec915b |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% | `make floorplan-check`, 9ec915b |
| scan | 8 chains, shift at 100 MHz | 7 chains of 1,728 to 1,729 flops on core_clk, 151 on axi_clk, 17.29 us a load, shift simulation passes | `make scan-shift`, 9ec915b |
| control outputs after reset | never unknown | none unknown in 4,593 cycles, RTL and final netlist | `make xcheck`, 9ec915b |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | `make gds-check`, 9ec915b |
| hand-off views | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, top script | written, checked against each other, the top script sourced in OpenROAD; checksums in the release record | `make views`, 9ec915b |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 27 of 30, 19 of 20 | sign-off, 9ec915b |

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
- The project's own checks: floorplan and scan targets, scan shift through every chain, the four-state
  reset check, the SLVT share, the GDS hand-over check, the pin map against the abstract and the clock
  crossing report on the views (`scripts/`, `tests/scan/`, `tests/xprop/`), each seen to fail on a bad
  input.

Open and known weaknesses (see `runs/`):

- DRC covered 260 of the 280 windows in 27 draws on the released layout; the rest of the die was not checked by the deck.
- Four mutants (13, 17, 26, 98) survive the sign-off testbench (27 of 30 and 19 of 20 caught), which
  can't observe them at the ports. Unit tests catch all four on mutated copies of the RTL
  (`make mutant-tests`), but sign-off's score counts only its own testbench runs.
- The memory clock taps lead their bank registers by 10.8 to 71.3 ps at FF in the released layout,
  against the planned 40 ps. The tap is chosen on the placement estimate, and long taps come out
  earlier once routed ([runs/2026-12-21-release-signoff.rst](runs/2026-12-21-release-signoff.rst), the
  same layout as release 1.0).
- About 4,200 hold buffers, 6% of the cells. Three fifths sit on the scan shift paths, and almost
  none at the memories ([runs/2026-12-21-clock-balance-and-memory-taps.rst](runs/2026-12-21-clock-balance-and-memory-taps.rst)).
- The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.
- The hold margin between the clocks is small: the worst hold path of the block (+7.8 ps at FF) runs
  from core_clk to axi_clk, so the top may let the axi_clk pin lag the core_clk pin by 7 ps at most.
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
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, final reports and GDS, an ECO round |
| `make views` | the hand-off views into `build/layout/views/` |
| `make signoff` | placement checks, everything to GDS and the views, the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` for a release run) |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make pin-map-check`, `make clock-crossing` | the pin map in doc/pin_map.rst against the delivered abstract, and the slacks between the two clocks in the views (both in `make signoff`) |
| `make pin-map` | rewrites doc/pin_map.rst from the views' abstract |
| `make picture` | the picture of the routed block |
| `scripts/drc_windows.py` | the DRC windows that sign-off runs drew, read from their window clips |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
