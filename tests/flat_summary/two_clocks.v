// Two clock domains, the second of which holds the worst setup and hold paths.
module two_clocks (clk_a, clk_b, q_a, q_b, q_c);
  input clk_a;
  input clk_b;
  output q_a;
  output q_b;
  output q_c;

  wire a0_q, a0_d, a0_loop, a1_d;
  wire b0_q, b0_d, b0_loop;
  wire b_chain1, b_chain2, b_chain3, b_chain4, b_chain5, b_chain6, b_chain7, b1_d;

  // CLK_A
  DFFHQNx1_ASAP7_75t_L a0 (.CLK(clk_a), .D(a0_d), .QN(a0_q));
  BUFx2_ASAP7_75t_L a0_buffer1 (.A(a0_q), .Y(a0_loop));
  BUFx2_ASAP7_75t_L a0_buffer2 (.A(a0_loop), .Y(a0_d));
  BUFx2_ASAP7_75t_L a1_buffer (.A(a0_q), .Y(a1_d));
  DFFHQNx1_ASAP7_75t_L a1 (.CLK(clk_a), .D(a1_d), .QN(q_a));

  // CLK_B
  DFFHQNx1_ASAP7_75t_L b0 (.CLK(clk_b), .D(b0_d), .QN(b0_q));
  BUFx2_ASAP7_75t_L b0_buffer1 (.A(b0_q), .Y(b0_loop));
  BUFx2_ASAP7_75t_L b0_buffer2 (.A(b0_loop), .Y(b0_d));
  BUFx2_ASAP7_75t_L b_buffer1 (.A(b0_q), .Y(b_chain1));
  BUFx2_ASAP7_75t_L b_buffer2 (.A(b_chain1), .Y(b_chain2));
  BUFx2_ASAP7_75t_L b_buffer3 (.A(b_chain2), .Y(b_chain3));
  BUFx2_ASAP7_75t_L b_buffer4 (.A(b_chain3), .Y(b_chain4));
  BUFx2_ASAP7_75t_L b_buffer5 (.A(b_chain4), .Y(b_chain5));
  BUFx2_ASAP7_75t_L b_buffer6 (.A(b_chain5), .Y(b_chain6));
  BUFx2_ASAP7_75t_L b_buffer7 (.A(b_chain6), .Y(b_chain7));
  BUFx2_ASAP7_75t_L b_buffer8 (.A(b_chain7), .Y(b1_d));
  DFFHQNx1_ASAP7_75t_L b1 (.CLK(clk_b), .D(b1_d), .QN(q_b));
  DFFHQNx1_ASAP7_75t_L b2 (.CLK(clk_b), .D(b0_q), .QN(q_c));
endmodule
