Run 016: make signoff from an empty build folder, release 1.2
==============================================================

``make signoff`` in a fresh clone of commit 47c5acc with an empty build folder, as one command on 8
threads. The routed ECO stopped on a router error, and the clone was brought to commit 0cbf959,
which changes only that stage's script, and the command was started again from that stage. Against run 014 the flow has the
spare cells, seq_gen's table registers kept where the RTL has them (runs/015), ECO hold and setup
margins set from run 014's estimate-to-extraction gap and the spread between rebuilds, the routed
ECO's guide scope, the abstract with the notch free, ``[frozen]`` in the sign-off configuration,
and the mutant replay among the project's checks.

Figures by stage
----------------

Timing is the flow's own, with the SDC's derates and uncertainty, at SS for setup. The route and
ECO rows use extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst / TNS (ps)
     - Hold worst, SS / FF (ps)
     - Run 014 setup / hold FF (ps)
     - Other
   * - Synthesis
     - 110,134
     - not timed
     - not timed
     - not timed
     - 13,247.1 um2, 10,544 flops; the core L filled to 51.9 %
   * - Placement
     - not counted
     - +9.9 / 0
     - not repaired
     - +15.2 / not repaired
     - 1,840 spare cells and 92 ties, 244.1 um2
   * - Scan and clock tree
     - 114,568
     - +10.5 / 0
     - +5.1 / +3.9
     - +11.7 / +4.2
     -
   * - Global route
     - 116,067
     - +3.2 / 0
     - +17.3 / -3.9
     - -1.6 / +0.9
     - no overflow
   * - Detailed route, extracted
     - 116,067
     - -13.6 / -59.9
     - -13.5 / -9.7
     - -47.4 / -6.9
     - 0 violations after 8 iterations (35,970, 5,694, 4,537, 179, 10, 9, 9, 0), 1 h 27 min,
       peak 36.5 GB
   * - ECO, Vt swaps
     - 116,067
     - +8.3 / 0
     - +4.4 / -2.8
     - +3.2 / +0.2
     - 123 swaps for setup, 106 for hold; 18.8 % SLVT
   * - ECO, routed
     - 116,073
     - not measured
     - not measured
     - +3.2 / +5.3
     - 6 hold buffers; the reroute had not ended at this landing

Global route to extraction
--------------------------

The sequence generator's table selects, run 014's worst paths, are gone from the worst 75 extracted
endpoints. The worst are now the register inputs of the first butterfly lane (``u_bfly.x_q[0]`` and
``x_i[0]``), which read 18 to 47 ps worse after extraction than at global route. Their paths start at
the register file's read address ``u_xform.u_ctrl.rf_raddr``, which reaches about 200 loads
through an inverter and a chain of six BUFx16f buffers, each driving about 30 loads and the next
buffer. From global route to extraction the worst path's launch arrival is 38 ps earlier and its
capture 34 ps earlier, so the tree costs little, but the data path reads 20.5 ps longer::

                         global route          extracted
   wire delay into the six chain buffers      97.8 ps               115.8 ps
   data path, rf_raddr[20] to x_q[0][88]      811.2 ps              831.7 ps
   slack                                      +4.9 ps               -13.6 ps

The chain is the shape that the electrical repair gives a long net with many loads. Its six long
segments each carry about 32 fF, and their wire delays read 18 % more from the extracted RC than
from the global route's layer RC. No detour or congestion shows: global route had no overflow.
The Vt swaps took the miss to +8.3 ps. A fix at the cause, a balanced tree for this net or layer RC
calibrated against the extraction rules, was not tried in this run.

ECO stages
----------

The Vt swaps met setup with 8.3 ps against their 5 ps margin and left hold at -2.8 ps at FF, with
15 hold endpoints that no cell with setup to spare could slow further. The routed ECO found 6
endpoints short of its 8 ps hold margin and inserted 6 hold buffers. Its first attempt (commit
47c5acc) handed the router the guides of the 12 changed nets and 659 neighbours only::

   eco_route: 6 new or resized cells, 12 nets rerouted (6 lost their wires in the repair, 0 destroyed here)
   eco_route: guides go to the router on 12 rerouted and 659 neighbouring nets, 113672 nets keep their wires without guides
   [INFO DRT-0184] Done with 2827 vertical wires in 8 frboxes and 2353 horizontal wires in 8 frboxes.
   [INFO DRT-0199]   Number of violations = 137.     (iteration 0, 16 min 25 s, peak 38.7 GB)
   [INFO DRT-0199]   Number of violations = 137.     (iteration 1, 21 min 12 s, peak 39.3 GB)
   [ERROR DRT-1231] Pin u_despreader.tag_turn\[1\]$_DFF_P_/SE does not have access point

Track assignment shrank from 865,436 wires in the full route to 5,180, but the first three
iterations still passed over the whole die, as in run 014, and the third stopped on a pin that the
ECO had not touched. The stage's retry did not run, because the error that the router raises holds
only its code and not the pin. Commit 0cbf959 gives every net its guides again and reads the pins
from the router's captured log, and the run was restarted from the routed ECO with the clone
brought to that commit. No earlier stage reads the changed script.

The wires of the changed nets were already gone when the stage came to destroy them, as in run
014. The repair's own incremental global route destroys the wire of every net that it marks
dirty, buffered nets included, so the destroy step finds nothing to do on nets that the repair
changed. This was seen on a small block and again here (6 of 12 nets had lost their wires in the
repair, and the other 6 are new).

Restarted at 0cbf959, the stage repeated the repair exactly (the same 6 hold buffers and 12
nets) and routed with the guides of every net. Its first two iterations took 21 min 44 s and
20 min 47 s with 137 violations each and a peak of 39.4 GB, and the third stopped again on the same
pin::

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_despreader.tag_turn\[1\]$_DFF_P_/SE does not have access point
   eco_route: attempt 1 stopped on 1 nets without access, rerouting them

So the error does not come from the guide scope. The retry destroyed that net's wires and started a
second detailed route, which again begins with whole-die iterations, and it had not ended when
this record was written. Run 014's routed ECO met no such error. The pin is a scan-enable input of
a flop that the ECO did not touch, next to the new hold buffers, and we did not find why the router
loses its access point in the third iteration.

Sign-off
--------

The sign-off run had not started when this record was written, because the restarted routed ECO
met DRT-1231 again and its retry began a second detailed route.

Repeatability
-------------

The stages up to global route gave the same reports as trial 2 of run 015, which ran the same
scripts an hour earlier on this machine. The first detailed-route iteration left 35,970
violations. On the rebuild of run 014 (run 015) a second route of the same global-route database
repeated the first iteration exactly.

What was not checked
--------------------

The whole sign-off run of this database, and with it hold by corner and mode in sign-off's own
extraction, the ``[frozen]`` figures, DRC, LVS, equivalence, gate simulation and power, was not
made before this landing. Release 1.2 is therefore not signed off, and its database has no sign-off
verdict. The pre-ECO setup target (non-negative slack after extraction) is missed by 13.6 ps.
The project's checks that ``make signoff`` runs after the views (spare cells, mutant replay, scan
shift, reset, SLVT share, register-file paths, hold buffers, view read-back) did not run on this
database either. Only the flow's stage reports and the path study above were read.
