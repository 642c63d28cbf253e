// clk_core half of the register bridge.
// The AXI slave flips request_toggle with each access. A change of the toggle
// hands the access to the register block, and the answer goes back with a
// flip of response_toggle. After either reset we first copy the slave's
// toggle and only then act on changes. An access that a clk_cfg reset cuts is
// not answered, and one that the register block has not yet applied is
// dropped there. rst_n asserts on clock edges, so the flops facing the slave
// only ever load from settled state.
module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // from the AXI slave, no reset on that side
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,

  // to the AXI slave
  output logic        response_toggle,
  output logic [1:0]  response_code,
  output logic [31:0] response_read_data,

  // register block
  output logic        register_request,
  output logic        register_write,
  output logic [11:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  output logic        register_drop,
  input  logic [1:0]  register_code,
  input  logic [31:0] register_read_data
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic synced;
  logic busy;
  logic cancel;
  logic request_seen;
  logic take;
  logic answer;

  assign take = synced & cfg_rst_n & ~busy & (request_toggle != request_seen);
  assign answer = busy & register_done & ~cancel & cfg_rst_n;
  assign register_drop = busy & ~cfg_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      busy <= 1'b0;
      cancel <= 1'b0;
      register_request <= 1'b0;
    end else begin
      synced <= 1'b1;
      register_request <= take;
      if (take) begin
        busy <= 1'b1;
        cancel <= 1'b0;
      end else if (register_done) begin
        busy <= 1'b0;
      end
      if (busy & ~cfg_rst_n) begin
        cancel <= 1'b1;
      end
    end
  end

  // Flops facing the slave have no asynchronous reset. While rst_n is low
  // the response toggle is cleared, and a slave that still waits sees the
  // flip as SLVERR, as it would answer once it sees rst_core_n itself.
  always_ff @(posedge clk) begin
    if (~synced | ~cfg_rst_n | take) begin
      request_seen <= request_toggle;
    end
    if (take) begin
      register_write <= request_write;
      register_address <= request_address;
      register_write_data <= request_write_data;
    end
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_code <= RESPONSE_SLVERR;
      response_read_data <= '0;
    end else if (answer) begin
      response_toggle <= ~response_toggle;
      response_code <= register_code;
      response_read_data <= register_read_data;
    end
  end

endmodule
