# Longfordia-RHM

`rhm_engine` is the row-hammer activation-counter engine of one DDR5 channel of a
server processor. It counts every activate of both 32-bit subchannels against its
DRAM row, keeps the counts in 128-bit counter lines cached in four counter banks
(each a 128x64 tag SRAM and a 256x128 data SRAM), and asks the channel scheduler
for a directed refresh (DRFM) when a row reaches the programmed threshold. It is
closed flat on ASAP7 at 800 MHz on an L-shaped outline whose top-right notch holds
the scheduler.

![routed rhm_engine, metals M2 to M7](runs/layout.png)

`rhm_engine` is **not signed off**: the statement of work's clock-layer rule
target is missed. `make rule-targets` judges every clock net above the leaf
buffers (917 nets) and reads 156.86 um of wire on M1 to M5 beyond the pin
stubs in 216 of them on the layout of run `clock_round`
(`runs/clock_round.rst`), after four attempts; the miss stands in
`signoff/pending`. The other two rule targets are met. On that layout
`signoff run --record` gives `SIGNOFF PASS rhm_engine: 28 passed`
(setup +19.1 ps at SS, hold +3.8 ps at FF), and the project's own checks
pass but for the rule targets; the block stays unsigned because of the
rule target, which the sign-off command does not judge.
Release 1.3 (run `trunk_release`, 94267dc) passed sign-off and the rule
check as it stood then, which judged only the 8 trunk nets; its routed database, rebuilt here with the
same sha1 prefix, reads 654.50 um in 532 of the 917 nets under the present
check (its final database, after the ECO round, was not measured). The
RTL bounds the engine's own activates by spilling them from a crowded bank
(`runs/spill.rst`, design review rows DR-14 to DR-24). Figures below come
from `clock_round`, built by the flow of 69b2798, unless the row names
another run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | die box 41,700 to 42,540 um2, 52% starting utilization | 193.968 x 219.24 um, 42,526 um2 (goal passes); 51.7% at global placement, 52.4% on the placed database (`make floorplan-check` passes) | `spill_release`, 697d4e6; `trunk_release`, 94267dc |
| Setup and hold, extracted | `core_clk` 1.25 ns at SS, hold at FF, 5% OCV | func and shift met: setup +19.1 ps, hold +3.8 ps (sign-off) | `clock_round` |
| Slew and capacitance | Liberty limits, clock slew 60 ps at TT | pass (sign-off `electrical`); register clock pins at most 37.2 ps at TT (sign-off `clocks`), no leaf driver split | `clock_round` |
| Routing | clean, reserved M7 tracks free | clock round: the 917 clock nets above the leaf buffers alone, 0 markers in four rounds; detailed route with them held, 0 markers after eight passes, 28 min on 12 threads, peak 32.4 GB; ECO round held them and routed the other nets again, 0 markers, 45 min with extraction; 676,249 um | `clock_round` |
| DRC, LVS | no error class beyond a stock block's | pass (metal traced to pins, no device deck for the kit); antenna not applicable | `clock_round` |
| IR drop | 3% of the supply from the M9 pins | 1.78% on VDD, 1.48% on VSS | `clock_round` |
| Power | reported | 50.8 mW on the workload (SRAM power from Liberty and the macro budgets, an estimate) | `clock_round` |
| Gate-level simulation, equivalence | all runs on both netlists, RTL against netlist | equivalence and RTL against netlist pass; every gate-level run passes on both netlists, the engine-miss run included | `clock_round` |
| Cells | about 50,000 placed, corrected to about 70,000 | 72,745 synthesized by the flow (72,737 in sign-off's own synthesis), 81,287 after the ECO (147 hold buffers added there) | `clock_round` |
| `HAZARD_ENTRIES` | 8 to 32, nearest the planned size | 8 | 3c2ab1e |
| SLVT share | at most 28% of cells | 13.5% of 81,287 (`make vt-mix`) | `clock_round` |
| Scan chains | every flop, about 550 at most, none ending on a synchronizer | shift passes through every chain (`make scan-shift`); 32 chains (31 in `core_clk`, one in `reg_clk`) of 83 to 474 flops, 14,750 in all (`make floorplan-check`) | `clock_round` |
| Control outputs after reset | never unknown | no X or Z in 16,225 checks (`make reset-xcheck`) | `clock_round` |
| Split-bank hit rate | 100% of peak | 100% | `clock_round` (sign-off bench) |
| Same-bank hit rate | 50% of peak | 53% | same |
| Hit to DRFM latency | at most 9 cycles | 9 | same |
| Intake bound | no activate lost, no crossing dropped | every bench run passes with the intake probe, the engine-miss run included (270 spills, no deadlock); the hold model passes with engine activates free to miss | `runs/spill.rst`, 758a832 |
| Coverage | 90% of lines and branches | 100% of lines (707), 99.66% of branches (not `rhm_register_file.sv:183`) | `signoff run --only lock,design,bench,mutants,coverage`, 7257e23 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; survivors the two register-port mutants below (the free-entry survivor of 0b99e0d is caught by `test=entries_held`) | same |
| Protocol models | no error, under 5 minutes each | all five pass, the longest (`pipeline`) in 133 s; every counterexample gives its error | `make model`, 97dc4a2; `make model-hold` and `make model-counterexamples`, 697d4e6 |
| Skew and insertion | port budgets from the mean arrival | core_clk skew 99.8 ps at SS; insertion 271.8 to 371.7 ps at SS; scheduler port registers -7.2 to +27.7 ps from the mean (`make clock-skew`) | `clock_round` |
| Rule targets | all clock trunk wire on M6 and M7 (clock nets above the leaf buffers), zero unpadded, zero shapes on reserved tracks | **missed**: 156.86 um on M1 to M5 in 216 of 917 nets above the leaf buffers (M2 121.36, M3 18.43, M4 6.77, M5 10.29 um; pin stubs within 0.5 um left out); met: unpadded 0 of 27,104, reserved tracks 0 shapes on 758 (`make rule-targets`) | `clock_round` |
| Hand-off views | built and checked against the database | built from the final database and checked: every view passes `make views-check` | `clock_round` |

Every miss and every check that has not run is listed in `signoff/pending`.

## Hand-off views

`make views` (or `make handoff`) writes every view from the
final database into `build/flow/views`, and `make views-check` checks each
against the database and netlist it came from. Each file is also a make
target of its own, for example `make build/flow/views/rhm_engine.lef`.
None is committed. The integration notes (`doc/integration.rst`) say how
the top level uses them; their figures come from run `clock_round`.

| View | File in `build/flow/views` |
|---|---|
| GDS, kit cells merged | `rhm_engine.gds` |
| Netlist, without and with supply pins | `rhm_engine.v`, `rhm_engine_supply.v` |
| SPEF at SS and FF | `rhm_engine_slow.spef`, `rhm_engine_fast.spef` |
| Liberty at SS and FF | `rhm_engine_slow.lib`, `rhm_engine_fast.lib` |
| LEF abstract, reserved M7 tracks open | `rhm_engine.lef` |
| SDC for each mode | `rhm_engine.func.sdc`, `rhm_engine.shift.sdc` |
| Extracted timing reports | `reports/func.summary`, `reports/shift.summary` and their path reports |

The rule script is `flow/rules.tcl` with `flow/clock_guides.tcl` and the
clock round (`flow/clock_round.tcl`, `flow/clock_nets.tcl`), and its check is
`scripts/rule_targets.py` (`make rule-targets`). `flow/trunk_keepouts.tcl`,
the M4 and M5 keep-outs along the 8 trunk nets, is no longer part of the
flow; it runs at commit 1b83c36, where `flow/clock_guides.tcl` sources it.

## Closed and open

Closed: the specification, interface and integration documents, the review
table, the RTL at its planned size, the self-checking testbench with its
reference model and the intake probe, constraints for the `func` and `shift`
modes with the scan enable timed in shift mode, the flow to GDS on the L
outline sized for 52% with the power grid, the reserved M7 tracks, the cell
padding, pins in a fixed order on their edges, 32 balanced scan chains
dealt out by clock leaf, the scripted clock trunk with its balance of
register taps and SRAM clocks, setup and hold in both modes at sign-off after the scripted ECO round, the static drop within its limit with the grid whole,
the hand-off views with their checks, and the project's own checks
(floorplan, pin order and chains, scan shift, four-state reset, Vt mix,
skew and insertion, the three rule targets and the views), each seen to
fail on its bad cases. The padding and reserved-track targets are met.

Open:

- The clock-layer rule target (`signoff/pending`, row
  `rule_targets_clock_layers`): 156.86 um on M1 to M5 in 216 of the 917 clock
  nets above the leaf buffers in run `clock_round`, against 654.50 um in 532
  on the routed database of release 1.3. The clock round routes these nets
  alone with M2 to M5 closed but for a window at each pin; pins closer than
  0.24 um keep windows that meet, and the runs left pass from one such
  window into the next, most from a clock gate's output past its own clock
  input to the first buffer of its tree. Four attempts missed (the trunk
  alone, and three forms of the windows; `runs/clock_round.rst`). Not tried:
  a smaller margin around each pin, windows cut across the other axis where
  two pins cannot be parted, and rounds of their own for the nets of one
  cluster.
- Spills in ordinary miss-heavy traffic (design review row DR-20) and the
  fill port's coupling of the two subchannels (DR-25). The engine-miss
  deadlock of the earlier RTL is fixed by the restricted update and its
  spill (`runs/spill.rst`), but the fill credit also counts the window's
  records, so a crowded bank is refused it in ordinary miss-heavy traffic
  too. Run `miss_window` (`make miss-window`, `runs/miss_window.rst`)
  measures it at the reset rate settings: one subchannel missing alone
  never spills and accepts 355 activates a window, but with both
  subchannels missing, subchannel 1's spills keep its queue at 10 requests,
  an install waiting for queue places holds `fill_rsp_ready` low for both
  subchannels (up to 2,485 cycles), and both fall to 20 to 66 activates a
  window with hold low 16 to 59 cycles of each 3,120. No activate is lost.
  A credit that leaves the window's records out after the response window,
  and a fill response path that one subchannel's starved install cannot
  stop, are the next step and were not built. The measurement is not in the
  sign-off bench, because its gate-level run time was not measured.
- The ECO round routes every net but the clock nets above the leaf
  buffers again from its guides. Holding every unchanged net (`ECO_HOLD=1`) routed
  in 18 minutes with the pin access cleared first, but left two M2 shorts
  against held nets, and freeing those nets stopped the router on their
  guides (DRT-0218). The ECO's setup repair stops on RSZ-0074 for one net
  whose guides in the routed database have a gap, and keeps what it has
  repaired (+27.1 ps against its 30 ps margin). The global router's own
  guide file has the joining guide, so reading it before the repair is the
  next step; it was not tried.

Known weaknesses: hold at FF is met by +3.8 ps only (`clock_round`), less than the 4 to 6 ps by which the sign-off tool's notes report flat top-level timing reading a block's hold worse than the block alone; the top's hold check may need margin from this block. Two mutants survive in the register port's read-data
capture, whose extra load rewrites the value already captured, so no legal
port sequence shows them. With the scheduler stopped, a counter region laid
out so that a line's own DRAM row has its counter on a line of the same set
can keep the engine fetching and writing back without end (DR-17); no count
is lost, and the hold model's stuck-state test does not look for such a
loop. The bench's ordered-request checks expect crossing order across
rows, which the interface now leaves free; every run meets them. The clock gates lead their registers by 82.4 to 136.9 ps
at SS (`clock_round`), which the gate-enable paths pay for. Clock-gate clock inputs
behind the gate taps reached 98 ps at TT in run `clean_signoff` (a timing
session with sign-off's parasitics); sign-off judges register clock pins
only, and these were left as they are. Builds before `release_rebuild`
placed bus bits in an order that followed memory addresses, so their
placement differed from build to build; two runs of `make gpl` on one
netlist now give the same database at every step. CI (`make ci`) on a
clean clone with an empty HOME passed 9 steps, 0 failed, at 76851f7 in
10 min 51 s, beside a sign-off run of 9 threads; the commits after it
change only the README, the documents and the run records.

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
| `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow to each stage, into `build/flow` (`ECO_REPAIR=0` passes the routed database on unrepaired, `ECO_HOLD=1` holds every unchanged net's wiring during the ECO's routing, where the default holds that of the clock nets above the leaf buffers only) |
| `make views` (`make handoff`), `make views-check`, `make views-check-bad` | the hand-off views into `build/flow/views`: GDS, netlist with and without supply pins, SPEF and Liberty at SS and FF, the LEF abstract with the reserved M7 tracks open, a stand-alone SDC for each mode and the extracted timing reports; each view checked against the database and netlist, and the spoiled copies that the checks must reject |
| `make signoff` | everything to GDS and views, then the full `signoff run` with `--record` and the project's own checks, the view checks among them |
| `make layout-picture` | a PNG of the final GDS's routing metals |
| `make reset-xcheck`, `make vt-mix`, `make scan-shift`, `make rule-targets`, `make clock-skew` | four-state reset simulation in Icarus, Vt count, shift through every chain, the three rule targets on the routed database, and skew and insertion; each has a `-bad` target that must fail |
| `make lint`, `make sram-model-test` | Verilator lint, and the SRAM model test that must fail on the kit's OR-ing model |

Stages rerun when the content of their inputs changes.
