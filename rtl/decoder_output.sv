// Descrambling and byte packing of the decoded bits, eight bits a cycle.
// The channel's output state lives in context word 14 between symbols: PSDU
// length, data field bits seen, the bits of the byte in progress (carry), the
// scrambler state and the bytes of the word in progress. The scrambler state
// is taken from the first 7 SERVICE bits, and bytes 0 and 1 (SERVICE) and
// every bit after the PSDU are dropped.
module decoder_output
  import caloocan_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // data symbol handoff
  input  logic        start,
  input  logic [3:0]  channel,
  input  logic        last,
  input  logic [7:0]  output_steps,
  input  logic        trace_busy,

  // fresh output state after a good SIG
  input  logic        sig_init,
  input  logic [3:0]  sig_channel,
  input  logic [8:0]  sig_length,

  output logic        busy,

  // context word 14
  output logic        ctx_request,
  output logic        ctx_write,
  output logic [7:0]  ctx_address,
  output logic [63:0] ctx_write_data,
  input  logic        ctx_accept,
  input  logic        ctx_read_valid,
  input  logic [63:0] ctx_read_data,

  // decoded bits
  output logic        pop,
  input  logic [7:0]  chunk,

  // words to the MAC output
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [3:0]  word_channel,
  output logic        word_last,
  output logic [1:0]  word_bytes
);

  typedef enum logic [2:0] {
    OUTPUT_IDLE,
    OUTPUT_READ,
    OUTPUT_LOAD,
    OUTPUT_TRACE,
    OUTPUT_CHUNKS,
    OUTPUT_WRITE,
    OUTPUT_FLUSH
  } output_state_t;

  output_state_t state;
  logic          last_symbol;
  logic [7:0]    remaining;
  logic [8:0]    length;
  logic [9:0]    last_index;
  logic [12:0]   bit_count;
  logic [6:0]    carry;
  logic [6:0]    scrambler;
  logic [23:0]   accumulator;

  logic [3:0]    chunk_bits;
  logic [7:0]    descrambled;
  logic [6:0]    next_scrambler;
  logic [14:0]   combined;
  logic [3:0]    filled;
  logic          byte_complete;
  logic [9:0]    byte_index;
  logic [8:0]    psdu_byte;
  logic          byte_wanted;
  logic          byte_last;
  logic [7:0]    new_byte;
  logic          past_psdu;
  logic          step;
  logic          word_free;

  // chunk of up to eight bits
  // The chunk size is kept in a register beside the remaining count, and the
  // index of the last PSDU byte beside the length, to keep their compares out
  // of the byte assembly.
  function automatic logic [3:0] chunk_size(input logic [7:0] steps);
    chunk_size = steps >= 8'd8 ? 4'd8 : steps[3:0];
  endfunction

  assign byte_index = bit_count[12:3];
  assign past_psdu = byte_index > last_index;
  assign word_free = !word_valid || word_ready;
  assign step = state == OUTPUT_CHUNKS && remaining != 8'd0 && !past_psdu && word_free;
  assign pop = step;

  // descrambler, x^7 + x^4 + 1, newest bit in bit 0
  // All eight steps run and the chunk size only masks the bits and picks the
  // state at the end, so that it stays out of the scrambler chain.
  always_comb begin
    logic [6:0] lfsr;
    logic [6:0] lfsr_after [9];
    logic [7:0] scramble_bits;
    lfsr = scrambler;
    lfsr_after[0] = lfsr;
    for (int i = 0; i < 8; i++) begin
      if (bit_count == 13'd0 && i < 7) begin
        scramble_bits[i] = chunk[i];
      end else begin
        scramble_bits[i] = lfsr[6] ^ lfsr[3];
      end
      lfsr = {lfsr[5:0], scramble_bits[i]};
      lfsr_after[i+1] = lfsr;
    end

    for (int i = 0; i < 8; i++) begin
      descrambled[i] = (4'(i) < chunk_bits) & (chunk[i] ^ scramble_bits[i]);
    end

    next_scrambler = lfsr_after[8];
    for (int i = 0; i < 8; i++) begin
      if (4'(i) == chunk_bits) begin
        next_scrambler = lfsr_after[i];
      end
    end
  end

  // byte assembly
  assign combined = ({7'd0, descrambled} << bit_count[2:0]) | {8'd0, carry};
  assign filled = {1'b0, bit_count[2:0]} + chunk_bits;
  assign byte_complete = filled >= 4'd8;
  assign new_byte = combined[7:0];
  assign psdu_byte = 9'(byte_index - 10'd2);
  assign byte_wanted = byte_complete && byte_index >= 10'd2 && !past_psdu;
  assign byte_last = byte_index == last_index;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OUTPUT_IDLE;
      word_channel <= 4'd0;
      last_symbol <= 1'b0;
      remaining <= 8'd0;
      chunk_bits <= 4'd0;
    end else begin
      case (state)
        OUTPUT_IDLE: begin
          if (sig_init) begin
            state <= OUTPUT_WRITE;
            word_channel <= sig_channel;
          end else if (start) begin
            state <= OUTPUT_READ;
            word_channel <= channel;
            last_symbol <= last;
            remaining <= output_steps;
            chunk_bits <= chunk_size(output_steps);
          end
        end
        OUTPUT_READ: begin
          if (ctx_accept) begin
            state <= OUTPUT_LOAD;
          end
        end
        OUTPUT_LOAD: begin
          if (ctx_read_valid) begin
            state <= OUTPUT_TRACE;
          end
        end
        OUTPUT_TRACE: begin
          if (!trace_busy) begin
            state <= OUTPUT_CHUNKS;
          end
        end
        OUTPUT_CHUNKS: begin
          if (step) begin
            remaining <= remaining - {4'd0, chunk_bits};
            chunk_bits <= chunk_size(remaining - {4'd0, chunk_bits});
          end
          if ((remaining == 8'd0 || past_psdu) && last_symbol) begin
            state <= OUTPUT_FLUSH;
          end else if (remaining == 8'd0 || past_psdu) begin
            state <= OUTPUT_WRITE;
          end
        end
        OUTPUT_WRITE: begin
          if (ctx_accept) begin
            state <= OUTPUT_IDLE;
          end
        end
        OUTPUT_FLUSH: begin
          if (!word_valid) begin
            state <= OUTPUT_IDLE;
          end
        end
        default: begin
          state <= OUTPUT_IDLE;
        end
      endcase
    end
  end

  assign busy = state != OUTPUT_IDLE || word_valid;

  // output state of the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 9'd0;
      last_index <= 10'd1;
      bit_count <= 13'd0;
      carry <= 7'd0;
      scrambler <= 7'd0;
      accumulator <= 24'd0;
    end else if (state == OUTPUT_IDLE && sig_init) begin
      length <= sig_length;
      last_index <= {1'b0, sig_length} + 10'd1;
      bit_count <= 13'd0;
      carry <= 7'd0;
      scrambler <= 7'd0;
      accumulator <= 24'd0;
    end else if (state == OUTPUT_LOAD && ctx_read_valid) begin
      length <= ctx_read_data[8:0];
      last_index <= {1'b0, ctx_read_data[8:0]} + 10'd1;
      bit_count <= ctx_read_data[21:9];
      carry <= ctx_read_data[28:22];
      scrambler <= ctx_read_data[35:29];
      accumulator <= ctx_read_data[59:36];
    end else if (step) begin
      bit_count <= bit_count + {9'd0, chunk_bits};
      scrambler <= next_scrambler;
      carry <= byte_complete ? combined[14:8] : combined[6:0];
      if (byte_wanted) begin
        if (psdu_byte[1:0] == 2'd3 || byte_last) begin
          accumulator <= 24'd0;
        end else if (psdu_byte[1:0] == 2'd0) begin
          accumulator[7:0] <= new_byte;
        end else if (psdu_byte[1:0] == 2'd1) begin
          accumulator[15:8] <= new_byte;
        end else begin
          accumulator[23:16] <= new_byte;
        end
      end
    end
  end

  // word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      word_last <= 1'b0;
      word_bytes <= 2'd0;
    end else if (step && byte_wanted && (psdu_byte[1:0] == 2'd3 || byte_last)) begin
      word_valid <= 1'b1;
      word_data <= {8'd0, accumulator} | ({24'd0, new_byte} << (8 * psdu_byte[1:0]));
      word_last <= byte_last;
      word_bytes <= psdu_byte[1:0];
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // context requests
  assign ctx_request = state == OUTPUT_READ || state == OUTPUT_WRITE;
  assign ctx_write = state == OUTPUT_WRITE;
  assign ctx_address = {word_channel, CTX_OUTPUT};
  assign ctx_write_data = {4'd0, accumulator, scrambler, carry, bit_count, length};

endmodule
