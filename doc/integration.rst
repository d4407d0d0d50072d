=================
Integration notes
=================

``oncilla_tr`` is the timing-recovery block of the receiver, a hard macro in ASAP7 for a 1.0 GHz compute clock. The adaptive equalizer abuts its south edge and drives 128 symbols of each polarization into it every cycle. The clocking macro by the ADCs takes the 10-bit ``phase_code`` from the middle of its north edge, and the direction in which it must move the sampling instant as the code rises is given in the interface specification, section Phase code. Inside, sixteen copies of the hardened tile ``tr_tile`` stand in one row with the top's logic between tiles 7 and 8, and software reaches the registers over a 32-bit link on the fabric clock (see the oncilla-tr interface).

The figures below come from the signed-off runs and name them. Release 1.1 was built and signed off from a clean checkout as tile-r16 and top-r18 (record ``runs/release-1.1.rst``), and its views are those described here. tile-r16's database is byte for byte that of tile-r15, and top-r18's layout equals top-r17's. The RTL, the outline and the pins are those of release 1.0 (tile-r8 and top-r6, record ``runs/release-1.0.rst``), so figures that only those set, and that no release 1.1 run read again, name the release 1.0 runs or the earlier pair tile-r7 and top-r5. Flat timing and idle power read both levels' final netlists together and are marked "top-r18 on tile-r16".


Outline and pins
================

The outline was fixed at RTL freeze at 873.504 x 157.68 um, with tiles of 47.52 x 132.3 um. With the lower left corner at the origin, every tile stands at y = 5.13 um, facing north, with its origin at the x below. The top's logic sits in the south strip (y below 5.13 um), the north spine (above 137.43 um) and the top region between tiles 7 and 8 (x from 421.632 to 451.872 um).

============  =================================
Tile t        Origin x (um)
============  =================================
0 to 7        52.704 t
8 to 15       457.056 + 52.704 (t - 8)
============  =================================

Every signal pin is on M5, 0.024 um wide and 0.4 um deep from the edge, centred on every third M5 track (x = 0.012 + 0.144 k um). The pin positions below are the centres in the database of top-r5. Each bus runs west to east from its lowest bit.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Pins
     - Edge
     - x of the centres (um)
   * - ``eq_data[256t+255:256t]``
     - south
     - tile origin + 0.732 to + 46.956, under tile t, the same offsets in every tile
   * - ``eq_valid``
     - south
     - 436.764
   * - ``cfg_rsp_data[31:0]``
     - north
     - 426.684 to 431.148
   * - ``cfg_rsp_valid``, ``cfg_rsp_ready``
     - north
     - 431.292, 431.436
   * - ``cfg_req_data[31:0]``
     - north
     - 431.580 to 436.044
   * - ``cfg_req_valid``, ``cfg_req_ready``, ``cfg_rst_n``
     - north
     - 436.188, 436.332, 436.476
   * - ``cfg_clk``, ``clk``
     - north
     - 436.620, 436.764
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - north
     - 437.052, 437.196, 437.340
   * - ``scan_in[67:64]``, ``scan_out[67:64]``
     - north
     - 437.484 to 437.916, 438.060 to 438.492
   * - ``phase_code[9:0]``
     - north
     - 438.636 to 439.932
   * - ``scan_in[4t+c]``
     - north
     - tile origin + 3.036, 14.844, 26.796, 38.604 for c = 0 to 3
   * - ``scan_out[4t+c]``
     - north
     - tile origin + 8.940, 20.748, 32.556, 44.508 for c = 0 to 3

The pins at the middle of the north edge span 426.684 to 439.932 um and all lie above the top region.

Supply pins
-----------

The supply pins are the top's M9 straps, 1.6 um wide, running the full height (y from 0.261 to 157.419 um). VDD and VSS alternate every 10.8 um, so each net repeats every 21.6 um.

======  =======  ==========================  ===================
Net     Straps   Centres x (um)              Run
======  =======  ==========================  ===================
VSS     41       5.4 + 21.6 k, k = 0 to 40   top-r5
VDD     40       16.2 + 21.6 k, k = 0 to 39  top-r5
======  =======  ==========================  ===================

The database also marks as supply pins the ends of the M1 and M2 rails and of the M6 and M8 straps at the east and west edges. The block's supply enters on M9 only, and its IR figures assume that, so the hand-off abstract keeps only the M9 straps as supply pins and obstructs the rest.

