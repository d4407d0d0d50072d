top-r2b: routing top-r2's tree database to the end, stopped
===========================================================

top-r2b is the routing stage of top-r2 run again from top-r2's tree database, with the router's passes allowed to run to the end (``make DESIGN=oncilla_tr BUILD_ROOT=build/r4 THREADS=12 route``). The only change to the stage was that the router writes its violations after every pass.

Passes
------

The first pass ended as in top-r2, with 6,399 violations, after 67 minutes on 12 threads. The second pass had reached 40% after another 39 minutes, with 4,502 violations left::

    [INFO DRT-0199]   Number of violations = 6399.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 4502 violations.
        elapsed time = 00:39:00, memory = 13235.23 (MB).

No violations file appeared after the first pass, though the router was asked for one after every pass, so the markers' places were not read. At about 95 minutes a pass, three whole passes and the passes around the remaining markers would not have ended in the working session, so the run was stopped, and the stage now takes a bound on the passes (``ROUTE_ITERATIONS``).

Why a pass is slow
------------------

The top's die is 137,700 um2, 22 times the tile's 6,287 um2, and a pass visits all of it. The first pass cost 591 CPU-minutes at the top (``cpu time = 09:51:30`` in top-r2) against 20 at the tile (``cpu time = 00:20:24`` in tile-r4), 1.3 times as much per um2, so a pass's time follows the die's area, and the top needs a first pass that leaves few violations rather than a faster pass. A 30-second profile of a routing run on a crop of the top (tiles 0 and 1 and the cells west of 110 um) spent its time in building the routing windows' grids and in their spacing checks (``frLayer::getMinSpacingValue`` 12%, ``FlexGridGraph::initEdges`` 2%, ``initNet_pins_polygonCorners_helper`` 2%), with no single step in front. The router counted these shapes in its region queries::

    [INFO DRT-0033] M1 shape region query size = 494062.
    [INFO DRT-0033] V1 shape region query size = 2736676.
    [INFO DRT-0033] M4 shape region query size = 88848.
    [INFO DRT-0033] V6 shape region query size = 179816.

The V1 shapes are most likely the via arrays between the M1 and M2 rails of the top's rows, and the V6 shapes the arrays from the top's M7 straps to the tiles' M6 straps; neither was counted apart. Which of these, or the tile abstract's obstruction polygons, sets the time has not been measured.

The cells of the south strip are not dense, against what top-r2 assumed: from top-r2's tree database, the strip's 18 rows (4,245 um2) hold 4,104 port buffers (301 um2), 5,081 delay cells HB4xp67 (519 um2) and 386 tap cells, 19.6% of the rows.

Bloated tile abstract
---------------------

A tile abstract with one obstruction over the whole tile on each of M1 to M6 (``write_abstract_lef -bloat_occupied_layers`` on tile-r4's ECO database) was tried on the same crop, read from a DEF of top-r2's tree database, against the committed abstract, each with 3 threads and one pass asked for:

::

    bloated:   [INFO DRT-0199]   Number of violations = 6670.   (first pass, 9 min 25 s)
               M5 eolKeepOut 1920, M5 Short 290, M6 Short 1416, V4 CutSpcTbl 421, V5 CutSpcTbl 704
    committed: Completing 70% with 144 violations.              (after 14 min 44 s)

The bloated abstract's pass was faster, but its violations lie where the tile's signal pins (M5) and supply pins (M6) sit under the obstruction. Both crops were stopped before the committed abstract's first pass ended, so no marker places were read in this session. An abstract that obstructs the whole tile but leaves openings over its pins is the next thing to try.
