# pucch_rx

`pucch_rx` is a 5G NR PUCCH format 3 and 4 receiver for four receive antennas, built as one flat
ASAP7 hard macro for 1.125 GHz (888 ps). It takes a 64-bit descriptor and the allocation's
frequency-domain REs on two AXI4-Stream inputs, estimates the channel from the DMRS by least squares,
cleans the estimate in the time domain, combines the antennas with MMSE weights, undoes the DFT
spreading and the format 4 cover, and sends the equalized symbols and a noise figure on a 32-bit
AXI4-Stream output. APB on its own clock holds the configuration, counters and interrupt.

![Routed layout](runs/images/route_layout.png)

The design is **not signed off**. The frozen RTL has been taken through the whole flow to a routed,
filled database, GDS and hand-off views (run 007, with the ECO of run 009), and the whole sign-off
run has been made on it in both modes (runs 008 to 010). The last run ends SIGNOFF OPEN: 25 checks
pass, and mutants, rtl, slack and electrical are open, each with its row in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Worst-case allocation (16 PRBs, 14 symbols, hopping) | at most 24,000 cycles | 23,447 cycles | bench run `test=workload` (`FIGURE alloc_cycles`) |
| Bench runs on the RTL and both netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level runs | runs/010 (`bench`, `gatesim`) |
| RTL coverage, lines and branches | 90 % | 99.9 % of lines, 99.3 % of branches | runs/010 (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), 17 of 20 in control | runs/010 (`mutants`) |
| core_clk setup at SS, extracted | no negative slack | -4.76 ps on 1 of 21,972 endpoints (open) | runs/010 (`slack`) |
| Hold at FF, extracted | no negative slack | +0.4 ps, with 3,268 hold buffers (269 on SRAM inputs) | runs/010 (`slack`) |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | 7 pins over 320 ps at SS, worst 364 ps (open); capacitance met | runs/010 (`electrical`) |
| Power on the workload | reported | 69.6 mW, of which 15.9 mW clock and 1.1 mW leakage (estimate) | runs/010 (`power`) |
| Static IR drop | at most 3 % per rail | 1.14 % (8.0 mV), an estimate on the SRAMs' stated power | runs/010 (`ir`) |
| DRC, LVS, routing | no marker beyond a stock block's | 0 DRC markers beyond the stock rules on 97 of 483 windows, LVS and routing clean | runs/010 (`drc`, `lvs`, `routing`) |
| Equivalence, synthesized to final netlist | proved | proved | runs/010 (`equiv`) |
| Final netlist against the RTL | proved | every proof passes; the random runs differ on `u_denoiser.noise_count` in cycle 0 (open, fault of the check) | runs/010 (`rtl`) |
| Signal routing layers | M1 to M7, supply on M8 and M9 | M2 to M7 for signals, M1 to M9 for supply | runs/007 |
| Register-file read, write and bypass paths | reported at SS and FF | worst setup +8.3 ps at SS (write port 1), worst hold +40.4 ps at FF (write port 2) | runs/009 (`make rf-paths`) |
| SLVT share of cells | at most 25 % | 21.4 % | runs/009 (`make vt-share`) |
| Starting utilization over the L | 52 % | 52.0 % | runs/007 |
| Die outline at RTL freeze | reported | 224.100 x 207.360 um, notch from (145.692, 124.200), L of 39,949 um2 (core 39,022 um2) | runs/007, plan |
| Synthesized cells | at most 150,000, 1.5 times the 100,000 of the sign-off limits | 110,132 | runs/007 |
| Scan chains (one for apb_clk, seven balanced for core_clk, none ending on a synchronizer's first stage) | the chain check | passes with 294 apb_clk flops and 7 by 1,479 core_clk flops | `make check-chains`, runs/007 |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,647 flops | runs/009 (`make scan-sim`) |
| No control output unknown after reset, routed netlist | passes | 6 outputs and 33 clock gates known | runs/009 (`make reset-xcheck`) |
| Constraints before routing | `signoff run --early` | passes in CI | `make ci` |

The specification estimates the block at about 50,000 cells, and the plan's first estimate was
53,700. Synthesis gave about twice that, mainly because a 16 x 16 multiply maps to about 1,700 cells
and the combiner alone holds five, and the register file and the pass scheduler came out larger as
well. The plan was therefore corrected to the measured count plus the hold buffers, about 111,600
cells (plan, Size). The frozen RTL synthesizes to 110,132 cells.

What is open: one setup endpoint at -4.76 ps and 7 pins over the slew limit, which need a sizing
ECO with an incremental detailed route; the mutants (23 of 30); and the rtl check's random runs,
which we take for a fault of the check. Each stands in `signoff/pending` with its figure and cause.
The `signoff` command is the sign-off, and only its SIGNOFF PASS counts.

## RTL freeze

The RTL was frozen at commit 2203106. From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline that the frozen RTL gives at 52 %
starting utilization is in the plan (Floorplan, Outline).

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
| `make route`, `make eco`, `make finish`, `make views` | scan stitching, clock tree and routing, the ECO on the routed database, fill and GDS, the hand-off views in `build/flow/views/` (GDS, abstract, netlist, SPEF, Liberty at SS, TT and FF, and an SDC for each mode) |
| `make check-views` | reads every hand-off view back in a fresh OpenROAD session, and the GDS in KLayout |
| `make signoff` | every stage to GDS and the hand-off views, the project's own checks on the routed design (scan shift, four-state reset, SLVT share, register-file paths, hold-buffer count, view read-back), each first seen to fail on a bad input, then the whole sign-off run |

`build/` holds every result. A fresh checkout rebuilds all of them from the committed files.
