Specification of ttag
=====================

``ttag`` is the way-predicted tag and data pipeline of one texture unit. Each
cycle it can take two 32-byte line lookups, read the predicted way of each line
from the data SRAMs in the same cycle as the tag probe, check the prediction a
cycle later and hand one 512-bit quad to the filter unit. A wrong prediction or
a miss sends the lookup and every younger one back through an eight-entry
replay buffer, so quads always leave in order. The block is built flat in
ASAP7 with ten SRAM macros, for 1000 MHz (1000 ps) and 850 MHz (1176 ps), and
a GPU holds eight copies.

This note describes the block as of release 1.5. Its RTL carries release
1.4's function, in which predictor entries are no longer written while
predictor enable is 0 (section ECO 2, where release 1.4 made it in metal alone
from the spare cells). Release 1.5 builds one layout for 1000 MHz and signs it
off at 1000 and 850 MHz (section Speed grades), and release 1.5.1 adds the
hold check from ``scan_en`` to the ring chain in ``shift``. Release 1.3 carries
release 1.2's function in its RTL, with event counters that saturate and the
ring's S[1] reset to 1 (section ECO 1), and adds spare cell groups to the base
(section Spare cells).

The ports, the outcome of every transfer and the reset behaviour seen from
outside are given in the interface note. This note is the plan behind them:
the pipeline and its rules, the sizes and margins of the floorplan, and the
clock, scan and power structure.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Ends in
   * - RQ
     - request register, loaded by the port handshake, where a pair waits until
       it is issued
     - request register
   * - PB
     - issue from RQ or the replay head, predictor read (two read ports),
       bank steering, tag address from the set, data address {set, way}, or
       the line write of a fill
     - SRAM address latches
   * - RD
     - SRAM access (218 ps clock to output, 240 ps derated), or the line
       buffer for a fill hit
     - tag and line capture flops
   * - CK
     - compare of four ways, hit, mispredict or miss, flush, replay select,
       predictor write, counting, and the crossbar (in each lane an 8:1 word
       select from each bank's captured line, then an AND-OR of the two by
       the lane masks)
     - check result register
   * - XB
     - quad assembly, which merges the lanes of a pair in one bank from its
       two check results
     - assembly register
   * - OUT
     - output queue of three quads, read through a one-hot mux
     - ``quad_*`` ports

The line address splits into tag [26:7], set in bank [6:1] and bank [0]. Each
bank holds 64 sets of four ways. Its tag row is 84 bits over three 64x28
macros, way w in bits [21w+20:21w] as {valid, tag}. Its data row address is
{set, way}, and its two 256x128 macros hold line bits [127:0] and [255:128].
The predictor holds ``PRED_ENTRIES`` entries of {way, confident}, with
``PRED_ENTRIES``/128 entries for each of the 128 sets, chosen by a hash of the
tag.

Hit latency
^^^^^^^^^^^

The count goes register by register for a pair of correctly predicted hits in two
banks, accepted at the end of cycle 0 and never flushed or stalled.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - request register (RQ)
   * - 2
     - SRAM address latches (PB)
   * - 3
     - tag and line capture flops (RD)
   * - 4
     - check result register (CK)
   * - 5
     - assembly register (XB)
   * - 6
     - output queue entry and ``quad_valid`` (OUT), ``quad_valid`` high in
       cycle 6
   * - 7
     - quad handshake

That is 6 cycles from handshake to handshake, and 7 for a pair in one bank,
whose lookup 1 is issued one cycle later. A pair with no valid lookup also
takes 6. The limit is 9. No register may be added between the two ports
without a new count.

Rules
^^^^^

Issue and banks

- PB issues the remaining lookups of one pair per cycle. Both go when they are
  in different banks. Otherwise the older remaining lookup goes alone. A
  younger lookup never passes an older one, and no lookup waits for a fill.
- A pair whose two lookups fall in one bank therefore takes two PB cycles,
  lookup 0 first. The assembly register collects the lanes of both.
- A pair with no valid lookup is issued alone as one empty slot, without a
  bank. It passes RD and CK like a lookup, takes one replay entry when it is
  flushed, and yields its quad with no valid lanes, in order.
- Lane i takes lookup 0's word when lookup 0 is valid and its mask bit is set,
  else lookup 1's word under the same condition, else it is invalid and zero.
- The replay buffer issues ahead of RQ. RQ issues only when no entry of the
  buffer waits to be reissued. In a stall cycle PB issues nothing.
- ``req_ready`` is formed from registers only, never from the flush of the
  same cycle. It is high when RQ is empty or its whole remaining pair issues
  in this cycle. A pair therefore waits in RQ while replay entries wait to be
  reissued or during a stall, and a pair in one bank holds the port low for a
  second cycle.

Check, flush and replay

- At CK each lookup is a correctly predicted hit, a mispredict (found in
  another way), or a miss. The oldest lookup at CK that is not a correctly
  predicted hit is the failing lookup. Older lookups at CK complete, and the
  failing lookup and every younger issued lookup (in PB, RD and CK) are flushed
  back to the replay buffer in order. A pair waiting in RQ has not been issued and
  stays there.
- The replay buffer holds every issued lookup from its issue until it passes
  CK, so a flush writes nothing and only moves a pointer. It has a head (the
  oldest lookup not yet past CK), a read pointer (the next lookup to issue) and
  a tail. A flush sets the read pointer to the failing lookup. At most six
  lookups are in PB, RD and CK, and RQ appends only when no entry waits to be
  reissued, so the buffer never holds more than six and the eight entries
  always suffice.
- Replay select is part of the one-cycle mispredict loop. The replay head
  enters PB in the cycle after the flush and reads the predictor entry written
  at that flush.
- Only a failing lookup takes a carried way, in two cases. A mispredicted
  lookup takes the way found at CK. The lookup that raises a miss request
  takes the victim way and is marked (see Miss and fill). A lookup with a
  carried way reads that way when reissued, whatever the predictor holds or
  whether it is enabled, and keeps it until it completes. The younger lookups
  flushed behind it carry no way. They read the predictor again, or way 0
  when the predictor is disabled.
- The replay buffer reissues at once after every flush. A lookup whose line is
  still being fetched misses again at CK and is flushed again with its younger
  lookups, without a second miss request. That lookup is always the marked
  one, because it is the oldest in flight and flushes every younger lookup
  until it hits. Both banks stay busy during a miss.

Predictor

- A lookup's entry is {set, hash} in the half of its bank. The hash XORs the
  five 4-bit nibbles of the tag and takes the result modulo
  ``PRED_ENTRIES``/128. It is formed when the pair is loaded into RQ, so it
  adds nothing to the PB path.
- With predictor enable at 1 a lookup without a carried way reads its
  predictor entry. With enable at 0 it reads way 0. The enable is the core's
  copy after its two-flop synchronizer, taken in the lookup's PB cycle.
- An entry is written only at the edge that ends a CK cycle in which the same
  copy of predictor enable is 1. This holds for every write below, the update
  of a hit or a mispredict and the {victim way, not confident} of a raised
  miss, whatever the enable was when the lookup read its entry in PB. With the
  enable at 0 every entry keeps what it holds, and predictions resume from
  those entries when the enable returns to 1. A core reset clears every entry
  to {way 0, not confident} with the enable at 0 or 1. Release 1.3 wrote the
  entries with the enable at 0 too (section ECO 2).
- At CK a hit that matches the way in its entry sets the entry confident. A
  hit in another way on a confident entry only clears confident and keeps the
  way. A hit in another way on an entry that is not confident writes {found
  way, not confident}. A miss writes {victim way, not confident} to its line's
  entry when it raises its miss request, not at the fill. A lookup with a carried way read
  no prediction, so its hit writes nothing. The entry keeps the result of the
  mispredict, or {victim way, not confident} after a miss.
- Each update is made from the entry as its lookup read it in PB. In a pair in
  one bank, lookup 1 reads the entry before lookup 0 is checked. Where both
  share an entry and lookup 0 passes, lookup 1's update is made from the older
  value and replaces lookup 0's. This changes only later predictions.
- The predictor is split by bank. Each half has its own read port and its own
  write port, so there are two write ports in all, where the first plan had
  one. Each half is written from its bank's slot at CK, and CK holds at most
  one lookup of a bank. Writing the entry of a missing line at the miss gives
  the same contents as writing it at the fill, because until the fill is
  complete every lookup that reaches CK is the missing lookup or younger than
  it, and is flushed.

Miss and fill

- A miss sends its line address on the miss port. ``miss_valid`` rises one
  cycle after CK finds the miss, and only for the failing lookup, only when
  there is no stall and only when the miss unit is idle. The failing lookup's
  captured 84-bit tag row is kept with the miss, and the victim is chosen
  then. It is the lowest invalid way, or else the way named by the bank's
  round-robin pointer, which advances when the miss is raised.
- The lookup that raises the miss is marked in its replay entry, and it takes
  the victim as its carried way. The mark is a register bit of the entry and
  stays set until the lookup passes CK. At most one entry is marked, and it is
  always the head.
- ``fill_ready`` rises in the cycle after the miss handshake and falls right
  after the edge that accepts beat 1. Beats may arrive back to back.
- Each beat is captured in a 256-bit line buffer in ``ttag_miss``, beat 0 in
  bits [127:0] and beat 1 in bits [255:128]. A beat takes no bank and no PB
  cycle.

Line write

- Once both beats are in, the whole line is written in one cycle: both data
  macros of the line's bank at {set, victim}, and that bank's tag row from the
  kept copy with the victim way replaced by {1, tag}, since the macros have no
  write mask. The victim's tag and both halves of its data change at one edge,
  so no lookup can see them disagree.
- The write takes the first cycle, from the one that begins at the edge that
  accepts beat 1, in which PB either issues the marked lookup (a fill hit) or
  issues nothing in the line's bank. PB issues nothing in a bank when it is
  empty, when it is stalled, when it issues a pair with no valid lookup, or
  when everything it issues lies in the other bank. A lookup issued in a
  flush cycle drives its bank all the same, so it counts as issued.
- The choice is made from registers only: the miss unit state, the mark of the
  replay head, the stall register and the banks of the replay and RQ
  candidates. It stays off the predictor-to-address path. The data address
  follows the bank's lookup whenever there is one, since a fill hit's own set
  and carried way are the line's set and victim, and takes {set, victim} from
  the miss unit only when the bank has no lookup. The write choice reaches
  the write enables only, never the way bits.
- The write comes within two cycles. While the line is outstanding, the marked
  lookup is the oldest in flight and fails at CK each time it gets there, so
  it is reissued at least every third cycle, and a stall cycle is a free cycle.
  If beat 1 is accepted at edge n, the write takes the cycle that begins at
  edge n, n+1 or n+2, and the macros latch it at the edge that ends that
  cycle. A lookup issued in the next cycle reads the new row and line.

Fill hit

- When PB issues the marked lookup in the write cycle, that lookup probes no
  tag and reads no data macro, because its bank is being written. RD captures
  its line from the line buffer through a 2:1 mux in front of the line
  capture flops of its bank, and its tag row as written. At CK it is a hit in
  the victim way, which is its carried way, so it is a correctly predicted hit
  whether or not the predictor is enabled (review finding R13). It completes
  and leaves the replay buffer.
- It adds no count, since the lookup was counted as the miss, and it writes no
  predictor entry, since it has a carried way.
- A fill hit never shares its PB cycle with a flush. The marked lookup is
  reissued only in the cycle after a flush or a stall, which empties RD and
  CK, and in a stall cycle PB issues nothing.
