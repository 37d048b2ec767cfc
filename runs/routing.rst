Scan, clock tree and routing
============================

These runs continue from the placed database through scan stitching, the
clock tree, global and detailed routing, fill and the GDS. Timing is read in
functional mode with 5% OCV, 10% on the SRAMs and 35 ps of setup and 8 ps of
hold uncertainty. Setup is read at SS, hold at SS and FF. Up to global routing
the parasitics are estimates (placement, then global routes), and after
routing they are extracted with the kit's OpenRCX rules. Every slack rests on
the kit's typical-only SRAM views, so it is an estimate.

The stages and their files:

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Other outputs
   * - ``make scan``
     - ``build/ttag/5_scan/ttag.odb``
     - ``scan_chains.tsv``, ``ttag.v`` (scan-inserted netlist)
   * - ``make cts``
     - ``build/ttag/6_cts/ttag.odb``
     - ``summary.rpt``, ``clock_skew.rpt``, ``clock_latency.rpt``
   * - ``make groute``
     - ``build/ttag/7_groute/ttag.odb``
     - ``summary.rpt``, ``sink_skew.rpt``
   * - ``make route``
     - ``build/ttag/8_route/ttag.odb``
     - ``drc.rpt``
   * - ``make eco``
     - ``build/ttag/9_eco/ttag.odb``, ``build/ttag/10_eco/ttag.odb``
     - ``routed.spef``, ``eco.log``, ``route_N.log``, ``drc.rpt`` (each round)
   * - ``make final``
     - ``build/ttag/final/ttag.odb``
     - ``ttag.gds``, ``ttag.def``, ``ttag.v``, ``ttag.spef``
   * - ``make layout-image``
     -
     - ``doc/layout.png``

Results
-------

Run 1 used the RTL of the third placement run. Run 2 used the RTL after the
changes to the request, probe and check units, and was rebuilt from synthesis
by make.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Clock skew SS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - 1
     - clock tree and repair
     - +8.5
     - 0
     - +6.6 / -26.3
     - 120.5
     -
     -
     - 53,032
     - 6,776
   * - 1
     - global route and repair
     - +7.2
     - 0
     - +11.3 / +5.8
     - 121.0
     - 0
     -
     - 53,483
     - 6,809
   * - 1
     - detailed route, stopped in the first pass
     -
     -
     -
     -
     -
     -
     -
     -
   * - 2
     - placed (ideal clocks)
     - -35.1
     - -473
     - +19.1
     -
     -
     -
     - 43,551
     - 5,947
   * - 2
     - clock tree and repair
     - +9.2
     - 0
     - +7.5 / +5.5
     -
     -
     -
     - 51,992
     - 6,705
   * - 2
     - global route and repair
     - +3.6
     - 0
     - +8.3 / +4.5
     - 104.7
     - 0
     -
     - 52,424
     - 6,739
   * - 2
     - detailed route, first try, ended in the second pass
     -
     -
     -
     -
     -
     - 15,594 after pass 1, 8,693 at 60% of pass 2
     -
     -
   * - 2
     - detailed route, second try (extracted)
     - +7.3
     - 0
     - -10.3 (worst)
     -
     -
     - 0 after 7 passes
     -
     -
   * - 3
     - clock tree and repair
     -
     -
     - -22.5 / -28.2
     -
     -
     -
     -
     -
   * - 3
     - global route and repair
     - +11.3
     - 0
     - +22.8 / +6.9
     - 83.2 (all sinks)
     - 0
     -
     - 49,023
     - 6,516
   * - 3
     - detailed route (extracted)
     - +30.0
     - 0
     - -2.4 (worst)
     -
     -
     - 0 after 7 passes
     -
     -
   * - 3
     - first ECO round and final (extracted)
     - +30.1
     - 0
     - +2.1 / -9.9
     - 87.6 (all sinks)
     -
     - 0 after 4 ECO passes
     - 49,127
     - 6,524
   * - 3
     - second ECO round and final (extracted)
     - +30.1
     - 0
     - +14.5 / +6.5
     - 87.6 (all sinks)
     -
     - 0 after 4 ECO passes
     - 49,134
     - 6,524

Cells exclude taps and fill. Clock skew is the spread of the mean clock
arrival over the flops and SRAM clock pins of ``clk`` (7,409 sinks in run
2). The clock gates are left out of that figure in runs 1 and 2, because they
stand higher in the tree ahead of their own branches. From run 3 the stage
report gives all 7,888 sinks (flops, SRAM pins and 479 gates) as well; the
project check of the final database reads 96.8 ps over them at SS with the
latest rising arrival, against 80 ps.

Scan chains
-----------

The chains are stitched by location on the placed database. The flops of
``clk`` are cut by x into 16 strips of equal count, and each chain runs north
up the west half of its strip and back south down the east half, so both of
its ends lie near the scan ports on the south edge. The 106 flops of
``ring_clk`` form chain 16 in the same way. Each scan port gets a BUFx2 beside
its pin, and the outputs leave the tie net that the RTL gave them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Lengths (run 2)
   * - 0 to 6
     - ``clk``
     - 463
   * - 7 to 15
     - ``clk``
     - 462
   * - 16
     - ``ring_clk``
     - 106

