// Properties of the saturating event counters, bound into ttag_counters.

// ONE COUNTER
module ttag_counter_properties (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  increment,
  input  logic [31:0] count,
  input  logic        serve,
  input  logic [31:0] field,
  output logic        saturating
);

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // A register with an initial value marks the first cycle, which has no
  // previous one. Everything else starts from an arbitrary state.
  logic        previous_valid = 1'b0;
  logic        previous_rst;
  logic [1:0]  previous_increment;
  logic [31:0] previous_count;
  logic        previous_serve;
  logic [31:0] previous_field;
  logic [32:0] previous_sum;
  logic        counting;

  always_ff @(posedge clk) begin
    previous_valid <= 1'b1;
    previous_rst <= rst;
    previous_increment <= increment;
    previous_count <= count;
    previous_serve <= serve;
    previous_field <= field;
  end

  assign previous_sum = {1'b0, previous_count} + 33'(previous_increment);
  assign counting = previous_valid && !previous_rst;
  assign saturating = counting && previous_count != FULL && count == FULL;

  // ASSERTIONS
  always_comb begin
    if (counting)
      wrap: assert (count >= previous_count);

    if (counting && !previous_sum[32])
      increment_added: assert (count == previous_sum[31:0]);

    if (counting && previous_sum[32])
      saturate: assert (count == FULL);

    if (counting && previous_count == FULL)
      hold: assert (count == FULL);

    if (previous_valid && previous_rst)
      reset: assert (count == '0);

    if (previous_valid && previous_serve)
      snapshot_load: assert (field == previous_count);

    if (previous_valid && !previous_serve)
      snapshot_hold: assert (field == previous_field);
  end

  // COVERS
  always_comb begin
    reach_full_by_two: cover (counting && previous_count == FULL - 32'd1 && previous_increment == 2'd2 && count == FULL);
    clamp_from_below: cover (counting && previous_count != FULL && previous_sum[32] && count == FULL);
    snapshot_full: cover (previous_valid && previous_serve && field == FULL);
  end

endmodule

// ALL THREE COUNTERS
module ttag_counters_properties (
  input logic        clk,
  input logic        rst,
  input logic [1:0]  hit_increment,
  input logic [1:0]  mispredict_increment,
  input logic [1:0]  miss_increment,
  input logic [31:0] hit_count,
  input logic [31:0] mispredict_count,
  input logic [31:0] miss_count,
  input logic        request_sync,
  input logic        snapshot_acknowledge,
  input logic [95:0] snapshot
);

  logic serve;
  logic hit_saturating;
  logic mispredict_saturating;
  logic miss_saturating;

  // Written from the handshake, not taken from the design's own serve.
  assign serve = !rst && request_sync && !snapshot_acknowledge;

  ttag_counter_properties hit (
    .clk       (clk),
    .rst       (rst),
    .increment (hit_increment),
    .count     (hit_count),
    .serve     (serve),
    .field     (snapshot[31:0]),
    .saturating(hit_saturating)
  );

  ttag_counter_properties mispredict (
    .clk       (clk),
    .rst       (rst),
    .increment (mispredict_increment),
    .count     (mispredict_count),
    .serve     (serve),
    .field     (snapshot[63:32]),
    .saturating(mispredict_saturating)
  );

  ttag_counter_properties miss (
    .clk       (clk),
    .rst       (rst),
    .increment (miss_increment),
    .count     (miss_count),
    .serve     (serve),
    .field     (snapshot[95:64]),
    .saturating(miss_saturating)
  );

  // COVERS
  always_comb begin
    two_saturating: cover (2'(hit_saturating) + 2'(mispredict_saturating) + 2'(miss_saturating) >= 2'd2);
  end

endmodule

bind ttag_counters ttag_counters_properties properties (.*);
