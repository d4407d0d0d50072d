Release 1.0.1: hand-off views by mode, covering abstract
========================================================

Release 1.0.1 reissues the hand-off views of release 1.0 for chip integration. Release 1.0 gave one Liberty view a corner that modelled every mode at once, and an abstract that obstructed only the drawn shapes. The chip would have had to pick a mode and add its own routing blockage. Nothing of the RTL, the layout flow, the sign-off constraints or the sign-off configuration changed, and ``runs/signoff.csv`` is as it was.

What changed from 1.0
---------------------

* Timing models, one mode and corner a session (``flow/handoff.tcl``, ``constraints/LEVEL/views_MODE.sdc``). ``write_timing_model`` leaves the derates out, gives one delay an arc, and counts an input's driving cell into its arcs. We found all three when the first models were compared with the netlist: the model's slack was 15 to 50 ps better than the netlist's at the slow corner, and up to 255 ps better for hold at the link outputs. Each arc is now measured again with the mode's derates, the clock-to-output arcs go into a late and an early library, and every input gets the sign-off driver's slew without its delay.
* The kit's ICG holds its clock arc behind a condition that a gate held open by case analysis turns off. The shift models first had no arcs on most scan ports. The models now read a run-time copy of that library without the condition (``flow/model_libraries.tcl``), as sign-off times it.
* The abstract covers the outline on every layer that the level uses (``flow/abstract.tcl``), with the signal pins open to the edge and the supply pins on the top supply layer.
* Three view checks run after the views, and ``make view_checks_damaged`` runs each on damaged copies.
* ``make signoff`` keeps the commit that it starts from in ``build/signoff/commit``, and the manifest names it as the layout's commit beside the views' commit.
* The design review table's opening and figures, and the integration notes' hand-off section.

Commands
--------

The signed-off build was remade from a clean clone of 28e45a6 with an empty build folder, in ``/var/cache/oncilla-tr/rel101``, and the views were written from it::

    make signoff RELEASE=1
    make handoff
    make view_checks_damaged

``make signoff RELEASE=1`` took both levels to GDS at 12 threads and signed them off: SIGNOFF PASS tr_tile (27 passed) and SIGNOFF PASS oncilla_tr (29 passed), with the record check against ``runs/signoff.csv`` at 15 of 15 and 22 of 22 items and the levels check PASS. The lock check had no locked files beside the clone and reads N/A there, as in release 1.0. We call these runs tile-r9 and top-r7. Their final databases have the same checksums as tile-r8's and top-r6's, and the tile's views too, so the layout of release 1.0.1 is that of release 1.0; only the GDS files' time stamps differ. The top's layout logs repeat release 1.0's lines::

    [INFO FLW-0146] grid: 2 straps stop at their last landing outside a hardened block, 85 straps run past their end cuts
    [INFO RSZ-0032] Inserted 7528 hold buffers.              (tree stage)
    [INFO RSZ-0032] Inserted 11 hold buffers.                (after global routing)
    [INFO DRT-0199]   Number of violations = 6661.           (pass 0, then 1093, 608, 10, 0)
    [INFO FLW-0145] ECO: 1 slew drivers moved to SLVT, 0 pins over the slew limit left

The sign-off drew the same DRC windows as release 1.0 (282 of the top's 1,408, 36 of the tile's 70), so no new window was checked. The project's checks passed as in release 1.0 (XPROP, SCAN at both levels, SLVT share 9.6%, flat timing at the slow and fast corners, idle 2.1% of full load). ``make handoff`` ran beside them once the top's sign-off had finished.

==========================================  ==============  ==========
Step                                        Time            Threads
==========================================  ==============  ==========
both levels to GDS and both sign-offs       2 h 2 min       12
project checks, last in ``make signoff``    34.5 min        3 at once
whole ``make signoff RELEASE=1``            2 h 36 min
``make handoff`` with the view checks       10 min 24 s     8
``make view_checks_damaged``                7 min 35 s      1 a session
==========================================  ==============  ==========

Views built
-----------

Each folder's ``manifest.csv`` names the build folder ``/var/cache/oncilla-tr/rel101/build/LEVEL``, the layout's commit (the sign-off run's, ``build/signoff/commit``) and the views' commit, both 28e45a6. The top's folder, 218 MB (the tile's 138 MB)::

    oncilla_tr.gds                      GDS, copy of final.gds
    oncilla_tr.lef                      covering abstract, flow/abstract.tcl on final.odb
    oncilla_tr_MODE_CORNER_late.lib     timing model, late arcs, func and shift, slow typical fast
    oncilla_tr_MODE_CORNER_early.lib    timing model, early arcs, func and shift, slow typical fast
    oncilla_tr.v, oncilla_tr_pg.v       netlists without and with supplies
    oncilla_tr_CORNER.spef              sign-off's parasitics, slow typical fast
    oncilla_tr_func.sdc, _shift.sdc     mode constraints, written out with propagated clocks

The 24 models, both abstracts, the netlists and the SDC files, 34 files in all, are byte for byte those that the same scripts wrote from release 1.0's build before this run.

View checks
-----------

``make handoff``::

    PASS view_ports tr_tile
    PASS abstract tr_tile
    PASS timing_models tr_tile
    PASS view_ports oncilla_tr
    PASS abstract oncilla_tr
    PASS timing_models oncilla_tr

