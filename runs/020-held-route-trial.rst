Run 020: held-net ECO route trial on run 019's database
=======================================================

A trial of the routed ECO's held-net route (``ECO_ROUTE=held``), not a release run. The build folder
was a copy of run 019's stages up to the Vt-swap ECO (``5_eco.odb``, from 4aa5ecc); only the stage
``5_eco_route.odb`` was run, at 8 threads, with the working tree that became the commit of this
record. Nothing after the stage (finish, views, sign-off) was run.

Two causes found in run 019's result
------------------------------------

**Held nets lost their patches.** ``flow/eco_hold.py`` copied each held net's wire into special-wire
boxes through odb's path iterator, which leaves out the router's patches (``RECT`` in DEF). Run
019's final database has 193,335 of them on 76,868 nets. The router therefore did not see them, and
the sign-off routing markers of run 019 sit where a new wire meets one (for example
``_090864_`` against ``rf_tree_net_55679`` on M3, at 118.467, 148.925 um). The script now decodes
each patch from the wire (point and layer from odb's wire decoder, the four offsets from the wire's
data) and holds it too. The decoder was compared with the DEF writer over the whole final database
of run 019: all 193,335 patches equal, on every net.

**The router's checker depends on its gcell grid.** Run 019 dropped a region check because it
reported markers on nets that no round had touched. The cause is the gcell grid that the checker
tiles by. Read on run 019's final database (``drt::check_drc -box``) in three regions, where
sign-off's routing check had reported 2, 1 and 6 markers:

.. list-table::
   :header-rows: 1

   * - gcell grid
     - region 1 (115.5-121.5, 146-152 um)
     - region 2 (45-65, 45-65 um)
     - region 3 (100-120, 95-115 um)
   * - global route's, 0.57 um
     - 10
     - 2
     - 52
   * - 2 um
     - 2
     - 1
     - 6
   * - 3 um
     - 2
     - 1
     - 17
   * - 4 um
     - 2
     - 1
     - 6

The guides and the top routing layer change nothing (tried one at a time). With 3 um gcells,
region 3 shows two corner-spacing markers on M2 that sign-off's DRC also found (at 103.89, 101.92
and 103.63, 113.99 um) and that the other grids and sign-off's routing check miss. The same check
with 3 um gcells on the databases before the ECO (``5_route.odb`` and ``5_eco.odb``) reports 11
markers in region 3 (1 corner spacing, 6 end-of-line keep-out, 2 end-of-line spacing, 2 metal
spacing), so the detailed route itself leaves markers that a check in other tiles can see. Whether
they are real was not settled: no DRC deck was run on them.

The round check (``flow/eco_route_check.tcl``) now merges the router's markers with the checker
run afresh over the round's regions with 2 um and with 3 um gcells, and the stage stops if markers
on the changed nets or cells remain after four rounds. The planted short of
``test-eco-route-check`` still asks for another round with two nets (run against run 019's routed
database).

Result
------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router markers
     - All markers
     - On the changed nets or cells
     - Elsewhere
     - Time
   * - 1
     - 349
     - 26
     - 144
     - 71
     - 73
     - 19 min
   * - 2
     - 108
     - 9
     - 172
     - 69
     - 103
     - 16 min
   * - 3
     - 87
     - 23
     - 204
     - 120
     - 84
     - 21 min
   * - 4
     - 128
     - 32
     - 222
     - 149
     - 73
     - 21 min

With the patches held, the router still leaves corner-to-corner spacing between its new wires and
the held wires (37 such markers on the changed nets after round 1, 58 after round 2, found by the
checker and not by the router). Each round reroutes the nets of those markers and makes new ones
next to other held wires, so the rounds do not converge, and the stage stopped after round 4 as
it must. Wall time 1 h 25 min (repair 9 min, with the router's pin access 4 min 57 s), peak
16.0 GB (``/usr/bin/time -v``).

What follows
------------

The held-net route stays opt-in and is not used for a release; the default remains the whole-die
incremental route of release 1.2, whose result passed sign-off's routing and DRC checks in run 017.
The router's public source (a recent version, not compared with the installed build) suggests why
that route is slow: in iterations 0 to 2 it skips
nets that already have wires (incremental mode) but still builds its workers over the whole die,
and from iteration 3 on it repairs markers wherever its checker sees them. The next step that the
trial points to is to keep the nets near the changed ones as regular nets with their wires, so that
the router's checker treats both sides alike; it was not tried.
