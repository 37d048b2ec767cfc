First synthesis and the predictor size
======================================

Synthesis of the full RTL at ``PRED_ENTRIES`` = 512, with the SS libraries in
RVT and LVT and flops mapped to DFFHQNx1 (run synth-1, commit c644f10,
``make synth``)::

    40892 1.11E+04 cells
     7501 2.19E+03   DFFHQNx1_ASAP7_75t_L
      145   38.054   ICGx1_ASAP7_75t_R
        6  451.482   fakeram7_64x28
        4  5.5E+03   fakeram_256x128

The plan expected about 30,500 cells before the flow. The count is a third
higher, mostly in the crossbar and the output queue, which map to more small
gates than estimated. Detailed placement with the scan swap and repair gave
43,391 cells (run place-3). The flow still adds the clock tree and hold buffers
on the SRAM inputs and on the scan paths, about 5,000 to 6,000 cells by the
plan's estimate, which brings the placed count to about 48,000 to 49,000.

``PRED_ENTRIES`` stays at 512. Each step of 128 entries moves the count by
about 2,200 cells, so 384 entries would give about 46,000 and 640 about
51,000, both further from the planned 48,000 than 512. The routed count will
confirm the choice; nothing was added to reach a size.

Fill line buffer
----------------

The line buffer (RTL commit c30a9c3) was synthesized with ``make synth`` and
compared with the RTL of the first freeze (bc2c565):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - bc2c565
     - c30a9c3
     - Change
   * - Cells
     - 40,920
     - 41,991
     - +1,071 (+2.6%)
   * - Chip area with macros (um2)
     - 11,116.3
     - 11,271.2
     - +155.0
   * - Flops (``DFFHQNx1``)
     - 7,505
     - 7,641
     - +136
   * - Clock gates (``ICGx1``)
     - 145
     - 147
     - +2

The flops are the second 128-bit half of the line buffer, a mark bit in each
of the eight replay entries and two fill-hit bits at RD, less the old beat
valid and number flops. Each half of the buffer has its own clock gate, enabled
from the miss unit's state. Most of the new logic is the fill-hit capture muxes
in front of the line and tag capture flops (2 x 256 and 2 x 84 bits).

The paths it touches were timed at detailed placement, SS, placement
parasitics, in a scratch build whose floorplan was still sized from each
synthesis (about 1% larger core than the frozen outline):

.. list-table::
   :header-rows: 1

   * - Endpoint (worst slack, ps)
     - bc2c565
     - c30a9c3
   * - Data address way bits
     - -28.3
     - -16.7
   * - Data address set bits
     - 115.1
     - 137.4
   * - Data chip enable
     - 199.0
     - 309.8
   * - Data write enable
     - 750.8
     - 170.7
   * - Tag address
     - 82.1
     - 112.6
   * - Tag write enable
     - 390.4
     - 170.4

The way bits of the data address are still the worst path (replay read
pointer, steering, the predictor's read mux, the slot valid mux). The write
choice reaches the write enables only, which keep 170 ps. The frozen outline is
kept (``CORE_WIDTH`` and ``CORE_HEIGHT``), so the starting utilization rises
from 50.0% to 50.7%.
