Power and clock network
=======================

The core clock ``clk`` enters on the west edge and feeds a root buffer and
three trunk levels of ``BUFx12`` cells. Below the trunk come the balance delay
buffers of the clock tree stage (``clkbuf_delay*``) and of the first two ECO
rounds (``clkbuf_skew*``), the leaf drivers with their splits, the SRAM clock
buffers and the 501 clock gate clones (Clock tree skew, section Fix). This
record is the baseline of power and of that tree on the final database of run
7, the clean ``make signoff`` of commit cc5d04a released as 1.0 at commit
9e8d692. Every figure is from run 7. Power is sign-off's, for the virus window
at TT, and rests on typical-only SRAM views, so it is an estimate.

What was run
------------

Make supplies the flow's settings, and OpenROAD runs on four threads:

::

   make -s --eval 'power-breakdown: ; openroad -no_splash -threads 4 -python -exit scripts/power_breakdown.py $(BUILD)/final/ttag.odb --signoff build/signoff/ttag --spef build/signoff/ttag/parasitics/SS.spef --run "run 7" --paths paths.rpt' power-breakdown

The script reads sign-off's ``report.json`` and ``power/instances.tsv``, walks
the database and times the clock at SS in functional mode (``set
::clock_tree_built 1``, ``constraints/ttag_func.sdc``, sign-off's SS
parasitics, propagated clocks). ``--paths`` writes ``report_checks -format
full_clock_expanded`` from the latest and earliest flops. Sign-off's power
check reported:

::

   45.47 mW on the run test=workload, mode func, corner TT
   activity is counted from 3209.9 to 6211 ns of the run's 7296.2
   activity comes from a run without cell delays, so glitch power is left out

Power
-----

The groups of the virus window, as ``report.json`` gives them:

::

   "power_mw": 45.467348468407316,
   "internal_power_mw": 14.700630592465291,
   "switching_power_mw": 13.935556118953508,
   "leakage_power_mw": 0.031161909791104794,
   "clock_power_mw": 5.831092800097082,
   "sequential_power_mw": 8.779568370577584,
   "combinational_power_mw": 13.660783192109243,
   "macro_power_mw": 17.195904105623402,

The clock, sequential, combinational and macro groups add up to ``power_mw``. The internal, switching and leakage
figures cover the cells and the 0.396 mW that the macro pins draw in
``instances.tsv``, and sign-off adds the specification's 16.8 mW of
``macro_mw`` on top of them.

``instances.tsv`` holds one row per leaf instance with the columns
``instance``, ``cell``, ``internal_w``, ``switching_w``, ``leakage_w`` and
``total_w``, in watts. ``total_w`` was summed and the rows grouped by the
flow's instance names. A cell's switching power is that of the net it drives,
so a leaf driver carries the clock pins of its flops, while the internal power
of a flop's clock pin stays with the flop.

.. table:: Power by cell kind, run 7 (sum of total_w in power/instances.tsv)

   ============================================================  ======  ===========  ============  ========  ==============
   Kind                                                          Cells   Internal mW  Switching mW  Total mW  Share of table
   ============================================================  ======  ===========  ============  ========  ==============
   leaf drivers (clkbuf_leaf*)                                   196     0.799        1.041         1.840     6.4%
   trunk buffers, ring_clk                                       9       0.005        0.006         0.011     0.0%
   trunk buffers, clk (clkbuf_<level>_*)                         15      0.073        0.177         0.250     0.9%
   tree balance delay buffers (clkbuf_delay*)                    160     0.297        0.091         0.388     1.4%
   post-route balance buffers (clkbuf_skew*)                     688     1.093        0.639         1.733     6.0%
   SRAM clock buffers (clkbuf_sram*)                             10      0.048        0.105         0.153     0.5%
   clock gate clones (u_icg*)                                    501     0.510        0.687         1.200     4.2%
   tree builder dummy loads (clkload*)                           94      0.257        0.000         0.257     0.9%
   clock network                                                 1673    3.080        2.747         5.831     20.3%
   placement repair buffers (place*)                             3558    0.829        4.606         5.435     19.0%
   other repair buffers (fanout*, wire*, load_slew*, rebuffer*)  536     0.032        0.072         0.104     0.4%
   port buffers (input*, output*, scan_*_buffer*)                1445    0.445        1.021         1.466     5.1%
   hold buffers (hold*)                                          3300    0.548        0.288         0.836     2.9%
   SRAM macros                                                   10      0.000        0.396         0.396     1.4%
   flops                                                         7641    7.274        1.485         8.780     30.6%
   taps and fill                                                 312277  0.000        0.000         0.000     0.0%
   other logic                                                   31345   2.492        3.322         5.819     20.3%
   all instances                                                 361785  14.701       13.936        28.667    100.0%
   ============================================================  ======  ===========  ============  ========  ==============

