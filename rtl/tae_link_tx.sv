// Link transmitter

module tae_link_tx (
  input  logic        clk_smp,
  input  logic        smp_link_hold,
  input  logic        smp_link_clear,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [5:0]  beat_ctx,
  output logic        beat_ready,
  input  logic        answer_valid,
  input  logic [63:0] answer_data,
  output logic        answer_ready,

  input  logic        clk_dec,
  input  logic        dec_reset,
  input  logic        dec_link_hold,
  input  logic        dec_link_clear,
  output logic [63:0] pc_data,
  output logic [5:0]  pc_ctx,
  output logic        pc_valid,
  input  logic        pc_ready
);

  localparam int DEPTH = 8;

  // clk_smp end of the queue
  logic [69:0] storage [DEPTH];
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_count_seen;
  logic        push;
  logic [3:0]  write_next;
  logic [3:0]  used_next;
  logic        beat_room;
  logic        answer_room;

  // clk_dec end of the queue
  logic [3:0]  write_gray_seen;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic        load;

  // Push on the clk_smp side
  // An answer goes in ahead of a beat offered in the same cycle. Beats stop one entry short
  // of full, so the last entry is always there for an answer.
  assign answer_ready = answer_room && !smp_link_hold;
  assign beat_ready   = beat_room && !answer_valid && !smp_link_hold;
  assign push         = (answer_valid && answer_ready) || (beat_valid && beat_ready);
  assign write_next   = write_count + {3'd0, push};

  always_ff @(posedge clk_smp) begin
    if (push) begin
      storage[write_count[2:0]] <= answer_valid ? {6'd0, answer_data} : {beat_ctx, beat_data};
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_link_clear) begin
      write_count <= '0;
      write_gray  <= '0;
    end else begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  // Bring the read pointer over
  tae_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (clk_smp),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign read_count_seen[3] = read_gray_seen[3];
  assign read_count_seen[2] = read_count_seen[3] ^ read_gray_seen[2];
  assign read_count_seen[1] = read_count_seen[2] ^ read_gray_seen[1];
  assign read_count_seen[0] = read_count_seen[1] ^ read_gray_seen[0];

  // Register the room for the next cycle
  assign used_next = write_next - read_count_seen;

  always_ff @(posedge clk_smp) begin
    beat_room   <= used_next < 4'(DEPTH - 1);
    answer_room <= used_next < 4'(DEPTH);
  end

  // Bring the write pointer over
  tae_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (clk_dec),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Load the port register on the clk_dec side
  assign load      = read_gray != write_gray_seen && (!pc_valid || pc_ready) && !dec_link_hold;
  assign read_next = read_count + {3'd0, load};

  always_ff @(posedge clk_dec) begin
    if (dec_link_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk_dec) begin
    if (dec_link_hold) begin
      pc_valid <= 1'b0;
    end else if (load) begin
      pc_valid <= 1'b1;
    end else if (pc_ready) begin
      pc_valid <= 1'b0;
    end
  end

  // Clear the port when a reset withdraws a word that was never taken, since the port must
  // show the last transfer or zero while pc_valid is low
  always_ff @(posedge clk_dec) begin
    if (dec_reset || (dec_link_hold && pc_valid && !pc_ready)) begin
      pc_ctx  <= '0;
      pc_data <= '0;
    end else if (load) begin
      {pc_ctx, pc_data} <= storage[read_count[2:0]];
    end
  end

endmodule
