top-r1: the top on tile-r4's views, through the clock tree and into routing
===========================================================================

The top was built by the committed flow on the views of tile-r4 (``make DESIGN=oncilla_tr BUILD_ROOT=build/r4 THREADS=8 finish``), with every fix of top-c1 and top-c2 and the delay cells freed for hold repair.

.. image:: oncilla_tr-r1-cts.png

Clock tree and repair
---------------------

The spine leaves took 36 clock pins on 12 leaves, and the balancing step converged in three rounds::

    [INFO FLW-0134] 36 top clock pins in the spine on 12 leaves beside the tiles
    [INFO FLW-0135] balance round 3: latest register 444.4 ps, 18 nets delayed
    [INFO FLW-0135] balance round 4: latest register 444.4 ps, 0 nets delayed

Setup was repaired from -14.6 ps to +2.7 ps (``eq_valid`` into tile 15) and hold in full, with 7,339 hold cells, most of them delay cells on the equalizer bits::

    final |  1 | 7339 | 0 | +0.7% | 10.001 | 0.000 | gen_tile[6].u_tile/eq_data[146]
    [INFO RSZ-0032] Inserted 7339 hold buffers.

==========================================  =================
Figure (flow, slow corner unless named)     after the tree
==========================================  =================
setup WNS, TNS                              0.0 ps, 0.0 ps (worst clk slack +6.9 ps)
hold, worst corner                          +9.9 ps
top cells, taps and endcaps aside           23,668
utilization of the top's own rows           75.7%
SLVT share                                  0.4%
==========================================  =================

Routing
-------

After global routing (no overflow, 4.1% of the routing resources used), repair left setup at -8.0 ps on ``eq_valid`` into tile 15 and added 1,947 hold buffers. The first repair pass started from -39.1 ps at a stage-8 register (``gen_partial[0].sum_q[20]``), where the run from a group of four tiles to the top region now lies (DR-16).

The first pass of detailed routing took 1 h 23 min on 8 threads and ended with 11,542 violations, 5,156 of them metal spacing on M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       10    127      0    133      0   5156      0     23
    eolKeepOut           0   1368      0    142      0    822      0     79

M4 carries most of the spine's horizontal runs (70.8 mm of the 232 mm of signal wire), and the top's grid drops from its M5 straps, every 2.592 um, to the rails of every row through M3 and M4, so each strap leaves via landings across the M4 tracks of the spine. The tile's straps are every 5.4 um, and the tile routed clean. We take the landings to be the cause, which has not been confirmed on the markers.

The second pass had reached 10% after another 10 minutes, at which rate routing would not have ended within the working session, so the run was stopped there. No routed database was written, and no GDS or sign-off run exists for the top.

The shift simulation (``checks/scan_shift.sh oncilla_tr cts`` with ``BUILD_ROOT=build/r4``) passed on this run's tree-stage database with the tile's::

    chain 64: 940 flops
    chain 65: 940 flops
    chain 66: 940 flops
    chain 67: 153 flops
    68 chains, 21005 flops shifted, 21005 scan flops in the netlist
    SCAN PASS

It first failed to build, because the tile's tree now uses clock gates of other sizes and flavours (ICGx8DC_ASAP7_75t_SL and others) that had no model. Every clock gate now takes the ICGx2 model.

Next
----

- The top's grid has 36,960 VIA34 and as many VIA45 stacks, each with an M4 landing, in the top's rows. The markers themselves were not located: a run of the first pass alone with a DRC report was started and then stopped for top-r2, which takes the M5 strap pairs from every 2.592 um to every 10.368 um (a quarter of the landings).
- The tile's abstract carries about 38,700 obstruction rectangles on every layer. A bloated abstract (one obstruction a layer) should shorten the router's work on the top.
- ``eq_valid``: the tile's input gate is clocked 40 ps after the tile's clock pin and needs 80 ps of setup, so the tile asks for ``eq_valid`` 179 ps before its clock pin. The plan puts that gate late in the tile's tree, which this tree does not do yet.