``make view_checks_damaged``, where each line passes only when its check failed on the damage::

    PASS view_ports_damaged tr_tile
    PASS abstract_damaged tr_tile: the check failed on clk
    removed_arc: FAIL as expected (eq_valid setup: FAIL, paths on one side only)
    delayed_arc: FAIL as expected (result_valid setup: model slack moved -20.0 ps, FAIL)
    PASS view_ports_damaged oncilla_tr
    PASS abstract_damaged oncilla_tr: the check failed on cfg_clk
    removed_arc: FAIL as expected (eq_valid setup: FAIL, paths on one side only)
    delayed_arc: FAIL as expected (cfg_req_ready setup: model slack moved -20.0 ps, FAIL)

The port check's damaged copies drop ``scan_en`` (tile) or ``test_mode`` (top) from the abstract and rename it in the first Liberty file; each run fails and names the pin. The abstract's damaged copy buries the first signal pin under an added obstruction. The model's damaged copies remove ``eq_valid``'s setup arc from the functional slow late library, and move a clock-to-output arc there by 20 ps.

Ports. 17 signal ports (4,317 bits) at the top and 16 (384) in the tile agree across the netlists, the abstract, the 12 Liberty files and both SDC files. The views of release 1.0 fail this check, since their Liberty gives VDD and VSS as plain inputs.

Abstract. Every port has one pin and every signal pin is reached from outside the outline on M5, the tile's ``clk`` from above. Obstructed share of the outline by layer:

======  ===========  ===========
Layer   Top          Tile
======  ===========  ===========
M1-M4   100%         100%
M5      99.904%      99.905%
M6      100%         86.695%
M7-M8   100%
M9      84.465%
======  ===========  ===========

The openings are the 4,317 signal pins on M5 and the 81 M9 straps at the top, and 383 pins on M5 and the M6 straps and clock pin in the tile. The release 1.0 abstract fails this check on every layer.

Timing models. The tolerance is 5 ps on each group's worst setup and worst hold slack, fixed before the first comparison. The largest difference over the modes, corners and checks of each group, model slack against netlist slack:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Group
     - Largest difference
     - Worst netlist slack in func (setup SS, hold FF)
   * - top ``eq_valid``
     - 1.09 ps
     - +125.1 ps, +8.8 ps
   * - top ``eq_data``
     - 1.33 ps
     - +268.8 ps, +19.6 ps
   * - top ``phase_code``
     - 0.81 ps
     - +186.3 ps, +72.0 ps
   * - top link inputs
     - 0.48 ps
     - +689.1 ps, +22.6 ps
   * - top link outputs
     - 0.41 ps
     - +909.0 ps, +21.6 ps
   * - top ``rst_n``, ``cfg_rst_n``
     - 1.31 ps (shift)
     - not compared
   * - top scan ports
     - 1.42 ps (shift)
     - not compared
   * - tile ``eq_valid``
     - 0.43 ps
     - +68.5 ps, +17.0 ps
   * - tile ``eq_data``
     - 0.44 ps
     - +329.4 ps, +5.0 ps
   * - tile broadcast
     - 0.47 ps
     - +14.6 ps, +12.7 ps
   * - tile ``result``, ``result_valid``
     - 0.42 ps
     - +254.8 ps, +40.6 ps
   * - tile scan ports
     - 0.41 ps (shift)
     - not compared

The full tables, one row a group, check, mode and corner, are ``runs/release-1.0.1-timing-models-oncilla_tr.csv`` and ``runs/release-1.0.1-timing-models-tr_tile.csv``, written by ``checks/timing_models.sh`` in this run. Before the models were measured again, the same check found the model's slack 15 to 50 ps better than the netlist's at the slow corner and up to 255 ps better for hold at ``cfg_req_ready`` and ``cfg_rsp_valid``.

Repeat on a new machine
-----------------------

The machine that made tile-r9 and top-r7 was replaced before the release was handed in, and its build went with it. We repeated the three commands on the new machine from a clean clone of 85a60e7 (this record's first commit, which changes only documents) in ``/var/cache/oncilla-tr/rel101b``. We call these runs tile-r10 and top-r8.

* ``make signoff RELEASE=1``, 2 h 15 min: SIGNOFF PASS tr_tile (27 passed) and oncilla_tr (29 passed), record check 15 of 15 and 22 of 22, levels PASS, and every project check PASS. The sign-off figures are those of release 1.0 to the last digit (``setup_slack_ns=0.013015 hold_slack_ns=0.002309`` at the top, ``0.00868`` and ``0.005044`` in the tile), as are the layout log lines above and the flat figures (setup +8.6 ps, hold +3.8 ps, insertion 461.1 ps and skew 78.4 ps at the slow corner).
* ``make handoff``, 9 min 22 s: the six view checks PASS, and both timing-model tables are byte for byte the CSV files committed here.
* ``make view_checks_damaged``, 6 min 34 s: every damaged copy failed, with the same lines as above.

The old machine's checksums were not kept, so this repeat is judged by the figures and tables and not byte for byte. Its manifests mark both commits ``-dirty`` because the run's own log files were written into the checkout, where ``git status`` lists them as untracked. No tracked file was changed.

Not checked
-----------

* No chip-level run has used the views. The timing-model check's shell is the only chip-level reading of the models.
* The timing models give scalar checks at the sign-off driver's slew, and the check compares each port group's worst slack, not every pin.
* ``rst_n`` and ``cfg_rst_n`` in func are bounded by a ``set_max_delay`` that ignores clock latency, which a model cannot carry, so the check lists them as not compared. The scan groups in func are left out of the functional models by design, and the check fails if a model has paths there.
* The abstract check takes the covered layers from the abstract itself, and the abstract keeps the minimum spacing around the M9 straps, not the wide-metal spacing.
* DRC and LVS are as in release 1.0 (see its record).
