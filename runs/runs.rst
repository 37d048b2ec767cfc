Runs
====

One row per flow run. Slacks are at SS with 5% OCV, 10% on the SRAMs and
35 ps of setup uncertainty. Before the clock tree they use ideal clocks and
placement parasitics, and they rest on the kit's typical-only SRAM views, so
they are estimates. Area is standard-cell area without taps. The records
beside this table give the tools' lines and the diagnosis of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - c644f10
     - synthesis
     -
     -
     -
     -
     -
     - 11,106 (with SRAMs)
     - First synthesis and the predictor size
   * - place-1
     - before c644f10
     - detailed placement failed
     -
     -
     -
     -
     -
     -
     - First placements
   * - place-2
     - before c644f10
     - placed
     - +6.6
     - 0
     - not read
     -
     -
     - 5,975
     - First placements
   * - place-3
     - c644f10
     - placed
     - -45.8
     - -549
     - +18.9
     -
     -
     - 5,931
     - First placements
   * - place-4
     - bc2c565
     - placed
     - -35.1
     - -473
     - +19.1
     -
     -
     - 5,947
     - First placements
   * - groute-2
     - bc2c565
     - global route; detailed route ended in its second pass
     - +3.6
     - 0
     - +8.3 (SS), +4.5 (FF)
     - 0
     - 15,594 after pass 1, 8,693 at 60% of pass 2
     - 6,739
     - Scan, clock tree and routing

   * - route-2
     - 5bca03d
     - detailed route; ECO stopped (DRT-1231), then overtaken by run 3
     - +7.3 (extracted)
     - 0
     - -10.3
     - 0
     - 0
     -
     - Scan, clock tree and routing
   * - tree-1
     - 5df6028
     - global route, cloned clock gates
     - +11.3
     - 0
     - +22.8 (SS), +6.9 (FF)
     - 0
     -
     - 6,516
     - Clock tree skew
   * - final-3
     - 117fc24
     - GDS and the whole sign-off run (SIGNOFF FAIL, 25 checks passed)
     - +30.1
     - 0
     - -9.9 (FF), -5.8 (TT)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,524
     - Scan, clock tree and routing, Whole sign-off
   * - final-4
     - 08383f7
     - second ECO round, GDS and the whole sign-off run (clocks and goals open)
     - +30.1
     - 0
     - +6.8
     - 0
     - 0 (router); DRC and LVS pass
     - 6,524
     - Scan, clock tree and routing, Whole sign-off
   * - tree-3
     - 8e62708 (flow), bc2c565 (RTL)
     - global route, leaves split by load
     -
     -
     -
     - 0
     -
     -
     - Clock tree skew
   * - tree-4
     - 8e62708 (flow), bc2c565 (RTL)
     - global route, chains ordered by leaf; detailed route stopped
     - +9.5
     - 0
     - +22.1 (SS), +6.1 (FF)
     - 0
     -
     - 6,303
     - Clock tree skew
   * - eco-skew-1
     - 8e62708 (flow), run 3's database
     - routed clock balance; ECO route stopped after two DRT-1231 retries
     -
     -
     -
     -
     -
     -
     - Clock tree skew
   * - final-5
     - 00e30ce
     - clean ``make signoff``: GDS, two ECO rounds, whole sign-off (SIGNOFF
       FAIL, 25 checks passed)
     - +16.5
     - 0
     - -3.1 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,608
     - Scan, clock tree and routing, Whole sign-off, Static IR drop
   * - eco-gate-1
     - 456c891 (flow), run 5's routed database
     - first ECO round with gate-pin delay buffers; stopped in its second
       route attempt, after a DRT-1231 retry, to leave memory to final-6
     - -5.4 (after the FF hold buffers)
     -
     - +8.0 (FF, estimated)
     -
     -
     -
     - Clock tree skew
   * - final-6
     - 456c891
     - clean ``make signoff`` with gate-pin delay buffers and a third ECO
       round; first ECO round routed after two DRT-1231 retries, stopped in
       the second round's route
     - -15.9 (second round, after the FF hold buffers, estimated)
     - -91.4
     - +8.0 (FF, estimated)
     -
     - 0 (first round)
     -
     - Scan, clock tree and routing, Clock tree skew
   * - eco-full-1
     - 456c891, run 6's first ECO round
     - every signal net but the clock routed again from the guides
     - +20.2
     - 0
     - -3.7 (FF)
     -
     - 0
     -
     - Scan, clock tree and routing
   * - final-7
     - cc5d04a
     - clean ``make signoff``: GDS, three ECO rounds, whole sign-off (SIGNOFF
       PASS, 28 checks); core clock skew 75.3 ps; scan flush step failed on
       the power netlist (fixed and rerun at 9e8d692)
     - +20.3
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,657
     - Scan, clock tree and routing, Clock tree skew, Whole sign-off, Static IR drop
   * - release-1.0
     - 9e8d692, run 7's database
     - ``signoff run signoff/ttag.toml --release``: SIGNOFF PASS, 29 checks
     - +20.3
     - 0
     - +6.7 (FF)
     - 0
     - DRC and LVS pass
     - 6,657
     - Whole sign-off
   * - final-8
     - 45791ad, ECO from 10364fb
     - ``make signoff`` with release 1.1's tree and two ECO rounds: whole
       sign-off SIGNOFF FAIL on VSS drop alone (2.94%); core clock skew
       75.7 ps, latest sink 286.9 ps, 0 delay buffers after routing, 1,812
       hold buffers, 43.31 mW; clock-path slew over 60 ps on five trunk pins
     - +32.2
     - 0
     - +7.8 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,457
     - Scan, clock tree and routing, Clock tree skew, Whole sign-off, Static IR drop, Power and clock network
   * - final-9
     - b4334d6
     - ``make signoff`` with the split root, the tree of trial t22 and the
       SS hold repair on the kit's hold buffers, in 2 h 36 min on 14
       threads: whole sign-off SIGNOFF FAIL on one pending row alone (the
       VSS drop it listed now passes at 1.30%); skew 67.1 ps, latest sink
       262.7 ps, 0 delay buffers after routing, 1,090 hold buffers,
       43.08 mW, clock-path slew 48.2 ps at most; hold +2.6 ps at FF
     - +25.7
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,420
     - Scan, clock tree and routing, Clock tree skew, Whole sign-off, Static IR drop, Power and clock network

   * - final-10
     - a5fabc0
     - ``make signoff`` of release 1.1: taps at 3 fF per unit of drive, a
       ``BUFx16f`` root, FF hold repaired to 12 ps; whole sign-off SIGNOFF
       PASS (27 checks); 1,438 hold buffers, 43.02 mW, IR 1.45% and 1.30%
     - +26.1
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,440
     - Scan, clock tree and routing, Clock tree skew, Whole sign-off, Static IR drop, Power and clock network

   * - eco1-1
     - 349680c
     - ECO 1 on final-10's database: 109 cells placed and routed, but the
       NOR3 cells named like their nets stopped sign-off's netlist reading
     - +26.1
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router)
     - 6,451
     - ECO 1
   * - eco1-2
     - 27309e3
     - ECO 1 on final-10's database: 109 cells added, 667 nets rerouted,
       none moved; sign-off passed every check but the missing record row;
       43.017 mW, IR 1.45% and 1.30%
     - +26.1
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,451
     - ECO 1
   * - final-11
     - 612bcb4, b4b2aa8
     - Release 1.2: release 1.1 rebuilt from a fresh clone equal to
       final-10, then ``make signoff`` with ECO 1; SIGNOFF PASS for ``ttag``
       (27 checks) and ``ttag_eco1`` (28 checks), ECO stage 25 min 55 s,
       views passed after the activity check's fix
     - +26.1
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,451
     - Whole sign-off, ECO 1

   * - final-12
     - 50a5e76
     - Release 1.3's first full run: ECO 1's function in the RTL and 28
       spare groups; SIGNOFF PASS for ``ttag`` (27 checks) in one
       ``make signoff`` of 153 min; skew 79.7 ps and VSS drop 1.569% miss
       the release's targets; three project checks fixed after it (09c6a3d)
     - +30.6
     - 0
     - +5.7 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off
   * - final-13
     - 8f509be
     - Release 1.3: trunk balance after routing, SRAM macro grid top halo
       1.9 um, FF hold margin 9 ps; SIGNOFF PASS for ``ttag`` (27 checks)
       in one clean ``make signoff``, every step passed; skew 60.0 ps, VSS
       drop 1.223%, power 43.04 mW; ``--release`` PASS at 798e566
     - +28.3
     - 0
     - +9.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off, Clock tree skew

   * - eco2-1
     - b4fdbb6, 7f07653
     - ECO 2 trial on final-13's database: 4 spares wired in, 12 nets
       routed on M2 to M5 with every other wire held, no cell added, moved
       or resized; masks V1 to V4 and M2 to M5 changed, M1 unchanged;
       ``ttag_eco2`` passed every check but frozen (the four spare output
       vias, then excepted) and record; 43.041 mW, IR 1.449% and 1.223%
     - +27.7
     - 0
     - +9.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - ECO 2
   * - final-14
     - f47b4f9
     - Release 1.4: release 1.3's base rebuilt equal to run 13's byte for
       byte, and ECO 2 built on it equal to eco2-1's; SIGNOFF PASS for
       ``ttag`` (27 checks) and ``ttag_eco2`` (28 checks) in one clean
       ``make signoff`` of 3 h 23 min, 39 of 39 steps passed; ECO stage
       13 min 40 s; ``--release`` PASS for both
     - +27.7
     - 0
     - +9.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off, ECO 2
   * - grade-1
     - fa62471, SLVT left out
     - 1000 MHz trial: placed -178.7 ps (TNS -11,074 ps), every class met
       after a sizing repair on a copy (+5.7 ps); tree stage +8.5 ps
     - +6.9
     - 0
     - -27.8 (FF, before hold repair)
     - 0
     -
     - 6,432
     - 1000 MHz speed grade
   * - grade-2
     - fa62471
     - 1000 MHz trial with SLVT from the tree stage on: placement equal to
       grade-1's, tree stage +10.4 ps, 255 SLVT cells (0.55%)
     - +6.0
     - 0
     - -28.0 (FF, before hold repair)
     - 0
     -
     - 6,429
     - 1000 MHz speed grade
   * - final-15
     - 92f169d
     - Release 1.5 candidate: one layout for 1000 MHz, SIGNOFF PASS for
       ``ttag_1ghz`` and ``ttag`` (27 checks each) in one clean
       ``make signoff`` of 3 h 17 min, 22 of 24 steps passed (the view
       check's cross-corner item and its self-test failed);
       ``--release`` PASS for both at 7c28ae8
     - +25.6 (1000 MHz), +122.7 (850 MHz)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off, section Run 15
   * - final-16
     - d508719
     - Release 1.5: the same layout as final-15, byte for byte; SIGNOFF
       PASS for ``ttag_1ghz`` and ``ttag`` (27 checks each) in one clean
       ``make signoff`` of 3 h 3 min, 24 of 24 steps passed with the view
       check's new cross-corner rule; ``--release`` PASS for both at
       d508719
     - +25.6 (1000 MHz), +122.7 (850 MHz)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off, section Run 16
   * - final-17
     - c894a3e
     - Stopped during the first ECO round: the first form of the ``shift``
       constraint on ``scan_en`` failed sign-off's exception check in CI's
       early run
     -
     -
     -
     - 0
     -
     -
     - Scan enable of the ring_clk chain
   * - final-18
     - 2a4a4df
     - Release 1.5.1: release 1.5's layout, with the hold of ``scan_en`` at
       the ``ring_clk`` chain timed in ``shift``; SIGNOFF PASS for
       ``ttag_1ghz`` and ``ttag`` (27 checks each) in one clean
       ``make signoff`` of 1 h 53 min, 25 of 25 steps passed;
       ``--release`` PASS for both at 7729e7c
     - +25.6 (1000 MHz), +122.7 (850 MHz)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router); DRC and LVS pass
     - 6,514
     - Whole sign-off, section Run 18

