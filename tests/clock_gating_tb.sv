// Adapt branch clock gate

module clock_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 0.941176;
  localparam real DEC_PERIOD = 1.25;
  localparam real SMP_FIRST = 0.3;
  localparam real DEC_FIRST = 0.55;
  localparam int RESET_CYCLES = 32;
  localparam int OFFSET = 401;
  localparam int LEAD_WORDS = 40;
  localparam int SECTOR_WORDS = 64;
  localparam int GAP_WORDS = 800;
  localparam int TAIL_WORDS = 40;
  localparam int BITS_LATENCY = 100;

  // Stages 3 to 13 of a position taken in stage 2
  localparam int TAKEN_EDGES = 11;

  // The sweep takes 64 cycles after the release, and an idle flush ends within 64 x 8 cycles
  localparam int SWEEP_CYCLES = 100;
  localparam int FLUSH_CYCLES = 64 * 8;

  logic        clk_smp = 1'b0;
  logic        clk_dec = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_gate = 1'b0;
  logic [7:0]  vb_data = '0;
  logic [1:0]  vb_type = '0;
  logic        vb_valid = 1'b0;
  logic [63:0] eqw_data;
  logic [4:0]  eqw_addr;
  logic        eqw_valid;
  logic        vb_ready;
  logic [63:0] pc_data;
  logic [5:0]  pc_ctx;
  logic        pc_valid;
  logic [15:0] scan_out;

  tae dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_gate        (smp_gate),
    .eqw_data        (eqw_data),
    .eqw_addr        (eqw_addr),
    .eqw_valid       (eqw_valid),
    .clk_dec         (clk_dec),
    .rst_dec_n       (rst_dec_n),
    .vb_data         (vb_data),
    .vb_type         (vb_type),
    .vb_valid        (vb_valid),
    .vb_ready        (vb_ready),
    .pc_data         (pc_data),
    .pc_ctx          (pc_ctx),
    .pc_valid        (pc_valid),
    .pc_ready        (1'b1),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .test_smp_pulses (2'd0),
    .test_dec_pulses (2'd0)
  );

  // Fast clocks from absolute edge times
  initial begin
    realtime edge_time;
    edge_time = SMP_FIRST;
    forever begin
      #(edge_time - $realtime) clk_smp = 1'b1;
      #(edge_time + SMP_PERIOD / 2.0 - $realtime) clk_smp = 1'b0;
      edge_time += SMP_PERIOD;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = DEC_FIRST;
    forever begin
      #(edge_time - $realtime) clk_dec = 1'b1;
      #(edge_time + DEC_PERIOD / 2.0 - $realtime) clk_dec = 1'b0;
      edge_time += DEC_PERIOD;
    end
  end

  // Fixed pseudo-random stream, so that every simulator sees the same traffic
  int unsigned random_state = 32'h2468_ace1;
  function automatic bit [31:0] draw();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  // Count clk_smp edges: edge n ends cycle n
  longint smp_edges = 0;
  realtime smp_rise = -1.0;
  always @(posedge clk_smp) begin
    smp_edges++;
    smp_rise = $realtime;
  end

  // Record at every clk_smp edge whether the adapt branch's clock rose with it
  bit      released = 1'b0;
  longint release_edge = -1;
  longint adapt_rises = 0;
  longint stray_rises = 0;
  longint unknown_samples = 0;
  realtime adapt_rise = -1.0;
  bit      adapt_edge[longint];

  always @(posedge dut.adapt_clock) begin
    adapt_rise = $realtime;
    if (released) begin
      adapt_rises++;
      if ($realtime != smp_rise)
        stray_rises++;
    end
  end

  always @(posedge clk_smp) begin
    #(SMP_PERIOD / 4.0);
    if (released) begin
      adapt_edge[smp_edges] = adapt_rise == smp_rise;
      if ($isunknown(dut.adapt_clock))
        unknown_samples++;
    end
  end

  // Record eqw_valid in the middle of each cycle, as cycle n is the one that edge n ends
  bit eqw_seen[longint];
  always @(negedge clk_smp)
    if (released)
      eqw_seen[smp_edges + 1] = eqw_valid === 1'b1;

  // Front end: words are presented after an edge and taken by the next, so each sector word's
  // cycle is the edge count plus one
  longint sector_cycles[2][$];

  task automatic present(int count, bit gate, int sector);
    repeat (count) begin
      @(posedge clk_smp);
      #0.1;
      smp_data = {draw(), draw()};
      smp_valid = 1'b1;
      smp_gate = gate;
      if (gate)
        sector_cycles[sector].push_back(smp_edges + 1);
    end
  endtask

  task automatic present_words();
    present(LEAD_WORDS, 1'b0, 0);
    present(SECTOR_WORDS, 1'b1, 0);
    present(GAP_WORDS, 1'b0, 0);
    present(SECTOR_WORDS, 1'b1, 1);
    present(TAIL_WORDS, 1'b0, 1);
  endtask

  // Detector: a sector start and its bits, two words a transfer. vb_ready is read in the middle
  // of the cycle, because at the edge the flip-flop may already hold its next value.
  logic ready_sampled = 1'b0;
  always @(negedge clk_dec)
    ready_sampled = vb_ready;

  task automatic send_transfer(bit [1:0] kind, bit [7:0] data);
    @(posedge clk_dec);
    #0.1;
    vb_type = kind;
    vb_data = data;
    vb_valid = 1'b1;
    do
      @(posedge clk_dec);
    while (ready_sampled !== 1'b1);
    #0.1;
    vb_valid = 1'b0;
  endtask

  task automatic send_sector(int sector, bit [7:0] number);
    wait (sector_cycles[sector].size() > 0 && smp_edges >= sector_cycles[sector][0] + BITS_LATENCY);
    send_transfer(2'd1, number);
    for (int transfer = 0; transfer < SECTOR_WORDS / 2; transfer++)
      send_transfer(2'd0, draw());
    $display("Sector %0d: bits sent by clk_smp edge %0d", sector + 1, smp_edges);
  endtask

  // Count the edges that passed in a span of edges
  function automatic longint passed(longint first, longint last);
    passed = 0;
    for (longint edge_number = first; edge_number <= last; edge_number++)
      if (adapt_edge.exists(edge_number) && adapt_edge[edge_number])
        passed++;
  endfunction

  // Report a span that must pass every edge, or none
  function automatic void report_span(string name, longint first, longint last, bit every);
    $display("SPAN %s edges %0d to %0d passed %0d of %0d expected %0d", name, first, last,
             passed(first, last), last - first + 1, every ? last - first + 1 : 0);
  endfunction

  // Compare eqw_valid with the writes of positions 1 to N-1 of both sectors
  function automatic void report_eqw(longint last_cycle);
    bit expected[longint];
    longint missing;
    longint extra;
    foreach (sector_cycles[sector])
      for (int word = 1; word < sector_cycles[sector].size(); word++)
        expected[sector_cycles[sector][word] + OFFSET + 14] = 1'b1;
    missing = 0;
    extra = 0;
    for (longint cycle = release_edge + 2; cycle <= last_cycle; cycle++) begin
      if (expected.exists(cycle) && !(eqw_seen.exists(cycle) && eqw_seen[cycle]))
        missing++;
      if (!expected.exists(cycle) && eqw_seen.exists(cycle) && eqw_seen[cycle])
        extra++;
    end
    $display("EQW writes expected %0d missing %0d extra %0d", expected.size(), missing, extra);
  endfunction

  initial begin
    longint take_first[2];
    longint take_last[2];
    longint end_edge;

    $display("Adapt branch clock from the RTL");

    // Both resets from time 0 for their minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_smp);
        #(SMP_PERIOD / 3.0) rst_smp_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_dec);
        #(DEC_PERIOD / 3.0) rst_dec_n = 1'b1;
      end
    join
    release_edge = smp_edges;
    released = 1'b1;
    $display("Resets released after clk_smp edge %0d", release_edge);

    // Two sectors with an idle stretch between them
    fork
      present_words();
      begin
        send_sector(0, 8'h2a);
        send_sector(1, 8'h2b);
      end
    join_none
    wait (sector_cycles[1].size() == SECTOR_WORDS);

    // Each sector word is taken OFFSET + 3 cycles after its own
    foreach (take_first[sector]) begin
      take_first[sector] = sector_cycles[sector][0] + OFFSET + 3;
      take_last[sector] = sector_cycles[sector][SECTOR_WORDS - 1] + OFFSET + 3;
      $display("Sector %0d: words taken in cycles %0d to %0d", sector + 1, take_first[sector], take_last[sector]);
    end
    end_edge = take_last[1] + TAKEN_EDGES + 20;
    wait (smp_edges >= end_edge);
    #(SMP_PERIOD / 2.0);

    report_span("idle_after_sweep", release_edge + SWEEP_CYCLES, take_first[0], 1'b0);
    report_span("sector_1", take_first[0] + 1, take_last[0] + TAKEN_EDGES, 1'b1);
    report_span("idle_between_sectors", take_last[0] + TAKEN_EDGES + 1 + FLUSH_CYCLES, take_first[1], 1'b0);
    report_span("restart", take_first[1] + 1, take_first[1] + 1, 1'b1);
    report_span("sector_2", take_first[1] + 1, take_last[1] + TAKEN_EDGES, 1'b1);
    report_eqw(end_edge);
    $display("CLOCK rises %0d stray %0d unknown %0d", adapt_rises, stray_rises, unknown_samples);
    $display("Adapt branch clock done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
