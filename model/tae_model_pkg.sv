// Rancocas-TAE reference model

package tae_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct { bit [4:0] addr; bit [63:0] data; } eqw_word_t;
  typedef struct { bit [5:0] ctx; bit [63:0] data; } pc_word_t;

  typedef struct packed {
    bit [7:0]  sector;
    bit [11:0] position;
    bit [3:0]  bits;
  } bit_entry_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [7:0] data;
  } transfer_t;

  typedef enum {ENTRY_TAKE, ENTRY_DROP, ENTRY_WAIT} entry_action_t;

  localparam int HISTORY_WORDS  = 1024;
  localparam int BUFFER_ENTRIES = 32;
  localparam int CONTEXTS       = 64;
  localparam int SWEEP_CYCLES   = 64;
  localparam int WINDOW_WORDS   = 7;
  localparam int SAMPLE_SPAN    = 27;
  localparam int SLOTS          = 16;

  // Pipeline stages, counted from the read of the word
  localparam int STAGE_ACCEPT     = 2;
  localparam int STAGE_EQUALIZE   = 4;
  localparam int STAGE_ERROR      = 8;
  localparam int STAGE_TAPS       = 11;
  localparam int STAGE_ACCUMULATE = 12;
  localparam int STAGE_WRITEBACK  = 13;

  localparam bit [1:0] KIND_BITS   = 2'd0;
  localparam bit [1:0] KIND_SECTOR = 2'd1;
  localparam bit [1:0] KIND_HEADER = 2'd2;
  localparam bit [1:0] KIND_BYTE   = 2'd3;

  localparam bit [7:0] COMMAND_WRITE = 8'h01;
  localparam bit [7:0] COMMAND_READ  = 8'h02;

  localparam bit [15:0] RESET_CONTROL    = 16'h0007;
  localparam bit [15:0] RESET_OFFSET     = 16'd401;
  localparam bit [15:0] RESET_STEP       = 16'h888A;
  localparam bit [15:0] RESET_STEP2      = 16'h0016;
  localparam bit [15:0] SWEEP_POWER      = 16'h0100;

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint signed16(bit [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed6(bit [5:0] value);
    return longint'($signed(value));
  endfunction

  // Word read from the history, waiting for stage 2
  typedef struct {
    int        cycle;
    bit [47:0] data;
    bit        valid;
    bit        gate;
    bit        consecutive;
    bit        stale;
  } read_t;

  // Position taken for a tap update, carried through the pipeline
  class tae_position;
    int         cycle;
    bit         predictor_update;
    longint     a[SAMPLE_SPAN];
    longint     b[SAMPLE_SPAN];
    longint     x[5];
    bit [5:0]   ctx;
    int         align;
    int         mu_eq, mu_t, mu_r, mu_p, mu_w, main_tap;

    longint     y_a, y_b;
    longint     noise_a, noise_b;
    longint     delta_fa[12], delta_fb[12];
    longint     delta_g[5], delta_ra[5], delta_rb[5];

    longint     delta_p[12];
    longint     square_a, square_b;
    bit [223:0] new_state;
  endclass

  class tae_model;
    eqw_word_t eqw_queue[$];
    pc_word_t  answer_queue[$];
    int updates, predictor_updates, dropped_bits, skipped_words;
    int parity_errors, exports;

    local int tap_count;
    local int eqw_words;

    // history store
    local bit [49:0] history[HISTORY_WORDS];
    local int        write_pointer;
    local int        cycle;

    // reader
    local read_t     reads[$];
    local bit        read_last_cycle;
    local bit        offset_moved;
    local bit        previous_gate;
    local bit        in_sector;
    local bit        has_number;
    local bit        entered_with_number;
    local bit [7:0]  sector_number;
    local bit [11:0] position;
    local bit        previous_taken;
    local bit [3:0]  previous_bits;
    local bit [47:0] window_data[WINDOW_WORDS];
    local bit        window_valid[WINDOW_WORDS];

    // link receiver and bit buffer
    local transfer_t  link_queue[$];
    local bit_entry_t bit_buffer[$];
    local bit         receiver_has_sector;
    local bit [7:0]   receiver_sector;
    local bit [11:0]  receiver_position;

    // configuration decoder
    local bit [7:0]  packet_command;
    local bit        packet_open;
    local int        packet_bytes;
    local bit [7:0]  packet_address;
    local bit [7:0]  packet_low;

    // registers, written values and the ones the reader applies
    local bit [2:0]  control;
    local bit [9:0]  offset;
    local bit [3:0]  align_written, align_active;
    local bit [15:0] step_written, step_active;
    local bit [6:0]  step2_written, step2_active;

    // taps
    local longint fa[12], fb[12];
    local longint g[5], ra[5], rb[5];
    local int     eqw_word;

    // pipeline slots by read cycle
    local tae_position slots[SLOTS];

    // predictor state registered at stage 12 and landed in the regfile at stage 13
    local bit [223:0] latest_state[CONTEXTS];
    local bit [223:0] landed_state[CONTEXTS];
    local bit [223:0] state_history[CONTEXTS][$];
    local bit         written[CONTEXTS];

    function new(int taps);
      if (taps < 8 || taps > 12)
        $error("tae_model: TAPS %0d out of range 8 to 12", taps);
      tap_count = taps;
      eqw_words = (2 * taps + 5 + 3) / 4;
      reset_smp();
    endfunction

    // Resets

    function void reset_smp();
      write_pointer = 0;
      cycle = 0;

      // clear the reader
      reads.delete();
      read_last_cycle = 1'b0;
      offset_moved = 1'b0;
      previous_gate = 1'b0;
      in_sector = 1'b0;
      has_number = 1'b0;
      entered_with_number = 1'b0;
      sector_number = '0;
      position = '0;
      previous_taken = 1'b0;
      previous_bits = '0;
      invalidate_window();

      // empty the link, bit buffer and decoder
      link_queue.delete();
      bit_buffer.delete();
      answer_queue.delete();
      receiver_has_sector = 1'b0;
      receiver_sector = '0;
      receiver_position = '0;
      packet_open = 1'b0;
      packet_command = '0;
      packet_bytes = 0;

      // reset the registers and counters
      control = RESET_CONTROL[2:0];
      offset = RESET_OFFSET[9:0];
      align_written = '0;
      align_active = '0;
      step_written = RESET_STEP;
      step_active = RESET_STEP;
      step2_written = RESET_STEP2[6:0];
      step2_active = RESET_STEP2[6:0];
      updates = 0;
      predictor_updates = 0;
      dropped_bits = 0;
      skipped_words = 0;
      parity_errors = 0;
      exports = 0;

      // reset the taps
      foreach (fa[k]) begin
        fa[k] = (k == 2) ? 'h1000 : 0;
        fb[k] = 0;
      end
      g = '{'h0100, 'h0200, 'h0100, 0, 0};
      ra = '{'h0080, 'h0100, 'h0080, 0, 0};
      rb = '{'h0080, 'h0100, 'h0080, 0, 0};
      eqw_word = 0;

      // flush the pipeline
      foreach (slots[i])
        slots[i] = null;

      // Sweep every context to zero taps and the initial power. The sweep is
      // not a write-back, so no export can carry its state.
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        bit [223:0] state;
        state = '0;
        state[12*16 +: 16] = SWEEP_POWER;
        state[13*16 +: 16] = SWEEP_POWER;
        latest_state[ctx] = state;
        landed_state[ctx] = state;
        written[ctx] = 1'b0;
      end
    endfunction

    function void reset_dec();
      link_queue.delete();
      bit_buffer.delete();
      answer_queue.delete();
      receiver_has_sector = 1'b0;
      packet_open = 1'b0;
      packet_bytes = 0;
      has_number = 1'b0;
    endfunction

    // Link, bit buffer and configuration

    function void vb_transfer(bit [1:0] kind, bit [7:0] data);
      transfer_t transfer;
      transfer.kind = kind;
      transfer.data = data;
      link_queue.push_back(transfer);
      drain_link();
    endfunction

    // Move transfers out of the link queue while the bit buffer has room.
    // A bits transfer needs two free entries, and everything behind it waits.
    local function void drain_link();
      while (link_queue.size() > 0) begin
        transfer_t transfer;
        transfer = link_queue[0];
        if (transfer.kind == KIND_BITS && receiver_has_sector
            && bit_buffer.size() > BUFFER_ENTRIES - 2)
          break;
        void'(link_queue.pop_front());
        receive(transfer);
      end
    endfunction

    local function void receive(transfer_t transfer);
      bit_entry_t entry;
      case (transfer.kind)
        KIND_BITS: begin
          // drop bits that have no sector start since the reset
          if (receiver_has_sector) begin
            entry.sector = receiver_sector;
            entry.position = receiver_position;
            entry.bits = transfer.data[3:0];
            bit_buffer.push_back(entry);
            entry.position = receiver_position + 12'd1;
            entry.bits = transfer.data[7:4];
            bit_buffer.push_back(entry);
            receiver_position += 12'd2;
          end
        end
        KIND_SECTOR: begin
          receiver_has_sector = 1'b1;
          receiver_sector = transfer.data;
          receiver_position = '0;
        end
        KIND_HEADER: begin
          packet_open = 1'b1;
          packet_command = transfer.data;
          packet_bytes = 0;
        end
        KIND_BYTE: receive_byte(transfer.data);
      endcase
    endfunction

    local function void receive_byte(bit [7:0] data);
      if (!packet_open)
        return;
      packet_bytes++;

      case (packet_command)
        COMMAND_WRITE: begin
          if (packet_bytes == 1)
            packet_address = data;
          else if (packet_bytes == 2)
            packet_low = data;
          else begin
            write_register(packet_address, {data, packet_low});
            packet_open = 1'b0;
          end
        end
        COMMAND_READ: begin
          pc_word_t answer;
          answer.ctx = '0;
          answer.data = '0;
          answer.data[63:62] = 2'd1;
          answer.data[23:16] = data;
          answer.data[15:0] = register_value(int'(data));
          answer_queue.push_back(answer);
          packet_open = 1'b0;
        end
        default: ;
      endcase
    endfunction

    local function void write_register(bit [7:0] address, bit [15:0] value);
      case (address)
        8'h01: control = value[2:0];
        8'h02: move_offset(value[9:0] | 10'd1);
        8'h03: align_written = value[3:0];
        8'h04: step_written = value;
        8'h05: step2_written = value[6:0];
        default: ;
      endcase
    endfunction

    // Apply a new read distance at once. Words already read at the old
    // distance still reach stage 2, but as invalid words outside any sector.
    local function void move_offset(bit [9:0] value);
      offset = value;
      offset_moved = 1'b1;
      foreach (reads[i])
        reads[i].stale = 1'b1;
      in_sector = 1'b0;
      has_number = 1'b0;
      previous_taken = 1'b0;
      invalidate_window();
    endfunction

    function bit [15:0] register_value(int address);
      case (address)
        'h00: return 16'h7A00 + 16'(tap_count);
        'h01: return {13'd0, control};
        'h02: return {6'd0, offset};
        'h03: return {12'd0, align_written};
        'h04: return step_written;
        'h05: return {9'd0, step2_written};
        'h08: return 16'(updates);
        'h09: return 16'(dropped_bits);
        'h0A: return 16'(skipped_words);
        'h0B: return 16'(parity_errors);
        'h0C: return 16'(exports);
        'h0D: return 16'(predictor_updates);
        default: return '0;
      endcase
    endfunction

    // One clk_smp cycle

    function void store_word(bit [47:0] data, bit valid, bit gate);
      // write the history
      history[write_pointer] = {gate, valid, data};

      // finish stage 2 of the word read two cycles ago
      if (reads.size() > 0 && reads[0].cycle == cycle - STAGE_ACCEPT)
        accept(reads.pop_front());

      // Read OFFSET words behind the writer once the sweep is done. The test
      // is made every cycle, so raising OFFSET above the words stored since
      // the reset pauses the reader instead of reading old SRAM contents.
      if (cycle >= SWEEP_CYCLES && cycle >= int'(offset))
        read_history();
      else
        read_last_cycle = 1'b0;

      run_pipeline();

      write_pointer = (write_pointer + 1) % HISTORY_WORDS;
      cycle++;
      drain_link();
    endfunction

    local function void read_history();
      read_t read;
      int address;
      address = (write_pointer - int'(offset) + HISTORY_WORDS) % HISTORY_WORDS;
      read.cycle = cycle;
      read.consecutive = read_last_cycle && !offset_moved;
      read.stale = 1'b0;
      read.data = history[address][47:0];
      read.valid = history[address][48];
      read.gate = history[address][49];
      reads.push_back(read);
      read_last_cycle = 1'b1;
      offset_moved = 1'b0;
    endfunction

    local function void invalidate_window();
      foreach (window_valid[i]) begin
        window_valid[i] = 1'b0;
        window_data[i] = '0;
      end
    endfunction

    // Stage 2: sector, pairing and acceptance

    local function void accept(read_t read);
      bit start;
      bit taken;
      bit [3:0] bits;
      bit window_ok;
      bit tap_update;

      // find the sector start on the word side
      start = !read.stale && read.gate && read.consecutive && !previous_gate;
      previous_gate = read.gate;
      if (read.stale || !read.gate) begin
        in_sector = 1'b0;
      end else if (start) begin
        in_sector = 1'b1;
        position = '0;
        align_active = align_written;
        step_active = step_written;
        step2_active = step2_written;
        if (has_number)
          sector_number += 8'd1;
      end else if (in_sector) begin
        position += 12'd1;
      end

      // handle the oldest entry, and the next one too when the oldest is dropped
      taken = 1'b0;
      bits = '0;
      for (int handled = 0; handled < 2 && bit_buffer.size() > 0; handled++) begin
        entry_action_t action;
        action = entry_action(bit_buffer[0], start);
        if (action == ENTRY_TAKE) begin
          taken = 1'b1;
          bits = bit_buffer[0].bits;
          if (!has_number) begin
            sector_number = bit_buffer[0].sector;
            has_number = 1'b1;
          end
          void'(bit_buffer.pop_front());
        end else if (action == ENTRY_DROP) begin
          void'(bit_buffer.pop_front());
          dropped_bits++;
        end
        if (action != ENTRY_DROP)
          break;
      end
      if (start)
        entered_with_number = has_number;
      if (in_sector && !taken)
        skipped_words++;

      // shift the window
      for (int i = WINDOW_WORDS - 1; i > 0; i--) begin
        window_data[i] = window_data[i-1];
        window_valid[i] = window_valid[i-1];
      end
      window_data[0] = read.data;
      window_valid[0] = read.valid && !read.stale;
      window_ok = 1'b1;
      foreach (window_valid[i])
        window_ok &= window_valid[i];

      // decide the tap update
      tap_update = control[0] && taken && previous_taken && !start && window_ok;
      if (tap_update)
        slots[read.cycle % SLOTS] = start_position(read.cycle, bits);
      else
        slots[read.cycle % SLOTS] = null;

      previous_taken = taken;
      previous_bits = bits;
    endfunction

    // Between sectors the reader counts as past every position of the sector
    // it left. Without a number it keeps a position-0 entry for the next
    // sector start only between sectors or in a sector whose number a clk_dec
    // reset cleared, since elsewhere that entry may be the bits of a sector
    // whose start the reader never saw.
    local function entry_action_t entry_action(bit_entry_t entry, bit start);
      bit [7:0] behind;
      behind = sector_number - entry.sector;
      if (has_number) begin
        if (in_sector && behind == 0 && entry.position == position)
          return ENTRY_TAKE;
        if ((behind >= 8'd1 && behind <= 8'd127)
            || (behind == 0 && (!in_sector || entry.position < position)))
          return ENTRY_DROP;
        return ENTRY_WAIT;
      end
      if (start && entry.position == 0)
        return ENTRY_TAKE;
      if (entry.position != 0 || (in_sector && !entered_with_number) || (!in_sector && previous_gate))
        return ENTRY_DROP;
      return ENTRY_WAIT;
    endfunction

    local function tae_position start_position(int read_cycle, bit [3:0] bits);
      tae_position p;
      p = new();
      p.cycle = read_cycle;

      // copy the samples a[n-m] and b[n-m] out of the window
      for (int m = 0; m < SAMPLE_SPAN; m++) begin
        int back, k;
        back = m / 4;
        k = 3 - m % 4;
        p.a[m] = signed6(window_data[back][12*k +: 6]);
        p.b[m] = signed6(window_data[back][12*k+6 +: 6]);
      end

      // form x[n-j] and the context
      for (int j = 0; j < 4; j++)
        p.x[j] = bits[3-j] ? 1 : -1;
      p.x[4] = previous_bits[3] ? 1 : -1;
      p.ctx = {bits, previous_bits[3:2]};

      // carry the step sizes and alignment of this position
      p.align = int'(align_active);
      p.mu_eq = int'(step_active[3:0]);
      p.mu_t = int'(step_active[7:4]);
      p.mu_r = int'(step_active[11:8]);
      p.mu_p = int'(step_active[15:12]);
      p.mu_w = int'(step2_active[3:0]);
      p.main_tap = int'(step2_active[6:4]);

      // check the previous three positions for a predictor update
      p.predictor_update = control[1];
      for (int i = 1; i <= 3; i++)
        if (position_at(read_cycle - i) == null)
          p.predictor_update = 1'b0;
      return p;
    endfunction

    local function tae_position position_at(int read_cycle);
      tae_position p;
      if (read_cycle < 0)
        return null;
      p = slots[read_cycle % SLOTS];
      if (p == null || p.cycle != read_cycle)
        return null;
      return p;
    endfunction

    // Stages 4 to 13. Every stage reads what was registered before this
    // cycle, then the cycle's writes land.

    local function void run_pipeline();
      tae_position p;

      p = position_at(cycle - STAGE_EQUALIZE);
      if (p != null)
        equalize(p);
      p = position_at(cycle - STAGE_ERROR);
      if (p != null) begin
        compute_error(p);
        if (p.predictor_update)
          predict(p);
      end
      p = position_at(cycle - STAGE_ACCUMULATE);
      if (p != null) begin
        emit_eqw();
        if (p.predictor_update)
          accumulate(p);
      end

      p = position_at(cycle - STAGE_TAPS);
      if (p != null)
        update_taps(p);
      p = position_at(cycle - STAGE_ACCUMULATE);
      if (p != null && p.predictor_update) begin
        latest_state[p.ctx] = p.new_state;
        state_history[p.ctx].push_back(p.new_state);
        written[p.ctx] = 1'b1;
        predictor_updates++;
      end
      p = position_at(cycle - STAGE_WRITEBACK);
      if (p != null && p.predictor_update)
        landed_state[p.ctx] = p.new_state;
    endfunction

    local function void equalize(tae_position p);
      longint sum_a, sum_b;
      sum_a = 0;
      sum_b = 0;
      for (int k = 0; k < tap_count; k++) begin
        sum_a += fa[k] * p.a[k];
        sum_b += fb[k] * p.b[k + p.align];
      end
      p.y_a = sum_a >>> 8;
      p.y_b = sum_b >>> 8;
    endfunction

    local function void compute_error(tae_position p);
      longint d, d_a, d_b, e;

      // ideal output, error and noise samples
      d = 0;
      d_a = 0;
      d_b = 0;
      for (int j = 0; j < 5; j++) begin
        d += g[j] * p.x[j];
        d_a += ra[j] * p.x[j];
        d_b += rb[j] * p.x[j];
      end
      e = sat16(d - (p.y_a + p.y_b));
      p.noise_a = sat16(p.y_a - d_a);
      p.noise_b = sat16(p.y_b - d_b);

      // form the LMS deltas
      for (int k = 0; k < tap_count; k++) begin
        p.delta_fa[k] = (e * p.a[k]) >>> p.mu_eq;
        p.delta_fb[k] = (e * p.b[k + p.align]) >>> p.mu_eq;
      end
      for (int j = 0; j < 5; j++) begin
        p.delta_g[j] = (j == p.main_tap) ? 0 : -((e >>> p.mu_t) * p.x[j]);
        p.delta_ra[j] = (p.noise_a >>> p.mu_r) * p.x[j];
        p.delta_rb[j] = (p.noise_b >>> p.mu_r) * p.x[j];
      end
    endfunction

    local function void update_taps(tae_position p);
      for (int k = 0; k < tap_count; k++) begin
        fa[k] = sat16(fa[k] + p.delta_fa[k]);
        fb[k] = sat16(fb[k] + p.delta_fb[k]);
      end
      for (int j = 0; j < 5; j++) begin
        g[j] = sat16(g[j] + p.delta_g[j]);
        ra[j] = sat16(ra[j] + p.delta_ra[j]);
        rb[j] = sat16(rb[j] + p.delta_rb[j]);
      end
      updates++;
    endfunction

    local function void emit_eqw();
      eqw_word_t word;
      word.addr = 5'(eqw_word);
      word.data = '0;
      for (int i = 0; i < 4; i++) begin
        int entry;
        longint value;
        entry = 4 * eqw_word + i;
        if (entry < tap_count)
          value = fa[entry];
        else if (entry < 2 * tap_count)
          value = fb[entry - tap_count];
        else if (entry < 2 * tap_count + 5)
          value = g[entry - 2 * tap_count];
        else
          value = 0;
        word.data[16*i +: 16] = 16'(value);
      end
      eqw_queue.push_back(word);
      eqw_word = (eqw_word + 1) % eqw_words;
    endfunction

    // Noise predictor

    // Predict from the state landed before stage 8 and form the deltas.
    local function void predict(tae_position p);
      bit [223:0] state;
      longint noise_a[3], noise_b[3];
      longint sum_a, sum_b, error_a, error_b;
      int shift;

      for (int i = 1; i <= 3; i++) begin
        tae_position earlier;
        earlier = position_at(p.cycle - i);
        noise_a[i-1] = earlier.noise_a;
        noise_b[i-1] = earlier.noise_b;
      end

      // predict both heads
      state = landed_state[p.ctx];
      sum_a = 0;
      sum_b = 0;
      for (int i = 0; i < 3; i++) begin
        sum_a += signed16(state[16*i +: 16]) * noise_a[i]
               + signed16(state[16*(3+i) +: 16]) * noise_b[i];
        sum_b += signed16(state[16*(6+i) +: 16]) * noise_b[i]
               + signed16(state[16*(9+i) +: 16]) * noise_a[i];
      end
      error_a = sat16(p.noise_a - sat16(sum_a >>> 12));
      error_b = sat16(p.noise_b - sat16(sum_b >>> 12));

      // form the tap deltas and squared errors
      shift = 12 + p.mu_p;
      for (int i = 0; i < 3; i++) begin
        p.delta_p[i]   = (error_a * noise_a[i]) >>> shift;
        p.delta_p[3+i] = (error_a * noise_b[i]) >>> shift;
        p.delta_p[6+i] = (error_b * noise_b[i]) >>> shift;
        p.delta_p[9+i] = (error_b * noise_a[i]) >>> shift;
      end
      p.square_a = (error_a * error_a) >>> 8;
      p.square_b = (error_b * error_b) >>> 8;
      if (p.square_a > 'hFFFF)
        p.square_a = 'hFFFF;
      if (p.square_b > 'hFFFF)
        p.square_b = 'hFFFF;
    endfunction

    // Add the deltas to the newest state of the context, which already holds
    // every earlier update.
    local function void accumulate(tae_position p);
      bit [223:0] state;
      state = latest_state[p.ctx];
      for (int i = 0; i < 12; i++)
        state[16*i +: 16] = 16'(sat16(signed16(state[16*i +: 16]) + p.delta_p[i]));
      state[16*12 +: 16] = next_power(state[16*12 +: 16], p.square_a, p.mu_w);
      state[16*13 +: 16] = next_power(state[16*13 +: 16], p.square_b, p.mu_w);
      p.new_state = state;
    endfunction

    local function bit [15:0] next_power(bit [15:0] power, longint square, int mu_w);
      longint value;
      value = longint'(power) + ((square - longint'(power)) >>> mu_w);
      if (value < 0)
        value = 0;
      if (value > 'hFFFF)
        value = 'hFFFF;
      return 16'(value);
    endfunction

    // Export checks

    function bit [223:0] context_state(int ctx);
      return latest_state[ctx];
    endfunction

    // Whether a position has written the context back since the last clk_smp
    // reset. One that none has holds the sweep's state, which is never exported.
    function bit written_back(int ctx);
      return written[ctx];
    endfunction

    // Accept a state the context had at a write-back, at or after the last
    // one matched, and forget the older ones.
    function bit export_matches(int ctx, bit [223:0] state);
      for (int i = 0; i < state_history[ctx].size(); i++)
        if (state_history[ctx][i] == state) begin
          for (int j = 0; j < i; j++)
            void'(state_history[ctx].pop_front());
          exports++;
          return 1'b1;
        end
      return 1'b0;
    endfunction
  endclass

endpackage
