==================
pucch_rx interface
==================

pucch_rx receives one user's PUCCH format 3 or 4 allocation at a time from four antennas. Each
allocation is announced by a 64-bit descriptor. Its frequency-domain resource elements (REs) follow on
a 128-bit stream, DMRS symbols first, and the equalized, despread symbols leave on a 32-bit stream that
ends with one noise-figure beat. Both input streams and the output stream are AXI4-Stream on
``core_clk``. Control and status sit on APB on ``apb_clk``.

This document fixes everything that can be seen at the ports and registers. The values carried by the
symbol and noise-figure beats are defined in the `signal processing notes <processing.rst>`__.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz (888 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 250 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``desc_tvalid``
     - in
     - 1
     - core
     - Descriptor valid
   * - ``desc_tdata``
     - in
     - 64
     - core
     - Descriptor
   * - ``desc_tready``
     - out
     - 1
     - core
     - Descriptor ready
   * - ``re_tvalid``
     - in
     - 1
     - core
     - RE beat valid
   * - ``re_tdata``
     - in
     - 128
     - core
     - One subcarrier of one symbol, four antennas
   * - ``re_tlast``
     - in
     - 1
     - core
     - Last beat of an allocation
   * - ``re_tready``
     - out
     - 1
     - core
     - RE beat ready
   * - ``sym_tvalid``
     - out
     - 1
     - core
     - Output beat valid
   * - ``sym_tdata``
     - out
     - 32
     - core
     - Symbol, noise figure or error code
   * - ``sym_tlast``
     - out
     - 1
     - core
     - Final beat of an allocation
   * - ``sym_tuser``
     - out
     - 2
     - core
     - Beat type
   * - ``sym_tready``
     - in
     - 1
     - core
     - Output ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Error response
   * - ``irq``
     - out
     - 1
     - apb
     - Interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Every input and output is registered next to its pin. A stream transfer takes place at a rising edge
of ``core_clk`` where valid and ready are both high, and the block follows the AXI4-Stream rules on its
output (data held stable while ``sym_tvalid`` is high and ``sym_tready`` is low).

Clocks and resets
=================

``core_clk`` runs at 888 ps and ``apb_clk`` at 4 ns. The two are asynchronous. The crossings need an
``apb_clk`` period of 3 to 8 ``core_clk`` periods (4.5 at the rated clocks). In scan shift both run at
10 ns with ``scan_en`` and ``scan_mode`` high.

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain.
The domain leaves reset at the second rising edge of its clock after the port reset rises, or at the
third when the rise falls close to an edge. A reset must
be held low for at least four ``apb_clk`` cycles with both clocks running, so that every register takes
it and the other domain sees it.

The handshake outputs ``desc_tready``, ``re_tready``, ``sym_tvalid`` and ``apb_pready`` are registered
and then gated by their domain's synchronized reset. They fall as soon as the port reset falls, even
with the clock stopped, and no port completes a transfer while the logic behind it is in reset.

Outside the four cycles of a reset and the time after a core reset given under Core reset alone,
either clock may stop and restart. A bound then grows by the time that a clock was stopped, and the
counters stay exact while fewer than 65,536 final beats fall into one stop of ``apb_clk``.

Descriptor
==========

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - [4:0]
     - ``n_prb``
     - PRBs, legal values 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15 and 16. M = 12 x ``n_prb`` subcarriers.
   * - [5]
     - ``format``
     - 0 for format 3, 1 for format 4
   * - [6]
     - ``sf4``
     - Format 4 cover length, 0 for 2 and 1 for 4. Ignored in format 3.
   * - [8:7]
     - ``cover``
     - Format 4 cover index, below the cover length. Ignored in format 3.
   * - [12:9]
     - ``n_symb``
     - PUCCH length L in symbols, 4 to 14
   * - [13]
     - ``hop``
     - Intra-slot frequency hopping
   * - [14]
     - ``add_dmrs``
     - Additional DMRS
   * - [19:15]
     - ``u``
     - Sequence group, 0 to 29
   * - [20]
     - ``v``
     - Base sequence number, used only when M is 72 or more
   * - [23:21]
     - reserved
     - Ignored
   * - [27:24]
     - ``cs0``
     - Cyclic shift of DMRS symbol 0, 0 to 11
   * - [31:28]
     - ``cs1``
     - Cyclic shift of DMRS symbol 1
   * - [35:32]
     - ``cs2``
     - Cyclic shift of DMRS symbol 2
   * - [39:36]
     - ``cs3``
     - Cyclic shift of DMRS symbol 3
   * - [63:40]
     - reserved
     - Ignored

A descriptor is illegal when any of the following holds:

* ``n_prb`` is not one of the legal values
* ``format`` is 1 and ``n_prb`` is not 1
* ``format`` is 1 and ``cover`` is not below the cover length
* ``n_symb`` is below 4 or above 14
* ``u`` is above 29
* the cyclic shift of a DMRS symbol that the allocation uses is above 11

An illegal descriptor is accepted like any other and becomes a discard job (see Framing).

DMRS symbols and hops
---------------------

The DMRS symbols sit at the positions of 3GPP TS 38.211, NR; Physical channels and modulation, clause
6.4.1.3.3.2, Table 6.4.1.3.3.2-1. Symbols are numbered 0 to L-1 within the allocation.

.. list-table::
   :header-rows: 1

   * - L
     - No additional DMRS, no hopping
     - No additional DMRS, hopping
     - Additional DMRS, no hopping
     - Additional DMRS, hopping
   * - 4
     - 1
     - 0, 2
     - 1
     - 0, 2
   * - 5
     - 0, 3
     - 0, 3
     - 0, 3
     - 0, 3
   * - 6
     - 1, 4
     - 1, 4
     - 1, 4
     - 1, 4
   * - 7
     - 1, 4
     - 1, 4
     - 1, 4
     - 1, 4
   * - 8
     - 1, 5
     - 1, 5
     - 1, 5
     - 1, 5
   * - 9
     - 1, 6
     - 1, 6
     - 1, 6
     - 1, 6
   * - 10
     - 2, 7
     - 2, 7
     - 1, 3, 6, 8
     - 1, 3, 6, 8
   * - 11
     - 2, 7
     - 2, 7
     - 1, 3, 6, 9
     - 1, 3, 6, 9
   * - 12
     - 2, 8
     - 2, 8
     - 1, 4, 7, 10
     - 1, 4, 7, 10
   * - 13
     - 2, 9
     - 2, 9
     - 1, 4, 7, 11
     - 1, 4, 7, 11
   * - 14
     - 3, 10
     - 3, 10
     - 1, 5, 8, 12
     - 1, 5, 8, 12

The k-th DMRS symbol in time order
(k = 0 to 3) uses cyclic shift ``cs<k>``. The shift fields of DMRS symbols that the allocation does not
have are ignored.

With ``hop`` = 1, hop 0 is symbols 0 to floor(L/2)-1 and hop 1 is the rest. With ``hop`` = 0 every
symbol is in hop 0. Each hop then holds one, two or four DMRS symbols, and every symbol that is not a
DMRS symbol is a data symbol.

Resource element stream
=======================

A beat carries one subcarrier of one symbol for all four antennas as 16-bit two's complement values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``re_tdata`` bits
     - Content
   * - [32a+15 : 32a]
     - I of antenna a (a = 0 to 3)
   * - [32a+31 : 32a+16]
     - Q of antenna a

An allocation has L x M beats. They come in this order:

1. every DMRS symbol in time order, then every data symbol in time order
2. within a symbol, subcarriers 0 to M-1

``re_tlast`` marks the allocation's last beat. Beats belong to the oldest accepted descriptor whose
RE intake has not ended. ``re_tready`` is low while no accepted descriptor is waiting for its beats, and
it may also be low at any other time for lack of buffer space. Back-pressure never loses or reorders a
beat.

Framing
-------

``re_tlast`` delimits allocations, and the block resynchronizes on it whatever the descriptor says.
Beats are numbered from 1 within an allocation, and D = M x (number of DMRS symbols).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Beats
     - Output
   * - Normal, ``re_tlast`` on beat L x M
     - All beats are processed.
     - The symbols of every data symbol, then the noise-figure beat
   * - Discard job (illegal descriptor)
     - Beats are taken and dropped up to and including ``re_tlast``.
     - One error beat, code 1
   * - Early ``re_tlast`` on beat b, with b at most D
     - The allocation ends at beat b and nothing is processed.
     - One error beat, code 2
   * - Early ``re_tlast`` on beat b, with D < b < L x M
     - The data symbols complete at beat b are processed, including one that beat b completes. A partly
       received symbol is dropped.
     - The symbols of the processed data symbols, then one error beat, code 2
   * - Late ``re_tlast`` (beat L x M has ``re_tlast`` = 0)
     - The allocation is processed from its first L x M beats. Later beats are taken and dropped up to
       and including ``re_tlast``.
     - The symbols of every data symbol, then one error beat, code 3

An illegal descriptor gives code 1 wherever its ``re_tlast`` falls.

Symbol stream
=============

For every processed data symbol, in time order, the block sends Q = M / c symbol beats in natural order,
where c is 1 in format 3 and the cover length in format 4. Then it sends one final beat with
``sym_tlast`` = 1. Every accepted descriptor gives exactly one final beat, and final beats leave in
descriptor order. A final beat leaves only after its allocation's ``re_tlast`` has been taken.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - Beat
     - ``sym_tuser``
     - ``sym_tlast``
     - ``sym_tdata``
   * - Symbol
     - 00
     - 0
     - [15:0] I, [31:16] Q, 16-bit two's complement
   * - Noise figure
     - 01
     - 1
     - Noise figure, unsigned 32 bits
   * - Error
     - 10
     - 1
     - Error code

``sym_tuser`` = 11 never occurs. An error beat takes the place of the noise-figure beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Cause
   * - 1
     - Illegal descriptor
   * - 2
     - Early ``re_tlast``
   * - 3
     - Late ``re_tlast``

``sym_tvalid`` may drop between beats of an allocation. ``sym_tready`` may be held low for any time.

Throughput
==========

``alloc_cycles`` of an allocation counts ``core_clk`` cycles from the later of its descriptor's
acceptance and the previous allocation's final beat, to its own final beat, with both inputs never idle
and ``sym_tready`` held high. For 16 PRBs, 14 symbols, hopping on and no additional DMRS it is at most
24,000.

Registers
=========

The registers sit on ``apb_clk``. Addresses are byte addresses of 32-bit words, and writes always
carry a full word.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50434333
   * - 0x004
     - ``CFG``
     - RW
     - [1:0] ``win_shift``, reset 1. [31:2] read 0.
   * - 0x008
     - ``NOISE_FLOOR``
     - RW
     - [23:0] ``noise_floor``, reset 16. [31:24] read 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``cfg_busy``, [1] ``core_in_reset``
   * - 0x010
     - ``ALLOC_COUNT``
     - RO
     - [15:0] final beats accepted on the symbol stream, wrapping. Reset 0.
   * - 0x014
     - ``ERROR_COUNT``
     - RO
     - [15:0] error beats accepted on the symbol stream, wrapping. Reset 0.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``alloc_done``, [1] ``error``. Reset 0.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - [1:0] enables for the ``IRQ_STATUS`` bits. Reset 0.

Unused bits read 0 and writes to them are ignored. ``win_shift`` sets the width of the user's own
window in the denoiser and ``noise_floor`` the lowest noise estimate, both as defined in the
`signal processing notes <processing.rst>`__.

Access rules:

* An access to any other address, including one with ``apb_paddr[1:0]`` other than 0, gets
  ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect.
* A write to ``ID``, ``STATUS``, ``ALLOC_COUNT`` or ``ERROR_COUNT`` is ignored with ``apb_pslverr`` = 0.
* Writing 1 to an ``IRQ_STATUS`` bit clears it, and writing 0 has no effect.
* ``apb_prdata`` and ``apb_pslverr`` are valid while ``apb_pready`` is high.

Every transfer has a setup cycle and exactly two access cycles. ``apb_pready`` is low in the first
access cycle and high in the second, and a write takes effect at the edge that completes it. A new setup
cycle may follow at once.

``cfg_busy`` reads 1 from the completion of a write to ``CFG`` or ``NOISE_FLOOR`` until the core has
acknowledged a snapshot that holds the written value. It also reads 1 while the snapshot that follows a
core reset is on its way. While it reads 0 the core holds the registers' values until the next write to
``CFG`` or ``NOISE_FLOOR``, except after an APB reset and as a core reset begins (see Core reset alone).

``core_in_reset`` reads 1 while the core is in reset. It rises at most one ``core_clk`` cycle plus three
``apb_clk`` cycles after ``core_rst_n`` falls, and falls at most nine ``core_clk`` cycles plus three
``apb_clk`` cycles after ``core_rst_n`` rises.

Configuration
=============

``win_shift`` and ``noise_floor`` reach the core as one snapshot by a four-phase request and
acknowledge. The APB side raises a request after every completed write to ``CFG`` or ``NOISE_FLOOR``
and holds the snapshot stable until the acknowledge. The core copies it into a shadow register.

Each allocation binds the shadow's value at the moment its descriptor is accepted, and keeps it to its
final beat. A write therefore never applies to part of an allocation. The core takes a write at most 10
``apb_clk`` cycles plus 16 ``core_clk`` cycles after the write completes. A descriptor accepted before
the write completes binds the old value, one accepted after the core has taken it binds the new one,
and one accepted in between binds either. Once one descriptor has bound the new value, every later one
does too.

A write while ``cfg_busy`` = 1 is stored in the register at once and reads back at once. It reaches
the core with the next snapshot, after the transfer in flight has completed.

Event counters and interrupt
============================

The core counts final beats and error beats in Gray-coded 16-bit counters, which the APB side samples
through synchronizers. The APB side adds the difference since its last sample to ``ALLOC_COUNT`` and
``ERROR_COUNT``, and sets ``alloc_done`` or ``error`` in ``IRQ_STATUS`` when its count rises. An error
beat counts in both registers and sets both bits.

A final beat shows in the counters and ``IRQ_STATUS`` at most 5 ``apb_clk`` cycles after the
``core_clk`` edge that accepted it. ``irq`` is the registered OR of the ``IRQ_STATUS`` bits whose
``IRQ_ENABLE`` bits are set, and follows them one ``apb_clk`` cycle later. Status bits are set whether
or not they are enabled.

Reset of one domain
===================

Core reset alone
----------------

* When ``core_rst_n`` falls, ``desc_tready``, ``re_tready`` and ``sym_tvalid`` fall at once.
* The allocation in flight and every queued descriptor are dropped without any further output. A
  partly sent allocation gets no final beat. The configuration shadow returns to ``win_shift`` = 1 and
  ``noise_floor`` = 16, and the core's event counts return to 0. The memories keep their contents,
  which are never used again.
* The APB side keeps its registers, counters, ``IRQ_STATUS`` and ``irq``. ``core_in_reset`` reads 1.
  The APB side takes a new count reference without counting while the core is in reset and for two
  ``apb_clk`` cycles after, so the core's counts returning to 0 are never counted. ``apb_clk`` must
  keep running until 9 ``core_clk`` cycles plus 5 ``apb_clk`` cycles after ``core_rst_n`` rises,
  because a count that reaches the APB side within this window is taken into the new reference.
* The core asks for a fresh snapshot while it is in reset, and the APB side answers with the registers'
  current values. A transfer that was already in flight completes first, and a write still waiting
  follows it. ``cfg_busy`` reads 1 from at most one ``core_clk`` cycle plus four ``apb_clk`` cycles after
  ``core_rst_n`` falls until the registers' current values have reached the core: the core's request
  crosses as ``core_in_reset`` does, and the APB side raises ``cfg_busy`` one ``apb_clk`` cycle after it
  sees it. Up to that bound ``cfg_busy`` can still read 0, although the shadow has already returned to
  its reset values.
* The core leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises. ``desc_tready``
  rises only after the core has taken its first snapshot, at most 6 ``apb_clk`` cycles plus 10
  ``core_clk`` cycles after the core leaves reset, provided the APB side is out of reset. So an
  allocation never binds the core's reset values in place of the registers'.
* If the APB side has been in reset since at least one ``apb_clk`` cycle plus one ``core_clk`` cycle
  before ``core_rst_n`` rises, ``desc_tready`` stays low until the APB side has left reset and the core
  has taken the registers' values. There is no time-out. An APB reset that begins later can follow the
  APB side's answer to the core's request, and the core then takes the values that the registers held
  before that reset and raises ``desc_tready`` while the APB side is still in reset. The core keeps
  those values, as under APB reset alone.
* A descriptor presented in the first cycle after ``core_rst_n`` rises waits until ``desc_tready``
  rises and is then taken normally. An RE beat presented then waits for its descriptor.

Both stream sources must restart at an allocation boundary with a core reset. The first descriptor and
the first RE beat offered after it belong to the same new allocation.

The symbol sink must be reset by ``core_rst_n`` too, asserted asynchronously as in the block. It drops
the beats of an allocation whose final beat it has not taken, and it takes the first beat after the
reset as the first beat of a new allocation. ``sym_tvalid`` falls at an arbitrary point of the
``core_clk`` cycle, so a sink that stays out of reset can sample that edge inside its setup window and
would join the aborted allocation's beats to the next one's.

APB reset alone
---------------

* When ``apb_rst_n`` falls, ``apb_pready`` falls at once. ``irq`` falls at the first ``apb_clk`` edge
  in reset.
* Every register returns to its reset value, including both counters and ``IRQ_STATUS``.
* The core is not disturbed. Allocations go on and bind the shadow value they find. After an APB
  reset, the counters count every final beat accepted after the APB side leaves reset, may count one
  accepted up to one ``core_clk`` cycle plus 5 ``apb_clk`` cycles before, and count no earlier one.
* The APB side leaves reset at the second ``apb_clk`` edge after ``apb_rst_n`` rises. It sends no
  snapshot on its own account, so the core keeps the configuration it last took while ``CFG`` and
  ``NOISE_FLOOR`` read their reset values. The next write to either register sends both fields, and
  the core and the registers agree again from then on. ``cfg_busy`` reads 0 after the reset.
* A transfer presented in the first cycle after ``apb_rst_n`` rises has the normal timing, with its
  wait state. A transfer that was already presented while the APB side was in reset waits with
  ``apb_pready`` low and completes once the synchronized reset has released, with ``apb_pready`` rising
  at the latest at the second ``apb_clk`` edge after the release. Either way the transfer sees the
  reset values and has its normal effect.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to ``CFG`` or ``NOISE_FLOOR`` while ``cfg_busy`` = 1
     - The register takes the value at once. The core gets it with the next snapshot. Descriptors
       accepted meanwhile bind the older shadow value.
   * - Two configuration writes in a row
     - The core takes one or two snapshots. The last one always equals the registers after the second
       write. A descriptor accepted in between may bind the intermediate value. To change both fields
       for a known allocation, software writes both and waits for ``cfg_busy`` = 0 before that
       descriptor is offered.
   * - Descriptor accepted while a write is on its way to the core
     - It binds the old or the new value (see Configuration).
   * - Write of 1 to an ``IRQ_STATUS`` bit in the ``apb_clk`` cycle in which a counted event sets it
     - The bit stays set.
   * - Read of a counter in the cycle in which it changes
     - Returns the old or the new value. The order is free.
   * - Counter at 0xFFFF when an event is counted
     - It wraps to 0x0000 and the status bit is set as for any event.
   * - Several final beats between two samples of the APB side
     - The counters advance by their number and the status bits are set once.
   * - Final beat accepted less than 4 ``apb_clk`` cycles before ``core_rst_n`` falls
     - It may be left uncounted. Every earlier final beat is counted.
   * - Descriptor offered while two accepted descriptors wait for their RE intake
     - ``desc_tready`` is low and the descriptor waits. The queue holds two descriptors whose RE intake
       has not begun, and an entry frees once the first RE beat of its allocation has been accepted.
   * - RE beat offered with no accepted descriptor waiting
     - ``re_tready`` is low and the beat waits.
   * - Descriptor and the first beat of its allocation offered in the same cycle
     - The descriptor is taken. The beat waits at least to the next cycle.
   * - ``sym_tready`` low while the next allocation is being computed
     - Output beats wait in order behind the stalled one. The block stops taking RE beats once its
       buffers are full, and descriptors once the queue is full. Nothing is lost or reordered, and the
       next allocation's beats always follow the current one's final beat.
   * - Core reset during an APB transfer
     - The transfer completes normally. A configuration write reaches the core after its reset ends.
   * - APB reset during an APB transfer
     - ``apb_pready`` falls at once. A transfer still presented when the reset ends completes as stated
       under APB reset alone.
   * - Core reset ending while the APB side is in reset
     - ``desc_tready`` as under Core reset alone. If the core is still waiting for its snapshot when the
       APB side leaves reset, ``cfg_busy`` reads 1 from the first ``apb_clk`` edge after that until the
       core has taken it. A read presented in the first ``apb_clk`` cycle after ``apb_rst_n`` rises can
       still return 0.