The eight clock kinds add up to sign-off's ``clock_power_mw`` (5.831 mW), and
the flops to ``sequential_power_mw``. The clock network is 12.8% of the
block's power and 20.3% of the 28.667 mW in ``instances.tsv``. Balance buffers
take 2.121 mW of it (36%), more than the 196 leaf drivers (1.840 mW, 32%), and
the 688 post-route ones alone draw 1.733 mW. The tree builder's dummy loads
draw 0.257 mW of internal power and switch no net.

Clock cells and wire
--------------------

.. table:: Clock cells by kind and master, run 7 (database)

   ==========================================  =====  ============================================================================================================================
   Kind                                        Cells  Masters
   ==========================================  =====  ============================================================================================================================
   leaf drivers (clkbuf_leaf*)                 196    114 BUFx12_ASAP7_75t_L, 48 BUFx4_ASAP7_75t_L, 18 BUFx6f_ASAP7_75t_L, 16 BUFx8_ASAP7_75t_L
   trunk buffers, ring_clk                     9      9 BUFx12_ASAP7_75t_L
   trunk buffers, clk (clkbuf_<level>_*)       15     15 BUFx12_ASAP7_75t_L
   tree balance delay buffers (clkbuf_delay*)  160    160 BUFx4_ASAP7_75t_L
   post-route balance buffers (clkbuf_skew*)   688    356 BUFx3_ASAP7_75t_L, 332 BUFx4_ASAP7_75t_L
   SRAM clock buffers (clkbuf_sram*)           10     10 BUFx12_ASAP7_75t_L
   clock gate clones (u_icg*)                  501    501 ICGx5_ASAP7_75t_L
   tree builder dummy loads (clkload*)         94     69 CKINVDCx20_ASAP7_75t_L, 7 INVx3_ASAP7_75t_R, 3 CKINVDCx20_ASAP7_75t_R, 2 CKINVDCx5p33_ASAP7_75t_L, 13 of 11 other masters
   ==========================================  =====  ============================================================================================================================

Clock wire is the sum of the wire segments of every net of sig type CLOCK,
layer by layer, from the odb wire decoder. Vias and patches add nothing. The
same sum over all nets gives 395,265.7 um, and every layer equals sign-off's
``wire_length_M*_um`` figure, so the decoder reads the routing as sign-off
does.

.. table:: Clock wire by layer, run 7 (1581 nets of sig type CLOCK)

   =====  ========  ======  ===========
   Layer  Clock um  Share   All nets um
   =====  ========  ======  ===========
   M2     4,081.2   22.6%   54,264.6
   M3     7,889.5   43.6%   163,371.7
   M4     3,497.0   19.3%   50,519.3
   M5     1,976.9   10.9%   79,052.2
   M6     614.8     3.4%    29,258.8
   M7     26.1      0.1%    18,799.1
   all    18,085.4  100.0%  395,265.7
   =====  ========  ======  ===========

Two thirds of the clock wire lies on M2 and M3, nearly all of it in leaf and
gated nets. The trunk nets run mainly on M4 and M5 (the level-3 nets are 149
to 248 um each), although the clock tree stage estimates every clock wire as
M5.

Hold buffers
------------

Buffers are classed as in ``scripts/hold_buffers.py``, by the endpoints that a
buffer's output reaches through later buffers and logic.

.. table:: Hold buffers by the endpoints they serve, run 7 (database)

   =================  =======
   Endpoint           Buffers
   =================  =======
   scan input (SI)    393
   flop data (D)      2151
   SRAM input         371
   mixed              383
   clock gate enable  2
   all                3300
   =================  =======

The data row address is {set-in-bank, way} (``data_addr[bank] =
{slot_line_addr[bank][6:1], slot_way[bank]}`` in ``rtl/ttag_probe.sv``), and
``ttag_sram_256x128`` passes ``addr`` to ``addr_in`` unchanged, so
``addr_in[1:0]`` of each ``fakeram_256x128`` carry the way. Each pin was
followed back through buffers to the last other driver:

