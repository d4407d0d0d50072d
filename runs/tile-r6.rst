tile-r6: the tile rebuilt from synthesis for the top's second routed build
=========================================================================

tile-r6 is the tile rebuilt from a clean build folder by the committed flow, after the assertion change since the RTL freeze (the synthesized netlist is the same as tile-r4's), and judged by a whole sign-off run. The top's run top-r4 is built on its views::

    make DESIGN=tr_tile BUILD_ROOT=build/r6 THREADS=12 finish views
    signoff run signoff/tr_tile.toml -D build=build/r6 --record -j 3 --out build/signoff_r6/tr_tile

The flow gave the same tree sizing and the same figures as tile-r5, which was built at 3 threads::

    [INFO FLW-0153] clock tree: 129 leaves cells sized for 163.7 ps
    [INFO RSZ-0032] Inserted 1232 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 93 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 0.              (seventh pass, about 10 minutes)
    [INFO FLW-0142] ECO: 68 cells moved to SLVT

Sign-off took 44 minutes with 3 jobs::

    SIGNOFF OPEN tr_tile (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================================  ===============  ===============
Figure (sign-off)                      tile-r4          tile-r6
=====================================  ===============  ===============
setup, func, SS                        +11.5 ps         +8.7 ps
hold, worst corner                     +4.3 ps (FF)     +5.0 ps (FF)
clock latency, SS                      130 ps           131.4 ps
clock skew                             25.5 ps          25.3 ps
cells, placed                          not recorded     29,781
utilization, floorplan check (final)   58.0%            58.0%
power, TT, bench activity              7.35 mW          7.34 mW
static IR drop                         0.210%           0.211%
DRC, deck (judged rules)               0                0
SLVT share of cells (flow)             10.2%            10.1%
=====================================  ===============  ===============

The only open item is the control mutants (12 of 20, unchanged). The shift simulation on the final database (``BUILD_ROOT=build/r6 checks/scan_shift.sh tr_tile final``) shifted 1,127 flops through the four chains (``SCAN PASS``).
