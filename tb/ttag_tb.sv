`timescale 1ns/1ps

module ttag_tb;
  import ttag_tb_pkg::*;

  // RUN SETTINGS
  string test_name = "random";
  string next_test_name = "";
  string test_names [$];
  int unsigned run_seed = 1;
  real period_ns = 1.176;
  real ring_period_ns = 10.0;
  int core_reset_length = 64;   // clk cycles, raised if the clock is fast
  logic [31:0] line_salt = 0;
  logic [31:0] virus_base [4];

  // PORTS
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic req_valid = 0;
  logic req_ready;
  logic [7:0] req_quad_id = 0;
  logic [1:0] req_line_valid = 0;
  logic [26:0] req_line_addr0 = 0;
  logic [26:0] req_line_addr1 = 0;
  logic [15:0] req_lane_mask0 = 0;
  logic [15:0] req_lane_mask1 = 0;
  logic [47:0] req_word_index0 = 0;
  logic [47:0] req_word_index1 = 0;
  logic quad_valid;
  logic quad_ready = 0;
  logic [7:0] quad_id;
  logic [15:0] quad_lane_valid;
  logic [511:0] quad_data;
  logic miss_valid;
  logic miss_ready = 0;
  logic [26:0] miss_line_addr;
  logic fill_valid = 0;
  logic fill_ready;
  logic [127:0] fill_data = 0;
  logic [255:0] load_in_data = 0;
  logic [255:0] load_out_data;
  logic ring_in = 0;
  logic ring_out;
  logic ring_shift = 0;
  logic ring_capture = 0;
  logic ring_update = 0;
  logic scan_en = 0;
  logic [16:0] scan_in = 0;
  logic [16:0] scan_out;

  ttag dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_quad_id(req_quad_id),
    .req_line_valid(req_line_valid),
    .req_line_addr0(req_line_addr0),
    .req_line_addr1(req_line_addr1),
    .req_lane_mask0(req_lane_mask0),
    .req_lane_mask1(req_lane_mask1),
    .req_word_index0(req_word_index0),
    .req_word_index1(req_word_index1),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_id(quad_id),
    .quad_lane_valid(quad_lane_valid),
    .quad_data(quad_data),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line_addr(miss_line_addr),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .load_in_data(load_in_data),
    .load_out_data(load_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #3.7;
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // ERRORS
  int error_count = 0;

  function automatic void error(input string text);
    error_count++;
    $display("ERROR %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, text);
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(input string text);
    $display("ERROR %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return limit == 0 ? 0 : $urandom % limit;
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // MEMORY CONTENTS
  function automatic logic [31:0] line_word(input logic [26:0] addr, input int word);
    logic [31:0] flip;
    if (addr[26]) begin
      flip = {32{addr[6]}} ^ {32{word >= 4}};
      return virus_base[word % 4] ^ flip;
    end
    return mix32(mix32({2'b00, addr, word[2:0]} ^ line_salt) + line_salt);
  endfunction

  function automatic logic [127:0] fill_beat(input logic [26:0] addr, input int beat);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      data[32 * w +: 32] = line_word(addr, 4 * beat + w);
    end
    return data;
  endfunction

  // CACHE MODEL
  bit model_valid [2][SETS][WAYS];
  logic [19:0] model_tag [2][SETS][WAYS];
  logic [1:0] victim_pointer [2];
  int unsigned model_hits_way0 = 0;
  int unsigned model_hits_other = 0;
  int unsigned model_misses = 0;
  logic [26:0] expected_misses [$];

  // PREDICTOR MODEL
  // Exact only while one pair at a time is in flight, so that lookups reach the check stage in order.
  logic [1:0] predictor_way [2][SETS][PREDICTOR_HASHES];
  bit predictor_confident [2][SETS][PREDICTOR_HASHES];
  int unsigned model_hits = 0;
  int unsigned model_mispredicts = 0;
  bit split_exact = 0;              // the hit and mispredict counts are known since the last core reset

  function automatic void model_clear();
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          model_valid[b][s][w] = 0;
          model_tag[b][s][w] = 0;
        end
      end
      victim_pointer[b] = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int h = 0; h < PREDICTOR_HASHES; h++) begin
          predictor_way[b][s][h] = 0;
          predictor_confident[b][s][h] = 0;
        end
      end
    end
    model_hits = 0;
    model_mispredicts = 0;
    model_hits_way0 = 0;
    model_hits_other = 0;
    model_misses = 0;
    expected_misses.delete();
  endfunction

  // Way of a present line, or -1.
  function automatic int model_find(input logic [26:0] addr);
    for (int w = 0; w < WAYS; w++) begin
      if (model_valid[addr[0]][addr[6:1]][w] && model_tag[addr[0]][addr[6:1]][w] == addr[26:7]) begin
        return w;
      end
    end
    return -1;
  endfunction

  // The line is present and the way read is the one that holds it.
  function automatic bit model_predicts(input logic [26:0] addr);
    int way;
    logic [1:0] read_way;
    way = model_find(addr);
    read_way = ring_enable ? predictor_way[addr[0]][addr[6:1]][predictor_hash(addr[26:7])] : 2'd0;
    return way >= 0 && 2'(way) == read_way;
  endfunction

  // predicted: the lookup is a correctly predicted hit at its first check
  function automatic int model_access(input logic [26:0] addr, output bit hit, output bit predicted);
    int way;
    int bank;
    int set;
    int hash;
    bank = addr[0];
    set = addr[6:1];
    hash = predictor_hash(addr[26:7]);
    way = model_find(addr);
    hit = way >= 0;
    predicted = model_predicts(addr);
    if (hit) begin
      if (way == 0) begin
        model_hits_way0++;
      end else begin
        model_hits_other++;
      end
      if (predicted) begin
        model_hits++;
      end else begin
        model_mispredicts++;
      end

      // The first check trains the entry. A mispredict is reissued with the found way, which writes nothing.
      // Predictor enable at 0 writes no entry (ECO 2).
      if (!ring_enable) begin
        return way;
      end
      if (predictor_way[bank][set][hash] == 2'(way)) begin
        predictor_confident[bank][set][hash] = 1;
      end else if (predictor_confident[bank][set][hash]) begin
        predictor_confident[bank][set][hash] = 0;
      end else begin
        predictor_way[bank][set][hash] = 2'(way);
      end
      return way;
    end
    model_misses++;
    expected_misses.push_back(addr);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!model_valid[bank][set][w]) begin
        way = w;
      end
    end
    if (way < 0) begin
      way = victim_pointer[bank];
      victim_pointer[bank] = victim_pointer[bank] + 1;
    end
    model_valid[bank][set][way] = 1;
    model_tag[bank][set][way] = addr[26:7];

    // The miss writes the victim way, not confident, but only with predictor enable at 1 (ECO 2). The missing lookup
    // carries the victim as its way, so its fill hit writes nothing.
    if (ring_enable) begin
      predictor_way[bank][set][hash] = 2'(way);
      predictor_confident[bank][set][hash] = 0;
    end
    return way;
  endfunction

  // SCOREBOARD
  quad_t expected_quads [$];
  longint unsigned cycle = 0;
  int unsigned fills_done = 0;      // since the last core reset
  int unsigned miss_handshakes = 0;
  int unsigned retired_hits = 0;
  int unsigned retired_misses = 0;
  int unsigned worst_latency = 0;
  int unsigned probe_count = 0;
  int unsigned quads_total = 0;
  longint unsigned window_first = 0;
  longint unsigned window_last = 0;
  int unsigned window_quads = 0;
  realtime window_first_ns = 0;
  realtime window_last_ns = 0;
  realtime window_accept_last_ns = 0;
  int unsigned virus_quads = 0;
  int unsigned virus_inverted = 0;
  logic [511:0] last_quad_data = 0;
  longint unsigned watched_cycle = 0;   // handshake of the last watched quad
  int unsigned watched_latency [$];
  longint unsigned watched_accept = 0;  // acceptance of the first watched pair since the queue was emptied
  longint unsigned watched_accepts [$];

  function automatic void scoreboard_accept(input pair_t pair);
    quad_t quad;
    bit hit [2];
    bit predicted [2];
    logic [1:0] entry_way_read;
    bit entry_confident_read;
    int way [2];
    logic [26:0] addr [2];
    logic [15:0] mask [2];
    logic [47:0] word [2];
    addr[0] = pair.addr0;
    addr[1] = pair.addr1;
    mask[0] = pair.mask0;
    mask[1] = pair.mask1;
    word[0] = pair.word0;
    word[1] = pair.word1;
    quad.kind = pair.kind;
    quad.id = pair.id;
    quad.lane_valid = 0;
    quad.data = 0;
    quad.hits = 0;
    quad.misses = 0;
    quad.accept_cycle = cycle;
    quad.late = 0;
    for (int k = 0; k < 2; k++) begin
      hit[k] = 0;
      way[k] = -1;
      if (pair.line_valid[k]) begin
        // Lookup 1 of a pair in one bank reads its entry before lookup 0 is checked. If lookup 0 passes,
        // lookup 1 is not flushed, and its update is made from the entry as it read it.
        if (k == 1 && pair.line_valid[0] && addr[0][0] == addr[1][0] && addr[0][6:1] == addr[1][6:1] &&
            predictor_hash(addr[0][26:7]) == predictor_hash(addr[1][26:7]) && hit[0] && predicted[0]) begin
          predictor_way[addr[1][0]][addr[1][6:1]][predictor_hash(addr[1][26:7])] = entry_way_read;
          predictor_confident[addr[1][0]][addr[1][6:1]][predictor_hash(addr[1][26:7])] = entry_confident_read;
        end
        if (k == 0) begin
          entry_way_read = predictor_way[addr[0][0]][addr[0][6:1]][predictor_hash(addr[0][26:7])];
          entry_confident_read = predictor_confident[addr[0][0]][addr[0][6:1]][predictor_hash(addr[0][26:7])];
        end
        way[k] = model_access(addr[k], hit[k], predicted[k]);
        if (!predicted[k]) begin
          quad.late = 1;
        end
        if (hit[k]) begin
          quad.hits++;
        end else begin
          quad.misses++;
        end
      end
    end
    quad.fills_needed = model_misses;
    for (int lane = 0; lane < 16; lane++) begin
      for (int k = 0; k < 2; k++) begin
        if (!quad.lane_valid[lane] && pair.line_valid[k] && mask[k][lane]) begin
          quad.lane_valid[lane] = 1;
          quad.data[32 * lane +: 32] = line_word(addr[k], word[k][3 * lane +: 3]);
        end
      end
    end
    quad.latency = (pair.line_valid == 2'b11 && pair.addr0[0] == pair.addr1[0]) ? 7 : 6;

    // A probe must be a correctly predicted hit, which a sole line in way 0 always is.
    if (pair.kind == PAIR_PROBE || pair.kind == PAIR_WINDOW) begin
      for (int k = 0; k < 2; k++) begin
        if (pair.line_valid[k] && !(hit[k] && way[k] == 0)) begin
          fatal($sformatf("bench setup: probe line %h is not resident in way 0", addr[k]));
        end
      end
    end
    if (pair.kind == PAIR_WINDOW) begin
      window_accept_last_ns = $realtime;
    end
    if (pair.kind == PAIR_WATCHED && watched_latency.size() == 0 && expected_quads.size() == 0) begin
      watched_accept = cycle;
    end
    expected_quads.push_back(quad);
  endfunction

  function automatic void scoreboard_clear();
    expected_quads.delete();
    model_clear();
    fills_done = 0;
    beat1_seen = 0;
    miss_handshakes = 0;
    retired_hits = 0;
    retired_misses = 0;
  endfunction

  function automatic void check_quad();
    quad_t quad;
    string text;
    int unsigned latency;
    if (expected_quads.size() == 0) begin
      error($sformatf("quad id %h handed over with no pair outstanding", s_quad_id));
      return;
    end
    quad = expected_quads.pop_front();
    quads_total++;
    retired_hits += quad.hits;
    retired_misses += quad.misses;
    if (s_quad_id != quad.id) begin
      error($sformatf("quad id %h, expected %h", s_quad_id, quad.id));
    end
    if (s_quad_lane_valid != quad.lane_valid) begin
      error($sformatf("quad id %h lane_valid %h, expected %h", quad.id, s_quad_lane_valid, quad.lane_valid));
    end else if (s_quad_data != quad.data) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (s_quad_data[32 * lane +: 32] != quad.data[32 * lane +: 32]) begin
          text = $sformatf("quad id %h lane %0d data %h, expected %h", quad.id, lane, s_quad_data[32 * lane +: 32],
                           quad.data[32 * lane +: 32]);
          break;
        end
      end
      error(text);
    end
    if (fills_done < quad.fills_needed) begin
      error($sformatf("quad id %h left after %0d fills, but its lookups needed %0d", quad.id, fills_done, quad.fills_needed));
    end

    latency = cycle - quad.accept_cycle;
    if (quad.kind == PAIR_SPACED) begin
      if (!quad.late && latency > worst_latency) begin
        worst_latency = latency;
      end
      if (!quad.late && latency != quad.latency) begin
        error($sformatf("spaced pair quad id %h of correctly predicted hits took %0d cycles, expected %0d", quad.id, latency,
                        quad.latency));
      end
      if (quad.late && latency <= quad.latency) begin
        error($sformatf("spaced pair quad id %h took %0d cycles, but the predictor model has a lookup that is not a correctly predicted hit",
                        quad.id, latency));
      end
    end
    if (quad.kind == PAIR_PROBE) begin
      probe_count++;
      $display("probe: quad id %h latency %0d cycles", quad.id, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency != quad.latency) begin
        error($sformatf("hit latency of quad id %h is %0d cycles, expected %0d", quad.id, latency, quad.latency));
      end
    end
    if (quad.kind == PAIR_WINDOW) begin
      if (window_quads == 0) begin
        window_first = cycle;
        window_first_ns = $realtime;
      end
      window_last = cycle;
      window_last_ns = $realtime;
      window_quads++;
    end
    if (quad.kind == PAIR_WATCHED) begin
      watched_cycle = cycle;
      watched_latency.push_back(cycle - quad.accept_cycle);
      watched_accepts.push_back(quad.accept_cycle);
    end
    if (quad.kind == PAIR_VIRUS) begin
      virus_quads++;
      if (s_quad_data == ~last_quad_data) begin
        virus_inverted++;
      end
    end
    last_quad_data = s_quad_data;
  endfunction

  // TRAFFIC SETTINGS
  int request_percent = 100;
  int quad_ready_percent = 100;
  int quad_ready_burst = 1;         // longest run of one quad_ready value
  int miss_ready_percent = 100;
  int fill_delay_min = 0;           // cycles from the miss handshake to beat 0
  int fill_delay_max = 0;
  int fill_gap_min = 0;             // idle cycles between the two beats
  int fill_gap_max = 0;
  bit random_traffic = 0;
  bit virus_mode = 0;
  int traffic_sets = 4;             // random lines come from this many sets
  int traffic_set_base = 0;
  int traffic_tags = 6;
  logic [19:0] traffic_tag_base = 20'h00100;
  pair_t pending [$];
  logic [7:0] next_id = 0;
  int unsigned virus_count = 0;
  int unsigned virus_misses = 0;
  bit virus_window = 0;
  int unsigned virus_cycles = 0;
  int unsigned virus_quad_cycles = 0;
  int unsigned virus_window_misses = 0;
  int unsigned virus_slow_beats = 0;  // beats of a window miss not accepted in the cycle after the one before

  function automatic logic [26:0] random_line();
    return line_address(traffic_tag_base + below(traffic_tags), traffic_set_base + below(traffic_sets), below(2));
  endfunction

  function automatic logic [15:0] random_mask();
    case (below(6))
      0: return 16'hffff;
      1: return 16'h0000;
      2: return 16'h00ff;
      3: return 16'hff00;
      default: return $urandom;
    endcase
  endfunction

  function automatic pair_t make_pair(input logic [1:0] line_valid, input logic [26:0] addr0, input logic [26:0] addr1,
                                      input logic [15:0] mask0, input logic [15:0] mask1);
    pair_t pair;
    pair.kind = PAIR_PLAIN;
    pair.id = next_id;
    next_id = next_id + 8'd1 + 8'(below(3));
    pair.line_valid = line_valid;
    pair.addr0 = line_valid[0] ? addr0 : 27'($urandom);
    pair.addr1 = line_valid[1] ? addr1 : 27'($urandom);
    pair.mask0 = mask0;
    pair.mask1 = mask1;
    pair.word0 = {$urandom, $urandom};
    pair.word1 = {$urandom, $urandom};
    return pair;
  endfunction

  function automatic pair_t random_pair();
    logic [1:0] line_valid;
    logic [26:0] addr0;
    logic [26:0] addr1;
    int pick;
    pick = below(100);
    line_valid = pick < 80 ? 2'b11 : pick < 88 ? 2'b01 : pick < 96 ? 2'b10 : 2'b00;
    addr0 = random_line();
    addr1 = random_line();
    pick = below(100);
    if (pick < 40) begin
      addr1[0] = ~addr0[0];
    end else if (pick < 70) begin
      addr1[0] = addr0[0];
    end else if (pick < 75) begin
      addr1 = addr0;
    end
    return make_pair(line_valid, addr0, addr1, random_mask(), random_mask());
  endfunction

  // Polarity p of pair n picks sets whose top set bit is p, so that the data of consecutive quads are complements.
  // Resident lines sit alone in sets p*32+0..15 of both banks, and misses fill new lines into sets p*32+16..31.
  // One pair in VIRUS_MISS_PAIRS misses in lookup 0, with lookup 1 a resident line of the other bank.
  localparam int VIRUS_MISS_PAIRS = 32;

  function automatic pair_t virus_pair();
    pair_t pair;
    int polarity;
    int slot;
    int miss_bank;
    logic [47:0] words;
    polarity = virus_count % 2;
    slot = (virus_count / 2) % 16;
    for (int lane = 0; lane < 16; lane++) begin
      words[3 * lane +: 3] = 3'((5 * lane + 1) % 8);
    end
    pair = make_pair(2'b11, line_address(VIRUS_TAG, 32 * polarity + slot, 0), line_address(VIRUS_TAG, 32 * polarity + slot, 1),
                     16'h00ff, 16'hff00);
    if (virus_count % VIRUS_MISS_PAIRS == VIRUS_MISS_PAIRS - 1) begin
      miss_bank = virus_misses % 2;
      virus_misses++;
      pair.addr0 = line_address(VIRUS_TAG + 20'(virus_misses), 32 * polarity + 16 + (virus_misses / 2) % 16, miss_bank);
      pair.addr1 = line_address(VIRUS_TAG, 32 * polarity + slot, 1 - miss_bank);
    end
    pair.word0 = words;
    pair.word1 = words;
    pair.kind = PAIR_VIRUS;
    virus_count++;
    return pair;
  endfunction

  // CORE-SIDE RESET STATE
  bit checks_on = 0;                // off until a reset has acted
  bit random_start = 0;
  int reset_hold = 0;               // drive points left with rst_n low
  int reset_edges = 0;              // edges that saw rst_n low in the current reset
  int release_edges = 0;            // edges that saw rst_n high since it rose
  bit reset_window = 0;             // from rst_n low until req_ready returns
  int core_resets = 0;

  // MEMORY STATE
  bit memory_busy = 0;              // an accepted miss waits for its beats
  bit junk_beats = 0;               // drive fill_valid with junk data whenever no accepted miss waits for beats
  bit fill_junk = 0;
  int unsigned junk_edges = 0;
  int unsigned junk_at_miss = 0;    // junk present at a miss handshake edge
  logic [26:0] memory_addr = 0;
  int memory_beats = 0;
  int memory_wait = 0;

  // FILL TIMING
  longint unsigned miss_cycle = 0;
  longint unsigned beat0_cycle = 0;
  longint unsigned beat1_cycle = 0;
  bit beat1_seen = 0;               // a fill has completed since the last miss request rose
  bit miss_was_valid = 0;
  bit next_miss_waiting = 0;        // the next miss was already accepted when beat 1 came
  int unsigned held_at_beat1 = 0;   // fills whose beat 1 came while a quad waited for quad_ready
  int unsigned miss_gap_min = 0;    // cycles from beat 1 to a waiting next miss_valid, 0 until one is seen
  int unsigned miss_gap_max = 0;

  // ACTIONS SCHEDULED FROM THE BEATS OF THE NEXT FILL, -1 FOR NONE
  int reset_from_beat0 = -1;        // cycles from the edge that accepts beat 0 to the first cycle with rst_n low
  int stall_from_beat0 = -1;        // cycles from that edge to the first cycle with quad_ready low
  int stall_length = 0;
  int release_from_beat1 = -1;      // cycles from the edge that accepts beat 1 to the first with quad_ready high
  longint unsigned reset_cycle = 0;
  longint unsigned stall_first = 0;
  longint unsigned stall_last = 0;

  // SAMPLES, TAKEN JUST BEFORE EACH EDGE
  logic s_rst_n = 0;
  logic s_req_valid = 0;
  logic s_req_ready = 0;
  logic s_quad_valid = 0;
  logic s_quad_ready = 0;
  logic [7:0] s_quad_id = 0;
  logic [15:0] s_quad_lane_valid = 0;
  logic [511:0] s_quad_data = 0;
  logic s_miss_valid = 0;
  logic s_miss_ready = 0;
  logic [26:0] s_miss_line_addr = 0;
  logic s_fill_valid = 0;
  logic s_fill_ready = 0;
  logic s_fill_junk = 0;
  logic [3:0] reset_transfers [4];  // request, quad, miss and fill handshakes at edges k to k+3 of the last core reset
  logic [255:0] s_load_out = 0;
  logic [255:0] load_history [3];
  int load_samples = 0;
  bit quad_held = 0;
  logic [7:0] held_id = 0;
  logic [15:0] held_lane_valid = 0;
  logic [511:0] held_data = 0;
  bit miss_held = 0;
  logic [26:0] held_miss_addr = 0;
  pair_t presented;
  int quad_ready_run = 0;
  longint unsigned progress_cycle = 0;
  int unsigned first_accesses = 0;

  // CORE-SIDE LOOP
  // Inputs change a quarter period after the rising edge and outputs are sampled a quarter period before the next one.
  initial begin
    bit request_fire;
    bit quad_fire;
    bit miss_fire;
    bit fill_fire;
    for (int i = 0; i < 3; i++) begin
      load_history[i] = 0;
    end
    presented = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);

      // Handshakes at this edge
      request_fire = s_req_valid && s_req_ready;
      quad_fire = s_quad_valid && s_quad_ready;
      miss_fire = s_miss_valid && s_miss_ready;
      fill_fire = s_fill_valid && s_fill_ready && !s_fill_junk;
      if (request_fire || quad_fire || miss_fire || fill_fire) begin
        progress_cycle = cycle;
      end
      if (request_fire && checks_on && s_rst_n) begin
        scoreboard_accept(presented);
      end
      if (quad_fire && checks_on) begin
        check_quad();
      end
      if (virus_window) begin
        virus_cycles++;
        if (quad_fire) begin
          virus_quad_cycles++;
        end
        if (miss_fire) begin
          virus_window_misses++;
        end
      end
      if (miss_fire) begin
        miss_cycle = cycle;
        memory_busy = 1;
        memory_addr = s_miss_line_addr;
        memory_beats = 0;
        memory_wait = fill_delay_min + below(fill_delay_max - fill_delay_min + 1);
        miss_handshakes++;
        if (checks_on && expected_misses.size() > 0) begin
          void'(expected_misses.pop_front());
        end
      end
      if (fill_fire) begin
        memory_beats++;
        memory_wait = fill_gap_min + below(fill_gap_max - fill_gap_min + 1);
        if (virus_window && cycle != (memory_beats == 1 ? miss_cycle : beat0_cycle) + 1) begin
          virus_slow_beats++;
        end
        if (memory_beats == 1) begin
          beat0_cycle = cycle;
          if (reset_from_beat0 >= 0) begin
            reset_cycle = cycle + reset_from_beat0;
            reset_from_beat0 = -1;
          end
          if (stall_from_beat0 >= 0) begin
            stall_first = cycle + stall_from_beat0;
            stall_last = stall_first + stall_length - 1;
            stall_from_beat0 = -1;
          end
        end
        if (memory_beats == 2) begin
          memory_busy = 0;
          fills_done++;
          beat1_cycle = cycle;
          beat1_seen = 1;
          if (s_quad_valid && !s_quad_ready) begin
            held_at_beat1++;
          end
          next_miss_waiting = expected_misses.size() > 0;
          if (release_from_beat1 >= 0 && cycle <= stall_last) begin
            stall_last = cycle + release_from_beat1 - 1;
          end
          release_from_beat1 = -1;
        end
      end

      // Junk on fill_valid is ignored
      if (s_fill_valid && s_fill_junk) begin
        junk_edges++;
        if (miss_fire) begin
          junk_at_miss++;
        end
        if (s_fill_ready && checks_on) begin
          error("junk on fill_valid met fill_ready high, at an edge with no accepted miss waiting for beats");
        end
      end

      // Reset tracking: the block may still act at the first three edges of a reset, through its synchronizer.
      if (!s_rst_n && cycle > 1) begin
        if (reset_edges == 0) begin
          core_resets++;
        end
        reset_edges++;
        release_edges = 0;
        reset_window = 1;
        if (reset_edges <= 4) begin
          reset_transfers[reset_edges - 1] = {request_fire, quad_fire, miss_fire, fill_fire};
        end
        if (reset_edges == 3) begin
          scoreboard_clear();
          checks_on = 1;
        end
      end else if (reset_window) begin
        release_edges++;
      end

      // Drive
      if (reset_cycle != 0 && cycle >= reset_cycle) begin
        reset_hold = core_reset_length;
        reset_cycle = 0;
      end
      rst_n = reset_hold > 0 ? 1'b0 : 1'b1;
      if (reset_hold > 0) begin
        reset_hold--;
      end
      drive_request(request_fire);
      drive_quad_ready();
      drive_memory(fill_fire);
      load_in_data = virus_mode ? ~load_in_data : {8{$urandom}};

      #(period_ns / 2.0);
      sample_and_check();
    end
  end

  task automatic drive_request(input bit fired);
    if (req_valid && !fired) begin
      return;
    end
    if (pending.size() == 0 && random_traffic) begin
      pending.push_back(random_pair());
    end
    if (pending.size() == 0 && virus_mode) begin
      pending.push_back(virus_pair());
    end
    if (pending.size() > 0 && chance(request_percent)) begin
      presented = pending.pop_front();
      req_valid = 1;
    end else begin
      presented = make_pair(2'($urandom), 27'($urandom), 27'($urandom), 16'($urandom), 16'($urandom));
      req_valid = 0;
    end
    req_quad_id = presented.id;
    req_line_valid = presented.line_valid;
    req_line_addr0 = presented.addr0;
    req_line_addr1 = presented.addr1;
    req_lane_mask0 = presented.mask0;
    req_lane_mask1 = presented.mask1;
    req_word_index0 = presented.word0;
    req_word_index1 = presented.word1;
  endtask

  task automatic drive_quad_ready();
    if (cycle >= stall_first && cycle <= stall_last) begin
      quad_ready = 0;
      return;
    end
    if (quad_ready_run > 0) begin
      quad_ready_run--;
      return;
    end
    quad_ready = chance(quad_ready_percent);
    quad_ready_run = below(quad_ready_burst);
  endtask

  // The memory shares rst_n, so it drops an accepted miss and its beats while rst_n is low.
  task automatic drive_memory(input bit fired);
    if (!rst_n) begin
      memory_busy = 0;
      fill_valid = 0;
      fill_junk = 0;
      miss_ready = 0;
      return;
    end
    miss_ready = chance(miss_ready_percent);
    if (fill_valid && !fill_junk && !fired) begin
      return;
    end
    fill_valid = 0;
    fill_junk = 0;
    if (memory_busy && memory_beats < 2) begin
      if (memory_wait > 0) begin
        memory_wait--;
      end else begin
        fill_valid = 1;
        fill_data = fill_beat(memory_addr, memory_beats);
      end
    end
    if (!fill_valid && junk_beats && !memory_busy) begin
      fill_valid = 1;
      fill_junk = 1;
    end
    if (!fill_valid || fill_junk) begin
      fill_data = {4{$urandom}};
    end
  endtask

  task automatic sample_and_check();
    bit quiet;
    bit work;
    s_rst_n = rst_n;
    s_req_valid = req_valid;
    s_req_ready = req_ready;
    s_quad_valid = quad_valid;
    s_quad_ready = quad_ready;
    s_quad_id = quad_id;
    s_quad_lane_valid = quad_lane_valid;
    s_quad_data = quad_data;
    s_miss_valid = miss_valid;
    s_miss_ready = miss_ready;
    s_miss_line_addr = miss_line_addr;
    s_fill_valid = fill_valid;
    s_fill_ready = fill_ready;
    s_fill_junk = fill_junk;
    s_load_out = load_out_data;

    // Load-return bus, two cycles in every cycle
    if (load_samples >= 3 && s_load_out != load_history[1]) begin
      error($sformatf("load_out_data %h, expected load_in_data of two cycles before %h", s_load_out, load_history[1]));
    end
    load_history[1] = load_history[0];
    load_history[0] = load_in_data;
    load_samples++;

    if (!checks_on) begin
      return;
    end

    // Quiet during reset and the tag clear
    quiet = reset_window && reset_edges >= 3;
    if (quiet && (s_quad_valid || s_miss_valid || s_fill_ready)) begin
      error($sformatf("during reset or tag clear: quad_valid %b miss_valid %b fill_ready %b", s_quad_valid, s_miss_valid,
                      s_fill_ready));
    end
    if (quiet && s_req_ready && (!s_rst_n || release_edges < 64)) begin
      error($sformatf("req_ready high %0d cycles after rst_n rose, before the tag clear can end", release_edges));
    end
    if (reset_window && s_rst_n && s_req_ready && release_edges >= 64) begin
      reset_window = 0;
      reset_edges = 0;
      if (s_req_valid) begin
        first_accesses++;
      end
    end
    if (reset_window && s_rst_n && release_edges > 80) begin
      fatal($sformatf("req_ready still low %0d cycles after rst_n rose", release_edges));
    end

    // Outputs held while stalled
    if (quad_held && !reset_window) begin
      if (!s_quad_valid || s_quad_id != held_id || s_quad_lane_valid != held_lane_valid || s_quad_data != held_data) begin
        error($sformatf("quad id %h changed or withdrawn while quad_ready was low", held_id));
      end
    end
    quad_held = s_quad_valid && !s_quad_ready;
    held_id = s_quad_id;
    held_lane_valid = s_quad_lane_valid;
    held_data = s_quad_data;
    if (miss_held && !reset_window && (!s_miss_valid || s_miss_line_addr != held_miss_addr)) begin
      error($sformatf("miss for line %h changed or withdrawn while miss_ready was low", held_miss_addr));
    end
    miss_held = s_miss_valid && !s_miss_ready;
    held_miss_addr = s_miss_line_addr;

    // Miss and fill ports. The memory forgets its miss as soon as rst_n falls.
    if (!reset_window && s_rst_n) begin
      if (s_quad_valid && expected_quads.size() == 0) begin
        error("quad_valid high with no pair outstanding");
      end
      if (s_miss_valid && memory_busy) begin
        error($sformatf("miss for line %h raised while the miss for %h still waits for beats", s_miss_line_addr, memory_addr));
      end
      if (s_miss_valid && expected_misses.size() == 0) begin
        error($sformatf("miss for line %h, which the cache holds or has already fetched", s_miss_line_addr));
      end else if (s_miss_valid && s_miss_line_addr != expected_misses[0]) begin
        error($sformatf("miss for line %h, expected %h", s_miss_line_addr, expected_misses[0]));
      end
      if (s_fill_ready && !memory_busy) begin
        error($sformatf("fill_ready high with no miss waiting for beats (busy %0d beats %0d handshakes %0d)", memory_busy, memory_beats, miss_handshakes));
      end

      // The miss unit stays busy through the line write and one cycle of hold.
      if (s_miss_valid && !miss_was_valid && beat1_seen) begin
        if (cycle - beat1_cycle < 3) begin
          error($sformatf("miss for line %h raised %0d cycles after beat 1, before the line write and its hold cycle",
                          s_miss_line_addr, cycle - beat1_cycle));
        end
        if (next_miss_waiting && (miss_gap_min == 0 || cycle - beat1_cycle < miss_gap_min)) begin
          miss_gap_min = cycle - beat1_cycle;
        end
        if (next_miss_waiting && cycle - beat1_cycle > miss_gap_max) begin
          miss_gap_max = cycle - beat1_cycle;
        end
      end
    end
    if (s_miss_valid) begin
      beat1_seen = 0;
    end
    miss_was_valid = s_miss_valid;

    // Watchdog
    work = expected_quads.size() > 0 || pending.size() > 0 || req_valid || memory_busy;
    if (!work) begin
      progress_cycle = cycle;
    end
    if (cycle - progress_cycle > 4000) begin
      fatal($sformatf("no handshake for 4000 cycles with %0d quads and %0d misses outstanding", expected_quads.size(),
                      expected_misses.size()));
    end
  endtask

  // CORE-SIDE TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit core_idle();
    return pending.size() == 0 && !req_valid && expected_quads.size() == 0 && !memory_busy && !reset_window &&
           reset_hold == 0 && expected_misses.size() == 0;
  endfunction

  task automatic wait_idle();
    random_traffic = 0;
    virus_mode = 0;
    while (!core_idle()) begin
      @(posedge clk);
    end
    wait_cycles(12);
  endtask

  task automatic wait_reset_done();
    wait_cycles(2);
    while (reset_window || reset_hold > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(input int length);
    reset_hold = length;
  endtask

  task automatic set_calm();
    request_percent = 100;
    quad_ready_percent = 100;
    quad_ready_burst = 1;
    miss_ready_percent = 100;
    fill_delay_min = 0;
    fill_delay_max = 0;
    fill_gap_min = 0;
    fill_gap_max = 0;
  endtask

  task automatic set_rough();
    request_percent = 50 + below(51);
    quad_ready_percent = 40 + below(61);
    quad_ready_burst = 1 + below(12);
    miss_ready_percent = 30 + below(71);
    fill_delay_min = 0;
    fill_delay_max = below(12);
    fill_gap_min = 0;
    fill_gap_max = below(4);
  endtask

  task automatic send(input pair_t pair);
    pending.push_back(pair);
  endtask

  // RING CONTROLLER
  bit ring_enable = 1;              // the value of U that the bench expects
  int unsigned ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
  endtask

  task automatic ring_command(input bit capture, input bit shift, input bit update, input bit data);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    ring_step();
    ring_capture = 0;
    ring_shift = 0;
    ring_update = 0;
    ring_in = 0;
  endtask

  // S[0] leaves first, and the bit shifted in k-th ends in S[k].
  task automatic ring_shift_out(input logic [97:0] shift_in, output logic [97:0] bits);
    for (int i = 0; i < 98; i++) begin
      bits[i] = ring_out;
      ring_command(0, 1, 0, shift_in[i]);
    end
  endtask

  // Counter bounds of a snapshot taken between a capture and the first shift
  int unsigned low_hits = 0;
  int unsigned low_misses = 0;
  int unsigned high_hits = 0;
  int unsigned high_misses = 0;
  int unsigned snapshot_resets = 0;
  bit snapshot_enable = 1;          // U at the capture

  task automatic ring_reset();
    ring_rst_n = 0;
    repeat (6) ring_step();
    ring_rst_n = 1;
    ring_enable = 1;
  endtask

  // Commands at the first two edges after the release must be absorbed, so an update there must not load U from S.
  task automatic ring_after_reset_capture();
    ring_command(0, 0, 1, 0);
    ring_command(0, 0, 1, 0);
    ring_capture_edge();
  endtask

  task automatic ring_capture_edge();
    low_hits = retired_hits;
    low_misses = miss_handshakes > retired_misses ? miss_handshakes : retired_misses;
    snapshot_resets = core_resets;
    snapshot_enable = ring_enable;
    ring_command(1, 0, 0, 0);
  endtask

  task automatic ring_read(input int wait_cycles, output logic [97:0] bits);
    logic [97:0] shift_in;
    repeat (wait_cycles - 1) ring_step();
    high_hits = model_hits_way0 + model_hits_other;
    high_misses = model_misses;
    shift_in = 0;
    shift_in[1] = ring_enable;
    ring_shift_out(shift_in, bits);
    ring_command(0, 0, 1, 0);
  endtask

  task automatic ring_write_enable(input bit enable);
    logic [97:0] bits;
    ring_capture_edge();
    ring_enable = enable;
    ring_read(6, bits);
    check_snapshot(bits, "enable write", 0);
  endtask

  // exact: the core is idle, so every count is known
  function automatic void check_snapshot(input logic [97:0] bits, input string what, input bit exact);
    logic [31:0] hits;
    logic [31:0] mispredicts;
    logic [31:0] misses;
    hits = bits[33:2];
    mispredicts = bits[65:34];
    misses = bits[97:66];
    $display("ring %s: valid %0d enable %0d hits %0d mispredicts %0d misses %0d", what, bits[0], bits[1], hits, mispredicts,
             misses);
    if (!bits[0]) begin
      error($sformatf("ring %s: snapshot not valid", what));
      return;
    end
    if (bits[1] !== snapshot_enable) begin
      error($sformatf("ring %s: predictor enable %b, expected %b", what, bits[1], snapshot_enable));
    end
    if (exact && split_exact) begin
      if (hits != model_hits || mispredicts != model_mispredicts || misses != model_misses) begin
        error($sformatf("ring %s: hits %0d mispredicts %0d misses %0d, the predictor model expects %0d, %0d and %0d", what, hits,
                        mispredicts, misses, model_hits, model_mispredicts, model_misses));
      end
    end else if (exact) begin
      if (hits + mispredicts != model_hits_way0 + model_hits_other || misses != model_misses) begin
        error($sformatf("ring %s: hits + mispredicts %0d and misses %0d, expected %0d and %0d", what, hits + mispredicts, misses,
                        model_hits_way0 + model_hits_other, model_misses));
      end
    end else if (snapshot_resets == core_resets) begin
      if (hits + mispredicts < low_hits || hits + mispredicts > high_hits || misses < low_misses || misses > high_misses) begin
        error($sformatf("ring %s: hits + mispredicts %0d not in %0d..%0d or misses %0d not in %0d..%0d", what, hits + mispredicts,
                        low_hits, high_hits, misses, low_misses, high_misses));
      end
    end
  endfunction

  // Snapshot with the core idle, checked exactly
  task automatic ring_check_idle(input string what);
    logic [97:0] bits;
    wait_idle();
    ring_capture_edge();
    ring_read(6, bits);
    check_snapshot(bits, what, 1);
  endtask

  // Snapshot in mid-traffic, checked against bounds
  task automatic ring_check_busy(input string what);
    logic [97:0] bits;
    ring_capture_edge();
    ring_read(6, bits);
    check_snapshot(bits, what, 0);
  endtask

  // WARMING AND PROBES
  logic [26:0] probe_line [3];

  task automatic warm_probe_lines();
    probe_line[0] = line_address(VIRUS_TAG, 62, 0);
    probe_line[1] = line_address(VIRUS_TAG, 63, 0);
    probe_line[2] = line_address(VIRUS_TAG, 63, 1);
    send(make_pair(2'b11, probe_line[0], probe_line[2], 16'hffff, 16'h0000));
    send(make_pair(2'b01, probe_line[1], 0, 16'h5a5a, 16'h0000));
  endtask

  task automatic probe(input logic [1:0] line_valid, input logic [26:0] addr0, input logic [26:0] addr1);
    pair_t pair;
    wait_idle();
    pair = make_pair(line_valid, addr0, addr1, 16'h0f0f, 16'hf0f0);
    pair.kind = PAIR_PROBE;
    send(pair);
  endtask

  task automatic run_probes();
    bit was_random;
    int saved_quad_ready;
    was_random = random_traffic;
    saved_quad_ready = quad_ready_percent;
    quad_ready_percent = 100;
    wait_idle();
    wait_cycles(4);
    for (int i = 0; i < 2; i++) begin
      probe(2'b11, probe_line[0], probe_line[2]);
      probe(2'b11, probe_line[2], probe_line[1]);
      probe(2'b11, probe_line[0], probe_line[1]);
      probe(2'b01, probe_line[1], 0);
    end
    wait_idle();
    quad_ready_percent = saved_quad_ready;
    random_traffic = was_random;
  endtask

  // START OF EVERY RUN
  // Both resets start at time 0 at their least length. A random start runs traffic without any reset first.
  task automatic start_run();
    logic [97:0] bits;
    if (random_start) begin
      rst_n = 1;
      ring_rst_n = 1;
      set_rough();
      random_traffic = 1;
      for (int i = 0; i < 15; i++) begin
        ring_command(chance(30), chance(50), chance(30), chance(50));
      end
      random_traffic = 0;
      pending.delete();
      reset_hold = core_reset_length;
      ring_rst_n = 0;
      ring_reset();
    end else begin
      reset_hold = core_reset_length;
      ring_reset();
    end
    set_calm();
    warm_probe_lines();
    ring_after_reset_capture();
    wait_reset_done();
    repeat (6) ring_step();
    ring_read(1, bits);
    check_snapshot(bits, "after reset", 0);
    run_probes();
  endtask

  task automatic finish_run();
    logic [97:0] bits;
    ring_check_idle("final");
    if (probe_count == 0) begin
      error("no latency probe completed");
    end
    $display("%0d quads checked, %0d core resets, %0d accesses in the first cycle after a reset", quads_total, core_resets,
             first_accesses);
    if (miss_gap_min != 0) begin
      $display("miss requests already waiting at a fill: raised %0d to %0d cycles after beat 1", miss_gap_min, miss_gap_max);
    end
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    int quads;
    int inverted;
    real start_ns;
    set_calm();

    // Warm one line alone in way 0 of every resident set
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int slot = 0; slot < 16; slot++) begin
        send(make_pair(2'b11, line_address(VIRUS_TAG, 32 * polarity + slot, 0), line_address(VIRUS_TAG, 32 * polarity + slot, 1),
                       16'hffff, 16'hffff));
      end
    end
    wait_idle();

    // Throughput on correctly predicted hits in both banks
    for (int i = 0; i < 1000; i++) begin
      pair_t pair;
      pair = make_pair(2'b11, line_address(VIRUS_TAG, 32 * (i % 2) + (i / 2) % 16, 0),
                       line_address(VIRUS_TAG, 32 * ((i / 7) % 2) + (i / 3) % 16, 1), 16'($urandom), 16'hffff);
      pair.kind = PAIR_WINDOW;
      send(pair);
    end
    wait_idle();
    $display("throughput window: %0d quads in cycles %0d to %0d", window_quads, window_first, window_last);
    $display("FIGURE hit_quads_per_kcycle %0d", (window_quads * 1000) / (window_last - window_first + 1));
    if (window_quads != 1000 || window_last - window_first + 1 != 1000) begin
      error("hit pairs in both banks did not leave one quad a cycle");
    end

    // From the first quad handshake to the last acceptance every stage holds a window pair.
    $display("FIGURE throughput_start_ns %0.1f", window_first_ns - 0.75 * period_ns);
    $display("FIGURE throughput_end_ns %0.1f", window_accept_last_ns + 0.25 * period_ns);

    // Power virus: hit pairs with sparse misses answered at once, quads and load-return data inverting every cycle
    virus_mode = 1;
    wait_cycles(60);
    start_ns = $realtime;
    quads = virus_quads;
    inverted = virus_inverted;
    virus_window = 1;
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    while ($realtime - start_ns < 3000.0) begin
      @(posedge clk);
    end
    virus_window = 0;
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    $display("virus window: %0d cycles, %0d quads, %0d of them the complement of the one before, %0d misses", virus_cycles,
             virus_quads - quads, virus_inverted - inverted, virus_window_misses);
    $display("virus window limitation: the spin cycles of its misses carry no quad (%0d of %0d cycles), and the spin rereads its three issue units, so their read data does not invert in every cycle",
             virus_cycles - virus_quad_cycles, virus_cycles);
    if (virus_window_misses == 0 || virus_cycles < VIRUS_MISS_PAIRS * virus_window_misses) begin
      error($sformatf("virus window has %0d misses in %0d cycles, against at most one in %0d cycles and at least one",
                      virus_window_misses, virus_cycles, VIRUS_MISS_PAIRS));
    end
    if (virus_slow_beats != 0) begin
      error($sformatf("%0d fill beats of the virus window did not follow the miss handshake or beat 0 at once", virus_slow_beats));
    end
    if (virus_inverted - inverted + 1 < virus_quads - quads) begin
      error("a quad of the virus window is not the complement of the one before");
    end
    wait_idle();
  endtask

  task automatic test_random();
    for (int round = 0; round < 4; round++) begin
      set_rough();
      traffic_sets = 2 + below(4);
      traffic_set_base = below(60);
      traffic_tags = traffic_sets * 4 + below(6);
      random_traffic = 1;
      wait_cycles(1500);
      ring_check_busy("mid-traffic");
      wait_cycles(500);
      ring_check_idle("round end");
    end
  endtask

  // Mis-train predictor entries by filling more lines into a set than it has ways, then reissue bursts over the resident
  // lines with the request register kept full, so that replays flush again while a pair waits.
  task automatic replay_bursts(input int count, input bit other_ways_only);
    logic [26:0] lines [$];
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 8; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (model_valid[bank][set][way] && (!other_ways_only || way != 0)) begin
            lines.push_back({model_tag[bank][set][way], 6'(set), 1'(bank)});
          end
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      send(make_pair(2'b11, lines[below(lines.size())], lines[below(lines.size())], random_mask(), random_mask()));
    end
  endtask

  task automatic test_replay();
    logic [97:0] first_bits;
    logic [97:0] second_bits;
    set_calm();
    for (int round = 0; round < 3; round++) begin
      for (int set = 0; set < 8; set++) begin
        for (int n = 0; n < 6; n++) begin
          send(make_pair(2'b11, line_address(20'h00200 + 20'(8 * round + n), set, 0), line_address(20'h00300 + 20'(8 * round + n), set, 1),
                         16'hffff, 16'h0000));
        end
      end
      wait_idle();
      quad_ready_percent = round == 0 ? 100 : 85;
      quad_ready_burst = round == 0 ? 1 : 4;
      replay_bursts(400, 0);
      wait_idle();
      set_calm();
    end
    ring_check_idle("after enabled bursts");

    // With the predictor off every hit outside way 0 is a mispredict, counted exactly
    ring_write_enable(0);
    ring_capture_edge();
    ring_read(6, first_bits);
    check_snapshot(first_bits, "disabled, before", 1);
    mark_split();
    replay_bursts(300, 1);
    quad_ready_percent = 90;
    quad_ready_burst = 3;
    wait_idle();
    ring_capture_edge();
    ring_read(6, second_bits);
    check_snapshot(second_bits, "disabled, after", 1);
    check_split(first_bits, second_bits);
    ring_write_enable(1);
  endtask

  int unsigned split_way0_base = 0;
  int unsigned split_other_base = 0;

  function automatic void mark_split();
    split_way0_base = model_hits_way0;
    split_other_base = model_hits_other;
  endfunction

  function automatic void check_split(input logic [97:0] first_bits, input logic [97:0] second_bits);
    int unsigned hits;
    int unsigned mispredicts;
    hits = second_bits[33:2] - first_bits[33:2];
    mispredicts = second_bits[65:34] - first_bits[65:34];
    if (hits != model_hits_way0 - split_way0_base || mispredicts != model_hits_other - split_other_base) begin
      error($sformatf("predictor off: %0d hits and %0d mispredicts, expected %0d and %0d", hits, mispredicts,
                      model_hits_way0 - split_way0_base, model_hits_other - split_other_base));
    end
    if (mispredicts == 0) begin
      error("predictor off: no mispredict was exercised");
    end
  endfunction

  // FILL LINE BUFFER CASES
  // Each case misses on a new line A of a full set in bank b, so that its fill evicts the line V under the bank's
  // round-robin pointer. The other lines come from anchor sets, which no miss ever enters.
  localparam int FILL_SETS = 4;
  localparam int FILL_SET_BASE = 44;
  localparam int ANCHOR_SET_BASE = 52;
  logic [19:0] fresh_tag = 20'h00800;
  logic [26:0] fill_missing;
  logic [26:0] fill_victim;
  int fill_bank = 0;
  int fill_set = FILL_SET_BASE;
  int unsigned fill_cases = 0;

  function automatic logic [26:0] fresh_line(input int bank, input int set);
    fresh_tag = fresh_tag + 20'd1;
    return line_address(fresh_tag, set, bank);
  endfunction

  function automatic int ways_valid(input int bank, input int set);
    int count;
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      count += model_valid[bank][set][w];
    end
    return count;
  endfunction

  // Anchor line k of a bank, resident in way 0 of its own set
  function automatic logic [26:0] anchor_line(input int bank, input int k);
    return line_address(20'h00700, ANCHOR_SET_BASE + k % 6, bank);
  endfunction

  task automatic warm_anchors();
    for (int k = 0; k < 6; k++) begin
      send(make_pair(2'b11, anchor_line(0, k), anchor_line(1, k), 16'hffff, 16'hffff));
    end
    wait_idle();
  endtask

  // The next miss into the set evicts the way under the bank's pointer once all four ways are valid.
  task automatic fill_set_full(input int bank, input int set);
    while (ways_valid(bank, set) < WAYS) begin
      send(make_pair(2'b01, fresh_line(bank, set), 0, 16'hffff, 0));
      wait_idle();
    end
    fill_victim = {model_tag[bank][set][victim_pointer[bank]], 6'(set), 1'(bank)};
  endtask

  // One pair around the miss, by letter:
  //   M  the missing pair, A in bank b with an anchor of the other bank
  //   N  the missing pair with A as lookup 1, behind a hit in the other bank
  //   A  a second lookup to A, a the same as lookup 1
  //   V  a lookup to the victim's old line, v the same as lookup 1
  //   S  A and V, a pair in one bank     W  V and V, one line twice
  //   O  two anchors of the other bank   H  an anchor of bank b and one of the other bank
  //   E  a pair with no valid lookup
  function automatic pair_t fill_pair(input byte letter, input int k);
    int other;
    other = 1 - fill_bank;
    case (letter)
      "M": return make_pair(2'b11, fill_missing, anchor_line(other, k), 16'h00ff, 16'hff00);
      "N": return make_pair(2'b11, anchor_line(other, k), fill_missing, 16'hf00f, 16'h0ff0);
      "A": return make_pair(2'b11, fill_missing, anchor_line(other, k + 1), random_mask(), random_mask());
      "a": return make_pair(2'b11, anchor_line(other, k + 2), fill_missing, random_mask(), random_mask());
      "V": return make_pair(2'b11, fill_victim, anchor_line(other, k + 3), random_mask(), random_mask());
      "v": return make_pair(2'b11, anchor_line(other, k + 4), fill_victim, random_mask(), random_mask());
      "S": return make_pair(2'b11, fill_missing, fill_victim, 16'h0ff0, 16'hffff);
      "W": return make_pair(2'b11, fill_victim, fill_victim, 16'hf0f0, 16'h0f0f);
      "O": return make_pair(2'b11, anchor_line(other, k), anchor_line(other, k + 1), random_mask(), random_mask());
      "H": return make_pair(2'b11, anchor_line(fill_bank, k), anchor_line(other, k + 5), random_mask(), random_mask());
      default: return make_pair(2'b00, 0, 0, 16'hffff, 16'hffff);
    endcase
  endfunction

  // Older pairs, the missing pair and younger pairs, sent back to back. The set moves on and the bank turns with
  // every case, so each case sees a fresh victim.
  //   stall 0: none
  //   stall 1: quad_ready low for stall_cycles from cycle stall_at after the edge that accepts beat 0
  //   stall 2: quad_ready low from before the first pair until cycle stall_at after the edge that accepts beat 1
  task automatic fill_case(input string pattern, input int delay, input int gap, input int stall, input int stall_at,
                           input int stall_cycles);
    fill_set_full(fill_bank, fill_set);
    fill_missing = fresh_line(fill_bank, fill_set);
    fill_delay_min = delay;
    fill_delay_max = delay;
    fill_gap_min = gap;
    fill_gap_max = gap;
    if (stall == 1) begin
      stall_from_beat0 = stall_at;
      stall_length = stall_cycles;
    end
    if (stall == 2) begin
      stall_first = cycle + 2;
      stall_last = cycle + 80;
      release_from_beat1 = stall_at;
    end
    for (int i = 0; i < pattern.len(); i++) begin
      send(fill_pair(pattern[i], i));
    end
    wait_idle();
    stall_from_beat0 = -1;
    release_from_beat1 = -1;
    fill_cases++;
    fill_bank = 1 - fill_bank;
    if (fill_bank == 0) begin
      fill_set = FILL_SET_BASE + (fill_set - FILL_SET_BASE + 1) % FILL_SETS;
    end
  endtask

  // FILL TIMING TABLE
  // Directed cases from an idle block. P0 = (A, none) is accepted at edge 1, and edge k of a case is the bench cycle
  // of that acceptance plus k - 1. A's set holds the lines given, so the victim is known.
  task automatic fill_timing_case(input string name, input int bank, input int set, input int gap, input bit second_pair,
                                  input int quad_edge, input int second_quad_edge);
    logic [97:0] first_bits;
    logic [97:0] second_bits;
    pair_t pair;
    int unsigned hits;
    int unsigned mispredicts;
    set_calm();
    wait_idle();
    ring_capture_edge();
    ring_read(6, first_bits);
    check_snapshot(first_bits, $sformatf("before fill timing case %s", name), 1);
    fill_bank = bank;
    fill_missing = fresh_line(bank, set);
    fill_gap_min = gap;
    fill_gap_max = gap;
    hits = model_hits_way0 + model_hits_other;
    mispredicts = model_hits_other;
    watched_latency.delete();
    pair = make_pair(2'b01, fill_missing, 0, 16'hffff, 16'h0000);
    pair.kind = PAIR_WATCHED;
    send(pair);
    if (second_pair) begin
      pair = make_pair(2'b11, fill_missing, fill_missing, 16'h00ff, 16'hff00);
      pair.kind = PAIR_WATCHED;
      send(pair);
    end
    wait_idle();

    // Edges from the request handshake at edge 1
    if (miss_cycle - watched_accept != 4 || beat0_cycle - watched_accept != 5 || beat1_cycle - watched_accept != 6 + gap) begin
      error($sformatf("fill timing case %s: miss handshake, beat 0 and beat 1 at edges %0d, %0d and %0d, expected 5, 6 and %0d",
                      name, miss_cycle - watched_accept + 1, beat0_cycle - watched_accept + 1, beat1_cycle - watched_accept + 1,
                      7 + gap));
    end
    if (watched_latency.size() != (second_pair ? 2 : 1)) begin
      fatal($sformatf("fill timing case %s: %0d quads handed over", name, watched_latency.size()));
    end
    if (watched_latency[0] != quad_edge - 1) begin
      error($sformatf("fill timing case %s: P0 quad at edge %0d, expected edge %0d", name, watched_latency[0] + 1, quad_edge));
    end
    if (second_pair && watched_latency[1] != second_quad_edge - 2) begin
      error($sformatf("fill timing case %s: P1 quad at edge %0d, expected edge %0d", name, watched_latency[1] + 2,
                      second_quad_edge));
    end

    // One miss, no mispredict, and P1's two hits
    ring_capture_edge();
    ring_read(6, second_bits);
    check_snapshot(second_bits, $sformatf("after fill timing case %s", name), 1);
    if (second_bits[97:66] - first_bits[97:66] != 1 || second_bits[65:34] != first_bits[65:34] ||
        second_bits[33:2] - first_bits[33:2] != (second_pair ? 2 : 0) || model_hits_other != mispredicts ||
        model_hits_way0 + model_hits_other != hits + (second_pair ? 2 : 0)) begin
      error($sformatf("fill timing case %s: counters gained %0d hits, %0d mispredicts and %0d misses, expected %0d, 0 and 1", name,
                      second_bits[33:2] - first_bits[33:2], second_bits[65:34] - first_bits[65:34],
                      second_bits[97:66] - first_bits[97:66], second_pair ? 2 : 0));
    end
    $display("fill timing case %s: beats at edges %0d and %0d, P0 quad at edge %0d%s", name, beat0_cycle - watched_accept + 1,
             beat1_cycle - watched_accept + 1, watched_latency[0] + 1,
             second_pair ? $sformatf(", P1 quad at edge %0d", watched_latency[1] + 2) : "");
    set_calm();
  endtask

  // A set that is still empty for each case
  task automatic fill_timing_cases();
    fill_timing_case("beats at once", 0, 48, 0, 0, 13, 0);
    fill_timing_case("one idle cycle between beats", 1, 48, 1, 0, 16, 0);
    fill_timing_case("three idle cycles between beats", 0, 49, 3, 0, 16, 0);
    fill_timing_case("P1 = (A, A)", 1, 49, 1, 1, 16, 18);
  endtask

  // Younger pairs put the write in a cycle of the missing lookup's own issue, of a pair in the other bank, of an
  // empty pair or of a stall, and put lookups to A and to V in the cycles just before and after it.
  string fill_patterns [12] = '{"HVM", "MVA", "MSE", "MEOV", "MaVv", "MOVE", "MAEa", "HMWO", "VMEEV", "MVvAa", "HNVa", "NEOA"};

  task automatic fill_buffer_cases();
    string older;
    set_calm();
    warm_anchors();

    // Fill timings
    for (int delay = 0; delay < 4; delay++) begin
      for (int gap = 0; gap < 2; gap++) begin
        foreach (fill_patterns[p]) begin
          fill_case(fill_patterns[p], delay, gap, 0, 0, 0);
        end
      end
    end

    // quad_ready low from the cycle in which beat 1 is sent to two cycles after the write
    for (int start = -1; start < 4; start++) begin
      for (int length = 2; length <= 8; length += 6) begin
        for (int p = 0; p < 6; p++) begin
          fill_case(fill_patterns[p], 0, p % 2, 1, 1 + p % 2 + start, length);
        end
      end
    end

    // The write inside a stall: older quads fill the output queue before the miss, and quad_ready rises in each
    // cycle from beat 1 to three cycles after the write.
    for (int count = 2; count <= 4; count++) begin
      older = "";
      repeat (count) older = {older, "H"};
      for (int rise = 0; rise < 6; rise++) begin
        for (int p = 1; p < 3; p++) begin
          fill_case({older, fill_patterns[p]}, p - 1, 0, 2, rise, 0);
        end
      end
    end
    set_calm();
    $display("fill line buffer: %0d cases, %0d fills with beat 1 accepted while a quad waited for quad_ready", fill_cases,
             held_at_beat1);
  endtask

  // Lookups to a line in the cycles around its tag write, over a spread of fill timings
  task automatic test_fill_race();
    int tag;
    set_calm();
    tag = 0;
    for (int delay = 0; delay < 6; delay++) begin
      for (int gap = 0; gap < 3; gap++) begin
        logic [26:0] line;
        logic [26:0] neighbour;
        logic [26:0] other;
        int set;
        set = (delay * 3 + gap) % 24;
        neighbour = line_address(20'h00400 + 20'(tag), set, tag % 2);
        other = line_address(20'h00400 + 20'(tag), set, 1 - tag % 2);
        send(make_pair(2'b11, neighbour, other, 16'hffff, 16'hffff));
        wait_idle();
        tag++;
        line = line_address(20'h00400 + 20'(tag), set, neighbour[0]);
        fill_delay_min = delay;
        fill_delay_max = delay;
        fill_gap_max = gap;
        send(make_pair(2'b11, line, other, 16'h00ff, 16'hff00));
        for (int n = 0; n < 8; n++) begin
          send(make_pair(2'b11, n % 2 ? neighbour : line, n % 3 ? line : other, random_mask(), random_mask()));
          send(make_pair(2'b01, line, 0, 16'hffff, 0));
        end
        wait_idle();
        tag++;
      end
    end

    fill_timing_cases();
    fill_buffer_cases();

    // The same with random back-pressure
    set_rough();
    traffic_sets = 2;
    traffic_set_base = 40;
    traffic_tags = 12;
    random_traffic = 1;
    wait_cycles(3000);
    wait_idle();
  endtask

  task automatic test_predictor();
    logic [97:0] first_bits;
    logic [97:0] second_bits;
    set_rough();
    traffic_sets = 3;
    traffic_set_base = 10;
    traffic_tags = 8;
    random_traffic = 1;
    wait_cycles(800);
    ring_write_enable(0);
    wait_cycles(1200);
    ring_check_busy("disabled mid-traffic");
    ring_write_enable(1);
    wait_cycles(800);
    ring_write_enable(0);
    wait_cycles(300);
    ring_write_enable(1);
    wait_cycles(400);
    ring_check_idle("after toggling");

    // Exact split with the predictor off from idle to idle
    ring_write_enable(0);
    wait_idle();
    ring_capture_edge();
    ring_read(6, first_bits);
    check_snapshot(first_bits, "disabled, before", 1);
    mark_split();
    set_rough();
    random_traffic = 1;
    wait_cycles(2500);
    wait_idle();
    ring_capture_edge();
    ring_read(6, second_bits);
    check_snapshot(second_bits, "disabled, after", 1);
    check_split(first_bits, second_bits);
    ring_write_enable(1);
    fill_hit_predictor_off();
  endtask

  // Fill hit with the predictor off and the victim in way 2. The missing lookup carries the victim as its way, so it
  // completes without a mispredict. Two younger pairs keep bank b busy in every other issue cycle, so the line is
  // written in the missing lookup's own issue cycle. A write comes at most two cycles after the edge that accepts
  // beat 1, and a hit's quad is handed over six cycles after its issue, so the quad leaves by FILL_HIT_CYCLES.
  localparam int FILL_HIT_CYCLES = 8;

  task automatic fill_hit_predictor_off();
    logic [97:0] first_bits;
    logic [97:0] second_bits;
    logic [26:0] resident [2];
    int unsigned hits;
    int unsigned mispredicts;
    int unsigned misses;
    int unsigned latency;
    int unsigned worst;
    set_calm();
    wait_idle();
    warm_anchors();

    // The fill timing table's case: a lone P0 on a set with ways 0 and 1 valid
    for (int w = 0; w < 2; w++) begin
      send(make_pair(2'b01, fresh_line(1, 50), 0, 16'hffff, 0));
      wait_idle();
    end
    ring_write_enable(0);
    fill_timing_case("predictor disabled, victim in way 2", 1, 50, 0, 0, 13, 0);
    if (model_find(fill_missing) != 2) begin
      fatal("bench setup: the missing line of the predictor-off timing case did not go to way 2");
    end
    worst = 0;
    for (int fill = 0; fill < 8; fill++) begin
      pair_t pair;
      fill_bank = fill % 2;
      fill_set = 58 + fill / 2;

      // Ways 0 and 1 hold a line each, so way 2 is the lowest invalid way
      for (int w = 0; w < 2; w++) begin
        resident[w] = fresh_line(fill_bank, fill_set);
        send(make_pair(2'b01, resident[w], 0, 16'hffff, 0));
        wait_idle();
      end
      if (ways_valid(fill_bank, fill_set) != 2 || model_find(resident[0]) != 0) begin
        fatal("bench setup: the set for the predictor-off fill hit does not hold two lines in ways 0 and 1");
      end
      ring_capture_edge();
      ring_read(6, first_bits);
      check_snapshot(first_bits, "before a predictor-off fill hit", 1);

      fill_missing = fresh_line(fill_bank, fill_set);
      fill_delay_min = fill % 3;
      fill_delay_max = fill % 3;
      fill_gap_min = fill / 4;
      fill_gap_max = fill / 4;
      pair = fill_pair("M", fill);
      pair.kind = PAIR_WATCHED;
      hits = model_hits_way0;
      mispredicts = model_hits_other;
      misses = model_misses;
      send(pair);
      send(make_pair(2'b11, resident[0], anchor_line(1 - fill_bank, fill + 1), random_mask(), random_mask()));
      send(make_pair(2'b11, resident[0], anchor_line(1 - fill_bank, fill + 2), random_mask(), random_mask()));
      wait_idle();
      latency = watched_cycle - beat1_cycle;
      if (model_find(fill_missing) != 2) begin
        fatal("bench setup: the missing line did not go to way 2");
      end
      if (latency > FILL_HIT_CYCLES) begin
        error($sformatf("predictor off, victim in way 2: quad of the missing pair handed over %0d cycles after beat 1, against at most %0d",
                        latency, FILL_HIT_CYCLES));
      end
      if (latency > worst) begin
        worst = latency;
      end

      ring_capture_edge();
      ring_read(6, second_bits);
      check_snapshot(second_bits, "after a predictor-off fill hit", 1);
      if (second_bits[33:2] - first_bits[33:2] != model_hits_way0 - hits ||
          second_bits[65:34] - first_bits[65:34] != 0 || second_bits[97:66] - first_bits[97:66] != 1 ||
          model_hits_other != mispredicts || model_misses != misses + 1) begin
        error($sformatf("predictor off, fill hit in way 2: %0d hits, %0d mispredicts and %0d misses, expected %0d, 0 and 1",
                        second_bits[33:2] - first_bits[33:2], second_bits[65:34] - first_bits[65:34],
                        second_bits[97:66] - first_bits[97:66], model_hits_way0 - hits));
      end
    end
    $display("predictor off, fill hits in way 2: quads handed over at most %0d cycles after beat 1", worst);
    ring_write_enable(1);
  endtask

  // SPACED TRAFFIC
  // One pair at a time, so that the predictor model knows the way every lookup reads and the latency of every pair.
  task automatic send_spaced(input pair_t pair);
    pair.kind = PAIR_SPACED;
    send(pair);
    wait_cycles(1);
    while (!core_idle()) begin
      @(posedge clk);
    end
    wait_cycles(3);
  endtask

  // Seven lines for each set of a bank: three share one predictor entry, two the entry whose hash differs in bit 0,
  // and one each the other two entries. The first hash turns with the set and the bank.
  function automatic logic [26:0] spaced_line(input int bank, input int set, input int number);
    int hash;
    logic [19:0] tag;
    hash = (set + 3 * bank) % PREDICTOR_HASHES;
    if (number >= 3) begin
      hash = hash ^ (number < 5 ? 1 : number - 3);
    end
    for (int candidate = 0; candidate < 64; candidate++) begin
      tag = 20'h06000 + 20'(128 * number + candidate);
      if (predictor_hash(tag) == hash) begin
        break;
      end
    end
    return line_address(tag, set, bank);
  endfunction

  // The first line of the set whose entry is hash
  function automatic logic [26:0] spaced_hash_line(input int bank, input int set, input int hash);
    int offset;
    offset = hash ^ ((set + 3 * bank) % PREDICTOR_HASHES);
    return spaced_line(bank, set, offset == 0 ? 0 : offset == 1 ? 3 : offset + 3);
  endfunction

  task automatic spaced_round(input int set, input int count);
    pair_t pair;
    int pick;
    int bank;
    int number;
    logic [26:0] first;
    logic [26:0] second;
    for (int i = 0; i < count; i++) begin
      pick = below(100);
      bank = below(2);
      number = below(7);
      first = spaced_line(bank, set, number);
      second = spaced_line(bank, set, below(7));

      // A lookup 1 on the entry of a failing lookup 0 reads it between lookup 0's writes, so it is moved to another
      // entry of the set.
      if (predictor_hash(second[26:7]) == predictor_hash(first[26:7]) && !model_predicts(first)) begin
        second = spaced_line(bank, set, number < 3 ? 3 + below(4) : below(3));
      end
      if (pick < 35) begin
        second = spaced_line(1 - bank, set, below(7));
        pair = make_pair(2'b11, first, second, random_mask(), random_mask());
      end else if (pick < 65) begin
        pair = make_pair(2'b11, first, second, random_mask(), random_mask());
      end else if (pick < 72) begin
        pair = make_pair(2'b11, first, model_predicts(first) ? first : second, random_mask(), random_mask());
      end else if (pick < 84) begin
        pair = make_pair(2'b01, first, 0, random_mask(), random_mask());
      end else if (pick < 96) begin
        pair = make_pair(2'b10, 0, first, random_mask(), random_mask());
      end else begin
        pair = make_pair(2'b00, 0, 0, random_mask(), random_mask());
      end
      send_spaced(pair);
    end
  endtask

  // Every resident line of the set twice, in pairs of random order, so that every entry with a resident line is read
  task automatic spaced_revisit(input int set);
    logic [26:0] lines [$];
    for (int pass = 0; pass < 2; pass++) begin
      lines.delete();
      for (int bank = 0; bank < 2; bank++) begin
        for (int number = 0; number < 7; number++) begin
          if (model_find(spaced_line(bank, set, number)) >= 0) begin
            lines.push_back(spaced_line(bank, set, number));
          end
        end
      end
      lines.shuffle();
      for (int i = 0; i + 1 < lines.size(); i += 2) begin
        if (lines[i][0] == lines[i + 1][0] && predictor_hash(lines[i][26:7]) == predictor_hash(lines[i + 1][26:7]) &&
            !model_predicts(lines[i])) begin
          send_spaced(make_pair(2'b01, lines[i], 0, random_mask(), random_mask()));
          send_spaced(make_pair(2'b10, 0, lines[i + 1], random_mask(), random_mask()));
        end else begin
          send_spaced(make_pair(2'b11, lines[i], lines[i + 1], random_mask(), random_mask()));
        end
      end
      if (lines.size() % 2 == 1) begin
        send_spaced(make_pair(2'b01, lines[lines.size() - 1], 0, random_mask(), random_mask()));
      end
    end
  endtask

  // Every lookup checked against the predictor model: latency of every pair, and the exact split at every snapshot
  task automatic test_spaced();
    set_calm();
    core_reset(core_reset_length);
    wait_reset_done();
    split_exact = 1;

    // Every set of both banks, then every set again after the other sets have written their entries
    for (int set = 0; set < SETS; set++) begin
      spaced_round(set, 24);
      if (set % 16 == 15) begin
        ring_check_idle($sformatf("spaced, sets to %0d", set));
      end
    end
    for (int set = 0; set < SETS; set++) begin
      spaced_revisit(set);
    end
    ring_check_idle("spaced, second pass");

    // From empty sets the fill order sets the way of every entry's line, once with hash 0 in way 0 and once with
    // hash 0 in way 3, so that every entry is seen holding a way other than 0.
    for (int shift = 0; shift < 2; shift++) begin
      core_reset(core_reset_length);
      wait_reset_done();
      for (int set = 0; set < SETS; set++) begin
        for (int pass = 0; pass < 2; pass++) begin
          for (int way = 0; way < WAYS; way++) begin
            send_spaced(make_pair(2'b11, spaced_hash_line(0, set, (way + shift) % PREDICTOR_HASHES),
                                  spaced_hash_line(1, set, (way + shift) % PREDICTOR_HASHES), random_mask(), random_mask()));
          end
        end
      end
      ring_check_idle($sformatf("spaced, fill order %0d", shift));
    end

    // Predictor off: every lookup without a found way reads way 0, and no entry is written (ECO 2). Traffic with
    // the predictor on after such a pass is in predictor_hold.
    ring_write_enable(0);
    for (int set = 0; set < SETS; set += 4) begin
      spaced_round(set, 12);
    end
    ring_check_idle("spaced, predictor off");
    ring_write_enable(1);
  endtask

  // Core reset alone in mid-traffic: with a miss waiting for its handshake, accepted and waiting for beats,
  // and with beat 0 accepted
  task automatic test_core_reset();
    for (int reset_case = 0; reset_case < 4; reset_case++) begin
      set_rough();
      traffic_sets = 3;
      traffic_set_base = 20 + 2 * reset_case;
      traffic_tags = 16;
      fill_delay_min = 20;
      fill_delay_max = 40;
      fill_gap_max = 20;
      miss_ready_percent = reset_case == 0 ? 5 : 100;
      random_traffic = 1;
      wait_cycles(200);
      case (reset_case)
        0: while (!(miss_valid && !miss_ready)) @(posedge clk);
        1: while (!(memory_busy && memory_beats == 0)) @(posedge clk);
        2: while (!(memory_busy && memory_beats == 1)) @(posedge clk);
        default: wait_cycles(below(50));
      endcase
      core_reset(core_reset_length);
      wait_reset_done();
      set_rough();
      fill_delay_max = 4;
      wait_cycles(1200);
      ring_check_idle("after core reset");
    end

    // Core reset in each cycle from the edge that accepts beat 0 to two cycles after the latest write. The memory
    // drops the miss and any beat not yet sent, the pending write goes with them, and A misses again afterwards.
    for (int gap = 0; gap < 2; gap++) begin
      for (int offset = 0; offset <= gap + 5; offset++) begin
        int resets;
        set_calm();
        warm_anchors();
        fill_set_full(fill_bank, fill_set);
        fill_missing = fresh_line(fill_bank, fill_set);
        fill_gap_min = gap;
        fill_gap_max = gap;
        reset_from_beat0 = offset;
        resets = core_resets;
        send(fill_pair("M", 0));
        send(fill_pair("A", 1));
        send(fill_pair("V", 2));
        send(fill_pair("E", 3));
        while (core_resets == resets) begin
          @(posedge clk);
        end

        // Offered in the first cycle of req_ready
        wait_cycles(4);
        send(fill_pair("M", 0));
        send(fill_pair("a", 1));
        wait_reset_done();
        wait_idle();
        fill_bank = 1 - fill_bank;
      end
    end
    ring_check_idle("after core resets around a line write");
  endtask

  // Ring reset alone in mid-traffic, and in each ring cycle of a capture handshake
  task automatic test_ring_reset();
    logic [97:0] bits;
    set_rough();
    random_traffic = 1;
    ring_write_enable(0);
    wait_cycles(300);
    ring_reset();
    ring_after_reset_capture();
    ring_read(12, bits);
    check_snapshot(bits, "after ring reset", 0);
    for (int offset = 0; offset < 8; offset++) begin
      ring_write_enable(0);
      ring_capture_edge();
      repeat (offset) ring_step();
      ring_reset();
      ring_after_reset_capture();
      ring_read(12, bits);
      check_snapshot(bits, $sformatf("ring reset %0d cycles into a capture", offset), 0);
      wait_cycles(100);
    end
    ring_check_idle("after ring resets");
  endtask

  // Both resets together at their least length, in mid-traffic with a miss waiting and a capture in flight
  task automatic test_both_resets();
    logic [97:0] bits;
    for (int round = 0; round < 3; round++) begin
      set_rough();
      traffic_sets = 3;
      traffic_tags = 14;
      fill_delay_min = 10;
      fill_delay_max = 30;
      random_traffic = 1;
      wait_cycles(300);
      while (!memory_busy) @(posedge clk);
      ring_capture_edge();
      repeat (round) ring_step();
      core_reset(core_reset_length);
      ring_reset();
      ring_after_reset_capture();
      wait_reset_done();
      repeat (6) ring_step();
      ring_read(1, bits);
      check_snapshot(bits, "after both resets", 0);
      wait_cycles(600);
      ring_check_idle("after both resets, idle");
    end
  endtask

  // A shift at edge delay after a capture cancels the load even though the counters are not zero. The first shift
  // may be followed by a pause, in which a load that was not cancelled would show. The pattern shifted in must then
  // come out intact.
  task automatic ring_early_shift(input int delay, input int pause);
    logic [97:0] pattern;
    logic [97:0] first;
    logic [97:0] second;
    logic [97:0] expected;
    pattern = {2'($urandom), $urandom, $urandom, $urandom};
    expected = 0;
    expected[1] = ring_enable;
    ring_capture_edge();
    repeat (delay - 1) ring_step();
    for (int i = 0; i < 98; i++) begin
      first[i] = ring_out;
      ring_command(0, 1, 0, pattern[i]);
      if (i == 0) begin
        repeat (pause) ring_step();
      end
    end
    for (int i = 0; i < 98; i++) begin
      second[i] = ring_out;
      ring_command(0, 1, 0, pattern[i]);
    end
    if (first != expected) begin
      error($sformatf("shift at edge %0d after a capture, pause %0d: %h, expected %h", delay, pause, first, expected));
    end
    if (second != pattern) begin
      error($sformatf("shift at edge %0d after a capture, pause %0d: pattern %h came back as %h", delay, pause, pattern, second));
    end
    repeat (12) ring_step();
  endtask

  // Core reset in each ring cycle of a capture handshake, a capture during a core reset, and too early a shift
  task automatic test_capture_reset();
    logic [97:0] bits;

    // Shift at the edge after the capture: invalid, with nothing loaded
    set_rough();
    random_traffic = 1;
    ring_capture_edge();
    ring_read(1, bits);
    if (bits[0] || bits[1] !== ring_enable || bits[97:2] != 0) begin
      error($sformatf("shift one cycle after a capture gave %h, expected only the enable bit", bits));
    end
    repeat (12) ring_step();

    // Shift three cycles after: either not valid and empty, or valid and within bounds
    ring_capture_edge();
    ring_read(3, bits);
    if (bits[0]) begin
      check_snapshot(bits, "early shift", 0);
    end else if (bits[1] !== ring_enable || bits[97:2] != 0) begin
      error($sformatf("early shift gave %h, not valid but not empty", bits));
    end
    repeat (12) ring_step();

    // Too early a shift with counts to load
    for (int delay = 1; delay <= 3; delay++) begin
      ring_early_shift(delay, 10);
    end
    ring_early_shift(2, 0);
    ring_check_busy("after early shifts");

    for (int offset = 0; offset < 8; offset++) begin
      random_traffic = 1;
      wait_cycles(150);
      ring_capture_edge();
      repeat (offset) ring_step();
      core_reset(core_reset_length);
      repeat (offset < 6 ? 6 - offset : 1) ring_step();
      ring_read(1, bits);
      if (bits[1] !== ring_enable) begin
        error($sformatf("capture %0d cycles before a core reset: predictor enable %b", offset, bits[1]));
      end
      wait_reset_done();
      repeat (12) ring_step();
      ring_check_idle($sformatf("after core reset %0d cycles into a capture", offset));
    end

    // Capture while the core is held in reset: no answer, so the shift sees an invalid snapshot
    random_traffic = 1;
    wait_cycles(200);
    core_reset(400);
    repeat (3) ring_step();
    ring_capture_edge();
    ring_read(6, bits);
    if (bits[0] || bits[97:2] != 0 || bits[1] !== ring_enable) begin
      error($sformatf("capture during a core reset gave %h, expected not valid and empty", bits));
    end
    wait_reset_done();
    repeat (12) ring_step();
    ring_check_idle("after capture during core reset");
    capture_across_fill();
  endtask

  // Ring capture across a fill hit. One pair is in flight, so the counters change only at its first check, where
  // lookup 0 misses and lookup 1 is discarded, and at the fill hit, where lookup 1 is counted. A snapshot must hold
  // exactly the counts before the pair, after its miss, or after its fill hit.
  task automatic capture_across_fill();
    logic [97:0] bits;
    logic [95:0] counts_before;
    logic [95:0] counts_after_miss;
    logic [95:0] counts_after_fill;
    int unsigned seen [3];
    seen = '{0, 0, 0};
    set_calm();
    core_reset(core_reset_length);
    wait_reset_done();
    split_exact = 1;
    for (int k = 0; k < 6; k++) begin
      send_spaced(make_pair(2'b11, anchor_line(0, k), anchor_line(1, k), 16'hffff, 16'hffff));
    end
    for (int lead = 0; lead < 24; lead++) begin
      pair_t pair;
      wait_idle();
      fill_missing = fresh_line(fill_bank, FILL_SET_BASE + lead % FILL_SETS);
      fill_delay_min = 4 + lead % 3;
      fill_delay_max = fill_delay_min;
      fill_gap_min = lead % 2;
      fill_gap_max = lead % 2;
      counts_before = {32'(model_misses), 32'(model_mispredicts), 32'(model_hits)};
      pair = fill_pair("M", lead);
      pair.kind = PAIR_SPACED;
      send(pair);
      wait_cycles(lead);
      ring_capture_edge();
      counts_after_fill = {32'(model_misses), 32'(model_mispredicts), 32'(model_hits)};
      counts_after_miss = counts_before + {32'd1, 64'd0};
      ring_read(6, bits);
      if (!bits[0]) begin
        error($sformatf("ring capture %0d cycles after a missing pair: snapshot not valid", lead));
      end else if (bits[97:2] == counts_before) begin
        seen[0]++;
      end else if (bits[97:2] == counts_after_miss) begin
        seen[1]++;
      end else if (bits[97:2] == counts_after_fill) begin
        seen[2]++;
      end else begin
        error($sformatf("ring capture %0d cycles after a missing pair: hits %0d mispredicts %0d misses %0d, expected %0d %0d %0d before it, %0d %0d %0d after its miss or %0d %0d %0d after its fill hit",
                        lead, bits[33:2], bits[65:34], bits[97:66], counts_before[31:0], counts_before[63:32], counts_before[95:64], counts_after_miss[31:0],
                        counts_after_miss[63:32], counts_after_miss[95:64], counts_after_fill[31:0], counts_after_fill[63:32], counts_after_fill[95:64]));
      end
      fill_bank = 1 - fill_bank;
    end
    $display("captures across a fill hit: %0d before the pair, %0d after its miss, %0d after its fill hit", seen[0], seen[1],
             seen[2]);
    if (seen[1] == 0 || seen[2] == 0) begin
      error("no capture fell between a miss and its fill hit, or none after the fill hit");
    end
    set_calm();
    ring_check_idle("after captures across fill hits");
  endtask

  // Lane rules, empty pairs, one-bank pairs and invalid lookups
  task automatic test_lanes();
    logic [26:0] a;
    logic [26:0] b;
    logic [26:0] c;
    set_calm();
    a = line_address(20'h00500, 5, 0);
    b = line_address(20'h00501, 6, 1);
    c = line_address(20'h00502, 5, 0);
    send(make_pair(2'b00, 0, 0, 16'hffff, 16'hffff));
    send(make_pair(2'b11, a, b, 16'hffff, 16'hffff));
    send(make_pair(2'b11, a, b, 16'h0000, 16'h0000));
    send(make_pair(2'b11, a, c, 16'h0ff0, 16'hff00));
    send(make_pair(2'b01, a, b, 16'h00ff, 16'hffff));
    send(make_pair(2'b10, a, b, 16'hffff, 16'h0f0f));
    send(make_pair(2'b00, a, b, 16'hffff, 16'hffff));
    send(make_pair(2'b11, b, b, 16'haaaa, 16'h5555));
    send(make_pair(2'b11, c, a, 16'h1234, 16'hfedc));
    wait_idle();
    for (int i = 0; i < 400; i++) begin
      pair_t pair;
      pair = random_pair();
      if (i % 10 == 0) begin
        pair.line_valid = 0;
      end
      send(pair);
    end
    quad_ready_percent = 70;
    quad_ready_burst = 5;
    wait_idle();
    set_rough();
    traffic_sets = 2;
    traffic_tags = 10;
    random_traffic = 1;
    wait_cycles(2000);
    wait_idle();
  endtask

  // EDGE CASES
  int unsigned edge_checks = 0;

  // The number-th line of a set whose predictor entry is hash
  function automatic logic [26:0] entry_line(input int bank, input int set, input int hash, input int number);
    logic [19:0] tag;
    int found;
    found = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      tag = 20'h0a000 + 20'(candidate);
      if (predictor_hash(tag) == hash) begin
        if (found == number) begin
          break;
        end
        found++;
      end
    end
    return line_address(tag, set, bank);
  endfunction

  // Two lines on entry 0 of an empty set, filled one at a time: the first goes to way 0 and the second to way 1,
  // which leaves the entry at {1, not confident}. With predictor enable at 0 the misses write nothing, so the entry
  // keeps the {0, not confident} of the core reset (ECO 2).
  task automatic entry_setup(input int bank, input int set);
    logic [26:0] way0_line;
    logic [26:0] way1_line;
    logic [1:0] entry_way;
    way0_line = entry_line(bank, set, 0, 0);
    way1_line = entry_line(bank, set, 0, 1);
    entry_way = ring_enable ? 2'd1 : 2'd0;
    send(make_pair(2'b01, way0_line, 0, 16'hffff, 0));
    wait_idle();
    send(make_pair(2'b01, way1_line, 0, 16'hffff, 0));
    wait_idle();
    if (model_find(way0_line) != 0 || model_find(way1_line) != 1 || predictor_way[bank][set][0] != entry_way ||
        predictor_confident[bank][set][0]) begin
      fatal($sformatf("bench setup: set %0d of bank %0d does not hold its two lines in ways 0 and 1 with the entry at way %0d",
                      set, bank, entry_way));
    end
  endtask

  task automatic counts_now(input string what, output logic [97:0] bits);
    wait_idle();
    ring_capture_edge();
    ring_read(6, bits);
    check_snapshot(bits, what, 1);
  endtask

  function automatic void check_gain(input string what, input logic [97:0] start_bits, input logic [97:0] end_bits,
                                     input int hits, input int mispredicts, input int misses);
    logic [31:0] gained [3];
    gained[0] = end_bits[33:2] - start_bits[33:2];
    gained[1] = end_bits[65:34] - start_bits[65:34];
    gained[2] = end_bits[97:66] - start_bits[97:66];
    edge_checks++;
    if (gained[0] != hits || gained[1] != mispredicts || gained[2] != misses) begin
      error($sformatf("%s: counters gained %0d hits, %0d mispredicts and %0d misses, expected %0d, %0d and %0d", what,
                      gained[0], gained[1], gained[2], hits, mispredicts, misses));
    end
  endfunction

  function automatic pair_t watched_pair(input logic [1:0] line_valid, input logic [26:0] addr0, input logic [26:0] addr1);
    pair_t pair;
    pair = make_pair(line_valid, addr0, addr1, 16'h0ff0, 16'hf00f);
    pair.kind = PAIR_WATCHED;
    return pair;
  endfunction

  // Pairs that must be issued in consecutive cycles are accepted at consecutive edges from an idle block.
  function automatic void check_back_to_back(input string what, input int count);
    for (int i = 1; i < count; i++) begin
      if (watched_accepts[i] != watched_accepts[0] + i) begin
        fatal($sformatf("bench setup: %s: pair %0d accepted %0d edges after the first, expected %0d", what, i,
                        watched_accepts[i] - watched_accepts[0], i));
      end
    end
  endfunction

  // Read and write of one predictor entry in one cycle. X, a correctly predicted hit, sets the entry confident at the
  // check stage in the probe cycle of Y, two pairs later. Y reads the entry as it was, {1, not confident}, so its
  // mispredict writes its own way 0, and a later lookup to Y's line is a correctly predicted hit. Had Y read the
  // written value, its mispredict would only have cleared confident, and that lookup would mispredict.
  task automatic same_cycle_entry(input int bank, input int set, inout logic [97:0] counts);
    logic [26:0] y_line;
    logic [26:0] x_line;
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    string what;
    int other;
    other = 1 - bank;
    what = $sformatf("predictor entry read and written in one cycle, bank %0d", bank);
    y_line = entry_line(bank, set, 0, 0);
    x_line = entry_line(bank, set, 0, 1);
    start_bits = counts;
    watched_latency.delete();
    watched_accepts.delete();
    send(watched_pair(2'b11, x_line, anchor_line(other, 0)));
    send(watched_pair(2'b11, anchor_line(bank, 1), anchor_line(other, 1)));
    send(watched_pair(2'b11, y_line, anchor_line(other, 2)));
    wait_idle();
    check_back_to_back(what, 3);
    edge_checks++;
    if (watched_latency[0] != 6 || watched_latency[1] != 6) begin
      error($sformatf("%s: the pairs of X and the one after it took %0d and %0d cycles, expected 6 each", what,
                      watched_latency[0], watched_latency[1]));
    end

    // The model applies X's write before Y's read, so the entry is set as Y's update from the older value leaves it.
    predictor_way[bank][set][0] = 0;
    predictor_confident[bank][set][0] = 0;
    send(watched_pair(2'b01, y_line, 0));
    wait_idle();
    edge_checks++;
    if (watched_latency[3] != 6) begin
      error($sformatf("%s: a later lookup to Y's line took %0d cycles, expected 6 as a correctly predicted hit on way 0", what,
                      watched_latency[3]));
    end
    counts_now(what, end_bits);
    check_gain(what, start_bits, end_bits, 6, 1, 0);
    counts = end_bits;
  endtask

  // A lookup G on the entry that a failing lookup F writes. F mispredicts and writes its found way 0. G is flushed
  // behind F from the read stage (place 0: lookup 1 of F's own pair in one bank, place 1: the next pair) or from the
  // probe stage (place 2: two pairs later), and its reissue reads way 0 and hits. Had it read the entry from before
  // the flush, it would mispredict as well.
  task automatic reissue_entry(input int place, input int bank, input int set, inout logic [97:0] counts);
    logic [26:0] f_line;
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    string what;
    int other;
    int hits;
    other = 1 - bank;
    what = "lookup reissued behind a mispredict on its entry, ";
    case (place)
      0: what = {what, "lookup 1 of its pair"};
      1: what = {what, "one pair later"};
      default: what = {what, "two pairs later"};
    endcase
    f_line = entry_line(bank, set, 0, 0);
    start_bits = counts;
    watched_latency.delete();
    watched_accepts.delete();
    case (place)
      0: begin
        send(watched_pair(2'b11, f_line, f_line));
        hits = 1;
      end
      1: begin
        send(watched_pair(2'b11, f_line, anchor_line(other, 0)));
        send(watched_pair(2'b11, f_line, anchor_line(other, 1)));
        hits = 3;
      end
      default: begin
        send(watched_pair(2'b11, f_line, anchor_line(other, 0)));
        send(watched_pair(2'b11, anchor_line(bank, 1), anchor_line(other, 1)));
        send(watched_pair(2'b11, f_line, anchor_line(other, 2)));
        hits = 5;
      end
    endcase
    wait_idle();
    check_back_to_back(what, place + 1);
    counts_now(what, end_bits);
    check_gain(what, start_bits, end_bits, hits, 1, 0);
    counts = end_bits;
  endtask

  // Junk on fill_valid at every edge at which no accepted miss waits for beats: the miss handshake edge, the edges
  // after beat 1 and the idle edges. fill_ready is low at all of them, so the junk must be ignored.
  task automatic junk_fill_cases();
    int unsigned at_miss;
    junk_beats = 1;
    at_miss = junk_at_miss;
    fill_timing_case("beats at once, junk on fill_valid", 0, 40, 0, 0, 13, 0);
    if (junk_at_miss == at_miss) begin
      fatal("bench setup: no junk on fill_valid at the miss handshake edge of the fill timing case");
    end

    // Random traffic makes the split between hits and mispredicts free
    split_exact = 0;
    set_rough();
    traffic_sets = 2;
    traffic_set_base = 30;
    traffic_tags = 10;
    random_traffic = 1;
    wait_cycles(1000);
    wait_idle();
    junk_beats = 0;
    ring_check_idle("after junk on fill_valid");
    $display("junk on fill_valid at %0d edges, %0d of them miss handshakes", junk_edges, junk_at_miss);
    if (junk_at_miss < 5) begin
      fatal("bench setup: junk on fill_valid met fewer than 5 miss handshakes");
    end
    set_calm();
  endtask

  // Core reset with transfers at edges k and k+1, where edge k is the first that samples rst_n low. Streaming: hit
  // pairs back to back, so requests and quads transfer at both edges. Otherwise the output queue is full behind a
  // low quad_ready, which rises with rst_n falling, so only quads transfer.
  task automatic reset_edge_case(input bit streaming);
    string what;
    string expected;
    what = "core reset with the output queue full";
    expected = "quad";
    if (streaming) begin
      what = "core reset in a stream of hit pairs";
      expected = "request and quad";
    end
    set_calm();
    warm_anchors();
    if (streaming) begin
      for (int i = 0; i < 24; i++) begin
        send(make_pair(2'b11, anchor_line(0, i), anchor_line(1, i + 1), random_mask(), random_mask()));
      end
      wait_cycles(12);
    end else begin
      stall_first = cycle + 1;
      stall_last = cycle + 1000;
      for (int i = 0; i < 6; i++) begin
        send(make_pair(2'b11, anchor_line(0, i), anchor_line(1, i + 1), random_mask(), random_mask()));
      end
      wait_cycles(30);
    end

    // rst_n falls and quad_ready rises at the next drive point
    #(period_ns / 2.0);
    reset_cycle = cycle + 1;
    stall_last = cycle;
    wait_reset_done();
    stall_first = 0;
    stall_last = 0;
    pending.delete();
    wait_idle();

    edge_checks++;
    if (!reset_transfers[0][2] || !reset_transfers[1][2] ||
        (streaming && (!reset_transfers[0][3] || !reset_transfers[1][3]))) begin
      error($sformatf("%s: handshakes (request, quad, miss, fill) %b at edge k and %b at edge k+1, expected %s at both", what,
                      reset_transfers[0], reset_transfers[1], expected));
    end
    if (reset_transfers[2] != 0 || reset_transfers[3] != 0) begin
      error($sformatf("%s: handshakes (request, quad, miss, fill) %b at edge k+2 and %b at k+3, expected none", what,
                      reset_transfers[2], reset_transfers[3]));
    end
    $display("%s: handshakes (request, quad, miss, fill) %b %b %b %b at edges k to k+3", what, reset_transfers[0],
             reset_transfers[1], reset_transfers[2], reset_transfers[3]);
  endtask

  // Two captures, the second g edges after the first, while the first handshake runs. The pair sent after edge 1 is
  // counted after the first copy, so only the second copy holds it, and the ring must load that copy at edge 9.
  localparam int RECAPTURE_LOAD_EDGE = 9;

  task automatic ring_recapture(input int gap);
    logic [97:0] bits;
    bit level [13];
    string what;
    what = $sformatf("second capture at edge %0d of a handshake", gap);
    wait_idle();
    ring_capture_edge();
    for (int e = 1; e <= 12; e++) begin
      ring_command(e == gap, 0, 0, 0);
      level[e] = ring_out;
      if (e == 1) begin
        send(make_pair(2'b11, anchor_line(0, gap), anchor_line(1, gap), 16'hffff, 16'hffff));
      end
    end
    edge_checks++;
    for (int e = gap; e <= 12; e++) begin
      if (level[e] != (e >= RECAPTURE_LOAD_EDGE)) begin
        error($sformatf("%s: S[0] is %0d at edge %0d after the first capture, expected the load at edge %0d", what, level[e], e,
                        RECAPTURE_LOAD_EDGE));
        break;
      end
    end
    ring_read(1, bits);
    check_snapshot(bits, what, 1);
  endtask

  // Two captures, the second g edges after the first, and a shift at edge d before the new handshake starts. The
  // shift drops the remembered capture. A pause after the first shift would show a load that was not dropped, and
  // the pattern shifted in must then come out intact.
  task automatic ring_recapture_shift(input int gap, input int shift_edge);
    logic [97:0] pattern;
    logic [97:0] first;
    logic [97:0] second;
    logic [97:0] expected;
    string what;
    what = $sformatf("second capture at edge %0d of a handshake, shift at edge %0d", gap, shift_edge);
    pattern = {2'($urandom), $urandom, $urandom, $urandom};
    expected = 0;
    expected[1] = ring_enable;
    wait_idle();
    if (model_hits_way0 + model_hits_other == 0) begin
      fatal("bench setup: the counters are zero, so a load would not show");
    end
    ring_capture_edge();
    for (int e = 1; e < shift_edge; e++) begin
      ring_command(e == gap, 0, 0, 0);
    end
    for (int i = 0; i < 98; i++) begin
      first[i] = ring_out;
      ring_command(0, 1, 0, pattern[i]);
      if (i == 0) begin
        repeat (10) ring_step();
      end
    end
    for (int i = 0; i < 98; i++) begin
      second[i] = ring_out;
      ring_command(0, 1, 0, pattern[i]);
    end
    edge_checks++;
    if (first != expected) begin
      error($sformatf("%s: shifted out %h, expected %h", what, first, expected));
    end
    if (second != pattern) begin
      error($sformatf("%s: pattern %h came back as %h", what, pattern, second));
    end
    repeat (12) ring_step();
  endtask

  // S[0] = 1 and S[1] = S[2] = not U, so that a capture that did not act, a shift or an update beside it would show
  function automatic logic [97:0] ring_trap_pattern();
    logic [97:0] pattern;
    pattern = {2'($urandom), $urandom, $urandom, $urandom};
    pattern[0] = 1;
    pattern[1] = ~ring_enable;
    pattern[2] = ~ring_enable;
    pattern[3] = 1;
    return pattern;
  endfunction

  // A capture with a shift or an update at one edge, S holding a trap pattern. The capture alone acts: S[0] falls,
  // the load comes by the 4th edge, and U is kept, which the next capture shows in S[1].
  task automatic ring_capture_beside(input bit shift, input bit update, inout logic [97:0] held);
    logic [97:0] bits;
    bit level [6];
    int load_edge;
    string what;
    what = "capture";
    if (shift) begin
      what = {what, ", shift"};
    end
    if (update) begin
      what = {what, ", update"};
    end
    what = {what, " at one edge"};
    wait_idle();
    snapshot_enable = ring_enable;
    ring_command(1, shift, update, 1);
    level[0] = ring_out;
    load_edge = 0;
    for (int e = 1; e < 6; e++) begin
      ring_step();
      level[e] = ring_out;
      if (level[e] && load_edge == 0) begin
        load_edge = e;
      end
    end
    edge_checks++;
    if (level[0] != 0 || load_edge == 0 || load_edge > 4 || !level[5]) begin
      error($sformatf("%s: S[0] %b%b%b%b%b%b at edges 0 to 5, expected 0 at the command edge and the load by edge 4", what,
                      level[0], level[1], level[2], level[3], level[4], level[5]));
    end
    held = ring_trap_pattern();
    ring_shift_out(held, bits);
    check_snapshot(bits, what, 1);
  endtask

  // Shift and update at one edge: the shift alone acts, so S moves by one and U is kept.
  task automatic ring_shift_beside_update(input logic [97:0] held);
    bit out [3];
    ring_command(0, 1, 1, 0);
    out[0] = ring_out;
    ring_command(0, 1, 0, 0);
    out[1] = ring_out;
    ring_command(0, 1, 0, 0);
    out[2] = ring_out;
    edge_checks++;
    if (out[0] != held[1] || out[1] != held[2] || out[2] != held[3]) begin
      error($sformatf("shift and update at one edge: ring_out %b%b%b after three shifts, expected %b%b%b", out[0], out[1], out[2],
                      held[1], held[2], held[3]));
    end
    ring_check_idle("after shift and update at one edge");
  endtask

  task automatic ring_command_cases();
    logic [97:0] held;
    logic [97:0] bits;
    wait_idle();
    ring_capture_edge();
    repeat (5) ring_step();
    held = ring_trap_pattern();
    ring_shift_out(held, bits);
    check_snapshot(bits, "before commands at one edge", 1);
    ring_capture_beside(1, 1, held);
    ring_capture_beside(0, 1, held);
    ring_capture_beside(1, 0, held);
    ring_shift_beside_update(held);
  endtask

  task automatic test_edges();
    logic [97:0] counts;
    set_calm();
    core_reset(core_reset_length);
    wait_reset_done();
    split_exact = 1;
    warm_anchors();

    // Predictor entries, each case on its own set
    for (int set = 8; set < 13; set++) begin
      entry_setup(set % 2, set);
    end
    counts_now("before the predictor entry cases", counts);
    same_cycle_entry(0, 8, counts);
    same_cycle_entry(1, 9, counts);
    for (int place = 0; place < 3; place++) begin
      reissue_entry(place, place % 2, 10 + place, counts);
    end

    // Ring
    for (int gap = 1; gap <= 5; gap++) begin
      ring_recapture(gap);
    end
    ring_recapture_shift(1, 2);
    ring_recapture_shift(4, 5);
    ring_command_cases();

    // Fill port and core reset
    junk_fill_cases();
    reset_edge_case(0);
    reset_edge_case(1);
    $display("edge cases: %0d checks", edge_checks);
  endtask

  // RING RESET VALUE OF S[1]
  // S[1] resets to 1, the reset value of U, so an update that follows a ring reset before any capture or shift keeps
  // predictor enable at 1. A shift moves S[2], which resets to 0, into S[1], and an update after it clears the enable.
  int enable_probe_set = 16;        // sets from here up take no random traffic in this test
  int unsigned reset_update_cases = 0;

  // Capture and read out a snapshot without the closing update, so that U stays as the ring left it
  task automatic ring_read_without_update(input string what, input bit exact, output logic [97:0] bits);
    logic [97:0] shift_in;
    ring_capture_edge();
    repeat (5) ring_step();
    high_hits = model_hits_way0 + model_hits_other;
    high_misses = model_misses;
    shift_in = 0;
    shift_in[1] = ring_enable;
    ring_shift_out(shift_in, bits);
    check_snapshot(bits, what, exact);
  endtask

  // Predictor enable as the core sees it. A line in way 1 whose entry holds {1, not confident} is a correctly
  // predicted hit, 6 cycles from request to quad, when the predictor is enabled. Disabled, it reads way 0 and
  // mispredicts.
  task automatic enable_probe(input string what);
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    logic [26:0] line;
    int bank;
    bank = enable_probe_set % 2;
    wait_idle();
    set_calm();
    entry_setup(bank, enable_probe_set);
    line = entry_line(bank, enable_probe_set, 0, 1);
    enable_probe_set++;
    ring_read_without_update({what, ", before the probe lookup"}, 1, start_bits);
    watched_latency.delete();
    send(watched_pair(2'b01, line, 0));
    wait_idle();
    ring_read_without_update({what, ", after the probe lookup"}, 1, end_bits);
    if (watched_latency.size() != 1) begin
      fatal($sformatf("%s: %0d probe quads handed over", what, watched_latency.size()));
    end
    if (ring_enable) begin
      check_gain({what, ", probe lookup with the predictor enabled"}, start_bits, end_bits, 1, 0, 0);
      if (watched_latency[0] != 6) begin
        error($sformatf("%s: probe lookup took %0d cycles, expected 6 as a correctly predicted hit in way 1", what,
                        watched_latency[0]));
      end
    end else begin
      check_gain({what, ", probe lookup with the predictor disabled"}, start_bits, end_bits, 0, 1, 0);
      if (watched_latency[0] <= 6) begin
        error($sformatf("%s: probe lookup took %0d cycles, expected a mispredict of way 0", what, watched_latency[0]));
      end
    end
  endtask

  // One ring reset in mid-traffic, with U and S[1] at 0 before it.
  //   absorbed: commands at release edges 1 and 2 (0 none, 1 updates, 2 shifts of a 1)
  //   first: the first command that acts (0 update, 1 capture and an update after its load, 2 shift and then update)
  //   idle: edges without a command before the first one, which then comes at edge 3 + idle
  //   capture_lead: ring cycles from a capture to the reset, or -1 for no capture in flight
  task automatic reset_update_case(input int absorbed, input int first, input int idle, input int capture_lead);
    logic [97:0] bits;
    logic [97:0] expected;
    logic [97:0] pattern;
    bit shifted_in;
    string what;
    string absorbed_text [3] = '{"no command", "updates", "shifts"};
    string first_text [3] = '{"update", "capture", "shift"};
    string then_text [3] = '{"", ", update after the load", ", update at the next edge"};
    reset_update_cases++;
    what = $sformatf("reset case %0d (%s at release edges 1 and 2, %s at edge %0d%s%s)", reset_update_cases,
                     absorbed_text[absorbed], first_text[first], 3 + idle, then_text[first],
                     capture_lead >= 0 ? $sformatf(", capture %0d cycles before the reset", capture_lead) : "");
    set_rough();
    traffic_sets = 4;
    traffic_set_base = 0;
    traffic_tags = 14;
    random_traffic = 1;
    ring_write_enable(0);
    wait_cycles(100 + below(200));
    if (capture_lead >= 0) begin
      ring_capture_edge();
      repeat (capture_lead) ring_step();
    end
    ring_reset();

    // An absorbed shift would move S[1] into S[0].
    for (int e = 1; e <= 2; e++) begin
      ring_command(0, absorbed == 2, absorbed == 1, 1);
      if (ring_out !== 1'b0) begin
        error($sformatf("%s: ring_out %b after release edge %0d, expected 0", what, ring_out, e));
      end
    end
    repeat (idle) ring_step();

    // First command that acts
    pattern = {2'($urandom), $urandom, $urandom, $urandom};
    if (first == 1) begin
      ring_capture_edge();
      repeat (11) ring_step();
      ring_command(0, 0, 1, 0);
      high_hits = model_hits_way0 + model_hits_other;
      high_misses = model_misses;
      pattern[1] = ring_enable;
      ring_shift_out(pattern, bits);
      check_snapshot(bits, what, 0);
    end else begin
      expected = 0;
      if (first == 0) begin
        ring_command(0, 0, 1, 0);
        expected[1] = 1;              // S[1] resets to 1, the reset value of U
      end else begin
        shifted_in = $urandom;
        ring_command(0, 1, 0, shifted_in);
        ring_command(0, 0, 1, 0);
        expected[0] = 1;              // S[1] reset value, shifted into S[0]
        expected[97] = shifted_in;
        ring_enable = 0;
      end
      pattern[1] = ring_enable;
      ring_shift_out(pattern, bits);
      edge_checks++;
      if (bits !== expected) begin
        error($sformatf("%s: S read out as %h, expected %h", what, bits, expected));
      end
    end

    // U and its effect on predictions
    ring_read_without_update({what, ", U read back"}, 0, bits);
    enable_probe(what);
    $display("%s: predictor enable %0d", what, ring_enable);
  endtask

  // Cases of reset_update_case: absorbed, first, idle, capture_lead
  int reset_update_plan [13][4] = '{
    '{1, 0, 0, -1}, '{0, 0, 0, -1}, '{2, 0, 0, -1}, '{0, 0, 4, -1}, '{1, 0, 0, 0}, '{1, 0, 0, 3}, '{1, 0, 0, 6},
    '{2, 0, 1, 7}, '{1, 1, 0, -1}, '{0, 1, 0, 2}, '{2, 2, 0, -1}, '{1, 2, 2, -1}, '{0, 2, 0, 4}
  };

  task automatic test_ring_reset_update();
    foreach (reset_update_plan[i]) begin
      reset_update_case(reset_update_plan[i][0], reset_update_plan[i][1], reset_update_plan[i][2], reset_update_plan[i][3]);
    end
    ring_write_enable(1);
    $display("ring resets with an update as the first command: %0d cases, %0d checks", reset_update_cases, edge_checks);
  endtask

  // PREDICTOR ENTRIES HELD WITH THE ENABLE AT 0
  // An entry is written only while predictor enable is 1. Each hold case has an empty set of its own, whose lines on
  // entry 0 fill ways 0, 1 and 2 in order, and training leaves the entry at {1, not confident} or {1, confident}.
  // With the enable at 0 one lookup meets the entry as a hit in way 0 or 2, or as a miss into way 3. Back at 1,
  // lookups to the lines of ways 2 and 1 show what the entry holds. One lookup is in flight at a time, so the split
  // is exact.
  localparam int HOLD_CASES = 6;
  localparam int HOLD_SET_BASE = 32;
  bit hold_confident [HOLD_CASES] = '{0, 0, 0, 1, 1, 1};
  int hold_way [HOLD_CASES] = '{2, 0, 3, 2, 0, 3};          // way of the lookup with the enable at 0, 3 for a miss

  function automatic string hold_case_name(input int number);
    string entry;
    entry = hold_confident[number] ? "{1, confident}" : "{1, not confident}";
    if (hold_way[number] == 3) begin
      return $sformatf("miss into way 3 on %s", entry);
    end
    return $sformatf("hit in way %0d on %s", hold_way[number], entry);
  endfunction

  function automatic logic [26:0] hold_line(input int number, input int way);
    return entry_line(number % 2, HOLD_SET_BASE + number, 0, way);
  endfunction

  // One watched pair alone in the block, with the same spacing as send_spaced
  task automatic send_watched(input pair_t pair);
    pair.kind = PAIR_WATCHED;
    send(pair);
    wait_cycles(1);
    while (!core_idle()) begin
      @(posedge clk);
    end
    wait_cycles(3);
  endtask

  // Counters read with the block idle, before the model's own check, so that the caller's message comes first
  task automatic counts_unchecked(output logic [97:0] bits);
    wait_idle();
    ring_capture_edge();
    ring_read(6, bits);
  endtask

  task automatic hold_train(input int number);
    logic [1:0] way;
    bit confident;
    for (int w = 0; w < 3; w++) begin
      send_spaced(make_pair(2'b01, hold_line(number, w), 0, random_mask(), 0));
    end

    // A mispredict on {2, not confident} writes way 1, and a hit then sets it confident.
    send_spaced(make_pair(2'b01, hold_line(number, 1), 0, random_mask(), 0));
    if (hold_confident[number]) begin
      send_spaced(make_pair(2'b01, hold_line(number, 1), 0, random_mask(), 0));
    end
    way = predictor_way[number % 2][HOLD_SET_BASE + number][0];
    confident = predictor_confident[number % 2][HOLD_SET_BASE + number][0];
    if (model_find(hold_line(number, 2)) != 2 || way != 1 || confident != hold_confident[number]) begin
      fatal($sformatf("bench setup: hold case %0d trained its entry to {%0d, %0d}", number, way, confident));
    end
  endtask

  // The lookups with the enable at 1 again. A kept {1, confident} turns the mispredict of way 2 into {1, not
  // confident}, so the lookup to way 1 still hits. Any write with the enable at 0 would have left way 2, way 0 or
  // way 3 in the entry, or cleared confident, and the lookup to way 1 would mispredict.
  task automatic hold_check(input int number);
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    string what;
    int hits;
    int mispredicts;
    what = $sformatf("%s with the enable at 0", hold_case_name(number));
    counts_unchecked(start_bits);
    watched_latency.delete();
    if (hold_confident[number]) begin
      send_watched(make_pair(2'b01, hold_line(number, 2), 0, random_mask(), 0));
    end
    send_watched(make_pair(2'b01, hold_line(number, 1), 0, random_mask(), 0));
    hits = 1;
    mispredicts = hold_confident[number] ? 1 : 0;
    counts_unchecked(end_bits);
    if (watched_latency.size() != mispredicts + 1) begin
      fatal($sformatf("%s: %0d quads handed over after the enable returned to 1", what, watched_latency.size()));
    end
    if (end_bits[33:2] - start_bits[33:2] == hits && end_bits[65:34] - start_bits[65:34] == mispredicts &&
        watched_latency[mispredicts] != 6) begin
      error($sformatf("%s: the lookup to way 1 took %0d cycles after the enable returned to 1, expected 6 as a correctly predicted hit",
                      what, watched_latency[mispredicts]));
    end
    check_gain({what, ", lookups after the enable returned to 1"}, start_bits, end_bits, hits, mispredicts, 0);
  endtask

  task automatic hold_cases();
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    int hits;
    int mispredicts;
    int misses;
    for (int number = 0; number < HOLD_CASES; number++) begin
      hold_train(number);
    end

    // One lookup on each trained entry with the enable at 0: way 0 hits, way 2 mispredicts and way 3 misses
    ring_write_enable(0);
    counts_now("predictor_hold, enable at 0, before", start_bits);
    hits = 0;
    mispredicts = 0;
    misses = 0;
    for (int number = 0; number < HOLD_CASES; number++) begin
      send_spaced(make_pair(2'b01, hold_line(number, hold_way[number]), 0, random_mask(), 0));
      case (hold_way[number])
        0: hits++;
        3: misses++;
        default: mispredicts++;
      endcase
    end
    counts_now("predictor_hold, enable at 0, after", end_bits);
    check_gain("lookups on trained entries with the enable at 0", start_bits, end_bits, hits, mispredicts, misses);
    ring_write_enable(1);
    for (int number = 0; number < HOLD_CASES; number++) begin
      hold_check(number);
    end
    ring_check_idle("predictor_hold, after the hold cases");
  endtask

  function automatic pair_t entry_pair(input int set, input int hash);
    return make_pair(2'b11, entry_line(0, set, hash, 0), entry_line(1, set, hash, 0), random_mask(), random_mask());
  endfunction

  // Every entry of both banks is trained to {way, confident} with its line in the way equal to its hash, and then
  // cleared by a core reset with the enable at 0. The lines are fetched again into the same ways with the enable at
  // 0, which writes nothing, so the first lookups with the enable at 1 read the reset value {0, not confident}.
  // Each line is then looked up twice. The line of entry 0 hits twice, and every other line mispredicts, which
  // writes its way, and then hits.
  task automatic hold_reset();
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    string what;
    int wrong;
    what = "core reset with the enable at 0";
    core_reset(core_reset_length);
    wait_reset_done();

    // Training with the enable at 1
    for (int set = 0; set < SETS; set++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int hash = 0; hash < PREDICTOR_HASHES; hash++) begin
          send_spaced(entry_pair(set, hash));
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int hash = 0; hash < PREDICTOR_HASHES; hash++) begin
          if (model_find(entry_line(bank, set, hash, 0)) != hash || predictor_way[bank][set][hash] != 2'(hash) ||
              !predictor_confident[bank][set][hash]) begin
            fatal($sformatf("bench setup: entry %0d of set %0d in bank %0d was not trained to {%0d, confident}", hash, set,
                            bank, hash));
          end
        end
      end
    end
    ring_check_idle("predictor_hold, every entry trained");

    // Core reset and fetches with the enable at 0. The wait lets the new enable pass the core's synchronizer first.
    ring_write_enable(0);
    wait_cycles(8);
    core_reset(core_reset_length);
    wait_reset_done();
    for (int set = 0; set < SETS; set++) begin
      for (int hash = 0; hash < PREDICTOR_HASHES; hash++) begin
        send_spaced(entry_pair(set, hash));
      end
    end
    counts_now("predictor_hold, lines fetched again with the enable at 0", start_bits);
    if (start_bits[33:2] != 0 || start_bits[65:34] != 0 || start_bits[97:66] != 2 * SETS * PREDICTOR_HASHES) begin
      error($sformatf("%s: fetches after the reset counted %0d hits, %0d mispredicts and %0d misses, expected 0, 0 and %0d",
                      what, start_bits[33:2], start_bits[65:34], start_bits[97:66], 2 * SETS * PREDICTOR_HASHES));
    end

    // Two lookups to every line with the enable at 1
    ring_write_enable(1);
    counts_unchecked(start_bits);
    watched_latency.delete();
    for (int set = 0; set < SETS; set++) begin
      for (int hash = 0; hash < PREDICTOR_HASHES; hash++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int pass = 0; pass < 2; pass++) begin
            send_watched(make_pair(2'b01, entry_line(bank, set, hash, 0), 0, random_mask(), 0));
          end
        end
      end
    end
    counts_unchecked(end_bits);
    check_gain({what, ", lookups after the enable returned to 1"}, start_bits, end_bits, 2 * SETS * (PREDICTOR_HASHES + 1),
               2 * SETS * (PREDICTOR_HASHES - 1), 0);
    if (watched_latency.size() != 4 * SETS * PREDICTOR_HASHES) begin
      fatal($sformatf("%s: %0d quads handed over after the enable returned to 1", what, watched_latency.size()));
    end
    wrong = 0;
    for (int i = 0; i < watched_latency.size(); i++) begin
      int hash;
      bit predicted;
      string expected;
      hash = (i / 4) % PREDICTOR_HASHES;
      predicted = hash == 0 || i % 2 == 1;
      expected = predicted ? "6 as a correctly predicted hit" : "a mispredict of way 0";
      if (predicted != (watched_latency[i] == 6) && wrong < 4) begin
        wrong++;
        error($sformatf("%s: lookup %0d to the line of entry %0d, set %0d, bank %0d took %0d cycles, expected %s", what,
                        i % 2 + 1, hash, i / (4 * PREDICTOR_HASHES), (i / 2) % 2, watched_latency[i], expected));
      end
    end
    check_snapshot(end_bits, {what, ", after the lookups with the enable at 1"}, 1);
  endtask

  // A core reset with the enable at 0, right behind a lookup found in way 1 on entry hash of one set. The line of
  // that entry in every set of both banks is then fetched into way 0 with the enable at 0, and looked up twice with
  // the enable at 1. Both lookups must be correctly predicted hits from the reset value.
  localparam int HOLD_BEHIND_SET = 40;

  task automatic hold_reset_behind(input int hash);
    logic [97:0] start_bits;
    logic [97:0] end_bits;
    string what;
    what = $sformatf("core reset with the enable at 0 behind a lookup found in way 1 on entry %0d", hash);
    ring_write_enable(0);
    core_reset(core_reset_length);
    wait_reset_done();
    for (int number = 0; number < 2; number++) begin
      send_spaced(make_pair(2'b11, entry_line(0, HOLD_BEHIND_SET, hash, number), entry_line(1, HOLD_BEHIND_SET, hash, number),
                            random_mask(), random_mask()));
    end
    send_spaced(make_pair(2'b11, entry_line(0, HOLD_BEHIND_SET, hash, 1), entry_line(1, HOLD_BEHIND_SET, hash, 1),
                          random_mask(), random_mask()));
    core_reset(core_reset_length);
    wait_reset_done();
    for (int set = 0; set < SETS; set++) begin
      send_spaced(entry_pair(set, hash));
    end
    counts_now({what, ", lines fetched again"}, start_bits);

    ring_write_enable(1);
    counts_unchecked(start_bits);
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int pass = 0; pass < 2; pass++) begin
          send_watched(make_pair(2'b01, entry_line(bank, set, hash, 0), 0, random_mask(), 0));
        end
      end
    end
    counts_unchecked(end_bits);
    check_gain({what, ", lookups after the enable returned to 1"}, start_bits, end_bits, 4 * SETS, 0, 0);
    check_snapshot(end_bits, {what, ", after the lookups with the enable at 1"}, 1);
  endtask

  // Random traffic with the enable at 0, and the enable set to 1 in mid-traffic. Which lookups see the change is
  // free, so only the sum and the miss count are checked.
  task automatic hold_mid_traffic();
    ring_write_enable(0);
    split_exact = 0;
    set_rough();
    traffic_sets = 4;
    traffic_set_base = 36;
    traffic_tags = 14;
    random_traffic = 1;
    wait_cycles(800);
    ring_write_enable(1);
    wait_cycles(1200);
    ring_check_idle("predictor_hold, enable set to 1 in mid-traffic");
  endtask

  task automatic test_predictor_hold();
    set_calm();
    core_reset(core_reset_length);
    wait_reset_done();
    split_exact = 1;
    hold_cases();
    hold_reset();
    for (int hash = 0; hash < PREDICTOR_HASHES; hash++) begin
      hold_reset_behind(hash);
    end
    hold_mid_traffic();
    $display("predictor_hold: %0d hold cases, every entry cleared by a core reset with the enable at 0", HOLD_CASES);
  endtask

  // TEST SELECTION
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "replay": test_replay();
      "fill_race": test_fill_race();
      "predictor": test_predictor();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "capture_reset": begin
        test_capture_reset();
        test_edges();
      end
      "lanes": test_lanes();
      "spaced": test_spaced();
      "ring_reset_update": test_ring_reset_update();
      "predictor_hold": test_predictor_hold();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // GLOBAL TIME LIMIT
  initial begin
    #2_000_000;
    fatal("run did not finish in 2 ms of simulated time");
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_start = $test$plusargs("random_start");
    void'($urandom(run_seed));
    line_salt = mix32(run_seed * 32'h9e3779b9 + 32'd17);
    for (int i = 0; i < 4; i++) begin
      virus_base[i] = mix32(line_salt + 32'(i));
    end
    next_id = 8'($urandom);
    if (core_reset_length * period_ns < 6 * ring_period_ns) begin
      core_reset_length = $rtoi(6 * ring_period_ns / period_ns) + 1;
    end
    model_clear();
    $display("run %s seed %0d period %0.3f ns", test_name, run_seed, period_ns);

    start_run();

    // Sign-off takes at most twelve runs, so a second test may follow the first in one run, from the state that the
    // first one leaves.
    test_names.push_back(test_name);
    if ($value$plusargs("next_test=%s", next_test_name)) begin
      test_names.push_back(next_test_name);
    end
    foreach (test_names[i]) begin
      test_name = test_names[i];
      run_test();
    end
    finish_run();
  end

endmodule