.. table:: Buffers in front of the data SRAM address pins, run 7 (database)

   ======================================  ===  ==============================  ============  =============================
   Pin                                     Bit  Buffers                         Hold buffers  Last other driver
   ======================================  ===  ==============================  ============  =============================
   u_data_bank0.u_half0.u_sram/addr_in[0]  way  place7152 (BUFx6f_ASAP7_75t_L)  0             _49288_ (AOI21x1_ASAP7_75t_L)
   u_data_bank0.u_half0.u_sram/addr_in[1]  way  place7153 (BUFx6f_ASAP7_75t_L)  0             _49286_ (AOI21x1_ASAP7_75t_L)
   u_data_bank0.u_half1.u_sram/addr_in[0]  way  place7152 (BUFx6f_ASAP7_75t_L)  0             _49288_ (AOI21x1_ASAP7_75t_L)
   u_data_bank0.u_half1.u_sram/addr_in[1]  way  place7153 (BUFx6f_ASAP7_75t_L)  0             _49286_ (AOI21x1_ASAP7_75t_L)
   u_data_bank1.u_half0.u_sram/addr_in[0]  way  place7150 (BUFx6f_ASAP7_75t_L)  0             _50550_ (AOI21x1_ASAP7_75t_L)
   u_data_bank1.u_half0.u_sram/addr_in[1]  way  place7151 (BUFx6f_ASAP7_75t_R)  0             _50547_ (AOI21x1_ASAP7_75t_L)
   u_data_bank1.u_half1.u_sram/addr_in[0]  way  place7150 (BUFx6f_ASAP7_75t_L)  0             _50550_ (AOI21x1_ASAP7_75t_L)
   u_data_bank1.u_half1.u_sram/addr_in[1]  way  place7151 (BUFx6f_ASAP7_75t_R)  0             _50547_ (AOI21x1_ASAP7_75t_L)
   ======================================  ===  ==============================  ============  =============================

No hold buffer stands between a way pin and its driver. Both macros of a
bank share one net per bit, driven by a placement repair buffer (``BUFx6f``)
from an ``AOI21x1``. The script also searched the whole fan-in of the eight
way pins, back to flops, macros and ports:

::

   hold buffers on the way bits: 0 in front of the pins, 6 in their fan-in of 4077 nets; on the set bits: 1 in front of 24 pins
       hold14345: serves SRAM input, flop data (D)
       hold14364: serves SRAM input, clock gate enable, flop data (D), output port

The other four (hold14384, hold14421, hold14428, hold14539) also serve SRAM
inputs and flop D pins. Whether any of the six lies on the
predictor-to-address path was not checked.

Insertion delay
---------------

The project's skew check of run 7 reads:

::

   earliest 277.1 ps at u_replay.g_entry\[7\].u_gate.u_icg_clone1/CLK
   latest 352.4 ps at u_assemble.g_queue\[1\].data\[468\]$_DFF_P_/CLK
   PASS core clock skew: 75.3 ps over 8046 sinks, limit 80 ps

With sign-off's SS parasitics in place of ``final/ttag.spef`` the script found
the same 8,046 sinks and the same 277.1 to 352.4 ps. Arrivals are late and
rising, with the SDC's derates, and the stage table below agrees with the
``report_checks`` lines of the same path to 0.1 ps.

.. table:: Clock path to the latest sink at SS, run 7 (late rising arrival with derates)

   ===========================================  ==================  ==========================  ==============  =========  ==========  ==========  =======  ======  ==========
   Stage                                        Master              Kind                        Location um     Net in um  Wire in ps  Slew in ps  Cell ps  Fanout  Arrival ps
   ===========================================  ==================  ==========================  ==============  =========  ==========  ==========  =======  ======  ==========
   clkbuf_0_clk                                 BUFx12_ASAP7_75t_L  root                        (65.5, 89.9)    71.3       22.2        47.4        38.3     2       60.6
   clkbuf_1_1_0_clk                             BUFx12_ASAP7_75t_L  trunk level 1               (61.3, 121.5)   66.3       5.0         26.6        32.5     2       98.0
   clkbuf_2_3_0_clk                             BUFx12_ASAP7_75t_L  trunk level 2               (72.2, 144.2)   48.3       2.6         20.0        32.1     2       132.7
   clkbuf_3_7__f_clk                            BUFx12_ASAP7_75t_L  trunk level 3               (72.2, 171.2)   43.9       4.4         26.1        36.9     30      174.0
   clkbuf_delay11254                            BUFx4_ASAP7_75t_L   tree balance delay buffers  (126.4, 172.5)  155.1      34.6        110.5       48.1     1       256.7
   clkbuf_leaf_52_clk                           BUFx12_ASAP7_75t_L  leaf drivers                (127.0, 172.3)  0.4        0.1         17.7        43.4     13      300.2
   u_assemble.g_queue[1].u_gate.u_icg_clone42   ICGx5_ASAP7_75t_L   clock gate clones           (126.4, 165.5)  26.9       9.2         57.8        41.8     12      351.2
   u_assemble.g_queue[1].data[468]$_DFF_P_/CLK  SDFHx1_ASAP7_75t_L  sink                        (125.1, 163.6)  17.1       1.1         29.8                         352.4
   ===========================================  ==================  ==========================  ==============  =========  ==========  ==========  =======  ======  ==========

