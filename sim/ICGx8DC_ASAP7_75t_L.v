module ICGx8DC_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable;

  // the latch is open while CLK is low and holds through the high phase, so
  // an enable that changes on the rising edge affects the next pulse only
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
