// ECO patch case: database netlist that lacks ghost_q
module eco_case (clk,
    data_in,
    data_out,
    flag,
    scan_en,
    scan_in);
 input clk;
 input data_in;
 output data_out;
 output flag;
 input scan_en;
 input scan_in;

 wire a_n;
 wire y_d;
 wire y_n;
 wire zero;

 SDFHx1_ASAP7_75t_L \a_q$_DFF_P_  (.CLK(clk),
    .QN(a_n),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \y_q$_DFF_P_  (.CLK(clk),
    .QN(y_n),
    .D(y_d),
    .SE(scan_en),
    .SI(a_n));
 INVx1_ASAP7_75t_R _1_ (.A(a_n),
    .Y(y_d));
 INVx1_ASAP7_75t_R _2_ (.A(y_n),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R _3_ (.L(flag));
endmodule