.. table:: Insertion delay by segment at SS, run 7 (ps)

   ==========================  ===================================================  =====================================================  ===============================================
   Segment                     latest: u_assemble.g_queue[1].data[468]$_DFF_P_/CLK  earliest: u_replay.g_entry[7].u_gate.u_icg_clone1/CLK  earliest flop: check_word_index[44]$_DFF_P_/CLK
   ==========================  ===================================================  =====================================================  ===============================================
   port to root                22.2                                                 22.2                                                   22.2
   root buffer                 38.3                                                 38.3                                                   38.3
   trunk levels                113.4                                                112.3                                                  113.4
   wire from last trunk level  34.6                                                 43.2                                                   21.4
   balance delay buffers       48.2                                                                                                        44.0
   leaf drivers                43.4                                                 57.1                                                   32.3
   leaf net to gate clone      9.2
   clock gate clones           41.8
   gated net to sink           1.1
   leaf net to sink                                                                 3.8                                                    13.2
   arrival                     352.4                                                277.1                                                  284.8
   ==========================  ===================================================  =====================================================  ===============================================

Diagnosis
---------

The ``clk`` port is on the west edge at (0.0, 92.3) um, and the root buffer
stands at the middle of the die (65.5, 89.9), 71 um of wire and 22.2 ps away.
The root and the 14 trunk buffers stand in one column at x = 61 to 72 um, so
every sink east of the data macros hangs on a long level-3 net. The output
queue's flops lie in the north-east corner beside the ``quad_*`` pins, and
the latest is at (125.1, 163.6). Its level-3 buffer ``clkbuf_3_7__f_clk`` at
(72.2, 171.2) drives 30 loads over 155 um of wire (78 um on M4, 72 um on M5).
At the far east end, 54 um away, the slew has grown from 43.5 to 110.5 ps.
That wire costs 34.6 ps, and the ``BUFx4`` delay buffer behind it takes 48.1
ps with that slew. The leaf then drives 13 loads (39.2 fF), and the queue's
flops sit behind a gate clone, so 52.1 ps lie between the leaf output and the
flop.

The earliest flop, ``check_word_index[44]`` at (94.1, 149.3), hangs on the
same level-3 net 27 um nearer its buffer and arrives 67.6 ps sooner: 13.2 ps
less wire from the trunk, 4.2 ps in its delay buffer (79.2 ps of slew in),
11.1 ps in its lighter leaf, and about 39 ps because it is not gated (13.2 ps
of leaf wire against the 52.1 ps of the gate stage). The earliest sink of all
is a gate clone pin in the west at 277.1 ps, with no delay buffer.

The latest path keeps a delay buffer from the clock tree stage, which
balanced on placement parasitics with every clock wire as M5. The post-route
balance of the ECO rounds can only delay early branches, so it brought the
rest of the tree to within 75.3 ps of this path and left the path as it was.
Every level-3 net carries 5 to 25 of those 688 post-route buffers, and
together they cost 1.733 mW.

Not measured
------------

- Power is sign-off's, at TT with zero-delay activity. Clock power at SS and
  in shift mode was not computed, and the internal power of the flops' clock
  pins cannot be split from the flops in ``instances.tsv``.
- The latest branch was not timed on the ``6_cts`` database, so it is not
  known how early it stood when ``clkbuf_delay11254`` was inserted.
- Insertion delay was read at SS in functional mode only, not at FF or in
  shift mode.

Run 8: release 1.1's first full run
-----------------------------------