- The line buffer keeps the line until the next miss handshake. Its low half
  then loads ``fill_data`` at every edge until beat 0 is accepted, from edge
  n+5 at the earliest, long after the fill hit's RD cycle.

Hold

- The miss unit stays busy through the write cycle and one cycle of hold, and
  is idle from the second cycle after the write. A lookup that read the row
  before the write reaches CK at most one cycle after it, finds its line still
  outstanding and is flushed again, instead of raising a second miss for the
  same line (review finding R11). With the line buffer that lookup is the
  marked one, issued in the cycle before a write that took a free cycle. It
  then reads the written line from the macros with its carried way.
- The next ``miss_valid`` can therefore rise three edges after the write cycle
  begins. With beat 1 accepted at edge n that is edge n+3, n+4 or n+5, so 3 to
  5 cycles after beat 1.

Cases where requests meet on the missing line

- Lookups to the victim's old line. One older than the marked lookup has
  passed CK before the miss was raised and returned the old line. Every
  younger one is flushed until the marked lookup completes, which is after the
  write, and then it misses and fetches the old line again into a new victim,
  as in the reference model.
- A second lookup to the missing line is younger than the marked lookup, so it
  is flushed without a miss request until the marked lookup completes. It
  then reads the written line from the macros. It carries no way. With the
  predictor disabled it reads way 0, so it counts as a hit when the victim is
  way 0 and as a mispredict otherwise. With the predictor enabled its entry
  holds {victim, not confident} unless a lookup in between changed it, and the
  split is free.
- Stalls around the write. A stall cycle is free for the write, so the write
  never waits for a stall to clear, and then there is no fill hit. The marked
  lookup reads the written line from the macros when replay resumes. A fill
  hit that reaches CK in a stall goes back to the replay buffer like any other
  lookup and reads the macros when reissued. Only latency changes.
- A core reset between the miss handshake and the write is given under Reset.

Counting

- Every valid lookup is counted once, by its first check result that no older
  flush or stall discards. Its replay entry has a counted bit, set when it is
  counted, so its reissues are not counted again. A counted miss is the result
  that sends the miss request, so the miss counter equals the number of miss
  requests. A fill hit adds nothing.
- The increments are registered, so the counters lag the check result by one
  cycle. A snapshot copies these registered values.
- Each counter saturates at 2^32 - 1. Where the count plus the cycle's
  increment would reach 2^32, it loads 2^32 - 1 and holds it until a core
  reset. Release 1.1's counters wrapped (section ECO 1).

Stall

- The output stage is a queue of three quads with a one-hot read pointer.
  ``quad_ready`` feeds only the queue count and a stall register, so the
  pipeline sees it one cycle late. The stall is high while the queue holds
  three quads.
- During a stall the check result and assembly registers hold and PB issues
  nothing. Lookups that reach CK go back to the replay buffer with every
  younger issued lookup, without a predictor write, a count or a miss request.
  Replay resumes when the stall clears. The SRAM read of a stalled lookup is
  never held, since with ``ce`` low the macro output is undefined.
- Fill beats are accepted during a stall, and the line write may take a stall
  cycle.

Reset

- No flop has an asynchronous reset, because the kit's scan flops have no reset
  pin. Each reset input passes a two-flop ``ttag_sync`` and is then a
  synchronous reset.
- ``req_ready``, ``fill_ready``, ``miss_valid`` and ``quad_valid`` are forced
  low in every cycle in which the synchronized core reset is active, so no
  port accepts a transfer while the logic behind it is in reset.
- After ``rst_n`` is released the block writes zeros into all 64 rows of every
  tag macro. ``req_ready`` rises after the 66th rising ``clk`` edge that
  samples ``rst_n`` high (2 synchronizer edges and 64 clear writes), and
  ``fill_ready``, ``miss_valid`` and ``quad_valid`` stay low until then.
- The memory side shares ``rst_n`` and drops an accepted miss and every fill
  beat not yet sent (review finding R6), so no beat of a miss from before a
  reset can be written as the line of a later one.
- A core reset drops an outstanding miss together with its line buffer and a
  pending write, at any point from the miss handshake to the write. No line is
  written, and the tag clear leaves every way invalid, so a later lookup to
  that line misses and fetches it again. A write in the cycle in which the
  synchronized reset rises is harmless for the same reason.
- The minimum core reset is 64 ``clk`` cycles and at least 6 ``ring_clk``
  cycles. The second figure makes the reset longer than the ring's load, so a
  ring that saw the acknowledge before the reset loads the snapshot before the
  core can copy the counters again. The ring reset is at least 6 ``ring_clk``
  cycles, and the ring honours commands from the 3rd rising ``ring_clk`` edge
  that samples ``ring_rst_n`` high.
- A ring reset loads S[1] and U with 1 and the rest of S with 0, so an update
  before any capture or shift keeps predictor enable at 1. In release 1.1 S[1]
  reset to 0 (section ECO 1).

Units
-----

The cell figures are the plan's estimates. The flop and gate counts follow
from the RTL at 512 predictor entries, and the synthesized netlist has exactly
these totals, 7,641 flops (7,535 on ``clk`` and 106 on ``ring_clk``) and 147
clock gates among 41,991 cells (run record "First synthesis and the predictor size", section Fill line buffer).

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Cells (plan)
     - Flops
     - Gates
   * - ``ttag_predictor``
     - 512 x 3 entry flops, split by bank, one read and one write port each
     - 9,000
     - 1,536
     - 128
   * - ``ttag_request``, ``ttag_probe``
     - request register, admission, hash, bank steering, tag clear, RD-stage
       lookup slots, SRAM address and control, write choice
     - 2,000
     - 419
     -
   * - ``ttag_tag_bank``, ``ttag_data_bank`` (two each)
     - SRAM wrappers, 168 tag and 512 line capture flops, each behind a 2:1
       fill-hit mux
     - 1,900
     - 680
     - 4
   * - ``ttag_check``, ``ttag_replay``
     - CK-stage slots, compare, flush, predictor update, count increments,
       eight replay entries of 109 bits (mark, counted bit and carried way
       included), head, read and tail pointers
     - 4,500
     - 1,114
     - 8
   * - ``ttag_miss``
     - miss and fill ports, state (one-hot after synthesis), 84-bit row copy,
       victim and round-robin pointers, 256-bit line buffer
     - 650
     - 381
     - 2
   * - ``ttag_crossbar``, ``ttag_assemble``
     - word select, check result register, assembly register, three-entry
       output queue of 536 bits, queue pointers and stall
     - 11,400
     - 2,694
     - 5
   * - ``ttag_load_return``
     - two stages of 256 flops, no reset
     - 700
     - 512
     -
   * - ``ttag_counters``, core reset synchronizer
     - three 32-bit counters, snapshot register and handshake, predictor
       enable and request synchronizers
     - 1,000
     - 199
     -
   * - ``ttag_ring``
     - 98-bit ring S, U, handshake, reset and acknowledge synchronizers
     - (above)
     - 106 on ``ring_clk``
     -
   * - flow additions
     - SRAM input hold buffers, scan hold buffers, clock tree, repair
       buffers, ties
     - 11,000
     -
     -

The plan came to about 31,150 cells before the flow and 42,150 placed. The
first synthesis was a third higher, mostly in the crossbar and the output
queue, and ``PRED_ENTRIES`` stayed at 512 because 384 and 640 entries both
land further from the planned 48,000 (run record "First synthesis and the predictor size"). Run 7 placed 44,505
cells and ended with 49,498 after the clock tree, repair and three ECO rounds
(run record "Scan, clock tree and routing", section Run 7, and run record "Whole sign-off"). Nothing was added to
reach a size.

The instances inside ``ttag`` are ``u_reset_sync``, ``u_request``,
``u_replay``, ``u_predictor``, ``u_probe``, ``u_tag_bank0``, ``u_tag_bank1``,
``u_data_bank0``, ``u_data_bank1``, ``u_check``, ``u_miss``, ``u_crossbar``,
``u_assemble``, ``u_load_return``, ``u_counters`` and ``u_ring``. The flow
finds the macros at ``u_tag_bank{0,1}/u_part{0,1,2}/u_sram`` and
``u_data_bank{0,1}/u_half{0,1}/u_sram``.

Floorplan
---------

Outline
^^^^^^^

The core is sized so that the scan-replaced synthesized cells plus the macros
fill 50% of it, with the height about 1.4 times the width. It was sized once,
at RTL freeze (commit bc2c565), and is fixed since in the flow's settings
(``CORE_WIDTH`` 130.140 um and ``CORE_HEIGHT`` 182.250 um), so a later RTL
change moves only the starting utilization. ``flow/floorplan.py`` counts a
plain flop as the ``SDFHx1`` that replaces it and takes the macro sizes from
their LEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - four ``fakeram_256x128``
     - 16.72 x 84 um each
     - 5,617.9 um2
   * - six ``fakeram7_64x28``
     - 14.63 x 6 um each
     - 526.7 um2
   * - macros
     -
     - 6,144.6 um2
   * - scan-replaced cells at RTL freeze
     -
     - about 5,714 um2

The core area is then (5,714 + 6,144.6) / 0.50 = 23,718 um2. At 1.4 tall to
wide that is a width of sqrt(23,718 / 1.4) = 130.16 um and a height of
182.2 um. The width is a whole number of 0.054 um sites (2,410 sites,
130.140 um) and the height a whole number of 0.270 um rows (675 rows,
182.250 um), so the aspect is 1.400. The floorplan check read 0.500
utilization on that RTL (run record "Whole sign-off", section Project checks).

The height must also hold a data column, two stacked macros of 84 um placed
0.024 um apart, and at least 14 um of rows above it so that every row beside
the column gets taps. 168.024 + 14 = 182.024 um, which the 182.250 um core
holds with 0.226 um to spare, so the aspect target and the column agree. The
floorplan script stops if fewer than 14 um remain.

The die adds the flow's core margin of 2.16 um (``CORE_MARGIN``, 8 rows and 40
sites) on every side, which gives 134.460 x 186.570 um (25,086 um2). These are the
outline's limits at RTL freeze (run record "Runs", section RTL freeze).

The fill line buffer added 1,071 cells and 136 flops after the freeze, and the
outline was kept. Run 5's floorplan reads 50.7% utilization
(run record "Scan, clock tree and routing", section Run 5), so its scan-replaced cells come to about
0.507 x 23,718 - 6,144.6 = 5,880 um2.

Macro placement
^^^^^^^^^^^^^^^

``flow/floorplan.py`` finds the macros by name and places them from the core's
centre line (x = 2.16 + 130.140 / 2 = 67.23 um), each on the site grid, with a
2.0 um halo (``MACRO_HALO``) on every side.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower left corner (um)
     - Pins face
   * - ``u_data_bank0.u_half0``
     - MY
     - (42.498, 2.160)
     - east
   * - ``u_data_bank0.u_half1``
     - R180
     - (42.498, 86.184)
     - east
   * - ``u_data_bank1.u_half0``
     - R0
     - (75.222, 2.160)
     - west
   * - ``u_data_bank1.u_half1``
     - MX
     - (75.222, 86.184)
     - west
   * - ``u_tag_bank0.u_part{0,1,2}``, ``u_tag_bank1.u_part{0,1,2}``
     - R0
     - x = 23.868, y = 58.080 to 108.096 in steps of about 10 um
     - west

- The data columns stand on the core's south edge, one per bank, and reach
  y = 170.184 um. The 14.226 um of rows above them run across the whole
  width.
- Each macro has its pins on one edge: read data in the 36.6 um at one end,
  write data in the middle, and address and control in the 6 um at the
  other end. The upper macro of each column is flipped top to bottom, so that
  the address and control pins of both macros meet at the middle of the
  column (y = 80.5 to 91.8 um) and one short net serves both. The read data
  pins then lie at the two ends of the channel, y = 2.2 to 38.8 um and 133.5
  to 170.2 um.
