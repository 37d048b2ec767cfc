Whole sign-off
==============

Run 13: release 1.3
-------------------

``SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make signoff`` ran
on a fresh clone of commit 8f509be with an empty ``build/``, from 04:06:33
to 07:04:13 (2 h 57 min 40 s, 10,660 s), in one uninterrupted run. CI on four
threads shared the machine for its first 6 minutes, and release 1.3's
``--release`` run its last 13 minutes. The stages took 1.6 minutes to the
floorplan, 0.4 to the power grid, 7.4 to placement, 4.5 to the tree, 3.1 to
global route, 42.7 in detailed route, 28.6 and 26.8 in the two ECO rounds
and 0.5 to the final database (build step 7,085 s with the SRAM views). The
sign-off run took 1,220 s. Its verdict::

    SIGNOFF PASS ttag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 13 differs from run 12 in the first ECO round's clock balance (commits
a41132c and 8f509be: trunk balance, taps down to ``BUFx4f``, leaves made
stronger only 14 ps past the median), the FF hold margin (9 ps for 8), the
SRAM macro grid's top halo (3b29915) and the three project checks fixed
after run 12 (09c6a3d). Every stage up to detailed routing took the same
inputs apart from the power grid's four via stacks, and the tree stage's
balance log equals run 12's.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - pass
     - setup +28.3 ps (SS, functional), +549.5 ps (SS, shift); hold +23.6
       ps (SS), +14.9 ps (TT), +9.0 ps (FF), both modes
   * - clocks
     - pass
     - clock-pin slew 32.7 ps at TT, register skew 38.3 ps, port skew
       24.7 ps, mean latency 227.4 ps
   * - power
     - pass
     - 43.04 mW in the virus window: clock 4.01, sequential 8.83,
       combinational 13.04, macro 17.17 mW
   * - ir
     - pass
     - VDD 1.449% (10.1 mV at ``clkbuf_tree_2_7``, 127.71, 81.27), VSS
       1.223% (8.56 mV at ``clkbuf_tree_2_13``, 125.118, 124.74)
   * - equiv, rtl, structure
     - pass
     - 6, 6 and 6 items, with the 588 spare cells in the netlist
   * - routing, drc, lvs
     - pass
     - 391,373 um and 509,895 vias, 0 opens, shorts or rule violations
   * - mutants, coverage, bench
     - pass
     - 28 of 30 and 18 of 20, 100% of lines and 97.9% of branches, 16 of
       16 bench items, throughput 1000, hit latency 7
   * - goals, size, placement
     - pass
     - 47,400 placed cells, 6,513.6 um2 of cells, die 25,086 um2

All 21 steps of the make signoff passed (``21 passed, 0 failed``): build
7,085 s, sign-off 1,220, targets 257, floorplan 9, spares 27, final timing
343, timing agreement 1 and its self-test 0, clock report 74, views 446, IR
maps 9, layout, unit and spare pictures 25, 24 and 21, spare table 2,
four-state check 1, scan flush 47, virus enables 908, counter proof 3 and
its failing input 2, and the ring test's failing input 156 s.
The project's checks on the final database:

- Core clock skew 60.0 ps over 8,165 sinks (limit 70 ps), latest sink
  261.3 ps (limit 280 ps): gate pins 201.3 to 224.2 ps, register pins 218.4
  to 261.3 ps, SRAM pins 246.7 to 254.7 ps. The earliest sink is
  ``u_replay.g_entry[7].u_gate.u_icg_clone5/CLK``, behind the tap that
  held run 12's earliest (186.2 ps), and the latest a predictor register
  of ``g_bank[1].g_set[41]``.
- Clock-path slew 47.6, 43.3 and 42.5 ps at SS, TT and FF in both modes, at
  ``clkbuf_tree_0_3/A``; SLVT 0%; outline, floorplan and scan targets.
- Spares: 588 of 588 kept in place and size, 1,120 inputs on 112 tie nets,
  1.02% of the cell area, the farthest of 46,812 function cells
  (``wire10804``) 24.28 um from ``spare_g08``.
- Views: 45 read-back checks; scan flush of the 17 chains through the
  hand-off netlist (15 of 471, one of 470, the ring chain of 106; the 56
  spare flops on none); four-state reset check (600 cycles, no unknown
  control output); virus enables; the counters' proof and both failing
  inputs.
- ``make timing-agreement``: the flow's timing of the final extraction equals
  sign-off's (0.0 ps) on the worst setup and hold path of every corner in
  both modes.
- Hold buffers 1,046: 361 ``HB4xp67`` at SS in round 1, 657 and 28
  ``BUFx2`` at FF in rounds 1 and 2 (``scripts/hold_buffers.py``; none at
  an output port, 83 strings of two). No clock cell was added after routing:
  the two ``BUFx3_ASAP7_75t_L`` of round 1 drive data nets.

