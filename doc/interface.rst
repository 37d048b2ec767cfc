Interface of ttag
=================

The block ``ttag`` takes pairs of 32-byte line lookups from the texture address
unit and returns one quad of up to 16 texels for each pair, in the order the
pairs were accepted. Lines it does not hold are fetched one at a time over the
miss and fill ports. It also carries the shader core's load-return bus through
two register stages, and it holds a small register ring, on its own clock, that
sets predictor enable and reads three event counters.

This note describes releases 1.5 and 1.5.1, which differ only in the timing
of ``scan_en`` in ``shift`` (integration notes, section Scan). Their function
is release 1.4's, which their RTL now carries: predictor entries are not
written while predictor enable is 0, so a pass with the predictor disabled
leaves the trained entries as they were (section Predictor entries). Release 1.3's event counters saturate at
2^32 - 1 and the ring's S[1] resets to 1, as in release 1.2. No release since
1.0 has changed the ports or their cycle behaviour.

Release 1.5 comes in two speed grades, 1000 MHz and 850 MHz, from one layout.
The ports, their cycle behaviour and the hit latency are the same in both.
Only the core clock period and the outside delays on ``clk`` ports differ,
and the tables below give them at 850 MHz. At 1000 MHz they are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside at 850 MHz
     - Delay outside at 1000 MHz
   * - ``clk`` period in ``func``
     - 1176 ps
     - 1000 ps
   * - ``req_*`` in, ``req_ready`` out
     - 530 ps
     - 451 ps
   * - ``quad_*`` out, ``quad_ready`` in
     - 470 ps
     - 400 ps
   * - ``miss_*`` and ``fill_ready`` out
     - 590 ps
     - 502 ps
   * - ``fill_*`` and ``miss_ready`` in
     - 640 ps
     - 545 ps
   * - ``load_in_data`` in, ``load_out_data`` out
     - 590 ps
     - 502 ps

The ring ports, and every port in ``shift``, keep 4 ns in both grades.

This note gives what can be seen at the ports, so that a testbench and a
reference model can be written from it. Inside names (stages, replay buffer,
predictor) appear only where they explain an outcome. The pipeline itself is
described in the specification.

Every port is active high unless its name ends in ``_n``. Every handshake is
the usual valid/ready pair: a transfer happens at a rising ``clk`` edge at
which both signals are high.

Ports
-----

