// -----------------------------------------------------------------------------
// aob_match.sv
// Entry array, same-address match and allocator
// -----------------------------------------------------------------------------

module aob_match
  import aob_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   phase,
  input  logic                   scan_enable,

  // picked request from ingress
  input  logic                   pick_valid,
  input  logic [HASH_BITS-1:0]   pick_hash,
  input  logic [63:0]            pick_address,
  input  logic [127:0]           pick_operands,
  input  logic [1:0]             pick_opcode,
  input  logic [STREAM_BITS-1:0] pick_stream,
  input  logic [15:0]            pick_sequence,
  output logic                   entry_available,
  output logic                   slot_available,

  // request with no predecessor, I3
  output logic                   new_valid,
  output logic [ENTRY_BITS-1:0]  new_entry,
  output logic [SLOT_BITS-1:0]   new_slot,
  output logic [1:0]             new_opcode,
  output logic [63:0]            new_address,
  output logic [127:0]           new_operands,

  // promotion of a chained request
  output logic                   promote_valid,
  output logic [ENTRY_BITS-1:0]  promote_entry,
  output logic [SLOT_BITS-1:0]   promote_slot,
  output logic [1:0]             promote_opcode,

  // release from the host side
  input  logic                   release_valid,
  input  logic [ENTRY_BITS-1:0]  release_entry,

  // slot return from the order unit
  input  logic                   slot_free_valid,
  input  logic [SLOT_BITS-1:0]   slot_free_slot,

  // request store write, I3
  output logic                   store_write,
  output logic [SLOT_BITS-1:0]   store_slot,
  output logic [63:0]            store_address,
  output logic [127:0]           store_operands,
  output logic [31:0]            store_meta,

  // order-queue push, I3
  output logic                   push_valid,
  output logic [STREAM_BITS-1:0] push_stream,
  output logic [SLOT_BITS-1:0]   push_slot,

  // status
  output logic [7:0]             entries_in_use,
  output logic [8:0]             slots_in_use
);

  // Balanced tree rather than a priority chain, so both free-list encoders stay
  // at eight mux levels.
  function automatic logic [SLOT_BITS-1:0] first_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0]     found;
    logic [SLOT_BITS-1:0] index [SLOTS];
    found = bits;
    for (int j = 0; j < SLOTS; j++) begin
      index[j] = '0;
    end
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int j = 0; j < (SLOTS >> (level + 1)); j++) begin
        index[j] = found[2*j] ? index[2*j] : (index[2*j+1] | SLOT_BITS'(1 << level));
        found[j] = found[2*j] | found[2*j+1];
      end
    end
    first_set = index[0];
  endfunction

  // Reserved opcode 3 is issued as CAS
  function automatic logic [1:0] atomic_opcode(input logic [1:0] opcode);
    atomic_opcode = {opcode[1], opcode[0] & ~opcode[1]};
  endfunction

  logic gate_test;

  assign gate_test = scan_enable | reset;

  // ---------------------------------------------------------------------------
  // Entry array
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_linked;
  logic [HASH_BITS-1:0]  entry_hash [ENTRIES];
  logic [SLOT_BITS-1:0]  entry_slot [ENTRIES];
  logic [1:0]            entry_opcode [ENTRIES];
  logic [ENTRY_BITS-1:0] entry_successor [ENTRIES];

  logic [ENTRY_BITS-1:0] free_entry;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [ENTRIES-1:0]    allocating;
  logic [ENTRIES-1:0]    releasing;
  logic [ENTRIES-1:0]    hit;

  // An entry without a successor is the tail of its chain. A tail that is
  // released in the matching cycle does not hit, so nothing chains behind an
  // entry that will never promote it.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  allocate_clk;
    logic                  link_clk;
    logic [HASH_BITS-1:0]  hash;
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            opcode;
    logic [ENTRY_BITS-1:0] successor;

    assign allocating[i] = pick_valid & (free_entry == ENTRY_BITS'(i));
    assign releasing[i]  = release_valid & (release_entry == ENTRY_BITS'(i));
    assign hit[i]        = pick_valid & entry_valid[i] & ~entry_linked[i] & (entry_hash[i] == pick_hash) & ~releasing[i];

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (allocating[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (releasing[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocating[i]) begin
        entry_linked[i] <= 1'b0;
      end else if (hit[i]) begin
        entry_linked[i] <= 1'b1;
      end
    end

    aob_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocating[i]),
      .test_enable (gate_test),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      hash   <= pick_hash;
      slot   <= free_slot;
      opcode <= atomic_opcode(pick_opcode);
    end

    aob_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (hit[i]),
      .test_enable (gate_test),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      successor <= free_entry;
    end

    assign entry_hash[i]      = hash;
    assign entry_slot[i]      = slot;
    assign entry_opcode[i]    = opcode;
    assign entry_successor[i] = successor;
  end

  // ---------------------------------------------------------------------------
  // Match result, I2
  // ---------------------------------------------------------------------------

  logic                 any_hit;
  logic [SLOT_BITS-1:0] predecessor_slot;

  assign any_hit = |hit;

  always_comb begin
    predecessor_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      predecessor_slot = predecessor_slot | (entry_slot[i] & {SLOT_BITS{hit[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Entry and slot allocation
  // ---------------------------------------------------------------------------

  // Allocation happens only in I2 on odd cycles, and the free entry and slot are
  // encoded again in the even cycle that follows, after the allocation is in the
  // array. The slot free map is 1 for a free slot.
  logic [ENTRIES-1:0] entry_valid_next;
  logic [SLOTS-1:0]   slot_free_map;
  logic [SLOTS-1:0]   slot_free_next;
  logic [SLOTS-1:0]   slot_taking;
  logic [SLOTS-1:0]   slot_returning;

  assign entry_valid_next = (entry_valid | allocating) & ~releasing;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_taking[s]    = pick_valid & (free_slot == SLOT_BITS'(s));
    assign slot_returning[s] = slot_free_valid & (slot_free_slot == SLOT_BITS'(s));
  end

  assign slot_free_next = (slot_free_map & ~slot_taking) | slot_returning;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_map   <= '1;
      entry_available <= 1'b0;
      slot_available  <= 1'b0;
    end else begin
      slot_free_map   <= slot_free_next;
      entry_available <= ~&entry_valid_next;
      slot_available  <= |slot_free_next;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= ENTRY_BITS'(first_set(SLOTS'(~entry_valid)));
    free_slot  <= first_set(slot_free_map);
  end

  // ---------------------------------------------------------------------------
  // Stage registers, I3
  // ---------------------------------------------------------------------------

  logic                  i3_valid;
  logic                  i3_new;
  logic [ENTRY_BITS-1:0] i3_entry;
  logic [SLOT_BITS-1:0]  i3_slot;
  logic [SLOT_BITS-1:0]  i3_predecessor;
  logic                  stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      i3_valid <= 1'b0;
      i3_new   <= 1'b0;
    end else begin
      i3_valid <= pick_valid;
      i3_new   <= pick_valid & ~any_hit;
    end
  end

  aob_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (gate_test),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    i3_entry       <= free_entry;
    i3_slot        <= free_slot;
    i3_predecessor <= predecessor_slot;
  end

  // ---------------------------------------------------------------------------
  // New request, store write and order push
  // ---------------------------------------------------------------------------

  // The meta row of a request with no predecessor points at its own slot
  logic [SLOT_BITS-1:0] chain_slot;

  assign chain_slot = i3_new ? i3_slot : i3_predecessor;

  assign new_valid    = i3_new;
  assign new_entry    = i3_entry;
  assign new_slot     = i3_slot;
  assign new_opcode   = atomic_opcode(pick_opcode);
  assign new_address  = pick_address;
  assign new_operands = pick_operands;

  assign store_write    = i3_valid;
  assign store_slot     = i3_slot;
  assign store_address  = pick_address;
  assign store_operands = pick_operands;
  assign store_meta     = {chain_slot, pick_opcode, pick_sequence, pick_stream};

  assign push_valid  = i3_valid;
  assign push_stream = pick_stream;
  assign push_slot   = i3_slot;

  // ---------------------------------------------------------------------------
  // Release and promotion
  // ---------------------------------------------------------------------------

  // The successor is looked up in the release cycle and its slot and opcode one
  // cycle later, so no path reads the array twice in one cycle.
  logic                  promote_pending;
  logic [ENTRY_BITS-1:0] promote_candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      promote_pending <= 1'b0;
      promote_valid   <= 1'b0;
    end else begin
      promote_pending <= release_valid & entry_linked[release_entry];
      promote_valid   <= promote_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      promote_candidate <= entry_successor[release_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (promote_pending) begin
      promote_entry  <= promote_candidate;
      promote_slot   <= entry_slot[promote_candidate];
      promote_opcode <= entry_opcode[promote_candidate];
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_in_use <= '0;
    end else if (pick_valid & ~release_valid) begin
      entries_in_use <= entries_in_use + 8'd1;
    end else if (release_valid & ~pick_valid) begin
      entries_in_use <= entries_in_use - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_in_use <= '0;
    end else if (pick_valid & ~slot_free_valid) begin
      slots_in_use <= slots_in_use + 9'd1;
    end else if (slot_free_valid & ~pick_valid) begin
      slots_in_use <= slots_in_use - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      a_single_hit    : assert ((hit & (hit - 1'b1)) == '0);
      a_match_odd     : assert (~pick_valid | phase);
      a_store_even    : assert (~store_write | ~phase);
      a_entry_free    : assert (~pick_valid | ~entry_valid[free_entry] & (free_entry < ENTRY_BITS'(ENTRIES)));
      a_release_live  : assert (~release_valid | entry_valid[release_entry] & (release_entry < ENTRY_BITS'(ENTRIES)));
      a_slot_taken    : assert (~pick_valid | slot_free_map[free_slot]);
      a_slot_returned : assert (~slot_free_valid | ~slot_free_map[slot_free_slot]);
    end
  end

endmodule
