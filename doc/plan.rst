=============
pucch_rx plan
=============

pucch_rx is a PUCCH format 3 and 4 receiver for four receive antennas, hardened as one flat ASAP7
macro that closes at 1.125 GHz (888 ps). For each allocation it estimates the channel from the DMRS
symbols by least squares, cleans the estimate in the time domain, combines the antennas with MMSE
weights, undoes the DFT spreading and removes the format 4 cover. What is seen at the ports and
registers is specified in the `interface specification <interface.rst>`__, and the arithmetic, radix
plans and tables in the `signal processing notes <processing.rst>`__.

Data flow
=========

1. ``desc_in`` takes a descriptor, decodes and checks it, binds the configuration shadow to it and
   queues up to two. An illegal descriptor becomes a discard job.
2. ``re_in`` counts the RE beats against the allocation and checks ``re_tlast``. DMRS beats go to
   ``dmrs_est``, and data beats are written into the free data memory.
3. ``seq_gen`` makes the conjugate base sequence with each DMRS symbol's cyclic shift. Lengths 12 and
   24 use the phase tables of 3GPP TS 38.211, clause 5.2.2.2. Longer ones use the Zadoff-Chu recursion
   over the largest prime below the length. Its phasor table is its own, because Zadoff-Chu phases do
   not lie on the twiddle grid.
4. ``dmrs_est`` multiplies each beat by the phasor on one complex multiplier, four cycles a beat, and
   averages the DMRS symbols of a hop into that hop's estimate memory.
5. For each antenna and hop the transform engine takes the estimate to the time domain. ``denoiser``
   sums the power of the noise taps as they are stored, and the engine takes only the user's own window
   back into the estimate memory. The noise estimate never falls below the configured floor.
6. ``combiner`` computes per subcarrier and hop the MMSE weights
   ``conj(h_a) / (sum |h_a|^2 + sigma^2)``, with a table seed and one Newton step for the reciprocal, and writes them over the
   estimates. Then for each data symbol it forms ``z = sum w_a y_a`` on one complex MAC lane, four
   cycles a subcarrier, and writes ``z`` back into the data word.
7. The engine runs the data IDFT of each combined symbol into a pass memory, in natural order.
8. ``despreader`` reads that pass memory, removes the format 4 cover, rounds to 16 bits and appends the
   noise figure or error code. ``sym_out`` drives the stream through a two-entry skid buffer.
9. ``apb_regs`` holds configuration, status, counters and the interrupt on ``apb_clk``.

``alloc_ctrl`` runs one allocation at a time and hands the memories from unit to unit by sequencing,
not by muxes. The next descriptor waits in the queue until the current allocation's final beat has
been handed to the output buffer, so a denoiser job of the next allocation never delays the current
data IDFTs and never meets them in the pass memories. Within an allocation the time IDFT of one
antenna and hop and its DFT back form one denoiser job. The taps wait in a pass memory between the
two, so the engine takes the DFT back next and nothing writes that pass memory until the DFT back
has read it. Between denoiser jobs a waiting data IDFT goes first. Assertions in ``pucch_rx`` and
``alloc_ctrl`` check both rules in every bench run.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``desc_in``
     - Descriptor input register, decode, legality check, two-entry queue, configuration binding
   * - ``re_in``
     - RE input register, beat counting, framing by ``re_tlast``, DMRS routing, data memory writes
   * - ``seq_gen``
     - Base sequence phase, cyclic shift, phasor table
   * - ``dmrs_est``
     - Least-squares estimate and averaging into the estimate memories
   * - ``denoiser``
     - Window classification, noise power from the store stream, sequential divider
   * - ``combiner``
     - MMSE weights with reciprocal seed and Newton step, combining on one MAC lane
   * - ``xform``
     - Transform engine: ``xform_ctrl`` (pass scheduler), ``xform_rf`` (register file),
       ``xform_bfly`` (butterfly lanes), ``xform_rot`` (twiddle rotators), ``xform_twiddle`` (table)
   * - ``despreader``
     - Cover removal, output rounding, final beat
   * - ``sym_out``
     - Skid buffer and output registers
   * - ``alloc_ctrl``
     - Allocation sequencing, memory hand-over, transform job queue
   * - ``apb_regs``
     - Registers, counters, interrupt
   * - ``cfg_cdc``, ``event_cdc``
     - Configuration and event crossings
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - Reset synchronizer, two-flop synchronizer, clock gate wrapper
   * - ``sram_256x128``, ``sram_256x64``
     - SRAM wrappers

