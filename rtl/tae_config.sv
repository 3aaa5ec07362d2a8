// Configuration registers

module tae_config #(
  parameter int TAPS = 10
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_clear,

  input  logic        cfg_valid,
  input  logic        cfg_header,
  input  logic [7:0]  cfg_data,
  output logic        cfg_ready,

  output logic [2:0]  control,
  output logic [9:0]  offset,
  output logic        offset_write,
  output logic [3:0]  align,
  output logic [15:0] step,
  output logic [6:0]  step2,

  input  logic        inc_updates,
  input  logic [1:0]  inc_dropped,
  input  logic        inc_skipped,
  input  logic        inc_parity,
  input  logic        inc_exports,
  input  logic        inc_predictor_updates,

  output logic        answer_valid,
  output logic [63:0] answer_data,
  input  logic        answer_ready
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL           = 8'h01;
  localparam logic [7:0] ADDRESS_OFFSET            = 8'h02;
  localparam logic [7:0] ADDRESS_ALIGN             = 8'h03;
  localparam logic [7:0] ADDRESS_STEP              = 8'h04;
  localparam logic [7:0] ADDRESS_STEP2             = 8'h05;
  localparam logic [7:0] ADDRESS_UPDATES           = 8'h08;
  localparam logic [7:0] ADDRESS_DROPPED_BITS      = 8'h09;
  localparam logic [7:0] ADDRESS_SKIPPED_WORDS     = 8'h0A;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS     = 8'h0B;
  localparam logic [7:0] ADDRESS_EXPORTS           = 8'h0C;
  localparam logic [7:0] ADDRESS_PREDICTOR_UPDATES = 8'h0D;

  localparam logic [15:0] ID_VALUE = 16'h7A00 + 16'(TAPS);

  typedef enum logic [2:0] {
    IDLE,
    SKIP,
    WRITE_ADDRESS,
    WRITE_LOW,
    WRITE_HIGH,
    READ_ADDRESS
  } state_t;

  state_t      state;
  logic [7:0]  address;
  logic [7:0]  value_low;
  logic        take_byte;
  logic        write_done;
  logic        read_done;
  logic        read_pending;
  logic [15:0] write_value;
  logic [15:0] read_value;

  logic [8:0]  offset_high;
  logic [15:0] updates;
  logic [15:0] dropped_bits;
  logic [15:0] skipped_words;
  logic [15:0] parity_errors;
  logic [15:0] exports;
  logic [15:0] predictor_updates;

  // Accept bytes while no answer is stuck
  assign cfg_ready = !read_pending && (!answer_valid || answer_ready);
  assign take_byte = cfg_valid && cfg_ready;

  // Decode packets
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      state <= IDLE;
    end else if (take_byte && cfg_header) begin
      case (cfg_data)
        COMMAND_WRITE: state <= WRITE_ADDRESS;
        COMMAND_READ:  state <= READ_ADDRESS;
        default:       state <= SKIP;
      endcase
    end else if (take_byte) begin
      case (state)
        WRITE_ADDRESS: state <= WRITE_LOW;
        WRITE_LOW:     state <= WRITE_HIGH;
        WRITE_HIGH:    state <= IDLE;
        READ_ADDRESS:  state <= IDLE;
        default:       state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte && !cfg_header && (state == WRITE_ADDRESS || state == READ_ADDRESS)) begin
      address <= cfg_data;
    end
    if (take_byte && !cfg_header && state == WRITE_LOW) begin
      value_low <= cfg_data;
    end
  end

  assign write_done  = take_byte && !cfg_header && state == WRITE_HIGH;
  assign read_done   = take_byte && !cfg_header && state == READ_ADDRESS;
  assign write_value = {cfg_data, value_low};

  // Write registers on the last byte of a packet
  always_ff @(posedge clk) begin
    if (reset) begin
      control     <= 3'h7;
      offset_high <= 9'(401 >> 1);
      align       <= 4'h0;
      step        <= 16'h888A;
      step2       <= 7'h16;
    end else if (write_done) begin
      case (address)
        ADDRESS_CONTROL:    control     <= write_value[2:0];
        ADDRESS_OFFSET:     offset_high <= write_value[9:1];
        ADDRESS_ALIGN:      align       <= write_value[3:0];
        ADDRESS_STEP:       step        <= write_value;
        ADDRESS_STEP2:      step2       <= write_value[6:0];
        default:            ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_write <= 1'b0;
    end else begin
      offset_write <= write_done && address == ADDRESS_OFFSET;
    end
  end

  assign offset = {offset_high, 1'b1};

  // Count status events
  always_ff @(posedge clk) begin
    if (reset) begin
      updates           <= '0;
      dropped_bits      <= '0;
      skipped_words     <= '0;
      parity_errors     <= '0;
      exports           <= '0;
      predictor_updates <= '0;
    end else begin
      updates           <= updates + {15'd0, inc_updates};
      dropped_bits      <= dropped_bits + {14'd0, inc_dropped};
      skipped_words     <= skipped_words + {15'd0, inc_skipped};
      parity_errors     <= parity_errors + {15'd0, inc_parity};
      exports           <= exports + {15'd0, inc_exports};
      predictor_updates <= predictor_updates + {15'd0, inc_predictor_updates};
    end
  end

  // Read registers
  always_comb begin
    case (address)
      ADDRESS_ID:                read_value = ID_VALUE;
      ADDRESS_CONTROL:           read_value = {13'd0, control};
      ADDRESS_OFFSET:            read_value = {6'd0, offset};
      ADDRESS_ALIGN:             read_value = {12'd0, align};
      ADDRESS_STEP:              read_value = step;
      ADDRESS_STEP2:             read_value = {9'd0, step2};
      ADDRESS_UPDATES:           read_value = updates;
      ADDRESS_DROPPED_BITS:      read_value = dropped_bits;
      ADDRESS_SKIPPED_WORDS:     read_value = skipped_words;
      ADDRESS_PARITY_ERRORS:     read_value = parity_errors;
      ADDRESS_EXPORTS:           read_value = exports;
      ADDRESS_PREDICTOR_UPDATES: read_value = predictor_updates;
      default:                   read_value = '0;
    endcase
  end

  // Answer a read one cycle after its address byte
  // The register value is picked from the stored address, which keeps the queue head out of
  // the read multiplexer. Bytes wait for that cycle and while the answer is not taken.
  always_ff @(posedge clk) begin
    if (reset || link_clear) begin
      read_pending <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      read_pending <= read_done;
      if (read_pending) begin
        answer_valid <= 1'b1;
      end else if (answer_ready) begin
        answer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      answer_data <= {2'b01, 38'd0, address, read_value};
    end
  end

endmodule