No chain ends on a synchronizer's first stage. A first stage that would come
last is moved one place up its chain, so that its output never reaches a scan
output. In run 2 the five first stages lie at positions 127 (chain 0), 461 of
463 (chain 3), 3 (chain 4), and 2 and 17 (chain 16).

The scan flop has only QN, so a chain inverts at every flop. The chain view
``scan_chains.tsv`` lists chain, position (0 next to ``scan_in``), instance,
clock and ``inverted``, which is 1 where the flop holds the complement of the
bit shifted in. ``scan_out`` carries the last flop's QN, so a chain of 463
flops gives the complement of its input, and one of 462 or 106 gives it
unchanged.

The floorplan and scan check now traces every chain from ``scan_in``
through any hold buffers to ``scan_out``, and fails on an unstitched design, a
missing or looping chain, a chain of the wrong clock, an unbalanced set, or a
chain that ends on a synchronizer's first stage. It passes on runs 1 and 2 and
failed, as it must, on a copy with one flop of chain 0 swapped with one of
chain 16::

    FAIL scan: 2 problems
        chain 0 holds u_ring.u_acknowledge_sync.first_stage$_DFF_P_ on ring_clk, expected clk
        chain 16 holds u_predictor.g_bank\[1\].g_set\[19\].set_entry\[2\]\[1\]$_DFFE_PP_ on clk, expected ring_clk

Clock tree
----------

The tree is built of BUFx12 (LVT) with clusters of 24 sinks within 40 um, and
the wire estimate for the clock nets is M5's. The ten SRAM clock pins are
taken off the net for the build and then joined to the nearest leaf net of
the ungated register tree, 5 to 19 um from its buffer. After the tree the
constraints are read again, so the port budgets count from the built tree's
mean arrival.

The skew target of 80 ps is missed: 104.7 ps at SS over the register sinks in
run 2 (76.1 ps at FF). The arrivals spread from 264 to 369 ps, with the late
end in the region of the bank 0 tag macros, the probe and the check logic.
OpenSTA's own skew report reads 259.5 ps, because it pairs a flop with a
clock gate's clock pin::

    Clock clk
      368.1 source latency u_check.check_valid[0]$_SDFF_PN0_/CLK ^
     -143.6 target latency u_assemble.u_result_gate.u_icg/CLK ^
       35.0 clock uncertainty
    --------------
      259.5 setup skew

