// Shift multiplexer of the clock controller, tae_occ alone

module occ_select_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAST_PERIOD = 0.941176;
  localparam real FAST_FIRST = 0.3;

  // Inputs change a quarter period before a fast edge, while the fast clock is low
  localparam real SAFE_DELAY = FAST_PERIOD * 0.75;

  // Functional edges before test mode, scan_clk half period and pulses per shift, in fast cycles
  localparam int FUNC_EDGES = 16;
  localparam int SCAN_HALF_EDGES = 5;
  localparam int SHIFT_PULSES = 3;

  // Fast edges after the fall of scan_en that carry the pulses: the synchronizer shows the fall
  // on the second, and the pulses land five and six edges after that
  localparam int FIRST_PULSE_EDGE = 7;
  localparam int SECOND_PULSE_EDGE = 8;

  // Edges after the fall to wait before the next shift, well past any window
  localparam int ROUND_EDGES = 16;

  logic       clk_fast = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] pulses = 2'd0;
  logic       clk_out;

  tae_occ dut (
    .clk_fast  (clk_fast),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (pulses),
    .clk_out   (clk_out)
  );

  // Fast clock from absolute edge times. The edge count and time are set before the edge, so that
  // every process that wakes on the edge reads them.
  longint  fast_edges = 0;
  realtime fast_rise = -1.0;
  initial begin
    realtime edge_time;
    edge_time = FAST_FIRST;
    forever begin
      #(edge_time - $realtime);
      fast_edges++;
      fast_rise = $realtime;
      clk_fast = 1'b1;
      #(edge_time + FAST_PERIOD / 2.0 - $realtime) clk_fast = 1'b0;
      edge_time += FAST_PERIOD;
    end
  end

  // Wait for fast edge n, then for the safe point before the next one
  task automatic after_edge(longint edge_number);
    wait (fast_edges >= edge_number);
    #(SAFE_DELAY);
  endtask

  // scan_clk pulses on the safe points, so that no scan_clk edge shares a time with a fast edge
  realtime scan_rise = -1.0;
  int      scan_issued = 0;
  task automatic shift(int count);
    repeat (count) begin
      after_edge(fast_edges + SCAN_HALF_EDGES);
      scan_issued++;
      scan_rise = $realtime;
      scan_clk = 1'b1;
      after_edge(fast_edges + SCAN_HALF_EDGES);
      scan_clk = 1'b0;
    end
  endtask

  // Phase of the run and the round's counters
  typedef enum {FUNC, TEST} phase_t;
  phase_t phase = FUNC;
  longint fall_edge = 0;
  int     func_rises = 0;
  string  capture_edges = "";
  int     shift_fast_rises = 0;
  int     scan_rises = 0;
  int     stray_rises = 0;
  int     round_stray = 0;
  int     round_mismatches = 0;
  int     round_checks = 0;
  int     gate_in_shift = 0;

  // Each rising edge of clk_out comes from the fast clock or from scan_clk, whichever rose in the
  // same time step. Under a shift select only scan_clk may give one.
  always @(posedge clk_out) begin
    automatic bit from_fast = $realtime == fast_rise;
    automatic bit from_scan = $realtime == scan_rise;
    automatic bit selected = test_mode === 1'b1 && scan_en === 1'b1;
    if (from_fast && !from_scan && !selected) begin
      if (phase == FUNC)
        func_rises++;
      else
        capture_edges = {capture_edges, capture_edges == "" ? "" : ",", $sformatf("%0d", fast_edges - fall_edge)};
    end else if (from_fast && !from_scan && selected) begin
      shift_fast_rises++;
      $display("  clk_out rose with fast edge %0d (%0d after the fall) under the shift select at %0.3f ns",
               fast_edges, fast_edges - fall_edge, $realtime);
    end else if (from_scan && !from_fast && selected) begin
      scan_rises++;
    end else begin
      stray_rises++;
      round_stray++;
      $display("  stray rise of clk_out at %0.3f ns", $realtime);
    end
  end

  // Count the gate's own pulses under a shift select, which show that a round reaches the fault
  always @(posedge dut.clk_gated)
    if (phase == TEST && test_mode === 1'b1 && scan_en === 1'b1)
      gate_in_shift++;

  // The multiplexer after every change of its inputs or output, 1 ps later when all has settled:
  // scan_clk under the shift select, the gated clock otherwise
  int checks = 0;
  int shift_checks = 0;
  int shift_mismatches = 0;
  int gated_checks = 0;
  int gated_mismatches = 0;
  int select_mismatches = 0;
  int unknown_samples = 0;
  initial begin
    forever begin
      @(clk_out or scan_clk or clk_fast or scan_en or test_mode or dut.clk_gated);
      #0.001;
      checks++;
      round_checks++;
      if ($isunknown(clk_out))
        unknown_samples++;
      if (dut.shift_select !== (test_mode & scan_en))
        select_mismatches++;
      if (test_mode === 1'b1 && scan_en === 1'b1) begin
        shift_checks++;
        if (clk_out !== scan_clk) begin
          shift_mismatches++;
          round_mismatches++;
        end
      end else begin
        gated_checks++;
        if (clk_out !== dut.clk_gated) begin
          gated_mismatches++;
          round_mismatches++;
        end
      end
    end
  end

  // One capture: program the pulses while shifting, drop scan_en, raise it again raise_edge fast
  // edges after the fall and shift once more. The protocol allows raise_edge from 12 on.
  int rounds = 0;
  task automatic capture_round(string name, bit [1:0] count, int raise_edge);
    string expected;
    int    scan_before;
    expected = "";
    if ((count == 2'd1 || count == 2'd2) && FIRST_PULSE_EDGE <= raise_edge)
      expected = $sformatf("%0d", FIRST_PULSE_EDGE);
    if (count == 2'd2 && SECOND_PULSE_EDGE <= raise_edge)
      expected = {expected, ",", $sformatf("%0d", SECOND_PULSE_EDGE)};
    capture_edges = "";
    shift_fast_rises = 0;
    scan_rises = 0;
    round_stray = 0;
    round_mismatches = 0;
    round_checks = 0;
    gate_in_shift = 0;
    scan_before = scan_issued;

    after_edge(fast_edges + 1);
    pulses = count;
    shift(SHIFT_PULSES);
    after_edge(fast_edges + 2);
    scan_en = 1'b0;
    fall_edge = fast_edges;
    after_edge(fall_edge + raise_edge);
    scan_en = 1'b1;
    after_edge(fall_edge + ROUND_EDGES);
    shift(SHIFT_PULSES);

    rounds++;
    $write("ROUND %s pulses %0d raise %0d capture %s expected %s ", name, count, raise_edge,
           capture_edges == "" ? "-" : capture_edges, expected == "" ? "-" : expected);
    $display("shift_fast %0d scan %0d of %0d mux_mismatch %0d of %0d stray %0d gate_in_shift %0d", shift_fast_rises,
             scan_rises, scan_issued - scan_before, round_mismatches, round_checks, round_stray, gate_in_shift);
  endtask

  initial begin
    $display("Shift multiplexer of tae_occ, fast period %0.6f ns", FAST_PERIOD);

    // Functional mode from X: every fast edge passes
    after_edge(FUNC_EDGES);
    $display("FUNC rises %0d expected %0d", func_rises, FUNC_EDGES);

    // Enter shift, then captures that keep to the protocol and captures that raise scan_en early
    phase = TEST;
    test_mode = 1'b1;
    scan_en = 1'b1;
    capture_round("legal_two", 2'd2, 12);
    capture_round("legal_one", 2'd1, 12);
    capture_round("legal_none", 2'd0, 12);
    capture_round("legal_reserved", 2'd3, 12);
    capture_round("early_two_at_3", 2'd2, 3);
    capture_round("early_two_at_4", 2'd2, 4);
    capture_round("early_two_at_5", 2'd2, 5);
    capture_round("early_two_at_6", 2'd2, 6);
    capture_round("early_two_at_7", 2'd2, 7);
    capture_round("early_two_at_8", 2'd2, 8);
    capture_round("early_one_at_6", 2'd1, 6);
    capture_round("early_one_at_7", 2'd1, 7);

    // Leave test mode while shifting: the fast clock passes again
    after_edge(fast_edges + 1);
    test_mode = 1'b0;
    scan_en = 1'b0;
    after_edge(fast_edges + 4);

    $display("MUX checks %0d shift %0d mismatch %0d gated %0d mismatch %0d select_mismatch %0d unknown %0d",
             checks, shift_checks, shift_mismatches, gated_checks, gated_mismatches, select_mismatches,
             unknown_samples);
    $display("RISES stray %0d", stray_rises);
    $display("Shift multiplexer done after %0d rounds at %0.1f ns", rounds, $realtime);
    $finish;
  end

endmodule
