// -----------------------------------------------------------------------------
// aob_tag_table.sv
// Tag rows, tag states, free list and quarantine timer
// -----------------------------------------------------------------------------

module aob_tag_table
  import aob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  phase,
  input  logic                  scan_enable,

  // allocation
  output logic                  alloc_ready,
  output logic [TAG_BITS-1:0]   alloc_tag,
  input  logic                  alloc_valid,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [SLOT_BITS-1:0]  alloc_slot,

  // accepted TLP
  input  logic                  sent_valid,
  input  logic [TAG_BITS-1:0]   sent_tag,
  input  logic [ENTRY_BITS-1:0] sent_entry,
  input  logic [SLOT_BITS-1:0]  sent_slot,
  input  logic [1:0]            sent_opcode,
  input  logic [3:0]            sent_retry,

  // completion lookup and finish
  input  logic                  lookup_valid,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  output logic                  lookup_live,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [SLOT_BITS-1:0]  lookup_slot,
  input  logic                  finish_valid,
  input  logic [TAG_BITS-1:0]   finish_tag,

  // scanner row read
  input  logic                  scan_read,
  input  logic [TAG_BITS-1:0]   scan_tag,
  output logic                  scan_live,
  output logic                  scan_quarantined,
  output logic                  scan_held,
  output logic                  scan_sent,
  output logic [ENTRY_BITS-1:0] scan_entry,
  output logic [SLOT_BITS-1:0]  scan_slot,
  output logic [1:0]            scan_opcode,
  output logic [3:0]            scan_retry,
  output logic [15:0]           scan_stamp,

  // scanner decision
  input  logic                  action_valid,
  input  logic [TAG_BITS-1:0]   action_tag,
  input  logic                  action_expire,
  output logic                  action_taken,

  // timer and status
  output logic [15:0]           tick,
  output logic [7:0]            tags_busy,
  output logic                  reset_quarantine
);

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TAG_FREE        = 2'd0;
  localparam logic [1:0] TAG_LIVE        = 2'd1;
  localparam logic [1:0] TAG_QUARANTINED = 2'd2;
  localparam logic [1:0] TAG_HELD        = 2'd3;

  localparam int ROW_SLOT_LSB   = 0;
  localparam int ROW_ENTRY_LSB  = 8;
  localparam int ROW_RETRY_LSB  = 15;
  localparam int ROW_OPCODE_LSB = 19;
  localparam int ROW_STAMP_LSB  = 21;

  // ---------------------------------------------------------------------------
  // Tick and reset quarantine timer
  // ---------------------------------------------------------------------------

  logic [7:0]  prescale;
  logic [15:0] tick_count;
  logic        quarantine_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale   <= '0;
      tick_count <= '0;
    end else begin
      prescale <= prescale + 8'd1;
      if (prescale == 8'hFF)
        tick_count <= tick_count + 16'd1;
    end
  end

  // The counter reaches RESET_QUARANTINE_TICKS exactly once after reset, so one flag is enough.
  always_ff @(posedge clk) begin
    if (reset)
      quarantine_active <= 1'b1;
    else if (tick_count == 16'(RESET_QUARANTINE_TICKS))
      quarantine_active <= 1'b0;
  end

  assign tick             = tick_count;
  assign reset_quarantine = quarantine_active;

  // ---------------------------------------------------------------------------
  // Tag states
  // ---------------------------------------------------------------------------

  logic [1:0] state [TAGS];
  logic       sent  [TAGS];

  logic                row_write;
  logic [TAG_BITS-1:0] row_write_tag;
  logic                lookup_hit_action;
  logic [1:0]          action_state;

  assign action_state      = state[action_tag];
  assign lookup_hit_action = lookup_valid && (lookup_tag == action_tag);

  // A completion in the same cycle wins over the scanner.
  always_comb begin
    if (action_expire)
      action_taken = action_valid && (action_state == TAG_LIVE) && !lookup_hit_action;
    else
      action_taken = action_valid && (action_state == TAG_QUARANTINED || action_state == TAG_HELD);
  end

  for (genvar index = 0; index < TAGS; index++) begin : g_state
    always_ff @(posedge clk) begin
      if (reset) begin
        state[index] <= TAG_FREE;
        sent[index]  <= 1'b0;
      end else begin
        if (alloc_valid && alloc_tag == TAG_BITS'(index))
          state[index] <= TAG_LIVE;
        else if (lookup_valid && lookup_tag == TAG_BITS'(index) && state[index] == TAG_LIVE)
          state[index] <= TAG_HELD;
        else if (finish_valid && finish_tag == TAG_BITS'(index))
          state[index] <= TAG_FREE;
        else if (action_taken && action_tag == TAG_BITS'(index))
          state[index] <= action_expire ? TAG_QUARANTINED : TAG_FREE;

        if (alloc_valid && alloc_tag == TAG_BITS'(index))
          sent[index] <= 1'b0;
        else if (row_write && row_write_tag == TAG_BITS'(index))
          sent[index] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  // Lowest free tag, found by a balanced tree to keep the depth at seven mux levels.
  logic [TAGS-1:0]     free_tags;
  logic                level_valid [8][TAGS];
  logic [TAG_BITS-1:0] level_index [8][TAGS];
  logic                pick_valid;
  logic [TAG_BITS-1:0] pick_tag;

  always_comb begin
    for (int index = 0; index < TAGS; index++) begin
      free_tags[index]      = (state[index] == TAG_FREE);
      level_valid[0][index] = free_tags[index];
      level_index[0][index] = TAG_BITS'(index);
    end
    for (int level = 1; level < 8; level++) begin
      for (int index = 0; index < TAGS; index++) begin
        level_valid[level][index] = 1'b0;
        level_index[level][index] = '0;
      end
      for (int index = 0; index < (TAGS >> level); index++) begin
        level_valid[level][index] = level_valid[level-1][2*index] || level_valid[level-1][2*index+1];
        level_index[level][index] = level_valid[level-1][2*index] ? level_index[level-1][2*index]
                                                                 : level_index[level-1][2*index+1];
      end
    end
  end

  // The pick is one cycle behind the states. Allocations come only on even cycles, so the odd
  // cycle between them refreshes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_tag   <= '0;
    end else begin
      pick_valid <= level_valid[7][0];
      pick_tag   <= level_index[7][0];
    end
  end

  assign alloc_ready = pick_valid && !quarantine_active;
  assign alloc_tag   = pick_tag;

  // ---------------------------------------------------------------------------
  // Busy count
  // ---------------------------------------------------------------------------

  logic [7:0] busy_count;
  logic       scanner_frees;

  assign scanner_frees = action_taken && !action_expire;

  always_ff @(posedge clk) begin
    if (reset)
      busy_count <= '0;
    else
      busy_count <= busy_count + 8'(alloc_valid) - 8'(finish_valid) - 8'(scanner_frees);
  end

  assign tags_busy = busy_count;

  // ---------------------------------------------------------------------------
  // Entry and slot of every tag
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] tag_entry [TAGS];
  logic [SLOT_BITS-1:0]  tag_slot  [TAGS];

  for (genvar index = 0; index < TAGS; index++) begin : g_row
    logic                  row_clock;
    logic [ENTRY_BITS-1:0] row_entry;
    logic [SLOT_BITS-1:0]  row_slot;

    aob_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (alloc_valid && alloc_tag == TAG_BITS'(index)),
      .test_enable (scan_enable || reset),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_entry <= alloc_entry;
      row_slot  <= alloc_slot;
    end

    assign tag_entry[index] = row_entry;
    assign tag_slot[index]  = row_slot;
  end

  assign lookup_live  = (state[lookup_tag] == TAG_LIVE);
  assign lookup_entry = tag_entry[lookup_tag];
  assign lookup_slot  = tag_slot[lookup_tag];

  // ---------------------------------------------------------------------------
  // Tag row memory
  // ---------------------------------------------------------------------------

  // An accepted TLP is held until the next even cycle, the only cycle with a write port.
  logic                  pending_valid;
  logic [TAG_BITS-1:0]   pending_tag;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [SLOT_BITS-1:0]  pending_slot;
  logic [1:0]            pending_opcode;
  logic [3:0]            pending_retry;

  assign row_write     = pending_valid && !phase;
  assign row_write_tag = pending_tag;

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (sent_valid)
      pending_valid <= 1'b1;
    else if (row_write)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (sent_valid) begin
      pending_tag    <= sent_tag;
      pending_entry  <= sent_entry;
      pending_slot   <= sent_slot;
      pending_opcode <= sent_opcode;
      pending_retry  <= sent_retry;
    end
  end

  logic [63:0] write_row;
  logic [63:0] read_row;
  logic        memory_read;

  assign memory_read = scan_read;

  always_comb begin
    write_row                                  = '0;
    write_row[ROW_SLOT_LSB   +: SLOT_BITS]     = pending_slot;
    write_row[ROW_ENTRY_LSB  +: ENTRY_BITS]    = pending_entry;
    write_row[ROW_RETRY_LSB  +: 4]             = pending_retry;
    write_row[ROW_OPCODE_LSB +: 2]             = pending_opcode;
    write_row[ROW_STAMP_LSB  +: 16]            = tick_count;
  end

  aob_sram_128x64 u_tag_store (
    .clk        (clk),
    .enable     (row_write || memory_read),
    .write      (row_write),
    .address    (row_write ? pending_tag : scan_tag),
    .write_data (write_row),
    .read_data  (read_row)
  );

  // ---------------------------------------------------------------------------
  // Scanner row register
  // ---------------------------------------------------------------------------

  // State and sent flag are sampled in the cycle the row arrives, so they describe the same
  // allocation as the row.
  logic                read_pending;
  logic [TAG_BITS-1:0] read_tag;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= memory_read;
  end

  always_ff @(posedge clk) begin
    if (memory_read)
      read_tag <= scan_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_live        <= 1'b0;
      scan_quarantined <= 1'b0;
      scan_held        <= 1'b0;
      scan_sent        <= 1'b0;
    end else if (read_pending) begin
      scan_live        <= (state[read_tag] == TAG_LIVE);
      scan_quarantined <= (state[read_tag] == TAG_QUARANTINED);
      scan_held        <= (state[read_tag] == TAG_HELD);
      scan_sent        <= sent[read_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      scan_slot   <= read_row[ROW_SLOT_LSB   +: SLOT_BITS];
      scan_entry  <= read_row[ROW_ENTRY_LSB  +: ENTRY_BITS];
      scan_retry  <= read_row[ROW_RETRY_LSB  +: 4];
      scan_opcode <= read_row[ROW_OPCODE_LSB +: 2];
      scan_stamp  <= read_row[ROW_STAMP_LSB  +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  alloc_of_free_tag : assert property (@(posedge clk) disable iff (reset)
    !alloc_valid || state[alloc_tag] == TAG_FREE);

  alloc_on_even_cycle : assert property (@(posedge clk) disable iff (reset)
    !alloc_valid || !phase);

  finish_of_held_tag : assert property (@(posedge clk) disable iff (reset)
    !finish_valid || state[finish_tag] == TAG_HELD);

  finish_and_scanner_apart : assert property (@(posedge clk) disable iff (reset)
    !(finish_valid && action_valid));

  read_on_odd_cycle : assert property (@(posedge clk) disable iff (reset)
    !scan_read || phase);

  write_port_free : assert property (@(posedge clk) disable iff (reset)
    !(sent_valid && pending_valid && !row_write));

endmodule
