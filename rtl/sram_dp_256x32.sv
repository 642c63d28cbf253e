// 256x32 two-port SRAM with registered read data on both ports
module sram_dp_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  output logic [31:0] b_read_data
);

  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;
  logic        a_read_pending;
  logic        b_read_pending;

  // port A writes and reads, port B only reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(a_enable & a_write),
    .A_REN(a_enable & ~a_write),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(b_clk),
    .B_MEN(b_enable),
    .B_WEN(1'b0),
    .B_REN(b_enable),
    .B_ADDR(b_address),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(b_macro_data),
    .B_BM('0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // read data flops at the macro pins
  always_ff @(posedge clk) begin
    a_read_pending <= a_enable & ~a_write;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_read_data <= a_macro_data;
    end
  end

  always_ff @(posedge b_clk) begin
    b_read_pending <= b_enable;
  end

  always_ff @(posedge b_clk) begin
    if (b_read_pending) begin
      b_read_data <= b_macro_data;
    end
  end

endmodule
