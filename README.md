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

**The block is not signed off.** It has been synthesized and placed; clock tree, routing, GDS and the full
sign-off run are not done yet.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +36.7 ps WNS after placement (estimate, ideal clocks) | placement at b0f4209, runs/2026-12-21-first-placement.rst |
| axi_clk | 2.222 ns | +377.6 ps WNS after placement | same |
| hold at FF | >= 0 | not run (no clock tree yet) | |
| iteration | <= 560 cycles (two units) | 1054 cycles with one unit (open) | testbench +test=workload at b0f4209 |
| round trip | <= 24 cycles | 22 cycles | same |
| check interval | <= 8 cycles | 8 cycles | same |
| throughput, 16 frames of the workload | | 1043 Mbit/s (mean 3.1 iterations) | same |
| placed instances | about 50,000 | 64,974 cells, 3,961 taps, 14 memories | placement at b0f4209 |
| synthesized cells | ceiling 100,000 (locked) | 57,305 | synthesis at b0f4209 |
| SLVT share | <= 32% of instances | 7.1% after placement | placement at b0f4209 |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% (placed 54.9%) | placement at b0f4209 |
| static IR drop | <= 3% per rail | not run | |
| DRC, LVS, antenna | clean | not run | |

## Closed and open

Closed in this state:

- Reference model with 64 tests, and generated test vectors (`model/`, `tests/cases/`).
- Full RTL at the specification's size, one module per file (`rtl/`).
- Self-checking testbench with twelve runs, all passing in Verilator and in the four-state simulator, 100% line and branch coverage
  (`tb/ldpc_dec_tb.sv`), and a bit-exact unit test of the check-node unit (`tests/cnu/`).
- Constraints by mode (`constraints/`), synthesis, the seven-layer platform, floorplan, pins, power grid,
  scan insertion and placement (`flow/`, `tools/`), the equivalence check of the placed netlist against the RTL,
  and the floorplan and scan check (`scripts/check_floorplan.py`).

Open (see `signoff/pending` and `runs/`):

- The iteration goal of 560 cycles is met only with two check-node units; the first synthesis set one unit,
  which is nearest the planned size (runs/2026-12-21-first-synthesis.rst).
- Clock tree, routing, GDS, parasitic timing at both corners, power, IR drop, DRC and LVS, and the hand-off views.
- Coverage, gate-level simulation and the scan-shift simulation.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, check-node unit test, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make test` | model tests, generated files and the check-node unit test only |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make picture` | the layout picture |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
