// Scheduler of the time-shared demodulator and decoder.
// Completed symbols wait in a ready queue in the order they complete. When
// both units are idle and there is work a slot starts: the demodulator gets
// the oldest eligible symbol (a data symbol only once its packet's SIG result
// is in) and the decoder gets the symbol that the demodulator finished in the
// previous slot. We also drive the region enables, and turn a transmission,
// an overrun or a sample gap into aborts that reach the MAC output between
// slots, after a drain of the decoder's back end.
module scheduler
  import caloocan_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // transmission and sample gaps
  input  logic        mac_tx_active,
  output logic        tx_active,
  input  logic        flush_done,
  input  logic        adc_reset_event,
  input  logic        restart,

  // region enables
  output logic        chan_enable_request,
  output logic        sync_enable_request,
  output logic        demod_enable_request,
  output logic        dec_enable_request,
  input  logic        chan_enable,
  input  logic        sync_enable,
  input  logic        demod_enable,
  input  logic        dec_enable,

  // ring writer
  input  logic        symbol_valid,
  input  logic [3:0]  symbol_channel,
  input  logic        symbol_slot,
  input  logic [3:0]  symbol_tag,
  input  logic        overrun_valid,
  input  logic [3:0]  overrun_channel,
  output logic [31:0] slot_kept,
  input  logic [15:0] channel_busy,
  output logic        count_valid,
  output logic [3:0]  count_channel,
  output logic [8:0]  count_symbols,
  output logic        stop_valid,
  output logic [3:0]  stop_channel,

  // demodulator
  output logic        demod_start,
  output logic [3:0]  demod_channel,
  output logic        demod_slot,
  output logic [3:0]  demod_tag,
  output logic [2:0]  demod_mcs,
  input  logic        demod_done,
  output logic        soft_swap,

  // decoder
  output logic        decoder_start,
  output logic [3:0]  decoder_channel,
  output logic [3:0]  decoder_tag,
  output logic [2:0]  decoder_mcs,
  output logic        decoder_last,
  input  logic        decoder_done,
  input  logic        sig_valid,
  input  logic        sig_ok,
  input  logic [2:0]  sig_mcs,
  input  logic [8:0]  sig_symbols,

  // MAC output
  output logic        abort_valid,
  output logic [3:0]  abort_channel,
  output logic [3:0]  abort_status,
  input  logic        abort_ready,

  // registers
  output logic [15:0] slot_max,
  input  logic        slot_max_clear,
  output logic        sig_error_event,
  output logic        abort_event,
  output logic        overrun_event
);

  localparam int DEPTH = 32;

  // drop kinds, the first three being the low bits of their MAC status
  localparam logic [1:0] KIND_TX = 2'd0;
  localparam logic [1:0] KIND_OVERRUN = 2'd1;
  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_SIG = 2'd3;

  localparam logic [1:0] PAIR_HOLD = 2'd3;

  // transfers from the regions
  logic symbol_take;
  logic overrun_take;
  logic restart_take;
  logic demod_done_take;
  logic decoder_done_take;
  logic sig_take;

  assign symbol_take = symbol_valid & chan_enable;
  assign overrun_take = overrun_valid & chan_enable;
  assign restart_take = restart & chan_enable;
  assign demod_done_take = demod_done & demod_enable;
  assign decoder_done_take = decoder_done & dec_enable;
  assign sig_take = sig_valid & dec_enable;

  // per-channel state
  logic [15:0] discard;
  logic [15:0] busy_before;
  logic [15:0] sig_done;
  logic [15:0] drop_request;
  logic [15:0] abort_pending;
  logic [15:0] stop_pending;
  logic [1:0]  drop_kind [16];
  logic [1:0]  abort_kind [16];
  logic [2:0]  channel_mcs [16];
  logic [8:0]  remaining [16];
  logic [3:0]  stop_next;
  logic [3:0]  abort_next;
  logic        abort_send;

  // ready queue, oldest entry at 0
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_dead;
  logic [DEPTH-1:0] entry_slot;
  logic [3:0]       entry_channel [DEPTH];
  logic [3:0]       entry_tag [DEPTH];

  // selection; a mask has every bit from the selected entry up set
  logic [DEPTH-1:0] pick_mask;
  logic             pick_valid;
  logic [3:0]       pick_channel;
  logic             pick_slot;
  logic [3:0]       pick_tag;
  logic [DEPTH-1:0] purge_mask;
  logic             purge_valid;
  logic [3:0]       purge_channel;
  logic             purge_slot;
  logic             queue_changed;

  // slot
  logic        slot_running;
  logic        demod_busy;
  logic        dec_busy;
  logic        demod_last;
  logic        demod_cancel;
  logic        decoder_wait;
  logic        handoff_valid;
  logic [3:0]  handoff_channel;
  logic [3:0]  handoff_tag;
  logic [2:0]  handoff_mcs;
  logic        handoff_last;
  logic [15:0] slot_cycles;
  logic        back_end_pending;
  logic        draining;

  // transmission
  logic flush_seen;
  logic tx_since_restart;
  logic flush_rise;

  assign flush_rise = tx_active & flush_done & ~flush_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      flush_seen <= 1'b0;
      tx_since_restart <= 1'b0;
    end else begin
      tx_active <= mac_tx_active;
      flush_seen <= tx_active & (flush_seen | flush_done);
      if (tx_active) begin
        tx_since_restart <= 1'b1;
      end else if (restart_take) begin
        tx_since_restart <= 1'b0;
      end
    end
  end

  // new drops
  // A sample gap is reported twice, by adc_reset_event and by the restart
  // that follows fifo_gap, because either can reach us first and by then the
  // ring writer may already have cleared channel_busy.
  logic [15:0] busy_drop;
  logic [1:0]  busy_kind;
  logic [15:0] overrun_drop;
  logic [15:0] sig_drop;
  logic [15:0] new_drop;
  logic        sig_live;

  assign sig_live = ~discard[decoder_channel] & ~drop_request[decoder_channel];

  always_comb begin
    busy_drop = '0;
    busy_kind = KIND_RESET;
    if (flush_rise) begin
      busy_drop = channel_busy;
      busy_kind = KIND_TX;
    end else if (adc_reset_event) begin
      busy_drop = channel_busy;
      busy_kind = KIND_RESET;
    end else if (restart_take) begin
      busy_drop = channel_busy;
      busy_kind = tx_since_restart ? KIND_TX : KIND_RESET;
    end
  end

  always_comb begin
    overrun_drop = '0;
    sig_drop = '0;
    if (overrun_take) begin
      overrun_drop[overrun_channel] = 1'b1;
    end
    if (sig_take & ~sig_ok) begin
      sig_drop[decoder_channel] = 1'b1;
    end
  end

  logic [15:0] busy_rise;

  assign busy_rise = channel_busy & ~busy_before;
  assign new_drop = (busy_drop | overrun_drop | sig_drop) & ~(discard & ~busy_rise) & ~drop_request;

  // drop one channel every second cycle
  // The channel is picked from the requests in one cycle and dropped in the
  // next, because the priority search in front of the queue's compares
  // missed timing once placed. Slots wait while any request is pending.
  logic       drop_pending;
  logic       drop_go;
  logic [3:0] drop_channel;
  logic [3:0] drop_first;
  logic [1:0] drop_go_kind;

  assign drop_pending = |drop_request;
  assign drop_go_kind = drop_kind[drop_channel];

  always_comb begin
    drop_first = '0;
    for (int c = 15; c >= 0; c--) begin
      if (drop_request[c]) begin
        drop_first = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_go <= 1'b0;
      drop_channel <= '0;
    end else begin
      drop_go <= ~drop_go & drop_pending;
      if (!drop_go) begin
        drop_channel <= drop_first;
      end
    end
  end

  // SIG result
  logic sig_accept;

  assign sig_accept = sig_take & sig_ok & sig_live;

  // arrival
  logic symbol_ltf;
  logic symbol_accept;
  logic symbol_ready;

  assign symbol_ltf = symbol_tag == TAG_LTF_A;
  assign symbol_accept = symbol_take & (~discard[symbol_channel] | symbol_ltf);
  assign symbol_ready = (symbol_tag < TAG_DATA_FIRST) | (sig_done[symbol_channel] & ~symbol_ltf);

  // slot start
  logic abort_busy;
  logic decide;
  logic pick_extra;
  logic purge_extra;
  logic start_demod;
  logic start_slot;
  logic start_data;
  logic slot_end;

  // The decoder may be done with a data symbol before that symbol's
  // traceback and words are out. A start with an LTF tag runs no symbol and
  // is done once they are, so we send one before abort words and before the
  // pair's clocks stop. Such a drain is not a slot and stays out of slot_max.
  logic drain_start;

  assign drain_start = ~slot_running & ~drop_pending & back_end_pending & ~abort_valid
                       & ((|abort_pending) | (~queue_changed & ~pick_valid & ~handoff_valid));

  assign abort_busy = abort_valid | (|abort_pending);
  assign decide = ~slot_running & ~abort_busy & ~queue_changed & ~drop_pending;
  assign pick_extra = (pick_tag >= TAG_DATA_FIRST) & (remaining[pick_channel] == 9'd0);
  assign purge_extra = decide & pick_valid & pick_extra;
  assign start_demod = decide & pick_valid & ~pick_extra;
  assign start_slot = decide & ~purge_extra & (pick_valid | handoff_valid);
  assign start_data = start_demod & (pick_tag >= TAG_DATA_FIRST);
  assign slot_end = slot_running & ~demod_busy & ~dec_busy;

  // removal from the queue, at most one entry a cycle
  logic             pick_take;
  logic             purge_take;
  logic             remove;
  logic [DEPTH-1:0] remove_mask;
  logic             release_go;
  logic [4:0]       release_index;

  assign pick_take = decide & pick_valid;
  assign purge_take = ~pick_take & purge_valid & ~queue_changed;
  assign remove = pick_take | purge_take;
  assign remove_mask = pick_take ? pick_mask : purge_mask;
  assign release_go = purge_extra | purge_take;
  assign release_index = purge_take ? {purge_channel, purge_slot} : {pick_channel, pick_slot};

  // next queue: mark, close the gap, then append
  // We mark the entries before the shift and compare the appended symbol on
  // its own, so that no compare waits for the removal decision. The queue is
  // packed from entry 0, so the free entry is found before the removal and
  // moves down by one with it.
  logic [DEPTH-1:0] marked_ready;
  logic [DEPTH-1:0] marked_dead;
  logic [DEPTH:0]   tail_first;
  logic [DEPTH-1:0] append_here;
  logic             append_ready;
  logic             append_dead;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] next_ready;
  logic [DEPTH-1:0] next_dead;
  logic [DEPTH-1:0] next_slot;
  logic [3:0]       next_channel [DEPTH];
  logic [3:0]       next_tag [DEPTH];
  logic             queue_full;

  assign queue_full = entry_valid[DEPTH-1] & ~remove;
  assign tail_first = {entry_valid, 1'b1} & ~{1'b0, entry_valid};
  assign append_here = remove ? tail_first[DEPTH:1] : tail_first[DEPTH-1:0];
  assign append_ready = symbol_ready | (sig_accept & (symbol_channel == decoder_channel));
  assign append_dead = drop_go & (symbol_channel == drop_channel);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      marked_dead[i] = entry_dead[i] | (drop_go & (entry_channel[i] == drop_channel));
      marked_ready[i] = entry_ready[i] | (sig_accept & (entry_channel[i] == decoder_channel));
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (remove & remove_mask[i]) begin
        if (i == DEPTH - 1) begin
          next_valid[i] = 1'b0;
          next_ready[i] = 1'b0;
          next_dead[i] = 1'b0;
          next_slot[i] = 1'b0;
          next_channel[i] = '0;
          next_tag[i] = '0;
        end else begin
          next_valid[i] = entry_valid[i+1];
          next_ready[i] = marked_ready[i+1];
          next_dead[i] = marked_dead[i+1];
          next_slot[i] = entry_slot[i+1];
          next_channel[i] = entry_channel[i+1];
          next_tag[i] = entry_tag[i+1];
        end
      end else begin
        next_valid[i] = entry_valid[i];
        next_ready[i] = marked_ready[i];
        next_dead[i] = marked_dead[i];
        next_slot[i] = entry_slot[i];
        next_channel[i] = entry_channel[i];
        next_tag[i] = entry_tag[i];
      end

      if (symbol_accept & append_here[i]) begin
        next_valid[i] = 1'b1;
        next_ready[i] = append_ready;
        next_dead[i] = append_dead;
        next_slot[i] = symbol_slot;
        next_channel[i] = symbol_channel;
        next_tag[i] = symbol_tag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_dead <= '0;
      entry_slot <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_channel[i] <= '0;
        entry_tag[i] <= '0;
      end
    end else begin
      entry_valid <= next_valid;
      entry_ready <= next_ready;
      entry_dead <= next_dead;
      entry_slot <= next_slot;
      for (int i = 0; i < DEPTH; i++) begin
        entry_channel[i] <= next_channel[i];
        entry_tag[i] <= next_tag[i];
      end
      assert (!(symbol_accept & queue_full)) else $error("ready queue overflow");
    end
  end

  // oldest eligible and oldest dead entry
  // The search takes two register stages: the first finds the oldest entry
  // of each group of eight, the second the oldest group. In one cycle the
  // synthesized search was a chain of about 25 gates that missed timing once
  // placed across the queue.
  localparam int GROUP = 8;
  localparam int GROUPS = DEPTH / GROUP;

  logic [DEPTH-1:0]  eligible;
  logic [DEPTH-1:0]  purgeable;
  logic [DEPTH-1:0]  eligible_below;
  logic [DEPTH-1:0]  purgeable_below;
  logic [DEPTH-1:0]  eligible_first;
  logic [DEPTH-1:0]  purgeable_first;
  logic [3:0]        eligible_channel [GROUPS];
  logic              eligible_slot [GROUPS];
  logic [3:0]        eligible_tag [GROUPS];
  logic [3:0]        purgeable_channel [GROUPS];
  logic              purgeable_slot [GROUPS];

  assign eligible = entry_valid & entry_ready & ~entry_dead;
  assign purgeable = entry_valid & entry_dead;

  // bit i set when an entry of the same group at i or below qualifies
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible_below[g*GROUP] = eligible[g*GROUP];
      purgeable_below[g*GROUP] = purgeable[g*GROUP];
      eligible_first[g*GROUP] = eligible[g*GROUP];
      purgeable_first[g*GROUP] = purgeable[g*GROUP];
      for (int i = g * GROUP + 1; i < (g + 1) * GROUP; i++) begin
        eligible_below[i] = eligible_below[i-1] | eligible[i];
        purgeable_below[i] = purgeable_below[i-1] | purgeable[i];
        eligible_first[i] = eligible[i] & ~eligible_below[i-1];
        purgeable_first[i] = purgeable[i] & ~purgeable_below[i-1];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible_channel[g] = '0;
      eligible_slot[g] = 1'b0;
      eligible_tag[g] = '0;
      purgeable_channel[g] = '0;
      purgeable_slot[g] = 1'b0;
      for (int i = g * GROUP; i < (g + 1) * GROUP; i++) begin
        if (eligible_first[i]) begin
          eligible_channel[g] = eligible_channel[g] | entry_channel[i];
          eligible_slot[g] = eligible_slot[g] | entry_slot[i];
          eligible_tag[g] = eligible_tag[g] | entry_tag[i];
        end
        if (purgeable_first[i]) begin
          purgeable_channel[g] = purgeable_channel[g] | entry_channel[i];
          purgeable_slot[g] = purgeable_slot[g] | entry_slot[i];
        end
      end
    end
  end

  // first stage, oldest of each group
  logic [DEPTH-1:0]  group_eligible_below;
  logic [DEPTH-1:0]  group_purgeable_below;
  logic [GROUPS-1:0] group_eligible;
  logic [GROUPS-1:0] group_purgeable;
  logic [3:0]        group_eligible_channel [GROUPS];
  logic              group_eligible_slot [GROUPS];
  logic [3:0]        group_eligible_tag [GROUPS];
  logic [3:0]        group_purgeable_channel [GROUPS];
  logic              group_purgeable_slot [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_eligible_below <= '0;
      group_purgeable_below <= '0;
      group_eligible <= '0;
      group_purgeable <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_eligible_channel[g] <= '0;
        group_eligible_slot[g] <= 1'b0;
        group_eligible_tag[g] <= '0;
        group_purgeable_channel[g] <= '0;
        group_purgeable_slot[g] <= 1'b0;
      end
    end else begin
      group_eligible_below <= eligible_below;
      group_purgeable_below <= purgeable_below;
      for (int g = 0; g < GROUPS; g++) begin
        group_eligible[g] <= eligible_below[g*GROUP+GROUP-1];
        group_purgeable[g] <= purgeable_below[g*GROUP+GROUP-1];
        group_eligible_channel[g] <= eligible_channel[g];
        group_eligible_slot[g] <= eligible_slot[g];
        group_eligible_tag[g] <= eligible_tag[g];
        group_purgeable_channel[g] <= purgeable_channel[g];
        group_purgeable_slot[g] <= purgeable_slot[g];
      end
    end
  end

  // second stage, oldest group
  logic [GROUPS-1:0] eligible_earlier;
  logic [GROUPS-1:0] purgeable_earlier;
  logic [DEPTH-1:0]  eligible_mask;
  logic [DEPTH-1:0]  purgeable_mask;
  logic [3:0]        oldest_eligible_channel;
  logic              oldest_eligible_slot;
  logic [3:0]        oldest_eligible_tag;
  logic [3:0]        oldest_purgeable_channel;
  logic              oldest_purgeable_slot;

  always_comb begin
    eligible_earlier[0] = 1'b0;
    purgeable_earlier[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      eligible_earlier[g] = eligible_earlier[g-1] | group_eligible[g-1];
      purgeable_earlier[g] = purgeable_earlier[g-1] | group_purgeable[g-1];
    end

    oldest_eligible_channel = '0;
    oldest_eligible_slot = 1'b0;
    oldest_eligible_tag = '0;
    oldest_purgeable_channel = '0;
    oldest_purgeable_slot = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = g * GROUP; i < (g + 1) * GROUP; i++) begin
        eligible_mask[i] = eligible_earlier[g] | group_eligible_below[i];
        purgeable_mask[i] = purgeable_earlier[g] | group_purgeable_below[i];
      end
      if (group_eligible[g] & ~eligible_earlier[g]) begin
        oldest_eligible_channel = group_eligible_channel[g];
        oldest_eligible_slot = group_eligible_slot[g];
        oldest_eligible_tag = group_eligible_tag[g];
      end
      if (group_purgeable[g] & ~purgeable_earlier[g]) begin
        oldest_purgeable_channel = group_purgeable_channel[g];
        oldest_purgeable_slot = group_purgeable_slot[g];
      end
    end
  end

  // A selection is made from the queue of two cycles before, and is only
  // used when the queue did not shift or change marks at the two edges since,
  // so that its mask still points at the entry.
  logic             queue_change;
  logic             queue_changed_last;
  logic [DEPTH-1:0] pick_first;
  logic [DEPTH-1:0] purge_first;

  assign queue_change = remove | drop_go | sig_accept;
  assign pick_first = pick_mask & ~{pick_mask[DEPTH-2:0], 1'b0};
  assign purge_first = purge_mask & ~{purge_mask[DEPTH-2:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_mask <= '0;
      pick_valid <= 1'b0;
      pick_channel <= '0;
      pick_slot <= 1'b0;
      pick_tag <= '0;
      purge_mask <= '0;
      purge_valid <= 1'b0;
      purge_channel <= '0;
      purge_slot <= 1'b0;
      queue_changed_last <= 1'b0;
      queue_changed <= 1'b0;
    end else begin
      pick_mask <= eligible_mask;
      pick_valid <= |group_eligible;
      pick_channel <= oldest_eligible_channel;
      pick_slot <= oldest_eligible_slot;
      pick_tag <= oldest_eligible_tag;
      purge_mask <= purgeable_mask;
      purge_valid <= |group_purgeable;
      purge_channel <= oldest_purgeable_channel;
      purge_slot <= oldest_purgeable_slot;
      queue_changed_last <= queue_change;
      queue_changed <= queue_change | queue_changed_last;

      for (int i = 0; i < DEPTH; i++) begin
        if (pick_take & pick_first[i]) begin
          assert (eligible[i] & (entry_channel[i] == pick_channel) & (entry_slot[i] == pick_slot)
                  & (entry_tag[i] == pick_tag))
            else $error("stale pick from the ready queue");
        end
        if (purge_take & purge_first[i]) begin
          assert (purgeable[i] & (entry_channel[i] == purge_channel) & (entry_slot[i] == purge_slot))
            else $error("stale purge from the ready queue");
        end
      end
    end
  end

  // kept ring slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kept <= '0;
    end else begin
      if (demod_done_take) begin
        slot_kept[{demod_channel, demod_slot}] <= 1'b0;
      end
      if (release_go) begin
        slot_kept[release_index] <= 1'b0;
      end
      if (symbol_accept) begin
        slot_kept[{symbol_channel, symbol_slot}] <= 1'b1;
      end
      assert (!(symbol_accept & slot_kept[{symbol_channel, symbol_slot}]))
        else $error("symbol completed in a kept slot");
    end
  end

  // per-channel packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= '0;
      busy_before <= '0;
      sig_done <= '0;
      drop_request <= '0;
      abort_pending <= '0;
      for (int c = 0; c < 16; c++) begin
        drop_kind[c] <= KIND_SIG;
        abort_kind[c] <= KIND_TX;
        channel_mcs[c] <= '0;
        remaining[c] <= '0;
      end
    end else begin
      // A detection ends the discard as well, so that a drop of the new
      // packet before its LTF-A is not taken for one of the old packet.
      busy_before <= channel_busy;
      discard <= discard & ~busy_rise;

      for (int c = 0; c < 16; c++) begin
        if (new_drop[c]) begin
          drop_request[c] <= 1'b1;
          if (overrun_drop[c]) begin
            drop_kind[c] <= KIND_OVERRUN;
          end else if (busy_drop[c]) begin
            drop_kind[c] <= busy_kind;
          end else begin
            drop_kind[c] <= KIND_SIG;
          end
        end
      end

      if (symbol_accept & symbol_ltf) begin
        discard[symbol_channel] <= 1'b0;
        sig_done[symbol_channel] <= 1'b0;
      end

      if (sig_accept) begin
        sig_done[decoder_channel] <= 1'b1;
        channel_mcs[decoder_channel] <= sig_mcs;
        remaining[decoder_channel] <= sig_symbols;
      end

      if (start_data) begin
        remaining[pick_channel] <= remaining[pick_channel] - 1'b1;
      end

      if (abort_send) begin
        abort_pending[abort_next] <= 1'b0;
      end

      if (drop_go) begin
        drop_request[drop_channel] <= 1'b0;
        discard[drop_channel] <= 1'b1;
        sig_done[drop_channel] <= 1'b0;
        if (drop_go_kind != KIND_SIG) begin
          abort_pending[drop_channel] <= 1'b1;
          abort_kind[drop_channel] <= drop_go_kind;
        end
      end
    end
  end

  // slot and handoff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_running <= 1'b0;
      demod_busy <= 1'b0;
      dec_busy <= 1'b0;
      demod_start <= 1'b0;
      demod_channel <= '0;
      demod_slot <= 1'b0;
      demod_tag <= '0;
      demod_mcs <= '0;
      demod_last <= 1'b0;
      demod_cancel <= 1'b0;
      soft_swap <= 1'b0;
      decoder_wait <= 1'b0;
      decoder_start <= 1'b0;
      decoder_channel <= '0;
      decoder_tag <= '0;
      decoder_mcs <= '0;
      decoder_last <= 1'b0;
      back_end_pending <= 1'b0;
      draining <= 1'b0;
      handoff_valid <= 1'b0;
      handoff_channel <= '0;
      handoff_tag <= '0;
      handoff_mcs <= '0;
      handoff_last <= 1'b0;
    end else begin
      if (demod_start & demod_enable) begin
        demod_start <= 1'b0;
      end
      if (soft_swap & demod_enable) begin
        soft_swap <= 1'b0;
      end
      if (decoder_start & dec_enable) begin
        decoder_start <= 1'b0;
      end

      // The decoder starts only after the swap, so that it reads the bank
      // that the demodulator wrote in the previous slot.
      if (decoder_wait & (~soft_swap | demod_enable)) begin
        decoder_wait <= 1'b0;
        decoder_start <= 1'b1;
      end

      if (start_slot) begin
        slot_running <= 1'b1;
        draining <= 1'b0;
        soft_swap <= 1'b1;
        handoff_valid <= 1'b0;
        if (start_demod) begin
          demod_busy <= 1'b1;
          demod_start <= 1'b1;
          demod_channel <= pick_channel;
          demod_slot <= pick_slot;
          demod_tag <= pick_tag;
          demod_mcs <= channel_mcs[pick_channel];
          demod_last <= start_data & (remaining[pick_channel] == 9'd1);
          demod_cancel <= 1'b0;
        end
        if (handoff_valid) begin
          dec_busy <= 1'b1;
          decoder_wait <= 1'b1;
          decoder_channel <= handoff_channel;
          decoder_tag <= handoff_tag;
          decoder_mcs <= handoff_mcs;
          decoder_last <= handoff_last;
          if (handoff_tag >= TAG_DATA_FIRST) begin
            back_end_pending <= 1'b1;
          end else if (handoff_tag == TAG_SIG_LAST) begin
            back_end_pending <= 1'b0;
          end
        end
      end else if (drain_start) begin
        slot_running <= 1'b1;
        draining <= 1'b1;
        dec_busy <= 1'b1;
        decoder_start <= 1'b1;
        decoder_tag <= TAG_LTF_A;
        decoder_last <= 1'b0;
        back_end_pending <= 1'b0;
      end else if (slot_end) begin
        slot_running <= 1'b0;
      end

      if (drop_go & (demod_channel == drop_channel)) begin
        demod_cancel <= 1'b1;
      end
      if (drop_go & (handoff_channel == drop_channel)) begin
        handoff_valid <= 1'b0;
      end

      if (demod_done_take) begin
        demod_busy <= 1'b0;
        if ((demod_tag >= TAG_SIG_FIRST) & ~demod_cancel & ~(drop_go & (demod_channel == drop_channel))) begin
          handoff_valid <= 1'b1;
          handoff_channel <= demod_channel;
          handoff_tag <= demod_tag;
          handoff_mcs <= demod_mcs;
          handoff_last <= demod_last;
        end
      end
      if (decoder_done_take) begin
        dec_busy <= 1'b0;
      end

      assert (!(demod_done_take & ~demod_busy)) else $error("demodulator done without a symbol");
      assert (!(decoder_done_take & ~dec_busy)) else $error("decoder done without a symbol");
    end
  end

  // longest slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycles <= '0;
      slot_max <= '0;
    end else begin
      if (start_slot | drain_start) begin
        slot_cycles <= 16'd1;
      end else if (slot_running & (slot_cycles != 16'hFFFF)) begin
        slot_cycles <= slot_cycles + 1'b1;
      end

      if (slot_max_clear) begin
        slot_max <= (slot_end & ~draining) ? slot_cycles : 16'd0;
      end else if (slot_end & ~draining & (slot_cycles > slot_max)) begin
        slot_max <= slot_cycles;
      end
    end
  end

  // SIG count and stops to the ring writer
  always_comb begin
    stop_next = '0;
    for (int c = 15; c >= 0; c--) begin
      if (stop_pending[c]) begin
        stop_next = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_channel <= '0;
      count_symbols <= '0;
      stop_valid <= 1'b0;
      stop_channel <= '0;
      stop_pending <= '0;
    end else begin
      if (count_valid & chan_enable) begin
        count_valid <= 1'b0;
      end
      if (drop_go & (count_channel == drop_channel)) begin
        count_valid <= 1'b0;
      end
      if (sig_accept) begin
        count_valid <= 1'b1;
        count_channel <= decoder_channel;
        count_symbols <= sig_symbols;
      end
      assert (!(sig_accept & count_valid & ~chan_enable)) else $error("SIG count lost");

      if (~stop_valid | chan_enable) begin
        stop_valid <= |stop_pending;
        stop_channel <= stop_next;
        if (|stop_pending) begin
          stop_pending[stop_next] <= 1'b0;
        end
      end
      if (drop_go & ((drop_go_kind == KIND_TX) | (drop_go_kind == KIND_SIG))) begin
        stop_pending[drop_channel] <= 1'b1;
      end
    end
  end

  // abort words, sent between slots so that the decoder is idle
  assign abort_send = ~abort_valid & ~slot_running & ~back_end_pending & (|abort_pending);

  always_comb begin
    abort_next = '0;
    for (int c = 15; c >= 0; c--) begin
      if (abort_pending[c]) begin
        abort_next = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
      abort_channel <= '0;
      abort_status <= STATUS_TX_ABORT;
      abort_event <= 1'b0;
      overrun_event <= 1'b0;
      sig_error_event <= 1'b0;
    end else begin
      abort_event <= abort_valid & abort_ready & (abort_status != STATUS_OVERRUN);
      overrun_event <= abort_valid & abort_ready & (abort_status == STATUS_OVERRUN);
      sig_error_event <= sig_take & ~sig_ok & sig_live;
      if (abort_valid & abort_ready) begin
        abort_valid <= 1'b0;
      end else if (abort_send) begin
        abort_valid <= 1'b1;
        abort_channel <= abort_next;
        abort_status <= {2'b01, abort_kind[abort_next]};
      end
    end
  end

  // region enables
  logic       pair_work;
  logic [1:0] pair_hold;

  assign pair_work = (|entry_valid) | slot_running | handoff_valid | back_end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_enable_request <= 1'b1;
      sync_enable_request <= 1'b1;
      demod_enable_request <= 1'b0;
      dec_enable_request <= 1'b0;
      pair_hold <= '0;
    end else begin
      chan_enable_request <= ~flush_seen | (|stop_pending) | stop_valid | count_valid;
      sync_enable_request <= ~flush_seen | (|stop_pending) | stop_valid | count_valid;
      if (pair_work) begin
        pair_hold <= PAIR_HOLD;
      end else if (pair_hold != 2'd0) begin
        pair_hold <= pair_hold - 1'b1;
      end
      demod_enable_request <= pair_work | (pair_hold != 2'd0);
      dec_enable_request <= pair_work | (pair_hold != 2'd0);
    end
  end

  // wake check: each region is clocked within four cycles of its request
  logic [2:0] chan_wait;
  logic [2:0] sync_wait;
  logic [2:0] demod_wait;
  logic [2:0] dec_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_wait <= '0;
      sync_wait <= '0;
      demod_wait <= '0;
      dec_wait <= '0;
    end else begin
      chan_wait <= (chan_enable_request & ~chan_enable) ? chan_wait + 1'b1 : 3'd0;
      sync_wait <= (sync_enable_request & ~sync_enable) ? sync_wait + 1'b1 : 3'd0;
      demod_wait <= (demod_enable_request & ~demod_enable) ? demod_wait + 1'b1 : 3'd0;
      dec_wait <= (dec_enable_request & ~dec_enable) ? dec_wait + 1'b1 : 3'd0;
      assert (chan_wait < 3'd4) else $error("channelizer region not clocked within four cycles");
      assert (sync_wait < 3'd4) else $error("sync region not clocked within four cycles");
      assert (demod_wait < 3'd4) else $error("demodulator region not clocked within four cycles");
      assert (dec_wait < 3'd4) else $error("decoder region not clocked within four cycles");
    end
  end

endmodule
