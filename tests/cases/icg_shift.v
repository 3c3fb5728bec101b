module icg_shift (clk, se, ena, d, q_port, q_tie);
  input clk;
  input se;
  input ena;
  input d;
  output q_port;
  output q_tie;

  wire gclk_port;
  wire gclk_tie;
  wire se_tied;
  wire launch_q;

  ICGx1_ASAP7_75t_R u_gate_port (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk_port));
  TIEHIx1_ASAP7_75t_R u_tie (.H(se_tied));
  ICGx1_ASAP7_75t_R u_gate_tie (.CLK(clk), .ENA(ena), .SE(se_tied), .GCLK(gclk_tie));

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R u_flop_port (.CLK(gclk_port), .D(launch_q), .QN(q_port));
  DFFHQNx1_ASAP7_75t_R u_flop_tie (.CLK(gclk_tie), .D(launch_q), .QN(q_tie));
endmodule