- The tag column stands against the bank 0 column with its pins facing west,
  toward the check logic, and is centred on the middle of the data columns
  (y = 58.08 to 114.10 um, centre 86.09 um). The six macros are spaced by the
  flow's 4.0 um (``TAG_SPACING``), 3.98 to 4.03 um as snapped to the grid.

Channel widths follow from these positions:

.. list-table::
   :header-rows: 1

   * - Gap
     - Between macros
     - Rows inside the halos
     - Derivation
   * - SRAM channel, bank 0 to bank 1
     - 16.004 um
     - 12.004 um, 168 um long
     - the flow's ``DATA_CHANNEL`` of 16.0 um around the centre line, each
       column snapped down to the site grid
   * - tag column to bank 0
     - 4.000 um
     - none
     - two halos of 2.0 um, so the gap carries only pin access and routing
   * - between tag macros
     - 3.98 to 4.03 um
     - none
     - the halos of the two macros meet
   * - west edge of the core to the tag column
     - 21.708 um
     - 19.708 um, beside the 56 um column
     - 38.34 um above and below the column
   * - bank 1 to the east edge of the core
     - 40.358 um
     - 38.358 um
     -
   * - data columns to the north edge of the core
     - 14.226 um
     - 12.226 um over the columns
     - at least 14 um, so every row gets taps

The channel is sized by cells, not by tracks. Its 16.004 um offer about 444
vertical M3 tracks (0.036 um pitch), 333 on M5 (0.048 um) and 250 on M7
(0.064 um) before straps, against the 256 line write nets and the address and
control nets that run along it. Placement is not fenced, so no region below
is enforced. The placer puts each unit near its pins and macros, as
``doc/units.png`` shows for run 16's database (release 1.5; run 15 built the same).

Regions
^^^^^^^

.. code-block:: text

              north: miss_*, fill_* (x 38.6 to 71.1)   load_in_data (x 73.4 to 130.2)
   +-------------------------------------------------------------------------+
   |          14.2 um of rows over the columns: load-return stage 1 (east)   |
   +----------------------+-------+---------+-------+------------------------+
   | request register     | D0    |         | D1    | crossbar               |
   | replay buffer        | hi    |  SRAM   | hi    | check result register  |
 W | predictor      T1 x3 | R180  | channel | MX    | assembly register      |  E
   | check, miss    ----- |-------|  16 um  |-------| output queue           |
   |                T0 x3 | D0    |         | D1    |                        |
   | counters             | lo    |         | lo    |                        |
   | ring, scan           | MY    |         | R0    | load-return stage 2    |
   +----------------------+-------+---------+-------+------------------------+
              south: ring_*, scan_* (x 4.6 to 36.1)    load_out_data (x 73.4 to 130.2)

- The west region holds the flow from the request pins through the predictor
  to the check logic and the miss unit, beside the tag column.
- The east region holds the crossbar and the output stage, next to the
  ``quad_*`` pins.
- Load-return stage 1 sits in the rows above the columns, under the
  ``load_in_data`` pins, and stage 2 at the south end of the east region,
  over the ``load_out_data`` pins. Between them the bus runs about 170 um in
  a full cycle.
- The ring, the counters and the scan port buffers sit in the south-west
  corner, at the ring and scan pins.

Pins are placed by the same script, spread evenly over fixed stretches of each
edge on M4 (west and east) and M5 (north and south). The pin map by edge is in
the integration notes.

Timing budgets at SS
--------------------

The budgets below are the 850 MHz grade's, with the core clock at 1176 ps and
35 ps of setup uncertainty. Section Speed grades gives the 1000 MHz grade's.
External delays are measured from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``req_*`` input to its register, ``req_ready`` out
     - 1176 - 530 - 35 = 611 ps
   * - output queue through its read mux to ``quad_*``, ``quad_ready`` in
     - 1176 - 470 - 35 = 671 ps
   * - ``miss_*`` and ``fill_ready`` out
     - 1176 - 590 - 35 = 551 ps
   * - ``fill_*`` and ``miss_ready`` in
     - 1176 - 640 - 35 = 501 ps
   * - ``load_in_data`` in, ``load_out_data`` out
     - 551 ps each
   * - load-return stage 1 to stage 2, about 170 um
     - 1141 ps less setup
   * - PB path, RQ through predictor read and bank steering to data SRAM
       address
     - 1176 - 35 - 55 (derated SRAM setup) = 1086 ps, less the skew of the
       SRAM clock against RQ
   * - mispredict loop, tag capture through compare, flush and replay select to
       predictor write, valid bits and clock gate enables
     - 1176 - 35 = 1141 ps less setup
   * - ring ports on ``ring_clk``
     - 10,000 - 4,000 - 35 = 5,965 ps

The estimate of the PB path is 910 ps of data path. With the full 80 ps of
skew against it that leaves about 95 ps, and it is the first path to watch.
The choice between the line write and a lookup's read comes from registers
and reaches the address mux select early, so it adds nothing to this path.
The way bits of the data address were still the worst endpoint after the line
buffer went in (run record "First synthesis and the predictor size", section Fill line buffer).

The fill-hit mux adds one 2:1 level between the macro outputs and the capture
flops, about 20 ps after the 240 ps derated clock to output. The line buffer
drives the write pins of all four data macros and both banks' fill-hit muxes,
in a full cycle from a register. Hold buffers are kept off the way bits of
the data address. Both hold sessions of each ECO round mark the way bit nets,
back through their buffers to the last logic cell, dont-touch for the repair.
Every other SRAM input with a hold miss is buffered as long as setup stays
met. The SS session uses the kit's hold buffer ``HB4xp67`` (about 70 ps at SS)
and may not take setup below the ECO's 22 ps margin. The FF session, which
cannot see SS setup, uses ``BUFx2``, and each ECO round times SS setup again
after it.

The estimate of the mispredict loop is about 780 ps: 55 ps clock to output of
the tag capture flops, 140 ps for the four 21-bit compares, 90 ps for the
results and the choice of the failing lookup, 60 ps for the flush vector,
180 ps of fanout to about 130 valid bits and the replay pointers, and 250 ps
for the predictor write decode and the group clock gate enables. A miss
request is raised only while the miss unit is idle, a register, so it adds
no compare to the loop.

The quad outputs leave the queue flops through one AND-OR level of the one-hot
read mux, and the four handshake outputs through one gate with the
synchronized reset. Both sit inside their port budgets.

Setup is checked at SS and hold at SS and FF, in both modes, with 5% OCV and
10% derate on the SRAMs, whose views are typical only. SLVT cells are at most
25% of cells. Synthesis maps to RVT and LVT only, and SLVT cells come in
through timing repair (section Speed grades).

Speed grades
------------

From release 1.5 one layout is sold at two grades: 1000 MHz for a faster GPU
part, and the specification's 850 MHz. Both drop into the same slot, with the
same function, SRAMs, outline, ports, pin places and pin order. The layout is
built for 1000 MHz, and the 850 MHz sign-off times the same database with its
own constraints. Release 1.4's layout stays the lower-power 850 MHz part.

.. list-table::
   :header-rows: 1

   * - Item
     - 1000 MHz grade
     - 850 MHz grade
   * - Core clock period at SS
     - 1000 ps
     - 1176 ps
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - ``req_*`` in and ``req_ready`` out
     - 451 ps
     - 530 ps
   * - ``quad_*`` out and ``quad_ready`` in
     - 400 ps
     - 470 ps
   * - ``miss_*`` and ``fill_ready`` out, ``fill_*`` and ``miss_ready`` in
     - 502 ps, 545 ps
     - 590 ps, 640 ps
   * - ``load_in_data`` in and ``load_out_data`` out
     - 502 ps each
     - 590 ps each
   * - scan ports in ``func``, in and out
     - 450 ps, 400 ps
     - 530 ps, 471 ps
   * - ``ring_*`` on ``ring_clk``, all ports in ``shift``
     - 4 ns
     - 4 ns
   * - SRAM power for IR, 256x128 and 64x28
     - 3.53 mW and 0.95 mW
     - 3.0 mW and 0.8 mW

The 1000 MHz budgets of the request, quad, miss, fill and load-return ports
are the 850 MHz budgets' share of the cycle, rounded up to the next ps
(530 / 1176 x 1000 = 450.7, so 451 ps). The scan ports take the limits' 45%
and 40% of the period in ``func``, rounded up (530 and 471 ps at 850 MHz, 450
and 400 ps at 1000 MHz), so they do not follow the share rule (design review
G4). Uncertainty and the
derates do not scale, so the internal budgets shrink by more than the period.
The PB path to a data SRAM way bit has 1000 - 35 - 55 = 910 ps, and
``req_ready`` has 1000 - 451 - 35 = 514 ps from the clock edge. The
load-return bus still takes exactly two cycles. Both grades' periods and
budgets stand in one table, ``constraints/ttag_grades.tcl``, and the
constraints pick a grade by the variable ``GRADE``, which the flow sets to
1000 and each sign-off configuration passes in its modes.

The timing trial at placement decided how each class of path closes at
1000 MHz (run record "1000 MHz speed grade"). After sizing, every class met
the period on release 1.4's floorplan with RVT and LVT cells alone, so the
RTL, the pipeline and the hit latency of 7 cycles are unchanged. Three
classes are tight. Two start at the replay buffer's read pointer, whose
one-hot bits select every field of the head entry: the PB path to the data
SRAM way bits and ``req_ready``. The third is the mispredict loop from the
check stage registers to bank 0's predictor gate enables, whose clones are
clocked one gate delay early. On grade-1's tree stage database it took
868 ps of the 870 ps left to it, against the estimate of 780 ps in section
Timing budgets at SS, which was made at 1176 ps (design review G1).

SLVT cells are kept for the last picoseconds. Synthesis and the placement
stage use RVT and LVT only. From the clock tree stage on, timing repair may
swap a cell on a path below the setup margin to its SLVT twin, which has the
same footprint, so no cell moves. Such cells sit on long paths, but a shared
cell can also speed a short one. In the trial the buffer that drives bit 0 of
bank 0's data SRAM address became SLVT, which also sped the fill write's way
from ``u_miss.write_way``. The way bits take no hold buffer, so the hold
repair puts that delay on the write way's branch above the held nets (design
review G2). The tree stage's dummy loads on ``ring_clk`` may be SLVT too,
because the tree is built with the repair's cell list (review G3). The
project's SLVT check counts every SLVT cell on every database against the
specification's 25%.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 1000 ps or 1176 ps by grade, or any longer period up to 6.6 ns
     - 10 ns, asynchronous to ``clk``
     - held at 0
     - as above
   * - ``shift``
     - 10 ns
     - 10 ns
     - a ``clk`` port, 4 ns each way, and on ``ring_clk`` for chain 16
     - 4 ns each way on every port

The two clocks share no path except the ring handshake, predictor enable and
the reset synchronizers. Predictor enable and the handshake signals pass
two-flop synchronizers. The 96-bit snapshot crosses without one, qualified by
the acknowledge, since the core holds it stable from before the acknowledge
rises until the ring drops its request. Each crossing is bounded to one core
period of the grade (1000 or 1176 ps) with its hold check cut. In ``shift``
the paths from ``scan_en`` to the ring chain's SE pins get one shift period
for setup instead, and their hold is checked from a ``ring_clk`` edge.

Clock tree
^^^^^^^^^^

