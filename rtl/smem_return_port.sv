// Copy return port: input register, sector sequencing into the slices, and completions.
module smem_return_port (
  input           clk,
  input           reset,
  input           scan_en,
  input           valid,
  output          ready,
  input  [1023:0] data,
  input  [31:0]   mask,
  input  [6:0]    row,
  input  [1:0]    swizzle,
  input  [7:0]    tag,
  output          cpl_valid,
  output [7:0]    cpl_tag,
  output [1023:0] sector_data,
  output [31:0]   sector_mask,
  output [6:0]    sector_row,
  output [23:0]   sector_key,      // pattern key, one copy for each swizzle pair
  output [7:0]    sector_phase,    // one copy for each swizzle pair
  output          stage_even_load,
  output          stage_odd_load,
  output          hold_load,
  output          hold_from_stage,
  input           pending_left     // some slice keeps a word of this port after this cycle's grants
);

  logic           accept;
  logic           input_clk;
  logic           sector_valid;
  logic           phase_q;
  logic [1023:0]  data_q;
  logic [31:0]    mask_q;
  logic [6:0]     row_q;
  logic [2:0]     key;
  logic [2:0]     key_q [8];
  logic [7:0]     pair_phase_q;
  logic [7:0]     tag_q;
  logic           phase0_go;
  logic           phase1_go;
  logic           stage_full;      // a whole sector waits in the staging registers
  logic           stage_tag_clk;
  logic [7:0]     stage_tag;
  logic           hold_take;
  logic           hold_valid;
  logic           hold_tag_clk;
  logic [7:0]     hold_tag;
  logic           done_now;
  logic           done_q;
  logic           done_tag_clk;
  logic [7:0]     done_tag;
  logic           cpl_valid_q;
  logic           cpl_tag_clk;
  logic [7:0]     cpl_tag_q;
  logic           sector_valid_next;
  logic           phase_next;
  logic           stage_full_next;
  logic           hold_valid_next;
  logic           ready_q;

  // INPUT REGISTER
  assign ready = ready_q & !reset;
  assign accept = valid & ready;

  smem_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // The key is decoded at the pins, and each swizzle pair gets a copy of its own. One register
  // for all pairs drove 528 mux selects across the block.
  assign key = row[2:0] & {&swizzle, swizzle[1], |swizzle};

  always_ff @(posedge input_clk) begin
    data_q <= data;
    mask_q <= mask;
    row_q <= row;
    tag_q <= tag;
    for (int i = 0; i < 8; i++) begin
      key_q[i] <= key;
    end
  end

  assign sector_data = data_q;
  assign sector_mask = mask_q;
  assign sector_row = row_q;
  assign sector_phase = pair_phase_q;

  for (genvar i = 0; i < 8; i++) begin : g_key
    assign sector_key[3*i +: 3] = key_q[i];
  end

  // PHASES
  assign phase0_go = sector_valid & !phase_q & !stage_full;
  assign phase1_go = sector_valid & phase_q & !stage_full;

  // A word left in a slice implies a valid hold, so the hold can take a sector whenever none is left.
  assign hold_take = !pending_left;
  assign hold_load = hold_take & (stage_full | phase1_go);
  assign done_now = hold_valid & !pending_left;

  assign stage_even_load = phase0_go;
  assign stage_odd_load = phase1_go;
  assign hold_from_stage = stage_full;

  assign sector_valid_next = accept | sector_valid & !phase1_go;
  assign phase_next = !accept & (phase_q | phase0_go);
  assign stage_full_next = !hold_take & (stage_full | phase1_go);
  assign hold_valid_next = !hold_take | stage_full | phase1_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_valid <= 1'b0;
      phase_q <= 1'b0;
      stage_full <= 1'b0;
      hold_valid <= 1'b0;
      ready_q <= 1'b0;
      pair_phase_q <= '0;
    end else begin
      sector_valid <= sector_valid_next;
      phase_q <= phase_next;
      stage_full <= stage_full_next;
      hold_valid <= hold_valid_next;
      ready_q <= !sector_valid_next | phase_next & !stage_full_next;
      pair_phase_q <= {8{phase_next}};
    end
  end

  // TAGS
  // The odd staging registers load at every phase 1, so the staged tag does too.
  smem_clock_gate u_stage_tag_gate (
    .clk         (clk),
    .enable      (phase1_go),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (stage_tag_clk)
  );

  always_ff @(posedge stage_tag_clk) begin
    stage_tag <= tag_q;
  end

  smem_clock_gate u_hold_tag_gate (
    .clk         (clk),
    .enable      (hold_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (hold_tag_clk)
  );

  always_ff @(posedge hold_tag_clk) begin
    hold_tag <= stage_full ? stage_tag : tag_q;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      cpl_valid_q <= 1'b0;
    end else begin
      done_q <= done_now;
      cpl_valid_q <= done_q;
    end
  end

  smem_clock_gate u_done_tag_gate (
    .clk         (clk),
    .enable      (done_now),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (done_tag_clk)
  );

  always_ff @(posedge done_tag_clk) begin
    done_tag <= hold_tag;
  end

  smem_clock_gate u_cpl_tag_gate (
    .clk         (clk),
    .enable      (done_q),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (cpl_tag_clk)
  );

  always_ff @(posedge cpl_tag_clk) begin
    cpl_tag_q <= done_tag;
  end

  assign cpl_valid = cpl_valid_q & !reset;
  assign cpl_tag = cpl_tag_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !pending_left | hold_valid);
  assert property (@(posedge clk) disable iff (reset) !accept | !sector_valid | phase1_go);

endmodule
