// Netlist scan shift bench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 0.941176;
  localparam real DEC_PERIOD = 1.25;
  localparam real SMP_FIRST = 0.3;
  localparam real DEC_FIRST = 0.55;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  MAX_CYCLES = 4096;

  logic        clk_smp = 1'b0;
  logic        clk_dec = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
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
    .rst_smp_n       (1'b1),
    .smp_data        (48'd0),
    .smp_valid       (1'b0),
    .smp_gate        (1'b0),
    .eqw_data        (eqw_data),
    .eqw_addr        (eqw_addr),
    .eqw_valid       (eqw_valid),
    .clk_dec         (clk_dec),
    .rst_dec_n       (1'b1),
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
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_smp_pulses (2'd0),
    .test_dec_pulses (2'd0)
  );

  string       stimulus_file;
  string       fast_clocks;
  int          cycles;
  bit          run_clocks = 1'b0;
  logic [15:0] stimulus[MAX_CYCLES];

  // Fast clocks from absolute edge times, when asked to run
  initial begin
    realtime edge_time;
    wait (run_clocks);
    edge_time = SMP_FIRST;
    forever begin
      #(edge_time - $realtime) clk_smp = 1'b1;
      #(edge_time + SMP_PERIOD / 2.0 - $realtime) clk_smp = 1'b0;
      edge_time += SMP_PERIOD;
    end
  end

  initial begin
    realtime edge_time;
    wait (run_clocks);
    edge_time = DEC_FIRST;
    forever begin
      #(edge_time - $realtime) clk_dec = 1'b1;
      #(edge_time + DEC_PERIOD / 2.0 - $realtime) clk_dec = 1'b0;
      edge_time += DEC_PERIOD;
    end
  end

  task automatic show_gated(string label);
    $display("GATED %s %b", label, scan_out);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("fast_clocks=%s", fast_clocks))
      $fatal(1, "Scan shift bench needs +stimulus, +cycles and +fast_clocks");
    if (fast_clocks != "held" && fast_clocks != "running")
      $fatal(1, "Scan shift bench: fast clocks %s is neither held nor running", fast_clocks);
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "Scan shift bench: %0d cycles is out of range", cycles);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    run_clocks = fast_clocks == "running";
    $display("Scan shift, %0d cycles, fast clocks %s", cycles, fast_clocks);

    // Look behind the gate before shifting, in functional mode and in capture mode
    #5 show_gated("functional");
    test_mode = 1'b1;
    #5 show_gated("capture");

    // Enter shift with scan_clk low
    scan_en = 1'b1;
    #(SCAN_PERIOD);

    // Sample scan_out ahead of each rising edge, and once more after the last
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 2.0);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2.0);
    $display("SHIFT %0d %b", cycles, scan_out);

    // Leave shift with scan_clk low, then back to functional mode
    scan_en = 1'b0;
    #1 show_gated("after-shift");
    #(20 * SCAN_PERIOD) show_gated("after-capture");
    test_mode = 1'b0;
    #(20 * SCAN_PERIOD) show_gated("after-test");
    $display("Scan shift done at %0.1f ns", $realtime);
    $finish;
  end

  // Watchdog
  initial begin
    #((MAX_CYCLES + 100) * SCAN_PERIOD);
    $display("Scan shift: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
