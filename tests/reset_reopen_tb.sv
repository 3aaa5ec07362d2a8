// Reopening of the clk_smp reset, tae_reset_ctrl alone

module reset_reopen_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, from plusargs
  real smp_period = 0.941176;
  real dec_period = 1.25;
  real smp_first = 0.3;
  real dec_first = 0.5574;

  // Places of the reset changes in the clk_smp cycle after their edge, in percent. Every round
  // runs once at each place.
  int  drive_percents[$] = '{33};
  real drive_fraction;
  int  drive_percent;

  // Keep every reset change this far from both clocks' edges, beyond the 4 ps of the testbench rules
  localparam real GUARD = 0.010;

  // Minimum reset length in cycles of the reset's own clock, and the wait between rounds
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 40;

  // Gaps of rst_smp_n alone, in clk_smp edges from the last release to the fall
  int gaps[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20, 30};

  // Rounds with rst_dec_n, each after a settled assertion of rst_smp_n. rst_dec_n falls
  // HELD_CYCLES before that assertion's release (lead "held") or N cycles before it (lead
  // "heldN", read as HELD + N), or the lead in clk_smp cycles before the fall of the round, after
  // it where the lead is negative.
  localparam int HELD = 1000;
  localparam int HELD_CYCLES = 8;
  int dec_gaps[$] = '{6, 7, 8, 9, 12, 30};
  int leads[$] = '{HELD, 8, 2, 0};

  // Edges of the acknowledge: clk_dec edges from the fall to closed, clk_smp edges from closed to
  // smp_reset (two synchronizer stages and the smp_reset flip-flop)
  localparam int ANSWER_DEC_EDGES = 3;
  localparam int ANSWER_SMP_EDGES = 3;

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

  // Clocks from absolute edge times, started once the plusargs are read. Each edge's count and
  // time are set before the edge, and each edge notes how many edges of the other clock came
  // before it.
  longint  smp_edges = 0;
  longint  dec_edges = 0;
  realtime smp_rise = -1.0;
  realtime dec_rise = -1.0;
  realtime smp_time[longint];
  realtime dec_time[longint];
  longint  smp_before_dec[longint];
  longint  dec_before_smp[longint];
  int      coincident_edges = 0;
  realtime closest_edges = 1.0e6;

  initial begin
    realtime edge_time;
    #0;
    edge_time = smp_first;
    forever begin
      #(edge_time - $realtime);
      smp_edges++;
      smp_rise = $realtime;
      smp_time[smp_edges] = smp_rise;
      dec_before_smp[smp_edges] = dec_edges;
      if (smp_rise == dec_rise)
        coincident_edges++;
      else if (dec_rise >= 0.0 && smp_rise - dec_rise < closest_edges)
        closest_edges = smp_rise - dec_rise;
      clk_smp = 1'b1;
      #(edge_time + smp_period / 2.0 - $realtime) clk_smp = 1'b0;
      edge_time += smp_period;
    end
  end

  initial begin
    realtime edge_time;
    #0;
    edge_time = dec_first;
    forever begin
      #(edge_time - $realtime);
      dec_edges++;
      dec_rise = $realtime;
      dec_time[dec_edges] = dec_rise;
      smp_before_dec[dec_edges] = smp_edges;
      if (dec_rise == smp_rise)
        coincident_edges++;
      else if (smp_rise >= 0.0 && dec_rise - smp_rise < closest_edges)
        closest_edges = dec_rise - smp_rise;
      clk_dec = 1'b1;
      #(edge_time + dec_period / 2.0 - $realtime) clk_dec = 1'b0;
      edge_time += dec_period;
    end
  end

  // Move the present time at least GUARD away from the edges of both clocks
  task automatic keep_off_edges();
    for (int pass = 0; pass < 4; pass++) begin
      if ($realtime - dec_rise < GUARD)
        #(GUARD - ($realtime - dec_rise));
      if (dec_rise + dec_period - $realtime < GUARD)
        #(dec_rise + dec_period - $realtime + GUARD);
      if ($realtime - smp_rise < GUARD)
        #(GUARD - ($realtime - smp_rise));
      if (smp_rise + smp_period - $realtime < GUARD)
        #(smp_rise + smp_period - $realtime + GUARD);
    end
  endtask

  // Change a reset in the clk_smp cycle after edge n
  task automatic drive_smp_cycle(longint edge_number, bit smp, logic value);
    wait (smp_edges >= edge_number);
    #(smp_period * drive_fraction);
    keep_off_edges();
    if (smp)
      rst_smp_n = value;
    else
      rst_dec_n = value;
  endtask

  // Edges before each fall and release of rst_smp_n, and before the fall of rst_dec_n where the
  // round has one
  int      assertions = 0;
  bit      checking = 1'b0;
  string   round_name[int];
  int      place_of[int];
  realtime fall_time[int];
  longint  fall_smp[int];
  longint  fall_dec[int];
  longint  release_smp[int];
  longint  release_dec[int];
  longint  dec_fall_dec[int];
  int      closing_early[int];

  // Pulse rst_dec_n for its minimum length, falling after clk_smp edge n
  longint  dec_pulse_fall = 0;
  longint  dec_pulse_release = 0;
  realtime dec_release_time = 0.0;

  task automatic pulse_rst_dec(longint edge_number);
    drive_smp_cycle(edge_number, 1'b0, 1'b0);
    dec_pulse_fall = dec_edges;
    wait (dec_edges >= dec_pulse_fall + RESET_CYCLES);
    #(dec_period * drive_fraction);
    keep_off_edges();
    rst_dec_n = 1'b1;
    dec_pulse_release = smp_edges;
    dec_release_time = $realtime;
  endtask

  // Sample the outputs a quarter cycle after each edge. The value after clk_smp edge i is what
  // edge i + 1 takes, and likewise for clk_dec.
  logic    reset_after[longint];
  logic    smp_hold_after[longint];
  logic    smp_clear_after[longint];
  logic    dec_hold_after[longint];
  logic    dec_clear_after[longint];
  logic    closed_after[longint];
  int      unknown_samples = 0;

  always @(posedge clk_dec) begin
    automatic longint edge_number = dec_edges;
    #(dec_period / 4.0);
    dec_hold_after[edge_number] = dec_link_hold;
    dec_clear_after[edge_number] = dec_link_clear;
    closed_after[edge_number] = dut.closed;
    if (checking && $isunknown({dec_reset, dec_link_hold, dec_link_clear})) begin
      unknown_samples++;
      if (unknown_samples <= 5)
        $display("  unknown output after clk_dec edge %0d: dec_reset %b dec_link_hold %b dec_link_clear %b",
                 edge_number, dec_reset, dec_link_hold, dec_link_clear);
    end
  end

  // closing may rise again only once closed has been seen low since it fell
  logic closing_before = 1'b1;
  bit   closed_seen_low = 1'b0;
  always @(posedge clk_smp) begin
    automatic longint edge_number = smp_edges;
    #(smp_period / 4.0);
    reset_after[edge_number] = smp_reset;
    smp_hold_after[edge_number] = smp_link_hold;
    smp_clear_after[edge_number] = smp_link_clear;
    if (checking) begin
      if ($isunknown({smp_reset, smp_link_hold, smp_link_clear})) begin
        unknown_samples++;
        if (unknown_samples <= 5)
          $display("  unknown output after clk_smp edge %0d: smp_reset %b smp_link_hold %b smp_link_clear %b",
                   edge_number, smp_reset, smp_link_hold, smp_link_clear);
      end
      if (closing_before === 1'b1 && dut.closing === 1'b0)
        closed_seen_low = 1'b0;
      else if (closing_before === 1'b0 && dut.closing === 1'b1 && !closed_seen_low)
        closing_early[assertions]++;
      if (dut.closing === 1'b0 && dut.closed_seen === 1'b0)
        closed_seen_low = 1'b1;
    end
    closing_before = dut.closing;
  end

  // Assert rst_smp_n after clk_smp edge n for its minimum length, and note the edges around it
  task automatic assert_smp(string name, longint edge_number);
    drive_smp_cycle(edge_number, 1'b1, 1'b0);
    assertions++;
    round_name[assertions] = name;
    place_of[assertions] = drive_percent;
    fall_time[assertions] = $realtime;
    fall_smp[assertions] = smp_edges;
    fall_dec[assertions] = dec_edges;
    closing_early[assertions] = 0;
    drive_smp_cycle(smp_edges + RESET_CYCLES, 1'b1, 1'b1);
    release_smp[assertions] = smp_edges;
    release_dec[assertions] = dec_edges;
  endtask

  // Report one assertion from the samples, in edges after its fall. A field is -1 where its event
  // never came, and a handshake of 0 means that the ports were closed before the fall.
  task automatic report(int number);
    longint fall = fall_smp[number];
    longint fall_d = fall_dec[number];
    longint stop = number < assertions ? fall_smp[number + 1] : smp_edges - 1;
    longint stop_d = number < assertions ? fall_dec[number + 1] : dec_edges - 1;
    longint rise = -1;
    longint last_rise = -1;
    int     rises = 0;
    int     drops = 0;
    int     low = 0;
    longint release_fall = -1;
    longint previous_fall = -1;
    longint answer = -1;
    longint handshake = 0;
    longint window;
    longint smp_moves = fall;
    longint dec_clear = -1;
    longint smp_clear = -1;
    longint dec_window = 1000;
    realtime order = 0.0;
    realtime cleared = -1.0;

    // Find the fall that ends the assertion before
    for (longint edge_number = number > 1 ? release_smp[number - 1] + 1 : fall + 1;
         edge_number <= release_smp[number] && previous_fall < 0 && number > 1; edge_number++)
      if (reset_after[edge_number - 1] === 1'b1 && reset_after[edge_number] === 1'b0)
        previous_fall = edge_number;

    // Count the rises of smp_reset up to the next fall, its drops before the release, and find its
    // fall after the release. The fall that ends the assertion before can come after this fall.
    for (longint edge_number = release_smp[number] + 1; edge_number < smp_edges && release_fall < 0;
         edge_number++)
      if (reset_after[edge_number - 1] === 1'b1 && reset_after[edge_number] === 1'b0)
        release_fall = edge_number;
    for (longint edge_number = fall + 1; edge_number <= stop; edge_number++)
      if (reset_after[edge_number - 1] === 1'b0 && reset_after[edge_number] === 1'b1) begin
        rises++;
        last_rise = edge_number;
        if (rise < 0)
          rise = edge_number;
      end
    for (longint edge_number = fall + 1; edge_number <= release_smp[number]; edge_number++) begin
      if (reset_after[edge_number - 1] === 1'b1 && reset_after[edge_number] === 1'b0
          && edge_number != previous_fall)
        drops++;
      if (rise >= 0 && edge_number > rise && reset_after[edge_number] !== 1'b1)
        low++;
    end

    // Find closed's answer to this fall, seen by clk_smp from the third clk_smp edge after it
    for (longint edge_number = fall_d + 1; edge_number <= stop_d && answer < 0; edge_number++)
      if (closed_after[edge_number - 1] === 1'b0 && closed_after[edge_number] === 1'b1)
        answer = smp_before_dec[edge_number] + ANSWER_SMP_EDGES;

    // Find the last east port handshake. A vb handshake can complete on edge j + 2, and the pc
    // queue can load on edge j + 1, where the hold is low after edge j.
    for (longint edge_number = fall_d - 1; edge_number <= release_dec[number]; edge_number++)
      if (dec_hold_after[edge_number] !== 1'b1)
        handshake = edge_number + 2 - fall_d;
    window = dec_before_smp[fall + 3] + 3 - fall_d;
    if (dec_fall_dec.exists(number))
      dec_window = dec_fall_dec[number] + 3 - fall_d;
    if (handshake > 0 && rise >= 0)
      order = smp_time[rise + 1] - dec_time[fall_d + handshake];

    // Find a clear on each side after its last move and before the release
    for (longint edge_number = fall_d + handshake - 1; edge_number < release_dec[number] && dec_clear < 0;
         edge_number++)
      if (edge_number >= fall_d && dec_clear_after[edge_number] === 1'b1)
        dec_clear = edge_number + 1;
    for (longint edge_number = fall - 1; edge_number <= release_smp[number]; edge_number++)
      if (smp_hold_after[edge_number] !== 1'b1)
        smp_moves = edge_number + 1;
    for (longint edge_number = smp_moves - 1; edge_number < release_smp[number] && smp_clear < 0; edge_number++)
      if (edge_number >= fall && smp_clear_after[edge_number] === 1'b1)
        smp_clear = edge_number + 1;
    if (dec_clear >= 0 && smp_clear >= 0)
      cleared = (dec_time[dec_clear] > smp_time[smp_clear] ? dec_time[dec_clear] : smp_time[smp_clear])
                - fall_time[number];

    $display("ROUND %s place %0d rise %0d last_rise %0d earliest %0d answer %0d closing_early %0d rises %0d drops %0d low %0d release_fall %0d handshake %0d window %0d dec_window %0d order %0d cleared %0d dec_asserted %0d",
             round_name[number], place_of[number], rise < 0 ? -1 : rise - fall, last_rise < 0 ? -1 : last_rise - fall,
             smp_before_dec[fall_d + ANSWER_DEC_EDGES] + ANSWER_SMP_EDGES - fall,
             answer < 0 ? -1 : answer - fall, closing_early[number], rises, drops, low,
             release_fall < 0 ? -1 : release_fall - release_smp[number], handshake, window, dec_window,
             longint'(order * 1000.0), longint'(cleared * 1000.0), dec_fall_dec.exists(number));
  endtask

  // Read a plusarg list such as +leads=held,2,-1
  function automatic void read_list(string name, ref int values[$]);
    string text;
    string item;
    int start = 0;
    if (!$value$plusargs({name, "=%s"}, text))
      return;
    values.delete();
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        if (index > start) begin
          item = text.substr(start, index - 1);
          if (item == "held")
            values.push_back(HELD);
          else if (item.substr(0, 3) == "held")
            values.push_back(HELD + item.substr(4, item.len() - 1).atoi());
          else if (item[0] == "-")
            values.push_back(-item.substr(1, item.len() - 1).atoi());
          else
            values.push_back(item.atoi());
        end
        start = index + 1;
      end
  endfunction

  initial begin
    longint last;
    longint dec_fall;
    int     held_cycles;
    string  name;

    void'($value$plusargs("smp_period=%f", smp_period));
    void'($value$plusargs("dec_first=%f", dec_first));
    read_list("drive_percents", drive_percents);
    read_list("gaps", gaps);
    read_list("dec_gaps", dec_gaps);
    read_list("leads", leads);
    $display("Reopening of the clk_smp reset, tae_reset_ctrl with periods %0.6f and %0.6f ns, clk_dec from %0.4f ns",
             smp_period, dec_period, dec_first);
    drive_fraction = drive_percents[0] / 100.0;

    // Both resets from time 0 for their minimum length, as at power-up
    fork
      drive_smp_cycle(RESET_CYCLES, 1'b1, 1'b1);
      begin
        wait (dec_edges >= RESET_CYCLES);
        #(dec_period * drive_fraction);
        keep_off_edges();
        rst_dec_n = 1'b1;
      end
    join
    $display("Power-up resets released by clk_smp edge %0d", smp_edges);
    checking = 1'b1;

    foreach (drive_percents[place]) begin
      drive_percent = drive_percents[place];
      drive_fraction = drive_percent / 100.0;

      // rst_smp_n alone, at gaps from one cycle to many after its release
      if (place == 0)
        assert_smp("after_power_up", smp_edges + SETTLE_CYCLES);
      else
        assert_smp("settled", release_smp[assertions] + SETTLE_CYCLES);
      foreach (gaps[index])
        assert_smp($sformatf("gap_%0d", gaps[index]), release_smp[assertions] + gaps[index]);

      // With rst_dec_n asserted across the release, or falling shortly before or after rst_smp_n
      foreach (leads[lead]) begin
        foreach (dec_gaps[gap]) begin
          last = release_smp[assertions] > dec_pulse_release ? release_smp[assertions] : dec_pulse_release;
          held_cycles = leads[lead] == HELD ? HELD_CYCLES : leads[lead] - HELD;
          if (leads[lead] >= HELD)
            dec_fall = last + SETTLE_CYCLES + RESET_CYCLES - held_cycles;
          else
            dec_fall = last + SETTLE_CYCLES + RESET_CYCLES + dec_gaps[gap] - leads[lead];
          fork
            pulse_rst_dec(dec_fall);
          join_none
          assert_smp("settled", last + SETTLE_CYCLES);
          if (leads[lead] == HELD)
            name = $sformatf("dec_held_gap_%0d", dec_gaps[gap]);
          else if (leads[lead] > HELD)
            name = $sformatf("dec_held_%0d_gap_%0d", held_cycles, dec_gaps[gap]);
          else if (leads[lead] < 0)
            name = $sformatf("dec_after_%0d_gap_%0d", -leads[lead], dec_gaps[gap]);
          else
            name = $sformatf("dec_lead_%0d_gap_%0d", leads[lead], dec_gaps[gap]);
          assert_smp(name, release_smp[assertions] + dec_gaps[gap]);

          // Hold the ports to the window of rst_dec_n only if it was not released before this fall
          if (rst_dec_n === 1'b0 || dec_release_time > fall_time[assertions])
            dec_fall_dec[assertions] = dec_pulse_fall;
          wait (rst_dec_n === 1'b1);
        end
      end
    end
    wait (smp_edges >= release_smp[assertions] + SETTLE_CYCLES);

    for (int number = 1; number <= assertions; number++)
      report(number);
    $display("EDGES clk_smp %0d clk_dec %0d coincident %0d closest %0d unknown %0d", smp_edges, dec_edges,
             coincident_edges, longint'(closest_edges * 1000.0), unknown_samples);
    $display("Reopening done after %0d assertions at %0.1f ns", assertions, $realtime);
    $finish;
  end

endmodule
