Clock tree skew
===============

The core clock ``clk`` has 7,399 flops, the 10 SRAM clock pins and the clock
gates as sinks, and the specification's target is 80 ps of skew at SS over all
of them. These runs rebuilt only the clock tree and global route, from the
scan-stitched database of the RTL frozen at bc2c565. Skew is read in two ways:

- the project's check (``scripts/check_targets.py skew``) on the global-route
  database, with placement parasitics, clock wires as M5 and the late arrival
  of the rising edge;
- ``sink_skew.rpt`` of the global-route stage, from the mean of early and late
  arrival with global-route parasitics.

Every slack rests on the kit's typical-only SRAM views, so it is an estimate.

Cause
-----

The tree builder put the 145 gates (``ICGx1``) on a tree of their own, the one
it keeps for sinks with insertion delay, and hung the 1,719 ungated flops on a
second tree behind it. It then built a separate tree under each gate. Nothing
balanced those subtrees against the ungated flops. The log of run tree-0 shows
the split:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 145 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1719 sinks.
   [INFO CTS-0010]  Clock net "u_assemble.g_queue\[0\].gated_clk" has 536 sinks.

In tree-0 the gate pins arrived at 165 to 280 ps and the ungated flops at 319
to 375 ps, eight buffers deep. The large gates (512 to 536 flops) drove two or
three more buffer levels, and even the 12-flop predictor gates got two. A gate
pin therefore stood 110 to 170 ps ahead of its own flops. Among the ungated
flops, the leaves that also drove SRAM clock pins (25 fF each) were the latest.

Fix
---

The clock tree stage (``flow/cts.tcl``) now does the following:

- Each gate is split by location into clones of at most 12 flops
  (``CTS_GATE_FANOUT``). Every clone keeps the gate's enable and test enable
  nets, is an ``ICGx5_ASAP7_75t_L`` and stands at its flops' centroid, so it
  drives them directly. The 145 gates became 479.
- The tree is built with ``-no_insertion_delay`` and ``-clk_nets {clk ring_clk}``.
  Gate pins, flops and nothing else share one register tree, and the gated
  nets get no buffers.
- Each SRAM clock pin gets its own buffer beside the nearest ungated leaf
  buffer, fed from the same net, in place of a connection to the leaf itself.
- A balancing pass then delays early branches with ``BUFx4`` cells placed by
  ``insert_buffer -load_pins``, as high in the tree as possible, for up to
  eight rounds. A gate counts together with its flops. A branch is delayed only
  while its latest sink stays 25 ps (``CTS_DELAY_ROOM``) inside the latest
  arrival, and only if some sink is more than 70 ps (``CTS_SKEW_WINDOW``) ahead
  of it.

Run tree-1 converged in four rounds:

::

   clock gates: 145 split into 479 of at most 12 flops
   balance round 1: sinks 242.5 to 359.1 ps, 145 delay buffers
   balance round 2: sinks 258.5 to 356.5 ps, 151 delay buffers
   balance round 3: sinks 265.3 to 356.3 ps, 28 delay buffers
   balance round 4: sinks 286.7 to 355.7 ps, 0 delay buffers

The project's check on its global-route database:

::

   sinks: 10 SRAM pins, 479 clock gate pins, 7399 register pins
   earliest 285.1 ps at predictor_enable$_DFF_P_/CLK
   latest 355.7 ps at u_assemble.g_queue\[0\].data\[488\]$_DFF_P_/CLK
   SRAM pins 292.4 to 302.8 ps, spread 10.4 ps
   clock gate pins 285.1 to 321.4 ps, spread 36.3 ps
   register pins 285.1 to 355.7 ps, spread 70.6 ps
   PASS core clock skew: 70.6 ps over 7888 sinks, limit 80 ps

Results
-------

Run tree-0 is the stock tree at aa41351. Its global-route figures are those of
run groute-2 in the routing record, built from the same database. Run tree-1 is
commit 5df6028. Run tree-2 is tree-1 with ``CTS_SKEW_WINDOW`` at 62 ps and
``CTS_CLUSTER_SIZE`` at 23, and was not kept.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - tree-0
     - tree-1
     - tree-2
   * - Skew over all sinks, project check (ps)
     - 225.0
     - 70.6
     - 80.8
   * - Flops and SRAMs, stage report (ps)
     - 104.7
     - 81.9
     - 75.8
   * - Gates, stage report (ps)
     - 115.3
     - 49.7
     - 40.4
   * - All sinks, stage report (ps)
     - about 214
     - 83.2
     - 77.3
   * - Setup WNS / TNS (ps)
     - +3.6 / 0
     - +11.3 / 0
     - +9.9 / 0
   * - Hold SS / FF (ps)
     - +8.3 / +4.5
     - +22.8 / +6.9
     - +15.5 / +5.1
   * - Overflow
     - 0
     - 0
     - 0
   * - Clock buffers
     - 977
     - 549
     - 1,174
   * - Cells
     - 52,424
     - 49,023
     - 49,611
   * - Cell area (um2)
     - 6,739
     - 6,516
     - 6,577

