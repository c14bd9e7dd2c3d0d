// One 128x64 register-file macro holding two banks.
module smem_sram (
  input         clk,
  input         read_enable,
  input  [6:0]  read_row,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_row,
  input  [1:0]  write_half,
  input  [63:0] write_data
);

  logic [63:0] write_mask;

  assign write_mask = {{32{write_half[1]}}, {32{write_half[0]}}};

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wclk      (clk)
  );

endmodule
