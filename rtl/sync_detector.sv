// Sync unit: short training field detection for every channel in search.
// Lags from the ring writer wait in a queue for the shared multiplier, then
// update the channel's leaky autocorrelation C and power P and go through the
// plateau and drop test. C is kept aside on the frame that completes the 32
// passes. A drop reports the grid start at once, and the shared CORDIC then
// turns the kept C into the coarse frequency, held until the next detection.
module sync_detector (
  input  logic         clk,
  input  logic         rst_n,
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
    .flush(restart),
    .push(lag_valid && active[lag_channel]),
    .push_data({frame[0], lag_channel, lag_current, lag_past}),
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

  // The popped lag's channel is held until its result, which comes before the
  // next pop.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      correlation_parity <= queue_head[68];
      correlation_channel <= queue_head[67:64];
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

  always_ff @(posedge clk) begin
    if (correlation_valid) begin
      read_channel <= correlation_channel;
      read_parity <= correlation_parity;
      stored_real <= fresh[correlation_channel] ? 25'sd0 : average_real[correlation_channel];
      stored_imag <= fresh[correlation_channel] ? 25'sd0 : average_imag[correlation_channel];
      stored_power <= fresh[correlation_channel] ? 24'd0 : average_power[correlation_channel];
      stored_run <= fresh[correlation_channel] ? 8'd0 : run[correlation_channel];
      stored_plateau <= !fresh[correlation_channel] && plateau[correlation_channel];
    end
  end

  // leaky averages
  logic signed [25:0] step_real;
  logic signed [25:0] step_imag;
  logic signed [24:0] step_power;
  logic signed [24:0] next_real;
  logic signed [24:0] next_imag;
  logic [23:0]        next_power;

  assign step_real = (26'(correlation_real) - 26'(stored_real)) >>> 3;
  assign step_imag = (26'(correlation_imag) - 26'(stored_imag)) >>> 3;
  assign step_power = ($signed({1'b0, power_sample}) - $signed({1'b0, stored_power})) >>> 3;
  assign next_real = 25'(26'(stored_real) + step_real);
  assign next_imag = 25'(26'(stored_imag) + step_imag);
  assign next_power = 24'($signed({1'b0, stored_power}) + step_power);

  // test stage: threshold times power, one threshold bit a cycle
  logic               test_busy;
  logic [2:0]         test_step;
  logic [3:0]         test_channel;
  logic               test_parity;
  logic signed [24:0] test_real;
  logic signed [24:0] test_imag;
  logic [23:0]        test_power;
  logic [25:0]        test_magnitude;
  logic [7:0]         test_run;
  logic               test_plateau;
  logic [4:0]         test_threshold;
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

  // Magnitude estimate max + min / 2 over three steps: the absolute parts,
  // then the same pair in order, then the sum.
  logic [24:0] magnitude_large;
  logic [24:0] magnitude_small;

  always_ff @(posedge clk) begin
    if (test_busy && test_step == 3'd0) begin
      magnitude_large <= test_real < 0 ? 25'(-test_real) : 25'(test_real);
      magnitude_small <= test_imag < 0 ? 25'(-test_imag) : 25'(test_imag);
    end else if (test_busy && test_step == 3'd1 && magnitude_small > magnitude_large) begin
      magnitude_large <= magnitude_small;
      magnitude_small <= magnitude_large;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      test_channel <= read_channel;
      test_parity <= read_parity;
      test_real <= next_real;
      test_imag <= next_imag;
      test_power <= next_power;
      test_run <= stored_run;
      test_plateau <= stored_plateau;
      test_threshold <= threshold;
      test_product <= 29'd0;
    end else if (test_busy && test_step != 3'd5) begin
      test_product <= (test_product << 1) + (test_threshold[4] ? 29'(test_power) : 29'd0);
      test_threshold <= test_threshold << 1;
    end
    if (test_busy && test_step == 3'd2) begin
      test_magnitude <= 26'(magnitude_large) + 26'(magnitude_small >> 1);
    end
  end

  // decision
  logic [29:0] scaled_16;
  logic        passes;
  logic        drops;
  logic        test_active;

  assign scaled_16 = {test_magnitude, 4'b0000};
  assign passes = scaled_16 >= 30'(test_product) && test_power >= 24'(floor);
  assign drops = scaled_16 < 30'(test_product);
  assign test_active = active[test_channel];

  logic        write_back;
  logic        clear_channel;
  logic        detection;
  logic        entry;
  logic [7:0]  write_run;
  logic        write_plateau;

  always_comb begin
    write_back = 1'b0;
    clear_channel = 1'b0;
    detection = 1'b0;
    entry = 1'b0;
    write_run = test_run;
    write_plateau = test_plateau;
    if (test_decide && test_active) begin
      if (test_plateau) begin
        if (drops) begin
          detection = 1'b1;
          clear_channel = 1'b1;
        end else if (test_run == 8'(PLATEAU_LIMIT)) begin
          clear_channel = 1'b1;
        end else begin
          write_back = 1'b1;
          write_run = test_run + 8'd1;
        end
      end else begin
        write_back = 1'b1;
        if (!passes) begin
          write_run = 8'd0;
        end else if (test_run == 8'(PLATEAU_FRAMES - 1)) begin
          write_run = 8'd0;
          write_plateau = 1'b1;
          entry = 1'b1;
        end else begin
          write_run = test_run + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      average_real[test_channel] <= test_real;
      average_imag[test_channel] <= test_imag;
      average_power[test_channel] <= test_power;
      run[test_channel] <= write_run;
    end
    if (entry) begin
      entry_real[test_channel] <= test_real;
      entry_imag[test_channel] <= test_imag;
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
          if (detection && test_channel == 4'(c)) begin
            pending[c] <= 1'b1;
          end else if (cordic_choose && lowest_pending == 4'(c)) begin
            pending[c] <= 1'b0;
          end
          if ((clear_channel || write_back) && test_channel == 4'(c)) begin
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
  logic [15:0] drop_frame;

  assign drop_frame = frame[0] == test_parity ? frame : frame - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      detect_channel <= 4'd0;
      detect_grid <= 16'd0;
      detect_frequency <= '0;
    end else begin
      detect_valid <= detection && !restart;
      if (detection) begin
        detect_channel <= test_channel;
        detect_grid <= drop_frame + 16'(GRID_OFFSET - SYNC_DROP_DELAY);
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (cordic_done && cordic_channel == 4'(c)) begin
          detect_frequency[16*c +: 16] <= cordic_angle_value >>> 3;
        end
      end
    end
  end

endmodule