Verification runs (bench, mutants, models) are recorded in
the run record "Bench, mutants and the Yosys view of the RTL".

RTL freeze
----------

The RTL was frozen at commit bc2c565, after the bench, the mutants, coverage
(100% of lines and branches) and placement had run on it. From then on an RTL
change needs a reason from a report, a review or a failing test. The outline
joins the limits at freeze: a die of 134.460 x 186.570 um (25,086 um2) around
a core of 130.140 x 182.250 um (23,718 um2), aspect 1.400, sized for 50%
utilization by the scan-replaced synthesized cells and the macros. These are
the floorplan report's figures for the frozen RTL, and sign-off reads the same
areas. An earlier note gave 134.406 x 186.570 um and 130.086 x 182.250 um,
which were those of an earlier floorplan run.

The RTL changed after the freeze once, for a reason from a report: the
virus-enables check read the data SRAMs enabled in only 85 and 90% of the
virus window, because the missing lookup waited in PB behind its own fill
beat. The fill line buffer (specification, section Miss and fill) replaced
that rule, and the freeze was declared again at commit c30a9c3, after the
bench, mutants (28 of 30 and 18 of 20) and coverage (100% of lines, 99.5% of
branches) had run on it (run record "Bench, mutants and the Yosys view of the RTL"). The outline was kept: the core is set
to the frozen 130.140 x 182.250 um in the flow's settings instead of being
sized from the new synthesis, so the starting utilization rose from 50.0% to
50.7%.
