tile-r1: first full pass of the tile
=====================================

The tile RTL as first written (POSITIONS = 2) went through the whole flow at 1.0 GHz, 8 threads, and then through ``signoff run`` for the timing, layout, decks and logic groups (the function group was run on its own, see bench-1.rst).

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
     - 24,759
     -
     -
     -
     - 58.0% (scan netlist at floorplan)
     -
   * - global placement
     -
     - -78.1
     - -4,517
     -
     -
     -
   * - placement with repair
     - 28,903
     - -0.1
     - -0.1
     - -2.4 (not yet repaired)
     - 64.6%
     - 2.6%
   * - clock tree
     - 30,860
     - -1.6
     - -5.2
     - +9.2
     - 67.9%
     - 5.9%
   * - route
     - 31,029
     - -16.8
     - -16.8
     - +4.3
     - 68.3%
     - 9.1%

Global routing had no overflow (M2 36%, M3 46%), detailed routing ended with 0 violations and 0 antenna violations. The three worst kinds of placed paths were the coefficient multiply-add into ``derivative_*_3``, the 8 x 17 multiply into ``error_*_4`` and the two 13 x 11 multiplies into ``product``, all within 0.1 ps of zero after repair.

Sign-off on the routed tile
---------------------------

``signoff run`` passed placement, grid, size, structure, crossings, parasitics, electrical, corners, equiv, lvs, routing, exceptions, clocks, constrained, sdc, drc, power and ir. It failed two checks::

    FAIL  slack        25 of 30 items passed
          fail setup/func/SS: -0.003778 ns (at least 0), radius0[8] to u_config_gate.u_icg/ENA
          fail hold/func/SS: -0.002435 ns (at least 0), eq_valid to stage_valid[1]_reg/D
          fail hold/func/FF: -0.003203 ns (at least 0), radius2[1] to ...u_detector.radius2[1]_reg/D
    FAIL  rtl          4 of 5 items passed
          fail registers: 96 of 1126 registers' next states differ from the RTL: coef1_q[0], ...

The rtl failure is expected: the run's netlist is older than the RTL fix below. Sign-off figures of this run: power 7.68 mW on the workload, static IR drop 0.184% (the tile's share is 1%), clock latency 223 ps and skew 47 ps at the slow corner, 0 DRC beyond the markers that stock blocks carry.

Cause and fix
-------------

The only routed setup miss was the configuration clock gate's enable. The tile compared all 104 broadcast bits with its held copies and ORed the result through six levels into ``u_config_gate``, whose clock arrives about 100 ps before the mean register arrival, and the 550 ps port budget left no room::

    253.9  253.9   clock network delay (propagated)
    550.0  803.9 ^ input external delay
    ...
          1079.4   data arrival time
          1062.6   data required time
           -16.8   slack (VIOLATED)

We registered the compare (``config_change``), so the new values load one edge later, which the interface specification now allows for. The hold misses of 2 to 3 ps are on input ports with a 0 ps minimum delay; the flow repairs hold with a 10 ps margin against its own estimate, which differs from sign-off's by those few ps on port paths.

The stock clock tree gave 125 to 283 ps of insertion and 158 ps of skew in the flow's own report, against the plan's 170 ps and 30 ps for the tile, because the tree builder balances the ungated branch against two levels of clock gates with about 12 delay buffers. A tree built by script follows in the next tile run.

Not run here: the function group on the netlists (gatesim), mutants and coverage (see bench-1.rst), flat timing through the hierarchy, the project's idle-power and Vt scripts.
