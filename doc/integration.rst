=================
Integration notes
=================

pucch_rx is a flat ASAP7 hard macro with an L-shaped outline inside a bounding box of 224.100 x
207.360 um. The notch is cut from (145.692, 124.200) to the north-east corner, which leaves an L of
39,949 um2. The outline has been fixed since RTL freeze.
The SoC carries eight of them, one per cell group. Each abuts the RE front end on its west edge, sends
its symbols east to the demapper past the notch, and takes APB, scan, clocks and resets on its south
edge. The ports and their behaviour are specified in the `interface specification <interface.rst>`__,
and the floorplan in the `plan <plan.rst>`__.

Clocks and resets
=================

* ``core_clk`` runs at 1.125 GHz (888 ps) and ``apb_clk`` at 250 MHz. The two are asynchronous and may
  have any phase and ratio. In scan shift both run at 100 MHz.
* ``core_rst_n`` and ``apb_rst_n`` are active low. They may assert and release at any time, because
  each is synchronized inside the block. Each must stay low for at least four ``apb_clk`` cycles with
  both clocks running.
* ``scan_en`` and ``scan_mode`` must be tied or driven low in functional mode. With ``scan_mode`` high
  the port resets reach the flops directly.
* The block's clock insertion delays are in its Liberty model. The port budgets below count from the
  mean clock arrival at the block's port registers, so the chip's clock tree must balance the
  neighbours' clocks to that arrival.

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

Streams after a core reset
==========================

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
side again. That needs ``apb_clk`` running and the APB side out of reset.

Configuration timing
====================

A write to ``CFG`` or ``NOISE_FLOOR`` applies to every allocation whose descriptor is accepted after
the core has taken it, and never to part of an allocation. To make a change apply from a known
allocation, software writes the registers and waits for ``STATUS.cfg_busy`` = 0 before that
descriptor is offered. An APB reset alone sends no snapshot to the core, which keeps the configuration
it last took while ``CFG`` and ``NOISE_FLOOR`` read their reset values. The next write to either
register sends both fields, so after an APB reset software writes both registers again and waits for
``STATUS.cfg_busy`` = 0. ``irq`` is a level on ``apb_clk``.

Abstract
========

The abstract's size is the bounding box. Its obstructions cover the L only and leave the notch free on
every layer.

.. list-table::
   :header-rows: 1
   :widths: 24 52 12

   * - Edge
     - Pins
     - Layer
   * - West
     - ``re_*`` and ``desc_*`` along the whole edge
     - M4
   * - East, below the notch
     - ``sym_*`` at y 2.16 to 122.04
     - M4
   * - South
     - ``scan_*``, ``core_clk`` and ``core_rst_n`` at x 56.28 to 144.11, ``apb_clk``, ``apb_rst_n``,
       ``apb_*`` and ``irq`` at x 177.55 to 221.24
     - M5
   * - North and notch edges
     - None
     -

Coordinates are in um from the south-west corner of the block. The spans are the regions that the
pins are placed in, and no pin lies within 2.16 um of a corner. The exact positions are in the LEF.

Power
=====

VDD and VSS are M8 (horizontal) and M9 (vertical) straps across the L, and the chip grid connects to
them. Signals inside the block use M1 to M7, so no layer is left free for chip signals over the block.
The block's static IR drop of at most 3 % per rail is counted from its M8 and M9 pins. The drop of the
chip grid down to those pins adds to it, so the chip's own budget for each rail must leave the block
its share. The SRAMs are taken as 2.0 mW per 256x128 and 1.2 mW per 256x64 (10.4 mW a block), and
figures that rest on them are estimates. Measured figures are in runs/.

Notch
=====

The notch is x 145.692 to 224.100 and y 124.200 to 207.360 (78.408 x 83.160 um), at the north-east
corner. It belongs to the neighbouring PRACH detector's SRAMs. The block places no cell, wire, strap
or pin in it and carries routing blockages on M1 to M9 there. The kit's technology LEF defines no
overlap layer, so the abstract cannot describe the L to a placer. The chip floorplan must accept the
neighbour's macros inside this block's bounding box in the notch.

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
     - The kit's technology LEF. Pins and obstructions on the bounding box, with the notch left open
       (see Notch).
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
     - One timing-model session a corner, on the extracted final database
     - The kit's cells at that corner and the SRAMs' typical view, which serves every corner. The
       inputs' driving cell is left out of the arcs.
   * - ``pucch_rx_func.sdc``, ``pucch_rx_shift.sdc``
     - ``func`` and ``shift``
     - One session a mode, which reads the project's SDC on the extracted final database at TT and
       writes it back with ``write_sdc``
     - The netlist. The port budgets refer to the clock pin of a register inside the block, so the
       SDCs apply to ``pucch_rx.v`` with its SPEF and not to the Liberty models.

The SRAMs have a typical view only. Every corner's model and every SDC takes the SRAM delays from
it, with twice the derate of the other cells, so any figure that rests on an SRAM path at SS or FF
is an estimate.

The project's SDCs source a helper from the sign-off installation to pick the reference pin of each
port budget. The written SDCs hold the result as plain commands and name no file.

``make check-views`` reads the views back in a fresh OpenROAD session as an integrator would. It
reads the technology, cell and SRAM LEFs and then the abstract, each corner's model, and the
netlist linked against the kit's cells and the SRAM views, with its SPEF. It reads each SDC onto
the netlist and fails on any warning, which includes every name that matches nothing. It also fails
on any line of an SDC that is not a constraint or that names a file. KLayout then reads the GDS and
checks its top cell against the abstract's outline. ``make test-check-views`` shows the check failing
on a missing SDC and on a truncated Liberty, abstract, SPEF and GDS. It also fails on a netlist cell
that the kit lacks, a port name that matches nothing and an SDC that sources a file.
