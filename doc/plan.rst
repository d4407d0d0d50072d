========================
oncilla-tr specification
========================

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle of a 1.0 GHz clock, and forms a timing error from the gradient of the radius-directed constant-modulus error with respect to sampling delay. A proportional-integral loop filters that error into the 10-bit code of the ADC sampling-clock phase interpolator. The block is built in ASAP7 with no SRAMs, at about 463,000 cells as placed.

The design has two levels. ``tr_tile`` is a hardened partition placed sixteen times in a row, and each copy takes 8 symbols of both polarizations. ``oncilla_tr`` is the top. It sums the sixteen tile results, runs the loop, holds the configuration registers, the lock monitor and the trace, and carries the wiring between the tiles. Configuration arrives as packets on a 32-bit link on a separate, asynchronous fabric clock. The ports, the packets and the register map are given in the interface specification.

The data path is bit-exact against the NumPy model in ``model/oncilla_tr_model.py``, which uses the widths and rounding points below.


Data path
=========

Bit packing
-----------

Tile t takes ``eq_data[256*t +: 256]``, so symbol s of tile t is symbol 8t+s of the block. Inside a tile, symbol s (0 to 7), polarization p (X = 0, Y = 1) and component q (I = 0, Q = 1) occupy the 8 bits starting at bit ``32*s + 16*p + 8*q``, as two's complement. One ``eq_valid`` qualifies all 4,096 bits, and every tile sees the same ``eq_valid``.

Below, I[k] and Q[k] are the components of symbol k of one polarization in one tile.

Positions
---------

The detector is evaluated at fixed symbol positions n of each polarization in each tile. The parameter ``POSITIONS`` sets how many.

============  ===============
POSITIONS     Positions n
============  ===============
1             4
2             2, 5
3             2, 3, 5
============  ===============

The five FIR taps n-2 to n+2 stay inside symbols 0 to 7, so no symbol crosses a tile edge. ``POSITIONS`` is 2, the only setting built. It is set from the cell count of the first synthesis, and that count is entered here when the run exists. With two positions the block forms 64 error terms per cycle.

Rounding
--------

Every rounding point uses

    ``rnd(x, k) = floor((x + 2**(k-1)) / 2**k)`` for k > 0, and ``rnd(x, 0) = x``.

This rounds half up (toward plus infinity), which in hardware is an add of 2**(k-1) and an arithmetic shift right by k. Arithmetic between rounding points is exact. Each width below holds every value that its inputs can produce, so nothing in the tile saturates or wraps.

Tile arithmetic
---------------

For each position n and each polarization the tile computes the following. The same steps apply to Q where I is shown.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14

   * - Step
     - Expression
     - Width
   * - FIR differences
     - ``aI1 = I[n+1] - I[n-1]``, ``aI2 = I[n+2] - I[n-2]``
     - s9
   * - derivative
     - ``dI = c1*aI1 + c2*aI2``
     - s17
   * - derivative rounding
     - ``drI = rnd(dI, 6)``
     - s11
   * - power
     - ``pw = I[n]**2 + Q[n]**2`` (0 to 32,768)
     - u16
   * - ring decision
     - ``R2 = radius0`` if ``pw < threshold1``, else ``radius1`` if ``pw < threshold2``, else ``radius2``
     - u16
   * - radius error
     - ``m = pw - R2``
     - s17
   * - error
     - ``eI = I[n]*m``
     - s24
   * - error rounding
     - ``erI = rnd(eI, 12)``
     - s13
   * - error product
     - ``q = erI*drI + erQ*drQ``
     - s25
   * - product rounding
     - ``qr = rnd(q, 8)``
     - s16
   * - tile sum
     - ``result`` = sum of ``qr`` over all positions and both polarizations
     - s19

The coefficients c1 and c2 are signed 8-bit. The thresholds and the three ring radii are unsigned 16-bit, and the radii are R squared. Both threshold compares are unsigned 16-bit, taken in the order shown, so a threshold2 at or below threshold1 simply never selects radius1. The product ``erI*drI + erQ*drQ`` is the real part of the conjugate error times the derivative.

Top loop
--------

The top sums the sixteen tile results in two adder stages, four partial sums of four tiles (s21) and then one sum, the error ``err`` (s23). The valid of each tile result travels with it, and the valid of ``err`` (``valid9``) is the AND of the sixteen ``result_valid`` bits. Since every tile sees the same ``eq_valid``, the sixteen bits are always equal.

The gains are shift counts ``kp`` and ``ki`` of 5 bits (0 to 31), applied at the last adder stage.

    ``prop_in = rnd(err*256, kp)``

    ``int_in = rnd(err*256, ki)``

