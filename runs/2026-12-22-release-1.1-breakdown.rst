Release 1.1: where the cells and the power go
==============================================

This record reads the release 1.1 database, a build of ec9ebfb, to size the recovery of release 1.2.
``scripts/cell_breakdown.py`` sorts every instance of the routed netlist into one group, takes each
master's area from the cell LEFs, and sums sign-off's per-instance power (``power/instances.tsv`` of
the ``ldpc_dec_eco1`` sign-off run, typical corner, on the locked workload). Its standard-cell area
without the memories equals sign-off's ``cell_area_um2`` (9,990.06 um2), and its registers and its
clock tree with the clock gates equal sign-off's ``sequential_power_mw`` (9.548 mW) and
``clock_power_mw`` (4.387 mW). The table has 17.57 mW. Sign-off adds 28.0 mW for the 14 memories
(the specification's 2 mW each, an estimate) to reach ``power_mw`` 45.57 mW.

Commands, from the release 1.1 build::

  python3 scripts/cell_breakdown.py --netlist build/eco1/layout/final/ldpc_dec.v --lef LEFS \
    --liberty LIBERTY --power build/signoff/ldpc_dec_eco1/power/instances.tsv

Cells, area and power by group
------------------------------

=====================  ======  =========  ========  ============================================
group                  cells   area um2   mW        what it is
=====================  ======  =========  ========  ============================================
registers              12,283  4,480.3    9.548     SDFH scan flops, all LVT
clock gates            10      6.6        0.030     the RTL's gates in the check-node unit
clock tree             839     121.3      4.357     BUFx4/x8/x12 LVT, memory taps, axi_clk delay
memories               14      3,932.5    0.031     pins only; 28.0 mW added by sign-off
hold repair            4,245   344.0      0.167     ``hold*`` cells of the flow and ECO 1
timing repair          4,800   327.8      1.119     ``rebuffer*`` and ``load_slew*``
port buffers           260     19.3       0.004     input, output and scan-out buffers
flop output inverters  7,520   336.8      0.470     an inverter on a flop's QN net
tie cells              36      1.6        0.000
other logic            37,135  4,352.4    1.840     synthesized gates and ``remap*`` cells
total                  67,142  13,922.6   17.566
=====================  ======  =========  ========  ============================================

The clock tree and the registers take 13.9 of the 17.6 mW outside the memories. A flop's average is
0.78 uW, most of it in its clock pin, which switches every cycle whether the flop loads or not.

Hold repair cells
-----------------

Each hold cell is followed forward through other hold cells to the first load that is not one:

===================  ======  ========
chain ends at        cells   area um2
===================  ======  ========
scan input (SI)      2,558   208.8
flop data (D)        847     66.4
memory input         13      1.0
other logic          743     61.1
several of these     84      6.7
===================  ======  ========

By type: BUFx2 2,971, BUFx4 1,198, and the 76 HB cells of ECO 1. The flow barred the HB delay cells
with the rest of the platform's ``*xp*`` cells, so hold was repaired with buffer chains. The 2,558
cells on scan inputs are 60% of all hold cells. The launching flop's clock-to-QN at FF is about
30 ps with a short scan wire, so a shift path needs delay only where the next flop in the chain is
clocked some 15 ps later than the last, after 8 ps of uncertainty and the flow's 10 ps margin. The
1.1 chains run by location alone and cross leaves and gated branches of the tree at random.

Timing repair, clock tree and inverters
---------------------------------------

The 4,800 timing-repair cells are mostly small inverters (INVx1 1,970, INVx2 930, INVx3 364) and
buffers (BUFx3 406, BUFx2 346) from the placement and tree stages. The clock tree has 839 cells,
found by tracing from every clock pin back to the clock ports. There are 7,520 inverters at flop
outputs, because the library's flops have only QN.

Load enables and clock gates
----------------------------

In the 1.1 synthesized netlist 2,891 flops carry a load-enable name (``$_DFFE_``, ``$_SDFFE_``), and
the structural test of the script finds 2,971 whose data input returns the flop's own output under a
select (1.0: 2,859 and 2,932). The netlist holds the 10 gates of the RTL for 12,283 flops.

Memory clock leads
------------------

The lead is the mean clock arrival at a bank's input registers less the arrival at the memory's clock
pin, from the flow's final report on the routed layout (release 1.0, whose trees ECO 1 left as they
were):

=============  =======  =======  =============  =======  =======
memory         FF       SS       memory         FF       SS
=============  =======  =======  =============  =======  =======
u_msg_bank_0   34.8     78.1     u_sym_bank_5   10.8     53.5
u_msg_bank_1   71.3     120.9    u_sym_bank_6   29.7     49.1
u_sym_bank_0   26.6     45.7     u_sym_bank_7   26.4     44.4
u_sym_bank_1   42.5     85.5     u_sym_bank_8   32.7     51.3
u_sym_bank_2   38.2     81.0     u_sym_bank_9   26.6     45.5
u_sym_bank_3   34.6     53.1     u_sym_bank_10  52.4     100.8
u_sym_bank_4   28.5     71.7     u_sym_bank_11  50.7     99.7
=============  =======  =======  =============  =======  =======

Five of the fourteen lie outside 30 to 50 ps at FF. The taps were chosen on the placement estimate,
and the long ones came out up to 29 ps earlier once routed.

What each change should recover
-------------------------------

The figures below are estimates from this breakdown and from synthesis of the 1.1 sources.

* Clock gating in synthesis. With sets of eight bits or more, synthesis gates 2,282 flops with 300
  gates and removes their hold multiplexers: 192 um2 less synthesized area. If the gated flops load
  on a fifth of the cycles, their clock pins save about 1.1 mW, the gates cost about 0.3 mW, and the
  leaf buffers drive 300 gate pins in place of 2,282 flop pins, worth some 0.3 mW of the tree. About
  1.0 mW in all, which the workload's activity decides.
* Scan order by clock arrival, HB cells and a smaller margin. If the chains stop shifting into later
  clocks, most of the 2,558 scan-input cells go. An HB1xp67 gives the delay of a BUFx2 chain in
  0.058 um2. Together about 2,500 cells fewer and 200 um2 less, 0.08 mW.
* Memory clock taps. Leads of 30 to 50 ps at every memory; the 13 hold cells at memory inputs stay
  about the same.
* Crossing margin in the main repair. About 75 hold cells on the core-to-axi and axi-to-core paths,
  as in ECO 1, which count against the hold-cell target.
* Recovery of timing-repair cells and drive strengths on the global routes. A few percent of the
  1.12 mW and 328 um2 of timing repair, which the slack at SS allows.

Altogether 1.0 to 1.4 mW, 250 to 400 um2 and 1,800 to 2,400 fewer hold cells, which would give
44.2 to 44.6 mW, 9,590 to 9,740 um2 and 1,850 to 2,450 hold cells. Each range holds the release's
target (44.5 mW, 9,690 um2, 2,120 cells), so no estimate is tighter than a target, and the targets
stand as the goals of ``signoff/ldpc_dec.toml``.

Not done
--------

* The flop output inverters (337 um2, 0.47 mW) would go only if registers could hold their
  complement, which synthesis is told not to allow so that sign-off can pair registers by polarity.
* The power table is sign-off's typical corner, without glitches. The memories' 28 mW is the
  specification's estimate.
