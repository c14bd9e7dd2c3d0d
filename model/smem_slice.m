const
  REPLAY_DEPTH : 2;
  LANES : 2;
  WEIGHT_MAX : 1;                      -- weight field of one bit
  TAGS : 3;                            -- transfers a port or the store can have outstanding

  WEIGHT_WRITES : false;               -- the ring may rewrite WEIGHTS between cycles

  -- Deliberate faults, used by make model-faults
  BUG_MERGE : false;                   -- merge checks overlap against the winner only
  BUG_WEIGHT : false;                  -- w grants a turn, so a weight of 0 never wins
  BUG_TURN : false;                    -- a turn ends only when its wins equal w+1

type
  slice_t : 0..1;                      -- slice 0 takes phase 0, slice 1 phase 1
  half_t : scalarset(2);
  row_t : scalarset(2);
  port_t : 0..1;
  requester_t : 0..2;                  -- ret0, ret1, store
  lane_t : 0..LANES - 1;
  tag_t : 0..TAGS - 1;                 -- counted from the oldest transfer outstanding
  count_t : 0..TAGS;
  depth_t : 0..REPLAY_DEPTH;
  phase_t : 0..1;
  weight_t : 0..WEIGHT_MAX;
  used_t : 0..WEIGHT_MAX;
  denial_t : 0..2 * WEIGHT_MAX + 2;

  address_t : record
    slice : slice_t;
    half : half_t;
    row : row_t;
  end;

  lane_message_t : record
    enable : boolean;
    address : address_t;
  end;

  beat_t : array[lane_t] of lane_message_t;

  hold_register_t : record
    pending : array[half_t] of boolean;
    row : row_t;
    tag : tag_t;                       -- identity of the data held
  end;

  lane_request_t : record
    pending : boolean;
    half : half_t;
    row : row_t;
  end;

  slice_state_t : record
    hold : array[port_t] of hold_register_t;
    lane : array[lane_t] of lane_request_t;
    beat : tag_t;                      -- identity of the store data
    ptr : requester_t;
    used : used_t;
  end;

  return_port_t : record
    input_valid : boolean;
    input_phase : phase_t;
    input_tag : tag_t;
    even_tag : tag_t;                  -- staging register of slice 0
    odd_tag : tag_t;                   -- staging register of slice 1
    staging_full : boolean;
    hold_valid : boolean;
    hold_tag : tag_t;
    drawn : boolean;                   -- the held sector's mask and row are chosen
    ready : boolean;
    outstanding : count_t;             -- load-store unit
  end;

  store_port_t : record
    queued : depth_t;
    active_valid : boolean;
    active_tag : tag_t;
    drawn : boolean;                   -- the active beat's lanes are chosen
    ready : boolean;
    outstanding : count_t;             -- load-store unit
  end;

var
  weight : array[requester_t] of weight_t;
  draining : boolean;

  port : array[port_t] of return_port_t;
  store : store_port_t;
  slice : array[slice_t] of slice_state_t;

-- FUNCTIONS

function same_address(a : address_t; b : address_t) : boolean;
begin
  return a.slice = b.slice & a.half = b.half & a.row = b.row;
end;

-- Higher lane wins on one word
function lane_wins(beat : beat_t; l : lane_t) : boolean;
begin
  if !beat[l].enable then
    return false;
  end;
  for k : lane_t do
    if k > l & beat[k].enable then
      if same_address(beat[k].address, beat[l].address) then
        return false;
      end;
    end;
  end;
  return true;
end;

function port_pending(s : slice_t; p : port_t) : boolean;
begin
  for h : half_t do
    if slice[s].hold[p].pending[h] then
      return true;
    end;
  end;
  return false;
end;

function store_pending(s : slice_t) : boolean;
begin
  for l : lane_t do
    if slice[s].lane[l].pending then
      return true;
    end;
  end;
  return false;
end;

function has_request(s : slice_t; r : requester_t) : boolean;
begin
  if r < 2 then
    return port_pending(s, r);
  end;
  return store_pending(s);
