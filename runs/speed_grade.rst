1000 MHz speed grade
====================

Release 1.5 builds one layout for 1000 MHz and signs it off at 1000 and
850 MHz (specification, section Speed grades). Before any detailed route the
design was synthesized at 1000 MHz and placed on release 1.4's floorplan, with scan
flops, clock gates, 5% OCV, 10% on the SRAMs and 35 ps of setup uncertainty,
and read the worst path of each class at SS. Slacks rest on the kit's
typical-only SRAM views and on placement or global-route parasitics, so they
are estimates.

Trial grade-1 ran the sources of commit fa62471 with SLVT left out of the
libraries (``VT_TAGS`` R and L, as in release 1.4), on 8 threads, through
global route. ``flow/path_classes.tcl`` reports each class and
``scripts/path_classes.py`` splits its worst path into cell, wire and SRAM
delay (the launch clock and an input's outside delay left out).

Placement
---------

Synthesis at 1000 ps gave 42,280 cells and 11,280 um2 with the SRAMs, against
42,067 cells and 11,268 um2 at 1176 ps, so ABC's delay target moves little.
The placed database (placement stage, no setup repair) read::

    setup_wns_ps -178.7
    setup_tns_ps -11074.3
    cells 45583
    cell_area_um2 6191.6

Release 1.4's placement read -3.7 ps at 1176 ps. The worst paths were not
logic depth but the placement stage's electrical repair, which hangs the
replay buffer's one-hot read pointer on chains of ``BUFx2`` (RVT), each
driving 16 to 24 loads::

    20   17.2  135.5   82.1  251.6 ^ place8186/Y (BUFx2_ASAP7_75t_R)
    20   20.2  108.4   99.4  351.0 ^ place8185/Y (BUFx3_ASAP7_75t_R)
    16   11.7   93.1   93.3  444.3 ^ place8183/Y (BUFx2_ASAP7_75t_R)
    23   17.1  132.7  107.1  551.4 ^ place8182/Y (BUFx2_ASAP7_75t_R)

The flow leaves setup repair to the clock tree stage, so one trial also ran
``repair_design`` and ``repair_timing -setup -setup_margin 10`` on a copy of
the placed database (sizing trial A). It took WNS to +5.7 ps and TNS to 0,
with 12,470 um2 of design area against 11,880 um2. Trial B repeated it with
the SLVT libraries and LEF loaded: +5.6 ps, with 150 SLVT cells (0.3%).

Worst path of each class at SS, 1000 MHz:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ps)
     - Sized, trial A (ps)
     - Cells
     - Cell / wire / SRAM (ps)
     - After the tree (ps)
   * - request to ``req_ready``
     - -101.9
     - +6.4
     - 14
     - 499 / 9 / 0
     - +6.3
   * - replay read pointer to a data SRAM way bit
     - -178.7
     - +5.7
     - 19
     - 836 / 68 / 0
     - +9.2
   * - request register to a data SRAM way bit
     - +57.6
     - +126.1
     - 23
     - 709 / 75 / 0
     - +124.3
   * - to a data SRAM set bit
     - -43.8
     - +33.9
     - 16
     - 814 / 62 / 0
     - +27.1
   * - to a tag SRAM address
     - -63.6
     - +23.1
     - 17
     - 843 / 43 / 0
     - +26.5
   * - predictor entry to a data SRAM way bit
     - +424.9
     - +449.4
     - 14
     - 416 / 45 / 0
     - +424.6
   * - tag check to the replay buffer
     - +138.4
     - +136.1
     - 18
     - 776 / 19 / 0
     - +111.7
   * - tag check to the predictor's gate enables
     - +120.7
     - +119.2
     - 17
     - 756 / 31 / 0
     - +43.2
   * - tag check to any register (``u_miss.held_row``)
     - +82.1
     - +79.7
     - 17
     - 839 / 24 / 0
     - +43.2 (gate clone)
   * - data SRAM to the line capture flops
     - +573.4
     - +573.4
     - 1
     - 88 / 15 / 240
     - +557.1
   * - tag SRAM to the tag capture flops
     - +582.6
     - +581.2
     - 2
     - 97 / 5 / 240
     - +550.4
   * - line capture through the first crossbar level
     - +342.9
     - +341.4
     - 7
     - 547 / 31 / 0
     - +222.3
   * - crossbar and stall to the assembly register
     - +75.0
     - +74.9
     - 12
     - 771 / 91 / 0
     - +69.1
   * - output queue to ``quad_*``
     - +86.7
     - +86.8
     - 7
     - 436 / 42 / 0
     - +81.9
   * - ``fill_*`` to the line buffer
     - +161.8
     - +161.8
     - 2
     - 164 / 43 / 0
     - +157.6
   * - line buffer to the SRAM write data
     - +635.0
     - +635.2
     - 4
     - 245 / 30 / 0
     - +604.3
   * - ``load_in_data`` to stage 1
     - +395.2
     - +395.2
     - 1
     - 30 / 0 / 0
     - +357.6
   * - stage 1 to stage 2
     - +636.0
     - +635.0
     - 4
     - 236 / 46 / 0
     - +612.1
   * - stage 2 to ``load_out_data``
     - +227.7
     - +227.7
     - 3
     - 223 / 13 / 0
     - +226.9