Both fit s31 and are sign-extended to 32 bits. For a shift count of 8 or less the result is exactly ``err * 2**(8-k)``, and above 8 it is rounded half up.

The loop registers are the integrator ``integ`` (32-bit, saturating), the proportional term ``prop_r``, their sum ``u`` and the phase accumulator ``phase`` (32-bit, wrapping). Every compute edge applies these rules, with the register values before the edge on the right-hand side.

============  ===================================================================================
Register      Next value
============  ===================================================================================
``integ``     ``load_integ ? INTEG_LOAD : hold ? integ : valid9 ? sat32(integ + int_in) : integ``
``prop_r``    ``valid9 ? prop_in : 0``
``u``         ``integ + prop_r`` modulo 2**32
``phase``     ``load_phase ? PHASE_LOAD : hold ? phase : phase + u`` modulo 2**32
============  ===================================================================================

``sat32`` clamps to the range -2**31 to 2**31-1. ``phase_code`` is ``phase[31:22]`` and is driven straight from the register. The compute reset clears all four registers.

On a cycle without a valid error the integrator keeps its value and ``prop_r`` is zero, so the phase still advances by the integrator alone. ``prop_r`` of the last valid error still reaches ``u`` on the following cycle, as the rules give. The hold freezes ``integ`` and ``phase`` but not ``prop_r`` and ``u``, so the phase resumes from ``integ + prop_r`` when the hold is released. A load wins over the hold and over the loop update of the same edge, and it affects only its own register.

The hold is made by the clock gates of the integrator and the phase accumulator, which are separate, with enables ``!hold | load_integ | reset`` and ``!hold | load_phase | reset``. The data path holds only the load selects. A load of one register therefore never gives the other an edge, and a load or a reset while held still takes effect. In scan shift the gates pass every edge, which the rules above do not cover and need not.

``hold``, ``kp``, ``ki`` and the two load strobes come straight from the compute-domain register file. The loads are one-cycle strobes, high in the cycle after the write of the LOAD register is performed, and the loop applies them at the edge that ends that cycle.

The integrator and the phase accumulator each close on themselves in one cycle, with the load select and the saturation inside the loop. They set the clock period and are the first users of SLVT cells.


Pipeline and latency
====================

Edges are counted from the edge that registers a block in the tiles' input registers (edge 0).

=====  ====  =====  ==========================================================
Stage  Edge  Level  Work
=====  ====  =====  ==========================================================
1      0     tile   input register at the south edge, valid v1
2      1     tile   FIR differences, I squared, Q squared
3      2     tile   coefficient products, power, ring decision, m
4      3     tile   e = y m, derivative sum and its rounding
5      4     tile   error rounding, eI dI and eQ dQ
6      5     tile   product rounding, tile sum, result register at the north edge
7      6     top    capture of each tile's result in the spine beside the tile
8      7     top    adder tree, 16 to 4, in the spine by group of four tiles
9      8     top    adder tree, 4 to 1 (``err``), gain shifts, ``valid9``, in the top region
10     9     top    ``integ``, ``prop_r``
11     10    top    ``u``
12     11    top    ``phase``, which drives ``phase_code``
=====  ====  =====  ==========================================================

The tile may move work between its stages 2 to 6, but its result must be registered at edge 5. The top's stages are fixed as shown.

Latency is the number of rising clk edges from the edge that registers a block in the tiles (edge 0) to the edge after which ``phase_code`` first depends on it (edge 11), counting both. The latency is 12 cycles. The requirement is at most 16, and the four spare cycles are kept for timing fixes. Any stage added later changes this count and the model together.


Control
=======

The top holds the control, on the fabric clock except where noted.

* The packet decoder takes request words on the request link, frames them into packets and returns read data and a status word on the response link. It counts the words of a packet and keeps that count through a compute reset, so a compute reset can never turn a data word into a header. Only a fabric reset restarts framing.
* The register crossing carries one access at a time with a four-phase level handshake. The fabric side raises ``req`` with the address, write data and write flag held in registers. The compute side captures the request at the first edge at which its synchronized ``req`` is high and its ``ack`` is low, performs the one-word access at the next edge, holds the read data and raises ``ack``. The interface specification, section Configuration changes during traffic, counts these edges from the fabric edge that raises ``req``. It lowers ``ack`` when it sees ``req`` low. The fabric side takes the read data when its synchronized ``ack`` is high, lowers ``req`` and waits for ``ack`` low before the next access.
* The register file, the lock monitor and the trace are on the compute clock. The tile configuration leaves the register file through one broadcast register in the top and is registered again at each tile's north edge. ``hold``, the loads and the gains are used in the top without that delay.

