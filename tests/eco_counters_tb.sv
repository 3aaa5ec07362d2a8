// Status counters of the configuration unit

module eco_counters_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 8;
  localparam int COUNTERS = 6;
  localparam int LIMIT = 'hFFFF;
  localparam bit [7:0] FIRST_COUNTER = 8'h08;
  localparam bit [7:0] ADDRESS_ID = 8'h00;
  localparam bit [7:0] ADDRESS_REVISION = 8'h0E;
  localparam string NAMES[COUNTERS] = '{"UPDATES", "DROPPED_BITS", "SKIPPED_WORDS", "PARITY_ERRORS",
                                        "EXPORTS", "PREDICTOR_UPDATES"};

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
  logic [3:0]  align;
  logic [15:0] step;
  logic [6:0]  step2;
  logic        inc_updates = 1'b0;
  logic [1:0]  inc_dropped = '0;
  logic        inc_skipped = 1'b0;
  logic        inc_parity = 1'b0;
  logic        inc_exports = 1'b0;
  logic        inc_predictor_updates = 1'b0;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        answer_valid_sampled;
  logic [63:0] answer_data_sampled;

  tae_config #(
    .TAPS (TAPS)
  ) dut (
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
    .align                 (align),
    .step                  (step),
    .step2                 (step2),
    .inc_updates           (inc_updates),
    .inc_dropped           (inc_dropped),
    .inc_skipped           (inc_skipped),
    .inc_parity            (inc_parity),
    .inc_exports           (inc_exports),
    .inc_predictor_updates (inc_predictor_updates),
    .answer_valid          (answer_valid),
    .answer_data           (answer_data),
    .answer_ready          (1'b1)
  );

  // Resets that the next cycles apply
  bit reset_request;
  bit link_clear_request;

  // Counter values the specification gives, in address order from 0x08
  int expected[COUNTERS];
  int cycles;
  int errors;
  int section_checks;
  int section_errors;
  string section;

  always #0.5 clk = ~clk;

  // Start a section of checks
  function automatic void begin_section(string name);
    section = name;
    section_checks = 0;
    section_errors = 0;
    $display("[%0d] %s", cycles, name);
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
      $display("[%0d] ERROR %s: %s", cycles, section, text);
    end
  endfunction

  // Run one clk cycle with events for each counter and, if asked, one configuration byte. Inputs
  // change on the falling edge, where the outputs of the last rising edge are sampled, so the
  // rising edge that ends the cycle takes them.
  task automatic cycle(input int events[COUNTERS], input bit send = 1'b0, input bit header = 1'b0,
                       input bit [7:0] data = '0);
    @(negedge clk);
    answer_valid_sampled = answer_valid;
    answer_data_sampled = answer_data;
    reset = reset_request;
    link_clear = link_clear_request;
    inc_updates = events[0] != 0;
    inc_dropped = 2'(events[1]);
    inc_skipped = events[2] != 0;
    inc_parity = events[3] != 0;
    inc_exports = events[4] != 0;
    inc_predictor_updates = events[5] != 0;
    cfg_valid = send;
    cfg_header = header;
    cfg_data = data;
    if (send)
      check(cfg_ready === 1'b1, "cfg_ready low for a byte");
    @(posedge clk);
    cycles++;
  endtask

  // Add a cycle's events to the expected values, which stop at 0xFFFF
  function automatic void count(int events[COUNTERS]);
    foreach (expected[i])
      expected[i] = (expected[i] + events[i] > LIMIT) ? LIMIT : expected[i] + events[i];
  endfunction

  // Idle cycles, with the same events in each
  task automatic run(int count_cycles, int events[COUNTERS] = '{default: 0});
    repeat (count_cycles) begin
      cycle(events);
      count(events);
    end
  endtask

  // Write a register, with events in each of its four cycles. A write to a counter clears it in
  // its last cycle, and that cycle's events are kept.
  task automatic write(bit [7:0] address, bit [15:0] value, int events[COUNTERS] = '{default: 0},
                       int last_events[COUNTERS] = '{default: 0});
    int index;
    cycle(events, 1'b1, 1'b1, 8'h01);
    count(events);
    cycle(events, 1'b1, 1'b0, address);
    count(events);
    cycle(events, 1'b1, 1'b0, value[7:0]);
    count(events);
    cycle(last_events, 1'b1, 1'b0, value[15:8]);
    index = int'(address) - int'(FIRST_COUNTER);
    if (index >= 0 && index < COUNTERS)
      expected[index] = 0;
    count(last_events);
  endtask

  // Read a register with no events, and return its answer
  task automatic read(bit [7:0] address, output bit [15:0] value);
    int waited;
    cycle('{default: 0}, 1'b1, 1'b1, 8'h02);
    cycle('{default: 0}, 1'b1, 1'b0, address);
    waited = 0;
    do begin
      cycle('{default: 0});
      waited++;
    end while (answer_valid_sampled !== 1'b1 && waited < 4);
    check(answer_valid_sampled === 1'b1, $sformatf("no answer to a read of 0x%02x", address));
    check(answer_data_sampled[63:16] === {2'b01, 38'd0, address},
          $sformatf("answer 0x%016x to a read of 0x%02x", answer_data_sampled, address));
    value = answer_data_sampled[15:0];
  endtask

  // Read every counter and compare it with the expected value
  task automatic check_counters(string what);
    bit [15:0] value;
    foreach (expected[i]) begin
      read(FIRST_COUNTER + 8'(i), value);
      check(value === 16'(expected[i]), $sformatf("%s: %s reads 0x%04x, expected 0x%04x", what, NAMES[i],
                                                   value, expected[i]));
    end
  endtask

  // Read a register and compare it with a value
  task automatic expect_register(bit [7:0] address, bit [15:0] expected_value, string what);
    bit [15:0] value;
    read(address, value);
    check(value === expected_value, $sformatf("%s: 0x%02x reads 0x%04x, expected 0x%04x", what, address, value,
                                              expected_value));
  endtask

  // Events of one counter alone, or of all of them
  function automatic void events_of(int index, int value, output int events[COUNTERS]);
    events = '{default: 0};
    if (index < 0)
      events = '{value, value, value, value, value, value};
    else
      events[index] = value;
  endfunction

  initial begin
    int events[COUNTERS];
    int doubles[COUNTERS];
    int last_events[COUNTERS];
    bit [7:0] addresses[$];

    cycles = 0;
    errors = 0;
    expected = '{default: 0};
    reset_request = 1'b1;
    link_clear_request = 1'b0;
    run(8);
    reset_request = 1'b0;

    // Reset values
    begin_section("reset_values");
    check_counters("after reset");
    expect_register(ADDRESS_ID, 16'h7A00 + TAPS, "ID");
    expect_register(ADDRESS_REVISION, 16'h0001, "REVISION");
    expect_register(8'h0F, 16'h0000, "unlisted address");
    end_section();

    // Count to 0xFFFE, DROPPED_BITS two at a time, and read every counter there
    begin_section("count_to_fffe");
    events = '{1, 0, 1, 1, 1, 1};
    doubles = '{1, 2, 1, 1, 1, 1};
    for (int i = 0; i < LIMIT - 1; i++) begin
      cycle((i % 2 == 0) ? doubles : events);
      count((i % 2 == 0) ? doubles : events);
      if (i % 16384 == 16383)
        $display("[%0d] %0d cycles of events", cycles, i + 1);
    end
    check_counters("at 0xFFFE");
    end_section();

    // One more cycle of events stops every counter at 0xFFFF, DROPPED_BITS with a pair
    begin_section("stop_at_ffff");
    run(1, doubles);
    check_counters("one cycle of events from 0xFFFE");
    run(3, doubles);
    run(3, events);
    check_counters("more events at 0xFFFF");
    end_section();

    // Clear each counter from 0xFFFF in a cycle with events, then with none
    begin_section("clear_meets_event");
    for (int i = 0; i < COUNTERS; i++) begin
      events_of(-1, 1, events);
      events_of(i, (i == 1) ? 2 : 1, last_events);
      write(FIRST_COUNTER + 8'(i), 16'hFFFF, events, last_events);
      check_counters($sformatf("clear of %s meeting %0d events", NAMES[i], last_events[i]));
    end
    events_of(1, 1, last_events);
    write(FIRST_COUNTER + 8'd1, 16'h0000, '{default: 0}, last_events);
    check_counters("clear of DROPPED_BITS meeting 1 event");
    end_section();

    begin_section("clear_without_event");
    run(5, doubles);
    for (int i = 0; i < COUNTERS; i++) begin
      events_of(-1, 1, events);
      write(FIRST_COUNTER + 8'(i), 16'(i * 16'h1111), events);
      check_counters($sformatf("clear of %s", NAMES[i]));
    end
    end_section();

    // An event in the cycle after the clear counts after it, and events before it are gone
    begin_section("clear_neighbours");
    run(3, doubles);
    for (int i = 0; i < COUNTERS; i++) begin
      events_of(i, 1, events);
      write(FIRST_COUNTER + 8'(i), 16'h5A5A, events);
      run(1, events);
      check_counters($sformatf("events around a clear of %s", NAMES[i]));
    end
    end_section();

    // Writes to read-only and unlisted addresses leave every counter
    begin_section("read_only_writes");
    addresses = '{ADDRESS_ID, ADDRESS_REVISION, 8'h06, 8'h07, 8'h0F, 8'h18, 8'h48, 8'h88, 8'h8D, 8'hFF};
    foreach (addresses[i]) begin
      write(addresses[i], 16'hFFFF, doubles, doubles);
      check_counters($sformatf("write to 0x%02x", addresses[i]));
    end
    expect_register(ADDRESS_ID, 16'h7A00 + TAPS, "ID after writes");
    expect_register(ADDRESS_REVISION, 16'h0001, "REVISION after writes");
    end_section();

    // A packet cut by a header or by a link clear clears nothing, and the next one does
    begin_section("cut_packets");
    cycle('{default: 0}, 1'b1, 1'b1, 8'h01);
    cycle('{default: 0}, 1'b1, 1'b0, FIRST_COUNTER);
    cycle('{default: 0}, 1'b1, 1'b0, 8'h00);
    cycle('{default: 0}, 1'b1, 1'b1, 8'h02);
    cycle('{default: 0}, 1'b1, 1'b0, ADDRESS_ID);
    run(3);
    check_counters("write cut by a read header");
    cycle('{default: 0}, 1'b1, 1'b1, 8'h01);
    cycle('{default: 0}, 1'b1, 1'b0, FIRST_COUNTER + 8'd2);
    cycle('{default: 0}, 1'b1, 1'b0, 8'h00);
    link_clear_request = 1'b1;
    run(2);
    link_clear_request = 1'b0;
    cycle('{default: 0}, 1'b1, 1'b0, 8'h00);
    run(1);
    check_counters("write cut by a link clear, its last byte sent after it");
    end_section();

    // A clear as the first packet after a link clear and after a reset
    begin_section("clear_after_resets");
    events_of(-1, 1, events);
    run(2, doubles);
    link_clear_request = 1'b1;
    run(3, events);
    link_clear_request = 1'b0;
    write(FIRST_COUNTER + 8'd4, 16'h0000, events, events);
    check_counters("clear of EXPORTS first after a link clear");
    reset_request = 1'b1;
    run(3, doubles);
    reset_request = 1'b0;
    expected = '{default: 0};
    run(4, doubles);
    write(FIRST_COUNTER + 8'd3, 16'h0000, events, events);
    check_counters("clear of PARITY_ERRORS first after a reset");
    end_section();

    $display("%0d cycles, %0d errors", cycles, errors);
    if (errors > 0) begin
      $display("ECO_COUNTERS FAIL");
      $error("%0d checks failed", errors);
    end
    else
      $display("ECO_COUNTERS PASS");
    $finish;
  end

endmodule
