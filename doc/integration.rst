=================
Integration notes
=================

``oncilla_tr`` is the timing-recovery block of the receiver. It sits between the adaptive equalizer, which abuts its south edge, and the clocking macro by the ADCs, which takes ``phase_code`` from the middle of its north edge. It is a hard macro of sixteen ``tr_tile`` copies and a top, built in ASAP7 for 1.0 GHz.

Clocks and resets
=================

The chip provides two clocks and two resets.

===============  ========================================================================
Pin              Requirement
===============  ========================================================================
``clk``          1.0 GHz in operation, 100 MHz in scan shift
``cfg_clk``      400 MHz in operation, asynchronous to ``clk``, 100 MHz in scan shift
``rst_n``        active low, may be asserted and released asynchronously
``cfg_rst_n``    active low, may be asserted and released asynchronously
``scan_en``      0 in operation, 1 in shift
``test_mode``    0 in operation, 1 in shift
===============  ========================================================================

Both resets are synchronized inside the block, and every register resets synchronously, so each clock must run while its reset is low. Both resets must be asserted at power-up. A ``rst_n`` pulse takes effect only if a ``clk`` edge samples it low, so it should be held low for at least two ``clk`` periods, and any pulse that is sampled gives the full compute reset of at least 12 cycles. ``cfg_rst_n`` should be held low for at least two ``cfg_clk`` periods. Either reset can be applied alone, and its effect on the other domain is given in the specification, section Resets.

The block's clock trees count from its own clock pins. Insertion delay to every register is budgeted at 530 ps within a 595 ps limit, and the chip's clock tree should treat the block as one sink with that latency.

Configuration link
==================

The block is configured through a 32-bit request link and a 32-bit response link on ``cfg_clk``, each with valid and ready, where a word transfers at an edge with both high. A packet is a header (opcode, length and start address) followed by data words for a write. A write is answered by one status word after the last write is done, and a read by its data words and then one status word. The link is not ready while either reset is in effect, and a compute reset in mid-packet ends the packet with status code 3 without losing framing. The packet format, status codes and register map are in the interface specification.

Physical
========

The die is 873.504 x 157.68 um, fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Place
   * - ``eq_data`` (256 bits a tile)
     - south edge, below the tile that takes them, M5
   * - ``eq_valid``
     - middle of the south edge, M5
   * - clocks, resets, link, ``phase_code``, ``scan_en``, ``test_mode``, top scan chains
     - middle of the north edge, M5
   * - scan chains of tile t
     - north edge, above tile t, M5
   * - VDD, VSS
     - M9 straps

The block routes signals on M1 to M7 and uses M8 and M9 for its own power grid, so the chip should not route over it on M1 to M9. The block's static IR drop budget is 3% per rail, counted from its M9 pins, split as 2% for the top and 1% for the tiles.

The port budgets assume the equalizer drives ``eq_valid`` and ``eq_data`` with an input delay of at most 350 ps, that ``phase_code`` may use 550 ps outside the block, and that each link direction may use 1.0 ns outside the block. Every input is assumed to be driven by a BUFx4, and outputs to drive 4 fF (``phase_code`` 10 fF).

Scan
====

The block has 68 scan chains. Chain 4t+c is chain c of tile t, chains 64 to 66 are the top's compute chains and chain 67 is its fabric chain, the only one on ``cfg_clk``. ``scan_en`` is also the test enable of every clock gate, and ``test_mode`` bypasses the reset synchronizers so the resets can be controlled from the pins during test.

Idle
====

The block reaches its idle power with ``eq_valid`` low, the loop held (CONTROL bit 0 set) and the link idle. The clocks of its data paths and loop registers then stop, and ``phase_code`` keeps its value.

Views
=====

The Makefile builds the hand-off views from a clean checkout, for the top and for the tile.

* GDS and the LEF abstract
* Liberty timing model
* gate-level netlist
* SPEF parasitics
* SDC constraints for the ``func`` and ``shift`` modes

None of these views is kept in the repository.

Status
======

Both levels are signed off: the tile passed a whole sign-off run (run tile-r7) and the top passed one on the tile's views (run top-r5). Flat timing through the hierarchy (top-r5 with tile-r7) gives 461.1 ps of clock insertion and 78.4 ps of skew at the slow corner, 313.6 ps and 60.4 ps at the fast one, and passes setup (+8.6 ps) and hold (+3.8 ps at the fast corner). Idle power on the final netlists with typical parasitics is 5.357 mW against 256.1 mW over the workload's load window, 2.1% (top-r5).
