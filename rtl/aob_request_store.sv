// -----------------------------------------------------------------------------
// aob_request_store.sv
// Address, operand and meta stores indexed by slot
// -----------------------------------------------------------------------------

module aob_request_store (
  input  logic         clk,
  input  logic         store_write,
  input  logic [7:0]   store_slot,
  input  logic [63:0]  store_address,
  input  logic [127:0] store_operands,
  input  logic [31:0]  store_meta,
  input  logic         issue_read,
  input  logic [7:0]   issue_read_slot,
  output logic [63:0]  issue_read_address,
  output logic [127:0] issue_read_operands,
  input  logic         meta_read,
  input  logic [7:0]   meta_read_slot,
  output logic [31:0]  meta_read_data
);

  logic       request_enable;
  logic [7:0] request_address;
  logic       meta_enable;
  logic [7:0] meta_address;

  // ---------------------------------------------------------------- address and operand stores
  assign request_enable  = store_write | issue_read;
  assign request_address = store_write ? store_slot : issue_read_slot;

  aob_sram_256x64 u_address_store (
    .clk        (clk),
    .enable     (request_enable),
    .write      (store_write),
    .address    (request_address),
    .write_data (store_address),
    .read_data  (issue_read_address)
  );

  aob_sram_256x128 u_operand_store (
    .clk        (clk),
    .enable     (request_enable),
    .write      (store_write),
    .address    (request_address),
    .write_data (store_operands),
    .read_data  (issue_read_operands)
  );

  // ---------------------------------------------------------------- meta store
  assign meta_enable  = store_write | meta_read;
  assign meta_address = store_write ? store_slot : meta_read_slot;

  aob_sram_256x32 u_meta_store (
    .clk        (clk),
    .enable     (meta_enable),
    .write      (store_write),
    .address    (meta_address),
    .write_data (store_meta),
    .read_data  (meta_read_data)
  );

  // ---------------------------------------------------------------- port schedule
  // Writes come on even cycles and reads on odd ones, so a collision means a
  // unit has lost its phase.
  always @(posedge clk) begin
    write_issue_apart: assert (!(store_write && issue_read));
    write_meta_apart:  assert (!(store_write && meta_read));
  end

endmodule
