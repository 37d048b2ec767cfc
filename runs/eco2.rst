ECO 2
=====

ECO 2 stops predictor writes while predictor enable is 0 (specification,
section ECO 2). It is made in metal alone from the spare cells on release
1.3's final database by a scripted stage, and the base flow is left as it
was, so ``make final`` still builds release 1.3.

This record is of the trial run eco2-1 at commit b4fdbb6 with the frozen
table of 7f07653. It ran the stage on run 13's build (release 1.3's final
database, which ``make`` rebuilds exactly) and sign-off's ``ttag_eco2`` on
the result. Release 1.4's clean ``make signoff`` (run 14, at f47b4f9) then
built the stage again on its own rebuild of the base: its connected, routed
and final databases and its final netlist are equal, byte for byte, to the
trial's, its SPEF differs only in the date line, and every figure below is
also run 14's (section Run 14 at the end, and the run record "Whole
sign-off", section Run 14).

The stage and its files:

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - What it does
   * - ``make eco2-src``, ``make eco2-synth``
     - ``build/eco2/src``, ``build/eco2/design.json``,
       ``build/eco2/1_synth/ttag.v``
     - the patched copy of the sources, and the synthesis of its RTL that
       sign-off's equivalence compares with
   * - ``make eco2-connect``
     - ``build/eco2/1_connect/ttag.odb``, ``nets.txt``, ``before_*``,
       ``estimated_*``, ``after_*``
     - moves the spare pins of ``eco/netlist.tsv`` to their nets with
       ``dont_touch`` cleared and set again (``eco/flow/connect.py``), then
       the what-if at SS and FF
   * - ``make eco2-route``
     - ``build/eco2/2_route/ttag.odb``, ``wires.rpt``
     - routes the changed nets alone on M2 to M5 with every other wire held
       (``eco/flow/route.tcl``)
   * - ``make eco2-final``
     - ``build/eco2/final/ttag.odb``, ``ttag.gds``, ``ttag.spef``,
       ``timing/``
     - the base's final stage without fill, the GDS, and the timing check
       at SS, TT and FF in both modes (``eco/flow/check.tcl``)
   * - ``make eco2-masks``
     - ``build/eco2/final/masks.log``
     - compares every drawn mask of the two GDS files, merged
   * - ``make eco2-image``, ``make eco2-record``
     - ``doc/eco2_wires.png``, ``runs/eco2_wires.txt``,
       ``runs/eco2_masks.txt``, ``runs/eco2_route.txt``
     - the picture and the lists of this record

Spares and nets
---------------

.. image:: ../doc/eco2_wires.png

Four spares in two groups west of the tag macro column carry the change.
``runs/eco2_wires.txt`` (generated) lists them with their places and pins,
and each rerouted net with the layers of its old and new wire::

    g02  spare_g02_or2  OR2x2_ASAP7_75t_R  (12.852, 78.030)  A _37006_; B net10101; Y eco2_write_n0
    g03  spare_g03_and2  AND2x2_ASAP7_75t_R  (12.528, 108.540)  A _33757_; B eco2_predictor_enable; Y eco2_write_raise1
    g03  spare_g03_inv0  INVx2_ASAP7_75t_R  (9.396, 108.540)  A net10101; Y eco2_predictor_enable
    g03  spare_g03_nor0  NOR2x1_ASAP7_75t_R  (10.692, 108.540)  A _33756_; B net10101; Y eco2_write_hit1
    Layers of the new wiring: M2 25.1 um, M3 125.3 um, M4 21.0 um, M5 47.6 um, V1 71 vias, V2 133 vias, V3 74 vias, V4 30 vias

The 12 rerouted nets are exactly those whose pins the table changes. The
longest are ``net10101`` (about 105 um, from ``place10101`` in the south-west
to both groups) and ``eco2_write_n0`` (about 46 um, from g02 down to the six
buffers at 36 to 55 um). Bank 1's ``_36985_`` keeps its M6 wire across the
west data macro column, since the change goes in front of its driver.

Routing with every other wire held
----------------------------------

The router moves neighbours, clock nets included, when it runs on the
database itself, and its own pin access picks new points. So it runs on a
scratch copy in which every other net is special wiring with its exact wires,
vias and patches, and the 12 nets are routed there on M2 to M5. A pin that
had a VIA12 is replaced by a port on M2 at that via, so the new wire lands on
the old via, and the splice puts the VIA12 back at its point. A spare output
had no via, so the stage places one on the router's via grid where its M1
enclosure lies inside the pin's own M1. The router's own choice for the
``OR2x2`` output sat on the pin's short stub with 9 nm of the enclosure
outside it. The new wiring is copied into the connected database, so every
cell, fill cell, flag and other wire stays as it was::

    route: new access via for spare_g02_or2/Y at 13149 78147
    route: 48195 nets held as special wiring, 996469 shapes
    route: 71 access vias stand in as ports
    route: 0 violations after detailed routing

Two earlier tries of the route are recorded here. Destroying the 12 nets'
wires and routing them on the database moved 25 of the 67 access vias, and
sign-off's frozen check then found 12 M1 changes. With the stand-ins but the
router's own access on the spare outputs, it found the four output vias, one
of them partly off its pin.

Masks
-----

