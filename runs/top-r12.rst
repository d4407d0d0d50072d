top-r12 and top-r13: the slew fault and the flat scan hold fixed, two new misses
=================================================================================

top-r12 (on tile-r14) is ``make signoff RELEASE=1`` from a clean checkout of 331a647 with an empty build folder, on a new machine. It takes the top of top-r11 with two changes to the top's flow constraints (``flow/oncilla_tr/flow_constraints.tcl``), which the flow reads and sign-off does not:

- Repair splits every net of more than 40 loads. In top-r11 a buffer of the trace read multiplexer's first address bit (``place3011``) drove 88 OA22 loads in a 26 x 14 um cluster. On placement wires it read 105.5 ps of slew at the slow corner, so no slew margin caught it, and routed it came out at 343.7 ps against 320 ps at FF. After the change no net of the placed top has more than 40 loads.
- Hold repair takes the tiles' 64 scan inputs 15 ps before the reference. In top-r11 the top's registers ended 13 to 20 ps after the tiles' once the trunk was routed, so the top's own reference read hold into a tile's scan pins better than flat timing did, and flat hold missed by 1.3 ps from ``scan_in[42]``.

The first start, from 2ca67af, stopped in the tree stage. Once the tree is built, the port budgets take a reference pin, and such an input delay can be replaced but not unset. 331a647 replaces the minimum instead. The tile, top synthesis, floorplan and placement were kept from that start, since their inputs did not change.

On this machine the tile took 15 minutes to its views and the top about 1 h 30 min from synthesis to GDS on 12 threads, of which detailed routing took 70 minutes. The top's sign-off took 21 minutes, most of it DRC.

::

    [INFO FLW-0138] balance target 412.7 ps: tile clock pins 291.0 to 297.7 ps, tile tree 118.5 ps
    [INFO FLW-0135] balance round 4: top registers 397.0 to 453.7 ps, mean 416.9 ps, 0 nets delayed
    [INFO RSZ-0032] Inserted 613 hold buffers.                   (tree stage)
    [INFO RSZ-0038] Inserted 31 buffers in 29 nets.              (slew, after global routing, no overflow)
    [INFO RSZ-0032] Inserted 3 hold buffers.                     (after global routing)
    [INFO DRT-0199]   Number of violations = 7533.               (pass 0, then 1421, 922, 52, 6, 6, 0)
    [INFO FLW-0145] ECO: 0 slew drivers moved to SLVT, 0 pins over the slew limit left

Results
-------

The tile's sign-off gave SIGNOFF PASS (27 passed), and its ``record`` check found every figure as recorded. The top's gave SIGNOFF FAIL with 27 passed. ``electrical`` passes every limit and fails only because the pending row for the slew fault now matches nothing. ``slack`` fails on one endpoint, described below. DRC (282 windows), LVS, IR drop, the bench, equivalence, crossings and the rest passed.

==================================  ==============  ==============  ==============
Figure                              release 1.0     top-r11         top-r12
==================================  ==============  ==============  ==============
top setup, SS                       +13.0 ps        +18.4 ps        +5.8 ps
top hold, func, FF                  +8.1 ps         +7.4 ps         +6.9 ps
top hold, shift, FF                 +2.3 ps         +7.4 ps         -0.2 ps
worst slew at a top load            under 320 ps    343.7 ps        under 320 ps
flat setup, slow                    +8.6 ps         +8.6 ps         -29.9 ps
flat hold, fast                     +3.8 ps         -1.3 ps         +3.8 ps
flat insertion, slow / fast         461.1 / 313.6   480.7 / 325.1   488.9 / 338.0 ps
flat skew, slow / fast              78.4 / 60.4     61.3 / 40.4     72.6 / 56.5 ps
top hold cells                      7,539           633             661
top cells, taps and fill aside      23,923          17,200          17,232
idle against full load              2.1%            2.3%            2.2%
IR drop of the top, VSS / VDD       1.300 / 0.792%  not run         1.514 / 1.178%
==================================  ==============  ==============  ==============

The block holds 661 + 16 x 1,325 = 21,861 hold cells against release 1.0's 28,739. The top's hold cells are 409 on its scan inputs, 64 on the tiles' scan pins (32 in top-r11, the cost of the new margin), 68 on the link, 106 on register paths and 14 on the other ports, none on ``eq_data``. Idle power is 5.621 mW against 254.940 mW at full load. The SLVT share of the block is 9.9%.

Two new misses
--------------