Every unit except ``apb_regs`` and the APB halves of the crossings runs on ``core_clk``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 26 16

   * - Instance
     - Macro
     - Size (um)
     - Contents
     - Word
   * - ``u_est_mem0``, ``u_est_mem1``
     - fakeram_256x128
     - 16.72 x 84.0
     - Hop 0 and hop 1 estimates, later the MMSE weights
     - Four antennas of I16, Q16
   * - ``u_data_mem0``, ``u_data_mem1``
     - fakeram_256x128
     - 16.72 x 84.0
     - Data symbol in flight, ping-pong, combined value written back
     - Four antennas of I16, Q16
   * - ``u_pass_mem0``, ``u_pass_mem1``
     - fakeram_256x64
     - 16.72 x 42.0
     - Transform passes, ping-pong
     - One point, I18 and Q18 in bits [35:0]

Every macro sits behind a wrapper with registered inputs and a registered read output. A request
presented in cycle t is registered at the end of t, reaches the macro in t+1, and the read data is
registered at the end of t+2, so it is valid in t+3. The read latency is 3. A write in cycle t is seen
by a read requested in t+1 or later.

Each memory has one request bundle, the OR of the bundles of every unit that uses it. A unit that does
not own the memory at that time drives its enable low, and an assertion at the top checks that at most
one requester is enabled per memory and cycle. The macros have no write mask, so the DFT back writes
each antenna's 32 bits of an estimate word by read-modify-write. That makes its last pass two cycles a
point.

Transform engine
================

The engine computes DFTs and IDFTs of the twelve lengths 12 to 192 as mixed-radix decimation in
frequency. It has ``NUM_ROTATORS`` lanes, and ``NUM_ROTATORS`` is 1.

* ``xform_rf`` holds 20 entries of 36 bits (18-bit I and Q) in flip-flops, each entry clock-gated by
  its write enable. Five of its six read ports feed the lanes' group loads and the sixth feeds the store
  into the pass memory. A read takes one cycle, including write-to-read bypass, so a read of an entry in
  the cycle in which it is written returns the new value.
* Write port 0 takes the pass-memory load and port 1 the rotated results of lane 0. With one rotator
  port 2 carries output 0 of each group, which is the plain sum of the group and has a trivial twiddle,
  so it bypasses the rotator. With two rotators port 2 takes lane 1, and output 0 joins its own lane's
  port through the rotator's output register.
* A lane is one butterfly for radix 2, 3, 4 and 5 followed by one twiddle rotator. It loads a whole
  radix group in one cycle into its group register, emits outputs 0 and 1 in the next cycle and one more
  output in each cycle after that. A group therefore takes r - 1 cycles with one rotator and r with
  two, where output 0 needs a slot on the lane's write port.
* ``xform_twiddle`` holds cosine and sine over one octant of the circle on a grid of 2*pi/8640. That
  grid holds every angle that the twelve lengths use, because 8640 is their least common multiple. Of
  the octant's 1,081 points the twelve lengths use 70, so the table needs to hold only those. The other
  octants follow by exact symmetry. Each rotator has its own read port.