These builds of the tree were tried on the scan database of run 1, without
repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS (ps)
   * - 24 sinks within 40 um (the flow's setting)
     - 120.1
   * - the same without ``-balance_levels`` (the tool calls it obsolete)
     - 120.1
   * - the same with ``-obstruction_aware`` and two clustering levels
     - 120.1
   * - 40 sinks within 80 um
     - 107.2
   * - 12 sinks within 20 um
     - 109.3
   * - SRAM pins one level up, on the leaf buffer's input net
     - 431.0

Moving the SRAM pins one level up put them on long upper-level wires and made
them the latest sinks by far. Changing the clusters gained at most 13 ps. The
skew has to be taken out by hand after the tree (buffers on the early leaves
in the wide, flop-dense east region) or by a tree that is built by region,
and that is still open.

Hold repair
-----------

Hold repair after the tree inserted 7,407 buffers in run 2 (8,578 in run 1),
all BUFx2, and global routing added 413. That brings the cells from about
43,500 placed to 52,400, against the planned 48,000. Of the 7,820 hold buffers in
run 2's global-routed database, 3,803 are the last in front of a scan input,
146 in front of an SRAM input and about 1,980 in front of a flop's data input
or a port. The other 1,890 stand earlier in strings of buffers. The scan paths
go straight from QN to the next SI, and the chain order by location does not
follow the clock tree's leaves, so the skew between neighbours in a chain
counts in full at FF. Ordering each chain by leaf cluster after the tree
should remove most of these buffers.

``scan_en`` is held by case analysis in both sign-off modes, so its paths are
never timed there. The flow leaves the port free so that the scan input paths
are repaired for hold, and sets a false path from ``scan_en`` so that repair
does not try to meet the functional period on the enable tree. Without it,
the first repair after the tree started from -497 ps on 5,951 SE pins.

Routing
-------

Global routing of run 2 had no overflow, and the incremental route after
repair kept it so::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              483017        125289           25.94%             0 /  0 /  0
    M3              650887        263477           40.48%             0 /  0 /  0
    M4              498225         45224            9.08%             0 /  0 /  0
    M5              547368        134862           24.64%             0 /  0 /  0
    M6              406972         53192           13.07%             0 /  0 /  0
    M7              414216         29340            7.08%             0 /  0 /  0
    Total          3000685        651384           21.71%             0 /  0 /  0

The worst setup path after global routing ends at ``req_ready``, from the
replay read pointer, at +3.6 ps. ASAP7 has no antenna rules, so no antenna
repair runs.

Run 1's detailed route was started, then stopped in its first pass once the
RTL had changed, to free the cores for run 2.

Run 2's detailed route takes about 25 minutes a pass on 8 threads and 17 GB.
The first pass left 15,594 markers, most of them end-of-line keep-outs and
spacing on M2 and M3, and no wire above M7::

    [INFO DRT-0199]   Number of violations = 15594.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0    824      0    235      0     45      0      5
    Metal Spacing       46      0    348      0   1127      0     77      0    135
    Short                0      1   1091     28    496     14     33     21    193
    eolKeepOut           0      0   5349      0    715      0    197      0     90
    Total wire length = 381980 um.
    Total number of vias = 533622.

The second try of run 2's detailed route (commit 5bca03d, same database)
ran to the end in 1 h 52 min and seven passes, with a peak of 19.9 GB::

    pass        0       1      2     3    4    5    6
    markers 15594    2336   1764    45   10    9    0
    Total wire length = 380400 um.
    Total number of vias = 519756.

Extracted, it read +7.3 ps of setup and -10.3 ps of hold. Its ECO stage
repaired 12 slew misses and 227 hold endpoints (221 buffers), and its route
then stopped with DRT-1231 on a scan enable pin beside a new buffer. After
the retry was added to the stage, run 3 overtook it, and the run was stopped
in its ECO route. Run 2 has no final database.

Run 3
-----

Run 3 takes the tree with cloned gates of run tree-1 (run record "Clock tree skew") from the
same scan database, at commit 117fc24. Its global route had no overflow, and
its detailed route took 58 min on 8 threads, seven passes and a peak of
18.8 GB::

    pass        0      1      2    3    4    5    6
    markers 14690   2144   1539   56    1    1    0
    Total wire length = 376924 um.

The ECO stage reads the routed database with OpenRCX parasitics, which gave
+30.0 ps of setup and -2.4 ps of hold. It repaired 6 slew misses (11 buffers)
and 104 hold endpoints (93 buffers), with the unchanged cells locked, and took
the wires off the 1,123 nets of changed cells and of the 474 cells beside
them. The incremental route then needed four passes (2,659, 141, 56 and 0
markers) and 32 minutes, and stopped on no pin.

The final stage fills every row and streams the GDS. Its extracted timing::

    setup_wns_ps 30.1
    setup_tns_ps 0.0
    hold_wns_slow_ps 2.1
    hold_wns_fast_ps -9.9
    cells 49127
    clock_buffers 549
    cell_area_um2 6523.6
    utilization_pct 53.4

The hold miss is a single scan path, ``line[382]`` QN to ``line[125]`` SI,
between neighbours of a chain 36 ps apart on the tree at FF. The ECO's hold
repair left it, and the first whole sign-off run (commit 117fc24) found the
same endpoint at -9.9 ps (run record "Whole sign-off").

A second ECO round (commit c9470bb) starts from the first round's routed
database with its own extraction. It found 6 hold endpoints and no setup
miss, added 7 hold buffers, took the wires off 65 nets, and routed them in
four passes (170, 32, 10 and 0 markers) and 31 minutes. Its final stage::

    setup_wns_ps 30.1
    setup_tns_ps 0.0
    hold_wns_slow_ps 14.5
    hold_wns_fast_ps 6.5
    cells 49134
    clock_buffers 549
    cell_area_um2 6524.1
    utilization_pct 53.4

Each ECO route costs about 30 minutes, however few the nets, because every
pass walks the whole die.

.. figure:: ../doc/layout.png

   The routed GDS, M2 to M7 (``make layout-image``), first drawn from run
   3 and drawn again by each release's make signoff: now run 16's final
   database (release 1.5, built for 1000 MHz, equal to run 15's). M2 blue, M3
   red, M4 green, M5 orange, M6 purple, M7 cyan.

Fill uses only the plain FILLER cells of both flavors, since the LVT cells
need LVT fill (the first try stopped with DPL-0050, no fillers for LVTN) and
decap cells placed after routing could break spacing to the wires.

Not yet checked in run 3
------------------------

- The FF Liberty file of the simple cells is a later release than the SS one,
  and with both corners in one session OpenSTA finds no matching FF arc for
  the XOR and XNOR cells (28 warnings STA-1111). This was settled later by
  the FF-only ECO session (run record "Scan enable in shift mode and FF hold").
- Ordering the scan chains by clock leaf was not tried in run 3; run 5 below
  does it.

Run 5: clean build with the line buffer
---------------------------------------

Run 5 is ``make signoff`` on a fresh clone of commit 00e30ce with an empty
``build/``: the RTL with the fill line buffer, the frozen outline, the clock
tree with leaves split by load, scan chains ordered by clock leaf after the
tree, the ECO rounds with a routed clock balance and FF hold repaired at FF
alone. It started at 08:58 with eight threads for the flow and for sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 41,991 cells, 11,271 um2 with the macros
   * - floorplan
     - core 130.140 x 182.250 um as frozen, utilization 50.7%
   * - placement
     - 44,505 cells
   * - clock tree
     - 147 gates split into 501 clones; 103 leaves split off at 24 fF, drivers
       114 ``BUFx12``, 16 ``BUFx8``, 18 ``BUFx6f`` and 48 ``BUFx4``; balancing
       converged in five rounds, 287.8 to 357.5 ps on placement parasitics;
       7,641 flops in 16 chains of 470 or 471 on ``clk`` and 106 on
       ``ring_clk``, with 226 of 7,624 scan links crossing leaves (2,706
       before the reordering); 1,389 hold buffers; 46,883 cells
   * - global route
     - no overflow, 472,846 um; setup +5.6 ps, hold +18.3 (SS) and +6.4 (FF);
       all 8,046 sinks 270.3 to 349.2 ps (78.9 ps) on global-route
       parasitics; 47,889 cells
   * - detailed route
     - 0 markers, 394,353 um and 519,277 vias, 50.5 minutes
   * - ECO round 1
     - extracted: setup +13.4, hold +8.8 (SS); routed clock balance over
       250.9 to 347.0 ps adds 182 delay buffers; SS repair 2 buffers for slew
       and 15 for hold; FF hold from -23.8 to +8.0 ps with 345 buffers; SS setup
       afterwards +1.1 ps; 2,270 and 1,828 nets rewired, routed with 0
       markers in 34 minutes; 48,433 cells
   * - ECO round 2
     - extracted: setup +26.8, hold -6.7 (SS); routed clock balance over
       256.8 to 349.4 ps adds 79 delay buffers; SS repair 1 buffer
       for slew and 21 for hold; FF hold from -30.3 to +8.0 ps
       with 389 buffers; SS setup afterwards +23.6 ps; the first route
       attempt stopped on one SE pin without an access point (DRT-1231), and
       the second was run with that cell's nets rewired

Hold buffers by the kind of endpoint they serve (``scripts/hold_buffers.py``;
a buffer that serves more than one kind counts as mixed):

.. list-table::
   :header-rows: 1

   * - Database
     - Scan input
     - Flop data
     - SRAM input
     - Mixed
     - All
     - Cells
   * - run 3, clock tree
     - 2,521
     - 663
     - 84
     - 175
     - 3,443
     - 47,975
   * - run 3, global route
     - 3,352
     - 755
     - 88
     - 262
     - 4,457
     - 49,023
   * - run 3, final
     - 3,423
     - 772
     - 89
     - 273
     - 4,557
     - 49,134
   * - run 5, clock tree
     - 231
     - 834
     - 103
     - 221
     - 1,389
     - 46,883
   * - run 5, global route
     - 284
     - 1,494
     - 320
     - 288
     - 2,386
     - 47,889
   * - run 5, ECO round 1
     - 322
     - 1,726
     - 332
     - 362
     - 2,742
     - 48,433

Placed cells were 43,551 in run 3 and 44,505 in run 5, whose RTL has 1,071
more cells. No hold buffer serves an output port. Ordering the chains by leaf
cut the scan-input buffers from 3,423 to a few hundred. Flop-data and SRAM
buffers doubled at global route, where run 5's leaf split and sizing moved
arrivals that the tree stage's placement parasitics did not show.

The routed clock balance did not converge. After round 1 the extracted sinks
still spread over 92.6 ps (256.8 to 349.4 ps), against 96.1 before it, and
each round's new clock buffers left hold at FF 24 to 30 ps short once routed,
which the next round repaired again. On round 1's routed database the
earliest sinks are clock gate pins in the west (predictor gates at 256.8 ps)
and the latest are output queue flops in the north-east behind their gate
clones (349.4 ps). The gate pins spread over 50 ps (256.8 to 307.0 ps) and
each gate's flops arrive 39.5 ps after it (30.9 to 53.0), so the spread of
the gates themselves sets most of the skew. The balance delays a gate only
with its flops, and only while its latest flop leaves 40 ps of room under the
latest sink.

After the second round the project's skew check reads 83.4 ps over all 8,046
sinks on the final database (SS, extracted, latest rising arrival), against
96.8 ps in run 3: register pins 281.4 to 349.1 ps (67.7 ps), gate pins 265.7
to 306.7 ps, SRAM pins 285.6 to 306.5 ps. Sign-off's register skew is 60.8 ps
and its clock-pin slew 49.7 ps at TT, within the 60 ps limit. The 80 ps target
over all sinks is still missed by 3.4 ps, at the gate pins.

The final stage read setup +16.5 ps and hold +16.5 ps at SS and -2.6 ps at FF
(flow, two corners), against sign-off's -3.1 ps at FF. The last ECO round
changed the clock and repaired hold on estimates, so routed hold moved again.
Next steps: a last round that repairs hold alone and leaves the clock, and a
balance that aims the gate pins themselves, for example by moving a gate
clone's flops to a lighter leaf, instead of delaying a gate with its flops.

Run 6: ECO routes stopped by DRT-1231
-------------------------------------

Run 6 is ``make signoff`` on a fresh clone of commit 456c891 with an empty
``build/`` (eight threads), started at 13:49. It reached the first ECO round
at 15:25. That round's route stopped twice on a pin without an access point,
each time in the second optimization pass, about 40 minutes in::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_predictor.g_bank\[1\].g_set\[49\].set_entry\[3\]\[1\]$_DFFE_PP_/SE does not have access point

The second attempt stopped on ``u_predictor.g_bank[0].g_set[3].set_entry[3][1]``
(SI), and the third routed clean (0 violations) at about 17:55. The same two
flops stopped run 5's second ECO round and a trial of the first round on run
5's database (eco-gate-1). Neither lies within 2 um of a cell that the round
added or moved. Pin access at the start of each attempt reports every pin
with an access point::

    #stdCellPinNoAp        = 0

and ``pin_access`` run alone on the repaired database found none missing
either. So the error comes from the router's rip-up of a net on those flops
in the second pass, not from the repair's placement, and each retry costs a
whole ECO route. Three ECO rounds with such retries do not fit in a session,
and run 6 was stopped in its second round's route.

A trial takes the wires off every signal net except the clock nets of the
repaired first-round database and routes them from the kept guides (six
threads, beside run 6 and later CI): 42,417 wires removed, no net without
guides, 16,583 violations after the first pass, 1,722 after the second and 0
at the end, in 1 h 17 min (7 h 21 min of CPU), with no DRT-1231. Its
extraction timed in one session a corner, with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the route (round 1, estimated)
     - After the full route (extracted)
   * - SS setup (ps)
     - -6.6 (after the FF hold buffers)
     - +20.2
   * - SS hold (ps)
     - +14.0
     - +9.7
   * - FF hold (ps)
     - +8.1
     - -3.7 (TNS -44.6)
   * - Signal wire (um)
     -
     - 394,354

So a route of every signal net finishes where the incremental one stops, but
it moves FF hold by about 12 ps, more than the ECO's 8 ps hold margin. The
ECO route now tries the incremental route first and, after a DRT-1231, once
more with every signal net but the clock routed afresh (commit
25b262d). After the first two rounds the next round repairs what that moves;
after the third, a fallback route can leave FF hold misses of a few ps. No
``make`` run has used the fallback yet.

Run 7: clean build of commit cc5d04a
------------------------------------

Run 7 is ``make signoff`` on a fresh clone of commit cc5d04a with an empty
``build/``, with ``--record`` passed to sign-off. Its flow files are those of
run 6 with the ECO route's fallback (commit 25b262d), and the flow ran on 14
threads with nothing else on the machine. It started at 19:11, and the final
database and GDS were written by 23:09. Up to global routing every figure equals run
5's (41,991 cells, 44,505 placed, 47,889 after global route, 472,846 um of
global route, 270.3 to 349.2 ps over the sinks); the thread count changed the
detailed route only slightly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to global route
     - as run 5, above
     - 24 min
   * - detailed route
     - 0 markers after seven passes (16,583, 2,370, 1,838, 61, 16, 11, 0),
       394,369 um and 519,076 vias
     - 44 min
   * - ECO round 1
     - extracted: setup +14.7, hold +9.2 (SS); routed clock balance over
       250.9 to 347.0 ps adds 356 delay buffers, 173 of them ``BUFx3`` at
       gate pins; SS repair 130 more buffers; FF hold from -23.4 to +8.1 ps
       with 307 buffers; SS setup afterwards -6.6 ps (reported only);
       incremental route stopped by DRT-1231 on
       ``u_predictor.g_bank[1].g_set[49].set_entry[3][1]`` (SE) after 24
       min, then every signal net but the clock routed again (42,417 wires)
       with 0 markers in 40 min; 48,682 cells
     - 72 min
   * - ECO round 2
     - extracted: setup +20.2, hold +9.7 (SS); routed clock balance over
       263.8 to 355.0 ps adds 332 delay buffers, 183 of them at gate pins;
       SS repair 24 more buffers; FF hold from -41.4 to +8.0 ps with 411
       buffers; SS setup afterwards -12.1 ps (reported only); incremental
       route stopped by DRT-1231 on ``u_replay.entry_word_index[140]`` (D)
       after 24 min, then every signal net but the clock routed again
       (43,667 wires) with 0 markers in 41 min; 49,449 cells
     - 71 min
   * - ECO round 3 (clock left alone)
     - extracted: setup +20.4, hold +4.8 (SS); SS repair 1 hold buffer; FF
       hold from -3.1 to +8.0 ps with 48 buffers; SS setup afterwards +20.4
       ps; incremental route with 0 markers in 16 min, no DRT-1231; 49,498
       cells
     - 23 min
   * - final
     - setup +21.2 ps, hold +11.5 ps (SS) and +6.7 ps (FF) on the flow's
       extraction; 49,498 cells, 6,657.5 um2; 395,265 um and 517,613 vias
     - 3 min

The first two rounds' routes stopped on pins that neither round added or
moved, as in run 6, and the fallback finished each of them. The third round
changed 49 cells and 510 nets, and its incremental route finished. The
first round's figures before its route equal run 6's to the tenth of a
picosecond, and its fallback route gave the same SS figures as the
eco-full-1 trial (setup +20.2, hold +9.7).

The third round did what it was added for: its hold repair read every clock
net routed and extracted, and its own route moved FF hold from +8.0 ps to
+6.7 ps. In the first two rounds the new clock buffers' estimated wires left
FF hold 23 to 41 ps short once routed, which is also where most of the
eco-full-1 trial's 12 ps came from, since that trial routed a round that had
changed the clock.

The flow's stage report of the final database gives the sinks by mean
arrival at SS: registers and SRAM pins 265.2 to 325.4 ps (60.2 ps), gate
pins 257.6 to 292.1 ps (34.5 ps), all 8,046 sinks 257.6 to 325.4 ps (67.8
ps), against run 5's 248.1 to 322.9 ps (74.8 ps) in the same report. The
project's skew check, which takes the latest rising arrival, is in
the run record "Clock tree skew".

ECO route stops on wire ends at worker edges
--------------------------------------------

The ECO rounds route only their changed nets, with ``detailed_route`` on
the routed database and every other wire kept. In run 7 the incremental
route of rounds 1 and 2 stopped about 24 minutes in, early in the router's
pass 2, and the stage fell back to a route of every signal net but the
clock (40 minutes each)::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_predictor.g_bank\[1\].g_set\[49\].set_entry\[3\]\[1\]$_DFFE_PP_/SE does not have access point

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_replay.entry_word_index\[140\]$_DFF_P_/D does not have access point

Pin access had found every pin at the start of both routes, with the same
counts as the fallback route of the same database::

    [INFO DRT-0164] Number of unique instances = 307.
    #stdCellPinNoAp        = 0

Neither flop was touched by its round. Location, orientation and the cells
within 2 um in its own row and the rows above and below are the same in
``8_route/ttag.odb`` and ``9_eco/1_repaired.odb`` (and in the round 2 pair),
and the stopped pin's net kept its wire in both rounds. The power grid and the macro edges were
not examined further, since the stop does not depend on
them.

Cause
~~~~~

The router works in square boxes of seven gcells (570 nm each) and lays the
box grid at a different offset in each pass: 0 in pass 0, -2 in pass 1 and
-5 in pass 2, so the box edges of pass 2 lie on gcell lines 7m+2. When a net
crosses a box edge, the box on one side routes it to a boundary point on the
edge and leaves there a wire end cut square (a truncated end). If that point
lies on a wide M2 pin of the same net, such as the 1 um SE pin or the D and
SI pins of ``SDFHx1``, the end stays in the routed database on top of the
pin. A later box whose edge is the same line takes that end for a
connection to the pin, keeps only the pin's access points inside its own
box, finds none and stops with DRT-1231. The router's source reads this way
(the pin list of a box is built from the net's truncated ends that touch a
pin, and its access points are then filtered by the box).

For the round 1 pin, the wire kept from the full route ends at the line x =
114 x 570 = 64980 nm, on the pin's M2 shape (64957 to 65975 nm), and every
access point of the flop's class lies east of it (M2 points from 64989 nm
on, M1 points at 65961 nm)::

    PATH M2
    POINT_EXT [64980, 76095, 0]      truncated end on gcell line 114
    POINT_EXT [64989, 76095, 0]      access point

