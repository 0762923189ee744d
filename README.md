# pucch_rx

`pucch_rx` is a 5G NR PUCCH format 3 and 4 receiver for four receive antennas, built as one flat
ASAP7 hard macro for 1.125 GHz (888 ps). It takes a 64-bit descriptor and the allocation's
frequency-domain REs on two AXI4-Stream inputs, estimates the channel from the DMRS by least squares,
cleans the estimate in the time domain, combines the antennas with MMSE weights, undoes the DFT
spreading and the format 4 cover, and sends the equalized symbols and a noise figure on a 32-bit
AXI4-Stream output. APB on its own clock holds the configuration, counters and interrupt.

![Routed layout](runs/images/route_layout.png)

Release 1.3 is commit bef7a07. Its layout and views come from run 026
(`runs/026-views-from-extracted-parasitics.rst`): one `make signoff` from an empty build folder on
8 threads, not stopped or continued, 5 h 34 min at a peak of 41.4 GB, started at 18fa32a and moved
to bef7a07 during the routed ECO, before any file that differs between the two was read. The
sign-off run ended **SIGNOFF OPEN** with 29 checks passed and only the mutants row open, a tool row
of `signoff/pending` for which `make mutant-replay` stands in (see Tools). So the release is not
signed off, since only SIGNOFF PASS is; every other check passes or, for antenna, rebuilt views,
levels and the figure record, has nothing to judge. The picture above is run 026's final database.

Release 1.3 replaces the hand-off timing views of release 1.2 (1ddd09e, run 025). Up to 1.2 the
views stage timed the Liberty models and the SDCs without the extracted parasitics, and the SS model
put the `sym_tvalid` clock-to-output arc 165 ps short and the `re_tdata` hold requirement 63 ps
small. A chip timed with release 1.2's models must be timed again with these. 1.3 also carries the
clock-tree stage's fixed SRAM order (d0a0307), so its layout is not run 025's. Release 1.2 was cut
at 45dcbb5 (runs 016 and 017), 105b06e (run 021), 8f12e16 (run 024) and 1ddd09e (run 025), each
SIGNOFF OPEN with mutants only; 1ddd09e added Vt swaps for the paths under 8 ps of setup after the
routed ECO's second round (`flow/eco_setup.tcl`, stage `5_eco_setup`) and a stop on a slew miss in
the routed ECO's rounds and in that stage. Main also has, off by default and not used by the
release, the held-net ECO route (`ECO_ROUTE=held`, runs 019 and 020) and its neighbours kept as
regular nets (`ECO_NEAR`, trial 023, stopped).

## Targets and results

