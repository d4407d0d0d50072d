Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 5% derates, 30 ps setup uncertainty) unless the row says otherwise; hold is the worst of the slow and fast corners. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-r1
     - tr_tile
     - route, GDS, sign-off without the function group
     - -0.1 placed, -16.8 routed (flow), -3.8 (sign-off)
     - -16.8 routed (flow)
     - +4.3 (flow), -3.2 (sign-off, FF)
     - 0
     - 0
     - 3,734 um2 of cells, 68.3% of the core
     - tile-r1.rst
   * - top-p0
     - oncilla_tr
     - placement, on views from the tile's tree database
     - 0.0
     - 0.0
     - -62 before the tree
     - not routed
     - not routed
     - 2,394 um2 of top cells (15,839)
     - top-p0.rst
   * - trunk-dr8
     - oncilla_tr
     - the compute clock trunk placed alone
     - insertion 275.2 to 279.7 ps at the tile clock pins
     - skew 4.5 ps
     -
     -
     -
     -
     - top-p0.rst
   * - tile-r2
     - tr_tile
     - route, GDS, sign-off without the function group
     - 0.0 routed (flow), +11.8 (sign-off, tree nets without parasitics)
     - 0.0
     - +4.2 (flow), +3.9 (sign-off)
     - 0
     - 0
     - 3,619 um2 of cells, 66.2% of the core
     - tile-r2.rst
   * - top-p1
     - oncilla_tr
     - placement by the committed flow; the tree stage stopped in hold repair
     - 0.0
     - 0.0
     - -63.8 before the tree
     - not routed
     - not routed
     - 15,615 top cells, 73.7% of the top's rows
     - top-p1.rst
   * - tile-r3
     - tr_tile
     - clock tree, route and GDS again with the renamed tree nets; sign-off parasitics, slack, structure and clocks only
     - -3.1 routed (flow), -3.1 (sign-off, one endpoint)
     - -3.1
     - +3.6 (flow), +3.7 (sign-off)
     - 0
     - not run
     - 66.2% of the core
     - tile-r3.rst
   * - top-c1
     - oncilla_tr
     - clock tree, on the 432-row tile; per-tile capture gates
     - -19.9 (``eq_valid`` at tile 0)
     - -63.7
     - +10.0, 4,657 hold buffers
     - not routed
     - not routed
     - 
     - top-c1.rst
   * - tile-r4
     - tr_tile
     - 490 rows: route, ECO, GDS, views, whole sign-off (OPEN: control mutants)
     - -3.2 routed (flow), +11.5 (sign-off)
     - 0.0 (sign-off)
     - +0.3 routed (flow), +4.3 (sign-off, FF)
     - 0
     - 0
     - 3,630 um2 of cells, 58.0% of the core
     - tile-r4.rst
   * - top-c2
     - oncilla_tr
     - clock tree on tile-r4's views; spine leaves and balancing; hold repair stopped
     - +2.7
     - 0.0
     - -23.9 after 11,654 hold buffers (RSZ-0060)
     - not routed
     - not routed
     - 
     - top-c1.rst
   * - top-r1
     - oncilla_tr
     - on tile-r4's views: clock tree and repair; detailed routing stopped after its first pass
     - +6.9 after the tree, -8.0 after global routing (``eq_valid``)
     - 0.0 after the tree
     - +9.9 after the tree, 7,339 hold cells; 1,947 more after global routing
     - 0 (global routing)
     - 11,542 after the first detailed pass
     - 23,668 top cells, 75.7% of the top's rows
     - top-r1.rst
   * - top-r2
     - oncilla_tr
     - top-r1 with M5 strap pairs every 10.368 um; first detailed pass, then stopped with the session
     - +1.2 after the tree, -10.0 after global routing (``eq_valid``)
     - 0.0 after the tree
     - +10.0 after the tree, 7,318 hold cells; 2 more after global routing
     - 0 (global routing)
     - 6,399 after the first detailed pass
     - 
     - top-r2.rst
   * - top-r2b
     - oncilla_tr
     - top-r2's routing stage again, passes unbounded; stopped in the second pass
     - as top-r2
     - as top-r2
     - as top-r2
     - 0 (global routing)
     - 6,399 after the first pass (67 min, 12 threads), 4,502 at 40% of the second
     -
     - top-r2b.rst
   * - tile-g1
     - tr_tile
     - clock tree only: the input-stage gate one level later; dropped
     - 
     - 
     - 
     - 
     - 
     - registers' estimated arrival 206 ps against 166 ps
     - tile-g1.rst
   * - top-r3
     - oncilla_tr
     - on tile-r4's views, from global placement: built ``eq_valid`` line, resistance-aware global routing, one routing pass, GDS, whole sign-off (FAIL)
     - +39.4 (sign-off, func); flat +11.2
     - 0.0
     - +8.4 (sign-off, func FF), -74.6 (shift, reset pins); flat +5.7 (fast); 7,325 hold cells
     - 0 (global routing)
     - 6,338 after the first pass; 612 DRC markers at sign-off
     - 23,731 top cells, 75.7% of the top's rows
     - top-r3.rst
   * - tile-r5
     - tr_tile
     - committed flow from the floorplan: resistance-aware global routing and the hold ECO; no sign-off
     - +8.7 after the ECO (flow)
     - 0.0 (flow)
     - +0.5 (flow); 1,232 + 93 hold cells
     - 0
     - 0 (router)
     - 58.5% of the core with taps
     - tile-r5.rst
   * - top-r4a
     - oncilla_tr
     - on tile-r4's views, placement density 0.45 for the spine: stopped in the tree stage (balancing)
     - 0.0 (placement)
     - 0.0
     - 
     - 
     - 
     - spine peak 45% against 58% in top-r3; latest top register 567.2 ps against 446.3 ps
     - top-r4a.rst
   * - tile-r6
     - tr_tile
     - rebuilt from synthesis by the committed flow, GDS, views, whole sign-off (OPEN: control mutants)
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,232 + 93 hold cells
     - 0
     - 0
     - 3,629 um2 of cells, 58.0% of the core
     - tile-r6.rst
   * - top-r4
     - oncilla_tr
     - on tile-r6's views, from synthesis: detailed routing to the router's end (five passes, 3 h 22 min), GDS; sign-off cut off in DRC
     - +13.1 routed (flow); flat +8.6
     - 0.0
     - +5.3 routed (flow); flat +3.8 (fast); 7,528 + 11 hold cells
     - 0 (global routing)
     - 0 (router); DRC deck not reported
     - 23,923 top cells, 75.8% of the top's rows
     - top-r4.rst
   * - tile-r7
     - tr_tile
     - tile-r6 repeated on a new machine, with the tile bench: whole sign-off, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,232 + 93 hold cells
     - 0
     - 0
     - 3,629 um2 of cells, 58.0% of the core
     - tile-r7.rst
   * - top-r5
     - oncilla_tr
     - on tile-r7's views, from synthesis: routed clean, ECO for slew and power strap ends, GDS, whole sign-off, SIGNOFF PASS
     - +13.1 (sign-off); flat +8.6
     - 0.0
     - +8.1 func, +2.3 shift (sign-off, FF); flat +3.8 (fast); 7,528 + 11 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed on the drawn windows after the strap step
     - 23,923 top cells, 75.8% of the top's rows
     - top-r5.rst
   * - top-ir1
     - oncilla_tr
     - power and IR checks on top-r5's layout with every tile at its own full-load power (15.162 mW); the top's configuration counts the tiles so from here on
     - 
     - 
     - 
     - 
     - 
     - IR drop 1.300% VSS, 0.792% VDD (was 1.287%, 0.777%); power 249.3 mW
     - top-ir1.rst
   * - tile-r8
     - tr_tile
     - release 1.0 from a clean checkout: tile-r7 repeated byte for byte, whole sign-off with the release bars, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,232 + 93 hold cells
     - 0
     - 0
     - 3,629 um2 of cells, 58.0% of the core
     - release-1.0.rst
   * - top-r6
     - oncilla_tr
     - release 1.0 from a clean checkout on tile-r8's views: grid stage sets the strap ends, routed clean, GDS, whole sign-off with the release bars, SIGNOFF PASS; project checks pass
     - +13.0 (sign-off); flat +8.6
     - 0.0
     - +8.1 func, +2.3 shift (sign-off, FF); flat +3.8 (fast); 7,528 + 11 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed on the drawn windows
     - 23,923 top cells, 75.8% of the top's rows
     - release-1.0.rst
   * - tile-r9
     - tr_tile
     - release 1.0.1 from a clean checkout: tile-r8 repeated byte for byte, whole sign-off with the release bars, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,232 + 93 hold cells
     - 0
     - 0
     - 3,629 um2 of cells, 58.0% of the core
     - release-1.0.1.rst
   * - top-r7
     - oncilla_tr
     - release 1.0.1 from a clean checkout on tile-r9's views: top-r6 repeated byte for byte, whole sign-off with the release bars, SIGNOFF PASS; project checks pass; hand-off views by mode and covering abstract, view checks pass
     - +13.0 (sign-off); flat +8.6
     - 0.0
     - +8.1 func, +2.3 shift (sign-off, FF); flat +3.8 (fast); 7,528 + 11 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed on the drawn windows
     - 23,923 top cells, 75.8% of the top's rows
     - release-1.0.1.rst
   * - tile-r10
     - tr_tile
     - release 1.0.1 repeated on a new machine from a clean checkout: sign-off figures of tile-r9 to the last digit, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,232 + 93 hold cells
     - 0
     - 0
     - 3,629 um2 of cells, 58.0% of the core
     - release-1.0.1.rst
   * - top-r8
     - oncilla_tr
     - release 1.0.1 repeated on a new machine on tile-r10's views: same log lines and sign-off figures as top-r7, SIGNOFF PASS; project checks pass; view checks pass with the same timing-model tables
     - +13.0 (sign-off); flat +8.6
     - 0.0
     - +8.1 func, +2.3 shift (sign-off, FF); flat +3.8 (fast); 7,528 + 11 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed on the drawn windows
     - 23,923 top cells, 75.8% of the top's rows
     - release-1.0.1.rst
   * - tile-r11
     - tr_tile
     - release 1.0.1 built again from a clean checkout of 43661bb, as the starting point of release 1.1; the tile's log lines of release 1.0.1
     - as tile-r10
     - as tile-r10
     - 1,232 + 93 hold cells (database: 1,325)
     - 0
     - 0
     - 3,629 um2 of cells
     - top-r9.rst
   * - top-r9
     - oncilla_tr
     - release 1.0.1 built again on tile-r11's views, read for the cause of the top's hold cells; same tree-stage lines as top-r7
     - as top-r7
     - as top-r7
     - 7,579 hold cells in the tree-stage database (resizer line 7,528): 5,265 on ``eq_data``, 2,045 on the top's scan inputs
     - 0 (global routing)
     - not read
     - 23,923 top cells
     - top-r9.rst
   * - top-c3
     - oncilla_tr
     - tree stage (c3a to c3d) on top-r9's placement with the fixes one by one; c3c through global routing
     - +4.2 (c3c, tree stage, estimated wires); +7.7 after global routing
     - not read
     - 637 hold cells at the tree stage (c3d), against 7,579
     - 0 (c3c)
     - not routed
     - not read
     - top-c3.rst
   * - tile-r12
     - tr_tile
     - whole release target from a clean checkout of 004c42f: tile-r10's sign-off figures to the last digit, SIGNOFF PASS
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,325 hold cells
     - 0
     - 0
     - 3,629 um2 of cells
     - top-r10.rst
   * - top-r10
     - oncilla_tr
     - whole release target on tile-r12's views with the rebalanced tree: SIGNOFF FAIL (``electrical``: a far load at 339.2 ps of slew against 320 ps; ``record``: area and wire moved); flat hold -1.9 ps at the fast corner
     - +24.7 (sign-off); flat +3.2
     - 0.0
     - +4.9 func and shift (sign-off, FF); flat -1.9 (fast); 1,962 hold cells
     - 0 (global routing)
     - 0 (router)
     - 18,523 top cells, 2,743.5 um2
     - top-r10.rst
   * - tile-r13
     - tr_tile
     - ``make signoff RELEASE=1`` from a clean checkout of 4d6da66: release 1.0.1's database (same checksum), SIGNOFF PASS; views for the flow without input driving cells
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,325 hold cells
     - 0
     - 0
     - 3,629 um2 of cells
     - top-r11.rst
   * - top-r11
     - oncilla_tr
     - GDS on tile-r13's views, stopped before the top's own sign-off; judged by sign-off's placement, routing, power, parasitics, electrical and slack groups (``electrical`` fails: one net over the slew limit) and by flat timing (hold -1.3 ps at the fast corner on three scan inputs)
     - +18.4 (sign-off, slack group)
     - 0.0
     - +7.4 func and shift (sign-off, FF); flat -1.3 (fast); 633 hold cells
     - 0 (global routing)
     - 0 (router, pass 5); DRC not run
     - 17,200 top cells, 2,669.7 um2
     - top-r11.rst
   * - tile-r14
     - tr_tile
     - ``make signoff RELEASE=1`` from a clean checkout of 331a647 on a new machine, ECO stage rerun at bac7ac7 (same result): SIGNOFF PASS, every recorded figure as before
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,325 hold cells
     - 0
     - 0
     - 3,629 um2 of cells
     - top-r12.rst
   * - top-r12
     - oncilla_tr
     - GDS and sign-off on tile-r14's views with fanout split at 40 and the tiles' scan inputs held 15 ps: SIGNOFF FAIL (``slack``: hold -0.2 ps in shift at FF, ``rst_n`` to ``reset_reg``; ``electrical`` passes every limit, and fails only on the pending row it made obsolete); flat setup -29.9 ps at the slow corner, flat hold +3.8 ps at the fast one
     - +5.8 (sign-off); flat -29.9
     - 0.0 (sign-off); flat -85.3
     - +6.9 func, -0.2 shift (sign-off, FF); flat +3.8 (fast); 661 hold cells
     - 0 (global routing)
     - 0 (router, pass 6); DRC passed on 282 windows
     - 17,232 top cells, 2,636.6 um2
     - top-r12.rst
   * - top-r13
     - oncilla_tr
     - top-r12's routed database through the ECO stage of bac7ac7 (23 cells on paths into the tiles to SLVT) and sign-off: SIGNOFF FAIL (the same shift hold miss and pending row), flat setup +4.6 ps at the slow corner
     - +26.0 (sign-off); flat +4.6
     - 0.0
     - +5.6 func, -0.2 shift (sign-off, FF); flat +17.3 (slow), +3.8 (fast); 661 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed on 282 windows
     - 17,232 top cells, 2,636.6 um2
     - top-r12.rst
   * - top-r14
     - oncilla_tr
     - from a clean checkout of 3d772e6 with the tile and top synthesis copied from top-r12's build: routed clean, then stopped in the ECO stage (97 setup endpoints under 5 ps from ``test_mode``, which no sign-off mode times, then a segmentation fault in the hold round)
     - -867.5 (flow, global routing, from ``test_mode``)
     - not read
     - not read
     - 0 (global routing)
     - 0 (router, pass 4)
     - not read
     - top-r12.rst
   * - tile-r15
     - tr_tile
     - GDS and sign-off from an empty build folder in top-r15 and again in top-r16: SIGNOFF PASS (27 passed)
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF)
     - 0 (global routing)
     - 0 (router); DRC passed
     - 3,629.2 um2 of cells
     - top-r15.rst
   * - top-r15
     - oncilla_tr
     - from a clean checkout of 1fdc595 with the flow's ``test_mode`` free: the tree stage left -166.9 ps of setup from ``cfg_rst_n`` to ``cfg_rsp_valid`` within its 1 ns maximum delay and -78.0 ps of hold into the fabric synchronizer's first stage; stopped in detailed routing
     - -166.9 (flow, tree stage, from ``cfg_rst_n``)
     - -321.9 (flow, tree stage)
     - -78.0 (flow, tree stage, FF)
     - not read
     - not routed
     - 17,244 top cells after the tree
     - top-r15.rst
   * - top-r16
     - oncilla_tr
     - GDS and sign-off from a clean checkout of 20eed07: SIGNOFF FAIL (``clocks``: 60.531 ps of clock slew at TT on 14 trace registers against 60 ps; ``slack`` only on the pending row it made obsolete, as shift hold met); flat setup -9.4 ps at the slow corner into tile 0's ``config_change_reg``
     - +9.6 (sign-off); flat -9.4
     - 0.0 (sign-off); flat -9.4
     - +6.5 func and shift (sign-off, FF); flat +21.1 (slow); 651 hold cells
     - 0 (global routing)
     - 0 (router, pass 6); DRC passed
     - 17,217 top cells, 2,637.4 um2
     - top-r15.rst
   * - top-r17
     - oncilla_tr
     - top-r16's clone brought to 9be13df, rerun from the top's tree stage (BUFx4 balance buffers on leaves of more than eight registers, 75 ps ECO margin into the tiles), to GDS and sign-off: SIGNOFF PASS at both levels, project checks passed
     - +30.5 (sign-off); flat +8.6
     - 0.0
     - +6.3 func and shift (sign-off, FF); flat +21.4 (slow), +3.8 (fast); 706 hold cells
     - 0 (global routing)
     - 0 (router, pass 4); DRC passed
     - 17,266 top cells, 2,648.2 um2
     - top-r15.rst
   * - tile-r16
     - tr_tile
     - GDS and sign-off in the release 1.1 run, ``make signoff RELEASE=1`` from a clean checkout of 391659e with an empty build folder: SIGNOFF PASS (27 passed); database and views byte for byte those of tile-r15
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,325 hold cells
     - 0 (global routing)
     - 0 (router, pass 6); DRC passed
     - 3,629.2 um2 of cells
     - release-1.1.rst
   * - top-r18
     - oncilla_tr
     - GDS and sign-off in the release 1.1 run on tile-r16: SIGNOFF PASS (29 passed), project checks passed, hand-off views and their checks passed; layout as written to DEF equal to top-r17's
     - +30.5 (sign-off); flat +8.6
     - 0.0
     - +6.3 func and shift (sign-off, FF); flat +21.4 (slow), +3.8 (fast); 706 hold cells
     - 0 (global routing)
     - 0 (router, pass 4); DRC passed
     - 17,266 top cells, 2,648.2 um2
     - release-1.1.rst
   * - tile-r17
     - tr_tile
     - GDS and sign-off in ``make signoff RELEASE=1`` from a clean checkout of 69ecd2c, which adds the top bench's ``test=scan``: SIGNOFF PASS (27 passed), figures equal to tile-r16's
     - +8.7 (sign-off)
     - 0.0
     - +5.0 (sign-off, FF); 1,325 hold cells
     - 0 (global routing)
     - 0 (router); DRC passed
     - 3,629.2 um2 of cells
     - top-r19.rst
   * - top-r19
     - oncilla_tr
     - GDS and sign-off in the same run on tile-r17: SIGNOFF PASS (29 passed), ``test=scan`` passed on both netlists, project checks passed
     - +30.5 (sign-off); flat +8.6
     - 0.0
     - +6.3 func and shift (sign-off, FF); flat +21.4 (slow), +3.8 (fast); 706 hold cells
     - 0 (global routing)
     - 0 (router, pass 4); DRC passed
     - 17,266 top cells, 2,648.2 um2
     - top-r19.rst
