// -----------------------------------------------------------------------------
// aob_regs_core.sv
// Configuration, counters and error status on clk_core
// -----------------------------------------------------------------------------

module aob_regs_core
  import aob_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,

  // access from aob_regs_ahb; request and acknowledge are four-phase levels,
  // and the payload is held while the request is high
  input  logic        access_request,
  input  logic [3:0]  access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,

  // configuration
  output logic [7:0]  cfg_timeout,
  output logic [3:0]  cfg_retry_limit,
  output logic        cfg_end_quarantine,

  // events and levels
  input  logic [1:0]  ev_request_accepted,
  input  logic        ev_tlp_accepted,
  input  logic        ev_completion_accepted,
  input  logic        ev_replay,
  input  logic        ev_timeout,
  input  logic        ev_unexpected,
  input  logic        ev_error_response,
  input  logic        ev_retry_exhausted,
  input  logic        ev_error_status,
  input  logic        ev_completer_abort,
  input  logic        ev_poisoned,
  input  logic [1:0]  ev_response_accepted,
  input  logic [7:0]  entries_in_use,
  input  logic [8:0]  slots_in_use,
  input  logic [7:0]  tags_busy,
  input  logic        reset_quarantine
);

  localparam int COUNTERS = 8;

  logic        request_sync;
  logic        armed;
  logic        access;
  logic [11:0] offset;
  logic        write_timeout;
  logic        write_retry;
  logic        write_error;

  logic [1:0] requests_event;
  logic [1:0] responses_event;
  logic       tlps_event;
  logic       completions_event;
  logic       replays_event;
  logic       timeouts_event;
  logic       unexpected_event;
  logic       errors_event;
  logic [5:0] error_event;

  logic [5:0]  error_status;
  logic [31:0] error_read;
  logic [1:0]  counter_step [COUNTERS];
  logic [31:0] counter      [COUNTERS];
  logic [31:0] read_value;

  // ---------------------------------------------------------------- request synchronizer
  // The stages are not reset, so after a core reset they show the request
  // level that the fabric side really holds and a request left over from
  // before the reset is skipped.
  aob_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (access_request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------- handshake
  assign access = request_sync && !access_acknowledge && armed;
  assign offset = {6'd0, access_address, 2'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      armed              <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        access_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      requests_event    <= '0;
      responses_event   <= '0;
      tlps_event        <= 1'b0;
      completions_event <= 1'b0;
      replays_event     <= 1'b0;
      timeouts_event    <= 1'b0;
      unexpected_event  <= 1'b0;
      errors_event      <= 1'b0;
      error_event       <= '0;
    end else begin
      requests_event    <= ev_request_accepted;
      responses_event   <= ev_response_accepted;
      tlps_event        <= ev_tlp_accepted;
      completions_event <= ev_completion_accepted;
      replays_event     <= ev_replay;
      timeouts_event    <= ev_timeout;
      unexpected_event  <= ev_unexpected;
      errors_event      <= ev_error_response;
      error_event       <= {ev_timeout, ev_poisoned, ev_completer_abort,
                            ev_error_status, ev_retry_exhausted, ev_unexpected};
    end
  end

  // ---------------------------------------------------------------- configuration
  assign write_timeout = access && access_write && offset == REG_TIMEOUT;
  assign write_retry   = access && access_write && offset == REG_RETRY;
  assign write_error   = access && access_write && offset == REG_ERROR;

  // CONTROL reads as zero. Writing bit 0 ends the reset quarantine, which software
  // may do when it knows the controller owes no completion (after power-up).
  always_ff @(posedge clk) begin
    if (reset)
      cfg_end_quarantine <= 1'b0;
    else
      cfg_end_quarantine <= access && access_write && offset == REG_CONTROL && access_write_data[CONTROL_END_QUARANTINE];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_timeout     <= TIMEOUT_RESET;
      cfg_retry_limit <= RETRY_RESET;
    end else begin
      if (write_timeout) begin
        cfg_timeout <= access_write_data[7:0];
      end
      if (write_retry) begin
        cfg_retry_limit <= access_write_data[3:0];
      end
    end
  end

  // ---------------------------------------------------------------- error status
  // A new event wins over a write-one-to-clear in the same cycle, so no event
  // is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_status <= '0;
    end else if (write_error) begin
      error_status <= (error_status & ~access_write_data[5:0]) | error_event;
    end else begin
      error_status <= error_status | error_event;
    end
  end

  // Bit 3 is reserved in A0 and reads as zero.
  assign error_read = {26'd0, error_status[5:4], 1'b0, error_status[2:0]};

  // ---------------------------------------------------------------- counters
  assign counter_step[0] = {1'b0, requests_event[0]} + {1'b0, requests_event[1]};
  assign counter_step[1] = {1'b0, tlps_event};
  assign counter_step[2] = {1'b0, completions_event};
  assign counter_step[3] = {1'b0, responses_event[0]} + {1'b0, responses_event[1]};
  assign counter_step[4] = {1'b0, replays_event};
  assign counter_step[5] = {1'b0, timeouts_event};
  assign counter_step[6] = {1'b0, unexpected_event};
  assign counter_step[7] = {1'b0, errors_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        gated_clk;
    logic [31:0] count;

    aob_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_step[index] != 2'd0),
      .test_enable (scan_enable || reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 32'(counter_step[index]);
      end
    end

    assign counter[index] = count;
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    case (offset)
      REG_ID:          read_value = ID_VALUE;
      REG_TIMEOUT:     read_value = {24'd0, cfg_timeout};
      REG_RETRY:       read_value = {28'd0, cfg_retry_limit};
      REG_STATUS:      read_value = {6'd0, reset_quarantine, tags_busy, slots_in_use, entries_in_use};
      REG_ERROR:       read_value = error_read;
      REG_REQUESTS:    read_value = counter[0];
      REG_TLPS:        read_value = counter[1];
      REG_COMPLETIONS: read_value = counter[2];
      REG_RESPONSES:   read_value = counter[3];
      REG_REPLAYS:     read_value = counter[4];
      REG_TIMEOUTS:    read_value = counter[5];
      REG_UNEXPECTED:  read_value = counter[6];
      REG_ERRORS:      read_value = counter[7];
      default:         read_value = '0;
    endcase
  end

  // Read data is held from the access until the next one, so the fabric side
  // can take it once it sees the acknowledge.
  always_ff @(posedge clk) begin
    if (access) begin
      access_read_data <= read_value;
    end
  end

endmodule
