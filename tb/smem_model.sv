module smem_model (
  input logic               clk,
  input logic               rst_n,
  input logic               ring_clk,
  input logic               ring_rst_n,
  input logic [1:0]         ret_valid,
  input logic [1:0]         ret_ready,
  input logic [1:0][1023:0] ret_data,
  input logic [1:0][31:0]   ret_mask,
  input logic [1:0][6:0]    ret_row,
  input logic [1:0][1:0]    ret_swizzle,
  input logic [1:0][7:0]    ret_tag,
  input logic [1:0]         cpl_valid,
  input logic [1:0][7:0]    cpl_tag,
  input logic               st_valid,
  input logic               st_ready,
  input logic [7:0]         st_lane_en,
  input logic [95:0]        st_addr,
  input logic [255:0]       st_data,
  input logic               st_done,
  input logic [15:0]        rd_en,
  input logic [111:0]       rd_row,
  input logic               rd_ready,
  input logic [1023:0]      rd_data,
  input logic [15:0]        rd_valid,
  input logic               ring_in_valid,
  input logic               ring_in_ready,
  input logic [47:0]        ring_in_packet,
  input logic [4:0]         ring_in_node,
  input logic               ring_out_valid,
  input logic               ring_out_ready,
  input logic [47:0]        ring_out_packet
);

  // SPECIFICATION NUMBERS
  localparam int WORDS = 4096;
  localparam int READ_LATENCY = 3;
  localparam int READ_LATENCY_LIMIT = 5;
  localparam int VISIBLE_BEFORE_DONE = 2;    // a read sent in cycle D-2 or later sees a write completed in cycle D
  localparam int COPY_LATENCY = 5;
  localparam int STORE_DONE_LATENCY = 4;
  localparam int REFILL_CYCLES = 3;          // from one completion at the pins to the next item's first request, with margin
  localparam int RESET_SETTLE = 4;           // samples after a reset pin falls by which every ready is low
  localparam int RELEASE_HOLD = 4;           // samples after a reset pin rises in which every ready stays low
  localparam int RELEASE_LIMIT = 16;         // samples after a reset pin rises by which some ready is high
  localparam int RING_FLIGHT_LIMIT = 2;
  localparam int READ_LOST_LIMIT = 20;
  localparam int RING_WAIT_LIMIT = 200;      // ring cycles from acceptance to the packet leaving
  localparam int ERROR_PRINT_LIMIT = 40;

  localparam int NONE = -1;
  localparam int DROPPED = -2;

  localparam int SOURCE_RET0 = 0;
  localparam int SOURCE_RET1 = 1;
  localparam int SOURCE_STORE = 2;

  // ERRORS AND TIME
  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic string source_name(int source);
    case (source)
      SOURCE_RET0: return "ret0";
      SOURCE_RET1: return "ret1";
      default:     return "store";
    endcase
  endfunction

  // ITEMS (sectors of each port, store beats)
  // Arrays of queues are sized to a power of two because Verilator 5.046 applies push_back to a
  // copy of an element of an array of any other size.
  int item_accept [4][$];
  int item_done [4][$];
  int sector_tag [2][$];
  int sector_bytes [2][$];
  int outstanding [4][$];
  int item_rows [4][$];                      // grants an item needs in its busiest macro
  int item_limit [4][$];                     // loss limit in force when the item was accepted
  int last_done [3] = '{NONE, NONE, NONE};
  int loss_limit [3] = '{32, 32, 32};        // cycles a requester may lose in a row, set from the weights
  int wait_reported [3] = '{NONE, NONE, NONE};

  int completion_cycle [$];                  // both ports, for the write rate
  int completion_bytes [$];

  function automatic int last_item(int source);
    return item_accept[source].size() - 1;
  endfunction

  function automatic int accept_of(int source, int item);
    return item_accept[source][item];
  endfunction

  function automatic int done_of(int source, int item);
    return item_done[source][item];
  endfunction

  function automatic int busy();
    int count = outstanding[0].size() + outstanding[1].size() + outstanding[2].size();
    for (int m = 0; m < 16; m++)
      count += read_sent[m].size();
    return count;
  endfunction

  // WORD STATES
  // Each word keeps the writes not yet known to be in it, in order for each source, and the set of
  // states it may be in: its value and how many writes of each source it has taken.
  typedef struct packed {
    logic            wild;                   // never written since the start, any value
    logic [31:0]     value;
    logic [2:0][7:0] applied;
  } word_state_t;

  logic [31:0] pending_value [4][WORDS][$];
  int          pending_item [4][WORDS][$];
  word_state_t word_states [WORDS][$];
  int          word_time [WORDS];
  bit          word_dirty [WORDS];
  int          dirty_words [$];

  word_state_t reach_result [$];
  int          reach_forced [3];

  initial begin
    word_state_t start;
    start.wild = 1;
    start.value = '0;
    start.applied = '0;
    for (int w = 0; w < WORDS; w++) begin
      word_states[w].push_back(start);
      word_time[w] = 0;
      word_dirty[w] = 0;
    end
  end

  function automatic void push_write(int source, int word, logic [31:0] value, int item);
    pending_value[source][word].push_back(value);
    pending_item[source][word].push_back(item);
    if (!word_dirty[word]) begin
      word_dirty[word] = 1;
      dirty_words.push_back(word);
    end
  endfunction

  function automatic void add_state(word_state_t state, bit observe, logic [31:0] seen);
    if (observe) begin
      if (!state.wild && state.value != seen)
        return;
      state.wild = 0;
      state.value = seen;
    end
    foreach (reach_result[i])
      if (reach_result[i] == state)
        return;
    reach_result.push_back(state);
  endfunction

  // Latest read time at which a write can first be seen
  function automatic int visible_latest(int source, int item, int t);
    int done = item_done[source][item];
    if (done >= 0 && done - VISIBLE_BEFORE_DONE < t)
      return done - VISIBLE_BEFORE_DONE;
    return t;
  endfunction

  // Two writes to one word never land at one edge, so the last writer must be visible after the
  // newest write of every other source that advanced.
  function automatic bit last_possible(int word, int t, int last, int n0, int n1, int n2, word_state_t from);
    int count [3];
    int latest;
    count[0] = n0;
    count[1] = n1;
    count[2] = n2;
    latest = visible_latest(last, pending_item[last][word][count[last] - 1], t);
    for (int s = 0; s < 3; s++) begin
      int item;
      int earliest;
      if (s == last || count[s] <= int'(from.applied[s]))
        continue;
      item = pending_item[s][word][count[s] - 1];
      earliest = item_accept[s][item] + 1;
      if (earliest < word_time[word] + 1)
        earliest = word_time[word] + 1;
      if (latest <= earliest)
        return 0;
    end
    return 1;
  endfunction

  // States a word may be in for a read sent in cycle t
  function automatic void reach(int word, int t, bit observe, logic [31:0] seen, bit take_all);
    int eligible [3];
    int budget;
    budget = t - word_time[word];
    reach_result.delete();
    for (int s = 0; s < 3; s++) begin
      eligible[s] = 0;
      reach_forced[s] = 0;
      for (int i = 0; i < pending_item[s][word].size(); i++) begin
        int item = pending_item[s][word][i];
        int done = item_done[s][item];
        if (take_all || item_accept[s][item] < t)
          eligible[s] = i + 1;
        if (done >= 0 && done - VISIBLE_BEFORE_DONE <= t)
          reach_forced[s] = i + 1;
      end
      if (reach_forced[s] > eligible[s])
        eligible[s] = reach_forced[s];
    end

    foreach (word_states[word][k]) begin
      word_state_t from = word_states[word][k];
      int low [3];
      for (int s = 0; s < 3; s++)
        low[s] = int'(from.applied[s]) > reach_forced[s] ? int'(from.applied[s]) : reach_forced[s];
      for (int n0 = low[0]; n0 <= eligible[0]; n0++)
        for (int n1 = low[1]; n1 <= eligible[1]; n1++)
          for (int n2 = low[2]; n2 <= eligible[2]; n2++) begin
            int count [3];
            int total;
            count[0] = n0;
            count[1] = n1;
            count[2] = n2;
            total = 0;
            for (int s = 0; s < 3; s++)
              total += count[s] - int'(from.applied[s]);
            if (total > budget)
              continue;
            if (total == 0) begin
              add_state(from, observe, seen);
              continue;
            end
            for (int last = 0; last < 3; last++) begin
              word_state_t next;
              if (count[last] <= int'(from.applied[last]))
                continue;
              if (!last_possible(word, t, last, n0, n1, n2, from))
                continue;
              next.wild = 0;
              next.value = pending_value[last][word][count[last] - 1];
              next.applied[0] = 8'(n0);
              next.applied[1] = 8'(n1);
              next.applied[2] = 8'(n2);
              add_state(next, observe, seen);
            end
          end
    end
  endfunction

  function automatic void commit(int word, int t);
    word_states[word] = reach_result;
    word_time[word] = t;
    for (int s = 0; s < 3; s++) begin
      int low = 255;
      foreach (word_states[word][k])
        if (int'(word_states[word][k].applied[s]) < low)
          low = int'(word_states[word][k].applied[s]);
      for (int i = 0; i < low; i++) begin
        void'(pending_value[s][word].pop_front());
        void'(pending_item[s][word].pop_front());
      end
      foreach (word_states[word][k])
        word_states[word][k].applied[s] = word_states[word][k].applied[s] - 8'(low);
    end
  endfunction

  function automatic void repair(int word, bit wild, logic [31:0] value);
    word_state_t state;
    state.wild = wild;
    state.value = value;
    for (int s = 0; s < 3; s++)
      state.applied[s] = 8'(reach_forced[s]);
    reach_result.delete();
    reach_result.push_back(state);
  endfunction

  function automatic string allowed_values(int word, int t);
    string text = "";
    reach(word, t, 0, '0, 0);
    foreach (reach_result[i])
      text = {text, reach_result[i].wild ? " any" : $sformatf(" %08h", reach_result[i].value)};
    return text;
  endfunction

  function automatic void observe_word(int word, int t, logic [31:0] seen, int macro);
    if (t < word_time[word])
      return;
    reach(word, t, 1, seen, 0);
    if (reach_result.size() == 0) begin
      fail($sformatf("read of word %03h (row %0d, bank %0d, macro %0d) sent in cycle %0d returned %08h; allowed:%s",
                     word, word >> 5, word & 31, macro, t, seen, allowed_values(word, t)));
      reach(word, t, 0, '0, 0);
      repair(word, 0, seen);
    end
    commit(word, t);
  endfunction

  function automatic void sweep(int t);
    int keep [$];
    foreach (dirty_words[i]) begin
      int word = dirty_words[i];
      bit empty;
      if (t > word_time[word]) begin
        reach(word, t, 0, '0, 0);
        if (reach_result.size() == 0) begin
          fail($sformatf("word %03h took more completed writes than cycles allow by cycle %0d", word, t));
          repair(word, 1, '0);
        end
        commit(word, t);
      end
      empty = 1;
      for (int s = 0; s < 3; s++)
        if (pending_item[s][word].size() != 0)
          empty = 0;
      if (empty)
        word_dirty[word] = 0;
      else
        keep.push_back(word);
    end
    dirty_words = keep;
  endfunction

  // ACCEPTED TRANSFERS
  function automatic void accept_sector(int port);
    int item = item_accept[port].size();
    logic [2:0] k;
    logic [31:0] mask = ret_mask[port];
    logic [6:0] row = ret_row[port];
    logic [1:0] swizzle = ret_swizzle[port];
    k = row[2:0] & {swizzle == 2'd3, swizzle >= 2'd2, swizzle >= 2'd1};
    item_accept[port].push_back(cycle);
    item_done[port].push_back(NONE);
    sector_tag[port].push_back(int'(ret_tag[port]));
    sector_bytes[port].push_back(4 * $countones(mask));
    item_rows[port].push_back(1);
    item_limit[port].push_back(loss_limit[port]);
    outstanding[port].push_back(item);
    for (int w = 0; w < 32; w++)
      if (mask[w]) begin
        logic [4:0] bank = 5'(w) ^ {k, 2'b00};
        push_write(port, int'({row, bank}), ret_data[port][32 * w +: 32], item);
      end
  endfunction

  function automatic void accept_beat();
    int item = item_accept[SOURCE_STORE].size();
    logic [6:0] rows [16][$];
    int busiest = 0;
    item_accept[SOURCE_STORE].push_back(cycle);
    item_done[SOURCE_STORE].push_back(NONE);
    outstanding[SOURCE_STORE].push_back(item);
    for (int lane = 0; lane < 8; lane++) begin
      bit overwritten = 0;
      if (!st_lane_en[lane])
        continue;
      for (int higher = lane + 1; higher < 8; higher++)
        if (st_lane_en[higher] && st_addr[12 * higher +: 12] == st_addr[12 * lane +: 12])
          overwritten = 1;
      if (!overwritten) begin
        logic [11:0] address = st_addr[12 * lane +: 12];
        bit known = 0;
        push_write(SOURCE_STORE, int'(address), st_data[32 * lane +: 32], item);
        foreach (rows[address[4:1]][i])
          if (rows[address[4:1]][i] == address[11:5])
            known = 1;
        if (!known)
          rows[address[4:1]].push_back(address[11:5]);
      end
    end
    for (int m = 0; m < 16; m++)
      if (rows[m].size() > busiest)
        busiest = rows[m].size();
    item_rows[SOURCE_STORE].push_back(busiest > 0 ? busiest : 1);
    item_limit[SOURCE_STORE].push_back(loss_limit[SOURCE_STORE]);
  endfunction

  function automatic void complete(int source, logic [7:0] tag);
    int item;
    if (outstanding[source].size() == 0) begin
      if (source == SOURCE_STORE)
        fail("st_done with no store beat in flight");
      else
        fail($sformatf("cpl%0d_valid (tag %02h) with no sector in flight", source, tag));
      return;
    end
    item = outstanding[source].pop_front();
    item_done[source][item] = cycle;
    last_done[source] = cycle;
    if (source != SOURCE_STORE) begin
      if (sector_tag[source][item] != int'(tag))
        fail($sformatf("cpl%0d_tag %02h, expected %02h of the sector accepted in cycle %0d (acceptance order)",
                       source, tag, sector_tag[source][item], item_accept[source][item]));
      completion_cycle.push_back(cycle);
      completion_bytes.push_back(sector_bytes[source][item]);
    end
  endfunction

  // READS
  int read_sent [16][$];
  int read_row_sent [16][$];
  int read_latency_min [16];
  int read_latency_max [16];
  int read_count [16];
  int read_words_returned = 0;
  logic [1023:0] previous_rd_data;

  initial
    for (int m = 0; m < 16; m++) begin
      read_latency_min[m] = 1 << 30;
      read_latency_max[m] = 0;
      read_count[m] = 0;
    end

  function automatic void return_read(int macro);
    int sent;
    int row;
    int latency;
    if (read_sent[macro].size() == 0) begin
      fail($sformatf("rd_valid[%0d] with no read in flight", macro));
      return;
    end
    sent = read_sent[macro].pop_front();
    row = read_row_sent[macro].pop_front();
    latency = cycle - sent;
    read_count[macro]++;
    if (latency < read_latency_min[macro])
      read_latency_min[macro] = latency;
    if (latency > read_latency_max[macro])
      read_latency_max[macro] = latency;
    if (latency != READ_LATENCY)
      fail($sformatf("read of macro %0d row %0d sent in cycle %0d returned after %0d cycles, specification %0d (limit %0d)",
                     macro, row, sent, latency, READ_LATENCY, READ_LATENCY_LIMIT));
    for (int half = 0; half < 2; half++)
      observe_word(row * 32 + macro * 2 + half, sent, rd_data[64 * macro + 32 * half +: 32], macro);
    read_words_returned += 2;
  endfunction

  // CORE RESET
  bit armed = 0;
  bit core_in_reset = 1;
  int core_reset_low = 0;
  int core_release = 0;
  int quiet_until = 0;
  int hold_check_from = NONE;
  int port_ready_cycle [4];                  // ret0, ret1, store, read: first ready cycle after a core reset
  int port_accept_cycle [4];

  function automatic void collapse();
    for (int s = 0; s < 3; s++) begin
      foreach (outstanding[s][i])
        item_done[s][outstanding[s][i]] = DROPPED;
      outstanding[s].delete();
      wait_reported[s] = NONE;
      last_done[s] = NONE;
    end
    for (int m = 0; m < 16; m++) begin
      read_sent[m].delete();
      read_row_sent[m].delete();
    end
    foreach (dirty_words[i]) begin
      int word = dirty_words[i];
      word_state_t kept [$];
      reach(word, cycle, 0, '0, 1);
      foreach (reach_result[k]) begin
        word_state_t state = reach_result[k];
        bit seen_before = 0;
        state.applied = '0;
        foreach (kept[j])
          if (kept[j] == state)
            seen_before = 1;
        if (!seen_before)
          kept.push_back(state);
      end
      word_states[word] = kept;
      word_time[word] = cycle;
      for (int s = 0; s < 3; s++) begin
        pending_value[s][word].delete();
        pending_item[s][word].delete();
      end
      word_dirty[word] = 0;
    end
    dirty_words.delete();
  endfunction

  function automatic void core_sample();
    bit any_ready;
    bit [3:0] ready;
    bit [3:0] transfer;
    ready = {rd_ready, st_ready, ret_ready[1], ret_ready[0]};
    transfer = {|(rd_en & {16{rd_ready}}), st_valid & st_ready, ret_valid[1] & ret_ready[1], ret_valid[0] & ret_ready[0]};
    any_ready = |ready;

    if (!armed) begin
      core_reset_low = rst_n ? 0 : core_reset_low + 1;
      if (core_reset_low >= RESET_SETTLE) begin
        armed = 1;
        core_in_reset = 1;
        for (int p = 0; p < 4; p++) begin
          port_ready_cycle[p] = NONE;
          port_accept_cycle[p] = NONE;
        end
      end
      previous_rd_data = rd_data;
      return;
    end

    // RESET
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_low = 0;
        for (int r = 0; r < 3; r++)
          counter_resets[r] = 1;
        for (int p = 0; p < 4; p++) begin
          port_ready_cycle[p] = NONE;
          port_accept_cycle[p] = NONE;
        end
      end
      core_reset_low++;
      core_release = 0;
    end else if (core_in_reset) begin
      core_release++;
      if (any_ready && core_release > RELEASE_HOLD) begin
        collapse();
        core_in_reset = 0;
        quiet_until = cycle + 4;
        if (hold_check_from == NONE)
          hold_check_from = cycle + 1;
      end else if (core_release == RELEASE_LIMIT) begin
        fail($sformatf("no ready rose within %0d cycles after rst_n rose", RELEASE_LIMIT));
      end
    end

    if (core_in_reset && rst_n && core_release <= RELEASE_HOLD && any_ready)
      fail($sformatf("ready high %0d cycles after rst_n rose, before the internal reset can have released", core_release));
    if (!core_in_reset && cycle >= quiet_until && !rd_ready)
      fail("rd_ready low outside a core reset");

    if (core_in_reset && core_reset_low >= RESET_SETTLE) begin
      if (any_ready)
        fail($sformatf("ready high during a core reset (ret0 %b ret1 %b st %b rd %b)", ready[0], ready[1], ready[2], ready[3]));
      if (cpl_valid != 0 || st_done || rd_valid != 0)
        fail($sformatf("output pulse during a core reset (cpl_valid %b st_done %b rd_valid %04h)", cpl_valid, st_done, rd_valid));
    end

    if (!core_in_reset && rst_n)
      for (int p = 0; p < 4; p++) begin
        if (port_ready_cycle[p] == NONE && ready[p])
          port_ready_cycle[p] = cycle;
        if (port_accept_cycle[p] == NONE && transfer[p])
          port_accept_cycle[p] = cycle;
      end

    // COMPLETIONS
    for (int p = 0; p < 2; p++)
      if (cpl_valid[p])
        complete(p, cpl_tag[p]);
    if (st_done)
      complete(SOURCE_STORE, '0);

    // READ DATA
    for (int m = 0; m < 16; m++)
      if (rd_valid[m])
        return_read(m);
    // A read due in the first cycle of a core reset may still load its row with rd_valid low. The pins
    // don't show which cycle that is, so the settling samples after rst_n falls are exempt.
    if (hold_check_from != NONE && cycle >= hold_check_from && !(core_in_reset && core_reset_low <= RESET_SETTLE))
      for (int m = 0; m < 16; m++)
        if (!rd_valid[m] && rd_data[64 * m +: 64] != previous_rd_data[64 * m +: 64])
          fail($sformatf("rd_data of macro %0d changed from %016h to %016h without rd_valid",
                         m, previous_rd_data[64 * m +: 64], rd_data[64 * m +: 64]));
    previous_rd_data = rd_data;

    // TRANSFERS
    for (int p = 0; p < 2; p++)
      if (ret_valid[p] && ret_ready[p]) begin
        if (item_accept[p].size() != 0 && item_accept[p][item_accept[p].size() - 1] == cycle - 1)
          fail($sformatf("ret%0d took sectors in two consecutive cycles", p));
        accept_sector(p);
      end
    if (st_valid && st_ready)
      accept_beat();
    for (int m = 0; m < 16; m++)
      if (rd_en[m] && rd_ready) begin
        read_sent[m].push_back(cycle);
        read_row_sent[m].push_back(int'(rd_row[7 * m +: 7]));
      end

    // BOUNDED WAITS
    // Each grant comes after at most loss_limit lost cycles; an item starts asking when it is
    // accepted or when the one before it completes, whichever is later.
    for (int s = 0; s < 3; s++)
      if (!core_in_reset && outstanding[s].size() != 0) begin
        int item = outstanding[s][0];
        int start = item_accept[s][item] + (s == SOURCE_STORE ? STORE_DONE_LATENCY : COPY_LATENCY);
        int deadline;
        if (last_done[s] != NONE && last_done[s] + REFILL_CYCLES > start)
          start = last_done[s] + REFILL_CYCLES;
        deadline = start + item_rows[s][item] * (item_limit[s][item] + 1) - 1;
        if (cycle > deadline && wait_reported[s] != item) begin
          fail($sformatf("%s item accepted in cycle %0d not complete by cycle %0d (%0d grants, at most %0d lost cycles each)",
                         source_name(s), item_accept[s][item], deadline, item_rows[s][item], item_limit[s][item]));
          wait_reported[s] = item;
        end
      end
    for (int m = 0; m < 16; m++)
      if (!core_in_reset && read_sent[m].size() != 0 && cycle - read_sent[m][0] > READ_LOST_LIMIT) begin
        fail($sformatf("read of macro %0d sent in cycle %0d never returned", m, read_sent[m][0]));
        void'(read_sent[m].pop_front());
        void'(read_row_sent[m].pop_front());
      end

    if (cycle % 16 == 0)
      sweep(cycle - 8);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    core_sample();

  // RING
  typedef struct packed {
    logic [47:0] expected;
    logic [47:0] care;
    logic [1:0]  counter;                    // 1 to 3 for a read of a conflict counter
    logic        written;                    // acknowledge of a WEIGHTS write
    int          seq;
    int          accepted;
  } ring_expect_t;

  ring_expect_t ring_flight [$];
  logic [47:0]  ring_result [int];
  bit           ring_dropped [int];
  int           ring_accepted = 0;
  logic [11:0]  weights_model = '0;
  logic [31:0]  counter_last [3];
  bit           counter_seen [3] = '{0, 0, 0};
  int           counter_resets [3] = '{0, 0, 0};
  bit           ring_armed = 0;
  bit           ring_in_reset = 1;
  int           ring_reset_low = 0;
  int           ring_release = 0;
  bit           ring_hold = 0;
  logic [47:0]  ring_held_packet;
  int           ring_wait_reported = NONE;
  int           ring_ready_cycle = NONE;     // first ring_in_ready cycle after a ring reset
  int           ring_accept_cycle = NONE;
  int           ring_stall_cycle = NONE;     // last ring cycle with ring_out held by ring_out_ready

  function automatic void ring_accept(logic [47:0] packet);
    ring_expect_t entry;
    logic [4:0] node = packet[47:43];
    logic [1:0] kind = packet[42:41];
    logic [7:0] address = packet[39:32];
    logic [31:0] data = packet[31:0];
    entry.expected = packet;
    entry.care = '1;
    entry.counter = 0;
    entry.written = 0;
    entry.seq = ring_accepted;
    entry.accepted = ring_cycle;
    ring_accepted++;
    if (node == ring_in_node && kind <= 2'd1) begin
      entry.expected[42:41] = kind == 2'd0 ? 2'd2 : 2'd3;
      entry.expected[40] = 1'b0;
      if (kind == 2'd0) begin
        case (address)
          8'h00: entry.expected[31:0] = {20'b0, weights_model};
          8'h01, 8'h02, 8'h03: begin
            entry.care[31:0] = '0;
            entry.counter = address[1:0];
          end
          8'h04: begin
            entry.expected[31:0] = '0;
            entry.care[1:0] = '0;
          end
          default: begin
            entry.expected[40] = 1'b1;
            entry.expected[31:0] = '0;
          end
        endcase
      end else begin
        case (address)
          8'h00: begin
            weights_model = data[11:0];
            entry.written = 1;
          end
          default: begin
            entry.expected[40] = 1'b1;
            entry.care[31:0] = '0;
          end
        endcase
      end
    end
    ring_flight.push_back(entry);
  endfunction

  function automatic void ring_leave(logic [47:0] packet);
    ring_expect_t entry;
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring_out packet %012h with no packet in flight", packet));
      return;
    end
    entry = ring_flight.pop_front();
    if (ring_stall_cycle < entry.accepted && ring_cycle != entry.accepted + 1)
      fail($sformatf("ring packet accepted in ring cycle %0d left in ring cycle %0d without back-pressure (one hop expected)",
                     entry.accepted, ring_cycle));
    // The acknowledge may carry the data as sent or as held in the 12-bit register
    if (entry.written && packet[31:0] == {20'b0, entry.expected[11:0]})
      entry.care[31:12] = '0;
    if (((packet ^ entry.expected) & entry.care) != 0)
      fail($sformatf("ring_out packet %012h, expected %012h (care %012h) for the packet accepted in ring cycle %0d",
                     packet, entry.expected, entry.care, entry.accepted));
    // A snapshot may fall once for each core reset, whenever the first one after it arrives
    if (entry.counter != 0) begin
      int r = int'(entry.counter) - 1;
      if (counter_seen[r] && packet[31:0] < counter_last[r]) begin
        if (counter_resets[r] == 0)
          fail($sformatf("conflict counter %0d fell from %0d to %0d without a core reset", r, counter_last[r], packet[31:0]));
        else
          counter_resets[r]--;
      end
      counter_last[r] = packet[31:0];
      counter_seen[r] = 1;
    end
    ring_result[entry.seq] = packet;
  endfunction

  function automatic void ring_sample();
    if (!ring_armed) begin
      ring_reset_low = ring_rst_n ? 0 : ring_reset_low + 1;
      if (ring_reset_low >= RESET_SETTLE) begin
        ring_armed = 1;
        ring_in_reset = 1;
      end
      return;
    end

    // RESET
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_reset_low = 0;
        ring_ready_cycle = NONE;
        ring_accept_cycle = NONE;
      end
      ring_reset_low++;
      ring_release = 0;
      weights_model = '0;
      // The counters read 0 until the first snapshot after the reset arrives
      counter_seen = '{0, 0, 0};
    end else if (ring_in_reset) begin
      ring_release++;
      if (ring_in_ready && ring_release <= RELEASE_HOLD)
        fail($sformatf("ring_in_ready high %0d ring cycles after ring_rst_n rose, before the internal reset can have released",
                       ring_release));
      if (ring_in_ready) begin
        foreach (ring_flight[i])
          ring_dropped[ring_flight[i].seq] = 1;
        ring_flight.delete();
        ring_in_reset = 0;
        ring_hold = 0;
        ring_ready_cycle = ring_cycle;
      end else if (ring_release == RELEASE_LIMIT) begin
        fail($sformatf("ring_in_ready did not rise within %0d ring cycles after ring_rst_n rose", RELEASE_LIMIT));
      end
    end

    if (ring_in_reset && ring_reset_low >= RESET_SETTLE) begin
      if (ring_in_ready)
        fail("ring_in_ready high during a ring reset");
      if (ring_out_valid)
        fail("ring_out_valid high during a ring reset");
    end

    // BACK-PRESSURE
    if (ring_hold && !ring_in_reset && (!ring_out_valid || ring_out_packet != ring_held_packet))
      fail($sformatf("ring_out changed while stalled by ring_out_ready (held %012h, now valid %b packet %012h)",
                     ring_held_packet, ring_out_valid, ring_out_packet));
    ring_hold = ring_out_valid && !ring_out_ready && ring_rst_n;
    ring_held_packet = ring_out_packet;
    if (ring_out_valid && !ring_out_ready)
      ring_stall_cycle = ring_cycle;

    // TRANSFERS
    if (ring_out_valid && ring_out_ready)
      ring_leave(ring_out_packet);
    if (ring_in_valid && ring_in_ready) begin
      if (ring_accept_cycle == NONE && !ring_in_reset && ring_rst_n)
        ring_accept_cycle = ring_cycle;
      ring_accept(ring_in_packet);
    end
    if (ring_flight.size() > RING_FLIGHT_LIMIT)
      fail($sformatf("%0d packets waiting in the ring stage, at most %0d", ring_flight.size(), RING_FLIGHT_LIMIT));

    if (ring_flight.size() != 0 && ring_cycle - ring_flight[0].accepted > RING_WAIT_LIMIT
        && ring_wait_reported != ring_flight[0].seq) begin
      fail($sformatf("ring packet accepted in ring cycle %0d has not left after %0d ring cycles",
                     ring_flight[0].accepted, RING_WAIT_LIMIT));
      ring_wait_reported = ring_flight[0].seq;
    end
  endfunction

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk)
    ring_sample();

endmodule
