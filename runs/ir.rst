Static IR drop
==============

Sign-off's IR check solves each rail of the routed grid with the power of the
workload run's virus window, fed at the bump landings on the M9 straps (five
points on each strap under a 16 um bump of the 50 um checkerboard). The limit
is 2.4% of 0.70 V per rail (16.8 mV), the specification's 3% at 1.25 times
virus power. The SRAMs count 3.0 mW per data macro and 0.8 mW per tag macro,
and their slacks and power rest on typical-only views, so the figures are
estimates.

The grid under every standard cell is the same: M1 and M2 rails at 0.54 um,
pairs of M5 straps (0.12 um) and M6 straps (0.288 um) at 5.4 um, M7 straps of
0.544 um at 10.8 um, and M8 and M9 straps of 1.6 um at 10 um, with via
stacks from M2 to M5 at every M5 strap crossing and from M5 to M9 at each
strap crossing above. The SRAMs join the M5 straps through their M4 pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Virus window
     - Power
     - Worst VDD drop
     - Worst VSS drop
   * - run 3, commit 08383f7
     - hit pairs with a miss in every third pair; data SRAMs enabled in 85 and
       90% of its cycles
     - 37.7 mW
     - 9.09 mV (1.30%)
     - 8.76 mV (1.25%)
   * - run 5, commit 00e30ce
     - two-bank hit pairs with a miss in one pair of 32; every data SRAM
       enabled in every cycle
     - 44.8 mW
     - 10.61 mV (1.52%)
     - 9.50 mV (1.36%)
   * - run 7, commit cc5d04a
     - the same window
     - 45.5 mW
     - 10.66 mV (1.52%)
     - 9.59 mV (1.37%)
   * - run 8, commit 45791ad
     - the same window
     - 43.3 mW
     - 10.37 mV (1.48%)
     - 20.56 mV (2.94%), over the limit

The new window raised power by 7.1 mW, mostly in the crossbar, assembly and
output queue, which now pass a quad in most cycles, and in the clock tree
(5.1 mW), which run 5 built with 745 buffers against 549. In run 5 the worst
VDD pin is a clock leaf buffer at (129.2, 86.7) um, in the output queue by
the east edge, about 38 um from the nearest VDD bump (125, 125) and beside a
VSS bump (125, 75). The worst VSS pin is at (102.8, 108.0) um, in the middle
of the crossbar, about 33 um from the nearest VSS bump (75, 125). Both lie in
the east region between bumps of their rail, not under the SRAM channel. The
worst drop is 7.0 mV (1.00%) on VDD and 7.3 mV (1.04%) on VSS in the SRAM
channel (x = 59 to 76 um), and 8.8 mV (1.26%) and 8.5 mV (1.21%) in the west
region with the predictor, so the channel, which the requirements name as the
likely hot spot, sits between the bumps at (75, 75) and (75, 125) and is not
the worst place.

Run 7 drew the same window on the database with three ECO rounds and the
gate-pin delay buffers. Power rose by 0.7 mW, of which the clock tree took
5.8 mW against 5.1, and the worst pins are the same two cells as in run 5:
VDD 10.66 mV at ``clkbuf_leaf_63_clk_split2`` (129.2, 86.7) um and VSS 9.59 mV
at ``place9696`` (102.7, 108.0) um.

Both rails hold the limit with 36% margin, so no hot spot needed straps, vias
or a clock buffer moved. The IR maps of both rails were first drawn by
``make ir-maps SIGNOFF_OUT=build/signoff/release`` from the release run of
release 1.0 on run 7's database. Each release's make signoff draws them
again. From release 1.5 the maps are drawn for each grade from its own
sign-off run (``doc/ir_1000_VDD.png``, ``doc/ir_850_VDD.png`` and the VSS
pair); the maps in ``doc/`` now are run 16's, equal to run 15's file for
file (run record "Whole sign-off", section Run 16). Release 1.4's maps stay at its commit.


.. figure:: ../doc/ir_1000_VDD.png

   Drop at every VDD pin in the virus window of run 16's 1000 MHz sign-off
   run (release 1.5), worst 11.8 mV (1.687% of 0.7 V) at
   ``clkbuf_tree_2_7``. The scale ends at the specification's 2.4%.

.. figure:: ../doc/ir_1000_VSS.png

   The same for VSS, worst 10.2 mV (1.464%) at ``place10017``.

.. figure:: ../doc/ir_850_VDD.png

   VDD at 850 MHz on the same layout, worst 10.0 mV (1.434%), at the same
   cell.

.. figure:: ../doc/ir_850_VSS.png

   VSS at 850 MHz, worst 8.71 mV (1.244%).