The cell, wire and SRAM split is that of trial A's worst path. "After the
tree" is grade-1's clock tree stage with propagated clocks and the
constraints read again from the built tree's mean arrival, after the stage's
own repair to a 10 ps margin.

Decision by class
-----------------

- Every class met 1000 MHz after sizing alone, with RVT and LVT cells, so
  the RTL is not changed. The pipeline, the port cycle behaviour and the hit
  latency of 7 cycles stay as in release 1.4.
- The two tightest classes, the replay head to a data SRAM way bit and
  ``req_ready``, both start at ``u_replay.read``. Their delay is cells (836
  and 499 ps) and almost no wire, so a floorplan change would not help, and
  both met after the flow's own repair at the clock tree stage (+9.2 and
  +6.3 ps).
- The check stage's paths to the predictor's gate clones lost 76 ps to the
  tree (gate clones are clocked one gate delay early), and keep +43.2 ps.
- SLVT cells are held back for the last picoseconds of the routed design.
  Synthesis and the placement stage's repair use RVT and LVT only. From the
  clock tree stage on, repair may swap a cell below its setup margin to the
  SLVT twin of the same footprint, so no cell moves. Trial B's 0.3% is the
  share that a sizing repair at placement takes when SLVT is offered.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, 850 MHz
     - grade-1, 1000 MHz
   * - Setup WNS after the tree stage's repair
     - +21.6 ps
     - +8.5 ps
   * - Setup WNS at global route
     - +7.5 ps
     - +6.9 ps
   * - Hold WNS at FF at global route, before hold repair
     - -23.2 ps
     - -27.8 ps
   * - Cells and cell area at global route
     - 46,343, 6,426.0 um2
     - 46,556, 6,431.8 um2
   * - Global route overflow
     - 0
     - 0

The tree stage read -312.4 ps with the tree built, and -203.2 ps once its
electrical repair had rebuilt the placed chains above. Its setup repair then
resized 337 cells (252 from RVT to LVT, 85 to a larger size), added 23
buffers and swapped pins on 17 cells::

    [INFO RSZ-0051] Resized 337 instances: 85 up, 0 up match, 0 down, 252 VT

and ended at +10.6 ps on its own reading, +8.5 ps after detailed placement. Global
route had no overflow on any layer (M3 42% used, M2 26%, M5 25%). At this
point the 1000 MHz build stands where run 14 stood at 850 MHz, with the same
area, which is what the sizing trial predicted.

Trial grade-2 and run 15
------------------------

Trial grade-2 ran commit fa62471 itself, with SLVT cells in the libraries
from the clock tree stage on, through global route on 8 threads. Its
placement was equal to grade-1's (-178.7 ps, 45,583 cells). The tree stage's
repair swapped 242 cells to a faster threshold voltage and ended at +10.4 ps,
and global route read +6.0 ps with no overflow and 255 SLVT cells (0.55%). That
was judged as good as grade-1, and the full run started. Run 15 (commit
92f169d, run record "Whole sign-off", section Run 15) built the same
placement, tree and global route databases as grade-2, byte for byte.

