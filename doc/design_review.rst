Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. Each finding below was shown with a failing
case. The fixes are in the specification, and no requirement was eased. A
second review of the specification itself added S1 to S4, and a review of the
amended miss and fill rules added R12 to R14 (second round below). The
clock plan of release 1.1 added C1 to C9 (third round), and its changed root
and hold cells C10 to C16 (fourth round). ECO 1 on release 1.1 added E1 to
E19 (fifth round), the spare cells of release 1.3 SP1 to SP11 (sixth
round), ECO 2 on release 1.3 W1 to W6 (seventh round), and the 1000 MHz
speed grade of release 1.5 G1 to G4 (eighth round).

Testbench runs are named by their ``+test`` argument. An RTL assertion named
here is evaluated in every testbench run. Every run and model named below
passes on the RTL with the fill line buffer (run record "Bench, mutants and
the Yosys view of the RTL", section Bench on the line buffer RTL, and the
specification, section Protocol models).

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 29 29

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - A miss at CK flushes every younger lookup, admission closes and replay
       waits for both beats, so no lookup is in PB, RD or CK for four cycles.
       No window can keep both banks busy with beats back to back.
     - blocks the IR target
     - Replay reissues at once after every flush, and a lookup whose line is
       still being fetched misses again without a new request. The first fix
       also gave each fill beat its bank ahead of lookups, which left the
       data SRAMs enabled in only 85 and 90% of the virus window. The second
       round replaced that rule with the line buffer (R12).
     - ``workload`` and ``make virus-enables``, with every data SRAM enabled
       in 2,551 of 2,551 window cycles (run record "Bench, mutants and the
       Yosys view of the RTL", section Power-virus window)
   * - R2
     - A flush takes PB, RD, CK and the pair in RQ while a new pair is
       accepted. A second flush during replay needs 9 entries in a buffer of 8.
     - breaks function
     - Only issued lookups (at most six) are flushed, and a pair in RQ waits
       until no entry waits to be reissued.
     - ``replay`` (bursts with RQ kept full, so a flush during replay with a
       pair in RQ is very likely but not seen at the ports), assertion
       ``a_occupancy`` (at most six entries in use), ``make model`` (covers a
       flush while entries wait to be reissued and six entries in use). The
       model runs three pairs, so it cannot exceed six lookups, and the bound
       rests on the argument in the specification, section Rules.
   * - R3
     - ``quad_ready`` falls, the stall holds CK, and the macro reads the next
       address or, with ``ce`` low, drives X. The held lookup is checked
       against the wrong row.
     - breaks function
     - A stall at CK flushes CK and every younger lookup without a predictor
       write, a count or a miss request, and replay resumes when it clears.
       No SRAM read is held.
     - ``random`` (seeds 1 and 2, random ``quad_ready``, every quad
       checked), ``fill_race`` (stalls from each cycle around a line write),
       ``make model`` (a stall flushes lookups at CK)
   * - R4
     - Counted register by register, a two-bank pair takes 6 cycles and a
       one-bank pair 7, not 5 or 6, and any replayed or stalled pair exceeds 9.
     - blocks a target
     - The count is written out by register, no register is added between
       the ports without a new count, and latency is defined for correctly
       predicted hits never flushed or stalled.
     - FIGURE ``hit_latency_cycles`` in every run against the goal of 9: 7
       in all twelve runs (probes of 6 cycles for a two-bank pair and 7 for
       a one-bank pair). ``spaced`` checks the exact latency of every
       correctly predicted pair.
   * - R5
     - 16 chains of 450 flops hold 7,200, fewer than the flops planned.
     - blocks the scan target
     - 16 balanced chains on ``clk`` with no cap on length, and one chain on
       ``ring_clk``.
     - ``make scan-check`` (every chain traced and shifted, 16 chains of 470
       or 471 flops and one of 106) and ``make check-floorplan`` (chain
       count, balance and domains), both passing in run record "Whole
       sign-off", section Run 5
   * - R6
     - A miss is accepted, ``rst_n`` falls, the clear ends, a new miss goes
       out, and the old miss's beats arrive and are written as the new line.
       Every later fill is then one line late.
     - breaks function
     - The memory side shares ``rst_n`` and drops an accepted miss and its
       unsent beats, as the integration notes require. The testbench memory
       does the same. A core reset also drops a complete line whose write is
       pending.
     - ``core_reset`` (a miss not yet accepted, accepted, after beat 0, at a
       random moment, and a reset in each cycle from beat 0 to two cycles
       after the write), ``both_resets``, ``make model`` (message model)
   * - R7
     - The kit Liberty already charges about 2.4 mW a macro and sign-off adds
       ``macro_mw`` on top, so 0.8 mW for a 64x28 macro cannot be reached.
     - wrong IR figure
     - Sign-off reads run-time copies of the Liberty files without internal
       power and leakage, and ``macro_mw`` gives 3.0 and 0.8 mW.
     - sign-off goal ``macro_power_mw`` (16.79 to 17.6 mW, the 16.8 mW set
       on the macros plus the switching of the nets they drive), passing in
       run record "Whole sign-off", section Run 5
   * - R8
     - The unit estimates summed to 32,700 plus 8,000 from the flow, not the
       stated 41,000 and 48,000.
     - costs the size target
     - Table redone (30,500 before the flow, 41,500 placed at 512 entries),
       ``PRED_ENTRIES`` set from the first synthesis count, nothing added to
       reach a size.
     - Run record "First synthesis and the predictor size": 40,892 cells at
       the first synthesis and 41,991 with the line buffer, so
       ``PRED_ENTRIES`` stays at 512. Run 5 ends with 48,923 cells (run
       record "Whole sign-off", section Run 5).
   * - R9
     - The predictor-to-address budget left out uncertainty, and the address
       ran about 130 um to two stacked macros, leaving about 90 ps.
     - costs margin
     - Budgets restated with uncertainty, upper macros flipped so address pins
       meet mid-column, no hold buffers on the way bits.
     - Run record "First placements", sections Run 3 and Run 4: the worst
       paths start at the replay read pointer, -45.8 and -35.1 ps before any
       repair. Setup at SS is met after routing, +16.5 ps over all paths
       (run record "Whole sign-off", section Run 5).
   * - R10
     - With the predictor disabled, a lookup that misses its predicted way
       replays and reads the same way again, forever.
     - breaks function
     - A mispredicted lookup carries the way found at CK and reads it when
       reissued, and writes no predictor entry when it then hits.
     - ``predictor`` (enable cleared and set through the ring in
       mid-traffic, then the exact split with the predictor off),
       ``replay`` (predictor off, exact split with at least one mispredict),
       ``spaced`` (a pass with the predictor off), the testbench watchdog,
       ``make model`` with the predictor disabled (every accepted pair
       completes)
   * - R11
     - A fill writes the tag row with beat 1 and frees the miss. A lookup that
       read the row just before reaches CK, sees a miss with nothing
       outstanding and fetches the line into a second way.
     - breaks function
     - The miss unit stays busy through the line write and one cycle of hold,
       so that lookup is flushed again. With the line buffer it is the
       missing lookup itself, issued in the cycle before a write that took a
       free cycle.
     - ``fill_race`` (the fill timing table case with one idle cycle between
       the beats, whose quad leaves at edge 16 after one miss, and lookups
       around the write with fill delays 0 to 5 and gaps 0 to 2), every run
       (no ``miss_valid`` within 3 cycles of beat 1, no miss for a line
       already fetched), assertion ``a_single_way``, ``make model`` (the
       missing lookup is flushed in the cycle after its line's write, and
       the model without the hold fails)
   * - S1
     - A pair with no valid lookup has no bank and no lookup to carry its quad
       ID, so it can lose its quad or overtake an older pair.
     - breaks function
     - It is issued as one empty slot, with no bank, takes one replay entry,
       and returns its quad ID with no valid lanes, in order. Its latency is
       6 cycles, as for a two-bank hit pair.
     - ``lanes`` (empty pairs among ordinary ones), ``spaced`` (empty pairs
       at exactly 6 cycles), ``make model`` (an empty pair completes)
   * - S2
     - A late counter snapshot arrives while the controller is already
       shifting and overwrites ring data in mid-shift.
     - breaks function
     - A shift cancels a pending load, S[0] is a snapshot-valid bit, and the
       controller waits at least 6 ``ring_clk`` cycles from capture to shift.
       A shift at ring edges 1 to 3 after the capture reads S[0] = 0 and zero
       data, and from edge 4 the snapshot is valid.
     - ``capture_reset`` (shifts 1, 2 and 3 edges after a capture with
       non-zero counters read S[0] = 0 and zeros, and a pattern shifted in
       across a pause comes out intact)
   * - S3
     - A core reset during a capture drops the core's handshake flop, which
       the ring can take for an acknowledge and load a cleared snapshot.
     - breaks function
     - Four-phase level handshake, reset forces the acknowledge low, the
       snapshot register has no reset, and the minimum core reset is longer
       than the ring's load (interface note, section Measured ring timing).
     - ``capture_reset`` (core reset in each of the 8 ring cycles of a
       capture, then a fresh capture checked exactly), ``both_resets``
   * - S4
     - A lookup that misses, replays and misses again during one fetch is
       counted each time, so the miss counter exceeds the miss requests.
     - wrong counts
     - Each lookup is counted once, by its first check result that no older
       flush or stall discards, with a counted bit in its replay entry.
     - every run (miss count exact at every idle snapshot, in runs where
       missing lookups miss again during their own fetch), assertion
       ``a_miss_requested``, ``make model`` (counts against a reference,
       and counting at every failing check fails)

Second round: the fill line buffer
----------------------------------

The first full pass found the data SRAMs enabled in only 85 and 90% of the
virus window's cycles (R1), so the miss and fill rules were amended. Fill
beats now go into a 256-bit line buffer and take no bank, and the whole line
and tag row are written in the missing lookup's own issue cycle (a fill hit,
served from the buffer) or in a cycle that leaves the line's bank free. The
amendment was reviewed in the same way, by reading the requirements, the
amended plan and the specification, with nothing run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 29 29

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R12
     - With a miss in every pair after three hit pairs, one pair passes CK in
       seven cycles, so the crossbar, assembly and output carry one quad in
       seven cycles, and the spin rereads three pairs, so its data cannot
       invert every cycle. The IR limit is scaled from this window, so the
       cells beside the data macros would be understated.
     - wrong IR figure
     - The window is mostly two-bank hit pairs with inverting data, with
       misses one in 32 cycles or fewer, each on lookup 0 with lookup 1 in
       the other bank and answered at once. The six cycles of each spin
       without a quad are printed by the run as the window's one limitation.
     - ``workload`` (at most one miss in 32 cycles, beats back to back, every
       quad the complement of the one before) and ``make virus-enables``
       (2,551 of 2,551 cycles enabled, 6,291.7 bits switched per cycle
       against 3,711.6 in the throughput window)
   * - R13
     - With the predictor disabled and the victim in way 2, the fill hit reads
       way 0, mispredicts at CK and is flushed with every younger lookup,
       losing three cycles on every such miss.
     - costs performance
     - The missing lookup is marked when it raises the miss and takes the
       victim as its carried way, so its fill hit is a correctly predicted
       hit with the predictor enabled or disabled.
     - ``predictor`` (the fill timing table case with the predictor disabled
       and the victim in way 2, whose quad leaves at edge 13 with one miss
       and no mispredict, then eight fill hits in way 2 with exact counters), ``make model`` with the
       predictor disabled (fails without the carried victim). On the RTL
       before the line buffer the ``predictor`` run fails.
   * - R14
     - The specification's issue rule, its miss and fill rules, the
       interface's ``req_ready`` paragraph and outcome table, and the
       pipeline model still describe fill beats that take their bank, and
       give the next ``miss_valid`` as exactly 3 cycles after beat 1.
     - breaks verification
     - Documents and model rewritten from the amended rules before the RTL
       change. The next ``miss_valid`` is 3 to 5 cycles after beat 1 at the
       earliest. The interface note gives the outcome of every meeting of
       requests with the run that checks it, and marks the cases that no run
       reaches.
     - ``make model`` (all three models without error) and ``fill_race``
       (every fill timing table case at its edges)

