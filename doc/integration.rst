=================
Integration notes
=================

pucch_rx is a flat ASAP7 hard macro with an L-shaped outline inside a bounding box of 224.100 x
207.360 um, the outline frozen with the RTL (plan, Floorplan). The notch is cut from (145.692,
124.200) to the north-east corner, which leaves an L of 39,949 um2.
The SoC carries eight of them, one per cell group. Each abuts the RE front end on its west edge, sends
its symbols east to the demapper past the notch, and takes APB, scan, clocks and resets on its south
edge. The ports and their behaviour are specified in the `interface specification <interface.rst>`__,
and the floorplan in the `plan <plan.rst>`__ (Floorplan).

Every figure that rests on the layout is that of release 1.3, run 026's ``make signoff`` at
bef7a07 (runs/026), unless it names an earlier run. The tables of Clock insertion, Port timing, Abstract
and Register-file paths come from ``scripts/integration_figures.py`` on a run's build folder, which
reads sign-off's report, the views, the register-file table of ``make rf-paths`` and the logs of
``scripts/port_slack.tcl``. Hold margin comes from sign-off's report and
``scripts/hold_classes.tcl``, and the models' arcs under Hand-off views from ``make check-views``.

Clocks
======

* ``core_clk`` runs at 1.125 GHz (888 ps) and ``apb_clk`` at 250 MHz. The two are asynchronous and may
  have any phase. Their ratio must stay within the range that the interface specification gives
  (Clocks and resets). In scan shift both run at 100 MHz.
* ``core_clk`` enters on the south edge under the spine at x 56.36, and ``apb_clk`` at x 185.39
  among the APB pins. The buffers that each clock port drives are placed next to its pin, so that
  the port sees a short net.
* The tree is built from ``BUFx12f``, ``BUFx8`` and ``BUFx4`` SLVT buffers and routed on M4 to M7.
  Each register-file entry, each pipeline group that can be idle and the input and read registers of
  each SRAM wrapper sit behind an ``ICGx1`` clock gate, whose test enable is ``scan_en``.

Clock insertion
---------------

The port budgets count from the mean clock arrival at the block's port registers, not from the clock
pin. The block's Liberty models carry the insertion delay in their arcs, so the chip's clock tree must
balance the neighbours' clocks to the arrival in the table at each corner.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - Mean ``core_clk`` arrival at the 266 port registers (ps)
     - 296.9
     - 231.8
     - 197.7
   * - Largest distance from that mean (ps), at most 44.4
     - 28.1
     - 25.9
     - 25.2
   * - Mean ``apb_clk`` arrival at the 68 port registers (ps)
     - 78.3
     - 60.0
     - 50.3
   * - Largest distance from that mean (ps), at most 200
     - 1.2
     - 1.4
     - 1.6

The figures are sign-off's clocks items of run 026 in the functional mode. The limit on the distance
from the mean is the sign-off's, 5 % of each clock's period. The worst clock-pin slew at TT is
47.3 ps against 60 ps, over 10,550 clock pins.

SRAM clock advance
------------------

The clock tree builder would give the six SRAMs a tree of their own, clocked well ahead of the
registers. The clock tree stage (flow/cts.tcl) therefore takes each SRAM clock pin off its net before
the tree is built and hangs it on the register tree afterwards. It finds the register that sat on the
SRAM's clock net and lies nearest to its clock pin, and walks up the tree from that register's leaf to
the deepest net that arrives at least 120 ps before the register's clock. A ``BUFx8`` placed at the
SRAM's clock pin is fed from that net. The SRAM then captures its inputs ahead of the registers, which
covers much of its 50 ps input hold at FF, and the read paths gain the same time that the input setup
paths lose.

The arrangement follows the design review (DV-1). The clock tree stage's own report, with estimated
wires, gives 146 ps for the earliest SRAM clock pin and 386 ps for the latest register, on the rising
edge. The write-enable, address and data registers of a wrapper sit behind its input clock gate on a
branch of their own, so the advance over them can be much smaller. At FF the data register of
``u_est_mem1`` is clocked 3.5 ps before its SRAM, on the path with the worst SRAM input hold, so
hold buffers cover all of the input hold there (run 014). The final netlist of release 1.3 (run 026)
holds 4,005 hold buffers of the routed ECO's repair, of which 322 drive SRAM inputs, and 60 of its
second round.

