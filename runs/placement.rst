First placements
================

These runs took the RTL through synthesis, floorplan, power grid, global
placement, the scan swap and detailed placement. Timing is at SS with 5% OCV,
10% on the SRAMs, 35 ps of setup uncertainty and ideal clocks, read after
detailed placement with placement parasitics. The SRAM timing rests on the
kit's typical-only views, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1, channel blockage at 50%
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2, no channel blockage
     - placed
     - +6.6
     - 0
     - not read
     - 
     - 
     - 5,975
   * - 3, fanout limit 24, SRAM check derate
     - placed
     - -45.8
     - -549
     - +18.9
     - 
     - 
     - 5,931

Overflow and DRC count wait for global and detailed routing. Runs 2 and 3 had
different RTL (41,186 and 40,892 cells after synthesis), so their slacks do
not compare.

Run 1
-----

The floorplan put a partial blockage of 50% over the 12 um of rows in the SRAM
channel. Global placement filled the channel anyway, and detailed placement
then treated the blockage as full::

    Total Placement Failures:        287
    [ERROR DPL-0036] Detailed placement failed.

All 287 cells lay between x = 60 and 70 um, in the channel. The blockage was
removed. The channel now fills at the global density like the rest of the
core, and every cell legalized in run 2 (largest move 12 um).

Run 2
-----

Placement met timing with 6.6 ps to spare, but the scan swap put all 7,501
SE pins on ``scan_en``, and repair made that net a chain of more than twenty
BUFx16f slew buffers. The flow now sets a maximum fanout of 24, so repair
builds a tree. The same run showed that the flow must leave ``scan_en`` free:
with the functional case analysis, repair does not touch the net at all.

Run 3
-----

The worst paths all start at the replay buffer's read pointer::

    Startpoint: u_replay.read[3]$_SDFFE_PN0P_
    Endpoint: u_data_bank0.u_half1.u_sram      addr_in[1]   -45.8 (VIOLATED)
    Endpoint: request_word_index[21]$_DFFE_PP_               -21.5 (VIOLATED)
    Endpoint: u_replay.entry_word_index[285]$_DFF_P_         -16.8 (VIOLATED)
    Startpoint: fill_valid (input port clocked by clk)
    Endpoint: beat_data[3]$_DFFE_PP_                          -9.8 (VIOLATED)

The first is the predicted-way path of the plan, from the replay head select
through the predictor read mux to the way bits of the bank 0 data address. The
second and third are the request and replay register enables, each behind
three BUFx2 in series at a fanout of 20 to 24. No timing repair has run yet.

The floorplan and scan check passes on this database and failed, as it must, on
a copy with ``quad_data[7]`` moved to the west edge::

    FAIL pin sides: 1 problems
        quad_data[7] on the west edge, expected east

Not yet checked: hold at FF, shift mode timing, routing and IR drop.

Run 4
-----

The same flow on the RTL of commit bc2c565, in which a lookup reissued with
its carried way no longer writes the predictor (four more flops carry that
flag from PB to CK). Synthesis gave 7,505 flops, and detailed placement
43,551 cells::

    setup_wns_ps -35.1
    setup_tns_ps -473.4
    hold_wns_ps 19.1
    Startpoint: u_replay.read[0]$_SDFFE_PN1P_
    Endpoint: read_word_index[85]$_DFF_P_        -35.1   slack (VIOLATED)

The worst paths still start at the replay read pointer, now ending at the
word-index bits of the RD stage register. The slack is within the 59 ps
allowed before the clock tree, and repair after the tree closes it (the run
record of the clock tree and routing gives the figures).