The same script ran on run 8's final database and sign-off folder (run
record "Scan, clock tree and routing", section Run 8), with the tree of the flow's own, hold repaired
only in the ECO and two ECO rounds. Power is sign-off's, for the same virus
window of the same bench.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Run 7 (release 1.0)
     - Run 8
     - Change
   * - power
     - 45.47
     - 43.31
     - -2.16
   * - clock
     - 5.83
     - 3.90
     - -1.93
   * - sequential
     - 8.78
     - 8.80
     - +0.02
   * - combinational
     - 13.66
     - 13.41
     - -0.25
   * - macro
     - 17.20
     - 17.19
     - -0.01
   * - internal
     - 14.70
     - 13.10
     - -1.60
   * - switching
     - 13.94
     - 13.37
     - -0.57
   * - leakage
     - 0.031
     - 0.030
     - -0.001

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Run 7: cells, mW
     - Run 8: cells, mW
   * - trunk (root and levels)
     - 15, 0.25
     - 21, 0.32
   * - leaf drivers of the tree builder, taps
     - 196, 1.84
     - 64 taps, 1.19
   * - flop leaves
     -
     - 191, 0.96
   * - delay buffers, tree stage and after routing
     - 848, 2.12
     - 0
   * - dummy loads of the tree builder
     - 94, 0.26
     - 7 (ring clock), 0.00
   * - SRAM clock buffers
     - 10, 0.15
     - 10, 0.17
   * - gate clones
     - 501, 1.20
     - 542, 1.26
   * - clock network
     - 1,673, 5.83
     - 844, 3.90

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Run 7
     - Run 8
   * - flop data
     - 2,151
     - 952
   * - SRAM inputs
     - 371
     - 612
   * - scan inputs
     - 393
     - 58
   * - mixed
     - 383
     - 190
   * - clock gate enables
     - 2
     - 0
   * - all, and their power
     - 3,300, 0.84 mW
     - 1,812, 0.49 mW

The clock lost 1.93 mW, most of it the 848 delay buffers (2.12 mW) and the
tree builder's dummy loads, less the flop leaves that the new tree adds. The
placement repair buffers are unchanged (3,558 cells, 5.48 mW against 5.44),
and so is sequential power, whose clock pins switch every cycle in both
runs. Run 8 missed the release's aim of 43.0 mW by 0.31 mW, and no power
recovery on the data path has been run yet.

Clock wire came to 17,521 um on 839 clock nets (run 7: 18,085 um on 1,581),
with less on M2 and M5 and more on M6 and M7: 5,028 um on M2, 7,598 on M3,
2,345 on M4, 1,779 on M5, 684 on M6 and 88 on M7.

The path to run 8's latest sink (``line[511]`` at 286.9 ps, a capture flop
of data bank 1 behind its gate clone) spends 36.2 ps from the port to the
root, 49.4 ps in the root, 103.9 ps in the two trunk levels, 44.1 ps in its
tap and the wires around it, 45.7 ps in the clone and 3.0 ps to the flop.
The root's input slew is 77.6 ps, from the port's ``BUFx4`` RVT over 75 um
of wire. The earliest flop (``snapshot[29]`` at 237.5 ps) has a ``BUFx6f``
flop leaf of 23.2 ps in place of the clone, and the earliest sink is a gate
pin at 211.1 ps.

One hold buffer stands in front of the way bits of the data address
(``hold11981`` on ``addr_in[0]`` of both bank 0 macros), and seven more in
their fan-in, each also serving other inputs. Release 1.0 had none in front
of the pins and six in the fan-in. The cause, and its fix at commit 891ac53,
are in the run record "Scan, clock tree and routing", section Run 8.

Not measured on run 8: the power of the head's tree (more taps, nearest-tap
passes), which no full run has built, and the script's table of trunk
buffers, which still looks for release 1.0's names.

Recovery trials after run 8
---------------------------

Sign-off's instance table of run 8 puts the data path's power mostly in cells
that cannot shrink. The logic cells are at their smallest drive already
(6,592 ``AO21x1``, 5,575 ``INVx1``, 3,250 ``OA21x2``), and ``INVx2`` (278
cells, 0.62 mW) is the only common cell with a smaller size. The placement
repair buffers take 5.48 mW, but 4.65 mW of it is the switching of the nets
they drive, which stays with or without them. The port buffers take 1.51 mW,
of which the 824 output buffers driving the constraints' output load take
1.17 mW.

Two trials were run on run 8's placement with the head's tree stage, four
threads each:

