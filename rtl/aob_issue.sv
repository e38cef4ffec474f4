// -----------------------------------------------------------------------------
// aob_issue.sv
// Issue choice, credit check and AtomicOp TLP build
// -----------------------------------------------------------------------------

module aob_issue
  import aob_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  phase,
  input  logic                  scan_enable,

  // new request without predecessor
  input  logic                  new_valid,
  input  logic [ENTRY_BITS-1:0] new_entry,
  input  logic [SLOT_BITS-1:0]  new_slot,
  input  logic [1:0]            new_opcode,
  input  logic [63:0]           new_address,
  input  logic [127:0]          new_operands,

  // promotion
  input  logic                  promote_valid,
  input  logic [ENTRY_BITS-1:0] promote_entry,
  input  logic [SLOT_BITS-1:0]  promote_slot,
  input  logic [1:0]            promote_opcode,

  // replay queue head
  input  logic                  replay_valid,
  input  logic [ENTRY_BITS-1:0] replay_entry,
  input  logic [SLOT_BITS-1:0]  replay_slot,
  input  logic [1:0]            replay_opcode,
  input  logic [3:0]            replay_retry,
  output logic                  replay_take,

  // request store read
  output logic                  issue_read,
  output logic [SLOT_BITS-1:0]  issue_read_slot,
  input  logic [63:0]           issue_read_address,
  input  logic [127:0]          issue_read_operands,

  // tag allocation
  input  logic                  alloc_ready,
  input  logic [TAG_BITS-1:0]   alloc_tag,
  output logic                  alloc_valid,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  output logic [SLOT_BITS-1:0]  alloc_slot,

  // accepted TLP
  output logic                  sent_valid,
  output logic [TAG_BITS-1:0]   sent_tag,
  output logic [ENTRY_BITS-1:0] sent_entry,
  output logic [SLOT_BITS-1:0]  sent_slot,
  output logic [1:0]            sent_opcode,
  output logic [3:0]            sent_retry,

  // PCIe controller
  output logic                  pcie_tx_valid,
  input  logic                  pcie_tx_ready,
  output logic [255:0]          pcie_tx_data,
  input  logic [7:0]            pcie_np_hdr_credit,

  // events
  output logic                  ev_tlp_accepted,
  output logic                  ev_replay
);

  // Every entry waits in the queue at most once at a time, so 128 rows never overflow.
  localparam int QUEUE_ROWS = 128;
  localparam int QUEUE_BITS = 7;

  localparam logic signed [9:0] CREDIT_RESERVE = 10'sd0;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            opcode;
  } request_t;

  logic     decide;
  logic     fast_go;
  logic     read_go;
  logic     go;
  logic     tx_valid;
  logic     credit_ok;
  logic     queue_empty;
  request_t queue_head_row;

  // ---------------------------------------------------------------------------
  // Non-posted credit check
  // ---------------------------------------------------------------------------

  // A TLP counts from its decision until two cycles after its acceptance. The credit input is
  // registered, so that window ends exactly when the count has reached the compare.
  logic [7:0]         credit;
  logic [8:0]         in_flight;
  logic               accepted;
  logic               accepted_late;
  logic signed [9:0]  available;

  assign accepted  = tx_valid && pcie_tx_ready;
  assign available = $signed({2'b00, credit}) - $signed({1'b0, in_flight});

  always_ff @(posedge clk) begin
    if (reset) begin
      credit        <= '0;
      in_flight     <= '0;
      sent_valid    <= 1'b0;
      accepted_late <= 1'b0;
      credit_ok     <= 1'b0;
    end else begin
      credit        <= pcie_np_hdr_credit;
      in_flight     <= in_flight + 9'(go) - 9'(accepted_late);
      sent_valid    <= accepted;
      accepted_late <= sent_valid;
      credit_ok     <= go ? (available > CREDIT_RESERVE + 10'sd1) : (available > CREDIT_RESERVE);
    end
  end

  assign ev_tlp_accepted = sent_valid;

  // ---------------------------------------------------------------------------
  // Waiting queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  new_push;
  logic                  first_push;
  logic                  second_push;
  logic                  pop;
  logic [QUEUE_ROWS-1:0] tail_select;
  logic [QUEUE_ROWS-1:0] head_select;
  request_t              new_row;
  request_t              promote_row;
  request_t              first_row;
  request_t              bank_row [2];
  request_t              queue_row [QUEUE_ROWS];

  // pushes
  assign new_row     = {new_entry, new_slot, new_opcode};
  assign promote_row = {promote_entry, promote_slot, promote_opcode};

  assign new_push    = new_valid && !fast_go;
  assign first_push  = new_push || promote_valid;
  assign second_push = new_push && promote_valid;
  assign first_row   = new_push ? new_row : promote_row;
  assign queue_empty = (queue_count == '0);

  // A double push fills two neighbouring rows, one in each bank, so the data is steered once
  // per bank rather than once per row.
  assign bank_row[0] = queue_tail[0] ? promote_row : first_row;
  assign bank_row[1] = queue_tail[0] ? first_row : promote_row;

  // pointers
  // The head pointer is kept one-hot, because its select drives every row of the head read and
  // a decoder there would sit in front of the request store address.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= QUEUE_ROWS'(1);
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pop)
        head_select <= {head_select[QUEUE_ROWS-2:0], head_select[QUEUE_ROWS-1]};
      queue_tail  <= queue_tail + QUEUE_BITS'(first_push) + QUEUE_BITS'(second_push);
      queue_count <= queue_count + (QUEUE_BITS+1)'(first_push) + (QUEUE_BITS+1)'(second_push)
                     - (QUEUE_BITS+1)'(pop);
    end
  end

  // rows
  always_comb begin
    for (int index = 0; index < QUEUE_ROWS; index++)
      tail_select[index] = (queue_tail == QUEUE_BITS'(index));
  end

  for (genvar index = 0; index < QUEUE_ROWS; index++) begin : g_queue
    logic     row_clock;
    request_t row;

    aob_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((first_push && tail_select[index])
                    || (second_push && tail_select[(index + QUEUE_ROWS - 1) % QUEUE_ROWS])),
      .test_enable (scan_enable || reset),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock)
      row <= bank_row[index % 2];

    assign queue_row[index] = row;
  end

  // The head row is read as an AND-OR of the head select, which maps onto AO cells.
  always_comb begin
    queue_head_row = '0;
    for (int index = 0; index < QUEUE_ROWS; index++)
      queue_head_row = queue_head_row | (queue_row[index] & {$bits(request_t){head_select[index]}});
  end

  // ---------------------------------------------------------------------------
  // Request store read
  // ---------------------------------------------------------------------------

  // The read is made on the odd cycle before a possible decision and is simply repeated when
  // the decision does not happen. Replays go first.
  logic read_pending;
  logic read_replay;

  assign issue_read      = phase && (!queue_empty || replay_valid) && credit_ok && alloc_ready;
  assign issue_read_slot = replay_valid ? replay_slot : queue_head_row.slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_replay  <= 1'b0;
    end else begin
      read_pending <= issue_read;
      read_replay  <= replay_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue choice
  // ---------------------------------------------------------------------------

  // Decisions are made on even cycles only. A new request takes the fast path from the match
  // registers only when nothing older is waiting.
  request_t      chosen;
  logic [3:0]    chosen_retry;
  logic [63:0]   chosen_address;
  logic [127:0]  chosen_operands;

  assign decide  = !phase && !tx_valid && credit_ok && alloc_ready;
  assign read_go = decide && read_pending;
  assign fast_go = decide && new_valid && queue_empty && !replay_valid;
  assign go      = read_go || fast_go;

  // source of the TLP
  assign pop         = read_go && !read_replay;
  assign replay_take = read_go && read_replay;

  always_comb begin
    if (fast_go) begin
      chosen          = new_row;
      chosen_retry    = 4'd0;
      chosen_address  = new_address;
      chosen_operands = new_operands;
    end else begin
      chosen          = read_replay ? {replay_entry, replay_slot, replay_opcode}
                                    : queue_head_row;
      chosen_retry    = read_replay ? replay_retry : 4'd0;
      chosen_address  = issue_read_address;
      chosen_operands = issue_read_operands;
    end
  end

  assign alloc_valid = go;
  assign alloc_entry = chosen.entry;
  assign alloc_slot  = chosen.slot;

  always_ff @(posedge clk) begin
    if (reset)
      ev_replay <= 1'b0;
    else
      ev_replay <= replay_take;
  end

  // ---------------------------------------------------------------------------
  // TLP register
  // ---------------------------------------------------------------------------

  // Opcode 3 is sent as CAS, and operand 1 is sent as zero unless the request is a CAS.
  logic                  tx_clock;
  logic [63:3]           tx_address;
  logic [63:0]           tx_operand0;
  logic [63:0]           tx_operand1;
  logic [TAG_BITS-1:0]   tx_tag;
  logic [1:0]            tx_opcode;
  logic [ENTRY_BITS-1:0] tx_entry;
  logic [SLOT_BITS-1:0]  tx_slot;
  logic [3:0]            tx_retry;

  // valid until accepted
  always_ff @(posedge clk) begin
    if (reset)
      tx_valid <= 1'b0;
    else if (go)
      tx_valid <= 1'b1;
    else if (pcie_tx_ready)
      tx_valid <= 1'b0;
  end

  aob_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_enable || reset),
    .gated_clk   (tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    tx_address  <= chosen_address[63:3];
    tx_operand0 <= chosen_operands[63:0];
    tx_operand1 <= chosen.opcode[1] ? chosen_operands[127:64] : 64'd0;
    tx_tag      <= alloc_tag;
    tx_opcode   <= chosen.opcode[1] ? OP_CAS : chosen.opcode;
    tx_entry    <= chosen.entry;
    tx_slot     <= chosen.slot;
    tx_retry    <= chosen_retry;
  end

  // TLP fields
  always_comb begin
    pcie_tx_data                              = '0;
    pcie_tx_data[TLP_ADDRESS_LSB + 3 +: 61]   = tx_address;
    pcie_tx_data[TLP_OPERAND0_LSB +: 64]      = tx_operand0;
    pcie_tx_data[TLP_OPERAND1_LSB +: 64]      = tx_operand1;
    pcie_tx_data[TLP_TAG_LSB +: TAG_BITS]     = tx_tag;
    pcie_tx_data[TLP_OPCODE_LSB +: 2]         = tx_opcode;
  end

  assign pcie_tx_valid = tx_valid;

  // The TLP register holds until the cycle after acceptance, so the tag row is taken from it.
  assign sent_tag    = tx_tag;
  assign sent_entry  = tx_entry;
  assign sent_slot   = tx_slot;
  assign sent_opcode = tx_opcode;
  assign sent_retry  = tx_retry;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      queue_not_full         : assert (32'(queue_count) + 32'(first_push) + 32'(second_push) <= QUEUE_ROWS);
      head_select_one_hot    : assert ((head_select & (head_select - 1'b1)) == '0);
      decision_on_even_cycle : assert (!go || !phase);
    end
  end

endmodule
