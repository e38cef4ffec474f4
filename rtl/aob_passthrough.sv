// -----------------------------------------------------------------------------
// aob_passthrough.sv
// Two register stages of the DMA write bus
// -----------------------------------------------------------------------------

module aob_passthrough (
  input  logic         clk,
  input  logic [607:0] dmaw_in,
  output logic [607:0] dmaw_out
);

  logic [607:0] east_stage;
  logic [607:0] west_stage;

  // Neither stage is reset, so the bus keeps flowing through a core reset.
  always_ff @(posedge clk) begin
    east_stage <= dmaw_in;
    west_stage <= east_stage;
  end

  assign dmaw_out = west_stage;

endmodule