``make eco2-masks`` merges every drawn layer of both GDS files and compares
them in a window around each shape or cell that differs
(``runs/eco2_masks.txt``, generated)::

    same mask M1: 4 shapes or cells differ, mask 0 polygons added, 0 removed, 0.0000 um2
    changed mask V1: 4 shapes or cells differ, mask 4 polygons added, 0 removed, 0.0013 um2
    changed mask M2: 378 shapes or cells differ, mask 55 polygons added, 26 removed, 0.3542 um2
    ...
    masks changed: V1, M2, V2, M3, V3, M4, V4, M5
    PASS mask compare: every mask outside V1, M2, V2, M3, V3, M4, V4, M5 is unchanged

The fix needs the eight masks V1 to V4 and M2 to M5. The four M1 shapes are
the VIA12 enclosures on the spare outputs, which lie inside the pins and
leave the M1 mask as it was. The compare is seen to fail on a copy with a
0.2 um square added on M1 and to list M3 for one added on M3
(``make eco2-masks-selftest``).

Sign-off's frozen check counts those four vias on its M1 item, since it
compares shapes and not the merged mask. The configuration lists the four
output nets under ``except`` with that reason. With it the check reads 0
changes on ports, pins, pin order, outline, placement, clock tree, base
layers and every held layer, and ``nets_rerouted`` is 12.

Timing
------

.. list-table:: Slack in ps, func mode; the what-if on release 1.3's extraction, the routed result on the ECO's
   :header-rows: 1

   * - Endpoints or net
     - Release 1.3
     - What-if, changed nets estimated, no change
     - What-if with the spares
     - ECO, routed and extracted
   * - bank 0 gate enables, setup at SS
     - +59.0
     - +59.7
     - +37.7
     - +38.3
   * - bank 1 gate enables, setup at SS
     - +110.2
     - +111.1
     - +71.5
     - +71.1
   * - worst path through ``net10101``, hold at FF
     - +40.5
     - +55.4
     - +62.9
     - +72.8
   * - bank 0 and bank 1 gate enables, hold at FF
     - +89.0, +108.1
     - +89.0, +108.1
     - +89.0, +108.1
     - +89.3, +108.1
   * - design, setup at SS and hold at FF
     - +28.3, +9.0
     - +28.3, +9.0
     - +28.3, +9.0
     - +27.7, +9.0

The design's worst setup path (``u_replay.read[6]`` to ``req_ready``) lost
0.6 ps with no cell or wire of its own changed. Its nets run beside the new
M3 wire of ``net10101`` in the west region, and the coupling is the likely
cause. The data SRAM way bits, which take no hold buffer, read +38.8 ps of
setup at SS and +11.0 ps of hold at FF after the ECO. At every corner and mode
the check passed (``ECO check``, 20 ps setup and 5 ps hold)::

    ECO check SS func: worst setup 27.7 ps, hold 23.6 ps
    ECO check SS shift: worst setup 549.5 ps, hold 23.6 ps
    ECO check TT func: worst setup 214.5 ps, hold 14.9 ps
    ECO check FF func: worst setup 277.1 ps, hold 9.0 ps

Sign-off
--------

The first ``ttag_eco2`` run had no ``except`` entry: 28 checks passed, and
``frozen`` failed on the four output vias and ``record`` on the missing rows,
which only a ``--record`` run writes. Its figures: power 43.041 mW in the
virus window (release 1.3 43.04), IR drop 1.449% on VDD and 1.223% on VSS,
setup +27.7 ps (SS, func) and +549.5 ps (shift), hold +23.6, +14.9 and
+9.0 ps, equivalence with the patched RTL's synthesis proved, the RTL check,
gate simulation (24 of 24), mutants 28 of 30 and 19 of 20, coverage 100% of
lines and 97.9% of branches, DRC and LVS passing. The frozen check alone was
then run with the ``except`` entries and passed.

Project checks on the ECO database, all passed: the spare check with the
table (588 of 588 spares kept, 11 pins of 4 used spares as the table gives),
the floorplan check, the skew and latest sink (60.0 and 261.3 ps over 8,165
sinks), clock-path slew (47.6, 43.3 and 42.5 ps), SLVT 0%, outline, and the
timing agreement with sign-off. The stage's time on this machine: connection
and what-if 2 min (2 threads), route 4 min 32 s (4 threads), final stage with
GDS and the six timing sessions 9 min 38 s (8 threads).

Run 14
------

Release 1.4's make signoff ran the stage at 14 threads after rebuilding the
base: ``make eco2-synth eco2-final`` took 820 s, of which the patched RTL's
synthesis 1.3 min, the connection and what-if 2.3 min, the route 3.4 min and
the final stage 7.3 min. Its databases equal the trial's, so the connection
and route have now given the same result at 2, 4 and 14 threads and the final
stage at 8 and 14. ``ttag_eco2`` then gave SIGNOFF PASS (28 checks, frozen
among them with 0 changes on every item, and every ``except`` entry matching
a change), and ``--release`` at ca3ab16 gave SIGNOFF PASS (30 checks). The ``ECO
check`` lines and the lists ``runs/eco2_wires.txt``, ``eco2_masks.txt`` and
``eco2_route.txt`` that run 14 wrote are the trial's, line for line.

What was not run
----------------

- The stage at thread counts other than 2, 4, 8 and 14.
- DRC runs on 54 of the die's 266 windows, as sign-off draws them, and the
  windows may miss the new wires.
