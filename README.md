# oncilla-tr

oncilla-tr is the timing-recovery error detector and loop filter of an 800G coherent receiver, built in ASAP7 for a 1.0 GHz compute clock. It takes the adaptive equalizer's output, 128 symbols of each polarization every cycle, forms a timing error from the gradient of the radius-directed error with respect to sampling delay, and filters it in a proportional-integral loop into the 10-bit phase code of the ADC sampling-clock phase interpolator. Sixteen hardened tiles (`tr_tile`, about 29,000 cells each) stand in a row under the top (`oncilla_tr`, about 17,000 cells in release 1.1), which holds the loop, the configuration link, the lock monitor and the trace.

![The routed top with its sixteen tiles, release 1.1 (run top-r17, whose layout top-r18 repeats)](runs/oncilla_tr-r17-eco.png)

**Release 1.1** is signed off, commit `391659e`. `make signoff RELEASE=1` on a clean checkout with an empty build folder gave SIGNOFF PASS at both levels against the release bars (tile-r16 and top-r18), the project's own checks passed, and `make handoff` wrote the views, whose checks pass and fail on damaged copies (record `runs/release-1.1.rst`). `signoff/pending` is empty. Release 1.1 takes back the hold cells that release 1.0's top put on the equalizer bus and on its own scan paths, at their cause (design review DR-19, records `runs/top-r9.rst` to `runs/top-r15.rst`). The top's registers are clocked with the tiles' registers: the seventeenth leaf of the clock tree has a tile's full path from the root, its local trees are SLVT like the tiles', and balancing pads them to the tiles' mean arrival. Each equalizer bit's port buffer is an HB3 delay cell, the top's scan chains keep each clock gate's flops together, and the tile's timing view for the flow no longer counts its inputs' driving cell into its arcs. The top's flow leaves `test_mode` free, so that hold repair covers each reset pin's synchronizer bypass, and the ECO stage keeps 75 ps of setup on paths into the tiles. The top holds 706 hold cells against 7,539 in release 1.0, and the block 21,906 against 28,739. The top has 17,266 cells against release 1.0's 23,923 and the estimate of about 15,000. The RTL is that of release 1.0.

The top's scan-port bench (`tests/oncilla_tr_scan_tb.sv`) reads every `scan_out` bit, which no run of the main bench does. It runs in the top's sign-off as an extra bench, beside the main bench, which the specification holds fixed. The same check, as a run of the main bench at commit `69ecd2c`, passed on RTL and on both netlists in `make signoff RELEASE=1` from a clean checkout, which gave SIGNOFF PASS at both levels with release 1.1's figures (tile-r17 and top-r19, record `runs/top-r19.rst`).

**Release 1.0** was signed off from a clean checkout (tile-r8 and top-r6, commit `d34f6ed`, record `runs/release-1.0.rst`), and **release 1.0.1** reissued its hand-off views as one pair of Liberty libraries (late and early arcs) for each mode and corner and a covering abstract, with the same layout (commit `28e45a6`, record `runs/release-1.0.1.rst`).

## Targets and results

Figures are from the release 1.1 run: tile-r16 (the tile, whose database is byte for byte that of tile-r15) and top-r18 (the top on tile-r16's views, whose layout equals top-r17's). Flat timing and idle power read both levels' final netlists together.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, slack >= 0 | tile +8.7 ps, top +30.5 ps at sign-off (top on the tile's views); +8.6 ps flat through the hierarchy | tile-r16, top-r18 |
| Hold at SS and FF | slack >= 0 | tile +5.0 ps (FF); top +6.3 ps in func and shift (FF); +3.8 ps flat (FF) | tile-r16, top-r18 |
| Throughput | 128 symbols per polarization per cycle | 128 | top bench, workload run |
| Equalizer bus to phase code | at most 16 cycles | 12 | top bench, workload run |
| Clock insertion delay, whole block | at most 595 ps | 494.5 ps flat at the slow corner, 346.1 ps at the fast one | top-r18 on tile-r16 |
| Clock skew, whole block | at most 100 ps | 76.1 ps flat over 20,852 registers at the slow corner, 62.6 ps at the fast one | top-r18 on tile-r16 |
| Idle power against full load | at most 15% | 2.3%: idle 5.789 mW against 255.138 mW over the workload's load window, final netlists with typical parasitics | top-r18 on tile-r16 |
| SLVT share of cells | at most 35% | 9.9% of the whole block (49,101 of 493,762 cells; tile 10.1%, top 5.5%) | tile-r16, top-r18 |
| Tile utilization | 58% | 58.0% routed | tile-r16 |
| Channels between tiles | at most 12 um | 5.184 um (`flow/check_floorplan.tcl` on the top floorplan that CI builds from the same scripts) | CI floorplan check |
| Static IR drop | at most 3% for both levels (top 2%, tile 1%) | tile 0.436% (VSS), 0.372% (VDD) at full load; top 1.531% (VSS), 0.998% (VDD) with every tile at full load; 1.97% and 1.37% added | tile-r16, top-r18 |
| Routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile routed clean within M2 to M6; top routed clean within M2 to M7 (five router passes); DRC passed at both levels on the windows drawn | tile-r16, top-r18 |
| Outline | frozen at RTL freeze | 873.504 x 157.68 um (137,734 um2); tile 47.52 x 132.3 um (6,286.9 um2) | tile-r16, top-r18 |
| Power at TT | no limit | one tile at full load 15.16 mW; the top's own cells 6.4 mW over the workload run; 249.0 mW with every tile at full load | tile-r16, top-r18 |

