top-r3: the first routed top, one routing pass, and its first whole sign-off run
================================================================================

top-r3 is the top rebuilt by the committed flow from global placement on, on tile-r4's views, with two changes against top-r2: the ``eq_valid`` line built by hand (``flow/oncilla_tr/lines.tcl``: the port buffer and eight SLVT BUFx16f repeaters, one under every second tile), and global routing that lays the most critical 1% of nets on the least resistive layers. Detailed routing was bounded to its first pass, so the database has that pass's violations::

    make DESIGN=oncilla_tr BUILD_ROOT=build/r4 THREADS=12 ROUTE_ITERATIONS=0 finish
    signoff run signoff/oncilla_tr.toml -D build=build/r4 -D views=build/r4/tr_tile/views --record -j 12 --out build/signoff/oncilla_tr

.. image:: oncilla_tr-r3-route.png

Flow
----

::

    [INFO FLW-0164] eq_valid line: 6 placer buffers taken out, 8 repeaters in row ROW_17, fed by input7657
    [INFO FLW-0135] balance round 4: latest register 446.3 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 7317 hold buffers.              (tree stage)
    [INFO RSZ-0098] No setup violations found                 (after global routing)
    [INFO RSZ-0032] Inserted 8 hold buffers.                  (after global routing)
    [INFO DRT-0199]   Number of violations = 6338.            (first pass, 67 min on 12 threads)
    [INFO FLW-0142] ECO: 0 cells moved to SLVT
    [INFO FLW-0144] ECO: 0 cells moved to LVT for hold

The tree stage left ``eq_valid`` into tile 7 at -2.3 ps of hold on placement wires, on the line that repair may not touch; the routing stage's hold repair mended it on the port's own net. After routing, on extracted wires, the flow read +39.4 ps of setup on ``clk`` and +8.4 ps of hold. Global routing had no overflow and used 4.0% of the resources.

==========================================  =================
Figure (flow)                               after routing
==========================================  =================
top cells, taps and endcaps aside           23,731
utilization of the top's own rows           75.7%
SLVT cells                                  93 (0.4%)
hold cells                                  7,325
==========================================  =================

Where the routing violations lie
--------------------------------

The router wrote its violations after the pass (``build/r4/oncilla_tr/reports/route.drc.rpt``). By the markers' centres:

==============================  ==========
Region                          markers
==============================  ==========
north spine (74 rows)           5,917
top region between tiles 7, 8   332
south strip                     45
over the tiles                  44
==============================  ==========

In the spine, 1,530 markers are M4 spacing between a signal and VDD or VSS, the M4 landings of the grid's stacks from the M5 straps to the rails, and most of the rest are M2 and M3 end-of-line, short and recheck markers among the cells' pins. 4,478 of the spine's markers lie between x = 327 and 546 um, above tiles 6 to 9 and the top region, where the top's own logic (the last adder stages, the loop, the control and the trace) is placed densest. The south strip, which top-r2 suspected, is clean. The cause is the density of the spine's middle together with the grid's M4 landings, not the equalizer's port and hold cells.

Sign-off
--------

The whole run (``--record``) took 63 minutes with 12 jobs, most of it the DRC deck over 282 windows. It read the pending list of before the run, so every failure counts::

    SIGNOFF FAIL oncilla_tr (not signed off): 21 passed; failed: gatesim, crossings, routing, drc, lvs, slack, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, placement, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, goals.