Routing layers
--------------

The tiles route signals on M2 to M6 and the top on M2 to M7, with M8 and M9 carrying only the top's power grid. Every layer from M1 to M9 therefore carries the block's own wires or grid somewhere over the outline, and the chip must route nothing across the block below the pad layer.

======  ==========================================  =========================
Layer   Top, signal wire (top-r18)                  Tile, signal wire (tile-r7)
======  ==========================================  =========================
M1      none (rails and cell pins)                  none
M2      48.9 mm                                     23.1 mm
M3      38.0 mm                                     50.4 mm
M4      81.8 mm, the spine's horizontal runs        8.1 mm
M5      22.5 mm, pins                               9.3 mm, pins
M6      41.2 mm, the clock trunk                    1.7 mm, clock pin
M7      3.5 mm, the clock drops to the tiles        not used
M8, M9  power only                                  not used
======  ==========================================  =========================

The hand-off abstract obstructs the whole outline on M1 to M9 apart from the signal pins and the M9 supply straps (see Hand-off views), so the chip's router keeps off the block without a blockage of its own.


Clocks
======

===========  ====================  =============  =========================
Pin          Period, func          Period, shift  Uncertainty (hold, setup)
===========  ====================  =============  =========================
``clk``      1.0 ns                10 ns          10 ps, 30 ps
``cfg_clk``  2.5 ns, asynchronous  10 ns          75 ps, 75 ps
===========  ====================  =============  =========================

Each clock has its own tree inside the block, from its pin to every register. ``clk`` runs as an H-tree of SLVT buffers along the north spine to each tile's centre clock pin, and the top's registers hang on a leaf matched to a tile's. Flat timing through both levels (``make check_flat_timing``) gives the latest arrival of the rising edge at each register, from the pin driven by a BUFx4, with the sign-off parasitics and 5% derates. The figures below are those of top-r18 on tile-r16. The mean is over the late arrivals.

===========  ======  =========  ========  ========  ==================  =======
Clock        Corner  Registers  Earliest  Mean      Latest (insertion)  Skew
===========  ======  =========  ========  ========  ==================  =======
``clk``      slow    20,852     418.4 ps  439.3 ps  494.5 ps            76.1 ps
``clk``      fast    20,852     283.6 ps  298.8 ps  346.1 ps            62.6 ps
``cfg_clk``  slow    153        61.9 ps   65.6 ps   69.2 ps             7.3 ps
``cfg_clk``  fast    153        38.8 ps   42.3 ps   45.7 ps             6.8 ps
===========  ======  =========  ========  ========  ==================  =======

The limits are 595 ps of insertion and 100 ps of skew at the slow corner. The chip's trees end at the ``clk`` and ``cfg_clk`` pins (x = 436.764 and 436.620 um on the north edge) and treat the block as one sink with the latency above, since the block balances its own registers. The port budgets below count from the mean arrival at the block's registers, taking each register midway between its early and late arrival. On the same flat timing that mean is 408.8 ps at the slow corner and 278.0 ps at the fast one for ``clk``. The top's own sign-off, which times the tiles from their Liberty models, put it at 429.3 ps at the slow corner (top-r18).


Port budgets
============

The budgets are those of ``constraints/oncilla_tr/func.sdc`` and ``shift.sdc``. An input delay is the part of the period that the chip uses before the pin, and an output delay the part it uses after the pin. Every input is driven by a BUFx4 (``BUFx4_ASAP7_75t_L``), every output drives 4 fF, and ``phase_code`` drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 8 12 18 18

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``eq_valid``, ``eq_data``
     - func
     - ``clk``
     - 0, 350 ps
     -
   * - ``phase_code``
     - func
     - ``clk``
     -
     - 0, 550 ps
   * - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rsp_ready``
     - func
     - ``cfg_clk``
     - 0, 1.0 ns
     -
   * - ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data``
     - func
     - ``cfg_clk``
     -
     - 0, 1.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[66:0]``, ``scan_out[66:0]``
     - func
     - ``clk``
     - 0, 300 ps
     - 0, 300 ps
   * - ``scan_in[67]``, ``scan_out[67]``
     - func
     - ``cfg_clk``
     - 0, 300 ps
     - 0, 300 ps
   * - ``rst_n``, ``cfg_rst_n``
     - func
     - own clock
     - ``set_max_delay`` 1.0 ns to the synchronizer, no hold check
     -
   * - ``rst_n``, ``eq_valid``, ``eq_data``, ``scan_en``, ``test_mode``, ``scan_in[66:0]``, ``phase_code``, ``scan_out[66:0]``
     - shift
     - ``clk``
     - 0, 3.0 ns
     - 0, 3.0 ns
   * - ``cfg_rst_n``, the link, ``scan_in[67]``, ``scan_out[67]``
     - shift
     - ``cfg_clk``
     - 0, 3.0 ns
     - 0, 3.0 ns

