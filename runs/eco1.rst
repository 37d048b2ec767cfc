ECO 1
=====

ECO 1 makes the three event counters saturate at 2^32 - 1 and resets the
ring's S[1] to 1 (specification, section ECO 1). It is made on release 1.1's
final database by a scripted stage, and the base flow is left as it was, so
``make final`` still builds release 1.1.

The stage and its files:

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - What it does
   * - ``make eco-src``
     - ``build/eco1/src``, ``build/eco1/design.json``
     - copies the RTL, bench, model and tests and applies ``eco/*.patch``
   * - ``make eco-synth``
     - ``build/eco1/1_synth/ttag.v``
     - synthesis of the patched RTL, the netlist that sign-off's equivalence
       compares with
   * - ``make eco-patch``
     - ``build/eco1/2_patch/ttag.odb``, ``patched_cells.tsv``,
       ``rerouted_nets.txt``
     - adds the gates, legalizes them with every base cell locked, and takes
       the wires off the nets to route again (``eco/flow/patch.tcl``)
   * - ``make eco-route``
     - ``build/eco1/3_route/ttag.odb``
     - the base's ECO route, with its retry after a DRT-1231 stop
   * - ``make eco-final``
     - ``build/eco1/final/ttag.odb``, ``ttag.gds``, ``ttag.spef``,
       ``check_SS.log`` to ``check_FF.log``
     - the base's final stage (fill, extraction, GDS), then a timing check
       at SS, TT and FF, one corner to a session (``eco/flow/check.tcl``)
   * - ``make eco-record``
     - ``runs/eco1_cells.tsv``, ``runs/eco1_rerouted_nets.txt``
     - copies the patch stage's lists here

The patch
---------

Each count flop's D net carries the sum bit gated low by the core reset. With
bit 31 set, the count plus an increment of at most 3 wraps exactly when the
sum's bit 31 is clear, so the saturation term is NOR3(QN[31], rst, D[31]),
built from nets that already exist. Each flop then takes OR2(old D,
saturation term). A NOR3 drives at most eight OR gates, grouped by halving
the counter's flops across their longer span. The reset input comes from the
net of the core reset's buffer tree with a pin nearest the gate and room for
four more loads. The ring's S[1] flop takes OR2(old D, ring reset), because
its old D net is its next value gated low by the ring reset. The base's adders
and ring logic are kept, and no gate is left dead, so nothing is removed.

.. list-table:: Cells added
   :header-rows: 1

   * - Cells
     - Master
     - Inputs
     - Output
   * - ``eco1_<counter>_saturate_gate_<0..3>`` (12)
     - ``NOR3x1_ASAP7_75t_R``
     - QN of bit 31, the core reset (``net10228``), D net of bit 31
     - ``eco1_<counter>_saturate_<0..3>``
   * - ``eco1_<counter>_count_or_<bit>`` (96)
     - ``OR2x2_ASAP7_75t_R``
     - the flop's old D net, its group's saturation term
     - ``eco1_<counter>_count_d_<bit>``, to the flop's D
   * - ``eco1_ring_s1_or``
     - ``OR2x2_ASAP7_75t_R``
     - S[1]'s old D net, the ring reset
     - ``eco1_ring_s1_d``, to S[1]'s D

Every cell with its nets is listed in ``eco1_cells.tsv`` beside this record,
and every net routed again in ``eco1_rerouted_nets.txt``. No cell was removed
or resized.

.. image:: ../doc/eco1_cells.png

The new cells (red markers) stand among the counter flops and the ring in the
south-west corner, each OR2 within about a micron of its flop. Fill came out
for the patch and went back in the final stage.

Trials
------

Both trials ran the stage on run 10's final database, release 1.1 as
``make final`` built it at commit a5fabc0, on 8 threads with other runs
sharing the machine.

Trial 1 (commit 349680c with the patch script of 811ff95) placed and routed
the gates, but it named each NOR3 cell like the net it drives. OpenROAD
accepts that and Yosys does not, so sign-off's netlist, equivalence, power,
IR and frozen checks stopped on the netlist (``Cannot add cell
\eco1_hit_saturate_0 because a signal with the same name was already
created``), and the NOR3 output nets read as unextracted. Its timing check
also read the worst slack in seconds and the first path of the first group.
Both scripts were mended and the stage ran again.

Trial 2 (commit 27309e3) took 47 min 54 s for the whole stage. The patch
stage printed::

    ECO: 109 cells added {OR2x2_ASAP7_75t_R 97 NOR3x1_ASAP7_75t_R 12}
    ECO: 468 cells beside changed ones
    ECO: 802 nets touched, 693 had wires removed

and the route ended with ``Number of violations = 0`` at its first attempt,
with no DRT-1231 stop. The timing check on the final stage's extraction::

    ECO check SS: worst setup 26.1 ps, hold 28.9 ps; changed endpoints setup 173.2 ps, hold 83.5 ps
    ECO check TT: worst setup 212.4 ps, hold 19.3 ps; changed endpoints setup 479.3 ps, hold 49.9 ps
    ECO check FF: worst setup 287.5 ps, hold 12.0 ps; changed endpoints setup 650.4 ps, hold 33.1 ps

The worst paths of the design are release 1.1's. The new gates add about
125 ps to the counters' D paths at SS, where they had 205 ps or more. The
same check with a setup limit of 30 ps and a hold limit of 40 ps stopped the
stage, as it must::

    ECO check SS: setup below 30 ps
    ECO check SS: hold below 40 ps
    ECO check TT: hold below 40 ps
    ECO check FF: hold below 40 ps

``signoff run signoff/ttag_eco1.toml -j 8`` on trial 2's database gave
SIGNOFF FAIL with 29 checks passed and only ``record`` failed, since
``runs/signoff.csv`` had no row for ``ttag_eco1`` yet. ``frozen`` found no
change in ports, pins, pin order, outline, placement or clock tree, with
fill removed and placed again, so fill is not counted as removed cells.
``equiv`` proved the final netlist equal to the patched RTL's synthesis with
no open point, S[1]'s layout name ``$_SDFFE_PN0P_`` paired with the
resynthesis' ``$_SDFFE_PN1P_``. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2
     - Goal
   * - cells_added, removed, resized, moved
     - 109, 0, 0, 0
     - at most 250, 20, 50, and 0
   * - nets_rerouted
     - 667
     - none yet
   * - setup at SS, func and shift
     - +26.1 ps, +549.9 ps
     - at least +20 ps
   * - hold, SS / TT / FF
     - +28.9 / +19.3 / +12.0 ps
     - at least +5 ps
   * - power in the virus window
     - 43.017 mW
     - at most 43.2 mW
   * - IR drop, VDD / VSS
     - 1.448% / 1.304%
     - at most 1.52% / 1.37%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20

The patch stage touched 802 nets, of which sign-off counted 667 as routed
differently from the start. The bound on ``nets_rerouted`` is 800, the first
counted trial's 667 with a fifth more for a route on another thread count.
The mutant run drew no mutant in the saturation logic, and its four
survivors are release 1.1's (run record "Bench, mutants and the Yosys view
of the RTL"). A saturation survivor in another draw would be covered by the
formal proof (``make eco-formal``).
