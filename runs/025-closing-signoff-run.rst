Run 025: make signoff from an empty build folder at one commit, with setup swaps after the routed ECO
=====================================================================================================

Result: **SIGNOFF OPEN** at 1ddd09e, with 29 checks passed and only the mutants row (a tool row)
open. 1ddd09e is release 1.2's commit from this run on (it was 8f12e16, run 024, a run continued at
three commits). This is the issue's closing run: one commit, one ``make signoff``, nothing continued.

``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of 1ddd09e with an empty build
folder (``build`` a link to a new folder under ``/var/cache``), on the machine of runs 021 to 024,
from 06:50 to 11:58 UTC (5 h 08 min, peak 41.0 GB by ``/usr/bin/time``). The clone was not moved
and the run was not stopped or continued: every stage, the views, the project's checks and the
sign-off run come from this one commit.

1ddd09e is run 024's flow (release 1.2 at 8f12e16) with one new stage and two stops:

* ``5_eco_setup`` (``flow/eco_setup.tcl``), after the routed ECO's second round: Vt swaps to a
  faster flavour on every cell of a path under 8 ps of setup at SS, read on the second round's
  database with its own extracted SPEF. A cell is swapped only if every output keeps 20 ps of hold,
  and a pass that takes the worst hold at SS or FF under the lower of its value before the stage and
  9 ps is undone. No cell or wire moves. On run 024's second-round database (trial t26) it made 44
  swaps and took setup from +4.2 to +13.9 ps with hold unchanged.
