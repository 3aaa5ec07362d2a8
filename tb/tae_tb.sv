// Rancocas-TAE top-level testbench

module tae_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  // Block ports
  logic        clk_smp;
  logic        rst_smp_n;
  logic [47:0] smp_data;
  logic        smp_valid;
  logic        smp_gate;
  logic [63:0] eqw_data;
  logic [4:0]  eqw_addr;
  logic        eqw_valid;
  logic        clk_dec;
  logic        rst_dec_n;
  logic [7:0]  vb_data;
  logic [1:0]  vb_type;
  logic        vb_valid;
  logic        vb_ready;
  logic [63:0] pc_data;
  logic [5:0]  pc_ctx;
  logic        pc_valid;
  logic        pc_ready;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1:0]  test_smp_pulses;
  logic [1:0]  test_dec_pulses;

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
    .pc_ready        (pc_ready),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_smp_pulses (test_smp_pulses),
    .test_dec_pulses (test_dec_pulses)
  );

  tae_tb_clocks clocks (
    .clk_smp   (clk_smp),
    .clk_dec   (clk_dec),
    .rst_smp_n (rst_smp_n),
    .rst_dec_n (rst_dec_n)
  );

  tae_tb_front_end front_end (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_gate  (smp_gate)
  );

  tae_tb_detector detector (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .rst_smp_n (rst_smp_n),
    .vb_ready  (vb_ready),
    .vb_data   (vb_data),
    .vb_type   (vb_type),
    .vb_valid  (vb_valid)
  );

  tae_tb_config packets (
    .clk_dec (clk_dec)
  );

  tae_tb_pc_receiver pc_receiver (
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .rst_smp_n (rst_smp_n),
    .pc_data   (pc_data),
    .pc_ctx    (pc_ctx),
    .pc_valid  (pc_valid),
    .pc_ready  (pc_ready)
  );

  tae_tb_eqw_monitor eqw_monitor (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .eqw_data  (eqw_data),
    .eqw_addr  (eqw_addr),
    .eqw_valid (eqw_valid)
  );

  tae_tb_port_checks port_checks (
    .clk_smp   (clk_smp),
    .clk_dec   (clk_dec),
    .rst_smp_n (rst_smp_n),
    .rst_dec_n (rst_dec_n),
    .vb_ready  (vb_ready),
    .pc_valid  (pc_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // Stimulus plans
  typedef struct {
    int        length;
    int        invalid_at;
    int        invalid_count;
    int        bits_words;
    int        extra_words;
    int        late_at;
    int        late_cycles;
    int        delay;
    bit        held;
    int        catch_up_words;
    bit        weak_b;
    bit [63:0] pattern;
    int        pattern_words;
    bit        check_counts;
  } sector_plan_t;

  typedef struct {
    int       first_tag;
    int       last_tag;
    int       length;
    bit [7:0] number;
    int       updates;
    int       predictor_updates;
    int       skipped;
    bit       check_counts;
  } sector_record_t;

  sector_record_t sectors[$];
  int             last_sector_updates;
  bit [15:0]      counts[6];
  bit             valid_history[$];
  bit [7:0]       next_sector_number;
  bit [2:0]       control_bits;
  int             sample_align;
  int unsigned    stimulus_state;

  // Random bits ahead of a sector, for head B's delayed samples
  localparam int HISTORY_PAD = 24;

  // Draw a random number for the stimulus
  function automatic int unsigned draw();
    return next_random(stimulus_state);
  endfunction

  // Draw in a range
  function automatic int draw_range(int low, int high);
    return random_range(stimulus_state, low, high);
  endfunction

  // Clamp to a 6-bit sample
  function automatic bit [5:0] sample6(int value);
    if (value > 31)
      value = 31;
    if (value < -32)
      value = -32;
    return value[5:0];
  endfunction

  // Plan of an ordinary sector
  function automatic sector_plan_t plain_sector(int length);
    sector_plan_t plan;
    plan = '{default: 0};
    plan.length = length;
    plan.invalid_at = -1;
    plan.bits_words = length;
    plan.late_at = -1;
    plan.check_counts = 1'b1;
    return plan;
  endfunction

  // Queue words outside any sector
  function automatic int queue_gap(int length, bit valid = 1'b1);
    int tag;
    tag = -1;
    for (int i = 0; i < length; i++) begin
      tag = front_end.add_word({draw(), draw()}, valid, 1'b0);
      valid_history.push_back(valid);
    end
    return tag;
  endfunction

  // Queue a sector's words and the detector's transfers for it
  function automatic int queue_sector(sector_plan_t plan);
    sector_record_t record;
    bit [3:0] nibbles[];
    int       x[];
    int       tags[];
    bit       valid[];
    bit       has_bits[];
    bit [47:0] data;
    int       length;
    int       pairs;
    int       gain_b;
    int       noise_b;
    bit       eq_history[3];
    bit       eq_update;
    bit       window_ok;
    int       history_size;

    length = plan.length;
    nibbles = new[length + plan.extra_words + 2];
    foreach (nibbles[w])
      nibbles[w] = (plan.pattern_words > 0) ? plan.pattern[4 * (w % plan.pattern_words) +: 4] : draw();

    // Bits as +1 and -1, with random history ahead of the sector for head B
    x = new[HISTORY_PAD + 4 * (length + 1)];
    for (int i = 0; i < HISTORY_PAD; i++)
      x[i] = draw() & 1 ? 1 : -1;
    for (int w = 0; w <= length; w++)
      for (int k = 0; k < 4; k++)
        x[HISTORY_PAD + 4 * w + k] = nibbles[w][k] ? 1 : -1;

    // Shape the samples by the bits, head B later by sample_align
    gain_b = plan.weak_b ? 0 : 3;
    noise_b = plan.weak_b ? 1 : 2;
    tags = new[length];
    valid = new[length];
    has_bits = new[length];
    for (int w = 0; w < length; w++) begin
      for (int k = 0; k < 4; k++) begin
        int m;
        int mb;
        m = HISTORY_PAD + 4 * w + k;
        mb = m - sample_align;
        data[12 * k +: 6] = sample6(7 * (x[m + 2] + 2 * x[m + 1] + x[m]) + draw_range(-2, 2));
        data[12 * k + 6 +: 6] = sample6(gain_b * (x[mb + 2] + 2 * x[mb + 1] + x[mb]) + draw_range(-noise_b, noise_b));
      end
      valid[w] = !(plan.invalid_at >= 0 && w >= plan.invalid_at && w < plan.invalid_at + plan.invalid_count);
      has_bits[w] = w < plan.bits_words && w >= plan.catch_up_words;
      tags[w] = front_end.add_word(data, valid[w], 1'b1);
    end

    // Queue the start, then two words per transfer; positions follow from the order alone
    record.number = next_sector_number;
    next_sector_number++;
    detector.add_sector_start(record.number, tags[0], plan.delay, plan.held);
    pairs = (plan.bits_words + plan.extra_words + 1) / 2;
    for (int j = 0; j < pairs; j++) begin
      int first;
      int second;
      int extra;
      first = 2 * j;
      second = 2 * j + 1;
      extra = plan.delay;
      if (plan.late_at >= 0 && (first == plan.late_at || second == plan.late_at))
        extra += plan.late_cycles;
      detector.add_bits(nibbles[first], nibbles[second], tags[(second < length) ? second : length - 1], extra);
      if (plan.late_at >= 0 && second >= plan.late_at)
        for (int w = first; w < length; w++)
          has_bits[w] = 1'b0;
    end

    // Count the updates that the rules give, with a late transfer losing the rest of the sector
    record.updates = 0;
    record.predictor_updates = 0;
    record.skipped = 0;
    eq_history = '{default: 1'b0};
    history_size = valid_history.size();
    for (int w = 0; w < length; w++) begin
      window_ok = 1'b1;
      for (int d = 0; d < 7; d++) begin
        int index;
        index = w - d;
        if (index >= 0)
          window_ok &= valid[index];
        else if (history_size + index >= 0)
          window_ok &= valid_history[history_size + index];
        else
          window_ok = 1'b0;
      end
      eq_update = control_bits[0] && w > 0 && has_bits[w] && has_bits[w - 1] && window_ok;
      record.updates += eq_update;
      record.predictor_updates += control_bits[1] && eq_update && eq_history[0] && eq_history[1] && eq_history[2];
      record.skipped += !has_bits[w];
      eq_history[2] = eq_history[1];
      eq_history[1] = eq_history[0];
      eq_history[0] = eq_update;
    end
    foreach (valid[w])
      valid_history.push_back(valid[w]);

    record.first_tag = tags[0];
    record.last_tag = tags[length - 1];
    record.length = length;
    record.check_counts = plan.check_counts;
    sectors.push_back(record);
    return sectors.size() - 1;
  endfunction

  // Wait until a word has been presented
  task automatic wait_presented(int tag);
    while (!word_presented.exists(tag))
      @(posedge clk_smp);
  endtask

  // Wait until the reader is a number of cycles past a word
  task automatic wait_reader_past(int tag, int extra = 0);
    wait_presented(tag);
    while (smp_cycle < word_presented[tag] + offset_words + extra)
      @(posedge clk_smp);
  endtask

  // Wait until the reader is past every queued word
  task automatic wait_stream_done(int extra = 24);
    wait_reader_past(next_tag - 1, extra);
  endtask

  // Count the updates of a sector from its eqw writes and compare them
  task automatic check_sector(int index, int expected = -1);
    sector_record_t record;
    longint first;
    longint last;
    int seen;
    int modelled;
    record = sectors[index];
    wait_presented(record.last_tag);
    while (smp_cycle < word_presented[record.last_tag] + offset_words + 32)
      @(posedge clk_smp);

    // A position read in cycle c makes its eqw write in cycle c + 12 + the block's offset from the
    // model. The window holds positions 1 to the last, with a cycle to spare, and no write of a
    // neighbour even with a one-word gap.
    first = word_presented[record.first_tag] + offset_words + 12 + eqw_monitor.cycle_offset;
    last = word_presented[record.last_tag] + offset_words + 13 + eqw_monitor.cycle_offset;
    seen = eqw_monitor.writes_between(first, last);
    last_sector_updates = seen;
    modelled = 0;
    foreach (model_eqw_cycles[i])
      if (model_eqw_cycles[i] + eqw_monitor.cycle_offset >= first
          && model_eqw_cycles[i] + eqw_monitor.cycle_offset <= last)
        modelled++;
    if (expected < 0 && record.check_counts)
      expected = record.updates;
    note($sformatf("sector %0d (number %0d, %0d words): %0d updates, model %0d, rules %0d",
                   index, record.number, record.length, seen, modelled, expected));
    if (check_eqw && model_enabled && seen != modelled)
      fail($sformatf("sector %0d: %0d updates, the model makes %0d", index, seen, modelled));
    if (expected >= 0 && seen != expected)
      fail($sformatf("sector %0d: %0d updates, %0d expected", index, seen, expected));
  endtask

  // Whether the reader has read only words with the gate bit clear for the last 32 cycles
  function automatic bit reader_quiet();
    for (longint cycle = smp_cycle - offset_words - 32; cycle <= smp_cycle - offset_words; cycle++)
      if (front_end.gate_at(cycle))
        return 1'b0;
    return 1'b1;
  endfunction

  // Read a register; the receiver compares the answer with the model
  task automatic read(bit [7:0] address, output bit [15:0] value);
    packets.read_register(address, value);

    // Compare a counter only while nothing moves it, because the block samples it a few cycles
    // after the model does
    if (address >= REG_UPDATES && address <= REG_PREDICTOR_UPDATES && !reader_quiet())
      fail($sformatf("counter 0x%02x answered with the reader in a sector, so its value is not settled", address));
  endtask

  // Read a register and compare it with a value of our own
  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02x reads 0x%04x, expected 0x%04x", what, address, value, expected));
  endtask

  // Write a register and follow the values that the stimulus depends on
  task automatic write(bit [7:0] address, bit [15:0] value);
    packets.write_register(address, value);
    if (address == REG_CONTROL)
      control_bits = value[2:0];
    if (address == REG_OFFSET)
      offset_words = value[9:0] | 10'd1;
  endtask

  // Read the status counters; each answer is compared with the model
  task automatic check_counters(string label, int updates = -1, int predictor_updates = -1,
                                int dropped = -1, int skipped = -1, bit exports_exact = 1'b0);
    bit [15:0] values[6];
    int addresses[6];
    addresses = '{REG_UPDATES, REG_PREDICTOR_UPDATES, REG_DROPPED_BITS, REG_SKIPPED_WORDS,
                  REG_PARITY_ERRORS, REG_EXPORTS};
    foreach (addresses[i])
      read(addresses[i], values[i]);
    counts = values;
    note($sformatf("%s: UPDATES %0d PREDICTOR_UPDATES %0d DROPPED_BITS %0d SKIPPED_WORDS %0d PARITY_ERRORS %0d EXPORTS %0d",
                   label, values[0], values[1], values[2], values[3], values[4], values[5]));
    if (values[0] != eqw_monitor.writes_since_reset[15:0])
      fail($sformatf("%s: UPDATES %0d, but %0d eqw writes were seen", label, values[0], eqw_monitor.writes_since_reset));
    if (updates >= 0 && values[0] != updates[15:0])
      fail($sformatf("%s: UPDATES %0d, expected %0d", label, values[0], updates));
    if (predictor_updates >= 0 && values[1] != predictor_updates[15:0])
      fail($sformatf("%s: PREDICTOR_UPDATES %0d, expected %0d", label, values[1], predictor_updates));
    if (dropped >= 0 && values[2] != dropped[15:0])
      fail($sformatf("%s: DROPPED_BITS %0d, expected %0d", label, values[2], dropped));
    if (skipped >= 0 && values[3] != skipped[15:0])
      fail($sformatf("%s: SKIPPED_WORDS %0d, expected %0d", label, values[3], skipped));
    if (values[4] != 0)
      fail($sformatf("%s: PARITY_ERRORS %0d", label, values[4]));
    if (exports_exact && values[5] != exports_since_reset[15:0])
      fail($sformatf("%s: EXPORTS %0d, but %0d exports were received", label, values[5], exports_since_reset));
  endtask

  // Read the counters and check how far DROPPED_BITS and SKIPPED_WORDS rose since the last read
  task automatic check_count_changes(string label, int dropped, int skipped);
    bit [15:0] dropped_before;
    bit [15:0] skipped_before;
    dropped_before = counts[2];
    skipped_before = counts[3];
    check_counters(label);
    if (16'(counts[2] - dropped_before) != 16'(dropped))
      fail($sformatf("%s: DROPPED_BITS rose by %0d, expected %0d", label, 16'(counts[2] - dropped_before), dropped));
    if (16'(counts[3] - skipped_before) != 16'(skipped))
      fail($sformatf("%s: SKIPPED_WORDS rose by %0d, expected %0d", label, 16'(counts[3] - skipped_before), skipped));
  endtask

  // Let the pipeline go idle, wait out the export flush and compare every context with the model
  task automatic flush_and_check_contexts();
    realtime idle_time;
    real flush_cycles;
    bit [223:0] state;
    int changed;
    pc_receiver.ready_pct = 100;
    wait_stream_done(40);
    idle_time = (eqw_monitor.writes > 0) ? eqw_monitor.last_write_time : $realtime;
    clocks.smp_cycles(64 * 8 + 64);
    flush_cycles = (last_export_time - idle_time) / smp_period_ns;
    note($sformatf("export flush: last context left %0.0f cycles after the pipeline went idle, %0d exports in all",
                   flush_cycles, export_count));
    if (flush_cycles > 64 * 8 + 16)
      fail($sformatf("export flush took %0.0f clk_smp cycles, more than 64 x 8", flush_cycles));
    if (!model_enabled)
      return;

    // Skip contexts that no position wrote back since the clk_smp reset, which hold the sweep's state
    changed = 0;
    for (int ctx = 0; ctx < 64; ctx++) begin
      if (!model.written_back(ctx))
        continue;
      state = model.context_state(ctx);
      changed++;
      if (!exported[ctx])
        fail($sformatf("context %0d was written back as 0x%056x but never exported", ctx, state));
      else if (last_export[ctx] != state)
        fail($sformatf("context %0d: last export 0x%056x, final state 0x%056x", ctx, last_export[ctx], state));
    end
    note($sformatf("%0d contexts written back since the reset, each last export checked against its final state", changed));
  endtask

  // Reset at time 0 and release both resets after their minimum length
  task automatic start_run();
    note($sformatf("seed %0d, clk_smp %0.6f ns, clk_dec %0.3f ns", seed, smp_period_ns, dec_period_ns));
    smp_reset_asserted();
    dec_reset_asserted();
    fork
      clocks.release_smp_after(MIN_RESET_CYCLES);
      clocks.release_dec_after(MIN_RESET_CYCLES);
    join
    clocks.dec_cycles(12);
    note("out of reset");
  endtask

  // Sustained workload
  task automatic run_workload();
    int indices[$];
    int lengths[5];
    int total_updates;
    int total_positions;
    int rate;
    int exports_before;
    int window_exports;
    real max_power_a;
    real max_power_b;

    detector.latency = 120;
    detector.stall_pct = 10;
    pc_receiver.ready_pct = 70;
    next_sector_number = 8'd253;
    start_run();

    void'(queue_gap(40));
    for (int s = 0; s < 5; s++) begin
      sector_plan_t plan;
      plan = plain_sector(2 * draw_range(450, 550));
      plan.weak_b = (s >= 3);
      lengths[s] = plan.length;
      indices.push_back(queue_sector(plan));
      void'(queue_gap(draw_range(60, 160)));
    end
    note($sformatf("five sectors queued, %0d words", next_tag));

    total_updates = 0;
    total_positions = 0;
    foreach (indices[s]) begin
      exports_before = export_count;
      check_sector(indices[s]);
      window_exports = export_count - exports_before;
      total_updates += last_sector_updates;
      total_positions += lengths[s] - 1;
      note($sformatf("sector %0d: %0d exports while it was read", s, window_exports));
      if (window_exports < lengths[s] / 32)
        fail($sformatf("sector %0d: only %0d exports while %0d words were read", s, window_exports, lengths[s]));
    end
    rate = (total_positions > 0) ? (100 * total_updates) / total_positions : 0;
    $display("FIGURE update_rate_pct %0d", rate);
    if (rate != 100)
      fail($sformatf("update rate %0d%% in the sustained window", rate));

    flush_and_check_contexts();

    // Head B is weak in the last two sectors, so its noise power must fall below the sweep value
    max_power_a = 0.0;
    max_power_b = 0.0;
    for (int ctx = 0; ctx < 64; ctx++)
      if (exported[ctx]) begin
        if (last_export[ctx][207:192] > max_power_a)
          max_power_a = last_export[ctx][207:192];
        if (last_export[ctx][223:208] > max_power_b)
          max_power_b = last_export[ctx][223:208];
      end
    note($sformatf("largest exported noise power: head A %0.0f, head B %0.0f", max_power_a, max_power_b));
    if (max_power_b >= 256.0)
      fail($sformatf("head B noise power %0.0f with a weak head B, not below the sweep's 256", max_power_b));

    check_counters("after the workload", -1, -1, 0, 0, 1'b1);
  endtask

  // Reset of clk_smp alone in mid-traffic
  task automatic run_reset_smp();
    int first;
    int second;
    int third;
    int fourth;
    detector.latency = 150;
    detector.stall_pct = 10;
    pc_receiver.ready_pct = 80;
    start_run();

    void'(queue_gap(40));
    first = queue_sector(plain_sector(500));
    sectors[first].check_counts = 1'b0;
    void'(queue_gap(1200));
    second = queue_sector(plain_sector(400));
    void'(queue_gap(120));
    third = queue_sector(plain_sector(300));
    void'(queue_gap(60));

    // Reset while the reader is in the middle of the first sector
    wait_reader_past(sectors[first].first_tag + 250);
    note("rst_smp_n asserted with the reader in mid-sector");
    clocks.pulse_smp();
    note("rst_smp_n released");

    // Reset again while the predictor sweep runs
    clocks.smp_cycles(40);
    note("rst_smp_n asserted during the sweep");
    clocks.pulse_smp();
    note("rst_smp_n released");

    check_sector(second);
    check_sector(third);

    // Assert rst_smp_n again three cycles after its release, with a gated run presented during
    // the second reset. No word of that run may be stored, so the next sector pairs as usual.
    note("rst_smp_n asserted, released and asserted again within three cycles");
    clocks.pulse_smp();
    clocks.smp_cycles(3);
    clocks.assert_smp();
    void'(queue_gap(20));
    for (int i = 0; i < 12; i++) begin
      void'(front_end.add_word({draw(), draw()}, 1'b1, 1'b1));
      valid_history.push_back(1'b1);
    end
    void'(queue_gap(40));
    fourth = queue_sector(plain_sector(300));
    void'(queue_gap(60));
    clocks.release_smp_after(48);
    note("rst_smp_n released after a gated run");
    check_sector(fourth);

    flush_and_check_contexts();
    check_counters("after the resets", -1, -1, -1, -1, 1'b1);
  endtask

  // Reset of clk_dec alone, in traffic and inside configuration packets
  task automatic run_reset_dec();
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int last;
    bit [15:0] old_value;
    bit [15:0] new_value;
    bit [15:0] value;
    bit [7:0] packet[4];
    int taken;
    sector_plan_t plan;

    detector.latency = 150;
    detector.stall_pct = 10;
    pc_receiver.ready_pct = 80;
    start_run();

    // Reset with the reader between sectors and the detector inside the second one. The reader
    // enters the second sector with no number, and a position-0 entry that reaches the head in
    // such a sector is dropped, so the third sector's bits are held until the reader has left it.
    void'(queue_gap(40));
    first = queue_sector(plain_sector(400));
    void'(queue_gap(300));
    second = queue_sector(plain_sector(400));
    void'(queue_gap(150));
    plan = plain_sector(300);
    plan.delay = 160;
    third = queue_sector(plan);
    void'(queue_gap(100));

    wait_presented(sectors[second].first_tag);
    clocks.smp_cycles(300);
    note("rst_dec_n asserted with the reader between sectors and the detector in mid-sector");
    clocks.pulse_dec();
    note("rst_dec_n released");

    check_sector(first);
    check_sector(second, 0);
    check_sector(third);
    check_count_changes("after the reset between sectors", 0, sectors[second].length);

    // Reset with the reader inside a sector that it entered with a number. Its bits end early, so
    // the reset cuts no take. The next start reaches the head while the reader is still inside,
    // and its position-0 entry waits there and through the gap, with no bits held back.
    plan = plain_sector(800);
    plan.bits_words = 150;
    fourth = queue_sector(plan);
    void'(queue_gap(150));
    fifth = queue_sector(plain_sector(400));
    void'(queue_gap(100));

    wait_reader_past(sectors[fourth].first_tag + 300);
    note("rst_dec_n asserted with the reader in a sector that it entered with a number");
    clocks.pulse_dec();
    note("rst_dec_n released");

    check_sector(fourth);
    check_sector(fifth);
    check_count_changes("after the reset in a sector", 0, plan.length - plan.bits_words);

    // Reset at every byte of a write packet, with the next byte held back or presented
    for (int presented = 0; presented < 2; presented++)
      for (int bytes = 0; bytes < 4; bytes++) begin
        read(REG_ALIGN, old_value);
        new_value = {8'h01, 4'h0, 4'(old_value[3:0] + 5)};
        packet = '{8'h01, REG_ALIGN, new_value[7:0], new_value[15:8]};
        packets.write_packet(REG_ALIGN, new_value, bytes);
        packets.drain();
        clocks.dec_cycles(2);
        taken = bytes;
        if (presented) begin
          #(dec_period_ns / 2.0);
          detector.present_now(bytes == 0 ? KIND_HEADER : KIND_BYTE, packet[bytes]);
        end
        else
          #(dec_period_ns / 3.0);
        note($sformatf("rst_dec_n asserted after %0d bytes of a write packet%s", bytes,
                       presented ? ", next byte presented" : ""));
        clocks.assert_dec();
        detector.withdraw();
        @(posedge clk_dec);
        if (presented && detector.vb_ready_sampled === 1'b1)
          taken++;
        clocks.release_dec_after(MIN_RESET_CYCLES - 1);
        clocks.dec_cycles(10);

        // Send what is left of the packet as bytes with no header
        for (int i = taken; i < 4; i++)
          if (i > 0)
            packets.send(KIND_BYTE, packet[i]);
        packets.drain();

        // Bytes taken after the reset fell are lost with the queue, so the register keeps its value
        expect_register(REG_ALIGN, old_value, $sformatf("packet cut after %0d bytes", taken));

        for (int address = 0; address <= REG_PREDICTOR_UPDATES; address++)
          read(address, value);
      end

    // The next sector is found again
    void'(queue_gap(500));
    last = queue_sector(plain_sector(200));
    void'(queue_gap(40));
    check_sector(last);
    flush_and_check_contexts();
    check_counters("at the end", -1, -1, -1, -1, 1'b0);
  endtask

  // Resets at minimum length, and swept over a transfer in each direction
  task automatic run_resets();
    int first;
    int last;
    bit [15:0] old_value;
    bit [15:0] new_value;
    bit [15:0] value;
    int handshakes_before;
    int answers_before;
    int log_before;
    int kind;
    realtime write_time;
    real delay;
    int read_bytes_before;
    int read_bytes_after;
    int read_answers;
    bit [15:0] answer_value;

    detector.latency = 100;
    pc_receiver.ready_pct = 100;
    detector.keep_log = 1'b1;
    start_run();

    void'(queue_gap(40));
    first = queue_sector(plain_sector(300));
    void'(queue_gap(40));
    check_sector(first);

    // Sweep each kind of reset across a write and the read answer behind it
    for (int phase = 0; phase < 60; phase++) begin
      kind = phase % 3;
      delay = 0.4 * phase;
      old_value = model.register_value(REG_ALIGN);
      new_value = {12'h000, 4'(old_value[3:0] + 1 + phase % 7)};
      log_before = detector.log.size();
      answers_before = answer_log.size();
      check_answers = 1'b0;
      packets.write_packet(REG_ALIGN, new_value);
      packets.read_packet(REG_ALIGN);

      // The last byte of the write goes in at the edge after the third, so time the reset from there
      while (detector.log.size() < log_before + 3) begin
        @(posedge clk_dec);
        #0.01;
      end
      write_time = detector.log[log_before + 2].time_ns + dec_period_ns;
      #(write_time + delay - $realtime);
      case (kind)
        0: clocks.pulse_smp();
        1: clocks.pulse_dec();
        default: clocks.pulse_both();
      endcase
      packets.drain();
      clocks.dec_cycles(40);
      if (detector.log[log_before + 3].time_ns != write_time)
        fail($sformatf("phase %0d: the write's last byte went in at %0.3f ns, not at %0.3f ns",
                       phase, detector.log[log_before + 3].time_ns, write_time));

      // The read went in before the reset, after it, or was cut and dropped
      read_bytes_before = 0;
      read_bytes_after = 0;
      for (int i = log_before + 4; i < detector.log.size() && i < log_before + 6; i++)
        if (detector.log[i].forwarded && detector.log[i].time_ns < write_time + delay)
          read_bytes_before++;
        else if (detector.log[i].forwarded)
          read_bytes_after++;
      read_answers = 0;
      answer_value = '0;
      for (int i = answers_before; i < answer_log.size(); i++)
        if (answer_log[i].address == REG_ALIGN) begin
          read_answers++;
          answer_value = answer_log[i].value;
        end

      read(REG_ALIGN, value);
      expected_answers.delete();
      check_answers = 1'b1;

      if (kind == 1) begin
        if (value != old_value && value != new_value)
          fail($sformatf("phase %0d: ALIGN 0x%04x after rst_dec_n, expected 0x%04x or 0x%04x",
                         phase, value, old_value, new_value));
      end
      else if (value != 16'h0000)
        fail($sformatf("phase %0d: ALIGN 0x%04x after rst_smp_n, expected its reset value", phase, value));
      if (read_answers > 1)
        fail($sformatf("phase %0d: %0d answers to one read", phase, read_answers));
      if (read_answers == 1 && read_bytes_before == 2 && answer_value != new_value)
        fail($sformatf("phase %0d: read answer 0x%04x before the reset, expected 0x%04x", phase, answer_value, new_value));
      if (read_answers == 1 && (read_bytes_before == 1 || read_bytes_after == 1))
        fail($sformatf("phase %0d: an answer to a read packet that the reset cut", phase));

      // Bring the model to what the block holds
      if (model.register_value(REG_ALIGN) != value) begin
        forward_transfer(KIND_HEADER, 8'h01);
        forward_transfer(KIND_BYTE, REG_ALIGN);
        forward_transfer(KIND_BYTE, value[7:0]);
        forward_transfer(KIND_BYTE, value[15:8]);
      end
      if (phase % 10 == 9)
        note($sformatf("%0d reset phases done", phase + 1));
    end

    // Overlap the two resets in both orders, the second falling 3 to 24 clk_dec cycles after the first
    for (int order = 0; order < 4; order++) begin
      int lag;
      lag = 3 + 7 * order;
      write(REG_ALIGN, 16'(order + 5));
      expect_register(REG_ALIGN, 16'(order + 5), "ALIGN before overlapping resets");
      note($sformatf("%s asserted, then %s after %0d clk_dec cycles", order % 2 ? "rst_dec_n" : "rst_smp_n",
                     order % 2 ? "rst_smp_n" : "rst_dec_n", lag));
      if (order % 2) begin
        clocks.assert_dec();
        fork
          clocks.release_dec_after(MIN_RESET_CYCLES);
          begin
            clocks.dec_cycles(lag);
            clocks.assert_smp();
            clocks.release_smp_after(MIN_RESET_CYCLES);
          end
        join
      end
      else begin
        clocks.assert_smp();
        fork
          clocks.release_smp_after(MIN_RESET_CYCLES);
          begin
            clocks.dec_cycles(lag);
            clocks.assert_dec();
            clocks.release_dec_after(MIN_RESET_CYCLES);
          end
        join
      end
      clocks.dec_cycles(12);
      expect_register(REG_ALIGN, 16'h0000, "ALIGN after overlapping resets");
      expect_register(REG_ID, 16'h7A00 + TAPS, "ID after overlapping resets");
    end

    // Traffic again after the last reset
    control_bits = model.register_value(REG_CONTROL);
    void'(queue_gap(offset_words + 100));
    last = queue_sector(plain_sector(300));
    void'(queue_gap(40));
    check_sector(last);
    flush_and_check_contexts();
    check_counters("after the resets", -1, -1, -1, -1, 1'b0);
  endtask

  // Gaps in smp_valid inside and between sectors
  task automatic run_gaps();
    int indices[$];
    sector_plan_t plan;
    int updates;
    int predictor_updates;
    int skipped;
    bit [15:0] before_updates;
    bit [15:0] before_predictor;
    bit [15:0] after_updates;
    bit [15:0] after_predictor;

    detector.latency = 100;
    detector.stall_pct = 5;
    pc_receiver.ready_pct = 90;
    start_run();

    // Every sector after the first holds its bits until the counters of the one before have been
    // read. Otherwise they fill the bit buffer and the link, and the read waits in the link until the
    // reader is in the next sector.
    void'(queue_gap(40));
    for (int gap = 1; gap <= 3; gap++) begin
      plan = plain_sector(300);
      plan.invalid_at = 100 + 20 * gap;
      plan.invalid_count = gap;
      plan.held = gap > 1;
      indices.push_back(queue_sector(plan));
      void'(queue_gap(300));
    end
    void'(queue_gap(2000, 1'b0));
    void'(queue_gap(10));
    plan = plain_sector(300);
    plan.held = 1'b1;
    indices.push_back(queue_sector(plan));
    void'(queue_gap(300));
    plan.bits_words = 150;
    indices.push_back(queue_sector(plan));
    void'(queue_gap(300));
    void'(queue_gap(2000, 1'b0));
    plan = plain_sector(200);
    plan.held = 1'b1;
    indices.push_back(queue_sector(plan));
    void'(queue_gap(40));

    updates = 0;
    predictor_updates = 0;
    skipped = 0;
    before_updates = 0;
    before_predictor = 0;
    foreach (indices[i]) begin
      sector_record_t record;
      record = sectors[indices[i]];
      check_sector(indices[i]);
      read(REG_UPDATES, after_updates);
      read(REG_PREDICTOR_UPDATES, after_predictor);
      note($sformatf("sector %0d: %0d tap updates and %0d predictor updates by the counters, rules give %0d and %0d",
                     indices[i], 16'(after_updates - before_updates), 16'(after_predictor - before_predictor),
                     record.updates, record.predictor_updates));
      if (16'(after_updates - before_updates) != record.updates)
        fail($sformatf("sector %0d: UPDATES rose by %0d, expected %0d", indices[i],
                       16'(after_updates - before_updates), record.updates));
      if (16'(after_predictor - before_predictor) != record.predictor_updates)
        fail($sformatf("sector %0d: PREDICTOR_UPDATES rose by %0d, expected %0d", indices[i],
                       16'(after_predictor - before_predictor), record.predictor_updates));
      before_updates = after_updates;
      before_predictor = after_predictor;
      if (i + 1 < indices.size())
        detector.release_hold();
      updates += record.updates;
      predictor_updates += record.predictor_updates;
      skipped += record.skipped;
    end
    flush_and_check_contexts();
    check_counters("after the gaps", updates, predictor_updates, 0, skipped, 1'b1);
  endtask

  // Late bits, offset writes and early sector starts
  task automatic run_pairing();
    bit [15:0] value;
    int index;
    int next;
    sector_plan_t plan;

    detector.latency = 100;
    detector.stall_pct = 5;
    pc_receiver.ready_pct = 90;
    start_run();

    // Ordinary sector, then a one-word sector whose bits never come
    void'(queue_gap(40));
    index = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    plan = plain_sector(1);
    plan.bits_words = 0;
    next = queue_sector(plan);
    void'(queue_gap(100));
    check_sector(index);
    check_sector(next);
    check_counters("ordinary sectors", -1, -1, 0, 1);

    // Offset write with the reader in mid-sector, on words whose bits never come
    plan = plain_sector(600);
    plan.bits_words = 200;
    index = queue_sector(plan);
    void'(queue_gap(300));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(300));
    wait_reader_past(sectors[index].first_tag + 250);
    note("OFFSET written with the reader in mid-sector");
    write(REG_OFFSET, offset_words - 100);
    check_sector(index, 199);
    check_sector(next);

    // The model applies the write at the handshake, a few cycles before the block, and so counts
    // a few skipped words less; take the difference once and hold it from here on
    check_answers = 1'b0;
    read(REG_SKIPPED_WORDS, value);
    check_answers = 1'b1;
    expected_answers.delete();
    skipped_skew = int'(value) - int'(model.register_value(REG_SKIPPED_WORDS));
    note($sformatf("SKIPPED_WORDS %0d after the offset write, the model %0d", value, model.register_value(REG_SKIPPED_WORDS)));
    if (skipped_skew < 0 || skipped_skew > 8)
      fail($sformatf("SKIPPED_WORDS differs from the model by %0d after an offset write, more than its delay", skipped_skew));
    check_counters("after the offset write in mid-sector");

    // Offset write that moves the reader from a gap into the middle of a sector. Its bits are held
    // back until after the write, because a full bit buffer would stop the packet behind them. The
    // reader finds no start in that sector, so its entries are dropped while its words are read,
    // and the next sector pairs with its own bits.
    void'(queue_gap(200));
    plan = plain_sector(300);
    plan.bits_words = 60;
    plan.delay = 250;
    index = queue_sector(plan);
    void'(queue_gap(100));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    wait_reader_past(sectors[index].first_tag - 70);
    note("OFFSET written with the reader in a gap before a sector");
    write(REG_OFFSET, offset_words - 100);
    check_sector(index, 0);
    check_sector(next);
    check_count_changes("after the offset write in a gap", plan.bits_words, 0);

    // Bits held back in mid-sector until the reader is 120 words past them. The reader gains on the
    // late burst only as fast as the link delivers it, so where it would catch up depends on the
    // link's crossing time, which the model leaves out. The sector ends well before that point, and
    // the rest of its entries leave in the gap.
    void'(queue_gap(40));
    plan = plain_sector(400);
    plan.late_at = 150;
    plan.late_cycles = offset_words - detector.latency + 120;
    index = queue_sector(plan);
    void'(queue_gap(700));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    note("late-bit pause queued");
    check_sector(index);
    check_sector(next);
    check_count_changes("after the late-bit pause", plan.length - plan.late_at, plan.length - plan.late_at);

    // The last transfer of a sector arrives once the reader is 150 words into the next one. That
    // sector's entries then trail the reader by 150 words with 50 left, too far to catch up, so it
    // takes none, and the one after it pairs again.
    plan = plain_sector(200);
    plan.late_at = 199;
    plan.late_cycles = offset_words - detector.latency + 30 + 150 + 1;
    index = queue_sector(plan);
    void'(queue_gap(30));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(700));
    note("late last transfer queued");
    check_sector(index);
    check_sector(next, 0);
    index = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    check_sector(index);
    check_count_changes("after the late last transfer", 2 + sectors[next].length, 2 + sectors[next].length);

    // The detector ends a sector early, so the next start reaches the head while words remain
    plan = plain_sector(200);
    plan.bits_words = 160;
    index = queue_sector(plan);
    void'(queue_gap(20));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    check_sector(index);
    check_sector(next);

    // The detector sends more than the sector holds, and the stale entries leave in a short gap
    plan = plain_sector(200);
    plan.extra_words = 6;
    index = queue_sector(plan);
    void'(queue_gap(12));
    next = queue_sector(plain_sector(200));
    void'(queue_gap(100));
    check_sector(index);
    check_sector(next);
    check_count_changes("after the early sector ends", 6, 40);

    // Twenty entries past a sector and a gap of four words. Eight stale entries leave in the gap
    // and twelve are at the head at the next start. Two leave per cycle and the second of them
    // can be taken, so the entry of word 11 is taken after 22 drops. All of them are in the buffer
    // already, so this does not depend on the link's timing.
    plan = plain_sector(200);
    plan.extra_words = 20;
    index = queue_sector(plan);
    void'(queue_gap(4));
    plan = plain_sector(200);
    plan.catch_up_words = 20 - 2 * 4 - 1;
    next = queue_sector(plan);
    void'(queue_gap(100));
    check_sector(index);
    check_sector(next);
    check_count_changes("after the stale entries at a start", 20 + plan.catch_up_words, plan.catch_up_words);

    flush_and_check_contexts();
    check_counters("at the end");
  endtask

  // Offset writes swept across the end of a stale tail, with the model off
  // A write that lands while the reader holds a number leaves the rest of that sector's entries in
  // the buffer, and the reader drops them two a cycle. For one write time a single stale entry is
  // left ahead of the next start's position-0 entry at the start word, so that entry is taken as
  // the second of its cycle. The cycle in which the block applies the write is known only to a few
  // cycles, so the sweep straddles the end of the tail and each trial must pair fully or not at all.
  task automatic run_stale();
    localparam int TRIALS = 10;
    localparam int GAP = 88;
    localparam int LEAD = 10;
    int first;
    int next;
    int seen;
    int rise;
    int paired_trials;
    int unpaired_trials;
    longint window_first;
    longint window_last;
    bit [15:0] skipped_before;
    bit [15:0] value;
    sector_plan_t plan;

    model_enabled = 1'b0;
    check_answers = 1'b0;
    check_eqw = 1'b0;
    detector.latency = 100;
    pc_receiver.ready_pct = 100;
    start_run();

    void'(queue_gap(40));
    paired_trials = 0;
    unpaired_trials = 0;
    skipped_before = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      first = queue_sector(plain_sector(200));
      void'(queue_gap(GAP));
      plan = plain_sector(40);
      plan.late_at = 8;
      plan.late_cycles = 250;
      next = queue_sector(plan);
      void'(queue_gap(300));

      // Move the reader from the first sector into the gap, about ten words before the next start
      wait_reader_past(sectors[first].first_tag + 2 * GAP + 1 - LEAD - TRIALS / 2 + trial);
      write(REG_OFFSET, RESET_OFFSET - 100);

      // Count the next sector's updates and skipped words
      wait_reader_past(sectors[next].last_tag, 40);
      window_first = word_presented[sectors[next].first_tag] + offset_words + 12 + eqw_monitor.cycle_offset;
      window_last = word_presented[sectors[next].last_tag] + offset_words + 13 + eqw_monitor.cycle_offset;
      seen = eqw_monitor.writes_between(window_first, window_last);
      read(REG_SKIPPED_WORDS, value);
      rise = 16'(value - skipped_before);
      skipped_before = value;
      note($sformatf("trial %0d: sector %0d (number %0d) made %0d updates, SKIPPED_WORDS rose by %0d",
                     trial, next, sectors[next].number, seen, rise));
      if (seen == sectors[next].updates && rise == sectors[next].skipped)
        paired_trials++;
      else if (seen == 0 && rise == sectors[next].length)
        unpaired_trials++;
      else
        fail($sformatf("trial %0d: %0d updates and %0d skipped words, expected %0d and %0d, or 0 and %0d",
                       trial, seen, rise, sectors[next].updates, sectors[next].skipped, sectors[next].length));

      // Return to the reset distance in the gap, where the words read again hold no start
      wait_reader_past(sectors[next].last_tag, 150);
      write(REG_OFFSET, RESET_OFFSET);
    end

    note($sformatf("%0d trials paired and %0d not", paired_trials, unpaired_trials));
    if (paired_trials == 0 || unpaired_trials == 0)
      fail("the offset writes did not straddle the end of the stale tail");
  endtask

  // Contexts that repeat at every distance from 1 to 9
  task automatic run_forward();
    int indices[$];
    sector_plan_t plan;
    bit [63:0] pattern;
    bit [5:0] contexts[$];
    bit distinct;

    detector.latency = 100;
    pc_receiver.ready_pct = 100;
    start_run();

    void'(queue_gap(40));
    for (int distance = 1; distance <= 9; distance++) begin
      // Choose nibbles whose contexts differ within one period, so that each repeats at exactly this distance
      do begin
        pattern = {draw(), draw()};
        distinct = 1'b1;
        contexts.delete();
        for (int w = 0; w < distance; w++) begin
          bit [3:0] previous;
          bit [5:0] pattern_context;
          previous = pattern[4 * ((w + distance - 1) % distance) +: 4];
          pattern_context = {pattern[4 * w +: 4], previous[3:2]};
          foreach (contexts[i])
            if (contexts[i] == pattern_context)
              distinct = 1'b0;
          contexts.push_back(pattern_context);
        end
      end while (!distinct);
      plan = plain_sector(160);
      plan.pattern = pattern;
      plan.pattern_words = distance;
      indices.push_back(queue_sector(plan));
      void'(queue_gap(20));
    end
    plan = plain_sector(160);
    plan.pattern = 64'h12345678;
    plan.pattern_words = 8;
    indices.push_back(queue_sector(plan));
    void'(queue_gap(40));
    note("repeating contexts queued, 0x12345678 last");

    foreach (indices[i])
      check_sector(indices[i]);
    flush_and_check_contexts();
    check_counters("after the repeating contexts", -1, -1, 0, 0, 1'b1);
  endtask

  // Enter shift while both fast clocks are low, holding the stimulus
  task automatic enter_shift();
    clocks.wait_both_low();
    scan_en = 1'b1;
    #0.05;
    test_mode = 1'b1;
    detector.enabled = 1'b0;
    front_end.freeze({draw(), draw()}, 1'b1, 1'b1);
  endtask

  // Return to functional mode while both fast clocks are low
  task automatic leave_shift();
    clocks.wait_both_low();
    test_mode = 1'b0;
    #0.05;
    scan_en = 1'b0;
    test_smp_pulses = 2'd0;
    test_dec_pulses = 2'd0;
    front_end.thaw();
    detector.enabled = 1'b1;
  endtask

  // Queue reads behind a stopped pc port, then a run of gated words without bits
  task automatic queue_reads_and_run(int addresses[4]);
    int run_tag;
    pc_receiver.enabled = 1'b0;
    pc_receiver.set_ready(1'b0);
    foreach (addresses[i])
      packets.read_packet(addresses[i]);
    packets.drain();
    clocks.smp_cycles(60);

    // Stop in the middle of the run, so that every stored word counts as skipped
    run_tag = queue_gap(40, 1'b1);
    for (int i = 0; i < 40; i++)
      run_tag = front_end.add_word({draw(), draw()}, 1'b1, 1'b1);
    void'(queue_gap(40));
    wait_presented(run_tag - 20);
  endtask

  // Capture pulses of the clock controllers, counted at the ports, then shift
  task automatic run_occ();
    int expected_skipped;
    int addresses[4];
    int received;
    int first_address;
    int pulses;
    int expected_pops;
    bit smp_side;
    int start_index;
    int reset_addresses[6];
    bit [15:0] reset_values[6];
    longint pc_words;
    longint vb_transfers;
    int sector;

    model_enabled = 1'b0;
    check_answers = 1'b0;
    check_eqw = 1'b0;
    detector.latency = 10;
    pc_receiver.ready_pct = 100;
    start_run();

    // Adapt nothing, so that the predictor never writes and nothing is exported
    write(REG_CONTROL, 16'h0000);
    write(REG_OFFSET, 16'd61);
    clocks.smp_cycles(100);

    // One sector with bits gives the reader a sector number
    void'(queue_gap(40));
    void'(queue_sector(plain_sector(16)));
    void'(queue_gap(40));
    wait_stream_done(40);
    expect_register(REG_SKIPPED_WORDS, 16'd0, "sector before the captures");
    expected_skipped = 0;
    addresses = '{REG_ID, REG_CONTROL, REG_OFFSET, REG_ALIGN};

    for (int capture = 0; capture < 8; capture++) begin
      smp_side = capture < 4;
      pulses = capture % 4;
      start_index = answer_log.size();
      queue_reads_and_run(addresses);

      // Shift, with scan_clk held low
      enter_shift();
      test_smp_pulses = smp_side ? pulses[1:0] : 2'd0;
      test_dec_pulses = smp_side ? 2'd0 : pulses[1:0];
      pc_receiver.set_ready(1'b1);
      clocks.dec_cycles(6);

      // Capture, then shift again. scan_en changes only while both fast clocks are low, because the
      // controllers sample it on either clock.
      clocks.wait_both_low();
      scan_en = 1'b0;
      clocks.dec_cycles(20);
      clocks.wait_both_low();
      scan_en = 1'b1;
      clocks.dec_cycles(4);
      pc_receiver.set_ready(1'b0);
      clocks.dec_cycles(6);

      leave_shift();
      wait_stream_done(40);

      // Count the pops of the pc port through the answers that are left
      pc_receiver.enabled = 1'b1;
      clocks.dec_cycles(40);
      received = 0;
      first_address = -1;
      for (int i = start_index; i < answer_log.size(); i++) begin
        if (first_address < 0)
          first_address = answer_log[i].address;
        received++;
      end
      expected_pops = (!smp_side && pulses < 3) ? pulses : 0;
      expected_skipped += 40 + ((smp_side && pulses < 3) ? pulses : 0);
      note($sformatf("capture with %0d %s pulses: %0d of 4 read answers left on pc", pulses,
                     smp_side ? "clk_smp" : "clk_dec", received));
      if (received != 4 - expected_pops)
        fail($sformatf("capture with %0d %s pulses took %0d pc words, expected %0d", pulses,
                       smp_side ? "clk_smp" : "clk_dec", 4 - received, expected_pops));
      else if (received > 0 && first_address != addresses[4 - received])
        fail($sformatf("first pc answer after the capture is register 0x%02x, expected 0x%02x",
                       first_address, addresses[4 - received]));

      // Count the words stored by the pulses through SKIPPED_WORDS
      expect_register(REG_SKIPPED_WORDS, expected_skipped[15:0],
                      $sformatf("40 words and a capture with %0d %s pulses", pulses, smp_side ? "clk_smp" : "clk_dec"));
    end

    // Shift with both fast clocks running and scan_clk held low, where neither domain may move
    start_index = answer_log.size();
    queue_reads_and_run(addresses);
    enter_shift();
    pc_receiver.set_ready(1'b1);
    note("shift with both fast clocks running and scan_clk held low");
    clocks.dec_cycles(40);
    pc_receiver.set_ready(1'b0);
    clocks.dec_cycles(2);
    leave_shift();
    wait_stream_done(40);

    // All four answers are still queued, in order, and only the run's words were skipped
    pc_receiver.enabled = 1'b1;
    clocks.dec_cycles(40);
    received = answer_log.size() - start_index;
    expected_skipped += 40;
    note($sformatf("shift with scan_clk low: %0d of 4 read answers left on pc", received));
    if (received != 4)
      fail($sformatf("shift with scan_clk low left %0d of 4 read answers on pc", received));
    for (int i = 0; i < received && i < 4; i++)
      if (answer_log[start_index + i].address != addresses[i])
        fail($sformatf("answer %0d after the shift is register 0x%02x, expected 0x%02x",
                       i, answer_log[start_index + i].address, addresses[i]));
    expect_register(REG_SKIPPED_WORDS, expected_skipped[15:0], "40 words and a shift with scan_clk held low");

    // Shift with scan_clk pulses. On the netlist they move the scan chains, so nothing is known
    // of either domain afterwards until both resets have acted, and the block must then come
    // back as from power-up.
    reset_addresses = '{REG_ID, REG_CONTROL, REG_OFFSET, REG_ALIGN, REG_STEP, REG_STEP2};
    reset_values = '{16'h7A00 + TAPS, 16'h0007, 16'(RESET_OFFSET), 16'h0000, 16'h888A, 16'h0016};
    for (int shift = 1; shift <= 3; shift += 2) begin
      model_enabled = 1'b0;
      check_answers = 1'b0;
      check_eqw = 1'b0;
      start_index = answer_log.size();
      queue_reads_and_run(addresses);

      // Pulse scan_clk at its own period or a little slower, with pc_ready high and each scan_clk
      // edge away from the fast clocks' edges
      enter_shift();
      eqw_monitor.enabled = 1'b0;
      pc_receiver.set_ready(1'b1);
      clocks.dec_cycles(8);
      note($sformatf("shift with %0d scan_clk pulses", shift));
      repeat (shift) begin
        #(SCAN_PERIOD_NS / 2.0);
        clocks.wait_both_low();
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0);
        clocks.wait_both_low();
        scan_clk = 1'b0;
      end
      clocks.dec_cycles(8);
      pc_receiver.set_ready(1'b0);
      clocks.dec_cycles(2);

      // Assert both resets in the time step that leaves shift, with the model and every
      // monitor following from there
      leave_shift();
      model_enabled = 1'b1;
      check_answers = 1'b1;
      check_eqw = 1'b1;
      eqw_monitor.enabled = 1'b1;
      pc_receiver.enabled = 1'b1;
      clocks.assert_both();
      start_index = answer_log.size();
      note("rst_smp_n and rst_dec_n asserted after the shift");

      // Release each reset after its minimum length. From the fourth clk_dec edge a read packet
      // waits at vb and pc_ready is high, so that any handshake in reset would show.
      fork
        clocks.release_smp_after(MIN_RESET_CYCLES);
        clocks.release_dec_after(MIN_RESET_CYCLES);
        begin
          clocks.dec_cycles(3);
          #(dec_period_ns / 4.0);
          pc_words = pc_receiver.words_taken;
          vb_transfers = detector.handshakes;
          packets.read_packet(REG_STEP);
        end
      join
      if (pc_receiver.words_taken != pc_words)
        fail($sformatf("%0d pc words taken in reset after the shift", pc_receiver.words_taken - pc_words));
      if (detector.handshakes != vb_transfers)
        fail($sformatf("%0d vb transfers taken in reset after the shift", detector.handshakes - vb_transfers));
      note("both resets released");

      // The read in reset is answered, and no answer queued before the shift comes out
      packets.drain();
      clocks.dec_cycles(40);
      if (answer_log.size() - start_index != 1)
        fail($sformatf("%0d read answers after the resets, expected 1", answer_log.size() - start_index));
      for (int i = start_index; i < answer_log.size(); i++)
        if (answer_log[i].address != REG_STEP)
          fail($sformatf("answer for register 0x%02x after the resets, which was read before the shift",
                         answer_log[i].address));

      // Registers read their reset values
      foreach (reset_addresses[i])
        expect_register(reset_addresses[i], reset_values[i],
                        $sformatf("reset value after the shift with %0d scan_clk pulses", shift));
      control_bits = reset_values[1][2:0];

      // A sector is found and adapted on as after power-up
      void'(queue_gap(offset_words + 100));
      sector = queue_sector(plain_sector(200));
      void'(queue_gap(40));
      check_sector(sector);
      flush_and_check_contexts();
      check_counters($sformatf("after the shift with %0d scan_clk pulses and both resets", shift),
                     -1, -1, 0, 0, 1'b1);
    end
  endtask

  // Register map and packet decoding
  task automatic run_config();
    bit [15:0] value;
    int index;
    sector_plan_t plan;
    bit [15:0] reset_values[16];
    bit [7:0] commands[4];

    detector.latency = 100;
    pc_receiver.ready_pct = 100;
    start_run();

    // Reset values, and zero for unlisted addresses
    reset_values = '{16'h7A00 + TAPS, 16'h0007, 16'd401, 16'h0000, 16'h888A, 16'h0016, 16'h0000, 16'h0000,
                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    for (int address = 0; address < 16; address++)
      expect_register(address, reset_values[address], "reset value");
    expect_register(8'h10, 16'h0000, "unlisted address");
    expect_register(8'h80, 16'h0000, "unlisted address");
    expect_register(8'hFF, 16'h0000, "unlisted address");
    note("reset values read");

    // Writes and read-backs
    write(REG_ALIGN, 16'h0005);
    expect_register(REG_ALIGN, 16'h0005, "ALIGN");
    write(REG_STEP, 16'h7799);
    expect_register(REG_STEP, 16'h7799, "STEP");
    write(REG_STEP2, 16'h0025);
    expect_register(REG_STEP2, 16'h0025, "STEP2");
    write(REG_OFFSET, 16'd300);
    expect_register(REG_OFFSET, 16'd301, "OFFSET bit 0 held");
    write(REG_CONTROL, 16'h0003);
    expect_register(REG_CONTROL, 16'h0003, "CONTROL");

    // Bits outside the fields are dropped
    write(REG_ALIGN, 16'hFFF5);
    expect_register(REG_ALIGN, 16'h0005, "ALIGN beyond its field");
    write(REG_STEP2, 16'hFFA5);
    expect_register(REG_STEP2, 16'h0025, "STEP2 beyond its fields");
    write(REG_CONTROL, 16'hFFFB);
    expect_register(REG_CONTROL, 16'h0003, "CONTROL beyond its bits");
    write(REG_OFFSET, 16'hFD2C);
    expect_register(REG_OFFSET, 16'h012D, "OFFSET beyond its field");
    write(REG_ALIGN, 16'h0003);
    sample_align = 3;

    // Read-only and unlisted addresses ignore writes
    write(REG_ID, 16'h1234);
    write(REG_UPDATES, 16'h0055);
    write(8'h07, 16'hFFFF);
    write(8'h06, 16'h0230);
    write(8'h42, 16'hFFFF);
    expect_register(REG_ID, 16'h7A00 + TAPS, "ID after a write");
    expect_register(REG_UPDATES, 16'h0000, "UPDATES after a write");
    expect_register(8'h07, 16'h0000, "unlisted address after a write");
    expect_register(8'h06, 16'h0000, "unlisted address after a write");
    note("writes read back");

    // Unknown commands, with bytes that would write ALIGN if parsed
    commands = '{8'h00, 8'h03, 8'h7F, 8'hFF};
    foreach (commands[i]) begin
      packets.send(KIND_HEADER, commands[i]);
      packets.send(KIND_BYTE, REG_ALIGN);
      packets.send(KIND_BYTE, 8'h0C);
      packets.send(KIND_BYTE, 8'h00);
    end
    packets.drain();
    expect_register(REG_ALIGN, 16'h0003, "after unknown commands");

    // A header in mid-packet drops the packet
    packets.write_packet(REG_ALIGN, 16'h000A, 3);
    packets.write_packet(REG_STEP2, 16'h0013, 2);
    packets.read_packet(REG_ALIGN, 1);
    packets.read_packet(REG_STEP2);
    packets.drain();
    clocks.dec_cycles(40);
    expect_register(REG_ALIGN, 16'h0003, "after a cut write packet");

    // Stray bytes with no packet open
    packets.send(KIND_BYTE, 8'h01);
    packets.send(KIND_BYTE, REG_ALIGN);
    packets.send(KIND_BYTE, 8'h09);
    packets.send(KIND_BYTE, 8'h00);
    packets.drain();
    expect_register(REG_ALIGN, 16'h0003, "after stray bytes");
    note("malformed packets dropped");

    // Answers wait behind a stopped pc port and come out in order
    pc_receiver.ready_pct = 0;
    for (int address = REG_CONTROL; address <= REG_STEP2; address++)
      packets.read_packet(address);
    packets.drain();
    clocks.smp_cycles(200);
    write(REG_STEP, 16'h7798);
    pc_receiver.ready_pct = 100;
    clocks.dec_cycles(60);
    expect_register(REG_STEP, 16'h7798, "write behind waiting answers");

    // A sector with the written settings
    void'(queue_gap(40));
    index = queue_sector(plain_sector(300));
    void'(queue_gap(100));
    check_sector(index);

    // Settings written in mid-sector wait for the next sector start
    index = queue_sector(plain_sector(400));
    void'(queue_gap(100));
    wait_reader_past(sectors[index].first_tag + 150);
    detector.interleave_pct = 50;
    write(REG_ALIGN, 16'h0009);
    write(REG_STEP, 16'h6688);
    write(REG_STEP2, 16'h0053);
    expect_register(REG_ID, 16'h7A00 + TAPS, "ID read between bits transfers");
    expect_register(REG_STEP2, 16'h0053, "pending STEP2");
    detector.interleave_pct = 0;
    note("ALIGN, STEP and STEP2 written in mid-sector, packets split by bits transfers");
    check_sector(index);
    sample_align = 9;
    index = queue_sector(plain_sector(300));
    void'(queue_gap(100));
    check_sector(index);

    // Adaptation switched off, then taps only, then everything
    write(REG_CONTROL, 16'h0000);
    index = queue_sector(plain_sector(100));
    void'(queue_gap(100));
    check_sector(index);
    write(REG_CONTROL, 16'h0001);
    index = queue_sector(plain_sector(100));
    void'(queue_gap(100));
    check_sector(index);
    write(REG_CONTROL, 16'h0007);
    index = queue_sector(plain_sector(200));
    void'(queue_gap(40));
    check_sector(index);
    flush_and_check_contexts();
    check_counters("at the end", -1, -1, 0, 0, 1'b1);
  endtask

  // Pin-to-coefficient-write latency with bits just in time
  task automatic run_latency();
    int index;
    sector_plan_t plan;
    int delay;
    int worst;
    int best_worst;
    int best_delay;
    bit found_limit;
    int seen;
    int first_write;
    realtime write_times[$];
    longint first;
    longint last;

    check_eqw = 1'b0;
    detector.latency = 0;
    detector.keep_log = 1'b1;
    pc_receiver.ready_pct = 100;
    start_run();
    void'(queue_gap(40));

    best_worst = -1;
    best_delay = -1;
    found_limit = 1'b0;
    delay = offset_words - 12;
    forever begin
      int log_start;
      plan = plain_sector(48);
      plan.delay = delay;
      log_start = detector.log.size();
      index = queue_sector(plan);
      void'(queue_gap(30));
      wait_reader_past(sectors[index].last_tag, 24);

      // Each transfer's bits: handshake to the eqw write of the later word
      first = word_presented[sectors[index].first_tag] + offset_words;
      last = word_presented[sectors[index].last_tag] + offset_words + 20;
      seen = eqw_monitor.writes_between(first, last);
      if (seen != sectors[index].updates) begin
        note($sformatf("detector delay %0d cycles: %0d of %0d updates, bits too late", delay, seen,
                       sectors[index].updates));
        found_limit = 1'b1;
        break;
      end
      write_times.delete();
      foreach (eqw_monitor.write_cycles[i])
        if (eqw_monitor.write_cycles[i] >= first && eqw_monitor.write_cycles[i] <= last)
          write_times.push_back(eqw_monitor.write_times[i]);
      worst = 0;
      for (int i = log_start; i < detector.log.size(); i++) begin
        int pair;
        int cycles;
        if (detector.log[i].transfer.kind != KIND_BITS)
          continue;
        pair = detector.log[i].transfer.tag - sectors[index].first_tag;
        pair = pair / 2;
        if (2 * pair < write_times.size()) begin
          cycles = $rtoi((write_times[2 * pair] - detector.log[i].time_ns) / smp_period_ns + 0.999);
          if (cycles > worst)
            worst = cycles;
        end
      end
      note($sformatf("detector delay %0d cycles: all %0d updates, longest handshake to eqw write %0d cycles",
                     delay, seen, worst));
      best_worst = worst;
      best_delay = delay;
      delay++;
      if (delay > offset_words + 8)
        break;
    end

    if (best_worst < 0)
      fail("no sector was adapted in the latency sweep");
    $display("FIGURE vb_to_eqw_cycles %0d", best_worst);
    if (best_worst > 18)
      fail($sformatf("bits just in time reach the eqw port after %0d clk_smp cycles, more than 17 plus 1", best_worst));
    if (!found_limit)
      fail("no delay of the sweep made the bits late, so just in time was not found");
  endtask

  // Summarize and end the run
  task automatic finish_run();
    clocks.smp_cycles(16);
    if (check_eqw && expected_eqw.size() > 0)
      fail($sformatf("%0d eqw writes of the model never came", expected_eqw.size()));
    if (check_answers && expected_answers.size() > 0)
      fail($sformatf("%0d read answers of the model never came", expected_answers.size()));
    $display("FIGURE cycles %0d", smp_cycle);
    note($sformatf("%0d eqw writes compared, %0d exports, %0d read answers, %0d vb transfers (%0d lost in resets), %0d pc words",
                   eqw_monitor.compared, export_count, pc_receiver.answers_taken, detector.handshakes,
                   detector.lost_transfers, pc_receiver.words_taken));
    note($sformatf("%0d errors", errors));
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // Static test inputs
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    test_smp_pulses = '0;
    test_dec_pulses = '0;
  end

  // Run the test named by +test, after the other bench modules have set their defaults
  initial begin : main
    #0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = read_seed();
    errors = 0;
    next_tag = 0;
    reset_epoch = 0;
    model_enabled = 1'b1;
    check_eqw = 1'b1;
    check_answers = 1'b1;
    offset_words = RESET_OFFSET;
    skipped_skew = 0;
    counts = '{default: 16'd0};
    control_bits = 3'b111;
    sample_align = 0;
    next_sector_number = 8'd0;
    last_export_time = 0.0;
    stimulus_state = stream_seed(5);
    model = new(TAPS);

    case (test_name)
      "workload": run_workload();
      "reset_smp": run_reset_smp();
      "reset_dec": run_reset_dec();
      "resets": run_resets();
      "gaps": run_gaps();
      "pairing": run_pairing();
      "stale": run_stale();
      "forward": run_forward();
      "occ": run_occ();
      "config": run_config();
      "latency": run_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    #40us;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
