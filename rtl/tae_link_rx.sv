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
  output logic        count_dropped,
  output logic        count_skipped,
  input  logic        offset_write,

  output logic        cfg_valid,
  output logic        cfg_header,
  output logic [7:0]  cfg_data,
  input  logic        cfg_ready
);

  localparam int DEPTH   = 8;
  localparam int ENTRIES = 32;

  localparam logic [1:0] TYPE_BITS  = 2'd0;
  localparam logic [1:0] TYPE_START = 2'd1;

  typedef struct packed {
    logic [7:0]  sector;
    logic [11:0] position;
    logic [3:0]  bits;
  } entry_t;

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
  entry_t     buffer [ENTRIES];
  logic [5:0] fill;
  logic [ENTRIES:0] fill_at;
  logic       room;
  logic       link_numbered;
  logic [7:0] link_sector;
  logic [10:0] link_pair;
  logic       pair_push;
  entry_t     pair_first;
  entry_t     pair_second;

  // Reader
  entry_t     front;
  logic       front_valid;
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
  logic       front_first;
  logic       front_waits;
  logic [7:0] diff_current;
  logic [7:0] diff_next;
  logic [7:0] sector_diff;
  logic       same_sector;
  logic       earlier_sector;
  logic       same_position;
  logic       earlier_position;
  logic       take;
  logic       drop;
  logic       reader_pop;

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

  assign pair_first  = '{sector: link_sector, position: {link_pair, 1'b0}, bits: head[3:0]};
  assign pair_second = '{sector: link_sector, position: {link_pair, 1'b1}, bits: head[7:4]};

  // Shift the bit buffer
  // Entry 0 is always the front, so the reader compares against a flop. New pairs land at
  // the first free slot after this cycle's pop.
  assign room = fill <= 6'd30;

  always_comb begin
    fill_at = '0;
    fill_at[fill] = 1'b1;
  end

  always_ff @(posedge clk_smp) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (pair_push && (reader_pop ? fill_at[i+1] : fill_at[i])) begin
        buffer[i] <= pair_first;
      end else if (pair_push && i > 0 && (reader_pop ? fill_at[i] : fill_at[i-1])) begin
        buffer[i] <= pair_second;
      end else if (reader_pop && i < ENTRIES - 1) begin
        buffer[i] <= buffer[i+1];
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (smp_reset || smp_link_clear) begin
      fill <= '0;
    end else begin
      fill <= fill + {4'd0, pair_push, 1'b0} - {5'd0, reader_pop};
    end
  end

  // Place the stage-2 word in its sector
  // A word in stage 2 while offset_write is high was read at the old distance, so it counts
  // as outside any sector and the number is already gone. Outside a sector a word with the
  // gate bit clear is between sectors, and one with it set belongs to no sector.
  assign front        = buffer[0];
  assign front_valid  = fill != '0;
  assign numbered     = has_number && !offset_write;
  assign sector_now   = word_read && !offset_write && (word_start || (word_gate && in_run));
  assign sector_first = sector_now && word_start;
  assign between      = !sector_now && !word_gate;

  // Compare with the front entry
  // Both sector differences are formed from flops and selected late, because this compare
  // sits in front of the shift of the whole buffer.
  assign diff_current = number - front.sector;
  assign diff_next    = number_next - front.sector;
  assign sector_diff  = word_start ? diff_next : diff_current;

  assign same_sector      = sector_diff == '0;
  assign earlier_sector   = sector_diff != '0 && !sector_diff[7];
  assign same_position    = word_start ? front.position == '0 : front.position == next_position;
  assign earlier_position = !word_start && front.position < next_position;

  // Decide the front entry without a number
  // Only a position-0 entry at a found start is taken. It waits between sectors and in a
  // sector whose number a link clear took, and every other entry is dropped.
  assign front_first = front.position == '0;
  assign front_waits = front_first && (between || (sector_now && number_cleared));

  // Take, drop or wait
  // Between sectors the reader counts as past every position of the sector it left.
  always_comb begin
    take = 1'b0;
    drop = 1'b0;
    if (word_read && front_valid) begin
      if (numbered) begin
        take = sector_now && same_sector && same_position;
        drop = earlier_sector || (same_sector && (!sector_now || earlier_position));
      end else begin
        take = sector_first && front_first;
        drop = !take && !front_waits;
      end
    end
  end

  // Check one action per entry
  pair_once: assert property (@(posedge clk_smp) disable iff (smp_reset !== 1'b0)
    !(take && drop));

  assign reader_pop = take || drop;

  assign in_sector         = sector_now;
  assign sector_start_seen = sector_first;
  assign bits_take         = take;
  assign bits              = front.bits & {4{take}};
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
      number      <= front.sector;
      number_next <= front.sector + 8'd1;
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
      count_dropped <= 1'b0;
      count_skipped <= 1'b0;
    end else begin
      last_taken    <= take;
      count_dropped <= drop;
      count_skipped <= sector_now && !take;
    end
  end

endmodule