The delay column gives the delay outside the block, measured from the mean
clock arrival, that the constraints assume in mode ``func``. In mode ``shift``
every port is held to 4 ns on a 10 ns clock. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table:: Request port (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Delay outside
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - 530 ps
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - 530 ps
   * - ``req_quad_id``
     - in
     - 8
     - ``clk``
     - 530 ps
   * - ``req_line_valid``
     - in
     - 2
     - ``clk``
     - 530 ps
   * - ``req_line_addr0``, ``req_line_addr1``
     - in
     - 27 each
     - ``clk``
     - 530 ps
   * - ``req_lane_mask0``, ``req_lane_mask1``
     - in
     - 16 each
     - ``clk``
     - 530 ps
   * - ``req_word_index0``, ``req_word_index1``
     - in
     - 48 each
     - ``clk``
     - 530 ps

.. list-table:: Quad output (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Delay outside
   * - ``quad_valid``
     - out
     - 1
     - ``clk``
     - 470 ps
   * - ``quad_ready``
     - in
     - 1
     - ``clk``
     - 470 ps
   * - ``quad_id``
     - out
     - 8
     - ``clk``
     - 470 ps
   * - ``quad_lane_valid``
     - out
     - 16
     - ``clk``
     - 470 ps
   * - ``quad_data``
     - out
     - 512
     - ``clk``
     - 470 ps

.. list-table:: Miss and fill ports (north edge, centre)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Delay outside
   * - ``miss_valid``
     - out
     - 1
     - ``clk``
     - 590 ps
   * - ``miss_ready``
     - in
     - 1
     - ``clk``
     - 640 ps
   * - ``miss_line_addr``
     - out
     - 27
     - ``clk``
     - 590 ps
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - 640 ps
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - 590 ps
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - 640 ps

.. list-table:: Load-return bus, ring, scan, clocks and resets
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Delay outside
   * - ``load_in_data`` (north edge, east half)
     - in
     - 256
     - ``clk``
     - 590 ps
   * - ``load_out_data`` (south edge, east half)
     - out
     - 256
     - ``clk``
     - 590 ps
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ``ring_clk``
     - 4 ns
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     - static 0 in ``func``, ``clk`` and ``ring_clk`` in ``shift``
     - 4 ns in ``shift``
   * - ``scan_in``
     - in
     - 17
     - bits 0 to 15 on ``clk``, bit 16 on ``ring_clk``
     - 4 ns in ``shift``
   * - ``scan_out``
     - out
     - 17
     - as ``scan_in``
     - 4 ns in ``shift``
   * - ``clk`` (west edge, middle)
     - in
     - 1
     - 1176 ps or any longer period up to 6.6 ns in ``func``, 10 ns in
       ``shift``
     -
   * - ``ring_clk`` (south edge)
     - in
     - 1
     - 10 ns, asynchronous to ``clk``
     -
   * - ``rst_n`` (west edge, middle)
     - in
     - 1
     - asynchronous, synchronized to ``clk`` inside
     -
   * - ``ring_rst_n`` (south edge)
     - in
     - 1
     - asynchronous, synchronized to ``ring_clk`` inside
     -

The parameter ``PRED_ENTRIES`` (default 512) sets the predictor size. It
changes no port and no outcome below except the split between hits and
mispredicts, and the testbench does not override it.

Address and line layout
-----------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the line address
   * - tag
     - [26:7]
   * - set in bank
     - [6:1]
   * - bank
     - [0]

A line is 32 bytes, eight 32-bit words. Word ``w`` is line bits
``[32w+31:32w]``. Lane ``i`` of lookup ``k`` reads word
``req_word_indexk[3i+2:3i]`` of its line. Lane ``i`` of the quad is
``quad_data[32i+31:32i]``. The cache holds 2 banks of 64 sets of 4 ways, 16 KB
in all.

Requests
--------

A pair is accepted at an edge where ``req_valid`` and ``req_ready`` are both
high. The block samples the request only at that edge, so the source may change
or withdraw a request that has not been accepted.

Lookup ``k`` of the pair is valid when ``req_line_valid[k]`` is 1. The address,
mask and word index of an invalid lookup are ignored. A valid lookup is looked
up, counted and, if its line is absent, fetched, even when its lane mask is
zero. Both lookups of a pair may name the same line.

``req_ready`` is formed from registers only, never from a flush in the same
cycle. It is low during a reset and the tag clear. After that it is high when
the request register is empty or the whole pair in it is issued in this cycle.
A pair waits in the register, and holds ``req_ready`` low, while lookups wait
to be reissued after a flush or while the quad output is stalled. A fill never
holds a pair back. A pair whose two lookups are in one bank holds the port low
for a second cycle. With quad output ready and a stream of
correctly predicted hits whose two lookups are in different banks,
``req_ready`` stays high, and one pair is accepted in every cycle.

Quads
-----

Every accepted pair gives one quad, and quads leave in the order in
which their pairs were accepted. ``quad_id`` is the pair's ``req_quad_id``.
Once ``quad_valid`` is high it stays high, and every ``quad_*`` output stays
stable, until an edge at which ``quad_ready`` is high. ``quad_ready`` may stay
low for any number of cycles. The block holds up to three quads in an output
queue at the port. ``quad_ready`` goes only into registers, so the pipeline
sees it one cycle late.

Each lane takes its texel from the first rule that applies.

.. list-table:: Outcome of quad lane i
   :header-rows: 1

   * - Condition
     - ``quad_lane_valid[i]``
     - ``quad_data`` lane i
   * - lookup 0 valid and ``req_lane_mask0[i]`` = 1
     - 1
     - word ``req_word_index0[3i+2:3i]`` of line 0
   * - lookup 1 valid and ``req_lane_mask1[i]`` = 1
     - 1
     - word ``req_word_index1[3i+2:3i]`` of line 1
   * - otherwise
     - 0
     - 0

So a lane set in both masks takes lookup 0, and a lane set in neither, or only
in the mask of an invalid lookup, is invalid and reads as zero. A pair with no
valid lookup is legal. It returns its quad in order with
``quad_lane_valid`` = 0 and ``quad_data`` = 0, and it sends no miss.

The data is the memory's content of the line when the line was filled. The
block never writes memory, so a testbench memory with fixed contents per
address gives a fixed expected quad for every pair.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

Hit latency is counted from the request handshake to the quad handshake, for a
pair of correctly predicted hits that was issued straight from the request
register, never flushed and never stalled, with ``quad_ready`` high.

.. list-table::
   :header-rows: 1

   * - Pair
     - Request handshake
     - ``quad_valid`` first high
     - Quad handshake after the request handshake
   * - lookups in different banks
     - end of cycle 0
     - cycle 6
     - 6 cycles
   * - lookups in one bank
     - end of cycle 0
     - cycle 7
     - 7 cycles
   * - no valid lookup
     - end of cycle 0
     - cycle 6
     - 6 cycles

The limit is 9 cycles. Misses, mispredicts, stalls, fills and reissues from
the replay buffer add latency without limit, but never change data or order.

Correctly predicted hit pairs in different banks, back to back with
``quad_ready`` high, are accepted one per cycle and leave one quad per cycle
(1000 quads in 1000 cycles). A pair in one bank takes two issue cycles.

Miss and fill
-------------

The cache allocates on a miss. A lookup whose line is absent causes one
miss request for that line, and the lookup completes as a hit once the
line is installed. A line is never fetched while it is present and is never
held in two ways.

.. list-table:: Miss and fill rules
   :header-rows: 1

   * - Rule
     - Outcome
   * - ``miss_valid`` rising
     - one cycle after the check stage finds a miss for the oldest lookup in
       flight, and only when the quad output is not stalled and no miss is
       outstanding
   * - ``miss_valid`` high
     - stays high with ``miss_line_addr`` stable until an edge with
       ``miss_ready`` high, unless a core reset drops it
   * - ``miss_line_addr``
     - the 27-bit line address of the missing lookup
   * - misses outstanding
     - at most one, so after a miss handshake ``miss_valid`` stays low until
       the line has been written and for one cycle more
   * - next ``miss_valid``
     - With beat 1 accepted at edge n, the line is written in the cycle that
       begins at edge n+d, with d from 0 to 2, and the next ``miss_valid`` can
       rise at edge n+3+d at the earliest, so 3 to 5 cycles after beat 1. The
       fill timing table gives d for directed cases.
   * - ``fill_ready``
     - high from the cycle after the miss handshake until the edge that
       accepts beat 1, and low at every other time, in reset and in the tag clear
   * - beat 0
     - ``fill_data`` = line bits [127:0] (words 0 to 3)
   * - beat 1
     - ``fill_data`` = line bits [255:128] (words 4 to 7)
   * - beat spacing
     - free, so beats may arrive back to back, and beat 0 may come at the first
       edge after the miss handshake
   * - ``fill_valid`` with ``fill_ready`` low
     - ignored

The block keeps both beats in a line buffer and writes the whole line in one
cycle. The write never delays a lookup. It takes the missing lookup's own
issue cycle, which then reads its line from the buffer (a fill hit), or the
first cycle in which no lookup reads the line's bank. Because one miss is
outstanding at a time, fills need no tag. The victim way
is the lowest-numbered invalid way of the set, or else the way named by a
2-bit round-robin pointer of the bank (reset to 0), which then advances by
one. The pointer moves only when it is used. Every way is invalid after a
core reset.

Fill timing
^^^^^^^^^^^

Each case below starts with the block idle (no pair in flight and no miss
outstanding), ``quad_ready`` and ``miss_ready`` high, and pair P0 accepted at
edge 1 with only lookup 0 valid, on a line A that is absent. P0's lookup is checked in the cycle that
begins at edge 3, ``miss_valid`` is high from edge 4 and the miss handshake is
at edge 5. The missing lookup is reissued every third cycle (from edges 4, 7,
10 and so on) until it hits. Edges count from the request handshake at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 32 14 10 16 28

   * - Case
     - Beats at edges
     - Write delay d
     - P0 quad handshake
     - Earliest next ``miss_valid``
   * - beats at once, fill hit
     - 6, 7
     - 0
     - edge 13
     - edge 10
   * - one idle cycle between beats, write with nothing issued (the R11 case:
       the missing lookup is checked in the hold cycle)
     - 6, 8
     - 0
     - edge 16
     - edge 11
   * - three idle cycles between beats, fill hit
     - 6, 10
     - 0
     - edge 16
     - edge 13
   * - A's set empty, and P1 = (A, A) accepted at edge 2, so both of its
       lookups keep A's bank busy before the fill hit
     - 6, 8
     - 2
     - edge 16, and P1's at edge 18
     - edge 13
   * - predictor disabled, A's set holding valid lines in ways 0 and 1 only,
       so the victim is way 2 (R13)
     - 6, 7
     - 0
     - edge 13
     - edge 10

In every case one miss request is sent, the quads carry A's data, and the
counters gain one miss and no mispredict. In the fourth case they also gain
two hits, for P1. A block that took the fill hit of the last case for a
mispredict would hand over P0's quad at edge 16 instead.

Order of lookups and the outcome where they meet
------------------------------------------------

Lookups are processed in acceptance order, lookup 0 of a pair before lookup 1.
A reference model that serves them one at a time against a 2 x 64 x 4 cache
with the victim rule above predicts every quad, every miss address and the
miss count. The tables below give the outcome wherever two requests meet on
one address or one resource, or say that the order is free and what stays
fixed. A miss is raised only by the oldest lookup in flight, so every lookup
accepted before the missing one has completed by then, and while a miss is
outstanding every younger lookup is flushed each time the missing lookup fails
at the check stage.

In the column "Checked by" a testbench run is named by its ``+test``
argument. "Every run" means a check that the testbench makes in all its runs.
An assertion is one of the RTL's own, which every testbench run evaluates.
"Model" is the pipeline model of ``make model`` (the specification, section
Protocol models), named with its cover point where it has one. A case that no
run or model reaches is marked "not exercised".

Within one pair
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Both lookups in one bank
     - Lookup 0 is issued first and lookup 1 one cycle later. The quad is
       assembled from both and leaves one cycle later than a two-bank pair.
     - every run (latency probes), ``spaced`` (exact latency of every pair),
       model (a pair in one bank is issued in two cycles)
   * - Both lookups in different banks
     - Issued together. Each bank and each half of the predictor serves one
       lookup, so equal set numbers in the two banks never meet.
     - every run (latency probes), ``workload``
   * - Both lookups on one line
     - As for one bank. If the line is absent, lookup 0 misses and fetches it,
       lookup 1 is flushed until lookup 0 has completed and then hits. One
       miss request is sent.
     - ``lanes``, ``fill_race`` (fill timing table, P1 = (A, A), and a pair
       on the victim's line twice)
   * - Two absent lines of one set
     - Lookup 0 misses first. Lookup 1 is flushed until lookup 0 has
       completed, then misses, and its victim is chosen from the row that
       holds lookup 0's line. Two miss requests are sent, in order.
     - ``random`` (not directed)
   * - Lookup 1 names the line that lookup 0's fill evicts
     - Lookup 1 is flushed until lookup 0 has completed, then misses and
       fetches its line again into the next victim.
     - ``fill_race`` (A and V in one pair)
   * - Both lookups of a two-bank pair fail at the check stage
     - Only lookup 0 fails. It is counted, writes the predictor and, on a
       miss, raises the request under the Miss and fill rules. Lookup 1 is
       flushed without a count, a predictor write or a miss request, and is
       checked again when reissued.
     - ``random``, ``replay`` (not directed), assertion ``a_one_failing``
   * - Both lookups in one bank on one predictor entry
     - Lookup 1 reads the entry before lookup 0 is checked. Where lookup 0
       passes, lookup 1's update, if it makes one, is made from the value it
       read and overwrites lookup 0's. Only later predictions change.
     - ``spaced`` (the testbench's predictor model follows this rule, and
       the counters are read exactly)
   * - Lane set in both masks
     - Takes lookup 0's word.
     - ``lanes``
   * - Lane set in neither mask
     - ``quad_lane_valid[i]`` = 0, data 0.
     - ``lanes``
   * - Pair with no valid lookup
     - Returns its quad ID with no valid lanes and zero data, in order, after
       6 cycles. It uses no bank and sends no miss.
     - ``lanes``, ``spaced`` (exact latency), model (an empty pair
       completes)

Between pairs
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Hits of consecutive pairs to one line, set or way
     - No effect on each other. Each bank takes one lookup a cycle, so
       back-to-back hits read one row in consecutive cycles.
     - ``workload`` (1000 quads in 1000 cycles)
   * - Older lookup to any line, around a miss
     - Completes before the miss is raised, with the data held before the
       fill.
     - ``fill_race`` (pairs sent ahead of the missing pair)
   * - Second lookup to a line that is being filled
     - It is younger than the missing lookup, so it is flushed and reissued
       until the missing lookup has completed, then it hits and returns the
       filled data, in order. No second miss request is sent. With the
       predictor disabled it counts as a hit when the victim is way 0 and as
       a mispredict otherwise.
     - ``fill_race`` (second lookup as lookup 0 and as lookup 1, fill timing
       table), model (a second lookup to the line being fetched is
       reissued)
   * - Lookup to the line being evicted by the current fill
     - A lookup accepted before the missing one returns the old line. A
       lookup accepted after it is flushed until the missing lookup has
       completed, then misses and fetches the old line again. No lookup can
       read the line's set in the write cycle except the missing lookup
       itself.
     - ``fill_race`` (lookups to V before and after the missing pair, V
       twice in one pair), model (one user of each bank in each cycle)
   * - Lookup to another line of the set being filled
     - Flushed until the missing lookup has completed, then reads the written
       row, in which only the victim way has changed.
     - ``random`` (not directed)
   * - Second miss while one is outstanding
     - Cannot happen at the ports. The younger lookup is flushed until the
       missing lookup has completed, then misses and sends its request. The
       next ``miss_valid`` rises 3 to 5 cycles after beat 1 at the earliest
       (Miss and fill rules).
     - every run (no ``miss_valid`` within 3 cycles of beat 1, miss
       addresses in order against the reference), assertion
       ``a_remiss_line``
   * - Misses of consecutive pairs to one set
     - Served in order. Each victim is chosen from the row that already holds
       the previous fill, as the lowest invalid way or else from the bank's
       round-robin pointer, which moves one way for each use.
     - ``fill_race`` (full sets with a known victim), ``random`` (miss
       addresses against the reference)

Miss and fill against lookups
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The port rules are in Miss and fill above. The table gives what a beat and
the line write meet inside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Beat 0 or beat 1 while lookups read either bank
     - The beat goes into the line buffer. It takes no bank and no issue
       cycle, and no lookup waits for it.
     - ``workload`` with ``make virus-enables`` (every data SRAM enabled in
       every cycle of the virus window, with beats back to back)
   * - Beat 0 at the first edge after the miss handshake, beats back to back
       or with gaps
     - Accepted as the rules give.
     - ``fill_race`` (miss handshake and both beats at their exact edges in
       the fill timing table, gaps of 0 to 3 cycles)
   * - ``fill_valid`` at the miss handshake edge, or at any edge with
       ``fill_ready`` low
     - Ignored.
     - ``capture_reset``, edge cases (junk on ``fill_valid`` at every edge at which no accepted
       miss waits for beats, miss handshake edges among them, in the first
       case of the fill timing table at its exact edges and in random
       traffic)
   * - Line write and a lookup in the line's bank
     - The write never takes a bank that a lookup other than the missing one
       reads, and no lookup waits for it. It takes the cycle that begins d
       edges after beat 1, with d from 0 to 2. Seen from the ports only
       latency changes, as in the fill timing table.
     - ``fill_race`` (fill cases, and exact quad edges in the fill timing
       table), assertion ``a_write_bound`` (no complete line waits a third
       cycle), model (the line waits two cycles in the line buffer)
   * - Line write in a cycle that issues only in the other bank, an empty
       pair, or nothing
     - The write takes the cycle, and a lookup in the other bank goes ahead
       beside it.
     - ``workload`` (the write shares its cycle with lookup 1's read),
       ``fill_race`` (pairs in the other bank only, empty pairs), model
       (the write beside a lookup in the other bank only, beside an empty
       pair, with PB empty)
   * - The missing lookup itself, issued in the write cycle (fill hit)
     - It reads the line from the line buffer and hits in the victim way,
       which it carries, so it is a correctly predicted hit whether or not
       the predictor is enabled, whatever the victim way. It counts once,
       as the miss, and returns the filled data in order.
     - ``fill_race`` (fill timing table, beats at once), ``predictor``
       (predictor disabled, victim in way 2), assertion ``a_fill_hit_line``
   * - The missing lookup, issued in the cycle before a write that took a
       free cycle
     - It read the old row, reaches the check stage in the hold cycle, and
       is flushed again without a miss request. Reissued, it reads the
       written line from the macros and hits.
     - ``fill_race`` (fill timing table, one idle cycle between beats),
       model (the missing lookup is flushed in the cycle after its line's
       write)

Stalls and flushes against a fill
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stall is the cycle after an edge at which the output queue holds three
quads (Output queue below). A flush is raised at the check stage by a failing
lookup or by a stall.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Stall in a cycle that accepts a beat
     - The beat is accepted. ``fill_ready`` does not depend on the stall.
     - ``fill_race`` (the write inside a stall)
   * - Stall at the check stage when the missing lookup first misses
     - The lookup is flushed without a count, a predictor write or a miss
       request. The miss is raised at its first check outside a stall.
     - ``random`` (not directed)
   * - Stall at the probe stage with the line complete
     - The probe stage issues nothing, so the write takes the first stall
       cycle and there is no fill hit. When the stall clears the missing
       lookup reads the written line from the macros.
     - ``fill_race`` (the write inside a stall, outcome only), model (the
       write in a stall cycle)
   * - Stall when the fill hit reaches the check stage
     - The fill hit is flushed like any lookup, keeps its mark and its
       carried way, and is reissued when the stall clears. It then reads the
       written line from the macros and hits. Only latency changes.
     - model (a stall flushes a fill hit at CK). The ``fill_race`` stalls
       around the write check the outcome, but the testbench cannot show
       that one of them reaches a fill hit.
   * - Stall with results in the assembly or output stages
     - The check result and assembly registers hold. Beats and the write go
       on.
     - ``fill_race``, ``random``
   * - Flush at the check stage in the write cycle
     - A lookup issued in a flush cycle still drives its bank, so the write
       takes that bank only if nothing is issued there. A fill hit never
       shares its issue cycle with a flush.
     - assertion ``a_fill_hit_flush``, model (the write in a flush cycle).
       Not seen at the ports.
   * - Flush while the fill hit is in the read stage
     - Cannot happen. The fill hit is the oldest lookup in flight, and it is
       issued only in a cycle after a flush or a stall, which leaves the
       check stage empty.
     - model

Replay and new requests
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Pair waiting in the request register while lookups wait to be
       reissued
     - The pair stays, and ``req_ready`` stays low, until no lookup waits to
       be reissued. Only issued lookups are flushed, so the replay buffer
       never holds more than six.
     - ``replay`` (bursts with the request register kept full), assertion
       ``a_occupancy``, model (a flush while entries wait to be reissued)
   * - Flush in a cycle in which the request register issues
     - The lookups it issues are appended to the replay buffer, flushed with
       the rest and reissued in order. ``req_ready`` does not see the flush,
       so a new pair can be accepted at the same edge.
     - ``random``, ``replay`` (not directed), model
   * - Pair in one bank whose lookup 0 has issued when a flush starts a
       replay
     - Lookup 1 stays in the request register, with ``req_ready`` low, until
       no lookup waits to be reissued.
     - ``random``, ``replay`` (not directed)
   * - New pair in the cycle the previous one leaves the request register
     - Accepted at the same edge.
     - ``workload`` (one pair a cycle), model (a pair is accepted in the
       cycle the pair before it leaves RQ)
   * - Mispredict while lookups are being reissued
     - The mispredicted lookup and every younger lookup are reissued again,
       in order. The mispredicted lookup reads the way it was found in.
     - ``replay``, ``spaced``, model (a reissue with the found way hits)
   * - Quad output stalled while lookups reach the check stage
     - The lookups are reissued when the stall clears. No data, order or
       count changes.
     - ``random`` (random ``quad_ready``, every quad checked)

Predictor entries
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Read at the probe stage and write at the check stage to one entry in
       one cycle
     - The read returns the value before the write, which lands at the end
       of the cycle. Order is free as seen from the ports, because only the
       split between hits and mispredicts depends on it, and their sum and
       the miss count do not.
     - ``capture_reset``, edge cases (the entry set confident by a hit in the probe cycle of a
       lookup two pairs later, in each bank, with the value read shown by
       the latency of a later lookup and the exact counters), ``random``
       (the sum and the miss count)
   * - Younger lookup on the entry that a failing lookup writes
     - The replay head enters the probe stage in the cycle after the flush,
       and every lookup reissued behind it reads the entry as written at the
       flush. The failing lookup itself reads its carried way.
     - ``capture_reset``, edge cases (the younger lookup flushed from the read stage, as
       lookup 1 of the pair or in the next pair, and from the probe stage,
       with the counters exact), ``random`` (the sum and the miss count)
   * - Two writes or two reads of one entry in one cycle
     - Cannot happen. Each bank has its own half with one read and one write
       port, one lookup of a bank is issued in a cycle, and the check stage
       holds at most one lookup of a bank.
     - model (assertion on two predictor writes to one bank)
   * - Predictor enable changed in mid-traffic
     - Data and order are unaffected. Which lookups see the new value is
       free, so the split between hits and mispredicts is free, while their
       sum and the miss count are not.
     - ``predictor`` (enable cleared and set through the ring in
       mid-traffic)
   * - Lookups with predictor enable at 0
     - No entry is written, by a hit, a mispredict or a raised miss, while the
       core's copy of the enable is 0 at the check stage. A lookup that read
       its entry with the enable at 0 and is checked after the core's copy
       has risen writes its entry as usual, and which lookups do so is free.
       So once the enable is 1 again and no lookup is in flight across the
       rise, a lookup reads the entry as it was before the enable fell.
       Release 1.3 wrote the entries with the enable at 0 too.
     - ``predictor_hold`` (entries trained with the enable at 1, met by
       spaced lookups that would retrain them with the enable at 0, then
       shown kept through exact hit and mispredict counts), and its
       mid-traffic part (the enable raised under traffic, the sum and the
       miss count exact)
   * - Core reset with predictor enable at 0
     - Every entry is cleared to {way 0, not confident}, as with the enable
       at 1.
     - ``predictor_hold``

Output queue
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Queue holds three quads and a new quad completes assembly
     - The stall is high in every cycle that begins with three quads in the
       queue. The new quad waits in the assembly register, the check result
       register holds, the probe stage issues nothing, and lookups at the
       check stage are flushed for replay. No quad is dropped.
     - ``random``, ``lanes`` (``quad_ready`` at 70%), ``fill_race``,
       assertion ``a_queue_bound``, every run (outputs held while
       ``quad_ready`` is low)
   * - ``quad_ready`` high at an edge with the queue full
     - One quad leaves at that edge. The stall ends in the next cycle, in
       which the assembly register can push and replay resumes.
     - ``random``
   * - A quad enters and one leaves at the same edge
     - Both happen, in order, and the queue count is unchanged.
     - ``random``, ``workload``

Ring, resets and scan
^^^^^^^^^^^^^^^^^^^^^

A counter snapshot against counter updates and resets is in Ring cases, the
resets against traffic and the memory side in Reset cases, and
``scan_en`` against functional traffic in Scan.

Counters
--------

Three 32-bit counters, cleared by a core reset, count the check results of
valid lookups. Each counter saturates. Where a count plus the cycle's
increment (0, 1 or 2) would reach 2^32 or more, the counter loads 2^32 - 1 and
holds it until a core reset, so a snapshot field of all ones means that the
counter has seen 2^32 - 1 events or more. At 850 MHz and two lookups a cycle the hit counter reaches
it after about 2.5 s. Release 1.1's counters wrapped at 2^32 instead.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
   * - hit
     - the line was found in the way that was read
   * - mispredict
     - the line was found in another way
   * - miss
     - the line was found in no way

Every valid lookup is counted exactly once, by its first check result that no
older flush or stall discards. Its reissues are not counted again, so a
lookup that misses counts only as a miss, although it completes as a hit. So
the sum
of the three counters equals the number of valid lookups that have passed the
check, and the miss counter equals the number of miss requests sent, which is
the reference model's miss count. The increments are registered, so a counter
shows a check result one cycle after the check, and a snapshot copies these
registered values.

With predictor enable at 0, every lookup reads way 0 until it has failed once.
A mispredicted lookup then reads the way it was found in, and a missing lookup
its victim way, neither of which is counted again. So a hit in way 0 counts as
a hit and a hit in ways 1 to 3 as a mispredict, and the split is exact. No
predictor entry changes meanwhile, so after the enable returns to 1 the split
of spaced lookups follows from the entries as they were before it fell. With predictor enable at 1 the split
depends on timing, and only the sum and the miss counter are exact.

Load-return bus
---------------

``load_out_data`` at edge n+2 equals ``load_in_data`` sampled at edge n,
exactly two ``clk`` cycles. The two stages have no reset and keep passing
data during and after either reset.

Register ring
-------------

The ring is a 98-bit shift register S on ``ring_clk``, one segment of a
daisy chain. ``ring_out`` is S[0], a flop output. The update register U holds
predictor enable, which reaches the core through a two-flop synchronizer.

.. list-table:: Ring layout
   :header-rows: 1

   * - Bits
     - After a capture and load
     - Reset value
   * - S[0]
     - snapshot valid (1 when the load below has happened)
     - 0
   * - S[1]
     - predictor enable, copied from U
     - 1
   * - S[33:2]
     - hit count
     - 0
   * - S[65:34]
     - mispredict count
     - 0
   * - S[97:66]
     - miss count
     - 0
   * - U
     - predictor enable, written by ``ring_update``
     - 1

At a rising ``ring_clk`` edge with the ring out of reset, at most one command
acts. When more than one command input is high, the first in this table wins.

.. list-table:: Ring commands, in priority order
   :header-rows: 1

   * - Command
     - Effect
   * - ``ring_capture``
     - S[0] <= 0, S[1] <= U, S[97:2] <= 0, and a counter snapshot is
       requested from the core. An earlier load still pending is dropped.
   * - ``ring_shift``
     - S <= {``ring_in``, S[97:1]}, so S[0] leaves first. A pending load is
       cancelled, so no load follows.
   * - ``ring_update``
     - U <= S[1]

After 98 shifts S[i] holds the bit that was on ``ring_in`` at shift i+1, and
the controller has seen the old S[i] on ``ring_out`` before shift i+1. S[1]
resets to 1, the reset value of U, so an update before any capture or shift
keeps predictor enable at 1. In release 1.1 S[1] reset to 0, and such an
update cleared predictor enable.

Snapshot handshake
^^^^^^^^^^^^^^^^^^

The capture and the load use a four-phase level handshake between the clocks.

1. The ring raises its request.
2. The core sees it through two flops, copies the three counters at one
   ``clk`` edge into a snapshot register that has no reset, and raises its
   acknowledge.
3. The ring sees the acknowledge through two flops. If the load is still
   pending it sets S[97:2] to the snapshot and S[0] to 1 at one ``ring_clk``
   edge. It then drops the request.
4. The core sees the request low and drops the acknowledge, and the ring
   waits to see it low before it starts another handshake.

A capture during an unfinished handshake is remembered. The ring completes
the running handshake without a load and then starts a new one. A shift before
the new handshake starts drops the remembered capture, as it cancels a pending
load, so the controller then reads S[0] = 0.

.. list-table:: Ring timing for a controller
   :header-rows: 1

   * - Figure
     - Value
   * - Load after a capture made under the controller rules, with both
       clocks at full speed and ``rst_n`` high from 12 ``ring_clk`` cycles
       before the capture to the load
     - by the 4th ``ring_clk`` edge after the capture edge
   * - Capture to first shift
     - at least 6 ``ring_clk`` cycles
   * - Capture to next capture
     - at least 12 ``ring_clk`` cycles
   * - First command after a ring reset
     - the 3rd ``ring_clk`` edge that samples ``ring_rst_n`` high

A controller that shifts earlier reads S[0] = 0 and never a mix of old and new
data. The snapshot is always a copy of all three counters at one ``clk`` edge.
With a slower ``clk``, up to 6.6 ns, the ring figures are those in Measured
ring timing.

These figures were measured by directed simulation of the ring.

.. list-table:: Measured ring timing
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Load after the capture edge
     - at the 3rd ``ring_clk`` edge with ``clk`` at 850 MHz in every trial,
       and by the 4th with ``clk`` at any longer period up to 6.6 ns. A
       metastable first synchronizer stage can add one edge, so the load
       comes by the 4th edge at 850 MHz.
   * - Shift at edge d after a capture
     - d = 1 to 3 gives S[0] = 0, S[1] = U and zero data, never mixed data.
       From d = 4 the snapshot is always valid (d = 5 with ``clk`` slow). The
       6-cycle rule has 2 edges of margin.
   * - Handshake idle again
     - edge 5 after the capture (7 with ``clk`` slow)
   * - Second capture g edges after the first
     - for g up to 5 the load comes 9 edges after the first capture, and for
       g of 6 or more 3 edges after its own. No capture is lost, and the
       12-cycle rule holds.
   * - ``ring_update`` to predictor enable in the core
     - 2 ``clk`` edges after the ``ring_clk`` edge that sets U (3 with a
       metastable first stage)
   * - Ring reset
     - S[1] = 1, the rest of S 0, U = 1, request low. Commands at edges 1 and 2 with
       ``ring_rst_n`` high are ignored, and commands from edge 3 are honoured.
   * - Core reset of 64 ``clk`` cycles, starting 0 to 47 ``clk`` cycles after a
       capture
     - the load always happens, at worst 14 ``ring_clk`` edges after the
       capture, and the data is always a value the core served

.. list-table:: Ring cases
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - Capture during traffic
     - The counts are those at the ``clk`` edge of the copy, which falls
       within the handshake. A counter increment loaded at that edge is not
       in the copy. Which edge is free, but the three counts are always from
       the same edge.
     - ``random`` (bounds), ``capture_reset`` (24 captures across a fill hit,
       each exactly the counts before the pair, after its miss or after its
       fill hit)
   * - Capture, then a shift before the load
     - The load is cancelled. The controller shifts out S[0] = 0, S[1] = U
       and zeros, followed by the bits it shifts in.
     - ``capture_reset`` (shifts 1 to 3 edges after a capture, and the
       pattern shifted in comes out intact)
   * - Capture during an unfinished handshake
     - As in Snapshot handshake above.
     - ``capture_reset``, edge cases (a second capture 1 to 5 edges after the first, loaded at
       edge 9 with the counts of the second copy, and a shift at edge 2 or
       5 that drops it)
   * - Core reset during the handshake
     - The core forces its acknowledge low, which the ring never takes for an
       acknowledge. If the ring has already seen the acknowledge, it loads the
       snapshot copied before the reset, which the reset leaves unchanged.
       Otherwise the core serves the request after its reset with the counts
       since the reset. Either way the load happens and the three counts are
       from one edge. The load can come as late as 14 ``ring_clk`` edges
       after the capture, so a controller that shifts after 6 cycles can read
       S[0] = 0 and must capture again.
     - ``capture_reset`` (core reset in each of the 8 ring cycles of a
       capture, then a fresh capture), ``both_resets``
   * - Capture while the core is in reset
     - The request is served once the synchronized reset ends (edge r+1),
       during the tag clear. A controller that shifts before that reads
       S[0] = 0.
     - ``capture_reset`` (capture during a 400-cycle core reset)
   * - Ring reset during the handshake
     - The request drops, S and U take their reset values, and the core
       drops its acknowledge. A capture after the reset waits until the ring
       sees the acknowledge low, then is served.
     - ``ring_reset`` (ring reset in each of the 8 ring cycles of a capture)
   * - Update at the first honoured edge after a ring reset
     - U stays 1, so predictor enable stays 1, and S reads S[1] = 1 and the
       rest 0. After an earlier shift U takes the shifted bit, and after a
       capture the value copied from U. A shift at release edge 1 or 2 is
       ignored, so ``ring_out`` stays 0.
     - ``ring_reset_update`` (13 cases in mid-traffic, run after
       ``ring_reset`` in the same bench run)
   * - ``ring_capture``, ``ring_shift`` and ``ring_update`` at one edge
     - Only the first in the order of Ring commands above acts.
     - ``capture_reset``, edge cases (capture with shift, with update and with both, and shift
       with update, on a ring pattern that shows any other command acting)

Resets
------

Both resets are asynchronous inputs. Each passes a two-flop synchronizer on its
own clock and then acts as a synchronous reset, so the block acts on a change of
a reset two edges after the first edge that samples it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 64 ``clk`` cycles and at least 6 ``ring_clk`` cycles, with both clocks
       running
     - pipeline, request register, replay buffer, output queue, outstanding
       miss, counters, predictor (every entry to way 0,
       not confident), victim pointers, every tag (by the tag clear)
     - ring, U, snapshot register, load-return bus
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles, with ``clk`` running
     - S[1] and U to 1, the rest of S to 0, ring side of the handshake to idle
     - everything on ``clk``, except that predictor enable follows U and becomes 1

Outside a reset either clock may stop and restart. The block keeps its state,
and a capture loads once both clocks run.

Core reset
^^^^^^^^^^

Let edge k be the first ``clk`` edge that samples ``rst_n`` low. Transfers at
edges k and k+1 still complete. ``req_ready``, ``quad_valid``, ``miss_valid``
and ``fill_ready`` are forced low in every cycle in which the synchronized
reset is active and stay low until the tag clear ends, so no port transfers
from edge k+2 on while the logic behind it is in reset. Every pair accepted before the reset whose quad has not been
handed over is dropped without a quad, and an accepted miss and its unsent
beats are dropped.

The memory side shares ``rst_n``. It must drop an accepted miss and every beat
not yet accepted, and it must not present a beat of that miss after the reset.
The testbench memory model does the same.

After ``rst_n`` rises the block writes zero into all 64 rows of every tag
macro. Let edge r be the first ``clk`` edge that samples ``rst_n`` high. The
synchronized reset ends after edge r+1, the 64 clear writes take edges r+2 to
r+65, and ``req_ready`` rises after edge r+65, the 66th edge that samples
``rst_n`` high, when nothing else holds it low. So the first pair can be
accepted at edge r+66. ``fill_ready``, ``miss_valid`` and ``quad_valid`` stay
low throughout. When ``rst_n`` rises close to a ``clk`` edge, that edge may
or may not be edge r. A testbench must check that no port transfers before the
clear ends and offer a pair in the first cycle in which ``req_ready`` is high.

Ring reset
^^^^^^^^^^

Commands are honoured from the third rising ``ring_clk`` edge at which
``ring_rst_n`` is sampled high. Commands at the first two are ignored, because
those edges are absorbed by the synchronizer. Traffic on ``clk`` continues,
with predictor enable at 1 once U's new value has passed the synchronizer.

Both resets together
^^^^^^^^^^^^^^^^^^^^

Each reset behaves as it does alone, and their lengths and releases may
overlap in any way. A capture made after the ring's reset is served once both
sides are out of reset and the core's acknowledge is low. The snapshot is then
valid, and it holds the counts since the core reset.

Reset cases
^^^^^^^^^^^

The outcomes are those given above. The table says which run checks each.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Outcome
     - Checked by
   * - Core reset alone in mid-traffic, with a miss waiting for its
       handshake, accepted, after beat 0, or at a random moment
     - Pairs without a quad, the miss and its unsent beats are dropped. After
       the tag clear the line misses again.
     - ``core_reset``
   * - Core reset starting in each cycle from the edge that accepts beat 0 to
       two cycles after the write
     - The pending write goes with the miss, and a later lookup to the line
       sends a new miss request.
     - ``core_reset`` (13 resets, beat gaps 0 and 1)
   * - Transfers at edges k and k+1
     - Still complete. A pair accepted there is dropped with the rest.
     - ``capture_reset``, edge cases (quads at both edges from a full output queue, and
       requests and quads at both in a stream of hit pairs, with no
       transfer at k+2 or k+3)
   * - Ports from edge k+2 to the end of the tag clear
     - No transfer.
     - every run from edge k+3 (``quad_valid``, ``miss_valid`` and
       ``fill_ready`` low, ``req_ready`` low for at least 64 edges after
       ``rst_n`` rises and high by the 80th), and edge k+2 in the
       ``capture_reset`` edge cases only
   * - Pair offered in the first cycle of ``req_ready`` after a core reset
     - Accepted.
     - ``core_reset`` (after every reset), every run at its start
   * - Memory side during a core reset
     - Drops the accepted miss and its unsent beats, and presents no beat of
       it afterwards.
     - every run (the testbench memory does so), model (message model)
   * - Load-return bus through a core reset
     - ``load_out_data`` keeps following ``load_in_data`` two edges late.
     - every run (checked in every cycle)
   * - Ring reset alone in mid-traffic
     - Traffic goes on. Commands at release edges 1 and 2 are ignored and a
       capture at edge 3 is honoured.
     - ``ring_reset``, every run at its start
   * - Both resets together at their minimum lengths
     - Each acts as it does alone.
     - ``both_resets`` (from a random start state, then three times in
       mid-traffic with a miss and a capture in flight)

Scan
----

In mode ``func`` ``scan_en`` must be held at 0. In mode ``shift`` it is 1,
``clk`` and ``ring_clk`` run at 10 ns, and 17 chains shift from ``scan_in[j]``
to ``scan_out[j]``. Chains 0 to 15 hold the ``clk`` flops in balanced lengths,
and chain 16 holds the ``ring_clk`` flops. The chain order is delivered with the
netlist. In the RTL ``scan_out`` is tied low and the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Case
     - Outcome
     - Checked by
   * - ``scan_en`` raised during functional traffic
     - Not allowed. Every clock gate opens and, in the netlist, every flop
       takes its scan input, so the pipeline, the replay and line buffers,
       the predictor, the ring and both load-return stages lose their
       contents, and the SRAMs may be written. The block needs both resets at
       their minimum lengths before traffic resumes. ``load_out_data``
       follows ``load_in_data`` again from the second ``clk`` edge after
       ``scan_en`` falls.
     - not exercised (the testbench and the gate-level runs hold ``scan_en``
       at 0). The shift itself is checked by ``make scan-check``, and
       recovery from an arbitrary state by ``both_resets``.
