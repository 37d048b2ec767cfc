Bench, mutants and the Yosys view of the RTL
============================================

Every figure here comes from ``signoff run signoff/ttag.toml --only
lock,design,bench,mutants``, with ``coverage`` added from round 3. The mutant
draw is the tool's default; no other seed was tried.

First bench run
---------------

The bench passed all eleven runs on the first complete RTL (commit ef57af8)::

    PASS  bench        15 of 15 items passed, 34 s
    figures: bench_hit_quads_per_kcycle=1000 bench_virus_start_ns=3285.2
             bench_virus_end_ns=6286.3 bench_hit_latency_cycles=7

The random-start run failed first on two RTL assertions at the first clock
edge, before any reset had acted. Assertions now start checking at the first
reset.

The RTL as Yosys reads it
-------------------------

The mutant check simulates the RTL as Yosys reads it, and with no mutant in it
the workload run failed::

    ERROR workload: cycle 3037, 3571.806 ns: miss for line 4000f7f, expected 4000fbe
    ERROR workload: cycle 3044, 3580.038 ns: miss for line 4000f7f, which the cache
                    holds or has already fetched

The design was simulated both ways, comparing every named signal at each
clock. The first difference was the tag row that the miss unit writes with the
second fill beat::

    u_miss.beat_row  RTL   1100000000000000111101100000000000000000
                     Yosys 110000000000000000000

The RTL built it with an indexed part-select write,
``beat_row[21 * beat_way +: 21] = ...``, after a whole-row assignment in one
``always_comb``. Yosys (through ``read_slang``) placed the write at the wrong
offset, so the netlist installed the line in another way and fetched it again.
The synthesized netlist would have had the same fault. The row is now built by
a generate loop, one way at a time, which both tools read alike, and every run
passes on the Yosys view. No other variable-offset write is left in the RTL.

Mutant rounds
-------------

.. list-table::
   :header-rows: 1

   * - Round
     - All modules
     - Control logic
     - Change before it
   * - 1 (commit 70c4553)
     - 20 of 30
     - 13 of 20
     -
   * - 2
     - 28 of 30
     - 19 of 20
     - ``+test=spaced`` with an exact predictor model, early ring shifts with
       non-zero counters, ``scan_en`` held at 0 by ``[[inserted]]``
   * - 3 (fill line buffer RTL)
     - 28 of 30
     - 18 of 20
     - the fill line buffer cases below, and the predictor model's rule for a
       lookup with a carried way

Most survivors of round 1 were in the predictor, which only decides the way
read, and the bench checked the hit and mispredict split only with the
predictor disabled. The new run sends one pair at a time, so the predictor's
state is known, and checks every latency and the three counters exactly. It
also found that the RTL let a lookup reissued with its carried way write the
predictor, so every entry always ended up holding the last way used and the
confidence bit changed no prediction. That lookup now writes nothing, as the
specification says.

Round 3 ran on the line buffer RTL with the bench described below. The draw
moved with the edits to ``ttag_replay.sv``, so two survivors of round 2 are
still drawn and one is not. The tool's lines::

    PASS  coverage     3 of 3 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 376 s
            note: survivor 4 (all): rtl/ttag_replay.sv:223: bit 1 of the value after 'if (read_second[entry]) begin'
                  inverted in 'carried_way[1] | entry_carried_way[entry]', in the logic of u_probe.replay_carried_way
            note: survivor 22 (all): rtl/ttag_replay.sv:165: 'fail_mispredict | fail_raise' stuck at 1 in
                  'if (fail_mispredict | fail_raise) begin', in the logic of u_replay.g_entry[2].carried_valid
            note: survivor 96 (control): rtl/ttag_predictor.sv:50: u_reset_sync.q stuck at 1 in
                  'set_entry[entry] <= 3'd0;', in the logic of u_predictor.g_bank[1].g_set[27].set_entry
            note: survivor 104 (control): rtl/ttag_replay.sv:104: u_replay.second_available stuck at 1

Of the 44 mutants caught in both draws, 30 were caught by ``+test=lanes``,
13 by ``+test=spaced`` and 1 by ``+test=capture_reset``.

Survivors
---------

None of the four survivors of round 3, and none of the three of round 2, can
be killed from the ports, because each changes only a value that no output
uses. Each was tried with directed stimulus that puts the mutated value as
close to an output as the rules allow, listed below with the reason.

