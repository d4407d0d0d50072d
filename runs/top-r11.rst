top-r11: the top clocked with the tiles, taken to GDS
=====================================================

top-r11 (on tile-r13) is ``make signoff RELEASE=1`` started from a clean checkout of 4d6da66 with an empty build folder. It holds every fix of top-c3d: the full seventeenth leaf, SLVT local trees, balancing to the tiles' mean arrival, scan chains by clock gate, and an HB3 delay cell as each equalizer bit's port buffer. It also holds a fix found at the start of this run. The tile's views for the flow had a driving cell on every data input, and ``write_timing_model`` counts that cell's delay into each arc, so each bus bit's hold requirement read smaller than it is. The views now take each input's slew from the driver, measured in a session of its own, without its delay. At the fast corner ``eq_data[27]``'s hold requirement moved from 19.0 to 20.5 ps (rise) and from 27.3 to 28.7 ps (fall).

The tile's ECO database has the same checksum as release 1.0.1's, built again from 43661bb beside this run, and its sign-off gave SIGNOFF PASS (27 passed). The top's layout took about four hours, against about 70 minutes in release 1.0, and its detailed routing alone about three; for the first two hours the release 1.0.1 build ran beside it at low priority. That build, which was to give the power breakdown before the change, was then stopped in its top routing to give this run the machine. To leave time for the records, this run's make was stopped once the top's layout was finished, before the top's own sign-off. The top was then judged by ``signoff run --only placement,routing,power,parasitics,electrical,slack --record``, whose figures are now in ``runs/signoff.csv``, and by the project's flat timing and idle-power checks on that run's netlist and parasitics, run by hand with ``SIGNOFF_ROOT`` pointing at it and at tile-r13's sign-off. The top's DRC, IR drop, bench, equivalence and other checks were not run on this layout.

::

    [INFO FLW-0138] balance target 412.9 ps: tile clock pins 292.2 to 297.7 ps, tile tree 118.5 ps
    [INFO FLW-0135] balance round 4: top registers 396.7 to 435.3 ps, mean 417.2 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 629 hold buffers.                   (tree stage)
    [INFO RSZ-0032] Inserted 4 hold buffers.                     (after global routing, no overflow)
    [INFO DRT-0199]   Number of violations = 7389.               (pass 0, then 1423, 916, 61, 2, 0)
    [INFO FLW-0145] ECO: 3 slew drivers moved to SLVT, 20 pins over the slew limit left

Hold cells
----------

``make hold_report`` on the final database counts 633 hold cells at the top, none of them on ``eq_data``. The tile keeps its 1,325 (its database is release 1.0.1's).

======================================  ==============  ==============
Group                                   release 1.0     top-r11
======================================  ==============  ==============
``eq_data`` into the tiles              5,265           0
top scan inputs                         2,045           429
scan ports and tile scan pins           95              40
link inputs                             68              68
resets                                  5               5
register paths                          101             91
top, in all (final database)            7,539 (*)       633
block, top and 16 tiles                 28,739          21,833
top cells, taps and fill aside          23,923          17,200
======================================  ==============  ==============

(*) The release counts 7,528 and 11 by the resizer's lines. The groups are top-r9's count of its tree-stage database, 7,579 cells.

The top holds 17,200 cells against the statement of work's estimate of about 15,000. Of these, 4,096 are the equalizer port buffers (HB3) and 633 are hold cells. Synthesis gave 10,955 cells, and the rest are the other port buffers, the clock trees, the ``eq_valid`` line and the repair buffers of the spine.

Sign-off figures of the top
---------------------------

=============================  ==============  ==============
Figure                         release 1.0     top-r11
=============================  ==============  ==============
setup, SS                      +13.0 ps        +18.4 ps
hold, func, FF                 +8.1 ps         +7.4 ps
hold, shift, FF                +2.3 ps         +7.4 ps
cell area                      3,300.2 um2     2,669.7 um2
wire                           225,707 um      234,030 um
power over the workload, TT    249.3 mW        249.0 mW
=============================  ==============  ==============

Functional hold fell by 0.7 ps, to +7.4 ps from ``u_adder_tree.partial_valid[2]_reg`` to ``err_valid_reg``, two top registers on the same leaf. Hold repair takes each path to a 10 ps margin in the flow, and sign-off's extracted wires read 2.6 ps less on this path. The worst setup path is the one of release 1.0, a spine run from tile 0's stage-7 capture into stage 8.

Two faults
----------

- ``electrical``: 20 pins over the 320 ps slew limit at the fast corner, 8 at the slow one, worst ``_13791_/B1`` at 343.7 ps (FF) and 322.8 ps (SS). All are loads of one net, ``net3011``, a select with 88 OA22 loads spread over about 25 um, driven by ``place3011`` (a BUFx10, already SLVT). The ECO's only slew fix is a Vt swap, which this driver has used up. The net must be split, by a buffer on the routed database with incremental routing, which the ECO stage does not yet do.
- Flat hold at the fast corner: -1.3 ps, -0.7 ps and -0.7 ps (-2.7 ps in all) from ``scan_in[42]``, ``scan_in[43]`` and ``scan_in[46]`` into the first scan flops of tiles 10 and 11. Each path is the top's port buffer (a BUFx2) and the tile's own four BUFx2, with no top hold cell. Flat timing launches these ports at a register of tile 1 (257.5 ps, early), while the capture registers sit late in the eastern tiles' trees (295.8 to 302.1 ps). The top's own sign-off times the same pins from its own reference and the tile's model, and found them met. These are the same kind of path as the equalizer bits of top-r10, on the scan ports, which keep their BUFx2.

Flat timing
-----------

``checks/flat_timing.tcl`` on the final netlists of both levels with sign-off's parasitics (the tile's from tile-r13's sign-off, the top's from the run above):

