// Quad assembly and output queue that merge the lanes of a pair and hold quads for the filter unit.
module ttag_assemble (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CHECK STAGE
  input  logic         check_active,
  input  logic [511:0] texel,
  input  logic         pass_any,
  input  logic         pass_last,
  input  logic [15:0]  pass_lanes,
  input  logic [7:0]   pass_quad_id,
  output logic         stall,

  // QUAD OUTPUT PORT
  output logic         quad_valid,
  input  logic         quad_ready,
  output logic [7:0]   quad_id,
  output logic [15:0]  quad_lane_valid,
  output logic [511:0] quad_data
);

  localparam int DEPTH = 3;

  logic         result_valid;
  logic         result_last;
  logic [15:0]  result_lanes;
  logic [7:0]   result_quad_id;
  logic [511:0] result_data;
  logic         result_clk;

  logic         assembly_valid;
  logic         assembly_complete;
  logic         assembly_partial;
  logic [15:0]  assembly_lanes;
  logic [7:0]   assembly_quad_id;
  logic [511:0] assembly_data;
  logic         assembly_clk;

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;
  logic [15:0]      queue_lanes [DEPTH];
  logic [7:0]       queue_quad_id [DEPTH];
  logic [511:0]     queue_data [DEPTH];

  // CHECK RESULT REGISTER
  // While stalled every stage after the check holds, and the check stage sends its lookups to replay.
  ttag_clock_gate u_result_gate (
    .clk(clk),
    .enable(check_active & ~stall),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= texel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_lanes <= '0;
      result_quad_id <= '0;
    end else if (~stall) begin
      result_valid <= pass_any;
      result_last <= pass_last;
      result_lanes <= pass_lanes;
      result_quad_id <= pass_quad_id;
    end
  end

  // ASSEMBLY REGISTER
  assign assembly_partial = assembly_valid & ~assembly_complete;

  ttag_clock_gate u_assembly_gate (
    .clk(clk),
    .enable(result_valid & ~stall),
    .test_enable(scan_en),
    .gated_clk(assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (result_lanes[lane]) begin
        assembly_data[32 * lane +: 32] <= result_data[32 * lane +: 32];
      end else if (~assembly_partial) begin
        assembly_data[32 * lane +: 32] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_valid <= 1'b0;
      assembly_complete <= 1'b0;
      assembly_lanes <= '0;
      assembly_quad_id <= '0;
    end else if (~stall) begin
      if (result_valid) begin
        assembly_valid <= 1'b1;
        assembly_complete <= result_last;
        assembly_lanes <= result_lanes | (assembly_partial ? assembly_lanes : 16'h0000);
        assembly_quad_id <= result_quad_id;
      end else if (assembly_complete) begin
        assembly_valid <= 1'b0;
        assembly_complete <= 1'b0;
      end
    end
  end

  // OUTPUT QUEUE
  // The stall flop holds the stages above while the queue is full, so quad_ready reaches them registered.
  assign push = assembly_complete & ~stall;
  assign pop = quad_valid & quad_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      quad_valid <= 1'b0;
      stall <= 1'b0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      count <= count_next;
      quad_valid <= count_next != 2'd0;
      stall <= count_next == 2'(DEPTH);
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic         gated_clk;
    logic [15:0]  lanes;
    logic [7:0]   quad;
    logic [511:0] data;

    ttag_clock_gate u_gate (
      .clk(clk),
      .enable(rst | (push & write_pointer[entry])),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        lanes <= '0;
        quad <= '0;
      end else begin
        lanes <= assembly_lanes;
        quad <= assembly_quad_id;
      end
      data <= assembly_data;
    end

    assign queue_lanes[entry] = lanes;
    assign queue_quad_id[entry] = quad;
    assign queue_data[entry] = data;
  end

  always_comb begin
    quad_id = '0;
    quad_lane_valid = '0;
    quad_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer[entry]) begin
        quad_id = quad_id | queue_quad_id[entry];
        quad_lane_valid = quad_lane_valid | queue_lanes[entry];
        quad_data = quad_data | queue_data[entry];
      end
    end
  end


  // ASSERTIONS
  // A random start state breaks the invariants until the first reset, so checking starts there.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  a_queue_bound: assert property (@(posedge clk) disable iff (rst || !checking)
    (count <= 2'(DEPTH)));

endmodule
