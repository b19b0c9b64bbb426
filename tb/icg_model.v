// ASAP7 clock gate model

// Yosys reads no function for the kit's clock gates from the Liberty, so
// the netlist simulations use this one. The latch is open while CLK is low
// and starts unknown.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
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