- The carried way of the second replay slot, bit 1 inverted (round 2, still
  drawn as 4). A carried way is written only into the failing lookup's entry,
  which becomes the head, and the read pointer is set to it. So a lookup with
  a carried way is always reissued from the first slot. The second slot holds
  a valid lookup only as lookup 1 of a two-bank pair whose lookup 0 is
  reissued beside it, and lookup 1 then carries no way, since a carried lookup
  1 would have left lookup 0 behind. A carried flag left on an entry past the
  tail reaches only a slot that issues nothing. There its way goes into the
  RD register, which the check stage uses only under a valid bit, and no
  longer reaches the data address, which now selects the line write for an
  empty slot. Attempts: missing lookups as lookup 1 of a two-bank pair behind
  a hit (patterns ``HNVa`` and ``NEOA`` of ``+test=fill_race``), mispredicts of
  lookup 1 in ``+test=replay`` and ``+test=spaced``.
- The "last" flag of the second replay slot stuck at 1 (round 2, no longer
  drawn). The second slot issues only lookup 1 of a two-bank pair, whose flag
  is 1. The flag of a slot that issues nothing reaches the assembly only
  through a passing lookup. The line buffer RTL issues both lookups of a
  two-bank pair together from the request register in every case, so even
  the split issue of the first RTL, which wrote lookup 0 alone, is gone.
- The predictor's reset in one entry (round 2, drawn again as 96). In the
  mutant the entry takes the check stage's write value during the reset
  instead of {way 0, not confident}. After a core reset the tag clear leaves
  every way invalid, so the first lookup to any line of that entry misses,
  and the miss writes {victim, not confident} into the entry when it is
  raised. A hit needs the line installed, which needs that miss. So every
  read of the reset value is by a lookup that misses or is flushed, and only
  the data macro address of a discarded read changes. Attempts: the fill
  order passes of ``+test=spaced`` after two core resets, which touch every
  entry of every set first from reset with exact counts, and the fill timing
  table cases, each on an empty set.
- The mark condition stuck at 1 for the carried bit of entry 2 (new, 22).
  The mutant sets the carried bit also when a lookup fails with a miss that
  is not raised. While a miss is outstanding, and in the write and hold
  cycles, the only lookup that can fail is the marked one, since it is the
  oldest in flight and flushes every younger lookup. Its carried bit is
  already 1, and the mutant leaves its way alone. Any other failing miss finds
  the miss unit idle and raises. Attempts: the R11 case of the fill timing
  table (one idle cycle between the beats, the marked lookup checked in the
  hold cycle), and the patterns with a lookup to the victim's old line or a
  second miss right behind the missing pair.
- The second replay entry always available (new, 104). The flag matters only
  when the entry at the read pointer is lookup 0 of a two-bank pair. The
  request register appends both lookups of such a pair in one cycle, because
  issue no longer waits for a fill beat, so the partner is always the next
  entry. Attempts: a flush during replay with a pair waiting in the request
  register (``+test=replay``), and stalls in every cycle around the write.

The bars are met with these four left. The RTL is not changed for them.

Formal checks of the survivor arguments
---------------------------------------

Each argument above is now checked on its own module by SBY (``make
formal-survivors``, run by ``make ci`` and ``make signoff``). The three replay
checks share an environment (``formal/survivors/replay_environment.sv``) that
models which issue unit sits in the read and check stages, with its rules
stated as named assumptions, each tied to a rule of the specification. Those
rules stand in for ``ttag_probe``, ``ttag_request``, ``ttag_check`` and
``ttag_miss`` and were checked against them by reading only. Each check also
runs its covers and must fail on a faulty copy of its module under
``tests/cases/``. The run on release 1.3's RTL::

    PASS  proof replay_carried_way on rtl/ttag_replay.sv: 17 assertions proved (k-induction, smtbmc z3), 3 s
    PASS  failing input tests/cases/ttag_replay_stale_carried.sv: second_slot_not_carried fails at step 4 as expected, 1 s
    PASS  proof replay_mark on rtl/ttag_replay.sv: 20 assertions proved (k-induction, smtbmc z3), 4 s
    PASS  failing input tests/cases/ttag_replay_raise_uncarried.sv: unraised_miss_carried fails at step 7 as expected, 6 s
    PASS  proof predictor_reset on rtl/ttag_predictor.sv: 2 assertions proved (PDR, abc pdr), 56 s
    PASS  failing input tests/cases/ttag_predictor_set_alias.sv: read_last_write fails at step 3 as expected, 45 s
    PASS  proof replay_second_available on rtl/ttag_replay.sv: 17 assertions proved (k-induction, smtbmc z3), 2 s
    PASS  failing input tests/cases/ttag_replay_second_pairs.sv: second_available_when_read fails at step 4 as expected, 1 s

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Survivor
     - What is proved
     - What it leaves out
   * - 4, carried way of the second slot
     - Whenever the buffer offers a two-bank pair, its lookup 1 carries no
       way.
     - That the probe reads the carried way only under its carried bit and
       the check stage uses the RD way only under a valid bit (by reading).
   * - 104, second entry always available
     - While replay is pending and the head is lookup 0 of a pair, the
       second entry is available.
     - The rule that the request register issues both lookups of a two-bank
       pair in one cycle is an assumption, and that the probe is the flag's
       only reader is by reading.
   * - 22, mark condition stuck at 1
     - After a flush by a failing miss that raised nothing, the lookup at the
       read pointer is already carried.
     - Three rules of the miss unit are assumptions, not proved on
       ``ttag_miss`` or ``ttag_check``: a failing miss raises exactly when
       the unit is idle, the marked lookup passes CK only once the unit is
       idle again, and the marked lookup never mispredicts.
   * - 96, one entry's reset lost
     - For every entry of both banks, after the first write since a reset
       every read returns the last value written, so a different reset value
       is seen only until the entry's first write.
     - That every lookup reading an entry before its first write misses or
       is flushed, which rests on the tag clear and the check stage. No sound
       module-level check exists for it, so 96 stays a survivor with the
       argument above.