Each side of the crossing holds its level low in its own reset and re-arms only after it has seen its partner's level low after that reset. A low that a synchronizer shows only because it was itself reset does not count, because a partner level still high from before the reset would then start or complete a stale access. The compute side meets this through the stretch of the compute reset, since the fabric side has lowered its request before the compute side leaves reset. The fabric side meets it by re-arming only after its synchronized acknowledge has stayed low for several ``cfg_clk`` cycles, longer than an acknowledge from before the reset can take to arrive. The held address and data are not cleared while a handshake is open.

The fabric side watches the compute reset through a synchronizer of ``reset_q`` on ``cfg_clk`` (``compute_reset_seen``). It has no reset of its own, so it follows ``reset_q`` even through a fabric reset. When ``compute_reset_seen`` rises while a packet is in progress, the decoder ends any open access, lowers ``req``, waits for ``ack`` low and marks the packet aborted.

The decoder, the register map, the status codes and the outcome of every conflict are specified in the interface specification.


Clocks and modes
================

==========  ===========  ==============================  ===============  ===============================
Clock       Port         Period (func, shift)            Uncertainty      Reaches
==========  ===========  ==============================  ===============  ===============================
compute     ``clk``      1.0 ns, 10 ns                   10 ps hold,      every tile, the top's data path,
                                                         30 ps setup      loop, register file, monitor, trace
fabric      ``cfg_clk``  2.5 ns (asynchronous), 10 ns    75 ps            packet decoder, fabric side of
                                                                          the crossing
==========  ===========  ==============================  ===============  ===============================

Timing sign-off has two modes, and the SDC clock names are the port names.

=======  ===========  ==============  ============================================
Mode     ``scan_en``  ``test_mode``   Use
=======  ===========  ==============  ============================================
func     0            0               normal operation at 1.0 GHz and 400 MHz
shift    1            1               scan shift at 100 MHz in both domains
=======  ===========  ==============  ============================================

Setup is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The two clocks are asynchronous in both modes. Every path between them passes a two-flop synchronizer or is a held register qualified by one, and each such path is bounded by ``set_max_delay`` of 1.0 ns with no hold check.

Every flop is on a scan chain, and no chain mixes the two clocks. Each tile has 4 chains on ``clk``. The top adds 3 chains on ``clk`` and 1 on ``cfg_clk``. In the top's compute chains the flops behind one clock gate follow each other, because a shift step from one gated tree to another needs a hold cell. Every clock gate takes ``scan_en`` on its test enable, so shift reaches every gated register. ``test_mode`` bypasses the reset synchronizers and the stretch.


Resets
======

Each domain has its own active-low reset pin, asserted asynchronously from outside. Every register uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one, so each clock must run while its reset is asserted.

Compute reset
-------------

``rst_n`` passes a two-flop synchronizer on ``clk`` and then a stretch counter. The counter ``cnt`` (4 bits) is loaded with 11 at every edge where the synchronizer output is low, and otherwise counts down to 0. ``reset_stretched`` is high while the synchronizer output is low or ``cnt`` is not 0. A distribution register ``reset_q`` registers ``reset_stretched`` and resets the top's compute registers. The tiles receive ``reset_q`` on their ``reset`` input, register it once more at their north edge (``tile_reset``) and reset from that. With ``test_mode`` high, ``reset_stretched`` is ``!rst_n`` directly.

With the pin falling between edges 0 and 1 and rising between edges m and m+1, the window in ``clk`` edges is as follows.

========================================================  ===============
Event                                                     Edge
========================================================  ===============
synchronizer output low                                   after edge 2
``reset_q`` high                                          after edge 3
top registers cleared, ``phase_code`` 0                   at edge 4
tile registers cleared                                    at edge 5
synchronizer output high                                  after edge m+2
``cnt`` counts down from 11                               edges m+3 to m+13
``reset_q`` low                                           after edge m+14
first normal update of the top                            edge m+15
first normal update of the tiles, first block accepted    edge m+16
========================================================  ===============

The top is cleared at every edge from 4 to m+14 and the tiles at every edge from 5 to m+15. A pulse that at least one edge samples low has m of 1 or more, so it gives this whole window of at least 12 edges. A pulse that no edge samples has no effect on either domain. There is no partial window. Blocks already in the pipeline when the window starts are lost, and ``phase_code`` stays 0 from after edge 4 until valid blocks reach the loop again.

The stretch is there for the fabric side. ``reset_q`` stays high for at least 12 clk periods, which the fabric synchronizer samples at least four times at 400 MHz, so every compute reset reaches the fabric side. ``compute_reset_seen`` rises within three ``cfg_clk`` edges of ``reset_q``, and the fabric side lowers its request at the next edge, within 10 ns of ``reset_q``, while the compute side stays in reset for at least 12 ns. Without the stretch a two-edge pulse could reset the compute side unseen by the fabric side, and an open access would then wait forever.

