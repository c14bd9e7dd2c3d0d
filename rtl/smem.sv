// Shared memory of one shader core: copy returns, stores and row reads over 16 bank pairs.
module smem #(
  parameter int REPLAY_DEPTH = 2  // 1 to 4
) (
  input           clk,
  input           rst_n,
  input           ring_clk,
  input           ring_rst_n,
  input           scan_en,
  input  [15:0]   scan_in,
  output [15:0]   scan_out,

  input           ret0_valid,
  output          ret0_ready,
  input  [1023:0] ret0_data,
  input  [31:0]   ret0_mask,
  input  [6:0]    ret0_row,
  input  [1:0]    ret0_swizzle,
  input  [7:0]    ret0_tag,
  output          cpl0_valid,
  output [7:0]    cpl0_tag,

  input           ret1_valid,
  output          ret1_ready,
  input  [1023:0] ret1_data,
  input  [31:0]   ret1_mask,
  input  [6:0]    ret1_row,
  input  [1:0]    ret1_swizzle,
  input  [7:0]    ret1_tag,
  output          cpl1_valid,
  output [7:0]    cpl1_tag,

  input           st_valid,
  output          st_ready,
  input  [7:0]    st_lane_en,
  input  [95:0]   st_addr,
  input  [255:0]  st_data,
  output          st_done,

  input  [15:0]   rd_en,
  input  [111:0]  rd_row,
  output          rd_ready,
  output [1023:0] rd_data,
  output [15:0]   rd_valid,

  input           ring_in_valid,
  output          ring_in_ready,
  input  [47:0]   ring_in_packet,
  input  [4:0]    ring_in_node,
  output          ring_out_valid,
  input           ring_out_ready,
  output [47:0]   ring_out_packet
);

  logic           core_reset;
  logic           ring_reset;

  // Copy ports, port r at index r
  logic [1023:0]  sector_data [2];
  logic [31:0]    sector_mask [2];
  logic [6:0]     sector_row [2];
  logic [23:0]    sector_key [2];
  logic [7:0]     sector_phase [2];
  logic [1:0]     stage_even_load;
  logic [1:0]     stage_odd_load;
  logic [1:0]     hold_load;
  logic [1:0]     hold_from_stage;
  logic [511:0]   pair_data [2];
  logic [15:0]    pair_mask [2];

  // Store port
  logic           store_load;
  logic [7:0]     store_lane_en;
  logic [95:0]    store_addr;
  logic [27:0]    store_same_row;
  logic [255:0]   store_beat_data;

  // Slices
  logic [2:0]     slice_pending_left [16];
  logic [2:0]     slice_lost [16];
  logic [2:0]     pending_left;
  logic [2:0]     lost;
  logic [2:0]     lost_q;
  logic [11:0]    weights;
  logic [95:0]    counters;
  logic [15:0]    macro_read_enable;
  logic [111:0]   macro_read_row;
  logic [1023:0]  macro_read_data;

  // RESETS
  smem_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_raw (rst_n),
    .reset       (core_reset)
  );

  smem_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_raw (ring_rst_n),
    .reset       (ring_reset)
  );

  // COPY RETURN PORTS
  smem_return_port u_return0 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .valid           (ret0_valid),
    .ready           (ret0_ready),
    .data            (ret0_data),
    .mask            (ret0_mask),
    .row             (ret0_row),
    .swizzle         (ret0_swizzle),
    .tag             (ret0_tag),
    .cpl_valid       (cpl0_valid),
    .cpl_tag         (cpl0_tag),
    .sector_data     (sector_data[0]),
    .sector_mask     (sector_mask[0]),
    .sector_row      (sector_row[0]),
    .sector_key      (sector_key[0]),
    .sector_phase    (sector_phase[0]),
    .stage_even_load (stage_even_load[0]),
    .stage_odd_load  (stage_odd_load[0]),
    .hold_load       (hold_load[0]),
    .hold_from_stage (hold_from_stage[0]),
    .pending_left    (pending_left[0])
  );

  smem_return_port u_return1 (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .valid           (ret1_valid),
    .ready           (ret1_ready),
    .data            (ret1_data),
    .mask            (ret1_mask),
    .row             (ret1_row),
    .swizzle         (ret1_swizzle),
    .tag             (ret1_tag),
    .cpl_valid       (cpl1_valid),
    .cpl_tag         (cpl1_tag),
    .sector_data     (sector_data[1]),
    .sector_mask     (sector_mask[1]),
    .sector_row      (sector_row[1]),
    .sector_key      (sector_key[1]),
    .sector_phase    (sector_phase[1]),
    .stage_even_load (stage_even_load[1]),
    .stage_odd_load  (stage_odd_load[1]),
    .hold_load       (hold_load[1]),
    .hold_from_stage (hold_from_stage[1]),
    .pending_left    (pending_left[1])
  );

  for (genvar r = 0; r < 2; r++) begin : g_swizzle
    smem_swizzle u_swizzle (
      .data      (sector_data[r]),
      .mask      (sector_mask[r]),
      .key       (sector_key[r]),
      .phase     (sector_phase[r]),
      .pair_data (pair_data[r]),
      .pair_mask (pair_mask[r])
    );
  end

  // STORE PORT
  smem_store_port #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_store (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .valid         (st_valid),
    .ready         (st_ready),
    .lane_en       (st_lane_en),
    .addr          (st_addr),
    .data          (st_data),
    .done          (st_done),
    .load          (store_load),
    .head_lane_en  (store_lane_en),
    .head_addr     (store_addr),
    .head_same_row (store_same_row),
    .beat_data     (store_beat_data),
    .pending_left  (pending_left[2])
  );

  // BANK SLICES
  // Slice m = 2j+h takes swizzle pair j in phase h. Even slices fill their hold registers from
  // staging only, odd slices also straight from the swizzle.
  for (genvar m = 0; m < 16; m++) begin : g_slice
    logic [127:0] ret_pair_data;
    logic [3:0]   ret_pair_mask;
    logic [1:0]   ret_stage_load;
    logic [1:0]   ret_hold_from_stage;
    logic [63:0]  read_data;
    logic [2:0]   left;
    logic [2:0]   lost_here;

    assign ret_pair_data = {pair_data[1][64*(m/2) +: 64], pair_data[0][64*(m/2) +: 64]};
    assign ret_pair_mask = {pair_mask[1][2*(m/2) +: 2], pair_mask[0][2*(m/2) +: 2]};
    assign ret_stage_load = m % 2 == 1 ? stage_odd_load : stage_even_load;
    assign ret_hold_from_stage = m % 2 == 1 ? hold_from_stage : 2'b11;

    smem_bank_slice #(
      .SLICE (m)
    ) u_slice (
      .clk                 (clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .weights             (weights),
      .ret_pair_data       (ret_pair_data),
      .ret_pair_mask       (ret_pair_mask),
      .ret_row             ({sector_row[1], sector_row[0]}),
      .ret_stage_load      (ret_stage_load),
      .ret_hold_load       (hold_load),
      .ret_hold_from_stage (ret_hold_from_stage),
      .store_load          (store_load),
      .store_lane_en       (store_lane_en),
      .store_addr          (store_addr),
      .store_same_row      (store_same_row),
      .store_beat_data     (store_beat_data),
      .read_enable         (macro_read_enable[m]),
      .read_row            (macro_read_row[7*m +: 7]),
      .read_data           (read_data),
      .pending_left        (left),
      .lost                (lost_here)
    );

    assign macro_read_data[64*m +: 64] = read_data;
    assign slice_pending_left[m] = left;
    assign slice_lost[m] = lost_here;
  end

  // GRANT LOOP
  always_comb begin
    pending_left = '0;
    lost = '0;
    for (int s = 0; s < 16; s++) begin
      pending_left |= slice_pending_left[s];
      lost |= slice_lost[s];
    end
  end

  // CONFLICT COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lost_q <= '0;
    end else begin
      lost_q <= lost;
    end
  end

  smem_conflict_counters u_counters (
    .clk         (clk),
    .reset       (core_reset),
    .lost        (lost_q),
    .ret0_count  (counters[31:0]),
    .ret1_count  (counters[63:32]),
    .store_count (counters[95:64])
  );

  // READ PATH
  smem_read_path u_read (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .rd_en             (rd_en),
    .rd_row            (rd_row),
    .rd_ready          (rd_ready),
    .macro_read_enable (macro_read_enable),
    .macro_read_row    (macro_read_row),
    .macro_read_data   (macro_read_data),
    .rd_data           (rd_data),
    .rd_valid          (rd_valid)
  );

  // RING
  smem_ring_slave u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_packet  (ring_in_packet),
    .ring_in_node    (ring_in_node),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_packet (ring_out_packet),
    .weights         (weights),
    .counters        (counters)
  );

  // SCAN
  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