The mutants of 22 and 96 were also run through their proofs by hand, outside
the make target, and pass them, as the arguments say they must.

ECO 2 removes the premise of 96's argument on the patched design: with
predictor enable at 0 a raised miss no longer writes its entry, so a lookup
can read an entry's reset value and hit. The patched bench's
``predictor_hold`` (a core reset with the enable at 0 right behind a lookup,
then correctly predicted hits on that entry) kills mutant 96 in the mutant run
on the patched RTL, which caught 28 of 30 and 19 of 20 with coverage of 100%
of lines and 97.9% of branches (run record "ECO 2"). Survivors 4, 22 and 104
remain there.

Coverage on the line buffer RTL::

    lines 100 % (at least 90), 497 of 497 covered
    branches 99.462 % (at least 90), 185 of 186 covered; not rtl/ttag_miss.sv:170 (else)

The branch not taken is the saturation of the counter behind the RTL's
assertion that a complete line waits at most three cycles for its write.

Fill line buffer cases
----------------------

The bench was extended from the specification's rules for the line buffer
and the interface note's fill timing table, before the RTL change was run.
Every case is checked by the scoreboard (quad data, order, miss addresses,
no second miss request) and, where the interface note gives one, at its exact
edge. Every run also checks that a ``miss_valid`` after a fill rises at least
3 cycles after beat 1, since the miss unit stays busy through the write and
one hold cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``+test=fill_race``
     - The four idle-start cases of the fill timing table (beats at once, one
       and three idle cycles between beats, P1 = (A, A)), with the miss
       handshake, the beats, each quad at its exact edge, and the counters
       read exactly before and after. Then 192 cases on a full set, so the
       fill evicts a known victim V: twelve patterns of older and younger pairs
       (lookups to V before and after the missing pair, a second lookup to the
       missing line as lookup 0 and 1, A and V in one bank, V twice, a pair in
       the other bank only, empty pairs, the missing lookup as lookup 1) over
       fill delays 0 to 3 and gaps 0 and 1; ``quad_ready`` low for 2 or 8
       cycles starting in each cycle from the one in which beat 1 is sent to
       two cycles after the latest write; and the write inside a stall, with
       two to four older quads filling the output queue before the miss and
       ``quad_ready`` rising in each of the six cycles after beat 1.
   * - ``+test=predictor``
     - The table's predictor-disabled case (victim in way 2, quad at edge 13,
       one miss and no mispredict). Then eight more fill hits in way 2 with
       two younger pairs keeping the bank busy, so the write is always a fill
       hit, each quad within 8 cycles of beat 1 and the counters exact.
   * - ``+test=core_reset``
     - A core reset starting in each cycle from the edge that accepts beat 0
       to two cycles after the latest write, with gaps 0 and 1 (13 resets).
       The memory model drops the miss and any beat not yet sent. After the
       tag clear the line misses again, and a pair is offered in the first
       cycle of ``req_ready``.
   * - ``+test=capture_reset``
     - 24 ring captures across a lone missing pair, with the predictor model
       exact from a core reset. Each snapshot must equal exactly the counts
       before the pair, after its miss or after its fill hit. The run gave
       13 after the miss and 11 after the fill hit.
   * - ``+test=workload``
     - The reshaped power-virus window below.