The round 2 pin is the same case on line 51 (29070 nm), with the access
points from 29079 nm on. In an incremental route the kept wires bring these
ends into pass 2, whose box edges are the lines that made them. A box is
processed in pass 2 only when it holds markers, so the stop depends on
where the repair left markers. Round 3 also carried three such ends, but
only 25 markers were left after its pass 1, so few boxes were processed,
and it finished. A full route starts with no wires, so no such end lies on
the lines of its pass 2 before that pass. The fallback route of round 1 left
three new ones, among them the D pin that stopped round 2.

Every signal wire with a truncated end on a gcell line over a pin of its
own net was listed:

.. list-table::
   :header-rows: 1

   * - Database
     - Ends found
     - Pins
   * - runs 6 and 7, detailed route
     - 2
     - ``g_bank[1].g_set[49].set_entry[3][1]`` SE, ``g_bank[0].g_set[3].set_entry[3][1]`` SI
   * - run 6, round 1 repaired
     - 2
     - the same two
   * - run 7, round 1 repaired
     - 2
     - the same two
   * - run 7, round 1 routed (full fallback)
     - 3
     - ``entry_word_index[140]`` D, ``g_queue[1].data[444]`` SI, ``assembly_data[376]`` SE
   * - run 7, round 2 repaired
     - 2
     - ``entry_word_index[140]`` D, ``g_queue[1].data[444]`` SI
   * - run 7, round 2 routed, round 3 repaired and routed
     - 3
     - ``g_queue[0].lanes[2]`` SI, ``read_word_index[60]`` SE, ``wdata[108]`` SE

