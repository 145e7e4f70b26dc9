// =============================================================================
// checks_vt_mix_slvt_heavy.v : netlist with 40% SLVT cells
// =============================================================================

module lhotse_sbuf (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire q;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R input2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL g1 (.A(n1), .B(n2), .Y(n3));
  INVx1_ASAP7_75t_SL g2 (.A(n3), .Y(n4));
  XOR2xp5_ASAP7_75t_SL g3 (.A(n4), .B(n1), .Y(n5));
  AND2x2_ASAP7_75t_L g4 (.A(n5), .B(n2), .Y(n6));
  OR2x2_ASAP7_75t_L g5 (.A(n6), .B(n3), .Y(n7));
  INVx2_ASAP7_75t_SL g6 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(n8), .QN(q));
  BUFx2_ASAP7_75t_R output1 (.A(q), .Y(y));
endmodule
