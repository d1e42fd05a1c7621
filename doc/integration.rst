==========================
ldpc_dec integration notes
==========================

``ldpc_dec`` is a GF(64) layered NB-LDPC decoder for the rate-5/6 code of 768 symbols, 3,840
information bits a frame. It takes soft input from the demodulator on an AXI4-Stream port, returns
decisions with a status beat on a second one, and is set up by software over AXI4-Lite with one
interrupt line. The block is flat, holds 14 ``fakeregfile_128x64`` memories and measures
190.080 x 138.240 um, the outline frozen with the RTL. The SoC holds four instances.

These notes cover what the top needs. The decoding rules and the floorplan are in
``specification.rst``, and the port behaviour, the stream formats and the registers in
``interface.rst``.

The current release is 2.2. It has the RTL of 2.1, whose register block takes the AXI4-Lite write
address and write data on their own handshakes (``interface.rst``, AXI4-Lite), and lays out
``ldpc_dec`` again so that every memory's clock lead lies in its window. ``ldpc_dec_dual`` is that
of 2.1, view for view. The ports, pins, outline, M7 reserve and abstract are those of 1.2 (and of
1.1 and 1.0), byte for byte, so a top floorplanned and routed for them takes 2.2 with the new timing
models, netlist, SPEF and GDS of ``ldpc_dec``. The top's IR share is fixed (`Supply`_). Figures of
2.2 come from ``make signoff`` on a clean checkout of commit 06f2778
(``runs/2026-12-24-release-2.2.rst``). Figures that name 2.1, 1.2, 1.1 or 1.0 come from those
releases' records in ``runs/``. "Sign-off" names the ``signoff`` tool's
run, and "the views" the files that ``make views`` wrote in it.

Instantiation
=============

The top module is ``ldpc_dec`` with one parameter, ``N_CNU``, the number of check-node units. It
defaults to 1, which is the configuration that is synthesized and laid out. ``N_CNU = 2`` doubles
the decoding rate at about 46,000 more cells and would need its own layout and views.

=========================  ======  ==========  ==========  ==========  ===============================
port group                 pins    clock       edge        layer       use
=========================  ======  ==========  ==========  ==========  ===============================
``s_axis_llr_*``           99      core_clk    west        M4          soft input, 96-bit data
``m_axis_dec_*``           67      core_clk    east        M4          decisions, 64-bit data
``s_axil_*``, ``irq``      107     axi_clk     south       M5          registers and interrupt
``core_clk``, ``axi_clk``  2       own         south       M5          clocks
``core_rst_n``             1       core_clk    south       M5          core reset, active low
``axi_rst_n``              1       axi_clk     south       M5          register reset, active low
``scan_en``                1       static      south       M5          scan shift enable
``scan_in``, ``scan_out``  16      both        south       M5          8 chains, bit 7 on axi_clk
=========================  ======  ==========  ==========  ==========  ===============================

The pin positions are listed under `Pin map`_.

Clocks and resets
=================

core_clk runs at 900 MHz (1,111 ps) and axi_clk at 450 MHz (2,222 ps). The block has no
synchronizers: its paths between the two clocks are timed as synchronous ones. The top must
therefore deliver both clocks from one source, with every rising edge of axi_clk on a rising edge
of core_clk, and with the two clock pins aligned within the offset given below.

Insertion delay
---------------

The block balances its two clock trees against each other. Sign-off reports the mean rising-edge
arrival at the registers that meet the ports, from the clock pin, at each corner:

===============  ==========  ==========  ==========
clock            SS          TT          FF
===============  ==========  ==========  ==========
core_clk, 2.2    268.2 ps    196.0 ps    156.3 ps
axi_clk, 2.2     271.8 ps    199.7 ps    157.1 ps
offset, 2.2      +3.6 ps     +3.7 ps     +0.8 ps
core_clk, 2.1    269.7 ps    196.0 ps    155.4 ps
axi_clk, 2.1     271.8 ps    199.7 ps    157.1 ps
offset, 2.1      +2.1 ps     +3.7 ps     +1.8 ps
core_clk, 1.2    253.7 ps    184.7 ps    146.9 ps
axi_clk, 1.2     270.5 ps    198.6 ps    156.3 ps
offset, 1.2      +16.8 ps    +13.9 ps    +9.4 ps
core_clk, 1.1    251.0 ps    183.4 ps    146.8 ps
axi_clk, 1.1     264.6 ps    195.5 ps    154.5 ps
offset, 1.1      +13.7 ps    +12.1 ps    +7.7 ps
core_clk, 1.0    251.1 ps    183.5 ps    146.8 ps
axi_clk, 1.0     262.3 ps    193.8 ps    153.1 ps
offset, 1.0      +11.2 ps    +10.3 ps    +6.3 ps
===============  ==========  ==========  ==========

The offset is axi_clk's arrival less core_clk's. Releases 1.2 to 2.2 keep each clock within 25 ps
of its 1.1 insertion at SS and FF, so a top whose tree was balanced for 1.1 stays balanced; sign-off's
goals hold these bounds.

The timing models carry these insertion delays in their arcs, so a top timed with them sees the
ports' true timing wherever its tree ends. For balanced interfaces, the top's tree should reach the
two clock pins earlier than its own registers by the block's insertion delay, as for a sink with
that latency behind it (for core_clk 268 ps at SS and 156 ps at FF). A tree that ends at the pins
like any other sink leaves the block's registers late by that much, and the models then charge it
to the top's paths to and from the block.

Offset allowed at the clock pins
--------------------------------

A skew between the two clock pins moves every path between the two clocks. A later axi_clk pin
takes hold margin from the core-to-axi paths; an earlier one takes hold margin from the axi-to-core
paths. ``make clock-crossing`` reads the views' netlist, SPEF and functional SDC in OpenSTA at each
corner, and fails if either way allows less than 25 ps. For release 2.2:

=======  =========  =========  ==========  ==========
corner   launch     capture    setup       hold
=======  =========  =========  ==========  ==========
SS       core_clk   axi_clk    350.7 ps    113.8 ps
SS       axi_clk    core_clk   631.8 ps    175.6 ps
FF       core_clk   axi_clk    724.2 ps    43.0 ps
FF       axi_clk    core_clk   862.3 ps    73.6 ps
=======  =========  =========  ==========  ==========

So the axi_clk pin may lag the core_clk pin by 43 ps and lead it by 73 ps at FF, and by 113 and
175 ps at SS, on the views. In 1.2, sign-off's own worst hold slacks between the clocks read 6 ps
less lag at FF than the views (37.6 against 44.0 ps); for 2.1 and 2.2 they were not read out.

The top must keep the axi_clk pin within 25 ps of the core_clk pin each way. The hold repair, after
the tree and on the global routes, gives the paths between the two clocks 32 ps more hold
uncertainty in both directions and takes it off before anything is written. The repair on the
detailed routes adds no such margin.

Clock pins
----------

Each clock pin was closed with a ``BUFx4_ASAP7_75t_R`` driving it. Sign-off's worst clock slew at
a register clock pin is 30.7 ps at TT in 2.2, against the limit of 60 ps, with that driver. A slower edge at
the pin adds to the first stage of the tree.

Resets
------

Both resets are synchronous and active low. The SoC releases each reset on its own clock. Either
reset can be asserted alone. A core reset drops the frames in flight and keeps the registers, and an
axi reset returns the registers to their defaults while the core finishes its frame. Each reset is
timed with an input delay of half its clock's period.

Port timing
===========

The block is timed with the following external delays, in both directions. They count from the mean
clock arrival at the block's registers (``-reference_pin`` on a register clock pin at that mean), so
the top's budget starts where the block's clock tree ends.

