Integration notes
=================

``ttag`` is one hard block, placed once per texture unit (eight per GPU). It
is flat, with a die of 134.460 x 186.570 um around a core of 130.140 x
182.250 um, ten SRAM macros inside, signals on M1 to M7 and power delivered
from bumps directly over it on M8 and M9. These notes give what the chip
needs to connect, time and test it. The port behaviour is in the interface
note, and the sizes and structure behind these figures in the specification.

Supplies and bumps
------------------

The block has one supply domain, ``VDD`` and ``VSS``, with no level shifter,
isolation or power switch.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, hold, the port budgets
   * - TT
     - 0.70 V
     - 25 C
     - static IR drop, clock-pin slew, hold
   * - FF
     - 0.77 V
     - 0 C
     - hold

The power analysis assumes a bump array on a 50 um checkerboard over the block, VDD and VSS
alternating, with the first VDD bump centred at (25, 25) um from the die's
lower left corner and a 16 um square landing on M9. On this die that gives
twelve bumps at x = 25, 75, 125 um and y = 25, 75, 125, 175 um, six of each
rail. The chip's bump map must put bumps of the right net at these points,
or the block's grid and IR figures do not hold.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 25
     - x = 75
     - x = 125
   * - 175
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD

The supply pins are the parts of the block's M9 straps under each bump
square, as ``flow/bumps.py`` writes them and the LEF gives them. There are
10 VDD and 12 VSS rectangles, since the VDD bumps at x = 125 um reach one VDD strap
only. Sign-off feeds the grid at five points along each of these rectangles
(``signoff/ttag.toml``, section ``[power]``), so the IR figures assume that
the bump holds each landing at its nominal voltage.