========================================  ====================================================================
Figure (sign-off)                         top-r3
========================================  ====================================================================
setup, func, SS                           +39.4 ps (``capture_result[288]`` to ``gen_partial[0].sum_q[16]``)
hold, func, FF                            +8.4 ps (``u_loop_filter.u[19]`` to ``integ[27]``, scan input)
hold, shift, FF                           -74.6 ps (``cfg_rst_n`` to the fabric synchronizer's first stage), 18 endpoints
clock port skew, clk, SS                  9.7 ps against 50 ps
IR drop                                   VDD 0.759%, VSS 1.221% against 2%
power, workload, TT                       124.3 mW (117.6 mW of it the tiles' own runs)
routing check                             4 of 41 items pass
DRC deck                                  612 markers in 18 rules, all in the spine's middle
LVS (traced to pins)                      354 shorts
========================================  ====================================================================

The failures and what they call for:

- routing, drc, lvs: the violations of the single routing pass. The spine's middle needs fewer cells per row or more rows, and fewer grid landings on M4, before more passes are worth their time.
- electrical: 16 scan-enable pins of ``gen_partial[0].sum_q`` at 0.350 to 0.369 ns of slew against 0.32 ns, on a ``scan_en`` net that the flow times with a false setup path and so never repairs.
- slack: shift-mode hold from the reset pins only. Two fixes in the shift constraints were tried on this layout and dropped: hold cut alone passed slack but fails the constraint check (an input with hold cut needs a max delay, ``build/so_top_fix``), and a 1 ns max delay, the limit for max delays, fails shift setup by 2.4 ns on the reset's fan-out through the synchronizer bypass (``build/so_top_fix3``). The shift constraints are unchanged, and the item stays open.
- crossings: the configuration link had no entries (now listed in ``signoff/oncilla_tr.toml``, not yet checked), and chain 65 ended on ``u_reset_compute.u_sync.stage1_reg``, since the stitching looked for a second stage called ``stage2_reg``, which synthesis renames after its output net. The stitching now finds all five pairs by connection (tried on top-r3's global-placement database).
- gatesim: every run stops at the first edge on the tile RTL's assertion ``root_gate_closes``. The top's netlist simulation runs the tiles from their RTL with random starting states, and the assertion is disabled only while ``tile_reset`` is 1, so it fires before the first reset reaches the tiles. The bench on RTL passes. The assertion must wait for the first reset, which is an RTL change for the next build of both levels.
- levels: the tile's own run is OPEN on its control mutants.

After the run, with the new crossing entries and on the same layout, ``signoff run --only crossings,...`` (``build/so_top_fix``) accepted the configuration link's crossings (5 of 6 items; the chain end on the first stage remains).

Project checks
--------------

Flat timing through the hierarchy, with top-r3's and tile-r4's sign-off netlists and parasitics (``make check_flat_timing SIGNOFF_ROOT=build/signoff``)::

    clk: insertion 455.5 ps, skew 79.4 ps over 20852 registers (limits 595, 100)      (slow)
      top                      2820 registers,  376.1 to  445.7 ps
      gen_tile[15].u_tile      1127 registers,  409.6 to  437.9 ps
    tile  0 u_input_gate enable slack 89.3 ps
    tile 15 u_input_gate enable slack 115.6 ps
    setup WNS 11.2 ps, TNS 0.0 ps; hold WNS 23.9 ps, TNS 0.0 ps
    PASS flat_timing slow
    clk: insertion 309.7 ps, skew 58.9 ps over 20852 registers (limits 595, 100)      (fast)
    setup WNS 264.1 ps, TNS 0.0 ps; hold WNS 5.7 ps, TNS 0.0 ps
    PASS flat_timing fast

The shift simulation on the final databases of top-r3 and tile-r4 (``BUILD_ROOT=build/r4 checks/scan_shift.sh oncilla_tr final``)::

    68 chains, 21005 flops shifted, 21005 scan flops in the netlist
    SCAN PASS

The SLVT share of the whole block (``make check_vt_share BUILD_ROOT=build/r4``)::

    tr_tile: 2984 SLVT of 29633 cells each
    PASS vt_share: 47837 SLVT of 497843 cells, 9.6%, limit 35%

Hold cells (DR-9): 7,325 at the top (7,317 in the tree stage, 8 after global routing), most of them HB4xp67 delay cells on the equalizer bits, and 1,330 in each tile (tile-r4: 1,232 in the tree stage, 98 after global routing).

Idle against full-load power on the final netlists with typical parasitics (``SIGNOFF_ROOT=build/signoff BUILD_ROOT=build/r4 checks/idle_power.sh``) built the netlist simulation and passed the workload run (``BENCH PASS``), but OpenSTA's ``read_vcd`` stopped on the full-load window's 4.7 GB activity file::

    Error: stoll
    FAIL idle_power: see build/checks/idle_power/power.log

so there is no idle figure yet.