Every end found lies on a line 7m+2. The stops of runs 5 and 6 were on the
same two predictor flops as the first row. Run 6's first attempt stopped on
the SE pin and its second, with that cell's nets rewired, on the SI pin.

Smallest case
~~~~~~~~~~~~~

One incremental pass on the pass-2 box grid, with the access points stored
in the database, reproduces the stop on the full route's own database, with
no ECO change at all (6 threads, 7 min 40 s, 17.2 GB)::

    read_db 8_route/ttag.odb
    detailed_route -single_step_dr -no_pin_access -verbose 1
    drt::step_dr 7 2 3 8 0 8 0.95 3 1

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_predictor.g_bank\[0\].g_set\[3\].set_entry\[3\]\[1\]$_DFFE_PP_/SI does not have access point

An incremental first pass processes every box, so it needs no markers to
stop. The boxes start at gcell 2, which gives the lines of offset -5. The
same command with offset -5 fails an assertion in the router instead,
because the first pass looks up boundary points by gcell index.

Fix
~~~

``flow/eco_route.tcl`` now reads every signal wire before the route and
takes the wire off each net with a truncated end on a gcell line over one of
its own pins, so that the net is routed again from its guides. That is two
or three nets a round. After a DRT-1231 the make rule lists the pins named
in the log, and the next attempt routes their nets again as well. The
fallback that routed every signal net again is gone.

