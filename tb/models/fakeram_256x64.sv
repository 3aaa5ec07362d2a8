// fakeram_256x64 model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // Drive X on rd_out after any edge that is not a read, so a consumer that samples the output
  // one cycle late, or after a write, shows up in a four-state simulation. The memory itself
  // is left untouched by such edges. An unknown control or address while enabled corrupts
  // what it could have written.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end else if (we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (we_in === 1'b1 && (^addr_in) !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
    end
  end

endmodule
