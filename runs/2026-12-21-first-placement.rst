First placement
===============

Commit b0f4209, one check-node unit, ``make place``: floorplan, grid, scan swap, global placement, scan
stitch, repair and detailed placement with timing repair. The run took 3 minutes 55 seconds on 4 threads.

Floorplan
---------

The die came out at 190.080 x 138.240 um (110 x 1.728 um by 16 x 8.64 um), aspect 1.375, with the core
2.16 um inside it. The starting utilization is 49.1% of the 24,877 um2 core, and 54.9% after placement.
The memories stand in two rows flush with the north and south core edges, back to back in pairs, with at
least 24.3 um of channel in front of every pin edge. The check-node unit has one region at the centre.

Scan
----

12,249 flops were swapped for scan flops and stitched into eight chains: 1728 or 1729 flops on each of the
seven core_clk chains and 151 on the axi_clk chain.

The floorplan check first reported chain 6 as broken after 460 flops, with 1,269 flops in no chain. The
chain was intact: timing repair had put a clock inverter cell (``CKINVDCx16``) on the scan path of a flop
with a large fan-out, and the check followed only ``BUF``, ``INV`` and ``HB`` cells. The check now follows
clock inverters too, and all eight chains trace from ``scan_in`` to ``scan_out``.

Timing
------

Slow corner, 5% derates, 35 ps setup uncertainty, ideal clocks, wires estimated from placement::

    Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
       0 |       0 |       0 |        0 | ... |  -68.584 |    -1524.3 |   40
   final |    1360 |   40554 |     1838 | ... |   36.733 |        0.0 |    0

=================== ======== ========= ========
Point               core_clk axi_clk   SLVT
=================== ======== ========= ========
before repair       -68.6 ps           
after repair        +36.7 ps +377.6 ps 7.1%
=================== ======== ========= ========

The worst paths end in the VN subtraction registers (``g_vn[*].u_vn_lane.subtract_difference``), which
take the rebuilt message of every lane in one cycle.

The placed netlist was proved equal to the RTL by the equivalence check (26 s). The early sign-off run
on the placed DEF judged taps, constraints and exceptions.

Not run: clock tree, hold at the fast corner, routing and everything after it.