Third round: the clock plan of release 1.1
------------------------------------------

Release 1.1 replaced the tree builder's tree over the flops and gate pins,
balanced by delay buffers, with a tree of the flow's own: gate clones, flop
leaves and SRAM leaves under 64 taps and a three-level trunk, balanced by
resizing (specification, section Clock tree), and hold repaired only on the
routed database. One reviewer, given the requirements, the architecture and
the changed plan with its first trial figures, worked the cases below from
the flow scripts and the kit's Liberty tables. Nothing was placed or routed
for the review. The fixes went into the flow before the first full run of the
new tree (run 8).

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 29 29

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - C1
     - The input port buffers were resized by load at the tree stage, and the
       loop took every buffer on an input port's net. The ``clk`` port drives
       the tree's root directly, so the root (36 fF of load, more than any
       listed size covers) became a ``BUFx6f`` RVT, 50 ps slower with a
       156 ps edge, and every ``clk`` sink about 61 ps later.
     - blocks a target
     - Only the buffers that ``buffer_ports`` inserted (``input<N>``) are
       resized, so the clock roots keep their size.
     - run 8's tree stage (``port buffers resized`` in ``cts_repair.out``)
       and its skew check
   * - C2
     - The balance's size lists were in drive order, not delay order. At 6 to
       12 fF a ``BUFx4`` flop leaf is 4.5 to 7 ps slower than a ``BUFx3``, a
       ``BUFx8`` 6 to 8 ps slower than a ``BUFx6f``, and at 12 to 48 fF a
       ``BUFx24`` tap 2 to 4 ps slower than a ``BUFx16f``, so a step meant
       to speed a late leaf delayed it.
     - costs margin
     - The lists hold only sizes that get faster step by step: flop leaves
       ``BUFx3`` and ``BUFx6f``, taps ``BUFx6f``, ``BUFx12`` and
       ``BUFx16f``.
     - run 8's balance rounds (``size balance`` lines of ``cts.out``)
   * - C3
     - Downsizing can break the 60 ps clock-pin slew limit: a 12-flop
       ``ICGx2`` clone rises in 65 to 76 ps at SS and a ``BUFx4`` SRAM leaf
       in 83 ps. The constraints set no ``-clock_path`` limit, so the
       project's clock-slew check had nothing to measure.
     - blocks a target
     - ``ICGx2`` and the SRAM leaves below ``BUFx12`` are not listed. Both
       mode constraints set ``set_max_transition 60 -clock_path``, so the
       check reads every tree pin at SS, TT and FF in both modes.
     - ``make check-targets`` (clock-path slew) on run 8
   * - C4
     - A clone's enable setup is 52 to 54 ps at SS and its clock pin is one
       leaf delay early, so the mispredict loop has about 1046 ps to a clone
       enable under one tap, not the 1141 ps less setup of a flop.
     - costs margin
     - Budget stated in the specification (section Clock tree). The loop is
       timed by sign-off with the clones in place.
     - run 8's sign-off setup at SS
   * - C5
     - The gate pins are the earliest sinks, and the balance could only make
       taps faster, so nothing moved the early end of the skew.
     - costs margin
     - A tap whose sinks are all early and none of whose leaves moved takes
       the next slower size.
     - not in run 8, whose flow predates the fix; the next full run
   * - C6
     - The trial's gate pins (from one trial) started before the tap outputs
       (from another), which looks like two bases of measurement.
     - wrong figure
     - Both come from late arrivals with the constraints' derates, on two
       trials with different leaf spans. Every skew and latest-sink figure in
       the records is the project's skew check, on that basis.
     -
   * - C7
     - The last ECO round took the wires off every net of a cell beside a new
       hold buffer, clock nets included, after its hold repair had timed
       them.
     - costs margin
     - Cells beside new cells keep their clock wires. Only the nets of new,
       resized and moved cells are routed again.
     - run 8's final hold at SS and FF (sign-off)
   * - C8
     - The FF-only hold session cannot see SS setup, and a hold buffer adds
       about 1.8 times its FF delay at SS. The check after it fails only on
       negative setup, so a path can leave the last round between 0 and
       +20 ps.
     - wrong figure
     - Not fixed in run 8. The release target of +20 ps is read at sign-off.
     - run 8's sign-off setup at SS
   * - C9
     - The SRAM leaves share the window of every leaf (20 ps early to 8 ps
       late), so an SRAM clock 28 ps ahead of the request registers would
       take that from the predictor-to-address budget.
     - costs margin
     - Not fixed. The SRAM leaves can only be ``BUFx12`` or ``BUFx16f``, so
       the balance cannot make them slower.
     - run 8's SRAM pin spread in the skew check