* Both settings fuse two consecutive stages in the register file in every pass, which halves the
  passes through the pass memories (one read and one write a cycle). Stage A takes its groups from the
  points as they are loaded, and stage B takes a group of the next stage as soon as stage A has written
  its inputs. Length 12 runs in one pass and every other length in two. A length of three stages runs
  its last stage alone in a pass of its own. A fused block of stages s and s+1 holds r(s) x r(s+1)
  points, at most 20 (5 x 4).
* With one rotator lane 0 runs both stages and gives stage B's groups priority, so that blocks drain.
  With two, lane 0 runs stage A and lane 1 stage B, and in a pass of one stage each group goes to
  whichever lane takes it first.
* The first pass reads the source memory and the last writes the destination. A data IDFT's last pass
  writes a pass memory in natural order, which the despreader reads while the next transform's first
  pass runs.

Both settings meet the throughput target in the workload run of the first synthesis (runs/001), with
19,825 cycles for two rotators and 23,351 for one. One rotator lies nearer the planned 50,000 cells
(110,939 cells against 131,305), so it is kept. A pipeline stage added to ``dmrs_est`` for timing has
since moved the figure to 23,447 cycles (bench run ``test=workload``).

Read to write-back
------------------

Output k of a radix-r group that is read in cycle t passes these stages. Output 0 is the sum of the
group. It is formed in t+1, rounded in t+2 and carried without a multiply, so it lands at t+5 as the
table gives for k = 0.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Cycle
     - Work
     - Register at the end
   * - t
     - Register-file read with bypass, r points
     - Group register
   * - t+k, t+1 for output 0
     - Operands of output k with the signs of k and of the direction, twiddle angle
     - Operands
   * - t+1+k
     - Constant products in carry-save form. Twiddle angle folded to the octant.
     - Butterfly rows
   * - t+2+k
     - Final add, round, shift, saturate to 18 bits. Twiddle table read.
     - Butterfly output, twiddle
   * - t+3+k
     - Complex multiply by the twiddle in carry-save form
     - Rotator product
   * - t+4+k
     - Final add, round, saturate to 18 bits
     - Write-port data
   * - t+5+k
     - Write into the entry, bypassed to any read of it in this cycle
     - Register-file entry

Output k lands at t+5+k, so the last output of a group lands at t+4+r, at most t+9 for radix 5. With
one rotator a group is read in the cycle before it starts, and that bound holds for every group. With
two rotators a group of radix 4 or less may be read one cycle early, so that the two lanes' reads do
not need the same cycle. It then waits a cycle in the group register, which the lane's current group
frees at the same edge, and lands its last output at t+9 as well. A radix-5 group is never read
early. Every output lands in its slot whatever follows, because nothing stalls a group once it has
been read. When the store or a memory cannot keep up, the scheduler holds the next read instead.

Hazard check
------------

Every value in the file is read exactly once, by one group of the next stage or by the store.
``xform_ctrl`` issues a group read only when the lane can start the group in time and the group's
inputs are in the file. It keeps no calendar of landings. Each output carries its tag down the lane
pipeline beside its data, and the tag comes out two cycles before the write. The scheduler then gives
the output a free entry and sets the write port's address for the write two cycles later, so every
output is allocated at its own landing cycle, not at the group's last.

An entry is freed in the cycle in which its read is decided, one cycle before the read. A landing
allocated from the next cycle on is written after the read. A lane group frees its inputs when it
reads them, before its outputs land, so only a load needs room. A load waits in a six-deep landing
queue and takes its entry only while fewer than 20 points of the pass are held in the file or promised
to it, so an allocation never finds the file full. An assertion in ``xform_ctrl`` checks that.

An assertion in ``xform_rf`` flags a write to an entry whose value has not yet been read, and a second
write or read of one entry in a cycle. It is active in every bench run.

Throughput budget
=================

The worst case is 16 PRBs (M = 192), 14 symbols, hopping on and one DMRS symbol a hop. It needs 16
denoiser transforms (an IDFT and a DFT back for four antennas and two hops) and 12 data IDFTs, all of
length 192 = 4 x 4 x 4 x 3. The figure is ``alloc_cycles`` as the interface specification defines it,
and the target is 24,000.

