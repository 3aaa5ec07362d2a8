// Testbench clocks and resets

module tae_tb_clocks (
  output logic clk_smp,
  output logic clk_dec,
  output logic rst_smp_n,
  output logic rst_dec_n
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  // Lead of the sampling events, one step of the time precision
  localparam realtime SAMPLE_LEAD_NS = 0.001;

  realtime smp_first_edge;
  realtime dec_first_edge;
  int unsigned random_state;

  // Choose periods and phases
  initial begin
    real period;
    smp_cycle = 0;
    smp_period_ns = 0.941176;
    dec_period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period))
      smp_period_ns = period;
    random_state = stream_seed(1);
    smp_first_edge = 2.0 + smp_period_ns * (next_random(random_state) % 1000) / 1000.0;
    dec_first_edge = 2.0 + dec_period_ns * (next_random(random_state) % 1000) / 1000.0;
    clk_smp = 1'b0;
    clk_dec = 1'b0;
    rst_smp_n = 1'b0;
    rst_dec_n = 1'b0;
    dec_rise_time = -1.0;
  end

  // Generate clk_smp from absolute edge times so that rounding does not accumulate. Trigger
  // smp_sample while the clock is still low, and let the monitors read DUT outputs there. On a
  // netlist the flip-flops of an edge may update before or after a process woken by that edge.
  initial begin
    realtime edge_time;
    #0;
    edge_time = smp_first_edge;
    forever begin
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      -> smp_sample;
      #SAMPLE_LEAD_NS;
      smp_cycle++;
      clk_smp = 1'b1;
      #(edge_time + smp_period_ns / 2.0 - $realtime);
      clk_smp = 1'b0;
      edge_time += smp_period_ns;
    end
  end

  // Generate clk_dec in the same way. Set dec_rise_time before the clock rises, so that every
  // change caused by the edge already sees it.
  initial begin
    realtime edge_time;
    #0;
    edge_time = dec_first_edge;
    forever begin
      #(edge_time - SAMPLE_LEAD_NS - $realtime);
      -> dec_sample;
      #SAMPLE_LEAD_NS;
      dec_rise_time = $realtime;
      clk_dec = 1'b1;
      #(edge_time + dec_period_ns / 2.0 - $realtime);
      clk_dec = 1'b0;
      edge_time += dec_period_ns;
    end
  end

  // Distance from a time to the nearest rising edge of either clock
  function automatic real edge_distance(realtime at);
    real smp_phase;
    real dec_phase;
    real smp_distance;
    real dec_distance;
    smp_phase = (at - smp_first_edge) - smp_period_ns * $floor((at - smp_first_edge) / smp_period_ns);
    dec_phase = (at - dec_first_edge) - dec_period_ns * $floor((at - dec_first_edge) / dec_period_ns);
    smp_distance = (smp_phase < smp_period_ns - smp_phase) ? smp_phase : smp_period_ns - smp_phase;
    dec_distance = (dec_phase < dec_period_ns - dec_phase) ? dec_phase : dec_period_ns - dec_phase;
    return (smp_distance < dec_distance) ? smp_distance : dec_distance;
  endfunction

  // Whether both clocks are low now and stay low for a span
  function automatic bit both_low_for(real span);
    real smp_phase;
    real dec_phase;
    smp_phase = ($realtime - smp_first_edge) - smp_period_ns * $floor(($realtime - smp_first_edge) / smp_period_ns);
    dec_phase = ($realtime - dec_first_edge) - dec_period_ns * $floor(($realtime - dec_first_edge) / dec_period_ns);
    return smp_phase > smp_period_ns / 2.0 + 0.01 && smp_period_ns - smp_phase > span
        && dec_phase > dec_period_ns / 2.0 + 0.01 && dec_period_ns - dec_phase > span;
  endfunction

  // Wait for a moment at which both clocks are low for a while
  task automatic wait_both_low(real span = 0.1);
    while (!both_low_for(span))
      #0.01;
  endtask

  // Step off a clock edge so that a reset never changes in the same time step as a rising edge
  task automatic clear_of_edges();
    while (edge_distance($realtime) < 0.004)
      #0.005;
  endtask

  // Assert rst_smp_n
  task automatic assert_smp();
    clear_of_edges();
    rst_smp_n = 1'b0;
    smp_reset_asserted();
  endtask

  // Assert rst_dec_n
  task automatic assert_dec();
    clear_of_edges();
    rst_dec_n = 1'b0;
    dec_reset_asserted();
  endtask

  // Assert both resets in one time step
  task automatic assert_both();
    clear_of_edges();
    rst_smp_n = 1'b0;
    rst_dec_n = 1'b0;
    smp_reset_asserted();
    dec_reset_asserted();
  endtask

  // Release rst_smp_n after its own cycles
  task automatic release_smp_after(int cycles);
    repeat (cycles)
      @(posedge clk_smp);
    #(smp_period_ns / 3.0);
    clear_of_edges();
    rst_smp_n = 1'b1;
  endtask

  // Release rst_dec_n after its own cycles
  task automatic release_dec_after(int cycles);
    repeat (cycles)
      @(posedge clk_dec);
    #(dec_period_ns / 3.0);
    clear_of_edges();
    rst_dec_n = 1'b1;
  endtask

  // Pulse rst_smp_n alone
  task automatic pulse_smp(int cycles = MIN_RESET_CYCLES);
    assert_smp();
    release_smp_after(cycles);
  endtask

  // Pulse rst_dec_n alone
  task automatic pulse_dec(int cycles = MIN_RESET_CYCLES);
    assert_dec();
    release_dec_after(cycles);
  endtask

  // Pulse both resets together, each for its own length
  task automatic pulse_both(int cycles = MIN_RESET_CYCLES);
    assert_both();
    fork
      release_smp_after(cycles);
      release_dec_after(cycles);
    join
  endtask

  // Wait for clk_smp edges
  task automatic smp_cycles(int count);
    repeat (count)
      @(posedge clk_smp);
  endtask

  // Wait for clk_dec edges
  task automatic dec_cycles(int count);
    repeat (count)
      @(posedge clk_dec);
  endtask

endmodule
