// On-chip clock controller

module tae_occ (
  input  logic       clk_fast,
  input  logic       scan_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] pulses,
  output logic       clk_out
);

  logic       scan_en_seen;
  logic       armed;
  logic [2:0] count;
  logic       window;
  logic       enable;
  logic       clk_gated;
  logic       shift_select;
  logic       shift_select_n;

  // Sample scan_en on the fast clock
  tae_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk_fast),
    .d   (scan_en),
    .q   (scan_en_seen)
  );

  // Count from the synchronized fall of scan_en and open the window on counts 3 and 4, so the
  // gated pulses land on the fifth and sixth fast edges after the fall is seen. A value of 3 on
  // pulses is reserved and opens nothing. The window stays shut until scan_en is seen high again.
  always_ff @(posedge clk_fast) begin
    if (!test_mode || scan_en_seen) begin
      armed  <= scan_en_seen;
      count  <= '0;
      window <= 1'b0;
    end else if (armed) begin
      count  <= count + 3'd1;
      window <= (count == 3'd3 && (pulses == 2'd1 || pulses == 2'd2)) || (count == 3'd4 && pulses == 2'd2);
      armed  <= count != 3'd4;
    end else begin
      window <= 1'b0;
    end
  end

  // Let the clock through in functional mode whatever state the controller flops power up in
  assign enable = !test_mode | window;

  // Gate the fast clock
  ICGx2_ASAP7_75t_SL u_gate (
    .CLK  (clk_fast),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_gated)
  );

  // Select scan_clk while shifting
  AND2x2_ASAP7_75t_SL u_select (
    .A (test_mode),
    .B (scan_en),
    .Y (shift_select)
  );

  INVx2_ASAP7_75t_SL u_select_inv (
    .A (shift_select),
    .Y (shift_select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_gated),
    .A2 (shift_select_n),
    .B1 (scan_clk),
    .B2 (shift_select),
    .Y  (clk_out)
  );

endmodule