A pass streams its points through the pass memories at one read and one write a cycle and then
drains: the source read through the wrapper (3 cycles), each stage in the register file (at most 9)
and the store (3). The DFT back's last pass takes two cycles a point, because of its read-modify-write.
The combiner takes 768 cycles for the weights of a hop and 768 for a data symbol. Hop-0 data symbols
are combined while the hop-1 denoiser jobs run, and a data IDFT that becomes ready during a denoiser
job waits for its DFT back. The cycle-level model schedules the jobs in the same way.

The cycle-level model (``make budget``) schedules the register file, the lanes' reads and the store
queue. It fuses two stages a pass only with two rotators, and with one it runs one stage a pass.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step (``make budget``)
     - One rotator
     - Two rotators
   * - First DMRS symbol, 192 beats at four cycles
     - 768
     - 768
   * - IDFT and DFT back, one antenna and hop
     - 1,849
     - 1,087
   * - Denoiser, eight antenna-hops
     - 14,792
     - 8,696
   * - Data IDFT, one symbol
     - 828
     - 447
   * - Last output beat
     - 27,229
     - 17,272

The RTL fuses two stages a pass in both settings, so with one rotator a 192-point transform takes two
passes instead of four. At r - 1 cycles a group the lane needs at least 144 + 144 cycles for the 4 x 4
pass and 144 + 128 for the 4 x 3 pass, where four passes of one stage take 4 x 192 memory cycles. The
engine's own bench (``make unit-xform``) measures 653 cycles for a 192-point IDFT and 764 for a DFT
back, from job acceptance to ``job_done``, against the model's 828 and 1,021. The model's one-rotator
figure is therefore that of an engine that does not fuse, not of the RTL. The workload run measures
23,447 cycles with one rotator (bench run ``test=workload``), 553 cycles (2.3 %) under the target, so
any change that lengthens a pass must be checked against that figure.

Allocations do not overlap, so the figures hold for every allocation of a back-to-back stream.
Measured figures are in runs/.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 12 12 24

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - ``scan_en``
     - ``scan_mode``
     - Timing checked
   * - ``func``
     - 888 ps
     - 4 ns, asynchronous
     - 0
     - 0
     - Setup at SS, hold at SS and FF
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - Setup and hold at SS and FF

Both modes use 27 ps of setup and 8 ps of hold uncertainty with 5 % early and late derates. SS is
0.63 V and 100 C. The SRAMs have a typical view only, so they carry a 10 % derate and their paths are
estimates.

``core_rst_n`` and ``apb_rst_n`` assert asynchronously and are released through a two-flop
``reset_sync`` in their own domain. Every other flop uses the synchronized reset synchronously, so every
flop outside the synchronizers can be a scan flop, and datapath registers that need no reset have none.
The handshake outputs are registered and then gated by their domain's synchronized reset, which falls
asynchronously.

The core has a second synchronizer, ``u_port_reset_sync``, for the gates of ``desc_tready``,
``re_tready`` and ``sym_tvalid`` and nothing else. The gates then do not sit at the end of the core
reset tree, which drives about 10,000 loads (runs/002). The two core synchronizers take the same port
reset and normally release on the same edge, but under metastability they can release one edge apart.
This is harmless, because the ready registers of ``desc_in`` and ``re_in`` reset to 0 and
``desc_tready`` also waits for the snapshot. The six flops of the three synchronizers are the only
ones with an asynchronous reset.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside the ``clock_gate`` wrapper. Each register-file
entry is gated by its write enable, and each pipeline group that can be idle (a lane, a rotator, the
MAC lane, the divider) has its own gate. A gate opens on its group's enable or while its domain's
synchronized reset is asserted, so it is held open while the reset is asserted and every gated register takes the
reset. The test enable is ``scan_en``.

