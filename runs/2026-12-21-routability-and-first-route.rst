Routability and the first clean route
=====================================

The first global route failed at 393,048 overflow (``2026-12-21-clock-tree-and-global-route.rst``). We
then ran the flow to global route in copies of the repository, changing one thing at a time against
the placement of commit d03764e, and judged each variant by the router's overflow and congestion map.

================================================ ========= ============ ================== =============
Variant                                          Overflow  Demand (%)   Wire at GR (um)    DRT faults
================================================ ========= ============ ================== =============
check-node region, density 0.62 (control)        400,828   85.2         1,457,797          not reached
no region                                        80        33.0         607,935            2,348
no region, density 0.46                          33        36.1         655,888            not finished
the same, M6 straps at half density              33        36.3         664,831            2,393
no region, density 0.46, pin columns at 0.528    33        36.5         660,771            18
no region, density 0.62, pin columns at 0.528    78        33.5         612,825            60
no region, density 0.46, pin columns at 1.568    40        36.4         659,993            0
================================================ ========= ============ ================== =============

Pin-column figures are the distance of each memory's pin column into the 2.16 um M5 strap period.

Cause and fix
-------------

* The region, not the die or the grid, made the congestion. It held the check-node cells to the
  centre and pushed the rest of the logic to the band ends, so 9,571 nets crossed its edge against
  6,089 tracks. Without it the placer spreads the unit over the band, placement's wire estimate falls
  from 1.08 to 0.45 m, and the demand from 85% to about 36% of the M2 to M6 tracks.
* Halving the M6 straps gave M6 9% more tracks and changed nothing, so the grid stays as planned.
* With the region gone, almost every detailed-route fault (about 2,400) sat on the M4 pin columns of
  seven of the fourteen memories, as spacing faults and shorts against the supply. The memories that
  routed clean had their pin column at one phase of the M5 straps. Putting every pin column 1.568 um
  into the strap period cleared them. It opens a 0.584 um gap inside each back-to-back pair.

The change landed as commit ee83f82 (no region, ``PLACE_DENSITY`` 0.46, pin columns at 1.568 um).
The keep-out check now accepts a pair gap of up to 1 um, and the region check is gone with the region.

First route of the designed floorplan
-------------------------------------

``make final`` at ee83f82, 4 minutes 12 seconds from the placed database on 4 threads::

    [INFO DRT-0199]   Number of violations = 6714.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    final timing: slow setup WNS    48.0 ps  TNS       0.0 ps  0 failing endpoints
    final timing: slow hold  WNS    21.3 ps  TNS       0.0 ps  0 failing endpoints
    final timing: fast setup WNS   364.1 ps  TNS       0.0 ps  0 failing endpoints
    final timing: fast hold  WNS     9.4 ps  TNS       0.0 ps  0 failing endpoints

======================================= =============================================
Figure                                  Value
======================================= =============================================
detailed-route violations               0
hold buffers                            2,406 after the clock tree, 1,474 more after global route
memory clock lead at the fast corner    21.0 to 38.4 ps ahead of the bank input registers
logic cells (taps, fill and decap out)  67,014, of which 6,711 SLVT (10.0%)
GDS hand-over check                     no shape on M8, M9, V7 or V8, none within 48 nm of a reserved M7 track
scan shift on the final netlist         8 chains, 1729 cycles a load, pass
four-state reset check, final netlist   pass
======================================= =============================================

The flow's timing above uses its own extraction and both corners; sign-off's figures follow in the
sign-off record. The memory clock taps still fall short of the planned 40 ps lead, and hold repair
added more buffers than the review's estimate of 3,400.
