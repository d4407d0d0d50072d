top-p0: first placement of the top and the trunk run
=====================================================

The top was synthesized with ``tr_tile`` as a black box and placed against tile views (LEF and slow Liberty) written from the tile's clock-tree database of tile-r1, at 1.0 GHz, 4 threads. The views came from the tree database because a view from the placed tile, whose clock net is not yet buffered, carried a 380 ps clock path and gave negative clock-to-output arcs at the top.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 873.504 x 141.75 um (6.16 to 1)
   * - tile
     - 47.52 x 116.64 um, origins x = 5.184 + 52.704 t (+25.056 for tiles 8 to 15), y = 5.13 um
   * - top region
     - x = 421.632 to 451.872 um
   * - rows
     - 18 in the south strip, 73 in the spine, the tile band only in the top region
   * - top cells
     - 15,839 cells, 2,394 um2
   * - equalizer bus port buffers
     - all 4,096 in the south strip, within 0.6 um of their tile pin

Placed timing
-------------

Setup WNS and TNS were 0.0 ps at the slow corner with ideal clocks. Hold was -62 ps before the tree and not yet repaired. The paths nearest to failing:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``eq_valid`` to tile 15's input gate enable
     - +5.8
   * - ``eq_valid`` to tile 0's input gate enable
     - +13.7
   * - adder tree to ``prop_in[10]``
     - +99.8
   * - configuration broadcast to tile 15 ``coef2``
     - +132
   * - tile results to the capture registers
     - +508

The ``eq_valid`` run along the south strip to every tile's input gate is the path to watch, as the design review expected (DR-2). The tile takes 600 ps of the cycle for it, which leaves the top 250 ps for about 440 um.

Trunk run (DR-8)
----------------

The compute clock trunk, a binary tree of SLVT BUFx16f buffers in the north spine with repeaters at most 75 um apart and each level in its own row, was placed alone and timed to every tile clock pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Point
     - Result
     - Budget
   * - tile clock pins, insertion
     - 275.2 to 279.7 ps
     - 360 ps
   * - tile clock pins, skew
     - 4.5 ps
     - 30 ps
   * - seventeenth leaf output
     - 241 ps
     -
   * - whole block, with tile-r1's 223 ps inside the tile
     - about 500 ps
     - 595 ps

Not done in this run: the top's clock tree below the trunk, hold repair, routing, IR drop of the top grid. The run was made with copies of the stage scripts before the flow took the top's settings; the next top run uses the committed flow.