Nothing of this reaches the ports, since every SRAM path starts and ends inside the block. A chip that
replaces the kit's SRAM models with its own must check the SRAM input hold again, because the advance
was sized for the model's 50 ps hold.

Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Interface
     - Ports
     - Budget outside, in and out
     - Left inside
     - Load
   * - Descriptor
     - ``desc_*``
     - 355 ps
     - 506 ps
     - 4 fF
   * - REs
     - ``re_*``
     - 355 ps
     - 506 ps
     - 4 fF
   * - Symbols
     - ``sym_*``
     - 445 ps
     - 416 ps
     - 12 fF
   * - APB
     - ``apb_*``, ``irq``
     - 1.6 ns
     - 2.37 ns
     - 4 fF
   * - Scan, in shift
     - ``scan_*``
     - 40 % of the period
     - 60 % of the period
     - 4 fF

Every input is driven by ``BUFx2_ASAP7_75t_R``. The inside part is the period less the outside budget
and 27 ps of uncertainty. Every input and output has its own register next to its pin, so the inside
part is one short path. The exception is ``sym_tready``, which steers the output registers in its own
cycle. The 12 fF on ``sym_*`` covers the route across the notch to the demapper.

The functional SDC sets each budget against the propagated clock. It sources the sign-off's SDC helper,
which before the tree gives the plain ``-clock`` option and after it adds a ``-reference_pin`` on the
register whose clock arrival lies nearest the mean, at each corner. The flow reads the SDC again once
the tree is built, so the repair after the tree and every later stage see budgets against the tree.
The helper picks each reference pin from the arrivals at the time the SDC is read, and the stages
from the detailed route on read the SDC before the extracted parasitics, so their reference pins
can differ from sign-off's: on run 021's final database at FF, reading the SDC first moved the worst
input hold of the RE and descriptor inputs by 6 ps (4.5 and 6.3 ps against 10.5 and 12.4 ps),
mostly on the pessimistic side. Sign-off's own figures, and those below, are not affected. The
hand-off SDCs hold by name the reference pins that sign-off picks at TT (see Hand-off views). Every input and output
also carries a ``-min 0`` delay, so hold is checked at every port against the same mean arrival.

The slack that each interface leaves inside its budget, worst bit, is given below. Inputs are measured
to their first register and outputs from their last.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Interface
     - Input setup at SS (ps)
     - Output setup at SS (ps)
     - Input hold at FF (ps)
     - Output hold at FF (ps)
   * - Descriptor
     - 118.1
     - 174.0
     - 11.8
     - 81.7
   * - REs
     - 207.4
     - 184.9
     - 9.9
     - 78.7
   * - Symbols
     - 35.4
     - 95.5
     - 14.8
     - 54.1
   * - APB
     - 2,250.4
     - 2,157.9
     - 12.4
     - 42.0
   * - Scan, functional mode
     - 274.8
     - 255.0
     - 18.3
     - 29.1

The figures are run 026's, from ``scripts/port_slack.tcl`` at SS and FF on sign-off's parasitics of
each corner, with the functional SDC read after the parasitics, so that each budget takes the
reference pin of that corner as in sign-off; where both name the same path they agree with
sign-off's slack items to 0.1 ps (``sym_tvalid`` output setup 95.5 ps at SS, ``sym_tready`` input
setup 206.1 ps and ``scan_out[5]`` output hold 29.1 ps at FF). The symbol input is ``sym_tready``,
whose 35.4 ps at SS is the tightest setup at a port.
The worst output setup of the streams is on the handshake outputs (``desc_tready``, ``re_tready``,
``sym_tvalid``), whose registered value is gated by the port reset synchronizer's output.

Hold margin
===========

