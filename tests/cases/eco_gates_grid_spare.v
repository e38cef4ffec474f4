// -----------------------------------------------------------------------------
// eco_gates_grid_spare.v
// Respin netlist with a grid spare that no change reaches
// -----------------------------------------------------------------------------

module aob (clk, d, q);
  input clk;
  input d;
  output q;

 wire n1;
 TIELOx1_ASAP7_75t_L tielo_spare_credit (.L(tielo_spare_credit_net));
 TIELOx1_ASAP7_75t_L tielo_spare_class (.L(tielo_spare_class_net));
 TIELOx1_ASAP7_75t_L tielo_spare_error (.L(tielo_spare_error_net));
 TIELOx1_ASAP7_75t_L tielo_spare_3_4 (.L(tielo_spare_3_4_net));
 INVx1_ASAP7_75t_L spare_credit_inv0 (.A(d), .Y(n1));
 INVx1_ASAP7_75t_L spare_class_inv0 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L spare_3_4_inv0 (.A(d), .Y(n3));
 assign q = n2 & n3;
endmodule
