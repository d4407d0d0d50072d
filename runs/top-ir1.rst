top-ir1: the top's power and IR drop with the tiles at full load
================================================================

Once the tile's own bench became its design bench, sign-off no longer simulated the tiles inside the top's workload, and the top's power fell to its own cells. We reran the power and IR checks on top-r5's layout (``build/r6``) to see what the top's grid carries with every tile busy, and changed the top's configuration to count the tiles at full load.

Power of the tile
-----------------

The tile's power check on tile-r7's layout, with its own bench::

    signoff run signoff/tr_tile.toml -D build=build/r6 --only bench,power --record -j 2 --out build/signoff_rec/tr_tile
    PASS  power        3 of 3 items passed, 88 s
    figures: bench_cycles=1956 power_mw=15.162

The tile bench's workload has a valid block in every cycle, so 15.162 mW is a tile at full load. The figure recorded before, 7.343 mW, was the tile's share of the top's workload run, which is idle for part of its length.

Power of the top without the tiles
----------------------------------

The same check at the top gave only the top's own cells::

    signoff run signoff/oncilla_tr.toml -D build=build/r6 -D views=build/r6/tr_tile/views --only bench,power --record -j 3 --out build/signoff_rec/oncilla_tr
    PASS  power        4 of 4 items passed, 82 s
            note: the power of tr_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: ... power_mw=6.7008

``macro_power_mw`` was 0. Pointing the tile's ``[[macro]]`` at the tile's run report, or giving the tile's full sign-off run (PASS, in the release checkout), did not change this. An IR check at this power would leave out the tiles' current, about 97% of the block's.

Full-load IR drop
-----------------

We gave each tile the tile's full-load figure with ``power.macro_mw`` in a scratch configuration that includes ``signoff/oncilla_tr.toml``, and ran the power and IR checks on top-r5's layout (``--out build/signoff_ir/oncilla_tr``)::

    PASS  ir           2 of 2 items passed, 225 s
            note: static, with ideal supplies: VDD over its 40 pin shapes on M9; VSS over its 41 pin shapes on M9
    figures: power_mw=249.3

==================  ==========================  ===========================
Figure, top-r5      tiles at 7.343 mW (before)  tiles at 15.162 mW (after)
==================  ==========================  ===========================
power, TT           124.2 mW                    249.3 mW
IR drop, VSS        1.287%, 9.01 mV             1.300%, 9.10 mV
IR drop, VDD        0.777%, 5.44 mV             0.792%, 5.54 mV
worst point, VSS    trunk buffer, spine         the same buffer
==================  ==========================  ===========================

Doubling the tiles' current moved the top's worst drop by 0.01 points. The worst points lie among the top's own cells in the spine above tiles 6 and 7, fed through the minimum-width M5 straps, and the current into the tiles flows through the M9 to M7 mesh and the V6 arrays on their M6 pins, which have little resistance. A linear scaling of the whole drop by the power ratio therefore overstates it.

Change
------

``signoff/oncilla_tr.toml`` now sets ``power.macro_mw.tr_tile = 15.162``, the tile's full-load figure, and ``runs/signoff.csv`` records the top's power as 249.293 mW (``--only power --record`` on top-r5). The release run judges the top's IR drop at that power.

Not run: an IR analysis of the top with the top's own cells at full load. The top's 6.7 mW is the average of its workload run, and its cells draw more in the load window.
