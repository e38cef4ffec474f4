// -----------------------------------------------------------------------------
// aob_ingress.sv
// Request port registers, arrival order and pick
// -----------------------------------------------------------------------------

module aob_ingress
  import aob_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   phase,
  input  logic                   scan_enable,

  // transport request pipes
  input  logic                   tp_req0_valid,
  output logic                   tp_req0_ready,
  input  logic [255:0]           tp_req0_data,
  input  logic                   tp_req1_valid,
  output logic                   tp_req1_ready,
  input  logic [255:0]           tp_req1_data,

  // order-queue rows
  input  logic [STREAMS-1:0]     stream_room,
  output logic                   reserve_valid,
  output logic [STREAM_BITS-1:0] reserve_stream,

  // free entry and slot
  input  logic                   entry_available,
  input  logic                   slot_available,

  // picked request, valid in I2 and held through I3
  output logic                   pick_valid,
  output logic [HASH_BITS-1:0]   pick_hash,
  output logic [63:0]            pick_address,
  output logic [127:0]           pick_operands,
  output logic [1:0]             pick_opcode,
  output logic [STREAM_BITS-1:0] pick_stream,
  output logic [15:0]            pick_sequence,

  // events
  output logic [1:0]             ev_request_accepted
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [1:0]           ready;
  logic [1:0]           accept;
  logic [1:0]           held;
  logic [1:0]           picked;
  logic [1:0]           staying;
  logic [255:0]         request_data [2];
  logic [63:3]          held_address [2];
  logic [63:0]          held_operand0 [2];
  logic [63:0]          held_operand1 [2];
  logic [1:0]           held_opcode [2];
  logic [4:0]           held_stream [2];
  logic [15:0]          held_sequence [2];
  logic [HASH_BITS-1:0] held_hash [2];
  logic [1:0]           room;
  logic                 gate_test;

  assign gate_test       = scan_enable | reset;
  assign request_data[0] = tp_req0_data;
  assign request_data[1] = tp_req1_data;
  assign accept[0]       = tp_req0_valid & ready[0];
  assign accept[1]       = tp_req1_valid & ready[1];
  assign tp_req0_ready   = ready[0];
  assign tp_req1_ready   = ready[1];
  assign staying         = held & ~picked;

  // Ready is high only while the hold register is empty. A hold register is
  // therefore never loaded and picked in one cycle, and its clock gate follows ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      held                <= 2'b00;
      ready               <= 2'b00;
      ev_request_accepted <= 2'b00;
    end else begin
      held                <= accept | staying;
      ready               <= ~(accept | staying);
      ev_request_accepted <= accept;
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    logic        hold_clk;
    logic [63:3] address;
    logic [63:0] operand0;
    logic [63:0] operand1;
    logic [1:0]  opcode;
    logic [4:0]  stream;
    logic [15:0] sequence_number;

    aob_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (ready[pipe]),
      .test_enable (gate_test),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      address         <= request_data[pipe][REQ_ADDRESS_LSB+3 +: 61];
      operand0        <= request_data[pipe][REQ_OPERAND0_LSB +: 64];
      operand1        <= request_data[pipe][REQ_OPERAND1_LSB +: 64];
      opcode          <= request_data[pipe][REQ_OPCODE_LSB +: 2];
      stream          <= request_data[pipe][REQ_STREAM_LSB +: 5];
      sequence_number <= request_data[pipe][REQ_SEQUENCE_LSB +: 16];
    end

    assign held_address[pipe]  = address;
    assign held_operand0[pipe] = operand0;
    assign held_operand1[pipe] = operand1;
    assign held_opcode[pipe]   = opcode;
    assign held_stream[pipe]   = stream;
    assign held_sequence[pipe] = sequence_number;
    assign held_hash[pipe]     = aob_hash({held_address[pipe], 3'b000});
    assign room[pipe]          = stream_room[{1'(pipe), held_stream[pipe]}];
  end

  // ---------------------------------------------------------------------------
  // Arrival order
  // ---------------------------------------------------------------------------

  // set while pipe 1 holds the older request
  logic older;

  always_ff @(posedge clk) begin
    if (reset) begin
      older <= 1'b0;
    end else if (staying[1] & ~staying[0]) begin
      older <= 1'b1;
    end else if (~staying[1]) begin
      older <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pick, I1 on even cycles
  // ---------------------------------------------------------------------------

  logic       first;
  logic       second;
  logic [1:0] eligible;
  logic       resources;
  logic       hash_equal;
  logic       take_first;
  logic       take_second;

  assign first      = held[1] & (older | ~held[0]);
  assign second     = ~first;
  assign eligible   = held & room;
  assign resources  = ~phase & entry_available & slot_available;
  assign hash_equal = held_hash[0] == held_hash[1];

  // A later request may pass the oldest only while the oldest waits for an
  // order-queue row, and never on the same hash, to keep same-address order.
  assign take_first  = resources & eligible[first];
  assign take_second = resources & ~eligible[first] & eligible[second] & ~hash_equal;

  assign picked[0] = first ? take_second : take_first;
  assign picked[1] = first ? take_first : take_second;

  // ---------------------------------------------------------------------------
  // Pick registers, I2 and I3
  // ---------------------------------------------------------------------------

  logic source;
  logic pick_clk;
  logic cas;

  assign source = picked[1];
  assign cas    = held_opcode[source][1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |picked;
    end
  end

  // The data is loaded only at the end of even cycles, so it holds through I3.
  aob_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (~phase & (|held)),
    .test_enable (gate_test),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_hash             <= held_hash[source];
    pick_address          <= {held_address[source], 3'b000};
    pick_operands[63:0]   <= held_operand0[source];
    pick_operands[127:64] <= held_operand1[source] & {64{cas}};
    pick_opcode           <= held_opcode[source];
    pick_stream           <= {source, held_stream[source]};
    pick_sequence         <= held_sequence[source];
  end

  // ---------------------------------------------------------------------------
  // Order-queue reservation
  // ---------------------------------------------------------------------------

  // The row is reserved from the I2 register rather than in I1, which keeps the
  // stream_room mux off the counter update path. The count is raised at the end
  // of I2, before the next pick two cycles later reads stream_room.
  assign reserve_valid  = pick_valid;
  assign reserve_stream = pick_stream;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      a_pick_even : assert (~|picked | ~phase);
      a_pick_one  : assert (~(picked[0] & picked[1]));
      a_pick_held : assert (~|(picked & ~held));
    end
  end

endmodule
