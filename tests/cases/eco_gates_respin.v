// -----------------------------------------------------------------------------
// eco_gates_respin.v
// Respin netlist with a repeater from a grid cluster
// -----------------------------------------------------------------------------

module aob (clk, d, q);
  input clk;
  input d;
  output q;

 wire n1, n2, n3, n4, n5, n6, q_n;
 TIELOx1_ASAP7_75t_L tielo_spare_credit (.L(tielo_spare_credit_net));
 TIELOx1_ASAP7_75t_L tielo_spare_class (.L(tielo_spare_class_net));
 TIELOx1_ASAP7_75t_L tielo_spare_error (.L(tielo_spare_error_net));
 TIELOx1_ASAP7_75t_L tielo_spare_3_4 (.L(tielo_spare_3_4_net));
 SDFHx1_ASAP7_75t_L \u_issue.credit[1]$_SDFF_PP0_  (.CLK(clk), .D(d), .SE(1'b0), .SI(d), .QN(q_n));
 INVx1_ASAP7_75t_L spare_credit_inv0 (.A(q_n), .Y(n1));
 NAND2x1_ASAP7_75t_L spare_credit_nand0 (.A(n1), .B(d), .Y(n2));
 NAND2x1_ASAP7_75t_L spare_credit_nand1 (.A(tielo_spare_credit_net), .B(tielo_spare_credit_net), .Y(spare_credit_nand1_y));
 AO22x1_ASAP7_75t_L spare_class_mux0 (.A1(n2), .A2(n2), .B1(d), .B2(d), .Y(n3));
 NOR2x1_ASAP7_75t_L spare_class_nor0 (.A(tielo_spare_class_net), .B(tielo_spare_class_net), .Y(spare_class_nor0_y));
 INVx1_ASAP7_75t_L spare_3_4_inv0 (.A(n3), .Y(n6));
 NOR2x1_ASAP7_75t_L spare_error_nor0 (.A(n6), .B(d), .Y(n4));
 SDFHx1_ASAP7_75t_L spare_error_flop0 (.CLK(clk), .D(n4), .SE(1'b0), .SI(d), .QN(n5));
 SDFHx1_ASAP7_75t_L spare_error_flop1 (.CLK(clk), .D(tielo_spare_error_net), .SE(1'b0), .SI(d), .QN(spare_error_flop1_qn));
 XOR2x1_ASAP7_75t_L spare_3_4_xor0 (.A(tielo_spare_3_4_net), .B(tielo_spare_3_4_net), .Y(spare_3_4_xor0_y));
 assign q = n5;
endmodule