Figures are those of run 026's sign-off run at bef7a07 (`runs/signoff.csv`,
`runs/026-views-from-extracted-parasitics.rst`) and of the project's checks in the same `make signoff`. Power, IR drop and every path through an SRAM rest on the SRAMs'
typical view and stated power, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Worst-case allocation (16 PRBs, 14 symbols, hopping) | at most 24,000 cycles | 23,447 cycles | bench run `test=workload` (`FIGURE alloc_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 runs on the RTL, 24 of 24 gate-level runs | `bench`, `gatesim` |
| RTL coverage, lines and branches | 90 % | 99.9 % of lines, 99.3 % of branches | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open, a tool row), 17 of 20 in control | `mutants`, `make mutant-replay` |
| Setup at SS, extracted | no negative slack | +8.7 ps (func), +582.1 ps (shift) | `slack` |
| Hold, extracted | no negative slack; 6 ps at every corner for the top (integration notes) | +9.1 ps at FF, +12.8 ps at TT, +16.3 ps at SS in both modes, inside and at the ports (output hold +29.1 ps at FF), with 4,005 hold buffers of the routed ECO's repair (322 on SRAM inputs) and 60 of its second round | `slack`, `make hold-buffers` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew 295.5 ps at SS, 248.9 ps at TT and 258.3 ps at FF against 320 ps | `electrical` |
| Clock tree | skew and slew limits of the sign-off | 297 ps mean latency at the 266 core_clk port registers at SS, 28.1 ps port skew, 47.3 ps worst clock-pin slew at TT | `clocks` |
| Power on the workload | reported | 68.9 mW (estimate) | `power` |
| Static IR drop | at most 3 % per rail | 1.05 % (7.4 mV), an estimate on the SRAMs' stated power | `ir` |
| DRC, LVS, routing | no marker beyond a stock block's | 0 DRC markers beyond the stock rules on 97 of 483 windows, LVS and routing clean (0 router violations, 579,118 um of wire) | `drc`, `lvs`, `routing` |
| Equivalence, synthesized to final netlist | proved | proved: 10,550 registers, 73 outputs, 706 SRAM inputs | `equiv` |
| Final netlist against the RTL | proved | passes: 10,080 of 10,737 registers proved, the rest on 64 random runs of 20,000 cycles with no difference; the registers that synthesis moves across ROM reads are listed under `[[retimed]]` | `rtl` |
| What the ECO stages changed | pins, pin order, outline, clock tree and logic kept | kept; 245 cells added, 241 resized, none moved or removed, 747 nets rerouted | `frozen` |
| Spare cells | at least 1 % of the cell area, every quarter of the L | 1,840 cells and 92 ties, 244.1 um2 (1.6 %), 18 to 34 clusters a quarter | `make check-spares` |
| Die area | at most 46,470 um2 (frozen outline) | 46,469 um2, 224.100 x 207.360 um | `goals` |
| Signal routing layers | M1 to M7, supply on M8 and M9 | M2 to M7 for signals, M1 to M9 for supply | `routing` |
| Register-file read, write and bypass paths | reported at SS and FF | worst setup +8.7 ps at SS, worst hold +42.0 ps at FF | `make rf-paths` |
| SLVT share of cells | at most 25 % | 19.0 % | `make vt-share` |
| Starting utilization over the L | 52 % | 51.9 %; 55.6 % after placement with the spares, 55.0 % without | `make check-floorplan`, integration notes (Spare cells) |
| Synthesized cells | at most 150,000, 1.5 times the 100,000 of the sign-off limits | 110,128 (100,549 without buffers and ties) | `size` |
| Scan chains (one for apb_clk, seven balanced for core_clk, none ending on a synchronizer's first stage) | the chain check | passes with 294 apb_clk flops and 7 chains of 1,464 or 1,465 core_clk flops | `make check-chains` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,544 flops | `make scan-sim` |
| No control output unknown after reset, routed netlist | passes | 6 outputs and 33 clock gates known | `make reset-xcheck` |
| Hand-off views read back | every view loads, the abstract leaves the notch free, and each model's arcs lie within 2 ps of the routed block's | passes (0 of 30 obstructions and 378 pin shapes over the notch; 9 arcs, at most 0.5 ps off), and fails on each planted bad view, among them an SS model written without the extracted parasitics (165.0 ps off on the `sym_tvalid` arc) | `make check-views` |
| Constraints before routing | `signoff run --early` | passes in CI | `make ci` |

The specification estimates the block at about 50,000 cells, and the plan's first estimate was
53,700. Synthesis gave about twice that, mainly because a 16 x 16 multiply maps to about 1,700 cells
and the combiner alone holds five, and the register file and the pass scheduler came out larger as
well. The plan was therefore corrected to the measured count plus the hold buffers, about 111,600
cells (plan, Size). Run 016 synthesizes the frozen RTL to 110,128 cells.

What is new or closed since run 014:

* Spare cells. 92 clusters of 20 spare gates and flops (1,840 cells, 244.1 um2, 1.6 % of the
  standard-cell area) sit on a grid over the L, with their inputs tied and outputs open, and
  `make check-spares` found all of them, and their 92 ties, in place in the final database
  (integration notes, Spare cells).
* Hold of 6 ps at every corner. The routed ECO now aims at 10 ps: 6 ps, plus the 2.5 ps by which
  run 016's repair estimate stood above sign-off on a repaired path, plus the 0.7 ps spread between
  rebuilds; its second round buffers, at their pins, the endpoints that the first round's
  extraction still reads under 10 ps (33 in run 024, after one path came out of the first round at
  4.9 ps at FF). Sign-off reads +15.0 ps at SS, +11.6 ps at TT and +9.5 ps at FF in both modes,
  inside the block and at its ports, in run 024 (run 021: +9.4, +14.2 and +8.9 ps; run 016: +5.6 ps
  at FF with an 8 ps aim).
* The rtl check. Yosys's memory passes take the register ahead of a ROM read into the read port
  and move it behind the table. Besides the 18 RTL registers that this leaves without a partner,
  it moved copies of `u_desc_in.in_word[4:0]` (behind `PRB_LEGAL`) and `u_denoiser.len_idx`
  (behind `NSH`), whose originals stay for other loads. The check's proof starts the flops that
  only the netlist has from a free state, which failed run 016 on 36 registers. `[[retimed]]` now
  lists the 18 and the copies' sources, and the check passes (runs/017).
* Setup before the ECO. Yosys had moved seq_gen's table register behind the 1024-entry table, which
  put the octant fold and the table select into one cycle. seq_gen is now synthesized with its
  registers where the RTL has them, and every other module exactly as before (runs/015). Global
  route went from -1.6 to +3.2 ps, and extracted setup before the ECO from -47.4 to -13.6 ps. The
  worst paths then ran through the register file's read-address and read-multiplexer select nets,
  where repair had grown buffer chains; placement now builds trees for them (runs/021, runs/022),
  and extracted setup before the ECO stages is +6.9 ps in run 024 (stage table in runs/024).
* The routed ECO's incremental route. On a routed database the router's first three iterations
  route only the nets without wires and still visit the whole die (13 to 21 minutes each
  here), so any ECO costs about three whole-die passes; and the repair's own incremental global
  route destroys the wires of the nets that it buffers, which is why none were left to destroy
  (runs/016). The stage's retry after DRT-1231 reads the pin from the router's log, frees that net
  and routes again. The router ends with markers of its own (147 in run 017: 136 on the clock
  tree's non-default spacing, 11 short overlaps on M2) that sign-off's routing check, which runs
  the checker afresh with the technology LEF's rules and traces every wire, does not see, and LVS
  finds no short.
* ECO scope. `[frozen]` compares the final database with the routed one before the ECO stages and
  passes on pins, pin order, outline, clock tree and logic: 230 cells added, 218 resized, 691 nets
  rerouted (run 024).
* The abstract leaves the notch free on every layer, and `make check-views` fails on an abstract
  whose obstructions or pins cover it.
* The mutants row is a tool row: the check's proofs stop at fixed CPU limits that `patience` does not
  raise (tried again in run 017's sign-off run, in run 019's session on a new machine, without
  and with `patience = 8`, on 22 December with `patience = 8` after the tool's closing help
  was corrected, and again with `patience = 8` on 23 and 24 December when the tool's notes asked
  for every 'tool:' row to be tried again: 23 of 30 each time). `make mutant-replay`, the own check that stands in,
  shows that none of the seven survivors changes an output or an SRAM request in any cycle of the
  twelve bench runs.
* Hand-off timing views. Each views session now reads its extraction back before it times the
  design, and `make check-views` fails when a model's arc is more than 2 ps off the routed block
  timed with its extracted parasitics at that corner. Run 026's models are within 0.5 ps at SS, TT
  and FF, and an SS model written as before is 165.0 ps off (runs/026).

What is open:

* Mutants: 23 of 30 caught, 26 needed (`signoff/pending`, a tool row).
* The rtl check rests in part on random cycles: 657 of its 32,690 compare points in run 024 (651 in
  run 017), and
  `u_desc_in.dec[36]`, behind a listed register, never changed in them.
* The routed ECO's router can rewire nets that a round did not mark (run 024 lost 4.3 ps of setup
  so in its second round). Vt swaps after the rounds bring every path to 8 ps of setup where the
  hold guard allows: run 026 signs off at +8.7 ps.
* The routed ECO's rounds stop on a slew miss on their extracted result; that stop was not seen to
  fail on a bad input. The setup stage's stop was (`test-eco-setup-slew`).
* The routed ECO's router ended run 025's two rounds with 171 and 78 markers of its own (127 of the
  first on the clock tree's non-default spacing, the rest shorts and spacing on M2 and M3 at new
  hold-buffer nets), which the stage does not judge; sign-off's routing check found 0 violations and
  0 shorts, and DRC and LVS passed (runs/025). Run 026's two rounds ended with 0.
* The routed ECO's router stops in its third iteration on DRT-1231 at a scan-enable pin that the ECO
  did not touch, in every attempt of runs 016 and 017 and in two of run 021's three attempts (a
  different pin in each), and each retry costs another whole-die route: run 021's routed ECO took
  1 h 47 min at a peak of 39.2 GB, and its third and last allowed attempt passed. Run 025's two rounds each
  stopped once so and passed on the second attempt (runs/025); run 026's rounds did not stop, and
  still routed over the whole die (47 min and 1 h 03 min, up to 39.9 GB). Run 024's four
  router runs (two rounds, the second run three times) each passed in one attempt (34 to 51 minutes
  of router, about 40 GB), still over the whole die, and the router rewires nets that the stage did
  not mark: about 205 in the first round and 100 in the second, 37 of them clock-tree nets, one of
  them the net that cost the second round 4 ps of setup (runs/024, `scripts/spef_net_changes.py`). Why the router loses
  those access points was not found, and a fourth such stop would fail the stage. The stage does
  not judge the router's own markers. The held-net route on main (`ECO_ROUTE=held`) routed run
  019's 349 nets in 25 minutes at 13.5 GB without DRT-1231, but its router misses corner-to-corner
  spacing against the held wires, which failed sign-off's DRC (runs/019), and still does with the
  held wires' patches kept (trial 020, where the rounds did not converge); keeping the nets near
  the changed ones regular (trial 023, `ECO_NEAR=0.5`, 15,509 nets) made the router's first iteration
  as large as a whole-die one (13.5 min, about 30 GB, 3,585 markers), and the trial was stopped.
* The router's checker reports different markers with different gcell grids (trial 020): on run
  019's final database, with 3 um gcells it finds two corner-spacing markers that sign-off's DRC
  also found and that sign-off's routing check does not, and 11 markers in one 20 um region of the
  detailed route before any ECO. Whether those 11 are real was not settled.
* The flow repeated through global route after the SRAM-order fix (d0a0307), across two machines
  and two thread counts; that it repeats to the end is not shown (see Repeatability).
* The hand-off SDCs hold the port budgets' reference registers that sign-off picks at TT. At SS and
  FF sign-off picks other registers, each nearest the mean arrival at its own corner, so at those
  corners a hand-off budget counts from an arrival up to the port skew (28.1 ps at SS, 25.2 ps at
  FF) from the mean.
* DRC covers the windows that the tool draws, not the whole die. On run 026's GDS a second draw (`--seed 2`, 819 s on 6 cores) also found no marker beyond the stock rules and shares 28 windows with the run's, so 166 of 483 windows were checked (runs/026). On run 025's GDS a second draw
  (`--seed 2`, 637 s) also found no marker beyond the stock rules and shares 28 windows with the
  run's, so 166 of 483 windows were checked (runs/025). On run 024's GDS a
  second draw (`signoff run --only drc --seed 2`, 97 windows, 715 s on 6 cores) also found no marker
  beyond the stock rules; the two draws share 29 windows, so 165 of the die's 483 windows were
  checked (`scripts/drc_window_overlap.py`, a study). A second draw on run 021's GDS (949 s) had
  found none either.

The `signoff` command is the sign-off, and only its SIGNOFF PASS counts.

## RTL freeze

The RTL was frozen at commit 2203106. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline that the frozen RTL gives at 52 %
starting utilization is in the plan (Floorplan, Outline). These changes followed, each with its
reason:

| Commit | Change | Reason |
|---|---|---|
| 3762732 | the despreader and transform control drive their memory enables from the first stage of their request pipelines, and three duplicate registers are gone | synthesis merged them, and the rtl check took each pipeline for a recoded state machine (runs/009) |
| 3ca4f1a | the butterfly's output-0 sum masks its inputs by three bits registered with the group, not by comparing the group radix each cycle | 73 of the worst 200 endpoints at global route were on this sum (runs/011) |
| e2db171 | the two low bits of M, always zero, are constants and not unreset flops | synthesis made them constant, so the rtl check's random runs began the two designs from different states (runs/009, `rtl:random`) |
| 7963e14 | an assertion on the nine-cycle read to rotated write-back bound | the bound had no direct check (design review, DR-11); synthesis ignores assertions, so the netlist is unchanged |
| dc4ec79 | the butterfly's radix-4 sums take their operand sign from two kept copies of `issue_plus` | `issue_plus` reached its 150 selects through a chain of ten buffers, and the sums missed setup by 35 ps at global route (runs/013) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` holds generated tables with their generators |
| `model/` | bit-exact Python reference model, transmitter and channel, cycle budget, vector generator |
| `tb/` | top-level testbench, simulation models of the kit cells used in our own runs, unit benches |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | the project's own checks that `signoff` does not make |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification (plan, interface, signal processing), design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD with OpenSTA (`sta`), Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `signoff` says SIGNOFF PASS, and only that counts as
signed off. One item of it cannot serve this design: the mutant check's proofs stop at fixed
CPU limits of 20 s and 46 s that `patience` does not raise, so seven survivors stay undecided. That
row of `signoff/pending` starts with 'tool:', and the project's own `make mutant-replay` stands in
for the proofs on those survivors, because it compares every output and every SRAM request of each
against the unmutated design in every cycle of the bench.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, vectors equal to the generator's, sign-off's function checks on the RTL (lock, design, bench, coverage, mutants), then synthesis, floorplan, placement and scan stitching with the flow's checks, `signoff run --early`, the floorplan, chain and spare-cell checks |
| `make bench` | all twelve bench runs under Verilator |
| `make model-test`, `make budget`, `make cases` | model checks, cycle budget, bench vectors |
| `make unit-front`, `make unit-back`, `make unit-xform`, `make unit-yosys` | unit benches, also on the RTL as Yosys reads it |
| `make synth floorplan place` | the flow through placement, checkpoints in `build/flow/` |
| `make grt`, `make route`, `make eco`, `make finish`, `make views` | scan stitching, clock tree, global and detailed routing, the ECO stages on the routed database (Vt swaps, then sizing and buffers with an incremental route for what the swaps leave, then a second round of the same on its extracted result, which first buffers at their pins the endpoints still under its 10 ps hold target, then Vt swaps for the paths under 8 ps of setup on that round's extracted result, with no cell or wire moved; `ECO_ROUTE=held` routes the changed nets against every other net held instead, see runs/019), fill and GDS, the hand-off views in `build/flow/views/` (GDS, abstract, netlist, SPEF, Liberty at SS, TT and FF, and an SDC for each mode) |
| `make check-views` | reads every hand-off view back in a fresh OpenROAD session, and the GDS in KLayout, and fails if an obstruction or pin of the abstract covers the notch; times each corner's model in OpenSTA against the routed block with its extracted parasitics and fails if an arc is more than 2 ps off (integration notes, Hand-off views) |
| `make check-spares` | holds the final database (or `SPARE_DB`) to the spare cells that placement listed: in place, tied, open, at least 1 % of the cell area, out of the notch and halos, in every quarter |
| `make mutant-replay` | the own check that stands in for the mutant proofs: each survivor patched into a copy of the RTL, the twelve bench runs compared with the unmutated design on every output and SRAM request in every cycle; `make test-mutant-replay` shows it failing on a caught mutant and on broken inputs |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks on the routed design (spare cells, mutant replay, scan shift, four-state reset, SLVT share, register-file paths, hold-buffer count, view read-back), each first seen to fail on a bad input, then the whole sign-off run |

## Repeatability

Every stage runs at `FLOW_THREADS` (8 by default), and no script reads the clock, the host or the
number of cores. The scan-shift check draws its bits from a fixed seed.

Up to 1ddd09e the flow did not repeat exactly, on one machine or across machines. The clock-tree
stage hung the SRAMs' clock buffers on the tree in the order of a Tcl array keyed by odb object
handles, which hold memory addresses, so the order changed with each process, and with it two tree
nets' pin order, to which the detailed router is sensitive (runs/025). Commit d0a0307 keeps the
SRAMs in the database's order.

Run 026 then built, on a new machine at 8 threads, a clock-tree database and a global-route
database byte-identical (md5) to those of trial t27, which ran at 4 threads on run 025's machine
from run 025's scan database; a second clock-tree run on run 026's scan database (trial t03, 8
threads) was identical as well. The flow therefore repeated through global route across the two machines
and the two thread counts tried. The detailed route and the stages after it were not built twice after the fix,
so it is not shown that they repeat. Run 015 found that two detailed routes of one database gave
the same iterations. Closure keeps margin against the spread seen before the fix (1.4 ps of setup
and 0.7 ps of hold at FF): the Vt swaps aim at 5 ps of setup and 8 ps of hold, the routed ECO at
10 ps of hold, and the setup swaps after it at 8 ps of setup, where sign-off needs 0 ps and the
integration notes 6 ps of hold.

`build/` holds every result. A fresh checkout rebuilds all of them from the committed files.