Scan
----

There are eight chains. Chain 0 holds the ``apb_clk`` domain and chains 1 to 7 the ``core_clk``
domain, balanced in length and stitched in placement order. ``scan_in[i]`` and ``scan_out[i]`` belong
to chain i, and no chain crosses a domain. The reset synchronizers are not scanned. With ``scan_mode``
= 1 each passes its port reset straight through. The SRAMs are not in the chains, and their wrapper
registers are. Shift runs at 100 MHz.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Signal
     - From
     - To
     - Scheme
   * - Port resets
     - pin
     - own domain
     - ``reset_sync``, asynchronous assert, release through two flops
   * - Configuration snapshot (26 bits) and request
     - apb
     - core
     - Four-phase request and acknowledge, request through ``sync_2ff``, data held stable until the
       acknowledge
   * - Acknowledge
     - core
     - apb
     - ``sync_2ff``
   * - Fresh request after a core reset
     - core
     - apb
     - Level through ``sync_2ff``
   * - Final-beat and error counts (2 x 16 bits)
     - core
     - apb
     - Gray code, every bit through ``sync_2ff``
   * - Core reset state
     - core
     - apb
     - Level through ``sync_2ff``

Every crossing path is constrained to at most one ``core_clk`` period of delay. Consecutive changes of
a Gray count are at least one core period apart, so with that bound at most one bit is in flight at any
sampling edge and every sample is a value the count really held. The same bound lets the held snapshot
settle before its request is seen. The APB side ignores the core's counts while it sees the core in
reset and for two ``apb_clk`` cycles after, and then takes a new reference. A core reset clears every
bit of a count at the same edge as it lowers the core's reset level, and the bits and the level cross
separately, so an APB edge can take a torn count, larger than the last one, an edge before it sees
the level. The APB side therefore uses each count one cycle after its synchronizer, when the level has
already raised quiet. The core holds its reset level low for six
cycles after its reset ends. No crossing depends on that hold within the stated clock ratios: a core
reset held for the interface's four ``apb_clk`` cycles keeps the level low for longer than an
``apb_clk`` period without it. The hold only delays the fall of ``core_in_reset``, and the interface's
bound on that fall includes it.
An APB reset alone sends no snapshot to the core, which keeps the configuration it last took.

Timing budgets
==============

The port budgets are in the `integration notes <integration.rst>`__. The paths below are the ones the
plan depends on. Delays are read from the kit's SS tables for RVT cells at 20 ps input slew and a few
fF of load, and are estimates. LVT cells are unrestricted and faster.

Register-file read
------------------

The scheduler registers a 5-bit read address per port and the three write addresses of the write
ports. In the read cycle each read address is decoded and compared with the write addresses. The
three write-port registers join the 20 entries as three more inputs of the same AND-OR, so the bypass
adds the compare and no level after it.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Step
     - Levels
     - Delay at SS (ps)
   * - Address flop, clock to Q
     - 1
     - 95
   * - Decode and compare, an XNOR and a two-level AND over 5 bits
     - 3
     - 130
   * - Select fan-out to 36 bits, two buffers
     - 2
     - 70
   * - 23-input AND-OR (AOI22, NAND4, OR3)
     - 3
     - 135
   * - Repeated wire to the lane or store register
     - 2
     - 80
   * - Setup of the capturing flop
     -
     - 25
   * - Total
     - 11
     - 535

With the 5 % late derate the path grows to about 560 ps against the 888 - 27 = 861 ps that the cycle
leaves, so the read has about 300 ps of margin for the wiring around the cluster. The entry's own data
arrives earlier (clock to Q and one fan-out buffer to the six ports, about 130 ps). The write path
decodes the registered write address into the entry's AO222 select and the gate enable. The worst
slack of every read, write and bypass path at both corners comes from the routed design. Measured
figures are in runs/.

