// -----------------------------------------------------------------------------
// aob_timeout.sv
// Tag scan, timeout and retry decision, replay queue
// -----------------------------------------------------------------------------

module aob_timeout
  import aob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  phase,

  // configuration and timer
  input  logic [7:0]            cfg_timeout,
  input  logic [3:0]            cfg_retry_limit,
  input  logic [15:0]           tick,

  // row read
  output logic                  scan_read,
  output logic [TAG_BITS-1:0]   scan_tag,
  input  logic                  scan_live,
  input  logic                  scan_quarantined,
  input  logic                  scan_held,
  input  logic                  scan_sent,
  input  logic [ENTRY_BITS-1:0] scan_entry,
  input  logic [SLOT_BITS-1:0]  scan_slot,
  input  logic [1:0]            scan_opcode,
  input  logic [3:0]            scan_retry,
  input  logic [15:0]           scan_stamp,

  // decision
  output logic                  action_valid,
  output logic [TAG_BITS-1:0]   action_tag,
  output logic                  action_expire,
  input  logic                  action_taken,

  // replay queue head
  output logic                  replay_valid,
  output logic [ENTRY_BITS-1:0] replay_entry,
  output logic [SLOT_BITS-1:0]  replay_slot,
  output logic [1:0]            replay_opcode,
  output logic [3:0]            replay_retry,
  input  logic                  replay_take,

  // retry-exhausted result
  output logic                  exhaust_valid,
  output logic [ENTRY_BITS-1:0] exhaust_entry,
  output logic [SLOT_BITS-1:0]  exhaust_slot,
  input  logic                  exhaust_take,

  output logic                  ev_timeout
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Scan pointer
  // ---------------------------------------------------------------------------

  // One row is read on every odd cycle, so every tag is visited once per tick.
  logic [TAG_BITS-1:0] scan_pointer;
  logic                row_arriving;
  logic                row_ready;
  logic [TAG_BITS-1:0] arriving_tag;
  logic [TAG_BITS-1:0] row_tag;

  assign scan_read = phase && !reset;
  assign scan_tag  = scan_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_pointer <= '0;
      row_arriving <= 1'b0;
      row_ready    <= 1'b0;
    end else begin
      if (scan_read)
        scan_pointer <= scan_pointer + TAG_BITS'(1);
      row_arriving <= scan_read;
      row_ready    <= row_arriving;
    end
  end

  always_ff @(posedge clk) begin
    arriving_tag <= scan_pointer;
    row_tag      <= arriving_tag;
  end

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  logic [7:0]  timeout_ticks;
  logic [9:0]  quarantine_ticks;
  logic [15:0] elapsed;

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_ticks    <= TIMEOUT_RESET;
      quarantine_ticks <= 10'(TIMEOUT_RESET) * 10'd2 + 10'd2;
    end else begin
      timeout_ticks    <= (cfg_timeout == 8'd0) ? 8'd1 : cfg_timeout;
      quarantine_ticks <= {1'b0, timeout_ticks, 1'b0} + 10'd2;
    end
  end

  assign elapsed = tick - scan_stamp;

  // ---------------------------------------------------------------------------
  // Candidate
  // ---------------------------------------------------------------------------

  // A quarantine ends two ticks past twice the timeout, which covers the tick of lateness that
  // the scan adds to the timeout decision itself.
  logic expired;
  logic quarantine_over;
  logic retry_left;
  logic needs_result;

  assign expired         = (elapsed > 16'(timeout_ticks));
  assign quarantine_over = (elapsed > 16'(quarantine_ticks));
  assign retry_left      = (scan_retry < cfg_retry_limit);
  assign needs_result    = scan_sent && ((scan_live && expired) || scan_held);

  logic                  candidate_valid;
  logic                  candidate_expire;
  logic                  candidate_result;
  logic                  candidate_retry_left;
  logic [TAG_BITS-1:0]   candidate_tag;
  logic [ENTRY_BITS-1:0] candidate_entry;
  logic [SLOT_BITS-1:0]  candidate_slot;
  logic [1:0]            candidate_opcode;
  logic [3:0]            candidate_retry;

  always_ff @(posedge clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= row_ready && (needs_result || (scan_quarantined && quarantine_over));
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      candidate_expire     <= scan_live;
      candidate_result     <= needs_result;
      candidate_retry_left <= retry_left;
      candidate_tag        <= row_tag;
      candidate_entry      <= scan_entry;
      candidate_slot       <= scan_slot;
      candidate_opcode     <= scan_opcode;
      candidate_retry      <= scan_retry + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // The decision is applied on the even cycle after the row is judged. A result that finds its
  // queue full is skipped, and the tag is judged again on the next scan.
  logic replay_room;
  logic room;
  logic push_replay;
  logic push_exhaust;

  assign room          = candidate_retry_left ? replay_room : !exhaust_valid;
  assign action_valid  = candidate_valid && (!candidate_result || room);
  assign action_tag    = candidate_tag;
  assign action_expire = candidate_expire;

  assign push_replay  = action_taken && candidate_result && candidate_retry_left;
  assign push_exhaust = action_taken && candidate_result && !candidate_retry_left;

  always_ff @(posedge clk) begin
    if (reset)
      ev_timeout <= 1'b0;
    else
      ev_timeout <= action_taken && candidate_expire;
  end

  // ---------------------------------------------------------------------------
  // Replay queue
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            opcode;
    logic [3:0]            retry;
  } replay_t;

  replay_t    queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  assign replay_room  = (queue_count != 3'(QUEUE_DEPTH));
  assign replay_valid = (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push_replay)
        queue_tail <= queue_tail + 2'd1;
      if (replay_take)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push_replay) - 3'(replay_take);
    end
  end

  always_ff @(posedge clk) begin
    if (push_replay)
      queue[queue_tail] <= {candidate_entry, candidate_slot, candidate_opcode, candidate_retry};
  end

  replay_t queue_head_row;

  assign queue_head_row = queue[queue_head];
  assign replay_entry   = queue_head_row.entry;
  assign replay_slot    = queue_head_row.slot;
  assign replay_opcode  = queue_head_row.opcode;
  assign replay_retry   = queue_head_row.retry;

  // ---------------------------------------------------------------------------
  // Retry-exhausted result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      exhaust_valid <= 1'b0;
    else if (push_exhaust)
      exhaust_valid <= 1'b1;
    else if (exhaust_take)
      exhaust_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push_exhaust) begin
      exhaust_entry <= candidate_entry;
      exhaust_slot  <= candidate_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      take_of_valid_replay : assert (!replay_take || replay_valid);
      take_of_valid_result : assert (!exhaust_take || exhaust_valid);
    end
  end

endmodule
