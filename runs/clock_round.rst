Clock nets above the leaf buffers on M6 and M7
==============================================

The statement of work's clock-layer rule reads "Clock nets above the leaf
buffers run only on M6 and M7", with the target "all clock trunk wire on M6
and M7". ``make rule-targets`` judged only the 8 trunk nets (the clock ports'
nets and the outputs of the root and trunk drivers). It now judges every
clock net above the leaf buffers: the nets of the ``core_clk`` and
``reg_clk`` networks, traced from the ports through repeaters and
clock-gate clock pins, that drive anything but register and SRAM clock
pins, the nets into the clock gates included. On the tree of this flow that
is 917 nets with 3,358 pins (30 of them into clock gates), against 8 before.
The pin-stub allowance is unchanged: wire on M1 to M5 that lies wholly
within 0.5 um of one of the net's own pins.

Run ``clock_round`` builds a new layout from the placement and tree of run
``trunk_release`` (the databases up to global route match it by their sha1
prefixes: detailed placement ``734153b5edd4996e0c44``, global route
``13dcaa7f441cec849b77`` before the clock guides changed). SRAM figures rest
on the typical-only views and are estimates.

Check
-----

``make rule-targets-bad`` on the clock round's database (the 917 nets
routed, every other net unrouted) rejects each spoiled copy, the two new
ones included::

    clknet_0_core_clk_tap_0_0, driven by clkbuf_0_core_clk_tap_0_0, has an M3 segment of 5.0 um at x 64.665
    clknet_2_2_0_core_clk_gate_tap_3, into clock gate g_intake\[0\].u_intake.g_entry\[0\].u_gate.u_icg, has an M3 segment of 5.0 um at x 64.665
    ok   trunk_on_m3 rejected: clock wire above the leaf buffers on M1 to M5, 375.31 before and 380.31 after
    ok   tree_on_m3 rejected: clock wire above the leaf buffers on M1 to M5, 375.31 before and 380.31 after
    ok   gate_input_on_m3 rejected: clock wire above the leaf buffers on M1 to M5, 375.31 before and 380.31 after
    ok   unpadded_flop rejected: listed instances without padding, 0 before and 2 after
    ok   reserved_shape rejected: block shapes on reserved M7 tracks, 0 before and 1 after

On the present layout, before any change: a detailed route of 1b83c36 (the
flow of 94267dc), built here from the same placement and tree, gives the
routed database of run ``trunk_release`` (sha1 prefix
``2c969f6088a0fc0e976c``), and the new check fails on it::

    FAIL clock wire above the leaf buffers on M1 to M5: 654.50 um in 532 of 917 nets (M1 0.00, M2 261.87, M3 259.01, M4 79.08, M5 54.54 um; 832.07 um of pin stubs within 0.5 um left out), target 0
           clknet_0_core_clk_tap_2_0 9.85 um
    info of these, nets into clock gates: 86.68 um in 30 of 30 nets

The final database of ``trunk_release`` comes from that one through the ECO
round, which routed every net but the 8 trunk nets again; its ECO was not
run again here, so the figure of the final database itself was not
measured.

Clock round
-----------

The detailed router takes route guides as a preference. After global
routing, ``flow/clock_guides.tcl`` moves the guides of all 917 nets into M6
and M7 (the nets into clock gates had the signal range; 238.8 um of guides
in 9 nets moved). The clock round (``flow/clock_round.tcl``, procedures in
``flow/clock_nets.tcl``) then routes the 917 nets alone: the other 80,257
signal nets are special meanwhile, with their 902,931 guides set aside, and
M2 to M5 are closed over the die except in a window of 0.4 um around each
of the 3,360 pins (3,358 instance pins and the two clock ports). A net whose
wire still leaves the allowance is routed again in up to three further
rounds, with the clean nets held as fixed metal and only its own windows
open. Detailed routing then holds the round's wiring and routes the rest
(``flow/clock_hold.tcl``, ``flow/clock_release.tcl``), and the ECO round holds
it too. Each round computes pin access afresh: the first round, written back
over the global router's access points, stopped in
``dbITerm::setAccessPoint`` (signal 11).

Four forms of the windows were routed, each on 12 threads, about 13 minutes
for the first round and 8 for each further one:

