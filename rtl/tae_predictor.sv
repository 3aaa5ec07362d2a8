// Noise predictor

module tae_predictor (
  input  logic                clk,
  input  logic                reset,
  input  logic                check_enable,

  input  logic                pos_valid,
  input  logic                pred_update,
  input  logic [5:0]          pos_ctx,
  input  logic [3:0]          mu_p,
  input  logic [3:0]          mu_w,

  input  logic signed [15:0]  v_a,
  input  logic signed [15:0]  v_b,

  input  logic [15:0]         init_power,

  input  logic                flush_request,
  input  logic [5:0]          flush_ctx,
  output logic [223:0]        flush_data,

  output logic                wb_valid,
  output logic [5:0]          wb_ctx,
  output logic [223:0]        wb_state,

  output logic                idle,
  output logic                busy,
  output logic                sweep_done,
  output logic                inc_predictor_updates
);

  function automatic logic [15:0] saturate(input logic signed [39:0] value);
    if (&value[39:15] || ~|value[39:15])
      saturate = value[15:0];
    else
      saturate = {value[39], {15{~value[39]}}};
  endfunction

  // Carry the position sideband

  logic [13:4] stage_valid;
  logic [12:4] stage_update;
  logic [5:0]  stage_ctx [4:12];
  logic [3:0]  stage_mu_p [4:12];
  logic [3:0]  stage_mu_w [4:12];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_update <= '0;
    end else begin
      stage_valid <= {stage_valid[12:4], pos_valid};
      stage_update <= {stage_update[11:4], pos_valid & pred_update};
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx[4] <= pos_ctx;
    stage_mu_p[4] <= mu_p;
    stage_mu_w[4] <= mu_w;
    for (int s = 5; s <= 12; s++) begin
      stage_ctx[s] <= stage_ctx[s-1];
      stage_mu_p[s] <= stage_mu_p[s-1];
      stage_mu_w[s] <= stage_mu_w[s-1];
    end
  end

  assign idle = sweep_done & ~pos_valid & ~|stage_valid;

  // Sweep the contexts after reset

  // The sweep drives the write port through wb_ctx with wb_valid low, so that
  // neither the export nor the forwarding takes its writes.
  logic sweep_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_write <= 1'b0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_write <= ~(sweep_write & (&wb_ctx));
      sweep_done <= sweep_write & (&wb_ctx);
    end
  end

  assign busy = ~sweep_done | flush_request;

  // Connect the regfiles

  logic         read_enable;
  logic [5:0]   read_addr;
  logic         write_enable;
  logic [223:0] write_state;
  logic [223:0] read_data;

  assign read_enable = stage_update[5] | flush_request;
  assign read_addr = flush_request ? flush_ctx : stage_ctx[5];
  assign write_enable = wb_valid | sweep_write;
  assign write_state = sweep_write ? {init_power, init_power, 192'b0} : wb_state;

  // Regfiles, one 56-bit slice each

  // Bits 63:56 of each slice are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] slice_read [4];
  /* verilator lint_on UNUSEDSIGNAL */

  tae_sram_64x64 u_state0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (slice_read[0]),
    .write_enable (write_enable),
    .write_addr   (wb_ctx),
    .write_data   ({8'b0, write_state[55:0]})
  );

  tae_sram_64x64 u_state1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (slice_read[1]),
    .write_enable (write_enable),
    .write_addr   (wb_ctx),
    .write_data   ({8'b0, write_state[111:56]})
  );

  tae_sram_64x64 u_state2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (slice_read[2]),
    .write_enable (write_enable),
    .write_addr   (wb_ctx),
    .write_data   ({8'b0, write_state[167:112]})
  );

  tae_sram_64x64 u_state3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (slice_read[3]),
    .write_enable (write_enable),
    .write_addr   (wb_ctx),
    .write_data   ({8'b0, write_state[223:168]})
  );

  assign read_data = {slice_read[3][55:0], slice_read[2][55:0], slice_read[1][55:0], slice_read[0][55:0]};

  assign flush_data = read_data;

  // Compare contexts a cycle early

  // Each compare is registered from registered contexts and kept as one flop
  // per 56-bit slice, so the state selects carry no compare delay and no
  // 224-load net. Synthesis must keep the copies. take_write_back[s] is the
  // snoop of stage s (7 to 11) and, at 12, the forward into the accumulate.
  logic [3:0]   take_write_back [7:12];
  logic [3:0]   take_history_new;
  logic [3:0]   take_history_old;
  logic         history_valid;
  logic [5:0]   history_ctx [1:2];

  always_ff @(posedge clk) begin
    for (int s = 7; s <= 12; s++)
      take_write_back[s] <= {4{stage_update[12] && stage_ctx[s-1] == stage_ctx[12]}};
    take_history_new <= {4{wb_valid && stage_ctx[6] == wb_ctx}};
    take_history_old <= {4{history_valid && stage_ctx[6] == history_ctx[1]}};
  end

  // Keep the write-back history

  // Entry 1 holds the write-back that landed at the previous edge and entry 2
  // the one before. For a position in stage 7 these are the writes at its
  // read edge and in the cycle after, which its regfile data lacks.
  logic [223:0] history_state [1:2];

  always_ff @(posedge clk) begin
    if (reset)
      history_valid <= 1'b0;
    else
      history_valid <= wb_valid;
  end

  always_ff @(posedge clk) begin
    history_ctx[1] <= wb_ctx;
    history_ctx[2] <= history_ctx[1];
    if (wb_valid)
      history_state[1] <= wb_state;
    if (history_valid)
      history_state[2] <= history_state[1];
  end

  // Register the regfile data

  logic [223:0] read_state;
  logic [223:0] state_copy [8:12];
  logic [223:0] merged_state;
  logic [223:0] current_state;

  always_ff @(posedge clk) begin
    if (stage_update[6])
      read_state <= read_data;
  end

  // Merge newest first at stage 7
  for (genvar k = 0; k < 4; k++) begin : g_merge
    always_comb begin
      if (take_write_back[7][k])
        merged_state[56*k +: 56] = wb_state[56*k +: 56];
      else if (take_history_new[k])
        merged_state[56*k +: 56] = history_state[1][56*k +: 56];
      else if (take_history_old[k])
        merged_state[56*k +: 56] = history_state[2][56*k +: 56];
      else
        merged_state[56*k +: 56] = read_state[56*k +: 56];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_update[7])
      state_copy[8] <= merged_state;
  end

  // Snoop the write-back in stages 8 to 11
  for (genvar s = 8; s <= 11; s++) begin : g_snoop
    for (genvar k = 0; k < 4; k++) begin : g_slice
      always_ff @(posedge clk) begin
        if (stage_update[s])
          state_copy[s+1][56*k +: 56] <= take_write_back[s][k] ? wb_state[56*k +: 56] : state_copy[s][56*k +: 56];
      end
    end
  end

  // Forward the previous write-back into stage 12
  for (genvar k = 0; k < 4; k++) begin : g_forward
    assign current_state[56*k +: 56] = take_write_back[12][k] ? wb_state[56*k +: 56] : state_copy[12][56*k +: 56];
  end

  // Delay the noise samples

  // v_a holds the noise of the position in stage 9, so a position in stage 8
  // finds vA(1) there and vA(2), vA(3) one and two cycles back.
  logic signed [15:0] v_a_delay [1:5];
  logic signed [15:0] v_b_delay [1:5];

  always_ff @(posedge clk) begin
    v_a_delay[1] <= v_a;
    v_b_delay[1] <= v_b;
    for (int i = 2; i <= 5; i++) begin
      v_a_delay[i] <= v_a_delay[i-1];
      v_b_delay[i] <= v_b_delay[i-1];
    end
  end

  // Multiply taps and regressors at stage 8

  // The arithmetic registers from here to the write-back load on every
  // clock, without an enable, to keep the select out of the multiply and
  // accumulate paths. Only the stage that holds an update reads them.

  logic [13:0][15:0]  taps_8;
  logic signed [15:0] regressor_a [1:3];
  logic signed [15:0] regressor_b [1:3];
  logic signed [31:0] product_a [0:5];
  logic signed [31:0] product_b [0:5];

  assign taps_8 = state_copy[8];
  assign regressor_a[1] = v_a;
  assign regressor_a[2] = v_a_delay[1];
  assign regressor_a[3] = v_a_delay[2];
  assign regressor_b[1] = v_b;
  assign regressor_b[2] = v_b_delay[1];
  assign regressor_b[3] = v_b_delay[2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      product_a[i] <= 32'(signed'(taps_8[i])) * 32'(regressor_a[i+1]);
      product_a[3+i] <= 32'(signed'(taps_8[3+i])) * 32'(regressor_b[i+1]);
      product_b[i] <= 32'(signed'(taps_8[6+i])) * 32'(regressor_b[i+1]);
      product_b[3+i] <= 32'(signed'(taps_8[9+i])) * 32'(regressor_a[i+1]);
    end
  end

  // Sum the predictions at stage 9

  logic signed [34:0] sum_a;
  logic signed [34:0] sum_b;
  logic signed [15:0] prediction_a;
  logic signed [15:0] prediction_b;

  always_comb begin
    sum_a = '0;
    sum_b = '0;
    for (int j = 0; j < 6; j++) begin
      sum_a = sum_a + 35'(product_a[j]);
      sum_b = sum_b + 35'(product_b[j]);
    end
  end

  always_ff @(posedge clk) begin
    prediction_a <= saturate(40'(sum_a >>> 12));
    prediction_b <= saturate(40'(sum_b >>> 12));
  end

  // Form the prediction errors at stage 10

  logic signed [15:0] error_a;
  logic signed [15:0] error_b;

  always_ff @(posedge clk) begin
    error_a <= saturate(40'(v_a_delay[1]) - 40'(prediction_a));
    error_b <= saturate(40'(v_b_delay[1]) - 40'(prediction_b));
  end

  // Multiply the deltas and square the errors at stage 11

  // Keep only product bits 31:12, since every delta is shifted right by at
  // least 12 and a floor shift can be split.
  logic signed [31:0] delta_product [0:11];
  // The low byte of each square is shifted out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] square_a;
  logic signed [31:0] square_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] gradient [0:11];
  logic [15:0]        power_a;
  logic [15:0]        power_b;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      delta_product[i] = 32'(error_a) * 32'(v_a_delay[3+i]);
      delta_product[3+i] = 32'(error_a) * 32'(v_b_delay[3+i]);
      delta_product[6+i] = 32'(error_b) * 32'(v_b_delay[3+i]);
      delta_product[9+i] = 32'(error_b) * 32'(v_a_delay[3+i]);
    end
    square_a = 32'(error_a) * 32'(error_a);
    square_b = 32'(error_b) * 32'(error_b);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 12; w++)
      gradient[w] <= delta_product[w][31:12];
    power_a <= |square_a[31:24] ? 16'hffff : square_a[23:8];
    power_b <= |square_b[31:24] ? 16'hffff : square_b[23:8];
  end

  // Accumulate at stage 12

  logic [13:0][15:0]  current_words;
  logic [13:0][15:0]  next_words;
  logic signed [19:0] tap_step [0:11];
  logic signed [17:0] power_step_a;
  logic signed [17:0] power_step_b;
  // A power update stays within 0 to 0xffff, so bits 17:16 are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] power_next_a;
  logic signed [17:0] power_next_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign current_words = current_state;

  always_comb begin
    for (int w = 0; w < 12; w++) begin
      tap_step[w] = gradient[w] >>> stage_mu_p[12];
      next_words[w] = saturate(40'(signed'(current_words[w])) + 40'(tap_step[w]));
    end
    power_step_a = (signed'({2'b00, power_a}) - signed'({2'b00, current_words[12]})) >>> stage_mu_w[12];
    power_step_b = (signed'({2'b00, power_b}) - signed'({2'b00, current_words[13]})) >>> stage_mu_w[12];
    power_next_a = signed'({2'b00, current_words[12]}) + power_step_a;
    power_next_b = signed'({2'b00, current_words[13]}) + power_step_b;
    next_words[12] = power_next_a[15:0];
    next_words[13] = power_next_b[15:0];
  end

  // Load the write-back register

  always_ff @(posedge clk) begin
    if (reset)
      wb_valid <= 1'b0;
    else
      wb_valid <= stage_update[12];
  end

  always_ff @(posedge clk) begin
    if (reset)
      wb_ctx <= '0;
    else if (!sweep_done)
      wb_ctx <= wb_ctx + 6'(sweep_write);
    else if (stage_update[12])
      wb_ctx <= stage_ctx[12];
  end

  always_ff @(posedge clk) begin
    wb_state <= next_words;
  end

  assign inc_predictor_updates = wb_valid;

  // Check the take-to-write-back depth

  // The checks wait for the raw reset (check_enable low until it is first
  // applied), because the state before it is arbitrary.

  // A position taken in stage 2 reaches this module in stage 3 and its new
  // state is registered at the end of stage 12, ten edges later.
  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    wb_valid == $past(pos_valid && pred_update, 10));

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    !wb_valid || wb_ctx == $past(pos_ctx, 10));

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    !pos_valid || sweep_done);

  // Check that a read meeting a write of its address is never used

  // The copy of that position must take the history or a snoop in every slice.
  logic       read_collision;
  logic [3:0] merge_from_read;

  assign read_collision = read_enable && write_enable && read_addr == wb_ctx;
  assign merge_from_read = ~(take_write_back[7] | take_history_new | take_history_old);

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    !$past(read_collision, 2) || stage_update[7] && ~|merge_from_read);

  assert property (@(posedge clk) disable iff (!check_enable || reset !== 1'b0)
    !flush_request || !write_enable && !stage_update[5]);

endmodule