SRAM paths
----------

The wrapper registers sit on both sides of every macro, so each SRAM path is one register to the macro
or the macro to one register. Each SRAM clock pin has a buffer of its own, tapped from the register
tree about 120 ps ahead of its wrapper registers' clock. The early capture edge covers much of the
50 ps input hold at FF, and hold buffers make up the rest. The input setup paths lose those 120 ps,
which their single register-to-macro hop can afford, and the read paths gain them. A late SRAM clock
would add to the hold shortfall at the inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Path
     - Terms (ps)
     - Slack (ps)
   * - Input, setup at SS
     - 888 - 27 - 117 (SDFHx1 into 5 fF) - 30 (wire) - 55 (setup 50 plus 10 %)
     - about 660
   * - Input, hold at FF
     - 53 (SDFHx1 clock to Q at FF less 5 %) - 55 (hold 50 plus 10 %) - 8, less up to 15 of clock
       derate
     - -10 to -25
   * - Output, setup at SS
     - 888 - 27 - 240 (clock to output 218 plus 10 %) - 30 (wire) - 25 (setup)
     - about 565

The input hold is short on all 700 data-side pins (4 x 138 + 2 x 74). One ``HB1xp67`` hold buffer
(17 to 26 ps at FF) covers a pin, so the size budget holds 700. The hold-buffer count comes from the
routed sign-off run. Measured figures are in runs/.

``sym_tready`` is the one input that steers logic in its own cycle. It drives the enables of the
output registers next to the east pins, within the 416 ps that its input delay leaves.

Size
====

The first estimate was made by unit before the RTL. The measured counts come from the first synthesis
with one rotator (runs/001), counted by Yosys after ABC mapping at SS, before scan, clock tree and
repair. Where the estimate grouped units differently, the note in its column says so.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - First estimate
     - Measured (runs/001)
   * - ``xform_rf``
     - 7,000
     - 13,334
   * - ``xform_bfly``
     - 9,000 (two lanes)
     - 14,345 (one lane)
   * - ``xform_rot`` and ``xform_twiddle``
     - 10,000 (two rotators)
     - 8,312 (one rotator)
   * - ``xform_ctrl``
     - 4,000 (with ``alloc_ctrl``)
     - 14,531
   * - ``combiner``
     - 6,000
     - 20,311
   * - ``dmrs_est``
     - 2,500
     - 10,649
   * - ``denoiser``
     - 3,500
     - 7,227
   * - ``seq_gen``
     - 2,500
     - 6,982
   * - ``despreader``
     - 2,000 (with ``sym_out``)
     - 3,541
   * - ``desc_in``, ``re_in``, ``sym_out``
     - 2,500 (without ``sym_out``)
     - 4,531
   * - ``alloc_ctrl``, ``apb_regs``, crossings, reset synchronizers, memory wrappers, top
     - 4,000 (without ``alloc_ctrl``)
     - 7,176
   * - Hold buffers on SRAM inputs
     - 700
     - From the routed run
   * - Total
     - 53,700
     - 110,939

The estimate was low mainly because of the multipliers. With the flow's mapping a 16 x 16 multiply
costs about 1,700 cells, and the combiner alone holds five. The register file and the pass scheduler
also came out well above their estimates. The plan is corrected to the measured count plus the hold
buffers, about 111,600 cells, never by padding or by cutting function. The outline below is sized from
the later synthesis of run 002 (110,354 cells, 13,211 um2). At most 25 % of the cells may be SLVT, and
LVT is unrestricted. Measured figures are in runs/.

RTL freeze
==========

The RTL was frozen at commit 2203106, after the cases of the later plan review (DR-13 to DR-17) were
settled. From then on an RTL change needs a reason from a report, a review or a failing test, and
the commit names it. Coverage is measured in CI from the freeze on. The first candidate is the
removal of three registers that duplicate the first stage of a request pipeline (runs/009), which
synthesis merges anyway and which the sign-off rtl check handles badly.

