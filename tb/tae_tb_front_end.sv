// Front-end sample driver

module tae_tb_front_end (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic [47:0] smp_data,
  output logic        smp_valid,
  output logic        smp_gate
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  typedef struct {
    bit [47:0] data;
    bit        valid;
    bit        gate;
    int        tag;
  } word_t;

  word_t       words[$];
  word_t       current;
  bit          gates[longint];
  bit          frozen;
  int unsigned random_state;

  initial begin
    random_state = stream_seed(2);
    frozen = 1'b0;
    current = '{data: '0, valid: 1'b0, gate: 1'b0, tag: -1};
    smp_data = '0;
    smp_valid = 1'b0;
    smp_gate = 1'b0;
  end

  // Queue one word and return its tag
  function automatic int add_word(bit [47:0] data, bit valid, bit gate);
    word_t word;
    word.data = data;
    word.valid = valid;
    word.gate = gate;
    word.tag = next_tag++;
    words.push_back(word);
    return word.tag;
  endfunction

  // Filler word when nothing is queued: valid samples outside any sector
  function automatic word_t idle_word();
    word_t word;
    word.data = {next_random(random_state), next_random(random_state)};
    word.valid = 1'b1;
    word.gate = 1'b0;
    word.tag = -1;
    return word;
  endfunction

  // Store the word of each edge, then present the next one
  always @(posedge clk_smp) begin
    if (!frozen) begin
      if (current.tag >= 0)
        word_presented[current.tag] = smp_cycle;
      gates[smp_cycle] = current.gate;
      if (rst_smp_n === 1'b1)
        forward_word(current.data, current.valid, current.gate);
      current = (words.size() > 0) ? words.pop_front() : idle_word();
      #0.1;
      smp_data = current.data;
      smp_valid = current.valid;
      smp_gate = current.gate;
    end
  end

  // Gate bit of the word stored at a cycle
  function automatic bit gate_at(longint cycle);
    return gates.exists(cycle) ? gates[cycle] : 1'b0;
  endfunction

  // Hold the queued stream and drive one word while the domain clock is not the tester's
  task automatic freeze(bit [47:0] data, bit valid, bit gate);
    frozen = 1'b1;
    smp_data = data;
    smp_valid = valid;
    smp_gate = gate;
  endtask

  // Present the held word again and resume
  task automatic thaw();
    smp_data = current.data;
    smp_valid = current.valid;
    smp_gate = current.gate;
    frozen = 1'b0;
  endtask

endmodule