- t20: ``repair_timing -recover_power 50`` after the tree stage's setup
  repair. It walked about 2,800 endpoints with slack in 90 s and resized one
  instance, with the worst setup slack unchanged at 12.5 ps. The stock
  recovery cannot downsize these cells, so the flow does not use it.
- Hold cells: ``repair_timing -hold`` with a margin of 8 ps at FF, on the
  tree stage's database with placement parasitics, took 2,073 ``BUFx2``.
  With the kit's hold buffers freed from the dont-use list it took 853
  ``HB4xp67``, the cell of most hold delay for its area. Freed only in an SS
  session, which sees the setup cost of their 70 ps at SS, it took 334
  ``HB4xp67`` and then 1,152 ``BUFx2`` in an FF session. The flow now does
  the latter (design review, finding C12).

Run 9 is the second attempt at the power aim: the split root, the tree of
t22 and the hold cells.

Run 9: the split root and the hold cells
----------------------------------------

The script ran on run 9's final database and sign-off folder in the same way
(``--run "run 9"``). Sign-off's groups, against release 1.0 and run 8:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 7 (release 1.0)
     - Run 8
     - Run 9
   * - power
     - 45.47
     - 43.31
     - 43.08
   * - clock
     - 5.83
     - 3.90
     - 4.03
   * - sequential
     - 8.78
     - 8.80
     - 8.80
   * - combinational
     - 13.66
     - 13.41
     - 13.06
   * - macro
     - 17.20
     - 17.19
     - 17.19
   * - internal, switching, leakage
     - 14.70, 13.94, 0.031
     - 13.10, 13.37, 0.030
     - 12.96, 13.29, 0.030

The hold buffers fell from 1,812 (0.49 mW) to 1,090 (0.17 mW), of which 321
are ``HB4xp67`` from the SS sessions, and combinational power fell by
0.35 mW. The clock rose by 0.13 mW: the trunk (the root, four arm drivers
and 20 trunk buffers) took 0.38 mW against 0.32, and the 104 taps 1.29 mW
against the 64 of run 8 at 1.19. No buffer stands in front of the way bits
of the data address, and four serve other inputs in their fan-in. The
tables below are the script's output.

.. table:: Power by cell kind, run 9 (sum of total_w in power/instances.tsv)

   ============================================================  ======  ===========  ============  ========  ==============
   Kind                                                          Cells   Internal mW  Switching mW  Total mW  Share of table
   ============================================================  ======  ===========  ============  ========  ==============
   trunk buffers, clk (clkbuf_tree_*)                            25      0.167        0.216         0.383     1.5%
   taps (clkbuf_tap_*)                                           104     0.543        0.741         1.285     4.9%
   flop leaves (clkbuf_flop_*)                                   191     0.458        0.485         0.943     3.6%
   trunk buffers, ring_clk                                       9       0.005        0.006         0.011     0.0%
   SRAM clock buffers (clkbuf_sram*)                             10      0.059        0.105         0.165     0.6%
   clock gate clones (u_icg*)                                    542     0.563        0.677         1.243     4.7%
   tree builder dummy loads (clkload*)                           7       0.000        0.000         0.000     0.0%
   clock network                                                 888     1.795        2.231         4.029     15.3%
   placement repair buffers (place*)                             3558    0.827        4.614         5.442     20.7%
   other repair buffers (fanout*, wire*, load_slew*, rebuffer*)  541     0.035        0.079         0.114     0.4%
   port buffers (input*, output*, scan_*_buffer*)                1445    0.451        1.058         1.509     5.7%
   hold buffers (hold*)                                          1090    0.093        0.080         0.173     0.7%
   SRAM macros                                                   10      0.000        0.395         0.395     1.5%
   flops                                                         7641    7.270        1.505         8.796     33.5%
   taps and fill                                                 320313  0.000        0.000         0.000     0.0%
   other logic                                                   31345   2.492        3.325         5.822     22.2%
   all instances                                                 366831  12.963       13.286        26.279    100.0%
   ============================================================  ======  ===========  ============  ========  ==============

