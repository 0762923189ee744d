Run 026: make signoff with the timing views written from the extracted parasitics
===================================================================================

Result: **SIGNOFF OPEN** at bef7a07 (release 1.3), with 29 checks passed and only the mutants row (a
tool row) open. The hand-off models now agree with the routed block within 0.5 ps on every arc
checked.

Cause and fix
-------------

Every views session ran ``extract_parasitics`` on the final database and never read the SPEF back.
OpenROAD's extraction fills the database, not the timer, so each corner's Liberty model and each
mode's hand-off SDC was timed from cell delays and pin loads alone, the clock tree's wires included.
The route and ECO stages, ``scripts/port_slack.tcl`` and sign-off all read the SPEF back; the views
stage was the only session that timed the routed design without it. ``make check-views`` compared
only the models' pin names with the abstract, so it passed such a model.

Commit b6ec9c4 writes each views session's extraction and reads it back before ``read_sdc``, and
the model sessions read it once more after the SDC, because a load set after the SPEF is timed
without it until the SPEF is read again. ``make check-views`` now times each corner's model alone in
OpenSTA inside a wrapper, and the routed block at the same corner from the final database with a
fresh extraction, with one harness on both sides: input delay 0 on ``re_tdata``, output delay 0 on
``sym_tvalid``, a propagated ``core_clk`` with no uncertainty, no derate and no input slew, and the
SDC's 12 fF on ``sym_tvalid``. It fails when the model's slack on the ``sym_tvalid`` clock-to-output
arc, or on the worst ``re_tdata`` setup or hold arc, is more than 2 ps off the block's.
``test-check-views`` writes an SS model as the stage did before
(``tests/faults/model_without_parasitics.tcl``) and shows the check failing on it, and on a missing
reference.

Trial t04 ran the new views stage and the check on this run's detailed route (``5_route.odb`` taken
as the final database) at SS. Slack of each arc with the harness above, in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - Routed block
     - Model as written before
     - Model with the SPEF read back
   * - ``sym_tvalid`` clock to output (setup slack)
     - 289.1
     - 453.8 (+164.7)
     - 289.5 (+0.5)
   * - Worst ``re_tdata`` setup
     - 989.4
     - 926.6 (-62.8)
     - 989.4 (0.0)
   * - Worst ``re_tdata`` hold
     - -189.5
     - -128.1 (+61.3)
     - -189.5 (0.0)

The models as written up to release 1.2 were optimistic where it matters at the chip: the
``sym_tvalid`` arc 165 ps short, and the ``re_tdata`` hold requirement 61 ps small against the
block's 8.3 ps of input hold at FF. Trial t02, on the clock-tree database with placement parasitics
on both sides, agreed within 0.8 ps and showed that ``write_timing_model`` leaves the SDC's derates
and uncertainty out of the arcs; the check therefore times the block without them. The remaining
error comes from the model's load tables: 12 fF falls between the table's 11.52 and 23.04 fF
points.

The run
-------

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone with an empty build folder
(``build`` a link to a new folder under ``/var/cache``), on a new machine (15 cores, 47 GB), from
19:25 to 00:59 UTC (5 h 34 min, peak 41.4 GB by ``/usr/bin/time``). It started at 18fa32a. At 21:45, during the routed ECO's first
round, the clone was fast-forwarded to bef7a07, which adds this fix, the interface documents'
corrections and the mutants row's new attempt. Between the two commits no file that a stage up to
the final database reads differs: the changes are ``flow/views.tcl``, the check recipes of
``flow/backend.mk`` (run by a sub-make after the views), ``scripts/view_arcs.tcl``,
``tests/faults/model_without_parasitics.tcl``, ``signoff/pending`` and documents. So every stage
ran from files identical at both commits, and the views, the project's checks and the sign-off run
from bef7a07. bef7a07 is release 1.3's commit.

Figures by stage
~~~~~~~~~~~~~~~~

The flow's own timing, with the SDC's derates and uncertainty, at SS for setup; from the detailed
route on, with the flow's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst (ps)
     - Hold worst, SS / FF (ps)
     - Run 025 setup / hold FF (ps)
     - Other
   * - Scan and clock tree
     - 114,693
     - +5.8
     - +5.1 / +3.9
     - +5.8 / +3.9
     - 2,989 hold buffers; database byte-identical to trial t27's
   * - Global route
     - 116,204
     - +4.5
     - +17.3 / -4.0
     - +4.5 / -4.0
     - database byte-identical to trial t27's; 33 min from the start
   * - Detailed route, extracted
     - 116,204
     - **+9.0**
     - -12.7 / -9.0
     - +8.3 / -9.4
     - 0 violations after 8 iterations (36,606, 5,793, 4,589, 232, 9, 1, 1, 0); router 1 h 27 min,
       peak 36.7 GB
   * - ECO, Vt swaps
     - 116,204
     - +5.8
     - +5.3 / -2.1
     - +8.3 / -2.5
     - 37 swaps for setup, 207 for hold; SLVT 19.1 %
   * - ECO, routed, first round
     - 116,389
     - +5.8
     - +15.9 / +4.9
     - +7.8 / +4.5
     - 185 new or resized cells, 364 nets rerouted; no DRT-1231; router iterations 313, 182, 175,
       4, 0
   * - ECO, routed, second round
     - 116,449
     - +5.8
     - +16.3 / +9.1
     - +7.9 / +9.4
     - 60 BUFx2 at the pins of the 60 endpoints under 10 ps, 0 slew misses after them; 120 nets
       rerouted; no DRT-1231; router iterations 110, 70, 71, 10, 10, 0; peak 39.9 GB
   * - ECO, setup swaps
     - 116,449
     - **+8.7**
     - +16.3 / +9.1
     - +8.6 / +9.4
     - 25 candidates, 25 swapped in one pass, none undone; 0 pins over the slew limit

