Release 1.1: tile-r16 and top-r18
=================================

Release 1.1 takes back the hold cells that release 1.0's top put on the equalizer bus and on its own scan paths (design review DR-19, records ``runs/top-r9.rst`` to ``runs/top-r15.rst``). It was built and signed off from a clean clone of 391659e with an empty build folder, in ``/var/cache/oncilla-tr/rel2``, by the Makefile alone::

    make signoff RELEASE=1
    make handoff
    make view_checks_damaged

Both levels passed against the release bars, the project's own checks passed, and the view checks passed on the views and failed on every damaged copy.

.. image:: oncilla_tr-r17-eco.png

What changed from 1.0.1
-----------------------

* The top's registers are clocked with the tiles' registers. The seventeenth leaf has a tile's full path from the root, its local trees are SLVT like the tiles', and balancing pads them to the tiles' mean arrival, with a BUFx4 on any leaf of more than eight registers.
* Each equalizer bit's port buffer is an HB3 delay cell, the top's scan chains keep each clock gate's flops together, and the tile's timing view for the flow no longer counts its inputs' driving cell into its arcs.
* The top's flow leaves ``test_mode`` free, so that hold repair covers each reset pin's synchronizer bypass, and drops setup from ``test_mode`` and from the reset pins to the outputs, which no sign-off mode times.
* The ECO stage keeps 75 ps of setup on paths into the tiles, since the tile's timing model does not see a slow input edge.
* The interface specification's lock monitor section, and the records of the runs that led here.

The RTL is that of release 1.0.

How the run went
----------------

===========================================  ==============  ==========
Step                                         Time            Threads
===========================================  ==============  ==========
tile, synthesis to views                     17.8 min        12
top, synthesis to GDS                        1 h 22.6 min    12
tile sign-off, beside the top's layout       13 min          3 jobs
top sign-off                                 25 min          12 jobs
project checks and hold reports              57 min          3 at once
whole ``make signoff RELEASE=1``             3 h 2 min
``make handoff`` with the view checks        10 min 16 s     8
===========================================  ==============  ==========

The checks took longer than in release 1.0 (32 min), as a second sign-off run of the top (for the record below, 8 jobs) and two flat timing analyses ran beside them.

tile-r16 repeated tile-r15: ``final.odb`` and the three Liberty views have the same checksums. top-r18's tree-stage and routed databases have the same checksums as top-r17's, and its final database, written out as DEF, equals top-r17's line for line; 31 bytes of the ``.odb`` files differ, outside the design data. The top's layout logs repeat top-r17's::

    [INFO FLW-0146] grid: 2 straps stop at their last landing outside a hardened block, 85 straps run past their end cuts
    [INFO RSZ-0032] Inserted 703 hold buffers.               (tree stage)
    [INFO RSZ-0032] Inserted 3 hold buffers.                 (after global routing)
    Total          9743314        412775            4.24%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 7414.           (pass 0, then 1377, 1059, 47, 0)
    [INFO FLW-0146] ECO block input round 1: 24 endpoints under 75 ps, 67 cells to SLVT
    [INFO FLW-0145] ECO: 0 slew drivers moved to SLVT, 0 pins over the slew limit left

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 758 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    PASS  clocks       16 of 16 items passed, 886 s
    PASS  drc          3 of 3 items passed, 1507 s
            note: the deck ran on 282 of the die's 1408 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS oncilla_tr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had no locked files beside the release clone and reads N/A, as in release 1.0. ``signoff lock`` in the working repository compares the same limit files.

Project checks::

    XPROP PASS
    SCAN PASS                (tile: 4 chains, 1,127 flops; top: 68 chains, 21,005 flops)
    PASS vt_share: 49101 SLVT of 493762 cells, 9.9%, limit 35%
    clk: insertion 494.5 ps, skew 76.1 ps over 20852 registers (limits 595, 100)
    PASS flat_timing slow    (setup WNS 8.6 ps, hold WNS 21.4 ps)
    clk: insertion 346.1 ps, skew 62.6 ps over 20852 registers (limits 595, 100)
    PASS flat_timing fast    (setup WNS 274.4 ps, hold WNS 3.8 ps)
    PASS idle_power: idle 5.789 mW, full load 255.138 mW, 2.3%, limit 15%

Against release 1.0
-------------------

===================================  ============================  ============================
Figure                               tile-r8, top-r6 (1.0)         tile-r16, top-r18 (1.1)
===================================  ============================  ============================
hold cells, top                      7,539                         706
hold cells, block (top + 16 tiles)   28,739                        21,906
top placed cells                     23,923                        17,266
tile setup (SS), hold (FF)           +8.7 ps, +5.0 ps              +8.7 ps, +5.0 ps
top setup, SS                        +13.0 ps                      +30.5 ps
top hold, func and shift, FF         +8.1 ps, +2.3 ps              +6.3 ps, +6.3 ps
flat setup (SS), hold (FF)           +8.6 ps, +3.8 ps              +8.6 ps, +3.8 ps
insertion, skew (SS)                 461.1 ps, 78.4 ps             494.5 ps, 76.1 ps
insertion, skew (FF)                 313.6 ps, 60.4 ps             346.1 ps, 62.6 ps
idle against full load               2.1%                          2.3%
SLVT share, whole block              9.6%                          9.9%
top IR drop, VSS and VDD             1.300%, 0.792%                1.531%, 0.998%
top power, TT (tiles at full load)   249.3 mW                      249.0 mW
===================================  ============================  ============================