.. table:: Clock cells by kind and master, run 9 (database)

   ==========================================  =====  ===============================================================================================================
   Kind                                        Cells  Masters
   ==========================================  =====  ===============================================================================================================
   trunk buffers, clk (clkbuf_tree_*)          25     24 BUFx16f_ASAP7_75t_L, 1 BUFx24_ASAP7_75t_L
   taps (clkbuf_tap_*)                         104    49 BUFx16f_ASAP7_75t_L, 38 BUFx12_ASAP7_75t_L, 17 BUFx6f_ASAP7_75t_L
   flop leaves (clkbuf_flop_*)                 191    178 BUFx6f_ASAP7_75t_L, 13 BUFx3_ASAP7_75t_L
   leaf drivers (clkbuf_leaf*)                 0      none
   trunk buffers, ring_clk                     9      9 BUFx12_ASAP7_75t_L
   trunk buffers, clk (clkbuf_<level>_*)       0      none
   tree balance delay buffers (clkbuf_delay*)  0      none
   post-route balance buffers (clkbuf_skew*)   0      none
   SRAM clock buffers (clkbuf_sram*)           10     7 BUFx16f_ASAP7_75t_L, 3 BUFx12_ASAP7_75t_L
   clock gate clones (u_icg*)                  542    542 ICGx5_ASAP7_75t_L
   tree builder dummy loads (clkload*)         7      2 CKINVDCx5p33_ASAP7_75t_L, 1 INVx2_ASAP7_75t_L, 1 INVx3_ASAP7_75t_R, 1 INVx4_ASAP7_75t_L, 2 of 2 other masters
   ==========================================  =====  ===============================================================================================================

.. table:: Hold buffers by the endpoints they serve, run 9 (database)

   ===============  =======
   Endpoint         Buffers
   ===============  =======
   scan input (SI)  56
   flop data (D)    438
   SRAM input       407
   mixed            189
   all              1090
   ===============  =======

.. table:: Insertion delay by segment at SS, run 9 (ps)

   ==========================  =============================  =====================================================  ====================================================
   Segment                     latest: line[480]$_DFF_P_/CLK  earliest: u_tag_bank1.u_capture_gate.u_icg_clone6/CLK  earliest flop: u_miss.u_high_gate.enable$_DFF_P_/CLK
   ==========================  =============================  =====================================================  ====================================================
   port to root                12.2                           12.2                                                   12.2
   root buffer                 32.9                           32.9                                                   32.9
   trunk levels                130.6                          119.3                                                  115.4
   wire from last trunk level  6.3                            1.8                                                    5.0
   clock gate clones           42.0
   gated net to sink           2.2
   leaf net to sink                                           0.6                                                    0.1
   flop leaves                                                                                                       21.1
   taps                        36.6                           28.7                                                   28.2
   arrival                     262.7                          195.6                                                  214.8
   ==========================  =============================  =====================================================  ====================================================

Run 9 missed the power aim by 0.08 mW. Run 10 sizes the taps at 3 fF per
unit of drive and makes the root a ``BUFx16f``, which the tree stage read
with the same skew and an earlier latest sink (trials t24 and t25).

Run 10: release 1.1
-------------------

Run 10 sized the taps at 3 fF per unit of drive, made the root a
``BUFx16f`` and repaired the FF hold session to 12 ps. Sign-off's groups,
before and after:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Run 7 (release 1.0)
     - Run 9
     - Run 10 (release 1.1)
   * - power
     - 45.47
     - 43.08
     - 43.02
   * - clock
     - 5.83
     - 4.03
     - 3.92
   * - sequential
     - 8.78
     - 8.80
     - 8.79
   * - combinational
     - 13.66
     - 13.06
     - 13.12
   * - macro
     - 17.20
     - 17.19
     - 17.19
   * - internal, switching, leakage
     - 14.70, 13.94, 0.031
     - 12.96, 13.29, 0.030
     - 12.88, 13.31, 0.030

The taps took 1.18 mW against run 9's 1.29 (52 ``BUFx6f``, 18 ``BUFx12``
and 34 ``BUFx16f`` after the routed balance, against 17, 38 and 49), and
the root 0.01 mW less. The FF margin of 12 ps added about 330 ``BUFx2``, so
the hold buffers rose from 1,090 (0.17 mW) to 1,438 (0.21 mW) and
combinational power by 0.06 mW. Power ended 0.015 mW over the aim of
43.0 mW, the third attempt to miss it, and the aim stays listed in
``signoff/pending``. No hold buffer stands in front of the way bits of the
data address, and six serve other inputs in their fan-in. The tables below
are the script's output.

