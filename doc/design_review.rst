=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan alone.
Each finding below came with a failing case worked through step by step, and the plan was fixed for
every one of them without easing a requirement. The status column says what exists today. Row DV-1
is a deviation from the reviewed plan that was found after the review. A later review of the plan
added DR-13 onward.

.. list-table::
   :header-rows: 1
   :widths: 6 28 7 25 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - ``re_tvalid`` and ``re_tready`` high, ``core_rst_n`` falls 300 ps after an edge. The registered
       ready stays high to the next edge, the front end hands over a beat and the same edge resets
       ``re_in``, so the beat is lost. The same holds for ``desc_tready``, ``sym_tvalid`` (a symbol of
       the aborted allocation leaks out) and ``apb_pready``, and with the clock stopped they stay high.
     - High
     - Every registered handshake output is gated by its domain's synchronized reset, which falls
       asynchronously.
     - Bench runs ``test=core_reset`` and ``test=apb_reset``, with an assertion that no handshake
       completes in reset and an access in the first cycle after each reset ends
     - Passes. All twelve bench runs pass in sign-off's bench check
       (``signoff run --only bench``).
   * - DR-2
     - After three allocations the core's done toggle is 1. A core reset alone clears it, so the APB
       side counts a fourth allocation and raises ``irq``. A reset of one side after an odd or even
       number of configuration writes leaves the core and the registers on different values.
     - High
     - Configuration by four-phase request and acknowledge with a fresh transfer after a core reset.
       Events as Gray-coded counts. The core's reset state crosses as a level, and the APB side takes
       a new reference without counting while the core is in reset and for two cycles after.
     - Bench runs ``test=apb_reset``, ``test=core_reset`` and ``test=regs``, each reset alone after odd
       and even numbers of writes and events
     - Passes
   * - DR-3
     - With the inputs never idle some allocation is always open, so configuration taken only between
       allocations is never taken. Nothing acknowledges the capture, so a write in the capture cycle
       tears the word.
     - High
     - The core copies the acknowledged snapshot into a shadow, and each allocation binds the shadow's
       value when its descriptor is accepted.
     - Bench run ``test=cfgchange``, every allocation matching the model with the value bound at its
       descriptor
     - Passes
   * - DR-4
     - A 7-PRB descriptor is rejected, its 1,176 beats are taken as the next allocation's, and every
       later allocation is shifted. A core reset at beat 1,000 of 2,688 leaves 1,688 beats that no
       descriptor owns.
     - High
     - ``re_tlast`` delimits allocations. A rejected descriptor becomes a discard job up to
       ``re_tlast``, an early or late ``re_tlast`` ends the allocation there, and each gives one error
       beat. Both stream sources restart at an allocation boundary with a core reset.
     - Bench run ``test=errors`` (7 PRBs, format 4 with two PRBs, early and late ``re_tlast``), every
       later allocation matching the model
     - Passes
   * - DR-5
     - Format 4, 1 PRB, cover length 4, user on shift 6 and three others on 0, 3 and 9. Keeping all four
       windows adds the other users' channels (signal to interference 1/3), and windows as wide as the
       3-tap spacing cover all 12 taps, so sigma^2 = 0 and the combiner is zero forcing.
     - High
     - Only the user's own window goes back, the other windows are only left out of the noise sum, a
       window is at least one tap narrower than the spacing, and the noise has a configured floor.
     - Model check DR-5 in ``make model-test`` and bench run ``test=format4``, four equal-power users,
       checking the estimate error and a non-zero noise figure
     - Passes. The model's estimate error is -31 to -35 dB with four format 4 users, and sigma^2 is
       non-zero. The bench run matches the model.
   * - DR-6
     - 16 PRBs, flat channel at -18 dBFS (4,096 LSB). The IDFT with two-bit shifts gives tap 0 = 3,072,
       and the DFT back of that tap with two-bit shifts gives 12 LSB.
     - Medium
     - Shifts by length and direction from a table, one bit a stage on the DFT back, estimates
       MSB-aligned, sigma^2 in the same scale, the model on the same table.
     - Model check DR-6 in ``make model-test`` (precision at -18 and -30 dBFS) and bench run
       ``test=lowlevel``
     - Passes. The model measures 9.5 bits at -18 dBFS and 7.6 bits at -30 dBFS. The bench run
       matches the model.
   * - DR-7
     - After scan shift or power-up the gates of idle groups stay closed during reset, so stale valid
       bits survive and the first job writes a stray point.
     - Medium
     - Clock gates are held open while their domain's synchronized reset is asserted.
     - Four-state reset simulation of the routed netlist and bench run ``test=core_reset_random``, reset
       after random register contents
     - Passes. The bench run passes, and the four-state reset simulation of the routed netlist of
       run 007 finds no control output and none of the 33 clock gates unknown after reset.
   * - DR-8
     - The first floorplan put 32,000 to 36,000 cells in a 5,810 um2 spine (62 to 80 % before hold and
       tree buffers) against bands at 10 to 20 %. The east pass memory (16.72 um) had a 16 um slot
       beside the notch, and the data pair's 33 um range was short of 33.44 um.
     - Medium
     - Regions sized from the cell estimate by unit, ``u_pass_mem1`` flush with the notch, macros on
       their LEF widths.
     - The first placed run's density and congestion maps and the floorplan check (macros inside the L
       and clear of the notch), recorded in runs/
     - Passes in runs/002. Density is even near 0.6, the notch is empty and the floorplan check
       passes.
   * - DR-9
     - A fused pass drains in 24 to 36 cycles, not 12, and a fused 4 x 4 block needs up to 31 live
       entries when results are written in place. One rotator then misses 24,000 cycles.
     - Medium
     - Budget restated, the cycle-level model schedules entries, lane reads and the store queue, and
       entries are freed at their last read.
     - The model's cycle budget for both settings and the workload figure ``alloc_cycles``
     - ``make budget`` gives 27,229 cycles with one rotator and 17,272 with two, since the model
       fuses stages only with two. The RTL fuses in both settings, and the workload run gives 23,447
       with one.
   * - DR-10
     - Length 192 fuses radix 4 and 3 on 12-point blocks. The radix-4 lane reads every fourth cycle and
       the radix-3 lane every third, so once a block they need seven read ports and a block takes 13
       cycles, not 12.
     - Medium
     - A shadow input register per lane, so that a lane fetches its next group a cycle early.
     - The model's schedule and engine-level cases at every length
     - The model's schedule takes 12 cycles a block with shadow registers and 13 without. In the
       RTL the group register holds the early group. ``make unit-xform`` passes at every length
       with both settings.
   * - DR-11
     - A radix-4 group read at t lands its outputs at t+6 to t+9. A check that takes all of them to land
       at t+9 can hand output 0's entry to a value still read at t+7.
     - Medium
     - The check tracks each output's own landing cycle, and an assertion flags a write to an entry
       with a pending read.
     - The register-file hazard assertion, active in every bench run, which reach lengths 180 and
       192 (bench runs ``test=sizes`` and ``test=workload``) and every length in ``make unit-xform``
     - Passes. The assertion has not fired in any bench run.
   * - DR-12
     - SDFHx1 clock to Q at FF is about 33 ps with derate, against the SRAM's 50 ps hold, 8 ps
       uncertainty and the 10 % derate of the typical view. That leaves -25 to -30 ps on about 700
       pins.
     - Medium
     - 700 hold buffers in the size budget. The SRAM clock pins were to hang late on the register
       tree (see DV-1).
     - Fast-corner hold in the routed sign-off run, with the hold-buffer count in runs/
     - Met in sign-off. Run 014 meets hold at FF (+5.3 ps in the sign-off run) with 3,459 hold
       buffers, of which 216 drive SRAM inputs, against the 700 budgeted. The others pad short
       flop-to-flop and scan paths. Against run 012's 2,883 (140 on SRAM inputs), the tree's repair
       added 2,797 instead of 2,350 and global route 660 instead of 533, and the routed ECO two.
       Run 007 had needed 3,268, 269 of them on SRAM inputs (runs/010).
   * - DV-1
     - The fix of DR-12 as reviewed hung the SRAM clock pins late on the register tree. A late macro
       clock moves the capture edge at the macro's inputs later than the launch from their wrapper
       registers, so it adds to the input hold shortfall that it was meant to cover.
     - Medium
     - Each SRAM clock pin gets its own buffer, tapped from the register tree about 120 ps ahead of
       the registers' clock, so that the early capture edge covers much of the input hold and hold
       buffers make up the rest (flow/cts.tcl). The input setup paths lose that time and the read
       paths gain it.
     - As DR-12
     - Built in run 007, where the SRAM clock pins were clocked at 139 to 143 ps against about 270
       to 377 ps at the registers and their inputs needed 269 hold buffers. In run 012 the earliest
       SRAM clock pin was at 136 ps, the latest register at 374 ps, and 140 hold buffers drove SRAM
       inputs. In run 014, 216 hold buffers drive SRAM inputs, and the worst hold at FF (+5.3 ps)
       is an SRAM write-data input.
   * - DR-13
     - Length 192, two allocations overlapping. B's time IDFT leaves antenna 0's taps in a pass memory,
       a data IDFT of A takes the engine before B's DFT back and writes that memory, and the DFT back
       then turns A's symbols into B's estimate.
     - High
     - None needed. An allocation starts only after the previous one's final beat, and the DFT back
       of an antenna is the engine's next job after its time IDFT. Data IDFTs go only between these
       pairs, and the cycle-level model schedules the pair as one job.
     - Assertions in ``pucch_rx`` (no write to the pass memory with the taps, DFT back next) and in
       ``alloc_ctrl`` (an allocation starts with the engine and buffers idle), active in every bench
       run. Bench run ``test=workload`` is the back-to-back case.
     - Passes. In the workload run a combined symbol waits behind a DFT back 8 times. All runs also
       pass with two rotators.
   * - DR-14
     - 14 symbols with hopping, noise variance 100 per RE. Averaging two DMRS symbols leaves 50 in the
       estimate, and a noise power measured on the estimate's taps would give sigma^2 too low by the
       number of DMRS symbols, 6 dB with four.
     - High
     - None needed. The noise shift is already shortened by ``sd``, which multiplies by the number of
       DMRS symbols averaged (processing notes, denoiser).
     - Model check DR-14 in ``make model-test``, a known noise variance through the channel model with
       1, 2 and 4 DMRS symbols a hop at 16, 10 and 5 PRBs, and the bench runs for the RTL
     - Passes, with sigma^2 between 0.96 and 1.07 times the expected value. Below about 1,000 LSB^2
       per RE the time IDFT's rounding raises sigma^2 (1.5 times at 100 LSB^2 with four DMRS
       symbols).
   * - DR-15
     - Software has written a noise floor, and only ``core_rst_n`` is pulsed. A descriptor offered at
       the release is taken before the fresh snapshot arrives and binds the shadow's reset values.
     - High
     - None needed. The core asks for the snapshot while still in reset, and ``desc_tready`` stays low
       until it is in the shadow. The interface specification adds that this wait has no time-out
       while the APB side is in reset.
     - Bench run ``test=core_reset``, one reset of the minimum width of four ``apb_clk`` cycles with a
       descriptor shown at the release, and ``make unit-front`` (``desc_tready`` against
       ``cfg_valid``)
     - Passes. With the APB side running the snapshot arrives before the release, so only the unit
       bench fails when the gate is removed.
   * - DR-16
     - The core count is 5 (Gray 0111) when a core reset clears it. The count bits and the reset level
       cross separately, so an APB edge can take 0101 or 0100 before the level and count one or two
       false events. The 2^15 rule for a new reference does not catch that.
     - High
     - The APB side uses each count one ``apb_clk`` cycle after its synchronizer, when the reset level
       has already stopped counting. At the rated clocks a core reset shorter than an ``apb_clk``
       period, which the interface forbids, is still seen, because the core holds its reset level for
       six cycles.
     - ``make unit-top``, the APB register bench with a delay per count bit and on the reset level,
       and core resets of 0.5 ns after an odd number of events
     - Fixed. The old RTL counted two false events and set ``IRQ_STATUS``.
   * - DR-17
     - The demapper holds 100 symbols of an allocation when only ``core_rst_n`` is pulsed. No final
       beat follows, and a demapper outside the reset joins those symbols to the next allocation and
       may sample the asynchronous fall of ``sym_tvalid`` inside its setup window.
     - Medium
     - The interface specification and the integration notes require the demapper's stream input to
       be reset with ``core_rst_n`` and to discard a partial allocation.
     - Bench run ``test=core_reset``, whose sink drops its open allocation at the reset, with a reset
       that cuts an allocation's output
     - Passes

Points raised without a failing case are settled in the plan as follows.

* With two rotators each rotator has its own twiddle read port.
* Zadoff-Chu phases do not lie on the twiddle grid, so ``seq_gen`` has its own phasor table.
* Allocations do not overlap, so a denoiser job of the next allocation never delays the current data
  IDFTs.
* A data IDFT's last pass writes a pass memory in natural order.
* The last output of a radix-5 group lands at t+9, and a radix-5 group is never fetched early.
* IR drop, SLVT share and routing capacity over the data pair need power and path data, which the runs
  will give.
