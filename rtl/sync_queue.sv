// Lag queue of the sync unit
module sync_queue #(
  parameter int WIDTH = 69,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  do_pop;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    advance = index == INDEX_BITS'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  assign empty = count == '0;
  assign do_pop = pop && !empty;
  assign head = entries[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else if (flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (do_pop) begin
        read_index <= advance(read_index);
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(do_pop);
    end
  end

  logic entry_clock;

  bank_clock_gate u_cg_entries (
    .clk(clk),
    .enable(push),
    .test_mode(test_mode),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // The depth covers a full frame of lags, which arrive faster than they
  // are served.
  always_ff @(posedge clk) begin
    if (!flush) begin
      assert (!(push && !do_pop && count == (INDEX_BITS + 1)'(DEPTH)))
        else $error("sync lag queue overflow");
    end
  end

endmodule
