// Parity error injection at the history

package parity_inject_record;
  longint    edge_index;
  bit [63:0] written_words[$];
  longint    written_edges[$];
  bit        written_unknown[$];
endpackage

// Record each word that a history SRAM takes at its write port
module parity_inject_probe (
  input logic        clk,
  input logic        write_request,
  input logic [63:0] write_data
);
  import parity_inject_record::*;

  always @(posedge clk)
    if (write_request !== 1'b0) begin
      written_words.push_back(write_data);
      written_edges.push_back(edge_index);
      written_unknown.push_back($isunknown(write_request) || $isunknown(write_data));
    end
endmodule

bind tae_sram_256x64 parity_inject_probe probe (
  .clk           (clk),
  .write_request (write_request),
  .write_data    (write_data)
);

module parity_inject_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import parity_inject_record::*;

  localparam int TAPS = 8;
  localparam int OFFSET = 401;
  localparam bit [7:0] ADDRESS_PARITY_ERRORS = 8'h0B;
  localparam bit [7:0] ADDRESS_REVISION = 8'h0E;
  localparam bit [7:0] ADDRESS_PARITY_INJECT = 8'h11;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        link_clear = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_header = 1'b0;
  logic [7:0]  cfg_data = '0;
  logic        cfg_ready;
  logic [2:0]  control;
  logic [9:0]  offset;
  logic        offset_write;
  logic        parity_inject;
  logic [3:0]  align;
  logic [15:0] step;
  logic [6:0]  step2;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic [47:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_gate = 1'b0;
  logic        read_access;
  logic        word_read;
  logic        word_gate;
  logic        word_start;
  logic        word_follows;
  logic        word_valid;
  logic [47:0] word_data;
  logic        parity_error;

  tae_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk                   (clk),
    .reset                 (reset),
    .link_clear            (link_clear),
    .cfg_valid             (cfg_valid),
    .cfg_header            (cfg_header),
    .cfg_data              (cfg_data),
    .cfg_ready             (cfg_ready),
    .control               (control),
    .offset                (offset),
    .offset_write          (offset_write),
    .parity_inject         (parity_inject),
    .align                 (align),
    .step                  (step),
    .step2                 (step2),
    .inc_updates           (1'b0),
    .inc_dropped           (2'd0),
    .inc_skipped           (1'b0),
    .inc_parity            (parity_error),
    .inc_exports           (1'b0),
    .inc_predictor_updates (1'b0),
    .answer_valid          (answer_valid),
    .answer_data           (answer_data),
    .answer_ready          (1'b1)
  );

  tae_history u_history (
    .clk           (clk),
    .reset         (reset),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_gate      (smp_gate),
    .offset        (offset),
    .offset_write  (offset_write),
    .parity_inject (parity_inject),
    .read_access   (read_access),
    .word_read     (word_read),
    .word_gate     (word_gate),
    .word_start    (word_start),
    .word_follows  (word_follows),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .parity_error  (parity_error)
  );

  // Cycle n ends at clk edge n, which edge_index names until it has passed
  always #0.5 clk = ~clk;
  always @(posedge clk)
    edge_index <= edge_index + 1;

  // Words on the pins by cycle, what the history must store for each, and the reset by cycle
  bit [49:0]   pin_words[longint];
  bit          pin_injected[longint];
  bit          pin_stored[longint];
  bit          reset_applied[longint];

  // Words written since the last reset, by write cycle, with wrong parity or not
  bit          write_injected[longint];
  longint      first_write;

  // Expected level of the bit for the word on the pins, and the count of PARITY_ERRORS
  bit          inject_level;
  int          expected_errors;
  int          errors_at_address;

  // Injected words written in the current section
  longint      first_injected;
  longint      last_injected;
  int          injected_words;

  logic        answer_valid_sampled;
  logic [63:0] answer_data_sampled;
  int unsigned random_state;
  int          errors;
  int          section_checks;
  int          section_errors;
  string       section;

  // Forget the injected words seen so far
  function automatic void restart_run();
    first_injected = -1;
    last_injected = -1;
    injected_words = 0;
  endfunction

  // Start a section of checks
  function automatic void begin_section(string name);
    section = name;
    section_checks = 0;
    section_errors = 0;
    restart_run();
    $display("[%0d] %s", edge_index, name);
  endfunction

  // Report a section
  function automatic void end_section();
    $display("SECTION %s checks %0d failed %0d", section, section_checks, section_errors);
  endfunction

  // Judge one value
  function automatic void check(bit ok, string text);
    section_checks++;
    if (!ok) begin
      section_errors++;
      errors++;
      if (errors <= 40)
        $display("[%0d] ERROR %s: %s", edge_index, section, text);
    end
  endfunction

  // Step the stimulus stream
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Even parity of each of the eight samples, A0 in bit 0
  function automatic bit [7:0] sample_parity(bit [47:0] data);
    bit [7:0] parity;
    for (int k = 0; k < 8; k++)
      parity[k] = ^data[6 * k +: 6];
    return parity;
  endfunction

  // Judge the words that the SRAMs took at the last edge. Each carries its pin cycle in bits 47:24.
  function automatic void check_writes();
    bit [63:0] word;
    bit [63:0] expected;
    bit [7:0]  parity;
    longint    edge_number;
    longint    pin_cycle;
    while (written_words.size() > 0) begin
      word = written_words.pop_front();
      edge_number = written_edges.pop_front();
      // The history's registers are unknown until the reset is taken at the first edge
      if (written_unknown.pop_front()) begin
        if (edge_number > 0)
          check(1'b0, $sformatf("SRAM write with unknown request or data at edge %0d: 0x%016x", edge_number, word));
        continue;
      end
      pin_cycle = longint'(word[47:24]);
      if (!pin_words.exists(pin_cycle) || pin_words[pin_cycle][47:0] != word[47:0]) begin
        check(1'b0, $sformatf("SRAM write at edge %0d holds data 0x%012x that no pin cycle presented",
                              edge_number, word[47:0]));
        continue;
      end
      parity = sample_parity(word[47:0]);
      expected = {6'd0, parity ^ {7'd0, pin_injected[pin_cycle]}, pin_words[pin_cycle]};
      check(edge_number == pin_cycle + 1, $sformatf("word on the pins in cycle %0d written in cycle %0d",
                                                    pin_cycle, edge_number));
      check(!pin_stored[pin_cycle], $sformatf("word on the pins in cycle %0d written twice", pin_cycle));
      check(word == expected, $sformatf("word on the pins in cycle %0d stored as 0x%016x, expected 0x%016x (bits 0x%016x differ)",
                                        pin_cycle, word, expected, word ^ expected));
      pin_stored[pin_cycle] = 1'b1;
      write_injected[edge_number] = pin_injected[pin_cycle];
      if (first_write < 0)
        first_write = edge_number;
      if (word[50] != parity[0]) begin
        if (first_injected < 0)
          first_injected = pin_cycle;
        last_injected = pin_cycle;
        injected_words++;
      end
    end
  endfunction

  // Judge parity_error in a cycle: the word read OFFSET cycles after its write is in stage 2 two
  // cycles later. A cycle with reset applied still shows the stage 2 of before, which the reset
  // drops, so it is not judged.
  function automatic void check_reader(logic error_seen, longint cycle);
    longint write_cycle;
    bit     expected;
    if (reset)
      return;
    write_cycle = cycle - OFFSET - 2;
    expected = write_injected.exists(write_cycle) && write_injected[write_cycle];
    check(error_seen === expected, $sformatf("parity_error %b in cycle %0d, expected %b for the word written in cycle %0d",
                                             error_seen, cycle, expected, write_cycle));
    if (expected)
      expected_errors = (expected_errors < 'hFFFF) ? expected_errors + 1 : 'hFFFF;
  endfunction

  // Run one clk cycle with a new word on the pins and, if asked, one configuration byte. Inputs
  // change on the falling edge, where the outputs of the cycle are sampled, and the rising edge
  // that ends the cycle takes them. A last byte of a PARITY_INJECT write sets the level for the
  // word presented with it.
  task automatic cycle(input bit send = 1'b0, input bit header = 1'b0, input bit [7:0] data = '0,
                       input bit sets_level = 1'b0, input bit level = 1'b0);
    bit [47:0] sample_data;
    longint    now;
    @(negedge clk);
    now = edge_index;
    answer_valid_sampled = answer_valid;
    answer_data_sampled = answer_data;
    check_reader(parity_error, now);

    if (send)
      check(cfg_ready === 1'b1, "cfg_ready low for a byte");
    if (sets_level && !reset)
      inject_level = level;
    if (reset)
      inject_level = 1'b0;

    sample_data = {24'(now), 24'(draw())};
    smp_data = sample_data;
    smp_valid = draw() % 8 != 0;
    smp_gate = draw() % 4 == 0;
    pin_words[now] = {smp_gate, smp_valid, sample_data};
    pin_injected[now] = inject_level;
    pin_stored[now] = 1'b0;
    reset_applied[now] = reset;

    cfg_valid = send;
    cfg_header = header;
    cfg_data = data;
    @(posedge clk);
    #0.1;
    check_writes();

    // Check that the word of the cycle before was written, unless a reset touched either cycle
    if (pin_words.exists(now - 1) && !reset_applied[now - 1] && !reset_applied[now])
      check(pin_stored[now - 1], $sformatf("word on the pins in cycle %0d not written in cycle %0d", now - 1, now));
  endtask

  // Idle cycles
  task automatic run(int count);
    repeat (count)
      cycle();
  endtask

  // Write a register in four back-to-back bytes
  task automatic write(bit [7:0] address, bit [15:0] value);
    cycle(1'b1, 1'b1, 8'h01);
    cycle(1'b1, 1'b0, address);
    cycle(1'b1, 1'b0, value[7:0]);
    cycle(1'b1, 1'b0, value[15:8], address == ADDRESS_PARITY_INJECT, value[0]);
    if (address == ADDRESS_PARITY_ERRORS)
      expected_errors = 0;
  endtask

  // Read a register and return its answer, which holds the register as it stands after the cycle
  // of the address byte
  task automatic read(bit [7:0] address, output bit [15:0] value);
    int waited;
    cycle(1'b1, 1'b1, 8'h02);
    cycle(1'b1, 1'b0, address);
    errors_at_address = expected_errors;
    waited = 0;
    do begin
      cycle();
      waited++;
    end while (answer_valid_sampled !== 1'b1 && waited < 4);
    check(answer_valid_sampled === 1'b1, $sformatf("no answer to a read of 0x%02x", address));
    check(answer_data_sampled[63:16] === {2'b01, 38'd0, address},
          $sformatf("answer 0x%016x to a read of 0x%02x", answer_data_sampled, address));
    value = answer_data_sampled[15:0];
  endtask

  // Read a register and compare it with a value
  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    read(address, value);
    check(value === expected, $sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x", what, address, value,
                                        expected));
  endtask

  // Let the reader pass every word written so far, then compare PARITY_ERRORS with the words it met
  task automatic check_count(string what);
    run(OFFSET + 8);
    expect_register(ADDRESS_PARITY_ERRORS, 16'(expected_errors), what);
  endtask

  // Compare the injected words of a section with the pin cycles that the writes give
  function automatic void check_run(longint first, longint last, string what);
    $display("[%0d] %s: words of pin cycles %0d to %0d stored with bit 50 inverted, expected %0d to %0d",
             edge_index, what, first_injected, last_injected, first, last);
    check(first_injected == first && last_injected == last,
          $sformatf("%s: injected words from pin cycle %0d to %0d, expected %0d to %0d", what, first_injected,
                    last_injected, first, last));
    check(injected_words == last - first + 1,
          $sformatf("%s: %0d injected words, expected %0d", what, injected_words, last - first + 1));
  endfunction

  // Apply the unit reset for a number of cycles
  task automatic apply_reset(int cycles);
    reset = 1'b1;
    run(cycles);
    reset = 1'b0;
    write_injected.delete();
    expected_errors = 0;
    first_write = -1;
  endtask

  initial begin
    longint set_cycle;
    longint clear_cycle;
    bit [15:0] value;
    bit [15:0] writes[$];

    random_state = 32'h2545F491;
    edge_index = 0;
    errors = 0;
    inject_level = 1'b0;
    expected_errors = 0;
    first_write = -1;

    // Reset value, and no wrong parity without a write
    begin_section("reset_value");
    apply_reset(8);
    expect_register(ADDRESS_PARITY_INJECT, 16'h0000, "after reset");
    expect_register(ADDRESS_REVISION, 16'h0003, "REVISION");
    check_count("no injection");
    check(first_write >= 0, "no word was written after the reset");
    check(injected_words == 0, $sformatf("%0d words stored with wrong parity without a write", injected_words));
    end_section();

    // The first word is the one on the pins with the setting write's last byte, and the last is the
    // one on the pins just before the clearing write's last byte
    begin_section("set_and_clear");
    run(3);
    set_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    run(36);
    clear_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0000);
    check_run(set_cycle, clear_cycle - 1, "set and clear 40 cycles apart");
    check_count("40 injected words");
    end_section();

    // Back-to-back packets leave exactly four words
    begin_section("back_to_back");
    set_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    clear_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0000);
    check_run(set_cycle, clear_cycle - 1, "set and clear in consecutive packets");
    check_count("4 injected words");
    end_section();

    // Bit 0 alone is stored, and a write that keeps the level leaves the run unbroken
    begin_section("read_back");
    writes = '{16'hFFFE, 16'h0001, 16'hFFFF, 16'h0003, 16'h8000, 16'h0000, 16'h5555, 16'hAAAA};
    foreach (writes[i]) begin
      if (i == 1)
        set_cycle = edge_index + 3;
      if (i == 4)
        clear_cycle = edge_index + 3;
      write(ADDRESS_PARITY_INJECT, writes[i]);
      expect_register(ADDRESS_PARITY_INJECT, {15'd0, writes[i][0]}, $sformatf("after a write of 0x%04x", writes[i]));
      if (i == 4)
        check_run(set_cycle, clear_cycle - 1, "writes of 0x0001, 0xFFFF and 0x0003, then 0x8000");
    end
    check_count("words of the read-back writes");
    end_section();

    // A write cut by a header changes nothing
    begin_section("cut_packet");
    cycle(1'b1, 1'b1, 8'h01);
    cycle(1'b1, 1'b0, ADDRESS_PARITY_INJECT);
    cycle(1'b1, 1'b0, 8'h01);
    cycle(1'b1, 1'b1, 8'h02);
    cycle(1'b1, 1'b0, ADDRESS_PARITY_INJECT);
    run(4);
    expect_register(ADDRESS_PARITY_INJECT, 16'h0000, "after a write cut by a read header");
    check(injected_words == 0, $sformatf("%0d words injected by a cut write", injected_words));
    check_count("cut write");
    end_section();

    // A link clear in mid-injection, with a clearing write cut by it, leaves the bit and the run
    begin_section("link_clear");
    set_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    run(20);
    cycle(1'b1, 1'b1, 8'h01);
    cycle(1'b1, 1'b0, ADDRESS_PARITY_INJECT);
    cycle(1'b1, 1'b0, 8'h00);
    link_clear = 1'b1;
    run(3);
    link_clear = 1'b0;
    cycle(1'b1, 1'b0, 8'h00);
    run(10);
    expect_register(ADDRESS_PARITY_INJECT, 16'h0001, "after a link clear");
    clear_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0000);
    check_run(set_cycle, clear_cycle - 1, "link clear in mid-injection");
    check_count("words around a link clear");
    end_section();

    // A reset in mid-injection clears the bit and the count, and the reader meets no word written
    // before it. The count is read once while it rises.
    begin_section("reset");
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    run(OFFSET + 20);
    read(ADDRESS_PARITY_ERRORS, value);
    $display("[%0d] PARITY_ERRORS %0d while counting, %0d expected", edge_index, value, errors_at_address);
    check(errors_at_address > 0, "the reader met no injected word before the reset");
    check(value == 16'(errors_at_address), $sformatf("PARITY_ERRORS reads %0d while counting, expected %0d", value,
                                                     errors_at_address));
    run(5);
    apply_reset(6);
    restart_run();
    expect_register(ADDRESS_PARITY_INJECT, 16'h0000, "after a reset in mid-injection");
    check_count("after a reset in mid-injection");
    check(injected_words == 0, $sformatf("%0d words injected after the reset", injected_words));
    end_section();

    // PARITY_ERRORS counts again after a clear that followed a run
    begin_section("clear_and_count");
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    run(12);
    write(ADDRESS_PARITY_INJECT, 16'h0000);
    run(OFFSET + 8);
    write(ADDRESS_PARITY_ERRORS, 16'hFFFF);
    expect_register(ADDRESS_PARITY_ERRORS, 16'h0000, "after a clear");
    restart_run();
    set_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0001);
    run(6);
    clear_cycle = edge_index + 3;
    write(ADDRESS_PARITY_INJECT, 16'h0000);
    check_run(set_cycle, clear_cycle - 1, "run after a clear");
    check_count("10 words after a clear");
    end_section();

    $display("%0d cycles, %0d errors", edge_index, errors);
    if (errors > 0) begin
      $display("PARITY_INJECT FAIL");
      $error("%0d checks failed", errors);
    end
    else
      $display("PARITY_INJECT PASS");
    $finish;
  end

endmodule