Function at release, by the designs' own benches alone: tile mutants 29 of 30 and control mutants 20 of 20, coverage 100% of lines and branches; top mutants 28 of 30 and control 20 of 20, coverage 98.6% of lines and 97.9% of branches.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact NumPy model and the generators of `tests/cases/` |
| `tb/` | self-checking testbench of the top (eleven runs) and the tile's own bench (four runs), each checked against the model in every cycle |
| `tests/` | the case files, and the top's scan-port bench (`tests/oncilla_tr_scan_tb.sv`), an extra bench of the top's sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the level settings and the hand-off views |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, a record of each, and the recorded sign-off figures |

## Tools

The flow and checks need the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with NumPy (and the klayout module for the abstract check), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, which the scripts read where it lies.

## Test

    make ci

This is what CI runs (`.ci/run`, about 7 minutes on this machine with 2 threads). `.ci/run` installs Icarus Verilog, Verilator, make and Python from Debian's packages and NumPy from PyPI when they are missing. The test checks the lock, the design description, the testbench, its mutants and coverage at both levels with `signoff run --only`, takes the tile through global placement and the top through its floorplan (against tile views written from the tile's placement) with their constraint, placement, supply, floorplan and scan checks (`flow/check_floorplan.tcl`), and runs `signoff run --early` at both levels.

## Build

    make DESIGN=tr_tile THREADS=12 finish views     # tile to GDS and its views for the top
    make DESIGN=oncilla_tr THREADS=12 finish        # top to GDS on the tile's views

A stage reruns only when the content of its inputs changes. The grid stage sets the ends of the top's M5 straps (`flow/oncilla_tr/strap_ends.tcl`), and the ECO stage (`flow/eco.tcl`) makes only timing and electrical fixes on the routed database: Vt swaps for setup, hold and max slew. In the release 1.1 run the tile took 18 minutes and the top 1 h 23 min from synthesis to GDS on 12 threads, most of it detailed routing. `THREADS` pins the thread count (default 8); runs repeat exactly only at a fixed count. `ROUTE_ITERATIONS` names the router's last pass, counted from 0 (default 64), for a shorter trial.

Build results go to `build/`, which is not committed. `BUILD_ROOT` puts a whole build elsewhere.

## Sign-off

    make signoff               # both levels to GDS, sign-off at each, the project's own checks
    make signoff RELEASE=1     # the same against the release bars
    make handoff               # the hand-off views of the signed-off build

`make signoff` builds both levels at 12 threads, the count of the recorded runs, runs `signoff run` on the tile beside the top's layout and then on the top, and then the project's own checks (`make checks`). The runs go to `build/signoff/tr_tile` and `build/signoff/oncilla_tr`, where the top's levels check finds the tile's run. Each run's record check compares its main figures with `runs/signoff.csv`. In the release 1.1 run both layouts and both sign-offs took 2 h 6 min, and the whole target 3 h 2 min with the checks (record `runs/release-1.1.rst`).

