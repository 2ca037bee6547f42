// Netlist with one flop that has an asynchronous clear
module async_reset_flop (input clk, input reset_n, input d, output q);
  DFFHQNx1_ASAP7_75t_R u_plain (.CLK(clk), .D(d), .QN(q));
  DFFASRHQNx1_ASAP7_75t_R u_cleared (.CLK(clk), .D(d), .RESETN(reset_n), .SETN(1'b1), .QN());
endmodule
