=============
Design review
=============

Before design work the plan was read against the statement of work, using only those two documents. Each row is one finding: the failing case worked through with its figures, the change made to the plan, and the test or run that covers it. DR-1 to DR-10 come from that reading, DR-11 to DR-13 from a reading of the revised plan, DR-14 to DR-18 from a reading of the changed clock structure and tile size after the first layouts, and DR-19 from the hold cells of release 1.0's top. Bench runs are named by their ``test`` plusarg, project checks by their make target or script, and layout runs by their record. Figures of the finished design come from release 1.0 (tile-r8 and top-r6), and earlier runs are named where they show how a fix came about.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``eq_valid`` is high for one cycle and then low. The stage-1 valid sat behind the gate that ``eq_valid`` opens, so it never cleared, every later valid stuck, the tile repeated its last result and the root gate never closed. At power-up with ``eq_valid`` low the valid never saw a reset edge.
     - serious
     - Valid flops on an ungated branch, only data behind gates, and the reset in every gate enable.
     - ``test=gaps`` (``eq_valid`` high for 20 cycles and low for 50, loop running, model compared every cycle). An assertion in the tile RTL (``root_gate_closes``), checked in every bench run, that each tile's root-gate enable falls within 6 cycles of ``eq_valid`` falling. Four-state reset simulation in Icarus with ``eq_valid`` low (``make check_xprop``): 419 samples from 44.5 ns on, none with an unknown control output (``XPROP PASS``). The tile's own bench (``tb/tr_tile_tb.sv``) compares ``result_valid`` and ``result`` with the model after every edge, including the result held between valid blocks and what every stage passes on in the reset window, where every gate is open. Its ``test=gaps`` has gaps long enough to close the root gate and ``test=reset_flush`` resets in mid-traffic. In release 1.0 the tile's sign-off (tile-r8) runs this bench with ``test=config``, ``test=gaps``, ``test=reset_flush`` and ``test=workload``. tile-r7's sign-off ran an earlier form of it, ``test=reset_flush`` alone, as an extra bench.
   * - DR-2
     - With the root gate at the tile's clock pin, clocked about 230 ps early, ``eq_valid`` from the middle of the south edge missed the gate's setup at tile 0 by about 165 ps at the slow corner. Tiles 0 to 3 and 12 to 15 failed.
     - serious
     - The input stage has its own gate at the south edge, late in the tree, enabled by ``eq_valid``. The root gate takes the registered valids.
     - ``test=wake`` (``eq_valid`` raised after 100 idle cycles, first block reaches ``phase_code``). The top placed against the tile views gave +46.9 ps to tile 0's input gate and +48.3 ps to tile 15's, with ideal clocks at the top (run top-p1). Flat timing of top-r6 with tile-r8's netlist and parasitics (``make check_flat_timing``, release 1.0, unchanged from top-r5 on tile-r7): input-stage gate enable slack +91.4 ps (tile 0), +229.7 (tile 7), +233.6 (tile 8) and +95.0 ps (tile 15) at the slow corner, root gates +471.7 ps or more.
   * - DR-3
     - ``eq_valid`` falls with the loop running. The gated adder tree keeps the last error and the integrator adds it every cycle, so 16 LSB over 1 us move the phase by about two codes.
     - serious
     - The valid travels with the error. On an invalid cycle the integral input and the proportional term are zero and the phase advances by the integrator alone. The lock monitor skips invalid cycles.
     - ``test=gaps`` (``eq_valid`` stopped for 1,000 cycles mid-run with the loop running, model compared every cycle).
   * - DR-4
     - The hold was made by the loop gate alone. Holding, loading the phase with 0x8000_0000 and releasing gave the load strobe no edge, so ``phase_code`` resumed from its old value instead of 512. A compute reset while held did not clear ``phase_code``.
     - serious
     - The loop gate enables include the loads and the reset.
     - ``test=hold_load`` (hold, load both registers, release, ``phase_code`` 512 on the next valid cycle, then a compute reset while held gives 0).
   * - DR-5
     - A toggle handshake lost step on a one-domain reset. After a completed write an ``rst_n`` pulse cleared the compute side's toggle and the held write was repeated. A read in flight when ``rst_n`` fell saw the reset toggle as completion and returned stale data with status OK.
     - serious
     - Four-phase level handshake. Each side holds its level low in reset and re-arms only after seeing its partner's level low. The fabric side sees the compute reset and ends a caught access with code 3. Held address and data stay while a handshake is open.
     - ``test=reset_compute`` (both cases with ``rst_n``) and ``test=reset_fabric`` (both with ``cfg_rst_n``), each with an access in the first cycle the link is ready after the reset.
   * - DR-6
     - A reset takes effect at the third edge after its pin falls. With ``cfg_req_valid`` high, words accepted at the first edges were erased with no response, and ``phase_code`` kept its old value for two edges after ``rst_n`` fell.
     - moderate
     - The specification gives each reset's window in edges of its own clock, drops words accepted before a fabric reset window, keeps the link not ready in either window and ``phase_code`` at 0 in the compute window.
     - ``test=reset_compute`` and ``test=reset_fabric`` (each pin alone at several offsets within the cycle with traffic, ready and ``phase_code`` checked at every edge).
   * - DR-7
     - The top's registers hung off the tree root at about 330 ps while tile registers were at 560 ps. That is 230 ps of skew against the 100 ps limit, about 200 ps of hold to fix on the broadcast into tiles 7 and 8, and 230 ps lost on the spine run from tile 0.
     - serious
     - The top's compute registers hang on a seventeenth leaf with a local tree matched to a tile's.
     - Flat timing through the hierarchy at the slow and fast corners with the latency and skew script (top-r6 on tile-r8, release 1.0, unchanged from top-r5 on tile-r7): at the slow corner the top's compute registers arrive at 382.7 to 444.7 ps and the tiles' at 424.1 to 461.1 ps, 78.4 ps of skew over 20,852 registers; at the fast corner 60.4 ps. Hold through the hierarchy +25.3 ps (slow) and +3.8 ps (fast), setup +8.6 ps (slow). Both corners pass.
   * - DR-8
     - 440 um of LVT-repeated trunk at about 0.9 ps/um is 396 ps, and a tile tree from a north-edge pin to registers 117 um away is about 230 ps, 626 ps against the 595 ps limit.
     - serious
     - SLVT trunk buffers, each tile's clock pin at its centre on M6 reached from the spine on M7, and budgets of 360 ps for the top and 170 ps for the tile.
     - Trunk placed alone and timed to every tile clock pin at the slow corner: 275 to 280 ps with 4.5 ps of skew against 360 and 30 ps (run trunk-dr8, record top-p0). Tile clock latency to its registers: 135 to 151 ps with the tile's own tree (run tile-r2). Flat insertion through the hierarchy (top-r6 on tile-r8, as in top-r5 on tile-r7): 461.1 ps at the slow corner and 313.6 ps at the fast one, against 595 ps.
   * - DR-9
     - With the top's registers 230 ps ahead of the tiles', the 0 ps minimum input delay on the equalizer bus left about 200 ps of hold on each of 4,097 bits, about 20,000 cells.
     - moderate
     - The matched leaf of DR-7 puts the mean at the tile registers, which leaves about one hold buffer a bit, budgeted in the tile area. The 0 ps minimum stays.
     - Hold at the slow and fast corners after clock-tree synthesis at both levels, with the count of inserted hold buffers recorded in the runs. The tile took 1,230 hold buffers, almost all on its ports (run tile-r2). The top's repair stopped at its buffer limit after 3,809 (run top-p1); with the delay cells freed it completes, with 7,325 hold cells at the top and 1,330 in each tile (runs top-r3, tile-r4), and 7,539 at the top (7,528 after the tree, 11 after global routing) and 1,325 in each tile (1,232 and 93) in the release runs top-r6 and tile-r8, as in top-r5 and tile-r7. After DR-19's fix the top holds 633 hold cells, none on ``eq_data``, over the same tiles (run top-r11).
   * - DR-10
     - A 47.5 um tile is 879.6 sites and a 52.5 um pitch is 1,093.75 M5 tracks, so three tile slices in four fall off the top's M5 tracks.
     - minor
     - Horizontal sizes and origins in multiples of 0.432 um, vertical sizes in whole rows.
     - CI floorplan check (``flow/check_floorplan.tcl``) of tile origins on the site grid and tile pins on the top's tracks. On top-r6's floorplan database it passes (0 of 16 tile origins off the grid, 0 of 6,128 tile pins off track). On a copy of top-r5's floorplan database with tile 5 moved 0.1 um east it fails (tile 5's origin off the grid, 383 of 6,128 pins off track).
   * - DR-11
     - The integrator and the phase accumulator used one gate, and the data path had no hold select. Held at phase 0x4000_0000 with ``u`` at 0x0040_0000, a load of the integrator opened the gate for one edge, the phase added ``u`` and ``phase_code`` stepped from 0x100 to 0x101. Loading the phase while valid errors arrived integrated one error in the same way. Loads right after reset, with ``u`` and the error at zero, hid it.
     - serious
     - Separate gates for the integrator and the phase accumulator, each enabled by not hold, its own load or the reset. The hold is made by these gates; the data path has only the load selects.
     - ``test=hold_load`` (each register loaded alone while held, with ``u`` and the error non-zero, and the other register checked unchanged).
   * - DR-12
     - A write header and its first data word are accepted, then ``rst_n`` alone falls while the user keeps the second data word valid. If a compute reset restarted framing, that word became a header and the next one could be written to any register, such as PHASE_LOAD. The plan also promised an error status, which implied the opposite, and a user waiting for a status could hang.
     - serious
     - The decoder keeps its word count through a compute reset, accepts and discards the rest of a caught write after the window and then sends exactly one status word with code 3. Only a fabric reset restarts framing.
     - ``test=reset_compute`` (a six-word write caught by ``rst_n`` alone after its header and three data words). All seven words are taken, exactly one status word with code 3 follows, and the read queued behind it completes. Every response is checked against the bench's reference states.
   * - DR-13
     - No minimum compute reset width was given. With an access open, an ``rst_n`` pulse from 0.2 ns to 2.2 ns between ``cfg_clk`` edges at 0 and 2.5 ns reset the compute side, which then held its acknowledge low, but no fabric edge sampled it. Each side waited for the other, and the link stayed blocked until ``cfg_rst_n``.
     - serious
     - Every compute reset that a ``clk`` edge samples is stretched to at least 12 ``clk`` edges, and the compute logic and the fabric side's synchronizer both take the stretched reset.
     - ``test=reset_compute`` (a 1.4 ns ``rst_n`` pulse, shorter than a ``cfg_clk`` period, while a read access is open and a write waits behind it, then pulses of 1.5 to 3.7 ns under a queue of packets). Every response is checked against the bench's reference states, and a read of registers 0x000 to 0x012 follows each pulse. Whether the 1.4 ns pulse falls between two ``cfg_clk`` edges depends on the clocks' phase in the run, which the bench does not check.
   * - DR-14
     - The balancing step measures only the top's registers and only adds delay. Had the top's latest register stayed 300 ps behind the tiles, as in the tree stage after run top-p1, every top net would have been dragged after it, about 830 ps of insertion and 360 ps of skew through the hierarchy, and the step would still report success. A stage-7 capture a few micrometres from the tile's result pins also has only the tile's clock-to-output as hold margin at the fast corner.
     - serious
     - The flat timing script judges insertion and skew over every register of both levels at the slow and fast corners, and hold on every tile port, on the signed-off netlists. The balancing step is left as it is, since it converged in three rounds within 384 to 444 ps (run top-c2).
     - Flat timing on the release netlists (``make check_flat_timing``, top-r6 on tile-r8, unchanged from top-r5 on tile-r7): insertion 461.1 ps and skew 78.4 ps over 20,852 registers at the slow corner, 313.6 ps and 60.4 ps at the fast corner, hold +3.8 ps at the fast corner, both corners pass. The hold check covers every tile port. Queried on the same flat timing at the fast corner, the hold slack from a tile's ``result`` into its stage-7 capture is +34.5 to +51.4 ps over tiles 0, 7, 8 and 15 (top-r6 on tile-r8, as in top-r5).
   * - DR-15
     - Where the latest top register sits behind a gate on the net being delayed, each buffer delays it too, so the gap never closes and each round adds about 20 ps of insertion.
     - moderate
     - The step stops the stage with an error if nets are still early after six rounds. Its last round delayed no net in top-c2 and top-r1.
     - The step's own log lines (FLW-0135) in every top run. In top-r6 the fourth round delayed no net, with the latest top register at 439.7 ps, as in top-r5.
   * - DR-16
     - With stage 7 beside each tile, the 413 um run from tile 0 to the top region lies inside stages 7 to 9, each with an adder. At 0.9 ps/um the run from a group's stage-8 registers to stage 9 is about 230 ps on top of a 4-to-1 add and the gain shifts.
     - moderate
     - Timing repair buffers the runs with SLVT where needed. No pipeline stage was added.
     - Setup of stage 8 at the top after global routing: -39.1 ps before repair at ``gen_partial[0].sum_q[20]``, repaired (run top-r1). At sign-off the top's worst setup path is still a spine run into that register, from tile 0's stage-7 capture (``capture_result[287]``, its ``result`` bit 2), at +13.0 ps at the slow corner (top-r6, against +13.1 ps in top-r5). Flat timing gives +8.6 ps over every path (top-r6 on tile-r8, as in top-r5 on tile-r7).
   * - DR-17
     - The shortened seventeenth leaf was not in the plan, and with the top's registers ahead of the tiles the broadcast inputs of tiles 7 and 8, one channel from the top region, lose hold margin at the 0 ps minimum, about -15 ps on 194 inputs.
     - moderate
     - The plan gives the shortened leaf and its figures. Hold repair at the top covers the tile inputs.
     - Hold at the tile ports after the top's hold repair (runs top-c2, top-r1). Flat timing (``make check_flat_timing``, top-r6 on tile-r8) passes hold at every tile port, +3.8 ps worst over all paths at the fast corner. Queried on the same flat timing at the fast corner, hold through the broadcast inputs is +32.2 ps at tile 7 and +23.4 ps at tile 8, against +170.0 ps at tile 0 and +187.3 ps at tile 15. All four figures are as in top-r5 on tile-r7.
   * - DR-18
     - The 58% utilization was not tied to a stage: at 490 rows the tile is 55% placed and 58% routed, and the plan still gave the old drop length (68 um) and trunk estimate.
     - minor
     - The plan measures utilization on the routed tile with every tree, repair and hold buffer, and gives the drop as 76 um and the LVT trunk estimate as 440 ps.
     - Floorplan check (``flow/check_floorplan.tcl``) on the final tile: 58.0%, 3,629 um2 of cells in a core of 6,261 um2 (tile-r8, as in tile-r7 and tile-r4).
   * - DR-19
     - Release 1.0's top put 7,539 hold cells on its own level, 31% of its placed cells: 5,265 HB4 delay cells on ``eq_data`` and 2,045 on the top's scan inputs in the tree stage (run top-r9). The top's registers, the reference of the bus's 0 ps minimum, arrived 39 ps ahead of the tiles' at both corners, so every bus bit paid that gap on top of the tiles' own 1,232 port hold buffers. The seventeenth leaf was two segments shorter than a tile's path, and balancing padded only nets more than 60 ps ahead of the latest top register. The top's scan chains crossed from one gated tree to another at almost every step. The tile's timing model also counted its inputs' driving cell into each hold requirement, so the top read the bus's hold about 1.5 ps better than flat timing at the fast corner.
     - moderate
     - The leaf's chain takes every segment of a tile's path, the top's local trees are SLVT, balancing pads the top's nets to the tiles' mean arrival, and the scan chains keep each clock gate's flops together. Each bus bit's port buffer is an HB3 delay cell kept from repair, which gives the few picoseconds that flat timing needs beyond the tiles' hold buffers. The tile's view for the flow takes its inputs' slews without the driver. The bus's reference and its 0 ps minimum are unchanged.
     - ``make hold_report`` on the top's tree-stage and final databases, counted by endpoint group (runs top-r9, top-c3, top-r10, top-r11). Flat timing at the fast corner with the bus launched at the block's mean (``make check_flat_timing``, top-r11 on tile-r13): every equalizer bit meets hold; three top scan inputs into tiles 10 and 11 missed by up to 1.3 ps there, which top-r12 cleared. Release 1.1 (tile-r16 and top-r18, record ``runs/release-1.1.rst``): 706 hold cells at the top and none on ``eq_data``, 21,906 in the block against 28,739, flat hold +3.8 ps at the fast corner, insertion 494.5 ps and skew 76.1 ps at the slow corner.
