// Sample history buffer

module tae_history (
  input  logic        clk,
  input  logic        reset,

  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_gate,

  input  logic [9:0]  offset,
  input  logic        offset_write,

  output logic        read_access,
  output logic        word_read,
  output logic        word_gate,
  output logic        word_start,
  output logic        word_follows,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        parity_error
);

  logic [47:0] port_data;
  logic        port_valid;
  logic        port_gate;
  logic [7:0]  port_parity;
  logic        store;

  logic [9:0]  write_pointer;
  logic        wrapped;
  logic [63:0] write_word;

  logic        read_request;
  logic [9:0]  read_address;
  logic        read_follows;

  logic        access_follows;
  logic        access_bank;
  logic        access_upper;
  logic [63:0] access_data;
  logic [7:0]  access_parity;

  logic [63:0] bank0_lo_data;
  logic [63:0] bank0_hi_data;
  logic [63:0] bank1_lo_data;
  logic [63:0] bank1_hi_data;

  // Register the west port at the pins
  always_ff @(posedge clk) begin
    port_data <= smp_data;
    port_valid <= smp_valid;
    port_gate <= smp_gate;
    for (int i = 0; i < 8; i++) begin
      port_parity[i] <= ^smp_data[6*i +: 6];
    end
  end

  // Store from the first cycle out of reset
  always_ff @(posedge clk) begin
    store <= !reset;
  end

  assign write_word = {6'd0, port_parity, port_gate, port_valid, port_data};

  // Advance the write pointer on every stored word
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      wrapped <= 1'b0;
    end else if (store) begin
      write_pointer <= write_pointer + 10'd1;
      if (write_pointer == 10'h3ff) begin
        wrapped <= 1'b1;
      end
    end
  end

  // Read OFFSET words behind the write of the same cycle, with the OFFSET of that cycle.
  // The reader waits until the addressed word has been written since reset, because the
  // SRAMs are not cleared, and for the first 64 words, which the predictor sweep takes.
  assign read_address = write_pointer - offset;
  assign read_request = wrapped || (write_pointer >= offset && write_pointer >= 10'd64);

  // Count a word as following its predecessor unless OFFSET has just moved the reader
  assign read_follows = read_access && !offset_write;

  // Split the history over two banks by word parity
  tae_sram_256x64 u_bank0_lo (
    .clk           (clk),
    .read_request  (read_request && read_address[0] == 1'b0 && read_address[9] == 1'b0),
    .read_addr     (read_address[8:1]),
    .read_data     (bank0_lo_data),
    .write_request (store && write_pointer[0] == 1'b0 && write_pointer[9] == 1'b0),
    .write_addr    (write_pointer[8:1]),
    .write_data    (write_word)
  );

  tae_sram_256x64 u_bank0_hi (
    .clk           (clk),
    .read_request  (read_request && read_address[0] == 1'b0 && read_address[9] == 1'b1),
    .read_addr     (read_address[8:1]),
    .read_data     (bank0_hi_data),
    .write_request (store && write_pointer[0] == 1'b0 && write_pointer[9] == 1'b1),
    .write_addr    (write_pointer[8:1]),
    .write_data    (write_word)
  );

  tae_sram_256x64 u_bank1_lo (
    .clk           (clk),
    .read_request  (read_request && read_address[0] == 1'b1 && read_address[9] == 1'b0),
    .read_addr     (read_address[8:1]),
    .read_data     (bank1_lo_data),
    .write_request (store && write_pointer[0] == 1'b1 && write_pointer[9] == 1'b0),
    .write_addr    (write_pointer[8:1]),
    .write_data    (write_word)
  );

  tae_sram_256x64 u_bank1_hi (
    .clk           (clk),
    .read_request  (read_request && read_address[0] == 1'b1 && read_address[9] == 1'b1),
    .read_addr     (read_address[8:1]),
    .read_data     (bank1_hi_data),
    .write_request (store && write_pointer[0] == 1'b1 && write_pointer[9] == 1'b1),
    .write_addr    (write_pointer[8:1]),
    .write_data    (write_word)
  );

  // Track the read through the SRAM access
  always_ff @(posedge clk) begin
    if (reset) begin
      read_access <= 1'b0;
      access_follows <= 1'b0;
    end else begin
      read_access <= read_request;
      access_follows <= read_follows;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_address[0];
    access_upper <= read_address[9];
  end

  // Select the bank that was read
  always_comb begin
    case ({access_bank, access_upper})
      2'b00:   access_data = bank0_lo_data;
      2'b01:   access_data = bank0_hi_data;
      2'b10:   access_data = bank1_lo_data;
      default: access_data = bank1_hi_data;
    endcase
  end

  // Check even parity of every sample
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      access_parity[i] = ^access_data[6*i +: 6] ^ access_data[50 + i];
    end
  end

  // Register the word for pairing.
  // A word still in the SRAM access when OFFSET changes was read at the old distance, so it
  // enters stage 2 invalid and can start no sector.
  always_ff @(posedge clk) begin
    word_data <= access_data[47:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_read <= 1'b0;
      word_gate <= 1'b0;
      word_start <= 1'b0;
      word_follows <= 1'b0;
      word_valid <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      word_read <= read_access;
      word_gate <= read_access && access_data[49];
      word_start <= read_access && access_follows && !offset_write && access_data[49] && !word_gate;
      word_follows <= read_access && access_follows && !offset_write;
      word_valid <= read_access && !offset_write && access_data[48] && access_parity == 8'd0;
      parity_error <= read_access && access_parity != 8'd0;
    end
  end

endmodule
