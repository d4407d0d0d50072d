top-r4: the top routed to the router's end, on tile-r6's views
==============================================================

top-r4 is the top rebuilt from synthesis by the committed flow on tile-r6's views, with the fixes that top-r3's sign-off run called for: the reset pins timed for hold in the flow as in shift mode, a slew margin in placement repair, the scan stitching that finds each synchronizer pair by connection, and the tile assertion that waits for the first reset. Detailed routing ran to the router's own end (``ROUTE_ITERATIONS`` at its default of 64)::

    make DESIGN=oncilla_tr BUILD_ROOT=build/r6 THREADS=12 finish
    signoff run signoff/oncilla_tr.toml -D build=build/r6 -D views=build/r6/tr_tile/views --record -j 12 --out build/signoff_r6/oncilla_tr

.. image:: oncilla_tr-r4-route.png

Flow
----

::

    [INFO FLW-0135] balance round 4: latest register 439.7 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 7528 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 11 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 6661.           (pass 0, 63 min)
    [INFO DRT-0199]   Number of violations = 1093.           (pass 1, 87 min)
    [INFO DRT-0199]   Number of violations = 614.            (pass 2, 23 min)
    [INFO DRT-0199]   Number of violations = 13.             (pass 3, 13 min)
    [INFO DRT-0199]   Number of violations = 0.              (pass 4, 15 min)
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 3 h 22 min on 12 threads and ended clean. As in top-r3, the violations of the early passes lay in the north spine (1,067 of 1,093 after pass 1, 312 and 305 of them between x = 400 and 500 um, above the top region), mostly M4 spacing against the grid's landings and M2 end-of-line. The later passes cleared them without a change to the floorplan or the density. Global routing had no overflow and used 4.1% of the resources. After routing the flow read +13.1 ps of setup on ``clk`` and +5.3 ps of hold.

==========================================  =================  =================
Figure (flow)                               top-r3             top-r4
==========================================  =================  =================
top cells, taps and endcaps aside           23,731             23,923
utilization of the top's own rows           75.7%              75.8%
SLVT cells                                  93 (0.4%)          96 (0.4%)
hold cells                                  7,325              7,539
router violations at the end                6,338 (one pass)   0 (five passes)
==========================================  =================  =================

Sign-off
--------

The whole sign-off run (``-j 12``) was cut off in its DRC check when the machine it ran on was shut down, and gave no verdict; the build folder was lost with the machine. The checks that had reported by then:

- passed: lock, size, placement, design, structure, grid, parasitics, corners, equiv, bench, macros, coverage, rtl, power, ir, mutants;
- slack, crossings, gatesim, routing and lvs failed only on their pending rows (top-r3's rows for the reset pins' shift hold, the chain that ended on a synchronizer, the assertion at the first edge, the routing violations and the shorts), with "nothing fails under the pending row ...: remove the row": each of those items passed in this run;
- electrical was open on one pin, ``place3203/Y`` (a BUFx2 of the configuration broadcast into tiles 12 to 15), at 0.3426 ns against 0.32 ns at SS in func and shift;
- drc, clocks, sdc, constrained and exceptions had not reported.

The slew miss led to a new step in the ECO stage, which moves the driver of a routed max-slew violator to SLVT when hold through it stays above the margin. Run by hand on this run's routed database (``flow/eco.tcl`` and ``flow/finish.tcl``, run r7), it moved that one driver and left no pin over the limit, and ``signoff run --only electrical,slack,equiv,lvs,structure`` on the result passed every item, failing only on the stale pending rows. The full build with that step is top-r5.

Project checks
--------------

On this run's final databases and sign-off parasitics with tile-r6:

- flat timing (``make check_flat_timing``): at the slow corner, clock insertion 461.1 ps, skew 78.4 ps over 20,852 registers, setup WNS +8.6 ps, hold +25.3 ps (PASS); at the fast corner, insertion 313.6 ps, skew 60.4 ps, setup +265.1 ps, hold +3.8 ps (PASS); ``cfg_clk`` insertion 80.5 ps, skew 7.0 ps; the input gate enable's slack 91.4 ps at tile 0 and 95.0 ps at tile 15;
- scan shift through the 68 chains of the top and its tiles, 21,005 flops: SCAN PASS;
- SLVT share: 48,240 of 500,403 cells, 9.6% (PASS);
- idle power: the run on the final netlists was in progress when the machine was shut down and gave no figure. A run on the synthesized netlists, which have no clock tree and no wires, gave idle 1.288 mW against 177.7 mW at full load (0.7%, PASS), which shows that the activity file now reads.
