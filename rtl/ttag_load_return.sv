// Two register stages carrying the shader core's load-return bus across the block.
module ttag_load_return (
  input  logic         clk,
  input  logic [255:0] load_in_data,
  output logic [255:0] load_out_data
);

  // Left without reset because the bus must keep moving through a core reset.
  logic [255:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= load_in_data;
    load_out_data <= north_stage;
  end

endmodule
