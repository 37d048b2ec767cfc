// Hit, mispredict and miss counters with the core side of the snapshot handshake.
module ttag_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  hit_increment,
  input  logic [1:0]  mispredict_increment,
  input  logic [1:0]  miss_increment,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [95:0] snapshot,
  input  logic        ring_predictor_enable,
  output logic        predictor_enable
);

  logic [31:0] hit_count;
  logic [31:0] mispredict_count;
  logic [31:0] miss_count;
  logic        request_sync;
  logic        serve;

  // RING INPUTS
  ttag_sync u_request_sync (
    .clk(clk),
    .d  (snapshot_request),
    .q  (request_sync)
  );

  ttag_sync u_enable_sync (
    .clk(clk),
    .d  (ring_predictor_enable),
    .q  (predictor_enable)
  );

  // COUNTERS
  // Each counter saturates: where the count plus the cycle's increment would
  // reach 2^32, it loads 2^32 - 1 and holds it until a core reset, so that a
  // snapshot of all ones means the counter overflowed.
  logic [32:0] hit_sum;
  logic [32:0] mispredict_sum;
  logic [32:0] miss_sum;

  assign hit_sum = {1'b0, hit_count} + 33'(hit_increment);
  assign mispredict_sum = {1'b0, mispredict_count} + 33'(mispredict_increment);
  assign miss_sum = {1'b0, miss_count} + 33'(miss_increment);

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count <= '0;
      mispredict_count <= '0;
      miss_count <= '0;
    end
    else begin
      hit_count <= hit_sum[32] ? '1 : hit_sum[31:0];
      mispredict_count <= mispredict_sum[32] ? '1 : mispredict_sum[31:0];
      miss_count <= miss_sum[32] ? '1 : miss_sum[31:0];
    end
  end

  // SNAPSHOT HANDSHAKE
  assign serve = !rst && request_sync && !snapshot_acknowledge;

  // Reset drops the acknowledge so that it never reads as a served request.
  always_ff @(posedge clk) begin
    if (rst)
      snapshot_acknowledge <= 1'b0;
    else
      snapshot_acknowledge <= request_sync;
  end

  // Kept through a core reset because the ring may be loading it.
  always_ff @(posedge clk) begin
    if (serve)
      snapshot <= {miss_count, mispredict_count, hit_count};
  end

endmodule
