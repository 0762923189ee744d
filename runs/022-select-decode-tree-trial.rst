Run 022: trial of a tree for the read multiplexer's select nets, to global route
==============================================================================

A trial toward the pre-ECO setup aim (non-negative extracted setup before the ECO stages), which
run 019 missed by 11.5 ps on the first butterfly lane. Run 019's worst extracted path ran from
``u_xform.u_ctrl.rf_raddr[10]`` through the read-address tree (runs/018) into the read
multiplexer's select decode, where repair had grown a chain on one select net (INVx11 with 39
loads, BUFx24 with 50, BUFx16f with 66, a BUFx8 clone with 17).

What was run
------------

The working tree of 105b06e with ``flow/rf_raddr_tree.tcl`` extended: besides the nets that an
``rf_raddr`` flop drives directly or through one inverter or buffer, it follows the logic from
those nets for four levels and gives every net of more than 48 loads the same tree (bisection of
the loads' locations into groups of 24 or fewer, a BUFx4 at each group's centroid). After
``remove_buffers`` the decode has 92 nets of more than 24 loads within those levels, most of 36;
the 21 nets above 48 (72 to 288 loads) got trees, 128 buffers, 356 in all with the address nets'.
The same code is in the flow from the commit that adds this record, off unless ``RF_TREE_DEPTH``
is set (4 reproduces this trial).

Synthesis and the floorplan were copied from run 021's build folder (same commit, same inputs);
``make grt`` then ran placement, scan stitching, the clock tree and global route on 8 threads, beside
run 021, in the folder ``/var/cache/pucch_rx/t23`` (not kept).

Figures
-------

Setup at SS, ps. Stage rows are the flow's own stage reports. The study rows come from
``scripts/grt_paths.tcl``, which rebuilds the global route of each build's ``5_1_grt.odb`` from
scratch and reports the worst endpoints, so both builds are judged by one procedure::

   FLOW_HOME=/opt/orfs/flow FLOW_BUILD=build/flow FUNC_SDC=constraints/pucch_rx_func.sdc \
     MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 openroad -exit scripts/grt_paths.tcl

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (select trees)
     - Run 021 (release flow)
   * - Placement, worst (the APB snapshot's path-delay group)
     - +16.9
     - +16.9
   * - Clock tree, worst
     - +5.8
     - +10.3
   * - Global route, worst (stage report)
     - +4.5
     - +6.1
   * - Global route, hold at FF (stage report)
     - -4.0
     - -4.0
   * - Cells / area after global route (um2)
     - 116,204 / 15,344.0
     - 116,265 / 15,363.9
   * - Study: worst endpoint of the first butterfly lane (``x_q[0]``, ``x_i[0]``)
     - +25.5
     - +13.1
   * - Study: worst endpoint of the design (first rotation lane, ``u_rot.sum_q``)
     - -11.5
     - -2.4

Reading
-------

The select trees do what they were for: the lane that run 019 missed after extraction gains 12.4 ps
at global route. But the rotation lane's worst paths, which start at the twiddle register
``u_xform.u_twiddle.tw_q`` and fan out through two BUFx16f (25 and 31 loads) into an XOR2x2 with 17
loads and 161 ps of slew, lose 9.1 ps in the same study, and the stage figures after the clock tree
and global route are lower than without the trees. The trees move the placement around the
butterfly and rotation lanes, and the twiddle fan-out is now the worst path at global route in
both builds.

Global route does not show how either build fares after extraction, which is what the aim is about:
run 019's extraction took 17.6 ps from the worst global-route figure, mostly on long many-pinned
segments, and the trees remove those from the select nets. The trial needs a detailed route
(about 1.5 h at 36 GB) to be judged, which could not run beside run 021 on this machine's 47 GB. It
was not adopted: the flow keeps ``RF_TREE_DEPTH`` at 0, and run 021 is built without it.

Open
----

* Judge the select trees through detailed route and extraction, with the twiddle fan-out treated
  in the same run (its XOR2x2 driving 17 loads at 161 ps of slew is the next cause to read).
