# oncilla-tr

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver, built in ASAP7 for a 1.0 GHz compute clock. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle, forms a timing error from the gradient of the radius-directed error with respect to sampling delay, and filters it in a proportional-integral loop into the 10-bit phase code of the ADC sampling-clock phase interpolator. Sixteen hardened tiles (`tr_tile`, about 29,000 cells each) stand in a row under the top (`oncilla_tr`, about 16,000 cells), which holds the loop, the configuration link, the lock monitor and the trace.

![The top placed with its sixteen tiles, run top-p1](runs/oncilla_tr-p1-place.png)

**The design is not signed off.** No whole `signoff run` has passed at either level yet. The tile is routed and passes most sign-off checks; the top is placed but not yet through its clock tree. The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, slack >= 0 | tile routed: -3.1 ps at sign-off on one endpoint. Top: 0.0 ps placed, ideal clocks | tile-r3, top-p1 |
| Hold at SS and FF | slack >= 0 | tile: +3.7 ps. Top: not repaired yet | tile-r3 |
| Throughput | 128 symbols per polarization per cycle | 128 | bench, workload run |
| Equalizer bus to phase code | at most 16 cycles | 12 | bench, workload run |
| Clock insertion delay, whole block | at most 595 ps | about 410 ps, an estimate from the trunk run (280 ps) and the tile's own tree (127 ps mean); the flat script has not run | trunk-dr8, tile-r3 |
| Clock skew, whole block | at most 100 ps | not measured flat yet; 4.5 ps at the tile pins and 19 ps inside a tile | trunk-dr8, tile-r3 |
| Idle power against full load | at most 15% | not measured yet | |
| SLVT share of cells | at most 35% | tile 10.1%, top under 0.1% | tile-r2, top-p1 |
| Tile utilization | 58% | 56.3% at floorplan, 62.6% at global placement, 65.6% routed (open) | tile-r2 |
| Channels between tiles | at most 12 um | 5.184 um | top-p1 |
| Static IR drop | at most 3% for both levels (top 2%, tile 1%) | tile 0.184%; top not measured | tile-r1 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | as set in the flow; tile routed within M2 to M6 | tile-r2 |

Figures come from the runs named, recorded in `runs/`, built from this repository's commits of 20 December 2026 (top-p1 and tile-r2 from the flow before the tree nets were renamed, tile-r3 after).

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

Build results go to `build/`, which is not committed.