==============================  ====================================
ports                           external delay, each way
==============================  ====================================
soft input (``s_axis_llr_*``)   450 ps
decisions (``m_axis_dec_*``)    500 ps
AXI4-Lite and irq               1,000 ps
core_rst_n, axi_rst_n           50% of the period (input)
scan_in, scan_out               30% of the period
==============================  ====================================

The minimum external delay is 0 ps on every port. Every input is assumed to be driven by
``BUFx4_ASAP7_75t_R`` and every output to see 10 fF. Sign-off times setup and hold at SS (0.63 V,
100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C); setup binds at SS and hold at FF. It applies 5%
on-chip variation either way on cells and wires, 10% on the memories (their view is typical only),
and 35 ps (setup) and 8 ps (hold) of clock uncertainty.

Conditions that the timing models assume:

* Input hold holds with no driver cell and 0 ps of minimum delay. The layout repairs input hold as
  if every input arrived 15 ps early. ``make input-hold`` times every input in that condition at FF
  on the final layout, in ``make signoff``. The worst slack is +15.82 ps (``scan_in[0]``) on
  ``ldpc_dec`` and +22.22 ps (``axi_rst_n``) on ``ldpc_dec_dual``, on the release 2.2 layouts of
  commit 06f2778, over the 142 inputs that have a hold path. The timing models are written
  without the input driver, so that its delay is not counted into their arcs.
* scan_en is held at 0 in functional mode. Neither model times a path from scan_en; see `Scan`_.
* The two clock pins are aligned as `Offset allowed at the clock pins`_ says.

Timers differ at an output with a reference pin. Sign-off takes the pin as the capturing clock, early
for setup and late for hold, with reconvergence credit. OpenSTA 3.1.0 takes the other arrival
without the credit, so on the views of the signed-off layout its output slacks came out up to 33 ps
larger in both checks (commit 3fb0279).

Pin map
=======

The tables below are generated from the abstract of the views (``make pin-map``), and ``make
pin-map-check`` in the release run found them equal to the delivered abstract. Signal pins are
24 nm wide and 192 nm deep on M4 (west and east) and M5 (south); the north edge has no signal pin.

.. include:: pin_map.rst

Placement in the top
====================

* Orientation R0 only. The soft input faces west, the decisions east, and the register interface,
  clocks, resets and scan south. A mirrored or rotated block would move the reserved M7 tracks off
  the top's track grid.
* The block origin is the lower-left die corner, and the GDS cell origin is the same point. Place
  the origin on a multiple of 0.192 um in x, so that the reserved tracks fall on the top's M7 tracks,
  and on a multiple of 0.270 um (one row) in y.
* Keep top cells 1.08 um clear of the outline (``ldpc_dec_halo`` in the set-up script).
* The metal stack ends at M7. The block's abstract blocks M1 to M6 over the whole die, and M7 on all
  tracks but the reserved ones, so the top crosses the block only on the M7 reserve.

M7 reserve
----------

The top routes over the block on every third M7 track, at x = 0.016 + 0.192 m um from the block
origin (m = 0 to 989 over the die, the last at 189.904 um). The block holds no M7 or V6 shape
within 48 nm of these centres, nor of the next one, at 190.096 um, just past the east edge. The
block's own supply straps lie on the other two tracks of each three.

The abstract marks the reserve in two ways: its M7 blockage is cut into 990 strips with a gap on
each reserved track, and the macro property ``LDPC_M7_RESERVED_TRACKS`` states the rule in words.
``make views`` fails if any M7 shape of the abstract comes within 48 nm of a reserved centre, and
``make gds-check`` fails if the GDS holds any shape on M8, M9, V7 or V8, or an M7 or V6 shape within
48 nm of a reserved centre. The release run's GDS check:

