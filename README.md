# oncilla-tr

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver, built in ASAP7 for a 1.0 GHz compute clock. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle, forms a timing error from the gradient of the radius-directed error with respect to sampling delay, and filters it in a proportional-integral loop into the 10-bit phase code of the ADC sampling-clock phase interpolator. Sixteen hardened tiles (`tr_tile`, about 29,000 cells each) stand in a row under the top (`oncilla_tr`, about 24,000 cells), which holds the loop, the configuration link, the lock monitor and the trace.

![The routed top with its sixteen tiles, run top-r5](runs/oncilla_tr-r5-eco.png)

**Both levels are signed off: SIGNOFF PASS at the tile (run tile-r7) and at the top (run top-r5, on tile-r7's views).** Every mode and corner passes at both levels, flat timing through the hierarchy passes at the slow and fast corners, and the project's own checks pass: the scan shift through all 68 chains, the four-state reset run, the SLVT share and idle against full-load power. `signoff/pending` is empty. What the runs did not judge is listed under Known limits below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, slack >= 0 | tile +8.7 ps, top +13.1 ps at sign-off (top on the tile's views); +8.6 ps flat through the hierarchy | tile-r7, top-r5 |
| Hold at SS and FF | slack >= 0 | tile +5.0 ps at sign-off (FF); top +8.1 ps in func and +2.3 ps in shift (FF); +3.8 ps flat (FF) | tile-r7, top-r5 |
| Throughput | 128 symbols per polarization per cycle | 128 | bench, workload run |
| Equalizer bus to phase code | at most 16 cycles | 12 | bench, workload run |
| Clock insertion delay, whole block | at most 595 ps | 461.1 ps flat at the slow corner, 313.6 ps at the fast one | top-r5 on tile-r7 |
| Clock skew, whole block | at most 100 ps | 78.4 ps flat over 20,852 registers at the slow corner, 60.4 ps at the fast one | top-r5 on tile-r7 |
| Idle power against full load | at most 15% | 2.1%: idle 5.357 mW against 256.1 mW over the workload's load window, final netlists with typical parasitics | top-r5 on tile-r7 |
| SLVT share of cells | at most 35% | 9.6% of the whole block (48,241 of 500,403 cells; tile 10.1%, top 0.4%) | tile-r7, top-r5 |
| Tile utilization | 58% | 58.0% routed | tile-r7 |
| Channels between tiles | at most 12 um | 5.184 um (`flow/check_floorplan.tcl` on the top floorplan that CI builds from the same scripts) | CI floorplan check |
| Static IR drop | at most 3% for both levels (top 2%, tile 1%) | tile 0.211%; top 1.287% (VSS), 0.777% (VDD) | tile-r7, top-r5 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile routed clean within M2 to M6; top routed clean within M2 to M7 (five router passes, 1 h 19 min on 12 threads); DRC passed at both levels | tile-r7, top-r5 |
| Power, workload at TT | no limit | 124.2 mW averaged over the whole workload run, of which 117.5 mW the sixteen tiles | top-r5 |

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

The top's detailed routing runs to the router's own end: in top-r5 it took five passes and 1 h 19 min on 12 threads (3 h 22 min for the same passes in top-r4 on a slower machine), with the violations of the early passes in the middle of the north spine. The whole top took 1 h 40 min from synthesis to GDS, and the tile 20 minutes. `ROUTE_ITERATIONS` names the router's last pass, counted from 0 (default 64), for a shorter trial. `THREADS` pins the thread count (default 8; runs repeat exactly only at a fixed count).

The ECO stage (`flow/eco.tcl`) works on the routed database: Vt swaps for setup, hold and max slew, and the power strap ends that the grid generator leaves against the tiles' edges and on the M6 straps' bar cuts (`flow/strap_ends.tcl`).

Build results go to `build/`, which is not committed. `BUILD_ROOT` puts a whole build elsewhere, such as `make DESIGN=tr_tile BUILD_ROOT=build/r4 finish views`.

## Sign-off

    make signoff

This rebuilds both levels to GDS (the tile with its views first), runs `signoff run` in full at the tile and then at the top, and then the project's own checks (`make checks`): the four-state reset run, the scan shift through every chain at both levels, the SLVT share, flat timing through the hierarchy at the slow and fast corners, and idle against full-load power on the final netlists. With 12 threads the builds took 20 minutes (tile) and 1 h 40 min (top), and the sign-off runs 25 and 31 minutes, in runs tile-r7 and top-r5. Only SIGNOFF PASS at both levels, with the own checks passing, counts as signed off.

The signed-off runs were made with:

    make DESIGN=tr_tile BUILD_ROOT=build/r6 THREADS=12 finish views
    make DESIGN=oncilla_tr BUILD_ROOT=build/r6 THREADS=12 finish
    signoff run signoff/tr_tile.toml -D build=build/r6 --record -j 3 --out build/signoff_r6/tr_tile
    signoff run signoff/oncilla_tr.toml -D build=build/r6 -D views=build/r6/tr_tile/views --record -j 12 --out build/signoff_r7/oncilla_tr

The top's levels check looks for the tile's run beside its own, so the tile's run folder was linked as `build/signoff_r7/tr_tile`. Their records are `runs/tile-r7.rst` and `runs/top-r5.rst`.

## Known limits

- DRC is judged on windows that sign-off draws: 282 of the top's 1,408 and 36 of the tile's 70. Two more draws at each level (`--seed 2` and `--seed 3`) also passed, so at most 846 of the top's windows and all or most of the tile's have been checked; the top's other windows have not.
- The tile's control mutants pass with the tile bench (`tb/tr_tile_tb.sv`, 17 of 20 caught), which sign-off counts as an extra bench. At a release only the design's own bench counts, and by the top's bench alone the tile's control mutants stand at 12 of 20 (60%, against 70%), so `signoff run --release` would be open on them. Three survive the tile bench: two move the edge at which a new configuration reaches the tile, which the interface specification leaves unchecked, and one reloads stage 4 with the value it already holds.
- Margins are thin: top setup +13.1 ps and tile +8.7 ps at SS; top hold +2.3 ps in shift mode at FF (`rst_n` to the reset register) and +3.8 ps flat through the hierarchy at the fast corner.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and traces the tiles only to their pins.
- The power grid script still draws the strap ends that break M5.S.2 and V5.M5.EN.1; the ECO stage mends them on every routed top (`flow/strap_ends.tcl`). The step reads the tiles' M5 shapes from their abstract.
- Power comes from zero-delay activity, so glitch power is left out. The tile's RTL-to-netlist check rests 301 of 3,401 compare points on 20,000 random cycles, not on a proof.

## RTL freeze

The RTL is frozen. The last change gave the adder tree's stage 7 a clock gate per tile and stage 8 one per group of four tiles, because the top's clock-tree stage stopped in hold repair with its worst endpoint at a capture register (`RSZ-0060`, -279.6 ps, record `runs/top-c1.rst`). The outline that the tile's 58% and the plan give is 873.504 x 157.68 um. A later RTL change needs a reason from a report, a review or a failing test.

Since the freeze, the tile's assertion `root_gate_closes` waits for the first reset, because top-r3's netlist simulation, which runs the tiles from their RTL with random starting states, stopped on it at the first edge. The synthesized netlist is unchanged.
