// -----------------------------------------------------------------------------
// aob_pkg.sv
// Sizes, field positions and register map
// -----------------------------------------------------------------------------

package aob_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ENTRIES     = 116;
  localparam int ENTRY_BITS  = 7;
  localparam int SLOTS       = 256;
  localparam int SLOT_BITS   = 8;
  localparam int TAGS        = 128;
  localparam int TAG_BITS    = 7;
  localparam int STREAMS     = 64;
  localparam int STREAM_BITS = 6;
  localparam int ORDER_DEPTH = 16;
  localparam int HASH_BITS   = 15;
  localparam int DMA_BITS    = 608;

  // ---------------------------------------------------------------- opcodes
  localparam logic [1:0] OP_FETCH_ADD = 2'd0;
  localparam logic [1:0] OP_SWAP      = 2'd1;
  localparam logic [1:0] OP_CAS       = 2'd2;

  // ---------------------------------------------------------------- request beat
  localparam int REQ_ADDRESS_LSB  = 0;
  localparam int REQ_OPERAND0_LSB = 64;
  localparam int REQ_OPERAND1_LSB = 128;
  localparam int REQ_OPCODE_LSB   = 192;
  localparam int REQ_STREAM_LSB   = 194;
  localparam int REQ_SEQUENCE_LSB = 199;

  // ---------------------------------------------------------------- TLP beat
  localparam int TLP_ADDRESS_LSB  = 0;
  localparam int TLP_OPERAND0_LSB = 64;
  localparam int TLP_OPERAND1_LSB = 128;
  localparam int TLP_TAG_LSB      = 192;
  localparam int TLP_OPCODE_LSB   = 200;

  // ---------------------------------------------------------------- completion beat
  localparam int CPL_VALUE_LSB  = 0;
  localparam int CPL_TAG_LSB    = 64;
  localparam int CPL_STATUS_LSB = 72;
  localparam int CPL_POISON_BIT = 75;

  localparam logic [2:0] CPL_SC  = 3'b000;
  localparam logic [2:0] CPL_UR  = 3'b001;
  localparam logic [2:0] CPL_CRS = 3'b010;
  localparam logic [2:0] CPL_CA  = 3'b100;

  // ---------------------------------------------------------------- response beat
  localparam int RSP_VALUE_LSB    = 0;
  localparam int RSP_SEQUENCE_LSB = 64;
  localparam int RSP_STREAM_LSB   = 80;
  localparam int RSP_OPCODE_LSB   = 85;
  localparam int RSP_STATUS_LSB   = 88;

  localparam logic [1:0] RSP_OK             = 2'd0;
  localparam logic [1:0] RSP_REMOTE_ERROR   = 2'd1;
  localparam logic [1:0] RSP_RETRY_EXHAUSTED = 2'd2;

  // ---------------------------------------------------------------- meta row
  localparam int META_STREAM_LSB      = 0;
  localparam int META_SEQUENCE_LSB    = 6;
  localparam int META_OPCODE_LSB      = 22;
  localparam int META_PREDECESSOR_LSB = 24;

  // ---------------------------------------------------------------- timers
  localparam int TICK_CYCLES           = 256;
  localparam int RESET_QUARANTINE_TICKS = 256;
  localparam logic [7:0] TIMEOUT_RESET = 8'd16;
  localparam logic [3:0] RETRY_RESET   = 4'd3;

  // ---------------------------------------------------------------- registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_TIMEOUT     = 12'h004;
  localparam logic [11:0] REG_RETRY       = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_ERROR       = 12'h010;
  localparam logic [11:0] REG_REQUESTS    = 12'h014;
  localparam logic [11:0] REG_TLPS        = 12'h018;
  localparam logic [11:0] REG_COMPLETIONS = 12'h01C;
  localparam logic [11:0] REG_RESPONSES   = 12'h020;
  localparam logic [11:0] REG_REPLAYS     = 12'h024;
  localparam logic [11:0] REG_TIMEOUTS    = 12'h028;
  localparam logic [11:0] REG_UNEXPECTED  = 12'h02C;
  localparam logic [11:0] REG_ERRORS      = 12'h030;
  localparam logic [11:0] REG_CONTROL     = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h414F_4201;

  localparam int ERR_UNEXPECTED      = 0;
  localparam int ERR_RETRY_EXHAUSTED = 1;
  localparam int ERR_STATUS          = 2;
  localparam int ERR_COMPLETER_ABORT = 3;
  localparam int ERR_POISONED        = 4;
  localparam int ERR_TIMEOUT         = 5;

  localparam int CONTROL_END_QUARANTINE = 0;

  // ---------------------------------------------------------------- address hash
  function automatic logic [HASH_BITS-1:0] aob_hash(input logic [63:0] address);
    aob_hash = address[17:3] ^ address[32:18] ^ address[47:33] ^ address[62:48] ^ {14'd0, address[63]};
  endfunction

endpackage
