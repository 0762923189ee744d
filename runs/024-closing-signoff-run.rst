Run 024: make signoff from an empty build folder with the select-net trees, continued at two commits
====================================================================================================

Result: **SIGNOFF FAIL** on one pin's slew (electrical), with only that and the mutants row (a tool
row) not passed. Release 1.2 therefore stays 105b06e (run 021).

``make signoff`` in a fresh clone of 0edfaba with an empty build folder (``build`` a link to a new
folder under ``/var/cache``), on 8 threads, on the machine of runs 021 to 023. 0edfaba builds the
read multiplexer's select-net trees in placement (``RF_TREE_DEPTH`` = 4, trial 022's setting) and
lets the routed ECO retry the router up to six times after DRT-1231. The run was stopped twice, each
time after the routed ECO, and continued from the stage that had changed, as the issue's closing-run
item allows:

1. 0edfaba, 20:33 to 23:21 UTC: synthesis to the routed ECO, finish and the views. The routed ECO
   left 4.9 ps of hold at FF, under the 6 ps of the integration notes (Hold margin), and the run was
   stopped in the project's checks.
2. a67a9b1, 23:24 to 00:30: a second round of the routed ECO (``flow/eco_hold_round.tcl``, stage
   ``5_eco_hold``), which runs ``flow/eco_route.tcl`` once more on its own result. Its repair
   reported every endpoint at 10 ps or more, but left the 4.9 ps path as it was (5.2 ps after the
   reroute), and the run was stopped in the project's checks again.
3. 0eaceb8, from 00:32: the second round buffers each endpoint that the first round's extraction
   reads under 10 ps at its pin before its repair. Every later stage, the views, the project's checks
   and the sign-off run come from this commit.

Stages up to the first round of the routed ECO come from 0edfaba, and no script that they read
changed at the later commits (``make`` rebuilt only ``5_eco_hold`` and what follows it).

Figures by stage
----------------

