// Miss unit that sends one line request at a time and registers the two fill beats.
module ttag_miss (
  input  logic              clk,
  input  logic              rst,

  // REQUEST FROM THE CHECK STAGE
  input  logic              raise,
  input  logic [26:0]       line_addr,
  input  logic [83:0]       row,
  input  logic [1:0]        victim,
  input  logic              replace,
  output logic              idle,
  output logic [1:0][1:0]   replace_way,

  // MISS AND FILL PORTS
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [26:0]       miss_line_addr,
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [127:0]      fill_data,

  // FILL BEAT TO THE PROBE STAGE
  output logic              beat_valid,
  output logic              beat_number,
  output logic              beat_bank,
  output logic [5:0]        beat_set,
  output logic [1:0]        beat_way,
  output logic [83:0]       beat_row,
  output logic [127:0]      beat_data
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    BEAT0,
    BEAT1,
    WRITE,
    HOLD
  } state_t;

  state_t      state;
  logic [83:0] held_row;
  logic        accept;

  assign accept = fill_valid & fill_ready;
  assign idle = state == IDLE;

  // STATE
  // HOLD keeps the miss busy for one cycle after the tag write, so that a lookup which read
  // the row just before the write is flushed again instead of fetching the line twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      miss_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (raise) begin
            state <= REQUEST;
            miss_valid <= 1'b1;
          end
        end
        REQUEST: begin
          if (miss_ready) begin
            state <= BEAT0;
            miss_valid <= 1'b0;
            fill_ready <= 1'b1;
          end
        end
        BEAT0: begin
          if (fill_valid) begin
            state <= BEAT1;
          end
        end
        BEAT1: begin
          if (fill_valid) begin
            state <= WRITE;
            fill_ready <= 1'b0;
          end
        end
        WRITE: begin
          state <= HOLD;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge clk) begin
    if (idle & raise) begin
      miss_line_addr <= line_addr;
      held_row <= row;
      beat_way <= victim;
    end
  end

  // ROUND-ROBIN VICTIM POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      replace_way <= '0;
    end else if (idle & raise & replace) begin
      replace_way[line_addr[0]] <= replace_way[line_addr[0]] + 2'd1;
    end
  end

  // FILL BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_number <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_number <= state == BEAT1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= fill_data;
    end
  end

  assign beat_bank = miss_line_addr[0];
  assign beat_set = miss_line_addr[6:1];

  // The new tag row is the row read at the miss with the victim way replaced.
  for (genvar way = 0; way < 4; way++) begin : g_row
    assign beat_row[21 * way +: 21] = (beat_way == 2'(way)) ? {1'b1, miss_line_addr[26:7]} : held_row[21 * way +: 21];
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

  a_fill_expected: assert property (@(posedge clk) disable iff (rst || !checking)
    (~accept || state == BEAT0 || state == BEAT1));

endmodule
