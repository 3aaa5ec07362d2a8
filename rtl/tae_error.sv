// Error and noise samples

module tae_error (
  input  logic               clk,
  input  logic               reset,

  input  logic signed [16:0] y_a,
  input  logic signed [16:0] y_b,
  input  logic signed [17:0] y,
  input  logic               update_in,
  input  logic [4:0]         x_bits_in,
  input  logic [79:0]        target,
  input  logic [79:0]        response_a,
  input  logic [79:0]        response_b,

  output logic signed [15:0] e,
  output logic signed [15:0] v_a,
  output logic signed [15:0] v_b,
  output logic               update_out,
  output logic [4:0]         x_bits_out
);

  logic signed [19:0] target_term [5];
  logic signed [19:0] response_a_term [5];
  logic signed [19:0] response_b_term [5];
  logic        [2:0]  negated;
  logic signed [19:0] difference;
  logic signed [19:0] difference_a;
  logic signed [19:0] difference_b;

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Select each tap or its complement by the bit.
  // A bit 0 subtracts the tap as its complement plus one, and the ones are added once per sum
  // so that each sum stays a single carry-save tree.
  always_comb begin
    negated = '0;
    for (int j = 0; j < 5; j++) begin
      target_term[j] = 20'(signed'(target[16*j +: 16])) ^ {20{~x_bits_in[j]}};
      response_a_term[j] = 20'(signed'(response_a[16*j +: 16])) ^ {20{~x_bits_in[j]}};
      response_b_term[j] = 20'(signed'(response_b[16*j +: 16])) ^ {20{~x_bits_in[j]}};
      negated = negated + 3'(!x_bits_in[j]);
    end
  end

  // Form e = d - y, vA = yA - dA and vB = yB - dB
  assign difference = target_term[0] + target_term[1] + target_term[2] + target_term[3]
                     + target_term[4] + ~20'(y) + 20'(negated) + 20'sd1;
  assign difference_a = 20'(y_a) - (response_a_term[0] + response_a_term[1] + response_a_term[2]
                      + response_a_term[3] + response_a_term[4] + 20'(negated));
  assign difference_b = 20'(y_b) - (response_b_term[0] + response_b_term[1] + response_b_term[2]
                      + response_b_term[3] + response_b_term[4] + 20'(negated));

  // Register the error and each head's noise
  always_ff @(posedge clk) begin
    e <= sat16(difference);
    v_a <= sat16(difference_a);
    v_b <= sat16(difference_b);
    x_bits_out <= x_bits_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_out <= 1'b0;
    end else begin
      update_out <= update_in;
    end
  end

endmodule
