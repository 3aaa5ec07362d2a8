// Reset synchronizer

module tae_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Sample the raw reset like any asynchronous input, so it asserts and releases on the
  // second edge. The scan flip-flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = !stage2;

endmodule
