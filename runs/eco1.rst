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