Timing is the flow's own, with the SDC's derates and uncertainty, at SS for setup. The route and
ECO rows use extracted parasitics. Times are wall-clock, from the logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst (ps)
     - Hold worst, SS / FF (ps)
     - Run 021 setup / hold FF (ps)
     - Other
   * - Synthesis
     - 110,134 (the synthesis report)
     - not timed
     - not timed
     - not timed
     - 13,247.1 um2, as run 021
   * - Placement
     - not counted
     - +16.9 (the APB snapshot's path-delay group)
     - not repaired
     - +16.9 / not repaired
     - 356 tree buffers on 36 nets (15 read-address nets and 21 select nets of 72 to 288 loads),
       1,840 spare cells and 92 ties; 5 min
   * - Scan and clock tree
     - 114,693
     - +5.8
     - +5.1 / +3.9
     - +10.3 / +3.9
     - 8 min
   * - Global route
     - 116,204
     - +4.5
     - +17.3 / -4.0
     - +6.1 / -4.0
     - no overflow; 15,344.0 um2; 13 min
   * - Detailed route, extracted
     - 116,204
     - **+6.9**
     - -12.9 / -9.2
     - -11.0 / -9.3
     - 0 violations after 6 iterations (36,517, 5,684, 4,138, 250, 23, 0); router 1 h 16 min, peak
       37.3 GB
   * - ECO, Vt swaps
     - 116,204
     - +6.9
     - +5.1 / -2.3
     - +16.4 / -2.4
     - 24 swaps for setup, 202 for hold; SLVT 19.1 %; 2 min
   * - ECO, routed, first round
     - 116,401
     - +6.9
     - +15.5 / +4.9
     - +16.2 / +8.9
     - 192 hold buffers (197 new or resized cells), 388 nets rerouted, 4,017 hold buffers in all;
       one router attempt, 0 markers at the end; 44 min, router peak 40.1 GB
   * - ECO, routed, second round (a67a9b1, replaced)
     - 116,434
     - +4.6
     - +15.0 / +5.2
     - not run
     - 33 hold buffers from the repair, none on the 4.9 ps path; one router attempt, 0 markers; 53 min,
       router peak 39.8 GB
   * - ECO, routed, second round (0eaceb8)
     - 116,434
     - +4.7
     - +15.4 / +10.0
     - not run
     - 33 BUFx2 at the pins of the 33 endpoints under 10 ps, the repair none; 66 nets rerouted; one
       router attempt, 0 markers at the end; 48 min, router peak 39.8 GB

Through global route the figures equal those of trial 022 (runs/022), which ran the same
placement code on this machine: 114,693 cells and +5.8 ps after the tree, 116,204 cells and +4.5 ps
at global route, 15,344.0 um2.

Setup before the ECO stages
---------------------------

Extracted setup before the ECO stages is +6.9 ps (run 021: -11.0 ps), so the aim of non-negative
extracted setup before the ECO stages is met in this run. The worst extracted endpoints of the route
stage (``scripts/route_paths.tcl``, the route stage's SPEF at SS) are now::

   u_seq_gen.p5_sin[5]                   +6.9 ps   (u_seq_gen.p4_addr[2] through a slew-repair chain)
   u_xform.u_rf.entry[58]                +8.7 ps
   u_xform.u_rf.g_entry[13] clock gate   +9.3 ps
   first rotation lane, u_rot.sum_q[67]  +13.5 ps  (run 021: +16.5 ps)
   first butterfly lane, x_i[0][52]      +14.3 ps  (run 021: -11.0 ps on x_q[0][69])
   u_xform.u_ctrl.rmw_value              not among the worst 40 (run 021: -10.0 ps)

The trees took the select decode's repair chains off the first butterfly lane and ``rmw_value``,
which gained 25 ps and more after extraction. The twiddle paths, which the trial's study on a fresh
global route had put 9 ps lower, lost 3 ps after extraction. Global route read the design 2.4 ps
more pessimistically than the extraction (+4.5 ps against +6.9 ps), where run 021's read it 17.1 ps
more optimistically. The worst path now starts at the sequence generator's table address and runs
through three BUFx6f and two BUFx16f of slew repair, the same kind of chain one block over.

Routed ECO
----------

First round (``flow/eco_route.tcl``, 0edfaba). The repair found 196 endpoints under its 10 ps
target, inserted 192 hold buffers and left 388 nets to route, 191 of which had lost their wires in
its own incremental global route. The router then passed in one attempt, with no DRT-1231 stop::

   iterations 0 to 4:  326, 160, 157, 3, 0 markers (12 min 47 s, 12 min 26 s, 3 min 25 s, 4 min 10 s, 1 min 30 s)
   [INFO DRT-0267] elapsed time = 00:34:22, peak = 40141.62 (MB)

The stage took 44 minutes (run 021: 1 h 47 min in three attempts). Its extraction then read 4.9 ps
of hold at FF on one path that the repair had buffered for 10 ps: ``u_est_mem1.wd_q[126]`` to
``u_xform.u_twiddle.tw_i[11]`` (scan input), with 66 ps of clock skew against it (launch 144 ps,
capture 210 ps at FF) and two BUFx2 on it, one of them new. The next endpoint read 8.2 ps. The
repair's estimate of the new buffer's nets came from the global route, and the route gave 5 ps
less; the stage's own target (10 ps = 6 ps, plus 2.5 ps of run 016's gap, plus 0.7 ps of spread)
had allowed for 2.5 ps.

Second round at a67a9b1: the same stage once more on its own result, with that result's extracted
parasitics. Its repair found 33 endpoints under 10 ps, the worst the 4.9 ps path, inserted 33 hold
buffers and reported its worst endpoint at 10.0 ps; but none of the 33 lay on the 4.9 ps path
(the database after the round, instance by instance against the first round's), which the extraction
after the reroute read at 5.2 ps. The repair's estimate of that path had moved with no change on it.
Setup fell from 6.9 to 4.6 ps in the same round.

Second round at 0eaceb8: before its repair, each endpoint that the first round's extraction reads
under the 10 ps target, with at least 30 ps of setup slack, gets a BUFx2 at its pin. That gave 33
buffers, one at each of the 33 endpoints (4.9 to 10.0 ps), and the repair then found nothing to
add. The router passed in one attempt again::

   iterations 0 to 5:  392, 69, 68, 11, 11, 0 markers (12 min 27 s, 13 min 7 s, 3 min, 4 min 19 s, 2 min 34 s, 5 min 16 s)
   [INFO DRT-0267] elapsed time = 00:40:47, peak = 39797.50 (MB)

The extraction after it reads +10.0 ps of hold at FF and +15.4 ps at SS. Setup fell from 6.9 ps to
4.7 ps, on ``u_xform.u_ctrl.rf_waddr[6]`` into the clock gate of register-file entry 13 (+9.3 ps
after the route), which no new buffer touches: the router rerouted neighbours of the changed nets.
The stage reports 4,017 hold buffers, as its count takes only the repair's names; with the round's 33
(``eco_hold_buf_*``) the final database holds 4,050.

Project checks
--------------

The project's checks ran at 0eaceb8 on the final database and each passed after failing on its
planted bad input, among them the floorplan, the chains, the spare cells (1,932 of 1,932 in place,
244.1 um2 of 15,361 um2, 1.59 %, clusters by quarter 20, 20, 34, 18), the mutant replay, scan shift,
the reset x-check and the view read-back. Their full figures were not copied into this record.

Sign-off
--------

The sign-off run (``signoff run --record`` inside ``make signoff``, in the run's clone) ended::

   FAIL  electrical   11 of 13 items passed, 629 s
           fail slew/func/SS: 1 pins over; worst eco_hold_buf_1711785/A 0.3262 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst eco_hold_buf_1711785/A 0.3262 ns (at most 0.32)
   OPEN  mutants      1 of 2 items passed, 1497 s
   SIGNOFF FAIL pucch_rx (not signed off): 28 passed; failed: electrical; open: mutants

Every other check passed. The one pin over the slew limit is the input of one of the second
round's 33 buffers: they are inserted after the stage's slew repair (``repair_design`` runs before
``repair_timing`` in ``flow/eco_route.tcl``), so nothing repairs the slew of the net that now ends at
a buffer placed at the endpoint's cell. ``make signoff`` from the views on took 1 h 44 min, with a
peak of 40.8 GB (``/usr/bin/time``; this includes the second round's router).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 021 (105b06e, release 1.2)
     - Run 024
   * - slack, setup func SS
     - +16.2 ps
     - +4.7 ps (``u_xform.u_ctrl.rf_waddr[6]`` to the clock gate of register-file entry 13); shift
       +582.3 ps
   * - slack, hold (func and shift)
     - +9.4 SS, +14.2 TT, +8.9 FF
     - +15.4 ps SS, +12.3 ps TT (``u_xform.u_ctrl.table_entry`` to register-file entries, scan
       input), +10.0 ps FF (``u_despreader.sym_done`` to ``u_xform.u_ctrl.store_queue[238]``, scan
       input)
   * - output hold
     - +86.3 SS, +52.6 TT, +31.3 FF
     - +83.9 SS, +51.1 TT, +30.0 FF (``scan_out[5]``)
   * - electrical
     - 0 pins over
     - 1 pin over at SS (326.2 ps against 320 ps)
   * - frozen
     - 175 added, 304 resized, 550 nets
     - passes: 230 cells added, 218 resized, 0 moved or removed, 691 nets rerouted
   * - clocks
     - 27.0 ps port skew, 45.0 ps clock slew
     - 27.2 ps port skew, 47.3 ps clock-pin slew at TT
   * - power, IR drop
     - 68.87 mW, 1.05 %
     - 68.87 mW (15.0 mW clock, 1.1 mW leakage), 1.05 %
   * - DRC, LVS, routing
     - clean on 97 windows
     - 0 beyond the stock rules (41,888 stock markers), LVS and routing clean, 581,727 um of wire
   * - cell area
     - 15,395.8 um2
     - 15,379.9 um2, 116,872 placed cells

The hold aim of 6 ps is met at every corner in both modes (10.0 ps at FF), and extracted setup before
the ECO stages is +6.9 ps. Setup at sign-off (+4.7 ps) has less margin than run 021's.

What was not checked or not met
-------------------------------

* Sign-off fails on one pin's slew, at the input of a buffer that the second round of the routed ECO
  inserted after its slew repair. The fix (a slew repair after the insertion, or no buffer where the
  net's slew is near the limit) is not written or run.
* The run is not one commit from synthesis to sign-off: it was continued twice from the routed ECO,
  at a67a9b1 and 0eaceb8; the stages before the routed ECO's second round read no file that changed.
* Setup fell from +6.9 ps to +4.7 ps in the second round of the routed ECO, on a path that no new
  buffer touches; that was not studied.
* The flow's stage report counts only the repair's hold buffers (4,017), not the second round's 33.
* ``runs/signoff.csv`` stays run 021's, since this run is not the release.
* Mutants stay a tool row (23 of 30); DRC ran on the 97 windows that the tool drew.
