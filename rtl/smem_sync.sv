// Two-flop synchroniser.
module smem_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              reset,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      meta <= '0;
      sync_q <= '0;
    end else begin
      meta <= d;
      sync_q <= meta;
    end
  end

  assign q = sync_q;

endmodule
