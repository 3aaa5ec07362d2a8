// Behavioural 64 x 64 regfile

// A read and a write of one address at the same clock edge return the old
// word. With +regfile_rdw_x the read returns X instead, so that a testbench
// can show that the design never uses that result. A read with ren_in low
// leaves rdata_out unchanged.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [0:63];
  bit          rdw_x;

  initial rdw_x = $test$plusargs("regfile_rdw_x");

  // write masked bits
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read before the write of the same edge lands
  always @(posedge rclk) begin
    if (ren_in) begin
      if (rdw_x && wclk && wen_in && raddr_in == waddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
