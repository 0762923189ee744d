Run 021: make signoff from an empty build folder at 105b06e, release 1.2
=========================================================================

``make signoff`` in a fresh clone of 105b06e with an empty build folder (``build`` a link to a new
folder under ``/var/cache``), on 8 threads, on a new machine of the same kind as runs 014 to 019.
The clone was not moved while the command ran, and nothing was restarted: every stage, the views,
the project's checks and the sign-off run come from this one commit. 105b06e is the release's
commit. The command started at 14:56 and ended at 19:24 UTC (4 h 28 min), with SIGNOFF OPEN.

105b06e has the register file's read-address buffer tree in placement (runs/018) and uses the
routed ECO's default route, the router's incremental mode on the whole database
(``flow/eco_route.tcl``), as release 1.2 did at 45dcbb5 (runs/017). The held-net route that failed
run 019 is in the commit but chosen only by ``ECO_ROUTE=held``.

Figures by stage
----------------

Timing is the flow's own, with the SDC's derates and uncertainty, at SS for setup. The route and
ECO rows use extracted parasitics. Times are wall-clock, from the logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst / TNS (ps)
     - Hold worst, SS / FF (ps)
     - Run 019 setup / hold FF (ps)
     - Other
   * - Synthesis
     - 110,128 (sign-off's count)
     - not timed
     - not timed
     - not timed
     - 13,247 um2; 2 min
   * - Placement
     - not counted
     - +16.9 / 0 (the APB snapshot's path-delay group)
     - not repaired
     - +16.9 / not repaired
     - 228 read-address tree buffers, 1,840 spare cells and 92 ties; 5 min
   * - Scan and clock tree
     - 114,592
     - +10.3 / 0
     - +5.2 / +3.9
     - +10.3 / +3.9
     - 6 min
   * - Global route
     - 116,265
     - +6.1 / 0
     - +16.8 / -4.0
     - +6.1 / -4.0
     - no overflow; 15,363.9 um2; 12 min
   * - Detailed route, extracted
     - 116,265
     - -11.0 / -69.7
     - -13.3 / -9.3
     - -11.5 / -8.9
     - 0 violations after 6 iterations (35,561, 5,857, 4,302, 234, 29, 0); router 1 h 10 min, peak
       36.4 GB
   * - ECO, Vt swaps
     - 116,265
     - +16.4 / 0
     - +4.6 / -2.4
     - +6.4 / -2.0
     - 163 swaps for setup, 173 for hold; SLVT 18.8 %; 2 min
   * - ECO, routed
     - 116,440
     - +16.2 / 0
     - +9.3 / +8.9
     - +5.3 / +9.0 (held-net route)
     - 175 hold buffers, 3,997 in all, 15,376.7 um2; 348 nets rerouted; 1 h 47 min, peak 39.2 GB

Through global route the figures equal run 019's, built on another machine, as run 019's equalled
run 018's. From the detailed route on they differ (first iteration 35,561 violations against
36,297), as between earlier machines (README, Repeatability).

Setup before the ECO is still negative (-11.0 ps, on the first butterfly lane and the transform
control's ``rmw_value``), so item 3's aim of non-negative extracted setup before the ECO stages is
not met; the Vt swaps close it with 16.4 ps to spare. Trial 022 (runs/022) tried trees for the read
multiplexer's select nets to global route beside this run.

Routed ECO
----------

The repair put 175 hold buffers on the endpoints under the 10 ps target and left 348 nets to route,
173 of which had lost their wires in the repair's own incremental global route. The router then ran
three attempts over the whole database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers after iterations 0, 1, ...
     - End
   * - 1
     - 328, 169
     - DRT-1231 in iteration 2 at ``u_despreader.tag_turn[1]$_DFF_P_/SE`` (the pin of runs 016 and 017)
   * - 2
     - 505, 338
     - DRT-1231 in iteration 2 at ``u_est_mem0.wd_q[98]$_DFF_P_/SE``
   * - 3
     - 681, 502, 508, 339, 337, 333, then 333 to the end
     - routed

Each first and second iteration took 11.5 to 12 minutes at 36 to 39 GB. The stage allows three
attempts, and the third passed; a third stop would have failed the stage and the run. The router's
333 markers at the end are its own; the stage does not judge them, and sign-off's routing check
(0 violations, 0 shorts, 0 opens) and LVS (0 shorts, 0 opens) passed on the final database.

Project checks
--------------

Each passed after failing on its planted bad input:

* floorplan: 51.9 % synthesized over the core L, 55.6 % placed with taps, scan, buffers and spares,
  55.0 % without the spares;
* chains: 294 apb_clk flops, seven core_clk chains of 1,464 or 1,465 (10,544 scan flops);
* spare cells on the final database: 1,932 of 1,932 in place with their masters, tied and open,
  244.1 um2 of 15,377 um2 (1.59 %), clusters by quarter 20, 20, 34, 18;
* mutant replay: the 7 survivors match the unmutated design in every cycle of every run, and the
  control differs;
* scan shift through 8 chains (10,544 flops); four-state reset (6 outputs, 33 clock gates known);
  SLVT 18.7 % of 116,878 cells; register-file paths, worst setup +16.2 ps at SS;
* 3,997 hold buffers (1,375 driving a scan flop's SI, 246 a scan flop's D, 325 an SRAM input, 2,221
  a gate input);
* view read-back: every view loads, 0 of the abstract's 30 obstruction and 378 pin rectangles over
  the notch.

Sign-off
--------

The sign-off run (``signoff run --record`` inside ``make signoff``) took about 26 minutes and ended::

   PASS  routing      6 of 6 items passed, 1484 s
   OPEN  mutants      1 of 2 items passed, 1547 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: tool: ...]
   SIGNOFF OPEN pucch_rx (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

Every other check passed (lock, size, bench, structure, design, placement, coverage, equiv, frozen,
grid, crossings, lvs, parasitics, electrical, slack, corners, gatesim, macros, power, constrained,
clocks, exceptions, sdc, ir, drc, rtl, goals, faults). The only open item is the mutants row, a
tool row of ``signoff/pending``, for which ``make mutant-replay`` stands in.

Sign-off figures of the database (``runs/signoff.csv`` and the run's report):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 017 (45dcbb5)
     - Run 021 (105b06e)
   * - slack, setup func SS
     - +8.4 ps
     - +16.2 ps (``u_xform.u_ctrl.rf_raddr[26]`` to ``u_xform.u_ctrl.rmw_value[4]``); shift +580.0 ps
   * - slack, hold (func and shift)
     - +18.2 ps SS, +13.3 ps TT, +8.9 ps FF
     - +9.4 ps SS and +14.2 ps TT (``scan_in[3]`` to ``u_data_mem0.wd_q[122]``, scan input), +8.9 ps
       FF (``u_est_mem1.wd_q[18]`` to ``u_est_mem0.wd_q[17]``, scan input)
   * - output hold
     - +90.0 ps SS, +60.3 ps TT, +38.9 ps FF
     - +86.3 ps SS, +52.6 ps TT, +31.3 ps FF (``u_combiner.part_lo[0][10]`` to ``scan_out[5]``)
   * - output setup, func SS
     - not recorded here
     - +97.0 ps (``u_port_reset_sync.stage[1]`` to ``sym_tvalid``)
   * - rtl
     - 10,086 of 10,737 registers proved
     - 10,084 of 10,737 registers proved; 653 of 32,690 compare points on 20,000 random cycles, 0
       differences in 64 runs; ``u_desc_in.dec[36]`` never changed in them
   * - frozen
     - 141 cells added, 229 resized, 489 nets rerouted
     - passes: pins, pin order, outline, clock tree and logic unchanged; 175 cells added, 304
       resized, 0 moved, 0 removed, 550 nets rerouted
   * - electrical (slew)
     - worst 304.1 ps SS, 277.5 ps TT, 292.2 ps FF
     - 0 pins over; worst 293.8 ps SS, 292.8 ps TT, 307.5 ps FF against 320 ps
   * - clocks
     - 27.3 ps port skew at SS, clock-pin slew 43.1 ps at TT
     - 27.0 ps port skew at SS (44.4 ps allowed), clock-pin slew 45.0 ps at TT (60 ps allowed)
   * - goals
     - 46,469 um2, 23,447 cycles
     - 46,469 um2 against 46,470; 23,447 cycles against 24,000
   * - power, IR drop
     - 68.9 mW, 1.05 %
     - 68.87 mW at TT on the workload (15.0 mW clock, 1.1 mW leakage, 29.4 mW in the SRAMs' stated
       power); 1.04 % VDD, 1.05 % VSS (7.37 mV), at ``u_pass_mem1`` (estimates)
   * - DRC
     - 0 beyond the stock rules on 97 of 483 windows
     - 0 beyond the stock rules on 97 of 483 windows (41,527 markers in stock rules)
   * - LVS, routing
     - clean
     - clean: 0 shorts, 0 of 114,824 nets open; routing 0 violations, 576,133 um of wire,
       1,211,912 vias
   * - cell area
     - 15,403.1 um2
     - 15,395.8 um2, 116,878 placed cells

The hold aim of 6 ps (integration notes, Hold margin) is met at every corner in both modes, inside
and at the ports: 8.9 ps at FF and 9.4 ps at SS. Setup is met at +16.2 ps and slew at 307.5 ps.

What was not checked or not met
-------------------------------

* The mutants row stays a tool row (23 of 30), with the replay standing in.
* The rtl check rests in part on random cycles (653 compare points), and ``u_desc_in.dec[36]`` never
  changed in them.
* Extracted setup before the ECO stages is -11.0 ps, against item 3's aim of 0.
* The routed ECO's route is still a whole-die incremental route (1 h 47 min, 39.2 GB) that stopped
  twice on DRT-1231 at untouched scan-enable pins and passed at its last allowed attempt; it ends
  with 333 markers of its own, which the stage does not judge.
* DRC ran on 97 of the die's 483 windows, as the tool draws them.
* Peak memory of the sign-off run itself was not measured.
