# oncilla-tr

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver, built in ASAP7 for a 1.0 GHz compute clock. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle, forms a timing error from the gradient of the radius-directed error with respect to sampling delay, and filters it in a proportional-integral loop into the 10-bit phase code of the ADC sampling-clock phase interpolator. Sixteen hardened tiles (`tr_tile`, about 29,000 cells each) stand in a row under the top (`oncilla_tr`, about 24,000 cells), which holds the loop, the configuration link, the lock monitor and the trace.

![The routed top with its sixteen tiles, run top-r4](runs/oncilla_tr-r4-route.png)

**The design is not signed off.** The tile has passed a whole `signoff run` except its control mutants (SIGNOFF OPEN, run tile-r6). The top's last complete build (run top-r4, on tile-r6's views) routed to the router's end with no violations and has a GDS; its whole sign-off run was cut off in the DRC check, after every other item that had reported had passed except one pin over the slew limit, which the ECO stage now repairs. Flat timing through the hierarchy passes at both corners, the scan chains shift and the SLVT share is within its limit. The open items, with their figures and causes, stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, slack >= 0 | tile +8.7 ps at sign-off. Top +13.1 ps routed (flow); +8.6 ps flat through the hierarchy | tile-r6, top-r4 |
| Hold at SS and FF | slack >= 0 | tile +5.0 ps at sign-off (FF). Top +5.3 ps routed (flow), and sign-off's slack check passed in both modes; +3.8 ps flat (FF) | tile-r6, top-r4 |
| Throughput | 128 symbols per polarization per cycle | 128 | bench, workload run |
| Equalizer bus to phase code | at most 16 cycles | 12 | bench, workload run |
| Clock insertion delay, whole block | at most 595 ps | 461.1 ps flat at the slow corner, 313.6 ps at the fast one | top-r4 on tile-r6 |
| Clock skew, whole block | at most 100 ps | 78.4 ps flat over 20,852 registers at the slow corner, 60.4 ps at the fast one | top-r4 on tile-r6 |
| Idle power against full load | at most 15% | not measured on the final netlists (the run was cut off with the machine); 0.7% on the synthesized netlists, without clock trees or wires | top-r4 |
| SLVT share of cells | at most 35% | 9.6% of the whole block (48,240 of 500,403 cells) | tile-r6, top-r4 |
| Tile utilization | 58% | 58.0% routed | tile-r6 |
| Channels between tiles | at most 12 um | 5.184 um (floorplan check) | top-r3 |
| Static IR drop | at most 3% for both levels (top 2%, tile 1%) | tile 0.211%; top passed sign-off's ir check | tile-r6, top-r4 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile routed clean within M2 to M6; top routed with no router violations in five passes (3 h 22 min on 12 threads); the deck's DRC at the top not yet reported | tile-r6, top-r4 |
| Power, workload at TT | no limit; the full-load side of the idle ratio | 124.3 mW, of which 117.6 mW the sixteen tiles | top-r3 |

Figures come from the runs named, recorded in `runs/`. The RTL is frozen (see below), and the outline is 873.504 x 157.68 um with tiles of 47.52 x 132.3 um.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact NumPy model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench of the top (ten runs), and the tile's own bench (`tr_tile_tb.sv`), which reads the tile's result in every cycle |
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
    make DESIGN=oncilla_tr finish        # top to GDS on the tile's views

The top's detailed routing runs to the router's own end: in top-r4 it took five passes and 3 h 22 min on 12 threads, with the violations of the early passes in the middle of the north spine. `ROUTE_ITERATIONS` names the router's last pass, counted from 0 (default 64), for a shorter trial. `THREADS` pins the thread count (default 8; runs repeat exactly only at a fixed count).

Build results go to `build/`, which is not committed. `BUILD_ROOT` puts a whole build elsewhere, such as `make DESIGN=tr_tile BUILD_ROOT=build/r4 finish views`.

## Sign-off

    make signoff

This rebuilds both levels to GDS (the tile with its views first), runs `signoff run` in full at the tile and then at the top, and then the project's own checks (`make checks`): the four-state reset run, the scan shift through every chain at both levels, the SLVT share, flat timing through the hierarchy at the slow and fast corners, and idle against full-load power on the final netlists. It takes several hours. Only SIGNOFF PASS at both levels, with the own checks passing, counts as signed off.

## RTL freeze

The RTL is frozen. The last change gave the adder tree's stage 7 a clock gate per tile and stage 8 one per group of four tiles, because the top's clock-tree stage stopped in hold repair with its worst endpoint at a capture register (`RSZ-0060`, -279.6 ps, record `runs/top-c1.rst`). The outline that the tile's 58% and the plan give is 873.504 x 157.68 um. A later RTL change needs a reason from a report, a review or a failing test.

Since the freeze, the tile's assertion `root_gate_closes` waits for the first reset, because top-r3's netlist simulation, which runs the tiles from their RTL with random starting states, stopped on it at the first edge. The synthesized netlist is unchanged.
