// -----------------------------------------------------------------------------
// aob_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------

module aob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_asserted
);

  logic assert_stage1;
  logic assert_stage2;
  logic release_select;
  logic release_stage1;
  logic release_stage2;

  // ---------------------------------------------------------------- asynchronous pair
  // These two flops have an asynchronous set, so they map to DFFASRHQNx1 and
  // stay off the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      assert_stage1 <= 1'b1;
      assert_stage2 <= 1'b1;
    end else begin
      assert_stage1 <= 1'b0;
      assert_stage2 <= assert_stage1;
    end
  end

  // ---------------------------------------------------------------- plain pair
  assign release_select = test_mode ? !reset_n : assert_stage2;

  always_ff @(posedge clk) begin
    release_stage1 <= release_select;
    release_stage2 <= release_stage1;
  end

  assign reset = release_stage2;

  // High from the fall of reset_n at once, before reset rises, until the
  // second clk edge after reset_n rises, by which edge reset is high.
  assign reset_asserted = assert_stage2;

endmodule
