const
  REPLAY_DEPTH : 2;
  PORT_SLOTS : 1;                      -- sectors accepted ahead of the hold registers
  LANES : 2;

  -- Deliberate faults, used by make model-faults
  BUG_MERGE : false;                   -- merge checks overlap against the winner only
  BUG_EMPTY : false;                   -- a sector without words never reports done

type
  slice_t : scalarset(2);
  half_t : scalarset(2);
  row_t : scalarset(2);
  port_t : 0..1;
  requester_t : 0..2;                  -- ret0, ret1, store
  lane_t : 0..LANES - 1;
  identity_t : 0..1;                   -- 0 for the oldest transfer outstanding, 1 for the next
  port_count_t : 0..PORT_SLOTS;
  port_outstanding_t : 0..PORT_SLOTS + 1;
  beat_count_t : 0..REPLAY_DEPTH;
  beat_outstanding_t : 0..REPLAY_DEPTH + 1;

  mask_t : array[slice_t] of array[half_t] of boolean;

  sector_message_t : record
    row : row_t;
    mask : mask_t;
  end;

  address_t : record
    slice : slice_t;
    half : half_t;
    row : row_t;
  end;

  lane_message_t : record
    enable : boolean;
    address : address_t;
  end;

  beat_message_t : array[lane_t] of lane_message_t;

  hold_register_t : record
    pending : array[half_t] of boolean;
    row : row_t;
    sector : identity_t;               -- identity of the data held
  end;

  lane_request_t : record
    pending : boolean;
    half : half_t;
    row : row_t;
  end;

  slice_state_t : record
    hold : array[port_t] of hold_register_t;
    lane : array[lane_t] of lane_request_t;
    beat : identity_t;                 -- identity of the store data
  end;

  return_port_t : record
    queued : port_count_t;
    hold_valid : boolean;
    hold_sector : identity_t;
    cleared : array[slice_t] of boolean;
    written : mask_t;                  -- ghost
  end;

  store_port_t : record
    queued : beat_count_t;
    active_valid : boolean;
    active_beat : identity_t;
    cleared : array[slice_t] of boolean;
    written : array[lane_t] of boolean; -- ghost
  end;

var
  -- load-store unit
  draining : boolean;
  outstanding : array[port_t] of port_outstanding_t;
  sector : array[port_t] of sector_message_t;
  beats_outstanding : beat_outstanding_t;
  beat : beat_message_t;

  -- block
  port : array[port_t] of return_port_t;
  store : store_port_t;
  slice : array[slice_t] of slice_state_t;

-- FUNCTIONS

function same_address(a : address_t; b : address_t) : boolean;
begin
  return a.slice = b.slice & a.half = b.half & a.row = b.row;
end;

-- Higher lane wins on one word
function lane_wins(b : beat_message_t; l : lane_t) : boolean;
begin
  if !b[l].enable then
    return false;
  end;
  for k : lane_t do
    if k > l & b[k].enable then
      if same_address(b[k].address, b[l].address) then
        return false;
      end;
    end;
  end;
  return true;
end;

function has_request(s : slice_t; r : requester_t) : boolean;
begin
  if r < 2 then
    for h : half_t do
      if slice[s].hold[r].pending[h] then
        return true;
      end;
    end;
    return false;
  end;
  for l : lane_t do
    if slice[s].lane[l].pending then
      return true;
    end;
  end;
  return false;
end;

function any_request(s : slice_t) : boolean;
begin
  for r : requester_t do
    if has_request(s, r) then
      return true;
    end;
  end;
  return false;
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

-- Identities count from the oldest transfer outstanding. Data of a completed
-- transfer that is still left in a slice becomes identity 1, so that it can no
-- longer pass for the request in the hold or active registers.
procedure renumber(r : requester_t);
begin
  for s : slice_t do
    if r < 2 then
      if !isundefined(slice[s].hold[r].sector) then
        slice[s].hold[r].sector := 1;
      end;
    elsif !isundefined(slice[s].beat) then
      slice[s].beat := 1;
    end;
  end;
end;

-- WRITE
-- A slice writes one row a cycle, the winner's, so a word counts as written
-- for its request only if the rows match. Instead of values, the request in
-- the hold or active registers keeps a written bit for each of its words.

procedure write_word(s : slice_t; h : half_t; row : row_t; r : requester_t;
                     grant : array[half_t] of requester_t);
begin
  assert grant[h] = r "write by a requester that does not hold the grant";

  if r < 2 then
    assert port[r].hold_valid "write of a sector that is not in the hold registers";
    assert slice[s].hold[r].sector = port[r].hold_sector "write of a sector that is not in the hold registers";
    if slice[s].hold[r].row = row then
      port[r].written[s][h] := true;
    end;
  else
    assert store.active_valid "write of a beat that is not active";
    assert slice[s].beat = store.active_beat "write of a beat that is not active";
    for l : lane_t do
      if slice[s].lane[l].pending then
        if slice[s].lane[l].half = h & slice[s].lane[l].row = row then
          assert lane_wins(beat, l) "a lower lane wrote over a higher lane of its beat";
          store.written[l] := true;
        end;
      end;
    end;
  end;
