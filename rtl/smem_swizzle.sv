// Word-to-bank crossbar of one return port, carrying half a sector a cycle.
module smem_swizzle (
  input  [1023:0] data,
  input  [31:0]   mask,
  input  [2:0]    row,        // low row bits, the pattern key
  input  [1:0]    swizzle,
  input           phase,      // 0: even slices, 1: odd slices
  output [511:0]  pair_data,  // pair j for slice 2j+phase, bank 2m+1 in the high word
  output [15:0]   pair_mask
);

  logic [2:0]  key;
  logic [65:0] source [8];    // {mask[1:0], data[63:0]} of each pair
  logic [65:0] stage0 [8];
  logic [65:0] stage1 [8];
  logic [65:0] stage2 [8];

  assign key = row & {&swizzle, swizzle[1], |swizzle};

  // PHASE SELECT
  // Phase h takes the words with w[1] == h, so source pair i holds words 4i+2h and 4i+2h+1.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (phase) begin
        source[i] = {mask[4*i+2 +: 2], data[128*i+64 +: 64]};
      end else begin
        source[i] = {mask[4*i +: 2], data[128*i +: 64]};
      end
    end
  end

  // BUTTERFLY
  // Stage s swaps pairs i and i^(1<<s) when key[s] is set, so source pair i lands on pair i^key.
  for (genvar i = 0; i < 8; i++) begin : g_butterfly
    assign stage0[i] = key[0] ? source[i ^ 1] : source[i];
    assign stage1[i] = key[1] ? stage0[i ^ 2] : stage0[i];
    assign stage2[i] = key[2] ? stage1[i ^ 4] : stage1[i];
  end

  for (genvar j = 0; j < 8; j++) begin : g_output
    assign pair_data[64*j +: 64] = stage2[j][63:0];
    assign pair_mask[2*j +: 2] = stage2[j][65:64];
  end

endmodule