The stage report of tree-1 gives flops and gates apart, and its all-sinks
figure is taken from their common range (265.6 to 348.8 ps). The report has
printed an ``all_clk`` line since tree-2. Clock buffers count every cell named
``clkbuf*`` or ``clkload*``, delay buffers included. Tree-1 needed fewer hold
buffers than tree-0, so it has 3,400 fewer cells.

Failed and unchecked
--------------------

- A first build used ``ICGx8DC`` with 16 flops a clone. Its 5.7 fF clock pin
  made leaves that held mostly gates 80 ps slower than the rest, and the sinks
  spread over 194 ps before balancing. A first balancing pass that buffered all
  early loads of a leaf at once drove large loads of unknown delay, raised the
  latest sink each round and left hold at -128 ps, and the run stopped with
  RSZ-0060 after 9,852 hold buffers.
- Tree-2 did not converge. With 25 ps of room, groups of six flops behind one
  ``BUFx4`` overshot, and the latest sink rose from 355 to 374 ps.
- The two readings differ by about 13 ps on tree-1, since the balancing pass
  uses placement parasitics and the stage report global-route parasitics.
  Routed and extracted, the project check reads 96.8 ps over all 7,888 sinks
  on run 3's final database (run record "Scan, clock tree and routing"), and sign-off's register skew is
  87.6 ps (run record "Whole sign-off"), so the 80 ps target is missed after routing.
- Tree-1 leaves 70 leaf buffers with 25 loads (24 sinks and a dummy load
  ``CKINVDCx20``) against the flow's fanout limit of 24. Tree-2 removed them
  with a cluster size of 23, but was not kept.
- Hold repair at the clock tree stage of tree-1 left -22.5 ps at SS and
  -28.2 ps at FF, and the global-route repair closed it. Hold after detailed
  route was not read.
- Run since, on run 3: detailed route, sign-off equivalence with the cloned
  gates (passes), hold in shift mode (passes after the second ECO round) and
  sign-off's clock-pin slew, which fails at 7 pins on leaves that carry about
  22 cloned gates (80.3 ps against 60 ps at TT). The scan shift simulation
  reads the scan-inserted netlist, ahead of the tree.
- Commit 6452aed was rebuilt from the scan database and gave tree-1's figures
  again to the tenth of a picosecond, with an all-sinks line of 83.2 ps in its
  stage report.

Routed skew on run 3
--------------------

Run 3's final database read 96.8 ps over the 7,888 ``clk`` sinks at SS
(extracted parasitics, late rising arrival), where the balancing pass had read
70.6 ps on placement parasitics. The same tree was timed both ways, sink by
sink: the global-route database with placement parasitics and M5 clock wires
(as the balancing pass sees it), and the final database with sign-off's SS
extraction. The routed arrival is earlier at every sink, by 27.2 ps on
average, but by 1 to 45 ps depending on the sink, and the spread of that
difference is the 26 ps.

Grouped by the eight third-level branches of the tree, the difference is
nearly constant inside a branch and differs between branches:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Routed minus estimate (ps)
     - Routed arrivals (ps)
   * - ``clkbuf_3_0`` (south-west: ring, counters, request)
     - 569
     - -36.4 to -38.3
     - 246.5 to 315.6
   * - ``clkbuf_3_1``
     - 972
     - -28.7 to -29.4
     - 258.5 to 327.9
   * - ``clkbuf_3_2``
     - 911
     - -30.9 to -36.4
     - 247.4 to 333.9
   * - ``clkbuf_3_3`` (east: assembly and result registers)
     - 1,124
     - -21.3 to -22.2
     - 262.2 to 343.3
   * - ``clkbuf_3_4`` to ``clkbuf_3_7``
     - 4,312
     - -22.4 to -27.1
     - 255.5 to 333.0

Two causes account for it:

- Trunks. The global router gives the clock layer range (M4 to M7) only to
  nets that drive no sink, and these trunks were routed 31% on M4, 46% on M5
  and 14% on M6, where M6 has 12 ohm/um against the estimate's 19 on M5. Each
  buffer level came out 2 to 6 ps faster than estimated, and the long south
  trunk of ``clkbuf_3_0`` most of all, so the earliest sinks (the ring and
  counter flops at x = 20 um, y = 7 um, 246.5 ps) gained 38.6 ps while the
  latest gained 8.3 ps.
- Leaves of cloned gates. The latest sinks, the assembly and result registers
  at x = 120 um, y = 89 um (343.3 ps), hang on gate clones fed by
  ``clkbuf_leaf_66_clk``, one ``BUFx12`` that drives 22 clone clock pins and
  two flops. A clone's clock pin is 2.13 fF against a flop's 0.46 fF, so that
  leaf carried about 54 fF where a flop leaf carries about 18. Its routed
  net, like 88% of all leaf wire, runs on M2 and M3 and took 21.5 ps of wire
  delay against 3.7 ps estimated. The same leaves gave the clock-pin slew of
  80.3 ps at TT. Eleven leaves drove ten or more clone pins, 204 of the 479.

Placement estimates with other clock wire values did not match the route
better: the spread of the routed-minus-estimate difference was 7.3 ps with M5
wires, 8.0 with M4, 13.6 with M3, and 10.0 and 12.2 ps with two mixes of
per-layer values. No single wire value describes both the trunks and the
leaves.

