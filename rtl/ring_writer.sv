// Ring writer: stores each channel's samples through port A of the rings.
// In search a channel's samples go round the free slot, and the sample 8
// frames older is read back in the next cycle for the sync unit. After a
// detection frames 6 to 37 of each 40-frame symbol go to alternating slots,
// and each completed symbol is reported to the scheduler. A write that would
// hit a kept slot is dropped as an overrun and the channel returns to search.
module ring_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // channelizer output
  input  logic         in_valid,
  input  logic [3:0]   in_channel,
  input  logic [31:0]  in_sample,
  input  logic [15:0]  in_frame,
  input  logic         in_frame_ok,
  input  logic         restart,

  // ring port A
  output logic [3:0]   ring_enable,
  output logic [3:0]   ring_write,
  output logic [31:0]  ring_address,
  output logic [127:0] ring_write_data,
  input  logic [127:0] ring_read_data,

  // sync unit
  output logic         lag_valid,
  output logic [3:0]   lag_channel,
  output logic [31:0]  lag_current,
  output logic [31:0]  lag_past,
  output logic [15:0]  search_mask,
  output logic [15:0]  channel_busy,
  input  logic         detect_valid,
  input  logic [3:0]   detect_channel,
  input  logic [15:0]  detect_grid,

  // scheduler
  output logic         symbol_valid,
  output logic [3:0]   symbol_channel,
  output logic         symbol_slot,
  output logic [3:0]   symbol_tag,
  output logic         overrun_valid,
  output logic [3:0]   overrun_channel,
  input  logic [31:0]  slot_kept,
  input  logic         count_valid,
  input  logic [3:0]   count_channel,
  input  logic [8:0]   count_symbols,
  input  logic         stop_valid,
  input  logic [3:0]   stop_channel
);

  import caloocan_rx_pkg::*;

  localparam int HISTORY = 8;
  localparam int FIRST_WRITE = GUARD_SKIP;
  localparam int LAST_WRITE = GUARD_SKIP + 31;

  // Per channel state. In search, position is the next write position in the
  // slot and step counts valid history samples up to 8. On the grid, position
  // is the frame within the symbol (negative while waiting for the grid
  // start), step is the symbol tag, and remaining counts data symbols still to
  // come once the count is known (before that it counts down from 0).
  logic                     grid_mode [NUM_CHANNELS];
  logic                     slot [NUM_CHANNELS];
  logic signed [7:0]        position [NUM_CHANNELS];
  logic [3:0]               step [NUM_CHANNELS];
  logic signed [9:0]        remaining [NUM_CHANNELS];
  logic                     count_known [NUM_CHANNELS];

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      search_mask[c] = !grid_mode[c];
      channel_busy[c] = grid_mode[c];
    end
  end

  // input stage
  // The sample, the commands and the kept bits of a cycle are acted on in the
  // next one, so that the channel state of the sample can be read into flops
  // first. Samples come at most every other cycle, which leaves that cycle.
  logic                     sample_valid;
  logic [3:0]               sample_channel;
  logic [31:0]              sample_data;
  logic [15:0]              sample_frame;
  logic                     sample_frame_ok;
  logic                     held_restart;
  logic                     held_stop;
  logic [3:0]               held_stop_channel;
  logic                     held_count;
  logic [3:0]               held_count_channel;
  logic [8:0]               held_count_symbols;
  logic signed [9:0]        count_limit;
  logic signed [9:0]        count_limit_less;
  logic                     held_detect;
  logic [3:0]               held_detect_channel;
  logic [15:0]              held_detect_grid;
  logic [31:0]              held_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      held_restart <= 1'b0;
      held_stop <= 1'b0;
      held_count <= 1'b0;
      held_detect <= 1'b0;
      held_kept <= 32'd0;
    end else begin
      sample_valid <= in_valid;
      held_restart <= restart;
      held_stop <= stop_valid;
      held_count <= count_valid;
      held_detect <= detect_valid;
      held_kept <= slot_kept;
    end
  end

  always_ff @(posedge clk) begin
    sample_channel <= in_channel;
    sample_data <= in_sample;
    sample_frame <= in_frame;
    sample_frame_ok <= in_frame_ok;
    held_stop_channel <= stop_channel;
    held_count_channel <= count_channel;
    held_count_symbols <= count_symbols;
    count_limit <= -$signed({1'b0, count_symbols});
    count_limit_less <= 10'sd1 - $signed({1'b0, count_symbols});
    held_detect_channel <= detect_channel;
    held_detect_grid <= detect_grid;
  end

  // Channel selects of the held sample and commands, decoded at the input so
  // that the state update and its reads need no channel compare.
  logic [15:0]              sample_select;
  logic [15:0]              stop_select;
  logic [15:0]              count_select;
  logic [15:0]              detect_select;
  logic                     sample_here_count;
  logic                     sample_here_detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= 16'd0;
      stop_select <= 16'd0;
      count_select <= 16'd0;
      detect_select <= 16'd0;
      sample_here_count <= 1'b0;
      sample_here_detect <= 1'b0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        sample_select[c] <= in_valid && in_channel == 4'(c);
        stop_select[c] <= stop_valid && stop_channel == 4'(c);
        count_select[c] <= count_valid && count_channel == 4'(c);
        detect_select[c] <= detect_valid && detect_channel == 4'(c);
      end
      sample_here_count <= in_valid && in_channel == count_channel;
      sample_here_detect <= in_valid && in_channel == detect_channel;
    end
  end

  // The channelizer spaces its samples, so a sample is never in both stages.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && sample_valid)) else $error("ring writer samples in consecutive cycles");
    end
  end

  // sample of this cycle
  logic                     here_grid;
  logic                     here_slot;
  logic signed [7:0]        here_position;
  logic [3:0]               here_step;
  logic signed [9:0]        here_remaining;
  logic                     here_known;
  logic                     kept_here;
  logic                     kept_other;

  // kept bits of the sample's channel, taken with the sample
  logic [1:0]               sample_kept;

  always_ff @(posedge clk) begin
    sample_kept <= slot_kept[2*in_channel +: 2];
  end

  assign kept_here = here_slot ? sample_kept[1] : sample_kept[0];
  assign kept_other = here_slot ? sample_kept[0] : sample_kept[1];

  logic                     next_grid;
  logic                     next_slot;
  logic signed [7:0]        next_position;
  logic [3:0]               next_step;
  logic signed [9:0]        next_remaining;
  logic                     here_decrements;
  logic                     do_write;
  logic                     do_lag;
  logic                     write_slot;
  logic [4:0]               write_offset;
  logic                     completes;
  logic                     overruns;

  always_comb begin
    next_grid = here_grid;
    next_slot = here_slot;
    next_position = here_position;
    next_step = here_step;
    next_remaining = here_remaining;
    here_decrements = 1'b0;
    do_write = 1'b0;
    do_lag = 1'b0;
    write_slot = here_slot;
    write_offset = here_position[4:0];
    completes = 1'b0;
    overruns = 1'b0;

    if (!here_grid) begin
      // search: move to the other slot if this one is kept, wait if both are
      if (sample_frame_ok) begin
        if (!kept_here || !kept_other) begin
          do_write = 1'b1;
          write_slot = kept_here ? ~here_slot : here_slot;
          do_lag = !kept_here && here_step == 4'(HISTORY);
          next_slot = write_slot;
          next_position = 8'(here_position[4:0] + 5'd1);
          if (kept_here) begin
            next_step = 4'd1;
          end else if (here_step != 4'(HISTORY)) begin
            next_step = here_step + 4'd1;
          end
        end else begin
          next_step = 4'd0;
        end
      end
    end else if (here_position < 0) begin
      // waiting for the grid start
      next_position = here_position + 8'sd1;
    end else begin
      // symbol grid
      next_position = here_position == 8'(SYMBOL_FRAMES - 1) ? 8'sd0 : here_position + 8'sd1;
      if (here_position >= 8'(FIRST_WRITE) && here_position <= 8'(LAST_WRITE)) begin
        write_offset = 5'(here_position - 8'(FIRST_WRITE));
        if (kept_here) begin
          overruns = 1'b1;
          next_grid = 1'b0;
          next_step = 4'd0;
        end else begin
          do_write = 1'b1;
          if (here_position == 8'(LAST_WRITE)) begin
            completes = 1'b1;
            next_slot = ~here_slot;
            if (here_step != TAG_DATA) begin
              next_step = here_step + 4'd1;
            end
            if (here_step >= TAG_DATA_FIRST) begin
              next_remaining = here_remaining - 10'sd1;
              here_decrements = 1'b1;
              if (here_known && here_remaining <= 10'sd1) begin
                next_grid = 1'b0;
                next_step = 4'd0;
              end
            end
          end
        end
      end
    end
  end

  // Grid start wait, a cycle ahead. The frame and channel of the latest
  // sample are tracked from the input, so the wait for a detection is in
  // flops when the held detection is applied.
  logic [15:0]       tracked_frame;
  logic [3:0]        tracked_channel;
  logic [15:0]       detect_wait;
  logic signed [7:0] detect_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_frame <= 16'd0;
      tracked_channel <= 4'd0;
    end else if (in_valid) begin
      tracked_frame <= in_frame;
      tracked_channel <= in_channel;
    end
  end

  // The grid start less the frame of the channel's next sample, which is the
  // latest frame, or the one after if the channel has had its sample in it.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      detect_wait <= detect_grid + ~in_frame + 16'(detect_channel > in_channel);
    end else begin
      detect_wait <= detect_grid + ~tracked_frame + 16'(detect_channel > tracked_channel);
    end
  end

  // A grid start that has already passed starts at once.
  always_comb begin
    if (detect_wait[15]) begin
      detect_position = 8'sd0;
    end else if (detect_wait > 16'd128) begin
      detect_position = -8'sd128;
    end else begin
      detect_position = 8'(-detect_wait);
    end
  end

  // Channel state update. Commands of the same cycle act on the state that
  // the sample has just produced, with restart, stop, count, detection in
  // falling order of priority.
  logic                     count_base_grid;
  logic signed [9:0]        count_sum;
  logic                     detect_base_grid;
  logic                     detect_base_slot;
  logic                     detect_free_slot;

  // The sums for a count are formed from the stored and from the sample's
  // remaining symbols at once, with and without the sample's own decrement.
  // Whether the count has already run out is a compare of the remaining
  // symbols with the negated count, registered with the count. The remaining
  // symbols are never above zero before a count, so the sum cannot wrap.
  logic signed [9:0]        stored_sum;
  logic signed [9:0]        here_sum;
  logic signed [9:0]        here_sum_less;
  logic                     count_ends;

  logic                     stored_count_grid;
  logic signed [9:0]        stored_remaining;
  logic                     stored_detect_grid;
  logic                     stored_detect_slot;

  always_comb begin
    stored_count_grid = 1'b0;
    stored_remaining = 10'sd0;
    stored_detect_grid = 1'b0;
    stored_detect_slot = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      stored_count_grid |= count_select[c] && grid_mode[c];
      stored_remaining |= count_select[c] ? remaining[c] : 10'sd0;
      stored_detect_grid |= detect_select[c] && grid_mode[c];
      stored_detect_slot |= detect_select[c] && slot[c];
    end
  end

  assign count_base_grid = sample_here_count ? next_grid : stored_count_grid;
  assign stored_sum = stored_remaining + 10'(held_count_symbols);
  assign here_sum = here_remaining + 10'(held_count_symbols);
  assign here_sum_less = here_remaining + 10'(held_count_symbols) - 10'sd1;

  logic                     stored_ends;

  assign stored_ends = stored_remaining <= count_limit;

  always_comb begin
    if (!sample_here_count) begin
      count_sum = stored_sum;
      count_ends = stored_ends;
    end else if (here_decrements) begin
      count_sum = here_sum_less;
      count_ends = here_remaining <= count_limit_less;
    end else begin
      count_sum = here_sum;
      count_ends = here_remaining <= count_limit;
    end
  end

  assign detect_base_grid = sample_here_detect ? next_grid : stored_detect_grid;
  assign detect_base_slot = sample_here_detect ? next_slot : stored_detect_slot;
  assign detect_free_slot = held_kept[{held_detect_channel, detect_base_slot}] ? ~detect_base_slot : detect_base_slot;

  // One gate covers every channel's state, which loads in about one cycle in
  // nine. Every branch of the update below needs one of these terms.
  logic state_load;
  logic state_clock;

  assign state_load = held_restart || (|sample_select) || (|stop_select) || (|count_select) || (|detect_select);

  bank_clock_gate u_cg_channels (
    .clk(clk),
    .enable(state_load),
    .test_mode(test_mode),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        grid_mode[c] <= 1'b0;
        slot[c] <= 1'b0;
        position[c] <= 8'sd0;
        step[c] <= 4'd0;
        remaining[c] <= 10'sd0;
        count_known[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (held_restart || stop_select[c]) begin
          grid_mode[c] <= 1'b0;
          step[c] <= 4'd0;
        end else if (count_select[c] && count_base_grid) begin
          if (sample_here_count) begin
            slot[c] <= next_slot;
            position[c] <= next_position;
            step[c] <= next_step;
          end
          remaining[c] <= count_sum;
          count_known[c] <= 1'b1;
          if (count_ends) begin
            grid_mode[c] <= 1'b0;
            step[c] <= 4'd0;
          end
        end else if (detect_select[c] && !detect_base_grid) begin
          grid_mode[c] <= 1'b1;
          slot[c] <= detect_free_slot;
          position[c] <= detect_position;
          step[c] <= 4'd0;
          remaining[c] <= 10'sd0;
          count_known[c] <= 1'b0;
        end else if (sample_select[c]) begin
          grid_mode[c] <= next_grid;
          slot[c] <= next_slot;
          position[c] <= next_position;
          step[c] <= next_step;
          remaining[c] <= next_remaining;
        end
      end
    end
  end

  // State read for the arriving sample. The commands being applied in this
  // cycle are applied to the copy as well, because the sample's update will
  // write the copy back. No sample is in the second stage meanwhile, and a
  // count for this channel reads the same stored sum as the state update.
  logic                     arrival_grid;
  logic                     arrival_slot;
  logic signed [9:0]        arrival_remaining;
  logic                     arrival_stop;
  logic                     arrival_count;
  logic                     arrival_detect;

  assign arrival_grid = grid_mode[in_channel];
  assign arrival_slot = slot[in_channel];
  assign arrival_remaining = remaining[in_channel];
  assign arrival_stop = held_restart || (held_stop && held_stop_channel == in_channel);
  assign arrival_count = held_count && held_count_channel == in_channel && arrival_grid;
  assign arrival_detect = held_detect && held_detect_channel == in_channel && !arrival_grid;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      here_grid <= arrival_grid;
      here_slot <= arrival_slot;
      here_position <= position[in_channel];
      here_step <= step[in_channel];
      here_remaining <= arrival_remaining;
      here_known <= count_known[in_channel];
      if (arrival_stop) begin
        here_grid <= 1'b0;
        here_step <= 4'd0;
      end else if (arrival_count) begin
        here_remaining <= stored_sum;
        here_known <= 1'b1;
        if (stored_ends) begin
          here_grid <= 1'b0;
          here_step <= 4'd0;
        end
      end else if (arrival_detect) begin
        here_grid <= 1'b1;
        here_slot <= held_kept[{in_channel, arrival_slot}] ? ~arrival_slot : arrival_slot;
        here_position <= detect_position;
        here_step <= 4'd0;
        here_remaining <= 10'sd0;
        here_known <= 1'b0;
      end
    end
  end

  // scheduler pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_channel <= 4'd0;
      symbol_slot <= 1'b0;
      symbol_tag <= 4'd0;
      overrun_valid <= 1'b0;
      overrun_channel <= 4'd0;
    end else begin
      symbol_valid <= sample_valid && completes && !held_restart;
      overrun_valid <= sample_valid && overruns && !held_restart;
      if (sample_valid) begin
        symbol_channel <= sample_channel;
        symbol_slot <= here_slot;
        symbol_tag <= here_step;
        overrun_channel <= sample_channel;
      end
    end
  end

  // Port A: the write in the cycle after the sample, the lag read in the next.
  logic        port_enable;
  logic        port_write;
  logic [1:0]  port_ring;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic        read_pending;
  logic [1:0]  read_ring;
  logic [7:0]  read_address;
  logic [3:0]  read_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      read_pending <= 1'b0;
    end else if (sample_valid && do_write && !held_restart) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      read_pending <= do_lag;
    end else begin
      port_enable <= read_pending;
      port_write <= 1'b0;
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ring <= 2'd0;
      port_address <= 8'd0;
      read_channel <= 4'd0;
    end else if (sample_valid) begin
      port_ring <= sample_channel[3:2];
      port_address <= {sample_channel[1:0], write_slot, write_offset};
      read_channel <= sample_channel;
    end else if (read_pending) begin
      port_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      port_data <= sample_data;
      read_ring <= sample_channel[3:2];
      read_address <= {sample_channel[1:0], write_slot, write_offset - 5'(HISTORY)};
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ring_enable[r] = port_enable && port_ring == 2'(r);
      ring_write[r] = port_write && port_ring == 2'(r);
      ring_address[8*r +: 8] = port_address;
      ring_write_data[32*r +: 32] = port_data;
    end
  end

  // lag pipeline: read data arrives two cycles after the read
  logic        lag_stage_valid [3];
  logic [1:0]  lag_stage_ring [3];
  logic [3:0]  lag_stage_channel [3];
  logic [31:0] lag_stage_sample [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        lag_stage_valid[i] <= 1'b0;
        lag_stage_channel[i] <= 4'd0;
      end
    end else begin
      lag_stage_valid[0] <= read_pending && !held_restart;
      lag_stage_valid[1] <= lag_stage_valid[0] && !held_restart;
      lag_stage_valid[2] <= lag_stage_valid[1] && !held_restart;
      lag_stage_channel[0] <= read_channel;
      lag_stage_channel[1] <= lag_stage_channel[0];
      lag_stage_channel[2] <= lag_stage_channel[1];
    end
  end

  always_ff @(posedge clk) begin
    lag_stage_ring[0] <= read_ring;
    lag_stage_sample[0] <= port_data;
    for (int i = 1; i < 3; i++) begin
      lag_stage_ring[i] <= lag_stage_ring[i-1];
      lag_stage_sample[i] <= lag_stage_sample[i-1];
    end
  end

  assign lag_valid = lag_stage_valid[2];
  assign lag_channel = lag_stage_channel[2];
  assign lag_current = lag_stage_sample[2];
  assign lag_past = ring_read_data[32*lag_stage_ring[2] +: 32];

endmodule
