// LMS update of the equalizer, target and response taps

module tae_lms #(
  parameter int TAPS = 10
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [6*TAPS-1:0]  samples_a,
  input  logic [6*TAPS-1:0]  samples_b,
  input  logic [11:0]        mu,
  input  logic [2:0]         main_tap,

  input  logic signed [15:0] e,
  input  logic signed [15:0] v_a,
  input  logic signed [15:0] v_b,
  input  logic               update,
  input  logic [4:0]         x_bits,

  output logic [16*TAPS-1:0] taps_a,
  output logic [16*TAPS-1:0] taps_b,
  output logic [79:0]        target,
  output logic [79:0]        response_a,
  output logic [79:0]        response_b,

  output logic [63:0]        eqw_data,
  output logic [4:0]         eqw_addr,
  output logic               eqw_valid,
  output logic               inc_updates
);

  localparam int ENTRIES = 2*TAPS + 5;
  localparam int WORDS = (ENTRIES + 3) / 4;
  localparam logic [16*TAPS-1:0] TAPS_A_RESET = {{(16*TAPS - 48){1'b0}}, 16'h1000, 32'h0};

  logic [6*TAPS-1:0]  delay_a [5];
  logic [6*TAPS-1:0]  delay_b [5];
  logic [14:0]        delay_steps [5];

  logic signed [21:0] product_a [TAPS];
  logic signed [21:0] product_b [TAPS];
  logic signed [15:0] target_step;
  logic signed [15:0] response_a_step;
  logic signed [15:0] response_b_step;
  logic               update_10;
  logic [4:0]         x_bits_10;
  logic [3:0]         mu_eq_10;
  logic [2:0]         main_tap_10;

  logic signed [21:0] delta_a [TAPS];
  logic signed [21:0] delta_b [TAPS];
  logic signed [16:0] target_delta [5];
  logic signed [16:0] response_a_delta [5];
  logic signed [16:0] response_b_delta [5];
  logic               update_11;
  logic               update_12;
  logic [2:0]         main_tap_11;

  logic [16*TAPS-1:0] taps_a_next;
  logic [16*TAPS-1:0] taps_b_next;
  logic [79:0]        target_next;
  logic [79:0]        response_a_next;
  logic [79:0]        response_b_next;
  logic [15:0]        entries [4*WORDS];
  logic [4:0]         word;

  function automatic logic [15:0] sat16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end
    if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Hold the samples and step sizes until the error is known
  always_ff @(posedge clk) begin
    delay_a[0] <= samples_a;
    delay_b[0] <= samples_b;
    delay_steps[0] <= {main_tap, mu};
    for (int s = 1; s < 5; s++) begin
      delay_a[s] <= delay_a[s - 1];
      delay_b[s] <= delay_b[s - 1];
      delay_steps[s] <= delay_steps[s - 1];
    end
  end

  // Multiply the error by each sample and scale the target and response steps (stage 9)
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product_a[k] <= 22'(e * signed'(delay_a[4][6*k +: 6]));
      product_b[k] <= 22'(e * signed'(delay_b[4][6*k +: 6]));
    end
    target_step <= e >>> delay_steps[4][7:4];
    response_a_step <= v_a >>> delay_steps[4][11:8];
    response_b_step <= v_b >>> delay_steps[4][11:8];
    x_bits_10 <= x_bits;
    mu_eq_10 <= delay_steps[4][3:0];
    main_tap_10 <= delay_steps[4][14:12];
  end

  // Shift the equalizer deltas and sign the target and response deltas (stage 10)
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      delta_a[k] <= product_a[k] >>> mu_eq_10;
      delta_b[k] <= product_b[k] >>> mu_eq_10;
    end
    for (int j = 0; j < 5; j++) begin
      target_delta[j] <= x_bits_10[j] ? -17'(target_step) : 17'(target_step);
      response_a_delta[j] <= x_bits_10[j] ? 17'(response_a_step) : -17'(response_a_step);
      response_b_delta[j] <= x_bits_10[j] ? 17'(response_b_step) : -17'(response_b_step);
    end
    main_tap_11 <= main_tap_10;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_10 <= 1'b0;
      update_11 <= 1'b0;
      update_12 <= 1'b0;
    end else begin
      update_10 <= update;
      update_11 <= update_10;
      update_12 <= update_11;
    end
  end

  // Add the deltas with saturation and hold the main target tap (stage 11)
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      taps_a_next[16*k +: 16] = sat16(23'(signed'(taps_a[16*k +: 16])) + 23'(delta_a[k]));
      taps_b_next[16*k +: 16] = sat16(23'(signed'(taps_b[16*k +: 16])) + 23'(delta_b[k]));
    end
    for (int j = 0; j < 5; j++) begin
      if (main_tap_11 == 3'(j)) begin
        target_next[16*j +: 16] = target[16*j +: 16];
      end else begin
        target_next[16*j +: 16] = sat16(23'(signed'(target[16*j +: 16])) + 23'(target_delta[j]));
      end
      response_a_next[16*j +: 16] = sat16(23'(signed'(response_a[16*j +: 16])) + 23'(response_a_delta[j]));
      response_b_next[16*j +: 16] = sat16(23'(signed'(response_b[16*j +: 16])) + 23'(response_b_delta[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_a <= TAPS_A_RESET;
      taps_b <= '0;
      target <= {16'h0000, 16'h0000, 16'h0100, 16'h0200, 16'h0100};
      response_a <= {16'h0000, 16'h0000, 16'h0080, 16'h0100, 16'h0080};
      response_b <= {16'h0000, 16'h0000, 16'h0080, 16'h0100, 16'h0080};
    end else if (update_11) begin
      taps_a <= taps_a_next;
      taps_b <= taps_b_next;
      target <= target_next;
      response_a <= response_a_next;
      response_b <= response_b_next;
    end
  end

  assign inc_updates = update_11;

  // List the coefficients as they stand after the update
  always_comb begin
    for (int i = 0; i < 4*WORDS; i++) begin
      if (i < TAPS) begin
        entries[i] = taps_a[16*i +: 16];
      end else if (i < 2*TAPS) begin
        entries[i] = taps_b[16*(i - TAPS) +: 16];
      end else if (i < ENTRIES) begin
        entries[i] = target[16*(i - 2*TAPS) +: 16];
      end else begin
        entries[i] = '0;
      end
    end
  end

  // Write one word of the list per update, in stage 12 from the updated tap registers
  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
      eqw_valid <= 1'b0;
      eqw_addr <= '0;
      eqw_data <= '0;
    end else begin
      eqw_valid <= update_12;
      if (update_12) begin
        eqw_addr <= word;
        eqw_data <= {entries[4*word + 3], entries[4*word + 2], entries[4*word + 1], entries[4*word]};
        word <= (word == 5'(WORDS - 1)) ? 5'd0 : word + 5'd1;
      end
    end
  end

endmodule