The block's share of the static IR drop is 2.4% of supply at power-virus
power, which is the requirements' 3% at 1.25 times that power. The chip grid
and bumps above the landings must keep their own drop out of that share,
since the drops of the two levels add. Run 16's database (release 1.5) read
1.69% on VDD and 1.46% on VSS at 50.5 mW at 1000 MHz, and 1.43% and 1.24% at
42.9 mW at 850 MHz, with the SRAMs set to 3.53 and 0.95 mW and to 3.0 and
0.8 mW. Run 14's ECO 2 database (release
1.4) read 1.45% on VDD and 1.22% on VSS at 43.0 mW in the virus window, as
run 13's database (release 1.3) did, run 11's ECO
database (release 1.2) 1.45% and 1.30%, as run 10 (release 1.1) did, and
run 7 (release 1.0) 1.52% and 1.37% at 45.5 mW (run records "Static IR
drop" and "Whole sign-off", sections Run 14, Run 13 and Run 11).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Times
   * - ``clk``
     - 1000 ps (1000 MHz grade) or 1176 ps (850 MHz grade), or any longer
       period up to 6.6 ns, in ``func``, 10 ns in ``shift``
     - west edge, y = 92.27 um
     - every port except the ring ports, ``ring_rst_n`` and chain 16 of
       scan
   * - ``ring_clk``
     - 10 ns
     - south edge, x = 4.57 um
     - ring ports and scan chain 16

The block generates no clock. Its clock gates are inside the tree and need
nothing from the chip. ``clk`` and ``ring_clk`` are asynchronous in ``func``.
Every crossing between them is a two-flop synchronizer or the counter
snapshot qualified by a synchronized handshake, each bounded inside to one
core period with its hold check cut, so the chip needs no constraint between
the two clocks. In ``shift`` both run at 10 ns, and no chain crosses between
them.

The block's tree on ``clk`` has an 80 ps skew target at SS. The port budgets
count from the clock's mean arrival at the block's registers, not at the
``clk`` pin. ``at_mean_arrival`` in the constraints takes as reference the
register whose latency is nearest the mean. Both sign-offs of run 16
(release 1.5) read a mean latency of 223.2 ps and a skew of 18.9 ps among the
port registers at SS. The ECO 2 sign-off of run 14
(release 1.4) read a mean latency of 227.4 ps and a skew of 24.7 ps among the
port registers at SS, as run 13 (release 1.3) did; the ECO's sign-off in run 11 (release 1.2) read 222.6 and
24.6 ps, as run 10 (release 1.1) did, against release 1.0's 303.0 and
35.8 ps (run record "Whole sign-off", sections Run 14, Run 13, Run 11, Run
10 and Run 7). The Liberty models carry the latency in their arcs from the ``clk``
pin, so chip timing should read the block through them.

Resets
------

Both resets are asynchronous, active low, and synchronized inside by two flops
on their own clock. They may be asserted and released at any time relative to
either clock, and in any order. No flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 64 ``clk`` cycles and at least 6 ``ring_clk`` cycles, with both
       clocks running
     - request register, pipeline, replay buffer, output queue, outstanding
       miss and line buffer, counters, predictor (every entry to way 0, not
       confident), victim pointers, and every tag by the tag clear after the
       release
     - ring, U, snapshot register, load-return bus
   * - ``ring_rst_n``
     - 6 ``ring_clk`` cycles, with ``clk`` running
     - S[1] and U to 1, the rest of S to 0, the ring side of the snapshot
       handshake
     - everything on ``clk``, except that predictor enable follows U and
       becomes 1

The core reset is long enough for the ring to finish a load that it started
before the reset, so a snapshot is never a mix of old and new counts.

While the synchronized core reset is active, ``req_ready``, ``quad_valid``,
``miss_valid`` and ``fill_ready`` are forced low, so no port transfers. After
``rst_n`` rises the block clears its tags for 64 cycles, and ``req_ready``
rises after the 66th ``clk`` edge that samples ``rst_n`` high (2 synchronizer
edges and the 64 clear writes). After ``ring_rst_n`` rises the ring ignores
commands at the first two ``ring_clk`` edges that sample it high and takes
them from the third. The load-return bus has no reset and keeps passing data
during either reset.

The memory side shares ``rst_n``
--------------------------------

The memory controller that answers the miss port must be reset by the same
``rst_n``. On a core reset it must drop an accepted miss and every fill beat
it has not yet sent, and it must never present a beat of that miss after the
reset. The block cannot tell a stale beat from a new one, because fills carry
no tag and at most one miss is outstanding. A stale beat would be written as
the line of the next miss, and every later fill would be one line late. The
testbench's memory model behaves this way.

Pins
----

Pins are placed by ``flow/floorplan.py``, spread evenly over fixed stretches
of each edge. The bits of a bus run in ascending order, south to north on
the west and east edges and west to east on the north and south edges. Pins are
0.240 x 0.024 um on M4 on the west and east edges and 0.024 x 0.240 um on M5
on the north and south edges, centred 0.12 um inside the die. Coordinates are
in um from the die's lower left corner, and the LEF view is the reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Stretch of the edge
     - Placed
   * - west
     - ``req_line_addr0``, ``req_lane_mask0``, ``req_word_index0``
     - y = 6.16 to 89.29
     - y = 6.64 to 88.81
   * - west
     - ``clk``, ``rst_n``
     - y = 91.29 to 95.29
     - y = 92.27, 94.28
   * - west
     - ``req_valid``, ``req_ready``, ``req_quad_id``, ``req_line_valid``,
       ``req_line_addr1``, ``req_lane_mask1``, ``req_word_index1``
     - y = 97.29 to 180.41
     - y = 97.69 to 180.01
   * - east
     - ``quad_valid``, ``quad_ready``, ``quad_id``, ``quad_lane_valid``,
       ``quad_data``
     - y = 6.16 to 180.41
     - y = 6.35 to 180.25
   * - north
     - ``miss_valid``, ``miss_ready``, ``miss_line_addr``, ``fill_valid``,
       ``fill_ready``, ``fill_data``
     - x = 38.50 to 71.23, over the bank 0 data column and the SRAM channel
     - x = 38.60 to 71.10
   * - north
     - ``load_in_data``
     - x = 73.23 to 130.30, east half
     - x = 73.36 to 130.19
   * - south
     - ``load_out_data``
     - x = 73.23 to 130.30, east half
     - x = 73.36 to 130.19
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - x = 4.16 to 36.50, west of the data columns
     - x = 4.57 to 36.11

``load_in_data`` and ``load_out_data`` stand at the same x, so the shader
core's bus passes straight through the block from north to south.

Port budgets
------------

The delays below are outside the block, from the mean clock arrival at its
registers, with a minimum of 0 ps on every port. Every input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF. The chip
must keep its own wire and buffer delays within these figures. The block has
two speed grades from one layout, and a chip takes the SDC views of the grade
it runs at (``ttag_1000_*.sdc`` or ``ttag_850_*.sdc``). The 850 MHz figures
are release 1.4's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside, ``func``, 1000 MHz
     - Outside, ``func``, 850 MHz
     - Inside at SS, 1000 / 850 MHz
     - How the block meets it
   * - request (``req_*``)
     - west
     - 451 ps in, 451 ps out on ``req_ready``
     - 530 ps in, 530 ps out on ``req_ready``
     - 514 / 611 ps
     - inputs reach the request register through the lane-mask and hash
       logic only. ``req_ready`` is formed from registers only, never from a
       flush in the same cycle
   * - quad output (``quad_*``)
     - east
     - 400 ps out, 400 ps in on ``quad_ready``
     - 470 ps out, 470 ps in on ``quad_ready``
     - 565 / 671 ps
     - outputs leave the queue flops through one AND-OR level of its one-hot
       read mux, ``quad_valid`` through one gate with the reset. ``quad_ready``
       feeds only registers
   * - miss (``miss_*``)
     - north
     - 502 ps out, 545 ps in on ``miss_ready``
     - 590 ps out, 640 ps in on ``miss_ready``
     - 463 / 551 ps out, 420 / 501 ps in
     - ``miss_valid`` and ``miss_line_addr`` are flops, ``miss_valid`` through
       one gate with the reset. ``miss_ready`` feeds only the miss unit's
       state
   * - fill (``fill_*``)
     - north
     - 545 ps in, 502 ps out on ``fill_ready``
     - 640 ps in, 590 ps out on ``fill_ready``
     - 420 / 501 ps in, 463 / 551 ps out
     - ``fill_data`` goes straight to the line buffer and ``fill_valid`` to
       the state register. ``fill_ready`` is a flop and one gate with the
       reset
   * - ``load_in_data``, ``load_out_data``
     - north in, south out
     - 502 ps each way, exactly two ``clk`` cycles apart
     - 590 ps each way, exactly two ``clk`` cycles apart
     - 463 / 551 ps each
     - flop to flop, with a full cycle between the stages
   * - ring (``ring_*``)
     - south
     - 4 ns each way on ``ring_clk``
     - 4 ns each way on ``ring_clk``
     - 5,965 ps
     - the inputs feed only ring flops, and ``ring_out`` is the S[0] flop
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - south
     - 450 ps in, 400 ps out on ``clk`` in ``func``, 4 ns each way in
       ``shift``
     - 530 ps in, 471 ps out on ``clk`` in ``func``, 4 ns each way in
       ``shift``
     -
     - see Scan
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - 4.5 ns in, 4 ns out on ``ring_clk`` in ``func``, 4 ns each way in
       ``shift``
     - the same
     -
     - see Scan
   * - ``rst_n``, ``ring_rst_n``
     - west, south
     - asynchronous
     - asynchronous
     - 600 ps and 4 ns from the pin to the first synchronizer stage
     - no hold check

No combinational path runs through the block between two ports. The load-return
bus belongs to the shader core. The block owns only its two register stages,
and the chip must count them in the core's load pipeline.

Run 16 (release 1.5) read +25.6 ps of setup at SS at 1000 MHz and +122.7 ps
at 850 MHz, and +7.0 ps of hold at FF in both grades and modes, with every
port on its budget. The ECO 2 sign-off of run 14 (release 1.4) read +27.7 ps of setup (at SS)
and +9.0 ps of hold (at FF) in both modes, with every port on its budget;
release 1.3 (run 13) read +28.3 and +9.0 ps. The
ECO's sign-off in run 11 (release 1.2) read +26.1 and +12.0 ps, as run 10
(release 1.1) did (run record "Whole sign-off", sections Run 14, Run 13, Run
11 and Run 10). Release 1.0 read +20.3 and +6.7 ps. Run 5
had left -3.1 ps of hold at FF at five request inputs; the third ECO round
closed them.
The tightest setup port path after global routing of run 2 was ``req_ready``
from the replay read pointer (run record "Scan, clock tree and routing", section Routing).

Register ring
-------------

The ring is one 98-bit segment of the chip's register ring on ``ring_clk``.
``ring_in`` enters the top bit, S[97], and ``ring_out`` leaves S[0] from a
flop, so segments are daisy-chained by connecting one block's ``ring_out``
to the next block's ``ring_in``. ``ring_clk``, ``ring_rst_n``,
``ring_shift``, ``ring_capture`` and ``ring_update`` go to every segment
together. The eight copies of a GPU add 784 bits to the chip's ring, and
7.84 us of shifting at 100 MHz.

Both ring ports are budgeted with 4 ns outside and a minimum of 0 ps. A direct
link between two segments therefore meets setup with room on the 10 ns
period, but holds only if the chip delivers ``ring_clk`` to the two segments
with less skew than the link's own delay, or adds delay on the link.

A controller must keep to these rules.

- Wait at least 6 ``ring_clk`` cycles between ``ring_capture`` and the first
  ``ring_shift``. A shift that comes earlier cancels the load, and the
  controller reads S[0] = 0 for an invalid snapshot. With both clocks at full
  speed and ``rst_n`` high from 12 ``ring_clk`` cycles before the capture to
  the load, the load comes by the 4th ``ring_clk`` edge after the capture, so
  the rule leaves 2 edges of margin.
- Wait at least 12 ``ring_clk`` cycles between two captures.
- Only one command acts at an edge, in the order capture, shift, update.
- Check S[0] in every snapshot read. It is 1 only for a complete, consistent
  snapshot of all three counters. A core reset during a capture, or in the 12
  ``ring_clk`` cycles before it, can delay the load to 14 ``ring_clk`` edges
  after the capture, and a capture during a core reset is served only after
  it, so a controller that reads S[0] = 0 captures again.
- To write predictor enable, shift the new value into S[1] and then update.
  An update right after a ring reset, with no shift, keeps predictor enable
  at 1, because S[1] resets to 1 like U. Release 1.1 reset S[1] to 0, so
  there such an update cleared predictor enable.
- A counter field of 2^32 - 1 means that the counter saturated (or counted
  exactly 2^32 - 1 events). The counters no longer wrap, so a driver that
  samples once a frame can tell an overflow from a small count. A core reset
  clears them.
- Wait for the third ``ring_clk`` edge that samples ``ring_rst_n`` high before
  the first command.

Scan
----

The block has full scan and no separate test-mode pin. ``scan_en`` drives the
scan enable of every flop and the test enable of every clock gate, so every
flop shifts when it is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Chains
   * - ``func``
     - held at 0
     - ``clk`` 1000 ps or 1176 ps by grade, ``ring_clk`` 10 ns
     - idle
   * - ``shift``
     - 1 while shifting, 0 for a capture
     - ``clk`` and ``ring_clk`` at 10 ns
     - ``scan_in[j]`` to ``scan_out[j]``

Chains 0 to 14 hold 471 flops each and chain 15 holds 470, all on ``clk``.
Chain 16 holds the 106 flops of ``ring_clk``. No chain crosses clocks, and
each scan port has a buffer beside its pin.

To shift:

- Run ``clk`` and ``ring_clk`` at 10 ns and hold ``rst_n`` and ``ring_rst_n``
  high. The reset synchronizers are in the chains, so the synchronized resets
  follow the scanned state, not the pins.
- Set ``scan_en`` to 1, apply ``scan_in[j]`` before each rising edge and read
  ``scan_out[j]``. 471 shifts load every ``clk`` chain (4.71 us), and chain 16
  needs 106 on ``ring_clk`` in the same time.
- For a capture, set ``scan_en`` to 0 for one edge of each clock, then back
  to 1 to unload. In ``shift`` mode ``scan_en`` may change from 0 to 4 ns
  after a rising edge of ``clk`` and also from 0 to 4 ns after a rising edge
  of ``ring_clk``. With the two clocks in phase, one change after their shared
  edge meets both. It is timed as a ``clk`` input with 4 ns each way. Its
  paths to the SE pins of chain 16 have their hold checked from the
  ``ring_clk`` edge and their setup within one shift period, 4 ns outside
  included.
- The block's outputs toggle with the scanned state while shifting, so the
  neighbours must ignore them in ``shift``.

The scan flop has only an inverted output, so the data inverts at every flop.
A chain of 471 flops delivers the complement of what was shifted in, and the
chains of 470 and 106 deliver it unchanged. The chain order view
(``scan_chains.tsv``) is tab-separated with a header line and one line per
flop:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - chain number, 0 to 16
   * - ``scan_in``, ``scan_out``
     - the chain's ports, ``scan_in[j]`` and ``scan_out[j]``
   * - ``clock``
     - ``clk`` or ``ring_clk``
   * - ``length``
     - flops in the chain
   * - ``position``
     - 0 next to ``scan_in``, up to length - 1 next to ``scan_out``
   * - ``instance``
     - the flop's instance name as the netlist view spells it
   * - ``inverted``
     - 1 where the flop holds the complement of the bit that entered at
       ``scan_in``

After a full load of L shifts, the flop at position p holds the bit applied
at shift L - p, complemented where ``inverted`` is 1, and ``scan_out`` carries
the complement of the flop at position L - 1. ``make scan-check`` traces every
chain in the scan-inserted netlist and shifts a flush pattern through all 17,
and it passed on the hand-off netlist and chain view of run 14's ECO 2
database (release 1.4; run record "Whole sign-off", section Run 14), as on
run 13's database for release 1.3.

Hand-off views
--------------

``make views`` writes every view into ``build/ttag/views`` from the final
database and then reads each one back against that database (``make
views-check`` repeats the check alone). Release 1.4's views were ECO 2's,
written by ``make eco2-views`` at f47b4f9. Each file is also a target of its own,
for example ``make build/ttag/views/ttag.lef``. A view is written again only
when the content of its source or script changes. The activity view comes
from sign-off's own workload run, so ``make signoff`` runs the views after the
sign-off command, and the target stops if that run judged another database.
The final database is the result of the third ECO round.

The block has two speed grades, 1000 MHz and 850 MHz, built as one layout.
The timing models and the SDC views are written for each grade from the one
final database and carry its name (``ttag_1000_func.sdc``,
``ttag_850_shift.sdc``, ``ttag_1000_SS.lib``, ``ttag_850_FF.lib``), while the
GDS, LEF, netlists, chain order, SPEF and activity views are one each. The
activity view is taken from the 1000 MHz sign-off run
(``build/signoff/ttag_1ghz``) unless ``VIEWS_SIGNOFF`` names another run's
folder.

.. list-table::
   :header-rows: 1

   * - File under ``build/ttag/views``
     - Contents
     - Rests on
   * - ``ttag.odb``, ``ttag.gds``
     - the routed database and the stream of the final stage. The kit's SRAM
       macros have no layout and stream as empty cells
     - the final database. The GDS must be newer than the database
   * - ``ttag.lef``
     - outline, signal pins where they are placed, M1 to M7 blocked over the
       whole die with each pin cut out, the M8 and M9 straps as obstructions,
       VDD and VSS pins on M9 under the bumps
     - the final database
   * - ``ttag.v``, ``ttag_power.v``
     - the scan-inserted netlist after the three ECO rounds, without and with
       supply connections, fill and tap cells left out
     - the final database
   * - ``scan_chains.tsv``
     - the chain order, in the columns above
     - the order of the clock tree stage (``build/ttag/6_cts``), which the ECO
       rounds keep. The read-back traces it again through ``ttag.v``
   * - ``ttag_1000_SS.lib`` to ``ttag_1000_FF.lib``, ``ttag_850_SS.lib`` to
       ``ttag_850_FF.lib``
     - port timing in ``func`` for each grade at SS, TT and FF, supplies as
       ``pg_pin``
     - the SPEF views, one session a model. The SRAM views are typical only,
       so figures through the SRAMs are estimates
   * - ``ttag_SS.spef``, ``ttag_TT.spef``, ``ttag_FF.spef``
     - extracted parasitics
     - the kit's one set of extraction rules, so the three files hold the
       same values
   * - ``ttag_1000_func.sdc``, ``ttag_1000_shift.sdc``, ``ttag_850_func.sdc``,
       ``ttag_850_shift.sdc``
     - each grade's constraints in each mode as sign-off reads them at SS, in ps
     - the reference registers of the port budgets, chosen at SS on the SS
       parasitics
   * - ``ttag_virus_activity.tcl``
     - the power-virus window of the workload run, in the format that the
       sign-off power check reads
     - the bench's virus window, with its times in a header

Each timing model is written in a session that loads only its own corner's
libraries, since with several corners loaded every model would get the slow
clock-to-output and hide hold misses at the top. The models are written from
a copy of the functional constraints without ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driver into every arc (about
25 ps on ASAP7). The chip must add its own driver's delay. The SDC views keep
the driving cell. There is no model of ``shift``. Use the grade's
``shift`` SDC view for scan timing at the top.

The read-back check compares ports and directions in the LEF, each model and
both netlists with the database, each pin's edge, the chain lengths and clocks
traced through the netlist, the SPEF's nets, the GDS layer set (nothing but
the supply straps above M7) and the SDC and activity against the sign-off run.
Each functional SDC view must carry the ``clk`` period that its grade names
(1000 ps and 1176 ps, to within 1 ps). The sign-off run was made in one
grade, which the check finds from its ``clk`` period, and the other grade's
SDC views are held to it in everything but that period. Each part was seen to
fail on a doctored view. Release 1.4's views come from run 14's ECO 2
database and the ECO's sign-off run, and passed all 45 read-back checks (run
record "Whole sign-off", section Run 14).