``scan_en`` and ``test_mode`` are held at 0 in func and at 1 in shift. Paths between the two clocks are bounded by ``set_max_delay`` of 1.0 ns without a hold check, since each ends on a synchronizer or a held register. Every budget passed at sign-off in both modes at the slow and fast corners (top-r18, release 1.1).


Power
=====

Grid
----

The tile has its own grid, and its supply pins are its M6 straps. The top draws the grid of its own rows, joins its M7 straps to the tiles' M6 straps through V6, and ends on M9. As drawn in tile-r7 and top-r5:

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 40 20

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch and place (um)
     - Where
   * - tile
     - M1, M2
     - horizontal
     - 0.018
     - a rail on every row edge, 0.54 a net
     - every row
   * - tile
     - M5
     - vertical
     - 0.12
     - 5.4 a net, VSS at x = 0.3 + 5.4 k, VDD 0.192 east of it
     - whole tile
   * - tile
     - M6
     - horizontal
     - 0.288
     - 5.4 a net, VSS at y = 0.783 + 5.4 k, VDD 0.384 north of it
     - whole tile, supply pins
   * - top
     - M1, M2
     - horizontal
     - 0.018
     - a rail on every row edge, 0.54 a net
     - rows of the strip, spine and top region
   * - top
     - M5
     - vertical
     - 0.024
     - a VSS and VDD pair 1.296 apart every 10.368, first VSS at x = 0.06
     - strip and spine, full height in the channels and top region
   * - top
     - M6
     - horizontal
     - 0.288
     - 5.4 a net, VSS at y = 0.783 + 5.4 k, VDD 2.7 north of it
     - outside the tiles
   * - top
     - M7
     - vertical
     - 0.544
     - 13.176 a net, VDD and VSS alternating every 6.588
     - whole die
   * - top
     - M8
     - horizontal
     - 1.6
     - 10.8 a net, VSS at y = 2.97 + 10.8 k, VDD 5.4 north of it
     - whole die
   * - top
     - M9
     - vertical
     - 1.6
     - 21.6 a net (see Supply pins)
     - whole die, supply pins

The top's M5 straps are minimum-width wires on the M5 tracks between the pin tracks, so they block no pin. The M7 straps leave each tile's clock drop free, and nine shorter VSS straps on M7 stand over channels. The grid stage also sets the strap ends (``flow/oncilla_tr/strap_ends.tcl``, sourced by ``flow/oncilla_tr/pdn.tcl``): straps that face a tile's M5 shape stop at their last landing outside the tile, and minimum-width straps run 12 nm past their end cuts. In top-r6 the grid stage stopped 2 straps short and ran 85 past their end cuts, the same ends that top-r5's ECO stage made on its routed grid.

Static IR drop
--------------

The limit is 3% of the supply per rail for the block's two levels together, since their drops add. We give 2% to the top and 1% to the tile. Each level is analysed at 0.7 V with ideal supplies at its own pins (M9 for the top, M6 for the tile), at the typical corner. The tile's analysis uses the power of its own bench's workload, a valid block in every cycle. The top's counts every tile at that full-load figure, 15.162 mW, and its own cells at the average of the top's workload run.

=====  ====  ===============  ======  ==================================================  =======
Level  Rail  Drop             Budget  Worst point (um)                                    Run
=====  ====  ===============  ======  ==================================================  =======
top    VSS   1.531%, 10.7 mV  2%      clock trunk buffer in the spine (366.3, 139.1)      top-r18
top    VDD   0.998%, 6.99 mV  2%      clock buffer of the top's registers (544.4, 139.9)  top-r18
tile   VSS   0.436%, 3.05 mV  1%      input-stage clock leaf (40.2, 2.4 in the tile)      tile-r16
tile   VDD   0.372%, 2.60 mV  1%      the same leaf (40.2, 2.2 in the tile)               tile-r16
=====  ====  ===============  ======  ==================================================  =======

