Run 011: where run 007 lost its slack, and flow trials up to global route
==========================================================================

Run 007's databases (synthesis at 2203106, the flow of run 010) were read again stage by stage, and
four flow trials were taken from its floorplan to the clock tree or global route, at five threads
each. No trial was routed in detail.

Reading run 007
---------------

Setup at SS was -12.4 ps after placement, -16.6 ps after the tree's repair, -57.6 ps when global
route began its repair (-67.6 ps against its 10 ps margin) and -28.4 ps after it, and -26.6 ps
extracted. The repair at global route was capped at 1,000 moves and 10 % of the 1,008 failing
endpoints, and ended with 290 still failing.

On the worst 1,000 endpoints at global route, extracted slack after detailed routing was on average
17.6 ps better (standard deviation 12.6 ps), 3.9 ps worse at the 5th percentile and 40.5 ps worse at
most. Of the 153 endpoints below zero at global route, 44 stayed below zero. The worst ones lost
nothing, and the register-file read-address nets lost most:

.. list-table::
   :header-rows: 1

   * - Endpoint (from)
     - Global route (ps)
     - Extracted (ps)
   * - ``g_lane[0].u_bfly.z1_im[16]`` (``group_radix[1]``)
     - -27.3
     - -26.6
   * - ``g_lane[0].u_bfly.x_i[0][4]`` (``u_ctrl.rf_raddr[0]``)
     - -3.0
     - -22.9
   * - ``g_lane[0].u_bfly.x_i[0][56]`` (``u_ctrl.rf_raddr[15]``)
     - +0.6
     - -20.6

The worst 200 endpoints at global route fell into a few groups: 73 on the radix-2 to radix-5 sum in
the butterfly lanes, 46 inside the combiner's multipliers, 30 in the DMRS estimator, 15 in the
despreader and 18 from the transform control into the lanes. Two causes stood out on the paths.

* The butterfly sum began at the group's radix register, which drove the input masks of all five
  sum inputs and the case decode of the lane. ``repair_design`` gave it three fanout buffers in
  series (90 ps) ahead of the comparison. The launch clock was 47 ps later than the capture clock,
  of which CRPR gave back 24.5 ps: both clock pins sit about 350 ps into the tree, which diverges
  after its first two levels, so the 5 % derates take about 18 ps on any such pair.
* ``repair_design`` buffers a high-fanout net along its route, so ``rf_raddr[0]`` reached its 276
  loads through six BUFx16f in series (300 ps). Detailed routing then added 20 ps to those paths.

Clock arrival at the registers at SS ranged from 322 ps (5th percentile) to 386 ps (95th), rising
from the south-west corner (about 315 ps) to the top edge (about 387 ps). The tree builder treats
the 33 clock gates as macro sinks, and delays the whole register tree by three root buffers (55 ps)
to match their branches.

Slew: the 198 pins over 320 ps after detailed routing read 1.06 to 1.49 times their global-route
slew (median 1.08, 90th percentile 1.13). Only two, ``_183534_/A2`` (438 ps routed, 297 ps at global
route) and ``_183481_/B1`` (391 ps, 262 ps), were over 1.2. Extracted hold at FF fell from +9.6 ps at
global route to -6.9 ps, on two endpoints.

Changes taken into the flow
---------------------------

* The butterfly sum masks its inputs by three registered bits loaded with the group, not by
  comparing the group radix each cycle (RTL, commit 3ca4f1a, with this record as its reason).
* Placement and the tree repair setup to 30 ps, the gap between the tree's repair and global route
  above, with the move caps lifted. Placement repairs slew to 10 % under the limit.
* Global route is a stage of its own. It repairs slew to 20 % under the limit, which covers all but
  two of the pins above, and setup to 15 ps over all failing endpoints, in at most 1,500 moves.
* Its hold repair stays at 10 ps. A-3 was still in its hold repair at 20 ps when stopped, 49
  minutes into the stage, because each hold buffer at global route reroutes its nets (the stack
  showed ``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``). After the tree of
  the next run, 6,777 endpoints were within 20 ps of a hold miss at SS or FF, against 548 within
  10 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - A-1
     - gain-based fanout buffering before global placement (``repair_design -pre_placement``)
     - 9,294 buffers in 41,657 nets (+11.2 % area); the sizing round left 6.1 % SLVT and placement
       at -165 ps after repair; stopped
   * - B-1
     - slew and capacitance margins of 20 % at placement, scan flops SDFHx2 to x4 free for sizing
     - ``repair_design`` had not finished after 20 minutes; stopped
   * - A-2, B-2
     - scan flops free for sizing, slew margin 0 % (A) and 10 % (B) at placement
     - both were stopped in ``repair_design`` after 3 minutes, before its cause was known; the scan
       flops stay at SDFHx1, and sizing them is untried
   * - A-3
     - setup margin 30 ps at placement and the tree, no slew margin at placement
     - -12.6 ps after placement (TNS -20 ps against -140 ps in run 007), -24.3 ps after the tree
   * - B-3
     - as A-3 with a 10 % slew margin at placement
     - -7.2 ps after placement (TNS -29 ps), -11.7 ps after the tree; a capacitance margin of 20 %
       at global route kept ``repair_design`` busy for over 25 minutes, and the trial was stopped

A-3 did pass global route's ``repair_design`` with both margins at 20 %, but its setup repair then
began at -295 ps (on ``u_combiner.hold_data[20]``), where the same database read -66 ps before the
repair and again after a ``repair_design`` with the slew margin alone. The capacitance margin fixed
one more net there than the slew margin did, and it is left out of the flow.

Timing-driven global placement was not tried again. Its first timing pass had not ended after
30 minutes at this size (run 006), and the trials above put the time into repair instead.