.. list-table::
   :header-rows: 1

   * - Route of run 7's round 1 database
     - Threads
     - Nets rewired before the route
     - Markers after each pass
     - Wall time
     - CPU time
     - Peak memory
   * - run 7, incremental
     - 14
     - none
     - 11,400, 798, stopped in pass 2
     - 24 min
     - about 4.7 h
     - 21.5 GB
   * - run 7, fallback
     - 14
     - 42,417
     - 16,583, 1,722, 1,034, 35, 0
     - 43 min
     - 8.9 h
     - 21.0 GB
   * - eco-edge-1, incremental
     - 6
     - 2
     - 11,398, 808, 362, 7, 0
     - 87 min
     - 7.6 h
     - 19.0 GB

eco-edge-1 ran the new ``flow/eco_route.tcl`` on a copy of round 1's repaired
database, on 6 threads beside other jobs, so its wall time does not compare
with run 7's 14 threads. Its pass 2 went through both boxes that had stopped
before::

    ECO: _00957_ routed again, wire end (9120 66303) on M2 over u_predictor.g_bank\[0\].g_set\[3\].set_entry\[3\]\[1\]$_DFFE_PP_/SI
    ECO: net10792 routed again, wire end (64980 76095) on M2 over u_predictor.g_bank\[1\].g_set\[49\].set_entry\[3\]\[1\]$_DFFE_PP_/SE
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 362.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 395361 um.

