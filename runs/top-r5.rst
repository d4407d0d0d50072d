top-r5: the top rebuilt with the slew and strap-end ECO
=======================================================

top-r5 is the top rebuilt from synthesis by the committed flow on tile-r7's views, on a new machine, with the ECO stage's new steps: the max-slew swap that top-r4's sign-off called for, and the mending of power strap ends that this run's first sign-off called for::

    make DESIGN=oncilla_tr BUILD_ROOT=build/r6 THREADS=12 finish
    signoff run signoff/oncilla_tr.toml -D build=build/r6 -D views=build/r6/tr_tile/views --record -j 12 --out build/signoff_r7/oncilla_tr

.. image:: oncilla_tr-r5-eco.png

Flow
----

Up to the routed database the run repeated top-r4 exactly (same tree balancing, same hold buffers, same router violations pass by pass), in 1 h 40 min from synthesis to GDS on 12 threads, 1 h 19 min of it detailed routing::

    [INFO FLW-0135] balance round 4: latest register 439.7 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 7528 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 11 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 6661.           (pass 0)
    [INFO DRT-0199]   Number of violations = 1093.           (pass 1)
    [INFO DRT-0199]   Number of violations = 614.            (pass 2)
    [INFO DRT-0199]   Number of violations = 13.             (pass 3)
    [INFO DRT-0199]   Number of violations = 0.              (pass 4)
    [INFO FLW-0145] ECO: 1 slew drivers moved to SLVT, 0 pins over the slew limit left
    [INFO FLW-0146] ECO: 2 strap ends cut back out of hardened blocks, 85 straps extended past their end cuts

Global routing had no overflow and used 4.08% of the resources. After the ECO the flow reads +13.1 ps of setup on ``clk`` and +8.1 ps of hold.

The worst setup path at sign-off (func, SS, +13.1 ps) runs from tile 11's result capture in the spine (``capture_result[287]``) to the stage-8 partial sum of tiles 0 to 3 (``gen_partial[0].sum_q[20]``): a 19-bit add of 11 cells and two repeaters on a long wire, launched 80 ps later than it is captured (435.9 against 356.2 ps of clock network delay).

Sign-off runs
-------------

The first run, on the database before the strap step (``--out build/signoff_r6/oncilla_tr``, 34 minutes), passed every check but DRC::

    FAIL  drc          3 of 5 items passed, 2016 s
            fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (705.08, 5.15) in oncilla_tr, (705.08, 5.18) in oncilla_tr, (300.73, 5.15) in oncilla_tr and 1 more; stock blocks have none
            fail rule/V5.M5.EN.1: 24 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (435.52, 157.38) in oncilla_tr, (445.88, 157.38) in oncilla_tr, (414.78, 157.38) in oncilla_tr and 21 more; stock blocks have none
            note: the deck ran on 282 of the die's 1408 windows; --seed draws others
    SIGNOFF FAIL oncilla_tr (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Both rules were broken by the top's power grid, not by signal routing:

- M5.S.2: two of the top's minimum-width M5 straps in the south strip end at the landing on the strip's top rail, which lies on the tiles' south edge, 23 nm inside the tile. There they faced a tile M5 shape (the abstract's obstruction at 37.200 to 37.224, 0.053 to 0.117 um in tile 12) 30 nm away end to end.
- V5.M5.EN.1: the top's M5 straps meet the M6 straps through bar cuts of the strap's own width (24 x 288 nm), so M5 encloses a cut only along the strap. At the die's north edge the straps ended flush with the last M6 strap, so the cut there had no enclosure on two opposite sides.

The ECO stage now mends both on the routed grid (``flow/strap_ends.tcl``): it cuts back a strap that ends inside a hardened block and faces one of the block's M5 shapes within 40 nm, with its landing stack on the edge rail, and it extends a strap 12 nm past a bar cut that it ends on. A first version cut back all 57 straps that end inside a tile; its sign-off run (``--out build/signoff_r7/oncilla_tr``, stopped after its ir check) failed static IR drop, since the tiles' edge rails were then fed only from the channels::

    FAIL  ir           1 of 2 items passed, 416 s
            fail drop/VSS: 4.3083 % (at most 2), 30.2 mV at u_adder_tree.gen_capture[15].u_gate_capture.u_icg (863.973, 137.43)

