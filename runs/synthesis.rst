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

We keep ``PRED_ENTRIES`` at 512. Each step of 128 entries moves the count by
about 2,200 cells, so 384 entries would give about 46,000 and 640 about
51,000, both further from the planned 48,000 than 512. The routed count will
confirm the choice; nothing was added to reach a size.
