top-c1 and top-c2: the top's clock tree and hold repair
=======================================================

Both runs take the top from its placement through the clock tree stage (``flow/cts.tcl``) and stop there. top-c1 ran on the placement of the 432-row tile (8 threads, ``build/``), top-c2 on the 490-row tile of tile-r4 (8 threads, ``build/r4``).

Cause
-----

The tree stage after top-p1 stopped in hold repair with the worst endpoint at a capture register of the tile results::

    0 |  0 |    0 | 0 | +0.0% | -279.621 | -57827.082 | u_adder_tree.capture_result[0][151]_reg/D
    [ERROR RSZ-0060] Max buffer count reached.

One clock gate fed the 304 capture registers of all sixteen tiles. The placer spread them along 650 um of the spine, each near its tile, and the tree builder built one tree from that gate, so the farthest captures were clocked at 757 ps while their tiles launch at about 430 ps.

Fixes
-----

- RTL: stage 7 has a gate per tile and stage 8 a gate per group of four tiles, so each gate stands with its registers (``rtl/tr_adder_tree.sv``). The bench passes unchanged.
- Spine leaves: top clock pins in the spine more than 40 um outside the top region hang on a chain of three SLVT buffers beside the nearest tile leaf, which stands in for the tile's own tree.
- Seventeenth leaf two segments shorter, and a balancing step that delays every leaf net more than 60 ps ahead of the latest top register.
- Hold repair gets a buffer budget per level (``hold_buffer_percent``), and the top frees the delay cells HB2xp67 to HB4xp67 for hold repair alone.

top-c1 had only the per-tile capture gates and a leaf beside each tile for the capture gates. Hold was repaired in full with 4,657 buffers, but the single stage-8 gate still put its 84 registers at 570 to 591 ps, and ``eq_valid`` missed setup at tile 0 by 19.9 ps::

    [INFO RSZ-0032] Inserted 4657 hold buffers.
    final |  9 |  138 |  17 |  0 |  27 | +0.0% | -19.937 | -768.4 | -63.7 | 4 | gen_tile\[0\].u_tile/eq_valid

top-c2 had every fix but the delay cells. The top's registers arrived within 384 to 444 ps at the slow corner (estimated wires) and setup was repaired to +2.7 ps, but the hold budget ran out again::

    [INFO RSZ-0046] Found 6305 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11654 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A count of the hold endpoints on the same tree showed that nearly all were the 4,096 equalizer bits at the fast corner, each about 40 ps short (worst -41.5 ps), where a BUFx2 gives 8 to 10 ps. The top's registers lead the tiles' by about 40 ps at the fast corner while they are matched at the slow one, because the tile's tree is LVT and the trunk SLVT. The other misses were scan inputs of the top's own chains (-73.5 ps on the fabric chain, whose hold uncertainty is 75 ps) and the tile scan inputs (-27.7 ps).

==============================================  ===============  ===============  ===============
Figure (slow corner, estimated wires)           top-p1 tree      top-c1           top-c2
==============================================  ===============  ===============  ===============
top register arrival, earliest to latest        430 to 757 ps    353 to 591 ps    384 to 444 ps
tile clock pins                                 not read         307 to 314 ps    311 to 318 ps
setup after repair                              -36.5 ps         -19.9 ps         +2.7 ps
hold buffers, result                            3,809, stopped   4,657, repaired  11,654, stopped
==============================================  ===============  ===============  ===============
