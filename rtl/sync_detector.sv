// Sync unit: short training field detection for every channel in search.
// Lags from the ring writer wait in a queue for the shared multiplier, then
// update the channel's leaky autocorrelation C and power P and go through the
// plateau and drop test. C is kept aside on the frame that completes the 32
// passes. A drop reports the grid start at once, and the shared CORDIC then
// turns the kept C into the coarse frequency, held until the next detection.
module sync_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lag_valid,
  input  logic [3:0]   lag_channel,
  input  logic [31:0]  lag_current,
  input  logic [31:0]  lag_past,
  input  logic [15:0]  frame,
  input  logic         restart,
  input  logic [15:0]  search_mask,
  input  logic         rx_enable,
  input  logic [15:0]  channel_enable,
  input  logic [4:0]   threshold,
  input  logic [15:0]  floor,
  output logic         detect_valid,
  output logic [3:0]   detect_channel,
  output logic [15:0]  detect_grid,
  output logic [255:0] detect_frequency
);

  import caloocan_rx_pkg::*;

  localparam int PLATEAU_FRAMES = 32;
  localparam int PLATEAU_LIMIT = 240;
  localparam int TAG_WIDTH = 5;

  logic [15:0] active;

  assign active = search_mask & channel_enable & {16{rx_enable}};

  // Lags are registered before the queue, with the channel's enable and the
  // frame parity of their arrival, so that neither the ring read data nor the
  // search mask runs into the queue's write enables.
  logic                         arrival_valid;
  logic [TAG_WIDTH+63:0]        arrival_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= lag_valid && active[lag_channel] && !restart;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= {frame[0], lag_channel, lag_current, lag_past};
  end

  // lag queue: {parity of the frame, channel, current, past}
  logic                         queue_empty;
  logic                         queue_pop;
  logic [TAG_WIDTH+63:0]        queue_head;

  sync_queue #(
    .WIDTH(TAG_WIDTH + 64),
    .DEPTH(12)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flush(restart),
    .push(arrival_valid),
    .push_data(arrival_data),
    .pop(queue_pop),
    .empty(queue_empty),
    .head(queue_head)
  );

  // products
  logic               correlation_valid;
  logic signed [24:0] correlation_real;
  logic signed [24:0] correlation_imag;
  logic [23:0]        power_sample;
  logic [3:0]         correlation_channel;
  logic               correlation_parity;

  sync_correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .flush(restart),
    .head_valid(!queue_empty),
    .head_current(queue_head[63:32]),
    .head_past(queue_head[31:0]),
    .head_pop(queue_pop),
    .result_valid(correlation_valid),
    .correlation_real(correlation_real),
    .correlation_imag(correlation_imag),
    .power(power_sample)
  );

  // The popped lag's channel is held until its result, also as a one-hot
  // select for the state read. The result comes six cycles after the pop, in
  // the cycle of the next pop at the earliest, so a longer correlator
  // pipeline needs the channel carried along with it.
  logic [15:0]        correlation_select;
  logic               correlation_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_pending <= 1'b0;
    end else if (restart) begin
      correlation_pending <= 1'b0;
    end else if (queue_pop) begin
      correlation_pending <= 1'b1;
    end else if (correlation_valid) begin
      correlation_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !restart) begin
      assert (!(queue_pop && correlation_pending && !correlation_valid)) else $error("sync lag popped before the previous result");
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      correlation_parity <= queue_head[68];
      correlation_channel <= queue_head[67:64];
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        correlation_select[c] <= queue_head[67:64] == 4'(c);
      end
    end
  end

  // Channel state. A channel that leaves search is only marked fresh, and
  // its state reads as zero until it is written again.
  logic signed [24:0] average_real [NUM_CHANNELS];
  logic signed [24:0] average_imag [NUM_CHANNELS];
  logic [23:0]        average_power [NUM_CHANNELS];
  logic [7:0]         run [NUM_CHANNELS];
  logic [15:0]        plateau;
  logic [15:0]        fresh;
  logic [15:0]        pending;

  // C on the frame that reached the plateau
  logic signed [24:0] entry_real [NUM_CHANNELS];
  logic signed [24:0] entry_imag [NUM_CHANNELS];

  // state of the channel being updated, read in the cycle of the products
  logic               read_valid;
  logic [3:0]         read_channel;
  logic [15:0]        read_select;
  logic               read_parity;
  logic signed [24:0] stored_real;
  logic signed [24:0] stored_imag;
  logic [23:0]        stored_power;
  logic [7:0]         stored_run;
  logic               stored_plateau;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= correlation_valid && !restart;
    end
  end

  // The state is read as an OR of the selected channel's registers.
  logic signed [24:0] select_real;
  logic signed [24:0] select_imag;
  logic [23:0]        select_power;
  logic [7:0]         select_run;
  logic               select_plateau;

  always_comb begin
    select_real = 25'sd0;
    select_imag = 25'sd0;
    select_power = 24'd0;
    select_run = 8'd0;
    select_plateau = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (correlation_select[c] && !fresh[c]) begin
        select_real |= average_real[c];
        select_imag |= average_imag[c];
        select_power |= average_power[c];
        select_run |= run[c];
        select_plateau |= plateau[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_valid) begin
      read_channel <= correlation_channel;
      read_select <= correlation_select;
      read_parity <= correlation_parity;
      stored_real <= select_real;
      stored_imag <= select_imag;
      stored_power <= select_power;
      stored_run <= select_run;
      stored_plateau <= select_plateau;
    end
  end

  // Leaky averages: the steps towards the new products are registered, and
  // the sums are formed in the first test step.
  logic signed [25:0] change_real;
  logic signed [25:0] change_imag;
  logic signed [24:0] change_power;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      change_real <= (26'(correlation_real) - 26'(stored_real)) >>> 3;
      change_imag <= (26'(correlation_imag) - 26'(stored_imag)) >>> 3;
      change_power <= ($signed({1'b0, power_sample}) - $signed({1'b0, stored_power})) >>> 3;
    end
  end

  // Test steps: 0 the averages, 1 to 3 threshold times power (two threshold
  // bits a step) and the magnitude estimate, 4 the decision, 5 its writes.
  logic               test_busy;
  logic [2:0]         test_step;
  logic [3:0]         test_channel;
  logic [15:0]        test_select;
  logic               test_parity;
  logic signed [24:0] test_real;
  logic signed [24:0] test_imag;
  logic [23:0]        test_power;
  logic [25:0]        magnitude_first;
  logic [25:0]        magnitude_second;
  logic [7:0]         test_run;
  logic               test_plateau;
  logic [5:0]         test_threshold;
  logic [28:0]        test_product;
  logic               test_decide;

  assign test_decide = test_busy && test_step == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_busy <= 1'b0;
      test_step <= 3'd0;
    end else if (restart) begin
      test_busy <= 1'b0;
      test_step <= 3'd0;
    end else if (read_valid) begin
      test_busy <= 1'b1;
      test_step <= 3'd0;
    end else if (test_busy) begin
      test_busy <= test_step != 3'd5;
      test_step <= test_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (test_busy && test_step == 3'd0) begin
      test_real <= 25'(26'(stored_real) + change_real);
      test_imag <= 25'(26'(stored_imag) + change_imag);
      test_power <= 24'($signed({1'b0, stored_power}) + change_power);
    end
  end

  // Magnitude estimate max + min / 2 without an ordering step: the larger of
  // |a| + |b| / 2 and |b| + |a| / 2 is the estimate, so both are compared
  // with the product. The absolute parts take two steps, the ones' complement
  // and then the increment.
  logic [24:0] inverted_real;
  logic [24:0] inverted_imag;
  logic        negative_real;
  logic        negative_imag;
  logic [24:0] magnitude_real;
  logic [24:0] magnitude_imag;

  always_ff @(posedge clk) begin
    if (test_busy && test_step == 3'd1) begin
      inverted_real <= test_real < 0 ? ~test_real : test_real;
      inverted_imag <= test_imag < 0 ? ~test_imag : test_imag;
      negative_real <= test_real < 0;
      negative_imag <= test_imag < 0;
    end
    if (test_busy && test_step == 3'd2) begin
      magnitude_real <= inverted_real + 25'(negative_real);
      magnitude_imag <= inverted_imag + 25'(negative_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      test_channel <= read_channel;
      test_select <= read_select;
      test_parity <= read_parity;
      test_run <= stored_run;
      test_plateau <= stored_plateau;
      test_threshold <= {1'b0, threshold};
      test_product <= 29'd0;
    end else if (test_busy && test_step >= 3'd1 && test_step <= 3'd3) begin
      test_product <= (test_product << 2)
                    + (test_threshold[5] ? 29'(test_power) << 1 : 29'd0)
                    + (test_threshold[4] ? 29'(test_power) : 29'd0);
      test_threshold <= test_threshold << 2;
    end
    if (test_busy && test_step == 3'd3) begin
      magnitude_first <= 26'(magnitude_real) + 26'(magnitude_imag >> 1);
      magnitude_second <= 26'(magnitude_imag) + 26'(magnitude_real >> 1);
    end
  end

  // decision, registered in step 4
  logic        above;
  logic        passes;
  logic        drops;

  assign above = {magnitude_first, 4'b0000} >= 30'(test_product) || {magnitude_second, 4'b0000} >= 30'(test_product);
  assign passes = above && test_power >= 24'(floor);
  assign drops = !above;

  logic        decide_write_back;
  logic        decide_clear;
  logic        decide_detection;
  logic        decide_entry;
  logic [7:0]  decide_run;
  logic        decide_plateau;

  always_comb begin
    decide_write_back = 1'b0;
    decide_clear = 1'b0;
    decide_detection = 1'b0;
    decide_entry = 1'b0;
    decide_run = test_run;
    decide_plateau = test_plateau;
    if (test_plateau) begin
      if (drops) begin
        decide_detection = 1'b1;
        decide_clear = 1'b1;
      end else if (test_run == 8'(PLATEAU_LIMIT)) begin
        decide_clear = 1'b1;
      end else begin
        decide_write_back = 1'b1;
        decide_run = test_run + 8'd1;
      end
    end else begin
      decide_write_back = 1'b1;
      if (!passes) begin
        decide_run = 8'd0;
      end else if (test_run == 8'(PLATEAU_FRAMES - 1)) begin
        decide_run = 8'd0;
        decide_plateau = 1'b1;
        decide_entry = 1'b1;
      end else begin
        decide_run = test_run + 8'd1;
      end
    end
  end

  logic        decided_write_back;
  logic        decided_clear;
  logic        decided_detection;
  logic        decided_entry;
  logic [7:0]  write_run;
  logic        write_plateau;

  always_ff @(posedge clk) begin
    if (test_busy && test_step == 3'd4) begin
      decided_write_back <= decide_write_back;
      decided_clear <= decide_clear;
      decided_detection <= decide_detection;
      decided_entry <= decide_entry;
      write_run <= decide_run;
      write_plateau <= decide_plateau;
    end
  end

  // The channel's enable is looked at when the decision is applied.
  logic        test_active;
  logic        write_back;
  logic        clear_channel;
  logic        detection;
  logic [15:0] write_select;
  logic [15:0] entry_select;

  assign test_active = active[test_channel];
  assign write_back = test_decide && test_active && decided_write_back;
  assign clear_channel = test_decide && test_active && decided_clear;
  assign detection = test_decide && test_active && decided_detection;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_select[c] = test_decide && test_select[c] && active[c] && decided_write_back;
      entry_select[c] = test_decide && test_select[c] && active[c] && decided_entry;
    end
  end

  // shared CORDIC, lowest pending channel first, chosen a cycle ahead
  logic        cordic_choose;
  logic        cordic_take;
  logic [3:0]  cordic_channel;
  logic        cordic_running;
  logic        cordic_done;
  logic signed [15:0] cordic_angle_value;
  logic [3:0]  lowest_pending;

  always_comb begin
    lowest_pending = 4'd0;
    for (int c = NUM_CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        lowest_pending = 4'(c);
      end
    end
  end

  // The chosen channel's C is registered a cycle before the start, so that
  // the entry select is not in front of the CORDIC's own negation.
  logic               cordic_fetch;
  logic signed [24:0] cordic_real;
  logic signed [24:0] cordic_imag;

  assign cordic_choose = pending != 16'd0 && !cordic_running && !cordic_fetch && !cordic_take;

  always_ff @(posedge clk) begin
    if (cordic_fetch) begin
      cordic_real <= entry_real[cordic_channel];
      cordic_imag <= entry_imag[cordic_channel];
    end
  end

  cordic_angle #(
    .WIDTH(25)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(cordic_take),
    .value_real(cordic_real),
    .value_imag(cordic_imag),
    .busy(),
    .done(cordic_done),
    .angle(cordic_angle_value)
  );

  // The next channel is chosen only once this angle is out, so that
  // cordic_channel still names it at done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_fetch <= 1'b0;
      cordic_take <= 1'b0;
      cordic_channel <= 4'd0;
      cordic_running <= 1'b0;
    end else begin
      cordic_fetch <= cordic_choose;
      cordic_take <= cordic_fetch;
      if (cordic_choose) begin
        cordic_channel <= lowest_pending;
      end
      if (cordic_take) begin
        cordic_running <= 1'b1;
      end else if (cordic_done) begin
        cordic_running <= 1'b0;
      end
    end
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plateau <= 16'd0;
      fresh <= 16'hFFFF;
      pending <= 16'd0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (restart) begin
          plateau[c] <= 1'b0;
          fresh[c] <= 1'b1;
          pending[c] <= 1'b0;
        end else begin
          if (detection && test_select[c]) begin
            pending[c] <= 1'b1;
          end else if (cordic_choose && lowest_pending == 4'(c)) begin
            pending[c] <= 1'b0;
          end
          if ((clear_channel || write_back) && test_select[c]) begin
            plateau[c] <= write_plateau && !clear_channel;
            fresh[c] <= clear_channel;
          end else if (!active[c]) begin
            fresh[c] <= 1'b1;
          end
        end
      end
    end
  end

  // A lag is decided within a frame of its arrival, so the parity of its
  // frame tells whether the frame counter has moved on meanwhile.
  logic [15:0] drop_grid;

  assign drop_grid = frame[0] == test_parity ? frame + 16'(GRID_OFFSET - SYNC_DROP_DELAY) : frame + 16'(GRID_OFFSET - SYNC_DROP_DELAY - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      detect_channel <= 4'd0;
      detect_grid <= 16'd0;
    end else begin
      detect_valid <= detection && !restart;
      if (detection) begin
        detect_channel <= test_channel;
        detect_grid <= drop_grid;
      end
    end
  end

  // Channel state, kept C and frequency, each behind a gate of its own. A
  // gate covers every channel, because an array written under several clocks
  // is not mapped to flops by synthesis.
  logic state_clock;
  logic entry_clock;
  logic frequency_clock;

  bank_clock_gate u_cg_state (
    .clk(clk),
    .enable(|write_select),
    .test_mode(test_mode),
    .gated_clk(state_clock)
  );

  bank_clock_gate u_cg_entries (
    .clk(clk),
    .enable(|entry_select),
    .test_mode(test_mode),
    .gated_clk(entry_clock)
  );

  bank_clock_gate u_cg_frequency (
    .clk(clk),
    .enable(cordic_done),
    .test_mode(test_mode),
    .gated_clk(frequency_clock)
  );

  always_ff @(posedge state_clock) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (write_select[c]) begin
        average_real[c] <= test_real;
        average_imag[c] <= test_imag;
        average_power[c] <= test_power;
        run[c] <= write_run;
      end
    end
  end

  always_ff @(posedge entry_clock) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (entry_select[c]) begin
        entry_real[c] <= test_real;
        entry_imag[c] <= test_imag;
      end
    end
  end

  always_ff @(posedge frequency_clock or negedge rst_n) begin
    if (!rst_n) begin
      detect_frequency <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (cordic_done && cordic_channel == 4'(c)) begin
          detect_frequency[16*c +: 16] <= cordic_angle_value >>> 3;
        end
      end
    end
  end

endmodule
