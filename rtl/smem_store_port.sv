// Store port: replay queue, head beat decode and the active beat.
module smem_store_port #(
  parameter int REPLAY_DEPTH = 2
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          valid,
  output         ready,
  input  [7:0]   lane_en,
  input  [95:0]  addr,
  input  [255:0] data,
  output         done,
  output         load,           // the slices take the head beat's requests
  output [7:0]   head_lane_en,
  output [95:0]  head_addr,
  output [27:0]  head_same_row,   // lanes k < l on one row, bit l(l-1)/2+k
  output [255:0] beat_data,
  input          pending_left    // some slice keeps a lane of the active beat after this cycle's grants
);

  logic                    accept;
  logic                    load_go;
  logic [REPLAY_DEPTH-1:0] entry_valid;   // filled from entry 0 up
  logic [REPLAY_DEPTH:0]   valid_padded;
  logic [REPLAY_DEPTH-1:0] valid_after_pop;
  logic [REPLAY_DEPTH-1:0] entry_target;
  logic [REPLAY_DEPTH-1:0] entry_valid_next;
  logic [7:0]              entry_lane_en [REPLAY_DEPTH];
  logic [95:0]             entry_addr [REPLAY_DEPTH];
  logic [255:0]            entry_data [REPLAY_DEPTH];
  logic                    active_valid;
  logic                    active_clk;
  logic [255:0]            active_data;
  logic                    done_now;
  logic                    done_q;
  logic                    done_pin_q;
  logic                    ready_q;

  // REPLAY QUEUE
  // Entry 0 is the head, so the decode starts at a flop. When the head leaves, every entry takes
  // the beat above it, and an accepted beat goes to the first entry left free.
  assign ready = ready_q & !reset;
  assign accept = valid & ready;
  assign valid_padded = {1'b0, entry_valid};

  always_comb begin
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      valid_after_pop[i] = load_go ? valid_padded[i+1] : entry_valid[i];
    end
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      entry_target[i] = accept & !valid_after_pop[i] & (i == 0 || valid_after_pop[(i+REPLAY_DEPTH-1)%REPLAY_DEPTH]);
    end
  end

  assign entry_valid_next = valid_after_pop | entry_target;

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   lane_en_q;
    logic [95:0]  addr_q;
    logic [255:0] data_q;

    smem_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_go & valid_padded[i+1] | entry_target[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i < REPLAY_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (entry_valid[i+1]) begin
          lane_en_q <= entry_lane_en[i+1];
          addr_q <= entry_addr[i+1];
          data_q <= entry_data[i+1];
        end else begin
          lane_en_q <= lane_en;
          addr_q <= addr;
          data_q <= data;
        end
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        lane_en_q <= lane_en;
        addr_q <= addr;
        data_q <= data;
      end
    end

    assign entry_lane_en[i] = lane_en_q;
    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      ready_q <= !entry_valid_next[REPLAY_DEPTH-1];
    end
  end

  // HEAD DECODE
  // Lanes on one word are left to the slices, which write the higher lane.
  assign head_lane_en = entry_lane_en[0];
  assign head_addr = entry_addr[0];

  for (genvar l = 1; l < 8; l++) begin : g_lane
    for (genvar k = 0; k < l; k++) begin : g_lower
      assign head_same_row[l*(l-1)/2 + k] = entry_addr[0][12*k+5 +: 7] == entry_addr[0][12*l+5 +: 7];
    end
  end

  // ACTIVE BEAT
  // A lane left in a slice implies a valid active beat, so the head can load whenever none is left.
  assign load_go = entry_valid[0] & !pending_left;
  assign done_now = active_valid & !pending_left;
  assign load = load_go;

  smem_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_go),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_data <= entry_data[0];
  end

  assign beat_data = active_data;

  // DONE
  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      done_q <= 1'b0;
      done_pin_q <= 1'b0;
    end else begin
      active_valid <= load_go | active_valid & pending_left;
      done_q <= done_now;
      done_pin_q <= done_q;
    end
  end

  assign done = done_pin_q & !reset;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !pending_left | active_valid);
  assert property (@(posedge clk) disable iff (reset) !accept | !entry_valid[REPLAY_DEPTH-1]);

endmodule
