// Read request and read data registers at the pins.
module smem_read_path (
  input           clk,
  input           reset,
  input           scan_en,
  input  [15:0]   rd_en,
  input  [111:0]  rd_row,
  output          rd_ready,
  output [15:0]   macro_read_enable,
  output [111:0]  macro_read_row,
  input  [1023:0] macro_read_data,
  output [1023:0] rd_data,
  output [15:0]   rd_valid
);

  logic        ready_q;
  logic [15:0] transfer;
  logic [15:0] data_load;
  logic [15:0] read_c1;  // macro samples the row
  logic [15:0] read_c2;  // macro data to the output register
  logic [15:0] read_c3;  // data at the pins

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign rd_ready = ready_q & !reset;
  assign transfer = rd_en & {16{rd_ready}};

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_c1 <= '0;
      read_c2 <= '0;
      read_c3 <= '0;
    end else begin
      read_c1 <= transfer;
      read_c2 <= read_c1;
      read_c3 <= read_c2;
    end
  end

  assign macro_read_enable = read_c1;
  assign data_load = read_c2 & {16{!reset}};
  assign rd_valid = read_c3 & {16{!reset}};

  // ROW AND DATA REGISTERS
  // These registers have no reset, so their gates leave the reset out and rd_data holds through it.
  for (genvar m = 0; m < 16; m++) begin : g_macro
    logic        row_clk;
    logic        data_clk;
    logic [6:0]  row_q;
    logic [63:0] data_q;

    smem_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (transfer[m]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= rd_row[7*m +: 7];
    end

    smem_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[m]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= macro_read_data[64*m +: 64];
    end

    assign macro_read_row[7*m +: 7] = row_q;
    assign rd_data[64*m +: 64] = data_q;
  end

endmodule