On the line buffer RTL every table case came out at the interface note's
edges, for example::

    fill timing case one idle cycle between beats: beats at edges 6 and 8, P0 quad at edge 16
    fill timing case P1 = (A, A): beats at edges 6 and 8, P0 quad at edge 16, P1 quad at edge 18
    fill timing case predictor disabled, victim in way 2: beats at edges 6 and 7, P0 quad at edge 13
    predictor off, fill hits in way 2: quads handed over at most 8 cycles after beat 1

The bench's predictor model had assumed that the missing lookup's hit after
the fill sets its entry confident. The specification's Predictor rules say
that a lookup with a carried way writes nothing, so the entry keeps
{victim, not confident}. With the old model ``+test=spaced`` failed on the
line buffer RTL (10 errors, the first ``spaced pair quad id 21 of correctly
predicted hits took 10 cycles, expected 7``). The model now follows the rule
and the run passes.

On the RTL before the line buffer the new cases fail where they should:
``+test=predictor`` reports ``quad of the missing pair handed over 10 cycles
after beat 1, against at most 8`` (the R13 mispredict). The bench also ran
on two faulty copies of the line buffer RTL, outside the repository: without
the hold cycle ten runs fail (``miss for line 000835e, expected 00082db``),
and without the carried victim ``+test=predictor``, ``+test=ring_reset`` and
``+test=spaced`` fail.

Power-virus window
------------------

The window of ``+test=workload`` now holds two-bank hit pairs at one quad a
cycle, with all 16 lanes active and texel data inverting from each quad to
the next. Every 32nd pair misses in lookup 0, with lookup 1 a resident line of
the other bank. The memory answers each miss at once with back-to-back
beats, and the load-return bus inverts every bit in every cycle. The bench
checks that the window holds at least one and at most one miss in 32 cycles,
that every beat of a window miss came in the cycle after the one before, and
that every quad is the complement of the one before. It prints the window's
one limitation as a plain line::

    virus window: 2552 cycles, 2150 quads, 2150 of them the complement of the one before, 67 misses
    virus window limitation: the spin cycles of its misses carry no quad (402 of 2552 cycles), and the spin
    rereads its three issue units, so their read data does not invert in every cycle

So about six cycles of each miss carry no quad, as the specification's spin
table gives. The run also prints FIGUREs ``throughput_start_ns`` and
``throughput_end_ns``, from the first quad handshake of the throughput window
to its last acceptance, so that every stage holds a window pair.

``make virus-enables`` (``tests/activity/check_virus_enables.py``) builds the
workload run with a recording top, reads the data SRAM enables at every
rising edge of the virus window, and counts every bit change of every signal
in ``u_data_bank0``, ``u_data_bank1``, ``u_tag_bank0``, ``u_tag_bank1``,
``u_crossbar``, ``u_assemble`` and ``u_load_return``. That set holds the SRAM
pins (enables, address, write and read data), the line and tag row capture
registers, the crossbar, the assembly register, the output queue with
``quad_data`` and both load-return stages. On the line buffer RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Throughput window (994 cycles)
     - Virus window (2,551 cycles)
   * - data SRAMs enabled, each of the four
     -
     - 2,551 of 2,551 cycles (100%)
   * - toggles per cycle, data banks
     - 884.4
     - 1,448.9
   * - toggles per cycle, tag banks
     - 2.7
     - 5.8
   * - toggles per cycle, crossbar
     - 868.9
     - 1,429.2
   * - toggles per cycle, assembly, output queue and quad outputs
     - 1,571.2
     - 2,639.6
   * - toggles per cycle, load-return stages
     - 384.4
     - 768.1
   * - toggles per cycle, total
     - 3,711.6
     - 6,291.7

Under the first plan's fill rule the same script gave 90.0% and 85.0%, and on
the RTL before the line buffer with the reshaped window it gives 97.5% and
96.2%. The line buffer removes the idle cycle of the bank whose fill beat held
it.

Each part of the script was seen to fail once on a doctored input. For the
enables, a copy of ``build/activity/activity.vcd`` with the bank 1 low enable
held at 0 over one clock edge at 3,710 ns::

    $ python3 tests/activity/check_virus_enables.py --vcd activity_enable_low.vcd --log build/activity/workload.log
    data SRAM bank 1 low: enabled in 2550 of 2551 cycles (99.96%)
    FAIL: a data SRAM is idle in some cycle of the virus window