``clk`` has 7,535 flops, the ten SRAM clock pins and the clones of the 147
clock gates as sinks. Its tree is built by the flow's own script in the clock
tree stage (``flow/cts.tcl``), so that every flop is exactly one leaf cell
below a tap and every tap exactly four buffers below the clock port. Gated
and ungated flops then arrive together by construction, and the tree is
balanced by resizing its leaf cells and taps (``flow/clock_sizing.tcl``),
never by delay buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed at
   * - root
     - one ``BUFx16f``, driven by the ``clk`` port on the west edge
     - west of the tag SRAM column, about 19 um from the pin
   * - arm drivers
     - 4 ``BUFx16f``, each driving one level-1 buffer
     - 0.15 of the way from the middle of the level-1 buffers toward its own
   * - level 1, level 2
     - 4 and 16 ``BUFx16f``, each driving four of the level below; after
       routing, a buffer of an early branch may be made ``BUFx10``,
       ``BUFx8`` or ``BUFx5`` (trunk balance, below)
     - the middle of the four it drives
   * - taps
     - about 100 buffers, ``BUFx6f`` to ``BUFx16f`` by load, and after
       routing ``BUFx4f`` where all their sinks are early
     - the centroid of their leaf cells
   * - leaf cells
     - gate clones (``ICGx3`` to ``ICGx5``), flop leaves (``BUFx3`` or
       ``BUFx6f``) and SRAM leaves (``BUFx12`` or ``BUFx16f``)
     - the centroid of their flops, or the SRAM clock pin

Every cell is LVT. The steps of the stage are as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Settings
   * - gate clones
     - Each gate is split by location into clones of at most 12 flops, and a
       group whose half perimeter exceeds 25 um is halved again. Each clone
       is an ``ICGx5`` at its flops' centroid that drives them directly and
       keeps the gate's enable and test enable.
     - ``CTS_GATE_FANOUT`` 12, ``CTS_LEAF_SPAN`` 25, ``CTS_GATE_CELL``
   * - flop leaves
     - The ungated flops of ``clk`` are grouped the same way, and each group
       gets a ``BUFx6f`` at its centroid, the fastest of the kit's buffers at
       the load of 12 flops.
     - ``CTS_FLOP_FANOUT`` 12, ``CTS_FLOP_LEAF_CELLS``
   * - SRAM leaves
     - Each macro clock pin (25 fF) gets a ``BUFx12`` at the pin.
     - ``CTS_SRAM_LEAF_CELLS``
   * - taps
     - The leaf cells are split by location into 64 groups of equal count by
       halving along the longer side, and each group gets a tap at its
       centroid. Groups of equal count can straddle a macro column, so each
       leaf cell then moves to its nearest tap and each tap to its cells'
       centroid, three times, and a tap left with more than 10 cells is split
       by location in its place. Each tap is the weakest of its list with at
       most 3 fF of pin and half-perimeter wire load (0.172 fF/um) per unit
       of drive.
     - ``CTS_TREE_FANOUTS`` 4 4 4, ``CTS_TAP_PASSES`` 3,
       ``CTS_TAP_MAX_CELLS`` 10, ``CTS_TAP_CELLS``, ``CTS_TAP_MAX_CAP`` 48
   * - trunk
     - Each four tap places that are neighbours in the halving order share a
       level-2 buffer, and each four of those a level-1 buffer. Each
       level-1 buffer has an arm driver of its own near the middle of the
       four, and the root drives the four arm drivers from halfway to the
       pin, or the nearest free point. No clock wire then carries more than
       one arm. In run 8 one root at the middle, fed straight from the pin,
       read 78 ps at SS at its input and 66 to 73 ps at its arms' ends.
     - ``CTS_TRUNK_CELL``, ``CTS_ROOT_CELL``, ``CTS_ARM_OFFSET`` 0.15
   * - ring clock
     - ``ring_clk`` drives the 106 flops of the ring, all in the south-west
       corner, on a tree of the tree builder (``BUFx12``).
     - ``CTS_BUFFERS``, ``CTS_CLUSTER_SIZE`` 24, ``CTS_CLUSTER_DIAMETER`` 40
   * - macro keep-out
     - A trunk buffer, arm driver or the root within 5 um of a macro is
       moved to the nearest point in the core that is 5 um from every macro,
       looking through at most two macros' boxes, since the short row
       segments beside a macro's halo reach the grid through few vias (run
       record "Static IR drop", section Run 8). Taps stay with their cells.
     - ``CTS_MACRO_KEEPOUT`` 5
   * - balance by size
     - The new cells are legalized first, so that the balance times them
       where they stay. Then up to five rounds on placement parasitics with
       clock wires as M5. A
       leaf whose latest sink is more than 8 ps after the median leaf takes
       the next faster size, or its tap does when the leaf is at its fastest.
       A leaf whose latest sink is more than 20 ps before the median takes
       the next slower size, and so does a tap whose sinks are all that early
       and none of whose leaves moved.
     - ``CTS_BALANCE_ROUNDS`` 5, ``CTS_SIZE_LATE`` 8, ``CTS_SIZE_EARLY`` 20
   * - scan reorder, repair
     - The chains are ordered again by tap (see Scan), the constraints are
       read again on the built tree, input port buffers are sized for their
       loads, and design and setup are repaired with 10 ps of margin. Hold
       is left to the ECO.
     - ``PORT_BUFFER_CELLS``, ``PORT_BUFFER_CAP`` 5, ``SETUP_MARGIN``
   * - routed balance, ECO round 1
     - On extracted parasitics, ahead of the round's setup and hold repair,
       two passes of a trunk balance and then the size balance. The trunk
       balance makes a level-1 or level-2 buffer or a tap one size weaker
       while its earliest sink, gate pins counted, lies more than 60 ps
       before the tree's latest sink and its own latest sink more than 10 ps
       before it, and takes back any step whose slew at SS passes 50 ps; a
       buffer that was made weaker and holds the latest sink is made
       stronger again. The size balance is the tree stage's, with 14 ps late
       and 20 ps early, three rounds, under the same slew limit. The resized
       cells are legalized and their nets routed again.
     - ``ECO_TRUNK_SIZES``, ``ECO_TRUNK_WINDOW`` 60, ``ECO_TRUNK_ROOM`` 10,
       ``ECO_TRUNK_SLEW`` 50, ``ECO_TAP_WEAKEST``, ``ECO_BALANCE_ROUNDS``
       3, ``ECO_SIZE_LATE`` 14, ``ECO_SIZE_EARLY`` 20
   * - ECO round 2
     - Leaves the clock alone, so that its hold repair at SS and FF sees the
       clock as routed and extracted. Cells beside its new cells keep their
       clock wires.
     -

The tree stage balances on placement parasitics with clock wires as M5. In
run 12, release 1.3's first full run, routing made three arms 6 to 14 ps
faster than that estimate at their level-2 outputs and the east arm only 0.2
to 3.1 ps faster, so the north-west arm's taps drove about 20 ps before the
east arm's, at their weakest size, and the skew read 79.7 ps. No leaf or tap
size takes back a whole arm, hence the trunk balance after routing (run
record "Clock tree skew", section Release 1.3: the trunk balance).

Each size list holds only sizes that get faster step by step at their load,
and none that breaks the 60 ps clock-pin slew limit at SS. An ``ICGx2`` clone
of 12 flops rises in 65 to 76 ps at SS and a ``BUFx4`` SRAM leaf in 83 ps, so
neither is listed. ``BUFx4``, ``BUFx8`` and ``BUFx24`` are slower than the
size below them at these loads and are left out too.

A gate clone's clock pin arrives one gate delay, about 39 ps at SS for 12
flops, ahead of its flops, and counts as a sink of the skew target, so the gate
pins are the earliest sinks. The enable of a clone is therefore timed against
a clock that is one leaf delay early, and its setup (52 to 54 ps at SS) is
about twice a flop's. Under one tap the mispredict loop then has
1176 - 35 - 54 - 41 = 1046 ps to a clone enable.

Skew budget
^^^^^^^^^^^

The requirements' 80 ps is taken as the spread of the late rising arrival over
every ``clk`` sink at SS, with extracted parasitics: the flops, the SRAM clock
pins and the gate clone pins. Releases 1.1 to 1.3 aim at 70 ps, so that 10 ps stay
in hand. A gate pin arrives one clone delay ahead of its flops, so the
earliest sinks are gate pins and the latest are flops, and the 70 ps are
shared out as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - ps
     - Source
   * - latest leaf past the median leaf
     - 8
     - ``CTS_SIZE_LATE`` (14 in the ECO, ``ECO_SIZE_LATE``, where the
       trunk balance sets the window)
   * - a clone of 12 flops, its pin to its flops
     - 39
     - ``ICGx5`` at 12 fF, SS
   * - the earliest taps below the median
     - 15
     - the tap outputs' spread on the trials
   * - routing after the last balance
     - 8
     -
   * - total
     - 70
     -

Run 10, release 1.1, read 61.4 ps on its routed and extracted database, with
gate pins from 194.8 to 217.0 ps, register pins from 213.4 to 256.2 ps and
SRAM pins from 238.9 to 249.6 ps (run record "Clock tree skew", section
Routed result of run 10). Run 9's tree stage had read 61.8 ps on placement
parasitics and its routed database 67.1 ps, so routing can take most of the
8 ps share. The balance never adds a cell, so the latest sink sets the top
of the window only through the sizes of its leaf and tap. Run 13, release
1.3, read 60.0 ps with the trunk balance after routing: gate pins from 201.3
to 224.2 ps, register pins from 218.4 to 261.3 ps and SRAM pins from 246.7 to
254.7 ps (run record "Whole sign-off", section Run 13), where the same
balance had left 60.2 ps before the ECO's repair and route.

Insertion delay
^^^^^^^^^^^^^^^

The latest sink is a flop behind a gate clone, and its clock passes six
cells. On run 10 at SS they share the 256.2 ps as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - ps
   * - port to the root's input (about 19 um)
     - 11.6
   * - root
     - 28.5
   * - arm driver, level 1 and level 2, with their wires
     - 130.7
   * - tap, with its input wire and the wire to the clone
     - 41.2
   * - gate clone
     - 41.2
   * - gated net to the flop
     - 2.9
   * - total
     - 256.2

The release aims at 280 ps at most. Each stage from the root to the tap
costs about 40 to 47 ps with its wire, and together they take 212 of the
256 ps,
so only fewer stages or shorter arms would take much more off it.

Clock gating
^^^^^^^^^^^^

Clock gates are ``ICGx1`` cells behind ``ttag_clock_gate``, with the test enable
on ``scan_en`` so that every flop shifts in ``shift``. Their enables come from
registers or from the mispredict loop, inside its budget. The clock tree stage
replaces each by its clones.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - predictor entries, one gate per set of each bank
     - 128
     - a write to the set, or the reset
   * - replay entries
     - 8
     - an append to the entry
   * - check result register, assembly register
     - 2
     - a lookup at CK, a check result, each without a stall
   * - three output queue entries
     - 3
     - a push to the entry, or the reset
   * - capture registers of the two tag banks and the two data banks
     - 4
     - a lookup in RD in the bank
   * - line buffer, low and high halves
     - 2
     - the miss unit waiting for beat 0 or beat 1
   * - total
     - 147
     -

Each half of the line buffer loads ``fill_data`` in every cycle in which the
miss unit waits for its beat, and its last load is the accepted beat. The
enables then come from the state register alone, not from ``fill_valid``.

Scan
^^^^

``SDFHx1`` flops are swapped in for ``DFFHQNx1`` by an OpenDB script after
global placement (``flow/scan_swap.py``). The flops map only to
``DFFHQNx1`` in synthesis, since ``DFFHQx4`` has no scan twin. They are
stitched by location in the scan stage (``flow/scan_stitch.py``) and ordered
again by clock leaf after the clock tree (``flow/scan_reorder.py``).

