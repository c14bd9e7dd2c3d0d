module smem_tb;

  // Delays are in picoseconds because Verilator rounds a delay to the time unit
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [4:0] NODE = 5'd19;
  localparam int COPY_LATENCY = 5;
  localparam int COPY_LATENCY_LIMIT = 6;
  localparam int STORE_DONE_LATENCY = 4;
  localparam int STORE_WARP_LIMIT = 4;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [7:0] WEIGHTS = 8'h00;
  localparam logic [7:0] CONFLICTS_RET0 = 8'h01;
  localparam logic [7:0] STATUS = 8'h04;

  // CLOCKS AND RESETS
  real  period_ns = 1.0;
  real  clock_period = 1000.0;
  real  ring_half_period = 5005.0;           // slightly off 10 ns so that the two clocks drift
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period = period_ns * 1000.0;
    forever #(clock_period / 2) clk = ~clk;
  end

  initial begin
    // The offset keeps ring edges off every core-side event time
    #3317;
    forever #(ring_half_period) ring_clk = ~ring_clk;
  end

  // PINS
  logic [1:0]         ret_valid = '0;
  logic [1:0][1023:0] ret_data = '0;
  logic [1:0][31:0]   ret_mask = '0;
  logic [1:0][6:0]    ret_row = '0;
  logic [1:0][1:0]    ret_swizzle = '0;
  logic [1:0][7:0]    ret_tag = '0;
  logic [1:0]         ret_ready;
  logic [1:0]         cpl_valid;
  logic [1:0][7:0]    cpl_tag;

  logic               st_valid = 0;
  logic [7:0]         st_lane_en = '0;
  logic [95:0]        st_addr = '0;
  logic [255:0]       st_data = '0;
  logic               st_ready;
  logic               st_done;

  logic [15:0]        rd_en = '0;
  logic [111:0]       rd_row = '0;
  logic               rd_ready;
  logic [1023:0]      rd_data;
  logic [15:0]        rd_valid;

  logic               ring_in_valid = 0;
  logic [47:0]        ring_in_packet = '0;
  logic               ring_in_ready;
  logic               ring_out_valid;
  logic               ring_out_ready = 1;
  logic [47:0]        ring_out_packet;

  logic               scan_en = 0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

  // DESIGN
  smem dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ret0_valid     (ret_valid[0]),
    .ret0_ready     (ret_ready[0]),
    .ret0_data      (ret_data[0]),
    .ret0_mask      (ret_mask[0]),
    .ret0_row       (ret_row[0]),
    .ret0_swizzle   (ret_swizzle[0]),
    .ret0_tag       (ret_tag[0]),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_tag       (cpl_tag[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_ready     (ret_ready[1]),
    .ret1_data      (ret_data[1]),
    .ret1_mask      (ret_mask[1]),
    .ret1_row       (ret_row[1]),
    .ret1_swizzle   (ret_swizzle[1]),
    .ret1_tag       (ret_tag[1]),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_tag       (cpl_tag[1]),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_lane_en     (st_lane_en),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_done        (st_done),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_packet (ring_in_packet),
    .ring_in_node   (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_packet(ring_out_packet)
  );

  // REFERENCE MODEL
  smem_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ret_mask       (ret_mask),
    .ret_row        (ret_row),
    .ret_swizzle    (ret_swizzle),
    .ret_tag        (ret_tag),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_lane_en     (st_lane_en),
    .st_addr        (st_addr),
    .st_data        (st_data),
    .st_done        (st_done),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_packet (ring_in_packet),
    .ring_in_node   (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_packet(ring_out_packet)
  );

  function automatic void fail(string message);
    u_model.fail(message);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // STIMULUS QUEUES
  typedef struct packed {
    logic [1023:0] data;
    logic [31:0]   mask;
    logic [6:0]    row;
    logic [1:0]    swizzle;
    logic [7:0]    tag;
  } sector_t;

  typedef struct packed {
    logic [7:0]   lane_enable;
    logic [95:0]  address;
    logic [255:0] data;
  } beat_t;

  sector_t    sector_queue [2][$];
  beat_t      beat_queue [$];
  logic [6:0] read_queue [16][$];
  logic [7:0] next_tag [2] = '{8'd0, 8'd0};

  function automatic sector_t make_sector(int port, int row, logic [1:0] swizzle, logic [31:0] mask);
    sector_t sector;
    for (int w = 0; w < 32; w++)
      sector.data[32 * w +: 32] = random32();
    sector.mask = mask;
    sector.row = 7'(row);
    sector.swizzle = swizzle;
    sector.tag = next_tag[port];
    next_tag[port] = next_tag[port] + 8'd1;
    return sector;
  endfunction

  function automatic void push_sector(int port, int row, logic [1:0] swizzle, logic [31:0] mask);
    sector_queue[port].push_back(make_sector(port, row, swizzle, mask));
  endfunction

  function automatic logic [11:0] word_address(int row, int bank);
    return {7'(row), 5'(bank)};
  endfunction

  function automatic void push_beat(logic [7:0] lane_enable, logic [95:0] address);
    beat_t beat;
    beat.lane_enable = lane_enable;
    beat.address = address;
    for (int lane = 0; lane < 8; lane++)
      beat.data[32 * lane +: 32] = random32();
    beat_queue.push_back(beat);
  endfunction

  function automatic void push_read(int macro, int row);
    read_queue[macro].push_back(7'(row));
  endfunction

  function automatic void push_row_read(int row);
    for (int m = 0; m < 16; m++)
      push_read(m, row);
  endfunction

  // CORE DRIVER
  // Inputs change a quarter period after the rising edge; the model samples at the falling edge.
  always begin
    @(posedge clk);
    #(clock_period * 0.25);
    for (int p = 0; p < 2; p++)
      if (sector_queue[p].size() != 0) begin
        ret_valid[p] = 1;
        ret_data[p] = sector_queue[p][0].data;
        ret_mask[p] = sector_queue[p][0].mask;
        ret_row[p] = sector_queue[p][0].row;
        ret_swizzle[p] = sector_queue[p][0].swizzle;
        ret_tag[p] = sector_queue[p][0].tag;
        if (ret_ready[p])
          void'(sector_queue[p].pop_front());
      end else begin
        ret_valid[p] = 0;
      end

    if (beat_queue.size() != 0) begin
      st_valid = 1;
      st_lane_en = beat_queue[0].lane_enable;
      st_addr = beat_queue[0].address;
      st_data = beat_queue[0].data;
      if (st_ready)
        void'(beat_queue.pop_front());
    end else begin
      st_valid = 0;
    end

    for (int m = 0; m < 16; m++)
      if (read_queue[m].size() != 0) begin
        rd_en[m] = 1;
        rd_row[7 * m +: 7] = read_queue[m][0];
        if (rd_ready)
          void'(read_queue[m].pop_front());
      end else begin
        rd_en[m] = 0;
      end
  end

  // BACKGROUND TRAFFIC
  bit traffic_on = 0;
  bit traffic_copy [2] = '{0, 0};
  bit traffic_full = 1;
  bit traffic_swizzle = 1;
  int traffic_row_first = 0;
  int traffic_row_count = 128;
  int traffic_store_percent = 0;
  int traffic_read_percent = 0;

  function automatic logic [31:0] random_mask();
    int choice = random_below(10);
    if (traffic_full || choice < 3)
      return '1;
    if (choice == 3)
      return '0;
    return random32();
  endfunction

  function automatic int random_row();
    return traffic_row_first + random_below(traffic_row_count);
  endfunction

  function automatic void random_beat();
    logic [7:0] lanes = random_below(4) == 0 ? 8'hff : 8'(random32());
    logic [95:0] address;
    for (int lane = 0; lane < 8; lane++)
      if (lane != 0 && random_below(10) == 0)
        address[12 * lane +: 12] = address[12 * (lane - 1) +: 12];
      else
        address[12 * lane +: 12] = word_address(random_row(), random_below(32));
    push_beat(lanes, address);
  endfunction

  always begin
    @(posedge clk);
    #(clock_period * 0.15);
    if (traffic_on) begin
      for (int p = 0; p < 2; p++)
        if (traffic_copy[p] && sector_queue[p].size() < 2)
          push_sector(p, random_row(), traffic_swizzle ? 2'(random_below(4)) : 2'd0, random_mask());
      if (beat_queue.size() < 2 && random_below(100) < traffic_store_percent)
        random_beat();
      for (int m = 0; m < 16; m++)
        if (read_queue[m].size() == 0 && random_below(100) < traffic_read_percent)
          push_read(m, random_row());
    end
  end

  function automatic void traffic_setup(bit ret0, bit ret1, bit full, int row_first, int row_count,
                                        int store_percent, int read_percent);
    traffic_copy[0] = ret0;
    traffic_copy[1] = ret1;
    traffic_full = full;
    traffic_swizzle = 1;
    traffic_row_first = row_first;
    traffic_row_count = row_count;
    traffic_store_percent = store_percent;
    traffic_read_percent = read_percent;
    traffic_on = 1;
  endfunction

  // RING DRIVER
  logic [47:0] ring_queue [$];
  int ring_pushed = 0;
  int ring_taken = 0;
  bit ring_backpressure = 0;
  bit ring_stall = 0;                        // the next hop holds ring_out_ready low
  bit ring_stream = 0;

  function automatic logic [47:0] ring_packet(logic [4:0] node, logic [1:0] kind, logic error,
                                              logic [7:0] address, logic [31:0] data);
    return {node, kind, error, address, data};
  endfunction

  function automatic logic [47:0] foreign_packet();
    logic [4:0] node = 5'(random32());
    logic [1:0] kind = 2'(random32());
    if (node == NODE && kind < 2'd2)
      node = node + 5'd1;
    return ring_packet(node, kind, 1'(random32()), 8'(random32()), random32());
  endfunction

  always begin
    @(posedge ring_clk);
    #2500;
    ring_out_ready = ring_stall ? 1'b0 : ring_backpressure ? random_below(10) >= 4 : 1'b1;
    if (ring_stream && ring_queue.size() < 2) begin
      ring_queue.push_back(random_below(2) == 0 ? foreign_packet() : ring_packet(NODE, 2'd0, 1'b0, WEIGHTS, '0));
      ring_pushed++;
    end
    if (ring_queue.size() != 0) begin
      ring_in_valid = 1;
      ring_in_packet = ring_queue[0];
      if (ring_in_ready) begin
        void'(ring_queue.pop_front());
        ring_taken++;
      end
    end else begin
      ring_in_valid = 0;
    end
  end

  // TEST TASKS
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(clock_period * 0.1);
    end
  endtask

  function automatic void section(string name);
    $display("cycle %0d: %s", u_model.cycle, name);
  endfunction

  function automatic bit queues_empty();
    bit empty = sector_queue[0].size() == 0 && sector_queue[1].size() == 0 && beat_queue.size() == 0;
    for (int m = 0; m < 16; m++)
      if (read_queue[m].size() != 0)
        empty = 0;
    return empty;
  endfunction

  task automatic wait_idle(int limit = 3000);
    int start = u_model.cycle;
    while (!queues_empty() || u_model.busy() != 0) begin
      step();
      if (u_model.cycle - start > limit) begin
        fail($sformatf("work still in flight %0d cycles after it was queued", limit));
        return;
      end
    end
  endtask

  task automatic wait_queues(int limit = 3000);
    int start = u_model.cycle;
    while (!queues_empty()) begin
      step();
      if (u_model.cycle - start > limit) begin
        fail($sformatf("transfers not accepted within %0d cycles (ret0 %0d ret1 %0d store %0d queued, ready %b %b %b %b)", limit,
                       sector_queue[0].size(), sector_queue[1].size(), beat_queue.size(), ret_ready[0], ret_ready[1], st_ready, rd_ready));
        return;
      end
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    wait_idle();
  endtask

  task automatic ring_access(logic [47:0] packet, output logic [47:0] response, output bit dropped);
    int seq = ring_pushed;
    int start = u_model.cycle;
    ring_queue.push_back(packet);
    ring_pushed++;
    response = '0;
    dropped = 1;
    while (ring_taken <= seq) begin
      step();
      if (u_model.cycle - start > 4000) begin
        fail($sformatf("ring packet %012h not accepted", packet));
        return;
      end
    end
    while (!u_model.ring_result.exists(seq) && !u_model.ring_dropped.exists(seq)) begin
      step();
      if (u_model.cycle - start > 4000) begin
        fail($sformatf("no ring response to packet %012h", packet));
        return;
      end
    end
    dropped = u_model.ring_dropped.exists(seq);
    if (!dropped)
      response = u_model.ring_result[seq];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    logic [47:0] response;
    bit dropped;
    ring_access(ring_packet(NODE, 2'd0, 1'b0, address, '0), response, dropped);
    data = response[31:0];
    if (dropped)
      fail($sformatf("ring read of register %02h dropped outside a ring reset", address));
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [47:0] response;
    bit dropped;
    ring_access(ring_packet(NODE, 2'd1, 1'b0, address, data), response, dropped);
    if (dropped)
      fail($sformatf("ring write of register %02h dropped outside a ring reset", address));
  endtask

  task automatic read_counters(output logic [31:0] counters [3]);
    for (int r = 0; r < 3; r++)
      ring_read(CONFLICTS_RET0 + 8'(r), counters[r]);
  endtask

  // A new WEIGHTS value is in the arbiters within 10 ring cycles, and STATUS[1] then reads 1
  task automatic wait_weights_taken();
    logic [31:0] status;
    repeat (10) @(posedge ring_clk);
    step();
    ring_read(STATUS, status);
    if (!status[1])
      fail("STATUS[1] not set 10 ring cycles after a WEIGHTS write");
  endtask

  // The longest wait is checked against the weights once the core holds them
  function automatic void open_loss_limits();
    for (int r = 0; r < 3; r++)
      u_model.loss_limit[r] = 32;
  endfunction

  task automatic write_weights(logic [3:0] ret0, logic [3:0] ret1, logic [3:0] store);
    open_loss_limits();
    ring_write(WEIGHTS, {20'b0, store, ret1, ret0});
    wait_weights_taken();
    u_model.loss_limit[0] = int'(ret1) + int'(store) + 2;
    u_model.loss_limit[1] = int'(ret0) + int'(store) + 2;
    u_model.loss_limit[2] = int'(ret0) + int'(ret1) + 2;
  endtask

  // Store weight check. After one lone ret0 grant the pointer of slice 0 is known; then a beat with
  // eight rows in slice 0 competes with a one-word copy into slice 0 accepted a cycle later. With a
  // store weight of 8 or more the beat keeps the grant until it is done, with 0 the copy wins at once.
  int weight_check_row = 100;

  task automatic check_store_weight(bit heavy, string label);
    logic [95:0] address;
    int start;
    int beat;
    int sector;
    bit store_first;
    int row = weight_check_row;
    weight_check_row = weight_check_row == 100 ? 110 : 100;

    wait_idle();
    push_sector(0, row + 9, 2'd0, 32'h1);
    wait_idle();

    for (int lane = 0; lane < 8; lane++)
      address[12 * lane +: 12] = word_address(row + lane, lane & 1);
    push_beat(8'hff, address);
    start = u_model.cycle;
    step();
    push_sector(0, row + 8, 2'd0, 32'h1);
    wait_idle();

    beat = u_model.last_item(2);
    sector = u_model.last_item(0);
    if (u_model.accept_of(2, beat) != start || u_model.accept_of(0, sector) != start + 1)
      fail($sformatf("%s: weight check transfers accepted in cycles %0d and %0d, not %0d and %0d",
                     label, u_model.accept_of(2, beat), u_model.accept_of(0, sector), start, start + 1));
    store_first = u_model.done_of(2, beat) < u_model.done_of(0, sector);
    $display("%s: st_done in cycle %0d, cpl0 in cycle %0d (store weight %s)", label,
             u_model.done_of(2, beat) - start, u_model.done_of(0, sector) - start, heavy ? "15" : "0");
    if (store_first != heavy)
      fail($sformatf("%s: slice 0 arbitration does not follow a store weight of %s (E2)", label, heavy ? "15" : "0"));
  endtask

  // Reads every macro of one row every cycle for a number of cycles
  task automatic read_row_cycles(int row, int cycles);
    for (int i = 0; i < cycles; i++) begin
      for (int m = 0; m < 16; m++)
        if (read_queue[m].size() < 2)
          push_read(m, row);
      step();
    end
  endtask

  task automatic read_sweep(int row_first, int rows);
    for (int r = row_first; r < row_first + rows; r++)
      push_row_read(r);
    wait_idle();
  endtask

  task automatic fill_rows(int row_first, int rows);
    for (int r = row_first; r < row_first + rows; r++)
      push_sector(r & 1, r, 2'd0, '1);
    wait_idle();
  endtask

  task automatic store_warp(string label, int base, int pitch, output int span);
    int warp_first_item;
    int accept_span;
    int done_span;
    int last;
    wait_idle();
    warp_first_item = u_model.last_item(2) + 1;
    for (int beat = 0; beat < 4; beat++) begin
      logic [95:0] address;
      for (int lane = 0; lane < 8; lane++)
        address[12 * lane +: 12] = 12'(base + pitch * (8 * beat + lane));
      push_beat(8'hff, address);
    end
    wait_idle();
    last = u_model.last_item(2);
    accept_span = u_model.accept_of(2, last) - u_model.accept_of(2, warp_first_item) + 1;
    done_span = u_model.done_of(2, last) - u_model.done_of(2, warp_first_item) + 1;
    span = accept_span > done_span ? accept_span : done_span;
    $display("%s: 32-thread store accepted over %0d cycles, st_done over %0d cycles, first st_done %0d cycles after acceptance",
             label, accept_span, done_span, u_model.done_of(2, warp_first_item) - u_model.accept_of(2, warp_first_item));
  endtask

  // Largest acceptance-to-completion time of the sectors of a port from an item on
  function automatic int worst_latency(int port, int first_item);
    int worst = 0;
    for (int item = first_item; item <= u_model.last_item(port); item++)
      if (u_model.done_of(port, item) - u_model.accept_of(port, item) > worst)
        worst = u_model.done_of(port, item) - u_model.accept_of(port, item);
    return worst;
  endfunction

  // Per-port first transfer after a core reset must fall in the first cycle that its ready is high
  task automatic check_first_access(string label);
    string names [4] = '{"ret0", "ret1", "st", "rd"};
    int start = u_model.cycle;
    for (int p = 0; p < 4; p++) begin
      while (u_model.port_accept_cycle[p] < 0 && u_model.cycle - start < 100)
        step();
      if (u_model.port_ready_cycle[p] < 0 || u_model.port_accept_cycle[p] != u_model.port_ready_cycle[p])
        fail($sformatf("%s: %s ready rose in cycle %0d but the held transfer was accepted in cycle %0d",
                       label, names[p], u_model.port_ready_cycle[p], u_model.port_accept_cycle[p]));
    end
  endtask

  task automatic core_reset(int cycles);
    #(clock_period * 0.37);
    rst_n = 0;
    step(cycles);
    #(clock_period * 0.21);
    rst_n = 1;
  endtask

  // The core leaves reset four edges after rst_n rises and has the weights 10 ring cycles later
  task automatic wait_weights_after_core_reset();
    step(4);
    repeat (10) @(posedge ring_clk);
    step();
  endtask

  // RUNS
  task automatic run_copy_workload();
    int start;
    int stop;
    int first;
    int last;
    longint bytes;
    real rate;

    traffic_setup(1, 1, 1, 0, 128, 0, 50);
    start = u_model.cycle;
    step(3200);
    stop = u_model.cycle;
    traffic_stop();

    // Steady-state window from the first completion after warm-up to the last before the stop
    first = -1;
    last = -1;
    bytes = 0;
    for (int i = 0; i < u_model.completion_cycle.size(); i++) begin
      int when = u_model.completion_cycle[i];
      if (when < start + 200 || when > stop)
        continue;
      if (first < 0)
        first = when;
      if (when > first)
        bytes += longint'(u_model.completion_bytes[i]);
      last = when;
    end
    rate = last > first ? real'(bytes) / real'(last - first) : 0.0;
    $display("copy workload: %0d sectors accepted in %0d cycles, %0d bytes committed in cycles %0d to %0d",
             u_model.item_accept[0].size() + u_model.item_accept[1].size(), stop - start, bytes, first, last);
    $display("FIGURE copy_write_bytes_per_cycle %0.2f", rate);
  endtask

  task automatic run_copy_cases();
    int latency [2];
    int figure;

    section("Copy latency without contention");
    for (int p = 0; p < 2; p++) begin
      int item;
      wait_idle();
      push_sector(p, 3 + p, 2'd0, '1);
      wait_idle();
      item = u_model.last_item(p);
      latency[p] = u_model.done_of(p, item) - u_model.accept_of(p, item);
      $display("copy latency ret%0d: %0d cycles", p, latency[p]);
      if (latency[p] != COPY_LATENCY)
        fail($sformatf("ret%0d copy latency %0d cycles, specification %0d (limit %0d)", p, latency[p], COPY_LATENCY, COPY_LATENCY_LIMIT));
    end
    figure = latency[0] > latency[1] ? latency[0] : latency[1];
    $display("FIGURE copy_latency_cycles %0d", figure);

    section("A port offered sectors without contention takes one every two cycles");
    for (int both = 0; both < 3; both++) begin
      int first [2];
      wait_idle();
      for (int p = 0; p < 2; p++)
        first[p] = u_model.last_item(p) + 1;
      for (int i = 0; i < 8; i++) begin
        if (both != 1)
          push_sector(0, 24 + (i & 1), 2'd0, both == 2 ? 32'h0000_ffff : '1);
        if (both != 0)
          push_sector(1, 24 + (i & 1), 2'd0, both == 2 ? 32'hffff_0000 : '1);
      end
      wait_idle();
      for (int p = 0; p < 2; p++)
        for (int item = first[p] + 1; item <= u_model.last_item(p); item++)
          if (u_model.accept_of(p, item) - u_model.accept_of(p, item - 1) != 2)
            fail($sformatf("ret%0d without contention took sectors %0d cycles apart, specification 2",
                           p, u_model.accept_of(p, item) - u_model.accept_of(p, item - 1)));
    end

    section("Every swizzle mode at every row[2:0]");
    for (int swizzle = 0; swizzle < 4; swizzle++)
      for (int r = 8; r < 16; r++)
        push_sector(r & 1, r + 8 * swizzle, 2'(swizzle), '1);
    wait_idle();
    read_sweep(8, 32);

    section("R3: ret0 on bank 6 and ret1 on bank 7 of row 5, and a store lane on bank 7 row 5");
    for (int offset = 0; offset < 3; offset++) begin
      wait_idle();
      fork
        read_row_cycles(5, 24);
        begin
          push_sector(0, 5, 2'd0, 32'h40);
          push_sector(1, 5, 2'd0, 32'h80);
          step(offset);
          push_beat(8'h01, {84'b0, word_address(5, 7)});
        end
      join
      wait_idle();
    end

    section("R5: sectors of one copy share a tag, and each is readable once its completion shows");
    wait_idle();
    fork
      begin
        for (int i = 0; i < 8; i++)
          read_row_cycles(20 + (i & 3), 5);
      end
      begin
        for (int i = 0; i < 4; i++) begin
          sector_t sector = make_sector(0, 20 + i, 2'(i), '1);
          sector.tag = 8'd7;
          sector_queue[0].push_back(sector);
          sector = make_sector(1, 23 - i, 2'(3 - i), '1);
          sector.tag = 8'd9;
          sector_queue[1].push_back(sector);
        end
      end
    join
    wait_idle();

    section("R7: 128 B swizzle on rows with row[2] = 1, both ports at once");
    for (int i = 0; i < 16; i++) begin
      push_sector(0, 4 + 8 * (i & 7) + (i >> 3), 2'd3, '1);
      push_sector(1, 6 + 8 * (i & 7) + (i >> 3), 2'd3, '1);
    end
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      push_row_read(4 + 8 * i);
      push_row_read(5 + 8 * i);
      push_row_read(6 + 8 * i);
      push_row_read(7 + 8 * i);
    end
    wait_idle();

    section("E8: sectors with mask 0 return their tags in order");
    push_sector(0, 30, 2'd0, '1);
    push_sector(0, 30, 2'd1, '0);
    push_sector(0, 31, 2'd2, 32'h0f0f_1234);
    push_sector(0, 31, 2'd3, '0);
    push_sector(1, 30, 2'd0, '0);
    wait_idle();
    for (int i = 0; i < 3; i++)
      push_sector(1, 29, 2'd0, '0);
    wait_idle();

    section("Two copies on one row: disjoint words, then overlapping words");
    fork
      read_row_cycles(40, 30);
      begin
        push_sector(0, 40, 2'd0, 32'h0000_ffff);
        push_sector(1, 40, 2'd0, 32'hffff_0000);
        step(10);
        push_sector(0, 40, 2'd3, '1);
        push_sector(1, 40, 2'd0, '1);
        step(8);
        push_sector(0, 40, 2'd1, 32'h00ff_00ff);
        push_sector(1, 40, 2'd2, 32'hffff_00ff);
      end
    join
    wait_idle();

    section("Two sectors of one port on one word");
    fork
      read_row_cycles(41, 30);
      begin
        push_sector(0, 41, 2'd0, '1);
        push_sector(0, 41, 2'd0, '1);
        push_sector(0, 41, 2'd2, 32'h0000_0001);
        step(12);
        push_sector(1, 41, 2'd0, 32'h8000_0001);
        push_sector(1, 41, 2'd0, 32'h8000_0001);
      end
    join
    wait_idle();
    read_sweep(0, 48);
  endtask

  task automatic run_reads();
    int first;
    int last;
    int words;
    int worst;

    fill_rows(0, 128);

    section("Latency of each macro alone");
    for (int m = 0; m < 16; m++) begin
      push_read(m, random_below(128));
      wait_idle();
      push_read(m, random_below(128));
      step(2);
      push_read(m, random_below(128));
      wait_idle();
    end

    section("Every macro every cycle");
    first = u_model.cycle;
    words = u_model.read_words_returned;
    for (int i = 0; i < 256; i++)
      for (int m = 0; m < 16; m++)
        push_read(m, (i + 7 * m) & 127);
    wait_queues();
    last = u_model.cycle;
    wait_idle();
    words = u_model.read_words_returned - words;
    $display("reads: %0d words in %0d cycles of requests", words, last - first);
    $display("FIGURE read_bytes_per_cycle %0.2f", real'(4 * words) / real'(last - first));

    section("A read and a write of one row in one cycle, at every relative timing");
    for (int i = 0; i < 4; i++) begin
      fork
        read_row_cycles(50 + i, 14);
        begin
          push_sector(i & 1, 50 + i, 2'(i), '1);
          step(2);
          push_beat(8'hff, {word_address(50 + i, 31), word_address(50 + i, 30), word_address(50 + i, 17),
                            word_address(50 + i, 16), word_address(50 + i, 9), word_address(50 + i, 8),
                            word_address(50 + i, 1), word_address(50 + i, 0)});
        end
      join
      wait_idle();
    end
    fork
      read_row_cycles(60, 40);
      begin
        for (int i = 0; i < 12; i++) begin
          push_sector(0, 60, 2'(i), '1);
          push_sector(1, 60, 2'(i + 1), 32'(random32()));
          if (i % 3 == 0)
            push_beat(8'(random32()), {8{word_address(60, random_below(32))}});
          step(2);
        end
      end
    join
    wait_idle();
    read_sweep(0, 128);

    worst = 0;
    for (int m = 0; m < 16; m++) begin
      $display("read latency macro %0d: %0d to %0d cycles over %0d reads", m,
               u_model.read_latency_min[m], u_model.read_latency_max[m], u_model.read_count[m]);
      if (u_model.read_count[m] == 0)
        fail($sformatf("no read returned from macro %0d", m));
      if (u_model.read_latency_max[m] > worst)
        worst = u_model.read_latency_max[m];
    end
    $display("FIGURE read_latency_max_cycles %0d", worst);
  endtask

  task automatic run_stores();
    int stride_span;
    int pitch34_span;
    int pitch33_span;
    int figure;
    bit lost;

    fill_rows(0, 128);

    section("32-thread stores");
    store_warp("stride 1", 60 * 32, 1, stride_span);
    store_warp("pitch 34", 10 * 32, 34, pitch34_span);
    store_warp("pitch 33", 70 * 32 + 5, 33, pitch33_span);
    figure = stride_span > pitch34_span ? stride_span : pitch34_span;
    $display("FIGURE store_warp_cycles %0d", figure);
    $display("FIGURE store_pitch33_cycles %0d", pitch33_span);
    if (figure > STORE_WARP_LIMIT)
      fail($sformatf("conflict-free 32-thread store took %0d cycles, specification %0d", figure, STORE_WARP_LIMIT));
    begin
      int item = u_model.last_item(2);
      wait_idle();
      push_beat(8'h0f, {48'b0, word_address(61, 3), word_address(61, 2), word_address(61, 1), word_address(61, 0)});
      wait_idle();
      item = u_model.last_item(2);
      if (u_model.done_of(2, item) - u_model.accept_of(2, item) != STORE_DONE_LATENCY)
        fail($sformatf("uncontended st_done after %0d cycles, specification %0d",
                       u_model.done_of(2, item) - u_model.accept_of(2, item), STORE_DONE_LATENCY));
    end
    read_sweep(10, 64);

    section("Two lanes of a beat on one word: the higher lane wins");
    fork
      read_row_cycles(80, 16);
      begin
        push_beat(8'b0101_0010, {12'b0, word_address(80, 4), 12'b0, word_address(80, 4), 24'b0, word_address(80, 4), 12'b0});
        push_beat(8'hff, {8{word_address(80, 9)}});
        push_beat(8'b1000_0001, {word_address(80, 12), 72'b0, word_address(80, 12)});
      end
    join
    wait_idle();

    section("Beats with no lane enabled complete in order");
    push_beat(8'h00, {8{word_address(80, 5)}});
    push_beat(8'h21, {12'b0, 12'b0, word_address(80, 20), 48'b0, word_address(80, 6)});
    push_beat(8'h00, {8{word_address(80, 6)}});
    push_beat(8'h00, '0);
    wait_idle();
    push_beat(8'h00, '0);
    wait_idle();

    section("E7: the first beat replays its second row; the next beat on the same word must not pass it");
    fork
      read_row_cycles(81, 20);
      begin
        push_beat(8'h03, {72'b0, word_address(81, 1), word_address(82, 0)});
        push_beat(8'h01, {84'b0, word_address(81, 1)});
        push_beat(8'h01, {84'b0, word_address(81, 1)});
      end
    join
    wait_idle();

    section("E7: the first beat loses slice 0 to copies; the second beat on the same word waits for it");
    lost = 0;
    for (int attempt = 0; attempt < 6 && !lost; attempt++) begin
      int item;
      traffic_setup(1, 1, 1, 90, 8, 0, 0);
      step(20 + attempt);
      fork
        read_row_cycles(83, 30);
        begin
          push_beat(8'h01, {84'b0, word_address(83, 0)});
          item = u_model.last_item(2) + 1;
          push_beat(8'h01, {84'b0, word_address(83, 0)});
        end
      join
      traffic_stop();
      lost = u_model.done_of(2, item) - u_model.accept_of(2, item) > STORE_DONE_LATENCY;
    end
    if (!lost)
      fail("E7 case not reached: the first store beat never lost arbitration to the copies");

    section("R1: store, then a read of the word at every spacing around st_done, without and with copies");
    for (int contention = 0; contention < 2; contention++) begin
      if (contention != 0)
        traffic_setup(1, 1, 1, 90, 8, 0, 0);
      for (int spacing = 0; spacing < 5; spacing++) begin
        int row = 84 + spacing;
        int item;
        int done;
        int start = u_model.cycle;
        push_beat(8'h81, {word_address(row, 31), 72'b0, word_address(row, 2 * spacing)});
        item = u_model.last_item(2) + 1;
        while ((u_model.item_done[2].size() <= item || u_model.done_of(2, item) < 0) && u_model.cycle - start < 2000) begin
          push_read(spacing, row);
          push_read(15, row);
          step();
        end
        done = u_model.done_of(2, item);
        while (u_model.cycle < done + 6) begin
          push_read(spacing, row);
          push_read(15, row);
          step();
        end
        step(2);
      end
      traffic_stop();
    end

    section("Random stores with repeated words");
    traffic_setup(0, 0, 0, 96, 4, 80, 40);
    step(600);
    traffic_stop();
    read_sweep(80, 20);
  endtask

  task automatic run_mixed(bit maximum);
    logic [3:0] ret1 = maximum ? 4'hf : 4'h0;
    logic [3:0] store = maximum ? 4'hf : 4'h0;
    write_weights(4'h0, ret1, store);
    fill_rows(96, 8);
    traffic_setup(1, 1, 0, 96, 8, 60, 40);
    step(2000);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] value = random32();
      write_weights(value[3:0], value[7:4], value[11:8]);
      step(400);
    end
    write_weights(4'h0, ret1, store);
    step(400);
    traffic_stop();
    read_sweep(96, 8);
    read_sweep(96, 8);
  endtask

  int first_winner;                          // port that won every macro after the first such reset

  task automatic run_core_reset();
    logic [31:0] counts_before [3];
    logic [31:0] during [3];
    logic [31:0] again [3];
    logic [31:0] after [3];
    logic [31:0] weights;

    fill_rows(0, 128);

    section("One WEIGHTS write before a reset in mid-traffic");
    write_weights(4'h0, 4'h0, 4'hf);
    traffic_setup(1, 1, 0, 0, 32, 60, 50);
    step(400);
    read_counters(counts_before);
    $display("conflict counters before the core reset: %0d %0d %0d", counts_before[0], counts_before[1], counts_before[2]);
    if (counts_before[0] == 0 || counts_before[1] == 0)
      fail("conflict counters did not move under contention");

    section("Valids stay high across the reset edge and through the reset");
    traffic_on = 0;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 2; p++)
        push_sector(p, 33 + p, 2'(i), '1);
      push_beat(8'hff, {8{word_address(35, i)}});
      for (int m = 0; m < 16; m++)
        push_read(m, 36 + i);
    end
    fork
      core_reset(350);
      begin
        step(12);
        read_counters(during);
        read_counters(again);
        ring_read(WEIGHTS, weights);
      end
    join
    $display("conflict counters during the core reset: %0d %0d %0d, then %0d %0d %0d", during[0], during[1], during[2],
             again[0], again[1], again[2]);
    for (int r = 0; r < 3; r++)
      if (during[r] != again[r] || during[r] < counts_before[r])
        fail($sformatf("conflict counter %0d read %0d before, %0d and %0d during a core reset (last snapshot expected)",
                       r, counts_before[r], during[r], again[r]));
    check_first_access("core reset");

    section("Memory contents survive and nothing from before the reset lands after it");
    wait_idle();
    read_sweep(0, 128);
    step(50);
    read_sweep(0, 40);
    step(1500);
    read_counters(after);
    $display("conflict counters after the core reset: %0d %0d %0d", after[0], after[1], after[2]);
    for (int r = 0; r < 3; r++)
      if (after[r] >= counts_before[r] && counts_before[r] != 0)
        fail($sformatf("conflict counter %0d not cleared by the core reset (%0d before, %0d after)", r, counts_before[r], after[r]));
    check_store_weight(1, "core reset after one WEIGHTS write");

    section("Two writes, the second during the reset");
    write_weights(4'h0, 4'h0, 4'h0);
    fork
      core_reset(150);
      begin
        step(20);
        open_loss_limits();
        ring_write(WEIGHTS, 32'h0000_0f00);
      end
    join
    wait_weights_after_core_reset();
    check_store_weight(1, "core reset after two WEIGHTS writes");

    section("Three writes, the third during the reset");
    write_weights(4'h0, 4'h0, 4'h0);
    write_weights(4'h0, 4'h0, 4'hf);
    fork
      core_reset(150);
      begin
        step(20);
        open_loss_limits();
        ring_write(WEIGHTS, 32'h0000_0000);
      end
    join
    wait_weights_after_core_reset();
    check_store_weight(0, "core reset after three WEIGHTS writes");

    section("Arbitration in the first cycles after a core reset, whatever was granted before it");
    first_winner = -1;
    first_grants_after_reset(0);
    first_grants_after_reset(1);
    read_sweep(70, 3);

    section("WEIGHTS written from one ring cycle before a core reset to its end");
    for (int phase = 0; phase < 5; phase++)
      for (int position = -1; position <= 3; position++)
        weights_write_in_core_reset(30, position, 600 * phase, (3 * (position + 1) + phase) % 16);
    for (int phase = 0; phase < 5; phase++)
      for (int position = -1; position <= 0; position++)
        weights_write_in_core_reset(100, position, 600 * phase, (5 * (position + 1) + phase) % 16);
    read_sweep(0, 16);
  endtask

  // ARBITRATION AFTER A CORE RESET
  // A lone full sector at weights 0 ends its port's turn in every macro, which leaves every arbiter
  // in one turn state, and not the same one after a ret0 and after a ret1 sector. A reset puts all
  // arbiters into one state whatever came before, so full sectors on both ports, held across the
  // reset and taken together, must lose in no macro on one port and in every macro on the other,
  // and the winning port must be the same after both resets.
  task automatic first_grants_after_reset(int last_port);
    string label = $sformatf("first grants after a core reset that follows a lone ret%0d sector", last_port);
    int items [2];
    int late [2];
    int winner;

    wait_idle();
    push_sector(last_port, 70, 2'd0, '1);
    wait_idle();
    step(20);

    for (int p = 0; p < 2; p++)
      items[p] = u_model.last_item(p) + 1;
    fork
      core_reset(20);
      begin
        step(4);
        push_sector(0, 71, 2'(random_below(4)), '1);
        push_sector(1, 72, 2'(random_below(4)), '1);
      end
    join
    wait_idle();

    if (u_model.accept_of(0, items[0]) != u_model.accept_of(1, items[1])) begin
      fail($sformatf("%s: ret0 and ret1 accepted in cycles %0d and %0d, not together", label,
                     u_model.accept_of(0, items[0]), u_model.accept_of(1, items[1])));
      return;
    end
    for (int p = 0; p < 2; p++)
      late[p] = u_model.done_of(p, items[p]) - u_model.accept_of(p, items[p]) - COPY_LATENCY;
    $display("%s: ret0 %0d and ret1 %0d cycles late", label, late[0], late[1]);
    if (late[0] + late[1] != 1 || late[0] * late[1] != 0) begin
      fail($sformatf("%s: ret0 and ret1 sectors on two rows completed %0d and %0d cycles late, so the macros' arbiters did not restart from one state",
                     label, late[0], late[1]));
      return;
    end
    winner = late[0] == 0 ? 0 : 1;
    if (first_winner < 0)
      first_winner = winner;
    else if (winner != first_winner)
      fail($sformatf("%s: ret%0d won every macro, but ret%0d did after the other reset", label, winner, first_winner));
  endtask

  task automatic ring_reset_pulse(string label);
    int accepted;
    int accepted_wait;
    ring_stream = 1;
    step(40);
    accepted = u_model.item_accept[0].size() + u_model.item_accept[1].size();
    #(clock_period * 0.43 + 1700.0);
    ring_rst_n = 0;
    step(70);
    ring_rst_n = 1;
    accepted_wait = u_model.cycle;
    while (u_model.ring_accept_cycle < 0 && u_model.cycle < accepted_wait + 400)
      step();
    ring_stream = 0;
    if (u_model.item_accept[0].size() + u_model.item_accept[1].size() == accepted)
      fail($sformatf("%s: no sector accepted while the ring was in reset", label));
    if (u_model.ring_accept_cycle != u_model.ring_ready_cycle)
      fail($sformatf("%s: ring_in_ready rose in ring cycle %0d but the held packet was accepted in ring cycle %0d",
                     label, u_model.ring_ready_cycle, u_model.ring_accept_cycle));
  endtask

  task automatic run_ring_reset();
    logic [31:0] weights;
    logic [31:0] status;
    logic [11:0] values [4][$];
    values[0] = '{12'hf00};
    values[1] = '{12'h000, 12'hf00};
    values[2] = '{12'hf00, 12'h000, 12'hf00};

    fill_rows(0, 64);
    for (int k = 0; k < 3; k++) begin
      foreach (values[k][i])
        write_weights(values[k][i][3:0], values[k][i][7:4], values[k][i][11:8]);
      check_store_weight(1, $sformatf("before ring reset %0d", k + 1));

      traffic_setup(1, 1, 0, 0, 64, 50, 50);
      ring_reset_pulse($sformatf("ring reset %0d", k + 1));
      ring_read(WEIGHTS, weights);
      ring_read(STATUS, status);
      $display("ring reset %0d after %0d WEIGHTS writes: WEIGHTS %03h, STATUS %0d", k + 1, k + 1, weights, status);
      wait_weights_taken();
      step(100);
      traffic_stop();
      check_store_weight(0, $sformatf("after ring reset %0d", k + 1));
    end

    section("Weights of 0 reach the arbiters no earlier than the hold-off after a ring reset allows");
    for (int i = 0; i < 3; i++)
      weights_after_ring_reset(5 * i + 2, 3 * i);

    section("Counters after a ring reset in mid-traffic");
    for (int pattern = 0; pattern < 3; pattern++)
      counters_after_ring_reset(4 * pattern + 1, pattern);

    section("A ring reset drops the packets that a stalled next hop left in the ring stage");
    ring_reset_full_stage(2, 3);
    ring_reset_full_stage(2, -1);
    ring_reset_full_stage(1, -1);

    for (int i = 0; i < 40; i++) begin
      ring_read(STATUS, status);
      if (status[0])
        break;
      if (i == 39)
        fail("STATUS[0] (snapshot arrived) never set after a ring reset");
      step(20);
    end
    read_sweep(0, 64);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] counters [5][3];
    logic [47:0] response;
    bit dropped;

    traffic_setup(1, 1, 0, 0, 32, 40, 30);

    section("Every register, read and written, during traffic");
    for (int address = 0; address < 8; address++) begin
      ring_read(8'(address), value);
      ring_write(8'(address), random32());
      ring_read(8'(address), value);
    end
    ring_read(8'h80, value);
    ring_read(8'hff, value);
    ring_write(8'hff, 32'h1234_5678);
    for (int i = 0; i < 6; i++) begin
      open_loss_limits();
      ring_write(WEIGHTS, random32());
      ring_read(WEIGHTS, value);
    end
    wait_weights_taken();

    section("Packets for other nodes and responses pass unchanged");
    for (int i = 0; i < 40; i++) begin
      ring_queue.push_back(foreign_packet());
      ring_pushed++;
    end
    ring_access(ring_packet(NODE, 2'd2, 1'b0, WEIGHTS, 32'hdead_beef), response, dropped);
    ring_access(ring_packet(NODE, 2'd3, 1'b1, STATUS, 32'h0bad_cafe), response, dropped);

    section("Back-pressure from the next hop");
    ring_backpressure = 1;
    for (int i = 0; i < 60; i++) begin
      if (i % 4 == 0)
        ring_queue.push_back(ring_packet(NODE, 2'd0, 1'b0, 8'(i % 6), '0));
      else
        ring_queue.push_back(foreign_packet());
      ring_pushed++;
    end
    ring_read(STATUS, value);
    ring_backpressure = 0;
    traffic_stop();
    write_weights(4'h0, 4'h0, 4'h0);

    section("Conflict counters: a requester alone never loses; contending requesters do");
    step(1500);
    read_counters(counters[0]);
    for (int phase = 0; phase < 4; phase++) begin
      int first [2];
      int worst [2];
      bit store_moved;
      for (int p = 0; p < 2; p++)
        first[p] = u_model.last_item(p) + 1;
      case (phase)
        0: traffic_setup(1, 0, 1, 0, 128, 0, 20);
        1: traffic_setup(1, 1, 1, 0, 128, 0, 20);
        2: traffic_setup(0, 0, 0, 0, 8, 100, 0);
        default: traffic_setup(1, 0, 1, 0, 8, 100, 0);
      endcase
      step(400);
      traffic_stop();
      step(1500);
      read_counters(counters[phase + 1]);
      for (int p = 0; p < 2; p++)
        worst[p] = worst_latency(p, first[p]);
      $display("conflict counters after phase %0d: ret0 %0d ret1 %0d store %0d; longest sector ret0 %0d ret1 %0d cycles",
               phase, counters[phase + 1][0], counters[phase + 1][1], counters[phase + 1][2], worst[0], worst[1]);

      // A lost cycle delays the sector, and a delayed sector has lost a cycle
      for (int p = 0; p < 2; p++)
        if ((counters[phase + 1][p] != counters[phase][p]) != (worst[p] > COPY_LATENCY))
          fail($sformatf("phase %0d: CONFLICTS_RET%0d moved by %0d while the longest ret%0d sector took %0d cycles",
                         phase, p, counters[phase + 1][p] - counters[phase][p], p, worst[p]));
      store_moved = counters[phase + 1][2] != counters[phase][2];
      if (store_moved != (phase == 3))
        fail($sformatf("phase %0d: CONFLICTS_STORE moved by %0d (stores %s)", phase,
                       counters[phase + 1][2] - counters[phase][2],
                       phase == 3 ? "against copies" : phase == 2 ? "alone" : "idle"));
    end
    step(1500);
    read_counters(counters[0]);
    for (int r = 0; r < 3; r++)
      if (counters[0][r] != counters[4][r])
        fail($sformatf("conflict counter %0d moved while idle", r));
  endtask

  // ARBITRATION
  localparam int SECTOR_ARBITRATION = 3;     // C3 of a sector
  localparam int BEAT_ARBITRATION = 2;       // C2 of a beat
  localparam int GRANT_TO_PINS = 2;          // arbitration cycle to cplN_valid or st_done
  localparam real SNAPSHOT_AGE_PS = 150000.0;
  localparam int STORE = 2;

  logic [3:0] arbitration_weight [3] = '{4'd0, 4'd0, 4'd0};
  int         expected_losses [3] = '{0, 0, 0};

  function automatic logic [31:0] macro_mask(int row, logic [1:0] swizzle, int macro, logic [1:0] halves);
    logic [2:0] k = 3'(row) & {swizzle == 2'd3, swizzle >= 2'd2, swizzle >= 2'd1};
    logic [31:0] mask = '0;
    for (int h = 0; h < 2; h++)
      if (halves[h])
        mask[5'(2 * macro + h) ^ {k, 2'b00}] = 1'b1;
    return mask;
  endfunction

  function automatic void push_macro_sector(int port, int macro, int row, logic [1:0] halves);
    logic [1:0] swizzle = 2'(random_below(4));
    push_sector(port, row, swizzle, macro_mask(row, swizzle, macro, halves));
  endfunction

  // One lane on each of the first rows of the macro, so the beat needs one grant a row
  int session_beat_rows [$];

  function automatic void push_macro_beat(int macro, int rows);
    logic [95:0] address = '0;
    logic [7:0] lanes = '0;
    for (int lane = 0; lane < rows; lane++) begin
      address[12 * lane +: 12] = word_address(lane, 2 * macro + (lane & 1));
      lanes[lane] = 1'b1;
    end
    push_beat(lanes, address);
    session_beat_rows.push_back(rows);
  endfunction

  // A sector is offered only while the port holds fewer than two. The pipeline tables leave open
  // when a sector waiting in the input register behind a full staging register moves on.
  bit feed_on = 0;
  bit feed_beats = 0;
  int feed_port = 0;
  int feed_macro = 0;
  int feed_row = 0;

  always begin
    @(posedge clk);
    #(clock_period * 0.15);
    if (feed_on && sector_queue[feed_port].size() + u_model.outstanding[feed_port].size() < 2)
      push_macro_sector(feed_port, feed_macro, feed_row, 2'b11);
    if (feed_beats && beat_queue.size() < 2)
      push_macro_beat(feed_macro, 8);
  end

  task automatic wait_cycle(int target);
    while (u_model.cycle < target)
      step();
  endtask

  task automatic wait_done(int source, int item);
    int start = u_model.cycle;
    while (u_model.item_done[source].size() <= item || u_model.done_of(source, item) < 0) begin
      step();
      if (u_model.cycle - start > 2000) begin
        fail($sformatf("%s item %0d not complete after 2000 cycles", source == STORE ? "store" : "copy", item));
        return;
      end
    end
  endtask

  // Session of one copy port and the store in one macro
  int session_port;
  int session_sector_first;
  int session_sector_count;
  int session_beat_first;
  int session_beat_count;

  function automatic void session_begin(int port);
    session_port = port;
    session_sector_first = u_model.last_item(port) + 1;
    session_beat_first = u_model.last_item(STORE) + 1;
    session_beat_rows.delete();
  endfunction

  function automatic void session_end();
    session_sector_count = u_model.last_item(session_port) + 1 - session_sector_first;
    session_beat_count = u_model.last_item(STORE) + 1 - session_beat_first;
  endfunction

  // Weighted round robin over ret0, ret1 and the store, from a given holder of the turn and its
  // used wins. A winner that is not the holder starts a turn of its own. A sector asks from its C3
  // or from the cycle after the sector before it is granted, whichever is later, and a beat from its
  // C2 or from the cycle after the beat before it is done.
  int predicted_sector [$];                  // arbitration cycle of each sector
  int predicted_beat [$];                    // cycle in which each beat is done
  int predicted_lost [3];
  int predicted_last_win [3];                // turns begun over an unfinished one, last win contended
  int predicted_after_end [3];               // the same turns, owner and another ask after the end

  function automatic bit predict_session(int holder, int used);
    int sector = 0;
    int beat = 0;
    int rows_left = 0;
    int sector_from = 1 << 30;
    int beat_from = 1 << 30;
    int watched = -1;                        // winner whose turn began over an unfinished one
    bit watched_ended = 0;
    int cycle;
    int last;
    predicted_sector.delete();
    predicted_beat.delete();
    for (int r = 0; r < 3; r++) begin
      predicted_lost[r] = 0;
      predicted_last_win[r] = 0;
      predicted_after_end[r] = 0;
    end
    if (session_sector_count > 0)
      sector_from = u_model.accept_of(session_port, session_sector_first) + SECTOR_ARBITRATION;
    if (session_beat_count > 0) begin
      beat_from = u_model.accept_of(STORE, session_beat_first) + BEAT_ARBITRATION;
      rows_left = session_beat_rows[0];
    end
    cycle = sector_from < beat_from ? sector_from : beat_from;
    last = u_model.cycle + 100;

    while (sector < session_sector_count || beat < session_beat_count) begin
      bit ask [3];
      int winner = -1;
      if (cycle > last)
        return 0;
      ask[0] = 0;
      ask[1] = 0;
      ask[session_port] = sector < session_sector_count && sector_from <= cycle;
      ask[STORE] = beat < session_beat_count && beat_from <= cycle;

      if (ask[0] || ask[1] || ask[2]) begin
        if (watched_ended) begin
          if (ask[watched] && (ask[(watched + 1) % 3] || ask[(watched + 2) % 3]))
            predicted_after_end[watched]++;
          watched = -1;
          watched_ended = 0;
        end

        if (ask[holder])
          winner = holder;
        else if (ask[(holder + 1) % 3])
          winner = (holder + 1) % 3;
        else
          winner = (holder + 2) % 3;

        if (winner == holder) begin
          used++;
        end else begin
          watched = used != 0 ? winner : -1;
          holder = winner;
          used = 1;
        end
        if (used == int'(arbitration_weight[holder]) + 1) begin
          if (watched == holder && (ask[(holder + 1) % 3] || ask[(holder + 2) % 3]))
            predicted_last_win[holder]++;
          if (watched == holder)
            watched_ended = 1;
          else
            watched = -1;
          holder = (holder + 1) % 3;
          used = 0;
        end

        for (int r = 0; r < 3; r++)
          if (ask[r] && r != winner)
            predicted_lost[r]++;

        if (winner == STORE) begin
          rows_left--;
          if (rows_left == 0) begin
            predicted_beat.push_back(cycle);
            beat++;
            if (beat < session_beat_count) begin
              beat_from = u_model.accept_of(STORE, session_beat_first + beat) + BEAT_ARBITRATION;
              if (beat_from < cycle + 1)
                beat_from = cycle + 1;
              rows_left = session_beat_rows[beat];
            end
          end
        end else begin
          predicted_sector.push_back(cycle);
          sector++;
          if (sector < session_sector_count) begin
            sector_from = u_model.accept_of(session_port, session_sector_first + sector) + SECTOR_ARBITRATION;
            if (sector_from < cycle + 1)
              sector_from = cycle + 1;
          end
        end
      end
      cycle++;
    end
    return 1;
  endfunction

  function automatic int session_mismatches(output string first);
    int count = 0;
    int earliest = 1 << 30;
    first = "";
    for (int i = 0; i < session_sector_count; i++) begin
      int item = session_sector_first + i;
      int expected = predicted_sector[i] + GRANT_TO_PINS;
      if (u_model.done_of(session_port, item) != expected) begin
        count++;
        if (expected < earliest) begin
          earliest = expected;
          first = $sformatf("ret%0d sector accepted in cycle %0d: cpl%0d_valid in cycle %0d, expected %0d",
                            session_port, u_model.accept_of(session_port, item), session_port,
                            u_model.done_of(session_port, item), expected);
        end
      end
    end
    for (int j = 0; j < session_beat_count; j++) begin
      int item = session_beat_first + j;
      int expected = predicted_beat[j] + GRANT_TO_PINS;
      if (u_model.done_of(STORE, item) != expected) begin
        count++;
        if (expected < earliest) begin
          earliest = expected;
          first = $sformatf("beat of %0d rows accepted in cycle %0d: st_done in cycle %0d, expected %0d",
                            session_beat_rows[j], u_model.accept_of(STORE, item), u_model.done_of(STORE, item), expected);
        end
      end
    end
    return count;
  endfunction

  // Every completion must fall where the weights put it. The turn in progress when the session
  // starts is left open, so each holder and count of used wins is tried.
  int session_matches;
  int session_starts;
  int session_last_win [3];
  int session_after_end [3];

  function automatic bit check_session(string label);
    int fewest = 1 << 30;
    string closest = "";
    string names [3] = '{"ret0", "ret1", "store"};
    int lost [3];
    session_matches = 0;
    session_starts = 0;
    for (int holder = 0; holder < 3; holder++)
      for (int used = 0; used <= int'(arbitration_weight[holder]); used++) begin
        string text;
        int mismatches;
        session_starts++;
        if (!predict_session(holder, used))
          continue;
        mismatches = session_mismatches(text);
        if (mismatches == 0) begin
          if (session_matches == 0) begin
            lost = predicted_lost;
            session_last_win = predicted_last_win;
            session_after_end = predicted_after_end;
          end
          session_matches++;
        end else if (mismatches < fewest) begin
          fewest = mismatches;
          closest = $sformatf("%s (turn of %s with %0d wins used at the start, %0d completions off)",
                              text, names[holder], used, mismatches);
        end
      end
    if (session_matches == 0) begin
      fail($sformatf("%s: completions do not follow the weighted round robin at weights %0d %0d %0d (w+1 wins a turn): %s",
                     label, arbitration_weight[0], arbitration_weight[1], arbitration_weight[2], closest));
      return 0;
    end
    predicted_lost = lost;
    for (int r = 0; r < 3; r++)
      expected_losses[r] += lost[r];
    return 1;
  endfunction

  function automatic void check_reached(string label, string name, int count);
    if (count == 0)
      fail($sformatf("%s: case not reached (%s)", label, name));
  endfunction

  function automatic void push_rows(int macro, int rows);
    for (int left = rows; left > 0; left -= 8)
      push_macro_beat(macro, left > 8 ? 8 : left);
  endfunction

  // Store weight 13, copy weight 1. A lone sector waits for the store's turn to end and takes the
  // first of its two wins, so the store takes the next cycle over an unfinished copy turn. A second
  // sector then waits through that store turn. The stream is sized to end on the first win of a
  // store turn, and a sector asking alone in the next cycle takes the grant over it. When another
  // sector and a new beat ask together, that copy turn still has its second win.
  task automatic unfinished_turns_heavy(int macro, int port, int row);
    int turn = int'(arbitration_weight[STORE]) + 1;
    int beat = u_model.last_item(STORE) + 1;
    int sector;
    int start;
    int granted;
    int done;
    int extra;
    push_rows(macro, 48);
    step();
    sector = u_model.last_item(port) + 1;
    push_macro_sector(port, macro, row, 2'b01);
    wait_done(port, sector);
    push_macro_sector(port, macro, row, 2'b10);

    // Store turns restart after the second sector's grant, turn + 1 cycles after the first one
    start = u_model.accept_of(STORE, beat) + BEAT_ARBITRATION;
    granted = u_model.done_of(port, sector) - GRANT_TO_PINS;
    done = start + 48 + 1;
    extra = ((granted + turn + 2 - done) % turn + turn) % turn;
    push_rows(macro, extra);
    done += extra;

    wait_cycle(done - SECTOR_ARBITRATION + 1);
    push_macro_sector(port, macro, row, 2'b01);
    wait_cycle(done);
    push_macro_sector(port, macro, row, 2'b10);
    step();
    push_macro_beat(macro, 8);
    wait_idle();
  endtask

  // Store weight 2, copy weight 0. A lone sector waits for the store's turn to end. The store beats
  // then end with the store inside its turn, and a sector asking in the next cycle alone takes the
  // grant over that unfinished turn. Its own turn is one win, so when another sector and a new beat
  // ask together the store must win.
  task automatic unfinished_turns_light(int macro, int port, int row);
    int beat;
    int sector;
    int start;
    int waited;
    int granted;
    int done;
    beat = u_model.last_item(STORE) + 1;
    push_macro_beat(macro, 8);
    push_macro_beat(macro, 8);
    step();
    sector = u_model.last_item(port) + 1;
    push_macro_sector(port, macro, row, 2'b01);
    wait_done(port, sector);

    start = u_model.accept_of(STORE, beat) + BEAT_ARBITRATION;
    granted = u_model.done_of(port, sector) - GRANT_TO_PINS;
    done = start + 16;
    if (granted < start || granted > done)
      fail($sformatf("ret%0d sector granted in cycle %0d outside the store stream of cycles %0d to %0d", port, granted, start, done));
    waited = done - granted;
    if (waited % (int'(arbitration_weight[STORE]) + 1) == 0) begin
      push_macro_beat(macro, 1);
      done++;
    end
    wait_cycle(done - SECTOR_ARBITRATION + 1);
    push_macro_sector(port, macro, row, 2'b10);
    wait_cycle(done);
    push_macro_sector(port, macro, row, 2'b11);
    step();
    push_macro_beat(macro, 8);
    wait_idle();
  endtask

  task automatic arbitration_session(int macro, int port, bit heavy);
    string label = $sformatf("macro %0d, ret%0d against the store", macro, port);
    int row = 12 + port;
    int beats = heavy ? 3 : 2;
    int first;
    int last;
    int span;

    wait_idle();
    session_begin(port);
    feed_port = port;
    feed_macro = macro;
    feed_row = row;
    feed_on = 1;
    step(6);
    first = u_model.last_item(STORE) + 1;
    for (int i = 0; i < beats; i++)
      push_macro_beat(macro, 8);
    wait_done(STORE, first + beats - 1);
    last = first + beats - 1;
    feed_on = 0;
    wait_idle();

    if (heavy)
      unfinished_turns_heavy(macro, port, row);
    else
      unfinished_turns_light(macro, port, row);
    session_end();
    if (!check_session(label))
      return;
    if (heavy) begin
      check_reached(label, "a store turn taken over an unfinished copy turn, its last win against a copy", session_last_win[STORE]);
      check_reached(label, "a copy turn taken over an unfinished store turn, its last win against a beat", session_last_win[port]);
    end else begin
      check_reached(label, "a copy turn taken over an unfinished store turn, then a sector and a beat together",
                    session_after_end[port]);
    end

    span = u_model.done_of(STORE, last) - (u_model.accept_of(STORE, first) + BEAT_ARBITRATION);
    $display("%s: %0d beats of 8 rows done %0d cycles after their first arbitration, %0d of %0d start turns fit, %0d and %0d lost cycles",
             label, beats, span, session_matches, session_starts, predicted_lost[port], predicted_lost[STORE]);
  endtask

  task automatic check_counters(string label);
    logic [31:0] status;
    logic [31:0] counters [3];
    wait_idle();
    step(int'(SNAPSHOT_AGE_PS / clock_period) + 10);
    ring_read(STATUS, status);
    if (!status[0])
      fail($sformatf("%s: STATUS[0] clear, no counter snapshot has arrived", label));
    read_counters(counters);
    $display("%s: conflict counters %0d %0d %0d, expected %0d %0d %0d", label, counters[0], counters[1], counters[2],
             expected_losses[0], expected_losses[1], expected_losses[2]);
    for (int r = 0; r < 3; r++)
      if (counters[r] != 32'(expected_losses[r]))
        fail($sformatf("%s: conflict counter %0d reads %0d, expected %0d lost cycles since the core reset",
                       label, r, counters[r], expected_losses[r]));
  endtask

  task automatic set_weights(logic [3:0] ret0, logic [3:0] ret1, logic [3:0] store);
    write_weights(ret0, ret1, store);
    arbitration_weight[0] = ret0;
    arbitration_weight[1] = ret1;
    arbitration_weight[STORE] = store;
  endtask

  // Two requests of one row of a macro arbitrate in one cycle. On different halves both are granted
  // in that cycle, on the same half the second one is granted a cycle later.
  task automatic merge_case(int macro, int pair, bit same_half, int index);
    int members [2];
    int items [2];
    int late [2];
    int latency [2];
    int half = (macro + index) & 1;
    int row = 32 + 8 * pair + index;
    string names [3] = '{"ret0", "ret1", "store"};
    members[0] = pair == 2 ? 1 : 0;
    members[1] = pair == 0 ? 1 : STORE;

    wait_idle();
    step();
    for (int k = 0; k < 2; k++) begin
      int lane_half = k == 0 || same_half ? half : 1 - half;
      items[k] = u_model.last_item(members[k]) + 1;
      if (members[k] == STORE) begin
        step();
        push_beat(8'h01, {84'b0, word_address(row, 2 * macro + lane_half)});
      end else begin
        push_macro_sector(members[k], macro, row, 2'b01 << lane_half);
      end
    end
    wait_idle();

    for (int k = 0; k < 2; k++) begin
      latency[k] = members[k] == STORE ? STORE_DONE_LATENCY : COPY_LATENCY;
      late[k] = u_model.done_of(members[k], items[k]) - u_model.accept_of(members[k], items[k]) - latency[k];
    end
    if (u_model.accept_of(members[0], items[0]) + latency[0] != u_model.accept_of(members[1], items[1]) + latency[1]) begin
      fail($sformatf("macro %0d: %s and %s accepted in cycles %0d and %0d, which do not arbitrate together", macro,
                     names[members[0]], names[members[1]], u_model.accept_of(members[0], items[0]),
                     u_model.accept_of(members[1], items[1])));
      return;
    end
    if (same_half ? late[0] + late[1] != 1 || late[0] * late[1] != 0 : late[0] != 0 || late[1] != 0)
      fail($sformatf("macro %0d row %0d, %s: %s and %s %0d and %0d cycles late (%s)", macro, row,
                     same_half ? "same word" : "different halves", names[members[0]], names[members[1]], late[0], late[1],
                     same_half ? "overlapping words are granted one after the other"
                               : "a request on the winner's row that overlaps no granted word is granted in the same cycle"));
    for (int k = 0; k < 2; k++)
      if (late[k] > 0)
        expected_losses[members[k]] += late[k];
  endtask

  // WEIGHTS WRITE DURING A TURN
  localparam int TURN_COPY_PORT = 1;
  localparam int TURN_COPY_ROW = 13;         // no beat row, so ret1 is never merged with a beat
  localparam int TURN_BEAT_ROWS = 8;
  localparam logic [3:0] TURN_STORE_WEIGHT = 4'd15;
  localparam int TURN_ZERO_BOUND = 2;        // (0 + 1) + (0 + 1) at weights 0
  localparam int TURN_MID_MINIMUM = 3;

  int turn_base;
  bit turn_copy_asks [$];
  bit turn_copy_wins [$];
  bit turn_store_asks [$];
  int turn_sector_accept [$];
  int turn_sector_ask [$];
  int turn_sector_grant [$];
  int turn_writes = 0;
  int turn_mid_writes = 0;
  int turn_cut_wins;                         // store wins of the turn cut short
  int turn_cut_grant;                        // the ret1 grant that ends it

  // Requests and grants of the macro, one entry a cycle from turn_base. Only ret1 and the store ask,
  // on different rows, so every cycle with a request has one winner, and the store wins exactly where
  // it asks and ret1 is not granted. A beat must then take its eight grants between its request and
  // its done cycle.
  function automatic bit rebuild_turns(int sector_first, int beat_first, string label);
    int beat_ask [$];
    int beat_done [$];
    int last = 0;
    turn_sector_accept.delete();
    turn_sector_ask.delete();
    turn_sector_grant.delete();
    turn_copy_asks.delete();
    turn_copy_wins.delete();
    turn_store_asks.delete();

    for (int item = sector_first; item <= u_model.last_item(TURN_COPY_PORT); item++) begin
      int ask = u_model.accept_of(TURN_COPY_PORT, item) + SECTOR_ARBITRATION;
      if (item > sector_first && ask <= turn_sector_grant[$])
        ask = turn_sector_grant[$] + 1;
      turn_sector_accept.push_back(u_model.accept_of(TURN_COPY_PORT, item));
      turn_sector_ask.push_back(ask);
      turn_sector_grant.push_back(u_model.done_of(TURN_COPY_PORT, item) - GRANT_TO_PINS);
      if (turn_sector_grant[$] < ask) begin
        fail($sformatf("%s: ret1 sector accepted in cycle %0d complete in cycle %0d, before its first request can be granted",
                       label, turn_sector_accept[$], turn_sector_grant[$] + GRANT_TO_PINS));
        return 0;
      end
    end
    for (int item = beat_first; item <= u_model.last_item(STORE); item++) begin
      int ask = u_model.accept_of(STORE, item) + BEAT_ARBITRATION;
      if (item > beat_first && ask <= beat_done[$])
        ask = beat_done[$] + 1;
      beat_ask.push_back(ask);
      beat_done.push_back(u_model.done_of(STORE, item) - GRANT_TO_PINS);
    end
    if (turn_sector_ask.size() == 0 || beat_ask.size() == 0) begin
      fail($sformatf("%s: no ret1 sector or no beat in the case", label));
      return 0;
    end

    turn_base = turn_sector_ask[0] < beat_ask[0] ? turn_sector_ask[0] : beat_ask[0];
    last = turn_sector_grant[$] > beat_done[$] ? turn_sector_grant[$] : beat_done[$];
    for (int c = turn_base; c <= last; c++) begin
      turn_copy_asks.push_back(0);
      turn_copy_wins.push_back(0);
      turn_store_asks.push_back(0);
    end
    foreach (turn_sector_ask[i]) begin
      for (int c = turn_sector_ask[i]; c <= turn_sector_grant[i]; c++)
        turn_copy_asks[c - turn_base] = 1;
      turn_copy_wins[turn_sector_grant[i] - turn_base] = 1;
    end
    foreach (beat_ask[j])
      for (int c = beat_ask[j]; c <= beat_done[j]; c++)
        turn_store_asks[c - turn_base] = 1;

    foreach (beat_ask[j]) begin
      int wins = 0;
      for (int c = beat_ask[j]; c <= beat_done[j]; c++)
        if (!turn_copy_wins[c - turn_base])
          wins++;
      if (wins != TURN_BEAT_ROWS || turn_copy_wins[beat_done[j] - turn_base]) begin
        fail($sformatf("%s: beat done in cycle %0d had %0d cycles without a ret1 grant from its request in cycle %0d, so not one grant a row",
                       label, beat_done[j] + GRANT_TO_PINS, wins, beat_ask[j]));
        return 0;
      end
    end
    return 1;
  endfunction

  // Lost cycles in a row are checked three ways. A store turn has at most 16 wins at weight 15 or
  // less, also when the weight falls during it, and ret0 is idle, so ret1 never loses more than 16.
  // From the cycle by which the core holds weights 0, and for every sector accepted after STATUS[1]
  // read 1, a requester loses at most 2. A run of 2 to 15 store wins that starts after a ret1 grant
  // and ends at the next one can only be a turn cut short by the write.
  function automatic bit check_turns(int issued, int taken, int held, string label);
    int copy_run = 0;
    int copy_run_new = 0;
    int store_run_new = 0;
    bit after_copy_win = 0;
    bit mid_turn = 0;
    int lost [3] = '{0, 0, 0};

    foreach (turn_copy_asks[k]) begin
      int c = turn_base + k;
      bit copy_lost = turn_copy_asks[k] && !turn_copy_wins[k];
      bit store_lost = turn_store_asks[k] && turn_copy_wins[k];
      if (copy_lost && !turn_store_asks[k])
        fail($sformatf("%s: ret1 not granted in cycle %0d with no other request in the macro", label, c));
      if (copy_lost)
        lost[TURN_COPY_PORT]++;
      if (store_lost)
        lost[STORE]++;

      if (copy_lost) begin
        if (copy_run == 0)
          after_copy_win = k > 0 && turn_copy_wins[k - 1];
        copy_run++;
        if (c >= taken)
          copy_run_new++;
      end else begin
        if (copy_run > int'(TURN_STORE_WEIGHT) + 1)
          fail($sformatf("%s: ret1 lost %0d cycles in a row up to cycle %0d, more than the %0d wins of a store turn at weight %0d or less",
                         label, copy_run, c - 1, int'(TURN_STORE_WEIGHT) + 1, TURN_STORE_WEIGHT));
        if (copy_run_new > TURN_ZERO_BOUND)
          fail($sformatf("%s: ret1 lost %0d cycles in a row up to cycle %0d counted from cycle %0d, 10 ring cycles after the write, at most %0d at weights 0",
                         label, copy_run_new, c - 1, taken, TURN_ZERO_BOUND));
        if (turn_copy_wins[k] && after_copy_win && copy_run >= 2 && copy_run <= int'(TURN_STORE_WEIGHT) && c > issued) begin
          mid_turn = 1;
          turn_cut_wins = copy_run;
          turn_cut_grant = c;
        end
        copy_run = 0;
        copy_run_new = 0;
      end

      if (store_lost && c >= taken) begin
        store_run_new++;
      end else begin
        if (store_run_new > TURN_ZERO_BOUND)
          fail($sformatf("%s: store lost %0d cycles in a row up to cycle %0d counted from cycle %0d, 10 ring cycles after the write, at most %0d at weights 0",
                         label, store_run_new, c - 1, taken, TURN_ZERO_BOUND));
        store_run_new = 0;
      end
    end

    foreach (turn_sector_ask[i])
      if (turn_sector_accept[i] > held && turn_sector_grant[i] - turn_sector_ask[i] > TURN_ZERO_BOUND)
        fail($sformatf("%s: ret1 sector accepted in cycle %0d, after STATUS[1] read 1 in cycle %0d, complete in cycle %0d, %0d lost cycles where weights 0 allow %0d",
                       label, turn_sector_accept[i], held, turn_sector_grant[i] + GRANT_TO_PINS,
                       turn_sector_grant[i] - turn_sector_ask[i], TURN_ZERO_BOUND));

    expected_losses[TURN_COPY_PORT] += lost[TURN_COPY_PORT];
    expected_losses[STORE] += lost[STORE];
    return mid_turn;
  endfunction

  // The store at weight 15 and ret1 at weight 0 keep one macro busy, and WEIGHTS falls to 0 a given
  // number of cycles after a ret1 grant.
  task automatic weights_write_during_turn(int macro, int offset);
    string label = $sformatf("weights_write_during_turn, macro %0d, write %0d cycles after a ret1 grant", macro, offset);
    int sector_first;
    int beat_first;
    int aligned;
    int issued;
    int taken;
    int held;
    logic [31:0] status;

    wait_idle();
    set_weights(4'd0, 4'd0, TURN_STORE_WEIGHT);
    session_begin(TURN_COPY_PORT);
    sector_first = u_model.last_item(TURN_COPY_PORT) + 1;
    beat_first = u_model.last_item(STORE) + 1;
    feed_port = TURN_COPY_PORT;
    feed_macro = macro;
    feed_row = TURN_COPY_ROW;
    feed_on = 1;
    feed_beats = 1;

    step(40);
    aligned = u_model.cycle;
    while (u_model.last_done[TURN_COPY_PORT] < aligned && u_model.cycle - aligned < 100)
      step();
    if (u_model.last_done[TURN_COPY_PORT] < aligned)
      fail($sformatf("%s: no ret1 completion within 100 cycles against the store", label));
    step(offset);

    issued = u_model.cycle;
    open_loss_limits();
    ring_write(WEIGHTS, 32'h0);

    // ring_write returns once the acknowledge has left, a ring cycle after the edge that wrote
    // WEIGHTS. Counting the 10 ring cycles from there, and taking the cycle in which the STATUS
    // response is seen, is the widest reading of when the arbiters hold weights 0.
    fork
      begin
        repeat (10) @(posedge ring_clk);
        step();
        taken = u_model.cycle;
      end
      begin
        status = '0;
        for (int i = 0; i < 20 && !status[1]; i++)
          ring_read(STATUS, status);
        held = u_model.cycle;
        if (!status[1])
          fail($sformatf("%s: STATUS[1] still 0 after 20 reads following the WEIGHTS write", label));
      end
    join
    arbitration_weight = '{4'd0, 4'd0, 4'd0};
    for (int r = 0; r < 3; r++)
      u_model.loss_limit[r] = TURN_ZERO_BOUND;

    wait_cycle((taken > held ? taken : held) + 60);
    feed_on = 0;
    feed_beats = 0;
    wait_idle();

    turn_writes++;
    if (rebuild_turns(sector_first, beat_first, label) && check_turns(issued, taken, held, label)) begin
      turn_mid_writes++;
      $display("%s: written in cycle %0d, store turn cut after %0d wins with ret1 granted in cycle %0d, STATUS[1] read 1 in cycle %0d, weights 0 held by cycle %0d",
               label, issued, turn_cut_wins, turn_cut_grant, held, taken);
    end else begin
      $display("%s: written in cycle %0d, no store turn cut short, STATUS[1] read 1 in cycle %0d, weights 0 held by cycle %0d",
               label, issued, held, taken);
    end
  endtask

  // WEIGHTS AFTER A RING RESET
  // The store holds turns at weight 15 against ret1 in one macro while the ring is reset. The
  // internal reset releases at the fourth ring edge after ring_rst_n rises, the weights request then
  // stays low for two ring cycles, and the core captures it two core edges after it rises at the
  // earliest. A store turn cut short shows that the weights of 0 were in the arbiter at its last
  // win, which must not come before that second core edge. Such a turn must also be seen, because
  // the core takes the weights of 0 at the next exchange.
  localparam int RING_RESET_WATCH = 300;     // cycles of traffic after the release

  task automatic weights_after_ring_reset(int macro, int offset);
    string label = $sformatf("weights after a ring reset, macro %0d", macro);
    int sector_first;
    int beat_first;
    int earliest;
    int store_wins;
    int last_store_win;
    int cut_wins;
    int cut_win;

    wait_idle();
    set_weights(4'd0, 4'd0, TURN_STORE_WEIGHT);
    sector_first = u_model.last_item(TURN_COPY_PORT) + 1;
    beat_first = u_model.last_item(STORE) + 1;
    feed_port = TURN_COPY_PORT;
    feed_macro = macro;
    feed_row = TURN_COPY_ROW;
    feed_on = 1;
    feed_beats = 1;
    step(60 + offset);

    ring_rst_n = 0;
    step(40);
    ring_rst_n = 1;
    repeat (4 + 2) @(posedge ring_clk);
    repeat (2) @(posedge clk);
    #1;
    earliest = u_model.cycle;
    step(RING_RESET_WATCH);
    feed_on = 0;
    feed_beats = 0;
    wait_idle();
    arbitration_weight = '{4'd0, 4'd0, 4'd0};

    if (!rebuild_turns(sector_first, beat_first, label))
      return;

    // ret1 has weight 0 before and after, so each of its grants hands the turn to the store afresh
    store_wins = -1;
    last_store_win = -1;
    cut_win = -1;
    foreach (turn_copy_asks[k]) begin
      int c = turn_base + k;
      if (turn_copy_wins[k]) begin
        if (cut_win < 0 && turn_store_asks[k] && store_wins > 0 && store_wins <= int'(TURN_STORE_WEIGHT)) begin
          cut_wins = store_wins;
          cut_win = last_store_win;
        end
        store_wins = 0;
      end else if (turn_store_asks[k]) begin
        if (store_wins >= 0)
          store_wins++;
        last_store_win = c;
      end
    end

    if (cut_win < 0) begin
      fail($sformatf("%s: no store turn cut short in the %0d cycles after the release, so the core never took the weights of 0",
                     label, RING_RESET_WATCH));
      return;
    end
    $display("%s: first store turn cut short after %0d wins in cycle %0d, earliest cycle %0d", label, cut_wins, cut_win, earliest);
    if (cut_win < earliest)
      fail($sformatf("%s: a store turn ended after %0d wins in cycle %0d, so the weights of 0 were in the arbiter before cycle %0d, the earliest that the ring's hold-off and the two-flop crossing allow",
                     label, cut_wins, cut_win, earliest));
  endtask

  // RING ACCEPTANCES
  // Core cycle of the ring edge that took each packet, by sequence number, as ring_access counts
  // them. Inputs and ready are read before the edge updates them.
  int ring_edge_cycle [int];
  int ring_edge_count = 0;
  realtime weights_written_at = 0;           // ring edge of the last WEIGHTS write taken
  realtime rst_n_fell = 0;
  realtime rst_n_rose = 0;

  always @(posedge ring_clk)
    if (ring_in_valid && ring_in_ready) begin
      ring_edge_cycle[ring_edge_count] = u_model.cycle;
      ring_edge_count++;
      if (ring_in_packet[47:43] == NODE && ring_in_packet[42:41] == 2'd1 && ring_in_packet[39:32] == WEIGHTS)
        weights_written_at = $realtime;
    end

  always @(negedge rst_n)
    rst_n_fell = $realtime;

  always @(posedge rst_n)
    rst_n_rose = $realtime;

  // Store turns of the macro in the cycles that rebuild_turns filled: the store wins between two ret1
  // wins, where the store asked in every cycle between them. With a store weight of w such a turn has
  // at least w + 1 wins, and exactly w + 1 when ret1 also asked from the second cycle after its first
  // win on (its next sector asks no earlier). Each entry holds the wins, the first cycle and whether
  // ret1 asked so.
  int turn_run_wins [$];
  int turn_run_start [$];
  bit turn_run_exact [$];

  function automatic void store_turns();
    int previous = -1;
    turn_run_wins.delete();
    turn_run_start.delete();
    turn_run_exact.delete();
    foreach (turn_copy_wins[k]) begin
      if (!turn_copy_wins[k])
        continue;
      if (previous >= 0) begin
        bit store_asked = 1;
        bit exact = 1;
        for (int c = previous + 1; c < k; c++)
          if (!turn_store_asks[c])
            store_asked = 0;
        for (int c = previous + 2; c <= k; c++)
          if (!turn_copy_asks[c])
            exact = 0;
        if (store_asked) begin
          turn_run_wins.push_back(k - previous - 1);
          turn_run_start.push_back(turn_base + previous + 1);
          turn_run_exact.push_back(exact);
        end
      end
      previous = k;
    end
  endfunction

  // WEIGHTS WRITTEN AROUND A CORE RESET
  // Store weight 15 is in force, and the ring takes a write of store weight 2 (0x200) at a given ring
  // edge, from the one before rst_n falls (-1) to the last one before the core leaves a reset of 30
  // cycles (3). The ring's exchange may then be held through the reset with the old value in its hold
  // register. In a reset of 100 cycles, with the write just before it, the ring also restarts the
  // exchange during the reset with the new value, which the core must not take as taken. From the release, ret1 sectors and one-row
  // beats keep both requesters asking in one macro, and STATUS is read in every ring cycle. The core
  // holds weights of 0 (one store win a turn) until the ring sends WEIGHTS, at most 10 ring cycles
  // after the core leaves reset, and then store weight 2 (three wins). Weight 15, which WEIGHTS no
  // longer holds, must never reach the arbiter, and STATUS[1] must not read 1 while the core holds 0.
  // The fall of rst_n is moved by a fraction of a ring cycle from one run to the next, so that the
  // exchange meets the reset in different states.
  localparam int RESET_WRITE_WATCH = 300;    // cycles of traffic after the release
  localparam int RESET_WRITE_READS = 24;
  localparam int WEIGHTS_BOUND_RING = 10;    // ring cycles after the core leaves reset

  task automatic weights_write_in_core_reset(int cycles, int position, int phase_ps, int macro);
    string label = $sformatf("WEIGHTS write at ring edge %0d of a %0d-cycle core reset (fall moved %0d ps), macro %0d",
                             position, cycles, phase_ps, macro);
    int sector_first;
    int beat_first;
    int core_release;
    int bound;
    int status_one;
    int seqs [RESET_WRITE_READS];
    int longest;
    int after_bound;
    real offset;
    logic [31:0] status;

    wait_idle();
    set_weights(4'd0, 4'd0, 4'd15);
    open_loss_limits();
    sector_first = u_model.last_item(TURN_COPY_PORT) + 1;
    beat_first = u_model.last_item(STORE) + 1;
    feed_port = TURN_COPY_PORT;
    feed_macro = macro;
    feed_row = TURN_COPY_ROW;

    // rst_n falls 1 ns plus the phase before ring edge 0, and a write pushed a nanosecond after an
    // edge is taken at the next one
    @(posedge ring_clk);
    #1000;
    fork
      begin
        repeat (position + 1) @(posedge ring_clk);
        #1000;
        ring_write(WEIGHTS, 32'h0000_0200);
      end
      begin
        @(posedge ring_clk);
        #(2.0 * ring_half_period - 1000.0 - real'(phase_ps));
        rst_n = 0;
        step(cycles);
        #(clock_period * 0.21);
        rst_n = 1;
        feed_on = 1;
        feed_beats = 1;
        for (int i = 0; i < RESET_WRITE_READS; i++) begin
          seqs[i] = ring_pushed;
          ring_queue.push_back(ring_packet(NODE, 2'd0, 1'b0, STATUS, '0));
          ring_pushed++;
        end
      end
    join

    step(RESET_WRITE_WATCH);
    status_one = -1;
    foreach (seqs[i])
      if (status_one < 0 && u_model.ring_result.exists(seqs[i]) && u_model.ring_result[seqs[i]][1])
        status_one = ring_edge_cycle[seqs[i]];
    for (int i = 0; i < 20 && status_one < 0; i++) begin
      int seq = ring_pushed;
      ring_read(STATUS, status);
      if (status[1])
        status_one = ring_edge_cycle[seq];
    end
    feed_on = 0;
    feed_beats = 0;
    wait_idle();

    // Read after the watch, since the edge monitors update after the branches that set the pins
    offset = (weights_written_at - rst_n_fell) / (2.0 * ring_half_period);
    if (offset < real'(position) || offset > real'(position) + 0.5
        || weights_written_at > rst_n_rose + 4.0 * clock_period)
      fail($sformatf("%s: the write was taken %.2f ring cycles after rst_n fell, outside the intended edge", label, offset));

    core_release = u_model.port_ready_cycle[TURN_COPY_PORT];
    bound = core_release + int'($ceil(WEIGHTS_BOUND_RING * 2.0 * ring_half_period / clock_period));

    if (!rebuild_turns(sector_first, beat_first, label))
      return;
    store_turns();
    longest = 0;
    after_bound = 0;
    foreach (turn_run_wins[i]) begin
      int wins = turn_run_wins[i];
      int start = turn_run_start[i];
      if (turn_run_exact[i] && wins > longest)
        longest = wins;
      if (turn_run_exact[i] && wins > 3)
        fail($sformatf("%s: a store turn from cycle %0d had %0d wins, so a store weight that WEIGHTS no longer holds reached the arbiter (release in cycle %0d)",
                       label, start, wins, core_release));
      else if (start >= bound && (wins < 3 || turn_run_exact[i] && wins != 3))
        fail($sformatf("%s: a store turn from cycle %0d had %0d wins, more than 10 ring cycles after the core left reset in cycle %0d (3 expected)",
                       label, start, wins, core_release));
      else if (status_one >= 0 && start >= status_one + 2 && wins < 3)
        fail($sformatf("%s: a store turn from cycle %0d had %0d wins, after a STATUS read taken in cycle %0d returned [1] = 1 (store weight 2 expected)",
                       label, start, wins, status_one));
      if (start >= bound && turn_run_exact[i])
        after_bound++;
    end
    if (after_bound == 0)
      fail($sformatf("%s: no store turn with both asking after the 10-ring-cycle bound", label));
    if (status_one < 0)
      fail($sformatf("%s: STATUS[1] still 0 after %0d reads", label, RESET_WRITE_READS + 20));
    $display("%s: taken %.2f ring cycles after rst_n fell; release in cycle %0d, STATUS[1] first read 1 in cycle %0d, %0d store turns, longest with both asking %0d wins",
             label, offset, core_release, status_one, turn_run_wins.size(), longest);
  endtask

  // COUNTERS AFTER A RING RESET
  // Store weight 4, with ret1 sectors and one-row beats asking in one macro, so CONFLICTS_STORE rises
  // at every ret1 win. The ring is reset for 600 ns with the core traffic going on. From the release,
  // one read is taken in every ring cycle: STATUS for 20 cycles and then CONFLICTS_STORE (pattern 0),
  // CONFLICTS_STORE alone (1), or the two in turn (2). A counter read returns 0 until the first
  // snapshot after the release has arrived, and from then on it is at most 150 ns old: no less than
  // the store's losses up to 150 ns before the edge that took it. The losses come from the grants
  // seen at the pins, anchored to a read taken after the traffic has ended and a snapshot has
  // followed. The first read that shows the arrival (STATUS[0] = 1 or a count above 0) is taken
  // within SNAPSHOT_BOUND_RING ring cycles after the ring leaves reset.
  localparam int RING_RESET_NS = 600;
  localparam int RING_RESET_READS = 40;
  localparam int SNAPSHOT_BOUND_RING = 11;   // ring cycles after the internal release

  task automatic counters_after_ring_reset(int macro, int pattern);
    string label = $sformatf("counters after a ring reset, macro %0d, read pattern %0d", macro, pattern);
    int sector_first;
    int beat_first;
    int seqs [RING_RESET_READS];
    bit is_status [RING_RESET_READS];
    int release_cycle;
    int arrival;
    int final_count;
    int total;
    int losses_until [int];
    int fresh;
    int zero;
    logic [31:0] value;

    wait_idle();
    set_weights(4'd0, 4'd0, 4'd4);
    open_loss_limits();
    sector_first = u_model.last_item(TURN_COPY_PORT) + 1;
    beat_first = u_model.last_item(STORE) + 1;
    feed_port = TURN_COPY_PORT;
    feed_macro = macro;
    feed_row = TURN_COPY_ROW;
    feed_on = 1;
    feed_beats = 1;
    step(300);

    #(clock_period * 0.43);
    ring_rst_n = 0;
    step(RING_RESET_NS);
    ring_rst_n = 1;
    for (int i = 0; i < RING_RESET_READS; i++) begin
      is_status[i] = pattern == 0 ? i < 20 : pattern == 2 && i % 2 == 0;
      seqs[i] = ring_pushed;
      ring_queue.push_back(ring_packet(NODE, 2'd0, 1'b0, is_status[i] ? STATUS : CONFLICTS_RET0 + 8'd2, '0));
      ring_pushed++;
    end
    // The internal reset releases at the fourth ring edge after ring_rst_n rises
    repeat (4) @(posedge ring_clk);
    release_cycle = u_model.cycle;
    while (!u_model.ring_result.exists(seqs[RING_RESET_READS - 1]) && u_model.cycle < release_cycle + 2000)
      step();
    feed_on = 0;
    feed_beats = 0;
    wait_idle();
    step(int'(SNAPSHOT_AGE_PS / clock_period) + 10);
    ring_read(CONFLICTS_RET0 + 8'd2, value);
    final_count = int'(value);

    if (!rebuild_turns(sector_first, beat_first, label))
      return;
    total = 0;
    foreach (turn_copy_wins[k])
      if (turn_copy_wins[k] && turn_store_asks[k])
        total++;
    begin
      int count = final_count - total;
      foreach (turn_copy_wins[k]) begin
        if (turn_copy_wins[k] && turn_store_asks[k])
          count++;
        losses_until[turn_base + k] = count;
      end
    end

    arrival = -1;
    fresh = 0;
    zero = 0;
    for (int i = 0; i < RING_RESET_READS; i++) begin
      int taken;
      int age_from;
      int least;
      logic [47:0] response;
      if (!u_model.ring_result.exists(seqs[i]) || !ring_edge_cycle.exists(seqs[i])) begin
        fail($sformatf("%s: read %0d after the release got no response", label, i));
        return;
      end
      response = u_model.ring_result[seqs[i]];
      taken = ring_edge_cycle[seqs[i]];
      if (is_status[i]) begin
        if (response[0] && arrival < 0)
          arrival = taken;
        continue;
      end
      age_from = taken - int'(SNAPSHOT_AGE_PS / clock_period);
      least = age_from < turn_base ? final_count - total : losses_until[age_from];
      if (response[31:0] == 0 && arrival < 0) begin
        zero++;
        continue;
      end
      if (arrival < 0)
        arrival = taken;
      if (int'(response[31:0]) < least)
        fail($sformatf("%s: CONFLICTS_STORE taken in cycle %0d read %0d, but the store had lost %0d cycles by cycle %0d, 150 ns before (arrival first seen in cycle %0d)",
                       label, taken, response[31:0], least, age_from, arrival));
      else
        fresh++;
    end
    if (arrival < 0)
      fail($sformatf("%s: no read showed a snapshot in the %0d ring cycles after the release", label, RING_RESET_READS));
    else if (arrival > release_cycle + int'($ceil(SNAPSHOT_BOUND_RING * 2.0 * ring_half_period / clock_period)))
      fail($sformatf("%s: the first read that showed a snapshot was taken in cycle %0d, more than %0d ring cycles after the release in cycle %0d",
                     label, arrival, SNAPSHOT_BOUND_RING, release_cycle));
    if (fresh == 0)
      fail($sformatf("%s: no counter read after the snapshot arrived", label));
    $display("%s: release in cycle %0d, snapshot first seen in cycle %0d (%.1f ring cycles), %0d counter reads of 0 before it and %0d fresh after it, final count %0d",
             label, release_cycle, arrival, real'(arrival - release_cycle) * clock_period / (2.0 * ring_half_period),
             zero, fresh, final_count);
  endtask

  // A RING RESET WITH THE RING STAGE FULL
  // The next hop holds ring_out_ready low while the ring takes one or two packets: the first waits at
  // ring_out and the second in the stage behind it, after which ring_in_ready stays low. The ring is
  // then reset with the packets held. The next hop is ready again from a given ring edge after
  // ring_rst_n falls (the third, one after the internal reset has asserted) or, with -1, from the
  // edge after ring_in_ready rises again. A ring reset drops the packets in the stage, so from the
  // second ring edge after the fall, where the internal reset asserts, ring_out_valid must stay low
  // until the ring takes a new packet. A read then gets the only response, with WEIGHTS at 0.
  localparam int FULL_STAGE_RESET_RING = 8;  // ring cycles with ring_rst_n low
  localparam int FULL_STAGE_QUIET_RING = 12; // ring cycles watched after ring_in_ready rises

  task automatic ring_reset_full_stage(int packets, int ready_edge);
    string held = packets == 1 ? "1 packet" : $sformatf("%0d packets", packets);
    string label = $sformatf("ring reset with %s held in the ring stage, next hop ready %s", held,
                             ready_edge < 0 ? "after the release" : $sformatf("from ring edge %0d after the fall", ready_edge));
    int taken_before = ring_taken;
    int start = u_model.cycle;
    int watched = 0;
    int release_wait = 0;
    int leaves = 0;
    int first_leave = -1;
    bit stuck = 0;
    logic [31:0] value;

    wait_idle();
    ring_stall = 1;
    ring_queue.push_back(ring_packet(NODE, 2'd0, 1'b0, STATUS, '0));
    ring_pushed++;
    if (packets == 2) begin
      ring_queue.push_back(foreign_packet());
      ring_pushed++;
    end
    while (ring_taken < taken_before + packets) begin
      step();
      if (u_model.cycle - start > 400) begin
        fail($sformatf("%s: the ring took %0d of the %0d packets", label, ring_taken - taken_before, packets));
        ring_stall = 0;
        return;
      end
    end
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_in_ready !== (packets == 1 ? 1'b1 : 1'b0))
      fail($sformatf("%s: before the reset ring_out_valid is %b and ring_in_ready %b, so the stage does not hold %s",
                     label, ring_out_valid, ring_in_ready, held));

    // ring_rst_n falls a quarter of a ring cycle after the negative edge, between ring edges
    #(ring_half_period * 0.5);
    ring_rst_n = 0;
    fork
      begin
        repeat (FULL_STAGE_RESET_RING) @(posedge ring_clk);
        #(ring_half_period * 0.3);
        ring_rst_n = 1;
      end
      begin
        if (ready_edge >= 0) begin
          repeat (ready_edge) @(posedge ring_clk);
          ring_stall = 0;
        end
      end
      begin
        // From the negative edge after the second ring edge, until ring_in_ready is high after the release
        repeat (2) @(posedge ring_clk);
        do begin
          @(negedge ring_clk);
          if (ring_out_valid !== 1'b0) begin
            if (leaves == 0)
              first_leave = watched;
            leaves++;
          end
          watched++;
          if (ring_rst_n)
            release_wait++;
          if (release_wait > 16)
            stuck = 1;
        end while (!stuck && !(ring_rst_n && ring_in_ready === 1'b1));
      end
    join
    ring_stall = 0;
    if (stuck) begin
      fail($sformatf("%s: ring_in_ready still low 16 ring cycles after ring_rst_n rose", label));
      return;
    end
    for (int k = 0; k < FULL_STAGE_QUIET_RING; k++) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) begin
        if (leaves == 0)
          first_leave = watched;
        leaves++;
      end
      watched++;
    end
    if (leaves != 0)
      fail($sformatf("%s: ring_out_valid high in %0d of the %0d ring cycles watched from the internal reset, first in the %0dth, with no packet taken since the reset",
                     label, leaves, watched, first_leave + 1));
    ring_read(WEIGHTS, value);
    if (value != 0)
      fail($sformatf("%s: WEIGHTS read %03h after the reset", label, value));
    $display("%s: ring_in_ready high %0d ring cycles after ring_rst_n rose, ring_out_valid high in %0d of the %0d ring cycles watched, WEIGHTS read %03h",
             label, release_wait, leaves, watched, value);
  endtask

  task automatic run_arbitration();
    section("Counters after the core reset");
    check_counters("after reset");

    // At weights of 0 the winner alternates, so each member of a pair wins one of three cases
    section("Merges of two requesters in one row of every macro");
    set_weights(4'd0, 4'd0, 4'd0);
    for (int macro = 0; macro < 16; macro++)
      for (int pair = 0; pair < 3; pair++)
        for (int index = 0; index < 5; index++)
          merge_case(macro, pair, index >= 3, index);
    check_counters("after the merges");

    section("Weighted turns at weights 0, 0 and 2");
    set_weights(4'd0, 4'd0, 4'd2);
    for (int macro = 0; macro < 16; macro++)
      for (int port = 0; port < 2; port++)
        arbitration_session(macro, port, 0);
    check_counters("after weights 0, 0 and 2");

    section("Weighted turns at weights 1, 1 and 13");
    set_weights(4'd1, 4'd1, 4'd13);
    for (int macro = 0; macro < 16; macro++)
      for (int port = 0; port < 2; port++)
        arbitration_session(macro, port, 1);
    check_counters("after weights 1, 1 and 13");

    // Six macros, three writes each, at offsets spread over the 17 cycles of a store and a ret1 turn
    section("weights_write_during_turn: WEIGHTS falls from 0, 0 and 15 to 0 while the store holds a turn");
    for (int i = 0; i < 18; i++)
      weights_write_during_turn(3 * (i / 3), (6 * i) % 17);
    $display("weights_write_during_turn: %0d of %0d writes cut a store turn short", turn_mid_writes, turn_writes);
    if (turn_mid_writes < TURN_MID_MINIMUM)
      fail($sformatf("weights_write_during_turn: %0d writes cut a store turn short, at least %0d needed", turn_mid_writes,
                     TURN_MID_MINIMUM));
    check_counters("after weights_write_during_turn");

    read_sweep(0, 56);
  endtask

  // MAIN
  string test_name = "copy_workload";
  int    seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e37_79b9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;

    // Both domains come out of reset at unrelated times
    #61300;
    ring_rst_n = 1;
    #(clock_period * 9.6);
    rst_n = 1;
    step(40);

    case (test_name)
      "copy_workload": run_copy_workload();
      "copy_cases":    run_copy_cases();
      "reads":         run_reads();
      "stores":        run_stores();
      "mixed_zero":    run_mixed(0);
      "mixed_max":     run_mixed(1);
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "ring":          run_ring();
      "arbitration":   run_arbitration();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    traffic_on = 0;
    wait_idle();
    step(20);
    $display("%s: %0d ret0 and %0d ret1 sectors, %0d store beats, %0d read words, %0d cycles",
             test_name, u_model.item_accept[0].size(), u_model.item_accept[1].size(),
             u_model.item_accept[2].size(), u_model.read_words_returned, u_model.cycle);
    if (u_model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in %s", u_model.errors, test_name);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Stop early once the log has more than enough to diagnose
  always @(posedge clk)
    if (u_model.errors > 60) begin
      $display("BENCH FAIL");
      $error("too many failed checks");
      $finish;
    end

endmodule
