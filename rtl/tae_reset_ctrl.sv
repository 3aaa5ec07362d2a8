// Reset and link handshake

module tae_reset_ctrl (
  input  logic clk_smp,
  input  logic clk_dec,
  input  logic rst_smp_n,
  input  logic rst_dec_n,
  output logic smp_reset,
  output logic dec_reset,
  output logic smp_link_hold,
  output logic dec_link_hold,
  output logic smp_link_clear,
  output logic dec_link_clear
);

  typedef enum logic [1:0] {
    RUN     = 2'b00,
    HOLD    = 2'b01,
    CLEAR   = 2'b11,
    RELEASE = 2'b10
  } phase_t;

  logic   dec_own;
  logic   smp_in_dec;
  logic   closing_seen;
  logic   dec_any;
  logic   acknowledge_seen;
  logic   closed;
  logic   reopening_seen;
  phase_t phase;

  logic   smp_own;
  logic   dec_in_smp;
  logic   request_seen;
  logic   closed_seen;
  logic   acknowledge;
  logic   closing;
  logic   reopening;
  logic   smp_reset_q;
  logic   dec_reset_q;

  // Synchronize each raw reset into both clocks
  tae_reset_sync u_dec_own (
    .clk   (clk_dec),
    .rst_n (rst_dec_n),
    .reset (dec_own)
  );

  tae_reset_sync u_smp_in_dec (
    .clk   (clk_dec),
    .rst_n (rst_smp_n),
    .reset (smp_in_dec)
  );

  tae_reset_sync u_smp_own (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .reset (smp_own)
  );

  tae_reset_sync u_dec_in_smp (
    .clk   (clk_smp),
    .rst_n (rst_dec_n),
    .reset (dec_in_smp)
  );

  // Exchange request and acknowledge of the link clear
  tae_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_smp),
    .d   (phase[0]),
    .q   (request_seen)
  );

  tae_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_dec),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Exchange closing, reopening and closed of the east ports
  tae_sync #(
    .WIDTH (2)
  ) u_closing_sync (
    .clk (clk_dec),
    .d   ({reopening, closing}),
    .q   ({reopening_seen, closing_seen})
  );

  tae_sync #(
    .WIDTH (1)
  ) u_closed_sync (
    .clk (clk_smp),
    .d   (closed),
    .q   (closed_seen)
  );

  // Lead the handshake from clk_dec
  // The phase code is Gray, and phase[0] is the request that crosses to clk_smp. A new round
  // waits in RELEASE until the last acknowledge has gone, so a stale acknowledge cannot let
  // these pointers clear while clk_smp still pops. With both resets seen the phase is forced,
  // which brings it out of an unknown power-up state. That skips the wait, which is safe at
  // the specified clocks because clk_smp holds its end two of its cycles after a reset,
  // before clk_dec can clear three of its cycles after.
  assign dec_any = dec_own | smp_in_dec | closing_seen;

  always_ff @(posedge clk_dec) begin
    if (dec_own && smp_in_dec) begin
      phase <= acknowledge_seen ? CLEAR : HOLD;
    end else begin
      case (phase)
        RUN:     if (dec_any) phase <= HOLD;
        HOLD:    if (acknowledge_seen) phase <= CLEAR;
        CLEAR:   if (!dec_any) phase <= RELEASE;
        RELEASE: if (!acknowledge_seen) phase <= RUN;
        default: phase <= HOLD;
      endcase
    end
  end

  // Reset the clk_dec registers from the edge that closes the ports
  always_ff @(posedge clk_dec) begin
    dec_reset_q <= dec_own;
  end

  // Answer closing from the edge that closes the ports
  // The raw rst_smp_n seen here answers early, which saves the trip through closing. While
  // clk_smp waits to see closed low after closing fell, only closing can raise closed, so
  // that low is held until clk_smp has seen it, whatever the ratio of the clocks.
  always_ff @(posedge clk_dec) begin
    closed <= closing_seen | (smp_in_dec & !reopening_seen);
  end

  assign dec_reset      = dec_reset_q;
  assign dec_link_hold  = dec_any | phase[0];
  assign dec_link_clear = phase == CLEAR;

  // Follow on clk_smp
  // The acknowledge also clears the pointers here, and it keeps the hold up for one more
  // cycle after the request goes so that no entry is popped while its pointer is held.
  always_ff @(posedge clk_smp) begin
    acknowledge <= request_seen;
  end

  // Reset clk_smp behind closed ports
  // After closing falls it may rise again only once closed has been seen low, so the closed
  // that resets this domain answers this reset and not the one before. clk_dec keeps the
  // ports shut while it sees closing. With the other reset seen too, closing is raised at
  // once, since clk_dec closes the ports for its own reset within three of its edges; that
  // also settles the power-up.
  always_ff @(posedge clk_smp) begin
    closing     <= smp_own & (closing | !reopening | dec_in_smp);
    reopening   <= (closing & !smp_own) | (reopening & closed_seen);
    smp_reset_q <= smp_own & closing & closed_seen;
  end

  assign smp_reset      = smp_reset_q;
  assign smp_link_hold  = smp_own | dec_in_smp | request_seen | acknowledge;
  assign smp_link_clear = acknowledge;

endmodule