- Chains 0 to 15 hold the 7,535 flops of ``clk`` (``SCAN_CHAINS_CLK`` 16).
  7,535 = 16 x 470 + 15, so chains 0 to 14 hold 471 flops and chain 15
  holds 470. Chain 16 holds the 106 flops of ``ring_clk``: S (98), U, the
  three handshake flops and the two synchronizers. No chain crosses domains,
  so no lockup latch is needed.
- At stitching, the ``clk`` flops are cut by x into 16 strips of equal count,
  and each chain runs north up the west half of its strip and back south, so
  both of its ends lie near the scan ports on the south edge.
- After the tree, the ``clk`` leaves are walked along a serpentine of
  horizontal bands from the south-west corner. The band count, from 2 to 40,
  is the one with the shortest scan wire. Within a leaf each gate clone's
  flops are taken together, nearest first, and untangled by 2-opt. The one
  sequence is cut into 16 chains of the lengths above, so a scan input mostly
  takes its data from a flop on its own leaf and needs no hold buffer. The
  ring chain keeps its stitched order. In run 5, 226 of 7,624 links crossed
  leaves, against 2,706 before the reordering, and scan-input hold buffers
  fell from 3,423 in run 3 to a few hundred (run record "Scan, clock tree and routing", section Run 5).
- No chain ends on a synchronizer's first stage. Such a flop is moved one
  place up its chain, so an unsynchronized crossing never reaches a scan
  output.
- The scan flop has only QN, and each SI takes the previous flop's QN, so the
  data inverts at every flop. A chain of odd length (471) delivers the
  complement of what was shifted in, and one of even length (470 and 106)
  delivers it unchanged.
- Each scan port has a ``BUFx2`` beside its pin (``SCAN_PORT_BUFFER``).

A full load of the longest chain takes 471 shifts, 4.71 us at 100 MHz, and
the ring chain's 106 shifts run in parallel on ``ring_clk``. The chain order is
a hand-off view.

Power grid and IR drop
----------------------

Static IR drop scales with current, so the requirements' limit of 3% at 1.25
times power-virus power is 3% / 1.25 = 2.4% at the power-virus power that
sign-off simulates. At 0.70 V that is 16.8 mV on each rail.

Signals use M1 to M7 (the router M2 to M7), and M8 and M9 carry power only.
``flow/pdn.tcl`` builds one grid over the core and connects the macros to it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Placement
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.54 per net
     - on every row edge, VDD and VSS alternating
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4
     - VDD and VSS pair, 0.3 um from the core edge
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - VDD and VSS pair, 0.513 um from the core edge
   * - M7
     - vertical
     - 0.544
     - 4.856
     - 10.8
     - VDD and VSS 5.4 um apart, 1.0 um from the core edge
   * - M8
     - horizontal
     - 1.6
     - 3.4
     - 10
     - VDD centred at y = 2.5 + 10k um, VSS at 7.5 + 10k um, in die
       coordinates
   * - M9
     - vertical
     - 1.6
     - 3.4
     - 10
     - VDD centred at x = 2.5 + 10k um, VSS at 7.5 + 10k um

The M5 and M6 pitch of 5.4 um is 20 rows and the M7 pitch 40 rows. Via stacks
connect M1 to M2 along the rails, M2 to M5 through V2 to V4 at every crossing
of a rail and an M5 strap, and each layer to the next from M5 to M9 at every
crossing. Two via arrays are set by hand. M6 to M7 takes a cut pitch of
0.34 x 0.08 um, because the tool's own V6 arrays break the deck's 45 nm cut
spacing, and M8 to M9 a cut pitch of 0.114 um, because the default V8 arrays
under the wide M9 straps fail the GDS wire check. The SRAM supply pins are M4 bars,
and a grid of its own over each macro connects them to the M5 straps that
cross it.

The bumps lie on a 50 um checkerboard, VDD and VSS alternating, the first VDD
bump centred at (25, 25) um from the die's lower left corner
(``flow/bumps.py``). A bump is placed where its 16 um square fits inside the
die, so the 134.460 x 186.570 um die holds 12 bumps at x = 25, 75, 125 and
y = 25, 75, 125, 175, six of each rail. The M8 and M9 pitch of 10 um is a
fifth of the bump pitch, and the straps are set in die coordinates, so that
every bump has one strap of its own net 2.5 um from its centre (fully under
the square) and a second at the square's edge. The bump becomes a pin on each
strap of its net that it covers, and sign-off feeds each landing at five
points along the strap, spread over 12 um under the square
(``signoff/ttag.toml``, section ``[power]``).

- The VDD bumps at x = 125 um land on one strap only (x = 122.5 um), since
  the next VDD strap (x = 132.5 um) lies beyond the core's east edge at
  x = 132.30 um. Every other bump lands on two, so VDD has 10 landings and 50
  feed points and VSS 12 landings and 60 feed points.
- The VSS straps under the north row of bumps (y = 175 um) end at about
  y = 178.3 um, so their feed points run from 169.0 to 177.8 um.

Run 7's worst drop was 10.66 mV (1.52%) on VDD and 9.59 mV (1.37%) on VSS at
45.5 mW, with 36% of the limit to spare, so no hot spot needed straps, vias
or a clock buffer moved. The worst pins lie in the east region between bumps
of their rail, not in the SRAM channel (run record "Static IR drop"). Hot spots are cleared
with straps, vias and clock-buffer placement, never by cutting activity or the
clock.

SRAM power
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Required for IR
     - Kit Liberty at 850 MHz
   * - ``fakeram_256x128``
     - 4
     - 3.0 mW
     - 2.42 mW
   * - ``fakeram7_64x28``
     - 6
     - 0.8 mW
     - 2.42 mW
   * - total
     - 10
     - 16.8 mW
     -

Both kit Liberty files charge 1.345 pJ on each clock transition, rising and
falling (2.29 mW at 850 MHz), plus 128.9 uW of leakage. Sign-off adds
``macro_mw`` on top, and no non-negative addition brings the 64x28 macro down
to 0.8 mW (review finding R7). So sign-off reads run-time copies of both
Liberty files, made by a script under build/, with the internal power and
leakage groups removed and the timing unchanged, and the locked ``macro_mw``
gives 3.0 and 0.8 mW. Sign-off also charges each SRAM with the switching of
the nets that it drives (run record "Whole sign-off", section Misses), so its figure for
the ten macros lies a little above 16.8 mW.

The worst drop was expected under the data macros and the channel, where the
crossbar, the predictor and the load-return flops switch beside them. The
power-virus run is the testbench's ``workload`` run.

Power-virus window
^^^^^^^^^^^^^^^^^^

The window lies between FIGUREs ``virus_start_ns`` and ``virus_end_ns`` of the
``workload`` run, after the warm-up and the throughput window. Its traffic:

- pairs of correctly predicted hits with lookup 0 in one bank and lookup 1 in
  the other, one accepted in every cycle with ``quad_ready`` high, so one quad
  leaves in every cycle
- all 16 lanes active, with memory contents chosen so that the texel data
  inverts from each pair to the next
- misses one in 32 cycles or fewer, each on lookup 0 of a pair whose lookup 1
  hits in the other bank, and each answered at once: ``miss_ready`` high,
  beat 0 at the first edge with ``fill_ready`` and beat 1 at the next
- the load-return bus inverting every bit in every cycle

A miss then spins as below. P0 is the pair with the missing lookup M and its
hit N, and P1 and P2 follow it. M misses at CK in cycle t, ``miss_valid`` is
high in cycle t+1 and taken at its end, and the beats are accepted at the ends
of cycles t+2 and t+3, so the line buffer is full in cycle t+4, when PB
reissues P0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - PB
     - Bank of M
     - Other bank
     - CK
   * - t-2, t-1, t
     - P0, P1, P2
     - read
     - read
     - M misses in t and flushes P0 to P2
   * - t+1, t+2, t+3
     - P0, P1, P2
     - read
     - read
     - M misses again in t+3
   * - t+4
     - P0, fill hit
     - line and tag row written
     - N read
     -
   * - t+5, t+6
     - P1, P2
     - read
     - read
     - P0 completes in t+6
   * - t+7
     - P3, from RQ
     - read
     - read
     - P1 completes

Every data macro and every tag macro is enabled in every cycle, and the write
shares its cycle with N's read. The window has one limitation, which the
testbench prints and the run records state. No quad passes CK in cycles t to
t+5, so the crossbar and the output carry no quad for six cycles of each
miss. The spin also reads P0, P1 and P2 twice, with a period of three, so the
read data cannot invert in every cycle: P0 follows P2, whose data it equals,
in cycles t+1 and t+4. With one miss in 32 cycles, at most 6 of every 32
cycles carry no quad. ``make virus-enables`` shows from the window's activity
file that every data macro is enabled in every cycle of it, and that the
window switches at least as much per cycle as the throughput window.

Verification
------------

