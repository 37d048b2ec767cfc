Bench, mutants and the Yosys view of the RTL
============================================

Every figure here comes from ``signoff run signoff/ttag.toml --only
lock,design,bench,mutants``. The mutant draw is the tool's default; no other
seed was tried.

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

We simulated the design both ways and compared every named signal at each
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

Most survivors of round 1 were in the predictor, which only decides the way
read, and the bench checked the hit and mispredict split only with the
predictor disabled. The new run sends one pair at a time, so the predictor's
state is known, and checks every latency and the three counters exactly. It
also found that the RTL let a lookup reissued with its carried way write the
predictor, so every entry always ended up holding the last way used and the
confidence bit changed no prediction. That lookup now writes nothing, as the
specification says.

Survivors of round 2, none reachable from the ports:

- The carried way of the second replay slot (bit 1 inverted). A lookup carries
  a way only when it is the oldest failing lookup, so it always reissues in the
  first slot.
- The "last" flag of the second replay slot stuck at 1. The second slot only
  issues beside its partner in the first slot, so it is always lookup 1, whose
  flag is 1.
- The predictor's reset in one entry. Every line misses first after a reset and
  writes its entry before any lookup can read it, so the reset value is never
  seen. The reset keeps four-state simulation free of unknowns.