========  ==============  ==============  ==============  ==============
Corner    Insertion       Skew            Setup WNS       Hold WNS
========  ==============  ==============  ==============  ==============
slow      480.7 ps        61.3 ps         +8.6 ps         +25.3 ps
fast      325.1 ps        40.4 ps         +292.2 ps       -1.3 ps
========  ==============  ==============  ==============  ==============

Release 1.0 had 461.1 ps and 78.4 ps at the slow corner and 313.6 ps and 60.4 ps at the fast one, with flat hold +3.8 ps. At the slow corner the top's 2,820 compute registers now arrive at 427.9 to 480.7 ps and the tiles' at 419.7 to 453.0 ps, so the top's latest register sets the insertion, 19.6 ps more than in release 1.0, while skew fell by 17.1 ps. Every clock-gating check of the input-stage and root gates in tiles 0, 7, 8 and 15 passes, the closest at +112.5 ps at the slow corner (tile 15's input-stage gate). Flat hold into every equalizer bit passes.

The mean arrivals on the same flat timing, each register taken midway between its early and late arrival, show where the balance ended after routing:

=======  ==============  ==============  ==============
Corner   Top registers   Tile registers  Tree stage gave
=======  ==============  ==============  ==============
slow     427.1 ps        407.2 ps        top +4.3 ps
fast     290.2 ps        276.9 ps        not measured
=======  ==============  ==============  ==============

As in top-r10, the tree stage estimates every clock wire at M5's resistance, and the trunk and the drops to the tile pins, routed on M6 and M7, come out faster. The top's registers therefore end 13 to 20 ps after the tiles'. The top's own sign-off, whose reference is a top register, then reads every input's hold with margin to spare. Flat timing launches every port at the register nearest the block's mean, in tile 1 (257.5 ps early at the fast corner), where the late capture registers of the eastern tiles leave the three scan inputs above short. The HB3 port buffers keep every equalizer bit met there. The next step is to estimate the trunk with the resistance of the layers that it is routed on.

Power
-----

``checks/idle_power.sh`` on the final netlists of both levels with their typical parasitics (the tile's from tile-r13's sign-off, the top's from the run above), over the testbench's workload windows:

=======================  ==============  ==============
Window, TT               release 1.0     top-r11
=======================  ==============  ==============
full load                256.1 mW        255.044 mW
idle                     5.357 mW        5.739 mW
idle against full load   2.1%            2.3%
=======================  ==============  ==============

The breakdown by level, class and Vt (``checks/power_breakdown.tcl``, run by the same check) adds up to the design's totals within 0.02 mW. Clock network counts every cell that drives a clock, gates included; hold cells are the ``hold*`` cells and every HB delay cell, the bus's HB3 port buffers among them. Figures in mW, the tiles as the sum of all sixteen:

======================  ==========  ==========  ==========  ==========
Class                   load, top   load, tiles idle, top   idle, tiles
======================  ==========  ==========  ==========  ==========
clock network           3.881       20.743      2.686       0.690
registers               2.169       38.921      0.431       0.161
hold and delay cells    1.694       7.165       0.010       0.000
logic                   1.687       177.714     0.010       0.000
leakage, LVT            0.021       0.441       0.025       0.718
leakage, SLVT           0.036       0.585       0.040       0.972
======================  ==========  ==========  ==========  ==========

At full load the tiles' logic is 70% of the block's power and their hold cells 2.8%. At idle the top's clock network is nearly half of the 5.739 mW: the top's trees keep running while the tiles' root gates are closed. Leakage depends on the cells' states and so differs between the windows. The breakdown before the change was not measured, since the release 1.0.1 build that was to give it was stopped (see above).

Not run
-------

The top's full sign-off (DRC, IR drop, bench and gate-level simulation, equivalence, mutants, clock and constraint checks), the scan shift, the four-state reset run and the SLVT share check were not run on this layout. The release repeat from a clean checkout of the commit that records these figures was not run.
