// -----------------------------------------------------------------------------
// aob_completion.sv
// Completion port, status class, result and release
// -----------------------------------------------------------------------------

module aob_completion
  import aob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  phase,
  input  logic                  scan_enable,

  // PCIe controller
  input  logic                  pcie_cpl_valid,
  output logic                  pcie_cpl_ready,
  input  logic [255:0]          pcie_cpl_data,

  // tag lookup and finish
  output logic                  lookup_valid,
  output logic [TAG_BITS-1:0]   lookup_tag,
  input  logic                  lookup_live,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [SLOT_BITS-1:0]  lookup_slot,
  output logic                  finish_valid,
  output logic [TAG_BITS-1:0]   finish_tag,

  // retry-exhausted result
  input  logic                  exhaust_valid,
  input  logic [ENTRY_BITS-1:0] exhaust_entry,
  input  logic [SLOT_BITS-1:0]  exhaust_slot,
  output logic                  exhaust_take,

  // result to the order unit
  output logic                  done_valid,
  output logic [SLOT_BITS-1:0]  done_slot,
  output logic [1:0]            done_status,
  output logic [63:0]           done_value,

  // release to the match unit
  output logic                  release_valid,
  output logic [ENTRY_BITS-1:0] release_entry,

  // events
  output logic                  ev_completion_accepted,
  output logic                  ev_unexpected,
  output logic                  ev_error_response,
  output logic                  ev_retry_exhausted,
  output logic                  ev_error_status,
  output logic                  ev_completer_abort,
  output logic                  ev_poisoned
);

  // ---------------------------------------------------------------------------
  // C0 port register
  // ---------------------------------------------------------------------------

  // Ready is raised for even cycles only, so C1 falls on an odd cycle and C2 on an even one.
  // It stays low while a retry-exhausted result waits, which frees the C1 cycle it needs.
  logic                ready;
  logic                beat_valid;
  logic [63:0]         beat_value;
  logic [TAG_BITS-1:0] beat_tag;
  logic [2:0]          beat_status;
  logic                beat_poisoned;
  logic                beat_clock;

  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= phase && !exhaust_valid;
  end

  assign pcie_cpl_ready = ready;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= pcie_cpl_valid && ready;
  end

  assign ev_completion_accepted = beat_valid;

  aob_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (scan_enable || reset),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_value    <= pcie_cpl_data[CPL_VALUE_LSB +: 64];
    beat_tag      <= pcie_cpl_data[CPL_TAG_LSB +: TAG_BITS];
    beat_status   <= pcie_cpl_data[CPL_STATUS_LSB +: 3];
    beat_poisoned <= pcie_cpl_data[CPL_POISON_BIT];
  end

  // ---------------------------------------------------------------------------
  // C1 tag lookup and class
  // ---------------------------------------------------------------------------

  localparam logic ABORT_REPLAYS = 1'b1;

  logic                  inject;
  logic                  class_respond;
  logic                  class_success;
  logic                  class_poisoned;
  logic                  class_abort;
  logic                  class_error;
  logic                  class_exhausted;
  logic                  class_unexpected;
  logic [TAG_BITS-1:0]   class_tag;
  logic [ENTRY_BITS-1:0] class_entry;
  logic [SLOT_BITS-1:0]  class_slot;
  logic [63:0]           class_value;

  assign lookup_valid = beat_valid;
  assign lookup_tag   = beat_tag;
  assign inject       = exhaust_valid && !beat_valid && phase;
  assign exhaust_take = inject;

  // Poisoned wins over every status code, and Completer Abort keeps its own bit. The response
  // decision is registered on its own, so release and done, which fan out across the entry array
  // and the order heads, start at a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      class_respond    <= 1'b0;
      class_success    <= 1'b0;
      class_poisoned   <= 1'b0;
      class_abort      <= 1'b0;
      class_error      <= 1'b0;
      class_exhausted  <= 1'b0;
      class_unexpected <= 1'b0;
    end else begin
      class_respond    <= (beat_valid && lookup_live && !beat_poisoned && (beat_status != CPL_CA || !ABORT_REPLAYS))
                          || inject;
      class_success    <= beat_valid && lookup_live && !beat_poisoned && beat_status == CPL_SC;
      class_poisoned   <= beat_valid && lookup_live && beat_poisoned;
      class_abort      <= beat_valid && lookup_live && !beat_poisoned && beat_status == CPL_CA;
      class_error      <= beat_valid && lookup_live && !beat_poisoned && beat_status != CPL_SC
                          && beat_status != CPL_CA;
      class_exhausted  <= inject;
      class_unexpected <= beat_valid && !lookup_live;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid || inject) begin
      class_tag   <= beat_tag;
      class_entry <= beat_valid ? lookup_entry : exhaust_entry;
      class_slot  <= beat_valid ? lookup_slot : exhaust_slot;
      class_value <= beat_value;
    end
  end

  // ---------------------------------------------------------------------------
  // C2 result and release
  // ---------------------------------------------------------------------------

  // A Completer Abort stays held for a replay in A0 and reports an error status. In B1 it is
  // answered as a remote access error and reported on its own bit.
  logic remote_error;

  assign remote_error = class_error || (class_abort && !ABORT_REPLAYS);

  assign done_valid    = class_respond;
  assign done_slot     = class_slot;
  assign done_status   = class_exhausted ? RSP_RETRY_EXHAUSTED : remote_error ? RSP_REMOTE_ERROR : RSP_OK;
  assign done_value    = class_success ? class_value : 64'd0;
  assign release_valid = done_valid;
  assign release_entry = class_entry;
  assign finish_valid  = class_success || remote_error;
  assign finish_tag    = class_tag;

  assign ev_unexpected      = class_unexpected;
  assign ev_error_response  = remote_error || class_exhausted;
  assign ev_retry_exhausted = class_exhausted;
  assign ev_error_status    = class_error || (class_abort && ABORT_REPLAYS);
  assign ev_completer_abort = class_abort && !ABORT_REPLAYS;
  assign ev_poisoned        = class_poisoned;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      lookup_on_odd_cycle : assert (!beat_valid || phase);
      respond_matches     : assert (class_respond == (class_success || remote_error || class_exhausted));
    end
  end

endmodule