Floorplan
=========

Outline
-------

The outline is an L. The neighbouring PRACH detector's SRAMs fill a notch at the north-east corner,
35 % of the width by 40 % of the height. The starting utilization is 52 %, counted as cells plus macros
over the area of the L. The floorplan script derives the outline from the synthesized cell area by the
steps below, so it follows every new synthesis. The figures are those of run 002.

* The macros take 4 x (16.72 x 84.0) = 5,617.9 um2 and 2 x (16.72 x 42.0) = 1,404.5 um2, together
  7,022.4 um2.
* The cells take 13,211 um2, as synthesized.
* The L needs (13,211 + 7,022.4) / 0.52 = 38,910 um2. The notch takes 0.35 x 0.40 = 14 % of the
  bounding box, so the box needs 38,910 / 0.86 = 45,245 um2.
* The box keeps the aspect of the first cut (height over width 0.943), which gives a height of
  206.6 um. Rounded to 4.32 um, so that rows pair up and the SRAMs' M4 pins land on track, it is
  207.36 um. The wide leg must hold an 84 um SRAM and 14 um of rows under the notch, which needs a
  height of at least 168.48 um and does not bind.
* The core sits 1.08 um inside the die, and the notch takes 35 % x 40 % of the die. So the width w
  solves (w - 2.16) x 205.2 - 0.14 x w x 207.36 = 38,910, which gives 223.39 um, snapped to the
  0.054 um site as 223.398 um.

The die is 223.4 x 207.4 um. The notch runs from (145.2, 124.2) to the north-east corner, 78.2 x 83.2
um, with its width snapped to the site and its height to the 0.54 um row pair. The L's core is
221.24 x 205.2 - 78.19 x 83.16 = 38,896 um2, which gives 20,233 / 38,896 = 52.0 % at the start.
Coordinates are in um from the south-west corner of the die. These are the figures of run 002. The
outline follows the synthesized cell area, so it moved a little with each RTL change until the RTL
was frozen.

The frozen RTL synthesizes to 13,277 um2 of cells (run 007), and the same steps give the outline
below. It is the block's outline from here on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die bounding box
     - 224.100 x 207.360 um
   * - Notch
     - (145.692, 124.200) to (224.100, 207.360), 78.408 x 83.160 um
   * - Area of the L, die
     - 39,949 um2
   * - Area of the L, core (1.08 um inside the die and the notch)
     - 39,022 um2
   * - Starting utilization
     - (13,277 + 7,022.4) / 39,022 = 52.0 %

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Region
     - Extent (um)
     - Holds
   * - West band
     - x 0 to 22.84 over the full height, and x 22.84 to 56.28 above the data pair except
       ``u_pass_mem0``
     - ``re_in``, ``desc_in``, ``seq_gen``, ``dmrs_est``
   * - Data pair
     - x 22.84 to 56.28, y 1.10 to 85.10
     - ``u_data_mem0``, ``u_data_mem1``
   * - Spine
     - x 56.28 to 144.11 for y 0 to 124.2, x 56.28 to 127.41 above it, and the rows under
       ``u_pass_mem1``
     - ``xform``, ``alloc_ctrl``, ``combiner``, ``denoiser``. The register-file cluster at the north
       end of the wide leg, beside the inner corner of the L.
   * - Estimate pair
     - x 144.11 to 177.55, y 1.10 to 85.10
     - ``u_est_mem0``, ``u_est_mem1``
   * - East band
     - x 177.55 to 223.4 for y 0 to 124.2, and the rows above the estimate pair
     - ``despreader``, ``sym_out``, ``apb_regs``, crossings, ``u_est_mem1`` port registers
   * - Notch
     - x 145.2 to 223.4, y 124.2 to 207.4
     - Nothing of this block

