// Reset synchroniser with synchronous assertion and release.
module smem_reset_sync (
  input  clk,
  input  reset_n_raw,
  output reset
);

  logic [1:0] release_n;  // cleared by the raw reset
  logic       release_delayed_n;
  logic       reset_q;

  // SYNCHRONISER
  always_ff @(posedge clk or negedge reset_n_raw) begin
    if (!reset_n_raw) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // The raw reset clears only the first two flops, so the output flop asserts on a clock edge too.
  always_ff @(posedge clk) begin
    release_delayed_n <= release_n[1];
    reset_q <= !release_delayed_n;
  end

  assign reset = reset_q;

endmodule
