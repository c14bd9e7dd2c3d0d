// Word-to-bank crossbar of one return port, carrying half a sector a cycle.
module smem_swizzle (
  input  [1023:0] data,
  input  [31:0]   mask,
  input  [23:0]   key,        // row bits under the pattern, one copy for each pair
  input  [7:0]    phase,      // 0: even slices, 1: odd slices, one copy for each pair
  output [511:0]  pair_data,  // pair j for slice 2j+phase, bank 2m+1 in the high word
  output [15:0]   pair_mask
);

  logic [65:0] source [8];    // {mask[1:0], data[63:0]} of each pair
  logic [65:0] stage0 [8];
  logic [65:0] stage1 [8];
  logic [65:0] stage2 [8];

  // PHASE SELECT
  // Phase h takes the words with w[1] == h, so source pair i holds words 4i+2h and 4i+2h+1.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (phase[i]) begin
        source[i] = {mask[4*i+2 +: 2], data[128*i+64 +: 64]};
      end else begin
        source[i] = {mask[4*i +: 2], data[128*i +: 64]};
      end
    end
  end

  // BUTTERFLY
  // Stage s swaps pairs i and i^(1<<s) when key bit s is set, so source pair i lands on pair i^key.
  // Every copy of the key holds the same value, and pair i's muxes read copy i.
  for (genvar i = 0; i < 8; i++) begin : g_butterfly
    assign stage0[i] = key[3*i] ? source[i ^ 1] : source[i];
    assign stage1[i] = key[3*i+1] ? stage0[i ^ 2] : stage0[i];
    assign stage2[i] = key[3*i+2] ? stage1[i ^ 4] : stage1[i];
  end

  for (genvar j = 0; j < 8; j++) begin : g_output
    assign pair_data[64*j +: 64] = stage2[j][63:0];
    assign pair_mask[2*j +: 2] = stage2[j][65:64];
  end

endmodule
