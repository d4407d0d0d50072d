tile-r7: the tile signed off
============================

tile-r7 is tile-r6's build repeated from a clean build folder on a new machine, with the ECO stage's new max-slew step (which found nothing to do in the tile) and the tile bench, ``tb/tr_tile_tb.sv``, as an extra bench of the tile's sign-off configuration. The top's run top-r5 is built on its views::

    make DESIGN=tr_tile BUILD_ROOT=build/r6 THREADS=12 finish views
    signoff run signoff/tr_tile.toml -D build=build/r6 --record -j 3 --out build/signoff_r6/tr_tile

The routed tile after the ECO, south edge at the bottom:

.. image:: tr_tile-r7-eco.png

The flow took 20 minutes on 12 threads and repeated tile-r6 exactly: the same hold buffers, the same routing passes and the same sign-off figures, so ``runs/signoff.csv`` did not change::

    [INFO RSZ-0032] Inserted 1232 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 93 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 0.              (seventh pass)
    [INFO FLW-0142] ECO: 68 cells moved to SLVT
    [INFO FLW-0145] ECO: 0 slew drivers moved to SLVT, 0 pins over the slew limit left

Sign-off took 23 minutes with 3 jobs::

    PASS  mutants      2 of 2 items passed, 1386 s
    SIGNOFF PASS tr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Mutants
-------

tile-r6 was open on its control mutants alone, 12 of 20 caught. The eight survivors were the reset terms of the tile's clock-gate enables, two enables stuck at 1 and the configuration compare: each changes ``result`` only outside valid cycles, which the top's adder tree does not capture, so the top's bench could not see them. The tile bench drives one tile on its own ports and checks two rules of the specification's clock gating: ``result`` holds between valid blocks, and in the reset window, where every gate is open, ``result`` follows the bus five edges later as for a valid block. It caught five of the eight (the reset terms of the input, root, stage 3, stage 5 and stage 6 gates), so control stands at 17 of 20 and the pending row is gone. Before it went in, the bench was run by hand on three altered copies of the tile RTL: with the reset term taken off the stage gates, and off the input gate, it failed in the reset window ("in reset, block 0 gave 82, -12 in normal operation"); with the input and stage gates always on, its hold check failed ("result changed from -12 to 8 with result_valid low outside reset").

The three survivors left:

- 92 and 103, the configuration compare stuck at 1 and the reset term of the configuration gate: both move the edge at which a new configuration reaches the capture registers. The interface specification leaves the blocks around a configuration change unchecked, so the bench does not test that edge.
- 100, the stage-4 gate's enable stuck at 1: stage 4 then reloads the values that stage 3 still holds, which after the first reset is the value it already has.

At a release only the design's own bench counts: sign-off notes control at 60% (12 of 20) by the top's bench alone, which is below the 70% bar, so a release run would be open on it.

=====================================  ===============  ===============
Figure (sign-off)                      tile-r6          tile-r7
=====================================  ===============  ===============
verdict                                OPEN (mutants)   PASS
setup, func, SS                        +8.7 ps          +8.7 ps
hold, worst corner                     +5.0 ps (FF)     +5.0 ps (FF)
control mutants caught                 12 of 20         17 of 20
cells, synthesized                     23,656           23,656
utilization (cells over the core)      58.0%            58.0%
power, TT, bench activity              7.34 mW          7.34 mW
DRC, deck (judged rules)               0                0
=====================================  ===============  ===============

The shift simulation on the final database (``BUILD_ROOT=build/r6 checks/scan_shift.sh tr_tile final``) shifted 1,127 flops through the four chains (``SCAN PASS``).

The deck ran on 36 of the tile's 70 windows in the sign-off run. Two more DRC runs on the same GDS (``signoff run signoff/tr_tile.toml -D build=build/r6 --only drc --seed 2``, and ``--seed 3``) drew 36 windows each and passed; the draws may overlap.
