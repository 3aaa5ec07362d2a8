// Clock gate

module tae_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
