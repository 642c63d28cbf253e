// Watch on the registers behind one bank gate
module bank_watch #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset_n,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  // Value and enable are both taken at the falling edge, so that a change is
  // judged against the enable that the gate's latch held at the rising edge
  // in between. A change seen while reset_n is or was low is the reset's.
  logic [WIDTH-1:0] previous;
  logic             previous_enable;
  logic             started;
  logic             reset_seen;
  longint           edges;
  longint           closed;
  longint           loads;
  longint           missed;

  always @(negedge reset_n) begin
    reset_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (started) begin
      edges++;
      if (!previous_enable) begin
        closed++;
      end
      if (value !== previous) begin
        if (previous_enable) begin
          loads++;
        end else if (reset_n && !reset_seen) begin
          missed++;
          if (missed <= 3) begin
            $display("bank_gates: %m changed with its enable at 0 at %t", $realtime);
          end
        end
      end
    end
    started = 1'b1;
    reset_seen = !reset_n;
    previous = value;
    previous_enable = enable;
  end

  final begin
    $display("bank_gates: watch %m edges %0d closed %0d loads %0d missed %0d", edges, closed, loads, missed);
  end

endmodule
