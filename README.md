# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Placed layout](doc/images/ldpc_dec_placed.png)

The picture is the placed design of the first placement (commit b0f4209): memory rows north and south, the
check-node unit in its region at the centre.

**The block is not signed off.** It has been synthesized, placed and given its clock tree. Global routing
fails on the specification's die: the netlist asks for about 85% of the M2 to M6 tracks
(runs/2026-12-21-clock-tree-and-global-route.rst), so detailed routing, GDS and the whole sign-off run
have not been made on the designed floorplan.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +69.7 ps WNS after placement, +29.3 ps after the clock tree (estimates) | placement at 3964693; clock tree at a82c618 |
| axi_clk | 2.222 ns | +368.5 ps WNS after placement | placement at 3964693 |
| hold at FF | >= 0 | +10.2 ps after the clock tree and 2,234 hold buffers (estimate) | clock tree at a82c618, runs/2026-12-21-clock-tree-and-global-route.rst |
| routing | no overflow, no DRC | global route fails, 393,048 overflow | same |
| iteration | <= 560 cycles (two units) | 1054 cycles with one unit (open) | testbench +test=workload at b0f4209 |
| round trip | <= 24 cycles | 22 cycles | same |
| check interval | <= 8 cycles | 8 cycles | same |
| throughput, 16 frames of the workload | | 1043 Mbit/s (mean 3.1 iterations) | same |
| placed instances | about 50,000 | 65,065 cells, 3,961 taps, 14 memories | placement at 3964693 |
| synthesized cells | ceiling 100,000 (locked) | 57,305 | synthesis at b0f4209 |
| SLVT share | <= 32% of instances | 8.5% (5,507 of 65,065 cells, taps left out) after placement | `make slvt-share` at 3964693 |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% (placed 54.9%) | placement at b0f4209 |
| static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antenna | clean | not run (no routed layout) | |
| scan | 8 chains, shift at 100 MHz | 8 chains of 1728 to 1729 flops and one of 151, 17.29 us a load, shift simulation passes | placement at 3964693 |
| control outputs after reset | never unknown | none unknown in 4,593 cycles, RTL and placed netlist | same |

## Closed and open

Closed in this state:

- Reference model with 64 tests, and generated test vectors (`model/`, `tests/cases/`).
- Full RTL at the specification's size, one module per file (`rtl/`).
- Self-checking testbench with twelve runs, all passing in Verilator and in the four-state simulator, 100% line and branch coverage
  (`tb/ldpc_dec_tb.sv`), and a bit-exact unit test of the check-node unit (`tests/cnu/`).
- Constraints by mode (`constraints/`), synthesis, the seven-layer platform, floorplan, pins, power grid,
  scan insertion, placement and clock tree (`flow/`, `tools/`), the equivalence check of the placed netlist
  against the RTL, and the floorplan and scan check (`scripts/check_floorplan.py`).
- The project's own checks: scan shift through every chain, the four-state reset check, the SLVT share and
  the GDS hand-over check (`scripts/`, `tests/scan/`, `tests/xprop/`), each seen to fail on a bad input.
- Gate-level simulation of all twelve bench runs on the synthesized netlist, from three random starts and
  from all ones (sign-off's gatesim, synthesized half).

Open (see `signoff/pending` and `runs/`):

- The iteration goal of 560 cycles is met only with two check-node units; the first synthesis set one unit,
  which is nearest the planned size (runs/2026-12-21-first-synthesis.rst).
- Routing: the design does not route on the specification's die (global route overflow 393,048). The
  check-node unit's datapath needs fewer wires, or the floorplan more room, before detailed routing.
- GDS, parasitic timing at both corners, power, IR drop, DRC and LVS, the hand-off views, and the whole
  sign-off run, which all need a routed layout.
- The memory clock taps lead their input registers by 23 to 31 ps at the fast corner, short of the planned
  40 ps, and axi_clk arrives about 170 ps ahead of core_clk.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, check-node unit test, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make test` | model tests, generated files and the check-node unit test only |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, final reports and GDS, an ECO round |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make picture` | the layout picture |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
