top-r3: the first routed top, one routing pass, and its first whole sign-off run
================================================================================

top-r3 is the top rebuilt by the committed flow from global placement on, on tile-r4's views, with two changes against top-r2: the ``eq_valid`` line built by hand (``flow/oncilla_tr/lines.tcl``: the port buffer and eight SLVT BUFx16f repeaters, one under every second tile), and global routing that lays the most critical 1% of nets on the least resistive layers. Detailed routing was bounded to its first pass, so the database has that pass's violations::

    make DESIGN=oncilla_tr BUILD_ROOT=build/r4 THREADS=12 ROUTE_ITERATIONS=0 finish
    signoff run signoff/oncilla_tr.toml -D build=build/r4 -D views=build/r4/tr_tile/views --record -j 12 --out build/signoff/oncilla_tr

.. image:: oncilla_tr-r3-route.png

Flow
----

::

    [INFO FLW-0164] eq_valid line: 6 placer buffers taken out, 8 repeaters in row ROW_17, fed by input7657
    [INFO FLW-0135] balance round 4: latest register 446.3 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 7317 hold buffers.              (tree stage)
    [INFO RSZ-0098] No setup violations found                 (after global routing)
    [INFO RSZ-0032] Inserted 8 hold buffers.                  (after global routing)
    [INFO DRT-0199]   Number of violations = 6338.            (first pass, 67 min on 12 threads)
    [INFO FLW-0142] ECO: 0 cells moved to SLVT
    [INFO FLW-0144] ECO: 0 cells moved to LVT for hold

The tree stage left ``eq_valid`` into tile 7 at -2.3 ps of hold on placement wires, on the line that repair may not touch; the routing stage's hold repair mended it on the port's own net. After routing, on extracted wires, the flow read +39.4 ps of setup on ``clk`` and +8.4 ps of hold. Global routing had no overflow and used 4.0% of the resources.

==========================================  =================
Figure (flow)                               after routing
==========================================  =================
top cells, taps and endcaps aside           23,731
utilization of the top's own rows           75.7%
SLVT cells                                  93 (0.4%)
hold cells                                  7,325
==========================================  =================

Where the routing violations lie
--------------------------------

The router wrote its violations after the pass (``build/r4/oncilla_tr/reports/route.drc.rpt``). By the markers' centres:

==============================  ==========
Region                          markers
==============================  ==========
north spine (74 rows)           5,917
top region between tiles 7, 8   332
south strip                     45
over the tiles                  44
==============================  ==========

In the spine, 1,530 markers are M4 spacing between a signal and VDD or VSS, the M4 landings of the grid's stacks from the M5 straps to the rails, and most of the rest are M2 and M3 end-of-line, short and recheck markers among the cells' pins. 4,478 of the spine's markers lie between x = 327 and 546 um, above tiles 6 to 9 and the top region, where the top's own logic (the last adder stages, the loop, the control and the trace) is placed densest. The south strip, which top-r2 suspected, is clean. The cause is the density of the spine's middle together with the grid's M4 landings, not the equalizer's port and hold cells.

Sign-off
--------