Not checked: where run 3's worst pins lay, which its record does not give,
and IR at other power than the virus window's.

Run 8
-----

Run 8, the first full run of release 1.1's tree, drew 2.2 mW less, and its
VDD drop (10.37 mV at ``clkbuf_tap_30``, 127.7 and 79.7 um, in the east) is
like run 7's. Its VSS drop failed sign-off: 20.56 mV (2.94%) at
``clkbuf_tree_2_9``, a ``BUFx16f`` of the trunk's second level at (39.7,
116.1) um. The worst pins all lie on one row segment at y = 116.1 um from
x = 38.6 to 40.4 um, which ends at the row's edge cell (``PHY_EDGE_ROW_422_1``)
beside the north end of the tag SRAM column (23.9 to 38.5 um)::

    clkbuf_tree_2_9,VSS,M1,39.7440,116.1000,0.020555
    PHY_EDGE_ROW_422_1_Right_422,VSS,M1,40.3920,116.1000,0.020530
    FILLER_422_684,VSS,M1,39.1230,116.1000,0.020143

53 VSS pins are over 16.8 mV, all on that segment. The trunk buffer was
placed at the middle of its four taps and legalized onto the short rail
beside the macro's halo, which reaches the grid through few vias, and its
current is among the largest of any cell in the block. The fix belongs in
the clock buffer's placement, away from such segments, and no run has tried
it yet. The IR maps in doc/ are still release 1.0's.


Run 9
-----

Run 9 keeps trunk buffers, the arm drivers and the root 5 um from every
macro, and spreads the four arm drivers along their arms. Both rails passed
at 43.08 mW in the virus window, below release 1.0's figures::

    drop/VDD   pass  1.4951 % (at most 2.4), 10.5 mV at clkbuf_tap_31_1 (128.412, 90.99)
    drop/VSS   pass  1.2983 % (at most 2.4), 9.09 mV at place9696 (102.708, 108)

The level-2 buffer that drew run 8's VSS peak (``clkbuf_tree_2_9``) now
stands at (37.5, 119.1) um, on the corner of the tag SRAM column's keep-out
instead of the short row segment beside it. Run 9's IR maps were drawn by
``make ir-maps`` from its sign-off run and are kept as
``runs/run9_ir_VDD.png`` and ``runs/run9_ir_VSS.png``.

Run 10
------

Run 10, release 1.1, passed on both rails at 43.02 mW::

    drop/VDD   pass  1.448 % (at most 2.4), 10.1 mV at clkbuf_tap_30 (127.98, 78.57)
    drop/VSS   pass  1.304 % (at most 2.4), 9.13 mV at place9696 (102.708, 108)

Both are under release 1.0's 1.52% and 1.37%. Its maps replace release
1.0's in ``doc/``.

Run 12 and the grid fix
-----------------------

Run 12, release 1.3's first full run, passed sign-off's limit of 2.4% on
both rails but missed release 1.3's targets on VSS::

    drop/VDD   pass  1.4707 % (at most 2.4), 10.3 mV at clkbuf_tree_2_7 (127.71, 81.27)
    drop/VSS   pass  1.5689 % (at most 2.4), 11 mV at wire11021 (38.178, 116.1)

The VSS peak lay in the row on the tag SRAM column's north halo edge, whose
rail had no via to the straps for 22 um (run record "Whole sign-off",
section Run 12). Commit 3b29915 sets the SRAM macro grid's top halo to
1.9 um, so that the core grid reaches that rail; its power grid stage adds
four M2 to M5 via stacks there and changes no other via.

Before run 13, the fix was tried on run 12's own layout: the grid of a copy
of sign-off's ``final.odb`` from run 12 was taken off and built again by
the power grid stage's commands, once with the old halo and once with the
new, and the VSS solve that sign-off had written for run 12 (its script,
with run 12's instance powers and bump sources) was run again by hand on
each copy, with only the database path changed. This is a diagnosis, not a
sign-off figure, and no project file runs it:

.. list-table::
   :header-rows: 1

   * - Copy of run 12's layout
     - Worst VSS drop
     - At
   * - grid built again, 2.0 um halo (as run 12)
     - 10.982 mV (1.569%)
     - ``wire11021`` (38.178, 116.1), as sign-off's run 12
   * - grid built again, 1.9 um top halo (commit 3b29915)
     - 8.810 mV (1.259%)
     - ``clkbuf_tree_2_13`` (125.118, 124.74)

The old halo gives sign-off's figure to the microvolt, so the rebuilt grid
matches run 12's, and the new one takes the peak off the halo row and
under the 1.37% target. Run 13 gives the sign-off figure.
