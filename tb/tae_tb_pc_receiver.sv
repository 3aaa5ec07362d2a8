// Predictor coefficient receiver on the pc port

module tae_tb_pc_receiver (
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        rst_smp_n,
  input  logic [63:0] pc_data,
  input  logic [5:0]  pc_ctx,
  input  logic        pc_valid,
  output logic        pc_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  int          ready_pct;
  bit          enabled;
  bit          assembling;
  int          next_beat;
  bit [5:0]    assembly_ctx;
  bit [223:0]  assembly;
  int          assembly_epoch;
  longint      words_taken;
  longint      answers_taken;
  longint      ignored_words;
  bit [63:0]   held_data;
  bit [5:0]    held_ctx;
  bit          held_known;
  bit          zero_allowed;
  bit          waiting;
  bit [63:0]   waiting_data;
  bit [5:0]    waiting_ctx;
  int          held_epoch;
  int unsigned random_state;
  logic        pc_valid_sampled;
  logic [63:0] pc_data_sampled;
  logic [5:0]  pc_ctx_sampled;
  logic        pc_ready_sampled;
  bit          ready_held;

  initial begin
    random_state = stream_seed(4);
    ready_pct = 100;
    enabled = 1'b1;
    assembling = 1'b0;
    next_beat = 0;
    assembly_epoch = 0;
    words_taken = 0;
    answers_taken = 0;
    ignored_words = 0;
    held_data = '0;
    held_ctx = '0;
    held_known = 1'b1;
    zero_allowed = 1'b0;
    waiting = 1'b0;
    held_epoch = 0;
    export_count = 0;
    exports_since_reset = 0;
    ready_held = 1'b0;
    pc_ready = 1'b0;
    for (int i = 0; i < 64; i++)
      exported[i] = 1'b0;
  end

  // Set pc_ready for while the receiver is stopped. The level goes out 0.1 ns after the next clk_dec
  // edge, as the receiver's own changes do, so that no edge sees pc_ready change in its time step.
  task automatic set_ready(bit value);
    ready_held = value;
  endtask

  // Check a read answer against the model
  function automatic void take_answer(bit [63:0] data, bit [5:0] ctx);
    answer_t answer;
    model_pc_t expected;
    answers_taken++;
    if (data[57:56] != 2'd0 || ctx != 6'd0 || data[55:24] != '0)
      fail($sformatf("malformed read answer ctx %0d data 0x%016x", ctx, data));
    answer.address = data[23:16];
    answer.value = data[15:0];
    answer.time_ns = $realtime;
    answer_log.push_back(answer);
    if (!check_answers)
      return;
    if (expected_answers.size() == 0) begin
      fail($sformatf("unexpected read answer 0x%016x", data));
      return;
    end
    expected = expected_answers.pop_front();
    if (expected.data[23:16] == REG_EXPORTS && data[23:16] == REG_EXPORTS)
      return;
    if (expected.data[23:16] == REG_SKIPPED_WORDS)
      expected.data[15:0] += skipped_skew;
    if (expected.data != data || expected.ctx != ctx)
      fail($sformatf("read answer 0x%016x, model 0x%016x", data, expected.data));
  endfunction

  // Collect the four beats of an export and check the state against the model
  function automatic void take_beat(bit [63:0] data, bit [5:0] ctx);
    int beat;
    beat = data[57:56];
    if (assembly_epoch != reset_epoch) begin
      assembling = 1'b0;
      assembly_epoch = reset_epoch;
    end
    if (beat == 0) begin
      if (assembling)
        fail($sformatf("export of context %0d cut off after beat %0d", assembly_ctx, next_beat - 1));
      assembling = 1'b1;
      assembly_ctx = ctx;
      next_beat = 0;
    end
    else if (!assembling || beat != next_beat || ctx != assembly_ctx) begin
      fail($sformatf("coefficient beat %0d of context %0d out of order", beat, ctx));
      assembling = 1'b0;
      return;
    end
    assembly[56 * beat +: 56] = data[55:0];
    next_beat = beat + 1;
    if (beat == 3) begin
      assembling = 1'b0;
      export_count++;
      exports_since_reset++;
      last_export[ctx] = assembly;
      exported[ctx] = 1'b1;
      last_export_time = $realtime;
      if (model_enabled && !model.export_matches(ctx, assembly))
        fail($sformatf("export of context %0d matches no write-back of the model: 0x%056x",
                       ctx, assembly));
    end
  endfunction

  // Sample the port just ahead of each clk_dec edge
  always @(dec_sample) begin
    pc_valid_sampled = pc_valid;
    pc_data_sampled = pc_data;
    pc_ctx_sampled = pc_ctx;
    pc_ready_sampled = pc_ready;
  end

  // Check that pc holds its word, then take a word on each handshake and choose pc_ready
  always @(posedge clk_dec) begin
    bit in_reset;
    in_reset = rst_dec_n !== 1'b1 || rst_smp_n !== 1'b1;
    // A reset may clear the held word, or leave the last transfer
    if (held_epoch != reset_epoch) begin
      held_epoch = reset_epoch;
      waiting = 1'b0;
      zero_allowed = 1'b1;
    end
    if (!enabled) begin
      held_known = 1'b0;
      waiting = 1'b0;
    end
    else if (!in_reset) begin
      if (waiting && (pc_valid_sampled !== 1'b1 || pc_data_sampled !== waiting_data
                      || pc_ctx_sampled !== waiting_ctx))
        fail($sformatf("pc word changed before it was taken: ctx %0d data 0x%016x, then valid %b ctx %0d data 0x%016x",
                       waiting_ctx, waiting_data, pc_valid_sampled, pc_ctx_sampled, pc_data_sampled));
      if (pc_valid_sampled === 1'b0 && held_known
          && (pc_data_sampled !== held_data || pc_ctx_sampled !== held_ctx)
          && !(zero_allowed && pc_data_sampled === '0 && pc_ctx_sampled === '0))
      begin
        fail($sformatf("pc_data 0x%016x ctx %0d with pc_valid low, the last transfer was 0x%016x ctx %0d",
                       pc_data_sampled, pc_ctx_sampled, held_data, held_ctx));
        held_known = 1'b0;
      end
    end

    waiting = 1'b0;
    if (enabled && pc_ready_sampled === 1'b1 && pc_valid_sampled === 1'b1) begin
      words_taken++;
      held_data = pc_data_sampled;
      held_ctx = pc_ctx_sampled;
      held_known = 1'b1;
      zero_allowed = in_reset;
      if (in_reset)
        ignored_words++;
      else if ($isunknown(pc_data_sampled) || $isunknown(pc_ctx_sampled))
        fail($sformatf("pc word taken with unknown bits: ctx %b data %b",
                       pc_ctx_sampled, pc_data_sampled));
      else if (pc_data_sampled[61:58] != 4'd0 || pc_data_sampled[63:62] > 2'd1)
        fail($sformatf("pc word with a bad header: 0x%016x", pc_data_sampled));
      else if (pc_data_sampled[63:62] == 2'd1)
        take_answer(pc_data_sampled, pc_ctx_sampled);
      else
        take_beat(pc_data_sampled, pc_ctx_sampled);
    end
    else if (enabled && pc_valid_sampled === 1'b1 && !in_reset) begin
      waiting = 1'b1;
      waiting_data = pc_data_sampled;
      waiting_ctx = pc_ctx_sampled;
    end

    #0.1;
    if (enabled)
      pc_ready = random_range(random_state, 0, 99) < ready_pct;
    else
      pc_ready = ready_held;
  end

endmodule
