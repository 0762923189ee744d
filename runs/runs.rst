Runs
====

One line a run. Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5 % derates and 27 ps
uncertainty, from the flow's own report of that stage. Area is the synthesized cell area without
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 0848035
     - synthesis, both rotator settings
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 13,200 (one rotator), 15,700 (two)
     - 001-first-synthesis.rst
   * - 002
     - cd373ed
     - detailed placement
     - -217.7
     - -78,787
     - not run
     - 13.55 % of tiles (RUDY estimate)
     - not run
     - 13,211
     - 002-first-placement.rst
   * - 003
     - cd373ed
     - detailed placement, synthesis buffers removed
     - -301.0
     - -155,565
     - not run
     - not run
     - not run
     - 13,211
     - 003-synthesis-buffers.rst
   * - 004
     - e02e1fe
     - detailed placement with setup repair
     - -43.9
     - -677
     - not run
     - not run
     - not run
     - 13,281
     - 004-placement-timing-repair.rst
   * - 005
     - 27e59fb
     - detailed placement with setup repair
     - -22.7
     - -481
     - not run
     - not run
     - not run
     - 13,281
     - 005-engine-and-sequence-paths.rst
   * - 006
     - cd373ed placement
     - global route (detailed route not finished)
     - -32.0
     - -666
     - +22.9 ps SS, +10.0 ps FF
     - 0
     - not run
     - 15,126 after the tree and repair
     - 006-backend-trial.rst
   * - 007
     - 2203106 to route, e8108f6 ECO
     - routed, filled, GDS and views
     - -4.8 (-26.6 before the ECO)
     - -4.8 (-388 before the ECO)
     - +7.3 ps SS, +0.2 ps FF
     - 0
     - 0 router violations
     - 14,955 after the tree and repair
     - 007-first-routed-run.rst
   * - 008
     - e8108f6 (run 007's database)
     - whole sign-off run, both modes
     - -4.76 (sign-off, func SS)
     - -4.76
     - +0.4 ps FF (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows
     - 14,986 placed
     - 008-first-signoff-run.rst
   * - 009
     - 422abb5
     - slew ECO, whole sign-off run
     - -4.76 (sign-off, func SS)
     - -4.76
     - +0.4 ps FF (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows
     - 14,986 placed
     - 009-eco-and-signoff.rst
   * - 010
     - fe1c247
     - whole sign-off run, committed constraints
     - -4.76 (sign-off, func SS)
     - -4.76
     - +0.4 ps FF (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows
     - 14,986 placed
     - 010-final-signoff-run.rst
   * - 011
     - 2203106 (run 007), trials on the flow of 242aedb
     - run 007 read again; four trials to the tree or global route
     - -57.6 at global route before repair (run 007); -11.7 after the tree (trial B-3)
     - -29 after placement (B-3)
     - not judged
     - 0 (A-3)
     - not run
     - 13,277 (run 007's synthesis)
     - 011-closure-trials.rst
   * - 012
     - 27babbc
     - ``make signoff`` from an empty build folder, whole sign-off run
     - +3.6 (sign-off, func SS)
     - 0
     - +2.8 ps FF (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows
     - 13,300 (synthesis), 15,149 placed
     - 012-closing-signoff-run.rst
   * - 013
     - b05a464
     - ``make signoff`` from an empty build folder, stopped in detailed routing
     - -35.1 at global route
     - not recorded
     - -1.4 ps FF at global route
     - 0
     - not run
     - 13,253
     - 013-outline-constants-issue-sign.rst
   * - 014
     - dc4ec79, bb26814 from the ECO on
     - ``make signoff`` from an empty build folder, whole sign-off run, SIGNOFF OPEN (mutants)
     - +3.2 (sign-off, func SS)
     - 0
     - +5.3 ps FF (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows
     - 13,315 (synthesis), 15,196 placed
     - 014-closing-signoff-run.rst
   * - 015
     - 9e957ce (rebuild of run 014), 5bb5166 and 267f4ab (trials)
     - rebuild to the first detailed-route iteration, trials to placement and global route
     - rebuild -1.6, trial 2 +3.2 at global route; trial 1 -83.2 after placement
     - trial 2 0 at global route
     - trial 2 -3.9 ps FF at global route
     - 0
     - not run
     - 13,315 (rebuild), 13,247 (trial 2)
     - 015-spares-and-synthesis-trials.rst
   * - 016
     - 47c5acc, d7ebc9b from the routed ECO on
     - ``make signoff`` from an empty build folder, whole sign-off run, SIGNOFF FAIL (rtl), mutants open
     - -13.6 extracted before the ECO, +8.5 (sign-off, func SS)
     - -59.9 before the ECO, 0 after
     - +5.6 ps FF, +12.1 TT, +16.5 SS (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows; LVS and routing clean
     - 13,247 (synthesis), 15,393 final (sign-off)
     - 016-closing-signoff-run.rst
   * - 017
     - 45dcbb5 from the routed ECO on, on run 016's build
     - routed ECO, finish, views, project checks, whole sign-off run: SIGNOFF OPEN, only the mutants row open
     - +8.4 (sign-off, func SS)
     - 0
     - +8.9 ps FF, +13.3 TT, +18.2 SS (sign-off)
     - 0
     - 0 markers beyond stock rules on 97 windows; LVS and routing clean
     - 13,247 (synthesis, run 016), 15,403 final (sign-off)
     - 017-routed-eco-and-signoff-at-45dcbb5.rst
   * - 018
     - 47b9369 with the read-address buffer tree (trial; the tree is in the flow from 86435b0)
     - global route; the detailed route was lost with the machine
     - +6.1 at global route (run 016 +3.2), +16.9 after placement
     - 0 at global route
     - -4.0 ps FF at global route
     - 0
     - not run
     - 13,247 (synthesis), 15,364 at global route
     - 018-read-address-tree-trial.rst
   * - 019
     - 86435b0 to 6eb9157, then 4aa5ecc from the routed ECO on
     - ``make signoff`` from an empty build folder on a new machine, with the read-address tree and the held-net ECO route: SIGNOFF FAIL (routing, drc: corner-to-corner spacing by the held-net route), mutants open
     - -11.5 extracted before the ECO, +5.3 (sign-off, func SS)
     - -60.8 before the ECO, 0 after
     - +9.0 ps FF, +12.8 TT, +10.7 SS (sign-off)
     - 0
     - 21 markers beyond stock rules on 97 windows (M2.S.6, M3.S.6); routing 71 markers; LVS clean
     - 13,247 (synthesis), 15,396 final (sign-off)
     - 019-closing-signoff-run.rst
   * - 020
     - 09f8cf4 working tree (held-net route), on run 019's stages up to the Vt-swap ECO
     - routed ECO with ``ECO_ROUTE=held`` only: stopped after 4 rounds with 149 markers on the changed nets
     - not timed
     - not timed
     - not timed
     - not run
     - router's checker: 71, 69, 120, 149 markers on the changed nets by round
     - not measured
     - 020-held-route-trial.rst
   * - 021
     - 105b06e (release 1.2)
     - ``make signoff`` from an empty build folder on a new machine, default routed ECO: SIGNOFF OPEN, mutants only
     - -11.0 extracted before the ECO, +16.4 after the Vt swaps, +16.2 (sign-off, func SS)
     - -69.7 before the ECO, 0 after
     - +8.9 ps FF, +14.2 TT, +9.4 SS (sign-off)
     - 0
     - 0 beyond stock rules on 97 windows; routing 0; LVS clean
     - 13,247 (synthesis), 15,396 final (sign-off)
     - 021-closing-signoff-run.rst
   * - 022
     - 105b06e working tree with the select-net trees (``RF_TREE_DEPTH=4``, in the flow, off, from the commit of this record)
     - global route (trial, beside run 021)
     - +4.5 at global route (run 021 +6.1); study on a fresh global route: first butterfly lane +25.5 (run 021 +13.1), design -11.5 (run 021 -2.4)
     - 0 at global route
     - -4.0 ps FF at global route
     - 0
     - not run
     - 13,247 (synthesis), 15,344 at global route
     - 022-select-decode-tree-trial.rst
   * - 023
     - 309a732 (``ECO_NEAR=0.5``), by hand, on run 021's Vt-swap database
     - routed ECO, held-net route with neighbours kept regular: stopped in round 1's second iteration
     - not timed
     - not timed
     - not timed
     - not run
     - router's first iteration: 3,585 markers, 13.5 min, about 30 GB
     - not measured
     - 023-held-route-neighbours-trial.rst
   * - 024
     - 0edfaba, continued at a67a9b1, 0eaceb8 and 8f12e16 (release 1.2) from the routed ECO's second round
     - ``make signoff`` from an empty build folder with the select-net trees: SIGNOFF FAIL at 0eaceb8
       (one pin's slew), SIGNOFF OPEN at 8f12e16 (mutants only)
     - +6.9 extracted before the ECO, +6.9 after the Vt swaps, +4.2 (sign-off at 8f12e16, func SS)
     - 0 before the ECO
     - +9.5 ps FF, +11.6 TT, +15.0 SS (sign-off at 8f12e16)
     - 0
     - 0 beyond stock rules on 97 windows; routing 0; LVS clean
     - 13,247 (synthesis), 15,380 final (sign-off)
     - 024-closing-signoff-run.rst
   * - 025
     - 1ddd09e (release 1.2), one commit, nothing continued
     - ``make signoff`` from an empty build folder with the setup swaps after the routed ECO: SIGNOFF
       OPEN (mutants only); the clock-tree stage's SRAM order found to change from process to process
     - +8.3 extracted before the ECO, +7.9 after the routed ECO, +8.6 (sign-off, func SS)
     - 0 before the ECO
     - +8.3 ps FF, +13.1 TT, +16.6 SS (sign-off)
     - 0
     - 0 beyond stock rules on 97 windows; routing 0; LVS clean
     - 13,247 (synthesis), 15,380 final (sign-off)
     - 025-closing-signoff-run.rst
   * - 026
     - 18fa32a, moved to bef7a07 (release 1.3) during the routed ECO, before any changed file was read
     - ``make signoff`` from an empty build folder on a new machine, with the views timed from the
       extracted parasitics and their arcs checked: SIGNOFF OPEN (mutants only)
     - +9.0 extracted before the ECO, +5.8 after the routed ECO, +8.7 (sign-off, func SS)
     - 0 before the ECO
     - +9.1 ps FF, +12.8 TT, +16.3 SS (sign-off)
     - 0
     - 0 beyond stock rules on 97 windows; routing 0; LVS clean
     - 13,247 (synthesis), 15,381 final (sign-off)
     - 026-views-from-extracted-parasitics.rst
