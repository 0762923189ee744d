Run 023: trial of the held-net ECO route with the changed nets' neighbours kept regular
=====================================================================================

Trial 020 showed that the held-net route (``ECO_ROUTE=held``) does not converge: the router did not
hold its new wires to corner-to-corner spacing against wires that it saw as special (held) wires,
and the markers on the changed nets grew from round to round. The next step named there was to keep
the nets near the changed ones as regular nets with their wires, so that the router checks new
wires against them as it checks regular nets and may reroute them, and to hold only the far nets.

What was run
------------

Commit 309a732 adds ``ECO_NEAR`` (um, 0 by default) to ``flow/eco_hold.py``: a routed net with a
wire shape (patches included) within ``ECO_NEAR`` of a listed net's route guides, on a 1 um grid,
stays a regular net with its wires and guides. ``flow/eco_splice.py`` copies back each such net
whose wire the router changed and adds it to the round's nets, so the round's check judges it.
With ``ECO_NEAR`` at 0 the stage is as before.

The trial ran the held-net stage by hand in a clone at 309a732, on a copy of run 021's Vt-swap
database (``5_eco.odb``) and route SPEF, with ``ECO_NEAR=0.5`` and 6 threads, beside run 021's
later stages (folder ``/var/cache/pucch_rx/n23``, not kept):

* ``flow/eco_route_repair.tcl``: 175 hold buffers, 348 nets to route (173 had lost their wires in
  the repair's incremental global route), the same counts as run 021's own routed ECO; 7 min 39 s,
  pin access 5 min 19 s at 4.9 GB.
* ``flow/eco_route_rounds.sh``, round 1: 348 nets to route, 15,509 neighbours kept regular, 98,853
  nets held (706,337 segments, 926,411 vias, 149,159 patches).

Result
------

The router's first iteration took 13 min 26 s, reached about 30 GB, and left 3,585 markers, against
206 markers after the first iteration, at up to 13.6 GB, in the first attempt of run 019's held-net
route (the same kind of repair, 349 nets, no neighbours kept). The second iteration had not ended after another 13 minutes
at 31 GB, when run 021's sign-off run needed the memory (the machine has 47 GB), and the trial was
stopped. No round ended, so the trial gives no marker count for a finished round, no check and no
timing.

Reading
-------

Keeping the neighbours regular brings back the cost that the held-net route was meant to avoid: at
0.5 um, 15,509 regular nets (13 % of the design's) made the router's first iteration about as long
and as large as an iteration of the whole-die incremental route (run 021's routed ECO: about 12 min
an iteration, peak 39.2 GB), and it reported 17 times the markers of the held-only round. Where the
3,585 markers lie was not read before the trial was stopped.

Open
----

* Read the first iteration's markers (where, which rules, which nets) before another trial; a
  smaller ``ECO_NEAR`` or neighbours taken from the new wires' own regions after a first held round
  are the next candidates. The default remains the whole-die incremental route.