- Flat setup at the slow corner: -29.9 ps from ``tile_threshold1[9]_reg`` into tile 0's ``config_change_reg``, -21.7 ps into tile 15's and -19.9 ps into tile 1's (-85.3 ps in all). The top's sign-off read the same path at +5.8 ps to the tile pin. The broadcast runs about 420 um through four LVT buffers and reaches tile 0's pin at 112 ps of slew. The tile's timing model takes its inputs at the slew that the tile's own driving cell gives, so it does not see the tile's first buffer slow down under the slower edge (58.4 ps for a BUFx2 in flat timing). The launching register also sits late, at 465.2 ps after three balance buffers. top-r11's broadcast had the same structure and passed flat setup at +8.6 ps. This run's path is 35.7 ps worse in flat timing than at the top.
- Hold in shift at FF: -0.2 ps from ``rst_n`` to ``reset_reg``. In shift, sign-off times the reset pin as a synchronous input against shift's reference register (``u_control.u_register_file.register_read_data[21]_reg``, 275.8 ps), and ``reset_reg`` sits 36.3 ps after it behind three balance buffers. The path is the pin's HB4 hold cell, its BUFx2 port buffer and one AOI21, every cell LVT. The flow never times this path. Its constraints hold ``test_mode`` at 0 as func does, and the path passes the synchronizer bypass that only ``test_mode`` opens, so the flow's reset-pin hold (``RESET PINS IN SHIFT``) covers only the path into the synchronizer. On top-r12's ECO database the flow's timing finds the worst hold into ``reset_reg`` at +51.2 ps, from the synchronizer's last stage, and none from ``rst_n``. top-r11 passed the same check at +7.4 ps by chance of placement. The fix is for the flow to time the bypass, as it already leaves ``scan_en`` free, which changes every stage of the top.

top-r13: the ECO stage on top-r12's routed database
---------------------------------------------------

For the first miss the ECO stage now keeps a margin of 45 ps on every path into a hardened block's inputs and moves the LVT cells on those paths to SLVT (bac7ac7). On top-r12's routed database it swapped 23 cells on 6 paths, and flat timing at the slow corner on the resulting netlist with top-r12's parasitics gave +4.6 ps setup and +17.3 ps hold (run by hand before the commit). top-r13 is ``make signoff RELEASE=1`` in the same checkout brought to bac7ac7, which reran the ECO stage of both levels and everything after it. The tile's ECO stage has no hardened block and did the same as before.

::

    [INFO FLW-0146] ECO block input round 1: 6 endpoints under 45 ps, 23 cells to SLVT
    [INFO FLW-0147] ECO: 23 cells on paths into hardened blocks moved to SLVT

==================================  ==============  ==============
Figure                              top-r12         top-r13
==================================  ==============  ==============
top setup, SS                       +5.8 ps         +26.0 ps
top hold, func, FF                  +6.9 ps         +5.6 ps
top hold, shift, FF                 -0.2 ps         -0.2 ps
flat setup, slow                    -29.9 ps        +4.6 ps
flat hold, slow / fast              +25.2 / +3.8    +17.3 / +3.8 ps
==================================  ==============  ==============

The top's sign-off gave SIGNOFF FAIL again, on the shift hold miss and the obsolete pending row alone, and the project's flat timing passed at both corners. The worst setup path at the top is now a spine run, from ``u_adder_tree.gen_partial[1].sum_q[17]_reg`` to ``int_in[11]_reg``. Functional hold at FF fell to +5.6 ps, 2.5 ps under release 1.0's, from ``tile_radius1[1]_reg`` to ``tile_coef2[1]_reg``'s scan input. The ECO moved ``tile_radius1[1]_reg``, which launches a broadcast into the tiles, to SLVT, and its faster clock-to-output shortens its scan path too. The ECO's hold swap acts only below 2 ps, so it left the register SLVT.

Not run on top-r13: the hand-off views and their checks. The shift hold miss was not fixed on this database, since no cell on its path can be slowed by a Vt swap to LVT. The fix is in the flow (see top-r14).

Idle power on top-r13 is 5.622 mW against 254.941 mW at full load (2.2%).

top-r14: the flow with test_mode free
-------------------------------------

top-r14 is ``make signoff RELEASE=1`` from a clean checkout of 3d772e6, which leaves ``test_mode`` free in the top's flow so that the bypass from ``rst_n`` to ``reset_reg`` gets hold repair. The tile's build and the top's synthesis were copied from top-r12's build, whose inputs were unchanged, so this was not a build from an empty folder. The top reran from its floorplan and routed clean (pass 0 at 7,417 violations, pass 4 at 0). The ECO stage then found 111 endpoints under its 5 ps setup margin and 97 left after three rounds of swaps, and OpenROAD crashed with a segmentation fault in its hold round (``sta::Path::vertex``). The failing paths start at ``test_mode``, run through the synchronizer bypass and end at the link's outputs and registers (-867.5 ps at global routing to ``cfg_rsp_valid``). No sign-off mode has them, since func holds ``test_mode`` at 0 and shift holds it at 1. The flow now drops setup from ``test_mode`` as it does from ``scan_en``. That change has not been run, and the shift hold miss stays open until it has.
