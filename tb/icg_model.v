// ASAP7 clock gate models

// Yosys reads no function for the kit's clock gates from the Liberty, so
// the netlist simulations use these. The latch is open while CLK is low
// and starts unknown. The L, R and SL flavours behave alike; the clock
// trim on the routed wires uses all three.
module icg_latch_model (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  icg_latch_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  icg_latch_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  icg_latch_model gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