The design review of this plan (design review, eighth round) found that the
first class report started the check stage's paths at ``tag_row`` alone and
left out the request inputs, and that it timed the tree without the M5 clock
wire. The report now starts at every check stage register, has classes for
the request inputs and the miss unit, and estimates clock wires on M5 before
routing. On run 15's final database and its extraction at SS, 1000 MHz:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Cells
     - Cell / wire / SRAM (ps)
     - Worst path
   * - replay read pointer to a data SRAM way bit
     - +25.6
     - 25
     - 801 / 64 / 0
     - ``u_replay.read[3]`` to ``u_data_bank1.u_half0.u_sram/addr_in[1]``
   * - request inputs to the request register
     - +25.7
     - 9
     - 343 / 74 / 0
     - ``req_line_addr0[7]`` to ``request_hash[0]``
   * - request to ``req_ready``
     - +25.7
     - 14
     - 479 / 12 / 0
     - ``u_replay.read[0]``
   * - to a tag SRAM address
     - +33.8
     - 20
     - 806 / 58 / 0
     - ``u_replay.read[3]`` to ``u_tag_bank1.u_part2``
   * - to the read stage registers (added after release 1.5, below)
     - +27.4
     - 13
     - 834 / 54 / 0
     - ``u_replay.read[5]`` to ``read_word_index[24]``
   * - check stage to the predictor's gate enables
     - +34.3
     - 16
     - 794 / 37 / 0
     - ``u_check.check_tag[1]`` to ``u_predictor.g_bank[0].g_set[58].u_gate``
   * - check stage to the miss unit
     - +39.0
     - 16
     - 862 / 38 / 0
     - ``u_check.check_tag[1]`` to ``miss_line_addr[8]``
   * - to a data SRAM set bit
     - +47.6
     - 19
     - 770 / 62 / 0
     - ``u_replay.read[3]`` to ``u_data_bank0.u_half1``
   * - ``fill_*`` to the line buffer
     - +69.7
     - 2
     - 256 / 18 / 0
     - ``fill_data[123]``
   * - output queue to ``quad_*``
     - +72.3
     - 7
     - 434 / 62 / 0
     - ``u_assemble.read_pointer[0]`` to ``quad_data[504]``
   * - crossbar and stall to the assembly register
     - +80.3
     - 14
     - 757 / 80 / 0
     - ``stall`` to ``u_assemble.assembly_quad_id[2]``
   * - to the replay buffer from any register (added after release 1.5)
     - +42.8
     - 12
     - 797 / 76 / 0
     - ``stall`` to ``u_replay.entry_word_index[75]``
   * - to an SRAM chip or write enable (added after release 1.5)
     - +62.4
     - 20
     - 783 / 33 / 0
     - ``u_replay.read[3]`` to ``u_tag_bank0.u_part2``
   * - tag check to the replay buffer
     - +100.8
     - 20
     - 786 / 24 / 0
     - ``tag_row[65]`` to ``u_replay.entry_carried_way[15]``
   * - request register to a data SRAM way bit
     - +159.1
     - 21
     - 679 / 55 / 0
     - ``request_line_addr[28]``
   * - load-return stages (in, between, out)
     - +228.5, +593.2, +255.2
     - 2, 4, 3
     - 163 / 1, 240 / 59, 206 / 14
     - ``load_in_data[89]``, ``north_stage[6]``, ``load_out_data[54]``
   * - line capture through the first crossbar level
     - +274.0
     - 6
     - 593 / 40 / 0
     - ``line[434]`` to ``u_assemble.result_data[18]``
   * - predictor entry to a data SRAM way bit
     - +436.1
     - 13
     - 407 / 34 / 0
     - ``u_predictor.g_bank[1].g_set[5]``
   * - data and tag SRAMs to their capture flops
     - +512.1, +532.7
     - 1, 2
     - 115 / 11 / 240, 105 / 5 / 240
     - ``u_data_bank1.u_half1``, ``u_tag_bank0.u_part1``
   * - line buffer to the SRAM write data
     - +570.2
     - 4
     - 273 / 30 / 0
     - ``u_data_bank0.u_half0.wdata[39]``

The worst path is the one sign-off reports (+25.6 ps). The four tightest
classes end within 9 ps of each other, because the ECO rounds repair every
endpoint to the same 22 ps margin.

Class coverage
--------------

The design review's eighth round (G1) asked for a check that fails when one
of a stage's 50 worst endpoints falls in no class. After release 1.5's
commit, ``make path-classes`` gained it: ``flow/path_classes.tcl`` lists the
50 worst setup endpoints at SS in functional mode, one path each, with the
classes whose start and end objects hold the path, and
``scripts/path_classes.py`` fails on any endpoint in no class, and on a
missing, short or unreadable list. ``make path-classes-selftest`` requires
the check to pass on the database and to fail with the class of the replay
read pointer to the way bits left out.

On run 16's final database (equal to run 15's), with its extraction, the
first form of the check failed: 7 of the 50 worst endpoints, from
``u_replay.read`` to the read stage registers (``read_word_index`` and
``read_entry``, +27.4 to +36.7 ps), fell in no class. The class to the read
stage registers was added, and the check then passed (50 endpoints from
+25.6 to +38.6 ps). On run 16's tree stage database, on placement
parasitics with M5 clock wires, three more endpoints fell in no class: the
replay read pointer to the data SRAMs' write enables (+26.0 and +26.3 ps)
and ``stall`` to the replay buffer's entries (+38.7 ps). Classes to the
SRAMs' chip and write enables and to the replay buffer from any register were
added, and the check passed there too (50 endpoints from +4.6 to +42.6 ps).
The self-test passed on the final database, where leaving out the replay
read pointer's class left 8 endpoints in no class. The three rows marked
"added after release 1.5" in the table above come from the final database's
run. The readings at the tree stage use placement parasitics, so they differ
from the tree stage's own report (+10.4 ps).

The coverage check reads setup only, in functional mode at SS. Hold, shift
mode and the other corners are not covered by it.

What was not run
----------------

Grade-1 and grade-2 stopped at global route. The class report was not run on
run 15's or run 16's global route database with global route parasitics, and the power
and IR figures of both grades come from run 15 alone.