::

   gds check: 990 reserved M7 centres at x = 0.016 + 0.192 m um, clearance 48 nm
   layer  shapes  in reserve  nearest to a centre (nm)
   M7      54208           0  48.00
   V6     145200           0  48.00
   M8          0           -  -
   M9          0           -  -
   V7          0           -  -
   V8          0           -  -
   gds check: PASS

Supply
======

The block's grid ends on M7, in straps one track (32 nm) wide on the two free tracks of every
three: VSS at x = 2.192 + 0.192 k um and VDD at x = 2.256 + 0.192 k um from the block origin
(k = 0 to 967). VDD and VSS enter only at the north and south ends of these straps, where the
abstract has its supply pins: 968 feed points for each rail on each of the two edges (see
`Pin map`_). The top's own M7 straps continue the block's on the same tracks from both edges, and no
top shape touches a strap elsewhere.

The requirements limit the static drop to 3% of 0.7 V per rail, shared between the levels because
their drops add. The block's share is 1.5% (10.5 mV) on either rail, from its strap ends to its
cells, and a goal of its locked limits. The top keeps the other 1.5% (10.5 mV) for its own grid, from
its bumps to the block's strap ends, at the block's current. ``ldpc_dec_ir_budget_mv`` in the set-up
script holds the block's share.

Sign-off's static drop analysis feeds each rail at exactly these strap ends (1,936 points a rail),
at the workload's power:

========  =========  ==========  ================  ================
rail      drop       of 0.7 V    block share       top share
========  =========  ==========  ================  ================
VDD       6.38 mV    0.91%       1.5% (10.5 mV)    1.5% (10.5 mV)
VSS       6.87 mV    0.98%       1.5% (10.5 mV)    1.5% (10.5 mV)
========  =========  ==========  ================  ================

The block's power is 44.3 mW at TT over the workload, so each rail carries about 63 mA, spread over
968 straps of each rail.

Scan
====

The block has 8 scan chains of ``SDFH`` flops, 12,304 flops in all. Chains 0 to 6 shift on core_clk
and chain 7 on axi_clk, so no chain crosses a clock. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The table is that of the delivered netlist of release 2.2.

======  ==========  ======  ===========
chain   clock       flops   output
======  ==========  ======  ===========
0       core_clk    1,728   as sent
1       core_clk    1,728   as sent
2       core_clk    1,728   as sent
3       core_clk    1,729   inverted
4       core_clk    1,728   as sent
5       core_clk    1,728   as sent
6       core_clk    1,729   inverted
7       axi_clk     206     as sent
======  ==========  ======  ===========

The ASAP7 scan flop has only an inverted output, so every flop inverts the data that it passes on,
and a few scan paths also pass through an inverter (0 to 18 in a chain). The last column is the
parity of all inversions along the chain, flops and inverters together, as the release run's scan
shift check traced it in the netlist and measured it in a simulation of the final netlist. The
chains are stitched anew at every placement, and from release 1.2 again after the clock tree and on
the global routes, in order of clock arrival, so the order, the lengths and the parity belong to the
delivered netlist and are rechecked with it. The 303 clock gates that synthesis adds take scan_en
as their test enable, like the 10 of the RTL, so every gate is open in shift.