Fixes and trial runs
--------------------

Three changes followed from that diagnosis (commit 8e62708):

- Leaves are split by load. After the build, a leaf whose pin load plus a
  wire estimate (half-perimeter at 0.172 fF/um) exceeds 24 fF
  (``CTS_LEAF_MAX_CAP``) is split by location into leaves of equal count,
  each with its own buffer at its sinks' centroid, fed from the same net. Each
  leaf driver is then the weakest of ``BUFx4``, ``BUFx6f``, ``BUFx8`` and
  ``BUFx12`` whose drive keeps the largest one's load per unit of drive.
- The scan chains are ordered again by clock leaf after the tree
  (run record "Scan, clock tree and routing").
- Every ECO round balances the tree once more on the extracted parasitics
  (``flow/skew_eco.tcl``), with the same rules as the tree stage, a window of
  65 ps and 40 ps of room, since one ``BUFx4`` adds 30 to 45 ps at SS. The new
  nets have no wire parasitics until they are routed, so one round runs in
  each ECO session and the next round measures its effect.

Trial runs on run 3's netlist (RTL of bc2c565), each from its scan database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - tree-3
     - leaves split by load
     - 108 leaves split off; drivers 120 ``BUFx12``, 13 ``BUFx8``, 13
       ``BUFx6f``, 57 ``BUFx4``. At global route all sinks 278.0 to 358.1 ps
       (80.1 ps, against 83.2 for tree-1), gate pins 40.9 ps (49.7)
   * - tree-4
     - tree-3 and chains ordered by leaf
     - 45,974 cells at global route against 49,023; all sinks 76.9 ps.
       Detailed routing was stopped at 80 minutes on four threads, once the
       clean run below had reached the same stage
   * - eco-skew-1
     - routed balance on run 3's second ECO input
     - sinks 246.9 to 343.7 ps, 206 delay buffers, then 216 hold buffers.
       The ECO route stopped twice on scan inputs left without an access point
       (DRT-1231), once for each of two pins, because the retry took only the
       last pin of an attempt. Each attempt took about 55 minutes on
       four threads, and the run was stopped in its third, 2 h 50 min in. The retry now takes every such pin of an
       attempt (commit 28af1e8).

The routed results of the changes are those of the clean run (run record "Scan, clock tree and routing").

Clock-pin slew after run 5
--------------------------

Sign-off reads 49.7 ps at TT on run 5's final database (at most 60 ps), where
run 3 read 80.3 ps. The same pins read at SS and FF in sessions of their own,
with the final extraction and ``slew_max`` of every register and gate clock
pin: 58.9 ps at SS (``check_word_index[41]``) and 48.8 ps at FF, so no clock
pin is over the bar at any corner. The SS figure has 1.1 ps to spare, and the
SRAM clock pins were not in that list.

Gate pins after run 5 (attempt 3)
---------------------------------

Run 5's final database read 83.4 ps over all 8,046 ``clk`` sinks, with
register pins at 281.4 to 349.1 ps and clock gate pins at 265.7 to 306.7 ps.
Every gate pin was timed with its own flops on the final extraction:

.. code-block:: text

    gate                                      CLK     flops
    u_assemble.u_result_gate.u_icg_clone10    265.7   309.6 to 313.8   (12 flops)
    u_data_bank1.u_capture_gate.u_icg_clone10 266.4   307.8 to 309.6   (11)
    u_predictor.g_bank[0].g_set[22].u_gate    266.6   307.5 to 308.7   (12)

Each early gate reaches its flops 40 to 48 ps after its own clock pin, and
279 gate pins arrive before 284 ps. Their flops end at 304.5 to 335.1 ps
(median 317.9), well inside the register window. The routed balance delays a
gate only together with its flops, and only when the latest of them leaves
40 ps of room under the latest sink (349.1 ps), because one ``BUFx4``
delay buffer adds that much. Of the 261 delay buffers of run 5, the 213
that drive a single pin add 25.4 to 56.5 ps (median 40.1) on the extraction.

A gate pin alone is a light load (2.13 fF), and a smaller buffer serves it
with less delay. The LVT Liberty tables at SS give, for a rising output into
2.88 fF with input slews of 10 to 40 ps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay (ps)
   * - ``BUFx2`` RVT
     - 31.6 to 42.0
   * - ``BUFx2`` LVT
     - 24.8 to 32.1
   * - ``BUFx3`` LVT
     - 21.3 to 28.5
   * - ``BUFx4`` LVT
     - 27.7 to 36.4 (at 2.88 fF, its smallest table load)

The routed balance now puts one ``BUFx3`` LVT in front of an early gate's
clock pin alone when its latest flop leaves 30 ps under the latest sink
(``ECO_GATE_DELAY_CELL`` and ``ECO_GATE_ROOM``, commit 456c891). Replayed on
run 5's final arrivals with 25 ps for such a buffer and 38 ps for a ``BUFx4``,
the earliest sink moves from 265.7 to 275.8 ps and the latest stays at
349.1 ps, which would give 73.3 ps. The gates that stay early (103, all at
276 ps or later) have flops within 30 ps of the latest sink.