Fabric reset
------------

``cfg_rst_n`` passes a two-flop synchronizer on ``cfg_clk`` to give ``cfg_reset``. With ``test_mode`` high, ``cfg_reset`` is ``!cfg_rst_n`` directly. With the pin falling between ``cfg_clk`` edges 0 and 1 and rising between edges m and m+1, the window is as follows.

======================================================  ===============
Event                                                   Edge
======================================================  ===============
``cfg_reset`` high, link not ready, no response valid   after edge 2
fabric registers cleared                                at edge 3
``cfg_reset`` low                                       after edge m+2
first request word can be accepted                      edge m+3
======================================================  ===============

A fabric reset does not reset the compute domain. Words accepted at edges 1 and 2 belong to the dropped framing.

Each reset as seen on the link
------------------------------

``cfg_req_ready`` is 0 whenever ``cfg_reset`` or ``compute_reset_seen`` is 1, and also whenever the decoder cannot take a word. ``cfg_rsp_valid`` is 0 whenever ``cfg_reset`` is 1. ``compute_reset_seen`` rises at the second or third ``cfg_clk`` edge after ``reset_q`` rises and falls at the second or third edge after ``reset_q`` falls. The compute side is always out of reset by the time the link is ready again.


Clock gating and idle power
===========================

Only data registers sit behind clock gates. Every valid flop is on an ungated branch, so a valid always falls when its data ends, and every gate's enable includes its domain's reset, so gated registers get edges in reset. Every gate's test enable is ``scan_en``.

=============================  =============================================  =========================
Gate                           Enable                                         Place
=============================  =============================================  =========================
tile input stage               ``eq_valid | tile_reset``                      tile, south edge
tile root, stages 2 to 6       ``v1 | v2 | v3 | v4 | v5 | tile_reset``        tile, centre
tile stage k (2 to 6)          ``v(k-1) | tile_reset``                        tile, below the root gate
adder tree stage 7, per tile   ``result_valid`` of the tile, or reset         top, spine above the tile
adder tree stage 8, per group  a valid capture in the group, or reset         top, spine
adder tree stage 9             valid entering the stage, or reset             top
integrator                     ``!hold | load_integ | reset``                 top
phase accumulator              ``!hold | load_phase | reset``                 top
lock monitor, trace            their own enables, or reset                    top
=============================  =============================================  =========================

The tile's configuration capture registers and the loop's ``prop_r`` and ``u`` may have a gate of their own or none, and that choice changes no rule above.

``eq_valid`` enters at the middle of the south edge and is driven combinationally along the south strip to every tile, where it enables the input stage's gate. That gate sits next to the input registers, at the second level of the tile's tree like the tile's other leaf gates: its clock is one trunk buffer behind the tile's clock pin, about 40 ps. Clocking it one level later, in place of a tap buffer, was tried in the tree stage of run tile-g1: the gate then drove all 13 leaf buffers of its 256 registers across the tile, and the tree's sizing raised every register's estimated arrival from 166 to 206 ps, which would have cost the top's partial-sum paths and its hold buffers on ``eq_data`` those 40 ps. The gate therefore stays at the second level, and the top gives the enable its time with a line built of SLVT repeaters on low-resistance layers (see the port budgets). The root gate is enabled by the registered valids and closes five cycles after the last valid block entered.

Idle is ``eq_valid`` low, the loop held and the link idle. In idle the trunk in the spine, each tile's tree from its clock pin to its gates, the valid flops, the fabric clock tree and any ungated registers still switch, and everything else stops. Idle power, as standard-cell power with the testbench's activity, must be at most 15% of the full-load figure from the sustained workload run (``test=workload``). Both figures come from the power runs and are recorded there.


Floorplan
=========

The outline is a rectangle of about 6:1 with the sixteen tiles in one row, tiles 0 to 7 west of the top region and tiles 8 to 15 east of it, in symbol order from west to east. The sizes below started as first figures, and the tile was grown once after its first layouts. At RTL freeze the outline is fixed at 873.504 x 157.68 um, with tiles of 47.52 x 132.3 um.

Grid
----

Horizontal sizes and tile origins are multiples of 0.432 um, the least common multiple of the 0.054 um site, the 0.036 um M1 and M3 pitch and the 0.048 um M5 pitch. The top and the tiles share the same M5 track offset, so every tile pin on M5 lands on one of the top's tracks. Vertical sizes are whole rows of 0.27 um.

Sizes
-----

The first estimate of 28,000 cells a tile is about 3,200 um2 of cells, at the 0.114 um2 average cell that we use until the first synthesis. At 58% utilization a tile needs 5,517 um2. For an outline of 6:1 with the spine, strip and channels below, that area gives a width of 46.7 um, which we round up to 110 grid steps (47.52 um). The height is then 430 rows, and we take 432 rows (116.64 um), so 3,200 um2 sits at 57.7%. The tile was later grown to 490 rows, as below.