.. table:: Power by cell kind, run 10 (sum of total_w in power/instances.tsv)

   ============================================================  ======  ===========  ============  ========  ==============
   Kind                                                          Cells   Internal mW  Switching mW  Total mW  Share of table
   ============================================================  ======  ===========  ============  ========  ==============
   trunk buffers, clk (clkbuf_tree_*)                            25      0.164        0.212         0.377     1.4%
   taps (clkbuf_tap_*)                                           104     0.438        0.739         1.177     4.5%
   flop leaves (clkbuf_flop_*)                                   191     0.456        0.483         0.939     3.6%
   trunk buffers, ring_clk                                       9       0.005        0.006         0.011     0.0%
   SRAM clock buffers (clkbuf_sram*)                             10      0.059        0.105         0.165     0.6%
   clock gate clones (u_icg*)                                    542     0.566        0.678         1.246     4.8%
   tree builder dummy loads (clkload*)                           7       0.000        0.000         0.000     0.0%
   clock network                                                 888     1.689        2.224         3.916     14.9%
   placement repair buffers (place*)                             3558    0.827        4.630         5.458     20.8%
   other repair buffers (fanout*, wire*, load_slew*, rebuffer*)  537     0.034        0.078         0.112     0.4%
   port buffers (input*, output*, scan_*_buffer*)                1445    0.451        1.053         1.504     5.7%
   hold buffers (hold*)                                          1438    0.113        0.098         0.210     0.8%
   SRAM macros                                                   10      0.000        0.394         0.394     1.5%
   flops                                                         7641    7.270        1.498         8.789     33.5%
   taps and fill                                                 319606  0.000        0.000         0.000     0.0%
   other logic                                                   31345   2.492        3.336         5.833     22.3%
   all instances                                                 366468  12.875       13.310        26.215    100.0%
   ============================================================  ======  ===========  ============  ========  ==============

.. table:: Clock cells by kind and master, run 10 (database)

   ==========================================  =====  ===============================================================================================================
   Kind                                        Cells  Masters
   ==========================================  =====  ===============================================================================================================
   trunk buffers, clk (clkbuf_tree_*)          25     25 BUFx16f_ASAP7_75t_L
   taps (clkbuf_tap_*)                         104    52 BUFx6f_ASAP7_75t_L, 34 BUFx16f_ASAP7_75t_L, 18 BUFx12_ASAP7_75t_L
   flop leaves (clkbuf_flop_*)                 191    175 BUFx6f_ASAP7_75t_L, 16 BUFx3_ASAP7_75t_L
   leaf drivers (clkbuf_leaf*)                 0      none
   trunk buffers, ring_clk                     9      9 BUFx12_ASAP7_75t_L
   trunk buffers, clk (clkbuf_<level>_*)       0      none
   tree balance delay buffers (clkbuf_delay*)  0      none
   post-route balance buffers (clkbuf_skew*)   0      none
   SRAM clock buffers (clkbuf_sram*)           10     7 BUFx16f_ASAP7_75t_L, 3 BUFx12_ASAP7_75t_L
   clock gate clones (u_icg*)                  542    542 ICGx5_ASAP7_75t_L
   tree builder dummy loads (clkload*)         7      2 CKINVDCx5p33_ASAP7_75t_L, 1 INVx2_ASAP7_75t_L, 1 INVx3_ASAP7_75t_R, 1 INVx4_ASAP7_75t_L, 2 of 2 other masters
   ==========================================  =====  ===============================================================================================================

.. table:: Hold buffers by the endpoints they serve, run 10 (database)

   ===============  =======
   Endpoint         Buffers
   ===============  =======
   scan input (SI)  207
   flop data (D)    476
   SRAM input       517
   mixed            238
   all              1438
   ===============  =======

.. table:: Insertion delay by segment at SS, run 10 (ps)

   ==========================  =============================  =====================================================  ====================================================
   Segment                     latest: line[511]$_DFF_P_/CLK  earliest: u_tag_bank1.u_capture_gate.u_icg_clone6/CLK  earliest flop: u_miss.u_high_gate.enable$_DFF_P_/CLK
   ==========================  =============================  =====================================================  ====================================================
   port to root                11.6                           11.6                                                   11.6
   root buffer                 28.5                           28.5                                                   28.5
   trunk levels                130.7                          123.0                                                  119.4
   wire from last trunk level  6.0                            1.9                                                    4.5
   clock gate clones           41.2
   gated net to sink           2.9
   leaf net to sink                                           0.6                                                    0.1
   flop leaves                                                                                                       21.1
   taps                        35.2                           29.0                                                   28.1
   arrival                     256.2                          194.8                                                  213.4
   ==========================  =============================  =====================================================  ====================================================