The same change adds a third ECO round that leaves the clock alone, so that
the last FF hold repair reads every clock net routed and extracted (run 5's
second round balanced the clock and repaired hold in one session, and the
new clock nets had only estimates there).

Results of the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 6 (``make signoff`` on a fresh clone of commit 456c891) balanced run 6's
routed database, whose sinks read 250.9 to 347.0 ps on its extraction, as
run 5's did::

    balance round 1: sinks 250.9 to 347.0 ps, 356 delay buffers, 173 of them at gate pins

Timed on the next round's extraction, the 173 ``BUFx3`` buffers add 21.5 to
28.3 ps (median 24.8), as the Liberty tables gave, and the ``BUFx4`` ones 26.8
to 55.5 ps (median 40.1). But the sinks now read 262.7 to 355.7 ps, 93.0 ps,
against run 5's 256.8 to 349.4 ps (92.6 ps) after its first round. The floor
rose by 11.8 ps and the latest sink moved too:

.. list-table::
   :header-rows: 1

   * - Gate (leaf)
     - Clock pin before / after (ps)
     - Latest flop before / after (ps)
     - Delayed in the round
   * - ``u_assemble.g_queue[1].u_gate.u_icg_clone42`` (``clknet_leaf_52_clk``)
     - 304.0 / 312.8
     - 347.0 / 355.7
     - no, the latest sink
   * - ``u_assemble.u_result_gate.u_icg_clone10`` (``clknet_leaf_65_clk_split1``)
     - 270.1 / 262.7
     - 321.0 / 310.2
     - no, its flops left less than 30 ps

Neither gate was given a buffer, yet one moved 8.8 ps later and the other 7.4
ps earlier. The round takes the wires off every clock net that gains a delay
buffer and routes it again, and the new route of a leaf differs from the old
one by about as much as the round corrects. So each routed round moves
untouched sinks of a touched leaf by up to about 10 ps, and the window is
anchored on a latest sink that itself moves. This has not yet been measured
leaf by leaf.

The second round found 343 more delay buffers (190 at gate pins) and then,
after 403 FF hold buffers, SS setup at -15.9 ps (TNS -91.4 ps), which the
round only reports, since the third round repairs setup again. Run 6 was
stopped in the second round's route, so this attempt has no final figure.

Final figure (run 7)
~~~~~~~~~~~~~~~~~~~~