* The routed ECO's rounds and the new stage stop on a pin over the slew limit on their extracted
  result (run 024's only logged it). The new stage's stop was seen to fail on a planted weak driver
  (``test-eco-setup-slew``, commit e6f9cfe, by hand on run 024's database: 72 pins over, no
  database written); the rounds' stop was not seen to fail on a bad input.
* The stage report counts the second round's ``eco_hold_buf_*`` among the hold buffers.

The run was started before the clock-tree finding below, so its commit still has the clock-tree
stage's SRAM order that changes from one process to the next (fixed at d0a0307, after the run).

Figures by stage
----------------

The flow's own timing, with the SDC's derates and uncertainty, at SS for setup; the route and ECO
rows use the flow's extracted parasitics. Hold buffers are the stage report's count (from this
commit on it includes the second round's ``eco_hold_buf_*``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst (ps)
     - Hold worst, SS / FF (ps)
     - Run 024 setup / hold FF (ps)
     - Other
   * - Synthesis
     - 110,134
     - not timed
     - not timed
     - not timed
     - 13,247.1 um2; byte-identical netlist to run 024's
   * - Scan and clock tree
     - 114,693
     - +5.8
     - +5.1 / +3.9
     - +5.8 / +3.9
     - 2,989 hold buffers
   * - Global route
     - 116,204
     - +4.5
     - +17.3 / -4.0
     - +4.5 / -4.0
     - 15,344.0 um2; 29 min from the start of the run
   * - Detailed route, extracted
     - 116,204
     - **+8.3**
     - -13.2 / -9.4
     - +6.9 / -9.2
     - 0 violations after 9 iterations (36,372, 5,845, 4,467, 176, 9, 6, 1, 1, 0); router 1 h 18 min,
       peak 37.0 GB
   * - ECO, Vt swaps
     - 116,204
     - +8.3
     - +4.8 / -2.5
     - +6.9 / -2.3
     - 71 swaps for setup, 205 for hold; SLVT 19.1 %; 3 min
   * - ECO, routed, first round
     - 116,395
     - +7.8
     - +16.4 / +4.5
     - +6.9 / +4.9
     - 191 new or resized cells, 377 nets rerouted; DRT-1231 on ``u_despreader.tag_turn[1]`` SE (the
       pin of run 016's stops) in attempt 1, then attempt 2 ended with 171 router markers after 64
       iterations (see Routed ECO); about 1 h 20 min, peak 40.0 GB
   * - ECO, routed, second round
     - 116,438
     - +7.9
     - +16.6 / +9.4
     - +4.2 / +9.5
     - 43 BUFx2 at the pins of the 43 endpoints under 10 ps, 0 slew misses after them; 86 nets
       rerouted; DRT-1231 on ``u_xform.u_ctrl.store_a[3]`` SE in attempt 1, attempt 2 ended with 78
       router markers; 4,054 hold buffers in all
   * - ECO, setup swaps (new)
     - 116,438
     - **+8.6**
     - +16.6 / +9.4
     - not in run 024
     - 11 candidates, 6 swapped in one pass, none undone; 0 pins over the slew limit


Does the build repeat?
----------------------

Run 025 builds the same stages as run 024 on the same machine at the same thread count: no script
that the stages up to the routed ECO's first round read differs between 0edfaba and 1ddd09e but
the stage report, which writes only its report. Compared file by file:

* ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb`` and ``3_scan.odb`` are byte-identical to run
  024's (md5).
* ``4_cts.odb`` differs, and so does every database after it, although the clock-tree and
  global-route reports are identical line by line (114,693 cells and +5.8 ps after the tree,
  116,204 cells, +4.5 ps and hold -4.0 ps at FF at global route). Written out as DEF, the two
  clock-tree databases differ in two lines only: the pin order of the tree nets
  ``clknet_1_0_0_core_clk_regs`` and ``clknet_2_1_0_core_clk_regs``, on each of which two SRAM
  clock buffers swap places.
* The detailed route then differs: the router's iterations left 36,372, 5,845, 4,467, 176, 9, 6, 1,
  1 and 0 violations (1 h 18 min), against run 024's 36,517, 5,684, 4,138, 250, 23 and 0
  (1 h 16 min); extracted setup +8.3 ps against +6.9 ps, hold -13.2 / -9.4 ps at SS / FF against
  -12.9 / -9.2 ps. After the Vt swaps (71 for setup and 205 for hold, against 24 and 202): setup
  +8.3 against +6.9 ps, hold +4.8 / -2.5 ps against +5.1 / -2.3 ps.

The cause is in the clock-tree stage (``flow/cts.tcl``). It lists the SRAMs in a Tcl array keyed
by odb object handles, whose names hold the objects' memory addresses, and hangs each SRAM's clock
buffer on the register tree in the order of ``array names``, which follows those addresses. The
logs show another order in each run: run 024 hung them as pass1, pass0, data0, data1, est1, est0,
run 025 as pass0, est1, est0, pass1, data1, data0. The buffers' database order and the two nets' pin
order follow, and the detailed router, which is sensitive to that order, builds another route. So
the stages read the host after all, through memory addresses, and the spread between rebuilds on
other machines that the README put down to the router (runs 014, 019 and 021) has this cause at
least in part; the array has been in the stage since it was written (e6e189c). Nothing else in the
stages reads the clock, the host name or the process (searched: ``clock``, ``hostname``, ``nproc``,
``pid``, random generators; the one seeded generator is in the scan-shift check).

Commit d0a0307 (after this run) keeps the SRAMs in a list in the database's order. Trial t27, at 4
threads, ran ``make cts`` twice from run 025's ``3_scan.odb`` in two folders, then ``make grt`` on
each: both ``4_cts.odb`` files are byte-identical (8 min, 2.3 GB each), and so are both
``5_1_grt.odb`` files (13 min, 3.3 GB each). The clock-tree report equals run 025's. Two detailed
routes from one global-route database were not run after the fix (each takes about 80 minutes at
37 GB, and the machine holds one); run 015 found that two detailed routes of one database gave the
same iterations. A full build of d0a0307 was not run, so it is not shown that the whole flow now
repeats, nor how a build of it compares with this run's figures, which the changed SRAM order will
move.

Between runs 024 and 025 the figures that the flow depends on moved by up to 1.4 ps of setup and
0.3 ps of hold before the ECO stages; the margins below are read against that.


Routed ECO
----------

Both rounds hit DRT-1231 once, each on a scan-enable pin that the round had not touched, and each
passed on its second attempt, as the stage allows. Each attempt is another whole-die route
(iterations of about 12 minutes at 37 to 40 GB): item 4 of the issue stays open.

Neither round ended with zero router markers. The first round's second attempt kept 171 from its
second iteration to its 64th: 127 on clock-tree nets (metal spacing on M1 and M2 against the supply
rails, the double spacing of the tree's non-default rule, as in runs 016 and 017), 29 shorts and a
few spacing and end-of-line markers on M2 and M3 between new hold-buffer nets (``net11xxx``) and
routed neighbours, and spacing between the freed scan-enable net ``net6613`` and the rails. The
second round's router started from 94 and ended at 78. The stage does not judge the router's own
markers (it did not in run 024 either, which ended at 0). Sign-off's routing check, which runs the
router's checker afresh with the technology LEF's rules and traces every wire, found 0 violations
and 0 shorts on the final database, and its DRC found no marker beyond the stock rules; LVS is
clean. Which of the router's markers are artefacts of its own checker was not read marker by marker.

The setup swaps after the second round met 8 ps in one pass: 6 swaps took setup from +7.9 to
+8.6 ps with hold unchanged.


Project checks
--------------

From the log of ``make signoff`` (the make ended with exit status 0): every check of the project
passed after failing on its planted bad input.

* floorplan: 51.9 % starting utilization over the L; 55.6 % after placement with the spares, 55.0 %
  without;
* spare cells: 1,932 of 1,932 (1,840 cells and 92 ties) in place with their masters, 244.1 um2 of
  15,361 um2 of standard cells (1.59 %), clusters by quarter 20 / 20 / 34 / 18;
* hold buffers (``make hold-buffers``, which counts the repair's names only): 4,011, 322 of them on
  SRAM inputs, 1,335 on scan inputs; with the second round's 43 the final database holds 4,054;
* SLVT share 19.0 % (limit 25 %); register-file paths: worst setup +14.6 ps at SS;
* chains, scan shift, reset x-check, mutant replay and the views' read-back as in run 024.

``test-eco-setup-slew`` is not part of this commit's ``make signoff`` (it came at e6f9cfe); it was
run by hand on run 024's database (above).


Sign-off
--------

The sign-off run (``signoff run --record`` inside ``make signoff``) ended::

   PASS  frozen       5 of 5 items passed, 235 s
   PASS  slack        39 of 39 items passed, 516 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1301 s
   OPEN  mutants      1 of 2 items passed, 1352 s
   SIGNOFF OPEN pucch_rx (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

``runs/signoff.csv`` is this run's record.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 024 at 8f12e16
     - Run 025 at 1ddd09e (release 1.2)
   * - slack, setup func SS
     - +4.2 ps
     - **+8.6 ps** (``u_combiner.seed[3]`` to ``u_combiner.newton_lo[22]``); shift +582.1 ps
   * - slack, hold (func and shift)
     - +15.0 SS, +11.6 TT, +9.5 FF
     - +16.6 ps SS, +13.1 ps TT (register-file entries, scan input), **+8.3 ps FF** (``re_tdata[26]``
       to ``u_re_in.in_data[26]``)
   * - output hold
     - +83.4 SS, +50.8 TT, +29.9 FF
     - +82.9 SS, +50.7 TT, +30.5 FF (``scan_out[5]``)
   * - electrical
     - 0 pins over; worst slew 297.4 ps
     - 0 pins over; worst slew 300.0 ps at SS, 242.8 ps at TT, 253.8 ps at FF against 320 ps
   * - frozen
     - 230 added, 218 resized, 691 nets
     - passes: 234 cells added, 228 resized, 0 moved or removed, 731 nets rerouted
   * - clocks
     - 27.4 ps port skew, 47.3 ps clock slew
     - 28.5 ps port skew at SS (mean 296.6 ps at the 266 core_clk port registers), 47.3 ps at TT
   * - power, IR drop
     - 68.87 mW, 1.05 %
     - 68.86 mW (15.04 mW clock, 1.11 mW leakage), 1.05 % (7.37 mV on VSS)
   * - DRC, LVS, routing
     - 0 beyond stock on 97 windows
     - 0 beyond the stock rules (41,803 stock markers), LVS and routing clean, 579,153 um of wire
   * - rtl
     - 10,080 of 10,737 proved
     - 10,080 of 10,737 registers proved, the rest on 64 random runs with no difference
   * - cell area
     - 15,379.9 um2
     - 15,380.2 um2, 116,876 placed cells

The hold aim of 6 ps is met at every corner in both modes, inside the block and at its ports
(+8.3 ps at FF), and setup at sign-off is +8.6 ps, over the 5 ps aim and over the 1.4 ps of spread
between runs 024 and 025 before the ECO stages.


What was not checked or not met
-------------------------------

* The routed ECO still routes the whole die, and each DRT-1231 stop costs another whole-die route:
  both rounds needed a second attempt here (item 4). The router ended with 171 and 78 markers of
  its own, which the stage does not judge; sign-off's routing, DRC and LVS checks passed.
* The run's commit still has the clock-tree stage's address-dependent SRAM order, fixed at d0a0307
  after the run; a build of d0a0307 was not run, so it is not shown that the flow now repeats from
  end to end, and its figures will differ from this run's.
* The rounds' own slew stop (``flow/eco_route.tcl``) was not seen to fail on a bad input; the setup
  stage's was.
* Mutants stay a tool row (23 of 30). DRC covers the tool's draws only: a second draw on this
  GDS after the run (``signoff run --only drc --seed 2 -j 6`` in the run's clone, its own output
  folder: PASS, 97 windows, 0 markers beyond the stock rules, 44,610 stock markers in 19 rules,
  637 s, 4.5 GB) shares 28 windows with the run's (``scripts/drc_window_overlap.py``), so 166 of
  483 windows were checked and 317 were not.
* Integration notes: Clock insertion, Hold margin and Spare cells were updated to this run; Port
  timing, Scan, Abstract, Power and Register-file paths still give run 024's figures.