An input hold slack is the time by which the chip may deliver an input earlier than the mean clock
arrival, and an output hold slack the time that an output stays unchanged after it. The chip's own
clock skew between a neighbour and this block must fit inside them. The worst hold slacks of run 026
(release 1.3) in the functional mode are given below; the shift mode reads the same at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst hold
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Inside the block, and from an input port
     - 16.3
     - 12.8
     - 9.1
   * - From an input port alone
     - 25.7
     - 21.4
     - 9.9
   * - On an SRAM input
     - 64.6
     - 30.3
     - 9.1
   * - To an output port
     - 83.2
     - 50.4
     - 29.1

The first and last rows are sign-off's own slack items. The other two come from
``scripts/hold_classes.tcl`` on sign-off's parasitics of that corner, read before the SDC, which
gives sign-off's own items for the first and last rows too (9.1 ps at FF, 29.1 ps to
``scan_out[5]``). The worst path inside the block is from ``u_xform.u_ctrl.table_entry[123]`` to
register-file entry 150 (scan input) at SS, and from the first butterfly lane's ``zero_data[3]`` to
entry 698 (scan input) at TT. At FF it is from ``u_data_mem1.wd_q[126]`` to
``u_data_mem1.u_macro/wd_in[126]``, which is also the worst on an SRAM input. From an input alone it
is ``scan_in[3]`` to ``u_data_mem0.wd_q[122]`` (scan input) at SS and TT and ``re_tdata[26]`` to
``u_re_in.in_data[26]`` at FF. The worst on an SRAM input at SS and TT is ``u_est_mem0.wd_q[62]`` to
``wd_in[62]``, and the worst to an output from ``u_combiner.part_lo[0][10]`` to ``scan_out[5]`` at
every corner.

Flat timing at a top, with each block's netlist and SPEF, has read hold inside a block 4 to 6 ps
worse than the same block timed alone (sign-off command help, Closing). The block therefore leaves
at least 6 ps of hold at every corner inside and at its ports. The routed ECO aims at 10 ps: 6 ps,
plus the 2.5 ps by which run 016's repair estimate stood above sign-off on a repaired path, plus
the 0.7 ps spread between rebuilds, rounded up. A second round of the routed ECO then buffers, at
their pins, the endpoints that the first round's extraction reads under 10 ps (60 in run 026, after
the first round left 4.9 ps at FF). Run 026 leaves 9.1 ps at FF, 12.8 ps at TT and 16.3 ps at SS, in
both modes. A chip whose own skew to this block is larger than that, or
whose flat timing reads more than 3.1 ps worse at FF, must time hold flat through the block's
netlist and SPEF rather than from its Liberty models alone.

Resets
======

* ``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts asynchronously and is released through
  a two-flop ``reset_sync`` in its own domain, so it may assert and release at any time with no timing
  against either clock. A domain leaves reset at the second rising edge of its clock after the port
  reset rises, or at the third when the rise falls close to an edge.
* Each reset must stay low for at least four ``apb_clk`` cycles (16 ns) with both clocks running, so
  that every register takes it and the other domain sees it. Bench run ``test=core_reset`` applies a
  core reset of exactly that width.
* The handshake outputs ``desc_tready``, ``re_tready``, ``sym_tvalid`` and ``apb_pready`` fall as soon
  as their port reset falls, even with the clock stopped. No port completes a transfer while the logic
  behind it is in reset.
* With ``scan_mode`` high each synchronizer passes its port reset straight through. The tester holds
  both resets high while it shifts.
* The functional SDC bounds each port reset to one ``core_clk`` period to its synchronizer and cuts
  its hold.

Streams after a core reset
--------------------------

A core reset drops the allocation in flight and every queued descriptor, and a partly sent allocation
never gets its final beat. The chip must therefore:

* reset the descriptor and RE sources with the block, or make them withdraw what they were offering and
  restart at an allocation boundary, so that the first descriptor and the first RE beat offered after
  the reset belong to the same new allocation
* reset the demapper's stream input with ``core_rst_n``, asserted asynchronously like the block's, so
  that it discards an allocation whose final beat had not arrived and never samples the asynchronous
  fall of ``sym_tvalid``
* resend any allocation that is still wanted