The testbench drives and watches only the ports. It checks every quad (ID,
lanes, data and order) and every miss address against a reference that serves
the lookups one at a time in acceptance order, the valid/ready rules of every
port, the load-return delay, and that no port transfers in a reset or the tag
clear. Every run prints FIGURE ``hit_latency_cycles``, the worst latency of its
correctly predicted hit pairs, against the limit of 9. The fill cases below
follow the line buffer rules and the fill timing table of the interface note.
They were written into the runs at the same time as the RTL change, and their
results are kept in the function run record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it covers
   * - ``+test=workload``
     - Warm-up, then the throughput window (FIGURE ``hit_quads_per_kcycle``,
       1000 quads in 1000 cycles), then the power-virus window above between
       FIGUREs ``virus_start_ns`` and ``virus_end_ns``, with its limitation
       printed (R1, R4, R12)
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic with misses, evictions, one-bank pairs and lane masks,
       random ``quad_ready``, ``miss_ready`` and fill timing, so stalls reach
       CK (R3), and a ring capture in mid-traffic
   * - ``+test=replay +seed=3``
     - Sets overfilled to mis-train the predictor, bursts with RQ kept full
       (R2), then the predictor disabled with the exact split checked (R10)
   * - ``+test=fill_race +seed=4``
     - Lookups to a line around its write, with fill delays of 0 to 5 cycles
       and gaps of 0 to 2 cycles between beats (R11). A stall starting in each
       cycle from beat 1 to the write, the write inside a stall, lookups to
       the victim's old line just before and after the write, a second lookup
       to the missing line, and a one-bank pair and an empty pair around the
       write, each at its exact latency where the interface note gives one
   * - ``+test=predictor +seed=5``
     - Predictor enable cleared and set through the ring in mid-traffic, then
       the exact split checked (R10). A fill hit with the predictor disabled
       and the victim in way 2, with its quad at the fill-hit latency and the
       three counters exact (R13). From release 1.4 the run goes on with
       ``predictor_hold``: entries trained with the enable at 1 and met with
       it at 0 by a hit in way 0 or 2 or a miss, then shown kept by spaced
       lookups with exact counts; every entry trained and then cleared by a
       core reset with the enable at 0; a core reset right behind a lookup;
       and the enable raised under traffic (sum and miss count only)
   * - ``+test=core_reset +seed=6``
     - Core reset alone (64 cycles) with a miss not yet accepted, accepted,
       in each cycle from beat 0 to the write, and at a random moment (R6),
       the tag clear, and a pair offered in the first cycle of ``req_ready``
   * - ``+test=ring_reset +seed=7``
     - Ring reset alone (6 cycles) and in each of the 8 ring cycles of a
       capture. Updates at release edges 1 and 2 are ignored and a capture at
       edge 3 is honoured.
   * - ``+test=both_resets +seed=8 +random_start``
     - Random start state (with Verilator's random initial values) and traffic
       before the first reset, then both resets together at minimum length,
       three times in mid-traffic with a miss and a capture in flight
   * - ``+test=capture_reset +seed=9``
     - Shifts one, two and three cycles after a capture while the counters are
       not zero (invalid and empty, and a pattern shifted in on ``ring_in``
       comes out intact 98 shifts later), a core reset in each of the 8 ring cycles of a capture followed by
       a fresh valid capture, a capture during a 400-cycle core reset
       (invalid), and a capture across a fill hit with the three counters
       exact. It then runs the edge cases of the interface note after a
       fresh core reset: junk on ``fill_valid`` while ``fill_ready`` is low,
       one predictor entry read and written in one cycle, a lookup reissued
       behind a mispredict on its entry, a second capture during a
       handshake and a shift that drops it, ring commands at one edge, and
       transfers at edges k and k+1 of a core reset
   * - ``+test=lanes +seed=10``
     - Empty pairs, lanes in both masks and in neither, invalid lookups with
       junk fields, one-bank pairs and pairs on one line
   * - ``+test=spaced +seed=11``
     - One pair at a time, with a predictor model from the rules above. Sets
       hold seven lines over all four entries, so entries are overwritten and
       mispredicts fall in ways 1 to 3. A correctly predicted pair must take
       exactly 6 cycles (7 in one bank), any other longer, and the three
       counters are read exactly at each checkpoint. It ends with a pass with
       the predictor disabled.

.. list-table:: Measured on the RTL before the line buffer, which changes none of these
   :header-rows: 1

   * - Case
     - Result
   * - correctly predicted hit pair, two banks
     - 6 cycles
   * - correctly predicted hit pair, one bank
     - 7 cycles
   * - pair with no valid lookup
     - 6 cycles
   * - single lookup that mispredicts once (not a latency case)
     - 9 cycles
   * - hit pairs in both banks, back to back
     - 1000 quads in 1000 cycles

The ring timing figures in the interface note come from directed simulation of
the ring with the core running at 850 MHz and slower.

What the testbench cannot see:

- It sees only the ports, so the R2 case (a flush during replay with a pair in
  RQ) is made very likely by the traffic but not shown to occur. The R11 case
  (the marked lookup reaching CK in the hold cycle) follows from a directed
  stimulus by the rules, one idle cycle between the beats of a lone miss, but
  only its outcome is seen. The pipeline model reaches the R11 case as a cover
  point. For R2 it reaches a flush while entries wait to be reissued, but its
  cover does not require a pair waiting in RQ, so the R2 case itself is shown
  by neither.
- With the predictor enabled and traffic pipelined it checks only the sum of
  hits and mispredicts, and the miss count. The split is checked exactly in
  ``+test=spaced`` and with the predictor disabled.
- Snapshots taken in mid-traffic are checked against bounds only. Snapshots
  taken with the block idle are checked exactly.
- The random-start run does not check the ring before its first reset.
- It cannot show that every data macro is enabled in every cycle of the
  virus window. ``tests/activity/check_virus_enables.py`` (``make
  virus-enables``) reads the data SRAM chip enables of the workload run from
  its activity file. Under the first plan's fill rule the data SRAMs of bank 0
  were enabled in 90.0% and those of bank 1 in 85.0% of the window's 2,551
  cycles, because the reissued missing lookup waited in PB while its own fill
  beat held its bank. The line buffer rules remove that idle cycle, as the
  spin table above shows.

Four-state check
^^^^^^^^^^^^^^^^

A short Icarus simulation of the RTL in four states, in ``tests/xcheck``,
resets the block and fails if any control output is unknown after the reset
and the tag clear. Run with ``rst_n`` held unknown (``--unknown-reset``) it
fails, as it must.

``make scan-check`` traces every scan chain in the scan-inserted netlist and
shifts a flush pattern through each, and ``make check-floorplan`` holds the
stitched placement to the floorplan and scan targets. Both fail on a broken
input (a swapped scan input, a pin on the wrong edge).

Counter proof and failing inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Saturation needs 2^31 increments or more, so no simulation reaches it.
``make formal`` proves the counters module by k-induction (SymbiYosys,
smtbmc with Z3) with its increments free: 21 assertions (no wrap, an exact
increment below 2^32 - 1, held there, reset and snapshot rules, for each of
the three counters) and 10 covers. ``make formal-failonce`` runs the same
proof on release 1.1's wrapping counters, kept under ``tests/cases``, and
requires the wrap, saturate and hold assertions to fail. ``make
bench-failonce`` builds the bench with release 1.1's ring, also under
``tests/cases``, requires ``ring_reset_update`` to fail with the S[1] reset
value message, and then requires it to pass on the RTL. All three run in CI.

Protocol models
^^^^^^^^^^^^^^^

The miss and fill exchange and the PB, RD and CK pipeline were checked with
two Murphi models before the RTL, at the smallest size at which requests
collide, and checked again with the line buffer rules before the RTL change.
``make model`` generates each verifier with Rumur on two threads, compiles it
with ``-O2 -mcx16`` and fails when a model reports an error or runs past five
minutes. The pipeline model runs twice, with predictor enable at 1 and at 0.

.. list-table::
   :header-rows: 1

   * - Model
     - What it checks
     - States
     - Run time
   * - miss and fill messages
     - no stale line written, one miss outstanding, a beat only while the
       block waits for one, return to idle from every state, with a core reset
       at any point, including between beat 1 and the write
     - 48
     - below 1 s
   * - pipeline, predictor enabled
     - data of every completed lookup, completion in request order, no lost or
       repeated lookup, no line in two ways, one user of each bank in each
       cycle, the tag row kept with a miss unchanged until its write, the
       write within two cycles of beat 1, every fill hit a correctly predicted
       hit and never in a flush cycle, only the head marked, counts against a
       reference served in order, no stuck state
     - 1,387,801
     - 48 s
   * - pipeline, predictor disabled
     - as above, plus the exact hit and mispredict split, no mispredict of a
       lookup with a carried way, and every pair completes from every state
     - 1,368,327
     - 176 s

The run times are from one ``make model`` on two threads, which took 4 min 1 s
with the builds. Most of the disabled run is the liveness proof, which runs on
one thread.

The pipeline model is cycle-accurate for PB, RD and CK. It holds the tag rows
and data rows of both banks, the predictor with the entry each lookup read,
the replay buffer with head, read and tail and the mark, the request register,
and the miss unit with its line buffer, write choice and one-cycle hold.
Stalls, ``miss_ready`` and fill beats are free inputs in every cycle, and the
pairs are chosen freely as they are accepted. Cover points confirm that every
case of interest is reached, among them: a fill hit, a fill hit beside a
lookup in the other bank, the write in a stall cycle, with PB empty, beside an
empty pair and beside a lookup in the other bank only, a line that waits two
cycles, a stall that flushes a fill hit, the marked lookup flushed in the hold
cycle, a miss raised in the first idle cycle after a write that waited two
cycles (``miss_valid`` five cycles after beat 1), a second lookup to the
missing line, a flush while entries wait to be reissued, and six entries in
the replay buffer.

What the models leave out, to stay below five minutes:

- One set per bank, two ways, four lines (three sharing the set of bank 0, one
  in bank 1), one predictor entry per bank, and three pairs per run. Three
  pairs hold at most six lookups, so the bound of six replay entries rests on
  the argument under Check, flush and replay, not on the model.
- XB and the output queue. The stall is a free input rather than a
  function of output occupancy, and lanes and word indices are not modelled,
  since every lane of a lookup reads the same line.
- The line capture of a fill hit is taken in its PB cycle from the line
  buffer, so the buffer's contents through RD are not checked. The next beat
  cannot arrive before edge n+5.
- The core reset and tag clear in the pipeline model. They are in the message
  model, which has no pipeline.
- Predictor enable changing within a run, and the register ring. With enable
  at 0 the model keeps no predictor contents, since nothing reads them, and
  checks only the write ports.
- Replay pointers are kept relative to the head, so pointer wrap is not
  checked.
- Progress is checked as reachability of completion from every state, not
  under a fairness assumption, and only with the predictor disabled. With it
  enabled the run checks for stuck states only. Every lookup that fails
  carries a way or a mark into its reissue, so progress does not depend on
  the predictor, and the disabled run is the one in which a lookup without a
  carried way keeps reading one way.

The models forced or confirmed these decisions, all stated in the rules above.
The first five were run on the current models by changing one constant, the
fifth without its cover of hits with a found way, which it cannot reach. The
last two come from the first version of the pipeline model and were not run
again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change tried
     - Result
   * - miss released with its write (no hold)
     - The marked lookup reads the row in the cycle before a write that takes
       a free cycle (an empty pair in PB), reaches CK just after the write,
       finds no miss outstanding and fetches its line a second time. One
       cycle of hold is enough, since every stale read reaches CK by then.
   * - missing lookup without the victim as its carried way, predictor
       disabled
     - The fill hit of a line placed in way 1 reads way 0, mispredicts at CK
       and is flushed with every younger lookup (R13).
   * - no fill hit, so the write waits for a cycle free of its bank
     - A lone missing lookup followed by a one-bank pair in its bank keeps the
       bank busy in every cycle of the spin, and the complete line waits a
       third cycle in the buffer. Without a stall it waits for ever.
   * - memory side not reset with the core
     - A beat of the dropped miss is on the fill port when the tag clear ends.
   * - no carried way after a mispredict, predictor disabled
     - A second lookup to a line placed in way 1 reads way 0 forever, and its
       pair never completes (the liveness proof fails).
   * - lookup counted at every failing check
     - A lookup that misses again during its own fetch is counted twice, and
       the miss counter exceeds the miss requests.
   * - predictor disabled, reissued lookups reading the predictor
     - A lookup flushed by an older miss reads the new predictor entry when
       reissued and counts a hit where the reference counts a mispredict. So
       with enable at 0 every lookup without a carried way reads way 0.

Four claims of this note rest on the models. The predictor never takes two
writes to one bank in one cycle. The tag row kept with a miss always equals
the row in the macros when the miss is raised and when it is written, so no
write can come between them. A complete line never waits more than two cycles
for its write. A fill hit never shares its PB cycle with a flush.

Spare cells
-----------

From release 1.3 the base carries spare cell groups, so that a fix found
after masks can be made in metal alone. The function is release 1.2's. The
groups are placed at the floorplan stage, before any standard cell, and every
later stage works around them.

Fixes to serve
^^^^^^^^^^^^^^

The groups are sized for the small fixes that a control block like this one
needs after masks. A fix as large as ECO 1 (109 cells over 32-bit counters)
is out of their reach and would be a new base.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells that serve it
   * - inverted or gated enable (a clock gate's enable, a write enable)
     - ``INVx2``, ``NAND2x1`` or ``AND2x2``, ``NOR2x1`` or ``OR2x2``
   * - an added term in a counter's or a ring register's next state
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, and ``XOR2x2``
       for one bit of an increment
   * - an extra AND or OR term in a control path (a ready, a valid, a
       replay condition)
     - ``AND2x2``, ``OR2x2``, or a NAND2 or NOR2 with an inverter
   * - a flop for a one-cycle delay
     - ``SDFHx1`` (the chains' own flop)
   * - a weak driver on a long net
     - ``BUFx2``

A fix on the path to a data SRAM way bit may take no hold buffer (section
Clocks, modes and scan), and it cannot take a logic level either. Release
1.2's worst setup path (+26.1 ps at SS) ends at ``addr_in[1]`` of a data
SRAM, and one ``AND2x2`` from the nearest channel group costs that path 50 to
80 ps including the wire (design review, SP3). Such a fix can only rewire
existing gates, or it needs a new base. The metal-only ECO that follows this
release cannot add a cell of any kind, so a fix elsewhere that needs hold
delay uses the group's ``BUFx2`` or an inverter pair.

Group contents
^^^^^^^^^^^^^^

Every group is the same 21 cells in two abutting rows. Gates are RVT, which
leaks least. The flops are the LVT ``SDFHx1`` of the chains, so that a spare
flop has the clock-to-output and setup of the flops beside it.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Width
   * - lower
     - 2 ``SDFHx1_ASAP7_75t_L``, ``AOI22x1``, ``OAI22x1``, 2 ``TIELOx1``
     - 4.104 um
   * - upper
     - 3 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
       ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``BUFx2``, 2 ``TIELOx1``
     - 4.644 um

A group covers 2.362 um2, and 28 groups 66.1 um2, which is 1.0% of release
1.2's 6,440 um2 of standard cells, inside the 0.5% to 2% that the plan
allows. The 588 cells bring the placed count from about 46,960 to about
47,550.

Placement
^^^^^^^^^

A metal-only fix must reach its spare through short wires, so every cell of
the function must stand within 30 um of a group's centre. The groups stand in
columns over the three regions where standard cells are placed, each column
cut into six rows of groups, 30.4 um apart (182.25 um / 6).

.. list-table::
   :header-rows: 1

   * - Region
     - Width of rows
     - Columns
     - Groups
   * - west of the data columns
     - 38.34 um (x = 2.16 to 40.50)
     - 2, at x = 11.7 and 30.9
     - 10, since two targets of the east column fall on the tag macros
   * - SRAM channel
     - 12.00 um (x = 61.22 to 73.22)
     - 1, at x = 67.2
     - 6
   * - east of the data columns
     - 38.36 um (x = 93.94 to 132.30)
     - 2, at x = 103.5 and 122.7
     - 12

Columns are at most 20 um apart (``SPARE_PITCH_X``) and rows 32 um
(``SPARE_PITCH_Y``), so that no site lies farther from a group than half the
diagonal of a 20 x 30.4 um cell, 18.2 um, away from the tag column. Beside
the tag column and in the rows over the data columns the distance grows,
and the floorplan stage stops if any site lies farther than 27 um
(``SPARE_REACH``), 3 um inside the 30 um that is checked on the final
database. The trial floorplan read 24.4 um, at (40.2, 116.2) north-east of
the tag column. A group is placed on the free pair of rows nearest its
target, away from taps and macro halos.

The channel holds the data SRAMs' address, way-bit and write-data logic and
is the densest region. Its six groups take 14.2 um2 of its 2,016 um2 and stand
on its centre line, 3.7 um from either halo. In release 1.2 the cells of the
worst setup path sat on that centre line around y = 108 um, where g13 now
stands. The groups are fixed before global placement, so the placer puts
that logic around them; the release run's SS setup at the SRAM address pins
shows what it cost.

Inputs, outputs and clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^

- Every input is tied low by one of the group's four ``TIELOx1``, each
  serving 8 to 13 pins within 5 um. A tie net is named after its tie cell
  with ``_low`` appended, since Yosys cannot read a netlist in which a net
  and a cell share a name. Nothing in the group floats, and the
  gates rest at fixed states with no switching.
- Outputs are left unconnected. A fix connects an output to its loads and
  frees the inputs it uses from the tie net, in metal.
- Spare flops are not clocked. Their ``CLK``, ``D``, ``SI`` and ``SE`` are
  tied low, so they are no sinks of the tree. Skew, the latest sink, the
  chains and clock power are those of the function alone. The flow's own
  constraint check lets their 56 clock pins through as unclocked, and no
  other.
- A fix that uses a spare flop on ``clk`` connects ``CLK`` to the nearest
  flop leaf net (one of the ``clkbuf_flop_*`` nets, at most 12 flops). For
  groups g05 and g09 in the north-west that leaf lies 22 to 23 um away, and
  the wire delays the leaf's 12 flops by 4 to 5 ps, with the spare about
  8 ps after them. That leaf sat at 233 ps in release 1.2's window of 194.8
  to 256.2 ps, so skew and the latest sink stay inside 70 and 280 ps.
- A spare flop on ``clk`` joins the ``clk`` chain that passes nearest, with
  ``SE`` on ``scan_en``. If that chain then holds two flops more than the
  shortest, the fix hands the last flop of the longer chain, next to the
  scan outputs on the south edge, to a neighbouring chain, so the 16 chains
  stay within one flop of each other. The shortest chain of release 1.2 lies
  in the north-east corner only, so joining it from the south-west would
  cost two scan wires of about 214 um.
- A fix in the control ring clocks its spare from the nearest ``ring_clk``
  leaf net and joins the ring's own chain, never a ``clk`` chain, since a
  chain stays in one clock domain. Groups g00 and g06 lie among the ring's
  flops in the south-west corner.
- The kit's rules deck has no antenna rules, and sign-off's antenna check has
  nothing to judge. The tie nets run a few microns on M1 and M2 in any case.

How the flow keeps them
^^^^^^^^^^^^^^^^^^^^^^^

- The floorplan stage places the groups ``FIRM`` (DEF ``FIXED``), so the
  global and detailed placers, the tree's legalization and the ECO rounds'
  legalization never move them.
- Global connection skips ``dont_touch`` cells, so the floorplan stage
  joins the spares' supply pins to ``VDD`` and ``VSS`` itself.
- The spare cells and their tie nets are ``dont_touch``, so ``repair_design``,
  ``repair_timing`` (setup and hold) and buffering never resize, remove or
  buffer them. A spare flop has no timing path, so hold repair has nothing to
  mend there.
- The scan swap replaces plain flops only, and the spares are scan flops
  already. Stitching and the reorder after the tree skip every cell named
  ``spare_*``, so no spare flop joins a chain.
- The tree is built from the sinks on the clock nets, which no spare is on.
- Fill goes around the groups at the final stage.

What the checks see
^^^^^^^^^^^^^^^^^^^

- Equivalence and the RTL check compare the final netlist register by
  register from the outputs and the registers of the function. A spare's
  output reaches no port and no register, so no spare is in any compared
  cone. Sign-off's structure check finds no undriven net, since every spare
  input is tied.
- The four-state reset check simulates the RTL and never sees the spares.
  The scan flush through the hand-off netlist leaves out the spare flops by
  name and fails if one is on a chain.
- IR drop and power see the spares' leakage alone, since no input toggles.
- The project's spare check (``make check-spares``) compares the final
  database with the floorplan's. It fails where a spare is missing, moved or
  resized, where a spare pin is on a net other than its tie net or an
  unloaded output net (or, for a flop that a fix clocks, its clock net), where
  a function cell stands more than 30 um from the nearest group's centre, where
  a group lacks a flop, an inverter, a NAND2, a NOR2 or an AOI or OAI, and
  where the spare area leaves 0.5% to 2% of the standard cell area. It is
  shown to fail on bad copies of a database (``make check-spares-selftest``).

The later metal-only ECO
^^^^^^^^^^^^^^^^^^^^^^^^

The next fix keeps ``base_layers`` in its frozen table: every cell in its
place, fill too. The groups are already in the base with fill around them,
so a fix rewires spare pins and adds, removes and moves no cell. Spare cells
and tie nets are ``dont_touch``, so the fix's script must clear the flag on
each spare that it uses and on that spare's tie net before it disconnects a
pin (odb refuses with ODB-0372 otherwise), and set it again after. The
spares it uses leave the spare check's tie rule and the scan checks'
exclusion of spare flops, so the fix gives those checks its list of used
spares.

ECO 2
-----

This section is the record of release 1.4. From release 1.5 the RTL itself
holds ECO 2's function (``predictor_write_enable`` in ``rtl/ttag.sv``), the
flow builds it from synthesis, and the patches, the ECO stage and its
configuration are kept at release 1.4's commit (f47b4f9).

ECO 2 is the first change after masks. Release 1.3 wrote predictor entries
whatever predictor enable was, so a pass run with the predictor disabled still
retrained every entry that it touched. From release 1.4 an entry is written
only at the edge that ends a CK cycle in which the core's synchronized copy of
predictor enable is 1 (section Pipeline, rule Predictor). A pass with and
without prediction then starts from the same predictor state, and a disabled
pass leaves the trained entries of other work alone. The core reset still
clears every entry. Reads, the way-0 read with the enable at 0, the counters,
the ring and the ports are unchanged, and no port, register or clock is added.

The fix is made the way a block owner makes it once masks exist. The base flow
rebuilds release 1.3 exactly, and a scripted stage on its final database wires
in spare cells and routes only the nets whose pins change. No cell is added,
removed, moved or resized, fill stays in place, and no shape on M1 or on V5 to
M9 changes, so the fix needs at most the eight masks V1 to V4 and M2 to M5.

RTL patch
^^^^^^^^^

``eco/rtl.patch`` gates the predictor's write enables in ``ttag.sv`` with
predictor enable, the register that the probe stage reads::

    assign predictor_write_enable = predictor_write & {2{predictor_enable}};

Inside the predictor each set's clock gate opens on
``rst | (write_enable & set_select)``, so the reset term is untouched and a
core reset clears every entry with the enable at 0 or 1. The testbench, model
and design description patches are ``eco/tb.patch``, ``eco/model.patch`` and
``eco/design.patch``, applied by make to a copy under ``build/eco2/src``.

Netlist realization
^^^^^^^^^^^^^^^^^^^

In release 1.3's netlist each bank's write enable reaches its 64 clock gates
as an active-low net through a buffer tree. Each gate's enable is an
``OAI21`` of that net, the set decode and the reset. Predictor enable leaves
its synchronizer flop (``predictor_enable``, south-west corner at 17.3, 13.8
um) inverted on ``SDFHx1``'s QN, and ``place10101`` buffers that inverted copy
north on M5 to the probe logic at 73.4 and 102.3 um, next to both banks'
write enable drivers.

- Bank 0's active-low write enable ``_37006_`` is an ``AOI21`` output at
  (13.2, 73.4) that drives six buffers at 36 to 55 um. Its wiring lies on M2
  to M5, so it can be routed again. An ``OR2`` of it with the inverted enable
  gives the gated enable, and the six buffers move to the ``OR2``'s output.
- Bank 1's active-low write enable ``_36985_`` is a ``NOR2`` output at (15.2,
  104.2) whose 44 um of M6 carry it across the west data macro column to four
  buffers in the channel. Its wiring may not change, so the gate goes in
  front of the ``NOR2``. Its input A (``_33757_``, the raise term) takes an
  ``AND2`` of that net and predictor enable, made by a spare ``INVx2`` from the
  inverted copy. Its input B comes from an ``OA211`` whose C input is the
  inverse of net ``_33756_``. That pin takes a ``NOR2`` of ``_33756_`` and the
  inverted enable, which is C and predictor enable. Each rewired pin is the
  only load of the new net, so no other logic sees the enable.

The point was chosen by a what-if at SS and FF on release 1.3's final
extraction (``make eco2-whatif``). Each candidate is connected by the stage's
own script, and the changed nets take placement estimates (a Steiner tree of
each with the kit's signal wire RC) while every other net keeps its extracted
parasitics. Slack is in ps, the worst over the bank's clock gate enables, and
release 1.3's worst paths elsewhere stay at +28.3 ps (SS setup) and +9.0 ps
(FF hold) in every candidate but the last. The rejected candidates take the
inverted enable from the flop's QN ``_00819_``, and their tables are under
``eco/whatif/``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Candidate
     - Bank 0 setup at SS
     - Bank 1 setup at SS
     - Nets changed
     - Spares
   * - release 1.3 (no change)
     - +59.0
     - +110.2
     - 0
     - 0
   * - chosen: ``OR2`` of ``_37006_`` in g02, ``INVx2``, ``AND2`` and ``NOR2``
       in front of the bank 1 ``NOR2`` in g03, inverted enable from
       ``place10101``
     - +37.7
     - +71.5
     - 12
     - 4
   * - as chosen, inverted enable from the flop's QN ``_00819_``
     - +37.3
     - +71.5
     - 12
     - 4
   * - bank 0's ``OR2`` from g01 beside the six buffers
     - +29.8
     - +71.5
     - 12
     - 4
   * - bank 0 gated in front of its ``AOI21`` (``AND2`` and ``NOR2`` in g02)
     - +40.3
     - +70.9
     - 16
     - 5
   * - bank 1 gated after its four channel buffers (an ``OR2`` each, g11 to
       g14, with the inverted enable carried to the channel)
     - +36.4
     - -53.4
     - 16
     - 5

The chosen candidate keeps 17.7 ps above release 1.4's setup target of 20 ps
on the tighter bank, with the fewest spares and nets. Gating bank 0 in front
of its driver saves 2.6 ps for four more nets, which would take the count to
the limit of 16. Gating bank 1 after its channel buffers misses setup because
the channel groups stand 30 um apart, and its -53.4 ps is optimistic, since
the estimate crosses the west data macro column straight. The macro's LEF
blocks M1 to M4 over it, M5 and M7 run north to south and M6 is held, so the
inverted enable could only reach the channel around the column's north end,
about 250 um further. The chosen plan needs no such crossing: all 12 changed
nets lie between x = 9.4 and 15.7 um, west of the tag macro column, and bank
1's ``_36985_`` keeps its M6 wire across the west column unchanged.

Hold at FF on the gate enables stays at +89.0 and +108.1 ps in every
candidate. Those paths start at the ``predictor_write_set`` flops and enter
the gate enables through the set decode, which no candidate touches. The
inverted enable ``net10101`` also feeds the probe stage's way select, and its
worst hold path ends at ``addr_in[0]`` of a data SRAM, a way bit, which takes
no hold buffer. The what-if reads that path at +40.5 ps on the extraction,
+55.4 ps with ``net10101`` alone on its placement estimate (15.4 fF against
10.6 fF extracted), and +62.9 ps with the spare gates added, so the ECO itself
adds about 7.5 ps of hold there. The stage's timing check reports it on the
routed extraction.

Spares used
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Spare
     - Cell
     - Pins
   * - ``spare_g02_or2``
     - ``OR2x2``
     - A from ``_37006_``, B from ``net10101``, Y drives ``eco2_write_n0``
       (``place6992`` to ``place6997``)
   * - ``spare_g03_inv0``
     - ``INVx2``
     - A from ``net10101``, Y drives ``eco2_predictor_enable``
   * - ``spare_g03_and2``
     - ``AND2x2``
     - A from ``_33757_``, B from ``eco2_predictor_enable``, Y drives
       ``eco2_write_raise1`` (``_45632_`` pin A)
   * - ``spare_g03_nor0``
     - ``NOR2x1``
     - A from ``_33756_``, B from ``net10101``, Y drives ``eco2_write_hit1``
       (``_45631_`` pin C)

The table is ``eco/netlist.tsv``. The 12 nets whose pins change are the four
new ones, ``_37006_``, ``_33757_``, ``_33755_`` and ``_33756_``, ``net10101``,
and the tie nets that the spares leave: ``spare_g02_tie3_low``,
``spare_g03_tie2_low`` and ``spare_g03_tie3_low``. The other 584 spares and 109 tie nets are unchanged.

The stage
^^^^^^^^^

- ``eco/flow/connect.py`` reads the base's final database and the table. It
  refuses a spare input that is not on its own tie net, a spare output that is
  already on a net, and an instance or pin that does not exist. It clears
  ``dont_touch`` on the used spares and on the tie nets that they leave, moves
  the pins, and sets the flag again on the same objects (design review SP9),
  so every other spare and tie net keeps it throughout. It writes the list of
  changed nets, and the what-if of the table before and after runs on the
  result.
- ``eco/flow/route.tcl`` routes the changed nets alone on M2 to M5, with every
  other net's wiring held, and writes the new wiring into a copy of the
  connected database, which keeps every cell, fill cell and other wire. The
  router runs on a scratch copy in which every other net is special wiring,
  so that it can neither rip up nor move it. Each pin of a changed net that
  had a VIA12 is replaced there by a port on M2 at that via, so the new wire
  lands on the old via and the M1 under it does not change. A spare output
  had no via, and the stage places one on the router's via grid where the
  via's M1 enclosure lies inside the pin's own M1. The stage fails on a
  router violation, a wire or via outside M2 to M5 and V1 to V4, or a net
  that does not join all its pins.
- ``eco/flow/finish.tcl`` is the base's final stage without its fill step.
  It writes the database, DEF and netlists, and extracts. The GDS is
  streamed as in the base.
- ``eco/flow/check.tcl`` times the result at SS, TT and FF in both modes, one
  corner and mode to a session, and stops the stage below +20 ps of setup at
  SS or +5 ps of hold.

What the checks see
^^^^^^^^^^^^^^^^^^^

- Frozen (``signoff/ttag_eco2.toml``): ports, pins, pin order, outline,
  placement, clock tree and base layers against release 1.3's final database
  as make rebuilds it, with M1 and V5 to V9 held. The ECO's own goals are
  0 cells added, removed, moved and resized, and exactly 12 nets rerouted.
  The M1 item counts each via's bottom enclosure as an M1 shape, so it names
  the four new VIA12s on the used spares' outputs by the nets that the
  spares drive. Those four nets are listed under ``except`` with that
  reason, and ``make eco2-masks`` shows that the merged M1 mask of the GDS is
  unchanged and that only V1 to V4 and M2 to M5 change.
- Equivalence compares the ECO's final netlist with a synthesis of the patched
  RTL (``files.synth`` is ``build/eco2/1_synth/ttag.v``) and the RTL check
  with the patched RTL. The spare gates sit in the clock gate enables, which
  both checks prove as enables, and the unused spares reach no compared cone.
- The spare check is given the table (``--used eco/netlist.tsv``, design
  review SP10): each listed pin must be on the net the table names, and every
  other spare pin keeps the tie rule. Presence, supply, contents, area and
  reach are as in the base.
- No spare flop is used, so the scan flush (through the ECO's hand-off
  netlist), the floorplan check and the chains are as in the base, and the
  17 chains are flushed unchanged.
- The four-state reset check runs on the patched RTL. It does not see the
  spares.

As built
^^^^^^^^

The trial run eco2-1 built the plan on release 1.3's rebuilt final database
(run record "ECO 2"), and release 1.4's make signoff (run 14) built it again
on its own rebuild of the base, with databases equal to the trial's byte for
byte. The 12 nets routed with no violation in 4.5 minutes,
every held layer and the M1 mask stayed as they were, and the eight masks V1
to V4 and M2 to M5 changed. The bank 0 gate enables read +38.3 ps of setup at
SS on the extraction against the what-if's +37.7 ps, and bank 1's +71.1 ps
against +71.5 ps. The design's worst setup at SS moved from +28.3 to +27.7 ps
and its worst hold at FF stayed at +9.0 ps.

ECO 1
-----

This section is the record of release 1.2. From release 1.3 the RTL itself
holds ECO 1's function, the flow builds it from synthesis, and the patches,
the ECO stage and its configuration are kept at release 1.2's commit
(eac5ae7).

Release 1.2 is release 1.1 with one functional ECO made on its routed
database. Two rules change. Each event counter saturates at 2^32 - 1 instead
of wrapping, so a snapshot of all ones means that the counter has seen
2^32 - 1 events or more. The
ring's S[1] resets to 1, the reset value of U, so an update after a ring reset
and before any capture or shift keeps predictor enable at 1. No port,
register or clock is added, and the clock tree, scan chains and outline stay
as they are.

Plan
^^^^

The RTL, testbench, model and test changes are patches applied by make to a
copy of the frozen sources (``eco/``). The base flow rebuilds release 1.1
exactly, and a scripted stage patches its final database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cone
     - Change in the layout
   * - counter D inputs (3 x 32 flops)
     - The D net of each count flop carries the reset-gated sum bit. With
       bit 31 set, a count plus an increment of at most 3 wraps exactly when
       the sum's bit 31 is clear, so the saturation term is
       NOR3(QN[31], rst, D[31]) with only existing nets as inputs. Each flop
       takes OR2(old D, saturation term). One NOR3 drives a group of at most
       8 OR gates, the groups split by location (12 NOR3 and 96 OR2 cells).
       The base's adders stay as they are.
   * - ring S[1] D input
     - The D net of S[1] is its next value gated low by the ring reset
       (an AOI21 with the ring reset on B). One OR2 of that net and the ring
       reset loads 1 at reset and leaves every other case as it was.
   * - everything else
     - unchanged. No gate is left dead, so none is removed.

The gates are written by hand from these two derivations. The rst and ring
reset inputs are taken from the net of the reset's buffer tree whose driver
stands nearest the new gate and has room for more loads. Fill comes out, the
new cells are placed at their loads (the OR2 at its flop, the NOR3 at its
group's centre) and legalized with every base cell locked, and fill goes back
in the final stage. The nets of the new cells and of the cells beside them
lose their wires and are routed again incrementally. The clock nets are not
touched. Timing is read on the extracted result at SS and FF, one corner to a
session, and any setup or hold miss on a changed path is repaired on those
nets only. The data SRAM way-bit pins get no cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it shows
   * - sign-off equivalence
     - The ECO's final netlist equals a resynthesis of the patched RTL,
       register by register, so the hand-written gates implement the new
       rules.
   * - frozen layout
     - Ports, pins, pin order, outline, placement and clock tree equal
       release 1.1's final database. cells_moved is 0.
   * - formal proof of the counters (``make eco-formal``)
     - By induction from any state, for each counter: no wrap, the exact
       increment below saturation, 2^32 - 1 loaded at and past it and held
       there, 0 on reset. It fails on the release 1.1 counters
       (``make eco-formal-unpatched``).
   * - patched bench and model
     - Every locked run passes with only the S[1] expectations changed, and a
       new test checks an update straight after a ring reset, with and
       without an earlier capture or shift. The new test fails on the
       release 1.1 RTL.
   * - gate simulation, mutants, coverage
     - The bench on the ECO's netlist, and the mutant and coverage bars of
       the specification on the patched RTL.
   * - project checks on the ECO database
     - Skew, latest sink, clock-path slew, SLVT, outline, scan flush of the
       17 chains through the ECO's hand-off netlist, four-state reset,
       floorplan, view read-back and virus enables.

Saturation needs 2^31 or more cycles, so no simulation reaches it. A mutant
in the saturation logic that the bench cannot kill is covered by the formal
proof and listed in the function run record.

As built
^^^^^^^^

Run 11 built the plan as written. The patch added 12 ``NOR3x1`` and 97
``OR2x2`` cells and removed, resized and moved none, 667 nets were routed
again, and the frozen check found no change to ports, pins, outline,
placement or clock tree. Setup at SS stayed at +26.1 ps and hold at FF at
+12.0 ps, since the worst paths are release 1.1's. The changed endpoints
kept +173.2 ps of setup at SS and +33.1 ps of hold at FF (run record
"ECO 1").
