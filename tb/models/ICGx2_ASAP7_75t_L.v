// Simulation model of ICGx2_ASAP7_75t_L

// Latch-based gate: the enable is taken while the clock is low.
module ICGx2_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
