// Link receiver

module tae_link_rx (
  input  logic        clk_dec,
  input  logic        dec_link_hold,
  input  logic        dec_link_clear,
  input  logic [7:0]  vb_data,
  input  logic [1:0]  vb_type,
  input  logic        vb_valid,
  output logic        vb_ready,

  input  logic        clk_smp,
  input  logic        smp_reset,
  input  logic        smp_link_hold,
  input  logic        smp_link_clear,

  input  logic        word_read,
  input  logic        word_gate,
  input  logic        word_start,
  output logic        bits_take,
  output logic [3:0]  bits,
  output logic        prev_taken,
  output logic        in_sector,
  output logic        sector_start_seen,
  output logic [1:0]  count_dropped,
  output logic        count_skipped,
  input  logic        offset_write,

  output logic        cfg_valid,
  output logic        cfg_header,
  output logic [7:0]  cfg_data,
  input  logic        cfg_ready
);

  localparam int DEPTH = 8;
  localparam int SLOTS = 16;

  localparam logic [1:0] TYPE_BITS  = 2'd0;
  localparam logic [1:0] TYPE_START = 2'd1;

  typedef struct packed {
    logic [7:0]  sector;
    logic [10:0] pair;
    logic [3:0]  bits_odd;
    logic [3:0]  bits_even;
  } slot_t;

  // clk_dec end of the queue
  logic [9:0] storage [DEPTH];
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] read_count_seen;
  logic       push;
  logic [3:0] write_next;
  logic [3:0] used_next;

  // clk_smp end of the queue
  logic [3:0] write_gray_seen;
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [9:0] head;
  logic       head_ready;
  logic       pop;

  // Bit buffer
  slot_t      slot [SLOTS];
  slot_t      inserted [SLOTS];
  slot_t      slot_new;
  logic [4:0] slots_used;
  logic [4:0] slots_next;
  logic [SLOTS-1:0] used_at;
  logic       head_odd;
  logic       slot_shift;
  logic       room;
  logic       link_numbered;
  logic [7:0] link_sector;
  logic [10:0] link_pair;
  logic       pair_push;

  // Reader
  logic       has_number;
  logic [7:0] number;
  logic [7:0] number_next;
  logic       in_run;
  logic       number_cleared;
  logic [11:0] next_position;
  logic       last_taken;
  logic       numbered;
  logic       sector_now;
  logic       sector_first;
  logic       between;
  logic [7:0] diff_current [2];
  logic [7:0] diff_next [2];
  logic [1:0] same_current;
  logic [1:0] same_next;
  logic [1:0] earlier_current;
  logic [1:0] earlier_next;
  logic [7:0] sector_after [2];
  logic [1:0] same_sector;
  logic [1:0] earlier_sector;
  logic [1:0] same_pair;
  logic [1:0] earlier_pair;
  logic [1:0] zero_pair;
  logic [2:0] entry_valid;
  logic [2:0] entry_same;
  logic [2:0] entry_earlier;
  logic [2:0] same_position;
  logic [2:0] earlier_position;
  logic [2:0] first_position;
  logic [2:0] waits;
  logic [2:0] entry_take;
  logic [2:0] entry_drop;
  logic       first_take;
  logic       first_drop;
  logic       second_take;
  logic       second_drop;
  logic [3:0] first_bits;
  logic [3:0] second_bits;
  logic [7:0] second_sector;
  logic [7:0] second_after;
  logic       take;
  logic       leave_one;
  logic       leave_two;

  // Push on the clk_dec side
  assign push       = vb_valid & vb_ready;
  assign write_next = write_count + {3'd0, push};

  always_ff @(posedge clk_dec) begin
    if (push) begin
      storage[write_count[2:0]] <= {vb_type, vb_data};
    end
  end

  always_ff @(posedge clk_dec) begin
    if (dec_link_clear) begin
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
    .clk (clk_dec),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign read_count_seen[3] = read_gray_seen[3];
  assign read_count_seen[2] = read_count_seen[3] ^ read_gray_seen[2];
  assign read_count_seen[1] = read_count_seen[2] ^ read_gray_seen[1];
  assign read_count_seen[0] = read_count_seen[1] ^ read_gray_seen[0];

  // Offer room from a flop
  // The count of entries used is taken against a read pointer that may be two cycles old,
  // so ready only ever errs on the side of a full queue.
  assign used_next = write_next - read_count_seen;

  always_ff @(posedge clk_dec) begin
    vb_ready <= !dec_link_hold && used_next < 4'(DEPTH);
  end

  // Bring the write pointer over
  tae_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (clk_smp),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Decide the pop on the clk_smp side
  assign head       = storage[read_count[2:0]];
  assign head_ready = read_gray != write_gray_seen && !smp_link_hold;

  always_comb begin
    case (head[9:8])
      TYPE_BITS:  pop = head_ready && (room || !link_numbered);
      TYPE_START: pop = head_ready;
      default:    pop = head_ready && cfg_ready;
    endcase
  end

  assign read_next = read_count + {3'd0, pop};

  always_ff @(posedge clk_smp) begin
    if (smp_link_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  // Pass configuration bytes on
  assign cfg_valid  = head_ready && head[9];
  assign cfg_header = !head[8];
  assign cfg_data   = head[7:0];

  // Track the sector on the link side
  // Bits are dropped here until a sector start has given them a number, which is the case
  // after a reset of either domain.
  assign pair_push = pop && head[9:8] == TYPE_BITS && link_numbered;

  always_ff @(posedge clk_smp) begin
    if (smp_reset || smp_link_clear) begin
      link_numbered <= 1'b0;
    end else if (pop && head[9:8] == TYPE_START) begin
      link_numbered <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (pop && head[9:8] == TYPE_START) begin
      link_sector <= head[7:0];
      link_pair   <= '0;
    end else if (pair_push) begin
      link_pair   <= link_pair + 11'd1;
    end
  end

  assign slot_new = '{sector: link_sector, pair: link_pair, bits_odd: head[7:4], bits_even: head[3:0]};

  // Shift the bit buffer
  // Entries are kept in their transfer pairs, one pair to a slot, so the buffer shifts by at
  // most one slot a cycle. head_odd marks a first slot whose even entry has left. Up to 15
  // slots in use means at least two entries are free. A new pair is placed before the shift,
  // which leaves the late reader decision on the last multiplexer.
  assign room = !slots_used[4];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      used_at[i]  = slots_used == 5'(i);
      inserted[i] = pair_push && used_at[i] ? slot_new : slot[i];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_shift && i < SLOTS - 1) begin
        slot[i] <= inserted[i+1];
      end else begin
        slot[i] <= inserted[i];
      end
    end
  end

  always_comb begin
    case ({pair_push, slot_shift})
      2'b10:   slots_next = slots_used + 5'd1;
      2'b01:   slots_next = slots_used - 5'd1;
      default: slots_next = slots_used;
    endcase
  end

  always_ff @(posedge clk_smp) begin
    if (smp_reset || smp_link_clear) begin
      slots_used <= '0;
      head_odd   <= 1'b0;
    end else begin
      slots_used <= slots_next;
      head_odd   <= head_odd ^ (leave_one && !leave_two);
    end
  end

  // Place the stage-2 word in its sector
  // A word in stage 2 while offset_write is high was read at the old distance, so it counts
  // as outside any sector and the number is already gone. Outside a sector a word with the
  // gate bit clear is between sectors, and one with it set belongs to no sector.
  assign numbered     = has_number && !offset_write;
  assign sector_now   = word_read && !offset_write && (word_start || (word_gate && in_run));
  assign sector_first = sector_now && word_start;
  assign between      = !sector_now && !word_gate;

  // Compare the first two slots
  // The sector is compared with both the number and the next number from flops, and
  // word_start only picks the result, because this compare sits in front of the shift of the
  // whole buffer.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      diff_current[s]    = number - slot[s].sector;
      diff_next[s]       = number_next - slot[s].sector;
      same_current[s]    = diff_current[s] == '0;
      same_next[s]       = diff_next[s] == '0;
      earlier_current[s] = diff_current[s] != '0 && !diff_current[s][7];
      earlier_next[s]    = diff_next[s] != '0 && !diff_next[s][7];
      same_sector[s]     = word_start ? same_next[s] : same_current[s];
      earlier_sector[s]  = word_start ? earlier_next[s] : earlier_current[s];
      sector_after[s]    = slot[s].sector + 8'd1;
      same_pair[s]       = slot[s].pair == next_position[11:1];
      earlier_pair[s]    = slot[s].pair < next_position[11:1];
      zero_pair[s]       = slot[s].pair == '0;
    end
  end

  // Place the three entries that can be handled
  // Entry 0 and 1 are the even and odd entries of slot 0, and entry 2 is the even entry of
  // slot 1.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      entry_valid[e]      = slots_used > 5'(e / 2);
      entry_same[e]       = same_pair[e/2] && next_position[0] == (e == 1);
      entry_earlier[e]    = earlier_pair[e/2] || (same_pair[e/2] && next_position[0] && e != 1);
      first_position[e]   = zero_pair[e/2] && e != 1;
      same_position[e]    = word_start ? first_position[e] : entry_same[e];
      earlier_position[e] = !word_start && entry_earlier[e];
    end
  end

  // Decide each entry
  // Without a number only a position-0 entry at a found start is taken. It waits between
  // sectors and in a sector whose number a link clear took, and every other entry is dropped.
  // Between sectors the reader counts as past every position of the sector it left.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      waits[e] = first_position[e] && (between || (sector_now && number_cleared));
      if (!word_read || !entry_valid[e]) begin
        entry_take[e] = 1'b0;
        entry_drop[e] = 1'b0;
      end else if (numbered) begin
        entry_take[e] = sector_now && same_sector[e/2] && same_position[e];
        entry_drop[e] = earlier_sector[e/2] || (same_sector[e/2] && (!sector_now || earlier_position[e]));
      end else begin
        entry_take[e] = sector_first && first_position[e];
        entry_drop[e] = !(sector_first && first_position[e]) && !waits[e];
      end
    end
  end

  // Check one action per entry
  pair_once: assert property (@(posedge clk_smp) disable iff (smp_reset !== 1'b0)
    (entry_take & entry_drop) == '0);

  // Check that only held entries leave
  pair_held: assert property (@(posedge clk_smp) disable iff (smp_reset !== 1'b0)
    !(head_odd && slots_used == '0) && !(slot_shift && slots_used == '0));

  // Pick the oldest and the second oldest
  assign first_take    = head_odd ? entry_take[1] : entry_take[0];
  assign first_drop    = head_odd ? entry_drop[1] : entry_drop[0];
  assign second_take   = head_odd ? entry_take[2] : entry_take[1];
  assign second_drop   = head_odd ? entry_drop[2] : entry_drop[1];
  assign first_bits    = head_odd ? slot[0].bits_odd : slot[0].bits_even;
  assign second_bits   = head_odd ? slot[1].bits_even : slot[0].bits_odd;
  assign second_sector = head_odd ? slot[1].sector : slot[0].sector;
  assign second_after  = head_odd ? sector_after[1] : sector_after[0];

  // Let the second follow a dropped first
  assign take       = first_take || (first_drop && second_take);
  assign leave_one  = first_take || first_drop;
  assign leave_two  = first_drop && (second_take || second_drop);
  assign slot_shift = leave_two || (leave_one && head_odd);

  assign in_sector         = sector_now;
  assign sector_start_seen = sector_first;
  assign bits_take         = take;
  assign bits              = (first_drop ? second_bits : first_bits) & {4{take}};
  assign prev_taken        = last_taken && sector_now && !word_start;

  // Keep the reader state
  // A link clear takes the number but leaves the reader in its sector, because the words
  // go on and still count as skipped.
  always_ff @(posedge clk_smp) begin
    if (smp_reset || smp_link_clear || offset_write) begin
      has_number <= 1'b0;
    end else if (take && !numbered) begin
      has_number <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_reset || offset_write) begin
      in_run <= 1'b0;
    end else if (word_read) begin
      in_run <= sector_now;
    end
  end

  // Mark a sector whose number a link clear took
  // The clear lasts several cycles, so the mark is kept until the reader leaves the sector.
  always_ff @(posedge clk_smp) begin
    if (smp_reset || offset_write) begin
      number_cleared <= 1'b0;
    end else if (word_read && !sector_now) begin
      number_cleared <= 1'b0;
    end else if (smp_link_clear && (numbered || take)) begin
      number_cleared <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (take && !numbered) begin
      number      <= first_drop ? second_sector : slot[0].sector;
      number_next <= first_drop ? second_after : sector_after[0];
    end else if (numbered && sector_start_seen) begin
      number      <= number_next;
      number_next <= number_next + 8'd1;
    end
    if (word_read) begin
      next_position <= word_start ? 12'd1 : next_position + 12'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_reset) begin
      last_taken    <= 1'b0;
      count_dropped <= '0;
      count_skipped <= 1'b0;
    end else begin
      last_taken    <= take;
      count_dropped <= {first_drop && second_drop, first_drop && !second_drop};
      count_skipped <= sector_now && !take;
    end
  end

endmodule
