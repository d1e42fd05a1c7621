# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Placed layout](doc/images/ldpc_dec_placed.png)

The picture is the placed design of commit 3fb0279: memory rows north and south, the check-node unit
spread over the band between them.

**The block is not signed off.** The recorded whole sign-off run on the routed layout of commit 3fb0279
ends SIGNOFF OPEN: 27 checks pass in both modes at all corners, and the goals check is open on one item,
the iteration goal of 560 cycles. The requirements state that goal for two check-node units, and the
block has one (1,054 cycles). See [runs/2026-12-21-recorded-signoff.rst](runs/2026-12-21-recorded-signoff.rst)
and `signoff/pending`.

**The RTL is frozen** as of commit b0f4209. The outline is a die of 190.080 x 138.240 um (26,276.7 um2)
with a core of 185.760 x 133.920 um (24,877.0 um2), from 50% starting utilization (49.1%).

## Targets and results

Figures come from the recorded sign-off run on the layout of 3fb0279 (`runs/signoff.csv`) unless noted.

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +37.8 ps | sign-off, 3fb0279 |
| hold at FF | >= 0 | +7.9 ps | sign-off, 3fb0279 |
| axi_clk | 2.222 ns | met (part of the setup figure above) | sign-off, 3fb0279 |
| shift mode | 100 MHz | met (part of the figures above) | sign-off, 3fb0279 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, 3fb0279 |
| slew, capacitance | Liberty and SDC limits | no pin over | sign-off, 3fb0279 |
| clock-pin slew at TT | at most 60 ps | 32.1 ps | sign-off, 3fb0279 |
| power, workload | | 45.1 mW, of which 28.0 mW in the 14 memories | sign-off, 3fb0279 |
| static IR drop | <= 3% per rail | VDD 6.27 mV (0.90%), VSS 6.07 mV (0.87%) | sign-off, 3fb0279 |
| iteration | <= 560 cycles (two units) | 1054 cycles with one unit (open) | testbench +test=workload |
| round trip | <= 24 cycles | 22 cycles | same |
| check interval | <= 8 cycles | 8 cycles | same |
| throughput, 16 frames of the workload | | 1043 Mbit/s (mean 3.1 iterations) | same |
| placed instances | about 50,000 | 65,985 cells, taps and fill aside, and 14 memories | `make slvt-share`, 3fb0279 |
| synthesized cells | ceiling 100,000 (locked) | 57,257 logic cells | sign-off, 3fb0279 |
| SLVT share | <= 32% of instances | 3.7% (2,440 of 65,985 cells) | `make slvt-share`, 3fb0279 |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% | `make floorplan-check`, 3fb0279 |
| scan | 8 chains, shift at 100 MHz | 7 chains of 1728 to 1729 flops on core_clk, 151 on axi_clk, 17.29 us a load, shift simulation passes | `make scan-shift`, 3fb0279 |
| control outputs after reset | never unknown | none unknown in 4,593 cycles, RTL and final netlist | `make xcheck`, 3fb0279 |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | `make gds-check`, 3fb0279 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 27 of 30, 19 of 20 | sign-off `--only bench,coverage,mutants`, 514da84 |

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
  the top (`handoff/ldpc_dec_top.tcl`), held to each other by `scripts/check_views.py`.
- The project's own checks: floorplan and scan targets, scan shift through every chain, the four-state
  reset check, the SLVT share and the GDS hand-over check (`scripts/`, `tests/scan/`, `tests/xprop/`),
  each seen to fail on a bad input.

Open (see `signoff/pending` and `runs/`):

- The iteration goal of 560 cycles is met only with two check-node units; the first synthesis set one unit,
  which is nearest the planned size (runs/2026-12-21-first-synthesis.rst).
- Four mutants survive the testbench of 514da84 (27 of 30 and 19 of 20 caught; the recorded run, on the
  earlier testbench, caught 26 and 18). The testbench can't observe them at the ports. Unit tests now
  catch all four on mutated copies of the RTL (`make mutant-tests`), but sign-off's score counts only
  its own testbench runs. The reasons are in runs/2026-12-21-recorded-signoff.rst.
- The memories are the kit's abstract register file with a typical-only timing view and the
  specification's 2 mW each, so the paths through them, the power and the IR drop are estimates.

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
| `make signoff` | everything to GDS and the views, the whole sign-off run and the project's own checks |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make picture` | the layout picture |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
