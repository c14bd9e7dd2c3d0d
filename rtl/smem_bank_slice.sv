// One bank pair: copy staging and hold registers, store requests, arbitration and the macro.
module smem_bank_slice #(
  parameter int SLICE = 0
) (
  input          clk,
  input          reset,
  input          scan_en,
  input  [11:0]  weights,
  input  [127:0] ret_pair_data,        // port r in bits 64r+63:64r
  input  [3:0]   ret_pair_mask,
  input  [13:0]  ret_row,
  input  [1:0]   ret_stage_load,
  input  [1:0]   ret_hold_load,
  input  [1:0]   ret_hold_from_stage,  // else from the swizzle
  input          store_load,
  input  [7:0]   store_lane_en,
  input  [95:0]  store_addr,
  input  [27:0]  store_same_row,       // lanes k < l on one row, bit l(l-1)/2+k
  input  [255:0] store_beat_data,
  input          read_enable,
  input  [6:0]   read_row,
  output [63:0]  read_data,
  output [2:0]   pending_left,         // ret0, ret1, store
  output [2:0]   lost
);

  localparam int STORE = 2;

  // Copy ports
  logic [63:0] hold_data [2];
  logic [6:0]  hold_row [2];
  logic [1:0]  hold_pending [2];

  // Store
  logic [7:0]  lane_in_slice;
  logic [7:0][6:0] address_row;
  logic [7:0]  address_half;
  logic [7:0]  load_lowest;
  logic [6:0]  load_row;
  logic [7:0]  load_group;
  logic        lane_clk;
  logic [7:0][6:0] lane_row;
  logic [7:0]  lane_half;
  logic [7:0]  waiting;              // lanes behind the present request
  logic [7:0]  next_lowest;
  logic [6:0]  next_row;
  logic [7:0]  next_group;
  logic        fresh;                // the request came with this beat's load
  logic        loaded_clk;
  logic [7:0]  loaded_waiting;
  logic [7:0]  loaded_lanes;
  logic [1:0]  loaded_halves;
  logic [6:0]  loaded_row;
  logic        store_clk;
  logic [7:0]  next_waiting;
  logic [7:0]  next_lanes;
  logic [1:0]  next_halves;
  logic [6:0]  next_row_q;
  logic [7:0]  store_lanes;          // the present request
  logic [1:0]  store_halves;
  logic [6:0]  store_row;
  logic [7:0]  store_select [2];     // lane written to bank 2m+h
  logic [31:0] store_word [2];

  // Arbitration
  logic [2:0]  request;
  logic [2:0]  grant;
  logic [1:0]  from_ret0;
  logic [1:0]  from_ret1;
  logic [1:0]  from_store;

  // Write and read
  logic [1:0]  write_half_next;
  logic [63:0] write_data_next;
  logic [6:0]  write_row_next;
  logic        write_clk;
  logic        write_enable_q;
  logic [1:0]  write_half_q;
  logic [6:0]  write_row_q;
  logic [63:0] write_data_q;
  logic        collision;
  logic        bypass_clk;
  logic [1:0]  bypass_half;
  logic [63:0] bypass_data;
  logic [63:0] macro_data;

  function automatic logic [7:0] lowest(input logic [7:0] lanes);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int l = 1; l < 8; l++) begin
      below[l] = below[l-1] | lanes[l-1];
    end
    return lanes & ~below;
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] lanes);
    logic [7:0] above;
    above[7] = 1'b0;
    for (int l = 6; l >= 0; l--) begin
      above[l] = above[l+1] | lanes[l+1];
    end
    return lanes & ~above;
  endfunction

  // COPY STAGING AND HOLD
  // Gates of register groups without a reset take no reset term, which keeps the OR out of the
  // grant loop's load enables. Their contents count only behind a reset flag.
  for (genvar r = 0; r < 2; r++) begin : g_port
    logic        stage_clk;
    logic [63:0] stage_data_q;
    logic [1:0]  stage_pending_q;
    logic [6:0]  stage_row_q;
    logic        hold_clk;
    logic [63:0] hold_data_q;
    logic [6:0]  hold_row_q;
    logic [1:0]  hold_pending_q;

    smem_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (ret_stage_load[r]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data_q <= ret_pair_data[64*r +: 64];
      stage_pending_q <= ret_pair_mask[2*r +: 2];
      stage_row_q <= ret_row[7*r +: 7];
    end

    smem_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (ret_hold_load[r]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (ret_hold_from_stage[r]) begin
        hold_data_q <= stage_data_q;
        hold_row_q <= stage_row_q;
      end else begin
        hold_data_q <= ret_pair_data[64*r +: 64];
        hold_row_q <= ret_row[7*r +: 7];
      end
    end

    // A grant takes both halves, so it clears both pending bits.
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_pending_q <= '0;
      end else if (ret_hold_load[r]) begin
        hold_pending_q <= ret_hold_from_stage[r] ? stage_pending_q : ret_pair_mask[2*r +: 2];
      end else if (grant[r]) begin
        hold_pending_q <= '0;
      end
    end

    assign hold_data[r] = hold_data_q;
    assign hold_row[r] = hold_row_q;
    assign hold_pending[r] = hold_pending_q;
  end

  // STORE LANES
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      address_row[l] = store_addr[12*l+5 +: 7];
      address_half[l] = store_addr[12*l];
      lane_in_slice[l] = store_lane_en[l] & (store_addr[12*l+1 +: 4] == 4'(SLICE));
    end
  end

  smem_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (store_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_row <= address_row;
    lane_half <= address_half;
  end

  // STORE REQUEST
  // The request is the lowest waiting lane and every lane on its row. It is registered one ahead,
  // so that the grant loop starts at a flop. At a load the row match comes from the port, because
  // a compare after the lane select would not fit behind the broadcast.
  always_comb begin
    load_lowest = lowest(lane_in_slice);
    load_row = '0;
    for (int l = 0; l < 8; l++) begin
      load_row |= {7{load_lowest[l]}} & address_row[l];
    end
    for (int l = 0; l < 8; l++) begin
      load_group[l] = load_lowest[l];
      for (int k = 0; k < 7; k++) begin
        if (k < l) begin
          load_group[l] |= load_lowest[k] & store_same_row[l*(l-1)/2 + k];
        end
      end
      load_group[l] &= lane_in_slice[l];
    end
  end

  always_comb begin
    next_lowest = lowest(waiting);
    next_row = '0;
    for (int l = 0; l < 8; l++) begin
      next_row |= {7{next_lowest[l]}} & lane_row[l];
    end
    for (int l = 0; l < 8; l++) begin
      next_group[l] = waiting[l] & (lane_row[l] == next_row);
    end
  end

  // The beat's load decides late in the cycle, so it only opens the gate of the loaded copy and sets
  // the flag that selects it. The following requests go to a second copy, which each store grant
  // advances.
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
    end else begin
      fresh <= store_load | fresh & !grant[STORE];
    end
  end

  smem_clock_gate u_loaded_gate (
    .clk         (clk),
    .enable      (store_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    loaded_waiting <= lane_in_slice & ~load_group;
    loaded_lanes <= load_group;
    loaded_halves <= {|(load_group & address_half), |(load_group & ~address_half)};
    loaded_row <= load_row;
  end

  smem_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (grant[STORE]),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (reset) begin
      next_waiting <= '0;
      next_lanes <= '0;
      next_halves <= '0;
    end else begin
      next_waiting <= waiting & ~next_group;
      next_lanes <= next_group;
      next_halves <= {|(next_group & lane_half), |(next_group & ~lane_half)};
    end
  end

  always_ff @(posedge store_clk) begin
    next_row_q <= next_row;
  end

  assign waiting = fresh ? loaded_waiting : next_waiting;
  assign store_lanes = fresh ? loaded_lanes : next_lanes;
  assign store_halves = fresh ? loaded_halves : next_halves;
  assign store_row = fresh ? loaded_row : next_row_q;

  // The higher lane wins on one word.
  assign store_select[0] = highest(store_lanes & ~lane_half);
  assign store_select[1] = highest(store_lanes & lane_half);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      store_word[h] = '0;
      for (int l = 0; l < 8; l++) begin
        store_word[h] |= {32{store_select[h][l]}} & store_beat_data[32*l +: 32];
      end
    end
  end

  // ARBITER
  smem_arbiter u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .weights        (weights),
    .request_halves ({store_halves, hold_pending[1], hold_pending[0]}),
    .request_row    ({store_row, hold_row[1], hold_row[0]}),
    .grant          (grant)
  );

  assign request = {|store_halves, |hold_pending[1], |hold_pending[0]};
  assign lost = request & ~grant;
  assign pending_left = {|waiting | lost[STORE], lost[1:0]};

  // WRITE REGISTER
  // Granted halves never overlap, so each half takes the data of its one owner.
  assign from_ret0 = {2{grant[0]}} & hold_pending[0];
  assign from_ret1 = {2{grant[1]}} & hold_pending[1];
  assign from_store = {2{grant[STORE]}} & store_halves;
  assign write_half_next = from_ret0 | from_ret1 | from_store;

  for (genvar h = 0; h < 2; h++) begin : g_write_half
    assign write_data_next[32*h +: 32] = {32{from_ret0[h]}} & hold_data[0][32*h +: 32] | {32{from_ret1[h]}} & hold_data[1][32*h +: 32] | {32{from_store[h]}} & store_word[h];
  end

  assign write_row_next = {7{grant[0]}} & hold_row[0] | {7{grant[1]}} & hold_row[1] | {7{grant[STORE]}} & store_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      write_half_q <= '0;
    end else begin
      write_enable_q <= |grant;
      write_half_q <= write_half_next;
    end
  end

  smem_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|grant),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row_next;
    write_data_q <= write_data_next;
  end

  // MACRO
  smem_sram u_sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (macro_data),
    .write_enable (write_enable_q),
    .write_row    (write_row_q),
    .write_half   (write_half_q),
    .write_data   (write_data_q)
  );

  // READ BYPASS
  // The macro's read of a row written at the same edge is undefined, so the written halves are
  // kept here and replace the macro's data in the next cycle.
  assign collision = read_enable & write_enable_q & (read_row == write_row_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_half <= '0;
    end else begin
      bypass_half <= {2{collision}} & write_half_q;
    end
  end

  smem_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (collision),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= write_data_q;
  end

  for (genvar h = 0; h < 2; h++) begin : g_read_half
    assign read_data[32*h +: 32] = bypass_half[h] ? bypass_data[32*h +: 32] : macro_data[32*h +: 32];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) store_halves == {|(store_lanes & lane_half), |(store_lanes & ~lane_half)});
  for (genvar l = 0; l < 8; l++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (reset) !store_lanes[l] | lane_row[l] == store_row);
  end

endmodule
