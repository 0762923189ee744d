# pucch_rx

`pucch_rx` is a 5G NR PUCCH format 3 and 4 receiver for four receive antennas, built as one flat
ASAP7 hard macro for 1.125 GHz (888 ps). It takes a 64-bit descriptor and the allocation's
frequency-domain REs on two AXI4-Stream inputs, estimates the channel from the DMRS by least squares,
cleans the estimate in the time domain, combines the antennas with MMSE weights, undoes the DFT
spreading and the format 4 cover, and sends the equalized symbols and a noise figure on a 32-bit
AXI4-Stream output. APB on its own clock holds the configuration, counters and interrupt.

![Routed layout](runs/images/route_layout.png)

The design is **not signed off**: the mutants check is open. Run 014 rebuilt it with one
`make signoff` from an empty build folder (3 hours 47 minutes on 8 threads, peak 40.5 GB):
synthesis, the flow to a routed and filled database with both ECO stages, GDS and hand-off views,
the project's own checks and the whole sign-off run in both modes at every corner. It started at
commit dc4ec79, and the clone was brought to commit bb26814 (and 2e64a54 for the list of open items)
before its ECO stages ran; those commits change only files that no earlier stage reads. The sign-off
run ends `SIGNOFF OPEN`: 28 checks pass, and `mutants` (23 of 30 caught, 26 needed) is the one open
item, with its reasons in `signoff/pending`. Setup, hold, slew, the die-area goal and the lock pass.
Release 1.1 (tag v1.1, commit 2e64a54, the clone's state at the end of the run) is the database of
run 014, and is not signed off.

## Targets and results

Figures are those of run 014 (`runs/signoff.csv`, `runs/014-closing-signoff-run.rst`) unless a
row names another run. Power, IR drop and every path through an SRAM rest on the SRAMs' typical
view and stated power, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Worst-case allocation (16 PRBs, 14 symbols, hopping) | at most 24,000 cycles | 23,447 cycles | bench run `test=workload` (`FIGURE alloc_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 runs on the RTL, 24 of 24 gate-level runs | `bench`, `gatesim` |
| RTL coverage, lines and branches | 90 % | 99.9 % of lines, 99.3 % of branches | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), 17 of 20 in control | `mutants` |
| Setup at SS, extracted | no negative slack | +3.2 ps (func), +570 ps (shift) | `slack` |
| Hold, extracted | no negative slack | +5.3 ps at FF, +6.7 ps at TT, +9.6 ps at SS, with 3,459 hold buffers (216 on SRAM inputs) | `slack`, `make hold-buffers` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew 279 ps at SS and 307 ps at FF against 320 ps | `electrical` |
| Clock tree | skew and slew limits of the sign-off | 298 ps mean latency at the 267 core_clk port registers at SS, 34 ps port skew, 56.8 ps worst clock-pin slew at TT | `clocks` |
| Power on the workload | reported | 69.3 mW (estimate) | `power` |
| Static IR drop | at most 3 % per rail | 1.06 % (7.4 mV), an estimate on the SRAMs' stated power | `ir` |
| DRC, LVS, routing | no marker beyond a stock block's | 0 DRC markers beyond the stock rules on 97 of 483 windows, LVS and routing clean | `drc`, `lvs`, `routing` |
| Equivalence, synthesized to final netlist | proved | proved | `equiv` |
| Final netlist against the RTL | proved | 7 of 7; 531 of 32,718 compare points rest on random cycles | `rtl` |
| Die area | at most 46,470 um2 (frozen outline) | 46,469 um2, 224.100 x 207.360 um | `goals` |
| Signal routing layers | M1 to M7, supply on M8 and M9 | M2 to M7 for signals, M1 to M9 for supply | `routing` |
| Register-file read, write and bypass paths | reported at SS and FF | worst setup +9.9 ps at SS, every path listed in the integration notes | `make rf-paths` |
| SLVT share of cells | at most 25 % | 18.6 % | `make vt-share` |
| Starting utilization over the L | 52 % | 52.1 % | `make check-floorplan` |
| Synthesized cells | at most 150,000, 1.5 times the 100,000 of the sign-off limits | 110,659 (100,990 without buffers and ties) | `size` |
| Scan chains (one for apb_clk, seven balanced for core_clk, none ending on a synchronizer's first stage) | the chain check | passes with 294 apb_clk flops and 7 chains of 1,478 or 1,479 core_clk flops | `make check-chains` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,643 flops | `make scan-sim` |
| No control output unknown after reset, routed netlist | passes | 6 outputs and 33 clock gates known | `make reset-xcheck` |
| Hand-off views read back | every view loads | passes, and fails on each planted bad view | `make check-views` |
| Constraints before routing | `signoff run --early` | passes in CI | `make ci` |

The specification estimates the block at about 50,000 cells, and the plan's first estimate was
53,700. Synthesis gave about twice that, mainly because a 16 x 16 multiply maps to about 1,700 cells
and the combiner alone holds five, and the register file and the pass scheduler came out larger as
well. The plan was therefore corrected to the measured count plus the hold buffers, about 111,600
cells (plan, Size). The RTL of run 014 synthesizes to 110,659 cells.

What is closed since run 012:

* Slew. The inverter of a tie cell that drove 25 loads came from a constant that reached a module
  through a port, which per-module mapping could not fold. Synthesis now runs `opt_hier` first
  (runs/013), and the routed ECO repairs slew to 5 % under the limits.
* Die area. The floorplan takes the frozen outline instead of deriving it from the cell area.
* Setup. The butterfly's radix-4 sums have their own copies of the sign register (dc4ec79), and the
  Vt swaps close what extraction loses (runs/014).
* Hold. Both ECO stages repair hold to 6 ps at SS and FF, and the routed ECO adds buffers where swaps
  cannot. Sign-off reads +5.3 ps at FF.
* The lock check passes (the clone lay inside the project's folder).

What is open:

* Mutants: 23 of 30. None of the seven survivors changes a port in any cycle of the bench runs and
  extra stall seeds, and the proof stops undecided at its CPU limit, which `patience` does not
  raise. The reasons are in `signoff/pending`.
* Hold at FF is 5.3 ps, 0.7 ps under the 6 ps that a top has read hold worse in flat timing
  (integration notes, Hold margin).
* Timing before the ECO: global route reached -1.6 ps (issue target +10 ps), and extracted setup
  before the ECO was -47.4 ps on the sequence generator's table selects, which the Vt swaps closed.
  The pre-ECO target of non-negative slack is not met.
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
