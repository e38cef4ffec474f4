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
  output logic                  reset_quarantine,
  input  logic                  end_quarantine
);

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
    else if (tick_count == 16'(RESET_QUARANTINE_TICKS) || end_quarantine)
      quarantine_active <= 1'b0;
  end

  assign tick             = tick_count;
  assign reset_quarantine = quarantine_active;

  // ---------------------------------------------------------------------------
  // Tag states
  // ---------------------------------------------------------------------------

  // Each tag is free, live, quarantined or held (completed, waiting for its replay decision).
  // The states are kept as one-hot flags, and free is the absence of all three.
  logic [TAGS-1:0] live;
  logic [TAGS-1:0] quarantined;
  logic [TAGS-1:0] held;
  logic [TAGS-1:0] sent;

  logic [TAGS-1:0]     alloc_select;
  logic [TAGS-1:0]     lookup_select;
  logic [TAGS-1:0]     finish_select;
  logic [TAGS-1:0]     action_select;
  logic [TAGS-1:0]     read_select;
  logic [TAGS-1:0]     write_select;
  logic                row_write;
  logic [TAG_BITS-1:0] row_write_tag;
  logic [TAG_BITS-1:0] read_tag;

  always_comb begin
    for (int index = 0; index < TAGS; index++) begin
      alloc_select[index]  = alloc_valid && alloc_tag == TAG_BITS'(index);
      lookup_select[index] = lookup_valid && lookup_tag == TAG_BITS'(index);
      finish_select[index] = finish_valid && finish_tag == TAG_BITS'(index);
      action_select[index] = action_tag == TAG_BITS'(index);
      read_select[index]   = read_tag == TAG_BITS'(index);
      write_select[index]  = row_write && row_write_tag == TAG_BITS'(index);
    end
  end

  // Scanner decisions come on even cycles and completion lookups on odd ones, so a completion
  // that beat the decision has already moved its tag out of live. A tag seen held by the scanner
  // finished earlier or stays held for its replay.
  logic action_live;
  logic action_waiting;

  assign action_live    = |(live & action_select);
  assign action_waiting = |((quarantined | held) & action_select);
  assign action_taken   = action_valid && (action_expire ? action_live : action_waiting);

  logic [TAGS-1:0] expire_select;
  logic [TAGS-1:0] release_select;
  logic [TAGS-1:0] complete_select;

  assign expire_select   = action_select & {TAGS{action_taken && action_expire}};
  assign release_select  = action_select & {TAGS{action_taken && !action_expire}};
  assign complete_select = lookup_select & live;

  always_ff @(posedge clk) begin
    if (reset) begin
      live        <= '0;
      quarantined <= '0;
      held        <= '0;
      sent        <= '0;
    end else begin
      live        <= (live & ~complete_select & ~expire_select) | alloc_select;
      quarantined <= (quarantined & ~release_select) | expire_select;
      held        <= (held & ~finish_select & ~release_select) | complete_select;
      sent        <= (sent & ~alloc_select) | write_select;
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
      free_tags[index]      = !(live[index] || quarantined[index] || held[index]);
      level_valid[0][index] = free_tags[index];
      level_index[0][index] = TAG_BITS'(index);
    end
    for (int level = 1; level < 8; level++) begin
      for (int index = 0; index < TAGS; index++) begin
        level_valid[level][index] = 1'b0;
        level_index[level][index] = '0;
      end
      for (int index = 0; index < TAGS / 2; index++) begin
        if (index < (TAGS >> level)) begin
          level_valid[level][index] = level_valid[level-1][2*index] || level_valid[level-1][2*index+1];
          level_index[level][index] = level_valid[level-1][2*index] ? level_index[level-1][2*index]
                                                                   : level_index[level-1][2*index+1];
        end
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

  // The count follows its events by one cycle, which only the STATUS register sees.
  logic [7:0] busy_count;
  logic       busy_alloc;
  logic       busy_finish;
  logic       busy_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_alloc  <= 1'b0;
      busy_finish <= 1'b0;
      busy_free   <= 1'b0;
      busy_count  <= '0;
    end else begin
      busy_alloc  <= alloc_valid;
      busy_finish <= finish_valid;
      busy_free   <= action_taken && !action_expire;
      busy_count  <= busy_count + 8'(busy_alloc) - 8'(busy_finish) - 8'(busy_free);
    end
  end

  assign tags_busy = busy_count;

  // ---------------------------------------------------------------------------
  // Entry and slot of every tag
  // ---------------------------------------------------------------------------

  // The row is written in the cycle after the allocation, from registers, because the entry and
  // slot arrive late from the issue choice and fan out to every row. The first lookup of the tag
  // comes after its TLP has left pcie_tx, so it never sees the old row.
  logic                  new_row_valid;
  logic [TAG_BITS-1:0]   new_row_tag;
  logic [ENTRY_BITS-1:0] new_row_entry;
  logic [SLOT_BITS-1:0]  new_row_slot;

  always_ff @(posedge clk) begin
    if (reset)
      new_row_valid <= 1'b0;
    else
      new_row_valid <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      new_row_tag   <= alloc_tag;
      new_row_entry <= alloc_entry;
      new_row_slot  <= alloc_slot;
    end
  end

  logic [ENTRY_BITS-1:0] tag_entry [TAGS];
  logic [SLOT_BITS-1:0]  tag_slot  [TAGS];

  for (genvar index = 0; index < TAGS; index++) begin : g_row
    logic                  row_clock;
    logic [ENTRY_BITS-1:0] row_entry;
    logic [SLOT_BITS-1:0]  row_slot;

    aob_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (new_row_valid && new_row_tag == TAG_BITS'(index)),
      .test_enable (scan_enable || reset),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_entry <= new_row_entry;
      row_slot  <= new_row_slot;
    end

    assign tag_entry[index] = row_entry;
    assign tag_slot[index]  = row_slot;
  end

  // Rows are read as an AND-OR of the decoded tag, which maps onto AO cells.
  always_comb begin
    lookup_entry = '0;
    lookup_slot  = '0;
    for (int index = 0; index < TAGS; index++) begin
      lookup_entry = lookup_entry | (tag_entry[index] & {ENTRY_BITS{lookup_select[index]}});
      lookup_slot  = lookup_slot | (tag_slot[index] & {SLOT_BITS{lookup_select[index]}});
    end
  end

  assign lookup_live = |(live & lookup_select);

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

  always_comb begin
    write_row                               = '0;
    write_row[ROW_SLOT_LSB   +: SLOT_BITS]  = pending_slot;
    write_row[ROW_ENTRY_LSB  +: ENTRY_BITS] = pending_entry;
    write_row[ROW_RETRY_LSB  +: 4]          = pending_retry;
    write_row[ROW_OPCODE_LSB +: 2]          = pending_opcode;
    write_row[ROW_STAMP_LSB  +: 16]         = tick_count;
  end

  aob_sram_128x64 u_tag_store (
    .clk        (clk),
    .enable     (row_write || scan_read),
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
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= scan_read;
  end

  always_ff @(posedge clk) begin
    if (scan_read)
      read_tag <= scan_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_live        <= 1'b0;
      scan_quarantined <= 1'b0;
      scan_held        <= 1'b0;
      scan_sent        <= 1'b0;
    end else if (read_pending) begin
      scan_live        <= |(live & read_select);
      scan_quarantined <= |(quarantined & read_select);
      scan_held        <= |(held & read_select);
      scan_sent        <= |(sent & read_select);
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

  always_ff @(posedge clk) begin
    if (!reset) begin
      alloc_of_free_tag        : assert (!(|(alloc_select & ~free_tags)));
      alloc_on_even_cycle      : assert (!alloc_valid || !phase);
      lookup_after_row_write   : assert (!(lookup_valid && new_row_valid && lookup_tag == new_row_tag));
      finish_of_held_tag       : assert (!(|(finish_select & ~held)));
      lookup_and_scanner_apart : assert (!(lookup_valid && action_valid));
      finish_and_release_apart : assert (!(|(finish_select & release_select)));
      read_on_odd_cycle        : assert (!scan_read || phase);
      write_port_free          : assert (!(sent_valid && pending_valid && !row_write));
    end
  end

endmodule