Top hold in func fell from +8.1 to +6.3 ps. Its worst path at FF is the same in func and shift, the scan path from ``tile_threshold1[9]_reg`` to the SI pin of ``tile_radius1[9]_reg``, which sign-off times in func as well. The two registers hang on different balance buffers below one leaf, and the capture clock arrives 39.0 ps after the launch clock. Insertion rose by 33 ps. Balancing moved the top's registers from ahead of the tiles' (382.7 ps earliest in release 1.0) to their arrival, and the latest register is now one of the top's, at 494.5 ps at the slow corner, against 456.7 ps for the latest in a tile. The top's worst VSS drop lies at the same clock trunk buffer in the spine as in release 1.0.

Hold cells of the final databases (``make hold_report``)::

    hold cells of oncilla_tr at final: 706
      input cfg_rst_n                               3  (HB4xp67_ASAP7_75t_L 3)
      input link                                   68  (HB4xp67_ASAP7_75t_L 68)
      input rst_n                                   2  (HB4xp67_ASAP7_75t_L 2)
      input scan_en                                 1  (HB4xp67_ASAP7_75t_L 1)
      input scan_in                                 7  (HB4xp67_ASAP7_75t_L 7)
      input test_mode                               2  (HB4xp67_ASAP7_75t_L 2)
      output scan_out                               1  (HB4xp67_ASAP7_75t_L 1)
      register path from link decoder               1  (HB4xp67_ASAP7_75t_L 1)
      register path from other                    153  (HB4xp67_ASAP7_75t_L 153)
      scan input                                  404  (HB4xp67_ASAP7_75t_L 404)
      tile scan                                    64  (HB4xp67_ASAP7_75t_L 64)
    hold cells of tr_tile at final: 1325
      input broadcast                             255  (BUFx2_ASAP7_75t_L 255)
      input eq_data                               904  (BUFx2_ASAP7_75t_L 904)
      input reset                                   4  (BUFx2_ASAP7_75t_L 4)
      input scan_en                                 3  (BUFx2_ASAP7_75t_L 3)
      input scan_in                                12  (BUFx2_ASAP7_75t_L 12)
      register path from other                     24  (BUFx2_ASAP7_75t_L 24)
      scan input                                  123  (BUFx2_ASAP7_75t_L 123)

No top hold cell sits on ``eq_data``.

Power at the typical corner over the workload run, from ``checks/idle_power.sh``, with the tiles as the sum of sixteen (mW)::

                             load top load tiles   idle top idle tiles
    dynamic, clock              3.973     20.743      2.733      0.690
    dynamic, register           2.167     38.921      0.431      0.161
    dynamic, hold               1.700      7.165      0.010      0.000
    dynamic, logic              1.642    177.757      0.009      0.000
    leakage, LVT                0.020      0.441      0.023      0.718
    leakage, SLVT               0.039      0.585      0.044      0.972

Record
------

``runs/signoff.csv`` held the top's figures from top-r11. A second run of the top's sign-off on the release build, with ``--record`` and its own output folder, renewed them: setup slack 0.030546 ns, hold 0.006283 ns, cell area 2,648.24 um2, wire length 235,947 um and power 249.033 mW. Its levels check failed, since that folder has no tile run beside it; the release run's levels check passed. The tile's figures did not move.

Hand-off views
--------------

``make handoff`` wrote both folders, 214 MB for the top and 138 MB for the tile. Each ``manifest.csv`` names the build folder ``/var/cache/oncilla-tr/rel2-build/LEVEL`` and 391659e as both the layout's and the views' commit, without ``-dirty``. The 24 Liberty models, both abstracts, the netlists and the SDC files are byte for byte those that the same scripts wrote from top-r17's build; the GDS and SPEF files differ only in their time stamps.

::

    PASS view_ports tr_tile
    PASS abstract tr_tile
    PASS timing_models tr_tile
    PASS view_ports oncilla_tr
    PASS abstract oncilla_tr
    PASS timing_models oncilla_tr

=======  =====================  ==============  ==========  ===============================================
Level    Group-checks passed    Not compared    No paths    Largest difference
=======  =====================  ==============  ==========  ===============================================
top      144                    36              24          1.41 ps (``eq_data`` hold, func, fast)
tile     156                    12              12          0.47 ps (``reset`` hold, func, fast)
=======  =====================  ==============  ==========  ===============================================

``make view_checks_damaged`` (8.5 min), where each line passes only when its check failed on the damage::

    PASS view_ports_damaged tr_tile
    PASS abstract_damaged tr_tile: the check failed on clk
    removed_arc: FAIL as expected (eq_valid setup: FAIL, paths on one side only)
    delayed_arc: FAIL as expected (result_valid setup: model slack moved -20.0 ps, FAIL)
    PASS view_ports_damaged oncilla_tr
    PASS abstract_damaged oncilla_tr: the check failed on cfg_clk
    removed_arc: FAIL as expected (eq_valid setup: FAIL, paths on one side only)
    delayed_arc: FAIL as expected (cfg_req_ready setup: model slack moved -20.0 ps, FAIL)

Not checked
-----------

- DRC ran on the windows that sign-off drew, 282 of the top's 1,408 and 36 of the tile's 70. No other draw was run on this layout.
- The flat timing check passes with 8.6 ps of setup at the slow corner, but the top's repair still lets 884 of the tiles' 5,760 input pins see more than 150 ps of slew (top-r17), most of them on the quasi-static configuration broadcast. The tile's models give scalar checks measured at the sign-off driver's slew, so only flat timing judges those pins.
- The views have not been read by a chip-level run.