end;

-- Store row from its lowest pending lane
function request_row(s : slice_t; r : requester_t) : row_t;
begin
  if r < 2 then
    return slice[s].hold[r].row;
  end;
  for l : lane_t do
    if slice[s].lane[l].pending then
      return slice[s].lane[l].row;
    end;
  end;
  error "request_row without a request";
end;

function requests_half(s : slice_t; r : requester_t; h : half_t) : boolean;
var row : row_t;
begin
  if r < 2 then
    return slice[s].hold[r].pending[h];
  end;
  row := request_row(s, r);
  for l : lane_t do
    if slice[s].lane[l].pending then
      if slice[s].lane[l].row = row & slice[s].lane[l].half = h then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Cycles in which requester c, while it keeps requesting, can still be
-- denied: the rest of the turn of the requester at ptr, then the whole turn of
-- the next one if c is not next. It is at most (w_a+1)+(w_b+1). A count left
-- above a lowered weight still allows the holder one more win.
function denials_left(ptr : requester_t; used : used_t; c : requester_t) : denial_t;
var next : requester_t;
    left : denial_t;
begin
  if ptr = c then
    return 0;
  end;
  if used >= weight[ptr] then
    left := 1;
  else
    left := weight[ptr] + 1 - used;
  end;
  next := (ptr + 1) % 3;
  if next != c then
    left := left + weight[next] + 1;
  end;
  return left;
end;

function idle() : boolean;
begin
  for p : port_t do
    if port[p].outstanding != 0 then
      return false;
    end;
  end;
  return store.outstanding = 0;
end;

-- TAGS
-- Tags count from the oldest transfer outstanding, so the load-store unit
-- expects tag 0 at each completion, and every tag of that requester then
-- moves down by one.

procedure renumber_port(p : port_t);
begin
  if !isundefined(port[p].input_tag) then port[p].input_tag := port[p].input_tag - 1; end;
  if !isundefined(port[p].even_tag) then port[p].even_tag := port[p].even_tag - 1; end;
  if !isundefined(port[p].odd_tag) then port[p].odd_tag := port[p].odd_tag - 1; end;
  if !isundefined(port[p].hold_tag) then port[p].hold_tag := port[p].hold_tag - 1; end;
  for s : slice_t do
    if !isundefined(slice[s].hold[p].tag) then slice[s].hold[p].tag := slice[s].hold[p].tag - 1; end;
  end;
end;

procedure renumber_store();
begin
  if !isundefined(store.active_tag) then store.active_tag := store.active_tag - 1; end;
  for s : slice_t do
    if !isundefined(slice[s].beat) then slice[s].beat := slice[s].beat - 1; end;
  end;
end;

-- START

-- Weights (0, 0, 0) and (0, max, max)
ruleset heavy : boolean do
  startstate "weights"
  begin
    weight[0] := 0;
    weight[1] := heavy ? WEIGHT_MAX : 0;
    weight[2] := heavy ? WEIGHT_MAX : 0;
    draining := false;

    for p : port_t do
      port[p].input_valid := false;
      undefine port[p].input_phase;
      undefine port[p].input_tag;
      undefine port[p].even_tag;
      undefine port[p].odd_tag;
      port[p].staging_full := false;
      port[p].hold_valid := false;
      undefine port[p].hold_tag;
      port[p].drawn := true;
      port[p].ready := true;
      port[p].outstanding := 0;
    end;

    store.queued := 0;
    store.active_valid := false;
    undefine store.active_tag;
    store.drawn := true;
    store.ready := true;
    store.outstanding := 0;

    for s : slice_t do
      for p : port_t do
        for h : half_t do
          slice[s].hold[p].pending[h] := false;
        end;
        undefine slice[s].hold[p].row;
        undefine slice[s].hold[p].tag;
      end;
      for l : lane_t do
        slice[s].lane[l].pending := false;
        undefine slice[s].lane[l].half;
        undefine slice[s].lane[l].row;
      end;
      undefine slice[s].beat;
      slice[s].ptr := 0;
      slice[s].used := 0;
    end;
  end;
