// Netlist clock controller bench

module netlist_clocks_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 0.941176;
  localparam real DEC_PERIOD = 1.25;
  localparam real SMP_FIRST = 0.3;
  localparam real DEC_FIRST = 0.55;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;
  localparam int FUNC_CYCLES = 32;
  localparam int SHIFT_PULSES = 3;

  logic        clk_smp = 1'b0;
  logic        clk_dec = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  test_smp_pulses = 2'd0;
  logic [1:0]  test_dec_pulses = 2'd0;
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
    .smp_data        (48'd0),
    .smp_valid       (1'b0),
    .smp_gate        (1'b0),
    .eqw_data        (eqw_data),
    .eqw_addr        (eqw_addr),
    .eqw_valid       (eqw_valid),
    .clk_dec         (clk_dec),
    .rst_dec_n       (rst_dec_n),
    .vb_data         (8'd0),
    .vb_type         (2'd0),
    .vb_valid        (1'b0),
    .vb_ready        (vb_ready),
    .pc_data         (pc_data),
    .pc_ctx          (pc_ctx),
    .pc_valid        (pc_valid),
    .pc_ready        (1'b1),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .test_smp_pulses (test_smp_pulses),
    .test_dec_pulses (test_dec_pulses)
  );

  // Clock pins of the sampled flip-flops, written from the netlist by the test script
  `include "clock_probes.svh"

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

  // Edge counters at the clock pins
  int  smp_edges[SMP_SAMPLES];
  int  dec_edges[DEC_SAMPLES];
  int  smp_unknowns[SMP_SAMPLES];
  int  dec_unknowns[DEC_SAMPLES];
  real smp_first_edge[SMP_SAMPLES];
  real dec_first_edge[DEC_SAMPLES];
  int  smp_port_edges;
  int  dec_port_edges;
  real scan_clk_first_edge;

  for (genvar i = 0; i < SMP_SAMPLES; i++) begin : smp_counter
    logic previous = 1'bx;
    always @(smp_pins[i]) begin
      if (previous === 1'b0 && smp_pins[i] === 1'b1) begin
        if (smp_edges[i] == 0)
          smp_first_edge[i] = $realtime;
        smp_edges[i]++;
      end
      if ($isunknown(smp_pins[i]))
        smp_unknowns[i]++;
      previous = smp_pins[i];
    end
  end

  for (genvar i = 0; i < DEC_SAMPLES; i++) begin : dec_counter
    logic previous = 1'bx;
    always @(dec_pins[i]) begin
      if (previous === 1'b0 && dec_pins[i] === 1'b1) begin
        if (dec_edges[i] == 0)
          dec_first_edge[i] = $realtime;
        dec_edges[i]++;
      end
      if ($isunknown(dec_pins[i]))
        dec_unknowns[i]++;
      previous = dec_pins[i];
    end
  end

  always @(posedge clk_smp) smp_port_edges++;
  always @(posedge clk_dec) dec_port_edges++;

  always @(posedge scan_clk)
    if (scan_clk_first_edge < 0.0)
      scan_clk_first_edge = $realtime;

  // Clear every counter
  function automatic void clear_counts();
    foreach (smp_edges[i]) begin
      smp_edges[i] = 0;
      smp_unknowns[i] = 0;
      smp_first_edge[i] = -1.0;
    end
    foreach (dec_edges[i]) begin
      dec_edges[i] = 0;
      dec_unknowns[i] = 0;
      dec_first_edge[i] = -1.0;
    end
    smp_port_edges = 0;
    dec_port_edges = 0;
    scan_clk_first_edge = -1.0;
  endfunction

  // Give a range of counts as "n" or "low-high"
  function automatic string span(int counts[]);
    int low = counts[0];
    int high = counts[0];
    foreach (counts[i]) begin
      if (counts[i] < low)
        low = counts[i];
      if (counts[i] > high)
        high = counts[i];
    end
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d-%0d", low, high);
  endfunction

  function automatic int total(int counts[]);
    int sum = 0;
    foreach (counts[i])
      sum += counts[i];
    return sum;
  endfunction

  // Whether a clock stays low from now for a span
  function automatic bit low_for(real first, real period, real span);
    real phase = ($realtime - first) - period * $floor(($realtime - first) / period);
    return phase > period / 2.0 + 0.01 && period - phase > span;
  endfunction

  // Wait for a moment at which both fast clocks are low for a while
  task automatic wait_both_low();
    while (!(low_for(SMP_FIRST, SMP_PERIOD, 0.1) && low_for(DEC_FIRST, DEC_PERIOD, 0.1)))
      #0.01;
  endtask

  task automatic dec_cycles(int count);
    repeat (count)
      @(posedge clk_dec);
  endtask

  // Count each domain's pin edges against its port over a stretch of functional mode, starting and
  // ending while both clocks are low so that no edge falls on either boundary
  task automatic check_functional(string stage);
    dec_cycles(4);
    wait_both_low();
    clear_counts();
    #(FUNC_CYCLES * SMP_PERIOD);
    wait_both_low();
    $display("FUNC %s clk_smp port edges %0d pin edges %s unknown %0d", stage, smp_port_edges,
             span(smp_edges), total(smp_unknowns));
    $display("FUNC %s clk_dec port edges %0d pin edges %s unknown %0d", stage, dec_port_edges,
             span(dec_edges), total(dec_unknowns));
  endtask

  // Enter shift while both clocks are low, let the fast clocks run, then pulse scan_clk
  task automatic check_shift();
    int smp_from_scan = 0;
    int dec_from_scan = 0;
    wait_both_low();
    clear_counts();
    scan_en = 1'b1;
    #0.05;
    test_mode = 1'b1;
    dec_cycles(8);
    repeat (SHIFT_PULSES) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    dec_cycles(4);
    foreach (smp_first_edge[i])
      smp_from_scan += (smp_first_edge[i] == scan_clk_first_edge);
    foreach (dec_first_edge[i])
      dec_from_scan += (dec_first_edge[i] == scan_clk_first_edge);
    $display("SHIFT clk_smp scan_clk pulses %0d pin edges %s first edge from scan_clk %0d of %0d unknown %0d",
             SHIFT_PULSES, span(smp_edges), smp_from_scan, SMP_SAMPLES, total(smp_unknowns));
    $display("SHIFT clk_dec scan_clk pulses %0d pin edges %s first edge from scan_clk %0d of %0d unknown %0d",
             SHIFT_PULSES, span(dec_edges), dec_from_scan, DEC_SAMPLES, total(dec_unknowns));
  endtask

  // Program one domain, drop scan_en with scan_clk low, count the capture pulses and raise it again
  task automatic check_capture(bit smp_side, int pulses);
    int idle_edges[];
    test_smp_pulses = smp_side ? pulses[1:0] : 2'd0;
    test_dec_pulses = smp_side ? 2'd0 : pulses[1:0];
    dec_cycles(8);
    clear_counts();
    scan_en = 1'b0;
    dec_cycles(20);
    idle_edges = smp_side ? dec_edges : smp_edges;
    $display("OCC %s programmed %0d pulses %s idle domain edges %s unknown %0d", smp_side ? "clk_smp" : "clk_dec",
             pulses, smp_side ? span(smp_edges) : span(dec_edges), span(idle_edges),
             total(smp_unknowns) + total(dec_unknowns));
    scan_en = 1'b1;
    dec_cycles(4);
  endtask

  initial begin
    string start;
    if (!$value$plusargs("start=%s", start))
      start = "X";
    clear_counts();
    $display("Netlist clocks, start %s", start);

    // Functional mode from the start state, resets held
    check_functional("power-up");

    // Both resets for their minimum length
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
    dec_cycles(8);

    // Shift, then capture in each domain while the other is programmed to 0
    check_shift();
    for (int side = 1; side >= 0; side--)
      for (int pulses = 0; pulses < 4; pulses++)
        check_capture(side, pulses);

    // Back to functional mode
    wait_both_low();
    test_mode = 1'b0;
    #0.05;
    scan_en = 1'b0;
    test_smp_pulses = 2'd0;
    test_dec_pulses = 2'd0;
    check_functional("after-test");
    $display("Netlist clocks, start %s, done at %0.1f ns", start, $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("Netlist clocks: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