Checked and found sound: the clone split and the arrivals under one tap, the
SRAM read path (about 850 ps of setup slack into the capture flops), SRAM
input hold at FF with buffers that fit the channel, hold repair on the
neighbours of the dont-touch way bits, the quad output budget, the trunk arms
and taps placed over a macro column (at most 2 ps after legalization), the
ring clock, scan shift with ``scan_en`` high, and the stability of the balance
rule.

Fourth round: the clock root and the hold cells
-----------------------------------------------

Run 8 failed the 60 ps clock-path limit at the root's input and at the ends
of its four arms, so the root was split: a ``BUFx24`` on the way from the
``clk`` pin drives one ``BUFx16f`` arm driver per level-1 buffer. The
routed ECO's SS session was also given the kit's hold buffers. A fresh
reviewer, given the requirements, the architecture, the earlier rounds, the
changed flow script and the tree-stage trials t18 and t19, worked the cases
below by reading. Nothing was placed or routed for the review. The fixes
went into the flow before run 9.

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 29 29

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - C10
     - The root aimed halfway between the pin and the middle, which lies over
       the tag SRAM column. The keep-out moves it west of the column, about
       19 um from the pin, so its output runs about 53 um, not half the run.
     - costs margin
     - The flow's comment gives the root's real place. The port's driver now
       carries about 19 um and the root about 53 um, both under the limit
       on placement parasitics (t22: 49.6 ps worst on the clock path).
     - run 9's clock-path slew check
   * - C11
     - The four arm drivers were created on one point, which the keep-out
       moved to one spot in the 6 um band between the data SRAM columns. Four
       cells that each switch an arm of 72 to 89 um would then share a rail
       segment, as the level-2 buffer did that failed VSS drop in run 8.
     - blocks a target
     - Each arm driver stands 0.15 of the way out along its own arm
       (``CTS_ARM_OFFSET``), so the four sit about 12 um apart in y.
     - run 9's IR maps
   * - C12
     - ``HB4xp67`` adds about 34 ps at FF and 70 ps at SS. The FF-only hold
       session cannot see SS setup, so one such buffer on a data SRAM address
       set bit (the replay head's path, +16.5 ps in run 5) would stop the
       last ECO round on negative setup.
     - blocks a target
     - Only the SS session uses the hold cells, and its hold repair may not
       take setup below the ECO's setup margin of 22 ps. The FF session keeps
       ``BUFx2``.
     - run 9's ECO logs (``ECO: SS after FF hold repair``)
   * - C13
     - At the root's load of about 18 fF a ``BUFx24`` is 2 to 4 ps slower
       than a ``BUFx16f`` with the same input capacitance (see C2).
     - costs margin
     - After run 9 the root is a ``BUFx16f``. The tree stage read the latest
       sink 4 ps earlier with it (t24: 265.6 ps against t22's 269.5 ps).
     - run 10
   * - C14
     - Legalization does not hold the keep-out, so a moved cell can end a
       fraction of a micron inside it.
     - note
     - Not changed.
     - run 9's IR maps
   * - C15
     - Flops under different arms part after the root's output, so each
       arm driver is a cell off the common path (about 1 ps more hold
       pessimism at FF), and the arm ends spread 5 to 6 ps.
     - note
     - Not changed. The balance and hold repair take it up.
     - run 9's hold figures
   * - C16
     - The specification, the flow's comments and the clock tree record still
       described one root at the middle.
     - note
     - The specification, section Clock tree, and the record were updated
       with run 9.
     - this document's revision

Checked and found sound: the path from the pin to the latest sink, port
timing against the mean clock arrival, scan shift at 100 MHz, the ring
clock, the way bits held through both hold sessions, the die, and the new
tree loop.

Fifth round: ECO 1
------------------

ECO 1 makes the three event counters saturate at 2^32 - 1 and resets the
ring's S[1] to 1, as a scripted functional change on release 1.1's routed
database (specification, section ECO 1). The review was given the
requirements, the specification with that section, the interface note, the
release RTL of the counters and the ring, the RTL patch, the patch script and
the base's legalize step, and the first trial of the script on release 1.1's
database with its list of added cells and its SS timing. The cases were
worked by reading and by tracing values through the gates that the trial
added (12 ``NOR3x1`` and 97 ``OR2x2``), cycle by cycle where it mattered.
Timing was read again at SS and FF on a copy of the trial's database, with
placement estimates for the new nets and release 1.1's extraction for the
rest, and the placement was read from it. Nothing was simulated, placed or
routed for the review.

In the hit counter the trial's gates are ``eco1_hit_saturate_0`` to ``_3``,
each NOR3(A = ``_00919_``, the QN of bit 31, B = ``net10231``, the
synchronized core reset, C = ``_10927_``, the D net of bit 31, driven by
``AOI21`` ``_45817_`` with the reset ``net10227`` on B), and one
``eco1_hit_count_or_<i>`` per bit, OR2(A = the bit's old D net, B = its
group's saturation term). The mispredict and miss counters have the same
shape. Below, "sat" is the NOR3 output and "old D" the reset-gated sum bit.

.. list-table::
   :header-rows: 1
   :widths: 5 27 10 29 29

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - E1
     - No fault: a counter at 2^32 - 2 with an increment of 2. QN[31] = 0,
       reset 0, and the sum wraps to 0, so old D[31] = 0 and sat = 1. Every
       OR2 gives 1, and the counter loads 2^32 - 1. In the next cycle an
       increment of 1 to 3 wraps the sum to 0 to 2, so D[31] = 0, sat = 1 and
       the counter holds. An increment of 0 gives D[31] = 1, sat = 0 and old D
       all ones, so it holds too. At 2^32 - 3 with 2 the sum is 2^32 - 1,
       D[31] = 1 and nothing clamps, as the RTL gives.
     - none
     -
     - ``make eco-formal`` (``reach_full_by_two``, ``saturate`` and ``hold``
       on the RTL), sign-off equivalence of the gates
   * - E2
     - No fault: two counters saturating in one cycle. Each counter's NOR3
       gates read only its own QN[31] and D[31], and share only the reset
       net. With the hit and mispredict counters both at 2^32 - 1 and an
       increment of 1 each, both sums wrap to 0, each counter's own NOR3
       gives 1 and both hold. With the hit counter at 2^32 - 2 and 1 instead,
       its sum is exactly 2^32 - 1, its NOR3 stays at 0 and the other still
       clamps.
     - none
     -
     - ``make eco-formal`` (cover ``two_saturating``), sign-off equivalence
   * - E3
     - No fault: a snapshot copy at the edge where a counter saturates. The
       snapshot register copies the counter's outputs, whose cone the ECO
       does not touch (each old D net fed only its flop). At that edge it
       gets the value before the clamp (2^32 - 2, say), which is the rule for
       any increment loaded at the edge of the copy, and the next capture
       reads 2^32 - 1.
     - none
     -
     - ``make eco-formal`` (``snapshot_load``, cover ``snapshot_full``)
   * - E4
     - No fault: a core reset of a saturated counter, and a reset in the very
       cycle in which the counter would saturate. With the reset high, the
       ``AOI21`` on D[31] gives 0 and every other old D bit is 0, and NOR3
       input B is 1, so sat = 0 and the counter loads 0 whatever QN[31] and
       the increment are. Both reset branches are the one synchronizer
       output (the ``rst`` net of ``rst_n_sync``) through buffers, so they
       agree at every edge. Without B in the NOR3, a counter with bit 31
       set would load all ones through the whole reset.
     - none
     -
     - ``make eco-formal`` (``reset``), sign-off equivalence
   * - E5
     - No fault: the derivation of the saturation term. With bit 31 set and
       an increment k of 0 to 3, count + k reaches 2^32 exactly when its low
       32 bits are below 3, so their bit 31 is clear, and without a wrap
       bit 31 stays set. With bit 31 clear no wrap is possible, and QN[31]
       = 1 holds sat at 0. The D net is the reset-gated sum whatever gates
       drive it (an ``AOI21`` in two counters, an ``OA21`` in the miss
       counter), because these flops have no enable or clock gate, so their
       D is their next state, which release 1.1's equivalence proved. A hold
       buffer on that net would change nothing. The script does not check
       this itself, and only the equivalence would catch a D net of another
       kind.
     - none
     - The specification states that the equivalence is the only check of
       the hand-written gates, since no simulation reaches saturation.
     - sign-off equivalence of the ECO's netlist against the resynthesized
       RTL
   * - E6
     - No fault: a ring reset during a handshake, then an update, then a
       capture. During the reset the ``OR2`` on S[1] sees the ring reset high
       and the ``AOI21`` output low, so S[1] loads 1 at every reset edge, U
       loads 1, and the request and pending load drop. Updates at release
       edges 1 and 2 are ignored, and an update at edge 3 loads U from
       S[1] = 1, so predictor enable stays 1 (release 1.1 loaded 0 and
       cleared it). A capture at edge 4 sets S[1] to U = 1 and waits for the
       core's acknowledge to fall, then loads a fresh snapshot.
     - none
     -
     - the new ring test of the patched bench, ``ring_reset``,
       ``both_resets``
   * - E7
     - No fault: a shift straight after a ring reset. At edge 3 ``ring_out``
       is S[0] = 0, and after the shift S[0] = 1, the old S[1], so the
       controller reads 0, 1 and then zeros where release 1.1 gave all
       zeros. No locked run reads S straight after a ring reset without a
       capture, so no expectation changes.
     - none
     -
     - the new ring test of the patched bench
   * - E8
     - The bench shows that commands at release edges 1 and 2 are ignored
       only by updating there before the capture at edge 3. In release 1.1
       an update that acted would load S[1] = 0 and the capture would show
       predictor enable 0. With S[1] reset to 1, an update that acts loads
       1 = U, so a ring synchronizer one stage short would pass the
       ``ring_reset`` run. The specification's claim for that run no longer
       holds.
     - breaks verification
     - The new test ``ring_reset_update`` shifts at release edges 1 and 2
       and checks that ``ring_out`` stays 0, where a shift that acted would
       move S[1] = 1 into S[0]. A run with the ring reset taken from the
       synchronizer's first stage, which this check must fail, has not been
       made.
     - ``ring_reset_update`` on the patched RTL (sign-off bench)
   * - E9
     - The new test must update at edge 3 or later. An update at edge 1 or 2
       is ignored in both releases, so such a test would pass on release
       1.1. After a shift S[1] holds the shifted bit, so the case with an
       earlier shift expects that bit in U, not 1.
     - note
     - The new test updates at the first honoured edge, and its fail-once
       run on release 1.1 shows predictor enable cleared.
     - ``make eco-bench-unpatched``
   * - E10
     - No fault: scan. In shift mode the counter and S[1] flops take SI, so
       the new gates only toggle with the shifted data (QN[31] and the reset
       flop are on chains). QN[31] is also the scan link into bit 30's SI,
       and its four NOR3 loads (4.9 fF on the net at FF) only slow that
       link.
       In the capture after a shift every input of the new gates is a
       shifted value, so the captured state is defined, and S[1] captures 1
       wherever the shifted reset synchronizer holds the ring in reset. No
       flop is added or moved, so the chains and their order are release
       1.1's.
     - none
     -
     - ``make eco-scan-check`` on the ECO's hand-off netlist, sign-off
       equivalence in functional mode
   * - E11
     - No fault: hold of the new paths. They are QN[31] through a NOR3 and an
       OR2 to the D pin of each bit of the same counter, the core reset
       through its buffers, a NOR3 and an OR2, the adder through D[31], a
       NOR3 and an OR2, and on ``ring_clk`` the ring reset flop and the old
       D through one OR2 into S[1]. Every one launches and captures on the
       same clock. The shortest at FF, ``hit_count[31]`` to ``hit_count[6]``,
       leaves at 120.2 ps, is captured at 145.6 ps and takes 82.4 ps, for
       58.4 ps of slack. The worst changed endpoint reads 46.5 ps at FF and
       104.8 ps at SS, the reset path 146.0 ps at FF, and S[1] 32.8 ps at FF
       (from ``ring_capture``). Setup of the changed endpoints is 177.4 ps at
       SS, where the NOR3 and OR2 add about 125 ps after the carry chain.
     - none
     - These figures rest on placement estimates for the new nets. The
       routed ECO is timed again at SS, TT and FF.
     - the ECO's timing check after routing, sign-off timing at SS and FF
   * - E12
     - No fault: placement. Each OR2 stands 0.3 to 1.3 um from its flop and
       each NOR3 at most 10.2 um from its farthest OR2, all in the counter
       and ring area (x 20 to 36 um, y 4 to 39 um), far from the SRAM
       channel. The largest move in legalization was 1.0 um, the cells take
       R0 and MX with their rows, so their rails meet by abutment, and the
       local cell density is 46 to 52%. The gates switch only with the
       counters' D nets, at most a few microwatts against the 0.18 mW
       between release 1.1's 43.02 mW and the ECO's 43.2 mW.
     - none
     -
     - the ECO's cell picture, sign-off placement and power
   * - E13
     - The reset net is chosen by the distance to its driver. The counters'
       own reset net (``net10227``, 22 loads) has no room, so nine NOR3
       gates take ``net10231``, whose ``BUFx5`` stands at (31.6, 48.7) um,
       11 to 43 um from them, and the other three take ``net10228``, 36 to
       43 um away. The other loads of ``net10231`` lie up to x = 123 um (the
       ``quad_valid`` reset gate and the output queue's clock gate enables).
       The net now spans y = 8.5 to 48.7 um and is routed again in whole.
       Those paths keep 230 and 351 ps of setup at SS.
     - note
     - The script now takes the net with a pin nearest the new gate, among
       nets with room for four more loads. All twelve NOR3 gates take
       ``net10228``, a branch of the core reset's buffer tree beside the
       counters.
     - the ECO's timing check, sign-off slew and capacitance
   * - E14
     - The patch removes fill and the final stage fills again. Release 1.1's
       final database holds 315,100 fill cells named by row and site
       (``FILLER_<row>_<site>``), and each of the 109 new cells stands on
       sites that held fill, so at least 109 start cells are gone. If
       [frozen] placement counts fill as start cells, ``cells_removed``
       exceeds its limit of 20. The plan does not say how fill is treated.
     - blocks a target
     - A sign-off run on the trial's final database passed every frozen item
       with fill removed and placed again, so fill is not counted and
       ``except`` stays empty.
     - sign-off frozen check on the ECO's final database
   * - E15
     - The resynthesized RTL names S[1] ``$_SDFFE_PN1P_`` where the layout
       keeps ``$_SDFFE_PN0P_``, and 48 predictor entry flops of eight sets in
       bank 1 also take other names (``set_entry[0][3]`` in place of
       ``set_entry[2][0]``, for example), although their RTL is unchanged.
       The equivalence must pair these 49 registers by function. No fault is
       shown, and the layout's S[1] name no longer states its reset value.
     - note
     - None in the layout. The plan says that the equivalence pairs renamed
       registers, and the trial's undecided points are read before sign-off.
     - sign-off equivalence (its list of points not proved)
   * - E16
     - The plan reads timing at SS and FF only, but the ECO's hold target
       also holds at TT. The ECO's sign-off configuration holds only the cell
       counts, so its setup, hold, power (43.2 mW) and IR (1.52% VDD, 1.37%
       VSS) targets are read by nothing that fails.
     - unchecked target
     - The routed ECO is timed at SS, TT and FF, one corner to a session,
       and the stage stops on setup below 20 ps or hold below 5 ps. The
       ECO's configuration has goals on setup slack at SS in both modes,
       hold slack, power and the worse rail's IR drop. VSS is read from the
       IR check's items.
     - the ECO's timing check at three corners, the ECO's sign-off goals
   * - E17
     - The project's skew check runs with its default limit of 80 ps, not
       the ECO's 70 ps, and nothing checks the latest sink against 280 ps.
       The patch keeps the clock nets' wires, but detailed routing of the
       touched nets can still move clock wires, and [frozen] clock_tree sees
       only cells, places and sinks.
     - unchecked target
     - The ECO's target check passes a skew limit of 70 ps and a latest sink
       limit of 280 ps, and the skew check's self-test fails a latest sink
       limit of 10 ps.
     - ``make eco-targets`` (skew and latest sink at SS, clock-path slew in
       both modes at SS, TT and FF)
   * - E18
     - A mutant in the saturation branch (all ones replaced by zero, say)
       cannot be killed by the bench, since saturation needs 2^31 cycles.
       Listing it in the record does not count it as caught, so each one
       drawn costs the mutant bar a thirtieth.
     - costs margin
     - The mutant run on the patched RTL was read against the bar. It
       caught 28 of 30 and 18 of 20, and its survivors are release 1.1's
       four, none in the counters. A saturation survivor in a later draw is
       covered by the formal proof.
     - sign-off mutants on the patched RTL, ``make eco-formal``
   * - E19
     - The interface note still gives S = 0 after a ring reset in its
       measured ring timing and in its reset table. Both the specification
       and the interface note say that all ones means the counter
       overflowed, but a count of exactly 2^32 - 1 also reads all ones.
     - note
     - The ring timing table gives S[1] = 1 and the rest 0, the ring cases
       gain the update after a ring reset, and both documents say that all
       ones means 2^32 - 1 events or more.
     - this document's revision, the bench's ring checks

Sixth round: spare cells
------------------------

Release 1.3 adds spare cell groups to the base (specification, section Spare
cells). The review was given the requirements, the plan, the spare placement
code, the trial floorplan with the 28 groups and release 1.2's routed
database with its extraction and sign-off report. The cases were worked by
reading the databases, by timing what-ifs on release 1.2's database with
placement parasitics, and by sign-off's structure, equivalence, grid and
early checks on a scratch copy of release 1.2's database with the trial's
spares added. SP1 was found by the spare check's first run on the trial's
placed database. Nothing was routed for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 28 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - SP1
     - Global connection skips ``dont_touch`` cells (ODB-0383), so all 588
       spares had their ``VDD`` and ``VSS`` pins on no net after the power
       grid stage, and every later ``global_connect`` skipped them too.
     - wrong layout
     - The floorplan stage joins each spare's supply pins to ``VDD`` and
       ``VSS`` when it creates the group. The spare check has a supply item.
     - ``make check-spares``, its self-test case of a spare without ground,
       ``make flow-ci`` (supplies)
   * - SP2
     - Each tie net had its tie cell's name. Sign-off's structure and
       equivalence checks stopped with a Yosys error (a cell cannot be added
       because a signal of the same name exists), and Icarus rejects the
       netlist too. With the nets renamed, structure passed and equivalence
       proved 7,641 of 7,641 registers on the scratch copy.
     - check cannot run
     - Tie nets are named after their tie cell with ``_low`` appended. The
       spare check looks for that name.
     - the release run's structure, equiv and rtl checks, the scan flush
       through the hand-off netlist
   * - SP3
     - A fix on the way-bit path was to take its delay from the spare gates.
       The worst setup path (+26.1 ps at SS) ends at ``addr_in[1]`` of a data
       SRAM, and one ``AND2x2`` from the nearest channel group costs it 66.5
       ps (RVT) or 50.1 ps (LVT).
     - wrong plan
     - The plan says that a fix which adds a logic level on that path cannot
       be made with spares, only a rewiring without a new level.
     - a what-if at SS on the frozen base's extraction before any such fix
   * - SP4
     - Group g13 stands on the channel's centre line where release 1.2 placed
       the cells of its worst setup path (``_50091_`` inside g13's
       footprint), in a band of 60% cell density.
     - costs margin
     - The groups are fixed before global placement, so the placer places
       that logic around them. The plan says so, and the release run reads
       the cost.
     - the release run's SS setup at the data SRAM address pins
   * - SP5
     - The plan's 0.6 fF for clocking a spare flop holds only near a leaf.
       For g05 and g09 the nearest flop leaf is 21.8 and 22.9 um away; with
       placement parasitics the leaf's 12 flops arrive 4.3 to 5.4 ps later
       and the spare 7.8 ps after them, at about 242 ps within release 1.2's
       window of 194.8 to 256.2 ps.
     - note
     - The plan gives those figures. No limit is broken.
     - the later fix's skew and latest-sink reading
   * - SP6
     - The plan clocked and stitched every spare flop on ``clk``. A ring fix
       needs ``ring_clk`` and the ring's chain: g06's flops lie 1.0 um from a
       ring flop and 0.4 um from a ``clk`` flop leaf, and a ring register on
       ``clk`` would be an unsynchronized crossing.
     - wrong plan
     - The plan says that a ring fix clocks its spare from the nearest
       ``ring_clk`` leaf and joins the ring's chain.
     - the later fix's crossings check and floorplan check
   * - SP7
     - The flow's constraint check fails on any line of ``check_setup``, and
       the 56 tied spare clock pins are listed as unclocked.
     - check fails
     - The check lets through exactly the spare flops' clock pins and the
       one summary line that counts them, and prints the count.
     - ``make flow-ci`` on the trial (PASS check_setup, 56 spare clock pins)
   * - SP8
     - Joining the shortest chain, as the plan said, means chain 15 in the
       north-east corner, 159.5 um from g00, and two scan wires of about
       214 um. Joining a nearer chain gives 470 and 472 flops, which the
       floorplan check and the reorder reject.
     - wrong plan
     - The plan has a fix join the nearest chain and hand that chain's last
       flop, by the scan outputs, to a neighbouring chain when the lengths
       would differ by two.
     - the later fix's floorplan check and scan flush
   * - SP9
     - Disconnecting a spare's pin from its ``dont_touch`` tie net stops with
       ODB-0372, so a fix cannot rewire a spare as the plan described.
     - wrong plan
     - The plan says that the fix's script clears ``dont_touch`` on each
       spare it uses and on its tie net, and sets it again after.
     - a dry run of the later fix on the base
   * - SP10
     - The spare check and the scan checks would reject any used spare: the
       scan flush fails a spare flop on a chain, the floorplan check a spare
       with ``SE`` on ``scan_en``, and the spare check a clocked spare.
     - note
     - The plan says that the later fix gives those checks its list of used
       spares. In this release none is used.
     - the later fix's own configuration
   * - SP11
     - ``scripts/spares.mk`` defined the spare targets, but no make file
       included it and neither CI nor the whole sign-off called them.
     - check not run
     - The Makefile includes it. CI runs the self-test and ``make signoff``
       the check, the picture and the table.
     - ``make ci``, ``make signoff``

No fault was shown for the nearest group to the farthest cell of the east
region (18.0 um from g18 for release 1.2's farthest east cell, 24.4 um at
worst anywhere), nor for the tie cells' fanout and antenna (8, 11 and 13
pins, no capacitance limit on ``TIELOx1``, no antenna rules in the kit's
technology LEF, and sign-off's antenna check not applicable). All 588
spares sat on rows of matching orientation and site, with no overlap.

Seventh round: ECO 2
--------------------

ECO 2 stops predictor writes while predictor enable is 0, made in metal alone
from the spare cells (specification, section ECO 2). One reviewer was given
the requirements, the plan, the RTL patch, the spare connection table with
its script and what-if, and release 1.3's final database with its
extraction. The cases were worked by reading the RTL and the databases, by
OpenSTA at SS and FF on release 1.3's extraction and on the connected ECO
database (before routing), and by Yosys SAT on the gate enable logic
extracted from both databases. Routing, sign-off, simulation and shift mode
were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 28 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - W1
     - Bank 0 entry {way 1, not confident}, line X in way 1. At cycle t the
       core's enable is 0, lookup A to X reads way 0 and carries its entry.
       At t + 2 the enable is 1, A mispredicts at CK with a matching,
       not confident entry, and writes it confident. Two spaced lookups to
       line Z on that entry then count differently from the "entry as it
       was before the enable fell" of the interface note's new row.
     - wrong document
     - The row says that only the check stage's enable decides a write, that
       a lookup in flight across the rise writes as usual, that which
       lookups do so is free, and that the exact split holds only with no
       lookup in flight across the rise.
     - ``predictor_hold`` (spaced lookups, exact split) and its mid-traffic
       part (sum and miss count only)
   * - W2
     - The plan gave the inverted enable's worst FF hold path as one to a
       scan input, rising from +40.5 to +62.9 ps. It ends at ``addr_in[0]``
       of a data SRAM, a way bit, and the +62.9 ps puts ``net10101`` on a
       Steiner estimate (15.4 fF against 10.6 fF extracted), which alone
       reads +55.4 ps. The scan path from the flop's QN stays at +18.4 ps.
     - wrong figure
     - The plan names the path and the three readings. The stage's what-if
       also times the base with the changed nets on estimates, and the
       timing check reports the data SRAM way bits at every corner and mode.
     - ``make eco2-connect`` (before, estimated and after), ``make
       eco2-timing`` on the routed extraction
   * - W3
     - The plan said that gate enable hold stays put because the spare gate
       adds delay. Those paths start at the ``predictor_write_set`` flops
       and reach the gate enables through the set decode, which no
       candidate touches.
     - wrong plan
     - The plan gives that reason.
     - ``make eco2-timing``
   * - W4
     - The rejected candidate that gates bank 1 after its channel buffers
       has its inverted enable cross the west data macro column. The
       macro's LEF blocks M1 to M4 over its 16.72 x 84 um, M5 and M7 run
       north to south and M6 is held, so the wire must go around the
       column's north end, about 250 um further than the estimate.
     - wrong figure
     - The plan says the candidate's -53.4 ps is optimistic and why, and
       that the chosen plan's 12 nets lie west of the tag column with
       bank 1's M6 wire across the column unchanged.
     - the what-if table, the record's list of layers per net
   * - W5
     - The route stage's splice accepted M1 paths, although M1 is held and
       release 1.3 has no M1 signal wire. An M1 segment from the router would
       pass the splice and fail only at sign-off.
     - check too late
     - The splice refuses any wire or via outside M2 to M5 and V1 to V4.
     - ``make eco2-route``, sign-off's frozen check (layer M1)
   * - W6
     - The connection script took any net ending in ``_low`` as a spare's
       tie net, while the plan says "its own tie net".
     - check too loose
     - It matches the spare's own group, as the spare check does.
     - ``make eco2-connect``

No fault was shown for the enable falling between a lookup's entry read and
its write (the write follows the check stage's enable, and a mispredicted
lookup completes with its carried way), a miss raised with the enable at 0
(its victim, mark and carried way do not depend on the predictor write), both
banks writing in one cycle, a core reset with the enable at 0 (every gate
enable then equals the reset term), the clock gating check at SS (+37.7 and
+71.5 ps at the gate enables, the estimate of ``_37006_`` 6.95 fF against
6.79 fF extracted), a used spare whose tie net keeps other spares' inputs
(11, 9 and 11 pins stay tied, and ``dont_touch`` is set again on the four
spares and three tie nets), or antenna (the kit's LEFs and rule deck have no
antenna rules, and sign-off's antenna check is not applicable). For all 196
gate enables of both banks, SAT proved the ECO's enable equal to
``rst | (base enable & ~QN)``, where QN is the predictor enable flop's
inverted output, and the opposite polarity failed. No rewired net reaches
logic other than the predictor's write enables.

Eighth round: the 1000 MHz speed grade
--------------------------------------

Release 1.5 builds one layout for 1000 MHz and signs it off at 1000 and
850 MHz (specification, section Speed grades). The review was given the
requirements, the plan and its first review, the specification, the interface
note, the constraints, the flow's settings, both sign-off configurations with
their limits, the RTL with ECO 2 folded in, and the databases and reports of
trial grade-1 (RVT and LVT only, through global route, run record "1000 MHz
speed grade"). A second trial of the same sources with SLVT allowed from the
clock tree stage on reached global route during the review and is called the
SLVT trial below. The cases were worked by reading the RTL and the stage
reports, and by OpenSTA at SS and FF on copies of both trials' tree and
global route databases, with placement parasitics, clock wires on M5,
propagated clocks and ``GRADE`` at 1000. The what-ifs on those copies were a
setup repair to the ECO's 22 ps margin with and without SLVT, every cell of
the worst way-bit and gate enable paths swapped to its SLVT twin, and the
ECO's SS and FF repair sessions on the SLVT trial's global route database.
Sign-off's design and bench checks ran on a copy of the sources with the
1000 MHz design description and passed (16 of 16 bench items, 1000 quads in
1000 cycles, hit latency 7). Detailed routing, extraction, power, IR drop and
the rest of sign-off were not run, so every slack below is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 27 26

   * - Finding
     - Case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The trial's check stage classes start at the tag capture flops
       (``tag_row``) alone, and no class covers the request inputs to the
       request register. On grade-1's tree stage database the class run
       reads +43.2 ps to the predictor's gate clones, and the stage's own
       report +13.1 ps at ``u_predictor.g_bank[0].g_set[17].u_gate.u_icg_clone3``
       from ``u_check.check_tag[0]``. At grade-1's global route the bank 0
       gate enables hold 14 of the 20 worst endpoints (+7.4 to +14.6 ps).
       The SLVT trial's global route reads +6.3 ps there, ``tag_row`` to
       ``miss_line_addr`` +10.0 ps and ``req_valid`` to
       ``request_word_index[2]`` +8.9 ps. The loop to a gate enable takes
       868 ps of the 870 ps that 1000 - 35 - 54 - 41 leaves, against the
       specification's estimate of 780 ps. So the bank 0 gate enables are as
       tight as the way bits, and the tightest classes do not all start at
       the replay read pointer. The class run also timed the tree without the
       stage's M5 clock wire, so its launch clock reads 156.9 ps where the
       stage reads 229.9 ps.
     - wrong figure
     - ``flow/path_classes.tcl`` starts the check stage classes at every
       check stage register (``u_check.check_*`` and ``tag_row``), adds a
       class from the ``req_*`` inputs and one to the miss unit, and
       estimates clock wires on M5 before routing, as the tree stage does.
       The specification names the loop to the gate enables as the third
       tight class, with the review's 868 ps. After release 1.5's commit,
       ``make path-classes`` fails when one of a stage's 50 worst setup
       endpoints falls in no class; it found the read stage registers, the
       SRAM enables and the replay buffer from ``stall`` uncovered, and
       those classes were added.
     - the class report on run 15's tree, global route and final databases;
       the class coverage and its self-test on run 16's tree and final
       databases (run record "1000 MHz speed grade", section Class coverage)
       (run record "1000 MHz speed grade"), and sign-off's setup at SS on
       run 15's final database
   * - G2
     - In the SLVT trial the repair made ``place7247``, the ``BUFx6f`` that
       drives ``addr_in[0]`` of both bank 0 data macros, an SLVT cell. The
       hold path from ``u_miss.write_way[0]`` through ``_50001_`` and
       ``_50002_`` to that pin reads +0.5 ps at FF on the global route
       database before hold repair, against +2.0 ps in grade-1. With the
       worst way-bit and gate enable paths swapped to SLVT on grade-1's tree
       database, the worst way-bit hold falls from +2.2 to +0.1 ps and bank
       1's way bits lose 4.5 ps. The endpoint is a way bit, which takes no
       hold buffer, so "such cells sit on long paths, which have hold slack
       to spare" does not hold. In the review's ECO sessions on the SLVT
       trial, hold repair put the delay on the write way branch, and the way
       bits read +12.7 ps at FF with SS setup at +22.9 ps.
     - wrong plan
     - The specification says that an SLVT cell on a way-bit path also
       speeds the fill write's way, whose hold delay then goes on the
       ``u_miss.write_way`` branch above the held nets.
     - sign-off's FF hold at the eight data SRAM way-bit pins and the timing
       agreement, in run 15
   * - G3
     - The tree builder takes its dummy loads from every cell that is not
       dont_use. In the SLVT trial four of the seven on the ``ring_clk``
       leaf nets are SLVT (``clkload1`` and ``clkload2`` are
       ``INVx4_ASAP7_75t_SL``, ``clkload5`` and ``clkload6``
       ``INVx8_ASAP7_75t_SL``), where grade-1 has RVT and LVT cells. The plan
       lets SLVT in only through timing repair on paths below the setup
       margin.
     - note
     - None in release 1.5, whose flow had reached routing when this was
       found. The specification states that the dummy loads may be SLVT, and
       the SLVT check counts them with the rest. Keeping ``*_SL`` dont_use
       while ``flow/cts.tcl`` builds the trees is left for the next layout
       change and listed in the README.
     - the project's SLVT check on every database of run 15
   * - G4
     - The specification says that every 1000 MHz budget is the 850 MHz
       budget's share of the cycle, rounded up to the next ps. For the scan
       ports that gives 530 / 1176 x 1000 = 450.7, so 451 ps in, and
       471 / 1176 x 1000 = 400.5, so 401 ps out. The table and
       ``constraints/ttag_grades.tcl`` give 450 and 400 ps, which are the
       limits' 45% and 40% of the period.
     - wrong document
     - The specification says that the scan ports take 45% and 40% of the
       period, rounded up to the next ps (530 and 471 ps at 850 MHz, 450 and
       400 ps at 1000 MHz).
     - sign-off's port budget items for ``scan_*`` in both grades, in run 15

No fault was shown for ECO 2's write enable, ``req_ready``, the other clock
gating checks, FF hold away from the way bits, or the grades' power, IR and
budgets. ``predictor_write_enable`` gates only the check stage's write, so
the reset term of every set's gate still clears every entry in a core reset
in mid-flush, a mispredict's carried way and a miss's mark and victim do not
depend on it, and the ``predictor``, ``replay``, ``fill_race`` and
``core_reset`` runs pass at 1.0 ns. ``req_ready`` is formed from registers
only and falls with ``req_valid`` high only after an accept or in a reset.
Its worst path, from ``u_replay.read``, meets the 514 ps with +13.2 ps on
grade-1's tree database (511.6 ps from the launching clock pin, which is
10.8 ps early on the reference register) and +12.6 ps in the SLVT trial.
Bank 1's 71 predictor gate instances read +33.7 ps and the replay buffer's 73
read +153.4 ps (+181.0 ps in the SLVT trial). Between the two trials at global
route, before hold repair, FF hold moved by at most 0.7 ps on the write data
(-14.4 ps), the load-return stages (-24.3 and -24.9 ps), the line buffer
(-6.9 and -7.5 ps), the scan inputs in both modes (-22.4 and -23.1 ps) and the
data SRAM set bits (+39.7 and +39.6 ps), none of which has setup below the
margin (+594.9 ps on the write data, +357 ps or more on the load-return
stages). The review's ECO sessions ended at +8.6 ps of FF hold and +22.9 ps of
SS setup after the FF session's 739 buffers. The SLVT trial holds 255 SLVT
cells at global route (0.55%), 202 of the 227 after the tree in the west
region, with 3.4 uW of leakage at TT, and 6,429.1 um2 of cells against run
14's 6,426.0 um2. Release 1.4's 1.449% and 1.223% scaled by 1000/850 give
1.705% and 1.439% against the 1.85% target, and 1.85% / 1.176 = 1.57% lies
under the 850 MHz target of 1.60%, so a layout that meets the 1000 MHz target
meets the other. No IR or power run was made. The 850 MHz sign-off runs the
bench at 1.176 ns, times at 1176 ps, sets 3.0 and 0.8 mW on the SRAMs and
reads release 1.4's virus window (3209.9 to 6211 ns), so its power is
release 1.4's activity on the faster layout and compares with 43.04 mW, and
45.0 mW x 1000/850 = 52.9 mW agrees with the 53.0 mW target. Every 850 MHz
setup budget is looser than its 1000 MHz one and hold is timed alike, so no
850 MHz timing check can fail where the 1000 MHz one passes, and the SLVT
trial's 1,449 pins and die equal release 1.4's final database. The table's
451, 400, 502, 545 and 502 ps are the shares rounded up, the 910 and 514 ps
follow, and 3.53 and 0.95 mW are 3.0 and 0.8 mW times 1000/850 rounded up,
which the 1000 MHz macro power goal holds at 19.82 mW.