`make handoff` writes the views of each level into `build/handoff/tr_tile/` and `build/handoff/oncilla_tr/` from the signed-off layout and sign-off run as they stand, with a manifest that names the layout's commit and the views' commit: the GDS, a covering LEF abstract, a late and an early Liberty library for each mode (func, shift) and corner (slow, typical, fast), each written in a session of its own, netlists with and without supply pins, sign-off's SPEF for each corner, and the SDC of each mode. It then runs the view checks (`checks/view_ports.py`, `checks/timing_models.sh`, `checks/abstract.py`); `make view_checks_damaged` runs each on damaged copies, where it must fail. The integration notes (`doc/integration.rst`) describe the views, how a chip reads them and the checks' results. In release 1.1 the views and checks took 10 min 16 s.

## Known limits

- DRC is judged on windows that sign-off draws: 282 of the top's 1,408 and 36 of the tile's 70 in the release 1.1 run. No other draw was run on release 1.1's top. On release 1.0's top two more draws (`--seed 2` and `--seed 3`) also passed. Two more draws passed on tile-r7, release 1.0's tile layout. tile-r16's sign-off figures equal it to the last digit, but its database was not compared with tile-r7's in this run. The top's other windows have not been checked.
- ASAP7 has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device, and traces the tiles only to their pins.
- The tile's RTL-to-netlist check proves 826 of its 1,127 registers' next states and rests the other 301 on 64 random runs of 20,000 cycles, not on a proof. The top's check is a full proof.
- Margins are thin: in release 1.1, tile setup +8.7 ps at SS and hold +5.0 ps at FF, top hold +6.3 ps at FF in both modes (a scan path between two configuration registers on different balance buffers), flat setup +8.6 ps at SS and flat hold +3.8 ps at FF through the hierarchy.
- Power comes from zero-delay activity, so glitch power is left out. The top's IR drop counts each tile at its full-load figure (15.162 mW, set in `signoff/oncilla_tr.toml` from the tile's own run, since sign-off takes no power from a block that has its own bench) and the top's own cells at the average of its workload run.
- Three mutants survive the benches, within the bars. Tile mutant 2 holds the stage-2 gate's test enable at 1; we expect it to change no output while `scan_en` is 0, by reasoning and simulation, not by proof. Top mutant 5 leaves the trace entries unreset, which the interface specification leaves undefined after a reset. Top mutant 10 delays the fall of the compute side's acknowledge by a cycle in some clock phases, which the specification's access timing leaves free outside the write edge.
- The scan-port bench reads all 68 `scan_out` bits, which must stay 0 in RTL. In a netlist it accepts instead a chain whose output follows its input at a fixed lag of up to 1,436 compute edges (536 fabric edges), and it leaves each chain's length to the shift simulation (`checks/scan_shift.sh`). After the shift it checks no function. Sign-off runs it on RTL only, in its coverage and mutant checks, and not at a release, where only the main bench counts. Its netlist case was seen only in top-r19, where the same check ran as a run of the main bench. The tile's own bench does not read `scan_out`, so a tile whose `scan_out` is not 0 in RTL fails the top's scan-port bench but not the tile's sign-off.
- The timing models give scalar checks, measured at the sign-off driver's slew, and the model check compares each port group's worst slack, not every pin. Flat timing read a broadcast into tile 0, which arrives at 314.7 ps of slew, 58.6 ps worse than the top did at the slow corner (top-r16), so the ECO stage keeps 75 ps of setup on every path into a tile. The top's repair still lets 884 of the tiles' 5,760 input pins see more than 150 ps of slew (top-r17, the layout of release 1.1), most of them on the configuration broadcast, and the margin rests on two measured paths, not on a bound. Only flat timing judges those pins. `rst_n` and `cfg_rst_n` in func are bounded by a `set_max_delay` that ignores clock latency, which the models cannot carry, and are not compared. The abstract keeps the layer's minimum spacing around the M9 straps, not the wide-metal spacing.

## RTL freeze

The RTL is frozen. The last change gave the adder tree's stage 7 a clock gate per tile and stage 8 one per group of four tiles, because the top's clock-tree stage stopped in hold repair with its worst endpoint at a capture register (`RSZ-0060`, -279.6 ps, record `runs/top-c1.rst`). The outline that the tile's 58% and the plan give is 873.504 x 157.68 um, and the locked limits hold it as a goal at both levels. A later RTL change needs a reason from a report, a review or a failing test.

Since the freeze, the tile's assertion `root_gate_closes` waits for the first reset, because top-r3's netlist simulation, which runs the tiles from their RTL with random starting states, stopped on it at the first edge. The synthesized netlist is unchanged.
