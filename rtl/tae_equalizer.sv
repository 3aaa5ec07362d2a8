// Shadow equalizer

module tae_equalizer #(
  parameter int TAPS = 10
) (
  input  logic                clk,
  input  logic                reset,

  input  logic [6*TAPS-1:0]   samples_a,
  input  logic [6*TAPS-1:0]   samples_b,
  input  logic [16*TAPS-1:0]  taps_a,
  input  logic [16*TAPS-1:0]  taps_b,
  input  logic                update_in,
  input  logic [4:0]          x_bits_in,

  output logic signed [16:0]  y_a,
  output logic signed [16:0]  y_b,
  output logic signed [17:0]  y,
  output logic                update_out,
  output logic [4:0]          x_bits_out
);

  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int GROUPS = (PAIRS + 2) / 3;

  logic signed [22:0] pair_a [PAIRS];
  logic signed [22:0] pair_b [PAIRS];
  logic signed [24:0] group_a [GROUPS];
  logic signed [24:0] group_b [GROUPS];
  logic signed [16:0] head_a;
  logic signed [16:0] head_b;

  logic [2:0]         update_stage;
  logic [4:0]         x_bits_stage [3];

  // Multiply two taps per head and add the pair
  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      logic signed [22:0] sum_a;
      logic signed [22:0] sum_b;
      sum_a = 23'(signed'(taps_a[32*i +: 16]) * signed'(samples_a[12*i +: 6]));
      sum_b = 23'(signed'(taps_b[32*i +: 16]) * signed'(samples_b[12*i +: 6]));
      if (2*i + 1 < TAPS) begin
        sum_a = sum_a + 23'(signed'(taps_a[32*i + 16 +: 16]) * signed'(samples_a[12*i + 6 +: 6]));
        sum_b = sum_b + 23'(signed'(taps_b[32*i + 16 +: 16]) * signed'(samples_b[12*i + 6 +: 6]));
      end
      pair_a[i] <= sum_a;
      pair_b[i] <= sum_b;
    end
  end

  // Add the pairs in groups of three
  always_ff @(posedge clk) begin
    for (int j = 0; j < GROUPS; j++) begin
      logic signed [24:0] sum_a;
      logic signed [24:0] sum_b;
      sum_a = '0;
      sum_b = '0;
      for (int i = 3*j; i < 3*j + 3 && i < PAIRS; i++) begin
        sum_a = sum_a + 25'(pair_a[i]);
        sum_b = sum_b + 25'(pair_b[i]);
      end
      group_a[j] <= sum_a;
      group_b[j] <= sum_b;
    end
  end

  // Finish each head's sum and drop its eight fraction bits
  always_ff @(posedge clk) begin
    logic signed [24:0] sum_a;
    logic signed [24:0] sum_b;
    sum_a = '0;
    sum_b = '0;
    for (int j = 0; j < GROUPS; j++) begin
      sum_a = sum_a + group_a[j];
      sum_b = sum_b + group_b[j];
    end
    head_a <= sum_a[24:8];
    head_b <= sum_b[24:8];
  end

  // Add the heads
  always_ff @(posedge clk) begin
    y_a <= head_a;
    y_b <= head_b;
    y <= 18'(head_a) + 18'(head_b);
  end

  // Carry the position's flag and bits along
  always_ff @(posedge clk) begin
    if (reset) begin
      update_stage <= '0;
      update_out <= 1'b0;
    end else begin
      update_stage <= {update_stage[1:0], update_in};
      update_out <= update_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    x_bits_stage[0] <= x_bits_in;
    x_bits_stage[1] <= x_bits_stage[0];
    x_bits_stage[2] <= x_bits_stage[1];
    x_bits_out <= x_bits_stage[2];
  end

endmodule
