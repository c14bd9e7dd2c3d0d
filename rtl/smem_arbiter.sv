// Weighted round-robin write arbiter of one bank pair with the same-row merge.
module smem_arbiter (
  input         clk,
  input         reset,
  input         scan_en,
  input  [11:0] weights,         // {store, ret1, ret0}
  input  [5:0]  request_halves,  // requester r in bits 2r+1:2r
  input  [20:0] request_row,     // requester r in bits 7r+6:7r
  output [2:0]  grant
);

  logic [1:0] halves [3];
  logic [6:0] row [3];
  logic [3:0] weight [3];
  logic [2:0] request;
  logic [2:0] fits;              // pair r and r+1 share a row and no half
  logic [2:0] win;
  logic [2:0] granted;
  logic       state_clk;
  logic [2:0] pointer;           // one-hot, first requester of the turn
  logic [3:0] used;              // wins of the pointed requester in this turn
  logic [3:0] winner_weight;
  logic [3:0] turn_used;
  logic       turn_ends;

  // REQUESTS
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      halves[r] = request_halves[2*r +: 2];
      row[r] = request_row[7*r +: 7];
      weight[r] = weights[4*r +: 4];
      request[r] = |halves[r];
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      fits[r] = (row[r] == row[(r+1)%3]) & !(|(halves[r] & halves[(r+1)%3]));
    end
  end

  // WINNER
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      win[r] = request[r] & (pointer[r] | pointer[(r+2)%3] & !request[(r+2)%3] | pointer[(r+1)%3] & !request[(r+1)%3] & !request[(r+2)%3]);
    end
  end

  // MERGE
  // Two halves leave room for one merged requester at most, so the third in order is granted only
  // when the second is not.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      granted[r] = win[r] | win[(r+2)%3] & request[r] & fits[(r+2)%3] | win[(r+1)%3] & request[r] & fits[r] & !(request[(r+2)%3] & fits[(r+1)%3]);
    end
  end

  assign grant = granted;

  // TURN STATE
  always_comb begin
    winner_weight = '0;
    for (int r = 0; r < 3; r++) begin
      winner_weight |= {4{win[r]}} & weight[r];
    end
  end

  assign turn_used = |(win & pointer) ? used : 4'd0;
  // Compared with >= so that a weight lowered in mid-turn still ends the turn.
  assign turn_ends = turn_used >= winner_weight;

  smem_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (|request),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      pointer <= 3'b001;
      used <= '0;
    end else if (turn_ends) begin
      pointer <= {win[1:0], win[2]};
      used <= '0;
    end else begin
      pointer <= win;
      used <= turn_used + 4'd1;
    end
  end

  // CHECKS
  for (genvar h = 0; h < 2; h++) begin : g_half_check
    assert property (@(posedge clk) disable iff (reset)
      !(granted[0] & halves[0][h] & granted[1] & halves[1][h] | granted[0] & halves[0][h] & granted[2] & halves[2][h] | granted[1] & halves[1][h] & granted[2] & halves[2][h]));
  end

  for (genvar r = 0; r < 3; r++) begin : g_row_check
    assert property (@(posedge clk) disable iff (reset)
      !(granted[r] & granted[(r+1)%3]) | row[r] == row[(r+1)%3]);
  end

endmodule
