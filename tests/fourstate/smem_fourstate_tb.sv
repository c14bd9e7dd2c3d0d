module smem_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_RING_CYCLES = 8;     // 80 core cycles
  localparam int RUN_RING_CYCLES = 40;
  localparam int CHECK_START_CYCLES = 4;    // the internal reset asserts at the second edge
  localparam int REPORT_LIMIT = 10;

  // CLOCKS AND RESETS
  // The ring clock is slightly off 10 ns, so the two clocks drift against each other.
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  initial forever #500 clk = ~clk;
  initial forever #5005 ring_clk = ~ring_clk;

  // INPUTS
  // Every input holds a known value from time 0. The valids stay high, so traffic starts at the
  // first cycle in which each port is ready. The next hop of the ring holds ring_out_ready low until
  // the reset pins rise, so that the ring stage cannot empty itself before its reset, as it would
  // with ring_out_ready high.
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic           ret0_valid = 1'b1;
  logic [1023:0]  ret0_data = {32{32'h5a5a_0f0f}};
  logic [31:0]    ret0_mask = '1;
  logic [6:0]     ret0_row = 7'd5;
  logic [1:0]     ret0_swizzle = 2'd2;
  logic [7:0]     ret0_tag = 8'h3c;
  logic           ret1_valid = 1'b1;
  logic [1023:0]  ret1_data = {32{32'hc3c3_9696}};
  logic [31:0]    ret1_mask = 32'h0000_ffff;
  logic [6:0]     ret1_row = 7'd9;
  logic [1:0]     ret1_swizzle = 2'd0;
  logic [7:0]     ret1_tag = 8'h81;
  logic           st_valid = 1'b1;
  logic [7:0]     st_lane_en = 8'hff;
  logic [95:0]    st_addr = {12'd290, 12'd256, 12'd222, 12'd188, 12'd154, 12'd120, 12'd86, 12'd52};
  logic [255:0]   st_data = {8{32'h1234_5678}};
  logic [15:0]    rd_en = '1;
  logic [111:0]   rd_row = {16{7'd5}};
  logic           ring_in_valid = 1'b1;
  logic [47:0]    ring_in_packet = {5'd19, 2'd0, 1'b0, 8'h04, 32'h0};   // read of STATUS
  logic [4:0]     ring_in_node = 5'd19;
  logic           ring_out_ready = 1'b0;

  // OUTPUTS
  logic [15:0]    scan_out;
  logic           ret0_ready;
  logic           cpl0_valid;
  logic [7:0]     cpl0_tag;
  logic           ret1_ready;
  logic           cpl1_valid;
  logic [7:0]     cpl1_tag;
  logic           st_ready;
  logic           st_done;
  logic           rd_ready;
  logic [1023:0]  rd_data;
  logic [15:0]    rd_valid;
  logic           ring_in_ready;
  logic           ring_out_valid;
  logic [47:0]    ring_out_packet;

  smem dut (.*);

  // CHECKS
  // Each domain is sampled at its falling clock edge, from CHECK_START_CYCLES edges after its
  // reset pin falls.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   core_cycles = 0;
  int   ring_cycles = 0;
  int   failures = 0;
  int   completions = 0;
  int   read_returns = 0;
  int   ring_packets = 0;

  task automatic check_known(input string name, input logic [15:0] value, input string domain);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("unknown %s = %0b at %0t ps (%s cycle %0d after reset asserted)", name, value, $time,
          domain, domain == "clk" ? core_cycles : ring_cycles);
      end
    end
  endtask

  initial begin
    @(negedge rst_n);
    repeat (CHECK_START_CYCLES) @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    @(negedge ring_rst_n);
    repeat (CHECK_START_CYCLES) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      check_known("ret0_ready", ret0_ready, "clk");
      check_known("ret1_ready", ret1_ready, "clk");
      check_known("cpl0_valid", cpl0_valid, "clk");
      check_known("cpl1_valid", cpl1_valid, "clk");
      check_known("st_ready", st_ready, "clk");
      check_known("st_done", st_done, "clk");
      check_known("rd_ready", rd_ready, "clk");
      check_known("rd_valid", rd_valid, "clk");
      check_known("scan_out", scan_out, "clk");
      completions += (cpl0_valid === 1'b1) + (cpl1_valid === 1'b1) + (st_done === 1'b1);
      read_returns += (rd_valid === 16'hffff);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      check_known("ring_in_ready", ring_in_ready, "ring_clk");
      check_known("ring_out_valid", ring_out_valid, "ring_clk");
      ring_packets += (ring_out_valid === 1'b1);
    end
  end

  // SEQUENCE
  // The reset pins fall between edges of both clocks and stay low for RESET_RING_CYCLES ring cycles.
  initial begin
    repeat (3) @(posedge ring_clk);
    #1300;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_out_ready = 1'b1;
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    #1;

    $display("traffic: %0d completions and st_done pulses, %0d full-row reads, %0d ring packets out",
      completions, read_returns, ring_packets);
    if (failures == 0 && core_cycles > 10 * (RESET_RING_CYCLES + RUN_RING_CYCLES) - 10 &&
        ring_cycles >= RESET_RING_CYCLES + RUN_RING_CYCLES - CHECK_START_CYCLES) begin
      $display("FOURSTATE PASS: no unknown control output in %0d clk and %0d ring_clk cycles",
        core_cycles, ring_cycles);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples in %0d clk and %0d ring_clk cycles", failures,
        core_cycles, ring_cycles);
      $fatal(1);
    end
  end

endmodule
