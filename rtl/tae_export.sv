// Coefficient export

module tae_export (
  input  logic          clk,
  input  logic          reset,
  input  logic          link_hold,
  input  logic          export_enable,

  input  logic          wb_valid,
  input  logic [5:0]    wb_ctx,
  input  logic [223:0]  wb_state,
  input  logic          idle,
  output logic          flush_request,
  output logic [5:0]    flush_ctx,
  input  logic [223:0]  flush_data,

  output logic          beat_valid,
  output logic [63:0]   beat_data,
  output logic [5:0]    beat_ctx,
  input  logic          beat_ready,

  output logic          inc_exports
);

  logic [63:0]  dirty;
  logic         occupied;
  logic         sending;
  logic         flush_second;
  logic         flush_capture;
  logic [1:0]   beat;
  logic [5:0]   export_ctx;
  logic [223:0] export_state;
  logic [1:0]   sent_valid;
  logic [5:0]   sent_ctx [0:1];

  // Decide capture and flush

  logic       capture;
  logic       flush_start;
  logic       last_beat;
  logic [5:0] lowest_dirty;

  always_comb begin
    lowest_dirty = '0;
    for (int i = 63; i >= 0; i--)
      if (dirty[i])
        lowest_dirty = 6'(i);
  end

  assign capture = wb_valid & ~occupied & export_enable & ~link_hold;
  assign flush_start = idle & ~occupied & export_enable & ~link_hold & |dirty;
  assign last_beat = beat_valid & beat_ready & &beat;
  assign inc_exports = capture | flush_capture & ~link_hold;

  // Hold the export register

  // Request the flush read for two cycles, because the adapt clock is gated.
  // The first edge may be stopped, and the predictor's busy opens the second.
  // The regfile data is taken in the cycle after the request.
  always_ff @(posedge clk) begin
    if (reset || link_hold) begin
      occupied <= 1'b0;
      sending <= 1'b0;
      flush_request <= 1'b0;
      flush_second <= 1'b0;
      flush_capture <= 1'b0;
    end else begin
      flush_request <= flush_start | flush_request & ~flush_second;
      flush_second <= flush_request & ~flush_second;
      flush_capture <= flush_second;
      if (capture || flush_start)
        occupied <= 1'b1;
      else if (last_beat)
        occupied <= 1'b0;
      if (capture || flush_capture)
        sending <= 1'b1;
      else if (last_beat)
        sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      export_ctx <= wb_ctx;
      export_state <= wb_state;
    end else if (flush_start) begin
      export_ctx <= lowest_dirty;
    end else if (flush_capture) begin
      export_state <= flush_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture || flush_capture)
      beat <= '0;
    else if (beat_valid && beat_ready)
      beat <= beat + 2'd1;
  end

  assign flush_ctx = export_ctx;

  // Offer beats to the transmit queue

  assign beat_valid = sending & ~link_hold;
  assign beat_ctx = export_ctx;
  assign beat_data = {2'b00, 4'b0000, beat, export_state[56*beat +: 56]};

  // Remember the last contexts queued

  always_ff @(posedge clk) begin
    if (reset || link_hold) begin
      sent_valid <= '0;
    end else if (last_beat) begin
      sent_valid <= {sent_valid[0], 1'b1};
      sent_ctx[1] <= sent_ctx[0];
      sent_ctx[0] <= export_ctx;
    end
  end

  // Update the dirty map

  // Mark the context in the export register and the last two contexts queued
  // dirty again on a link hold, because the hold empties the transmit queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      dirty <= '0;
    end else begin
      if (wb_valid)
        dirty[wb_ctx] <= ~capture;
      if (flush_start)
        dirty[lowest_dirty] <= 1'b0;
      if (link_hold) begin
        if (occupied)
          dirty[export_ctx] <= 1'b1;
        for (int i = 0; i < 2; i++)
          if (sent_valid[i])
            dirty[sent_ctx[i]] <= 1'b1;
      end
    end
  end

endmodule
