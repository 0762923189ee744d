Run 015: rebuild of run 014, spare cells and seq_gen's table register, trials to global route
========================================================================================

Four builds on one machine at 8 threads, each from an empty build folder: a rebuild of commit
9e957ce (run 014's flow and RTL) to the detailed route, and three trials to placement or global
route. They decided the synthesis change and the spare-cell grid of the closing run (runs/016).

Rebuild of run 014
------------------

The rebuild matched run 014 exactly through global route: 114,325 cells, setup -1.6 ps at SS and
hold +14.7 ps at SS and +0.9 ps at FF. The detailed route's first iteration then left 35,612
violations, against 35,751 in run 014 and 35,628 in a rebuild of the same commit on another machine
of the same kind. The route was stopped in its second iteration to free the memory for the
repeatability test below.

seq_gen's table register
------------------------

Run 014's worst extracted paths (-47.4 ps) ran from ``u_seq_gen.p3_index`` through an inverter with
73 loads and a buffer with 100 loads into unnamed registers. The RTL registers ``p4_addr`` (the
octant fold of ``p3_index``) and then looks up ``OCT_COS`` and ``OCT_SIN`` in the next cycle. The
synthesis log shows that Yosys did otherwise::

   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$36120'[0] in module
     `\seq_gen$pucch_rx.u_seq_gen': merged address FF to cell.
   Extracted data FF from read port 0 of seq_gen$pucch_rx.u_seq_gen.$auto$memory_bmux2rom.cc:63:
     execute$36120: $$auto$memory_bmux2rom.cc:63:execute$36120$rdreg[0]

``memory_bmux2rom`` turns each table into a ROM, ``memory_dff`` merges the register ahead of it
into the read port, and ``memory_map`` puts the register back behind the table. The fold and the
1024-entry select then share one cycle, and the 99 unnamed flops are the table's data registers.
Four seq_gen ROMs were treated so. With ``memory_dff`` left out (``synth -nordff``) the registers
stay where the RTL has them, and seq_gen shrinks from 799.2 to 731.0 um2 and from 10,643 to
10,544 flops in the whole design.

ABC and the order of names
--------------------------

The first trial put ``-nordff`` on the whole design, with the spare cells. Placement ended at
-81.5 ps on the combiner's ``post_1`` adder, against +29.8 ps for run 014's netlist, and the
repair could not close it. The combiner's one ROM has its register behind the table with or without
the option, yet its mapped area moved, and so did that of modules without any memory:

.. list-table::
   :header-rows: 1

   * - Module (um2)
     - Run 014's synthesis
     - ``-nordff`` on the whole design
     - ``memory_dff`` on every module but seq_gen
   * - combiner
     - 2,380.7
     - 2,313.8
     - 2,364.4
   * - dmrs_est
     - 1,261.6
     - 1,288.1
     - 1,297.4
   * - xform_twiddle
     - 132.2
     - 132.2
     - 127.3
   * - seq_gen
     - 799.2
     - 731.0
     - 731.0
   * - Placement, worst setup after repair (ps)
     - +29.8
     - -81.5
     - -37.6

ABC maps each module in the order of its cell names, and any change to the generic passes
renumbers the automatic names of every module processed after it, so each such change draws a new
mapping for the whole design. The combiner's ``post_1``, a four-operand 35-bit sum, is the worst
endpoint after placement in all three netlists and moves by up to 110 ps between draws. Setting
ABC's delay target (``-D``) below the period changed nothing, because the speed script that the
flow uses does not read it: the netlists at 800 and 720 ps were identical to the one at 888 ps.

The flow therefore runs the generic synthesis twice in parallel, as before and with ``-nordff``,
and ``flow/synth_merge.py`` replaces only seq_gen's RTLIL by the second pass's. Every other
module's RTLIL is byte for byte run 014's, and so is its mapping. The merge checks that seq_gen's
ports agree between the passes.

Spare cells
-----------

``flow/spares.tcl`` places 92 clusters of 20 spare cells and a tie cell on an 18.00 x 17.28 um grid,
fixed before global placement. On the floorplan of the rebuild they came to 1,840 cells and
244.1 um2, with no overlap and every supply pin connected. ``make check-spares`` passed on that
database and failed, as it must, on a copy without the south-west quarter's clusters::

   FAIL kept: 1512 of 1932 in place with their master; 420 missing ...
   FAIL quarters: clusters by quarter: south-west 0 south-east 20 north-west 34 north-east 18

Trial to global route
---------------------

The second trial (commit 267f4ab) carries the merged synthesis and the spares. ``signoff run
--early`` on its placed database passed (lock, placement, constrained, exceptions, sdc).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014 and its rebuild
     - Trial 2
   * - Synthesis
     - 110,665 cells, 13,315.3 um2, 10,643 flops
     - 110,134 cells, 13,247.1 um2, 10,544 flops
   * - Placement, worst setup (ps)
     - +15.2
     - +9.9
   * - Clock tree, setup / hold SS / hold FF (ps)
     - +11.7 / +9.0 / +4.2
     - +10.5 / +5.1 / +3.9
   * - Global route, setup / hold SS / hold FF (ps)
     - -1.6 / +14.7 / +0.9
     - +3.2 / +17.3 / -3.9
   * - Global route, cells and overflow
     - 114,325, 0
     - 116,067 (1,840 spares), 0

The worst endpoint at global route is again the combiner's ``post_1``, and the sequence generator's
table paths are no longer among the worst. Setup at global route gained 4.8 ps. Hold at FF is
4.8 ps worse, which the ECO stages repair after routing. After placement the trial ended 5.3 ps
below run 014. The fixed spare clusters and the new seq_gen netlist both changed the placement, and
the two were not separated.

What was not checked
--------------------

The trials stopped at global route, so their extracted timing is not known. The rebuild's detailed
route was stopped in its second iteration, so run 014's extracted figures were not repeated.