end;

-- Clear granted words, report to the port
procedure retire_request(s : slice_t; r : requester_t; row : row_t);
begin
  if r < 2 then
    for h : half_t do
      slice[s].hold[r].pending[h] := false;
    end;
    undefine slice[s].hold[r].row;
    undefine slice[s].hold[r].sector;
    assert port[r].hold_valid "clear report that the port does not expect";
    assert !port[r].cleared[s] "clear report that the port does not expect";
    port[r].cleared[s] := true;
  else
    for l : lane_t do
      if slice[s].lane[l].pending then
        if slice[s].lane[l].row = row then
          slice[s].lane[l].pending := false;
          undefine slice[s].lane[l].half;
          undefine slice[s].lane[l].row;
        end;
      end;
    end;
    if !has_request(s, 2) then
      undefine slice[s].beat;
      assert store.active_valid "clear report that the store port does not expect";
      assert !store.cleared[s] "clear report that the store port does not expect";
      store.cleared[s] := true;
    end;
  end;
end;

-- ARBITRATION
-- Any requester with a request may win. This covers every weight setting and
-- every state of the round-robin pointer, which the slice model checks.

procedure arbitrate(s : slice_t; winner : requester_t);
var request : array[requester_t] of boolean;
    row : array[requester_t] of row_t;
    half : array[requester_t] of array[half_t] of boolean;
    granted : array[requester_t] of boolean;
    grant : array[half_t] of requester_t;
    r : requester_t;
    overlap : boolean;
begin
  undefine row;
  undefine grant;
  for q : requester_t do
    request[q] := has_request(s, q);
    granted[q] := false;
    for h : half_t do
      half[q][h] := false;
    end;
    if request[q] then
      row[q] := request_row(s, q);
      for h : half_t do
        half[q][h] := requests_half(s, q, h);
      end;
    end;
  end;

  -- winner, then the others in round-robin order
  granted[winner] := true;
  for h : half_t do
    if half[winner][h] then
      grant[h] := winner;
    end;
  end;
  for i : 1..2 do
    r := (winner + i) % 3;
    if request[r] then
      if row[r] = row[winner] then
        overlap := false;
        for h : half_t do
          if half[r][h] then
            if BUG_MERGE then
              overlap := overlap | half[winner][h];
            else
              overlap := overlap | !isundefined(grant[h]);
            end;
          end;
        end;
        if !overlap then
          granted[r] := true;
          for h : half_t do
            if half[r][h] then
              assert isundefined(grant[h]) "two requesters granted one word in one cycle";
              grant[h] := r;
            end;
          end;
        end;
      end;
    end;
  end;

  -- writes
  for q : requester_t do
    if granted[q] then
      for h : half_t do
        if half[q][h] then
          write_word(s, h, row[winner], q, grant);
        end;
      end;
      retire_request(s, q, row[q]);
    end;
  end;
end;

-- A slice without a request takes choice 0, so each outcome is drawn once.
function choices_fit(a : requester_t; b : requester_t) : boolean;
var i : 0..2;
    c : requester_t;
begin
  i := 0;
  for s : slice_t do
    c := i = 0 ? a : b;
    if any_request(s) then
      if !has_request(s, c) then
        return false;
      end;
    elsif c != 0 then
      return false;
    end;
    i := i + 1;
  end;
  return true;
end;

-- START

startstate "reset"
begin
  draining := false;
  for p : port_t do
    outstanding[p] := 0;
    port[p].queued := 0;
    port[p].hold_valid := false;
    undefine port[p].hold_sector;
    undefine port[p].cleared;
    undefine port[p].written;
  end;
  undefine sector;
  beats_outstanding := 0;
  undefine beat;
  store.queued := 0;
  store.active_valid := false;
  undefine store.active_beat;
  undefine store.cleared;
  undefine store.written;
  for s : slice_t do
    for p : port_t do
      for h : half_t do
        slice[s].hold[p].pending[h] := false;
      end;
      undefine slice[s].hold[p].row;
      undefine slice[s].hold[p].sector;
    end;
    for l : lane_t do
      slice[s].lane[l].pending := false;
      undefine slice[s].lane[l].half;
      undefine slice[s].lane[l].row;
    end;
    undefine slice[s].beat;
  end;
end;

-- LOAD-STORE UNIT
-- The load-store unit may stop sending at any time. While it is stopped every
-- rule moves a request forward, so a request that never completes shows up as
-- a deadlock.

ruleset p : port_t do
  rule "sector sent"
    !draining & port[p].queued < PORT_SLOTS
  ==>
  begin
    port[p].queued := port[p].queued + 1;
    outstanding[p] := outstanding[p] + 1;
  end;
