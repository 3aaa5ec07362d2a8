// Configuration packet driver

module tae_tb_config (
  input logic clk_dec
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  // Queue one link byte
  function automatic void send(bit [1:0] kind, bit [7:0] data);
    config_bytes.push_back('{kind: kind, data: data, tag: -1, extra_delay: 0, hold: 0});
  endfunction

  // Queue a write packet, or its first bytes only
  function automatic void write_packet(bit [7:0] address, bit [15:0] value, int bytes = 4);
    bit [7:0] packet[4];
    packet = '{8'h01, address, value[7:0], value[15:8]};
    for (int i = 0; i < bytes && i < 4; i++)
      send(i == 0 ? KIND_HEADER : KIND_BYTE, packet[i]);
  endfunction

  // Queue a read packet, or its header only
  function automatic void read_packet(bit [7:0] address, int bytes = 2);
    if (bytes > 0)
      send(KIND_HEADER, 8'h02);
    if (bytes > 1)
      send(KIND_BYTE, address);
  endfunction

  // Wait until every queued byte has left
  task automatic drain(int limit = 2000);
    int waited;
    waited = 0;
    while (config_bytes.size() > 0 && waited < limit) begin
      @(posedge clk_dec);
      waited++;
    end
    if (config_bytes.size() > 0)
      fail($sformatf("configuration bytes not taken after %0d clk_dec cycles", limit));
  endtask

  // Write a register and wait for the packet to leave
  task automatic write_register(bit [7:0] address, bit [15:0] value);
    write_packet(address, value);
    drain();
  endtask

  // Read a register and wait for its answer on pc
  task automatic read_register(bit [7:0] address, output bit [15:0] value, input int limit = 800);
    int seen;
    int waited;
    bit found;
    seen = answer_log.size();
    read_packet(address);
    found = 1'b0;
    waited = 0;
    value = '0;
    while (!found && waited < limit) begin
      @(posedge clk_dec);
      waited++;
      for (int i = seen; i < answer_log.size(); i++)
        if (!found && answer_log[i].address == address) begin
          value = answer_log[i].value;
          found = 1'b1;
        end
    end
    if (!found)
      fail($sformatf("no answer to a read of register 0x%02x", address));
  endtask

endmodule