Adding each level's worst point, which is pessimistic because the two worst points lie in different places, gives 1.97% on VSS and 1.37% on VDD. By the split the chip keeps none of the 3%, and the measured figures leave 1.03 and 1.63 points of it unused. The top's share counts from ideal supplies at the M9 pins, so the chip's own drop down to those pins comes on top of the block's.

The top's worst drop lies among its own cells in the spine, which are fed through the minimum-width M5 straps, and hardly depends on the tiles' current. With the tiles at the 7.343 mW that the top's workload gave them in top-r5, the top's drop was 1.287% on VSS. With 15.162 mW a tile on the same layout it was 1.300% (record ``runs/top-ir1.rst``). Release 1.1's top drops 1.531% on VSS at the same trunk buffer.

Power figures
-------------

All figures are at the typical corner, from activity of the testbench's workload run without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Figure
     - Power
     - Activity
     - Run
   * - full load
     - 255.1 mW
     - load window of ``test=workload``, 251 to 2,170 ns, a block in every cycle
     - top-r18 on tile-r16, final netlists with typical parasitics (``checks/idle_power.sh``)
   * - idle
     - 5.789 mW, 2.3% of full load (clock network 3.42 mW, leakage 1.76 mW)
     - idle window of the same run, 3,668 to 4,068 ns (see Idle and loop hold)
     - the same
   * - one tile, full load
     - 15.16 mW
     - the tile bench's ``test=workload``, 1,920 blocks back to back
     - tile-r16 sign-off
   * - the top's own cells
     - 6.4 mW
     - all 4,084 ns of ``test=workload``
     - top-r18 sign-off
   * - sign-off figure of the block
     - 249.0 mW, the top's own cells and sixteen tiles at full load
     - as the two rows above
     - top-r18 sign-off
   * - whole workload run
     - 124.2 mW, of which the sixteen tiles 117.5 mW
     - all 4,084 ns of ``test=workload``, the tiles simulated inside the top
     - top-r5 sign-off

The idle limit is 15% of full load.


Resets
======

Each domain has its own active-low reset pin, asserted and released asynchronously. Every register resets synchronously, so each clock must run while its reset is asserted, and both resets must be asserted at power-up. The windows are those of the oncilla-tr specification, section Resets, and the behaviour on the link that of the oncilla-tr interface, section Resets during traffic.

Compute reset alone
-------------------

``rst_n`` passes a two-flop synchronizer on ``clk`` and then a stretch counter, which is loaded with 11 while the synchronized reset is low and then counts down. The distribution register ``reset_q`` resets the top, and each tile registers it once more. With the pin falling between ``clk`` edges 0 and 1 and rising between edges m and m+1:

=========================================================  ======================
Event                                                      ``clk`` edge
=========================================================  ======================
top registers cleared, ``phase_code`` 0                    4
tile registers cleared                                     5
``reset_q`` low                                            after m+14
first normal update of the top                             m+15
first block accepted on the equalizer bus                  m+16
=========================================================  ======================

Every pulse that a ``clk`` edge samples low gives the whole window, at least 12 edges long, and a pulse that no edge samples has no effect. To be sure of a reset, the chip holds ``rst_n`` low for at least two ``clk`` periods. Blocks in the pipeline and blocks sampled inside the window are dropped, and ``phase_code`` stays 0 until valid blocks reach the loop again. Every register except the trace entries returns to its reset value.

The fabric side sees ``reset_q`` through a synchronizer on ``cfg_clk``, at the second or third ``cfg_clk`` edge after it rises and after it falls. The request link is not ready in between, while responses already due still go out. A packet caught by the window ends with exactly one status word with code 3, and a caught write first takes its remaining data words after the window and discards them. The first request word can be accepted at the first ``cfg_clk`` edge at which ``cfg_req_ready`` is 1 again, and an access whose header is accepted there is handled normally.

Fabric reset alone
------------------

``cfg_rst_n`` passes a two-flop synchronizer on ``cfg_clk``. With the pin falling between ``cfg_clk`` edges 0 and 1 and rising between edges m and m+1:

