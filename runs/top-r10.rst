top-r10: the rebalanced top taken to sign-off
=============================================

top-r10 (on tile-r12) is the whole release target, ``make signoff RELEASE=1``, run from a clean checkout of 004c42f with an empty build folder: top-c3c's tree (full seventeenth leaf, SLVT local trees, balancing to the tiles, scan chains by clock gate). The tile was built again from the same commands as release 1.0.1 and gave its figures to the last digit. The tree stage gave c3c's log lines.

::

    [INFO RSZ-0032] Inserted 1910 hold buffers.                  (tree stage)
    [INFO RSZ-0032] Inserted 4 hold buffers.                     (after global routing)
    [INFO DRT-0199]   Number of violations = 7625.               (pass 0)
    [INFO DRT-0199]   Number of violations = 0.                  (pass 6)
    [INFO FLW-0145] ECO: 5 slew drivers moved to SLVT, 1 pins over the slew limit left
    SIGNOFF PASS tr_tile: 27 passed
    SIGNOFF FAIL oncilla_tr (not signed off): 27 passed; failed: electrical, record
    FAIL flat_timing fast        (hold WNS -1.9 ps, TNS -34.4 ps)

The final top holds 1,962 hold cells (``make hold_report``), 18,523 cells with taps and fill aside, against 7,579 and 23,923 in top-r9. Sign-off read +24.7 ps of setup at SS and +4.9 ps of hold at FF in both modes.

Three faults
------------

- ``electrical``: ``place3171/A`` at 339.2 ps of slew against 320 ps at SS. It is the far load of the broadcast net ``tile_threshold2[0]``, 160 um from its LVT driver. The ECO's Vt step took the cell of the violating pin, here the load, and not the net's driver. The ECO now takes the driver of a load pin; on this run's routed database that left the pin at 327.7 ps, still over. The routing stage therefore repairs slew again on the global routes where the level sets a placement slew margin (the top only, so the tile's commands are unchanged). On the top's tree database that step found 19 violations and buffered them.
- ``record``: the top's cell area fell from 3,300.2 to 2,743.5 um2 and its wire grew from 225,707 to 234,701 um (new scan order), both beyond 2% of ``runs/signoff.csv``. The three figures were renewed with ``signoff run --only placement,routing,power --record`` on this run.
- Flat timing at the fast corner failed hold on equalizer bits on which the top had put no hold cell, worst -1.9 ps into ``gen_tile[4]``'s ``in_phase[27]_reg`` and -34.4 ps in all. The check prints the three worst paths, all three into tile 4's input registers; how many bits failed was not counted.

Flat timing against the top's own view
--------------------------------------

Flat timing takes the bus's launch at the mean of all 20,852 registers, 86% of them in the tiles. In this run the top's registers came out after the tiles' once routed, although the tree stage had put them level:

=======  =====================  =====================  ================
Corner   Top registers (mean)   Tile registers (mean)  Tree stage gave
=======  =====================  =====================  ================
slow     428.1 ps               403.8 ps               top +5.8 ps
fast     290.6 ps               274.1 ps               top -1.6 ps
=======  =====================  =====================  ================

The tree stage estimates every clock wire at M5's resistance. The trunk and the drops to the tile pins are routed on M6 and M7, and the tile clock pins came out 15 to 18 ps earlier at the fast corner than estimated (late arrival 208.7 to 216.7 ps against 226.4 to 231.5 ps), while the top's own trees came out a little later. The top's sign-off, which launches the bus at the top's own mean, therefore saw +31.5 ps or more on every bus bit, while flat timing, launching at the block's mean from a tile register, saw the bits without a top hold cell short by up to 1.9 ps.

Flat, a bit needs about 15 ps between the block's pin and the tile's pin at the fast corner: the tile's input registers sit late in its tree, and the path from the reference register in one tile to the input register in another takes the 5% derates on both trunks. The tiles' own hold buffers cover the rest, and the BUFx2 at the port gives 12 ps. A top hold cell (an HB4, 34 ps) on each bit would cover it at the cost of 4,096 cells. Instead the port buffer that each bit has anyway became an HB3 delay cell, which gives 30 to 32 ps at the fast corner: on this run's flow the tree stage then put no hold cell on the bus and 589 in all. That build is top-r11.

Other figures: flat insertion 484.1 ps and skew 68.4 ps at the slow corner, 327.2 ps and 45.3 ps at the fast one, flat setup +3.2 ps at the slow corner; idle 5.676 mW against 255.744 mW at full load (2.2%); SLVT 9.9% of the block; the scan shift and the four-state reset run passed.