The first layout of the 432-row tile (runs tile-r1 to tile-r3) placed it at 62.6% of its core and routed it at 65.6%, because timing repair, the clock tree and hold buffers add 7 to 9 points to the synthesized and scan-swapped cells. We therefore keep the width, which fixes the top's grid and channels, and grow the tile to 490 rows (132.3 um), so that the routed tile with every repair and tree buffer sits at 58% (run tile-r4).

The top's 15,000 cells are about 1,710 um2. At 58% over the tile's height that is 25.3 um, rounded up to 70 grid steps (30.24 um). The 92 signal pins at the middle of the north edge sit on every third M5 track (0.144 um) and span about 13.2 um, which fits that width.

The north spine carries the top's horizontal runs on M4 and M6, with repeaters in its rows. The worst cut is beside the top region, where 8 tiles' results (160 nets), the configuration broadcast and the reset (97 nets), ``scan_en`` and the clock trunk cross, about 260 nets. 75 rows (20.25 um) give 421 M4 and 316 M6 tracks, so the runs use about 35% of them and leave room for power and pin access.

The south strip holds one port buffer per bit of ``eq_data``, directly below its tile, and the repeaters of the ``eq_valid`` line. Each port buffer is an HB3 delay cell, kept from repair, because flat timing at the fast corner needs a few picoseconds on each bit beyond the tiles' own hold buffers (about 30 ps from an HB3 against 12 ps from a BUFx2, run top-r10). 256 HB3 cells under one tile are 22.4 um2, and 19 rows (5.13 um) keep them near 9% of the strip so each buffer can sit in its own bit's column.

Channels between tiles are 12 grid steps (5.184 um), within the 12 um limit for plain channels. They hold no rows, and the top routes nothing through them below M7. The same channel separates the top region from tiles 7 and 8.

=======================  ======================  ==============================================
Item                     Size                    Notes
=======================  ======================  ==============================================
tile                     47.52 x 132.3 um        110 grid steps by 490 rows, 58% routed
channel                  5.184 um                12 grid steps, no rows
tile pitch               52.704 um               122 grid steps, 976 sites, 1,098 M5 tracks
top region               30.24 um wide           70 grid steps, between tiles 7 and 8
north spine              20.25 um tall           75 rows, full width
south strip              5.13 um tall            19 rows, full width
die                      873.504 x 157.68 um     2,022 grid steps by 584 rows, 5.54:1
=======================  ======================  ==============================================

The die width is 16 tiles, 16 channels and the top region. The height is the strip, the tiles and the spine. With the die's lower left corner at the origin, tile t sits at x = 52.704 t um for t up to 7 and at x = 457.056 + 52.704 (t-8) um from tile 8 on, all at y = 5.13 um. The top region runs from x = 421.632 um to 451.872 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Place
   * - ``eq_data[256*t +: 256]``
     - south edge, below tile t, M5
   * - ``eq_valid``
     - middle of the south edge, M5
   * - ``phase_code``, ``cfg_req_*``, ``cfg_rsp_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[67:64]``, ``scan_out[67:64]``
     - middle of the north edge, M5
   * - ``scan_in[4t+3:4t]``, ``scan_out[4t+3:4t]``
     - north edge, above tile t, M5
   * - VDD, VSS
     - M9 straps

A tile has its ``eq_data`` and ``eq_valid`` pins on its south edge and every other signal pin on its north edge, all on M5. Its clock pin sits at its centre on M6 and is reached from the spine on M7. Its supply pins are its M6 straps.

Layers
------

Signals use M1 to M6 in the tiles and M1 to M7 in the top. The tiles own M1 to M6 over their area, so the top crosses them only on M7 and above. M8 and M9 carry only the top's power grid.


Clock tree
==========

``clk`` enters at the middle of the north edge. A one-dimensional H-tree in the spine gives every tile the same wire length, about 410 um on M6, driven by SLVT buffers, and drops to each tile's centre clock pin on M7. The top's compute registers in the middle hang on a seventeenth leaf of the same tree whose local tree is matched to a tile's, so top and tile registers are clocked together. ``cfg_clk`` stays inside the top region.

The top's registers in the spine, away from the top region, are the captures of the tile results (stage 7) and the partial sums of stage 8. They hang on spine leaves, one beside each tile leaf that has such registers near it, each a chain of three buffers that stands in for the tile's own tree. Stage 7 has a clock gate for each tile and stage 8 one for each group of four tiles, so every gate stands with its registers. A single gate for sixteen captures spread over 650 um put its registers 300 ps behind the tiles, and the hold repair that followed ran out of buffers (the tree stage after run top-p1).