.. list-table::
   :header-rows: 1

   * - Windows
     - Result
   * - 0.4 um around each pin, whole
     - 0 markers; 414.50 um on M1 to M5 in 404 of 917 nets (M2 224.96,
       M3 150.57, M4 22.49, M5 16.48 um). Runs pass from one pin's window
       into the next, of the same net (``clknet_4_13__leaf_core_clk_gate_tap_2``,
       1.19 um on M2 between two clock-gate pins) or along a column of other
       nets' windows (``clknet_0_core_clk_gate_67``, 2.79 um on M3).
   * - cut apart midway between every two pins whose windows met, to the
       pins' edges
     - not routable: 1,783 markers after twelve passes, nearly all spacing
       and shorts against the keep-outs where the cut windows were too
       narrow for the via stacks and access vias.
   * - cut apart only between pins of one net, keeping 0.1 um around each
       pin; three further rounds
     - 0 markers; 386.58 um in 377 nets after the first round, 375.31 um in
       365 nets after the fourth. Most runs go through other nets' windows,
       and the further rounds barely help, since the violating nets lie in
       the same clusters.
   * - cut apart between every two pins, keeping 0.1 um around each pin;
       three further rounds (the flow's form)
     - 0 markers; 162.78 um in 229 nets after the first round, 158.11 um in
       216 after the second, 156.86 um in 216 after the fourth (M2 121.36,
       M3 18.43, M4 6.77, M5 10.29 um).

In the flow's form every one of the 246 runs left lies against a pin of
another of the 917 nets: 141 pass over such a pin and the other 105 within
0.4 um of one. Pins closer than 0.24 um keep windows that meet, and a chain
of such pins makes a corridor. In the worst nets a clock gate's output runs
on M2 from the gate's ``GCLK`` pin past its own ``CLK`` pin (the net into the
gate, 0.11 um away) to the input of the tree's first buffer, 1.5 um off
(``core_clk_gate_186``, 1.67 um; 146 of the 216 nets are such clock-gate
outputs). The rule target is therefore missed after four attempts (the
trunk alone, all nets with whole windows, one net's windows cut, all
windows cut), and the miss stands in ``signoff/pending``. Not tried: a
margin smaller than 0.1 um, which the access via of one pin overlapped by
5 nm at no margin; windows cut across the other axis where two pins are too
close to part; and routing the nets of a cluster in rounds of their own.

Layout
------

After the clock round, from the database of the fourth form:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Detailed route, the 917 nets held
     - eight passes, 21,610 to 0 markers; 675,931 um of wire
     - 28 min on 12 threads, peak 32.4 GB
   * - ECO round
     - routed setup -10.3 ps at SS, hold -1.1 ps at FF; setup repair
       stopped on RSZ-0074 and kept +21.9 ps; no leaf driver split (register
       clock slew 43.1 ps at SS); 486 changed nets; the 917 nets held; 0
       markers; 676,249 um
     - 45 min with extraction
   * - Final report
     - setup +19.1 ps at SS, hold +3.8 ps at FF
     - 6 min
   * - Own checks on the final database
     - 6 of 7 pass: reset-xcheck (16,225 checks), vt-mix (SLVT 13.5% of
       81,287 cells), floorplan-check (52.4% of the core L, 32 chains of 83
       to 474 flops), scan-shift, clock-skew (``core_clk`` skew 99.8 ps at
       SS, insertion 271.8 to 371.7 ps), views-check (0 failed);
       rule-targets fails on the clock layers alone (156.86 um in 216 of
       917 nets; 0 of 27,104 unpadded; 0 shapes on 758 reserved tracks)
     -

``make rule-targets`` reads the same figure on the routed database, after
the ECO round and on the final database, since the ECO holds all 917 nets.

The stages up to global route and the views were built with ``make`` in
this flow. The clock round's database was made from the same global route
by the same scripts, run from a scratch folder while the other forms were
tried, and copied into the build; the committed scripts differ from that
copy in comments, one message and an unused list only. The run is therefore not a single
``make signoff`` from a clean checkout.

Sign-off
--------

``signoff run signoff/rhm_engine.toml -j 9 --record`` on the final database,
on 9 threads beside the CI run, 28 min::

    PASS  slack        36 of 36 items passed, 454 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  routing      6 of 6 items passed, 1146 s
    PASS  clocks       16 of 16 items passed, 1157 s
    figures: ... wire_length_um=6.8818e+05 power_mw=50.816 period_ns=1.25 setup_slack_ns=0.019093 hold_slack_ns=0.00384 ...
    SIGNOFF PASS rhm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop 1.78% on VDD and 1.48% on VSS, register clock slew at most
37.2 ps at TT, 81,287 placed cells, power 50.8 mW (an estimate). The
sign-off command does not judge the rule targets, so the block is not
signed off: the clock-layer target stands in ``signoff/pending``. The
hand-off views are built from this final database and pass ``make
views-check``.

Hand-off figures
----------------

The integration notes give this run's figures, read from these files of
the build:

.. list-table::
   :header-rows: 1

   * - Figures
     - Read from
   * - insertion delay, mean and range, at SS and FF
     - ``7_handoff_sdc.log`` (``FLW-1003``), the header of
       ``views/rhm_engine.func.sdc``, and ``make clock-skew``
   * - port setup slacks at SS, hold slacks at FF, limits
     - ``views/reports/func.summary``
   * - shift setup slacks, ``scan_en`` into each domain
     - ``views/reports/shift.summary`` and ``shift_setup_slow.rpt``
       (3,519.26 ps into ``core_clk`` flops, 3,913.13 ps into the
       ``reg_clk`` chain)
   * - setup, hold, register clock slew, static drop, power
     - the sign-off's ``report.json`` and ``ir/VDD.log``, ``ir/VSS.log``
   * - pin centres and M9 supply straps
     - ``views/rhm_engine.lef`` (pins, spans and straps as before)
   * - reserved tracks, padding, chains
     - ``make rule-targets`` and ``make floorplan-check``

Against ``trunk_release`` the insertion moved by at most 1.0 ps, the
scheduler inputs gained 14.7 ps of setup (64.2 to 78.9 ps), the core reset
lost 2.6 ps (54.3 to 51.7 ps), and port hold moved by at most 1.1 ps.


