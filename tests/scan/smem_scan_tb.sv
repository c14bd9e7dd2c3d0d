module smem_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;
  localparam int LENGTH_LIMIT = 1024;       // longest chain searched for
  localparam int CYCLES = PATTERN_BITS + LENGTH_LIMIT;

  // CLOCKS AND RESETS
  // The shift mode times both clocks together at 10 ns, so they run in phase.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // INPUTS
  logic           scan_en = 1'b1;
  logic [15:0]    scan_in = '0;
  logic           ret0_valid = 1'b0;
  logic [1023:0]  ret0_data = '0;
  logic [31:0]    ret0_mask = '0;
  logic [6:0]     ret0_row = '0;
  logic [1:0]     ret0_swizzle = '0;
  logic [7:0]     ret0_tag = '0;
  logic           ret1_valid = 1'b0;
  logic [1023:0]  ret1_data = '0;
  logic [31:0]    ret1_mask = '0;
  logic [6:0]     ret1_row = '0;
  logic [1:0]     ret1_swizzle = '0;
  logic [7:0]     ret1_tag = '0;
  logic           st_valid = 1'b0;
  logic [7:0]     st_lane_en = '0;
  logic [95:0]    st_addr = '0;
  logic [255:0]   st_data = '0;
  logic [15:0]    rd_en = '0;
  logic [111:0]   rd_row = '0;
  logic           ring_in_valid = 1'b0;
  logic [47:0]    ring_in_packet = '0;
  logic [4:0]     ring_in_node = '0;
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

  // EXPECTED CHAINS
  // Each lockup latch is open in the low phase of its clock, so it passes its bit within the cycle
  // and a chain is as long as its flops. Every SDFHx1 stage inverts.
  int expected_flops [CHAINS];
  int expected_lockups [CHAINS];
  int failures = 0;

  task automatic read_chains(input string path);
    int    handle;
    int    fields;
    int    chain;
    int    flops;
    int    lockups;
    int    rows = 0;
    string line;

    foreach (expected_flops[k]) expected_flops[k] = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot read the chain report %s", path);
      $fatal(1);
    end
    void'($fgets(line, handle));
    while ($fgets(line, handle) > 0) begin
      if (line == "\n") continue;
      fields = $sscanf(line, "%d %d %d", chain, flops, lockups);
      if (fields != 3 || chain < 0 || chain >= CHAINS || expected_flops[chain] != -1) begin
        $display("SCAN SHIFT FAIL: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      expected_flops[chain] = flops;
      expected_lockups[chain] = lockups;
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d chains in %s, %0d expected", rows, path, CHAINS);
      $fatal(1);
    end
  endtask

  // PATTERN
  // One xorshift generator a chain, each from its own seed.
  logic [CYCLES-1:0] stream [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
      for (int n = 0; n < CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[k][n] = state[0];
      end
    end
  end

  // SHIFT
  // scan_out is sampled and scan_in changed at each falling edge, so a bit driven at cycle n
  // leaves a chain of length L at cycle n + L.
  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=<report> given");
      $fatal(1);
    end
    read_chains(path);

    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = scan_out[k];
        scan_in[k] = stream[k][n];
      end
    end

    // MEASUREMENT
    // The length is the first delay at which the whole pattern comes out, straight or inverted.
    // An unknown bit never matches.
    for (int k = 0; k < CHAINS; k++) begin
      int   length;
      int   unknown;
      logic inverted;
      logic expected_inverted;
      logic polarity;
      logic match;

      length = 0;
      unknown = 0;
      inverted = 1'b0;
      expected_inverted = expected_flops[k] % 2;
      for (int delay = 1; delay <= LENGTH_LIMIT && length == 0; delay++) begin
        polarity = observed[k][delay] ^ stream[k][0];
        match = (polarity !== 1'bx);
        for (int i = 0; i < PATTERN_BITS && match; i++) begin
          match = (observed[k][delay + i] === (stream[k][i] ^ polarity));
        end
        if (match) begin
          length = delay;
          inverted = polarity;
        end
      end
      for (int n = expected_flops[k]; n < CYCLES; n++) begin
        if (observed[k][n] === 1'bx || observed[k][n] === 1'bz) unknown++;
      end

      if (length == 0) begin
        $display("chain %2d FAIL: no length up to %0d carries the pattern (%0d flops, %0d lockups expected, %0d unknown bits on scan_out)",
                 k, LENGTH_LIMIT, expected_flops[k], expected_lockups[k], unknown);
        failures++;
      end else if (length != expected_flops[k] || inverted != expected_inverted || unknown != 0) begin
        $display("chain %2d FAIL: length %0d %s, expected %0d %s (%0d lockups), %0d unknown bits",
                 k, length, inverted ? "inverted" : "straight", expected_flops[k],
                 expected_inverted ? "inverted" : "straight", expected_lockups[k], unknown);
        failures++;
      end else begin
        $display("chain %2d ok: length %0d %s, %0d lockups, %0d pattern bits intact",
                 k, length, inverted ? "inverted" : "straight", expected_lockups[k], PATTERN_BITS);
      end
    end

    // RESULT
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains carry %0d pattern bits in %0d cycles", CHAINS, PATTERN_BITS, CYCLES);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