The seventeenth leaf repeats every segment of the trunk from the root to a tile leaf, so the top's local tree starts level with a tile's clock pin and stands in for the tile's drop and its own tree. The top's local trees use SLVT buffers like the tiles', so that top and tile registers move alike between the corners. In release 1.0 the leaf stopped two segments short and its trees used LVT buffers, which put the top's registers 39 ps ahead of the tiles' at both corners (run top-r9). The equalizer bus counts from the top's mean, so every bus bit paid that gap in hold delay.

The tree builder balances each net's tree alone, so registers behind a clock gate arrive later than ungated ones on the same net. After the tree is built, the flow brings the top's registers to the tiles'. The target is the mean arrival at the sixteen tile clock pins plus the middle of a tile's own tree, taken from the earliest and latest register arrival in the tile's timing model, each register midway between its early and late arrival at the slow corner. Every leaf net whose registers all arrive more than 15 ps ahead of the target is delayed by SLVT buffers, one for each 20 ps of its gap, round by round. On estimated wires the target was 412.9 ps and the top's registers came to 397.0 to 434.1 ps, with a mean of 417.5 ps (run top-r10).

=================================================================  =========  ======
Budget                                                             Insertion  Skew
=================================================================  =========  ======
top tree, clock pin to the tile clock pins                         360 ps     30 ps
tile tree to its registers, and the top's matched leaf             170 ps     30 ps
whole block at the slow corner (limit)                             595 ps     100 ps
=================================================================  =========  ======

The top budget covers the 410 um trunk to the farthest tile and the drop of about 76 um (half the spine and half a tile) to its centre pin. A trunk repeated with LVT buffers at about 0.9 ps/um would take about 440 ps for that run, so the trunk uses SLVT buffers, some tens of cells. The tile budget covers a tree from the centre pin to registers at most 66 um away vertically and 24 um horizontally. From a pin on the north edge the farthest registers would be 132 um away and the tree about 230 ps, which together with the trunk would exceed the limit.

The two budgets add to 530 ps, which leaves 65 ps under the 595 ps limit for the 5% late derate (about 27 ps) and the clock port's driver. The skews add to 60 ps between registers of different tiles, which leaves 40 ps under the 100 ps limit for the matching of the top's leaf and for variation between branches. The project's own script measures both figures on flat timing through the hierarchy at the slow and fast corners.


Timing budgets at the ports
===========================

Port budgets count from the mean clock arrival at the registers. The top's registers and the tiles' are clocked together, so a top budget and a tile budget count from the same instant.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``eq_valid``, ``eq_data`` (on ``clk``)
     - func
     - 0, 350 ps
     -
   * - ``phase_code`` (on ``clk``, 10 fF load)
     - func
     -
     - 0, 550 ps
   * - ``cfg_req_valid``, ``cfg_req_data``, ``cfg_rsp_ready``, ``cfg_rst_n`` (on ``cfg_clk``)
     - func
     - 0, 1.0 ns
     -
   * - ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_data`` (on ``cfg_clk``)
     - func
     -
     - 0, 1.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (chain 67 on ``cfg_clk``, the rest on ``clk``)
     - func
     - 0, 300 ps
     - 0, 300 ps
   * - ``rst_n``
     - func
     - ``set_max_delay`` 1.0 ns to its synchronizer
     -
   * - every port
     - shift
     - 0, 3.0 ns
     - 0, 3.0 ns

Every input is driven by a BUFx4 and every output other than ``phase_code`` drives 4 fF. The equalizer budget leaves 620 ps after uncertainty for the port buffer and the run to the tile's input registers or gate, because the equalizer abuts. The phase code budget leaves 420 ps after uncertainty for the phase register's clock-to-output and its run to the pin, which sits above the top region. The minimum of 0 ps on the equalizer bus is met by the tile's own hold buffers and the HB3 port buffer at the top, since the top's registers are clocked with the tiles' (see the clock tree).

Tile
----

The tile's budgets are the top's budget at the same signal plus the run across the south strip or the spine. They are set by the project in the tile's own sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 34

   * - Ports
     - Mode
     - Budget (min, max)
     - Derivation
   * - ``eq_data``
     - func
     - input 0, 450 ps
     - 350 ps at the top, plus 100 ps for the port buffer and the climb of about 5 um across the strip
   * - ``eq_valid``
     - func
     - input 0, 600 ps
     - 350 ps at the top, plus 250 ps for the repeated line of about 410 um from the middle of the strip to tile 0 or tile 15
   * - ``coef1``, ``coef2``, ``threshold1``, ``threshold2``, ``radius0`` to ``radius2``, ``reset``
     - func
     - input 0, 550 ps
     - clock-to-output of the top's broadcast or distribution register, plus the repeated spine run of up to about 450 um to the far edge of tile 0 or tile 15
   * - ``result``, ``result_valid``
     - func
     - output 0, 550 ps
     - set for a stage-7 register at the top region; with the capture beside the tile the run is a few micrometres, and the long spine run lies in stages 7 to 9 of the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 0, 300 ps
     - the top's scan budget, since the chain pins run straight through the spine to the die pins above the tile, and ``scan_en`` is held at 0 in func
   * - every port
     - shift
     - 0, 3.0 ns
     - the top's shift budget, since the spine run adds only a few hundred ps against a 10 ns period

