# oncilla-tr

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver, built in ASAP7 for a 1.0 GHz compute clock. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle, forms a timing error from the gradient of the radius-directed error with respect to sampling delay, and filters it in a proportional-integral loop into the 10-bit phase code of the ADC sampling-clock phase interpolator. Sixteen hardened tiles (`tr_tile`, about 29,000 cells each) stand in a row under the top (`oncilla_tr`, about 24,000 cells), which holds the loop, the configuration link, the lock monitor and the trace.

![The routed top with its sixteen tiles, run top-r3](runs/oncilla_tr-r3-route.png)

**The design is not signed off.** The tile has passed a whole `signoff run` except its control mutants (SIGNOFF OPEN, run tile-r4). The top (run top-r3, on tile-r4's views) has a routed database, a GDS and a whole sign-off run, but its detailed routing stopped after the first pass, which left 6,338 violations, nearly all in the middle of the north spine, so its routing, LVS and DRC checks fail. Its timing passes in function mode at every corner, flat timing through the hierarchy passes at both corners, and the scan chains shift. The open items, with their figures and causes, stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, slack >= 0 | tile +11.5 ps at sign-off. Top +39.4 ps at sign-off (func, on the tile's views); +11.2 ps flat through the hierarchy | tile-r4, top-r3 |
| Hold at SS and FF | slack >= 0 | tile +4.3 ps at sign-off (FF). Top +8.4 ps in func (FF) and -74.6 ps in shift from the reset pins (pending); +5.7 ps flat (FF) | tile-r4, top-r3 |
| Throughput | 128 symbols per polarization per cycle | 128 | bench, workload run |
| Equalizer bus to phase code | at most 16 cycles | 12 | bench, workload run |
| Clock insertion delay, whole block | at most 595 ps | 455.5 ps flat at the slow corner, 309.7 ps at the fast one | top-r3 on tile-r4 |
| Clock skew, whole block | at most 100 ps | 79.4 ps flat over 20,852 registers at the slow corner, 58.9 ps at the fast one | top-r3 on tile-r4 |
| Idle power against full load | at most 15% | not measured: on the final netlists the workload run passed, but reading its 4.7 GB activity file failed (pending) | top-r3 |
| SLVT share of cells | at most 35% | 9.6% of the whole block (tile 10.2%, top 0.4%) | tile-r4, top-r3 |
| Tile utilization | 58% | 58.0% routed | tile-r4 |
| Channels between tiles | at most 12 um | 5.184 um (floorplan check) | top-r3 |
| Static IR drop | at most 3% for both levels (top 2%, tile 1%) | tile 0.210%; top 1.221% (VSS), 0.759% (VDD) | tile-r4, top-r3 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile routed clean within M2 to M6; top routed within M2 to M7 after one pass, with 6,338 router violations and 612 DRC markers (pending) | tile-r4, top-r3 |
| Power, workload at TT | no limit; the full-load side of the idle ratio | 124.3 mW, of which 117.6 mW the sixteen tiles | top-r3 |

Figures come from the runs named, recorded in `runs/`. The RTL is frozen (see below), and the outline is 873.504 x 157.68 um with tiles of 47.52 x 132.3 um.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact NumPy model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench of the top, ten runs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the level settings |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs and a record of each |

## Tools

The flow and checks need the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, which the scripts read where it lies.

## Test

    make ci

This is what CI runs (`.ci/run`, about 12 minutes on 8 threads). It checks the lock, the design description, the testbench and its mutants at both levels with `signoff run --only`, takes the tile through global placement and the top through its floorplan (against tile views written from the tile's placement) with their constraint, placement, supply, floorplan and scan checks (`flow/check_floorplan.tcl`), and runs `signoff run --early` at both levels.

## Build

    make DESIGN=tr_tile finish views     # tile to GDS and its views for the top
    make DESIGN=oncilla_tr place         # top against the tile's views

`ROUTE_ITERATIONS` names the detailed router's last pass, counted from 0 (default 64). Each pass visits the whole die, about 67 minutes at the top on 12 threads, so the top's first routed database was taken after one pass:

    make DESIGN=oncilla_tr ROUTE_ITERATIONS=0 finish

Build results go to `build/`, which is not committed. `BUILD_ROOT` puts a whole build elsewhere, such as `make DESIGN=tr_tile BUILD_ROOT=build/r4 finish views`.

## Sign-off

    make signoff

This rebuilds both levels to GDS (the tile with its views first), runs `signoff run` in full at the tile and then at the top, and then the project's own checks (`make checks`): the four-state reset run, the scan shift through every chain at both levels, the SLVT share, flat timing through the hierarchy at the slow and fast corners, and idle against full-load power on the final netlists. It takes several hours. Only SIGNOFF PASS at both levels, with the own checks passing, counts as signed off.

## RTL freeze

The RTL is frozen. The last change gave the adder tree's stage 7 a clock gate per tile and stage 8 one per group of four tiles, because the top's clock-tree stage stopped in hold repair with its worst endpoint at a capture register (`RSZ-0060`, -279.6 ps, record `runs/top-c1.rst`). The outline that the tile's 58% and the plan give is 873.504 x 157.68 um. A later RTL change needs a reason from a report, a review or a failing test.

Since the freeze, the tile's assertion `root_gate_closes` waits for the first reset, because top-r3's netlist simulation, which runs the tiles from their RTL with random starting states, stopped on it at the first edge. The synthesized netlist is unchanged.