=========================================================  ======================
Event                                                      ``cfg_clk`` edge
=========================================================  ======================
link not ready, no response valid                          after 2
fabric registers cleared                                   3
first request word accepted, as a header                   m+3
=========================================================  ======================

The window lasts as many ``cfg_clk`` edges as sampled the pin low. Framing restarts, request words accepted and not yet carried out are dropped, and a response pending or on offer is dropped. A write caught in an open access takes effect once or not at all. The compute domain, the loop and ``phase_code`` carry on. The chip holds ``cfg_rst_n`` low for at least two ``cfg_clk`` periods.

Both resets
-----------

Together, the resets act on the link as the fabric reset and on the registers as the compute reset, and no status word is sent for a packet that the fabric reset dropped. The link is ready again only when both windows have ended, and the first equalizer block is accepted at ``clk`` edge m+16 of the compute window.


Test
====

Every flop is on one of 68 scan chains, stitched in layout, and no chain mixes the two clocks. In RTL simulation ``scan_out`` is 0, so test patterns must come from the final netlist. The lengths are read from the shift simulation of the final databases (``checks/scan_shift.sh``, tile-r16 and top-r18, SCAN PASS over 21,005 flops).

==========  =====================  ===========  ==================
Chains      Owner                  Clock        Length (flops)
==========  =====================  ===========  ==================
4t to 4t+3  tile t, chains 0 to 3  ``clk``      282, 282, 282, 281
64, 65, 66  top, compute domain    ``clk``      940, 940, 940
67          top, fabric domain     ``cfg_clk``  153
==========  =====================  ===========  ==================

Shift runs at 100 MHz in both domains, the sign-off mode ``shift`` (10 ns, ``scan_en`` and ``test_mode`` at 1). The longest chain takes 940 shift cycles, 9.40 us a load. ``scan_en`` drives the test enable of every clock gate, 229 of them (8 in each tile and 101 in the top), so shift clocks every gated register. ``test_mode`` bypasses both reset synchronizers and the compute reset's stretch, so each reset acts straight from its pin as a synchronous input of its own clock.

Sign-off times only the func and shift modes. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of its own, and sign-off's equivalence checks compare the netlists with ``scan_en`` and ``test_mode`` at 0. The chains themselves are checked by the shift simulation alone, and the project makes no test patterns.


Idle and loop hold
==================

To enter idle, the chip drives ``eq_valid`` low, writes CONTROL bit 0 (hold) to 1 over the link, and then leaves the link without traffic. Both clocks keep running. In idle:

* the input-stage gate of every tile passes no edge while ``eq_valid`` is low, and each tile's root gate closes five cycles after the last valid block entered
* the adder tree stages close behind their valids, and the integrator and phase accumulator stop under the hold, so ``phase_code`` keeps its value
* the lock monitor and the trace stop on their own enables
* the trunk in the spine, each tile's tree from its clock pin to its gates, the valid flops, the fabric clock tree and any ungated registers still switch

To leave idle, the chip writes CONTROL bit 0 to 0 and raises ``eq_valid``. The order is free. While held, the phase stays frozen. After release, the phase advances by the integrator on every cycle even without valid blocks, as the specification's Top loop section gives. The first block after a wake reaches ``phase_code`` 12 cycles after it is registered (``test=wake``). The idle figure above comes from this entry in ``test=workload``, measured over 400 cycles from 20 cycles after the write of the hold has completed.


Hand-off views
==============

``make handoff`` builds the views of each level into ``build/handoff/tr_tile/`` and ``build/handoff/oncilla_tr/`` from the signed-off layout and its sign-off run as they stand, never reruns a layout stage, and then runs the view checks below. ``manifest.csv`` in each folder lists every file with its level, mode and corner, how it was made, the build folder, the commit of the sign-off run that made the layout and the commit of the views. The chip takes the top's folder. The tile's folder describes the tile alone, for reuse and for review of the top.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Mode, corner
     - Use
   * - ``LEVEL.gds``
     -
     - layout, a copy of ``final.gds``; the top's holds the tiles
   * - ``LEVEL.lef``
     -
     - covering abstract for placement and routing (see below)
   * - ``LEVEL_MODE_CORNER_late.lib``
     - func, shift; slow, typical, fast
     - timing model, late arcs: the maximum library of the corner
   * - ``LEVEL_MODE_CORNER_early.lib``
     - func, shift; slow, typical, fast
     - timing model, early arcs: the minimum library of the corner
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     -
     - netlist without supplies (taps, fill and decaps left out), and with them
   * - ``LEVEL_CORNER.spef``
     - slow, typical, fast
     - sign-off's own extraction, for timing the netlist; ASAP7 has one set of extraction rules, so the three files are the same
   * - ``LEVEL_MODE.sdc``
     - func, shift
     - the mode's constraints as sign-off read them, written out on the final database with propagated clocks, so that the port delays name the reference register instead of sourcing sign-off's helper; the reasons for the exceptions stay in ``constraints/``

