// Rancocas-TAE top

module tae #(
  parameter int TAPS = 8
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_gate,
  output logic [63:0] eqw_data,
  output logic [4:0]  eqw_addr,
  output logic        eqw_valid,

  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic [7:0]  vb_data,
  input  logic [1:0]  vb_type,
  input  logic        vb_valid,
  output logic        vb_ready,
  output logic [63:0] pc_data,
  output logic [5:0]  pc_ctx,
  output logic        pc_valid,
  input  logic        pc_ready,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched in the layout, so scan_in has no load here.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic [1:0]  test_smp_pulses,
  input  logic [1:0]  test_dec_pulses
);

  logic                smp_clock;
  logic                dec_clock;
  logic                window_clock;
  logic                adapt_clock;

  logic                smp_reset;
  logic                dec_reset;
  logic                smp_link_hold;
  logic                dec_link_hold;
  logic                smp_link_clear;
  logic                dec_link_clear;

  logic                window_enable;
  logic                adapt_enable;
  logic [9:0]          taken_stages;

  logic                read_access;
  logic                word_read;
  logic                word_gate;
  logic                word_start;
  logic                word_follows;
  logic                word_valid;
  logic [47:0]         word_data;
  logic                parity_error;

  logic                bits_take;
  logic [3:0]          bits;
  logic                prev_taken;
  logic [1:0]          count_dropped;
  logic                count_skipped;

  logic                cfg_valid;
  logic                cfg_header;
  logic [7:0]          cfg_data;
  logic                cfg_ready;
  logic [2:0]          control;
  logic [9:0]          offset;
  logic                offset_write;
  logic [3:0]          align;
  logic [15:0]         step;
  logic [6:0]          step2;
  logic                answer_valid;
  logic [63:0]         answer_data;
  logic                answer_ready;

  logic                eq_update;
  logic                window_busy;
  logic                pos_valid;
  logic                pred_update;
  logic [5:0]          pos_ctx;
  logic [3:0]          mu_p;
  logic [3:0]          mu_w;
  logic [6*TAPS-1:0]   samples_a;
  logic [6*TAPS-1:0]   samples_b;
  logic                update_4;
  logic [4:0]          x_bits_4;
  logic [11:0]         mu;
  logic [2:0]          main_tap;

  logic signed [16:0]  y_a;
  logic signed [16:0]  y_b;
  logic signed [17:0]  y;
  logic                update_8;
  logic [4:0]          x_bits_8;

  logic signed [15:0]  e;
  logic signed [15:0]  v_a;
  logic signed [15:0]  v_b;
  logic                update_9;
  logic [4:0]          x_bits_9;

  logic [16*TAPS-1:0]  taps_a;
  logic [16*TAPS-1:0]  taps_b;
  logic [79:0]         target;
  logic [79:0]         response_a;
  logic [79:0]         response_b;
  logic                inc_updates;

  logic                predictor_busy;
  logic                predictor_idle;
  logic                sweep_done;
  logic                inc_predictor_updates;
  logic                wb_valid;
  logic [5:0]          wb_ctx;
  logic [223:0]        wb_state;
  logic                flush_request;
  logic [5:0]          flush_ctx;
  logic [223:0]        flush_data;

  logic                beat_valid;
  logic [63:0]         beat_data;
  logic [5:0]          beat_ctx;
  logic                beat_ready;
  logic                inc_exports;

  assign scan_out = '0;

  // Clock controllers and resets
  tae_occ u_occ_smp (
    .clk_fast  (clk_smp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_smp_pulses),
    .clk_out   (smp_clock)
  );

  tae_occ u_occ_dec (
    .clk_fast  (clk_dec),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .pulses    (test_dec_pulses),
    .clk_out   (dec_clock)
  );

  tae_reset_ctrl u_reset (
    .clk_smp        (smp_clock),
    .clk_dec        (dec_clock),
    .rst_smp_n      (rst_smp_n),
    .rst_dec_n      (rst_dec_n),
    .smp_reset      (smp_reset),
    .dec_reset      (dec_reset),
    .smp_link_hold  (smp_link_hold),
    .dec_link_hold  (dec_link_hold),
    .smp_link_clear (smp_link_clear),
    .dec_link_clear (dec_link_clear)
  );

  // Open the window branch while a word is in stages 1 to 4 or an update is remembered
  always_ff @(posedge smp_clock) begin
    window_enable <= smp_reset || read_access || word_read || window_busy;
  end

  // Open the adapt branch while a taken position is in stages 3 to 13, for the sweep and
  // for an export read. The enable runs one cycle ahead of the edge it opens, so a position
  // taken in stage 2 opens the edge at the end of its stage 3.
  always_ff @(posedge smp_clock) begin
    if (smp_reset) begin
      taken_stages <= '0;
    end else begin
      taken_stages <= {taken_stages[8:0], bits_take};
    end
  end

  always_ff @(posedge smp_clock) begin
    adapt_enable <= smp_reset || bits_take || taken_stages != '0 || predictor_busy;
  end

  tae_clock_gate u_gate_window (
    .clk         (smp_clock),
    .enable      (window_enable),
    .test_enable (scan_en),
    .clk_out     (window_clock)
  );

  tae_clock_gate u_gate_adapt (
    .clk         (smp_clock),
    .enable      (adapt_enable),
    .test_enable (scan_en),
    .clk_out     (adapt_clock)
  );

  // Sample history and reader
  tae_history u_history (
    .clk          (smp_clock),
    .reset        (smp_reset),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_gate     (smp_gate),
    .offset       (offset),
    .offset_write (offset_write),
    .read_access  (read_access),
    .word_read    (word_read),
    .word_gate    (word_gate),
    .word_start   (word_start),
    .word_follows (word_follows),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .parity_error (parity_error)
  );

  // Link receive, bit pairing and configuration
  tae_link_rx u_link_rx (
    .clk_dec           (dec_clock),
    .dec_link_hold     (dec_link_hold),
    .dec_link_clear    (dec_link_clear),
    .vb_data           (vb_data),
    .vb_type           (vb_type),
    .vb_valid          (vb_valid),
    .vb_ready          (vb_ready),
    .clk_smp           (smp_clock),
    .smp_reset         (smp_reset),
    .smp_link_hold     (smp_link_hold),
    .smp_link_clear    (smp_link_clear),
    .word_read         (word_read),
    .word_gate         (word_gate),
    .word_start        (word_start),
    .bits_take         (bits_take),
    .bits              (bits),
    .prev_taken        (prev_taken),
    /* verilator lint_off PINCONNECTEMPTY */
    // The window needs neither: prev_taken already holds the sector, and pending settings
    // are latched at every sector start from word_start.
    .in_sector         (),
    .sector_start_seen (),
    /* verilator lint_on PINCONNECTEMPTY */
    .count_dropped     (count_dropped),
    .count_skipped     (count_skipped),
    .offset_write      (offset_write),
    .cfg_valid         (cfg_valid),
    .cfg_header        (cfg_header),
    .cfg_data          (cfg_data),
    .cfg_ready         (cfg_ready)
  );

  tae_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk                   (smp_clock),
    .reset                 (smp_reset),
    .link_clear            (smp_link_clear),
    .cfg_valid             (cfg_valid),
    .cfg_header            (cfg_header),
    .cfg_data              (cfg_data),
    .cfg_ready             (cfg_ready),
    .control               (control),
    .offset                (offset),
    .offset_write          (offset_write),
    .align                 (align),
    .step                  (step),
    .step2                 (step2),
    .inc_updates           (inc_updates),
    .inc_dropped           (count_dropped),
    .inc_skipped           (count_skipped),
    .inc_parity            (parity_error),
    .inc_exports           (inc_exports),
    .inc_predictor_updates (inc_predictor_updates),
    .answer_valid          (answer_valid),
    .answer_data           (answer_data),
    .answer_ready          (answer_ready)
  );

  // Adaptation datapath
  tae_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk               (window_clock),
    .reset             (smp_reset),
    .word_read         (word_read),
    .word_start        (word_start),
    .word_valid        (word_valid),
    .word_follows      (word_follows),
    .word_data         (word_data),
    .bits_take         (bits_take),
    .bits              (bits),
    .prev_taken        (prev_taken),
    .control           (control[1:0]),
    .align             (align),
    .step              (step),
    .step2             (step2),
    .eq_update         (eq_update),
    .busy              (window_busy),
    .pos_valid         (pos_valid),
    .pred_update       (pred_update),
    .pos_ctx           (pos_ctx),
    .mu_p              (mu_p),
    .mu_w              (mu_w),
    .samples_a         (samples_a),
    .samples_b         (samples_b),
    .update            (update_4),
    .x_bits            (x_bits_4),
    .mu                (mu),
    .main_tap          (main_tap)
  );

  tae_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk        (adapt_clock),
    .reset      (smp_reset),
    .samples_a  (samples_a),
    .samples_b  (samples_b),
    .taps_a     (taps_a),
    .taps_b     (taps_b),
    .update_in  (update_4),
    .x_bits_in  (x_bits_4),
    .y_a        (y_a),
    .y_b        (y_b),
    .y          (y),
    .update_out (update_8),
    .x_bits_out (x_bits_8)
  );

  tae_error u_error (
    .clk        (adapt_clock),
    .reset      (smp_reset),
    .y_a        (y_a),
    .y_b        (y_b),
    .y          (y),
    .update_in  (update_8),
    .x_bits_in  (x_bits_8),
    .target     (target),
    .response_a (response_a),
    .response_b (response_b),
    .e          (e),
    .v_a        (v_a),
    .v_b        (v_b),
    .update_out (update_9),
    .x_bits_out (x_bits_9)
  );

  tae_lms #(
    .TAPS (TAPS)
  ) u_lms (
    .clk           (adapt_clock),
    .reset         (smp_reset),
    .samples_a     (samples_a),
    .samples_b     (samples_b),
    .mu            (mu),
    .main_tap      (main_tap),
    .e             (e),
    .v_a           (v_a),
    .v_b           (v_b),
    .update        (update_9),
    .x_bits        (x_bits_9),
    .taps_a        (taps_a),
    .taps_b        (taps_b),
    .target        (target),
    .response_a    (response_a),
    .response_b    (response_b),
    .eqw_data      (eqw_data),
    .eqw_addr      (eqw_addr),
    .eqw_valid     (eqw_valid),
    .inc_updates   (inc_updates)
  );

  // Noise predictor and export
  tae_predictor u_predictor (
    .clk                   (adapt_clock),
    .reset                 (smp_reset),
    .check_enable          (rst_smp_n),
    .pos_valid             (pos_valid),
    .pred_update           (pred_update),
    .pos_ctx               (pos_ctx),
    .mu_p                  (mu_p),
    .mu_w                  (mu_w),
    .v_a                   (v_a),
    .v_b                   (v_b),
    .init_power            (16'h0100),
    .flush_request         (flush_request),
    .flush_ctx             (flush_ctx),
    .flush_data            (flush_data),
    .wb_valid              (wb_valid),
    .wb_ctx                (wb_ctx),
    .wb_state              (wb_state),
    .idle                  (predictor_idle),
    .busy                  (predictor_busy),
    .sweep_done            (sweep_done),
    .inc_predictor_updates (inc_predictor_updates)
  );

  tae_export u_export (
    .clk           (smp_clock),
    .reset         (smp_reset),
    .link_hold     (smp_link_hold),
    .export_enable (control[2]),
    .wb_valid      (wb_valid),
    .wb_ctx        (wb_ctx),
    .wb_state      (wb_state),
    .idle          (predictor_idle),
    .flush_request (flush_request),
    .flush_ctx     (flush_ctx),
    .flush_data    (flush_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ctx      (beat_ctx),
    .beat_ready    (beat_ready),
    .inc_exports   (inc_exports)
  );

  // Link transmit
  tae_link_tx u_link_tx (
    .clk_smp        (smp_clock),
    .smp_link_hold  (smp_link_hold),
    .smp_link_clear (smp_link_clear),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ctx       (beat_ctx),
    .beat_ready     (beat_ready),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .answer_ready   (answer_ready),
    .clk_dec        (dec_clock),
    .dec_reset      (dec_reset),
    .dec_link_hold  (dec_link_hold),
    .dec_link_clear (dec_link_clear),
    .pc_data        (pc_data),
    .pc_ctx         (pc_ctx),
    .pc_valid       (pc_valid),
    .pc_ready       (pc_ready)
  );

  // Check that a position accepted in stage 2 changes the taps at the end of stage 11, where
  // it raises inc_updates, and that no other position does. The checks run on the ungated
  // clock and wait for the raw reset, because the state before it is arbitrary.
  take_to_update: assert property (@(posedge smp_clock) disable iff (!rst_smp_n || smp_reset !== 1'b0)
    inc_updates == $past(eq_update, 9));

  // Check that the predictor sweep is done by the time the reader starts
  sweep_before_read: assert property (@(posedge smp_clock) disable iff (!rst_smp_n || smp_reset !== 1'b0)
    read_access |-> $past(sweep_done));

endmodule
