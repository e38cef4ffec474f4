// -----------------------------------------------------------------------------
// aob.sv
// PCIe AtomicOp bridge top level
// -----------------------------------------------------------------------------

module aob
  import aob_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // transport request pipes
  input  logic         tp_req0_valid,
  output logic         tp_req0_ready,
  input  logic [255:0] tp_req0_data,
  input  logic         tp_req1_valid,
  output logic         tp_req1_ready,
  input  logic [255:0] tp_req1_data,

  // transport response pipes
  output logic         tp_rsp0_valid,
  input  logic         tp_rsp0_ready,
  output logic [127:0] tp_rsp0_data,
  output logic         tp_rsp1_valid,
  input  logic         tp_rsp1_ready,
  output logic [127:0] tp_rsp1_data,

  // DMA write bus
  input  logic [607:0] dmaw_in,
  output logic [607:0] dmaw_out,

  // PCIe controller
  output logic         pcie_tx_valid,
  input  logic         pcie_tx_ready,
  output logic [255:0] pcie_tx_data,
  input  logic         pcie_cpl_valid,
  output logic         pcie_cpl_ready,
  input  logic [255:0] pcie_cpl_data,
  input  logic [7:0]   pcie_np_hdr_credit,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ---------------------------------------------------------------- resets and phase
  logic core_reset;
  logic fabric_reset;
  logic fabric_reset_asserted;
  logic phase;

  aob_reset_sync u_core_reset_sync (
    .clk            (clk_core),
    .reset_n        (rst_core_n),
    .test_mode      (test_mode),
    .reset          (core_reset),
    .reset_asserted ()
  );

  aob_reset_sync u_fabric_reset_sync (
    .clk            (clk_fabric),
    .reset_n        (rst_fabric_n),
    .test_mode      (test_mode),
    .reset          (fabric_reset),
    .reset_asserted (fabric_reset_asserted)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Scan chains are stitched in the flow, so the RTL ties the outputs low.
  assign scan_out = '0;

  // ---------------------------------------------------------------- internal nets
  logic [STREAMS-1:0]     stream_room;
  logic                   reserve_valid;
  logic [STREAM_BITS-1:0] reserve_stream;
  logic                   entry_available;
  logic                   slot_available;

  logic                   pick_valid;
  logic [HASH_BITS-1:0]   pick_hash;
  logic [63:0]            pick_address;
  logic [127:0]           pick_operands;
  logic [1:0]             pick_opcode;
  logic [STREAM_BITS-1:0] pick_stream;
  logic [15:0]            pick_sequence;

  logic                   new_valid;
  logic [ENTRY_BITS-1:0]  new_entry;
  logic [SLOT_BITS-1:0]   new_slot;
  logic [1:0]             new_opcode;
  logic [63:0]            new_address;
  logic [127:0]           new_operands;

  logic                   promote_valid;
  logic [ENTRY_BITS-1:0]  promote_entry;
  logic [SLOT_BITS-1:0]   promote_slot;
  logic [1:0]             promote_opcode;

  logic                   release_valid;
  logic [ENTRY_BITS-1:0]  release_entry;

  logic                   slot_free_valid;
  logic [SLOT_BITS-1:0]   slot_free_slot;

  logic                   store_write;
  logic [SLOT_BITS-1:0]   store_slot;
  logic [63:0]            store_address;
  logic [127:0]           store_operands;
  logic [31:0]            store_meta;

  logic                   push_valid;
  logic [STREAM_BITS-1:0] push_stream;
  logic [SLOT_BITS-1:0]   push_slot;

  logic                   issue_read;
  logic [SLOT_BITS-1:0]   issue_read_slot;
  logic [63:0]            issue_read_address;
  logic [127:0]           issue_read_operands;

  logic                   meta_read;
  logic [SLOT_BITS-1:0]   meta_read_slot;
  logic [31:0]            meta_read_data;

  logic                   replay_valid;
  logic [ENTRY_BITS-1:0]  replay_entry;
  logic [SLOT_BITS-1:0]   replay_slot;
  logic [1:0]             replay_opcode;
  logic [3:0]             replay_retry;
  logic                   replay_take;

  logic                   alloc_ready;
  logic [TAG_BITS-1:0]    alloc_tag;
  logic                   alloc_valid;
  logic [ENTRY_BITS-1:0]  alloc_entry;
  logic [SLOT_BITS-1:0]   alloc_slot;

  logic                   sent_valid;
  logic [TAG_BITS-1:0]    sent_tag;
  logic [ENTRY_BITS-1:0]  sent_entry;
  logic [SLOT_BITS-1:0]   sent_slot;
  logic [1:0]             sent_opcode;
  logic [3:0]             sent_retry;

  logic                   lookup_valid;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic                   lookup_live;
  logic [ENTRY_BITS-1:0]  lookup_entry;
  logic [SLOT_BITS-1:0]   lookup_slot;
  logic                   finish_valid;
  logic [TAG_BITS-1:0]    finish_tag;

  logic                   scan_read;
  logic [TAG_BITS-1:0]    scan_tag;
  logic                   scan_live;
  logic                   scan_quarantined;
  logic                   scan_held;
  logic                   scan_sent;
  logic [ENTRY_BITS-1:0]  scan_entry;
  logic [SLOT_BITS-1:0]   scan_slot;
  logic [1:0]             scan_opcode;
  logic [3:0]             scan_retry;
  logic [15:0]            scan_stamp;

  logic                   action_valid;
  logic [TAG_BITS-1:0]    action_tag;
  logic                   action_expire;
  logic                   action_taken;

  logic                   exhaust_valid;
  logic [ENTRY_BITS-1:0]  exhaust_entry;
  logic [SLOT_BITS-1:0]   exhaust_slot;
  logic                   exhaust_take;

  logic [15:0]            tick;

  logic                   done_valid;
  logic [SLOT_BITS-1:0]   done_slot;
  logic [1:0]             done_status;
  logic [63:0]            done_value;

  logic [7:0]             cfg_timeout;
  logic [3:0]             cfg_retry_limit;
  logic                   cfg_end_quarantine;

  logic [1:0]             ev_request_accepted;
  logic                   ev_tlp_accepted;
  logic                   ev_completion_accepted;
  logic                   ev_replay;
  logic                   ev_timeout;
  logic                   ev_unexpected;
  logic                   ev_error_response;
  logic                   ev_retry_exhausted;
  logic                   ev_error_status;
  logic                   ev_completer_abort;
  logic                   ev_poisoned;
  logic [1:0]             ev_response_accepted;
  logic [7:0]             entries_in_use;
  logic [8:0]             slots_in_use;
  logic [7:0]             tags_busy;
  logic                   reset_quarantine;

  logic                   access_request;
  logic [3:0]             access_address;
  logic                   access_write;
  logic [31:0]            access_write_data;
  logic                   access_acknowledge;
  logic [31:0]            access_read_data;

  // ---------------------------------------------------------------- request side
  aob_ingress u_ingress (
    .clk                 (clk_core),
    .reset               (core_reset),
    .phase               (phase),
    .scan_enable         (scan_en),
    .tp_req0_valid       (tp_req0_valid),
    .tp_req0_ready       (tp_req0_ready),
    .tp_req0_data        (tp_req0_data),
    .tp_req1_valid       (tp_req1_valid),
    .tp_req1_ready       (tp_req1_ready),
    .tp_req1_data        (tp_req1_data),
    .stream_room         (stream_room),
    .reserve_valid       (reserve_valid),
    .reserve_stream      (reserve_stream),
    .entry_available     (entry_available),
    .slot_available      (slot_available),
    .pick_valid          (pick_valid),
    .pick_hash           (pick_hash),
    .pick_address        (pick_address),
    .pick_operands       (pick_operands),
    .pick_opcode         (pick_opcode),
    .pick_stream         (pick_stream),
    .pick_sequence       (pick_sequence),
    .ev_request_accepted (ev_request_accepted)
  );

  aob_match u_match (
    .clk             (clk_core),
    .reset           (core_reset),
    .phase           (phase),
    .scan_enable     (scan_en),
    .pick_valid      (pick_valid),
    .pick_hash       (pick_hash),
    .pick_address    (pick_address),
    .pick_operands   (pick_operands),
    .pick_opcode     (pick_opcode),
    .pick_stream     (pick_stream),
    .pick_sequence   (pick_sequence),
    .entry_available (entry_available),
    .slot_available  (slot_available),
    .new_valid       (new_valid),
    .new_entry       (new_entry),
    .new_slot        (new_slot),
    .new_opcode      (new_opcode),
    .new_address     (new_address),
    .new_operands    (new_operands),
    .promote_valid   (promote_valid),
    .promote_entry   (promote_entry),
    .promote_slot    (promote_slot),
    .promote_opcode  (promote_opcode),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .slot_free_valid (slot_free_valid),
    .slot_free_slot  (slot_free_slot),
    .store_write     (store_write),
    .store_slot      (store_slot),
    .store_address   (store_address),
    .store_operands  (store_operands),
    .store_meta      (store_meta),
    .push_valid      (push_valid),
    .push_stream     (push_stream),
    .push_slot       (push_slot),
    .entries_in_use  (entries_in_use),
    .slots_in_use    (slots_in_use)
  );

  aob_request_store u_request_store (
    .clk                 (clk_core),
    .store_write         (store_write),
    .store_slot          (store_slot),
    .store_address       (store_address),
    .store_operands      (store_operands),
    .store_meta          (store_meta),
    .issue_read          (issue_read),
    .issue_read_slot     (issue_read_slot),
    .issue_read_address  (issue_read_address),
    .issue_read_operands (issue_read_operands),
    .meta_read           (meta_read),
    .meta_read_slot      (meta_read_slot),
    .meta_read_data      (meta_read_data)
  );

  // ---------------------------------------------------------------- host side
  aob_issue u_issue (
    .clk                 (clk_core),
    .reset               (core_reset),
    .phase               (phase),
    .scan_enable         (scan_en),
    .new_valid           (new_valid),
    .new_entry           (new_entry),
    .new_slot            (new_slot),
    .new_opcode          (new_opcode),
    .new_address         (new_address),
    .new_operands        (new_operands),
    .promote_valid       (promote_valid),
    .promote_entry       (promote_entry),
    .promote_slot        (promote_slot),
    .promote_opcode      (promote_opcode),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_slot         (replay_slot),
    .replay_opcode       (replay_opcode),
    .replay_retry        (replay_retry),
    .replay_take         (replay_take),
    .issue_read          (issue_read),
    .issue_read_slot     (issue_read_slot),
    .issue_read_address  (issue_read_address),
    .issue_read_operands (issue_read_operands),
    .alloc_ready         (alloc_ready),
    .alloc_tag           (alloc_tag),
    .alloc_valid         (alloc_valid),
    .alloc_entry         (alloc_entry),
    .alloc_slot          (alloc_slot),
    .sent_valid          (sent_valid),
    .sent_tag            (sent_tag),
    .sent_entry          (sent_entry),
    .sent_slot           (sent_slot),
    .sent_opcode         (sent_opcode),
    .sent_retry          (sent_retry),
    .pcie_tx_valid       (pcie_tx_valid),
    .pcie_tx_ready       (pcie_tx_ready),
    .pcie_tx_data        (pcie_tx_data),
    .pcie_np_hdr_credit  (pcie_np_hdr_credit),
    .ev_tlp_accepted     (ev_tlp_accepted),
    .ev_replay           (ev_replay)
  );

  aob_tag_table u_tag_table (
    .clk              (clk_core),
    .reset            (core_reset),
    .phase            (phase),
    .scan_enable      (scan_en),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_slot       (alloc_slot),
    .sent_valid       (sent_valid),
    .sent_tag         (sent_tag),
    .sent_entry       (sent_entry),
    .sent_slot        (sent_slot),
    .sent_opcode      (sent_opcode),
    .sent_retry       (sent_retry),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_live      (lookup_live),
    .lookup_entry     (lookup_entry),
    .lookup_slot      (lookup_slot),
    .finish_valid     (finish_valid),
    .finish_tag       (finish_tag),
    .scan_read        (scan_read),
    .scan_tag         (scan_tag),
    .scan_live        (scan_live),
    .scan_quarantined (scan_quarantined),
    .scan_held        (scan_held),
    .scan_sent        (scan_sent),
    .scan_entry       (scan_entry),
    .scan_slot        (scan_slot),
    .scan_opcode      (scan_opcode),
    .scan_retry       (scan_retry),
    .scan_stamp       (scan_stamp),
    .action_valid     (action_valid),
    .action_tag       (action_tag),
    .action_expire    (action_expire),
    .action_taken     (action_taken),
    .tick             (tick),
    .tags_busy        (tags_busy),
    .reset_quarantine (reset_quarantine),
    .end_quarantine   (cfg_end_quarantine)
  );

  aob_timeout u_timeout (
    .clk              (clk_core),
    .reset            (core_reset),
    .phase            (phase),
    .cfg_timeout      (cfg_timeout),
    .cfg_retry_limit  (cfg_retry_limit),
    .tick             (tick),
    .scan_read        (scan_read),
    .scan_tag         (scan_tag),
    .scan_live        (scan_live),
    .scan_quarantined (scan_quarantined),
    .scan_held        (scan_held),
    .scan_sent        (scan_sent),
    .scan_entry       (scan_entry),
    .scan_slot        (scan_slot),
    .scan_opcode      (scan_opcode),
    .scan_retry       (scan_retry),
    .scan_stamp       (scan_stamp),
    .action_valid     (action_valid),
    .action_tag       (action_tag),
    .action_expire    (action_expire),
    .action_taken     (action_taken),
    .replay_valid     (replay_valid),
    .replay_entry     (replay_entry),
    .replay_slot      (replay_slot),
    .replay_opcode    (replay_opcode),
    .replay_retry     (replay_retry),
    .replay_take      (replay_take),
    .exhaust_valid    (exhaust_valid),
    .exhaust_entry    (exhaust_entry),
    .exhaust_slot     (exhaust_slot),
    .exhaust_take     (exhaust_take),
    .ev_timeout       (ev_timeout)
  );

  aob_completion u_completion (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .phase                  (phase),
    .scan_enable            (scan_en),
    .pcie_cpl_valid         (pcie_cpl_valid),
    .pcie_cpl_ready         (pcie_cpl_ready),
    .pcie_cpl_data          (pcie_cpl_data),
    .lookup_valid           (lookup_valid),
    .lookup_tag             (lookup_tag),
    .lookup_live            (lookup_live),
    .lookup_entry           (lookup_entry),
    .lookup_slot            (lookup_slot),
    .finish_valid           (finish_valid),
    .finish_tag             (finish_tag),
    .exhaust_valid          (exhaust_valid),
    .exhaust_entry          (exhaust_entry),
    .exhaust_slot           (exhaust_slot),
    .exhaust_take           (exhaust_take),
    .done_valid             (done_valid),
    .done_slot              (done_slot),
    .done_status            (done_status),
    .done_value             (done_value),
    .release_valid          (release_valid),
    .release_entry          (release_entry),
    .ev_completion_accepted (ev_completion_accepted),
    .ev_unexpected          (ev_unexpected),
    .ev_error_response      (ev_error_response),
    .ev_retry_exhausted     (ev_retry_exhausted),
    .ev_error_status        (ev_error_status),
    .ev_completer_abort     (ev_completer_abort),
    .ev_poisoned            (ev_poisoned)
  );

  // ---------------------------------------------------------------- response side
  aob_order u_order (
    .clk                  (clk_core),
    .reset                (core_reset),
    .phase                (phase),
    .scan_enable          (scan_en),
    .stream_room          (stream_room),
    .reserve_valid        (reserve_valid),
    .reserve_stream       (reserve_stream),
    .push_valid           (push_valid),
    .push_stream          (push_stream),
    .push_slot            (push_slot),
    .done_valid           (done_valid),
    .done_slot            (done_slot),
    .done_status          (done_status),
    .done_value           (done_value),
    .meta_read            (meta_read),
    .meta_read_slot       (meta_read_slot),
    .meta_read_data       (meta_read_data),
    .tp_rsp0_valid        (tp_rsp0_valid),
    .tp_rsp0_ready        (tp_rsp0_ready),
    .tp_rsp0_data         (tp_rsp0_data),
    .tp_rsp1_valid        (tp_rsp1_valid),
    .tp_rsp1_ready        (tp_rsp1_ready),
    .tp_rsp1_data         (tp_rsp1_data),
    .slot_free_valid      (slot_free_valid),
    .slot_free_slot       (slot_free_slot),
    .ev_response_accepted (ev_response_accepted)
  );

  // ---------------------------------------------------------------- registers
  aob_regs_ahb u_regs_ahb (
    .clk                (clk_fabric),
    .reset              (fabric_reset),
    .reset_asserted     (fabric_reset_asserted),
    .scan_enable        (scan_en),
    .test_mode          (test_mode),
    .core_reset_n       (rst_core_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data)
  );

  aob_regs_core u_regs_core (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .scan_enable            (scan_en),
    .access_request         (access_request),
    .access_address         (access_address),
    .access_write           (access_write),
    .access_write_data      (access_write_data),
    .access_acknowledge     (access_acknowledge),
    .access_read_data       (access_read_data),
    .cfg_timeout            (cfg_timeout),
    .cfg_retry_limit        (cfg_retry_limit),
    .cfg_end_quarantine     (cfg_end_quarantine),
    .ev_request_accepted    (ev_request_accepted),
    .ev_tlp_accepted        (ev_tlp_accepted),
    .ev_completion_accepted (ev_completion_accepted),
    .ev_replay              (ev_replay),
    .ev_timeout             (ev_timeout),
    .ev_unexpected          (ev_unexpected),
    .ev_error_response      (ev_error_response),
    .ev_retry_exhausted     (ev_retry_exhausted),
    .ev_error_status        (ev_error_status),
    .ev_completer_abort     (ev_completer_abort),
    .ev_poisoned            (ev_poisoned),
    .ev_response_accepted   (ev_response_accepted),
    .entries_in_use         (entries_in_use),
    .slots_in_use           (slots_in_use),
    .tags_busy              (tags_busy),
    .reset_quarantine       (reset_quarantine)
  );

  // ---------------------------------------------------------------- DMA pass-through
  aob_passthrough u_passthrough (
    .clk      (clk_core),
    .dmaw_in  (dmaw_in),
    .dmaw_out (dmaw_out)
  );

endmodule