The antenna report is empty, as in run 7. The wall time covers the whole
session (11 min of pin access, 74 min of routing), and the peak is the
session's resident size (the router reported 18.6 GB).

Not checked
~~~~~~~~~~~

- The scan finds ends that a kept wire brings into the route. An end made
  during the same route and met again by a later pass on the same grid is
  left to the retry, which no trial has exercised.
- eco-edge-1 was not extracted, so its timing is not known. Round 2 and
  round 3 were not rerouted.
- The make rule change was read with ``make -n`` only.
- The rewiring of nets on cells beside changed ones in
  ``flow/eco_legalize.tcl`` rests on new pin access at those cells, and none
  of the stops came from such a cell. The rule was kept, except that those
  cells' clock nets now keep their wires (design review, C7).

Run 8: the flow's own clock tree
--------------------------------

Run 8 is ``make signoff`` on a fresh clone of commit 45791ad with an empty
``build/`` and ``--record``, the first full run of release 1.1's flow: the
tree of the flow's own balanced by resizing (run record "Clock tree skew", section
Release 1.1), hold repaired only in the ECO, two ECO rounds, the way bits
held off during hold repair, input port buffers sized for their loads, the
clock-pin slew limit in the constraints, and the ECO route's scan for wire
ends on gcell lines. The flow ran on 14 threads, and for most of the run
other jobs shared the 15 cores (a 6-thread route until 05:45 and tree-stage
trials on 3 threads), so its times are not those of an idle machine.

Its first ECO round stopped at once in the repair after the clock balance::

    ECO: 5 clock cells resized
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 24 EST-0104

The balance resizes cells with the extraction loaded, and the estimator then
refused the incremental estimate that ``repair_design`` asked of it. Reading
the placement estimate and the extraction again after the resize cleared it
(commit 10364fb, ``flow/skew_eco.tcl``). The run went on from the routed
database with that one file changed in the clone, so stages 1 to 8 are those
of 45791ad and the ECO rounds and later steps those of 45791ad plus that
change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to global route
     - tree stage: 147 gates in 542 clones, 1,599 ungated flops in 191 flop
       leaves, 64 taps, 743 leaf cells; 45,358 cells after the repair
       (setup +12.2 ps, hold -28.8 ps at SS and -36.1 ps at FF, left to the
       ECO); global route with no overflow, 470,330 um, setup +9.4 ps
     - 28 min
   * - detailed route
     - 0 markers after the passes (15,925, 2,123, 1,699, 42, then 0),
       391,771 um and 506,747 vias, 20.7 GB at its peak
     - 60 min
   * - ECO round 1
     - extracted: setup +31.4, hold -21.0 ps (SS); balance over 233.8 to
       285.4 ps resizes 5 clock cells; SS repair 7 slew buffers and 383 hold
       buffers (no setup violation at 22 ps of margin); FF hold from -30.6
       to +8.0 ps with 1,409 buffers; SS setup afterwards +31.0 ps; 4 nets
       with wire ends on gcell lines rewired; incremental route with 0
       markers and no DRT-1231
     - 39 min
   * - ECO round 2 (clock left alone)
     - extracted: setup +32.1, hold +23.8 ps (SS); SS repair 1 slew buffer,
       no hold violation; FF hold from -0.1 to +8.2 ps with 20 buffers; SS
       setup afterwards +32.1 ps; incremental route with 0 markers and no
       DRT-1231
     - 37 min
   * - final
     - setup +32.4 ps, hold +23.5 ps (SS) and +7.7 ps (FF) on the flow's
       extraction; 47,195 cells, 6,456.5 um2; 394,816 um and 517,124 vias
     - 3 min

