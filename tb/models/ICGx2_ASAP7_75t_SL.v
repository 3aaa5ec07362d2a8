// ICGx2_ASAP7_75t_SL behavioural model

module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latched;

  // Open the latch while the clock is low
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
