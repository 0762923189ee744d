Run 013: frozen outline and folded constants, stopped after global route
========================================================================

``make signoff`` in a fresh clone of commit b05a464 with an empty build folder, 8 threads. Against
run 012 the flow had three changes, each aimed at an item that run 012 left open:

* The floorplan takes the frozen outline, 224.100 x 207.360 um (46,469.4 um2), from ``config.mk``
  instead of deriving it from the synthesized cell area. The netlist fills the core L to 52.0 %.
* Synthesis runs ``opt_hier`` before the per-module ABC runs. The slew misses of run 012 came from a
  constant that reached a module through a port: mapped on its own, the module kept buffers and an
  inverter on it, ``remove_buffers`` then left the inverter (input on a tie cell) driving 25 loads,
  and timing treats that net as a constant, so no repair saw its 469 ps. Cells whose inputs are all
  tied went from 78 to 14 (the rest drive constant output ports), and the placement report lists no
  slew miss (run 012's listed 26 pins at 516 to 523 ps on that net). Synthesized area went from
  13,300 to 13,253 um2 with the flop count unchanged at 10,647.
* The Vt-swap ECO reads hold at SS as well as FF and repairs it to 5 ps instead of 2 ps.

The ECO change was tried first on run 012's routed database: 90 swaps for hold instead of 14, hold
+5.4 ps at SS and +4.8 ps at FF (+3.3 and +2.9 before), setup unchanged at +3.6 ps, SLVT 19.2 %.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst (ps)
     - Hold worst, SS / FF (ps)
     - Run 012 setup worst (ps)
   * - Placement
     - not reported
     - -0.3 (repair ended at +3.5 on one endpoint)
     - not repaired
     - +6.5
   * - Clock tree
     - 112,437
     - -11.1
     - +9.2 / +3.8
     - +4.9
   * - Global route
     - 113,936
     - -35.1
     - +12.1 / -1.4
     - +3.7

The run was stopped during detailed routing. The Vt swaps recover about 8 ps (run 012), so the block
could not have met setup.

Cause
-----

The worst endpoint from placement on was the radix-4 sum of the butterfly lane
(``u_xform.g_lane[0].u_bfly.p1_x0_im[15]``). Its path at global route, at SS::

   349.5 ^ u_xform.g_lane[0].u_bfly.issue_plus$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   419.4 ^ u_xform.g_lane[0].u_bfly.issue_plus$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   441.0 ^ rebuffer5884/Y (BUFx6f_ASAP7_75t_SL)
   ...     eight more buffers (load_slew4248 to load_slew4239), each driving a load and the next
   579.6 ^ wire4238/Y (BUFx12f_ASAP7_75t_SL)
   591.1 v _163522_/Y (CKINVDCx16_ASAP7_75t_SL)
   ...     the 20-bit three-operand sum
  1213.5 ^ u_xform.g_lane[0].u_bfly.p1_x0_im[15]$_DFFE_PP_/D
           -35.1 slack (VIOLATED)

``issue_plus`` selects the operand sign of about 150 bits (the radix-4 sums and the radix-3 and
radix-5 differences). Repair buffered that net as a chain, so the sums, which are the longest paths
of the lane, started 160 ps late. The same chain was in run 012, whose sums had 14 ps of slack at
placement. In this run the launch register's clock arrived 39 ps after the capture register's
(30.4 ps of it came back by CRPR), and repair at each stage left the endpoint where it was.

Fix (commit dc4ec79): the two radix-4 sums take the sign from kept copies of ``issue_plus``, one each,
so that their select has about 20 loads and no chain. The three registers sit in one process marked
``keep``, since synthesis otherwise merges equal registers. Bench (12 runs), the transform unit bench
and sign-off's design, bench and coverage checks pass on the change.

What was not checked
--------------------

The run was stopped before detailed routing, so nothing after global route was measured, and no
sign-off check ran on it.