end;

-- CONTENTS
-- A sector's mask and row, and a beat's lanes, are drawn right after the edge
-- at which they enter the hold or active registers, because nothing reads
-- them earlier. A sector has both words of slice 1 or none (mask bits 3:2) to
-- keep the run under five minutes. The slices arbitrate alike, so the
-- single-word cases of slice 0 stand for slice 1.

ruleset p : port_t; r : row_t; m : 0..15 do
  rule "held sector drawn"
    !port[p].drawn & ((m >> 2) = 0 | (m >> 2) = 3)
  ==>
  var bit : 0..4;
  begin
    bit := 0;
    for s : slice_t do
      for h : half_t do
        slice[s].hold[p].pending[h] := ((m >> bit) & 1) = 1;
        bit := bit + 1;
      end;
      if port_pending(s, p) then
        slice[s].hold[p].row := r;
      else
        undefine slice[s].hold[p].row;
        undefine slice[s].hold[p].tag;
      end;
    end;
    port[p].drawn := true;
  end;
end;

ruleset c0 : 0..8; c1 : 0..8 * (LANES - 1) do
  rule "active beat drawn"
    !store.drawn
  ==>
  var index : 0..9;
      choice : 0..8;
      s : slice_t;
      beat : beat_t;
  begin
    for l : lane_t do
      choice := l = 0 ? c0 : c1;
      beat[l].enable := choice != 0;
      index := 1;
      for t : slice_t do
        for h : half_t do
          for r : row_t do
            if choice = index then
              beat[l].address.slice := t;
              beat[l].address.half := h;
              beat[l].address.row := r;
            end;
            index := index + 1;
          end;
        end;
      end;
    end;

    for l : lane_t do
      assert !slice[0].lane[l].pending & !slice[1].lane[l].pending "store load over a pending lane";
      if lane_wins(beat, l) then
        s := beat[l].address.slice;
        slice[s].lane[l].pending := true;
        slice[s].lane[l].half := beat[l].address.half;
        slice[s].lane[l].row := beat[l].address.row;
        slice[s].beat := store.active_tag;
      end;
    end;
    store.drawn := true;
  end;
end;

-- LOAD-STORE UNIT
-- The load-store unit may stop sending at any time. While it is stopped every
-- cycle moves work forward, so a request that never completes shows up as a
-- deadlock.

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & idle()
==>
begin
  draining := false;
end;

ruleset heavy0 : boolean; heavy1 : boolean; heavy2 : boolean do
  rule "ring writes WEIGHTS"
    WEIGHT_WRITES & port[0].drawn & port[1].drawn & store.drawn
  ==>
  begin
    weight[0] := heavy0 ? WEIGHT_MAX : 0;
    weight[1] := heavy1 ? WEIGHT_MAX : 0;
    weight[2] := heavy2 ? WEIGHT_MAX : 0;
  end;
end;

-- CLOCK

