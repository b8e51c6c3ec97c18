const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  CANDIDATES: 4;
  CELLS: 2;
  -- cut from 11 to keep the state space small, since only equality across banks matters
  LATENCY: 3;
  SHAPES: 7;
  -- longest wait for a beat with res_ready high at this latency
  STALL_LIMIT: 9;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  candidate_t: 0..CANDIDATES-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  index_t: 0..CANDIDATES;
  stage_t: 1..LATENCY;
  cost_t: 0..CELLS;
  sum_t: 0..3;
  shape_t: 0..SHAPES-1;
  stall_t: 0..STALL_LIMIT;

  slot_state_t: enum { free, walking, full };

  -- candidate and cell are reference fields that the hardware does not hold
  request_t: record
    valid: boolean;
    bank: bank_t;
    last: boolean;
    candidate: candidate_t;
    cell: cell_t;
  end;

  tag_t: record
    valid: boolean;
    last: boolean;
    candidate: candidate_t;
    cell: cell_t;
  end;

  flight_t: record
    valid: boolean;
    lane: lane_t;
    cost: cost_t;
    candidate: candidate_t;
    cell: cell_t;
  end;

  walker_t: record
    valid: boolean;
    candidate: candidate_t;
    position: cell_t;
  end;

  slot_r: record
    state: slot_state_t;
    candidate: candidate_t;
    sum: sum_t;
  end;

  lane_r: record
    walker: walker_t;
    head: request_t;
    next: request_t;
    tags: array [stage_t] of tag_t;
    sum: sum_t;
    slots: array [slot_t] of slot_r;
    close: slot_t;
  end;

  beat_t: record
    valid: boolean;
    best: boolean;
    batch: boolean;
    candidate: candidate_t;
    sum: sum_t;
  end;

var
  batch: boolean;
  fetched: index_t;
  accepted: index_t;
  shape: array [candidate_t] of shape_t;
  reported: array [candidate_t] of boolean;
  minimum_valid: boolean;
  minimum_sum: sum_t;
  minimum_candidate: candidate_t;
  lanes: array [lane_t] of lane_r;
  flight: array [stage_t] of array [bank_t] of flight_t;
  pointer: array [bank_t] of lane_t;
  output: beat_t;
  stall: stall_t;

-- candidate shapes: none, one cell, or two cells, on banks as listed
function cell_count(s: shape_t): count_t;
begin
  if s = 0 then
    return 0;
  elsif s <= 2 then
    return 1;
  else
    return 2;
  end;
end;

function bank_of(s: shape_t; c: cell_t): bank_t;
begin
  if s <= 2 then
    return s - 1;
  elsif c = 0 then
    return (s - 3) / 2;
  else
    return (s - 3) % 2;
  end;
end;

-- a cell costs its position plus one, so a lost or repeated cost shows
function cost_of(c: cell_t): cost_t;
begin
  return c + 1;
end;

function expected_sum(s: shape_t): sum_t;
var
  total: sum_t;
begin
  total := 0;
  for c: cell_t do
    if c < cell_count(s) then
      total := total + cost_of(c);
    end;
  end;
  return total;
end;

function has_free_slot(l: lane_t): boolean;
begin
  return exists s: slot_t do lanes[l].slots[s].state = free end;
end;

function can_fetch(l: lane_t): boolean;
begin
  return fetched < CANDIDATES & !lanes[l].walker.valid & has_free_slot(l);
end;

function any_full(): boolean;
begin
  return exists l: lane_t do exists s: slot_t do lanes[l].slots[s].state = full end end;
end;

function lane_idle(l: lane_t): boolean;
begin
  if lanes[l].walker.valid | lanes[l].head.valid | lanes[l].next.valid | lanes[l].sum != 0 then
    return false;
  end;
  for t: stage_t do
    if lanes[l].tags[t].valid then
      return false;
    end;
  end;
  return !exists s: slot_t do lanes[l].slots[s].state != free end;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.last;
  undefine r.candidate;
  undefine r.cell;
end;

procedure clear_tag(var t: tag_t);
begin
  t.valid := false;
  undefine t.last;
  undefine t.candidate;
  undefine t.cell;
end;

procedure clear_flight(var f: flight_t);
begin
  f.valid := false;
  undefine f.lane;
  undefine f.cost;
  undefine f.candidate;
  undefine f.cell;
end;

procedure clear_slot(var s: slot_r);
begin
  s.state := free;
  undefine s.candidate;
  undefine s.sum;
end;

procedure clear_output();
begin
  output.valid := false;
  undefine output.best;
  undefine output.batch;
  undefine output.candidate;
  undefine output.sum;
end;

procedure start_batch();
begin
  fetched := 0;
  accepted := 0;
  for c: candidate_t do
    undefine shape[c];
    reported[c] := false;
  end;
  minimum_valid := false;
  undefine minimum_sum;
  undefine minimum_candidate;