The 0 ps minimum is safe at every tile port, because each path from the top into a tile or back starts at a register clocked with the tile's or at the equalizer port, and adds wire and buffers to that.

The ``eq_valid`` line must average about 0.6 ps/um to meet 250 ps, faster than the LVT-repeated figure above, so it gets SLVT repeaters like the trunk. The top's global-placement stage builds it (``flow/oncilla_tr/lines.tcl``): the port buffer and eight SLVT BUFx16f repeaters in the strip's top row, one under every second tile's pin, fixed and kept from repair. Global routing lays the most critical 1% of nets on the least resistive layers (M6 and M7 have a quarter of M2's resistance a micrometre). On top-r2's tree database, with wires estimated from global routing, the placer's line, before repair, gave tile 15 -55 ps, the built line -29.4 ps, and the built line on low-resistance layers +115.9 ps. In top-r3, the first run with the line, flat timing on the sign-off netlists gave the input-stage gates +89.3 ps (tile 0) to +240.9 ps (tile 7) of enable slack at the slow corner. The tile's own path from this pin to the input-stage gate is a few micrometres long but crosses a port buffer, an inverter and a NAND2 to the gate, about 100 ps at the slow corner, and the gate is clocked about 40 ps after the pin, so the tile view asks for ``eq_valid`` 159 ps before the clock pin (tile-r4). If flat timing shows that the line needs more, the split moves toward the top and the tile's logic is unchanged. The clock-gating checks on the input-stage gates of tiles 0, 7, 8 and 15 in flat timing are the final test of this path.


Power grid and IR drop
======================

Each tile has M1 and M2 rails on every row, with M5 and M6 straps, and its supply pins are its M6 straps. The top adds straps on M7, M8 and M9, connects its M7 straps to the tiles' M6 straps, and feeds its own rows in the spine, strip and top region by stacks from M7 down to the rails. Its supply pins are its M9 straps. The strap widths and pitches come from the IR runs.

The grid stage also sets where the top's minimum-width M5 straps end, since pdngen ends a strap flush with its last cut and lands it on every rail it crosses. A strap that would land on the rail along a tile's edge, and so end inside the tile facing one of the tile's M5 shapes within 40 nm, stops at its last landing outside the tile. Every strap that ends on a bar cut to M6 runs 12 nm past it. The grid then meets M5.S.2 and V5.M5.EN.1 as drawn, and the ECO stage changes no supply wire.

The static IR drop limit is 3% per rail for both levels together, since the drops add. We give 2% to the top and 1% to the tile. The top carries the whole block's current from its M9 straps across 873 um to every tile's pins, while a tile spreads only its own current over 47.52 x 132.3 um.

The tile's drop is analysed at the power of its own bench's workload, a valid block in every cycle. The top's analysis counts each tile at that full-load power and its own cells at the activity of the top's workload run.


Vt and area
===========

LVT is the main flavour. SLVT is kept at or below 35% of cells, and its first users are the loop's adders, the tile multipliers and the clock trunk buffers. The project's own script counts the mix.

The block is planned at about 463,000 cells as placed, sixteen tiles of about 28,000 cells and a top of about 15,000. Tile utilization is 58% of the tile's core, cell area without taps and endcaps over the core, measured by the project's own script on the routed tile with every tree, repair and hold buffer.


Test cases
==========

``model/gen_cases.py`` writes the case files in ``tests/cases/``, and the testbench reads them. Every value is in lowercase hex.

* ``stimulus.hex`` has one line per stimulus line, the 1,024 hex digits of ``eq_data``, most significant first.
* ``<run>.expected`` has one line per cycle k of a run, ``<eq_valid> <stimulus line> <phase_code>`` in 1, 3 and 3 hex digits.
* ``<run>.config`` lists register writes as ``<address> <value>`` in 3 and 8 hex digits, made in file order, each completed before the next. A run without it uses the reset values.
* ``<run>.readback`` lists register reads in the same form, expected once the run's stream has ended.
* ``<run>.changes`` lists writes made in mid-traffic as ``<line> <address> <value>`` in 3, 3 and 8 hex digits. The line is the first block of the run computed with the written value, and the testbench times each write so that it is performed at the edge that the interface specification gives for that block.

