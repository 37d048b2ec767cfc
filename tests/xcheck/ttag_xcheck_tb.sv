`timescale 1ns/1ps

module ttag_xcheck_tb;

  // SETTINGS
  integer cycles_checked = 600;
  integer unknowns = 0;
  integer cycle = 0;
  integer quads = 0;
  integer fills = 0;
  reg hold_reset_unknown = 0;   // +unknown_reset keeps rst_n at X to show that the check can fail

  // PORTS
  reg clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg ring_rst_n = 0;
  reg req_valid = 0;
  wire req_ready;
  reg [7:0] req_quad_id = 0;
  reg [1:0] req_line_valid = 0;
  reg [26:0] req_line_addr0 = 0;
  reg [26:0] req_line_addr1 = 0;
  reg [15:0] req_lane_mask0 = 0;
  reg [15:0] req_lane_mask1 = 0;
  reg [47:0] req_word_index0 = 0;
  reg [47:0] req_word_index1 = 0;
  wire quad_valid;
  reg quad_ready = 1;
  wire [7:0] quad_id;
  wire [15:0] quad_lane_valid;
  wire [511:0] quad_data;
  wire miss_valid;
  reg miss_ready = 1;
  wire [26:0] miss_line_addr;
  reg fill_valid = 0;
  wire fill_ready;
  reg [127:0] fill_data = 0;
  reg [255:0] load_in_data = 0;
  wire [255:0] load_out_data;
  reg ring_in = 0;
  wire ring_out;
  reg ring_shift = 0;
  reg ring_capture = 0;
  reg ring_update = 0;
  reg scan_en = 0;
  reg [16:0] scan_in = 0;
  wire [16:0] scan_out;

  ttag dut (
    .clk(clk), .rst_n(rst_n),
    .req_valid(req_valid), .req_ready(req_ready), .req_quad_id(req_quad_id), .req_line_valid(req_line_valid),
    .req_line_addr0(req_line_addr0), .req_line_addr1(req_line_addr1),
    .req_lane_mask0(req_lane_mask0), .req_lane_mask1(req_lane_mask1),
    .req_word_index0(req_word_index0), .req_word_index1(req_word_index1),
    .quad_valid(quad_valid), .quad_ready(quad_ready), .quad_id(quad_id), .quad_lane_valid(quad_lane_valid),
    .quad_data(quad_data),
    .miss_valid(miss_valid), .miss_ready(miss_ready), .miss_line_addr(miss_line_addr),
    .fill_valid(fill_valid), .fill_ready(fill_ready), .fill_data(fill_data),
    .load_in_data(load_in_data), .load_out_data(load_out_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in(ring_in), .ring_out(ring_out),
    .ring_shift(ring_shift), .ring_capture(ring_capture), .ring_update(ring_update),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  always #0.588 clk = ~clk;

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // RESETS
  initial begin
    hold_reset_unknown = $test$plusargs("unknown_reset");
    if (hold_reset_unknown) begin
      rst_n = 1'bx;
    end
    #80;
    ring_rst_n = 1;
    repeat (70) @(posedge clk);
    #0.3;
    if (!hold_reset_unknown) begin
      rst_n = 1;
    end
  end

  // TRAFFIC
  // A few lines in two sets of each bank, so that pairs hit, miss and evict.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.3;
    if (!(req_valid === 1'b1 && req_ready === 1'b0)) begin
      req_valid = rst_n === 1'b1 && ($random & 1);
      req_quad_id = req_quad_id + 1;
      req_line_valid = $random;
      req_line_addr0 = {20'h00010 + 20'($random & 7), 6'($random & 1), 1'($random & 1)};
      req_line_addr1 = {20'h00010 + 20'($random & 7), 6'($random & 1), 1'($random & 1)};
      req_lane_mask0 = $random;
      req_lane_mask1 = $random;
      req_word_index0 = {$random, $random};
      req_word_index1 = {$random, $random};
    end
    quad_ready = ($random & 3) != 0;
    load_in_data = {8{$random}};
  end

  // Memory: both beats follow an accepted miss at once
  integer beats_left = 0;
  always @(posedge clk) begin
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      beats_left = beats_left - 1;
      fills = fills + 1;
    end
    if (miss_valid === 1'b1 && miss_ready === 1'b1) begin
      beats_left = 2;
    end
    #0.3;
    fill_valid = beats_left > 0;
    fill_data = {4{$random}};
    if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
      quads = quads + 1;
    end
  end

  // Ring: a capture now and then, with shifts after it
  integer ring_count = 0;
  always @(posedge ring_clk) begin
    ring_count <= ring_count + 1;
    #2.5;
    ring_capture = ring_count % 120 == 20;
    ring_shift = ring_count % 120 > 30;
    ring_in = $random;
  end

  // CHECK
  // Judged from 200 cycles after rst_n rises, when the reset and the tag clear are over
  initial begin
    wait (cycle == 300);
    repeat (cycles_checked) begin
      @(posedge clk);
      #1.0;
      if ((^{req_ready, quad_valid, miss_valid, fill_ready, ring_out}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5) begin
          $display("unknown at cycle %0d: req_ready %b quad_valid %b miss_valid %b fill_ready %b ring_out %b", cycle, req_ready,
                   quad_valid, miss_valid, fill_ready, ring_out);
        end
      end
    end
    $display("%0d cycles checked, %0d quads, %0d fill beats, %0d cycles with an unknown control output", cycles_checked, quads,
             fills, unknowns);
    if (unknowns > 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
