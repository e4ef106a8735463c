// clock gate with test enable: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
