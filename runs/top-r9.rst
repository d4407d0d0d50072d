top-r9: where the top's hold cells go, on release 1.0.1 rebuilt
================================================================

top-r9 (with tile-r11) is release 1.0.1 built again on this machine from a clean checkout of 43661bb with ``make signoff RELEASE=1``, to read the hold repair of the top's tree stage before any change. The tree stage and the hold counts below come from that build's databases. Its first top routing pass was cut short by hand and the build was finished later at low priority; the layout commands are those of the release, and the tile and the tree stage gave release 1.0.1's log lines (1,232 and 7,528 hold buffers).

The hold cells are counted by ``make hold_report`` (``flow/hold_report.tcl``), which follows every chain of cells that hold repair inserted to the load that it delays and groups it by that endpoint, then by the port or register that drives it. It also writes the equalizer bus's hold checks into tiles 0, 7, 8 and 15 at both corners. The resizer's own line counts 7,528 buffers for the top's tree stage, while the database holds 7,579 cells named ``hold*`` from that step, numbered without a gap. We count cells in the database.

Hold cells by endpoint
----------------------

====================================  ==============  ==============
Group                                 top, tree stage tile, final
====================================  ==============  ==============
``eq_data`` into the tiles            5,265           904
``eq_valid``                          0               0
broadcast into the tiles              0               255
stage-7 captures                      0               (none)
link inputs (``cfg_req_*``)           68              (none)
scan inputs of the level's own flops  2,045           123
scan ports and tile scan pins         95              15
resets                                5               4
register paths, other                 101             24
total                                 7,579           1,325
====================================  ==============  ==============

Every top cell is an HB4xp67 delay cell, every tile cell a BUFx2. By tile, the top puts 332 to 399 cells on each of tiles 0 to 7 and 283 to 309 on each of tiles 8 to 15, 1.3 to 1.6 a bit in the west and 1.1 to 1.2 in the east.

Terms of the equalizer bus's hold check
---------------------------------------

At the top the bus launches at the reference register that ``at_mean_arrival`` picks, the top register nearest the mean arrival of the top's own registers (the tiles are macros and are left out of that mean). The tile's model gives the pin's hold requirement after its clock pin. Tree stage, estimated wires, worst edge of each bit (``build/oncilla_tr/reports/cts.hold.txt``):

=====  ==============  ============  ==============  ===========  =====  ================  =========
Corner Bit, tile       Reference     Tile clock pin  Requirement  Port   Hold cells        Slack
                       (early)       (late)          (model)      buffer
=====  ==============  ============  ==============  ===========  =====  ================  =========
fast   0, tile 0       229.9 ps      230.2 ps        21.9 ps      11.3   2, 63.6 ps        +43.5 ps
fast   1792, tile 7    229.9         231.5           21.9         11.5   2, 64.1           +42.8
fast   2048, tile 8    229.9         227.8           30.2         13.7   1, 33.7           +10.1
fast   4095, tile 15   229.9         226.4           31.1         13.0   1, 34.3           +10.5
slow   0, tile 0       345.7         314.7           22.7         21.4   2, 116.4          +137.1
slow   2048, tile 8    345.7         313.3           22.7         25.4   1, 50.8           +77.0
=====  ==============  ============  ==============  ===========  =====  ================  =========

The reference was ``u_control.u_trace.gen_entry[46].entry[7]_reg``. The check adds 10 ps of uncertainty, and the flow repairs to a 10 ps margin. At the fast corner the bus thus needs about 36 ps between the pin of the block and the tile's pin in the west and 34 ps in the east, of which the port buffer gives 12 to 14 ps. One HB4 gives 34 ps, so the east took one a bit and the west two, the second one leaving 30 ps more than needed. The slow corner has 77 ps or more to spare.

The tile's own sign-off sees the same bus from its pins, against its own reference, a detector register at the tile's mean. On the tile's routed database with its extracted parasitics (``build/tr_tile/reports/final.hold.txt``) at the fast corner, ``difference2_i_2[1]`` launches at 72.5 ps (early) and the input registers capture at 92.2 to 95.1 ps (late), 20 to 23 ps later, because the input-stage gate sits late in the tile's tree (DR-2) and takes the tile's OCV. With 10 ps of uncertainty, 5.0 to 5.4 ps of hold time and the 10 ps margin, each bit takes four BUFx2 (39 ps) besides its port buffer, and keeps 16 ps of slack. At the slow corner it keeps 48 ps or more.

Mean arrivals
-------------

The means below take each register midway between its early and late arrival, as the port budgets do. For the tiles we take the mean arrival at their clock pins plus the middle of a tile's own tree, from the earliest and latest register arrival in its timing model (102.0 and 135.0 ps at the slow corner, 62.3 and 82.7 ps at the fast one).

=======  ==============  ===================  =========
Corner   Top registers   Tile registers       Top ahead
=======  ==============  ===================  =========
slow     373.7 ps        294.4 + 118.5 ps     39.2 ps
fast     248.2 ps        214.7 + 72.5 ps      39.0 ps
=======  ==============  ===================  =========

The top's registers spread over 354.7 to 409.6 ps at the slow corner, and 1,537 of its 2,820 compute registers are the trace's, at 361.4 to 378.2 ps.

Cause
-----

- The top's reference sits 39 ps ahead of the tiles' registers at both corners, and every equalizer bit pays that gap. The seventeenth leaf stops two segments short of a tile's path from the root (six chain buffers against eight), on the premise that the top's gated trees are deeper than a tile's. They are deeper, but by less than the two segments: below the chain the top's tree takes about 170 ps at the slow corner against 142 ps for a tile's drop to its pin and its own tree, while the two missing segments take about 67 ps. The balancing step then pads only nets more than 60 ps ahead of the latest top register, so the mean sits at the early end of that window, where the trace's registers are.
- The trunk and the trees do not track quite alike between corners, since the top's local tree used LVT buffers and the tiles' SLVT. The gap was the same at both corners here, but with the chain made full length the LVT tree left the top's mean 4.7 ps further ahead at the fast corner than an SLVT one for the same slow-corner balance (top-c3).
- The tile and the top do not pay twice for one gap. The tile pays from its reference to its input registers, and the top from its reference to the tile's reference, and the two add up to the flat check. What each level adds beyond its need comes from cell size: one HB4 is 34 ps, so a bit short by a few picoseconds takes a whole cell.
- Something else: 2,045 of the top's cells sit on scan paths between its own flops. The top's chains were stitched by position only, and the trace's 64 gated groups, each behind its own gate and tree, lie side by side, so most shift steps go from one gate's tree to another's. Between two such trees the fast corner leaves about 12 ps of skew and OCV after common-path removal, against the 3.6 ps that a direct QN-to-SI step can absorb within the 10 ps margin, and each step took one HB4.

These findings are DR-19 in the design review table. The fix went into the tree-stage runs top-c3 and the release run top-r10.
