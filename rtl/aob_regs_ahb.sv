// -----------------------------------------------------------------------------
// aob_regs_ahb.sv
// AHB-Lite slave on clk_fabric for the register block
// -----------------------------------------------------------------------------

module aob_regs_ahb
  import aob_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_asserted,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        core_reset_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // access to aob_regs_core; request and acknowledge are four-phase levels,
  // and the payload is held while the request is high
  output logic        access_request,
  output logic [3:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    BUSY,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [9:0] LAST_WORD = REG_CONTROL[11:2];

  state_t     state;
  logic       core_reset;
  logic       acknowledge_sync;
  logic [1:0] idle_count;
  logic       link_idle;
  logic       address_phase;
  logic       transfer;
  logic       transfer_bad;
  logic       launch;
  logic       complete;
  logic       read_data_clk;

  // ---------------------------------------------------------------- synchronizers
  // The raw core reset sets this chain at once and releases it on clk_fabric,
  // so even a short core reset is seen here.
  aob_reset_sync u_core_reset_sync (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .reset          (core_reset),
    .reset_asserted ()
  );

  aob_sync u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  // ---------------------------------------------------------------- link idle
  // A request cut short by a fabric reset can still be acknowledged a few
  // cycles later. Waiting for three quiet cycles keeps that stale acknowledge
  // from completing the next access.
  always_ff @(posedge clk) begin
    if (reset || acknowledge_sync) begin
      idle_count <= 2'd0;
    end else if (idle_count != 2'd3) begin
      idle_count <= idle_count + 2'd1;
    end
  end

  assign link_idle = idle_count == 2'd3;

  // ---------------------------------------------------------------- transfer decode
  // reset_asserted rises as soon as rst_fabric_n falls, two edges before
  // reset, and the bus inputs are then the reset master's. From the fall the
  // slave takes no address phase and raises no request, so an abandoned write
  // never passes data driven after the fall.
  assign address_phase = state == IDLE || state == ERROR_SECOND;
  assign transfer      = address_phase && ahb_hsel && ahb_hready && ahb_htrans[1]
                      && !reset_asserted;
  assign transfer_bad  = ahb_hsize != 3'b010
                      || ahb_haddr[1:0] != 2'b00
                      || ahb_haddr[11:2] > LAST_WORD
                      || core_reset;
  assign launch        = state == DATA && link_idle && !core_reset && !reset_asserted;
  assign complete      = state == BUSY && acknowledge_sync;

  // ---------------------------------------------------------------- state
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
      access_request <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (transfer && transfer_bad) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (transfer) begin
            state         <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
        DATA: begin
          if (core_reset) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state          <= BUSY;
            access_request <= 1'b1;
          end
        end
        BUSY: begin
          if (complete) begin
            state          <= IDLE;
            ahb_hreadyout  <= 1'b1;
            access_request <= 1'b0;
          end else if (core_reset) begin
            state          <= ERROR_FIRST;
            ahb_hresp      <= 1'b1;
            access_request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- payload
  // The payload has no reset and changes only while the request is low, so
  // a write that the core side has already started completes intact through
  // a fabric reset. The write data are taken at launch, which never follows
  // the fall of rst_fabric_n, so they are always the data the master wrote.
  always_ff @(posedge clk) begin
    if (transfer && !reset) begin
      access_address <= ahb_haddr[5:2];
      access_write   <= ahb_hwrite;
    end
    if (launch && !reset) begin
      access_write_data <= ahb_hwdata;
    end
  end

  aob_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_enable || reset),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ahb_hrdata <= access_read_data;
  end

endmodule