After a core reset ``desc_tready`` stays low until the block has fetched its configuration from the APB
side again. That needs ``apb_clk`` running. If the APB side has been in reset since at least one
``apb_clk`` cycle plus one ``core_clk`` cycle before ``core_rst_n`` rises, the fetch waits until the APB
side has left reset. An APB reset that begins later can let the block fetch the values from before
that reset and raise ``desc_tready`` during it (interface specification, Core reset alone). ``apb_clk`` must also keep
running until 9 ``core_clk`` cycles plus 5 ``apb_clk`` cycles after ``core_rst_n`` rises, or the first
final beats after the reset can go uncounted. Bench run ``test=core_reset`` covers a reset that cuts
an allocation's output, with a sink that drops its open allocation.

Configuration timing
====================

A write to ``CFG`` or ``NOISE_FLOOR`` applies to every allocation whose descriptor is accepted after
the core has taken it, and never to part of an allocation. To make a change apply from a known
allocation, software writes the registers and waits for ``STATUS.cfg_busy`` = 0 before that
descriptor is offered. An APB reset alone sends no snapshot to the core, which keeps the configuration
it last took while ``CFG`` and ``NOISE_FLOOR`` read their reset values. The next write to either
register sends both fields, so after an APB reset software writes both registers again and waits for
``STATUS.cfg_busy`` = 0. ``irq`` is a level on ``apb_clk``.

Scan
====

Every flop outside the six reset synchronizer stages is a scan flop. The SRAMs are not in the chains,
and their wrapper registers are. The chains are stitched in placement order, none crosses a clock
domain, and none ends on a synchronizer's first stage. In functional mode ``scan_en`` and
``scan_mode`` must be tied or driven low.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Chain
     - Ports
     - Shift clock
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``apb_clk``
     - 294
   * - 1 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``core_clk``
     - 1,464 each, 1,465 on chains 2 and 4

The lengths are those of the chain check on the stitched database of run 026, 10,544 flops in all. The scan shift
simulation of the routed netlist shifts through all eight chains.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Input
     - Functional mode
     - Shift
   * - ``scan_en``
     - Low. Every scan flop takes D and every clock gate follows its own enable.
     - High. Every scan flop takes SI and every clock gate is open.
   * - ``scan_mode``
     - Low. The reset synchronizers stay in the reset path.
     - High. The port resets reach the flops directly.
   * - ``core_rst_n``, ``apb_rst_n``
     - Free
     - Held high

In shift both clocks run at 10 ns and come from separate tester channels, so the crossings keep their
one-period bound. The shift SDC budgets 40 % of the period (4 ns) outside on every port, holds
``scan_en``, ``scan_mode`` and both port resets by case analysis, and is otherwise arranged like the
functional one. In functional mode the scan ports keep a budget of 40 % of their own clock's period,
while ``scan_en`` and ``scan_mode`` are held low. Shift closes with 582.1 ps of setup at SS (run 026). Its
worst hold is the functional mode's at every corner (see Hold margin): 16.3, 12.8 and 9.1 ps at SS,
TT and FF. From a scan input it is 25.7 and 21.4 ps at SS and TT (``scan_in[3]`` to
``u_data_mem0.wd_q[122]``) and 18.3 ps at FF (``scan_in[1]`` to ``u_re_in.in_data[3]``), so the
chip's scan routing must not bring ``scan_in`` earlier than the block's mean clock arrival.

Abstract
========

