# Longfordia-RHM

`rhm_engine` is the row-hammer activation-counter engine of one DDR5 channel of a
server processor. It counts every activate of both 32-bit subchannels against its
DRAM row, keeps the counts in 128-bit counter lines cached in four counter banks
(each a 128x64 tag SRAM and a 256x128 data SRAM), and asks the channel scheduler
for a directed refresh (DRFM) when a row reaches the programmed threshold. It is
closed flat on ASAP7 at 800 MHz on an L-shaped outline whose top-right notch holds
the scheduler.

![routed rhm_engine, metals M2 to M7](runs/layout.png)

The design is not signed off. The second full build (run `clock_trunk`, flow
of 04abab6, RTL of e555d0e) puts the frozen RTL on the outline sized for 52%
starting utilization, with the scripted clock trunk, and routes clean. Its
full `signoff run` ended in SIGNOFF FAIL with 21 checks passed (record
`runs/second_signoff.rst`, figures in `runs/signoff.csv`). What is left: the
engine-miss deadlock of the frozen RTL (bench, gate-level simulation and
mutants), setup of -2.5 ps on two functional endpoints, the scan enable's
paths into the `reg_clk` chain in shift mode, and trunk wire on M4 and M5.
The other three failures were pending rows of the first build with nothing
left under them, now removed. Figures below name their run and commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | die box 41,700 to 42,540 um2, 52% starting utilization | 193.968 x 219.24 um, 42,526 um2 (goal passes); 52.0% at global placement, 52.8% legalized | `clock_trunk`, 121e689 |
| Setup and hold, extracted | `core_clk` 1.25 ns at SS, hold at FF, 5% OCV | func setup -2.5 ps on 2 endpoints (TNS -3.5 ps); shift setup -4.69 ns on the 83 scan-enable pins of the `reg_clk` chain; hold +8.7 ps | `clock_trunk`, 04abab6 |
| Slew and capacitance | Liberty limits, clock slew 60 ps at TT | pass (85 slew pins in the first build, none now) | same |
| Routing | clean, reserved M7 tracks free | 0 markers after five passes, 65 min on 12 threads (2 h 57 min and 6 markers in the first build); ECO round 29 min; 692,814 um | same |
| DRC, LVS | no error class beyond a stock block's | pass (metal traced to pins, no device deck for the kit); antenna not applicable | same |
| IR drop | 3% of the supply from the M9 pins | 1.78% on VDD, 1.12% on VSS | same |
| Power | reported | 51.0 mW on the workload (SRAM power from Liberty and the macro budgets, an estimate) | same |
| Gate-level simulation, equivalence | all runs on both netlists, RTL against netlist | equivalence and RTL against netlist pass; 22 of 24 gate-level runs pass, the engine-miss run fails in both netlists as in RTL | same |
| Cells | about 50,000 placed, corrected to about 70,000 | 73,018 synthesized, 75,500 placed, 82,134 routed (3,132 hold buffers, 12,738 in the first build) | same |
| `HAZARD_ENTRIES` | 8 to 32, nearest the planned size | 8 | 3c2ab1e |
| SLVT share | at most 28% of cells | 12.5% (`make vt-mix`) | same |
| Scan chains | every flop, about 550 at most, none ending on a synchronizer | 32 chains, 31 of 482 or 483 flops and the `reg_clk` chain of 83; 484 shift cycles a pattern; shift passes through all (`make scan-shift`) | same |
| Control outputs after reset | never unknown | no X or Z in 16,225 checks (`make reset-xcheck`) | same |
| Split-bank hit rate | 100% of peak | 100% | same |
| Same-bank hit rate | 50% of peak | 53% | same |
| Hit to DRFM latency | at most 9 cycles | 9 | same |
| Intake bound | no activate lost, no crossing dropped | miss: the engine-miss run deadlocks, and the hold model overflows the intake FIFO | bench and `make model-hold`, 056c97b |
| Coverage | 90% of lines and branches | 100% of lines, 99.66% of branches (not `rhm_register_file.sv:182`) | `clock_trunk`, 04abab6 |
| Mutants | 26 of 30, 14 of 20 in control | not drawn while a run fails; 29 of 30 and 19 of 20 at 02706f3 | same |
| Protocol models | no error, under 5 minutes each | `hold` fails (intake FIFO overflow); the others pass | `make model`, 056c97b |
| Skew and insertion | port budgets from the mean arrival | core_clk skew 124.1 ps at SS, 82.9 ps at FF; insertion 321.7 to 445.8 ps at SS; scheduler port registers -9.1 to +26.8 ps from the mean; SRAMs 41 ps ahead of their input registers (`make clock-skew`) | `clock_trunk`, 04abab6 |
| Rule targets | zero trunk wire on M1 to M5, zero unpadded, zero shapes on reserved tracks | trunk wire 231.7 um on M4 and M5 in 7 of 9 trunk nets (miss); unpadded 0 of 26,952; reserved tracks 0 shapes on 758 (`make rule-targets`) | same |
| Hand-off views | built and checked against the database | 23 checks pass (`make views-check`) | same |

