// Detector model on the vb port

module tae_tb_detector (
  input  logic       clk_dec,
  input  logic       rst_dec_n,
  input  logic       rst_smp_n,
  input  logic       vb_ready,
  output logic [7:0] vb_data,
  output logic [1:0] vb_type,
  output logic       vb_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import tae_tb_pkg::*;

  typedef struct {
    link_transfer_t transfer;
    realtime        time_ns;
    longint         cycle;
    bit             forwarded;
  } handshake_t;

  link_transfer_t bit_stream[$];
  link_transfer_t current;
  bit             presenting;
  int             latency;
  int             stall_pct;
  int             interleave_pct;
  bit             enabled;
  bit             keep_log;
  longint         handshakes;
  longint         lost_transfers;
  handshake_t     log[$];
  int             holds_queued;
  int             holds_released;
  int unsigned    random_state;
  logic           vb_ready_sampled;
  bit             withdrawing;

  initial begin
    random_state = stream_seed(3);
    latency = 100;
    stall_pct = 0;
    interleave_pct = 0;
    enabled = 1'b1;
    keep_log = 1'b0;
    presenting = 1'b0;
    handshakes = 0;
    lost_transfers = 0;
    holds_queued = 0;
    holds_released = 0;
    withdrawing = 1'b0;
    vb_valid = 1'b0;
    vb_data = '0;
    vb_type = '0;
  end

  // Queue a sector start, eligible with the given word; a held one also waits for release_hold
  function automatic void add_sector_start(bit [7:0] number, int tag, int extra_delay = 0, bit held = 1'b0);
    int hold;
    hold = 0;
    if (held) begin
      holds_queued++;
      hold = holds_queued;
    end
    bit_stream.push_back('{kind: KIND_SECTOR, data: number, tag: tag, extra_delay: extra_delay, hold: hold});
  endfunction

  // Queue the bits of two words, eligible once the later word has been presented
  function automatic void add_bits(bit [3:0] first, bit [3:0] second, int tag, int extra_delay = 0);
    bit_stream.push_back('{kind: KIND_BITS, data: {second, first}, tag: tag, extra_delay: extra_delay, hold: 0});
  endfunction

  // Let the oldest held sector start go
  function automatic void release_hold();
    holds_released++;
  endfunction

  // A bits transfer may go once its word is presented and the latency has passed
  function automatic bit eligible(link_transfer_t transfer);
    if (transfer.hold > holds_released)
      return 1'b0;
    if (transfer.tag < 0)
      return 1'b1;
    if (!word_presented.exists(transfer.tag))
      return 1'b0;
    return smp_cycle >= word_presented[transfer.tag] + latency + transfer.extra_delay;
  endfunction

  // Sample vb_ready just ahead of each clk_dec edge
  always @(dec_sample)
    vb_ready_sampled = vb_ready;

  // Take a handshake, then choose what to present next
  always @(posedge clk_dec) begin
    handshake_t entry;
    if (enabled && presenting && vb_ready_sampled === 1'b1) begin
      presenting = 1'b0;
      handshakes++;
      entry.transfer = current;
      entry.time_ns = $realtime;
      entry.cycle = smp_cycle;
      entry.forwarded = (rst_dec_n === 1'b1 && rst_smp_n === 1'b1);
      if (entry.forwarded)
        forward_transfer(current.kind, current.data);
      else
        lost_transfers++;
      if (keep_log)
        log.push_back(entry);
    end

    // Drop a withdrawn transfer that this edge did not take
    if (withdrawing) begin
      presenting = 1'b0;
      withdrawing = 1'b0;
    end

    // Configuration bytes go first, unless a bits transfer is let in between them
    if (enabled && !presenting) begin
      if (config_bytes.size() > 0
          && !(bit_stream.size() > 0 && eligible(bit_stream[0]) && random_range(random_state, 0, 99) < interleave_pct)) begin
        current = config_bytes.pop_front();
        presenting = 1'b1;
      end
      else if (bit_stream.size() > 0 && eligible(bit_stream[0])
               && random_range(random_state, 0, 99) >= stall_pct) begin
        current = bit_stream.pop_front();
        presenting = 1'b1;
      end
    end

    if (enabled) begin
      #0.1;
      if (presenting) begin
        vb_valid = 1'b1;
        vb_data = current.data;
        vb_type = current.kind;
      end
      else begin
        vb_valid = 1'b0;
        vb_data = next_random(random_state);
        vb_type = next_random(random_state);
      end
    end
  end

  // Withdraw the presented transfer at the next clk_dec edge, unless that edge takes it. Call this
  // before the edge. vb_valid then falls 0.1 ns after the edge, as every other vb change does, and
  // never in the edge's own time step, where the block could see either level.
  task automatic withdraw();
    withdrawing = 1'b1;
  endtask

  // Present one transfer at once, between edges
  task automatic present_now(bit [1:0] kind, bit [7:0] data);
    current = '{kind: kind, data: data, tag: -1, extra_delay: 0, hold: 0};
    presenting = 1'b1;
    vb_valid = 1'b1;
    vb_data = data;
    vb_type = kind;
  endtask

endmodule