end;

procedure accept_beat();
var
  best_sum: sum_t;
  best_candidate: candidate_t;
begin
  if output.batch != batch then
    error "beat from another batch";
  end;

  if output.best then
    if accepted != CANDIDATES then
      error "best beat before every result";
    end;
    best_candidate := 0;
    best_sum := expected_sum(shape[0]);
    for c: candidate_t do
      if expected_sum(shape[c]) < best_sum then
        best_sum := expected_sum(shape[c]);
        best_candidate := c;
      end;
    end;
    assert output.candidate = best_candidate & output.sum = best_sum "best beat names the wrong candidate";
    for l: lane_t do
      assert lane_idle(l) "batch ends with work in a lane";
    end;
    for t: stage_t do
      for b: bank_t do
        assert !flight[t][b].valid "batch ends with a cost in flight";
      end;
    end;
    batch := !batch;
    start_batch();
    return;
  end;

  if output.candidate >= fetched | reported[output.candidate] then
    error "result for a candidate not started or already reported";
  end;
  assert output.sum = expected_sum(shape[output.candidate]) "candidate sum differs from its cells";
  reported[output.candidate] := true;
  accepted := accepted + 1;

  -- running minimum, lowest index on a tie
  if !minimum_valid | output.sum < minimum_sum | (output.sum = minimum_sum & output.candidate < minimum_candidate) then
    minimum_valid := true;
    minimum_sum := output.sum;
    minimum_candidate := output.candidate;
  end;
end;

startstate
begin
  batch := false;
  start_batch();
  for l: lane_t do
    lanes[l].walker.valid := false;
    undefine lanes[l].walker.candidate;
    undefine lanes[l].walker.position;
    clear_request(lanes[l].head);
    clear_request(lanes[l].next);
    for t: stage_t do
      clear_tag(lanes[l].tags[t]);
    end;
    lanes[l].sum := 0;
    for s: slot_t do
      clear_slot(lanes[l].slots[s]);
    end;
    lanes[l].close := 0;
  end;
  for t: stage_t do
    for b: bank_t do
      clear_flight(flight[t][b]);
    end;
  end;
  for b: bank_t do
    pointer[b] := 0;
  end;
  clear_output();
  stall := 0;
end;

