Second sign-off run
===================

The full ``signoff run signoff/rhm_engine.toml -j 10 --record`` ran on the
final database of run ``clock_trunk`` (flow of 04abab6, RTL of e555d0e) in
37 minutes. Beside it ran ``make handoff`` and ``make views-check`` (23 checks
passed) and the project's own checks. The verdict::

    SIGNOFF FAIL rhm_engine (not signed off): 21 passed; failed: gatesim, routing, clocks, electrical;
      open: bench, mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, clocks and electrical failed only because their pending rows had
nothing left under them: the rows of the first build were removed after this
run. Gate-level simulation fails on the engine-miss run in both netlists, as
the RTL bench does (row ``hold-model``); the other 22 gate-level runs pass.

Setup misses by 2.5 ps at SS in the functional mode on two endpoints, from
``u_bank[0].u_logic.u_counter_q[1]`` to ``data_write_line[56]``, which the
ECO round did not reach. In shift mode the 83 scan-enable pins of the
``reg_clk`` chain miss by 4.69 ns: ``scan_en`` is timed against ``core_clk``
with the tester's 5 ns, and its paths into the ``reg_clk`` domain fall under
the 1.25 ns crossing bound. False paths for those two clock combinations
were tried first and rejected by the ``constrained`` check as crossings
without a bound, and a 10 ns bound by the ``sdc`` check, whose limit for a
maximum delay is 1.25 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``first_signoff`` (9976fcd)
     - ``clock_trunk`` (04abab6)
   * - Die box (um2), goal 41,700 to 42,540
     - 40,365
     - 42,526
   * - Cells routed / hold buffers
     - 88,630 / 12,738
     - 82,134 / 3,132
   * - Setup at SS, func
     - -22.8 ps on 7 endpoints (after the scan-input exception)
     - -2.5 ps on 2 endpoints
   * - Hold at FF
     - -2.3 ps
     - +8.7 ps
   * - Slew over the limit at SS / clock slew over 60 ps at TT
     - 85 pins / 6 pins
     - none / none
   * - Router markers
     - 6
     - 0
   * - Detailed route time on 12 threads
     - 2 h 57 min
     - 65 min, and 29 min for the ECO round
   * - core_clk skew at SS / FF (``make clock-skew``)
     - 129.6 / 91.0 ps
     - 124.1 / 82.9 ps
   * - Scheduler port registers from the mean at SS
     - +13.4 to +36.8 ps
     - -9.1 to +26.8 ps
   * - Trunk wire on M1 to M5 (``make rule-targets``)
     - 981.9 um in 528 of 776 nets
     - 231.7 um in 7 of 9 trunk nets
   * - Power on the workload (SRAM part an estimate)
     - 50.6 mW
     - 51.0 mW
   * - SLVT share (``make vt-mix``)
     - 10.2%
     - 12.5%

Passing checks: lock, size, structure, design, placement, coverage,
equivalence, crossings, LVS (metal traced, no device deck for the kit),
grid, parasitics, corners, power, macros, IR drop, RTL against netlist, DRC,
exceptions, constrained, sdc and goals (IR drop 1.78% on VDD and 1.12% on VSS; coverage 100% of lines and 99.66% of branches). Antenna was not applicable ("the kit
has no antenna rules"). Own checks on the same databases: ``vt-mix``,
``scan-shift`` (chains of 83 to 483 flops, 484 shift cycles a pattern),
``floorplan-check`` (52.8% placed), ``clock-skew`` and ``reset-xcheck``
passed; ``rule-targets`` failed on the trunk wire above and passed on padding
(0 of 26,952 unpadded) and reserved tracks (0 shapes on 758 tracks).

Not run: release bars (``--release``), and a build of the trunk with the
drivers held in place (bdeb6f6), which the figures here do not include.
