// Reopening of the clk_smp reset, tae_reset_ctrl alone

module reset_reopen_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 0.941176;
  localparam real DEC_PERIOD = 1.25;
  localparam real SMP_FIRST = 0.3;

  // The periods are 16/17 ns and 5/4 ns, so the clk_smp edges fall 250/17 ps apart in the clk_dec
  // cycle. The first clk_dec edge is half of that away from any of them, which keeps the two
  // clocks at least 6 ps apart, so no synchronizer samples in the time step of the other edge.
  localparam real DEC_FIRST = 0.5574;

  // Minimum reset length in cycles of the reset's own clock, and the wait after power-up
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 40;

  // clk_smp cycles from each release to the next assertion
  localparam int GAP_COUNT = 17;
  localparam int GAPS[GAP_COUNT] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20, 30};

  // Edges of the acknowledge: clk_dec edges from the fall to closed, clk_smp edges from closed to
  // smp_reset (two synchronizer stages and the smp_reset flip-flop)
  localparam int ANSWER_DEC_EDGES = 3;
  localparam int ANSWER_SMP_EDGES = 3;
  localparam int RELEASE_SMP_EDGES = 3;

  logic clk_smp = 1'b0;
  logic clk_dec = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic smp_reset;
  logic dec_reset;
  logic smp_link_hold;
  logic dec_link_hold;
  logic smp_link_clear;
  logic dec_link_clear;

  tae_reset_ctrl dut (
    .clk_smp        (clk_smp),
    .clk_dec        (clk_dec),
    .rst_smp_n      (rst_smp_n),
    .rst_dec_n      (rst_dec_n),
    .smp_reset      (smp_reset),
    .dec_reset      (dec_reset),
    .smp_link_hold  (smp_link_hold),
    .dec_link_hold  (dec_link_hold),
    .smp_link_clear (smp_link_clear),
    .dec_link_clear (dec_link_clear)
  );

  // Clocks from absolute edge times. Each edge's count is set before the edge, and each clk_dec
  // edge notes how many clk_smp edges came before it.
  longint  smp_edges = 0;
  longint  dec_edges = 0;
  realtime smp_rise = -1.0;
  realtime dec_rise = -1.0;
  longint  smp_before_dec[longint];
  int      coincident_edges = 0;

  initial begin
    realtime edge_time;
    edge_time = SMP_FIRST;
    forever begin
      #(edge_time - $realtime);
      smp_edges++;
      smp_rise = $realtime;
      if (smp_rise == dec_rise)
        coincident_edges++;
      clk_smp = 1'b1;
      #(edge_time + SMP_PERIOD / 2.0 - $realtime) clk_smp = 1'b0;
      edge_time += SMP_PERIOD;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = DEC_FIRST;
    forever begin
      #(edge_time - $realtime);
      dec_edges++;
      dec_rise = $realtime;
      if (dec_rise == smp_rise)
        coincident_edges++;
      smp_before_dec[dec_edges] = smp_edges;
      clk_dec = 1'b1;
      #(edge_time + DEC_PERIOD / 2.0 - $realtime) clk_dec = 1'b0;
      edge_time += DEC_PERIOD;
    end
  end

  // Change rst_smp_n a third of a clk_smp cycle after edge n, and at least 10 ps from any
  // clk_dec edge, as the spec asks 4 ps
  task automatic drive_rst_smp(longint edge_number, logic value);
    realtime next_dec;
    wait (smp_edges >= edge_number);
    #(SMP_PERIOD / 3.0);
    next_dec = dec_rise + DEC_PERIOD;
    if (next_dec - $realtime < 0.010)
      #(next_dec - $realtime + 0.010);
    if ($realtime - dec_rise < 0.010)
      #(0.010 - ($realtime - dec_rise));
    rst_smp_n = value;
  endtask

  // Assertions: the clk_smp edges before each fall and release, and the clk_dec edges before
  // each fall
  int      assertions = 0;
  bit      checking = 1'b0;
  longint  fall_smp[int];
  longint  fall_dec[int];
  longint  release_smp[int];

  // Per assertion: the rise of smp_reset, its fall, the acknowledge that closed gave, and the
  // rises of closing before clk_smp had seen closed low
  longint  rise_smp[int];
  int      rise_count[int];
  longint  fall_of_reset[int];
  longint  answer_smp[int];
  int      closing_early[int];

  // The owner of smp_reset's current high, and the assertion that closed last answered
  int      owner = 0;

  // clk_dec samples a quarter cycle after each edge: a rise of closed after this assertion's fall
  // is its answer, seen by clk_smp from the clk_smp edge after this one
  logic closed_before = 1'b1;
  always @(posedge clk_dec) begin
    automatic longint edge_number = dec_edges;
    #(DEC_PERIOD / 4.0);
    if (checking && assertions > 0 && closed_before === 1'b0 && dut.closed === 1'b1
        && edge_number > fall_dec[assertions] && !answer_smp.exists(assertions))
      answer_smp[assertions] = smp_before_dec[edge_number] + ANSWER_SMP_EDGES;
    closed_before = dut.closed;
  end

  // clk_smp samples a quarter cycle after each edge
  logic closing_before = 1'b1;
  logic reset_before = 1'b1;
  bit   closed_seen_low = 1'b0;
  always @(posedge clk_smp) begin
    automatic longint edge_number = smp_edges;
    #(SMP_PERIOD / 4.0);
    if (checking) begin
      // closing may rise again only once closed has been seen low since it fell
      if (closing_before === 1'b1 && dut.closing === 1'b0)
        closed_seen_low = 1'b0;
      else if (closing_before === 1'b0 && dut.closing === 1'b1 && !closed_seen_low) begin
        closing_early[assertions]++;
        $display("  closing rose at clk_smp edge %0d before closed was seen low", edge_number);
      end
      if (dut.closing === 1'b0 && dut.closed_seen === 1'b0)
        closed_seen_low = 1'b1;

      // Each high of smp_reset belongs to the assertion in which it rose
      if (reset_before === 1'b0 && smp_reset === 1'b1) begin
        owner = assertions;
        rise_count[owner]++;
        if (!rise_smp.exists(owner))
          rise_smp[owner] = edge_number;
      end else if (reset_before === 1'b1 && smp_reset === 1'b0 && !fall_of_reset.exists(owner))
        fall_of_reset[owner] = edge_number;
    end
    closing_before = dut.closing;
    reset_before = smp_reset;
  end

  // The earliest clk_smp edge for the rise: the third after the third clk_dec edge after the fall
  function automatic longint earliest(int number);
    return smp_before_dec[fall_dec[number] + ANSWER_DEC_EDGES] + ANSWER_SMP_EDGES;
  endfunction

  initial begin
    $display("Reopening of the clk_smp reset, tae_reset_ctrl with periods %0.6f and %0.6f ns", SMP_PERIOD, DEC_PERIOD);

    // Both resets from time 0 for their minimum length, as at power-up
    fork
      drive_rst_smp(RESET_CYCLES, 1'b1);
      begin
        wait (dec_edges >= RESET_CYCLES);
        #(DEC_PERIOD / 3.0) rst_dec_n = 1'b1;
      end
    join
    $display("Power-up resets released by clk_smp edge %0d", smp_edges);
    checking = 1'b1;

    // rst_smp_n alone, for its minimum length, at gaps from one cycle to many after its release
    for (int index = 0; index <= GAP_COUNT; index++) begin
      automatic longint last = smp_edges;
      drive_rst_smp(last + (index == 0 ? SETTLE_CYCLES : GAPS[index - 1]), 1'b0);
      assertions++;
      fall_smp[assertions] = smp_edges;
      fall_dec[assertions] = dec_edges;
      closing_early[assertions] = 0;
      rise_count[assertions] = 0;
      drive_rst_smp(smp_edges + RESET_CYCLES, 1'b1);
      release_smp[assertions] = smp_edges;
      $display("Assertion %0d: fall after clk_smp edge %0d, release after edge %0d", assertions,
               fall_smp[assertions], release_smp[assertions]);
    end
    wait (smp_edges >= release_smp[assertions] + SETTLE_CYCLES);

    // One line per assertion, in clk_smp edges after its fall (the release for the fall of
    // smp_reset); -1 where an event never came
    for (int number = 1; number <= assertions; number++) begin
      automatic longint fall = fall_smp[number];
      $display("ROUND %s rise %0d earliest %0d answer %0d closing_early %0d rises %0d release_fall %0d expected %0d",
               number == 1 ? "after_power_up" : $sformatf("gap_%0d", GAPS[number - 2]),
               rise_smp.exists(number) ? rise_smp[number] - fall : -1, earliest(number) - fall,
               answer_smp.exists(number) ? answer_smp[number] - fall : -1, closing_early[number],
               rise_count[number],
               fall_of_reset.exists(number) ? fall_of_reset[number] - release_smp[number] : -1,
               RELEASE_SMP_EDGES);
    end
    $display("EDGES clk_smp %0d clk_dec %0d coincident %0d", smp_edges, dec_edges, coincident_edges);
    $display("Reopening done after %0d assertions at %0.1f ns", assertions, $realtime);
    $finish;
  end

endmodule