-- ready is res_ready in this cycle. The candidate buffer has one read port,
-- so at most one lane fetches per cycle, and any waiting lane may win it.
-- The result merge may take any full slot.
ruleset ready: boolean; fetch_lane: lane_t; k: shape_t; pick_lane: lane_t; pick_slot: slot_t do
  rule "cycle"
    ((exists l: lane_t do can_fetch(l) end) ? can_fetch(fetch_lane) : (fetch_lane = 0 & k = 0))
    & ((any_full() & (!output.valid | ready)) ? lanes[pick_lane].slots[pick_slot].state = full
                                               : (pick_lane = 0 & pick_slot = 0))
  ==>
  var
    fetching: boolean;
    fetch_slot: slot_t;
    accepted_now: boolean;
    arrivals: 0..BANKS;
    tag: tag_t;
    cost: cost_t;
    granted: array [lane_t] of boolean;
    winner: lane_t;
    found: boolean;
    cell: request_t;
    w: walker_t;
  begin
    fetching := can_fetch(fetch_lane);
    if fetching then
      fetch_slot := 0;
      while lanes[fetch_lane].slots[fetch_slot].state != free do
        fetch_slot := fetch_slot + 1;
      end;
    end;

    -- result port
    accepted_now := output.valid & ready;
    if accepted_now then
      accept_beat();
      clear_output();
    end;

    -- output register loads from a slot, or the best beat once every result is out
    if !output.valid & any_full() then
      output.valid := true;
      output.best := false;
      output.batch := batch;
      output.candidate := lanes[pick_lane].slots[pick_slot].candidate;
      output.sum := lanes[pick_lane].slots[pick_slot].sum;
      clear_slot(lanes[pick_lane].slots[pick_slot]);
    elsif !output.valid & accepted = CANDIDATES then
      output.valid := true;
      output.best := true;
      output.batch := batch;
      output.candidate := minimum_candidate;
      output.sum := minimum_sum;
    end;

    -- costs reach the lane input registers
    for l: lane_t do
      tag := lanes[l].tags[LATENCY];
      arrivals := 0;
      for b: bank_t do
        if flight[LATENCY][b].valid & flight[LATENCY][b].lane = l then
          arrivals := arrivals + 1;
          if !tag.valid then
            error "cost for a lane that holds no tag";
          end;
          if flight[LATENCY][b].candidate != tag.candidate | flight[LATENCY][b].cell != tag.cell then
            error "cost out of grant order or for another lane";
          end;
          if bank_of(shape[tag.candidate], tag.cell) != b then
            error "cost returned by the wrong bank";
          end;
          cost := flight[LATENCY][b].cost;
        end;
      end;
      if tag.valid & arrivals != 1 then
        error "tag without exactly one cost";
      end;

      -- accumulate, and the last tag closes the oldest walking slot
      if tag.valid then
        lanes[l].sum := lanes[l].sum + cost;
        if tag.last then
          if lanes[l].slots[lanes[l].close].state != walking | lanes[l].slots[lanes[l].close].candidate != tag.candidate then
            error "last cell closes a slot that is not its own";
          end;
          assert lanes[l].sum = expected_sum(shape[tag.candidate]) "candidate sum differs from its cells";
          lanes[l].slots[lanes[l].close].state := full;
          lanes[l].slots[lanes[l].close].sum := lanes[l].sum;
          lanes[l].sum := 0;
          for s: slot_t do
            if lanes[l].slots[s].state = walking then
              lanes[l].close := s;
            end;
          end;
        end;
      end;
    end;

    -- delay lines
    for t := LATENCY to 2 by -1 do
      flight[t] := flight[t - 1];
      for l: lane_t do
        lanes[l].tags[t] := lanes[l].tags[t - 1];
      end;
    end;

    -- one grant per bank, round robin from the pointer
    for l: lane_t do
      granted[l] := false;
    end;
    for b: bank_t do
      found := false;
      for i: lane_t do
        winner := (pointer[b] + i) % LANES;
        if !found & lanes[winner].head.valid & lanes[winner].head.bank = b then
          found := true;
          granted[winner] := true;
          flight[1][b].valid := true;
          flight[1][b].lane := winner;
          flight[1][b].cost := cost_of(lanes[winner].head.cell);
          flight[1][b].candidate := lanes[winner].head.candidate;
          flight[1][b].cell := lanes[winner].head.cell;
          pointer[b] := (winner + 1) % LANES;
        end;
      end;
      if !found then
        clear_flight(flight[1][b]);
      end;
    end;

    for l: lane_t do
      if granted[l] then
        lanes[l].tags[1].valid := true;
        lanes[l].tags[1].last := lanes[l].head.last;
        lanes[l].tags[1].candidate := lanes[l].head.candidate;
        lanes[l].tags[1].cell := lanes[l].head.cell;

        -- a grant shifts the pair
        lanes[l].head := lanes[l].next;
        clear_request(lanes[l].next);
      else
        clear_tag(lanes[l].tags[1]);
      end;

      -- walker refills the pair, one cell a cycle
      w := lanes[l].walker;
      if w.valid & !lanes[l].next.valid then
        cell.valid := true;
        cell.bank := bank_of(shape[w.candidate], w.position);
        cell.last := w.position + 1 = cell_count(shape[w.candidate]);
        cell.candidate := w.candidate;
        cell.cell := w.position;
        if lanes[l].head.valid then
          lanes[l].next := cell;
        else
          lanes[l].head := cell;
        end;
        if cell.last then
          lanes[l].walker.valid := false;
          undefine lanes[l].walker.candidate;
          undefine lanes[l].walker.position;
        else
          lanes[l].walker.position := w.position + 1;
        end;
      end;
    end;

    -- fetch into a free slot; an empty candidate is full at once
    if fetching then
      shape[fetched] := k;
      lanes[fetch_lane].slots[fetch_slot].candidate := fetched;
      if cell_count(k) = 0 then
        lanes[fetch_lane].slots[fetch_slot].state := full;
        lanes[fetch_lane].slots[fetch_slot].sum := 0;
      else
        if !exists s: slot_t do lanes[fetch_lane].slots[s].state = walking end then
          lanes[fetch_lane].close := fetch_slot;
        end;
        lanes[fetch_lane].slots[fetch_slot].state := walking;
        lanes[fetch_lane].walker.valid := true;
        lanes[fetch_lane].walker.candidate := fetched;
        lanes[fetch_lane].walker.position := 0;
      end;
      fetched := fetched + 1;
    end;

    -- progress while res_ready is high
    if ready & !accepted_now then
      if stall = STALL_LIMIT then
        error "res_ready high and no beat accepted for STALL_LIMIT cycles";
      end;
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;
end;

invariant "next request only behind a head"
  forall l: lane_t do !lanes[l].next.valid | lanes[l].head.valid end;

invariant "candidates in flight hold a slot"
  forall l: lane_t do
    (lanes[l].walker.valid | lanes[l].head.valid | exists t: stage_t do lanes[l].tags[t].valid end)
      -> exists s: slot_t do lanes[l].slots[s].state = walking end
  end;

liveness "every batch ends"
  fetched = 0 & accepted = 0 & !output.valid;
