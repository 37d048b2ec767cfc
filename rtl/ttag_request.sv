// Request register that holds one accepted pair until the probe stage has issued it.
module ttag_request #(
  parameter int PRED_ENTRIES = 512,
  parameter int HASH_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           clearing,

  // REQUEST PORT
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [7:0]                     req_quad_id,
  input  logic [1:0]                     req_line_valid,
  input  logic [26:0]                    req_line_addr0,
  input  logic [26:0]                    req_line_addr1,
  input  logic [15:0]                    req_lane_mask0,
  input  logic [15:0]                    req_lane_mask1,
  input  logic [47:0]                    req_word_index0,
  input  logic [47:0]                    req_word_index1,

  // ISSUE HANDSHAKE
  input  logic                           issue_first,
  input  logic                           issue_second,

  // WAITING LOOKUPS, FIRST THEN SECOND
  output logic                           first_present,
  output logic                           first_lookup,   // 0 for a pair without a valid lookup
  output logic                           first_pairs,    // second is valid and in the other bank
  output logic                           second_present,
  output logic [7:0]                     quad_id,
  output logic [1:0][26:0]               line_addr,
  output logic [1:0][HASH_BITS-1:0]      hash,
  output logic [1:0][15:0]               lane_mask,
  output logic [1:0][47:0]               word_index
);

  localparam int ENTRIES_PER_SET = PRED_ENTRIES / 128;

  // Fold the tag to four bits and reduce it to an entry of the set.
  function automatic logic [HASH_BITS-1:0] tag_hash(input logic [19:0] tag);
    logic [3:0] fold;
    fold = tag[3:0] ^ tag[7:4] ^ tag[11:8] ^ tag[15:12] ^ tag[19:16];
    tag_hash = HASH_BITS'(fold % 4'(ENTRIES_PER_SET));
  endfunction

  logic       accept;
  logic       empties;
  logic       shifts;
  logic [15:0] mask0_used;
  logic [15:0] mask1_used;

  // ADMISSION
  assign empties = issue_first & (issue_second | ~second_present);
  assign shifts = issue_first & ~empties;
  assign req_ready = ~clearing & (~first_present | empties);
  assign accept = req_valid & req_ready;

  // A lane set in both masks belongs to lookup 0.
  assign mask0_used = req_line_valid[0] ? req_lane_mask0 : 16'h0000;
  assign mask1_used = req_line_valid[1] ? (req_lane_mask1 & ~mask0_used) : 16'h0000;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      first_present <= 1'b0;
      first_lookup <= 1'b0;
      first_pairs <= 1'b0;
      second_present <= 1'b0;
    end else if (accept) begin
      first_present <= 1'b1;
      first_lookup <= |req_line_valid;
      first_pairs <= &req_line_valid & (req_line_addr0[0] ^ req_line_addr1[0]);
      second_present <= &req_line_valid;
    end else if (empties) begin
      first_present <= 1'b0;
      first_pairs <= 1'b0;
      second_present <= 1'b0;
    end else if (shifts) begin
      first_lookup <= 1'b1;
      first_pairs <= 1'b0;
      second_present <= 1'b0;
    end
  end

  // LOOKUP FIELDS
  always_ff @(posedge clk) begin
    if (accept) begin
      quad_id <= req_quad_id;
      if (req_line_valid[0]) begin
        line_addr[0] <= req_line_addr0;
        hash[0] <= tag_hash(req_line_addr0[26:7]);
        lane_mask[0] <= mask0_used;
        word_index[0] <= req_word_index0;
      end else begin
        line_addr[0] <= req_line_addr1;
        hash[0] <= tag_hash(req_line_addr1[26:7]);
        lane_mask[0] <= mask1_used;
        word_index[0] <= req_word_index1;
      end
      line_addr[1] <= req_line_addr1;
      hash[1] <= tag_hash(req_line_addr1[26:7]);
      lane_mask[1] <= mask1_used;
      word_index[1] <= req_word_index1;
    end else if (shifts) begin
      line_addr[0] <= line_addr[1];
      hash[0] <= hash[1];
      lane_mask[0] <= lane_mask[1];
      word_index[0] <= word_index[1];
    end
  end

endmodule