For each grade the check also compares every arc of the three models. An arc
or table that is present at one corner and missing at another fails, as does
a table whose template or index differs between corners, and so does a model
that cannot be read. Every delay and transition value must be largest at SS
and smallest at FF, since each is a sum of cell and wire delays. Setup, hold,
recovery and removal arcs are compared for presence, template and index
only: each is a data path less a clock path plus the register's own
constraint, the two paths scale by different amounts between corners, and
neither the value nor a setup plus its hold has a corner order. Release 1.5's
first form of the check held each setup plus hold to the delay order and
failed on run 15's models, at ``req_line_addr0[16]`` from ``clk``: 89.366,
58.229 and 58.802 ps at SS, TT and FF, the hold rising by 8.6 ps from TT to
FF while the setup fell by 8.0. A model written with another corner's
libraries loaded still fails, by its clock-to-output and other delay arcs.
``make views-selftest`` swaps the SS and FF models of the 1000 MHz grade in
a copy of the views under the build folder. It passes only if the check
passes on the views themselves and, on the copy, reaches its verdict with the
1000 MHz comparison failing and the 850 MHz one passing.

Both grades' views were written from run 14's base database
(``build/ttag/final`` of release 1.4, built for 850 MHz) and checked against
that run's sign-off of ``ttag``, with the first form of the cross-corner
rule. All 59 checks passed, and each grade's comparison covered 2,049 arcs,
23,556 delay and transition values and 1,202 setup and hold windows. The
self-test passed. The two grades' models are the same except for their names
and one clock latency value at SS that differs by 0.00005 ps, because
``write_timing_model`` measures every arc from the clock pins and neither the
period nor the port budgets enter it. Run 15 wrote release 1.5's views
from its final database and the 1000 MHz sign-off run, and failed the first
rule on the one window above. Run 16 wrote them again from the same database
(its models equal to run 15's byte for byte) and passed all 59 checks, each
grade's comparison covering 2,049 arcs, 23,556 delay and transition values
and 1,204 constraint arcs, and the self-test passed (run record "Whole
sign-off", section Run 16).

Spare cells
-----------

From release 1.3 the block holds 28 spare groups of 21 cells each, so that a
fix found after masks can be made in metal alone (specification, section
Spare cells). Every group has two ``SDFHx1`` flops, three ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``OAI22x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2`` and ``BUFx2``,
and four ``TIELOx1`` that tie every input low. Outputs are open, and the
flops are not clocked and on no chain. Every cell of the function lies within
30 um of a group's centre. The groups are in the hand-off netlist like any
other cell, they switch no net, and the chip needs to do nothing about
them.

They allow an inverted or gated enable, an added term in a counter's or a
ring register's next state, an extra AND or OR term in a control path, a
flop for a one-cycle delay and a stronger driver on a net. A fix that would
add a logic level on the path to a data SRAM way bit or address bit cannot
be made with them, since that path has about 26 ps of setup slack at SS and
a spare gate costs 50 ps or more there. A spare flop used on ``clk`` takes
the nearest flop leaf of the tree and the nearest ``clk`` chain; one used in
the control ring takes ``ring_clk`` and the ring's chain.

.. include:: spare_groups.rst

``doc/spares.png`` shows the groups over the final layout.

Figures that rest on an estimate
--------------------------------

- Every timing arc and slack through an SRAM, in the Liberty models and in
  every run record. The kit's SRAM views are typical only, and their delays
  and checks carry a 10% derate in place of the cells' 5%.
- The SRAM power, 3.0 mW per data macro and 0.8 mW per tag macro, which the
  requirements set for IR analysis in place of a model.
- The IR drop figures, which rest on that SRAM power, on the bump model above
  (16 um squares held at nominal voltage) and on the virus window of the
  testbench. In that window no quad passes CK in six cycles of each miss, one
  miss in 32 cycles or fewer.
- The parasitics at SS and FF, which come from the kit's one set of
  extraction rules.
- The ring timing figures for a controller (load by the 4th edge, 14 edges
  under a core reset), which come from directed simulation of the ring and
  not from timing analysis.
- The cell counts per unit in the specification, which are the plan's.

Changes in release 1.5.1
------------------------

Release 1.5.1 is release 1.5's layout and views with one change in the
``shift`` SDC views (``ttag_1000_shift.sdc``, ``ttag_850_shift.sdc``):
``scan_en`` has a minimum input delay of 0 ps on ``ring_clk`` as well, so its
hold at the SE pins of chain 16 is checked from the ``ring_clk`` edge. A
tester must follow section Scan for ``scan_en`` against both clocks. Nothing
else in the slot or the views changes.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4's function in a new layout, built for 1000 MHz
and signed off at 1000 and 850 MHz on the same database. It drops into
release 1.4's slot: the die, the ports, their pin places and order, the
supplies and bumps, the scan architecture and the ring are release 1.4's,
and so are the ports' cycle behaviour and the hit latency. A chip that
integrated release 1.4 changes nothing in the slot. It takes the new views as
a whole (GDS, LEF, netlists, chain order, SPEF), and the SDC views and timing
models of the grade it runs at.

.. list-table::
   :header-rows: 1

   * - Item
     - 1000 MHz grade
     - 850 MHz grade
   * - SDC views, timing models
     - ``ttag_1000_func.sdc``, ``ttag_1000_shift.sdc``,
       ``ttag_1000_{SS,TT,FF}.lib``
     - ``ttag_850_func.sdc``, ``ttag_850_shift.sdc``,
       ``ttag_850_{SS,TT,FF}.lib``
   * - Port budgets outside
     - section Port budgets, 1000 MHz column
     - release 1.4's
   * - Power in the virus window
     - 50.5 mW
     - 42.9 mW (release 1.4: 43.0 mW)
   * - Static IR drop, VDD and VSS
     - 1.69%, 1.46%
     - 1.43%, 1.24%
   * - SLVT cells
     - 258 of 47,568 (0.54%), 3.9 uW of leakage at TT
     - the same cells

The two grades' timing models differ only in name, since write_timing_model
does not read the period or the port budgets. The SLVT cells are the
repair's swaps on paths below the setup margin (199 buffers, 57 logic gates
and one output buffer) and four inverters of the tree builder's dummy loads on
``ring_clk``. The block's leakage at TT is 35.6 uW against release 1.4's
30.7 uW. The scan chains keep their count and
lengths, but the order of flops in them is new, so the chain order view must
be taken again.

Changes in release 1.4
----------------------

Release 1.4 is release 1.3 with ECO 2, made in metal alone from the spare
cells. Nothing changes at the pins, and the die, pins and their order, macro
places, power grid, clock tree, scan chains and their order, fill, and every
cell and its place are release 1.3's. Only the masks V1, M2, V2, M3, V3, M4,
V4 and M5 change. A chip that integrated release 1.3 takes release 1.4's
views as a whole: GDS, LEF, netlists, SPEF and timing models.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - Masks changed
     - V1, M2, V2, M3, V3, M4, V4, M5 (M1 and V5 to M9 unchanged)
   * - Spares used
     - ``spare_g02_or2``, ``spare_g03_inv0``, ``spare_g03_and2``,
       ``spare_g03_nor0`` (specification, section ECO 2)
   * - Spares left
     - 584 of 588: every group but g02 and g03 whole, g02 without its
       ``OR2x2``, g03 without one ``INVx2``, its ``AND2x2`` and one
       ``NOR2x1``
   * - Nets with new wiring
     - 12, listed in the run record "ECO 2"

For the driver, a pass with predictor enable at 0 no longer writes the
predictor. Entries trained before the pass are met again when the enable
returns to 1, so a pass run with and without prediction starts from the same
predictor state. A driver that relied on a disabled pass to retrain the
predictor must now do that with the enable at 1, and the only way to clear
the predictor is a core reset, which clears it with the enable at 0 or 1.
The ring and its timing are unchanged.

Changes in release 1.3
----------------------

Release 1.3 has release 1.2's function, now in its RTL, and is built from it
in one flow with no ECO stage. The die, pins and their order, the macro
places and the port budgets are release 1.2's. The base is placed and routed
anew around the 28 spare groups, so every view changes and must be taken
from release 1.3 as a whole: the timing models (mean clock latency 227.4 ps
at SS against 222.6 ps), the SPEF, the netlists, and the scan chain view,
since the chains are stitched again on the new placement (15 of 471 flops,
one of 470 and the ring chain of 106). The spare groups and what a later
metal-only fix may do with them are in section Spare cells.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with ECO 1. Nothing changes at the pins. The die,
pins and their order, the power grid, the clock tree, the scan chains and
their order, and the port budgets are release 1.1's, so a chip that
integrated 1.1 takes 1.2's views in their place. Two things change for the
driver and the ring controller.

- A counter field of 2^32 - 1 means that the counter saturated. Release 1.1
  wrapped at 2^32, which at 850 MHz and two lookups a cycle happens to the
  hit counter about every 2.5 s.
- An update right after a ring reset keeps predictor enable at 1. Release 1.1
  cleared it, so a controller that relied on that to disable prediction must
  now shift a 0 into S[1] first.

Sign-off
--------

The block is signed off as release 1.5.1 (commit 7729e7c, tag v1.5.1). In
run 18, one ``make signoff`` from a clean checkout of commit 2a4a4df, which
differs from 7729e7c only in records, sign-off gave SIGNOFF PASS for the one
layout at 1000 MHz (``ttag_1ghz``, 27 checks) and at 850 MHz (``ttag``, 27
checks), the ``--release`` runs passed for both at 7729e7c,
``signoff/pending`` holds no row, and every project check passes on the
final database, the core clock skew at 56.5 ps over all ``clk`` sinks
against 70 ps (run record "Whole sign-off", section Run 18). Release 1.5
(commit d508719, tag v1.5) was signed off in run 16 with the hold from
``scan_en`` to chain 16 unchecked. Release 1.4
(commit f47b4f9, tag v1.4), the lower-power 850 MHz layout, was signed off
in run 14 for its rebuilt base (``ttag``) and ECO 2 (``ttag_eco2``).
Release 1.3 (commit 8f509be, tag v1.3) was signed off in run 13, whose
databases run 14 rebuilt byte for byte. Releases 1.4, 1.3, 1.2 (tag v1.2,
commit eac5ae7), 1.1 (tag v1.1, commit eee83d2) and 1.0 (tag v1.0, commit
9e8d692) stay buildable. The weaknesses
that stay listed are in the README.