Both ECO routes finished on their first attempt, with no stop and no
route of every signal net, and the whole ECO took 76 minutes against run
7's 166. The first round's route took 32 minutes for 1,792 hold buffers and
the 3,863 nets rewired around them, the second's 31 minutes for 21 cells,
most of it in pin access over the whole block.

Hold was repaired only here, on the routed and extracted clock. The FF-only
session of round 1 found 1,016 endpoints short by up to 30.6 ps and added
1,409 buffers, and round 2 found 21 left (-0.1 ps at worst) after round 1's
route, so the round 1 repair held to 0.1 ps through its own route. The
final database holds 1,812 hold buffers (scripts/power_breakdown.py): 952
on flop data, 612 on SRAM inputs, 58 on scan inputs and 190 mixed, against
run 7's 2,151, 371, 393 and 383.

One hold buffer (``hold11981``) stands on a way bit of the data address,
in front of ``addr_in[0]`` of both bank 0 macros. The way-bit nets were to be
held dont-touch during hold repair, but ``get_nets`` found none of the four
``data_addr`` nets, whose names hold escaped brackets, and only the buffered
halves of those nets were held::

    [WARNING STA-0361] net 'data_addr\\[0\\]' not found.
    ECO: 8 way bit nets held for hold repair

The flow now sets the database's dont-touch flag on each net and fails if it
does not stick (commit 891ac53). No run has used that yet.

Sign-off (``signoff run signoff/ttag.toml -j 8 --record``, 31 minutes) gave
SIGNOFF FAIL with 26 checks passed and ``ir`` failed: VSS drop 2.94%
(20.6 mV) at ``clkbuf_tree_2_9`` against 2.4%, VDD 1.48% (run record "Static IR drop").
Setup +32.2 ps and hold +23.7 ps at SS, +14.5 ps at TT and +7.8 ps at FF in
both modes, power 43.31 mW, clock-pin slew 32.3 ps at TT. The project's
checks on the final database: core clock skew 75.7 ps, SLVT 0%, outline
pass, and the clock-path slew check failed on five trunk pins
(run record "Clock tree skew", section Routed result of run 8). The hand-off views
were built and read back (45 checks pass), the scan flush passed through
all 17 chains of the views' netlist, and the four-state check and the
floorplan and scan target check and the virus-enables check (every data
SRAM enabled in every cycle of the window) passed. ``make signoff`` ended
with 9 steps passed and 2 failed, ``signoff`` (the VSS drop) and
``targets`` (the clock-path slew check of commit 45791ad could not read the
constraint, and the fixed one fails on the five pins). The resumed run took
2 h 16 min from its routed database to the end.


Run 9
-----

Run 9 (``make signoff`` on a fresh clone of commit b4334d6, 14 threads, a
quiet machine) routed in 44 minutes, 39 of them in detailed routing, with
0 violations after the last pass and a peak of 20.7 GB. Both ECO rounds
routed first time, with no DRT-1231 stop and no signal net routed again as a
whole.

.. list-table::
   :header-rows: 1

   * - Round
     - SS session
     - FF session
     - Incremental route
     - Round time
   * - 1 (clock balance)
     - setup -5.5 to +27.6 ps, 29 clock cells resized, 321 ``HB4xp67``
       for 321 hold endpoints at SS
     - hold -26.9 to +8.0 ps, 742 ``BUFx2``
     - 19.5 min, 0 violations
     - 28 min
   * - 2
     - setup +11.6 to +25.4 ps, one ``BUFx6f``
     - hold -5.2 to +8.1 ps, 27 ``BUFx2``
     - 13.6 min, 0 violations
     - 20 min

The SS timing after each FF session read +17.1 ps (round 1) and +25.4 ps
(round 2). The ECO took 48 minutes against run 8's 76 and release 1.0's 166.
The final database holds 1,090 hold buffers: 321 ``HB4xp67`` and 769
``BUFx2``. Sign-off's FF hold of +2.6 ps, under the release's margin of
5 ps, is explained in the run record "Whole sign-off", section Run 9.

Run 10
------

Run 10 (commit a5fabc0) routed in 35 minutes, 31 of them in detailed
routing, with 0 violations after the last pass. Both ECO rounds again routed
first time, with no DRT-1231 stop and no full reroute.

.. list-table::
   :header-rows: 1

   * - Round
     - SS session
     - FF session (margin 12 ps)
     - Incremental route
     - Round time
   * - 1 (clock balance)
     - setup +16.2 to +27.2 ps, 39 clock cells resized, 339 ``HB4xp67``
     - hold -26.9 to +12.0 ps, 1,071 ``BUFx2``
     - 19.9 min, 0 violations
     - 27 min
   * - 2
     - setup +26.0 ps, no change
     - hold +8.3 to +12.0 ps, 28 ``BUFx2``
     - 15.3 min, 0 violations
     - 24 min

The SS timing after each FF session read +26.6 ps and +26.0 ps. The ECO took
51 minutes. The final database holds 1,438 hold buffers: 339 ``HB4xp67`` and
1,099 ``BUFx2``.
