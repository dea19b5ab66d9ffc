# Longfordia-RHM

`rhm_engine` is the row-hammer activation-counter engine of one DDR5 channel of a
server processor. It counts every activate of both 32-bit subchannels against its
DRAM row, keeps the counts in 128-bit counter lines cached in four counter banks
(each a 128x64 tag SRAM and a 256x128 data SRAM), and asks the channel scheduler
for a directed refresh (DRFM) when a row reaches the programmed threshold. It is
closed flat on ASAP7 at 800 MHz on an L-shaped outline whose top-right notch holds
the scheduler.

![routed rhm_engine, metals M2 to M7](runs/layout.png)

The design is not signed off. The first full build went from synthesis to
GDS and hand-off views, and the whole `signoff run` of it ended in SIGNOFF
FAIL (run `first_signoff`, 9976fcd, RTL of e41dc5d; record in
`runs/first_signoff.rst`, figures in `runs/signoff.csv`). Its real misses are
setup and hold on the scan-input paths, slew on 85 pins at SS, clock slew on 6
pins at TT, 6 router markers and the coverage run that stopped in the hold
deadlock. The other failures of that run were pending rows whose checks now
pass (gate-level simulation, equivalence, RTL against netlist, structure,
crossings, placement, macros, grid, antenna, power, IR drop, DRC, LVS,
corners, parasitics), and those rows are gone. The RTL and flow on main are
newer than that layout (fill credit at allocation, chains in clock-leaf
order, the ECO and constraint fixes below) and have not been through layout
yet. Figures below name their run and commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, extracted | `core_clk` 1.25 ns at SS, hold at FF, 5% OCV | setup -4.07 ns on 31 scan-input paths timed at the tester's budget; with the exception of 6c0330b, -22.8 ps on 7 clock-gate enables (`signoff --only slack`, 6c0330b); hold -2.3 ps on one scan-input path | `first_signoff`, 9976fcd |
| Slew and capacitance | Liberty limits, clock slew 60 ps | 85 pins over 320 ps at SS, 1 at TT; clock slew 72 ps on 6 pins at TT; no capacitance violation | same |
| Routing | clean, reserved M7 tracks free | 6 markers (M2 end-of-line pair, two M6 signal-to-strap spacings); 689,672 um; 2 h 57 min on 12 threads | same |
| DRC, LVS, antenna | no error class beyond a stock block's | pass (84 of 418 windows drawn; metal traced to pins, no device deck); no antenna violation | same |
| IR drop | 3% of the supply from the M9 pins | pass; the flow's own analysis 1.52% VDD, 1.67% VSS | same |
| Power | reported | 50.6 mW on the workload (SRAM power from Liberty and the macro budgets, an estimate) | same |
| Gate-level simulation, equivalence | all runs on both netlists, RTL against netlist | pass (12 runs from three random starts and all ones) | same |
| Cells | about 50,000 placed, corrected to about 70,000 | 70,653 synthesized, 72,555 placed, 88,630 routed (12,738 hold buffers); 81,215 after the tree with the chains in leaf order | `first_signoff`, 9976fcd; `chain_order`, 907ab4e |
| `HAZARD_ENTRIES` | 8 to 32, nearest the planned size | 8 | 3c2ab1e |
| Starting utilization | 52% of the L | 54.2% placed (54.8% at global placement for the RTL of 52be02c) | `first_signoff`; CI at cd9deb3 |
| SLVT share | at most 28% of cells | 10.2% routed (`make vt-mix`) | `first_signoff` |
| Scan chains | every flop, about 550 at most, none ending on a synchronizer | 32 chains, 83 to 464 flops; shift passes through all on the final database (`make scan-shift`) | `first_signoff` |
| Control outputs after reset | never unknown | no X or Z in 16,225 checks (`make reset-xcheck`) | `first_signoff` |
| Split-bank hit rate | 100% of peak | 100% | `first_signoff`; same at 52be02c |
| Same-bank hit rate | 50% of peak | 53% | same |
| Hit to DRFM latency | at most 9 cycles | 9 | same |
| Coverage | 90% of lines and branches | 100% of lines, 99.66% of branches on the RTL of 02706f3; the run of the older RTL stopped in the hold deadlock | `signoff --only coverage`, 02706f3 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `first_signoff`; same at 02706f3 |
| Protocol models | no error, under 5 minutes each | messages, messages_flow, pipeline, hold: no error (16 to 211 s) | `make model`, 02706f3 |
| Skew and insertion | port budgets from the mean arrival | core_clk skew 129.6 ps at SS, 91.0 ps at FF; scheduler port registers +13.4 to +36.8 ps from the mean at SS (`make clock-skew`) | `first_signoff` |
| Rule targets | zero trunk wire on M1 to M5, zero unpadded, zero shapes on reserved tracks | trunk wire 981.9 um on M2 to M5 in 528 of 776 trunk nets (miss); unpadded 0 of 26,209; reserved tracks 0 of 739 (`make rule-targets`) | `first_signoff` |