Worst paths, from the final stage's extraction, one corner and one mode to a
session (``make final-timing``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Start to end
     - Cells
     - Unit
   * - setup, SS, functional
     - +28.3 ps
     - ``u_replay.read[6]`` to the port ``req_ready``
     - 13
     - replay buffer
   * - setup, SS, shift
     - +549.5 ps
     - the port ``rst_n`` to ``u_reset_sync.first_stage``
     - 1
     - core reset synchronizer
   * - hold, FF, both modes
     - +9.0 ps
     - ``u_data_bank0.u_half1.wdata[21]`` to ``wd_in[21]`` of
       ``u_data_bank0.u_half1.u_sram``
     - 4
     - data bank 0

Clock balance after routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

On round 1's extraction the trunk balance took the ``clk`` sinks from
186.2-260.4 ps to 199.8-260.0 ps in 8 steps, and the size balance made 2
more; no step was taken back for slew. The final database holds
``clkbuf_tree_1_2`` and the level-2 buffers ``clkbuf_tree_2_1``, ``_2_8``,
``_2_9`` and ``_2_10`` as ``BUFx10``, and the taps ``clkbuf_tap_33``,
``_35``, ``_35_1`` and ``_44`` as ``BUFx4f``; the worst slew at one of them
or its loads is 44.9 ps at SS (``make clock-report``). The final extraction
read 60.0 ps, against 60.2 ps after the balance and before the round's
repair and route. Run 12, whose balance resized 67 leaves and taps, read
74.4 ps before its balance on the same extraction and 79.7 ps on its final
database. The clock network drew 4.01 mW in the virus window against run
12's 4.11 mW.

FF hold session
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (8 ps)
     - Run 13 (9 ps)
   * - FF hold before round 1's repair, worst
     - -17.5 ps
     - -17.9 ps
   * - ``BUFx2`` added at FF, round 1 and round 2
     - 633 and 35
     - 657 and 28
   * - round 2's FF hold before and after its repair
     - -0.5 and +8.7 ps
     - -0.4 and +9.1 ps
   * - sign-off hold at FF
     - +5.7 ps
     - +9.0 ps

Round 2's session read +9.1 ps after its repair, where the routed database
has +9.0 ps, so this time the route after the repair took 0.1 ps.

Misses
^^^^^^

None of release 1.3's targets. The power aim of 43.0 mW, which the release
lists in ``signoff/pending`` and does not require, was missed by 0.04 mW.


Release 1.3
-----------

Commit 798e566 holds run 13's ``runs/signoff.csv`` from ``--record`` and
differs from 8f509be, where run 13 ran, only in that file and the README's
table of commands. There, in the project's checkout with ``build/`` linked
to run 13's build, from 06:51:31 (sharing the machine with the last 13
minutes of run 13's make signoff)::

    signoff run signoff/ttag.toml --release -j 14 --out build/signoff/release
    SIGNOFF PASS ttag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,244 s. ``lock`` found none of the 22 locked files missing or
changed and no pending row off the locked list, and ``record`` compared the
19 recorded figures with run 13's rows in ``runs/signoff.csv``, all within
their tolerances. Release 1.3 is commit 8f509be, tag v1.3; the commits after
it change only records and documents.

Run 12: release 1.3's first full run
------------------------------------

``SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make signoff`` ran
on a fresh clone of commit 50a5e76 with an empty ``build/``, from 23:17:25
to 01:50:53 (153 min 28 s). CI on four threads shared the machine for the
first 22 minutes, and a placement trial without spares on two threads at
low priority from 23:37 to 23:55. The stages took 1 minute to synthesis, 1
to the floorplan, 8 to placement, 4 to the tree, 3 to global route, 38 in
detailed route, 25 and 21 in the two ECO rounds and 2 to GDS (build step
6,253 s). The sign-off run took 1,115 s. Its verdict::

    SIGNOFF PASS ttag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - pass
     - setup +30.6 ps (SS, functional), +549.5 ps (SS, shift); hold +24.2
       ps (SS), +14.1 ps (TT), +5.7 ps (FF), both modes
   * - clocks
     - pass
     - clock-pin slew 32.7 ps at TT, register skew 51.9 ps, port skew
       22.3 ps, mean latency 224.6 ps
   * - power
     - pass
     - 43.14 mW in the virus window: clock 4.11, sequential 8.83,
       combinational 13.04, macro 17.17 mW
   * - ir
     - pass
     - VDD 1.471% (10.3 mV at ``clkbuf_tree_2_7``), VSS 1.569% (11.0 mV at
       ``wire11021``, 38.178, 116.1)
   * - equiv, rtl, structure
     - pass
     - 6, 6 and 6 items, with the 588 spare cells in the netlist
   * - routing, drc, lvs
     - pass
     - 391,547 um, 0 opens, shorts or rule violations
   * - mutants, coverage, bench
     - pass
     - 28 of 30 and 18 of 20, 100% of lines and 97.9% of branches, 16 of
       16 bench items
   * - goals, size, placement
     - pass
     - 47,366 placed cells, 6,514.3 um2 of cells, die 25,086 um2

Of the 20 steps of the make signoff 16 passed. The targets step failed on
the core clock skew (below). The views, unit picture and scan flush steps
failed on the spares and the tree's gate sizes, which the project's own
checks did not yet know: the view check took the tied spare flops for
chain flops whose SI came from nothing, the unit picture had no colour for
cells outside every unit, and the scan flush had no model for
``ICGx3_ASAP7_75t_L``, which the balance rounds chose for the first time.
Commit 09c6a3d fixed the three checks. On the same database they then
passed: the views all 45 read-back checks (the chains 17 traced through
7,641 scan flops, 56 spare flops on none), the unit picture, and the scan
flush of the 17 chains through the hand-off netlist. No flow stage was run
again. The spare check passed every item: 588 of 588 spares kept in place
and size, 1,120 inputs on 112 tie nets, 1.02% of the cell area, and the
farthest of 46,778 function cells (``wire10804``) 24.28 um from its group.

The data SRAM address pins, where release 1.2's worst path ended (+26.1 ps)
and where the channel's spare groups could have cost most (design review,
SP4), have +44.6 ps at SS on their worst path (``u_replay.read[4]`` to
``addr_in[0]`` of ``u_data_bank1.u_half0.u_sram``), read with the final
extraction in a session of its own.

