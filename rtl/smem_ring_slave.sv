// Register-ring slave with the weight and conflict-counter crossings.
module smem_ring_slave (
  input         ring_clk,
  input         ring_reset,
  input         clk,
  input         core_reset,
  input         scan_en,
  input         ring_in_valid,
  output        ring_in_ready,
  input  [47:0] ring_in_packet,
  input  [4:0]  ring_in_node,
  output        ring_out_valid,
  input         ring_out_ready,
  output [47:0] ring_out_packet,
  output [11:0] weights,
  input  [95:0] counters
);

  localparam logic [7:0] ADDRESS_WEIGHTS = 8'h00;
  localparam logic [7:0] ADDRESS_CONFLICTS_RET0 = 8'h01;
  localparam logic [7:0] ADDRESS_CONFLICTS_RET1 = 8'h02;
  localparam logic [7:0] ADDRESS_CONFLICTS_STORE = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [5:0] SNAPSHOT_WAIT_CYCLES = 6'd40;  // four ring periods

  // RING DOMAIN
  logic        ready_q;
  logic        in_transfer;
  logic        main_valid;
  logic        main_free;
  logic        main_load;
  logic        main_clk;
  logic [47:0] main_packet;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [47:0] skid_packet;
  logic [4:0]  in_node;
  logic [1:0]  in_kind;
  logic [7:0]  in_address;
  logic [31:0] in_data;
  logic        request_here;
  logic        request_write;
  logic        address_known;
  logic [31:0] read_value;
  logic        response_error;
  logic [31:0] response_data;
  logic [47:0] response_packet;
  logic [47:0] stage_packet;
  logic        weights_write;
  logic        weights_register_clk;
  logic [11:0] weights_register;       // WEIGHTS
  logic [1:0]  weights_wait;
  logic        weights_start;
  logic        weights_request;
  logic        weights_ack_sync;
  logic        weights_skip_sync;
  logic        weights_answer;         // the core acknowledged, with or without capture
  logic        weights_hold_clk;
  logic [11:0] weights_hold;
  logic        weights_hold_current;   // hold carries the present WEIGHTS value
  logic        weights_taken;          // STATUS[1]
  logic        snapshot_request_sync;
  logic        snapshot_ack;
  logic [1:0]  snapshot_settle;        // request synchroniser refilled after a ring reset
  logic        snapshot_stale;         // request not yet seen low since the ring reset
  logic        snapshot_capture;
  logic        snapshot_clk;
  logic [95:0] snapshot;
  logic        snapshot_arrived;       // STATUS[0]
  logic [95:0] snapshot_visible;
  logic [31:0] conflicts_ret0;
  logic [31:0] conflicts_ret1;
  logic [31:0] conflicts_store;

  // CORE DOMAIN
  logic        weights_request_sync;
  logic        weights_ack;
  logic        weights_skip;
  logic [1:0]  weights_settle;         // request synchroniser refilled after a core reset
  logic        weights_stale;          // request not yet seen low since the core reset
  logic        weights_capture;
  logic        weights_core_clk;
  logic [11:0] weights_core;
  logic [5:0]  snapshot_wait_count;
  logic        snapshot_wait_done;
  logic        snapshot_start;
  logic        snapshot_request;
  logic        snapshot_ack_sync;
  logic        snapshot_hold_clk;
  logic [95:0] snapshot_hold;

  // REQUEST DECODE
  assign in_node = ring_in_packet[47:43];
  assign in_kind = ring_in_packet[42:41];
  assign in_address = ring_in_packet[39:32];
  assign in_data = ring_in_packet[31:0];
  assign request_here = (in_node == ring_in_node) & !in_kind[1];
  assign request_write = in_kind[0];

  // Conflict counters read 0 until a snapshot has arrived, because the snapshot register has no reset.
  assign snapshot_visible = snapshot & {96{snapshot_arrived}};
  assign conflicts_ret0 = snapshot_visible[31:0];
  assign conflicts_ret1 = snapshot_visible[63:32];
  assign conflicts_store = snapshot_visible[95:64];

  always_comb begin
    address_known = 1'b1;
    read_value = '0;
    case (in_address)
      ADDRESS_WEIGHTS: begin
        read_value[11:0] = weights_register;
      end
      ADDRESS_CONFLICTS_RET0: begin
        read_value = conflicts_ret0;
      end
      ADDRESS_CONFLICTS_RET1: begin
        read_value = conflicts_ret1;
      end
      ADDRESS_CONFLICTS_STORE: begin
        read_value = conflicts_store;
      end
      ADDRESS_STATUS: begin
        read_value[1:0] = {weights_taken, snapshot_arrived};
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // RESPONSE
  always_comb begin
    if (request_write) begin
      response_error = in_address != ADDRESS_WEIGHTS;
      response_data = in_data;
    end else begin
      response_error = !address_known;
      response_data = read_value;
    end
    if (response_error) begin
      response_data = '0;
    end
  end

  assign response_packet = {in_node, 1'b1, request_write, response_error, in_address, response_data};
  assign stage_packet = request_here ? response_packet : ring_in_packet;

  // RING STAGE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign ring_in_ready = ready_q & !skid_valid & !ring_reset;
  assign ring_out_valid = main_valid & !ring_reset;
  assign in_transfer = ring_in_valid & ring_in_ready;
  assign main_free = !main_valid | ring_out_ready;
  assign main_load = main_free & (skid_valid | in_transfer);
  assign skid_load = !main_free & in_transfer;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | in_transfer;
      skid_valid <= 1'b0;
    end else if (in_transfer) begin
      skid_valid <= 1'b1;
    end
  end

  smem_clock_gate u_main_gate (
    .clk         (ring_clk),
    .enable      (main_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_packet <= skid_valid ? skid_packet : stage_packet;
  end

  smem_clock_gate u_skid_gate (
    .clk         (ring_clk),
    .enable      (skid_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_packet <= stage_packet;
  end

  assign ring_out_packet = main_packet;

  // WEIGHTS REGISTER
  assign weights_write = in_transfer & request_here & request_write & (in_address == ADDRESS_WEIGHTS);

  smem_clock_gate u_weights_register_gate (
    .clk         (ring_clk),
    .enable      (weights_write),
    .reset       (ring_reset),
    .test_enable (scan_en),
    .gated_clk   (weights_register_clk)
  );

  always_ff @(posedge weights_register_clk) begin
    if (ring_reset) begin
      weights_register <= '0;
    end else begin
      weights_register <= in_data[11:0];
    end
  end

  // WEIGHTS CROSSING, RING SIDE
  // The exchange repeats for ever. The core answers each request with one of two acknowledges:
  // weights_ack when it captured the hold register, weights_skip when it did not, because it found
  // the request high on leaving reset. Only weights_ack can set STATUS[1]. After a ring reset and
  // after every fall of the request, the request stays low for two cycles, because until then the
  // synchronised acknowledges can still show the core before it saw the fall (a core reset drops
  // them and may raise one again).
  smem_sync u_weights_ack_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (weights_ack),
    .q     (weights_ack_sync)
  );

  smem_sync u_weights_skip_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (weights_skip),
    .q     (weights_skip_sync)
  );

  assign weights_answer = weights_ack_sync | weights_skip_sync;
  assign weights_start = !ring_reset & weights_wait[1] & !weights_request & !weights_answer;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      weights_wait <= 2'b00;
      weights_request <= 1'b0;
    end else if (weights_start) begin
      weights_request <= 1'b1;
    end else if (weights_request & weights_answer) begin
      weights_wait <= 2'b00;
      weights_request <= 1'b0;
    end else begin
      weights_wait <= {weights_wait[0], 1'b1};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      weights_hold_current <= 1'b0;
      weights_taken <= 1'b0;
    end else if (weights_write) begin
      weights_hold_current <= 1'b0;
      weights_taken <= 1'b0;
    end else begin
      if (weights_start) begin
        weights_hold_current <= 1'b1;
      end
      if (weights_request & weights_ack_sync & weights_hold_current) begin
        weights_taken <= 1'b1;
      end
    end
  end

  // The hold register keeps its value through a ring reset, because the core may be capturing it
  // at that moment, so its gate leaves the reset out.
  smem_clock_gate u_weights_hold_gate (
    .clk         (ring_clk),
    .enable      (weights_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (weights_hold_clk)
  );

  always_ff @(posedge weights_hold_clk) begin
    weights_hold <= weights_register;
  end

  // WEIGHTS CROSSING, CORE SIDE
  // A request that is high when the core leaves reset was raised before or during the reset, and
  // its hold register may carry a value that WEIGHTS no longer holds. The core answers it with
  // weights_skip and no capture, and captures only a request that rises after it has seen the
  // request low. The synchroniser shows the request two edges after the reset ends, so the first
  // low is believed from then on.
  smem_sync u_weights_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (weights_request),
    .q     (weights_request_sync)
  );

  assign weights_capture = weights_request_sync & !weights_stale & !weights_ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      weights_settle <= 2'b00;
      weights_stale <= 1'b1;
      weights_ack <= 1'b0;
      weights_skip <= 1'b0;
    end else begin
      weights_settle <= {weights_settle[0], 1'b1};
      if (!weights_request_sync) begin
        weights_ack <= 1'b0;
        weights_skip <= 1'b0;
        if (weights_settle[1]) begin
          weights_stale <= 1'b0;
        end
      end else if (weights_stale) begin
        weights_skip <= 1'b1;
      end else begin
        weights_ack <= 1'b1;
      end
    end
  end

  smem_clock_gate u_weights_core_gate (
    .clk         (clk),
    .enable      (weights_capture),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (weights_core_clk)
  );

  always_ff @(posedge weights_core_clk) begin
    if (core_reset) begin
      weights_core <= '0;
    end else begin
      weights_core <= weights_hold;
    end
  end

  assign weights = weights_core;

  // SNAPSHOT CROSSING, CORE SIDE
  // After a core reset, and after every fall of the request, the request stays low for four ring
  // periods and until the synchronised acknowledge is low. The ring has then seen the fall, so the
  // hold register never reloads while the ring may still capture it.
  smem_sync u_snapshot_ack_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_wait_done = snapshot_wait_count == SNAPSHOT_WAIT_CYCLES;
  assign snapshot_start = !core_reset & snapshot_wait_done & !snapshot_request & !snapshot_ack_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snapshot_wait_count <= '0;
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request & snapshot_ack_sync) begin
      snapshot_wait_count <= '0;
      snapshot_request <= 1'b0;
    end else if (!snapshot_wait_done) begin
      snapshot_wait_count <= snapshot_wait_count + 6'd1;
    end
  end

  // The hold register keeps its value through a core reset, because the ring may be capturing it
  // at that moment, so its gate leaves the reset out.
  smem_clock_gate u_snapshot_hold_gate (
    .clk         (clk),
    .enable      (snapshot_start),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (snapshot_hold_clk)
  );

  always_ff @(posedge snapshot_hold_clk) begin
    snapshot_hold <= counters;
  end

  // SNAPSHOT CROSSING, RING SIDE
  smem_sync u_snapshot_request_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // A request that is high when the ring leaves reset was raised before or during the reset, so its
  // hold register is older than the release. The ring acknowledges it without capture, and captures
  // only a request that rises after it has seen the request low, which the synchroniser shows two
  // edges after the reset ends. STATUS[0] therefore sets only at a snapshot taken after the release.
  assign snapshot_capture = snapshot_request_sync & !snapshot_stale & !snapshot_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_settle <= 2'b00;
      snapshot_stale <= 1'b1;
      snapshot_ack <= 1'b0;
      snapshot_arrived <= 1'b0;
    end else begin
      snapshot_settle <= {snapshot_settle[0], 1'b1};
      snapshot_ack <= snapshot_request_sync;
      if (!snapshot_request_sync & snapshot_settle[1]) begin
        snapshot_stale <= 1'b0;
      end
      if (snapshot_capture) begin
        snapshot_arrived <= 1'b1;
      end
    end
  end

  // The capture register has no reset, and opening its gate during a ring reset would sample the
  // core's hold register while it may change, so the gate leaves the reset out.
  smem_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_hold;
  end

endmodule