The views that the top's own layout and sign-off read from the tile are another set, ``build/tr_tile/views/``: the tile's flow abstract and one Liberty view a corner for all modes at once. The top was built and signed off with them, so they stay as they are and are not part of the hand-off.

Timing models
-------------

Each model is written by ``write_timing_model`` from the final database and sign-off's parasitics, one mode and corner a session, with the mode's case analysis (``constraints/LEVEL/views_MODE.sdc``). The tool gives one delay an arc, leaves the derates out and counts an input's driving cell into its arcs, so the flow then measures every arc again on the same timing graph and writes the pair of libraries:

* Each input's setup and hold come from its worst slack with the mode's 5% derates, so the checks carry the block's OCV.
* Each clock-to-output arc in the late library is the latest arrival with derates at each load of its table, and in the early library the earliest, so hold at the chip sees the block's shortest path. The one pin-to-pin arc (``cfg_rst_n`` to ``cfg_req_ready`` in shift, through the reset bypass) is treated the same way.
* Every input, clocks included, has the slew that the sign-off driver (``BUFx4_ASAP7_75t_L``) gives it, but no driver delay. The chip's own driver adds its delay at the pin, from the pin capacitance that the model gives, which includes the block's wire.

The functional models hold ``scan_en`` and ``test_mode`` at 0 and carry no arc to or from the scan ports. They carry ``eq_valid`` and ``eq_data`` setup and hold to ``clk``, ``clk`` to ``phase_code``, the link ports to ``cfg_clk``, and ``rst_n`` and ``cfg_rst_n`` setup and hold to their own clocks. The shift models hold both pins at 1 and carry ``scan_in`` and ``scan_out`` on their chains' clocks (chains 0 to 66 on ``clk``, chain 67 on ``cfg_clk``), beside the other ports. Neither model has an arc on ``scan_en`` or ``test_mode``, which are static in each mode. The clock pins carry the nominal insertion as clock-tree-path arcs.

A timer reads the late library as the corner's maximum library and the early one as its minimum library (OpenSTA: ``read_liberty -max`` and ``read_liberty -min``). The chip must not derate the model's arcs again, since they carry the block's OCV, and it adds its own clock uncertainty. The port budgets count from the mean clock arrival at the block's registers. With the models, the chip counts them from the clock pin instead, moved by the arrival of the register that the sign-off constraints take as the reference, measured from the pin (late for a maximum delay, early for a minimum one):

=============  =========  =======================  ======================
Clock          Corner     Reference, early (ps)    Reference, late (ps)
=============  =========  =======================  ======================
``clk``        slow       343.0                    396.6
``clk``        typical    268.8                    309.0
``clk``        fast       228.5                    262.2
``cfg_clk``    slow       57.7                     70.9
``cfg_clk``    typical    43.1                     52.2
``cfg_clk``    fast       35.0                     41.9
=============  =========  =======================  ======================

An input delay grows by the reference arrival and an output delay shrinks by it. For example, ``eq_data``'s 350 ps maximum at the slow corner becomes 746.6 ps after the clock edge at the ``clk`` pin.

Abstract
--------

The abstract covers the whole outline with obstruction on every layer that the level uses, M1 to M9 at the top and M1 to M6 in the tile. It leaves open only the signal pins, each with its own width plus the layer's spacing on either side from the outline edge to the pin's inner end, and the supply pins on the level's top supply layer (the top's M9 straps, the tile's M6 straps). The supply pins keep only those shapes. ``flow/abstract.tcl`` finds the layers and spacings by query from the final database and the technology, and takes the macro header and pins from ``write_abstract_lef``.

For the chip this means:

