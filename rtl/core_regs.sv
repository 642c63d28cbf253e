// Register block on clk_core.
// Each access from the bridge is answered once: register accesses in the
// next cycle, coefficient accesses when the coefficient port is done. A
// coefficient access waits while a bank swap is pending, so that it always
// reaches the new idle bank, and one still waiting when the bridge drops it
// (rst_cfg_n) is ended without reaching the store.
module core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // access from the bridge, a request pulse with fields held until done
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  input  logic        drop,
  output logic [1:0]  code,
  output logic [31:0] read_data,

  // receive path settings
  output logic        rx_enable,
  output logic        bank_select,
  input  logic        active_bank,
  output logic [4:0]  detect_threshold,
  output logic [15:0] detect_floor,
  output logic [15:0] channel_enable,

  // status and events
  input  logic        tx_active,
  input  logic [3:0]  region_enable,
  input  logic [15:0] slot_max,
  output logic        slot_max_clear,
  input  logic        packet_event,
  input  logic        sig_error_event,
  input  logic        abort_event,
  input  logic        overrun_event,
  input  logic        overflow_event,

  // coefficient port
  output logic        coef_request,
  output logic        coef_write,
  output logic [6:0]  coef_tap,
  output logic [15:0] coef_write_data,
  input  logic        coef_done,
  input  logic [15:0] coef_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_DETECT = 10'h003;
  localparam logic [9:0] WORD_CHANNEL_ENABLE = 10'h004;
  localparam logic [9:0] WORD_SLOT_MAX = 10'h008;
  localparam logic [9:0] WORD_PACKETS = 10'h009;
  localparam logic [9:0] WORD_SIG_ERRORS = 10'h00A;
  localparam logic [9:0] WORD_ABORTS = 10'h00B;
  localparam logic [9:0] WORD_OVERRUNS = 10'h00C;
  localparam logic [9:0] WORD_FIFO_OVERFLOWS = 10'h00D;

  localparam logic [31:0] BLOCK_ID = 32'hCA1A_0100;

  logic [9:0]  word;
  logic        coefficient;
  logic        swap_pending;
  logic        coef_wait;
  logic        register_go;
  logic        register_write_go;
  logic        mapped;
  logic [31:0] register_value;

  logic [31:0] packets;
  logic [31:0] sig_errors;
  logic [31:0] aborts;
  logic [31:0] overruns;
  logic [31:0] fifo_overflows;

  // Bits 1:0 of the address are ignored, every access being a whole word.
  assign word = address[11:2];
  assign coefficient = address[11:9] == 3'b010;
  assign swap_pending = bank_select != active_bank;
  assign register_go = request & ~coefficient;
  assign register_write_go = register_go & write;

  // The coefficient port takes its fields straight from the bridge, which
  // holds them until the access is done.
  assign coef_write = write;
  assign coef_tap = address[8:2];
  assign coef_write_data = write_data[15:0];

  // read mux
  always_comb begin
    mapped = 1'b1;
    register_value = '0;
    case (word)
      WORD_ID: register_value = BLOCK_ID;
      WORD_CONTROL: register_value = {27'd0, bank_select, 3'd0, rx_enable};
      WORD_STATUS: register_value = {12'd0, region_enable, 7'd0, tx_active, 3'd0, active_bank, 3'd0, swap_pending};
      WORD_DETECT: register_value = {detect_floor, 11'd0, detect_threshold};
      WORD_CHANNEL_ENABLE: register_value = {16'd0, channel_enable};
      WORD_SLOT_MAX: register_value = {16'd0, slot_max};
      WORD_PACKETS: register_value = packets;
      WORD_SIG_ERRORS: register_value = sig_errors;
      WORD_ABORTS: register_value = aborts;
      WORD_OVERRUNS: register_value = overruns;
      WORD_FIFO_OVERFLOWS: register_value = fifo_overflows;
      default: mapped = 1'b0;
    endcase
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      code <= RESPONSE_OKAY;
      read_data <= '0;
      coef_wait <= 1'b0;
      coef_request <= 1'b0;
    end else begin
      done <= 1'b0;
      if (register_go) begin
        done <= 1'b1;
        code <= mapped ? RESPONSE_OKAY : RESPONSE_DECERR;
        read_data <= (mapped & ~write) ? register_value : 32'd0;
      end

      if (request & coefficient & ~coef_wait) begin
        coef_wait <= 1'b1;
      end
      if (coef_wait & ~coef_request & ~swap_pending & ~drop) begin
        coef_request <= 1'b1;
      end
      if (coef_wait & ~coef_request & drop) begin
        coef_wait <= 1'b0;
        done <= 1'b1;
      end
      if (coef_done) begin
        coef_wait <= 1'b0;
        coef_request <= 1'b0;
        done <= 1'b1;
        code <= RESPONSE_OKAY;
        read_data <= write ? 32'd0 : {16'd0, coef_read_data};
      end
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b1;
      bank_select <= 1'b0;
      detect_threshold <= 5'd12;
      detect_floor <= 16'h0100;
      channel_enable <= 16'hFFFF;
      slot_max_clear <= 1'b0;
    end else begin
      slot_max_clear <= register_write_go & (word == WORD_SLOT_MAX);
      if (register_write_go & (word == WORD_CONTROL)) begin
        rx_enable <= write_data[0];
        bank_select <= write_data[4];
      end
      if (register_write_go & (word == WORD_DETECT)) begin
        detect_threshold <= write_data[4:0];
        detect_floor <= write_data[31:16];
      end
      if (register_write_go & (word == WORD_CHANNEL_ENABLE)) begin
        channel_enable <= write_data[15:0];
      end
    end
  end

  // event counters; a clear in the cycle of an event keeps that event
  // The increment is taken from the count alone and the clear and the event
  // only select at its end, because both arrive late from across the block.
  function automatic logic [31:0] counter_next(
    input logic [31:0] value,
    input logic        clear,
    input logic        event_pulse
  );
    logic [31:0] incremented;
    incremented = value + 32'd1;
    if (clear) begin
      counter_next = {31'd0, event_pulse};
    end else if (event_pulse) begin
      counter_next = incremented;
    end else begin
      counter_next = value;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets <= '0;
      sig_errors <= '0;
      aborts <= '0;
      overruns <= '0;
      fifo_overflows <= '0;
    end else begin
      packets <= counter_next(packets, register_write_go & (word == WORD_PACKETS), packet_event);
      sig_errors <= counter_next(sig_errors, register_write_go & (word == WORD_SIG_ERRORS), sig_error_event);
      aborts <= counter_next(aborts, register_write_go & (word == WORD_ABORTS), abort_event);
      overruns <= counter_next(overruns, register_write_go & (word == WORD_OVERRUNS), overrun_event);
      fifo_overflows <= counter_next(fifo_overflows, register_write_go & (word == WORD_FIFO_OVERFLOWS), overflow_event);
    end
  end

endmodule
