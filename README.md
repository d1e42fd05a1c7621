# ldpc_dec: GF(64) layered NB-LDPC decoder

`ldpc_dec` decodes a quasi-cyclic GF(64) LDPC code of 768 symbols at rate 5/6 (3,840 information bits a
frame) with layered extended min-sum. It takes 4-bit LLRs on a 96-bit AXI4-Stream, returns hard decisions
and a status beat on a 64-bit AXI4-Stream, and is controlled over AXI4-Lite with one interrupt. The block
runs at 900 MHz on ASAP7 cut to seven metal layers and holds 14 register-file macros. The design is
described in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the hand-off in [doc/integration.rst](doc/integration.rst).

![Placed layout](doc/images/ldpc_dec_placed.png)

The picture is the placed design of commit ee83f82: memory rows north and south, the check-node unit
spread over the band between them.

**The block is not signed off.** The first whole sign-off run, on the routed layout of commit ee83f82,
passed 25 checks and failed three: `electrical` (ten pins 10 ps over the slew limit at the slow corner,
and the scan outputs driven by a gate with no port buffer), `ir` (VDD drops 4.99% against 3%) and
`record` (no recorded row yet). The iteration goal is open with one check-node unit. See
[runs/2026-12-21-first-signoff.rst](runs/2026-12-21-first-signoff.rst) and `signoff/pending`.

## Targets and results

Figures from sign-off come from the run on the layout of ee83f82 unless noted.

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +70.6 ps | sign-off, ee83f82 |
| hold at FF | >= 0 | +8.1 ps | sign-off, ee83f82 |
| axi_clk | 2.222 ns | met (part of the setup figure above) | sign-off, ee83f82 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, ee83f82 |
| slew | Liberty and SDC limits | 10 pins over 320 ps at SS, worst 330.3 ps (open) | sign-off, ee83f82 |
| clock-pin slew at TT | at most 60 ps | 33.3 ps | sign-off, ee83f82 |
| power, workload | | 45.3 mW, of which 28.0 mW in the 14 memories | sign-off, ee83f82 |
| static IR drop | <= 3% per rail | VDD 35.0 mV, 4.99% (open); VSS not finished | sign-off power and ir, ee83f82 |
| iteration | <= 560 cycles (two units) | 1054 cycles with one unit (open) | testbench +test=workload |
| round trip | <= 24 cycles | 22 cycles | same |
| check interval | <= 8 cycles | 8 cycles | same |
| throughput, 16 frames of the workload | | 1043 Mbit/s (mean 3.1 iterations) | same |
| placed instances | about 50,000 | 67,014 cells, taps and fill aside, and 14 memories | sign-off, ee83f82 |
| synthesized cells | ceiling 100,000 (locked) | 57,191 logic cells | sign-off, ee83f82 |
| SLVT share | <= 32% of instances | 10.0% (6,711 of 67,014 cells) | `make slvt-share`, ee83f82 |
| outline | 1.4:1, 50% starting utilization | 190.08 x 138.24 um, 1.375:1, 49.1% | ee83f82 |
| scan | 8 chains, shift at 100 MHz | 7 chains of 1728 to 1729 flops on core_clk, 151 on axi_clk, 17.29 us a load, shift simulation passes | `make scan-shift`, ee83f82 |
| control outputs after reset | never unknown | none unknown in 4,593 cycles, RTL and final netlist | `make xcheck`, ee83f82 |
| GDS hand-over | no shape on M8, M9, V7, V8 or the reserved M7 tracks | none | `make gds-check`, ee83f82 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches, 26 of 30, 18 of 20 | sign-off, ee83f82 |

## Closed and open

Closed in this state:

- Reference model with 64 tests, and generated test vectors (`model/`, `tests/cases/`).
- Full RTL at the specification's size, one module per file (`rtl/`).
- Self-checking testbench with twelve runs, all passing in Verilator and in the four-state simulator, and
  a bit-exact unit test of the check-node unit (`tests/cnu/`).
- Constraints by mode (`constraints/`), synthesis, the seven-layer platform, floorplan, pins, power grid,
  scan insertion, placement, clock tree, routing, GDS and an ECO stage (`flow/`, `tools/`).
- The project's own checks: floorplan and scan targets, scan shift through every chain, the four-state
  reset check, the SLVT share and the GDS hand-over check (`scripts/`, `tests/scan/`, `tests/xprop/`),
  each seen to fail on a bad input.

Open (see `signoff/pending` and `runs/`):

- The iteration goal of 560 cycles is met only with two check-node units; the first synthesis set one unit,
  which is nearest the planned size (runs/2026-12-21-first-synthesis.rst).
- The slew and port-buffer misses of `electrical`, to be fixed by the ECO stage and a buffer after the
  scan-output gate.
- The static IR drop: 35.0 mV (4.99%) on VDD against 3%, nearly three times the grid estimate.
- The recorded figures (`runs/signoff.csv`) and the hand-off views (LEF abstract, Liberty at both corners).
- The RTL is not frozen yet.

## Building and testing

The flow needs the machine's EDA tools; `tools/README.rst` names the tools and the step each one runs.
The sign-off command `signoff` is a tool that the project needs: it judges the build and is not part of it.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, check-node unit test, sign-off's lock, design, bench, coverage and mutant checks, synthesis, placement with its checks, equivalence of the placed netlist, the early sign-off run, the floorplan check and the feed-point check |
| `make test` | model tests, generated files and the check-node unit test only |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, grid, scan and placement into `build/layout/` |
| `make cts`, `make route`, `make final`, `make eco` | clock tree, routing, final reports and GDS, an ECO round |
| `make signoff` | the whole sign-off run and the project's own checks on the final layout |
| `make scan-shift`, `make xcheck`, `make slvt-share`, `make gds-check` | the project's own checks |
| `make picture` | the layout picture |

`build/` is a scratch folder; every result in it is rebuilt from the committed files.
