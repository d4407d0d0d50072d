Release 1.0: tile-r8 and top-r6
===============================

Release 1.0 was built and signed off from a clean clone of the repository with an empty build folder, in ``/var/cache/oncilla-tr/release``, by the Makefile alone::

    make layout_top                 # at c51c642, stopped during the top's global placement
    make signoff RELEASE=1          # at 5a9acd9, then d34f6ed
    make handoff                    # at d34f6ed

Both levels passed against the release bars, and so did the project's own checks. The hand-off views were then written from the same build.

.. image:: oncilla_tr-r6-eco.png

How the run went
----------------

The first command took the tile to its views (15 minutes) and started the top. We stopped it after 17.5 minutes, in the top's global placement, to start ``make signoff RELEASE=1`` instead, since that target runs the tile's sign-off beside the top's layout. The checkout was brought to 5a9acd9 first, which changed only the tile's bench, its design description and the recorded figures. ``make`` then took the saved synthesis and floorplan as they were and reran the top from global placement. Before the top's sign-off started, the checkout was brought to d34f6ed, which added the top bench's ``config_traffic`` run, the configuration-change specification, the hand-off target and the top's power setting, and renewed the recorded figures. No input of a layout stage changed between c51c642 and d34f6ed (``git diff c51c642 d34f6ed -- flow rtl constraints`` shows only the new hand-off files), and none of the tile's sign-off inputs changed between 5a9acd9 and d34f6ed.

==========================================  ==============================  ==========
Step                                        Time                            Threads
==========================================  ==============================  ==========
tile, synthesis to views                    15 min                          12
top, synthesis to GDS                       1 h 10 min, with the restart    12
tile sign-off, beside the top's layout      10.5 min                        3 jobs
top sign-off                                22 min                          12 jobs
project checks                              32 min                          3 at once
whole ``make signoff RELEASE=1``            2 h 2 min
``make handoff``                            2.5 min                         8
==========================================  ==============================  ==========

Layout
------

tile-r8 repeated tile-r7 exactly: ``final.odb`` and the three Liberty views and the LEF have the same checksums as tile-r7's, and only the GDS's time stamp differs. top-r6 is the first top whose grid stage draws the strap ends, so its grid is clean as drawn and its ECO stage makes only timing and electrical fixes::

    [INFO FLW-0146] grid: 2 straps stop at their last landing outside a hardened block, 85 straps run past their end cuts
    [INFO RSZ-0032] Inserted 7528 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 11 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 6661.           (pass 0)
    [INFO DRT-0199]   Number of violations = 1093.           (pass 1)
    [INFO DRT-0199]   Number of violations = 608.            (pass 2)
    [INFO DRT-0199]   Number of violations = 10.             (pass 3)
    [INFO DRT-0199]   Number of violations = 0.              (pass 4)
    [INFO FLW-0145] ECO: 1 slew drivers moved to SLVT, 0 pins over the slew limit left

Before this run we had built the top's floorplan from top-r5's synthesis with the new grid stage (``build/r8``) and compared every supply shape with top-r5's database after its ECO. All 51,102 shapes were equal, so the grid as drawn is the one that top-r5 signed off after the mend. Global routing had no overflow and used 4.08% of the resources, as in top-r5. Detailed routing followed top-r5 for two passes and then differed slightly (608 and 10 violations in passes 2 and 3, against 614 and 13), since the router now sees the final strap ends.

Sign-off
--------

The tile (``build/signoff/tr_tile``)::

    PASS  bench        7 of 7 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  ir           2 of 2 items passed, 424 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top (``build/signoff/oncilla_tr``), whose levels check found the tile's run where ``make signoff`` put it::

    PASS  bench        15 of 15 items passed, 110 s
    PASS  mutants      2 of 2 items passed, 550 s
    PASS  drc          3 of 3 items passed, 1336 s
            note: the deck ran on 282 of the die's 1408 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS oncilla_tr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the release clone, which has no copy of the locked files beside it, so it reads N/A at both levels. ``signoff lock`` in the working repository gave LOCK PASS on the same limit files.

Project checks::

    XPROP PASS
    SCAN PASS                (tile: 4 chains, 1,127 flops; top: 68 chains, 21,005 flops)
    PASS vt_share: 48241 SLVT of 500403 cells, 9.6%, limit 35%
    clk: insertion 461.1 ps, skew 78.4 ps over 20852 registers (limits 595, 100)
    PASS flat_timing slow    (setup WNS 8.6 ps, hold WNS 25.3 ps)
    clk: insertion 313.6 ps, skew 60.4 ps over 20852 registers (limits 595, 100)
    PASS flat_timing fast    (setup WNS 265.1 ps, hold WNS 3.8 ps)
    PASS idle_power: idle 5.357 mW, full load 256.145 mW, 2.1%, limit 15%

Against the figures before the release
--------------------------------------

The record check compared each level's main figures with ``runs/signoff.csv`` and passed. The table sets the release figures beside those of tile-r7 and top-r5, which the README gave before this run.

===================================  ============================  ============================
Figure                               tile-r7, top-r5               tile-r8, top-r6 (release)
===================================  ============================  ============================
tile setup, SS                       +8.7 ps                       +8.7 ps
tile hold, FF                        +5.0 ps                       +5.0 ps
top setup, SS                        +13.1 ps                      +13.0 ps
top hold, func and shift, FF         +8.1 ps, +2.3 ps              +8.1 ps, +2.3 ps
flat setup (SS), hold (FF)           +8.6 ps, +3.8 ps              +8.6 ps, +3.8 ps
insertion, skew (SS)                 461.1 ps, 78.4 ps             461.1 ps, 78.4 ps
idle against full load               2.1%                          2.1%
tile IR drop, VSS and VDD            0.211%, 0.181%                0.436%, 0.372%
top IR drop, VSS and VDD             1.287%, 0.777%                1.300%, 0.792%
tile power, TT                       7.34 mW                       15.16 mW
top power, TT                        124.2 mW                      249.3 mW
tile mutants, control mutants        by the top's bench, 12 of 20  29 of 30, 20 of 20
top mutants, control mutants         27 of 30, 19 of 20            28 of 30, 20 of 20
wire length, top                     225,707 um                    225,710 um
===================================  ============================  ============================

The tile's power and IR figures moved because its own bench now gives its activity, a valid block in every cycle, where the top's part-idle workload gave it before. The top's power moved because it now counts every tile at that figure (record ``runs/top-ir1.rst``).

Hand-off views
--------------

``make handoff`` wrote both folders in 2.5 minutes, 227 MB in all, each with its ``manifest.csv`` naming d34f6ed. The top's abstract has 4,317 signal pins on M5 and its supply pins, on an outline of 873.504 x 157.68 um. Its Liberty views were written one corner a session.

Not checked
-----------

- DRC ran on the windows that sign-off drew: 282 of the top's 1,408 and 36 of the tile's 70. Two more draws on top-r6's GDS passed as well, each on 282 windows, so at most 846 of the top's windows have been checked::

      signoff run signoff/oncilla_tr.toml -D build=build -D views=build/tr_tile/views --only drc --seed 2 -j 6 --out build/signoff_drc_seed2/oncilla_tr
      PASS  drc          3 of 3 items passed, 2199 s          (seed 2; seed 3: 2205 s)

  The tile's database is tile-r7's, on which the same two draws had passed.
- The hand-off views were read back only as described in the integration notes; no chip-level run has used them.
