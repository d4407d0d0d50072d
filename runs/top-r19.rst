Scan port run: tile-r17 and top-r19
===================================

The top bench had no run that read ``scan_out``. With the RTL's tie of the top's chain outputs changed from 0 to 1, every run still passed, although the interface specification gives ``scan_out`` as 0 on every bit in RTL. Commit 69ecd2c adds the run ``test=scan``. After a stretch of traffic with ``scan_in`` random, it shifts for 1,500 compute edges with ``scan_en`` and ``test_mode`` at 1, the functional checks off. A chain passes when its output stays 0 throughout, or when it follows its input at a fixed lag in either polarity over at least 64 samples. The second case is there because sign-off's netlist runs see the top's chains stitched while the tiles run from their RTL.

Before the commit, the run was tried on copies of the RTL in Verilator, outside the repository:

=============================================  ===========================================
RTL copy                                        ``test=scan``
=============================================  ===========================================
as committed                                    BENCH PASS, 68 chains at 0
top ``scan_out[67:64]`` tied to 1               BENCH FAIL, chains 64 to 67
tile ``scan_out`` tied to 1                     BENCH FAIL, 64 errors
top chains as shift registers (12 and 7 flops)  BENCH PASS, lags 12, 12, 12 and 7
the same with one step of chain 64 broken       BENCH FAIL, chain 64
=============================================  ===========================================

We then ran ``make signoff RELEASE=1`` from a clean clone of 69ecd2c with an empty build folder, at 12 threads. It took 3 h 21 min. Nothing that the layouts read had changed since release 1.1, and both layouts gave release 1.1's figures to the last digit.

::

    SIGNOFF PASS tr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 193 s
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  mutants      2 of 2 items passed, 693 s
    SIGNOFF PASS oncilla_tr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In the top's netlist runs, ``test=scan`` passed on the synthesized netlist with all 68 outputs at 0, and on the final netlist from each of the four starts with the chains found at their stitched lengths::

    1769.000 ns: scan chain 64: scan_out follows scan_in 940 edges later
    1769.000 ns: scan chain 65: scan_out follows scan_in 940 edges later
    1769.000 ns: scan chain 66: scan_out follows scan_in 940 edges later
    1769.000 ns: scan chain 67: scan_out follows scan_in 153 edges later
    1769.000 ns: 4 scan chains stitched, 64 with scan_out 0 in every cycle

The mutant draw is unchanged, so the survivors are release 1.1's, top mutants 5 and 10. The tie of line 147 is not in the draw. The project's checks passed as in release 1.1: XPROP, SCAN at both levels, SLVT share 9.9%, flat setup +8.6 ps at the slow corner and hold +3.8 ps at the fast one, insertion 494.5 ps, skew 76.1 ps, idle 5.789 mW against 255.138 mW (2.3%).

====================  ===============  ===============
Figure                top-r18          top-r19
====================  ===============  ===============
top bench runs        11               12
top setup, sign-off   +30.5 ps         +30.5 ps
top hold, sign-off    +6.3 ps          +6.3 ps
top hold cells        706              706
tile hold cells       1,325            1,325
====================  ===============  ===============

The main bench is held fixed by the specification, so after this run its ``test=scan`` was taken out again and the same check became the top's scan-port bench, ``tests/oncilla_tr_scan_tb.sv``, an extra bench in the top's sign-off configuration with two seeds. It drives traffic instead of the main bench's cases and checks no model. Sign-off's gatesim runs only the main bench, so the netlist case above was seen in this run alone. The scan-port bench was run by ``signoff run signoff/oncilla_tr.toml --only design,bench,coverage,mutants,gatesim`` on this run's build. It passed in the mutant check's run without a mutant, and the same RTL copies as above gave the same verdicts in Verilator::

    1898.000 ns: 0 scan chains stitched, 68 with scan_out 0 in every cycle
    BENCH PASS
    PASS  mutants      2 of 2 items passed, 301 s

Not run: ``make handoff``, since the layouts and views did not change, and no DRC draw beyond sign-off's. The tile's own bench still does not read ``scan_out``.
