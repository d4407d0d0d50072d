top-r2: the top with a sparser M5 grid
======================================

top-r2 is top-r1 again from the floorplan on, with the top's M5 strap pairs every 10.368 um instead of every 2.592 um, built by the committed flow on tile-r4's views with 14 threads (``make DESIGN=oncilla_tr BUILD_ROOT=build/r4 THREADS=14 finish``).

Clock tree and repair
---------------------

::

    [INFO FLW-0135] balance round 3: latest register 446.3 ps, 30 nets delayed
    [INFO FLW-0135] balance round 4: latest register 446.3 ps, 0 nets delayed
    final |  0 |  2 |  1 | 0 | 0 | +0.0% | 1.151 | -703.6 | 0.0 | 0 | gen_tile\[15\].u_tile/eq_valid
    [INFO RSZ-0032] Inserted 7318 hold buffers.

After global routing, repair left ``eq_valid`` into tile 15 at -10.0 ps and needed 2 more hold buffers, against 1,947 in top-r1.

First detailed-routing pass
---------------------------

The first pass took 47 minutes on 14 threads and ended with 6,399 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing        2    128      0     86      0   1421      0     19
    eolKeepOut           0   1245      0    116      0    247      0     13
    Short                0    471     13    123      3    155      0     13

==============================  ===========  ===========
First pass                      top-r1       top-r2
==============================  ===========  ===========
M5 strap pairs                  2.592 um     10.368 um
M4 landings of the grid         36,960       a quarter
violations                      11,542       6,399
M4 metal spacing                5,156        1,421
M2 end-of-line keep-out         1,368        1,245
elapsed, threads                83 min, 8    47 min, 14
==============================  ===========  ===========

The M4 spacing markers fell by 72% with the landings, which supports the cause given in top-r1. The M2 markers, which did not change, are most likely pin access among the dense hold and port cells of the south strip, which was not checked. The second pass was running when the working session ended, and the run was stopped with it, so there is still no routed top.

Next
----

- Spread the south strip's cells (about 4,100 equalizer port buffers and 7,300 hold cells in 18 rows) or give it more rows, and look at the M2 markers' places.
- A bloated tile abstract, as in top-r1.
- ``eq_valid`` into tile 15: -10.0 ps after global routing, see top-r1.
