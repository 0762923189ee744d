# pucch_rx

`pucch_rx` is a 5G NR PUCCH format 3 and 4 receiver for four receive antennas, built as one flat
ASAP7 hard macro for 1.125 GHz (888 ps). It takes a 64-bit descriptor and the allocation's
frequency-domain REs on two AXI4-Stream inputs, estimates the channel from the DMRS by least squares,
cleans the estimate in the time domain, combines the antennas with MMSE weights, undoes the DFT
spreading and the format 4 cover, and sends the equalized symbols and a noise figure on a 32-bit
AXI4-Stream output. APB on its own clock holds the configuration, counters and interrupt.

![Routed layout](runs/images/route_layout.png)

The design is **not signed off**. Run 012 rebuilt it with one `make signoff` from an empty build
folder at commit 27babbc (2 hours 33 minutes on 8 threads, peak 36.4 GB): synthesis, the flow to a
routed and filled database, GDS and hand-off views, the project's own checks and the whole sign-off
run in both modes at every corner. The sign-off run ends `SIGNOFF FAIL`: 24 checks pass; `slack`
fails only because its old pending row no longer covers anything (setup now passes, and the row is
gone); `electrical` fails on 35 pins over the slew limit, `goals` on a die 55 um2 over the frozen
outline, and `mutants` is open. Each open item stands in `signoff/pending`. Release 1.0 is the
database of run 012, built from commit 27babbc, and is not signed off.

## Targets and results

Figures are those of run 012 (`runs/signoff.csv`, `runs/012-closing-signoff-run.rst`) unless a
row names another run. Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view and stated power, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Worst-case allocation (16 PRBs, 14 symbols, hopping) | at most 24,000 cycles | 23,447 cycles | bench run `test=workload` (`FIGURE alloc_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 runs on the RTL, 24 of 24 gate-level runs | `bench`, `gatesim` |
| RTL coverage, lines and branches | 90 % | 99.9 % of lines, 99.3 % of branches | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), 17 of 20 in control | `mutants` |
| Setup at SS, extracted | no negative slack | +3.6 ps (func), +571 ps (shift) | `slack` |
| Hold at FF, extracted | no negative slack | +2.8 ps, with 2,883 hold buffers (140 on SRAM inputs) | `slack`, `make hold-buffers` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 35 pins over 320 ps at SS (worst 469 ps) and 14 at TT (open); capacitance met | `electrical` |
| Clock tree | skew and slew limits of the sign-off | 292 ps mean latency at SS, 61 ps skew, 41.8 ps worst clock-pin slew at TT | `clocks` |
| Power on the workload | reported | 69.9 mW, of which 15.9 mW clock and 1.1 mW leakage (estimate) | `power` |
| Static IR drop | at most 3 % per rail | 1.07 % (7.5 mV), an estimate on the SRAMs' stated power | `ir` |
| DRC, LVS, routing | no marker beyond a stock block's | 0 DRC markers beyond the stock rules on 97 of 483 windows, LVS and routing clean | `drc`, `lvs`, `routing` |
| Equivalence, synthesized to final netlist | proved | proved | `equiv` |
| Final netlist against the RTL | proved | 7 of 7; 549 of 32,712 compare points rest on random cycles | `rtl` |
| Die area | at most 46,470 um2 (frozen outline) | 46,525 um2, 224.370 x 207.360 um (open) | `goals` |
| Signal routing layers | M1 to M7, supply on M8 and M9 | M2 to M7 for signals, M1 to M9 for supply | `routing` |
| Register-file read, write and bypass paths | reported at SS and FF | worst setup +3.6 ps at SS, every path listed in the integration notes | `make rf-paths` |
| SLVT share of cells | at most 25 % | 19.0 % | `make vt-share` |
| Starting utilization over the L | 52 % | 52.0 % | `make check-floorplan` |
| Synthesized cells | at most 150,000, 1.5 times the 100,000 of the sign-off limits | 110,598 | `size` |
| Scan chains (one for apb_clk, seven balanced for core_clk, none ending on a synchronizer's first stage) | the chain check | passes with 294 apb_clk flops and 6 x 1,478 and 1,479 core_clk flops | `make check-chains` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,641 flops | `make scan-sim` |
| No control output unknown after reset, routed netlist | passes | 6 outputs and 33 clock gates known | `make reset-xcheck` |
| Hand-off views read back | every view loads | passes, and fails on each planted bad view | `make check-views` |
| Constraints before routing | `signoff run --early` | passes in CI | `make ci` |

The specification estimates the block at about 50,000 cells, and the plan's first estimate was
53,700. Synthesis gave about twice that, mainly because a 16 x 16 multiply maps to about 1,700 cells
and the combiner alone holds five, and the register file and the pass scheduler came out larger as
well. The plan was therefore corrected to the measured count plus the hold buffers, about 111,600
cells (plan, Size). The RTL of run 012 synthesizes to 110,598 cells.

What is closed since run 010: setup (from -4.76 to +3.6 ps at SS, by the margins of run 011 and the
registered butterfly masks, with extracted setup at -0.1 ps before the ECO), the rtl check (the low
bits of M were unreset flops that synthesis made constant), and the hand-off views (both SDCs,
read back by `make check-views`).

What is open:

* Slew: two nets. An INVx1 whose input is a tie cell drives 25 loads of a constant net, which the
  flow's repairs left alone, and a second net misses by 7 ps. Both need a sizing ECO with an
  incremental detailed route, which was not written or run in this session.
* Die area: the floorplan derives the die from the synthesized area, and the RTL changes after the
  freeze added 23 um2 of cells. The floorplan must take the frozen outline as given.
* Mutants: 23 of 30. The seven survivors cannot reach a port in functional mode, by the reasons in
  `signoff/pending`.
* Hold at FF leaves 2.8 ps, less than the 4 to 6 ps that a top has lost in flat timing (integration
  notes, Hold margin).
* The lock check was not applicable in run 012, because the fresh clone lay outside the project's
  folder; CI compares the lock on every landing.
* DRC covers the 97 windows that the tool drew, not the whole die.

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
OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `signoff` says SIGNOFF PASS, and only that counts as
signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, vectors equal to the generator's, sign-off's function checks on the RTL (lock, design, bench, coverage, mutants), then synthesis, floorplan, placement and scan stitching with the flow's checks, `signoff run --early`, the floorplan check and the chain check |
| `make bench` | all twelve bench runs under Verilator |
| `make model-test`, `make budget`, `make cases` | model checks, cycle budget, bench vectors |
| `make unit-front`, `make unit-back`, `make unit-xform`, `make unit-yosys` | unit benches, also on the RTL as Yosys reads it |
| `make synth floorplan place` | the flow through placement, checkpoints in `build/flow/` |
| `make grt`, `make route`, `make eco`, `make finish`, `make views` | scan stitching, clock tree, global and detailed routing, the two ECO stages on the routed database (Vt swaps, then sizing and buffers with an incremental route for what the swaps leave), fill and GDS, the hand-off views in `build/flow/views/` (GDS, abstract, netlist, SPEF, Liberty at SS, TT and FF, and an SDC for each mode) |
| `make check-views` | reads every hand-off view back in a fresh OpenROAD session, and the GDS in KLayout |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks on the routed design (scan shift, four-state reset, SLVT share, register-file paths, hold-buffer count, view read-back), each first seen to fail on a bad input, then the whole sign-off run |

`build/` holds every result. A fresh checkout rebuilds all of them from the committed files.
