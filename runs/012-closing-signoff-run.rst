Run 012: the closing make signoff from an empty build folder
=============================================================

``make signoff`` in a fresh clone of commit 27babbc, with an empty build folder, as one command on
8 threads: synthesis, floorplan, placement, scan, clock tree, global and detailed routing, the ECO,
fill and GDS, the hand-off views, the project's own checks and the whole sign-off run with
``--record``. A first start of the same command at commit a866b9d stopped at detailed routing
(DRT-0509, ``-bottom_routing_layer`` is no longer an option of ``detailed_route``). Its stages up to
global route gave the same figures as this run.

Against run 007 the RTL has the three changes named in the README (duplicate request stages,
registered butterfly masks, constant low bits of M), and the flow has the margins of run 011.

Figures by stage
----------------

Timing is the flow's own, with the SDC's derates and uncertainty: setup at SS, hold at SS and FF.
The route and ECO rows use the SPEF that the route stage extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst / TNS (ps)
     - Hold worst, SS / FF (ps)
     - Run 007 setup worst (ps)
     - Other
   * - Synthesis
     - 110,604
     - not timed
     - not timed
     - not timed
     - 13,300 um2
   * - Placement
     - 106,733
     - +6.5 / 0
     - not repaired
     - -12.4
     - 7,886 cells to LVT, 16.7 % SLVT (cells counted at that step)
   * - Scan and clock tree
     - 112,243
     - +4.9 / 0
     - +8.3 / +4.8
     - -16.6
     - 10,641 scan flops in 8 chains (294, then 6 x 1,478 and 1,479), 2,350 hold buffers
   * - Global route
     - 113,462
     - +3.7 / 0
     - +12.3 / +9.8
     - -28.4
     - setup repair from -88.6 ps on 574 endpoints, 533 more hold buffers, no overflow
   * - Detailed route, extracted
     - 113,462
     - -0.1 / -0.1
     - -6.3 / -2.4
     - -26.6
     - 0 violations after 9 iterations (36,193, 5,581, 4,291, 197, 4, 3, 2, 2, 0)
   * - ECO (Vt swaps)
     - 113,462
     - +3.6 / 0
     - +3.3 / +2.9
     - -4.8
     - 23 swaps for setup, 14 for hold, 1 of 2 slew drivers; 19.2 % SLVT

Extracted setup came within 3.8 ps of global route, so the global-route margin of 15 ps was not
needed in full. Hold lost 18.6 ps at SS and 12.2 ps at FF between global route and extraction, so
the 10 ps hold margin at global route still leaves the ECO a few endpoints.

Sign-off
--------

The whole command took 2 hours 32 minutes 44 seconds, with a peak of 36.4 GB in detailed routing,
and exited non-zero. Its last lines::

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 46525 (at most 46470)
   PASS  faults       2 of 2 items passed, 24 s
   SIGNOFF FAIL pucch_rx (not signed off): 24 passed; failed: slack, electrical, goals; open: mutants;
   not applicable: lock, frozen, antenna, rebuilt, levels, record
   make: *** [Makefile:33: signoff] Error 1

.. list-table::
   :header-rows: 1

   * - Check
     - Run 010
     - Run 012
   * - slack, setup func SS
     - -4.76 ps
     - +3.6 ps; the check fails only on the pending row that no longer covers anything
   * - slack, hold FF
     - +0.4 ps
     - +2.8 ps
   * - electrical (slew)
     - 7 pins at SS, worst 364 ps
     - 35 pins at SS, worst 469 ps; 14 at TT
   * - rtl
     - random runs differ on ``noise_count``
     - 7 of 7
   * - goals (die area)
     - not a limit then
     - 46,525 um2 against 46,470
   * - mutants
     - 23 of 30
     - 23 of 30
   * - power, IR drop
     - 69.6 mW, 1.14 %
     - 69.9 mW, 1.07 % (estimates)

The project's own checks all passed, and each failed on its planted bad input first: floorplan and
chain checks, scan shift through 8 chains (10,641 flops), four-state reset (6 outputs, 33 clock
gates), SLVT 19.0 %, register-file paths (worst setup +3.6 ps at SS), 2,883 hold buffers (140 on
SRAM inputs), and the read-back of every hand-off view.

The slew misses sit on two nets. ``_172114_``, an INVx1 in LVT whose input is a tie cell, drives 25
AO21 inputs of a net held at 1 and reaches 447 ps at its own output and 469 ps at the far loads.
The flow's repairs and the ECO left it as it was. A second net reaches 320 to 327 ps on 9 loads.
The die grew to 224.370 um, 0.27 um wider than the frozen outline, because the floorplan derives the
die from the synthesized area at 52 % and the RTL changes added 23 um2 of cells.

The lock check was not applicable, because the clone lay outside the project's folder, and DRC
covered 97 of the die's 483 windows.
