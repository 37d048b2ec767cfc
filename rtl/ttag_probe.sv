// Probe stage that issues lookups to their banks, reads the predictor and drives the SRAMs.
module ttag_probe #(
  parameter int HASH_BITS = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           predictor_enable,
  input  logic                           stall,
  input  logic                           flush,
  output logic                           clearing,

  // REQUEST REGISTER
  input  logic                           request_first_present,
  input  logic                           request_first_lookup,
  input  logic                           request_first_pairs,
  input  logic                           request_second_present,
  input  logic [7:0]                     request_quad_id,
  input  logic [1:0][26:0]               request_line_addr,
  input  logic [1:0][HASH_BITS-1:0]      request_hash,
  input  logic [1:0][15:0]               request_lane_mask,
  input  logic [1:0][47:0]               request_word_index,
  output logic                           request_issue_first,
  output logic                           request_issue_second,

  // REPLAY BUFFER
  input  logic                           replay_pending,
  input  logic                           replay_second_available,
  input  logic                           replay_first_lookup,
  input  logic                           replay_first_pairs,
  input  logic [7:0]                     replay_quad_id,
  input  logic [1:0]                     replay_last,
  input  logic [1:0][26:0]               replay_line_addr,
  input  logic [1:0][HASH_BITS-1:0]      replay_hash,
  input  logic [1:0][15:0]               replay_lane_mask,
  input  logic [1:0][47:0]               replay_word_index,
  input  logic [1:0]                     replay_carried,
  input  logic [1:0][1:0]                replay_carried_way,
  input  logic [1:0]                     replay_counted,
  output logic                           issue_first,
  output logic                           issue_second,

  // PREDICTOR READ, ONE PORT PER BANK
  output logic [1:0][5:0]                predictor_set,
  output logic [1:0][HASH_BITS-1:0]      predictor_hash,
  input  logic [1:0][2:0]                predictor_entry,

  // FILL BEAT
  input  logic                           beat_valid,
  input  logic                           beat_number,
  input  logic                           beat_bank,
  input  logic [5:0]                     beat_set,
  input  logic [1:0]                     beat_way,
  input  logic [83:0]                    beat_row,

  // SRAM CONTROL PER BANK
  output logic [1:0]                     tag_ce,
  output logic [1:0]                     tag_we,
  output logic [1:0][5:0]                tag_addr,
  output logic [83:0]                    tag_wdata,
  output logic [1:0][1:0]                data_ce,
  output logic [1:0][1:0]                data_we,
  output logic [1:0][7:0]                data_addr,

  // READ STAGE, ONE SLOT PER BANK
  output logic [1:0]                     read_valid,
  output logic                           read_empty,
  output logic                           read_first_bank,
  output logic [7:0]                     read_quad_id,
  output logic [1:0][19:0]               read_tag,
  output logic [1:0][5:0]                read_set,
  output logic [1:0][HASH_BITS-1:0]      read_hash,
  output logic [1:0][15:0]               read_lane_mask,
  output logic [1:0][47:0]               read_word_index,
  output logic [1:0]                     read_last,
  output logic [1:0]                     read_counted,
  output logic [1:0][2:0]                read_entry,
  output logic [1:0]                     read_carried,
  output logic [1:0][1:0]                read_way
);

  logic [5:0]                 clear_row;
  logic [1:0]                 bank_busy;
  logic                       first_present;
  logic                       first_lookup;
  logic                       first_pairs;
  logic                       first_bank;
  logic [1:0]                 slot_valid;
  logic                       issue_empty;
  logic [7:0]                 issue_quad_id;

  // Candidates in issue order, from the replay buffer while it holds unissued lookups
  logic [1:0][26:0]           candidate_line_addr;
  logic [1:0][HASH_BITS-1:0]  candidate_hash;
  logic [1:0][15:0]           candidate_lane_mask;
  logic [1:0][47:0]           candidate_word_index;
  logic [1:0]                 candidate_last;
  logic [1:0]                 candidate_carried;
  logic [1:0][1:0]            candidate_carried_way;
  logic [1:0]                 candidate_counted;

  // Candidates steered to bank slots
  logic [1:0][26:0]           slot_line_addr;
  logic [1:0][HASH_BITS-1:0]  slot_hash;
  logic [1:0][15:0]           slot_lane_mask;
  logic [1:0][47:0]           slot_word_index;
  logic [1:0]                 slot_last;
  logic [1:0]                 slot_carried;
  logic [1:0][1:0]            slot_carried_way;
  logic [1:0]                 slot_counted;
  logic [1:0][1:0]            slot_way;

  // TAG CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 6'd1;
      if (&clear_row) begin
        clearing <= 1'b0;
      end
    end
  end

  // ISSUE SELECT
  assign bank_busy[0] = beat_valid & ~beat_bank;
  assign bank_busy[1] = beat_valid & beat_bank;

  always_comb begin
    if (replay_pending) begin
      first_present = 1'b1;
      first_lookup = replay_first_lookup;
      first_pairs = replay_first_pairs & replay_second_available;
      issue_quad_id = replay_quad_id;
      candidate_line_addr = replay_line_addr;
      candidate_hash = replay_hash;
      candidate_lane_mask = replay_lane_mask;
      candidate_word_index = replay_word_index;
      candidate_last = replay_last;
      candidate_carried = replay_carried;
      candidate_carried_way = replay_carried_way;
      candidate_counted = replay_counted;
    end else begin
      first_present = request_first_present;
      first_lookup = request_first_lookup;
      first_pairs = request_first_pairs;
      issue_quad_id = request_quad_id;
      candidate_line_addr = request_line_addr;
      candidate_hash = request_hash;
      candidate_lane_mask = request_lane_mask;
      candidate_word_index = request_word_index;
      candidate_last = {1'b1, ~request_second_present};
      candidate_carried = '0;
      candidate_carried_way = '0;
      candidate_counted = '0;
    end
  end

  assign first_bank = candidate_line_addr[0][0];
  assign issue_first = first_present & ~stall & (~first_lookup | ~bank_busy[first_bank]);
  assign issue_second = issue_first & first_lookup & first_pairs & ~bank_busy[~first_bank];
  assign issue_empty = issue_first & ~first_lookup;
  assign request_issue_first = issue_first & ~replay_pending;
  assign request_issue_second = issue_second & ~replay_pending;

  // BANK STEERING
  for (genvar bank = 0; bank < 2; bank++) begin : g_slot
    logic own_first;

    assign own_first = first_bank == 1'(bank);
    assign slot_valid[bank] = own_first ? (issue_first & first_lookup) : issue_second;
    assign slot_line_addr[bank] = own_first ? candidate_line_addr[0] : candidate_line_addr[1];
    assign slot_hash[bank] = own_first ? candidate_hash[0] : candidate_hash[1];
    assign slot_lane_mask[bank] = own_first ? candidate_lane_mask[0] : candidate_lane_mask[1];
    assign slot_word_index[bank] = own_first ? candidate_word_index[0] : candidate_word_index[1];
    assign slot_last[bank] = own_first ? candidate_last[0] : candidate_last[1];
    assign slot_carried[bank] = own_first ? candidate_carried[0] : candidate_carried[1];
    assign slot_carried_way[bank] = own_first ? candidate_carried_way[0] : candidate_carried_way[1];
    assign slot_counted[bank] = own_first ? candidate_counted[0] : candidate_counted[1];

    // PREDICTED WAY
    assign predictor_set[bank] = slot_line_addr[bank][6:1];
    assign predictor_hash[bank] = slot_hash[bank];

    always_comb begin
      if (slot_carried[bank]) begin
        slot_way[bank] = slot_carried_way[bank];
      end else if (predictor_enable) begin
        slot_way[bank] = predictor_entry[bank][2:1];
      end else begin
        slot_way[bank] = 2'd0;
      end
    end

    // SRAM CONTROL
    // A fill beat owns its bank: beat 0 writes the low half, beat 1 the high half and the tag row.
    always_comb begin
      tag_ce[bank] = clearing | slot_valid[bank] | (bank_busy[bank] & beat_number);
      tag_we[bank] = clearing | (bank_busy[bank] & beat_number);
      if (clearing) begin
        tag_addr[bank] = clear_row;
      end else if (bank_busy[bank]) begin
        tag_addr[bank] = beat_set;
      end else begin
        tag_addr[bank] = slot_line_addr[bank][6:1];
      end
      data_ce[bank][0] = slot_valid[bank] | (bank_busy[bank] & ~beat_number);
      data_ce[bank][1] = slot_valid[bank] | (bank_busy[bank] & beat_number);
      data_we[bank][0] = bank_busy[bank] & ~beat_number;
      data_we[bank][1] = bank_busy[bank] & beat_number;
      if (bank_busy[bank]) begin
        data_addr[bank] = {beat_set, beat_way};
      end else begin
        data_addr[bank] = {slot_line_addr[bank][6:1], slot_way[bank]};
      end
    end
  end

  assign tag_wdata = clearing ? 84'd0 : beat_row;

  // READ STAGE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_empty <= 1'b0;
    end else begin
      read_valid <= slot_valid & {2{~flush}};
      read_empty <= issue_empty & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_first_bank <= first_bank;
    read_quad_id <= issue_quad_id;
    read_tag <= {slot_line_addr[1][26:7], slot_line_addr[0][26:7]};
    read_set <= {slot_line_addr[1][6:1], slot_line_addr[0][6:1]};
    read_hash <= slot_hash;
    read_lane_mask <= slot_lane_mask;
    read_word_index <= slot_word_index;
    read_last <= slot_last;
    read_counted <= slot_counted;
    read_entry <= predictor_entry;
    read_way <= slot_way;
    read_carried <= slot_carried;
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

  // INVARIANTS
  a_clear_idle: assert property (@(posedge clk) disable iff (rst || !checking)
    (~clearing || (~first_present && ~beat_valid)));
  a_fill_slot: assert property (@(posedge clk) disable iff (rst || !checking)
    ((slot_valid & bank_busy) == 2'b00));

endmodule