The abstract's size is the bounding box, and its obstructions describe the L. Each occupied layer
(M1 to M9 and the kit's threshold-voltage layers) carries two obstruction rectangles, one for the
die below the notch and one for the part of the die west of it, so the notch is free on every layer. The
views stage writes the abstract with every occupied layer bloated to the bounding box and then cuts
each layer's obstruction to the L, with the notch taken from the final database's placement
blockage. The pins, and the VDD and VSS straps, are left as the tool writes them, and none of their
shapes lies in the notch (see Notch for what this leaves to the chip). Run 016's abstract is the
first that is written so, and ``make check-views`` read it back from run 026's final views with none
of its 30 obstruction and 378 pin rectangles on 15 layers over the notch. Run 014's was written with the bloated obstructions and covers the
notch.

.. list-table::
   :header-rows: 1
   :widths: 24 52 12

   * - Edge
     - Pins
     - Layer
   * - West
     - ``re_*`` (131) at y 92.93 to 109.08, ``desc_*`` (66) at y 92.83 to 205.08
     - M4
   * - East, below the notch
     - ``sym_*`` (37) at y 101.95 to 105.43
     - M4
   * - South
     - ``scan_*`` (18) at x 56.45 to 112.54, ``core_clk`` at x 56.36, ``core_rst_n`` at x 111.56,
       ``apb_*`` (81) at x 178.18 to 186.17, ``apb_clk`` at x 185.39, ``apb_rst_n`` at x 185.29,
       ``irq`` at x 181.74
     - M5
   * - North and notch edges
     - None
     -

Coordinates are in um from the south-west corner of the block. A span runs from the outer edge of its
first pin to that of its last, as the placer put them in the abstract of run 026, and a single pin is
given by its centre. The nearest pin lies 2.28 um from a corner. The exact positions are in the LEF.

Power
=====

VDD and VSS are M8 (horizontal) and M9 (vertical) straps across the L, and the chip grid connects to
them. Signals inside the block use M1 to M7, so no layer is left free for chip signals over the block.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - Layer
     - Straps a rail
     - Width and pitch
     - Extent
   * - M9, vertical
     - 10 VDD, 10 VSS
     - 1.6 um at 21.6 um
     - y 1.07 to 206.29, or to 123.20 for the straps below the notch (three VDD, three VSS)
   * - M8, horizontal
     - 10
     - 1.6 um at 21.6 um
     - x 1.08 to 223.02, or to 144.69 for the four straps a rail beside the notch

VDD straps start at x 8.88 on M9 and y 6.88 on M8, and each VSS strap lies 2.6 um below or to the left
of a VDD strap. Every strap is a pin of the abstract.

The block's static IR drop of at most 3 % per rail is counted from its M8 and M9 pins. The drop of the
chip grid down to those pins adds to it, so the chip's own budget for each rail must leave the block
its share.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Value
     - Basis
   * - Power on the workload
     - 68.9 mW, of which 15.0 mW in the clock network and 1.1 mW leakage (run 026)
     - Bench run ``test=workload`` (16 PRBs, 14 symbols, hopping) at 888 ps and 4 ns, at TT, on the
       final netlist with its parasitics, over 104.2 us of simulated time
   * - Static IR drop, VDD
     - 1.04 %, 7.3 mV
     - The same power, with ideal supplies at the M9 pins. The worst point is on the SRAM of
       ``u_pass_mem1``.
   * - Static IR drop, VSS
     - 1.05 %, 7.4 mV
     - As for VDD

Both figures are estimates. The SRAMs have a typical view only, and their power is taken as stated,
2.0 mW per 256x128 and 1.2 mW per 256x64 (10.4 mW a block). The activity comes from a simulation
without cell delays, which leaves out glitch power.

Notch
=====

The notch is x 145.692 to 224.100 and y 124.200 to 207.360 (78.408 x 83.160 um), at the north-east
corner. It belongs to the neighbouring PRACH detector's SRAMs. The block places no cell, wire, strap
or pin in it and carries routing blockages on M1 to M9 there. The abstract has no obstruction and no
pin shape in the notch on any layer, so the chip's router and any check that reads the obstructions
see the notch as free.

The kit's technology LEF defines no overlap layer, so the L is given only by the obstructions and the
macro's SIZE stays the bounding box. A placer that keeps the bounding boxes of macros apart will
report the neighbour's SRAMs as overlapping this block. At the top:

* The neighbour's SRAMs in the notch are placed by hand and fixed, or the placer is allowed to
  overlap this block's bounding box with them.
* A placement halo around this block grows its bounding box and would cover the notch. The chip
  gives the block no halo on its north and east edges, or exempts the neighbour's SRAMs from it. The
  block keeps its own cells 1.08 um (the core margin) inside the notch edges.
* No pin lies on the north or notch edges (see Abstract), so the neighbour's SRAMs may abut the
  notch edges without blocking pin access. The symbols leave on the east edge below the notch.
* The block's M8 and M9 straps stop short of the notch (see Power). The chip's grid over the notch
  serves the neighbour's SRAMs and connects to this block only through its pins over the L.

Spare cells
===========

The block carries spare gates and flops for metal-only ECOs after tape-out. They sit in 92 clusters
on a grid of 18.00 x 17.28 um over the rows of the L, and none lies in the notch or within 3 um of an
SRAM. Each cluster fills three abutting rows, about 3.8 um wide, and holds the same 20 cells in one
threshold flavour. The flavour goes round R, L and SL from cluster to cluster, so every flavour that
the flow uses is within two grid steps of any point.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Per cluster
     - Use
   * - INVx2, INVx4
     - 2, 1
     - inversion, small drive
   * - BUFx2, BUFx4
     - 1, 1
     - delay or drive
   * - NAND2x1, NAND2x2, NOR2x1
     - 2, 1, 2
     - two-input logic
   * - NAND3x1, NOR3x1
     - 1, 1
     - three-input logic
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - complex gates
   * - XOR2x1, XNOR2x1
     - 1 each
     - parity and compare
   * - DFFHQNx1
     - 2
     - a register
   * - TIELOx1
     - 1
     - holds every input of the cluster low

That is 1,840 spare cells of 244.1 um2, 1.6 % of the 15,362 um2 of standard cells of the final
database (run 026), and 92 tie cells. Over the core L (39,022 um2) the synthesized cells and SRAMs
fill 51.9 %; after placement the cells and SRAMs fill 55.6 % with the spares and 55.0 % without the
spares and their ties (248 um2), and in the final database 57.4 % and 56.8 % (sign-off's cell
area of 15,381.0 um2 in run 026, and the SRAMs' 7,022.4 um2). ``make check-spares`` found all
1,932 spare and tie cells in place with their masters, tied and open, in the final database of run
026. Every input is on the cluster's own tie net and every output is
open. The cells are named ``spare_LL_CC_NN_cell`` after the grid line, the grid column and their
place in the cluster (the tie is ``spare_LL_CC_tie``), so that a script finds the nearest cluster by
name or by location. The picture below is run 026's final database, with the spares highlighted in
green over the other cells.

.. image:: ../runs/images/spare_cells.png
   :width: 600

The spares are placed and fixed before global placement, so that the placer works around them. The
gates, the ties and the tie nets are dont_touch, so no repair sizes, buffers or removes them. The
flops are not, because a dont_touch flop stops the tree builder, and with their clock tied they have
no timing path that a repair could reach. ``make check-spares`` holds the final database to the list
that placement wrote: every spare in place with its master, tied and open, at least 1 % of the cell
area, out of the notch and the halos, and clusters in every quarter of the die.

A metal-only ECO on the final database reaches a spare as follows:

* Pick the nearest cluster of the needed flavour, and clear dont_touch on the chosen cells and on
  their tie net.
* Disconnect the chosen inputs from the tie net and connect them, and the output, to the logic nets.
  A spare flop takes its clock from the nearest leaf net of the tree, and its skew and hold must
  then be timed.
* Start an incremental global route, destroy the wires of every net whose pins changed, end the
  incremental route and run the detailed route, as the routed ECO stage does (flow/eco_route.tcl).
  Placement, taps and fill stay as they are, so only the metal and via layers change.
* Compare the result with the tape-out database in sign-off's frozen check with ``base_layers``
  kept, which passes only if no cell moved.

Register-file paths
===================

The transform engine's register file (``xform_rf``) holds 20 entries of 36 bits in flops, with six
read ports and three write ports. A read, including the bypass of a value written in the same cycle,
takes one cycle. Read ports 0 to 4 feed the lane's group load and port 5 the store into the pass
memory. Write port 0 takes the pass-memory load, port 1 the rotated outputs of the lane, and port 2
the trivial output 0 of each group, which bypasses the rotator.

The specification asks for the worst slack of every read, write and bypass path at both corners on
the routed design. ``make rf-paths`` times them with OpenSTA on the final netlist and its SPEF, under
the functional SDC, and writes build/flow/checks/rf_paths.csv. The figures below are taken from the
table that run 026 wrote.

A read port's figure is the worse of its two paths, from the entries and from its read address. A
write port's is the worse of its paths into the entries and into the entries' clock-gate enables. The
bypass row is the worst of the 18 pairs of a write port and a read port, from the write port's data,
address and enable to the read data.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Setup limited by
   * - Read port 0
     - 66.7
     - 70.4
     - Address
   * - Read port 1
     - 14.3
     - 68.0
     - Address
   * - Read port 2
     - 21.5
     - 72.5
     - Address
   * - Read port 3
     - 19.8
     - 70.7
     - Address
   * - Read port 4
     - 23.0
     - 73.3
     - Address
   * - Read port 5
     - 25.9
     - 60.6
     - Address
   * - Write port 0
     - 59.2
     - 56.2
     - Gate enable
   * - Write port 1
     - 8.7
     - 60.2
     - Gate enable
   * - Write port 2
     - 9.7
     - 42.0
     - Gate enable
   * - Write-to-read bypass
     - 105.7
     - 80.4
     - Write port 2 to read port 4

Every path meets setup at SS and hold at FF. The worst setup is write port 1 at 8.7 ps, into the
clock-gate enable of entry 13, which is also the block's worst setup at sign-off; the worst hold is
write port 2 at 42.0 ps. The bypass's worst hold is from write port 2 to read port 5. The table
in build/flow/checks also gives hold at SS and setup at FF for each path part. No SRAM lies on these
paths.

Read to rotated write-back
--------------------------

The specification fixes the time from a register-file read to the rotated write-back at nine cycles
at most, because the pass scheduler's hazard check assumes it. The plan derives the bound (Transform
engine, Read to write-back) as follows.

* Output k of a radix-r group that is read in cycle t is written into its entry at t+5+k. Output 0 is
  the plain sum of the group and lands at t+5 without a multiply.
* The last output therefore lands at t+4+r, which is t+9 for radix 5.
* With one rotator a group is read in the cycle before the lane starts it. With two, a group of radix
  4 or less may be read one cycle early and wait in the group register, and it still lands by t+9. A
  radix-5 group is never read early.
* Nothing stalls a group once it has been read. When the store or a memory cannot keep up, the
  scheduler holds the next read instead.

An assertion in ``xform`` measures the nine cycles directly. It notes the cycle in which each
group's read is on the register-file read ports (``lane_load``) and fails when an output of the group
is still to be written back more than nine cycles later, which is the cycle of its write-port enable
(ports 1 and 2 with one rotator, the lane's write-port slot with two). It is active in every bench
run and in ``make unit-xform``. The largest latency in the bench runs is nine cycles (``test=workload``,
``test=sizes``, ``test=fullscale`` and ``test=stalls``), and output 0 lands at t+5 in every run. With the
bound set to eight cycles the bench fails in those four runs.

The bound rests on the lane never stalling and on when a group may be read, and these assertions
check both in every bench run and in ``make unit-xform``:

* ``xform_bfly`` fails when a group load cuts into a group that still has outputs to issue, so every
  output leaves the lane in its own slot.
* ``xform_ctrl`` fails when the ``lane_now`` or ``lane_early`` flag that allows a read disagrees with
  the lane's wait count, so a group is read in the cycle before its lane starts it, or one cycle
  earlier with two rotators.
* ``xform_rf`` fails on a write to an entry whose value has not yet been read, which is the hazard
  that the bound protects (design review, DR-11).

Hand-off views
==============

``make views`` writes the hand-off views to build/flow/views/ from the final database, which holds
the routed, filled block after the ECO. Every view is written from that one database, so they all
describe the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 16 24 42

   * - View
     - Corner or mode
     - Written from
     - Rests on
   * - ``pucch_rx.gds``
     - None
     - The final GDS, streamed by KLayout
     - The kit's cell layouts. The kit has no layout for its SRAMs, so the two SRAM cells are empty and
       the chip's own SRAM layouts must replace them.
   * - ``pucch_rx.lef``
     - None
     - The final database
     - The kit's technology LEF. Pins on the bounding box, and obstructions over the L on every
       occupied layer, with the notch free (see Abstract).
   * - ``pucch_rx.v``
     - None
     - The final database, without tap and filler cells
     - The kit's cells and the SRAMs' LEF and Liberty. It holds the clock tree and the hold buffers.
   * - ``pucch_rx.spef``
     - The extraction rules' single corner
     - Extraction of the final database
     - The kit's extraction rules, on the same database as ``pucch_rx.v``
   * - ``pucch_rx_SS.lib``, ``pucch_rx_TT.lib``, ``pucch_rx_FF.lib``
     - SS, TT and FF, ``func`` mode
     - One timing-model session a corner, on the final database with its extracted parasitics read
       back
     - The kit's cells at that corner and the SRAMs' typical view, which serves every corner. The
       inputs' driving cell, the clock uncertainty and the derates are left out of the arcs, so the
       chip applies its own, with the model derated as a cell.
   * - ``pucch_rx_func.sdc``, ``pucch_rx_shift.sdc``
     - ``func`` and ``shift``
     - One session a mode, which reads the project's SDC at TT on the final database with its
       extracted parasitics read back, and writes it out with ``write_sdc``
     - The netlist. The port budgets refer to the clock pin of a register inside the block, so the
       SDCs apply to ``pucch_rx.v`` with its SPEF and not to the Liberty models.

The models' arcs at the block's pins, with ``core_clk`` propagated at the chip, as ``make
check-views`` reads them in run 026. Each arc is within 0.5 ps of the routed block timed with its
extracted parasitics at the same corner.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` clock-tree path, shortest and longest
     - 204.5, 320.8
     - 160.4, 253.5
     - 137.2, 219.1
   * - ``sym_tvalid`` clock to output at 12 fF
     - 599.2
     - 459.4
     - 381.2
   * - Worst ``re_tdata`` setup
     - -102.7
     - -104.1
     - -105.4
   * - Worst ``re_tdata`` hold
     - 190.9
     - 164.0
     - 153.9

The SRAMs have a typical view only. Every corner's model and every SDC takes the SRAM delays from
it, with twice the derate of the other cells, so any figure that rests on an SRAM path at SS or FF
is an estimate.

The project's SDCs source a helper from the sign-off installation to pick the reference pin of each
port budget. The written SDCs hold the result as plain commands and name no file.

``make check-views`` reads the views back in a fresh OpenROAD session as an integrator would. It
reads the technology, cell and SRAM LEFs and then the abstract, each corner's model, and the
netlist linked against the kit's cells and the SRAM views, with its SPEF. It reads each SDC onto
the netlist and fails on any warning, which includes every name that matches nothing. It also fails
on any line of an SDC that is not a constraint or that names a file. It fails when an obstruction or
pin shape of the abstract overlaps the notch on any layer. The notch for this comparison is read from
the floorplan report (build/flow/2_floorplan.rpt), not from the abstract. KLayout then reads the GDS
and checks its top cell against the abstract's outline.

Each corner's model is then timed alone in OpenSTA inside a wrapper, and the routed block is timed
at the same corner from the final database with a fresh extraction. Both sides take input delay 0
on ``re_tdata``, output delay 0 on ``sym_tvalid``, a propagated ``core_clk`` with no uncertainty, no
derate and no input slew, and the SDC's 12 fF load on ``sym_tvalid``. The check fails when the
model's slack differs from the block's by more than 2 ps on the clock-to-output arc of
``sym_tvalid`` or on the worst setup or hold arc of ``re_tdata``. Interpolation in the model's load
tables alone takes up to 1 ps off the clock-to-output arc.

``make test-check-views`` shows the check
failing on a missing SDC and on a truncated Liberty, abstract, SPEF and GDS. It also fails on a
netlist cell that the kit lacks, a port name that matches nothing, an SDC that sources a file, an
abstract whose M9 obstruction is widened over the notch, an SS model written without the extracted
parasitics and an arc comparison without its reference.