* Nothing of the chip may be routed over the outline on M1 to M9. Signals reach the pins on M5 from outside the north and south edges, straight onto each pin.
* The chip connects VDD and VSS only on the 81 M9 straps (see Supply pins), by its own straps or vias from above landing on them. The block's M1, M2, M6 and M8 supply shapes at its east and west edges are obstructed and must not be used.
* Spacing around the M9 straps in the abstract is the layer's minimum, not the wider spacing that the rules ask next to wide metal, which the chip's own straps must keep.

In the tile's abstract the clock pin at the tile's centre on M6 is open on M6 and reached from M7 above, which the tile does not use.

View checks
-----------

``make handoff`` runs three checks on each level's folder after the views are built, and ``make view_checks_damaged`` runs each once on damaged copies, where it must fail. The results below are from the release 1.1 run (record ``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - What it compares
     - Result
   * - ports (``checks/view_ports.py``)
     - the netlists, the abstract, every Liberty view and both SDC files name the same ports with the same directions and bus ranges, supplies as supply pins, and every input and output has a clock, a case or a delay in each mode
     - PASS at both levels: 17 signal ports (4,317 bits) at the top, 16 (384) in the tile. Fails on a copy with a pin dropped from the LEF and on one with a pin renamed in a Liberty view
   * - timing models (``checks/timing_models.sh``)
     - in a chip-level shell that instantiates the block by its models alone, with the same port budgets moved as above, the worst setup and hold slack of each port group at each mode and corner, against the same port paths timed on the netlist with sign-off's parasitics; tolerance 5 ps, fixed before the first comparison
     - PASS at both levels: every compared group within 1.41 ps (table below). Fails on a copy of a model with ``eq_valid``'s setup arc removed and on one with a clock-to-output arc 20 ps late
   * - abstract (``checks/abstract.py``)
     - the abstract read back with the netlist: one pin a port, every signal pin reachable from outside the outline on its layer (the tile's clock pin from above), and every layer used obstructed over the outline apart from the pins' openings and the supply pins
     - PASS at both levels. Top: M1 to M4 and M6 to M8 100% obstructed, M5 99.90%, M9 84.47%. Tile: M1 to M4 100%, M5 99.91%, M6 86.70%. Fails on a copy with a signal pin buried under an obstruction

Not compared in the timing-model check: the scan groups in func, which the functional models leave out by design (the check fails if a model has paths there), and ``rst_n`` and ``cfg_rst_n`` in func, whose bound is a ``set_max_delay`` that ignores clock latency, which a model that folds the latency into its arcs cannot reproduce. ``scan_en`` and ``test_mode`` have no paths on either side. The worst difference of each level, over every compared group, check, mode and corner:

=======  =====================  ==============  ==========  ====================
Level    Group-checks passed    Not compared    No paths    Largest difference
=======  =====================  ==============  ==========  ====================
top      144                    36              24          1.4 ps
tile     156                    12              12          0.5 ps
=======  =====================  ==============  ==========  ====================

What the checks leave open: the port check does not read the SPEF's port section or the GDS's pin labels, and it compares only bit sets where a view gives no bit order. The timing-model check judges each group's worst slack, not every pin, and only at the sign-off driver and loads; a chip driver with a very different slew meets scalar checks that were measured at the sign-off slew. The abstract check takes the covered layers from the abstract itself and uses minimum spacing.

Known limits
============

* DRC is judged on windows that sign-off draws. In the release 1.1 run it ran the deck on 282 of the top's 1,408 windows and 36 of the tile's 70. No other draw was run on release 1.1's top. Two more draws passed on release 1.0's top (``--seed 2`` and ``--seed 3``, top-r6) and tile (tile-r7).
* ASAP7 has no device-level LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and it traces the tiles only to their pins.
* The tile's RTL-to-netlist check rests 301 of its 3,401 compare points on 64 random runs of 20,000 cycles without a difference, not on a proof (tile-r7 and tile-r8). The top's is a full proof, and both levels' final netlists are proved equal to their synthesized ones.
* Margins are thin. Setup is +8.7 ps in the tile, +30.5 ps in the top and +8.6 ps flat (tile-r16, top-r18). Hold at the fast corner is +5.0 ps in the tile, +6.3 ps in the top in both modes (a scan path between two configuration registers), and +3.8 ps flat.
* Power comes from activity without cell delays, so glitch power is left out. The top's IR analysis counts its own cells at the average of its workload run, not at full load, and each tile at a figure set in the top's sign-off configuration from the tile's own run (see Static IR drop).
