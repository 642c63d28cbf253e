// Context port client of the decoder, shared by the trellis and output sides.
// Each side asks with a request that is taken into the port register when it
// is free, the trellis side first. Reads of one side are never in flight
// together with reads of the other, so every read_valid has a single owner.
// Read data is registered here before it fans out to the metric and overlap
// registers, because it comes from the context port across the block.
module decoder_context (
  input  logic        clk,
  input  logic        rst_n,

  // trellis side
  input  logic        trellis_request,
  input  logic        trellis_write,
  input  logic [7:0]  trellis_address,
  input  logic [63:0] trellis_write_data,
  output logic        trellis_accept,
  output logic        trellis_read_valid,

  // output side
  input  logic        output_request,
  input  logic        output_write,
  input  logic [7:0]  output_address,
  input  logic [63:0] output_write_data,
  output logic        output_accept,
  output logic        output_read_valid,

  output logic [63:0] read_data,
  output logic        idle,

  // context port
  output logic        ctx_request,
  output logic        ctx_write,
  output logic [7:0]  ctx_address,
  output logic [63:0] ctx_write_data,
  input  logic        ctx_grant,
  input  logic        ctx_read_valid,
  input  logic [63:0] ctx_read_data
);

  logic       register_free;
  logic       trellis_may_read;
  logic       output_may_read;
  logic       read_accept;
  logic [3:0] reads_in_flight;
  logic       read_owner_output;

  // arbitration
  assign register_free = !ctx_request || ctx_grant;
  assign trellis_may_read = reads_in_flight == 4'd0 || !read_owner_output;
  assign output_may_read = reads_in_flight == 4'd0 || read_owner_output;

  assign trellis_accept = register_free && trellis_request && (trellis_write || trellis_may_read);
  assign output_accept = register_free && output_request && !trellis_accept
                         && (output_write || output_may_read);
  assign read_accept = (trellis_accept && !trellis_write) || (output_accept && !output_write);

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_request <= 1'b0;
      ctx_write <= 1'b0;
      ctx_address <= 8'd0;
      ctx_write_data <= 64'd0;
    end else if (trellis_accept) begin
      ctx_request <= 1'b1;
      ctx_write <= trellis_write;
      ctx_address <= trellis_address;
      ctx_write_data <= trellis_write_data;
    end else if (output_accept) begin
      ctx_request <= 1'b1;
      ctx_write <= output_write;
      ctx_address <= output_address;
      ctx_write_data <= output_write_data;
    end else if (ctx_grant) begin
      ctx_request <= 1'b0;
    end
  end

  // read ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_in_flight <= 4'd0;
      read_owner_output <= 1'b0;
    end else begin
      reads_in_flight <= reads_in_flight + {3'd0, read_accept} - {3'd0, ctx_read_valid};
      if (read_accept) begin
        read_owner_output <= output_accept;
      end
    end
  end

  // read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_read_valid <= 1'b0;
      output_read_valid <= 1'b0;
    end else begin
      trellis_read_valid <= ctx_read_valid && !read_owner_output;
      output_read_valid <= ctx_read_valid && read_owner_output;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read_valid) begin
      read_data <= ctx_read_data;
    end
  end

  assign idle = !ctx_request && reads_in_flight == 4'd0 && !trellis_request && !output_request
                && !trellis_read_valid && !output_read_valid;

endmodule