The second version cuts back only the two straps that face a tile shape.

Final sign-off
--------------

The third run, on the database with both strap fixes (``--out build/signoff_r7/oncilla_tr``, 31 minutes with 12 jobs), passed every check, with the tile's own run (tile-r7) passing beneath it::

    PASS  ir           2 of 2 items passed, 560 s
    PASS  drc          3 of 3 items passed, 1806 s
            note: the deck ran on 282 of the die's 1408 windows; --seed draws others
            note: 153856 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS oncilla_tr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================================  ==============================================
Figure (sign-off, top-r5)                 value
========================================  ==============================================
setup, func, SS                           +13.1 ps (stage-7 capture to stage-8 sum)
hold, func, FF                            +8.1 ps (trace entry to a trace scan input)
hold, shift, FF                           +2.3 ps (``rst_n`` to ``reset_reg``)
clock latency, top registers, SS          378.0 ps mean; skew 55.4 ps
worst slew, SS                            314.8 ps against 320 ps (``place3082/Y``)
static IR drop                            VSS 1.287%, VDD 0.777% (limit 2%)
power, TT, workload                       124.2 mW, 117.5 mW of it the sixteen tiles
wire length                               225,707 um; 0 router violations
top cells, taps and endcaps aside         23,923 (flow); 75.8% of the top's rows
========================================  ==============================================

Project checks
--------------

Flat timing and idle power read the netlists and parasitics of the first sign-off run (``SIGNOFF_ROOT=build/signoff_r6``). The strap step changed only supply wires, so the netlist and the signal parasitics are those of the final database.

- Flat timing through the hierarchy (``make check_flat_timing``, both netlists with their sign-off parasitics, every tile instance): at the slow corner, clock insertion 461.1 ps and skew 78.4 ps over 20,852 registers, setup WNS +8.6 ps, hold +25.3 ps (PASS); at the fast corner, insertion 313.6 ps, skew 60.4 ps, setup +265.1 ps, hold +3.8 ps (PASS). ``cfg_clk``: insertion 80.5 ps, skew 7.0 ps over 153 registers. These equal top-r4's.
- Idle against full-load power (``checks/idle_power.sh``, final netlists with typical parasitics, the workload run's activity): idle 5.357 mW against 256.145 mW at full load, 2.1% against 15% (PASS). The full-load figure is above sign-off's 124.2 mW because this check reads only the load window of the workload run, while sign-off averages over the whole run.
- Scan shift (``BUILD_ROOT=build/r6 checks/scan_shift.sh oncilla_tr final``): 68 chains, 21,005 flops shifted (SCAN PASS).
- SLVT share (``make check_vt_share BUILD_ROOT=build/r6``): 48,241 of 500,403 cells, 9.6% against 35% (PASS); the tile 3,009 of 29,781 (10.1%).
- Four-state reset run (``make check_xprop``): 419 samples, none with an unknown control output (XPROP PASS).

Not run or not judged
---------------------

- The deck ran on 282 of the die's 1,408 windows, which sign-off draws. Two more DRC runs on the same GDS drew 282 windows each (``signoff run ... --only drc --seed 2`` and ``--seed 3``, 31 minutes each with 7 jobs); both passed (``PASS  drc  3 of 3 items passed``). The draws may overlap, so at most 846 of the 1,408 windows were checked, and the rest were not.
- LVS traces the GDS's metal to the cells' pins; ASAP7 has no LVS deck, and the tiles are traced to their pins and not inside.
- The strap step takes a tile's M5 shapes from its abstract, which holds them near its edges as drawn; a shape that the abstract merged or left out would not be seen.
