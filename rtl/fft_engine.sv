// Radix-2 decimation-in-time FFT with one butterfly, in place in a flop memory.
// Samples are loaded in natural order at their bit-reversed position, and each
// stage waits for the previous one to drain, so a transform takes
// log2(POINTS) (POINTS / 2 + 3) + 1 cycles from start to done. The memory is
// split into two banks by address parity: the two words of a butterfly differ
// in one address bit, so each bank needs only one read and one write port.
module fft_engine #(
  parameter int POINTS = 32,
  parameter int WIDTH = 22,
  parameter int TWIDDLE_WIDTH = 16,
  // halve at every stage, else WIDTH must hold the largest bin
  parameter bit SCALE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // load, natural sample order, only while idle
  input  logic                              load,
  input  logic [$clog2(POINTS)-1:0]         load_index,
  input  logic signed [WIDTH-1:0]           load_real,
  input  logic signed [WIDTH-1:0]           load_imag,

  // transform
  input  logic                              start,
  output logic                              busy,
  output logic                              done,

  // bins, natural order, combinational from the memory while idle
  input  logic [$clog2(POINTS)-1:0]         read_index,
  output logic signed [WIDTH-1:0]           read_real,
  output logic signed [WIDTH-1:0]           read_imag,

  // multiplier lent out while idle, product = a b / 2^(TWIDDLE_WIDTH-2)
  input  logic                              multiply,
  input  logic signed [WIDTH-1:0]           multiply_a_real,
  input  logic signed [WIDTH-1:0]           multiply_a_imag,
  input  logic signed [TWIDDLE_WIDTH-1:0]   multiply_b_real,
  input  logic signed [TWIDDLE_WIDTH-1:0]   multiply_b_imag,
  output logic                              product_valid,
  output logic signed [WIDTH+2:0]           product_real,
  output logic signed [WIDTH+2:0]           product_imag
);

  localparam int INDEX_BITS = $clog2(POINTS);
  localparam int STAGES = INDEX_BITS;
  localparam int BUTTERFLIES = POINTS / 2;
  localparam int DRAIN = 2;
  localparam int TWIDDLE_FRACTION = TWIDDLE_WIDTH - 2;
  localparam int PRODUCT_WIDTH = WIDTH + TWIDDLE_WIDTH + 1;

  // cos and sin of 2 pi k / 32 in Q2.14
  function automatic logic signed [15:0] twiddle_cosine(input logic [3:0] k);
    case (k)
      4'd0: twiddle_cosine = 16'sd16384;
      4'd1: twiddle_cosine = 16'sd16069;
      4'd2: twiddle_cosine = 16'sd15137;
      4'd3: twiddle_cosine = 16'sd13623;
      4'd4: twiddle_cosine = 16'sd11585;
      4'd5: twiddle_cosine = 16'sd9102;
      4'd6: twiddle_cosine = 16'sd6270;
      4'd7: twiddle_cosine = 16'sd3196;
      4'd8: twiddle_cosine = 16'sd0;
      4'd9: twiddle_cosine = -16'sd3196;
      4'd10: twiddle_cosine = -16'sd6270;
      4'd11: twiddle_cosine = -16'sd9102;
      4'd12: twiddle_cosine = -16'sd11585;
      4'd13: twiddle_cosine = -16'sd13623;
      4'd14: twiddle_cosine = -16'sd15137;
      default: twiddle_cosine = -16'sd16069;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_sine(input logic [3:0] k);
    case (k)
      4'd0: twiddle_sine = 16'sd0;
      4'd1: twiddle_sine = 16'sd3196;
      4'd2: twiddle_sine = 16'sd6270;
      4'd3: twiddle_sine = 16'sd9102;
      4'd4: twiddle_sine = 16'sd11585;
      4'd5: twiddle_sine = 16'sd13623;
      4'd6: twiddle_sine = 16'sd15137;
      4'd7: twiddle_sine = 16'sd16069;
      4'd8: twiddle_sine = 16'sd16384;
      4'd9: twiddle_sine = 16'sd16069;
      4'd10: twiddle_sine = 16'sd15137;
      4'd11: twiddle_sine = 16'sd13623;
      4'd12: twiddle_sine = 16'sd11585;
      4'd13: twiddle_sine = 16'sd9102;
      4'd14: twiddle_sine = 16'sd6270;
      default: twiddle_sine = 16'sd3196;
    endcase
  endfunction

  function automatic logic signed [TWIDDLE_WIDTH-1:0] twiddle_round(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = 17'(value) + 17'((1 << (16 - TWIDDLE_WIDTH)) >> 1);
    twiddle_round = TWIDDLE_WIDTH'(rounded >>> (16 - TWIDDLE_WIDTH));
  endfunction

  function automatic logic [INDEX_BITS-1:0] bit_reverse(input logic [INDEX_BITS-1:0] value);
    for (int i = 0; i < INDEX_BITS; i++) begin
      bit_reverse[i] = value[INDEX_BITS-1-i];
    end
  endfunction

  localparam int DEPTH = POINTS / 2;

  // bank and word of an address
  function automatic logic bank_of(input logic [INDEX_BITS-1:0] index);
    bank_of = ^index;
  endfunction

  logic signed [WIDTH-1:0] bank_real [2][DEPTH];
  logic signed [WIDTH-1:0] bank_imag [2][DEPTH];

  // sequencer
  logic                          running;
  logic                          draining;
  logic [$clog2(STAGES)-1:0]     stage;
  logic [INDEX_BITS-2:0]         butterfly;
  logic [1:0]                    drain_count;
  logic                          last_stage;

  assign last_stage = stage == ($clog2(STAGES))'(STAGES - 1);
  assign busy = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      stage <= '0;
      butterfly <= '0;
      drain_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        draining <= 1'b0;
        stage <= '0;
        butterfly <= '0;
      end else if (running && !draining) begin
        butterfly <= butterfly + 1'b1;
        if (butterfly == (INDEX_BITS - 1)'(BUTTERFLIES - 1)) begin
          draining <= 1'b1;
          drain_count <= 2'(DRAIN);
        end
      end else if (running) begin
        drain_count <= drain_count - 2'd1;
        if (drain_count == 2'd0) begin
          draining <= 1'b0;
          stage <= stage + 1'b1;
          if (last_stage) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Butterfly addresses and twiddle, registered a cycle ahead of the read:
  // each is computed from the sequencer's next butterfly.
  function automatic logic [INDEX_BITS-1:0] top_of(input logic [$clog2(STAGES)-1:0] level,
                                                   input logic [INDEX_BITS-2:0] number);
    logic [INDEX_BITS-1:0] span;
    logic [INDEX_BITS-1:0] position;
    span = (INDEX_BITS)'(1) << level;
    position = (INDEX_BITS)'(number) & (span - 1'b1);
    top_of = (((INDEX_BITS)'(number) - position) << 1) + position;
  endfunction

  function automatic logic [3:0] twiddle_of(input logic [$clog2(STAGES)-1:0] level,
                                            input logic [INDEX_BITS-2:0] number);
    logic [INDEX_BITS-1:0] span;
    logic [INDEX_BITS-1:0] position;
    logic [$clog2(STAGES)-1:0] shift;
    span = (INDEX_BITS)'(1) << level;
    position = (INDEX_BITS)'(number) & (span - 1'b1);
    shift = ($clog2(STAGES))'(STAGES - 1) - level;
    twiddle_of = 4'(position << shift) << (5 - STAGES);
  endfunction

  logic [$clog2(STAGES)-1:0] next_stage;
  logic [INDEX_BITS-2:0]     next_butterfly;
  logic [INDEX_BITS-1:0]     next_top;
  logic [INDEX_BITS-1:0]     next_bottom;
  logic [3:0]                next_twiddle;
  logic                      top_bank;
  logic [INDEX_BITS-2:0]     butterfly_word [2];
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_real;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_imag;

  always_comb begin
    next_stage = stage;
    next_butterfly = butterfly + 1'b1;
    if (!running) begin
      next_stage = '0;
      next_butterfly = '0;
    end else if (draining) begin
      next_stage = stage + 1'b1;
      next_butterfly = '0;
    end
  end

  assign next_top = top_of(next_stage, next_butterfly);
  assign next_bottom = next_top + ((INDEX_BITS)'(1) << next_stage);
  assign next_twiddle = twiddle_of(next_stage, next_butterfly);

  always_ff @(posedge clk) begin
    top_bank <= bank_of(next_top);
    if (bank_of(next_top)) begin
      butterfly_word[0] <= next_bottom[INDEX_BITS-1:1];
      butterfly_word[1] <= next_top[INDEX_BITS-1:1];
    end else begin
      butterfly_word[0] <= next_top[INDEX_BITS-1:1];
      butterfly_word[1] <= next_bottom[INDEX_BITS-1:1];
    end
    twiddle_real <= twiddle_round(twiddle_cosine(next_twiddle));
    twiddle_imag <= -twiddle_round(twiddle_sine(next_twiddle));
  end

  // bank reads, the butterfly's pair while running, else the read port's bin
  logic [INDEX_BITS-2:0]   read_word [2];
  logic signed [WIDTH-1:0] word_real [2];
  logic signed [WIDTH-1:0] word_imag [2];

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_word[b] = running ? butterfly_word[b] : read_index[INDEX_BITS-1:1];
    assign word_real[b] = bank_real[b][read_word[b]];
    assign word_imag[b] = bank_imag[b][read_word[b]];
  end

  assign read_real = word_real[bank_of(read_index)];
  assign read_imag = word_imag[bank_of(read_index)];

  // operand registers
  logic                     operand_valid;
  logic                     operand_top_bank;
  logic [INDEX_BITS-2:0]    operand_word [2];
  logic signed [WIDTH-1:0]  operand_top_real;
  logic signed [WIDTH-1:0]  operand_top_imag;
  logic signed [WIDTH-1:0]  operand_bottom_real;
  logic signed [WIDTH-1:0]  operand_bottom_imag;
  logic signed [TWIDDLE_WIDTH-1:0] operand_twiddle_real;
  logic signed [TWIDDLE_WIDTH-1:0] operand_twiddle_imag;
  logic                     operand_lent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_lent <= 1'b0;
    end else begin
      operand_valid <= running && !draining;
      operand_lent <= multiply && !running;
    end
  end

  always_ff @(posedge clk) begin
    operand_top_bank <= top_bank;
    operand_word <= butterfly_word;
    operand_top_real <= word_real[top_bank];
    operand_top_imag <= word_imag[top_bank];
    if (running) begin
      operand_bottom_real <= word_real[!top_bank];
      operand_bottom_imag <= word_imag[!top_bank];
      operand_twiddle_real <= twiddle_real;
      operand_twiddle_imag <= twiddle_imag;
    end else begin
      operand_bottom_real <= multiply_a_real;
      operand_bottom_imag <= multiply_a_imag;
      operand_twiddle_real <= multiply_b_real;
      operand_twiddle_imag <= multiply_b_imag;
    end
  end

  // bottom times twiddle
  logic signed [PRODUCT_WIDTH-1:0] full_real;
  logic signed [PRODUCT_WIDTH-1:0] full_imag;

  complex_multiplier #(
    .A_WIDTH(WIDTH),
    .B_WIDTH(TWIDDLE_WIDTH),
    .ROUNDING(1 << (TWIDDLE_FRACTION - 1))
  ) u_multiplier (
    .clk(clk),
    .a_real(operand_bottom_real),
    .a_imag(operand_bottom_imag),
    .b_real(operand_twiddle_real),
    .b_imag(operand_twiddle_imag),
    .product_real(full_real),
    .product_imag(full_imag)
  );

  // top and addresses beside the multiplier
  logic [1:0]               pipe_valid;
  logic [1:0]               pipe_lent;
  logic [1:0]               pipe_top_bank;
  logic [INDEX_BITS-2:0]    pipe_word [2][2];
  logic signed [WIDTH-1:0]  pipe_real [2];
  logic signed [WIDTH-1:0]  pipe_imag [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_lent <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], operand_valid};
      pipe_lent <= {pipe_lent[0], operand_lent};
    end
  end

  always_ff @(posedge clk) begin
    pipe_top_bank <= {pipe_top_bank[0], operand_top_bank};
    pipe_word[0] <= operand_word;
    pipe_real[0] <= operand_top_real;
    pipe_imag[0] <= operand_top_imag;
    pipe_word[1] <= pipe_word[0];
    pipe_real[1] <= pipe_real[0];
    pipe_imag[1] <= pipe_imag[0];
  end

  // sum and difference
  logic signed [WIDTH+2:0]  turned_real;
  logic signed [WIDTH+2:0]  turned_imag;
  logic signed [WIDTH+3:0]  wide_sum_real;
  logic signed [WIDTH+3:0]  wide_sum_imag;
  logic signed [WIDTH+3:0]  wide_difference_real;
  logic signed [WIDTH+3:0]  wide_difference_imag;
  logic signed [WIDTH-1:0]  sum_real;
  logic signed [WIDTH-1:0]  sum_imag;
  logic signed [WIDTH-1:0]  difference_real;
  logic signed [WIDTH-1:0]  difference_imag;

  // products arrive rounded
  assign turned_real = (WIDTH + 3)'(full_real >>> TWIDDLE_FRACTION);
  assign turned_imag = (WIDTH + 3)'(full_imag >>> TWIDDLE_FRACTION);
  assign wide_sum_real = (WIDTH + 4)'(pipe_real[1]) + (WIDTH + 4)'(turned_real) + (WIDTH + 4)'(SCALE);
  assign wide_sum_imag = (WIDTH + 4)'(pipe_imag[1]) + (WIDTH + 4)'(turned_imag) + (WIDTH + 4)'(SCALE);
  assign wide_difference_real = (WIDTH + 4)'(pipe_real[1]) - (WIDTH + 4)'(turned_real) + (WIDTH + 4)'(SCALE);
  assign wide_difference_imag = (WIDTH + 4)'(pipe_imag[1]) - (WIDTH + 4)'(turned_imag) + (WIDTH + 4)'(SCALE);
  assign sum_real = WIDTH'(wide_sum_real >>> SCALE);
  assign sum_imag = WIDTH'(wide_sum_imag >>> SCALE);
  assign difference_real = WIDTH'(wide_difference_real >>> SCALE);
  assign difference_imag = WIDTH'(wide_difference_imag >>> SCALE);

  // lent product
  assign product_valid = pipe_lent[1];
  assign product_real = turned_real;
  assign product_imag = turned_imag;

  // bank writes, the butterfly's pair or a loaded sample
  logic [INDEX_BITS-1:0] load_position;
  logic [1:0]            bank_write;
  logic                  memory_clock;

  assign load_position = bit_reverse(load_index);

  // One gate covers both banks, which synthesis takes as one array.
  bank_clock_gate u_cg_memory (
    .clk(clk),
    .enable(|bank_write),
    .test_mode(test_mode),
    .gated_clk(memory_clock)
  );

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic                    write_enable;
    logic [INDEX_BITS-2:0]   write_word;
    logic signed [WIDTH-1:0] write_real;
    logic signed [WIDTH-1:0] write_imag;

    always_comb begin
      write_enable = pipe_valid[1];
      if (!pipe_valid[1]) begin
        write_enable = load && !running && bank_of(load_position) == 1'(b);
        write_word = load_position[INDEX_BITS-1:1];
        write_real = load_real;
        write_imag = load_imag;
      end else if (pipe_top_bank[1] == 1'(b)) begin
        write_word = pipe_word[1][b];
        write_real = sum_real;
        write_imag = sum_imag;
      end else begin
        write_word = pipe_word[1][b];
        write_real = difference_real;
        write_imag = difference_imag;
      end
    end

    assign bank_write[b] = write_enable;

    always_ff @(posedge memory_clock) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_enable && write_word == (INDEX_BITS - 1)'(i)) begin
          bank_real[b][i] <= write_real;
          bank_imag[b][i] <= write_imag;
        end
      end
    end
  end

endmodule
