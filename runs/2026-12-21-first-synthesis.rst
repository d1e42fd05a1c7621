First synthesis and the number of check-node units
==================================================

We synthesized the full design at the slow corner (LVT, RVT and SLVT Liberty, the memory view without
its power groups, ``constraints/func.sdc``) with one, two and three check-node units. The RTL was the one of
commit 2581b23 with only ``N_CNU`` changed.

======= ======== ========== ================ ================== ===================
N_CNU   Cells    Registers  Cell area (um2)  LVT / RVT / SLVT   core_clk slack (ps)
======= ======== ========== ================ ================== ===================
1       57,305   12,248     12,152           27.6 / 67.4 / 4.9  -42.8
2       103,478  21,023     18,789           27.3 / 66.5 / 6.2  -58.9
3       149,046  29,800     25,434           27.2 / 66.3 / 6.5  -66.2
======= ======== ========== ================ ================== ===================

Each unit costs about 46,000 cells, against the plan's estimate of 20,000. About 8,800 of them are
registers and as many again are the inverters that the library's flip-flop needs, because it has only an
inverted output. The write-back lanes hold their VN message for 17 cycles in two gated copies, and the
presort and grid stages keep 12 full candidate sets.

Decision: ``N_CNU = 1``. It is the count nearest the specification's 50,000 placed instances (the first
placement holds 64,974 cells). With one unit the iteration measures 1054 cycles in the testbench, against
the 560 cycles that the requirements state for two units, so the iteration goal stays open in
``signoff/pending``. Two units would meet it at about 115,000 placed cells.

Not checked here: timing with wires (the next run), and whether a unit could be shared over more cycles
to halve its size, which would change the pipeline and the round-trip budget.
