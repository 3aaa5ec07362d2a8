// Testbench shared state

package tae_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef tae_model_pkg::eqw_word_t model_eqw_t;
  typedef tae_model_pkg::pc_word_t model_pc_t;

  localparam int TAPS = 8;
  localparam int EQW_WORDS = (2 * TAPS + 5 + 3) / 4;
  localparam int MIN_RESET_CYCLES = 32;
  localparam int RESET_OFFSET = 401;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Register addresses
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_OFFSET = 8'h02;
  localparam int REG_ALIGN = 8'h03;
  localparam int REG_STEP = 8'h04;
  localparam int REG_STEP2 = 8'h05;
  localparam int REG_UPDATES = 8'h08;
  localparam int REG_DROPPED_BITS = 8'h09;
  localparam int REG_SKIPPED_WORDS = 8'h0A;
  localparam int REG_PARITY_ERRORS = 8'h0B;
  localparam int REG_EXPORTS = 8'h0C;
  localparam int REG_PREDICTOR_UPDATES = 8'h0D;

  // vb_type values
  localparam bit [1:0] KIND_BITS = 2'd0;
  localparam bit [1:0] KIND_SECTOR = 2'd1;
  localparam bit [1:0] KIND_HEADER = 2'd2;
  localparam bit [1:0] KIND_BYTE = 2'd3;

  typedef struct {
    bit [1:0] kind;
    bit [7:0] data;
    int       tag;
    int       extra_delay;
    int       hold;
  } link_transfer_t;

  typedef struct {
    model_eqw_t word;
    longint     cycle;
  } timed_eqw_t;

  typedef struct {
    bit [7:0]  address;
    bit [15:0] value;
    realtime   time_ns;
  } answer_t;

  // Run state
  tae_model_pkg::tae_model model;
  string                   test_name;
  int                      errors;
  int                      seed;
  real                     smp_period_ns;
  real                     dec_period_ns;
  longint                  smp_cycle;
  bit                      model_enabled;
  bit                      check_eqw;
  bit                      check_answers;
  int                      offset_words;
  int                      skipped_skew;
  int                      reset_epoch;

  // Sampling points and edge times
  event                    smp_sample;
  event                    dec_sample;
  realtime                 dec_rise_time;

  // Word bookkeeping
  longint                  word_presented[int];
  int                      next_tag;

  // Scoreboard queues
  timed_eqw_t              expected_eqw[$];
  longint                  model_eqw_cycles[$];
  model_pc_t               expected_answers[$];
  answer_t                 answer_log[$];
  link_transfer_t          config_bytes[$];

  // Export record
  bit [223:0]              last_export[64];
  bit                      exported[64];
  int                      export_count;
  int                      exports_since_reset;
  realtime                 last_export_time;

  // Report one failed check
  function automatic void fail(string text);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  // Report progress
  function automatic void note(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endfunction

  // Step one xorshift stream
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Draw from a stream in a range
  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(next_random(state) % span);
  endfunction

  // Seed of the run, +seed=N
  function automatic int read_seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // Seed a stream from the run's seed and a salt
  function automatic int unsigned stream_seed(int salt);
    int unsigned state;
    state = 32'h9E3779B9 ^ (read_seed() * 32'h85EBCA6B) ^ (salt * 32'hC2B2AE35);
    if (state == 0)
      state = 1;
    repeat (4)
      void'(next_random(state));
    return state;
  endfunction

  // Hand a vb transfer to the model and collect its answers
  function automatic void forward_transfer(bit [1:0] kind, bit [7:0] data);
    if (!model_enabled)
      return;
    model.vb_transfer(kind, data);
    while (model.answer_queue.size() > 0)
      expected_answers.push_back(model.answer_queue.pop_front());
  endfunction

  // Hand a stored word to the model and collect its coefficient writes
  function automatic void forward_word(bit [47:0] data, bit valid, bit gate);
    timed_eqw_t entry;
    if (!model_enabled)
      return;
    model.store_word(data, valid, gate);
    while (model.eqw_queue.size() > 0) begin
      entry.word = model.eqw_queue.pop_front();
      entry.cycle = smp_cycle;
      expected_eqw.push_back(entry);
      model_eqw_cycles.push_back(smp_cycle);
    end
  endfunction

  // Bookkeeping when rst_smp_n falls
  function automatic void smp_reset_asserted();
    reset_epoch++;
    expected_eqw.delete();
    expected_answers.delete();
    for (int i = 0; i < 64; i++)
      exported[i] = 1'b0;
    exports_since_reset = 0;
    offset_words = RESET_OFFSET;
    skipped_skew = 0;
    if (model_enabled) begin
      model.reset_smp();
      model.eqw_queue.delete();
      model.answer_queue.delete();
    end
  endfunction

  // Bookkeeping when rst_dec_n falls
  function automatic void dec_reset_asserted();
    reset_epoch++;
    expected_answers.delete();
    if (model_enabled) begin
      model.reset_dec();
      model.answer_queue.delete();
    end
  endfunction

endpackage
