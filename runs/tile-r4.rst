tile-r4: the tile at 490 rows, with the ECO stage
=================================================

The tile was built from synthesis to GDS and views with ``make DESIGN=tr_tile BUILD_ROOT=build/r4 THREADS=8 finish views`` and then judged by a whole ``signoff run`` (``-D build=build/r4``). It is the first tile to pass every sign-off check but the control mutants.

Cause and fix
-------------

tile-r2 placed at 62.6% of the 432-row core and routed at 65.6%, against the 58% target. Timing repair, the clock tree and about 1,300 hold buffers add 7 to 9 points to the scan netlist, so we kept the width, which fixes the top's grid and channels, and grew the tile to 490 rows (132.3 um). The top's die grows from 142.02 to 157.68 um.

tile-r3 missed setup by 3.1 ps on one endpoint, and this run missed by 3.2 ps after routing. The new ECO stage (``flow/eco.tcl``) moves the cells of each failing path to SLVT on the routed database. The flavours share footprints and pins, so routing and parasitics stay. The resizer's own repair could not be used there: on a routed database it stopped with RSZ-0074 and then crashed in the global router (signal 11), with and without incremental global routing.

::

    [INFO FLW-0141] ECO round 1: 2 failing endpoints, 45 cells to SLVT
    [INFO FLW-0142] ECO: 45 cells moved to SLVT

Results
-------

=====================================  ================  ===============
Figure                                 tile-r3           tile-r4
=====================================  ================  ===============
rows                                   432               490
utilization, floorplan check (final)   65.6% (routed)    58.0%
setup, sign-off, SS                    -3.1 ps           +11.5 ps
hold, sign-off, worst corner           +3.7 ps           +4.3 ps (FF)
clock latency, SS, mean                127 ps            130 ps
clock skew                             19 ps             25.5 ps
hold buffers (tree stage, route)       not recorded      1,232 and 98
power, TT, bench activity              7.68 mW (tile-r1) 7.35 mW
static IR drop                         0.184% (tile-r1)  0.210%
DRC, router                            0                 0
SLVT share of cells                    10.1%             10.2%
=====================================  ================  ===============

Sign-off passed design, bench, coverage (100% lines and branches), equivalence, rtl, gatesim, crossings, structure, placement, grid, routing, parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, drc, lvs, power and ir. Mutants stay open at 12 of 20 control mutants (see ``signoff/pending``), and the first run had no row in ``runs/signoff.csv`` yet, so it was run again with ``--record``.

The flow's own figures after routing were -3.2 ps setup and +0.3 ps hold. After the Vt swaps the flow reads -0.1 ps hold at the fast corner, where sign-off reads +4.3 ps.