The Vt swaps took setup from +9.0 to +5.8 ps: their hold swaps cost setup, and the setup pass stops
at its 5 ps aim. The swaps after the routed ECO brought it back to +8.7 ps.

Unlike runs 016 to 025, neither routed ECO round stopped on DRT-1231, and both ended with 0 router
violations. The rounds still route over the whole die (first round 47 min, second 1 h 03 min,
37 to 40 GB).

Sign-off
~~~~~~~~

``signoff run --record`` at the end of the same ``make signoff``: SIGNOFF OPEN, 29 passed, open:
mutants (23 of 30, the tool row); not applicable: antenna, rebuilt, levels, record.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 026
     - Run 025
   * - Setup, func SS
     - +8.7 ps (``u_xform.u_ctrl.rf_waddr[6]`` to a register-file entry's clock-gate enable)
     - +8.6 ps
   * - Setup, shift SS
     - +582.1 ps
     - +582.1 ps
   * - Hold SS / TT / FF, both modes
     - +16.3 / +12.8 / +9.1 ps (FF: ``u_data_mem1.wd_q[126]`` to the SRAM's ``wd_in[126]``)
     - +16.6 / +13.1 / +8.3 ps
   * - Output hold SS / TT / FF
     - +83.2 / +50.4 / +29.1 ps
     - +82.9 / +50.7 / +30.5 ps
   * - Worst slew SS / TT / FF (limit 320 ps)
     - 295.5 / 248.9 / 258.3 ps
     - 300.0 / 242.8 / 253.8 ps
   * - ``core_clk`` port skew SS / TT / FF (limit 44.4 ps), mean arrival
     - 28.1 / 25.9 / 25.2 ps, 296.9 / 231.8 / 197.7 ps
     - 28.5 / 26.0 / 25.2 ps, 296.6 / 231.4 / 197.3 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 47.3 ps
     - 47.3 ps
   * - ``[frozen]``
     - 245 added, 241 resized, 747 nets rerouted, none moved or removed
     - 234, 228, 731
   * - Power on the workload (estimate)
     - 68.87 mW (clock 15.04, leakage 1.11)
     - 68.86 mW
   * - IR drop (estimate)
     - 1.05 % (7.37 mV, VSS)
     - 1.05 % (7.37 mV)
   * - DRC, 97 of 483 windows
     - 0 beyond the stock rules (41,958 stock markers)
     - 0 (41,803)
   * - Routing, LVS
     - 0 violations, 0 shorts, 0 opens; wire 579,118 um
     - clean; 579,153 um
   * - Cell area, placed cells
     - 15,381.0 um2, 116,887
     - 15,380.2 um2, 116,876

The project's checks in the same run all passed, each after failing on its bad input: spare cells
(1,932 in place, 244.1 um2, 1.59 %, quarters 20 / 20 / 34 / 18), chains, floorplan, mutant replay,
scan shift (8 chains, 10,544 flops), four-state reset (6 outputs, 33 clock gates), SLVT 19.0 %,
register-file paths (worst setup +8.7 ps at SS on write port 1's gate enable, worst hold +42.0 ps at
FF), hold buffers (4,005 of the repair, 322 on SRAM inputs, and 60 ``eco_hold_buf``), the view
read-back with the new arc check (9 arcs at most 0.5 ps off; the planted SS model without
parasitics 165.0, 64.1 and 62.7 ps off), and the setup stage's slew stop (72 pins over on the
planted weak driver). ``make signoff`` exited 0.

The hand-off functional SDC, written at TT with the SPEF read, holds the reference registers that
sign-off picked at TT (``u_apb_regs.u_alloc_events.u_sync.sync_out[12]`` for the APB budgets and
``u_xform.g_lane[0].u_bfly.z2_data[33]`` for the core's). Sign-off picks other registers at SS
(``u_apb_regs.paddr_q[10]``, ``u_xform.u_ctrl.rf_load_data[10]``) and FF, each nearest its own
corner's mean.

Repeatability
~~~~~~~~~~~~~

This machine is not run 025's. Run 026's ``4_cts.odb`` (md5 ebeb0675) and ``5_1_grt.odb`` (md5
3eb8b01e) are byte-identical to those of trial t27, which ran at 4 threads on run 025's machine
from run 025's scan database after the SRAM-order fix. Trial t03 ran the clock-tree stage again at
8 threads on run 026's scan database: identical again. The synthesized netlist could not be
compared with run 025's, whose build folder went with that machine, but identical clock-tree
databases from the two scan databases imply that the stages before agreed. The detailed route
differs from run 025's (36,606 against 36,372 violations after the first iteration), as the SRAM
order that run 025 happened to draw differs from the database's.

Not checked
~~~~~~~~~~~

* The detailed route and the stages after it were not built twice, so their repeatability is not
  shown.
* The arc check compares three arcs of each model (the ``sym_tvalid`` clock-to-output arc and the
  worst ``re_tdata`` setup and hold), not every arc.
* DRC ran on the tool's 97 windows; a second draw (``signoff run --only drc --seed 2``, 819 s on 6
  cores) also passed, with 0 markers beyond the stock rules (44,699 stock markers), and shares 28
  windows with the run's (``scripts/drc_window_overlap.py``), so 166 of the die's 483 windows were
  checked.