Before edge k the testbench drives ``eq_valid`` and ``eq_data`` from line k of the run, so the tiles register that block at edge k, and after edge k ``phase_code`` must equal the line's third field. A run starts after a compute reset, followed by the writes of its config file. ``eq_valid`` stays low from the reset until edge 0 and for at least 16 cycles after the last write has completed, so at edge 0 the pipeline is empty, the hold is released and the loop registers are 0 or the loaded values. A block on line k first shows on line k+11.


Tile bench
----------

``tb/tr_tile_tb.sv`` is the tile's own testbench, and ``designs/tr_tile.json`` names it as the tile's bench for sign-off. It drives one tile on its ports and compares ``result_valid`` and ``result`` after every edge with the values that ``model/gen_tile_cases.py`` writes into ``tests/cases/tile_<run>.hex``. The generator takes tile slices of ``stimulus.hex`` as blocks and follows every register stage of the tile as the block and the configuration that it holds. A stage loads at an edge when its gate's enable in the table under Clock gating and idle power is high, the configuration registers follow the rule for a change of the configuration inputs (interface specification, section Ports of tr_tile), and each result comes from the model's tile arithmetic. The bench checks the following at every edge after the first reset has flushed the tile.

* A valid block's result, bit-exact, with ``result_valid`` after edge b+5 for a block registered at edge b.
* The result held between valid blocks outside reset.
* In the reset window, where every stage loads at every edge, the result that the stages pass on. This includes what a gated stage kept from before the window.
* Around each configuration change, the results of the blocks on either side, each computed with the configuration that the rule gives it.

Outside reset the rule gives a block the configuration that the tile samples at the edge that registers the block, provided that the old and the new value are each held for at least three edges. The generator keeps every change at least 12 edges from the next and asserts this for every block outside reset. Note that the rule applies to all seven inputs together, so a change of ``coef2`` one or two edges after a change of ``coef1`` leaves a value held for only one or two edges between two longer ones. That value may be skipped, or used for its first block only, and every block is still computed with the value sampled at the edge that registers it or at the edge after. In the reset window the configuration registers load at every edge, so the block on the bus one edge before a change already uses the new value.

The runs are these.

* ``workload``: 1,920 valid blocks back to back, tile 0's slice of the 16QAM stream, with the reset configuration. It gives the activity for the tile's power figure and prints ``FIGURE cycles``.
* ``gaps``: valid bursts and gaps of 1 to 7 cycles in every pairing, random bursts and gaps of 1 to 8 cycles, gaps long enough to close the root gate, and full-scale corner and burst blocks. Invalid cycles carry fresh data. The coefficients are odd and the thresholds and radii have their low bits set.
* ``reset_flush``: resets in mid-traffic, a one-edge pulse, a reset after a long idle time, and a block in the first cycle after a reset followed by another reset one or two edges later. The second reset then moves stage 4's contents, kept since the end of the earlier window, to ``result``. A stage-4 gate that opened without its valid would have replaced them.
* ``config``: changes of ``coef1``, ``coef2``, each threshold and each radius alone in sustained traffic, both fields of COEF and of THRESHOLD together, changes next to gaps, a change inside the reset window and one at the first edge after a reset that takes a block. The blocks on either side of each change give different results under the old and new values, so a load one edge early or late fails.

Each run starts with 16 edges of reset. Together the runs take about 6,300 edges. The case files are ``tile_blocks.hex``, one block per line as 64 hex digits of ``eq_data``, and ``tile_<run>.hex``, one row per edge:

    ``<reset> <eq_valid> <block> <coef1> <coef2> <threshold1> <threshold2> <radius0> <radius1> <radius2> <result_valid> <kind> <result>``

The bench drives the first ten fields before the edge and compares the last three after it. ``kind`` is 0 where the outputs are not yet known, 1 for a new block, 2 for a held result, 3 for a load in the reset window and 4 for a block next to a configuration change. The top's bench still checks the tiles in place, through the adder tree and the loop.


RTL freeze
==========

The RTL is frozen as of runs tile-r4 and top-r1. The last change before the freeze gave stage 7 a clock gate per tile and stage 8 one per group of four tiles, after the top's clock-tree stage stopped in hold repair at a capture register (RSZ-0060, worst -279.6 ps). A later RTL change needs a reason from a report, a review or a failing test, and takes the outline above as fixed.

Changes since the freeze:

* The tile's assertion ``root_gate_closes`` waits for the first tile reset. In top-r3's netlist simulation the tiles run from their RTL with random starting states, and the assertion fired at the first edge, before any reset had reached them. The change is outside synthesis, and the tile's synthesized netlist is unchanged.