* Shift runs both clocks at 100 MHz (the shift mode's constraints). The longest chain sets a load or
  an unload at 1,729 cycles, 17.29 us.
* scan_en is held at 0 in functional mode, and both functional timing models assume it. While
  scan_en is 1 the memories neither read nor write and the clock gates are open.
* scan_en is buffered inside the block. The layout holds its delay to every scan flop and memory
  within 4 core_clk periods (4.44 ns); this is the layout's own limit, which sign-off does not
  check, because both modes hold scan_en constant. Change scan_en at least 4.44 ns before the next
  clock edge that must see the new value.

Hand-off views
==============

``make views`` builds the views from the final database into ``build/layout/views/``, with a
``manifest.txt`` of the files' SHA-256 checksums. The abstract of 2.2 is byte-identical to that of
2.1, 1.2, 1.1 and 1.0, and ``make pin-map-check`` holds its pin map to ``pin_map.rst``. The GDS,
Liberty, netlist, SPEF and SDC files of 2.2 are new; the set-up script is that of 2.1. The views
are build results and are not kept in the repository; the release record lists the checksums of
the released set. The layout flow is repeatable at its fixed thread count, and the GDS's build dates
are cleared, so a rebuild of the release commit gives the same files. Releases 1.0 and 1.1 are rebuilt from ec9ebfb as the README says.

============================  =========================================================================
file                          content
============================  =========================================================================
``ldpc_dec.gds``              the block layout, memories as empty cells
``ldpc_dec.lef``              outline, pins and blockages; M7 is blocked everywhere but on the reserved
                              tracks, and the property ``LDPC_M7_RESERVED_TRACKS`` states them
``ldpc_dec_slow.lib``         timing model at SS, 0.63 V, 100 C
``ldpc_dec_fast.lib``         timing model at FF, 0.77 V, 0 C
``ldpc_dec.v``                the final netlist with the scan chains
``ldpc_dec.spef``             parasitics extracted from the routed block
``ldpc_dec_func_slow.sdc``    functional constraints at SS
``ldpc_dec_func_fast.sdc``    functional constraints at FF
``ldpc_dec_shift_slow.sdc``   scan shift constraints at SS
``ldpc_dec_shift_fast.sdc``   scan shift constraints at FF
``ldpc_dec_top.tcl``          set-up script for the top
============================  =========================================================================

Each file reads with no other file than the installed kit's technology LEF, cell LEF and cell
Liberty. ``make views`` fails unless the abstract, both timing models and the netlist have the same
ports with the same directions, the abstract has the size of the die, signal pins lie on M4 and M5
and supply pins at the M7 strap ends, and no M7 shape of the abstract comes within 48 nm of a
reserved track, including the top's first track past the east edge (x = 190.096 um). It also fails
unless every SDC file holds SDC commands only, none of which reads another file, and reads in
OpenSTA with the netlist and its corner's cell Liberty without a warning or an error.

Each timing model is written in a session with its corner alone, so that the fast model does not
take the slow corner's clock-to-output delays, and from the functional constraints without the input
driver, so that the driver's delay is not counted into the model's arcs. No typical model is
delivered; TT figures in these notes are sign-off's.

The set-up script is sourced after ``define_corners slow fast`` and the technology LEF, and before the
top's netlist is linked. It reads the abstract and both timing models, and sets the placement rules
(``ldpc_dec_orient``, ``ldpc_dec_x_step``, ``ldpc_dec_y_step``, ``ldpc_dec_halo``) and the block's IR
budget (``ldpc_dec_ir_budget_mv``). Its procedure ``ldpc_dec_connect_supply``, called after
``link_design``, adds the global connections of the block's VDD and VSS pins. ``make views`` sources
the script this way in OpenROAD from a copy of the views folder, with a top of one block instance,
and fails on any error or warning, unless both timing models are read and both supply pins are
connected.

Each SDC file reads on its own. It is written by the timer from a session on the final database
with the parasitics of its corner, after the mode's constraints have been applied, so the port
delays stand as numbers and the clocks are propagated. The delays count from the clock pin of one
register whose clock arrival lies at the mean of the block's registers (``-reference_pin``). That
register is chosen at each corner, which is why each corner has a file of its own. The SDC files
describe the block alone; at the top, the timing models stand in for the block.

The two-unit derivative ldpc_dec_dual
=====================================

``ldpc_dec_dual`` is the same decoder with two check-node units, as a block of its own: 550 cycles
an iteration and 1,988 Mbit/s on the workload, against 1,054 cycles and 1,043 Mbit/s. A chip takes
either block. Everything in the sections above holds for the derivative with the differences below.
Its figures come from the release 2.2 run of ``make signoff`` on a clean checkout of commit 06f2778
(``runs/2026-12-24-release-2.2.rst``), which rebuilt the views of release 2.1 file for file. Its
abstract is that of release 2.0, byte for byte.

Instantiation and placement
---------------------------

The module is ``ldpc_dec_dual``, with the ports, directions, clocks, resets, port timing and
register map of ``ldpc_dec`` (``rtl/ldpc_dec_dual.sv`` instantiates ``ldpc_dec`` with
``N_CNU = 2``). The pins keep their sides and layers: 99 on the west edge and 67 on the east edge on
M4, and 128 at the south centre on M5. Their positions are new; the pin map generated from the
derivative's abstract is ``pin_map_dual.rst``, and ``make pin-map-check`` holds it to the delivered
abstract.

* The die is 233.280 x 164.160 um (38,295 um2), the core inset 2.16 um on every side.
* Orientation R0 only, the origin on a multiple of 0.192 um in x and 0.270 um in y, and top cells
  1.08 um clear of the outline, as for ``ldpc_dec`` (``ldpc_dec_dual_orient``, ``_x_step``,
  ``_y_step`` and ``_halo`` in ``ldpc_dec_dual_top.tcl``).
* The M7 reserve follows the same rule: the top routes over the block on every third M7 track, at
  x = 0.016 + 0.192 m um (m = 0 to 1,214, the last at 233.104 um), and the block holds no M7 or V6
  shape within 48 nm of these centres, nor of the next one at 233.296 um. The abstract cuts its M7
  blockage into 1,215 strips, and ``make views`` and ``make gds-check`` hold the reserve as for
  ``ldpc_dec``.

Clocks
------

Sign-off's mean rising-edge arrival at the registers that meet the ports, from the clock pin:

================  ==========  ==========  ==========
clock             SS          TT          FF
================  ==========  ==========  ==========
core_clk          293.1 ps    217.0 ps    174.0 ps
axi_clk           318.8 ps    235.5 ps    186.0 ps
offset            +25.7 ps    +18.5 ps    +12.0 ps
================  ==========  ==========  ==========

The tree is a level deeper than that of ``ldpc_dec``, so the derivative's insertion is longer. A top
that holds both blocks balances each against its own figures.

``make clock-crossing`` on the derivative's views gives the offset allowed between the two clock
pins:

=======  =========  =========  ==========  ==========
corner   launch     capture    setup       hold
=======  =========  =========  ==========  ==========
SS       core_clk   axi_clk    299.4 ps    114.3 ps
SS       axi_clk    core_clk   557.5 ps    192.8 ps
FF       core_clk   axi_clk    705.6 ps    37.6 ps
FF       axi_clk    core_clk   825.6 ps    77.7 ps
=======  =========  =========  ==========  ==========

So the axi_clk pin may lag the core_clk pin by 37 ps and lead it by 77 ps at FF, and by 114 and
192 ps at SS, on the views. Sign-off's own hold slacks between the two clocks were not read out for
the derivative.

The top must keep the axi_clk pin within 25 ps of the core_clk pin each way, as for ``ldpc_dec``.
Sign-off's worst clock slew at a register clock pin is 28.3 ps at TT with a
``BUFx4_ASAP7_75t_R`` at each clock pin, against 60 ps.

Inside the block the worst hold slack is +4.9 ps at FF, in sign-off of the block alone. No flat
timing of a top with the block has been run.

Port timing
-----------

The derivative is timed with the same external delays, drivers and loads as ``ldpc_dec``
(`Port timing`_); ``constraints/func.sdc`` and ``constraints/shift.sdc`` name ports only and serve
both blocks. Its views hold the budgets as numbers against one of its own register clock pins at
each corner, in ``ldpc_dec_dual_{func,shift}_{slow,fast}.sdc``.

Supply and the top's IR share
-----------------------------

The grid is that of ``ldpc_dec`` over the derivative's core: M7 straps on both free tracks of every
three, VSS at x = 2.192 + 0.192 k um and VDD at x = 2.256 + 0.192 k um (k = 0 to 1,192), fed only at
their north and south ends, 2,386 feed points a rail. The block's power is 54.9 mW at TT on the
workload, of which 28.1 mW are the 14 memories, so each rail carries about 78 mA.

The shares are those of ``ldpc_dec`` (`Supply`_): 1.5% (10.5 mV) on either rail for the block, a
goal of its locked limits, and the other 1.5% for the top. Sign-off measures, with the feed points
at the strap ends:

========  =========  ==========  ================  ================
rail      drop       of 0.7 V    block share       top share
========  =========  ==========  ================  ================
VDD       7.26 mV    1.04%       1.5% (10.5 mV)    1.5% (10.5 mV)
VSS       7.45 mV    1.06%       1.5% (10.5 mV)    1.5% (10.5 mV)
========  =========  ==========  ================  ================

``ldpc_dec_dual_ir_budget_mv`` in the set-up script holds the block's share, 10.5 mV.

Scan
----

Eight chains on the same ports. Chains 0 to 6 shift on core_clk and chain 7 on axi_clk:

======  ==========  ======  ===========
chain   clock       flops   output
======  ==========  ======  ===========
0       core_clk    2,981   inverted
1       core_clk    2,982   as sent
2       core_clk    2,982   as sent
3       core_clk    2,981   inverted
4       core_clk    2,982   as sent
5       core_clk    2,982   as sent
6       core_clk    2,982   as sent
7       axi_clk     206     as sent
======  ==========  ======  ===========

The last column is the parity of all inversions along the chain, as the release run's scan shift
check traced it in the final netlist and measured it in a simulation of that netlist, 21,078 flops
in all.

The longest chain sets a load or an unload at 2,982 cycles, 29.82 us at 100 MHz. scan_en is buffered
inside the block and reaches every scan flop and memory within 4 core_clk periods, as in
``ldpc_dec``. All 476 clock gates, those of the RTL and those that synthesis adds, take scan_en as
their test enable (the floorplan check counts them).

Hand-off views of the derivative
--------------------------------

``make DESIGN=ldpc_dec_dual views`` writes them into ``build/dual/layout/views/``: ``ldpc_dec_dual.gds``,
``ldpc_dec_dual.lef`` (with the property ``LDPC_M7_RESERVED_TRACKS``), ``ldpc_dec_dual_slow.lib`` and
``_fast.lib``, ``ldpc_dec_dual.v``, ``ldpc_dec_dual.spef``, the four SDC files and
``ldpc_dec_dual_top.tcl``, checked against each other as for ``ldpc_dec`` and listed with their
checksums in the release record.

What the views rest on
======================

* The memories are the kit's abstract register file ``fakeregfile_128x64``: a LEF, a Liberty view
  and a simulation model, with no layout and no transistor netlist. Its Liberty is typical only, and
  the block times it at every corner with 10% derate either way. Every path into or out of a memory
  is therefore an estimate, and so are the timing models' arcs that pass through one.
* Each memory's power is the specification's 2 mW, 28.0 mW of the block's 44.3 mW. The power
  figure and the static drop rest on it, so both are estimates.
* The GDS holds the 14 memories as empty cells. The chip's GDS must take their layout from the
  memory supplier, and the block's DRC was run on a GDS without it.
* DRC is sampled by window: the release 2.2 run's draw covered 56 of the die's 280 windows of
  ``ldpc_dec`` and 82 of the 408 of ``ldpc_dec_dual``, all clean; the other windows of the 2.2 GDS
  were not checked.
  The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins.
* The timing models and the SDC files are written at SS and FF only. TT figures come from sign-off.
* The views were checked against each other and read in OpenSTA; no top has been built with them.
