top-r15 to top-r17: the shift hold fixed, clock slew and flat setup
===================================================================

These runs take the top's flow with ``test_mode`` free, so that hold repair covers the synchronizer bypass from each reset pin to its reset register, the path on which top-r12 and top-r13 missed hold in shift by 0.2 ps. Each is ``make signoff RELEASE=1`` in a clean clone on a new machine, on 12 threads. The tile was built from an empty folder in top-r15 and top-r16 and gave SIGNOFF PASS (27 passed) with the same figures each time. We call that build tile-r15.

top-r15: the open bypass within a maximum delay
-----------------------------------------------

top-r15 is ``make signoff RELEASE=1`` from a clean checkout of 1fdc595 with an empty build folder. The tree stage left a setup miss in the ``path delay`` group and a hold miss that repair could not mend:

::

    0*  ...  -166.866  -194.1  -643.9  39  cfg_rsp_valid                      (setup repair)
    final |  1 |  47 |  0 | +0.1% | -77.971 | -146.536 | u_reset_fabric.u_sync.stage1_reg/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the bypass open, ``cfg_rst_n`` reaches ``cfg_rsp_valid`` and ``cfg_req_ready`` through five cells (170.0 ps at the slow corner). The pin's ``set_max_delay`` of 1 ns leaves nothing after the link's 1 ns output budget. The same port buffer feeds the fabric synchronizer's first stage, whose hold at FF wants 77.7 ps more (75 ps of that is the fabric clock's hold uncertainty), and hold repair does not delay a net whose setup already fails. Neither sign-off mode has the failing setup path, since func holds ``test_mode`` at 0 and shift runs at 10 ns. 20eed07 drops setup from the reset pins to the outputs in the top's flow constraints. The run was stopped in detailed routing.

top-r16: the shift hold met
---------------------------

top-r16 is ``make signoff RELEASE=1`` from a clean checkout of 20eed07 with an empty build folder. The tree stage met setup (+8.0 ps) and hold (+10.0 ps) with 646 hold cells. Detailed routing took 78 minutes (7,637 violations in pass 0, none in pass 6). The ECO stage ran without the crash that top-r14 met.

::

    [INFO FLW-0135] balance round 4: top registers 396.9 to 492.8 ps, mean 417.1 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 646 hold buffers.                   (tree stage)
    [INFO RSZ-0038] Inserted 26 buffers in 26 nets.              (slew, after global routing)
    [INFO RSZ-0032] Inserted 5 hold buffers.                     (after global routing)
    [INFO FLW-0146] ECO block input round 1: 6 endpoints under 45 ps, 17 cells to SLVT

The tile's sign-off gave SIGNOFF PASS. The top's gave SIGNOFF FAIL with 27 passed. Hold in shift now passes at +6.5 ps at FF, so ``slack`` failed only on the pending row that it made obsolete. ``clocks`` failed on clock slew at TT, and the project's flat timing failed at the slow corner.

::

    fail slew/func/TT: 60.531 ps (at most 60), u_control.u_trace.gen_entry[48].entry[17]_reg/CLK; 14 of 2973 pins over
    setup WNS -9.4 ps, TNS -9.4 ps; hold WNS 21.1 ps, TNS 0.0 ps
    FAIL flat_timing slow

- Clock slew. The leaf of trace entry 48's gate is driven by one balance buffer, a ``BUFx2_ASAP7_75t_SL``, which drives all 14 of the leaf's registers over about 13 x 13 um. The driver is SLVT already, so the ECO's Vt swap cannot sharpen it. Balancing now gives a leaf of more than eight registers a ``BUFx4_ASAP7_75t_SL`` (9be13df).
- Flat setup. The path is the one that top-r12 missed, from ``tile_radius0[13]_reg`` into tile 0's ``config_change_reg``. The top read it at +49.2 ps at the tile pin, so the ECO's 45 ps margin did not act on it. The pin's edge arrives at 314.7 ps of slew, against the tens of picoseconds at which the tile's timing model was written, and the tile's first buffer takes 63.3 ps, where the next BUFx2 on the path takes 25.0 ps on a sharp edge. Flat timing read the path 58.6 ps worse than the top, against 35.7 ps in top-r12. Of the tiles' 5,760 input pins, 884 see more than 150 ps of slew at the slow corner, and the worst 40, up to 416.8 ps, are configuration pins of tiles 0, 1, 2 and 13 to 15. The ECO now keeps 75 ps of setup on paths into the tiles (9be13df).

The flat timing at the fast corner and the idle power check were not run on top-r16, since the run was stopped after the slow corner failed so that top-r17 could start.

top-r17
-------

top-r17 is ``make signoff RELEASE=1`` in top-r16's clone brought to 9be13df. The tile's ECO stage reran and gave the same database, so the tile's views did not change. The top reran from its tree stage, since its synthesis, floorplan and placement had unchanged inputs. This run is therefore not a build from an empty folder.

::

    [INFO FLW-0135] balance round 4: top registers 396.9 to 492.8 ps, mean 416.0 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 703 hold buffers.                   (tree stage)
    [INFO RSZ-0032] Inserted 3 hold buffers.                     (after global routing)
    [INFO DRT-0199]   Number of violations = 7414.               (pass 0, then 1377, 1059, 47, 0)
    [INFO FLW-0141] ECO round 1: 1 failing endpoints, 18 cells to SLVT
    [INFO FLW-0146] ECO block input round 1: 24 endpoints under 75 ps, 67 cells to SLVT

Both levels gave SIGNOFF PASS, the tile with 27 checks passed and the top with 29, and the project's checks passed: the SLVT share, the scan shift through all 68 chains, the four-state reset run, flat timing at both corners and idle power (5.789 mW against 255.138 mW at full load, 2.3%).

==================================  ==============  ==============  ==============
Figure                              top-r13         top-r16         top-r17
==================================  ==============  ==============  ==============
top setup, SS                       +26.0 ps        +9.6 ps         +30.5 ps
top hold, func, FF                  +5.6 ps         +6.5 ps         +6.3 ps
top hold, shift, FF                 -0.2 ps         +6.5 ps         +6.3 ps
clock slew at TT, worst pin         under 60 ps     60.531 ps       49.406 ps
flat setup, slow                    +4.6 ps         -9.4 ps         +8.6 ps
flat hold, slow / fast              +17.3 / +3.8    +21.1 / not run +21.4 / +3.8 ps
flat insertion, slow / fast         488.9 / 338.0   493.9 / not run 494.5 / 346.1 ps
flat skew, slow / fast              72.6 / 56.5     75.2 / not run  76.1 / 62.6 ps
top hold cells                      661             651             706
top cells, taps and fill aside      17,232          17,217          17,266
top cell area                       2,636.6 um2     2,637.4 um2     2,648.2 um2
IR drop of the top, worst rail      1.514%          1.539%          1.531%
==================================  ==============  ==============  ==============

The worst flat setup path (+8.6 ps) now lies inside a tile, from ``coef1_q[5]_reg`` to a derivative register, which is the tile's own worst path (+8.7 ps in its sign-off). The block holds 706 + 16 x 1,325 = 21,906 hold cells against release 1.0's 28,739. The top's worst hold at FF, +6.3 ps in both modes, is from ``u_control.start_address[0]_reg`` to ``start_address[1]_reg``. The SLVT share of the block is 9.9% (49,101 of 493,762 cells).

Not done on top-r17: ``make handoff`` with its view checks, and a release record. The hand-off views of release 1.0.1 remain the latest.

The picture of top-r17's routed top after the ECO stage is ``runs/oncilla_tr-r17-eco.png``.
