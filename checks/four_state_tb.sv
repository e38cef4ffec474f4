// -----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after both resets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 50;

  // ---------------------------------------------------------------- clocks and resets
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  // ---------------------------------------------------------------- idle inputs
  logic         tp_req0_ready, tp_req1_ready;
  logic         tp_rsp0_valid, tp_rsp1_valid;
  logic [127:0] tp_rsp0_data, tp_rsp1_data;
  logic [607:0] dmaw_out;
  logic         pcie_tx_valid;
  logic [255:0] pcie_tx_data;
  logic         pcie_cpl_ready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  aob dut (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .tp_req0_valid      (1'b0),
    .tp_req0_ready      (tp_req0_ready),
    .tp_req0_data       (256'd0),
    .tp_req1_valid      (1'b0),
    .tp_req1_ready      (tp_req1_ready),
    .tp_req1_data       (256'd0),
    .tp_rsp0_valid      (tp_rsp0_valid),
    .tp_rsp0_ready      (1'b1),
    .tp_rsp0_data       (tp_rsp0_data),
    .tp_rsp1_valid      (tp_rsp1_valid),
    .tp_rsp1_ready      (1'b1),
    .tp_rsp1_data       (tp_rsp1_data),
    .dmaw_in            (608'd0),
    .dmaw_out           (dmaw_out),
    .pcie_tx_valid      (pcie_tx_valid),
    .pcie_tx_ready      (1'b1),
    .pcie_tx_data       (pcie_tx_data),
    .pcie_cpl_valid     (1'b0),
    .pcie_cpl_ready     (pcie_cpl_ready),
    .pcie_cpl_data      (256'd0),
    .pcie_np_hdr_credit (8'd32),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'd0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b010),
    .ahb_hwdata         (32'd0),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_in            (16'd0),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  // ---------------------------------------------------------------- watched outputs
  localparam int OUTPUTS = 8;

  wire [OUTPUTS-1:0] watched = {tp_req0_ready, tp_req1_ready, tp_rsp0_valid, tp_rsp1_valid,
                                pcie_tx_valid, pcie_cpl_ready, ahb_hreadyout, ahb_hresp};

  string names [OUTPUTS] = '{"tp_req0_ready", "tp_req1_ready", "tp_rsp0_valid", "tp_rsp1_valid",
                             "pcie_tx_valid", "pcie_cpl_ready", "ahb_hreadyout", "ahb_hresp"};

  int first_unknown [OUTPUTS];

  // ---------------------------------------------------------------- sequence
  initial begin
    for (int i = 0; i < OUTPUTS; i++) first_unknown[i] = -1;

    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;

    // Bits are counted from the most significant, so index i names watched[OUTPUTS-1-i]
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      #0.1;
      // Icarus gives a wrong $isunknown on a bit picked by a variable, so each bit is compared
      for (int i = 0; i < OUTPUTS; i++) begin
        logic value;
        value = watched[OUTPUTS-1-i];
        if (value !== 1'b0 && value !== 1'b1 && first_unknown[i] < 0) first_unknown[i] = cycle;
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] < 0) $display("OUTPUT %s known", names[i]);
      else $display("OUTPUT %s unknown %0d", names[i], first_unknown[i]);
    end
    $display("FOUR_STATE DONE");
    $finish;
  end

endmodule
