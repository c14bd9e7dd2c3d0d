// Counters of lost arbitrations for each requester.
module smem_conflict_counters (
  input         clk,
  input         reset,
  input  [2:0]  lost,
  output [31:0] ret0_count,
  output [31:0] ret1_count,
  output [31:0] store_count
);

  logic [2:0][31:0] count;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (reset) begin
        count[r] <= '0;
      end else if (lost[r]) begin
        count[r] <= count[r] + 32'd1;
      end
    end
  end

  assign ret0_count = count[0];
  assign ret1_count = count[1];
  assign store_count = count[2];

endmodule
