// Behavioural model of the 128x64 register-file macro.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input        [6:0]  raddr_in,
  input               ren_in,
  input               rclk,
  input        [6:0]  waddr_in,
  input               wen_in,
  input        [63:0] wdata_in,
  input        [63:0] wmask_in,
  input               wclk
);

  logic [63:0] memory [128];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row written at the same edge returns the written bits inverted, so that
  // neither the old nor the new data can be relied on. This assumes rclk and wclk are one clock.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | (~wdata_in & wmask_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
