// ECO patch case: base netlist, with the register ghost_q
module eco_case (clk, scan_en, scan_in, data_in, data_out, flag);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output flag;
  wire a_n;
  wire ghost_n;
  wire y_d;
  wire y_n;
  DFFHQNx1_ASAP7_75t_L \a_q$_DFF_P_  (.CLK(clk), .D(data_in), .QN(a_n));
  DFFHQNx1_ASAP7_75t_L \ghost_q$_DFF_P_  (.CLK(clk), .D(data_in), .QN(ghost_n));
  DFFHQNx1_ASAP7_75t_L \y_q$_DFF_P_  (.CLK(clk), .D(y_d), .QN(y_n));
  INVx1_ASAP7_75t_R _1_ (.A(a_n), .Y(y_d));
  INVx1_ASAP7_75t_R _2_ (.A(y_n), .Y(data_out));
  INVx1_ASAP7_75t_R _3_ (.A(ghost_n), .Y(flag));
endmodule
