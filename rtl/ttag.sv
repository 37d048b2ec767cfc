// Way-predicted tag and data pipeline of one texture unit.
module ttag #(
  parameter int PRED_ENTRIES = 512
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [7:0]    req_quad_id,
  input  logic [1:0]    req_line_valid,
  input  logic [26:0]   req_line_addr0,
  input  logic [26:0]   req_line_addr1,
  input  logic [15:0]   req_lane_mask0,
  input  logic [15:0]   req_lane_mask1,
  input  logic [47:0]   req_word_index0,
  input  logic [47:0]   req_word_index1,

  output logic          quad_valid,
  input  logic          quad_ready,
  output logic [7:0]    quad_id,
  output logic [15:0]   quad_lane_valid,
  output logic [511:0]  quad_data,

  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [26:0]   miss_line_addr,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [127:0]  fill_data,

  input  logic [255:0]  load_in_data,
  output logic [255:0]  load_out_data,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in,
  output logic          ring_out,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,

  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]   scan_in,        // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]   scan_out
);

  localparam int HASH_BITS = $clog2(PRED_ENTRIES / 128);

  assign scan_out = '0;

  // CORE RESET
  logic rst_n_sync;
  logic rst;

  ttag_sync #(.WIDTH(1)) u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Handshake outputs are forced low in every reset cycle, because the registers behind them clear only
  // at the end of the first one.
  logic request_ready;
  logic miss_request_valid;
  logic fill_beat_ready;
  logic quad_out_valid;

  assign req_ready = request_ready & ~rst;
  assign miss_valid = miss_request_valid & ~rst;
  assign fill_ready = fill_beat_ready & ~rst;
  assign quad_valid = quad_out_valid & ~rst;

  // REQUEST REGISTER
  logic                      clearing;
  logic                      stall;
  logic                      flush;
  logic                      predictor_enable;
  logic                      request_issue_first;
  logic                      request_issue_second;
  logic                      request_first_present;
  logic                      request_first_lookup;
  logic                      request_first_pairs;
  logic                      request_second_present;
  logic [7:0]                request_quad_id;
  logic [1:0][26:0]          request_line_addr;
  logic [1:0][HASH_BITS-1:0] request_hash;
  logic [1:0][15:0]          request_lane_mask;
  logic [1:0][47:0]          request_word_index;

  ttag_request #(
    .PRED_ENTRIES(PRED_ENTRIES),
    .HASH_BITS(HASH_BITS)
  ) u_request (
    .clk(clk),
    .rst(rst),
    .clearing(clearing),
    .req_valid(req_valid),
    .req_ready(request_ready),
    .req_quad_id(req_quad_id),
    .req_line_valid(req_line_valid),
    .req_line_addr0(req_line_addr0),
    .req_line_addr1(req_line_addr1),
    .req_lane_mask0(req_lane_mask0),
    .req_lane_mask1(req_lane_mask1),
    .req_word_index0(req_word_index0),
    .req_word_index1(req_word_index1),
    .issue_first(request_issue_first),
    .issue_second(request_issue_second),
    .first_present(request_first_present),
    .first_lookup(request_first_lookup),
    .first_pairs(request_first_pairs),
    .second_present(request_second_present),
    .quad_id(request_quad_id),
    .line_addr(request_line_addr),
    .hash(request_hash),
    .lane_mask(request_lane_mask),
    .word_index(request_word_index)
  );

  // REPLAY BUFFER
  logic                      issue_first;
  logic                      issue_second;
  logic                      replay_pending;
  logic                      replay_second_available;
  logic                      replay_first_lookup;
  logic                      replay_first_pairs;
  logic [7:0]                replay_quad_id;
  logic [1:0]                replay_last;
  logic [1:0][26:0]          replay_line_addr;
  logic [1:0][HASH_BITS-1:0] replay_hash;
  logic [1:0][15:0]          replay_lane_mask;
  logic [1:0][47:0]          replay_word_index;
  logic [1:0]                replay_carried;
  logic [1:0][1:0]           replay_carried_way;
  logic [1:0]                replay_marked;
  logic [1:0]                replay_counted;
  logic [1:0]                pass_count;
  logic                      flush_fail;
  logic                      fail_mispredict;
  logic [1:0]                fail_way;
  logic                      miss_raise;

  ttag_replay #(
    .HASH_BITS(HASH_BITS)
  ) u_replay (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .append_first(request_issue_first),
    .append_second(request_issue_second),
    .append_lookup(request_first_lookup),
    .append_pairs(request_first_pairs),
    .append_second_present(request_second_present),
    .append_quad_id(request_quad_id),
    .append_line_addr(request_line_addr),
    .append_hash(request_hash),
    .append_lane_mask(request_lane_mask),
    .append_word_index(request_word_index),
    .issue_first(issue_first),
    .issue_second(issue_second),
    .pending(replay_pending),
    .second_available(replay_second_available),
    .first_lookup(replay_first_lookup),
    .first_pairs(replay_first_pairs),
    .quad_id(replay_quad_id),
    .last(replay_last),
    .line_addr(replay_line_addr),
    .hash(replay_hash),
    .lane_mask(replay_lane_mask),
    .word_index(replay_word_index),
    .carried(replay_carried),
    .carried_way(replay_carried_way),
    .marked(replay_marked),
    .counted(replay_counted),
    .pass_count(pass_count),
    .flush(flush),
    .flush_fail(flush_fail),
    .fail_mispredict(fail_mispredict),
    .fail_raise(miss_raise),
    .fail_way(fail_way)
  );

  // PREDICTOR
  logic [1:0][5:0]           predictor_read_set;
  logic [1:0][HASH_BITS-1:0] predictor_read_hash;
  logic [1:0][2:0]           predictor_read_entry;
  logic [1:0]                predictor_write;
  logic [1:0][5:0]           predictor_write_set;
  logic [1:0][HASH_BITS-1:0] predictor_write_hash;
  logic [1:0][2:0]           predictor_write_entry;
  logic [1:0]                predictor_write_enable;

  // An entry is written only while predictor enable is 1 in the lookup's CK
  // cycle, so a pass run with the predictor disabled leaves the trained
  // entries as they were.
  assign predictor_write_enable = predictor_write & {2{predictor_enable}};

  ttag_predictor #(
    .PRED_ENTRIES(PRED_ENTRIES),
    .HASH_BITS(HASH_BITS)
  ) u_predictor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_set(predictor_read_set),
    .read_hash(predictor_read_hash),
    .read_entry(predictor_read_entry),
    .write_enable(predictor_write_enable),
    .write_set(predictor_write_set),
    .write_hash(predictor_write_hash),
    .write_entry(predictor_write_entry)
  );

  // PROBE STAGE
  logic                      write_pending;
  logic                      line_write;
  logic                      write_bank;
  logic [5:0]                write_set;
  logic [1:0]                write_way;
  logic [83:0]               write_row;
  logic [255:0]              write_line;
  logic [1:0]                tag_ce;
  logic [1:0]                tag_we;
  logic [1:0][5:0]           tag_addr;
  logic [83:0]               tag_wdata;
  logic [1:0][1:0]           data_ce;
  logic [1:0][1:0]           data_we;
  logic [1:0][7:0]           data_addr;
  logic [1:0]                read_valid;
  logic [1:0]                read_fill_hit;
  logic                      read_empty;
  logic                      read_first_bank;
  logic [7:0]                read_quad_id;
  logic [1:0][19:0]          read_tag;
  logic [1:0][5:0]           read_set;
  logic [1:0][HASH_BITS-1:0] read_hash;
  logic [1:0][15:0]          read_lane_mask;
  logic [1:0][47:0]          read_word_index;
  logic [1:0]                read_last;
  logic [1:0]                read_counted;
  logic [1:0][2:0]           read_entry;
  logic [1:0]                read_carried;
  logic [1:0][1:0]           read_way;

  ttag_probe #(
    .HASH_BITS(HASH_BITS)
  ) u_probe (
    .clk(clk),
    .rst(rst),
    .predictor_enable(predictor_enable),
    .stall(stall),
    .flush(flush),
    .clearing(clearing),
    .request_first_present(request_first_present),
    .request_first_lookup(request_first_lookup),
    .request_first_pairs(request_first_pairs),
    .request_second_present(request_second_present),
    .request_quad_id(request_quad_id),
    .request_line_addr(request_line_addr),
    .request_hash(request_hash),
    .request_lane_mask(request_lane_mask),
    .request_word_index(request_word_index),
    .request_issue_first(request_issue_first),
    .request_issue_second(request_issue_second),
    .replay_pending(replay_pending),
    .replay_second_available(replay_second_available),
    .replay_first_lookup(replay_first_lookup),
    .replay_first_pairs(replay_first_pairs),
    .replay_quad_id(replay_quad_id),
    .replay_last(replay_last),
    .replay_line_addr(replay_line_addr),
    .replay_hash(replay_hash),
    .replay_lane_mask(replay_lane_mask),
    .replay_word_index(replay_word_index),
    .replay_carried(replay_carried),
    .replay_carried_way(replay_carried_way),
    .replay_marked(replay_marked),
    .replay_counted(replay_counted),
    .issue_first(issue_first),
    .issue_second(issue_second),
    .predictor_set(predictor_read_set),
    .predictor_hash(predictor_read_hash),
    .predictor_entry(predictor_read_entry),
    .write_pending(write_pending),
    .write_bank(write_bank),
    .write_set(write_set),
    .write_way(write_way),
    .write_row(write_row),
    .line_write(line_write),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .read_valid(read_valid),
    .read_fill_hit(read_fill_hit),
    .read_empty(read_empty),
    .read_first_bank(read_first_bank),
    .read_quad_id(read_quad_id),
    .read_tag(read_tag),
    .read_set(read_set),
    .read_hash(read_hash),
    .read_lane_mask(read_lane_mask),
    .read_word_index(read_word_index),
    .read_last(read_last),
    .read_counted(read_counted),
    .read_entry(read_entry),
    .read_carried(read_carried),
    .read_way(read_way)
  );

  // TAG AND DATA BANKS
  logic [1:0][83:0]          tag_row;
  logic [1:0][255:0]         line;

  ttag_tag_bank u_tag_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(tag_addr[0]),
    .wdata(tag_wdata),
    .capture(read_valid[0]),
    .bypass(read_fill_hit[0]),
    .row(tag_row[0])
  );

  ttag_tag_bank u_tag_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(tag_addr[1]),
    .wdata(tag_wdata),
    .capture(read_valid[1]),
    .bypass(read_fill_hit[1]),
    .row(tag_row[1])
  );

  ttag_data_bank u_data_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(write_line),
    .capture(read_valid[0]),
    .bypass(read_fill_hit[0]),
    .line(line[0])
  );

  ttag_data_bank u_data_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(write_line),
    .capture(read_valid[1]),
    .bypass(read_fill_hit[1]),
    .line(line[1])
  );

  // CHECK STAGE
  logic                      miss_idle;
  logic [1:0][1:0]           replace_way;
  logic [26:0]               raise_line_addr;
  logic [83:0]               raise_row;
  logic [1:0]                raise_victim;
  logic                      raise_replace;
  logic                      check_active;
  logic [1:0][15:0]          check_lane_mask;
  logic [1:0][47:0]          check_word_index;
  logic                      pass_any;
  logic                      pass_last;
  logic [15:0]               pass_lanes;
  logic [7:0]                pass_quad_id;
  logic [1:0]                hit_increment;
  logic [1:0]                mispredict_increment;
  logic [1:0]                miss_increment;

  ttag_check #(
    .HASH_BITS(HASH_BITS)
  ) u_check (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .read_valid(read_valid),
    .read_empty(read_empty),
    .read_first_bank(read_first_bank),
    .read_quad_id(read_quad_id),
    .read_tag(read_tag),
    .read_set(read_set),
    .read_hash(read_hash),
    .read_lane_mask(read_lane_mask),
    .read_word_index(read_word_index),
    .read_last(read_last),
    .read_counted(read_counted),
    .read_entry(read_entry),
    .read_carried(read_carried),
    .read_way(read_way),
    .tag_row(tag_row),
    .miss_idle(miss_idle),
    .replace_way(replace_way),
    .miss_raise(miss_raise),
    .miss_line_addr(raise_line_addr),
    .miss_row(raise_row),
    .miss_victim(raise_victim),
    .miss_replace(raise_replace),
    .flush(flush),
    .flush_fail(flush_fail),
    .fail_mispredict(fail_mispredict),
    .fail_way(fail_way),
    .pass_count(pass_count),
    .predictor_write(predictor_write),
    .predictor_set(predictor_write_set),
    .predictor_hash(predictor_write_hash),
    .predictor_entry(predictor_write_entry),
    .check_active(check_active),
    .lane_mask(check_lane_mask),
    .word_index(check_word_index),
    .pass_any(pass_any),
    .pass_last(pass_last),
    .pass_lanes(pass_lanes),
    .quad_id(pass_quad_id),
    .hit_increment(hit_increment),
    .mispredict_increment(mispredict_increment),
    .miss_increment(miss_increment)
  );

  // MISS AND FILL
  ttag_miss u_miss (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .raise(miss_raise),
    .line_addr(raise_line_addr),
    .row(raise_row),
    .victim(raise_victim),
    .replace(raise_replace),
    .idle(miss_idle),
    .replace_way(replace_way),
    .miss_valid(miss_request_valid),
    .miss_ready(miss_ready),
    .miss_line_addr(miss_line_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_beat_ready),
    .fill_data(fill_data),
    .write_pending(write_pending),
    .line_write(line_write),
    .write_bank(write_bank),
    .write_set(write_set),
    .write_way(write_way),
    .write_row(write_row),
    .write_line(write_line)
  );

  // CROSSBAR AND OUTPUT
  logic [511:0]              texel;

  ttag_crossbar u_crossbar (
    .line(line),
    .lane_mask(check_lane_mask),
    .word_index(check_word_index),
    .texel(texel)
  );

  ttag_assemble u_assemble (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .check_active(check_active),
    .texel(texel),
    .pass_any(pass_any),
    .pass_last(pass_last),
    .pass_lanes(pass_lanes),
    .pass_quad_id(pass_quad_id),
    .stall(stall),
    .quad_valid(quad_out_valid),
    .quad_ready(quad_ready),
    .quad_id(quad_id),
    .quad_lane_valid(quad_lane_valid),
    .quad_data(quad_data)
  );

  // LOAD-RETURN BUS
  ttag_load_return u_load_return (
    .clk(clk),
    .load_in_data(load_in_data),
    .load_out_data(load_out_data)
  );

  // COUNTERS AND RING
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [95:0] snapshot;
  logic        ring_predictor_enable;

  ttag_counters u_counters (
    .clk(clk),
    .rst(rst),
    .hit_increment(hit_increment),
    .mispredict_increment(mispredict_increment),
    .miss_increment(miss_increment),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot),
    .ring_predictor_enable(ring_predictor_enable),
    .predictor_enable(predictor_enable)
  );

  ttag_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot),
    .ring_predictor_enable(ring_predictor_enable)
  );


  // ASSERTIONS
  // A random start state breaks the invariants until the first reset, so checking starts there.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // While a miss is outstanding only its own lookup can fail on a miss, so the mark never names another line.
  a_remiss_line: assert property (@(posedge clk) disable iff (rst || !checking)
    (~flush_fail || fail_mispredict || miss_idle || raise_line_addr == miss_line_addr));

  // A fill hit is the missing lookup itself, and it carries the victim way.
  a_fill_hit_line: assert property (@(posedge clk) disable iff (rst || !checking)
    ((~read_fill_hit[0] || (read_valid[0] && {read_tag[0], read_set[0], 1'b0} == miss_line_addr && read_way[0] == write_way))
     && (~read_fill_hit[1] || (read_valid[1] && {read_tag[1], read_set[1], 1'b1} == miss_line_addr && read_way[1] == write_way))));

endmodule
