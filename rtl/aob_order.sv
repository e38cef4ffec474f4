// -----------------------------------------------------------------------------
// aob_order.sv
// Per-stream order queues, result store and responses
// -----------------------------------------------------------------------------

module aob_order
  import aob_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         phase,
  input  logic         scan_enable,
  output logic [63:0]  stream_room,
  input  logic         reserve_valid,
  input  logic [5:0]   reserve_stream,
  input  logic         push_valid,
  input  logic [5:0]   push_stream,
  input  logic [7:0]   push_slot,
  input  logic         done_valid,
  input  logic [7:0]   done_slot,
  input  logic [1:0]   done_status,
  input  logic [63:0]  done_value,
  output logic         meta_read,
  output logic [7:0]   meta_read_slot,
  input  logic [31:0]  meta_read_data,
  output logic         tp_rsp0_valid,
  input  logic         tp_rsp0_ready,
  output logic [127:0] tp_rsp0_data,
  output logic         tp_rsp1_valid,
  input  logic         tp_rsp1_ready,
  output logic [127:0] tp_rsp1_data,
  output logic         slot_free_valid,
  output logic [7:0]   slot_free_slot,
  output logic [1:0]   ev_response_accepted
);

  localparam int BANKS        = 4;
  localparam int PIPES        = 2;
  localparam int PIPE_STREAMS = STREAMS / PIPES;
  localparam int GROUP_SLOTS  = 16;
  localparam int GROUPS       = SLOTS / GROUP_SLOTS;

  // ---------------------------------------------------------------- round-robin pick
  // Returns the first requester after the last winner, wrapping around.
  function automatic logic [5:0] round_robin(input logic [63:0] request, input logic [5:0] last);
    logic [63:0] above;
    logic [63:0] masked;
    round_robin = '0;
    above = ~((64'd2 << last) - 64'd1);
    masked = request & above;
    if (masked == '0) begin
      masked = request;
    end
    for (int index = 63; index >= 0; index--) begin
      if (masked[index]) begin
        round_robin = 6'(index);
      end
    end
  endfunction

  // ---------------------------------------------------------------- declarations
  logic [4:0]         reserved_count [STREAMS];
  logic [4:0]         write_pointer  [STREAMS];
  logic [4:0]         read_pointer   [STREAMS];
  logic [7:0]         head_slot      [STREAMS];
  logic [STREAMS-1:0] head_valid;
  logic [STREAMS-1:0] head_done;

  logic [STREAMS-1:0] queue_empty;
  logic [STREAMS-1:0] done_match;
  logic [STREAMS-1:0] head_ready;
  logic [STREAMS-1:0] refill_in_flight;
  logic [STREAMS-1:0] refill_need;
  logic [STREAMS-1:0] head_load;
  logic [STREAMS-1:0] head_from_refill;
  logic [STREAMS-1:0] head_take;
  logic [STREAMS-1:0] response_pop;

  logic [1:0]       slot_state [SLOTS];
  logic [SLOTS-1:0] slot_done;

  logic       push_direct;
  logic       push_queue;
  logic [7:0] push_row;

  logic       refill_pick_valid;
  logic [5:0] refill_pick;
  logic [5:0] refill_last;
  logic       refill_read;
  logic [5:0] refill_read_stream;
  logic [7:0] refill_read_row;
  logic       refill_data_valid;
  logic [5:0] refill_data_stream;
  logic       refill_valid;
  logic [5:0] refill_stream;
  logic [7:0] refill_slot;
  logic       refill_done;
  logic [7:0] head_write_slot;

  logic        bank_enable     [BANKS];
  logic        bank_write      [BANKS];
  logic [7:0]  bank_address    [BANKS];
  logic [31:0] bank_read_data  [BANKS];
  logic [31:0] bank_write_data;

  logic [PIPES-1:0] choice_free;
  logic [PIPES-1:0] choice_valid;
  logic [4:0]       choice_index [PIPES];
  logic [4:0]       choice_last  [PIPES];
  logic [PIPES-1:0] pending_valid;
  logic [7:0]       pending_slot [PIPES];
  logic [PIPES-1:0] pending_loading;

  logic [PIPES-1:0] read_preferred;
  logic [PIPES-1:0] read_pool;
  logic             read_issue;
  logic             read_select;
  logic             read_turn;
  logic             read_valid;
  logic             read_pipe;
  logic [7:0]       read_slot;

  logic        result_enable;
  logic [7:0]  result_address;
  logic [63:0] result_read_data;

  logic [1:0]       beat_state;
  logic [88:0]      beat;
  logic [PIPES-1:0] out_valid;
  logic [88:0]      out_beat [PIPES];
  logic [7:0]       out_slot [PIPES];
  logic [PIPES-1:0] out_ready;
  logic [PIPES-1:0] accept;

  logic       held_valid;
  logic [7:0] held_slot;

  // ---------------------------------------------------------------- stream room
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_room
    assign stream_room[stream] = !reserved_count[stream][4];
  end

  // ---------------------------------------------------------------- head status per stream
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_head_status
    assign queue_empty[stream] = write_pointer[stream] == read_pointer[stream];
    assign done_match[stream]  = done_valid && head_valid[stream] && head_slot[stream] == done_slot;
    assign head_ready[stream]  = head_valid[stream] && head_done[stream];

    // A stream whose row is on its way from the bank still shows an empty head.
    assign refill_in_flight[stream] = refill_data_valid && refill_data_stream == 6'(stream);
  end

  // The need for a refill is registered on the odd cycle before the pick, so
  // the pointer compare stays off the pick path. The streams read and landing
  // in that cycle still show an empty head and are left out. A head taken in
  // the odd cycle is refilled one pick later.
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_need <= '0;
    end else begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        refill_need[stream] <= !head_valid[stream] && !queue_empty[stream]
                            && !(refill_read && refill_read_stream == 6'(stream))
                            && !(refill_valid && refill_stream == 6'(stream));
      end
    end
  end

  // ---------------------------------------------------------------- push
  // A push into an empty stream goes straight to the head register, unless
  // the stream still waits for a row read from its bank. It is queued behind
  // that row then, to keep the stream in order.
  assign push_direct = push_valid && !head_valid[push_stream] && queue_empty[push_stream]
                    && !refill_in_flight[push_stream];
  assign push_queue  = push_valid && !push_direct;
  assign push_row    = {push_stream[3:0], write_pointer[push_stream][3:0]};

  // ---------------------------------------------------------------- refill pipeline
  // The stream is picked on an even cycle and its row registered, the bank is
  // read on the odd cycle, and the read data is registered before it lands in
  // the head register on the next odd cycle. The macro address and the head
  // registers therefore see no pick or lookup logic.
  assign refill_pick_valid = !phase && refill_need != '0;
  assign refill_pick       = round_robin(refill_need, refill_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_read       <= 1'b0;
      refill_data_valid <= 1'b0;
      refill_valid      <= 1'b0;
      refill_last       <= '0;
    end else begin
      refill_read       <= refill_pick_valid;
      refill_data_valid <= refill_read;
      refill_valid      <= refill_data_valid;
      if (refill_pick_valid) begin
        refill_last <= refill_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_pick_valid) begin
      refill_read_stream <= refill_pick;
      refill_read_row    <= {refill_pick[3:0], read_pointer[refill_pick][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (refill_read) begin
      refill_data_stream <= refill_read_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_data_valid) begin
      refill_stream <= refill_data_stream;
      refill_slot   <= bank_read_data[refill_data_stream[5:4]][7:0];
    end
  end

  // ---------------------------------------------------------------- queue banks
  // Bank k holds the streams whose {pipe, stream[4]} equals k, 16 rows each.
  assign bank_write_data = {24'd0, push_slot};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic push_here;
    logic refill_here;

    assign push_here          = push_queue && push_stream[5:4] == 2'(bank);
    assign refill_here        = refill_read && refill_read_stream[5:4] == 2'(bank);
    assign bank_enable[bank]  = push_here || refill_here;
    assign bank_write[bank]   = push_here;
    assign bank_address[bank] = phase ? refill_read_row : push_row;
  end

  aob_sram_256x32 u_queue_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  aob_sram_256x32 u_queue_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  aob_sram_256x32 u_queue_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  aob_sram_256x32 u_queue_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  // ---------------------------------------------------------------- refill landing
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_done
    assign slot_done[slot] = slot_state[slot] != 2'd0;
  end

  // Refills land on odd cycles and completions arrive on even ones, so the
  // state array already holds any completion of the landing slot.
  assign refill_done     = slot_done[refill_slot];
  assign head_write_slot = refill_valid ? refill_slot : push_slot;

  // ---------------------------------------------------------------- response choice
  // Heads already marked done go first, in round-robin order. Otherwise the
  // head completed in this cycle is taken, and its slot is the done slot
  // itself, so the completion reaches the pending register without the
  // head-slot multiplexer.
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_choice
    logic [PIPE_STREAMS-1:0] ready;
    logic [PIPE_STREAMS-1:0] matched;
    logic                    ready_any;
    logic [4:0]              ready_index;
    logic [4:0]              matched_index;
    logic [PIPE_STREAMS-1:0] take;

    assign ready         = head_ready[pipe*PIPE_STREAMS +: PIPE_STREAMS];
    assign matched       = done_match[pipe*PIPE_STREAMS +: PIPE_STREAMS];
    assign ready_any     = ready != '0;
    assign ready_index   = 5'(round_robin({32'd0, ready}, {1'b0, choice_last[pipe]}));

    // At most one head holds the done slot.
    always_comb begin
      matched_index = '0;
      for (int member = 0; member < PIPE_STREAMS; member++) begin
        matched_index = matched_index | (5'(member) & {5{matched[member]}});
      end
    end

    assign choice_free[pipe]  = !pending_valid[pipe] || pending_loading[pipe];
    assign choice_valid[pipe] = choice_free[pipe] && (ready_any || matched != '0);
    assign choice_index[pipe] = ready_any ? ready_index : matched_index;

    for (genvar member = 0; member < PIPE_STREAMS; member++) begin : g_take
      assign take[member] = ready_any ? ready_index == 5'(member) : matched[member];
    end

    assign head_take[pipe*PIPE_STREAMS +: PIPE_STREAMS] = take & {PIPE_STREAMS{choice_valid[pipe]}};

    always_ff @(posedge clk) begin
      if (reset) begin
        choice_last[pipe]   <= '0;
        pending_valid[pipe] <= 1'b0;
      end else if (choice_valid[pipe]) begin
        choice_last[pipe]   <= choice_index[pipe];
        pending_valid[pipe] <= 1'b1;
      end else if (pending_loading[pipe]) begin
        pending_valid[pipe] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (choice_valid[pipe]) begin
        pending_slot[pipe] <= ready_any ? head_slot[pipe * PIPE_STREAMS + int'(ready_index)] : done_slot;
      end
    end
  end

  // ---------------------------------------------------------------- head registers
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_head
    logic       gated_clk;
    logic [7:0] slot_register;

    assign head_from_refill[stream] = refill_valid && refill_stream == 6'(stream);
    assign head_load[stream]        = head_from_refill[stream] || (push_direct && push_stream == 6'(stream));

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[stream] <= 1'b0;
      end else if (head_load[stream]) begin
        head_valid[stream] <= 1'b1;
      end else if (head_take[stream]) begin
        head_valid[stream] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (head_from_refill[stream]) begin
        head_done[stream] <= refill_done;
      end else if (head_load[stream]) begin
        head_done[stream] <= 1'b0;
      end else if (done_match[stream]) begin
        head_done[stream] <= 1'b1;
      end
    end

    aob_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[stream]),
      .test_enable (scan_enable || reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_register <= head_write_slot;
    end

    assign head_slot[stream] = slot_register;
  end

  // ---------------------------------------------------------------- counts and pointers
  // A count is lowered in the cycle after the response is accepted, from the
  // registered acceptance, because tp_rsp ready arrives late in the cycle. The
  // output register still holds the accepted beat in that cycle.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_count
    logic reserve_hit;
    logic push_hit;
    logic refill_hit;

    assign reserve_hit          = reserve_valid && reserve_stream == 6'(stream);
    assign push_hit             = push_queue && push_stream == 6'(stream);
    assign refill_hit           = refill_read && refill_read_stream == 6'(stream);
    assign response_pop[stream] = ev_response_accepted[stream / PIPE_STREAMS]
                               && out_beat[stream / PIPE_STREAMS][84:80] == 5'(stream % PIPE_STREAMS);

    always_ff @(posedge clk) begin
      if (reset) begin
        reserved_count[stream] <= '0;
        write_pointer[stream]  <= '0;
        read_pointer[stream]   <= '0;
      end else begin
        reserved_count[stream] <= reserved_count[stream] + 5'(reserve_hit) - 5'(response_pop[stream]);
        write_pointer[stream]  <= write_pointer[stream] + 5'(push_hit);
        read_pointer[stream]   <= read_pointer[stream] + 5'(refill_hit);
      end
    end
  end

  // ---------------------------------------------------------------- response read
  // Meta and result are read on odd cycles for one pipe. A pipe whose output
  // register is empty goes first, and the pipes take turns otherwise.
  assign read_preferred = pending_valid & ~out_valid;
  assign read_pool      = read_preferred != '0 ? read_preferred : pending_valid;
  assign read_issue     = phase && read_pool != '0;
  assign read_select    = read_pool == 2'b11 ? read_turn : read_pool[1];
  assign read_slot      = pending_slot[read_select];

  assign meta_read      = read_issue;
  assign meta_read_slot = read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_turn  <= 1'b0;
    end else begin
      read_valid <= read_issue;
      if (read_issue) begin
        read_turn <= !read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pipe <= read_select;
    end
  end

  // ---------------------------------------------------------------- result store
  assign result_enable  = done_valid || read_issue;
  assign result_address = done_valid ? done_slot : read_slot;

  aob_sram_256x64 u_result_store (
    .clk        (clk),
    .enable     (result_enable),
    .write      (done_valid),
    .address    (result_address),
    .write_data (done_value),
    .read_data  (result_read_data)
  );

  // ---------------------------------------------------------------- slot state
  // Two bits per slot: zero while the slot waits, else the response status
  // plus one.
  for (genvar group = 0; group < GROUPS; group++) begin : g_slot_group
    logic       group_enable;
    logic       gated_clk;
    logic [1:0] state_register [GROUP_SLOTS];

    assign group_enable = (done_valid && done_slot[7:4] == 4'(group))
                       || (slot_free_valid && slot_free_slot[7:4] == 4'(group));

    aob_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_enable || reset),
      .gated_clk   (gated_clk)
    );

    for (genvar member = 0; member < GROUP_SLOTS; member++) begin : g_member
      localparam logic [7:0] SLOT = 8'(group * GROUP_SLOTS + member);

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          state_register[member] <= 2'd0;
        end else if (done_valid && done_slot == SLOT) begin
          state_register[member] <= done_status + 2'd1;
        end else if (slot_free_valid && slot_free_slot == SLOT) begin
          state_register[member] <= 2'd0;
        end
      end

      assign slot_state[SLOT] = state_register[member];
    end
  end

  // ---------------------------------------------------------------- response beat
  assign beat_state = slot_state[pending_slot[read_pipe]];
  assign beat       = {beat_state - 2'd1,
                       meta_read_data[META_OPCODE_LSB +: 2],
                       meta_read_data[META_STREAM_LSB +: 5],
                       meta_read_data[META_SEQUENCE_LSB +: 16],
                       result_read_data};

  assign out_ready = {tp_rsp1_ready, tp_rsp0_ready};
  assign accept    = out_valid & out_ready;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_output
    logic        gated_clk;
    logic [88:0] beat_register;
    logic [7:0]  slot_register;

    assign pending_loading[pipe] = read_valid && read_pipe == 1'(pipe) && !out_valid[pipe];

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[pipe] <= 1'b0;
      end else if (pending_loading[pipe]) begin
        out_valid[pipe] <= 1'b1;
      end else if (accept[pipe]) begin
        out_valid[pipe] <= 1'b0;
      end
    end

    aob_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (pending_loading[pipe]),
      .test_enable (scan_enable || reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_register <= beat;
      slot_register <= pending_slot[pipe];
    end

    assign out_beat[pipe] = beat_register;
    assign out_slot[pipe] = slot_register;
  end

  assign tp_rsp0_valid = out_valid[0];
  assign tp_rsp1_valid = out_valid[1];
  assign tp_rsp0_data  = {38'd0, out_beat[0][88:87], 1'b0, out_beat[0][86:0]};
  assign tp_rsp1_data  = {38'd0, out_beat[1][88:87], 1'b0, out_beat[1][86:0]};

  // ---------------------------------------------------------------- slot release
  // Both pipes can be accepted in one cycle, so the second slot waits one
  // cycle in the held register. The pipes cannot both be accepted again
  // before it drains, because at most one output loads per read.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free_valid      <= 1'b0;
      held_valid           <= 1'b0;
      ev_response_accepted <= '0;
    end else begin
      slot_free_valid      <= held_valid || accept != '0;
      held_valid           <= (held_valid && accept != '0) || accept == 2'b11;
      ev_response_accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      slot_free_slot <= held_slot;
    end else if (accept[0]) begin
      slot_free_slot <= out_slot[0];
    end else begin
      slot_free_slot <= out_slot[1];
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid && accept[0]) begin
      held_slot <= out_slot[0];
    end else begin
      held_slot <= out_slot[1];
    end
  end

  // ---------------------------------------------------------------- schedule checks
  always @(posedge clk) begin
    if (!reset) begin
      push_on_even:   assert (!push_valid || !phase);
      done_on_even:   assert (!done_valid || !phase);
      done_status_ok: assert (!done_valid || done_status != 2'd3);
      held_drains:    assert (!(held_valid && accept == 2'b11));
      refill_on_odd:  assert (!refill_valid || phase);
      push_has_room:  assert (!push_queue || write_pointer[push_stream] - read_pointer[push_stream] != 5'd16);
    end
  end

endmodule