end;

rule "beat sent"
  !draining & store.queued < REPLAY_DEPTH
==>
begin
  store.queued := store.queued + 1;
  beats_outstanding := beats_outstanding + 1;
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & outstanding[0] = 0 & outstanding[1] = 0 & beats_outstanding = 0
==>
begin
  draining := false;
end;

-- RETURN PORTS
-- A transfer's contents are drawn when the hold or active registers load,
-- because nothing reads them earlier. This gives the same behaviours as
-- drawing them at the pins, with fewer states.

ruleset p : port_t; r : row_t; m : 0..15 do
  rule "hold registers load"
    !port[p].hold_valid & port[p].queued > 0
  ==>
  var bit : 0..4;
  begin
    bit := 0;
    sector[p].row := r;

    for s : slice_t do
      for h : half_t do
        sector[p].mask[s][h] := ((m >> bit) & 1) = 1;
        bit := bit + 1;
      end;
    end;

    port[p].hold_valid := true;
    port[p].hold_sector := 0;
    for s : slice_t do
      for h : half_t do
        assert !slice[s].hold[p].pending[h] "hold load over a pending word";
        slice[s].hold[p].pending[h] := sector[p].mask[s][h];
        port[p].written[s][h] := false;
      end;
      port[p].cleared[s] := !has_request(s, p) & !(BUG_EMPTY & m = 0);
      if has_request(s, p) then
        slice[s].hold[p].row := r;
        slice[s].hold[p].sector := 0;
      end;
    end;
    port[p].queued := port[p].queued - 1;
  end;
end;

ruleset p : port_t do
  rule "sector done"
    port[p].hold_valid & forall s : slice_t do port[p].cleared[s] end
  ==>
  begin
    for s : slice_t do
      for h : half_t do
        if sector[p].mask[s][h] then
          assert port[p].written[s][h] "sector completed with a word unwritten";
        end;
      end;
    end;

    -- completion tag
    assert outstanding[p] > 0 "completion with no sector outstanding";
    assert port[p].hold_sector = 0 "completion out of acceptance order";
    outstanding[p] := outstanding[p] - 1;
    renumber(p);

    port[p].hold_valid := false;
    undefine port[p].hold_sector;
    undefine port[p].cleared;
    undefine port[p].written;
    undefine sector[p];
  end;
end;

-- STORE PORT

ruleset c0 : 0..8; c1 : 0..8 do
  rule "active beat loads"
    !store.active_valid & store.queued > 0
  ==>
  var index : 0..9;
  begin
    beat[0].enable := c0 != 0;
    beat[1].enable := c1 != 0;
    index := 1;
    for s : slice_t do
      for h : half_t do
        for r : row_t do
          if c0 = index then
            beat[0].address.slice := s;
            beat[0].address.half := h;
            beat[0].address.row := r;
          end;
          if c1 = index then
            beat[1].address.slice := s;
            beat[1].address.half := h;
            beat[1].address.row := r;
          end;
          index := index + 1;
        end;
      end;
    end;

    store.active_valid := true;
    store.active_beat := 0;
    for s : slice_t do
      for l : lane_t do
        assert !slice[s].lane[l].pending "store load over a pending lane";
      end;
    end;
    for l : lane_t do
      store.written[l] := false;
      if lane_wins(beat, l) then
        slice[beat[l].address.slice].lane[l].pending := true;
        slice[beat[l].address.slice].lane[l].half := beat[l].address.half;
        slice[beat[l].address.slice].lane[l].row := beat[l].address.row;
        slice[beat[l].address.slice].beat := 0;
      end;
    end;
    for s : slice_t do
      store.cleared[s] := !has_request(s, 2);
    end;
    store.queued := store.queued - 1;
  end;
end;

rule "beat done"
  store.active_valid & forall s : slice_t do store.cleared[s] end
==>
begin
  for l : lane_t do
    if lane_wins(beat, l) then
      assert store.written[l] "beat completed with a lane unwritten";
    end;
  end;

  -- st_done
  assert beats_outstanding > 0 "st_done with no beat outstanding";
  assert store.active_beat = 0 "st_done out of beat order";
  beats_outstanding := beats_outstanding - 1;
  renumber(2);

  store.active_valid := false;
  undefine store.active_beat;
  undefine store.cleared;
  undefine store.written;
  undefine beat;
end;

-- BANK SLICES
-- Both slices arbitrate in the same cycle.

ruleset a : requester_t; b : requester_t do
  rule "slices arbitrate"
    exists s : slice_t do any_request(s) end & choices_fit(a, b)
  ==>
  var i : 0..2;
  begin
    i := 0;
    for s : slice_t do
      if any_request(s) then
        arbitrate(s, i = 0 ? a : b);
      end;
      i := i + 1;
    end;
  end;
end;
