// Block outputs after reset

module netlist_unknowns_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DEC_PERIOD = 1.25;
  localparam real SMP_FIRST = 0.3;
  localparam real DEC_FIRST = 0.55;
  localparam int RESET_CYCLES = 32;
  localparam int GAP_WORDS = 16;
  localparam int SECTOR_WORDS = 64;
  localparam int BITS_LATENCY = 100;
  localparam int RUN_CYCLES = 1400;

  // clk_smp period in ns, read before its first edge needs it, and the clk_smp edge after which
  // rst_dec_n falls, 0 for an assertion from time 0
  real smp_period = 0.941176;
  int  dec_fall_edge = 0;

  logic        clk_smp = 1'b0;
  logic        clk_dec = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_gate = 1'b0;
  logic [7:0]  vb_data = '0;
  logic [1:0]  vb_type = '0;
  logic        vb_valid = 1'b0;
  logic [63:0] eqw_data;
  logic [4:0]  eqw_addr;
  logic        eqw_valid;
  logic        vb_ready;
  logic [63:0] pc_data;
  logic [5:0]  pc_ctx;
  logic        pc_valid;
  logic [15:0] scan_out;

  tae dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_gate        (smp_gate),
    .eqw_data        (eqw_data),
    .eqw_addr        (eqw_addr),
    .eqw_valid       (eqw_valid),
    .clk_dec         (clk_dec),
    .rst_dec_n       (rst_dec_n),
    .vb_data         (vb_data),
    .vb_type         (vb_type),
    .vb_valid        (vb_valid),
    .vb_ready        (vb_ready),
    .pc_data         (pc_data),
    .pc_ctx          (pc_ctx),
    .pc_valid        (pc_valid),
    .pc_ready        (1'b1),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .test_smp_pulses (2'd0),
    .test_dec_pulses (2'd0)
  );

  // Fast clocks from absolute edge times
  initial begin
    realtime edge_time;
    edge_time = SMP_FIRST;
    forever begin
      #(edge_time - $realtime) clk_smp = 1'b1;
      #(edge_time + smp_period / 2.0 - $realtime) clk_smp = 1'b0;
      edge_time += smp_period;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = DEC_FIRST;
    forever begin
      #(edge_time - $realtime) clk_dec = 1'b1;
      #(edge_time + DEC_PERIOD / 2.0 - $realtime) clk_dec = 1'b0;
      edge_time += DEC_PERIOD;
    end
  end

  // Fixed pseudo-random stream, so that every simulator sees the same traffic
  int unsigned random_state = 32'h1234_5678;
  function automatic bit [31:0] draw();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  // Checkers: one per output, each sampled mid-cycle in its own clock once it is armed
  typedef enum int {VB_READY, PC_VALID, EQW_VALID, SCAN_OUT, EQW_ADDR, PC_CTX, PC_DATA, OUTPUTS} output_t;
  string names[OUTPUTS] = '{"vb_ready", "pc_valid", "eqw_valid", "scan_out", "eqw_addr", "pc_ctx", "pc_data"};
  bit    armed[OUTPUTS];
  int    checked[OUTPUTS];
  int    unknown[OUTPUTS];
  real   first_unknown[OUTPUTS];
  real   armed_at[OUTPUTS];

  function automatic void arm(output_t which);
    if (!armed[which]) begin
      armed[which] = 1'b1;
      armed_at[which] = $realtime;
    end
  endfunction

  function automatic void sample(output_t which, bit is_unknown);
    if (!armed[which])
      return;
    checked[which]++;
    if (is_unknown) begin
      if (unknown[which] == 0)
        first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(negedge clk_smp) begin
    sample(EQW_VALID, $isunknown(eqw_valid));
    sample(EQW_ADDR, $isunknown(eqw_addr));
    sample(SCAN_OUT, $isunknown(scan_out));
  end

  always @(negedge clk_dec) begin
    sample(VB_READY, $isunknown(vb_ready));
    sample(PC_VALID, $isunknown(pc_valid));
    sample(PC_CTX, $isunknown(pc_ctx));
    sample(PC_DATA, $isunknown(pc_data));
    sample(SCAN_OUT, $isunknown(scan_out));
  end

  // Traffic counters, and arming of the outputs that only matter after traffic
  int smp_cycle;
  int eqw_writes;
  int pc_words;
  int bit_transfers_taken;
  bit sector_started;

  always @(posedge clk_smp) begin
    smp_cycle++;
    if (eqw_valid === 1'b1) begin
      eqw_writes++;
      arm(EQW_ADDR);
    end
  end

  always @(posedge clk_dec)
    if (pc_valid === 1'b1) begin
      pc_words++;
      if (sector_started) begin
        arm(PC_CTX);
        arm(PC_DATA);
      end
    end

  // Front end: a gap, one sector of valid words, then idle words outside any sector
  int sector_first_cycle = -1;
  task automatic present_words();
    for (int word = 0; word < GAP_WORDS + SECTOR_WORDS + 8; word++) begin
      @(posedge clk_smp);
      #0.1;
      smp_data = {draw(), draw()};
      smp_valid = 1'b1;
      smp_gate = word >= GAP_WORDS && word < GAP_WORDS + SECTOR_WORDS;
      if (word == GAP_WORDS)
        sector_first_cycle = smp_cycle;
    end
    forever begin
      @(posedge clk_smp);
      #0.1;
      smp_data = {draw(), draw()};
      smp_gate = 1'b0;
    end
  endtask

  // Detector: the sector start and the sector's bits, two words a transfer, once the words are stored
  task automatic send_transfer(bit [1:0] kind, bit [7:0] data);
    @(posedge clk_dec);
    #0.1;
    vb_type = kind;
    vb_data = data;
    vb_valid = 1'b1;
    do
      @(posedge clk_dec);
    while (vb_ready !== 1'b1);
    #0.1;
    vb_valid = 1'b0;
    vb_data = draw();
    vb_type = draw();
  endtask

  task automatic send_sector();
    wait (sector_first_cycle >= 0 && smp_cycle >= sector_first_cycle + BITS_LATENCY);
    send_transfer(2'd1, 8'h2a);
    sector_started = 1'b1;
    for (int transfer = 0; transfer < SECTOR_WORDS / 2; transfer++) begin
      send_transfer(2'd0, draw());
      bit_transfers_taken++;
    end
  endtask

  initial begin
    void'($value$plusargs("smp_period=%f", smp_period));
    void'($value$plusargs("dec_fall_edge=%d", dec_fall_edge));
    if (dec_fall_edge > 0)
      rst_dec_n = 1'b1;
    $display("Outputs from the X start, clk_smp %0.6f ns, rst_dec_n from clk_smp edge %0d", smp_period,
             dec_fall_edge);

    // Both resets for their minimum length, rst_smp_n from time 0, then every control output is checked
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_smp);
        #(smp_period / 3.0) rst_smp_n = 1'b1;
      end
      begin
        if (dec_fall_edge > 0) begin
          repeat (dec_fall_edge) @(posedge clk_smp);
          #(smp_period / 3.0) rst_dec_n = 1'b0;
        end
        repeat (RESET_CYCLES) @(posedge clk_dec);
        #(DEC_PERIOD / 3.0) rst_dec_n = 1'b1;
      end
    join
    $display("Resets released at %0.1f ns", $realtime);
    arm(VB_READY);
    arm(PC_VALID);
    arm(EQW_VALID);
    arm(SCAN_OUT);

    // One sector of traffic, then let the exports drain
    fork
      present_words();
      send_sector();
    join_none
    repeat (RUN_CYCLES) @(posedge clk_smp);
    #(smp_period / 2.0);

    $display("TRAFFIC sector words %0d bit transfers %0d of %0d eqw writes %0d pc words %0d", SECTOR_WORDS,
             bit_transfers_taken, SECTOR_WORDS / 2, eqw_writes, pc_words);
    for (int which = 0; which < OUTPUTS; which++)
      if (armed[which])
        $display("OUTPUT %s from %0.1f ns checked %0d unknown %0d first %0.1f ns", names[which], armed_at[which],
                 checked[which], unknown[which], unknown[which] > 0 ? first_unknown[which] : 0.0);
      else
        $display("OUTPUT %s never armed", names[which]);
    $display("Outputs done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