ruleset send0 : boolean; send1 : boolean; send_store : boolean do
  rule "clock"
    port[0].drawn & port[1].drawn & store.drawn
    & (!send0 | (port[0].ready & !draining))
    & (!send1 | (port[1].ready & !draining))
    & (!send_store | (store.ready & !draining))
  ==>
  var request : array[slice_t] of array[requester_t] of boolean;
      row : array[slice_t] of array[requester_t] of row_t;
      half : array[slice_t] of array[requester_t] of array[half_t] of boolean;
      granted : array[slice_t] of array[requester_t] of boolean;
      grant : array[half_t] of requester_t;
      winner : requester_t;
      r : requester_t;
      used : 0..WEIGHT_MAX + 1;
      overlap : boolean;
      found : boolean;
      send : array[port_t] of boolean;
      done_now : array[port_t] of boolean;
      hold_take : array[port_t] of boolean;
      phase0_go : array[port_t] of boolean;
      phase1_go : array[port_t] of boolean;
      st_done_now : boolean;
      load_go : boolean;
      done_tag : array[port_t] of tag_t;
      denials : array[requester_t] of denial_t;
      lanes : 0..LANES;
      beat_done_tag : tag_t;
  begin
    send[0] := send0;
    send[1] := send1;

    -- ARBITRATION
    undefine row;
    for s : slice_t do
      undefine grant;
      for q : requester_t do
        request[s][q] := has_request(s, q);
        granted[s][q] := false;
        for h : half_t do
          half[s][q][h] := false;
        end;
        if request[s][q] then
          row[s][q] := request_row(s, q);
          for h : half_t do
            half[s][q][h] := requests_half(s, q, h);
          end;
        end;
      end;

      for c : requester_t do
        denials[c] := denials_left(slice[s].ptr, slice[s].used, c);
      end;

      found := false;
      for i : 0..2 do
        r := (slice[s].ptr + i) % 3;
        if !found & request[s][r] & (!BUG_WEIGHT | weight[r] > 0) then
          winner := r;
          found := true;
        end;
      end;

      if found then
        if winner = slice[s].ptr then
          used := slice[s].used + 1;
        else
          used := 1;
        end;
        if used >= weight[winner] + 1 & !(BUG_TURN & used != weight[winner] + 1) then
          slice[s].ptr := (winner + 1) % 3;
          slice[s].used := 0;
        else
          slice[s].ptr := winner;
          slice[s].used := used % (WEIGHT_MAX + 1);
        end;

        granted[s][winner] := true;
        for h : half_t do
          if half[s][winner][h] then
            grant[h] := winner;
          end;
        end;
        for i : 1..2 do
          r := (winner + i) % 3;
          if request[s][r] then
            if row[s][r] = row[s][winner] then
              overlap := false;
              for h : half_t do
                if half[s][r][h] then
                  if BUG_MERGE then
                    overlap := overlap | half[s][winner][h];
                  else
                    overlap := overlap | !isundefined(grant[h]);
                  end;
                end;
              end;
              if !overlap then
                granted[s][r] := true;
                for h : half_t do
                  if half[s][r][h] then
                    assert isundefined(grant[h]) "two requesters granted one word in one cycle";
                    grant[h] := r;
                  end;
                end;
              end;
            end;
          end;
        end;

        -- write register data
        for h : half_t do
          if !isundefined(grant[h]) then
            r := grant[h];
            if r < 2 then
              assert port[r].hold_valid & slice[s].hold[r].tag = port[r].hold_tag
                "write of data that do not belong to the held sector";
            else
              assert store.active_valid & slice[s].beat = store.active_tag
                "write of data that do not belong to the active beat";
            end;
          end;
        end;
        for q : port_t do
          if granted[s][q] then
            for h : half_t do
              slice[s].hold[q].pending[h] := false;
            end;
            undefine slice[s].hold[q].row;
            undefine slice[s].hold[q].tag;
          end;
        end;
        if granted[s][2] then
          for h : half_t do
            lanes := 0;
            for l : lane_t do
              if slice[s].lane[l].pending then
                if slice[s].lane[l].row = row[s][2] & slice[s].lane[l].half = h then
                  lanes := lanes + 1;
                end;
              end;
            end;
            assert lanes <= 1 "two lanes of one beat written to one word";
          end;
          for l : lane_t do
            if slice[s].lane[l].pending then
              if slice[s].lane[l].row = row[s][2] then
                slice[s].lane[l].pending := false;
                undefine slice[s].lane[l].half;
                undefine slice[s].lane[l].row;
              end;
            end;
          end;
          if !store_pending(s) then
            undefine slice[s].beat;
          end;
        end;
      end;

      -- A denied requester must come nearer its turn.
      for c : requester_t do
        if request[s][c] & !granted[s][c] then
          assert denials[c] > 0 "a requester waited longer than the weights allow";
          assert denials_left(slice[s].ptr, slice[s].used, c) < denials[c]
            "a requester waited longer than the weights allow";
        end;
      end;
    end;

    -- DONE
    for p : port_t do
      done_now[p] := port[p].hold_valid & !port_pending(0, p) & !port_pending(1, p);
      hold_take[p] := !port[p].hold_valid | done_now[p];
      phase0_go[p] := port[p].input_valid & port[p].input_phase = 0 & !port[p].staging_full;
      phase1_go[p] := port[p].input_valid & port[p].input_phase = 1 & !port[p].staging_full;
    end;
    st_done_now := store.active_valid & !store_pending(0) & !store_pending(1);
    load_go := store.queued > 0 & (!store.active_valid | st_done_now);

    -- RETURN PORTS
    undefine done_tag;
    for p : port_t do
      if done_now[p] then
        done_tag[p] := port[p].hold_tag;
        port[p].hold_valid := false;
        undefine port[p].hold_tag;
      end;

      if port[p].staging_full & hold_take[p] then
        assert port[p].even_tag = port[p].odd_tag "hold loads halves of two sectors";
        for s : slice_t do
          assert !port_pending(s, p) "hold load over a pending word";
          slice[s].hold[p].tag := s = 0 ? port[p].even_tag : port[p].odd_tag;
        end;
        port[p].hold_valid := true;
        port[p].hold_tag := port[p].even_tag;
        port[p].drawn := false;
        undefine port[p].even_tag;
        undefine port[p].odd_tag;
        port[p].staging_full := false;
      end;

      if phase0_go[p] then
        assert isundefined(port[p].even_tag) "staging register overwritten";
        port[p].even_tag := port[p].input_tag;
        port[p].input_phase := 1;
      elsif phase1_go[p] then
        if hold_take[p] then
          assert port[p].even_tag = port[p].input_tag "hold loads halves of two sectors";
          for s : slice_t do
            assert !port_pending(s, p) "hold load over a pending word";
          end;
          slice[0].hold[p].tag := port[p].even_tag;
          slice[1].hold[p].tag := port[p].input_tag;
          port[p].hold_valid := true;
          port[p].hold_tag := port[p].input_tag;
          port[p].drawn := false;
          undefine port[p].even_tag;
        else
          assert isundefined(port[p].odd_tag) "staging register overwritten";
          port[p].odd_tag := port[p].input_tag;
          port[p].staging_full := true;
        end;
        port[p].input_valid := false;
        undefine port[p].input_phase;
        undefine port[p].input_tag;
      end;

      if send[p] then
        assert !port[p].input_valid "ready high while the input register is full";
        port[p].input_valid := true;
        port[p].input_phase := 0;
        port[p].input_tag := port[p].outstanding;
        port[p].outstanding := port[p].outstanding + 1;
      end;

      port[p].ready := !port[p].input_valid | (port[p].input_phase = 1 & !port[p].staging_full);
    end;

    -- STORE PORT
    undefine beat_done_tag;
    if st_done_now then
      beat_done_tag := store.active_tag;
      store.active_valid := false;
      undefine store.active_tag;
    end;
    if load_go then
      store.active_valid := true;
      store.active_tag := store.outstanding - store.queued;
      store.drawn := false;
      store.queued := store.queued - 1;
    end;
    if send_store then
      assert store.queued < REPLAY_DEPTH "ready high while the replay queue is full";
      store.queued := store.queued + 1;
      store.outstanding := store.outstanding + 1;
    end;
    store.ready := store.queued < REPLAY_DEPTH;

    -- LOAD-STORE UNIT
    -- The completion and st_done registers delay a done by two cycles and are
    -- left out. The tag is checked when the sector or beat is done.
    for p : port_t do
      if done_now[p] then
        assert port[p].outstanding > 0 "completion with no sector outstanding";
        assert done_tag[p] = 0 "completion out of acceptance order";
        port[p].outstanding := port[p].outstanding - 1;
        renumber_port(p);
      end;
    end;
    if st_done_now then
      assert store.outstanding > 0 "st_done with no beat outstanding";
      assert beat_done_tag = 0 "st_done out of beat order";
      store.outstanding := store.outstanding - 1;
      renumber_store();
    end;
  end;
end;
