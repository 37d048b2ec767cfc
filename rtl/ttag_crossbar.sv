// Lane crossbar that picks each lane's 32-bit word from the line read in its lookup's bank.
module ttag_crossbar (
  input  logic [1:0][255:0] line,
  input  logic [1:0][15:0]  lane_mask,     // lanes of the two lookups never overlap
  input  logic [1:0][47:0]  word_index,
  output logic [511:0]      texel
);

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [1:0][31:0] word;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign word[bank] = line[bank][32 * word_index[bank][3 * lane +: 3] +: 32];
    end

    assign texel[32 * lane +: 32] = (word[0] & {32{lane_mask[0][lane]}}) | (word[1] & {32{lane_mask[1][lane]}});
  end

endmodule
