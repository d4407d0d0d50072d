top-p1: the top placed by the committed flow
=============================================

The top was synthesized with ``tr_tile`` as a black box (10,920 cells, 1,731 um2) and taken through floorplan, global placement and placement by the project's flow (``make DESIGN=oncilla_tr place``, 8 threads), against the views that the flow wrote from the routed tile of tile-r2: its abstract and one Liberty view a corner, each corner in a session of its own.

.. image:: oncilla_tr-p1-place.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 873.504 x 141.75 um
   * - top cells after placement
     - 15,615 (taps and endcaps aside)
   * - utilization of the top's own rows
     - 73.7%
   * - setup WNS, TNS at the slow corner (ideal clocks)
     - 0.0 ps, 0.0 ps; worst clk group slack +43.8 ps
   * - hold before the tree
     - -63.8 ps
   * - SLVT cells
     - 1

The clock tree stage that followed stopped in hold repair::

    [INFO RSZ-0032] Inserted 3809 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most of those hold endpoints are the equalizer bus bits on their way from the south edge to the tiles, with the 0 ps minimum input delay; the design review (DR-9) expected about one hold buffer a bit, about 4,100 in all, which is more than the repair's default share of the top's cells. The cause of the size of each bit's hold requirement at the tile pin, and the trunk's share of it, had not been read when this record was written. The top's tree, hold repair and routing are the next work.