Every miss and every check that has not run is listed in `signoff/pending`.

## Closed and open

Closed: the specification, interface and integration documents, the review
table with both review rounds, the RTL at its planned size with the intake
FIFO, the fill credit taken at allocation and the starved mark, the
self-checking testbench with its reference model (12 runs, 19 s together,
passing at gate level from random starts), constraints for the `func` and
`shift` modes, the flow to GDS and views on the L outline with the power
grid, the reserved M7 tracks, the cell padding and 32 scan chains, and the
project's own checks: floorplan and chains, scan shift, four-state reset, Vt
mix, skew and insertion, and the three rule targets, each seen to fail on its
bad cases.

Open:

- The routed build misses timing and slew (table above). The ECO stage
  repairs them by estimate (setup +2.9 ps, hold +10.0 ps, 21 slew pins), but
  its routing round starts with a full router pass of about 50 minutes, so
  that build ran with `ECO_REPAIR=0`. The next build runs it.
- The RTL is not ready to freeze. The fill credit at allocation (52be02c)
  passes the hold model, the bench, coverage and mutants, but has not been
  through layout, and the intake FIFO depth of 28 rests on a derivation that
  leaves out two cases (`hold-model`). At the routed standard-cell area
  (12,523 um2 with taps) and macro area (7,063 um2), 52% would give a core L
  of about 37,670 um2; the outline stays 189.00 x 213.57 um until the freeze.
- Clock trunk wire on M2 to M5 (982 um): the global router's clock layer
  range (M6 to M7 for nets above the leaves) is the only control, and this
  OpenROAD has no per-net layer range for the detailed router. The tree is
  the tree builder's, not the plan's hand-placed trunk.
- The chains in clock-leaf order cut the tree's hold buffers from 12,007 to
  5,536 (`chain_order`); they are not yet in a routed build.

Known weaknesses: two mutants survive in the register port's read-data
capture, whose extra load rewrites the value already captured, so no legal
port sequence shows them. The locked planned size (`cells = 100000`) differs
from the statement of work's estimate (`locked-cells`). Verilator returned an
associative array's random default from a conditional read in the bench's
controller under random starts; the read is now spelt out (6761634). CI
(`make ci`) on a clean clone with an empty HOME passed 9 steps, 0 failed, in
21 min 44 s at cd9deb3; later commits change only the README, the pending
list and runs/.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rhm_engine` |
| `tb/` | self-checking testbench; `tb/sram/` own overwrite models of both SRAM macros |
| `model/` | Python reference model, Murphi protocol models (`model/protocol/`) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl for each stage |
| `scripts/` | floorplan and chain check, scan shift, Vt mix, rule targets, skew |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, review, models |
| `runs/` | run table, run records and the layout picture |
| `tests/` | SRAM model test and the cases that the project's checks must reject |

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
Python 3, and rumur (Debian package) for `make model`. `build/` may be a link to a cache
folder.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and chain check with its bad cases, and the scan shift with its bad cases |
| `make bench` | `signoff run signoff/rhm_engine.toml --only lock,design,bench` |
| `make model` | the three protocol models under rumur (`model-counterexamples` shows the earlier rules failing) |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the flow to each stage, into `build/flow`; views into `build/flow/views` |
| `make signoff` | everything to GDS and views, then the full `signoff run` with `--record` and the project's own checks (`ECO_REPAIR=0` passes the routed database on unrepaired) |
| `make layout-picture` | a PNG of the final GDS's routing metals |
| `make reset-xcheck`, `make vt-mix`, `make scan-shift`, `make rule-targets`, `make clock-skew` | four-state reset simulation in Icarus, Vt count, shift through every chain, the three rule targets on the routed database, and skew and insertion; each has a `-bad` target that must fail |
| `make lint`, `make sram-model-test` | Verilator lint, and the SRAM model test that must fail on the kit's OR-ing model |

Stages rerun when the content of their inputs changes.
