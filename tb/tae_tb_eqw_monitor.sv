// Equalizer coefficient write scoreboard

module tae_tb_eqw_monitor (
  input logic        clk_smp,
  input logic        rst_smp_n,
  input logic [63:0] eqw_data,
  input logic [4:0]  eqw_addr,
  input logic        eqw_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  // Writes older than this many cycles without a partner are reported
  localparam int SLACK_CYCLES = 4;
  localparam int LAST_WORD_ENTRIES = 2 * TAPS + 5 - 4 * (EQW_WORDS - 1);

  timed_eqw_t seen[$];
  longint     write_cycles[$];
  realtime    write_times[$];
  longint     writes;
  longint     writes_since_reset;
  realtime    last_write_time;
  longint     compared;
  bit         enabled;
  int         next_address;
  bit         offset_known;
  longint     cycle_offset;
  int         epoch;
  bit [4:0]   held_addr;
  bit [63:0]  held_data;
  logic        eqw_valid_sampled;
  logic [4:0]  eqw_addr_sampled;
  logic [63:0] eqw_data_sampled;

  initial begin
    writes = 0;
    writes_since_reset = 0;
    last_write_time = 0.0;
    compared = 0;
    enabled = 1'b1;
    next_address = 0;
    offset_known = 1'b0;
    cycle_offset = 0;
    epoch = 0;
    held_addr = '0;
    held_data = '0;
  end

  // Sample the outputs just ahead of each clk_smp edge
  always @(smp_sample) begin
    eqw_valid_sampled = eqw_valid;
    eqw_addr_sampled = eqw_addr;
    eqw_data_sampled = eqw_data;
  end

  // Record each write from the sampled outputs
  always @(posedge clk_smp) begin
    timed_eqw_t entry;
    if (epoch != reset_epoch) begin
      epoch = reset_epoch;
      seen.delete();
    end
    if (rst_smp_n !== 1'b1) begin
      next_address = 0;
      writes_since_reset = 0;
      held_addr = '0;
      held_data = '0;
    end
    else if (!enabled) begin
      // Shifted state is on the outputs until rst_smp_n clears it, so judge nothing
    end
    else if (eqw_valid_sampled === 1'b1) begin
      writes++;
      writes_since_reset++;
      last_write_time = $realtime;
      write_cycles.push_back(smp_cycle);
      write_times.push_back($realtime);
      if ($isunknown(eqw_data_sampled) || $isunknown(eqw_addr_sampled))
        fail($sformatf("eqw write with unknown bits: addr %b data %b",
                       eqw_addr_sampled, eqw_data_sampled));
      if (eqw_addr_sampled != next_address)
        fail($sformatf("eqw_addr %0d, expected word %0d", eqw_addr_sampled, next_address));
      if (eqw_addr_sampled == EQW_WORDS - 1 && (eqw_data_sampled >> (16 * LAST_WORD_ENTRIES)) != '0)
        fail($sformatf("eqw word %0d not zero past the list: 0x%016x", eqw_addr_sampled, eqw_data_sampled));
      next_address = (next_address + 1) % EQW_WORDS;
      held_addr = eqw_addr_sampled;
      held_data = eqw_data_sampled;
      entry.word.addr = eqw_addr_sampled;
      entry.word.data = eqw_data_sampled;
      entry.cycle = smp_cycle;
      if (check_eqw)
        seen.push_back(entry);
    end
    else if (eqw_valid_sampled !== 1'b0)
      fail($sformatf("eqw_valid unknown: %b", eqw_valid_sampled));
    else if (eqw_addr_sampled !== held_addr || eqw_data_sampled !== held_data) begin
      fail($sformatf("eqw_addr %0d data 0x%016x with eqw_valid low, the last write was addr %0d data 0x%016x",
                     eqw_addr_sampled, eqw_data_sampled, held_addr, held_data));
      held_addr = eqw_addr_sampled;
      held_data = eqw_data_sampled;
    end
  end

  // Pair the writes with the model's half a cycle later, when both sides have run
  always @(negedge clk_smp) begin
    timed_eqw_t dut_write;
    timed_eqw_t model_write;
    if (!check_eqw) begin
      seen.delete();
      expected_eqw.delete();
    end
    while (seen.size() > 0 && expected_eqw.size() > 0) begin
      dut_write = seen.pop_front();
      model_write = expected_eqw.pop_front();
      compared++;
      if (dut_write.word.addr != model_write.word.addr || dut_write.word.data != model_write.word.data)
        fail($sformatf("eqw write %0d at cycle %0d: addr %0d data 0x%016x, model addr %0d data 0x%016x",
                       compared, dut_write.cycle, dut_write.word.addr, dut_write.word.data,
                       model_write.word.addr, model_write.word.data));
      if (!offset_known) begin
        offset_known = 1'b1;
        cycle_offset = dut_write.cycle - model_write.cycle;
        note($sformatf("eqw writes trail the model's by %0d cycles", cycle_offset));
      end
      else if (dut_write.cycle - model_write.cycle != cycle_offset)
        fail($sformatf("eqw write %0d at cycle %0d, model's at %0d: timing moved by %0d cycles",
                       compared, dut_write.cycle, model_write.cycle,
                       dut_write.cycle - model_write.cycle - cycle_offset));
    end
    if (seen.size() > 0 && smp_cycle - seen[0].cycle > SLACK_CYCLES) begin
      fail($sformatf("eqw write at cycle %0d that the model does not make: addr %0d data 0x%016x",
                     seen[0].cycle, seen[0].word.addr, seen[0].word.data));
      void'(seen.pop_front());
    end
    if (expected_eqw.size() > 0 && smp_cycle - expected_eqw[0].cycle > SLACK_CYCLES) begin
      fail($sformatf("model eqw write of cycle %0d missing: addr %0d data 0x%016x",
                     expected_eqw[0].cycle, expected_eqw[0].word.addr, expected_eqw[0].word.data));
      void'(expected_eqw.pop_front());
    end
  end

  // Writes seen in a window of cycles
  function automatic int writes_between(longint first, longint last);
    int count;
    count = 0;
    foreach (write_cycles[i])
      if (write_cycles[i] >= first && write_cycles[i] <= last)
        count++;
    return count;
  endfunction

endmodule
