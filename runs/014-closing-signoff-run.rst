Run 014: make signoff from an empty build folder with the frozen outline and the routed ECO
==========================================================================================

``make signoff`` in a fresh clone of commit dc4ec79 with an empty build folder, as one command on
8 threads. Before its ECO stages started, the clone was brought to commit bb26814, which changes
only the two ECO scripts (hold margin 6 ps, slew margin 5 % in the routed ECO) and documents. No
stage before the ECO reads those files, so the run is the one that bb26814 gives from an empty
folder at 8 threads.

Against run 012 the flow has the frozen outline, ``opt_hier`` in synthesis and the hold margin of
the Vt-swap ECO (runs/013), the kept copies of the butterfly's sign register (dc4ec79), and the
routed ECO stage (``flow/eco_route.tcl``), which repairs what the Vt swaps leave with sizing and
buffers and reroutes the touched nets.

Figures by stage
----------------

Timing is the flow's own, with the SDC's derates and uncertainty. The route and ECO rows use the
SPEF that the route stage extracted, the routed ECO row its own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup worst / TNS (ps)
     - Hold worst, SS / FF (ps)
     - Run 012 setup worst (ps)
     - Other
   * - Synthesis
     - not counted
     - not timed
     - not timed
     - not timed
     - 13,315 um2; the core L filled to 52.1 %
   * - Placement
     - not counted
     - +15.2 / 0
     - not repaired
     - +6.5
     - repair ended at +29.8 ps against its 30 ps margin
   * - Scan and clock tree
     - 112,955
     - +11.7 / 0
     - +9.0 / +4.2
     - +4.9
     - 10,643 scan flops, 2,797 hold buffers
   * - Global route
     - 114,325
     - -1.6 / -1.6
     - +14.7 / +0.9
     - +3.7
     - setup repair from -44.4 ps on 525 endpoints, 660 more hold buffers
   * - Detailed route, extracted
     - 114,325
     - -47.4 / -414.3
     - -11.6 / -6.9
     - -0.1
     - 0 violations after 6 iterations (35,751, 5,524, 4,029, 167, 1, 0)
   * - ECO, Vt swaps
     - 114,325
     - +3.2 / 0
     - +7.2 / +0.2
     - +3.6
     - 140 swaps for setup, 50 for hold; 18.6 % SLVT
   * - ECO, routed
     - 114,327
     - +3.2 / 0
     - +9.6 / +5.3
     - not run
     - 2 hold buffers on scan inputs, 1 slew net repaired; 0 violations after 7 iterations (171,
       171, 171, 7, 6, 6, 0)

Global route to extraction
--------------------------

Setup was within 2 ps of met at global route and 47.4 ps short after extraction. The 20 worst
extracted endpoints are registers of the sequence generator's tables (``_157866_`` and its
neighbours, which synthesis left unnamed) and the butterfly's input registers. The worst path::

   408.7 ^ u_seq_gen.p3_index[2]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)
   ...
   691.1 v _151766_/Y (INVx8_ASAP7_75t_SL)            73 loads
   748.5 v load_slew793/Y (BUFx24_ASAP7_75t_L)       100 loads, 82.3 fF
   951.9 ^ _154974_/Y (NAND2x1_ASAP7_75t_SL)           6 loads, 156.5 ps slew
   ...
  1206.1 ^ _157866_/D (SDFHx1_ASAP7_75t_L)
           -47.4 slack (VIOLATED)

The table index reaches its selects through an inverter with 73 loads and a buffer with 100, and
the small NAND2 behind that buffer drove a longer routed net than global route had estimated. The Vt swaps took the
whole group to +3.2 ps, so no further fix was made in this run.

Routed ECO
----------

The Vt swaps left hold at +0.2 ps at FF, under the 6 ps margin, so the routed ECO ran. It found one
net over the slew limit less 5 % and two scan inputs short of hold, inserted two hold buffers, and
rerouted. Its detailed route took 47 minutes with a peak of 39.5 GB at 8 threads, longer than the
change suggests, because the router's first iterations pass over the whole die: iteration 0 made 171
violations that the next iterations cleared. The stage counted 4 new or changed nets, and none of
them still had wires when it came to destroy them (on run 012's database, 3 of 6 had), so the
router built all four from the incremental global route. We did not find out why the changed nets
had lost their wires by then; the routing and LVS checks below judge the result. Hold at FF came out at +5.3 ps after extraction, against +6.1 ps in the repair's
estimate, so the 6 ps target was missed by 0.7 ps.

Sign-off
--------

The whole command took 3 hours 46 minutes 50 seconds, with a peak of 40.5 GB (the routed ECO's
detailed route), and exited 0. Its last lines::

   OPEN  mutants      1 of 2 items passed, 1684 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 19 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pucch_rx (not signed off): 28 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 012
     - Run 014
   * - slack, setup func SS
     - +3.6 ps
     - +3.2 ps (``u_seq_gen.p3_index[1]`` to a sequence-table register)
   * - slack, hold
     - +3.3 ps SS, +2.8 ps FF
     - +9.6 ps SS, +6.7 ps TT, +5.3 ps FF (an SRAM write-data input)
   * - electrical (slew)
     - 35 pins at SS, worst 469 ps; 14 at TT
     - 0 pins; worst 279 ps SS, 288 ps TT, 307 ps FF against 320 ps
   * - goals (die area)
     - 46,525 um2
     - 46,469 um2 against 46,470
   * - rtl
     - 7 of 7
     - 7 of 7; 531 of 32,718 compare points rest on random cycles
   * - clocks
     - 61 ps skew
     - 34 ps port skew at SS (44.4 ps allowed), clock-pin slew 56.8 ps at TT (60 ps allowed)
   * - mutants
     - 23 of 30
     - 23 of 30 (open)
   * - power, IR drop
     - 69.9 mW, 1.07 %
     - 69.3 mW, 1.06 % (estimates)
   * - lock
     - not applicable (clone outside the project folder)
     - passes

The project's own checks all passed after failing on their planted bad inputs: floorplan and chain
checks, scan shift through 8 chains (10,643 flops), four-state reset (6 outputs, 33 clock gates),
SLVT 18.6 %, register-file paths (worst setup +9.9 ps at SS), 3,459 hold buffers (216 on SRAM
inputs), and the read-back of every hand-off view.

Mutants
-------

The same seven survivors (3, 4, 7, 9, 19, 26, 27 of the 'all' draw) remain, after three attempts:

* Run 012's session traced each survivor to the ports with ``scan_en`` at 0 and found no path.
* ``patience = 8`` (run 012's session, and again here under signoff 1.6d) left the proofs under
  their 20 s and 46 s CPU limits: 23 of 30 both times (1,069 s and 815 s for the check).
* Each survivor was applied to a scratch copy of the RTL and simulated over the twelve bench runs
  and six more seeds of the stalls run, with every port and every SRAM request recorded at every
  clock edge. All seven matched the unmutated design in every cycle, valid or not, although probes
  showed each mutation active (mutant 4 changes ``est0_rdata`` in 7,500 cycles of one run, in
  cycles that no unit samples). With ``scan_en`` high, mutant 9 does fail, but gatesim runs the same
  bench on the scan-stitched netlist, where that would shift the chains.

No test was added, since none catches a survivor. The reason for each stands in ``signoff/pending``.

What was not checked
--------------------

DRC ran on 97 of the die's 483 windows, as the tool draws them, and 42,200 markers in 18 rules that
stock blocks break too were not judged. The mutants stay open at 23 of 30 (``signoff/pending``). The
hold margin at FF is 5.3 ps, 0.7 ps short of the 6 ps that the ECO stages aim for.