The west band and the east band keep the first cut's share of the width (18 and 36.1 of 176 um), and
the spine takes the rest. The regions are not fenced. In run 002 placement spread the logic evenly, at
a density near 0.6 over the spine and the bands, with the channels between the SRAMs used and the
notch empty. Macros sit flush with a core edge or leave at least 14 um of rows, so that every row gets
tap cells. Here that is 21.8 um west of the data pair, 38.0 um above the 84 um macros and 41.1 um below
the pass memories, both counted to the notch's keep-out 1.08 um below its south edge.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 22 30

   * - Instance
     - Macro
     - Orient
     - Lower left (um)
     - Pins face
   * - ``u_data_mem0``
     - fakeram_256x128
     - R0
     - 22.842, 1.104
     - West, the intake
   * - ``u_data_mem1``
     - fakeram_256x128
     - MY
     - 39.562, 1.104
     - East, the spine
   * - ``u_pass_mem0``
     - fakeram_256x64
     - MY
     - 39.562, 164.256
     - East, the spine
   * - ``u_pass_mem1``
     - fakeram_256x64
     - R0
     - 127.406, 164.256
     - West, the spine
   * - ``u_est_mem0``
     - fakeram_256x128
     - R0
     - 144.112, 1.104
     - West, the spine
   * - ``u_est_mem1``
     - fakeram_256x128
     - MY
     - 160.832, 1.104
     - East, the east band

The macros' signal pins are on M4 along their west edge in R0. Their heights stay on the 0.048 um M4
grid, so a macro flush with the core edge stands 0.024 um inside it. The pass memories stand against
the north edge, and ``u_pass_mem1`` ends at x 144.126, on the notch's keep-out. ``u_est_mem1``'s buses
reach the spine over ``u_est_mem0`` on M6.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 28

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``re_*`` (131), ``desc_*`` (66)
     - M4
     - the whole edge
   * - East, below the notch
     - ``sym_*`` (37)
     - M4
     - y 2.16 to 122.04
   * - South, under the spine
     - ``core_clk``, ``core_rst_n``, ``scan_*`` (18)
     - M5
     - x 56.28 to 144.11
   * - South, under the east band
     - ``apb_clk``, ``apb_rst_n``, ``apb_*`` (81), ``irq``
     - M5
     - x 177.55 to 221.24

The spans follow the placed SRAMs and the notch, and the pin placer keeps 2.16 um clear of every
corner. No pin sits along a macro that is flush with an edge, on the north edge or on the notch edges.

Power grid
----------

* M1 and M2 rails follow every row.
* M5 (vertical) and M6 (horizontal) straps at 5.4 um pitch over the whole L. The M5 straps cross the
  macros and join their M4 supply pins. A second set of M5 straps over the spine was dropped after
  run 006, whose router left 1,685 markers against VDD and VSS, mostly beside the via stacks that
  join M2 to M5.
* M7 straps at 21.6 um pitch carry M6 up to M8 and M9.
* M8 (horizontal) and M9 (vertical) straps at 21.6 um pitch over the whole L carry VDD and VSS and are
  the block's supply pins.
* The via arrays above M6 get an explicit cut pitch, because the grid generator's own arrays are too
  dense for the kit's DRC deck.
* Signals route on M2 to M7 and the clock tree on M4 to M7.

The notch carries a hard placement blockage and routing blockages on M1 to M9, so no cell, wire, strap
or pin lies in it. Rows that reach into its 1.08 um keep-out stop short of it. The static IR drop must
stay at or below 3 % per rail with the SRAMs taken as 2.0 mW per 256x128 and 1.2 mW per 256x64
(10.4 mW in all). Measured figures are in runs/.

Clock entry
-----------

``core_clk`` enters on the south edge below the spine (x 56.28 to 144.11), where most flip-flops are,
and its tree grows north through the spine into the bands. ``apb_clk`` enters with the APB pins
(x 177.55 to 221.24), next to ``apb_regs``.