Every miss and every check that has not run is listed in `signoff/pending`.

## Closed and open

Closed: the specification, interface and integration documents, the review
table, the RTL at its planned size, the self-checking testbench with its
reference model and the intake probe, constraints for the `func` and `shift`
modes with the scan enable timed in shift mode, the flow to GDS on the L
outline sized for 52% with the power grid, the reserved M7 tracks, the cell
padding, 32 balanced scan chains dealt out by clock leaf, the scripted clock
trunk with its balance of register taps and SRAM clocks, the hand-off views
with their checks, and the project's own checks (floorplan and chains, scan
shift, four-state reset, Vt mix, skew and insertion, the three rule targets
and the views), each seen to fail on its bad cases.

Open:

- The frozen RTL deadlocks when engine activates miss in a crowded bank
  (`hold-model`): the bench run, its gate-level runs and the mutant draw fail
  on it. The intake FIFO bound needs an architecture change. A candidate
  that counts the counter region's own rows in a small store off the cache
  path passes the models, the bench, coverage and mutants, but adds about
  16% cells and 9.7% area, covers a counter region of 128 rows only, and has
  not had its fresh review; it is not on main.
- Setup of -2.5 ps on two functional endpoints after the ECO round.
- In shift mode `scan_en` is timed against `core_clk` with the tester's
  budget, so its paths into the `reg_clk` chain stand under the 1.25 ns
  crossing bound and miss it by 4.69 ns; neither false paths nor a wider
  bound are accepted by the sign-off checks.
- Trunk wire on M4 and M5 (231.7 um, mostly behind a repair buffer on the
  root net and on one trunk driver's net). The trunk drivers are now held at
  their places and the root sits at the notch corner (bdeb6f6, 2,751 hold
  buffers at the tree), but that tree has not been routed.
- The ECO round with unchanged wiring held routes its nets clean in 14
  minutes and then crashes writing access points back, so the default ECO
  routes with every net free.

Known weaknesses: two mutants survive in the register port's read-data
capture, whose extra load rewrites the value already captured, so no legal
port sequence shows them. The clock gates lead their registers by 82 to
138 ps at SS, which the gate-enable paths pay for. CI (`make ci`) on a clean
clone with an empty HOME passed 9 steps, 0 failed, in 17 min 7 s at 5b76f68;
later commits change only the README.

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
| `tests/` | SRAM model test, the bench probe and the cases that the project's checks must reject |

## Use

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
Python 3, and rumur (Debian package) for `make model`. `build/` may be a link to a cache
folder.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement with its constraint checks, `signoff --early` on the placed database, the floorplan and chain check with its bad cases, and the scan shift with its bad cases |
| `make bench` | `signoff run signoff/rhm_engine.toml --only lock,design,bench` |
| `make model` | the protocol models under rumur (`model-hold` runs the hold models alone, `model-counterexamples` shows the earlier rules failing) |
| `make bench-probe`, `make bench-probe-bad` | the bench with a probe bound into the intake FIFOs and input buffers, which fails on any overflow, and its bad case |
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow to each stage, into `build/flow` (`ECO_REPAIR=0` passes the routed database on unrepaired, `ECO_HOLD=1` holds unchanged wiring during the ECO's routing) |
| `make views` (`make handoff`), `make views-check`, `make views-check-bad` | the hand-off views into `build/flow/views`: GDS, netlist with and without supply pins, SPEF and Liberty at SS and FF, the LEF abstract with the reserved M7 tracks open, a stand-alone SDC for each mode and the extracted timing reports; each view checked against the database and netlist, and the spoiled copies that the checks must reject |
| `make signoff` | everything to GDS and views, then the full `signoff run` with `--record` and the project's own checks, the view checks among them |
| `make layout-picture` | a PNG of the final GDS's routing metals |
| `make reset-xcheck`, `make vt-mix`, `make scan-shift`, `make rule-targets`, `make clock-skew` | four-state reset simulation in Icarus, Vt count, shift through every chain, the three rule targets on the routed database, and skew and insertion; each has a `-bad` target that must fail |
| `make lint`, `make sram-model-test` | Verilator lint, and the SRAM model test that must fail on the kit's OR-ing model |

Stages rerun when the content of their inputs changes.