Run 7 (``make signoff`` on a fresh clone of commit cc5d04a, the same flow
files as run 6 with the ECO route's fallback) reached the end. Its first
round equals run 6's, and its second round balanced the extracted sinks at
263.8 to 355.0 ps with 332 delay buffers, 183 of them ``BUFx3`` at gate
pins. The third round left the clock alone. The project's skew check on the
final database (SS, extracted, latest rising arrival)::

    sinks: 10 SRAM pins, 501 clock gate pins, 7535 register pins
    earliest 277.1 ps at u_replay.g_entry\[7\].u_gate.u_icg_clone1/CLK
    latest 352.4 ps at u_assemble.g_queue\[1\].data\[468\]$_DFF_P_/CLK
    SRAM pins 296.2 to 315.5 ps, spread 19.3 ps
    clock gate pins 277.1 to 312.1 ps, spread 35.0 ps
    register pins 284.8 to 352.4 ps, spread 67.5 ps
    PASS core clock skew: 75.3 ps over 8046 sinks, limit 80 ps

.. list-table::
   :header-rows: 1

   * - Run, final database
     - Gate pins (ps)
     - Register pins (ps)
     - SRAM pins (ps)
     - All sinks (ps)
   * - run 5 (attempt 2)
     - 265.7 to 306.7
     - 281.4 to 349.1
     - 285.6 to 306.5
     - 83.4
   * - run 7 (attempt 3)
     - 277.1 to 312.1
     - 284.8 to 352.4
     - 296.2 to 315.5
     - 75.3

The earliest gate pin moved 11.4 ps later and the latest sink 3.3 ps, so the
gate-pin buffers, together with the second balanced round, closed the target
with 4.7 ps of margin, less than the 10 ps that a 70 ps aim would leave. The
latest sinks are still the output queue's flops in the north-east behind
their gate clones, and the earliest are now a replay gate in the west.
Sign-off's register skew is 60.2 ps and its clock-pin slew 47.0 ps at TT.

Release 1.1: a tree of the flow's own
-------------------------------------

Release 1.0's tree spent its insertion delay in padding. On run 7's path to
the latest sink (run record "Power and clock network", section Insertion delay), a level-3 buffer
of the tree builder drove 30 loads over 155 um, so its far end rose in
110.5 ps. Below it stood a tree-stage delay buffer (48.2 ps) and then the
queue flops' gate clone (41.8 ps), since the builder took the clone pins as
sinks of the same leaves as the flops. Every gated flop was one gate delay
behind the ungated flops of its leaf, and the balance delayed the early side:
160 buffers in the tree stage and 688 after routing, 2.1 mW of the clock's
5.8 mW.

The new tree (``flow/cts.tcl``, specification section Clock tree) puts every
flop one leaf cell below a tap: a gate clone, or a flop leaf of 12 ungated
flops driven by a ``BUFx6f``, which switches with a clone of as many flops.
The SRAM clock pins get leaf buffers of their own. The taps hang from a
trunk of three levels of four, built by halving the leaf cells by location,
and the balance resizes leaf cells and taps instead of adding buffers. Hold
is no longer repaired before routing.

Trials at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~

Each trial built the tree stage on a stitched placement and ran the
project's skew check on it (``scripts/check_targets.py skew --clock-layer
M5``: placement parasitics with clock wires as M5, late rising arrival with
the constraints' derates, every ``clk`` sink). The first six used run 7's
placement and the rest run 8's, which was placed with the clock-pin slew
limit in the constraints.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Sinks (ps)
     - Skew (ps)
   * - t2
     - the tree builder over the clones, flop leaves and SRAM leaves,
       clusters of 8, no balance
     - 205.5 to 315.0
     - 109.5
   * - t4
     - own trunk (``BUFx24`` root, ``BUFx16f``), 64 taps, no balance
     - 226.6 to 303.0
     - 76.4
   * - t5
     - as t4 with a ``BUFx12`` trunk and ``BUFx16f`` root
     - 235.6 to 313.5
     - 77.9
   * - t8
     - t4 with the size balance (lists in drive order)
     - 223.2 to 291.3
     - 68.0
   * - t10
     - t8 with leaf cells limited to a 20 um span (633 clones)
     - 220.6 to 285.6
     - 65.0
   * - run 8, tree stage
     - t8 with a 25 um span and the lists of the review (C2, C3)
     - 224.5 to 288.7
     - 64.2
   * - run 8, after repair
     - the same, legalized by the repair stage
     - 221.8 to 302.9
     - 81.2
   * - t11
     - legalized before the balance
     - 222.6 to 306.1
     - 83.5
   * - t12
     - t11 with leaf cells moved to their nearest tap, three passes
     - 222.0 to 292.1
     - 70.1
   * - t13
     - t12 with fanouts 4, 4 and 8 (121 taps)
     - 211.3 to 285.0
     - 73.7
   * - t14
     - t12 with taps of more than 14 cells split (75 taps)
     - 222.4 to 287.4
     - 65.0
   * - t15
     - t12 with taps of more than 10 cells split (104 taps)
     - 221.2 to 281.1
     - 59.8
   * - t16
     - t15 with trunk buffers and taps kept 5 um from the macros (25 moved)
     - 221.3 to 290.3
     - 69.0
   * - t17
     - t15 with trunk buffers alone kept 5 um from the macros (9 moved)
     - 221.3 to 290.6
     - 69.3
   * - t18
     - t17 with the root split: a ``BUFx24`` at the pin drives one
       ``BUFx16f`` arm driver per level-1 buffer
     - 208.1 to 277.9
     - 69.9
   * - t19
     - t18 with the keep-out's exit searched through two macro boxes
     - 206.3 to 268.9
     - 62.6
   * - t21
     - t19 with the root halfway to the middle (moved west of the tag SRAM
       column by the keep-out)
     - 209.4 to 272.0
     - 62.6
   * - t22
     - t21 with each arm driver 0.15 of the way out along its arm
     - 207.6 to 269.5
     - 61.8

The trunk is balanced by construction. On t4, the level-1 inputs read 108.7
to 111.9 ps and the level-2 outputs 186.6 to 196.3 ps, so the spread came
from the taps and leaves. Legalization moved the clock cells by 0.27 um at
the median and 13.8 um at most, and run 8's tree lost 17 ps of skew to it,
because a balance on unlegalized cells saw wires that were not there. The
worst leaf of run 8 (``u_predictor.g_bank[1].g_set[52].u_gate.u_icg``) hung
on a tap 50.9 um away, whose 12 leaf cells spanned both sides of data bank
0's macro column: halving by count had put the tag SRAM leaves and the
predictor's clones on one tap. Moving each leaf cell to its nearest tap
fixed that, and splitting the taps that then carried the most cells took
out the heaviest loads. Fanouts of 4, 4 and 8 gave shorter tap wires but
earlier gate pins. Run 8 was built with the settings of commit 45791ad.

t16 and t17 answer run 8's VSS drop, which peaked at a level-2 trunk buffer
legalized beside the tag SRAM column (run record "Static IR drop", section Run 8). Keeping
the nine trunk buffers that stood within 5 um of a macro out at 5 um moved
the predictor's branch, which hangs from a level-2 buffer beside the tag
column, and its latest flop (``g_set[42]``) came 9.5 ps later than in t15.
The flow kept t17's settings from commit 34f8666, since the IR
limit is the specification's and the latest-sink aim is the release's own.

t18 to t22 answer run 8's clock-path slew at the root's input (77.6 ps at
SS, over 71 um from the port's ``BUFx4`` driving cell) and at the ends of its
four arms (66 to 73 ps). The project's clock-path slew check ran on each,
on the same placement parasitics (``check_targets.py clock-slew
--clock-layer M5``, functional mode, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst clock-path slew at SS (ps)
     - Where
   * - t18
     - 67.5
     - ``clkbuf_tap_15/A``, on a level-2 net that the keep-out had moved
       across the tag SRAM column, 45 um from five of its six taps
   * - t19
     - 57.9
     - an arm driver's input, 71 um from the root at the pin
   * - t21
     - 48.0
     - a level-1 input
   * - t22
     - 49.6
     - an arm driver's input

t18's keep-out took only the first exit from a macro's box, which for that
level-2 buffer lay in the next box. From t19 on it takes the nearest point
outside every box and inside the core, through at most two boxes. The root
at the pin (t19) left 2 ps of margin at the arm drivers' inputs, so it aims
halfway (t21), and the keep-out puts it west of the tag SRAM column, about
19 um from the pin. Splitting the root also took about 20 ps off the latest
sink, since the port's driver and each arm now carry one wire each. The four
arm drivers first landed on one spot of the channel between the data SRAMs
(design review C11), so in t22 each stands 0.15 of the way out along its own
arm. Run 9 uses t22's settings (commit b4334d6).

The latest sink of t15 is still a predictor flop behind its clone. On run
8's tree the path reads 33.6 ps from the port to the root, 43.0 ps in the
root, 54.9 ps in the first level (with about 18 ps of wire on its 78 um
arm), 39.6 ps in the second, 35.7 ps in the tap and 51.5 ps in the clone,
on the early side of the capture path. A clone is about 8 ps slower than a
``BUFx6f`` flop leaf of 12 flops, and the predictor's taps carry the most
clone pins (2.13 fF each, against 1.16 fF for a ``BUFx6f``).

Routed result of run 8
~~~~~~~~~~~~~~~~~~~~~~

Run 8 built the tree of commit 45791ad (64 taps halved by count, no
nearest-tap passes, balance before legalization). The first ECO round's
balance on the extraction read 233.8 to 285.4 ps over the leaves and resized
five cells, and no delay buffer was added after routing. The project's skew
check on the final database (SS, the flow's extraction, latest rising
arrival)::

    sinks: 10 SRAM pins, 542 clock gate pins, 7535 register pins
    earliest 211.1 ps at u_replay.g_entry\[4\].u_gate.u_icg_clone8/CLK
    latest 286.9 ps at line\[511\]$_DFF_P_/CLK
    SRAM pins 251.1 to 274.9 ps, spread 23.8 ps
    clock gate pins 211.1 to 239.8 ps, spread 28.7 ps
    register pins 237.5 to 286.9 ps, spread 49.4 ps
    PASS core clock skew: 75.7 ps over 8087 sinks, limit 80 ps

.. list-table::
   :header-rows: 1

   * - Final database
     - Gate pins (ps)
     - Register pins (ps)
     - SRAM pins (ps)
     - All sinks (ps)
     - Clock buffers after routing
   * - run 7 (release 1.0)
     - 277.1 to 312.1
     - 284.8 to 352.4
     - 296.2 to 315.5
     - 75.3
     - 688
   * - run 8
     - 211.1 to 239.8
     - 237.5 to 286.9
     - 251.1 to 274.9
     - 75.7
     - 0

The latest sink came 65.5 ps earlier and the registers' spread fell from
67.5 to 49.4 ps, but the gate pins moved earlier with the rest, so the skew
over every sink stayed at 75.7 ps against the aim of 70 ps, and the latest
sink missed the aim of 280 ps by 6.9 ps. Sign-off's register skew is
46.4 ps and its port skew 28.5 ps.

The clock-path slew check, which measures every pin of both trees at each
corner and mode now that the constraints set the 60 ps limit, failed on five
pins and passed on the other 9,327::

    FAIL clock-path slew func SS: worst 77.6 ps at clkbuf_tree_0_0/A, limit 60 ps
        77.6 ps at clkbuf_tree_0_0/A on clk, limit 60 ps
        72.7 ps at clkbuf_tree_1_1/A on clk, limit 60 ps
        70.4 ps at clkbuf_tree_1_3/A on clk, limit 60 ps
        68.2 ps at clkbuf_tree_1_0/A on clk, limit 60 ps
        65.9 ps at clkbuf_tree_1_2/A on clk, limit 60 ps
    FAIL clock-path slew func TT: worst 64.9 ps at clkbuf_tree_1_1/A, limit 60 ps

The root's input is driven by the port's ``BUFx4`` RVT over about 70 um from
the west edge to the die's middle, and each level-1 input ends one of the
root's 78 um arms. In run 8 the check was first run by ``make
check-targets`` at commit 45791ad and failed to read the constraint, since
it took the value from the wrong place in ``set_max_transition 60
-clock_path``. The fixed check (commit 570729a) gave the figures above
on the same database.

Routed result of run 9
~~~~~~~~~~~~~~~~~~~~~~

Run 9 built the tree of trial t22 (commit b4334d6): the split root, 104 taps
after the nearest-tap passes and splits, legalization before the balance and
the trunk keep-out through two boxes. The first ECO round's balance read
215.0 to 261.2 ps over the leaves and resized 29 cells, and no delay buffer
was added after routing. The project's skew check on the final database::

    sinks: 10 SRAM pins, 542 clock gate pins, 7535 register pins
    earliest 195.6 ps at u_tag_bank1.u_capture_gate.u_icg_clone6/CLK
    latest 262.7 ps at line\[480\]$_DFF_P_/CLK
    SRAM pins 240.1 to 249.9 ps, spread 9.8 ps
    clock gate pins 195.6 to 218.6 ps, spread 23.0 ps
    register pins 214.8 to 262.7 ps, spread 47.9 ps
    PASS core clock skew: 67.1 ps over 8087 sinks, limit 80 ps

.. list-table::
   :header-rows: 1

   * - Final database
     - Gate pins (ps)
     - Register pins (ps)
     - SRAM pins (ps)
     - All sinks (ps)
     - Clock buffers after routing
   * - run 7 (release 1.0)
     - 277.1 to 312.1
     - 284.8 to 352.4
     - 296.2 to 315.5
     - 75.3
     - 688
   * - run 8
     - 211.1 to 239.8
     - 237.5 to 286.9
     - 251.1 to 274.9
     - 75.7
     - 0
   * - run 9
     - 195.6 to 218.6
     - 214.8 to 262.7
     - 240.1 to 249.9
     - 67.1
     - 0

The clock-path slew check passed in both modes at every corner, worst at a
level-1 input (``clkbuf_tree_1_3/A``): 48.2 ps at SS, 44.8 ps at TT and
43.7 ps at FF. Sign-off read 33.2 ps of clock-pin slew at TT, 44.0 ps of
register skew and 24.0 ps of port skew.

The path to the latest sink (``scripts/power_breakdown.py``, SS, late rising
arrival with derates) spends 12.2 ps from the port to the root, 32.9 ps in
the root, 130.6 ps in the arm driver and the two trunk levels with their
wires, 42.9 ps in the tap and its wire, 42.0 ps in the gate clone and 2.2 ps
to the flop. Run 8 spent 36.2 and 49.4 ps on the first two, since its root
took its input over 75 um from the port's driver.

Routed result of run 10
~~~~~~~~~~~~~~~~~~~~~~~

Run 10, release 1.1, differs from run 9 in the root (a ``BUFx16f``) and the
tap sizes (3 fF per unit of drive). The first ECO round's balance resized 39
clock cells, and no delay buffer was added after routing. The project's skew
check on the final database::

    sinks: 10 SRAM pins, 542 clock gate pins, 7535 register pins
    earliest 194.8 ps at u_tag_bank1.u_capture_gate.u_icg_clone6/CLK
    latest 256.2 ps at line\[511\]$_DFF_P_/CLK
    SRAM pins 238.9 to 249.6 ps, spread 10.6 ps
    clock gate pins 194.8 to 217.0 ps, spread 22.3 ps
    register pins 213.4 to 256.2 ps, spread 42.8 ps
    PASS core clock skew: 61.4 ps over 8087 sinks, limit 80 ps

The clock-path slew check passed in both modes at every corner, worst at an
arm driver's input (``clkbuf_tree_0_3/A``): 47.8 ps at SS, 43.8 ps at TT and
43.2 ps at FF. Sign-off read 32.8 ps of clock-pin slew at TT, 39.2 ps of
register skew and 24.6 ps of port skew.

.. list-table::
   :header-rows: 1

   * - Figure at SS, final database
     - Release 1.0 (run 7)
     - Release 1.1 (run 10)
     - Aim of 1.1
   * - latest ``clk`` sink
     - 352.4 ps
     - 256.2 ps
     - at most 280 ps
   * - skew over every ``clk`` sink
     - 75.3 ps
     - 61.4 ps
     - at most 70 ps
   * - clock delay buffers added after routing
     - 688
     - 0
     - at most 50
   * - clock-path slew, worst tree pin
     - not limited
     - 47.8 ps (SS), 43.8 ps (TT), 43.2 ps (FF)
     - at most 60 ps
   * - clock-pin slew at TT (sign-off)
     - 47.0 ps
     - 32.8 ps
     - at most 60 ps

Release 1.3: the trunk balance
------------------------------

Run 12's miss
~~~~~~~~~~~~~

Run 12 (release 1.3's first full run) read 79.7 ps over 8,165 sinks, against
the target of 70 ps: gate pins from 186.2 ps, register pins up to 265.9 ps.
``make clock-report`` (``flow/clock_report.tcl``) gives every trunk buffer
and tap of the final database with its input and output arrival and the
earliest (gate pins counted) and latest sink below it, at SS on the final
extraction; on run 12 it reproduces the skew check's 186.2 to 265.9 ps. The
level-2 outputs of the four arms arrived as follows.

.. list-table::
   :header-rows: 1

   * - Arm (level-1 buffer)
     - Level-2 outputs, final extraction
     - Level-2 outputs, tree stage estimate
   * - 0, west (``clkbuf_tree_1_0``)
     - 164.7 to 178.8 ps
     - 177.0 to 192.8 ps
   * - 1, south-east (``clkbuf_tree_1_1``)
     - 169.2 to 172.5 ps
     - 178.1 to 181.7 ps
   * - 2, north-west (``clkbuf_tree_1_2``)
     - 155.9 to 159.6 ps
     - 167.6 to 174.0 ps
   * - 3, east (``clkbuf_tree_1_3``)
     - 176.9 to 181.4 ps
     - 179.7 to 181.6 ps

The tree stage balances on placement parasitics with clock wires as M5.
After routing, arms 0 to 2 came out 6 to 14 ps faster than that estimate at
their level-2 outputs and arm 3 only 0.2 to 3.1 ps faster; the routed net
of ``clkbuf_tree_1_3`` holds 23.1 fF against 12.5 to 17.5 fF for the other
level-1 nets (final SPEF). So the north-west arm's taps, already at their
weakest size (``BUFx6f``), drove at 185.4 to 201.3 ps and the east arm's
level-2 buffer ``clkbuf_tree_2_12`` fed taps at up to 226.6 ps. The size
balance of the first ECO round resizes leaves and taps only, and no size of
a leaf or tap could take back a whole arm's 20 ps.

The fix
~~~~~~~

The first ECO round now balances the trunk too (``trunk_balance`` in
``flow/clock_sizing.tcl``, called from ``flow/skew_eco.tcl``), on the
extracted parasitics. A level-1 or level-2 buffer or a tap whose earliest
sink, gate pins counted, lies more than 60 ps (``ECO_TRUNK_WINDOW``) before
the latest sink of the tree, and whose own latest sink lies more than 10 ps
(``ECO_TRUNK_ROOM``) before it, is made one size weaker; a step whose output
slew at SS passes 50 ps (``ECO_TRUNK_SLEW``) at the cell or any of its
loads is taken back. Trunk and size balance run twice in turn, and the taps
may take ``BUFx4f`` after routing, a step below the tree stage's weakest.
The trunk sizes were measured on run 12's final database, resizing the
north-west arm's buffers in one session:

.. list-table::
   :header-rows: 1

   * - ``clkbuf_tree_1_2`` as
     - Its level-2 loads' outputs
     - Its output slew
   * - ``BUFx16f`` (built)
     - 155.9 to 159.6 ps
     - 27.3 ps
   * - ``BUFx12f``
     - 155.8 to 159.5 ps
     - 31.2 ps
   * - ``BUFx10``
     - 162.8 to 166.4 ps
     - 36.9 ps
   * - ``BUFx8``
     - 169.2 to 172.6 ps
     - 44.2 ps
   * - ``BUFx6f``
     - 166.7 to 170.1 ps
     - 51.0 ps
   * - ``BUFx5``
     - 178.3 to 181.7 ps
     - 61.7 ps

``BUFx12f`` gains nothing and ``BUFx6f`` is faster than ``BUFx8``, so the
list is ``BUFx5``, ``BUFx8``, ``BUFx10``, ``BUFx16f``, and the slew limit
keeps ``BUFx5`` off a level-1 buffer.

``make balance-trial`` runs the first ECO round's clock balance on the
routed database and the extraction that the round reads, and reports the
tree before and after; it saves nothing and routes nothing. On run 12's
``8_route`` database and ``9_eco`` extraction:

.. list-table::
   :header-rows: 1

   * - Balance
     - ``clk`` sinks
     - Skew
   * - as routed, before the ECO
     - 186.6 to 261.0 ps
     - 74.4 ps
   * - trunk, one pass, level 1 and 2 only (first version)
     - 197.5 to 261.5 ps
     - 64.1 ps
   * - trunk and taps, two passes, window 60 ps, leaves 6 ps late
     - 203.6 to 261.5 ps
     - 57.9 ps
   * - the same with a window of 55 ps
     - 198.9 to 261.5 ps
     - 62.6 ps
   * - the same with a window of 50 ps
     - 198.6 to 261.5 ps
     - 62.9 ps
   * - window 60 ps, leaves 10 ps late
     - 200.2 to 261.5 ps
     - 61.4 ps
   * - window 60 ps, leaves 14 ps late (committed)
     - 200.2 to 261.0 ps
     - 60.9 ps
   * - window 55 ps, leaves 14 ps late
     - 198.9 to 261.0 ps
     - 62.1 ps
   * - window 50 ps, leaves 14 ps late
     - 198.6 to 261.0 ps
     - 62.4 ps

With leaves at 6 ps late, the balance made ``clkbuf_tree_1_2`` a ``BUFx8``,
four level-2 buffers ``BUFx10`` and three taps ``BUFx4f``; the worst slew at
a resized cell or its loads was 44.8 ps (``clkbuf_tap_35``). The narrower
windows spend the early branches' room on their first steps and stop
sooner, so 60 ps was kept. The leaves' late limit was first the tree
stage's 6 ps. The clock network's power, read by OpenSTA at SS with the
clock's own activity in the same trial sessions, was 4.03 mW before the
balance, 4.09 mW after release 1.2's balance, 4.12 mW after the new one at
6 ps, 4.04 mW at 10 ps and 4.02 mW at 14 ps: at 6 ps about 60 leaves were
made stronger for 3 ps of skew, where run 12 left 0.06 mW under the 43.2 mW
power target, and each resized leaf's clock net is routed again after the
balance has timed it. So the committed limit is 14 ps (``ECO_SIZE_LATE``),
which resized 8 trunk buffers and taps and 2 leaves in the trial. The trial
leaves out what the ECO's repair and route do afterwards: on run 12, the
measure went from 74.4 ps before the first ECO round to 79.7 ps on the final
database, with the latest sink from 261.0 to 265.9 ps. Run 13 is the first
full run with the fix (section Run 13 of run record "Whole sign-off").