Worst paths, from the final stage's extraction, one corner and one mode to a
session (``make final-timing``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Start to end
     - Cells
     - Unit
   * - setup, SS, functional
     - +30.5 ps
     - ``u_replay.read[3]`` to the port ``req_ready``
     - 12
     - replay buffer
   * - setup, SS, shift
     - +549.5 ps
     - the port ``rst_n`` to ``u_reset_sync.first_stage``
     - 1
     - core reset synchronizer
   * - hold, FF, both modes
     - +5.7 ps
     - ``u_data_bank0.u_half1.wdata[104]`` to ``wd_in[104]`` of
       ``u_data_bank1.u_half1.u_sram``
     - 2
     - data bank 1

FF hold session
^^^^^^^^^^^^^^^

The last round's FF session now times the nets that its repair changes with
no wire, and both rounds repair to 8 ps instead of run 10's 12 ps. The
flow's own timing of the final extraction agreed with sign-off's to 0.0 ps
at every corner in both modes (``make timing-agreement``, within 2 ps), as
it did on release 1.2's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (12 ps)
     - Run 12 (8 ps)
   * - FF endpoints below margin before round 1, worst
     - 876, -26.9 ps
     - 554, -17.5 ps
   * - ``BUFx2`` added at FF, round 1 and round 2
     - 1,071 and 28
     - 633 and 35
   * - round 2's FF hold before its repair (round 1 extracted)
     - +8.3 ps
     - -0.5 ps
   * - hold buffers in the final database
     - 1,438
     - 1,012 (344 kit hold cells at SS, 668 ``BUFx2``)
   * - sign-off hold at FF
     - +12.0 ps
     - +5.7 ps

Of run 10's 1,099 ``BUFx2`` 431 came back. Round 1's estimate was 8.5 ps
optimistic on its worst endpoint, which round 2 saw in the extraction and
repaired. Round 2's session read +8.7 ps on the final worst path, where the
routed database has +5.7 ps. The 3.0 ps come from the launching flop's QN
net ``_06161_``, whose wire capacitance fell from 8.45 fF in round 1's
extraction to 7.23 fF in the final one (11.1 to 9.9 fF with its pins), so
the flop's clock-to-output fell by 2.5 ps. The repair did not change that
net, and its wire is the same in both databases as read back, so the
difference lies in the coupling to the wires around it, which round 2's
route may have laid again (not read). The lower bound covers only the nets
that the repair changes, so the 8 ps margin left 0.7 ps over the 5 ps
target.

Misses
^^^^^^

- Core clock skew 79.7 ps over 8,165 sinks against 70 ps. The latest sink,
  265.9 ps, meets 280 ps. Clock gate pins spread from 186.2 to 228.3 ps
  (release 1.2: 194.8 to 217.0 ps) and register pins from 209.8 to
  265.9 ps (213.4 to 256.2 ps). The gates split into 620 clones, against
  542 in release 1.2. The trial at the same commit without spares gave 636
  clones and -8.0 ps at placement, against -3.7 ps with them, so the
  change comes with the RTL's new placement, not with the spares. The unit
  picture shows the predictor's registers split between the south-west
  corner and the SRAM channel, and most of the new clones belong to
  predictor set gates (2 to 5 clones each, 1 in release 1.2). The 26
  earliest sinks are replay buffer gate clones on taps 33, 35, 36 and 37 and
  their splits (186.2 to 193.5 ps). The size balance of the tree stage and
  of the first ECO round (``flow/clock_sizing.tcl``) measures a tap by the
  registers behind its gate clones and never by the gate pins themselves,
  which the project's skew check counts as sinks, so nothing held those
  pins within 70 ps of the latest register. That is the fix for the next
  attempt.
- The VSS row above the tag column is the short row segment where run 8's
  VSS peak stood (run record "Static IR drop"), which release 1.1 cleared
  by moving a clock buffer off it. Run 12's peak there is a repair buffer.
- VSS drop 1.569% against 1.37%. The map (``doc/ir_VSS.png``) shows one hot row along the north
  edge of the tag SRAM column's halo (y = 116.1 um, x = 21.8 to 40.5 um).
  Its M1 and M2 ``VSS`` rail (y = 116.1 um) runs from x = 2.16 to 40.45 um,
  and its last via to the M5 straps stands at x = 18.85 um, west of the
  column. The rail lies on the halo's north edge (116.096 um), where the
  grid puts no via, while the rails from y = 116.64 um up have vias every
  5.4 um. The cells of that row draw their current along up to 22 um of
  rail. The macro grid's halo of 2.0 um keeps the core grid's vias out, and
  the rail's lower edge lies 1.995 um above the tag macros. Commit 3b29915
  sets the halo's top side to 1.9 um. The power grid stage run again on run
  12's floorplan then adds four via stacks (M2 to M5) on that rail at
  x = 24.25, 29.65, 35.05 and 40.42 um and removes or adds nothing else
  (44,977 vias before, 44,989 after). Its effect on the drop waits for the
  next full run.
- Power 43.14 mW meets the 43.2 mW target and misses the 43.0 mW aim.

These are the first attempt at each. Release 1.3 is not made, and release
1.2 stays the signed-off release. ``runs/signoff.csv`` holds run 12's rows
from ``--record``.

Release 1.2
-----------

At commit eac5ae7, which holds run 11's renewed ``runs/signoff.csv``, both
configurations ran with ``--release`` in the project's checkout on run 11's
build, side by side on seven cores each, from 20:26:57::

    signoff run signoff/ttag.toml --release -j 7 --out build/signoff/release
    SIGNOFF PASS ttag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ttag_eco1.toml --release -j 7 --out build/signoff/release_eco1
    SIGNOFF PASS ttag_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 27 min 34 s and 28 min 2 s. ``lock`` compared the 26 locked files,
among them the new ``signoff/ttag_eco1.limits.toml``, and passed, and
``record`` compared every figure of each configuration with its rows in
``runs/signoff.csv`` and passed. Release 1.2 is commit eac5ae7, tag v1.2.
The commits after it change only records and documents.

Run 11: release 1.2
-------------------

Run 11 built release 1.1 from a fresh clone with an empty ``build/`` and
then ran ``make signoff`` with ECO 1 on it, the flow on 14 threads.

- ``make final sram-libs`` ran in the clone at commit 612bcb4 from 16:50 to
  19:02 (132 min 20 s), while the ECO trials and a CI run shared the
  machine. Its database equals run 10's: the DEF, the netlist and the second
  ECO round's database are equal bit for bit, the SPEF differs only in its
  date line, and the GDS only in the time stamps of its library and
  structure records.
- The clone was then brought to commit b4b2aa8, which changes no input of a
  base stage, and ``SIGNOFF_ARGS=--record SIGNOFF_CORES=14 make signoff``
  started at 19:02:31. Its build step found every base stage up to date.

The sign-off of the rebuilt base (1,025 s)::

    SIGNOFF PASS ttag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with every figure equal to run 10's, so ``--record`` left its rows of
``runs/signoff.csv`` as they were. The ECO stage (``make eco-synth
eco-final``) took 1,555 s (25 min 55 s) on 14 threads, against the
release's 60 minutes. Its patch, cells and nets equal trial 2's, and so do
its final DEF and netlist. The ECO's sign-off (1,104 s)::

    SIGNOFF PASS ttag_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - frozen
     - pass
     - 0 changes in ports, pins, pin order, outline, placement and clock
       tree; 109 cells added, 0 removed, resized or moved, 667 nets rerouted
   * - equiv, rtl
     - pass
     - the final netlist proved equal to the patched RTL's synthesis with
       no open point, and to the patched RTL
   * - slack
     - pass
     - setup +26.1 ps (SS, functional; shift +549.9 ps), hold +28.9 ps (SS),
       +19.3 ps (TT), +12.0 ps (FF), both modes
   * - clocks
     - pass
     - clock-pin slew 32.8 ps at TT, register skew 39.2 ps, port skew
       24.6 ps, mean latency 222.6 ps
   * - power
     - pass
     - 43.017 mW in the virus window: clock 3.92, sequential 8.79,
       combinational 13.12, macro 17.19 mW
   * - ir
     - pass
     - VDD 1.448% (10.1 mV at ``clkbuf_tap_30``), VSS 1.304% (9.13 mV at
       ``place9696``)
   * - routing, drc, lvs
     - pass
     - 393,900 um, 0 violations, 0 opens and shorts
   * - bench, gatesim, mutants, coverage
     - pass
     - the patched bench on the patched RTL and on both netlists; 28 of 30
       and 18 of 20 mutants, 100% of lines and 97.9% of branches
   * - goals, size, placement
     - pass
     - 46,961 placed cells, 6,450.8 um2 of cells, die 25,086 um2, and the
       ECO's goals on its cells, rerouted nets, slack, power and IR drop

``make signoff`` ended at 20:28:32 after 86 min 0 s, with 18 steps passed
and one failed, so the whole run took 3 h 38 min with the base build. The
steps and their times:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build (every base stage up to date)
     - pass
     - 9 s
   * - signoff (``ttag``), targets, floorplan
     - pass
     - 1,025 s, 230 s, 9 s
   * - eco (``make eco-synth eco-final``), eco-signoff (``ttag_eco1``)
     - pass
     - 1,555 s, 1,104 s
   * - views (``make eco-views``)
     - fail
     - 12 s
   * - ir-maps, layout-image, unit-image, eco-image
     - pass
     - 7 s, 18 s, 23 s, 19 s
   * - eco-targets
     - pass
     - 184 s: outline, SLVT 0% of 46,961 cells, skew 61.4 ps over 8,087
       sinks with the latest at 256.2 ps (limits 70 and 280 ps), clock-path
       slew at most 47.8 ps (SS), 43.8 ps (TT) and 43.2 ps (FF) in both modes
   * - eco-scan
     - pass
     - 50 s: 17 chains flushed through the ECO's hand-off netlist
   * - eco-floorplan, eco-xcheck
     - pass
     - 29 s, 2 s
   * - eco-virus-enables
     - pass
     - 759 s: every data SRAM enabled in all cycles of the window, 6,291.7
       bits switched per cycle against 3,711.6
   * - eco-formal, eco-formal-unpatched, eco-bench-unpatched
     - pass
     - 1 s, 1 s, 123 s

The views step stopped in the activity view: ``views_activity: the sign-off
run in build/signoff/ttag_eco1 judged another database than
build/eco1/final/ttag.odb``. The check wanted the run's inputs to hold one
database, and the ECO's run also reads its frozen start. It now compares the
database with the copy that the run judged (commit 6152d4f), and fails on a
run that judged the other database in either direction (seen on the base's
run with the ECO's database and on the ECO's run with the base's). With that
commit pulled into the clone, ``make eco-views`` on run 11's ECO database
and ECO sign-off run wrote every view and passed all 45 read-back checks
(``PASS views: 45 checks``, 9 min 32 s). No other step was run again.

Release 1.1
-----------

``signoff run signoff/ttag.toml --release -j 14 --out build/signoff/release``
ran in the project's checkout at commit eee83d2 on run 10's database, views
and build, from 15:29:31 to 15:47:14 (17 min 43 s). Its verdict::

    SIGNOFF PASS ttag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` compared the locked testbench and limits and passed, and ``record``
compared every figure with ``runs/signoff.csv`` as run 10 wrote it and
passed. Every figure equals run 10's but the RTL simulation's run time.
Release 1.1 is commit eee83d2, tag v1.1.

Run 10: release 1.1
-------------------

``SIGNOFF_ARGS=--record make signoff`` ran on a fresh clone of commit a5fabc0
with an empty ``build/``, the flow on 14 threads and sign-off on eight. It
started at 13:01:05. CI (12 minutes) shared the machine during placement, so
run 9's 2 h 36 min stays the run-time figure. The stages took 8 minutes to
placement, 4 to the tree, 3 to global route, 35 in detailed route, 27 and 24
in the two ECO rounds, 2 to GDS and 23 in sign-off. Its verdict::

    SIGNOFF PASS ttag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - pass
     - setup +26.1 ps (SS), hold +28.6 ps (SS), +19.3 ps (TT), +12.0 ps
       (FF), both modes
   * - clocks
     - pass
     - clock-pin slew 32.8 ps at TT, register skew 39.2 ps, port skew
       24.6 ps, mean latency 222.6 ps
   * - power
     - pass
     - 43.02 mW in the virus window: clock 3.92, sequential 8.79,
       combinational 13.12, macro 17.19 mW
   * - ir
     - pass
     - VDD 1.448% (10.1 mV at ``clkbuf_tap_30``), VSS 1.304% (9.13 mV at
       ``place9696``)
   * - routing, drc, lvs
     - pass
     - 393,473 um, 513,800 vias
   * - mutants, coverage, bench
     - pass
     - 28 of 30 and 18 of 20 mutants, 100% of lines and 99.5% of branches
   * - goals, size, placement
     - pass
     - 46,852 placed cells, 6,440.4 um2 of cells, die 25,086 um2

The make signoff ended at 15:27:35 after 2 hours 26 minutes 30 seconds
(8,790 s), with 11 steps passed and none failed: the views (45 checks), the
IR maps and pictures, the four-state check, the scan flush of the 17 chains
through the hand-off netlist, the targets (outline, SLVT, skew 61.4 ps over
8,087 sinks, clock-path slew at most 47.8 ps in both modes at every corner),
the floorplan and the virus enables (every data SRAM in all 2,551 cycles).

Sign-off read +12.0 ps at FF, the FF session's own margin, so the estimate of
the nets it changes no longer cost the release's margin of 5 ps. Power came 0.06 mW under run 9's,
0.015 mW over the release's aim, which stays in ``signoff/pending`` after
three attempts.

Run 9: the split root
---------------------

``SIGNOFF_ARGS=--record make signoff`` ran on a fresh clone of commit b4334d6
with an empty ``build/``, the flow on 14 threads and sign-off on eight, with
nothing else on the machine but editing. It started at 10:11:30 and ended at
12:47:23, after 2 hours 35 minutes 53 seconds (9,353 s), against release
1.0's 4 hours 40 minutes on the same machine and thread count (run 7). The
stages took 9 minutes to placement, 7 to the tree, 4 to global route, 44 in
detailed route, 28 and 20 in the two ECO rounds, 3 to GDS, 22 in sign-off and
19 for the views, pictures and project checks. Its verdict::

    SIGNOFF FAIL ttag (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both rails met the limit. The one failed item is the pending row of run 8's
VSS drop, which sign-off asks to remove once nothing fails under it::

    drop/VDD           pass  1.4951 % (at most 2.4), 10.5 mV at clkbuf_tap_31_1 (128.412, 90.99)
    drop/VSS           pass  1.2983 % (at most 2.4), 9.09 mV at place9696 (102.708, 108)
    pending/drop/VSS   fail  nothing fails under the pending row ttag:ir:drop/VSS: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - pass
     - setup +25.7 ps (SS, at ``req_ready``), hold +24.7 ps (SS), +14.7 ps
       (TT), +2.6 ps (FF), both modes
   * - clocks
     - pass
     - clock-pin slew 33.2 ps at TT, register skew 44.0 ps, port skew
       24.0 ps, mean latency 223.1 ps
   * - power
     - pass
     - 43.08 mW in the virus window: clock 4.03, sequential 8.80,
       combinational 13.06, macro 17.19 mW
   * - ir
     - fail
     - on the pending row alone, as above
   * - routing, drc, lvs
     - pass
     - 392,495 um, 512,326 vias
   * - mutants, coverage, bench
     - pass
     - 28 of 30 and 18 of 20 mutants, 100% of lines and 99.5% of branches
   * - goals, size, placement
     - pass
     - 46,508 placed cells, 6,419.8 um2 of cells, die 25,086 um2

The FF hold of +2.6 ps passes sign-off but misses the release's margin of
+5 ps. Its path runs from ``miss_line_addr[2]`` to ``addr_in[3]`` of
``u_data_bank1.u_half1.u_sram``, with no hold buffer on it. The second ECO
round's FF session saw 2.9 ps there and, by its own timing, 8.6 ps after
its repair, which put no buffer on the path. The nets ahead of the path's
AO21 that the repair changed for other endpoints were then timed by
placement estimate, 5.7 ps slower along this path than extracted. The same
session, given its own output and the same extraction again, reads 2.9 ps
at that pin, and the routed database 2.6 ps. The flow now repairs the FF
session to 12 ps, for run 10.

The make signoff's project steps all passed: views (45 checks), IR maps,
pictures, the four-state check, the scan flush of the 17 chains through the
hand-off netlist, the targets (outline, SLVT, skew 67.1 ps, clock-path slew
in both modes at every corner), the floorplan and the virus enables.

Run 8: release 1.1's first full run
-----------------------------------

``SIGNOFF_ARGS=--record make signoff`` ran on a fresh clone of commit 45791ad
with an empty ``build/``, was resumed from its routed database with the fix
of commit 10364fb to the first ECO round (run record "Scan, clock tree and routing", section Run 8),
and reached the sign-off command at 07:48. The sign-off run, on eight
cores, took 31 minutes. Its verdict::

    SIGNOFF FAIL ttag (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, which has no lock folder
beside it, so a release run is made in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - slack
     - pass
     - setup +32.2 ps (SS), hold +23.7 ps (SS), +14.5 ps (TT), +7.8 ps (FF),
       both modes
   * - clocks
     - pass
     - clock-pin slew 32.3 ps at TT, register skew 46.4 ps, port skew
       28.5 ps
   * - power
     - pass
     - 43.31 mW in the virus window: clock 3.90, sequential 8.80,
       combinational 13.41, macro 17.19 mW (run record "Power and clock network")
   * - ir
     - fail
     - VSS 2.94% (20.6 mV) at ``clkbuf_tree_2_9`` against 2.4%, VDD 1.48%
       (run record "Static IR drop", section Run 8)
   * - routing, drc, lvs
     - pass
     - 394,816 um, 517,124 vias
   * - mutants, coverage, bench
     - pass
     - the survivors are discussed in the run record "Bench, mutants and the Yosys view of the RTL"
   * - goals, size, placement
     - pass
     - 47,195 placed cells, 6,456.5 um2 of cells

The failed ``ir`` item stands in ``signoff/pending``, with the release 1.1
aims that run 8 missed.

Run 7: clean build of commit cc5d04a
------------------------------------

``SIGNOFF_ARGS=--record make signoff`` ran on a fresh clone of commit cc5d04a
with an empty ``build/``, the flow on 14 threads and sign-off on eight. It
started at 19:11, reached the sign-off command at 23:09 after three ECO
rounds (run record "Scan, clock tree and routing", section Run 7), and ended at 23:52, after 4 hours
40 minutes. The sign-off run took 24 minutes. Its verdict::

    SIGNOFF PASS ttag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, size, structure, placement, grid, macros, goals
     - pass
     - die 25,086 um2 (the frozen outline), cells 6,657.5 um2, 49,498 cells;
       every goal passes, macro power 17.20 mW and the hit latency of 7
       cycles among them
   * - design, bench, coverage, mutants, gatesim, rtl, equiv
     - pass
     - 12 runs on the RTL and both netlists; 41,981 synthesized cells;
       mutants 28 of 30 and 18 of 20 with the same four survivors;
       coverage 100% of lines, 99.46% of branches
   * - parasitics, corners, electrical, sdc, constrained, exceptions,
       crossings
     - pass
     - 42,922 timed endpoints, 10 exceptions over 722 endpoints, longest
       ``set_max_delay`` 15.776 ns
   * - slack
     - pass, 36 of 36
     - setup +20.3 ps at SS in func; hold +9.6 ps (SS), +10.2 ps (TT), +6.7
       ps (FF), the same in shift
   * - clocks
     - pass
     - clock-pin slew 47.0 ps at TT against 60 ps; register skew 60.2 ps,
       port skew 35.8 ps at SS against 58.8 ps, latency 303.0 ps
   * - routing, drc, lvs
     - pass
     - 395,266 um of signal wire, 517,613 vias; the deck ran on 54 of 266
       windows, as sign-off draws them
   * - power, ir
     - pass
     - 45.5 mW in the virus window (3,209.9 to 6,211.0 ns); VDD 1.52% (10.66
       mV), VSS 1.37% (9.59 mV), see the run record "Static IR drop"
   * - record
     - not applicable
     - ``--record`` wrote 19 figures to ``runs/signoff.csv``

The project's steps of the same run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views
     - pass, 45 read-back checks on the views in ``build/ttag/views``
   * - ir-maps, layout-image, unit-image
     - pass
   * - four-state reset check
     - pass
   * - scan shift
     - fail: the check took the newest netlist beside the newest chain file,
       which was the views' ``ttag_power.v``, and stopped on its first supply
       pin (``_38756_: AND2x2_ASAP7_75t_R has no pin VDD``) without shifting
   * - outline, SLVT share, core clock skew, clock-path slew
     - pass: core aspect 1.400, utilization 0.507; 0% SLVT of 49,498 cells;
       skew 75.3 ps over 8,046 sinks against 80 ps (run record "Clock tree skew"); no
       ``-clock_path`` limit in either SDC, so nothing to measure
   * - floorplan and scan targets
     - pass
   * - data SRAMs enabled in every virus cycle
     - pass, all four in 2,551 of 2,551 cycles

``make signoff`` itself ended with 10 steps passed and 1 failed (scan). The
scan flush now reads ``ttag.v`` beside a chain file, and ``make signoff``
names the views' chain file and netlist (commit 9e8d692). On run 7's views at
that commit ``make scan-check`` passed all 17 chains (16 of 470 or 471 flops
on ``clk``, the ring chain of 106) in 45 s, and ``make scan-check-break``
failed, as it must, on chain 9 alone. The whole ``make signoff`` was not run
again at that commit.

Release 1.0
-----------

``signoff run signoff/ttag.toml --release -j 14 --out build/signoff/release``
ran at commit 9e8d692 on run 7's database, views and build, from 23:56 to
00:16 (20 min 36 s). The release bars judge the same checks with nothing
left open. Its verdict::

    SIGNOFF PASS ttag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 7's above, and the record check compared the 19
figures with ``runs/signoff.csv`` as run 7 wrote it and passed. ``make ir-maps
SIGNOFF_OUT=build/signoff/release`` drew maps equal byte for byte to those
that run 7 drew (VDD 10.66 mV, 1.52%; VSS 9.59 mV, 1.37%), which are the ones
in doc/. Release 1.0 is commit 9e8d692.

Run 5: clean build of commit 00e30ce
------------------------------------

``make signoff`` ran on a fresh clone of commit 00e30ce with an empty
``build/`` (flow and sign-off on eight threads). It started at 08:58 and
reached the sign-off command at 12:32, after one retried ECO route; the
sign-off run took 23 minutes. Its verdict::

    SIGNOFF FAIL ttag (not signed off): 25 passed; failed: crossings, slack, clocks, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, size, structure, placement, grid, macros, goals
     - pass
     - die 25,086 um2 (the frozen outline), cells 6,608.3 um2, 48,923 cells;
       every goal passes, the new macro power range and the latency goal on
       ``bench_hit_latency_cycles`` (7 cycles) among them
   * - design, bench, coverage, mutants, gatesim, rtl, equiv
     - pass
     - 12 runs on the RTL and both netlists; 41,981 synthesized cells
   * - parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
     - 42,922 timed endpoints, 10 exceptions over 722 endpoints, longest
       ``set_max_delay`` 15.776 ns
   * - routing, drc, lvs
     - pass
     - 395,609 um of signal wire
   * - power, ir
     - pass
     - 44.8 mW in the virus window (3,209.9 to 6,211.0 ns); worst rail 1.52%
       (10.6 mV), see the run record "Static IR drop"
   * - slack
     - fail
     - setup +16.5 ps; hold -3.1 ps at FF in both modes, at 5 input-port
       endpoints (``req_line_addr1[0]`` to ``request_line_addr[27]``), 8.7 ps
       in all
   * - crossings
     - fail
     - the two reset crossings are unlisted in shift mode, which sign-off now
       searches since ``scan_en`` is timed there
   * - clocks
     - fail
     - only on the two pending rows for clock-pin slew, under which nothing
       fails any more: 49.7 ps at TT against 60 ps. Register skew 60.8 ps,
       port skew 33.8 ps, latency 295.9 ps
   * - record
     - fail
     - the figures moved with the line buffer, the virus window and the timed
       ``scan_en``: power 44.8 against 37.7 mW, timed endpoints 42,922
       against 34,192, and so on

The hold miss is the cost of balancing the routed clock in the last ECO
round: its 79 delay buffers and 389 FF hold buffers were sized on estimated
parasitics, and routed they moved the port budgets' reference register and a
few input paths by a few ps. The next step is a last ECO round that repairs
hold alone and leaves the clock as it is.

The project's steps of ``make signoff`` in the same run ended at 13:02, after
4 hours 4 minutes in all, with 7 steps passed and 2 failed (the sign-off
command above, and the target checks on the skew):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ir-maps, layout-image
     - pass (doc/ir_VDD.png, doc/ir_VSS.png, doc/layout.png)
   * - four-state reset check
     - pass
   * - scan shift through all 17 chains, as ordered by leaf
     - pass, 16 chains of 470 or 471 flops and the ring chain of 106
   * - outline, SLVT share, clock-path slew
     - pass: core aspect 1.400, utilization 0.507; 0% SLVT of 48,923 cells;
       no ``-clock_path`` limit in either SDC, so nothing to measure
   * - core clock skew
     - fail, 83.4 ps over 8,046 sinks against 80 ps
   * - floorplan and scan targets
     - pass
   * - data SRAMs enabled in every virus cycle
     - pass, all four in 2,551 of 2,551 cycles; 6,291.7 bits switched per
       cycle against 3,711.6 in the throughput window

The views and the unit picture were not steps of commit 00e30ce's ``make
signoff``. The unit picture was drawn from run 5's final database with the
scripts of a later commit (``make unit-image``), and the views were not built
from it.

After the run, the reset crossings were listed for both modes (commit
cb62ff0), the slew rows were removed from ``signoff/pending``, and rows were
added for the FF hold endpoints and the record. ``signoff run
signoff/ttag.toml -j 8 --record`` then ran again on run 5's database at that
commit (24 minutes)::

    SIGNOFF FAIL ttag (not signed off): 27 passed; failed: record; open: slack; ...
    fail pending/*: nothing fails under the pending row ttag:record: remove the row

Crossings and clocks passed, slack was open on the two FF hold rows, and
``runs/signoff.csv`` holds this run's figures. The record row was removed
afterwards.

Run 3
-----

We ran ``signoff run signoff/ttag.toml -j 12 --record`` (signoff 1.6d) on the
final database, netlist and GDS of run 3 after its second ECO round, commit
08383f7, in both modes at SS, TT and FF. It took 20 minutes. Every check
passed but three. Clocks and goals failed only on items listed in
``signoff/pending``. Slack failed only because four pending rows for hold
remained from the first whole run, and nothing failed under them any more.
We removed the rows and ran ``signoff run signoff/ttag.toml --only
slack,clocks`` again on the same database, where slack passed all 36 items and clocks was open on its two listed items::

    PASS  slack        36 of 36 items passed, 192 s
    OPEN  clocks       14 of 16 items passed, 776 s

The figures recorded by the whole run are in ``runs/signoff.csv``.

The first whole run, on commit 117fc24 after one ECO round, ended in SIGNOFF
FAIL with the same checks passed, except that one scan path missed hold by
9.9 ps at FF and 5.8 ps at TT in both modes. That miss called for the second
ECO round.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, design, size, structure, placement, grid, macros
     - pass
     - die 25,086 um2, core 23,718 um2, cells 6,524.1 um2
   * - bench, coverage, mutants, gatesim
     - pass
     - 12 runs on the RTL, on the synthesized and on the final netlist; 3
       mutant survivors, as in the run record "Bench, mutants and the Yosys view of the RTL"
   * - equiv, rtl, crossings
     - pass
     - compared with ``scan_en`` at 0; four crossing entries
   * - parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
     - 34,192 timed endpoints, 10 exceptions over 404 endpoints
   * - routing, drc, lvs
     - pass
     - 377,047 um of signal wire, none on M1, M8 or M9
   * - power, ir
     - pass
     - 37.7 mW in the virus window (3,285 to 6,286 ns), worst rail 1.30%
       (9.1 mV)
   * - slack
     - pass on the repeated run
     - setup +30.1 ps, hold +6.8 ps, both modes, every corner
   * - clocks
     - open
     - clock-pin slew 80.3 ps at TT against 60 ps, 7 pins; skew 87.6 ps,
       port skew 51.7 ps, latency 281.5 ps
   * - goals
     - open
     - macro_power_mw 17.24 against at most 16.81
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - nothing frozen, no antenna rules in the kit, no views or hardened
       blocks listed, the record written, not compared

Misses
------

Every miss is a row of ``signoff/pending``.

- The first run's hold miss was one scan shift path, ``line[382]`` QN to
  ``line[125]`` SI, whose two flops the tree clocks 36 ps apart at FF. It is
  timed in functional mode too, because the scan flop's hold arc on SI has no
  condition on SE. The second ECO round mended it with 6 other endpoints.
- The clock slew miss is at the far pins of leaf nets in the assembly region.
  One BUFx12 there drives 22 cloned ICGx5 clock pins and two flops, because
  the tree clusters 24 sinks by count, whatever their load::

      fail slew/func/TT: 80.346 ps (at most 60), u_assemble.result_lanes[6]$_SDFFE_PN0N_/CLK; 7 of 7505 pins over

- The macro power goal counts 4 x 3.0 and 6 x 0.8 mW, nothing else. The
  Liberty copies carry no internal or leakage power, and power/instances.tsv
  shows none, but sign-off counts the switching power of the nets that each
  SRAM drives to the SRAM (0.20 mW for ``u_data_bank0.u_half0.u_sram``, 0.44 mW
  in all). The goal leaves that power out, so the figure cannot reach it while
  the SRAM outputs switch.
- The mutant run drew three survivors, in the replay unit's carried way and
  last-beat terms and in the predictor's reset, all above the bars.

IR drop
-------

Run 3's worst drop was 9.09 mV (1.30% of 0.7 V) on VDD and 8.76 mV (1.25%)
on VSS. The maps in doc/ are run 5's (run record "Static IR drop").

Both rails are fed at five points on each M9 strap under the 16 um bumps of
the 50 um checkerboard. The first try of the IR check refused a VSS feed
point 2.7 um beyond the end of a strap under a north-edge bump, and the
points now stay on the strap's part under the pad.

Project checks
--------------

The project checks (``make check-targets``, ``make xcheck``, ``make scan-check``,
``make check-floorplan``, ``make virus-enables``). Skew, SLVT share and
outline read commit 08383f7's final and floorplan databases. The other four
read the RTL and the scan-inserted netlist, which the ECO rounds do not
change, and ran on commit 117fc24:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core clock skew
     - fail, 96.8 ps over 7,888 sinks at SS against 80 ps
   * - SLVT share
     - pass, 0% of 49,134 cells
   * - outline
     - pass, core aspect 1.400, utilization 0.500
   * - clock-path slew
     - pass with nothing to measure, since neither SDC sets
       ``set_max_transition -clock_path``
   * - four-state reset check
     - pass
   * - scan shift through all 17 chains
     - pass
   * - floorplan and scan targets
     - pass
   * - data SRAMs enabled in every virus cycle
     - fail, 85.0% and 90.0% of 2,551 cycles

Not checked
-----------

- The shift mode was timed, but the crossings check does not search it.
- Slacks through the SRAMs rest on typical-only views.
- The DRC deck ran on 54 of the die's 266 windows, as sign-off draws them, and
  32,137 markers in 15 rules that stock blocks break too were not judged.