For the switching, a copy of the log with the two windows' FIGUREs swapped::

    $ python3 tests/activity/check_virus_enables.py --vcd build/activity/activity.vcd --log workload_windows_swapped.log
    FAIL: the virus window switches 3711.6 bits per cycle, below the throughput window's 6291.7

A log without ``throughput_end_ns`` gives ``FAIL: the workload run printed no
throughput_end_ns``, so a missing figure never passes.

Bench on the line buffer RTL
----------------------------

``signoff run signoff/ttag.toml --only lock,design,bench -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 88 s
    figures: bench_hit_quads_per_kcycle=1000 bench_throughput_start_ns=1948.6 bench_throughput_end_ns=3117.6
             bench_virus_start_ns=3209.9 bench_virus_end_ns=6211 bench_hit_latency_cycles=7

All twelve runs end in ``BENCH PASS`` with ``FIGURE hit_latency_cycles 7``,
in 6.7 s of simulation together. No RTL fault was found.

Not run: gate-level simulation of the new bench, and the bench on the
synthesized netlist of the line buffer RTL.

Interface edge cases
--------------------

The interface note listed seven cases where requests meet that no run
exercised. Six now run after the capture cases of ``+test=capture_reset``,
after a fresh core reset, with the scoreboard and exact counters on (commit
17fe798). The seventh, ``scan_en`` raised during functional traffic, has
nothing to check at RTL: the RTL has no scan multiplexers, and ``scan_en``
only opens clock gates there. It stays "not exercised" in the note.

``signoff run signoff/ttag.toml --only design,bench -j 3``::

    PASS  design       14 of 14 items passed, 40 s
    PASS  bench        16 of 16 items passed, 131 s

The log of the capture run ends with::

    junk on fill_valid at 2525 edges, 88 of them miss handshakes
    core reset with the output queue full: handshakes (request, quad, miss, fill) 0100 0100 0000 0000 at edges k to k+3
    core reset in a stream of hit pairs: handshakes (request, quad, miss, fill) 1100 1100 0000 0000 at edges k to k+3
    BENCH PASS

Each check was seen to fail once. Seventeen copies of the bench, each with one
expected value changed (never the RTL), were built with Verilator and run on
the edge cases alone, and every copy ended in ``BENCH FAIL``. Some of the
lines:

.. code-block:: text

    junk on fill_valid met fill_ready high, at an edge with no accepted miss waiting for beats
    predictor entry read and written in one cycle, bank 0: counters gained 6 hits, 1 mispredicts and 0 misses, expected 5, 2 and 0
    capture, shift, update at one edge: S[0] 000111 at edges 0 to 5, expected 0 at the command edge and the load by edge 4
    core reset with the output queue full: handshakes (request, quad, miss, fill) 0000 at edge k+2 and 0000 at k+3, expected none

The edge cases add about 25,500 ``clk`` cycles to the capture run, most of
them in 25 full ring read-outs. They passed with seeds 1 to 40 when run
alone. Sign-off's gate-level runs on run 5's two netlists (same RTL), with
``--only gatesim``, passed 24 of 24 items in 573 s. CI on a clean clone of
commit 33dbe8f (``.ci/run`` with an empty HOME, 7 passed, 0 failed, 17 min
beside a flow run) gave the same mutant figures as before, 28 of 30 and 18 of
20 with the same four survivors, and coverage of 100% of lines and 99.46% of
branches. The edge cases kill none of the four survivors.

ECO 1 sources
-------------

The patched bench (``eco/tb.patch``) keeps every locked run and adds
``ring_reset_update``, run after ``ring_reset`` in the same bench run because
sign-off takes at most 12 runs. None of the locked expectations changed,
since every read of S[1] after a ring reset in the locked bench follows a
capture or a shift. On the patched RTL, ``make eco-mutants`` and the ECO's
sign-off in run 11 caught 28 of 30 and 18 of 20 mutants with release 1.1's
four survivors, none in the counters, and covered 100% of lines and 97.9% of
branches. Three of the four branches not reached (coverage's
``uncovered.txt`` in the release run) are the saturation branches of the
three counters, which need 2^31 cycles or more, and the fourth is release
1.1's. It is covered by the formal proof
(``make eco-formal``: 21 assertions by induction, 10 covers), which fails
with a wrap counterexample on release 1.1's counters
(``make eco-formal-unpatched``). ``make eco-bench-unpatched`` builds the
patched bench on release 1.1's RTL, where ``ring_reset_update`` fails with
``S read out as ...0, expected ...2`` in its first case, and on the patched
RTL, where it passes.
