// Handshake and reset checks on the east and south ports

module tae_tb_port_checks (
  input logic        clk_smp,
  input logic        clk_dec,
  input logic        rst_smp_n,
  input logic        rst_dec_n,
  input logic        vb_ready,
  input logic        pc_valid,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  // Handshakes may still complete on three clk_dec edges after rst_dec_n falls, and on three
  // clk_dec edges after the third clk_smp edge after rst_smp_n falls
  localparam int OPEN_EDGES = 3;
  localparam int READY_RISE_EDGES = 8;

  int      dec_reset_edges;
  int      smp_reset_edges;
  int      smp_reset_smp_edges;
  int      released_edges;
  bit      ready_seen;
  bit      check_ready_rise;
  longint  closed_edges;
  bit      scan_en_was_low;
  logic    vb_ready_sampled;
  logic    pc_valid_sampled;

  initial begin
    dec_reset_edges = 0;
    smp_reset_edges = 0;
    smp_reset_smp_edges = 0;
    released_edges = 0;
    ready_seen = 1'b0;
    check_ready_rise = 1'b1;
    closed_edges = 0;
    scan_en_was_low = 1'b0;
  end

  // Sample the handshake outputs just ahead of each clk_dec edge
  always @(dec_sample) begin
    vb_ready_sampled = vb_ready;
    pc_valid_sampled = pc_valid;
  end

  // Check the handshake outputs at every clk_dec edge against the resets seen at earlier edges
  always @(posedge clk_dec) begin
    if (test_mode === 1'b0) begin
      if (dec_reset_edges >= OPEN_EDGES || smp_reset_edges >= OPEN_EDGES) begin
        closed_edges++;
        assert (vb_ready_sampled === 1'b0)
        else fail($sformatf("vb_ready %b at a clk_dec edge in reset (rst_dec_n low for %0d edges, rst_smp_n for %0d)",
                            vb_ready_sampled, dec_reset_edges, smp_reset_edges));
        assert (pc_valid_sampled === 1'b0)
        else fail($sformatf("pc_valid %b at a clk_dec edge in reset (rst_dec_n low for %0d edges, rst_smp_n for %0d)",
                            pc_valid_sampled, dec_reset_edges, smp_reset_edges));
      end

      if (released_edges >= 2) begin
        assert (!$isunknown(vb_ready_sampled) && !$isunknown(pc_valid_sampled))
        else fail($sformatf("vb_ready %b or pc_valid %b unknown out of reset",
                            vb_ready_sampled, pc_valid_sampled));
      end

      if (released_edges >= 1 && released_edges <= READY_RISE_EDGES && vb_ready_sampled === 1'b1)
        ready_seen = 1'b1;
      if (released_edges == READY_RISE_EDGES + 1 && check_ready_rise) begin
        assert (ready_seen)
        else fail($sformatf("vb_ready did not rise within %0d clk_dec cycles of the reset release",
                            READY_RISE_EDGES));
      end
    end

    dec_reset_edges = (rst_dec_n === 1'b1) ? 0 : dec_reset_edges + 1;
    if (rst_smp_n === 1'b1)
      smp_reset_edges = 0;
    else if (smp_reset_smp_edges >= 3)
      smp_reset_edges++;
    if (rst_dec_n === 1'b1 && rst_smp_n === 1'b1)
      released_edges++;
    else begin
      released_edges = 0;
      ready_seen = 1'b0;
    end
  end

  // Count clk_smp edges since rst_smp_n fell
  always @(posedge clk_smp)
    smp_reset_smp_edges = (rst_smp_n === 1'b1) ? 0 : smp_reset_smp_edges + 1;

  // vb_ready and pc_valid come from clk_dec registers, so they change only with a clk_dec edge
  always @(vb_ready or pc_valid) begin
    if ($realtime > 0.0 && test_mode === 1'b0) begin
      assert ($realtime == dec_rise_time)
      else fail($sformatf("vb_ready %b / pc_valid %b changed between clk_dec edges (last edge at %0.3f ns)",
                          vb_ready, pc_valid, dec_rise_time));
    end
  end

  // scan_out stays low unless scan_en is high. On the netlist scan_out is gated with scan_en and
  // falls a delta cycle after it, so the first look after scan_en falls is not judged. The next
  // change of scan_out, or the next clk_dec edge, sees it settled.
  always @(scan_out or scan_en or posedge clk_dec) begin
    if (scan_en === 1'b0 && scan_en_was_low) begin
      assert (scan_out === '0)
      else fail($sformatf("scan_out 0x%04x with scan_en low", scan_out));
    end
    scan_en_was_low = scan_en === 1'b0;
  end

endmodule
