tile-r2: tile with the registered config compare and its own clock tree
========================================================================

The tile was rebuilt from synthesis with the registered configuration compare, the tile edge pins on every third M5 track (so that the top's minimum-width M5 straps use the tracks between), and a clock tree built by script (``flow/tr_tile/clock_tree.tcl``) in place of the tree builder. 8 threads.

The tree
--------

The clock pin at the tile's centre drives the root gate of stages 2 to 6 and a trunk buffer beside it that takes every other load. At the second level each stage gate, the input gate at the south edge, the config gate and a buffer of the ungated registers sit at the centre of their own registers. Each group is split into taps (at most 80 registers within 60 um) and leaves (at most 20 within 20 um) of SLVT buffers, so every register is four cells below the pin, gated or not, and no delay buffer is needed. Each cell is sized by timing it at each allowed size, level by level.

On the placed database of tile-r1 the script gave 135 to 151 ps of insertion and 15 ps of register skew at the slow corner, against 235 to 283 ps and 49 ps with the tree builder, with 160 clock buffers against 161 plus 29 delay buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - SLVT share
   * - synthesis
     - 23,656
     -
     -
     -
     -
     -
   * - placement with repair
     - 27,971
     - -0.5
     - -1.0
     - -2.4 (not yet repaired)
     - 63.4%
     - 3.7%
   * - clock tree
     -
     - -0.8
     - -1.4
     - +10.0
     -
     -
   * - route
     - 29,633
     - 0.0
     - 0.0
     - +4.2
     - 66.2%
     - 10.1%

Global routing had no overflow and detailed routing ended with 0 violations and 0 antenna violations.

Sign-off
--------

``signoff run`` (timing, layout, decks, logic) passed placement, grid, size, electrical, slack (setup +11.8 ps, hold +3.9 ps), corners, lvs, routing, exceptions, clocks (latency 116 ps, skew 25 ps), constrained, sdc and drc. It failed parasitics, and could not run equiv, rtl, structure, crossings, power and ir::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 150 of 29993 loaded nets have no or partial parasitics (unrouted or open?):
          clock_leaf_ungated_120, clock_leaf_ungated_119, ...
    ERROR rtl          0 of 1 items passed
          error run: yosys exited with 1: final.v:103806: ERROR: Cannot add cell
          `\clock_leaf_gen_stage_gate_2_u_gate_u_icg_57' because a signal with the same name was already created

Cause and fix
-------------

The clock-tree script gave each new buffer's output net the buffer's own name. Yosys refuses a netlist in which a cell and a net share a name, and OpenSTA, reading the SPEF, took ``*56775:A`` of the buffer ``clock_leaf_ungated_120`` for a node of the net of the same name, so the 150 tree nets read as unannotated. The timing figures of this run therefore leave out the wire of the tree's nets. The script now names each output net after its buffer with ``_net`` appended, and the top's trunk script does the same. The tile must be rebuilt from the clock tree on to confirm; that run has not been made yet.
