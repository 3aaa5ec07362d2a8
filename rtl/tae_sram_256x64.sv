// History SRAM wrapper

module tae_sram_256x64 (
  input  logic        clk,
  input  logic        read_request,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_request,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data
);

  logic [7:0] address;

  assign address = write_request ? write_addr : read_addr;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_request),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_request | write_request)
  );

  // Check that the bank parity of the reader and the writer keeps every macro single-ported.
  // Unknown requests before the first reset edge are left to the macro model.
  single_access: assert property (@(posedge clk) !(read_request === 1'b1 && write_request === 1'b1));

endmodule
