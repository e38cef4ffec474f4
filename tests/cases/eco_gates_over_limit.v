// -----------------------------------------------------------------------------
// eco_gates_over_limit.v
// Respin netlist whose credit change takes 31 spares
// -----------------------------------------------------------------------------

module aob (clk, d, q);
  input clk;
  input d;
  output q;

 wire [31:0] chain;
 assign chain[0] = d;
 TIELOx1_ASAP7_75t_L tielo_spare_credit (.L(tielo_spare_credit_net));
 TIELOx1_ASAP7_75t_L tielo_spare_class (.L(tielo_spare_class_net));
 TIELOx1_ASAP7_75t_L tielo_spare_error (.L(tielo_spare_error_net));
 INVx1_ASAP7_75t_L spare_credit_inv0 (.A(chain[0]), .Y(chain[1]));
 INVx1_ASAP7_75t_L spare_credit_inv1 (.A(chain[1]), .Y(chain[2]));
 INVx1_ASAP7_75t_L spare_credit_inv2 (.A(chain[2]), .Y(chain[3]));
 INVx1_ASAP7_75t_L spare_credit_inv3 (.A(chain[3]), .Y(chain[4]));
 INVx1_ASAP7_75t_L spare_credit_inv4 (.A(chain[4]), .Y(chain[5]));
 INVx1_ASAP7_75t_L spare_credit_inv5 (.A(chain[5]), .Y(chain[6]));
 INVx1_ASAP7_75t_L spare_credit_inv6 (.A(chain[6]), .Y(chain[7]));
 INVx1_ASAP7_75t_L spare_credit_inv7 (.A(chain[7]), .Y(chain[8]));
 INVx1_ASAP7_75t_L spare_credit_inv8 (.A(chain[8]), .Y(chain[9]));
 INVx1_ASAP7_75t_L spare_credit_inv9 (.A(chain[9]), .Y(chain[10]));
 INVx1_ASAP7_75t_L spare_credit_inv10 (.A(chain[10]), .Y(chain[11]));
 INVx1_ASAP7_75t_L spare_credit_inv11 (.A(chain[11]), .Y(chain[12]));
 INVx1_ASAP7_75t_L spare_credit_inv12 (.A(chain[12]), .Y(chain[13]));
 INVx1_ASAP7_75t_L spare_credit_inv13 (.A(chain[13]), .Y(chain[14]));
 INVx1_ASAP7_75t_L spare_credit_inv14 (.A(chain[14]), .Y(chain[15]));
 INVx1_ASAP7_75t_L spare_credit_inv15 (.A(chain[15]), .Y(chain[16]));
 INVx1_ASAP7_75t_L spare_credit_inv16 (.A(chain[16]), .Y(chain[17]));
 INVx1_ASAP7_75t_L spare_credit_inv17 (.A(chain[17]), .Y(chain[18]));
 INVx1_ASAP7_75t_L spare_credit_inv18 (.A(chain[18]), .Y(chain[19]));
 INVx1_ASAP7_75t_L spare_credit_inv19 (.A(chain[19]), .Y(chain[20]));
 INVx1_ASAP7_75t_L spare_credit_inv20 (.A(chain[20]), .Y(chain[21]));
 INVx1_ASAP7_75t_L spare_credit_inv21 (.A(chain[21]), .Y(chain[22]));
 INVx1_ASAP7_75t_L spare_credit_inv22 (.A(chain[22]), .Y(chain[23]));
 INVx1_ASAP7_75t_L spare_credit_inv23 (.A(chain[23]), .Y(chain[24]));
 INVx1_ASAP7_75t_L spare_credit_inv24 (.A(chain[24]), .Y(chain[25]));
 INVx1_ASAP7_75t_L spare_credit_inv25 (.A(chain[25]), .Y(chain[26]));
 INVx1_ASAP7_75t_L spare_credit_inv26 (.A(chain[26]), .Y(chain[27]));
 INVx1_ASAP7_75t_L spare_credit_inv27 (.A(chain[27]), .Y(chain[28]));
 INVx1_ASAP7_75t_L spare_credit_inv28 (.A(chain[28]), .Y(chain[29]));
 INVx1_ASAP7_75t_L spare_credit_inv29 (.A(chain[29]), .Y(chain[30]));
 INVx1_ASAP7_75t_L spare_credit_inv30 (.A(chain[30]), .Y(chain[31]));
 INVx1_ASAP7_75t_L spare_class_inv0 (.A(chain[31]), .Y(q));
endmodule
