// AXI4-Lite slave on clk_cfg.
// Read address, write address and write data are each taken into a holding
// flop, and one access at a time is passed to the bridge by flipping
// request_toggle, a read first when both arrived together. Ready outputs are
// flops, low while anything is held or in service. An access that rst_core_n
// cuts is answered SLVERR by the slave itself. Both resets reach us on
// clk_cfg edges, so a master and the slave always agree on a handshake, and
// the request flops load from settled state.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // write address
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,

  // write data
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,

  // write response
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  // read address
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,

  // read data
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  // to the bridge
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,

  // from the bridge
  input  logic        response_toggle,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        synced;
  logic        response_seen;
  logic        read_held;
  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] read_address;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic        issued;
  logic        issued_write;
  logic        read_cut;
  logic        write_cut;

  // handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = awvalid & awready;
  assign w_take = wvalid & wready;
  assign ar_take = arvalid & arready;

  // holding flops after this cycle's handshakes
  logic read_held_next;
  logic write_address_held_next;
  logic write_data_held_next;
  logic write_complete;
  logic idle;
  logic issue_read;
  logic issue_write;
  logic cut_read_answer;
  logic cut_write_answer;
  logic response_arrived;
  logic read_done;
  logic write_done;

  assign write_complete = write_address_held & write_data_held;
  assign idle = synced & ~issued & ~bvalid & ~rvalid;
  assign issue_read = idle & core_rst_n & read_held & ~read_cut;
  assign issue_write = idle & core_rst_n & ~read_held & write_complete & ~write_cut;
  assign cut_read_answer = idle & read_held & (read_cut | ~core_rst_n);
  assign cut_write_answer = idle & ~read_held & write_complete & (write_cut | ~core_rst_n);
  assign response_arrived = issued & (response_toggle != response_seen);
  assign read_done = rvalid & rready;
  assign write_done = bvalid & bready;

  // nothing in service in the next cycle
  logic issued_next;
  logic rvalid_next;
  logic bvalid_next;
  logic ready_next;

  assign issued_next = (issued & ~response_arrived & core_rst_n) | issue_read | issue_write;
  assign rvalid_next = (rvalid & ~read_done) | cut_read_answer
                       | (issued & ~issued_write & (response_arrived | ~core_rst_n));
  assign bvalid_next = (bvalid & ~write_done) | cut_write_answer
                       | (issued & issued_write & (response_arrived | ~core_rst_n));
  assign ready_next = ~issued_next & ~rvalid_next & ~bvalid_next;

  assign read_held_next = (read_held & ~read_done) | ar_take;
  assign write_address_held_next = (write_address_held & ~write_done) | aw_take;
  assign write_data_held_next = (write_data_held & ~write_done) | w_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      response_seen <= 1'b0;
      read_held <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      issued <= 1'b0;
      issued_write <= 1'b0;
      read_cut <= 1'b0;
      write_cut <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESPONSE_OKAY;
      rvalid <= 1'b0;
      rresp <= RESPONSE_OKAY;
      rdata <= '0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      synced <= 1'b1;
      read_held <= read_held_next;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;

      // The bridge's toggle is copied until we are synced and while the
      // clk_core side is in reset, since the bridge clears it then.
      if (~synced | ~core_rst_n | response_arrived) begin
        response_seen <= response_toggle;
      end

      // accesses cut by rst_core_n
      if (read_done) begin
        read_cut <= 1'b0;
      end else if (~core_rst_n & read_held) begin
        read_cut <= 1'b1;
      end
      if (write_done) begin
        write_cut <= 1'b0;
      end else if (~core_rst_n & (write_address_held | write_data_held)) begin
        write_cut <= 1'b1;
      end

      // issue and answer
      if (issue_read | issue_write) begin
        issued <= 1'b1;
        issued_write <= issue_write;
      end

      if (issued & ~core_rst_n) begin
        issued <= 1'b0;
        if (issued_write) begin
          bvalid <= 1'b1;
          bresp <= RESPONSE_SLVERR;
        end else begin
          rvalid <= 1'b1;
          rresp <= RESPONSE_SLVERR;
          rdata <= '0;
        end
      end else if (response_arrived) begin
        issued <= 1'b0;
        if (issued_write) begin
          bvalid <= 1'b1;
          bresp <= response_code;
        end else begin
          rvalid <= 1'b1;
          rresp <= response_code;
          rdata <= response_read_data;
        end
      end

      if (cut_read_answer) begin
        rvalid <= 1'b1;
        rresp <= RESPONSE_SLVERR;
        rdata <= '0;
      end
      if (cut_write_answer) begin
        bvalid <= 1'b1;
        bresp <= RESPONSE_SLVERR;
      end

      if (read_done) begin
        rvalid <= 1'b0;
      end
      if (write_done) begin
        bvalid <= 1'b0;
      end

      // Ready for a new access only when nothing is held or in service in
      // the next cycle, so one access is served at a time.
      arready <= core_rst_n & ready_next & ~read_held_next & ~write_address_held_next & ~write_data_held_next;
      awready <= core_rst_n & ready_next & ~read_held_next & ~write_address_held_next;
      wready <= core_rst_n & ready_next & ~read_held_next & ~write_data_held_next;
    end
  end

  // holding flops and the request to the bridge, without reset
  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_address <= araddr;
    end
    if (aw_take) begin
      write_address <= awaddr;
    end
    if (w_take) begin
      write_data <= wdata;
    end

    // Cleared while clk_core is in reset, when the bridge copies it.
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue_read | issue_write) begin
      request_toggle <= ~request_toggle;
    end
    if (issue_read | issue_write) begin
      request_write <= issue_write;
      request_address <= issue_write ? write_address : read_address;
      request_write_data <= write_data;
    end
  end

endmodule
