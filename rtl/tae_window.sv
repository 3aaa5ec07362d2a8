// Sample window and head B aligner

module tae_window #(
  parameter int TAPS = 10
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              word_read,
  input  logic              word_start,
  input  logic              word_valid,
  input  logic              word_follows,
  input  logic [47:0]       word_data,

  input  logic              bits_take,
  input  logic [3:0]        bits,
  input  logic              prev_taken,

  input  logic [1:0]        control,
  input  logic [3:0]        align,
  input  logic [15:0]       step,
  input  logic [6:0]        step2,

  output logic              eq_update,
  output logic              busy,

  output logic              pos_valid,
  output logic              pred_update,
  output logic [5:0]        pos_ctx,
  output logic [3:0]        mu_p,
  output logic [3:0]        mu_w,

  output logic [6*TAPS-1:0] samples_a,
  output logic [6*TAPS-1:0] samples_b,
  output logic              update,
  output logic [4:0]        x_bits,
  output logic [11:0]       mu,
  output logic [2:0]        main_tap
);

  logic [47:0] window_data [7];
  logic [5:0]  window_valid;
  logic        window_read;
  logic        window_ready;
  logic [2:0]  update_history;
  logic [1:0]  last_bits;

  logic [3:0]  align_now;
  logic [15:0] step_now;
  logic [6:0]  step2_now;
  logic        pred_next;

  logic [5:0]  samples_a_flat [28];
  logic [5:0]  samples_b_flat [28];

  // Decide the updates of the stage 2 position
  assign window_ready = word_valid && word_follows && &window_valid;
  assign eq_update = bits_take && prev_taken && window_ready && control[0];
  assign pred_next = eq_update && &update_history && control[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      update_history <= '0;
    end else begin
      update_history <= {update_history[1:0], eq_update};
    end
  end

  // Shift the window on every clock.
  // A word that does not follow its predecessor invalidates the older words, which covers
  // the reader's start and an OFFSET change.
  always_ff @(posedge clk) begin
    window_data[0] <= word_data;
    for (int i = 1; i < 7; i++) begin
      window_data[i] <= window_data[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
      window_read <= 1'b0;
    end else begin
      window_valid <= {window_valid[4:0] & {5{word_follows}}, word_valid};
      window_read <= word_read;
    end
  end

  // Keep the window clock for the stage 3 word and the update history
  assign busy = window_read || update_history[1:0] != 2'b00;

  // Latch pending settings at every sector start found, adapted or not
  always_ff @(posedge clk) begin
    if (reset) begin
      align_now <= 4'd0;
      step_now <= 16'h888a;
      step2_now <= 7'h16;
    end else if (word_start) begin
      align_now <= align;
      step_now <= step;
      step2_now <= step2;
    end
  end

  // Keep the last two bits of the previous word for the context
  always_ff @(posedge clk) begin
    if (reset) begin
      last_bits <= 2'b00;
    end else if (bits_take) begin
      last_bits <= bits[3:2];
    end
  end

  // Register the stage 3 position
  always_ff @(posedge clk) begin
    pos_ctx <= {bits, last_bits};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pos_valid <= 1'b0;
      pred_update <= 1'b0;
      update <= 1'b0;
    end else begin
      pos_valid <= bits_take;
      pred_update <= pred_next;
      update <= update_history[0];
    end
  end

  assign mu_p = step_now[15:12];
  assign mu_w = step2_now[3:0];

  // Flatten words w-6 to w into sample positions 4(w-6) to 4w+3
  always_comb begin
    for (int word = 0; word < 7; word++) begin
      for (int k = 0; k < 4; k++) begin
        samples_a_flat[4*(6 - word) + k] = window_data[word][12*k +: 6];
        samples_b_flat[4*(6 - word) + k] = window_data[word][12*k + 6 +: 6];
      end
    end
  end

  // Align head B and register the samples that each tap multiplies
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      samples_a[6*k +: 6] <= samples_a_flat[27 - k];
      samples_b[6*k +: 6] <= samples_b_flat[27 - k - 32'(align_now)];
    end
    x_bits <= {pos_ctx[1], pos_ctx[2], pos_ctx[3], pos_ctx[4], pos_ctx[5]};
    mu <= step_now[11:0];
    main_tap <= step2_now[6:4];
  end

endmodule
