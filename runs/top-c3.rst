top-c3: the top's tree brought to the tiles' registers
======================================================

top-c3 is a series of tree-stage runs on top-r9's placement and tile-r11's views, each with one more of the fixes that top-r9's analysis called for (``make DESIGN=oncilla_tr THREADS=3 cts``, then ``make hold_report HOLD_STAGE=cts``). The last one was then taken through global routing.

- c3a: the seventeenth leaf's chain takes every segment of a tile's path from the root (eight buffers, not six), and balancing pads the top's leaf nets to the tiles' mean arrival instead of to the latest top register. The target is the mean arrival at the sixteen tile clock pins plus the middle of a tile's tree from its model, both midway between early and late at the slow corner. A net is padded while all its registers arrive more than 15 ps ahead of the target, with one SLVT BUFx2 for each 20 ps of the gap in a round.
- c3b: as c3a, and the top's compute scan chains keep the flops of one clock gate together (``flow/oncilla_tr/scan_stitch.tcl``), the groups in order of their centres and each group serpentine.
- c3c: as c3b, and the top's local trees use SLVT buffers like the tiles'.
- c3d: as c3c, after top-r10's flat timing (record top-r10): every equalizer port buffer is an HB3 delay cell that repair leaves alone, and hold repair frees untouchable port buffers in the tree stage too, where it stopped with ``RSZ-3009`` on ``eq_data[696]`` otherwise. An HB2 there gave 22 to 24 ps at the fast corner and left 23 bus bits for hold repair; the HB3 gives 30 to 32 ps and leaves none.

::

    [INFO FLW-0138] balance target 412.9 ps: tile clock pins 292.2 to 297.7 ps, tile tree 118.5 ps
    [INFO FLW-0135] balance round 1: top registers 306.3 to 431.1 ps, mean 392.1 ps, 206 nets delayed
    [INFO FLW-0135] balance round 4: top registers 397.0 to 434.1 ps, mean 417.5 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 1910 hold buffers.                                      (c3c)

The first version of the step padded one buffer a round and stopped after six rounds with nets still early, the earliest a spine leaf at 306 ps. The step now sizes each round's padding to the gap.

=======================================  =========  =========  =========  =========  =========
Tree stage                               top-r9     c3a        c3b        c3c        c3d
=======================================  =========  =========  =========  =========  =========
top mean, slow (tiles 412.9 ps)          373.7 ps   418.9 ps   as c3a     418.7 ps   as c3c
top mean, fast (tiles 287.2 ps)          248.2 ps   280.9 ps   as c3a     285.6 ps   as c3c
hold cells on ``eq_data``                5,265      2,658      2,623      1,321      0
hold cells on the top's scan inputs      2,045      2,048      328        413        413
other hold cells                         269        240        240        224        224
hold cells in all                        7,579      4,946      3,191      1,958      637
setup, slow, estimated wires             +14.1 ps   +5.1 ps               +4.2 ps    +4.2 ps
=======================================  =========  =========  =========  =========  =========

With the chain at full length the top's mean moves 45 ps later at the slow corner and now sits 6 ps after the tiles', and the bus needs about one HB4 on a bit in the west and none on most bits in the east. The scan groups take 1,720 cells off the scan inputs; c3b's tree is c3a's, with the same balancing lines. With the SLVT tree the scan inputs took 85 more, on steps between the leaf nets of one large group. The SLVT tree keeps the slow-corner balance and moves the top's mean 4.7 ps later at the fast corner, within 1.6 ps of the tiles', which takes another 1,300 cells off the bus. What is left on the bus are bits within one or two picoseconds of the 10 ps margin, where one HB4 (34 ps) is the smallest step that repair takes.

The worst setup path of the tree stage moved from the partial sums into ``int_in`` (top-r9) to ``eq_valid`` into tile 0's input gate (+4.2 ps on estimated wires in c3c), because ``eq_valid`` now launches at a mean 45 ps later. In top-r9 that line gained over 100 ps at global routing, where it is routed on the upper layers.

Global routing of c3c
---------------------

c3c went on through the routing stage's global routing and repair (``make DESIGN=oncilla_tr THREADS=3 route``, stopped in detailed routing):

::

    [INFO GRT-0096] Final congestion report:              (no overflow on any layer, 4.2% used)
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |  ...  |    7.677 |  ...  | u_adder_tree.gen_partial\[0\].sum_q\[17\]_reg/D
    [INFO RSZ-0032] Inserted 4 hold buffers.

Repair started from -21.0 ps at the enable of stage 8's gate for tiles 12 to 15 (``gen_partial[3]``), launched by ``reset_reg``, and ended at +7.7 ps. In top-r9 the same point started at -10.3 ps and ended at +10.7 ps. The gate is clocked where the tree builder put it, while ``reset_reg``'s leaf net is now padded to the tiles, so the enable has less of the cycle. c3c went on to GDS as top-r10, and c3d as top-r11.
