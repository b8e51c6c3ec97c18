const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  CANDIDATES: 4;
  CELLS: 2;
  -- cut from 11 to keep the state space small, since only equality across banks matters
  LATENCY: 3;
  SHAPES: 7;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  candidate_t: 0..CANDIDATES-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  index_t: 0..CANDIDATES;
  stage_t: 1..LATENCY;
  depth_t: 0..LATENCY+1;
  cost_t: 0..CELLS;
  sum_t: 0..3;
  shape_t: 0..SHAPES-1;

  reply_t: enum { none, grant, retry };
  slot_state_t: enum { free, walking, full };

  request_t: record
    valid: boolean;
    candidate: candidate_t;
    cell: cell_t;
    bank: bank_t;
  end;

  response_t: record
    valid: boolean;
    candidate: candidate_t;
    cell: cell_t;
    cost: cost_t;
  end;

  flight_t: record
    valid: boolean;
    lane: lane_t;
    candidate: candidate_t;
    cell: cell_t;
  end;

  expect_t: record
    candidate: candidate_t;
    cell: cell_t;
    last: boolean;
  end;

  slot_r: record
    state: slot_state_t;
    candidate: candidate_t;
    sum: sum_t;
  end;

  lane_r: record
    walking: boolean;
    candidate: candidate_t;
    granted: count_t;
    waiting: boolean;
    queue: array [0..LATENCY] of expect_t;
    depth: depth_t;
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
  request: array [lane_t] of request_t;
  reply: array [lane_t] of reply_t;
  response: array [lane_t] of response_t;
  flight: array [stage_t] of array [bank_t] of flight_t;
  pointer: array [bank_t] of lane_t;
  output: beat_t;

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

function lane_idle(l: lane_t): boolean;
begin
  if lanes[l].walking | lanes[l].waiting | lanes[l].depth != 0 | request[l].valid then
    return false;
  end;
  for s: slot_t do
    if lanes[l].slots[s].state != free then
      return false;
    end;
  end;
  return true;
end;

-- lanes present work as soon as they have it, as the hardware does
function lane_busy(l: lane_t): boolean;
begin
  if lanes[l].walking & !lanes[l].waiting then
    return true;
  end;
  return fetched < CANDIDATES & !lanes[l].walking & !lanes[l].waiting
         & exists s: slot_t do lanes[l].slots[s].state = free end;
end;

procedure clear_slot(var slot: slot_r);
begin
  slot.state := free;
  undefine slot.candidate;
  undefine slot.sum;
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
  found: boolean;
begin
  if output.batch != batch then
    error "beat from another batch";
  end;

  if output.best then
    if accepted != CANDIDATES then
      error "best beat before every result";
    end;
    found := false;
    for c: candidate_t do
      if !found | expected_sum(shape[c]) < best_sum then
        best_sum := expected_sum(shape[c]);
        best_candidate := c;
        found := true;
      end;
    end;
    assert output.candidate = best_candidate & output.sum = best_sum "best beat names the wrong candidate";
    for l: lane_t do
      assert lane_idle(l) "batch ends with work in a lane";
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
    lanes[l].walking := false;
    undefine lanes[l].candidate;
    undefine lanes[l].granted;
    lanes[l].waiting := false;
    undefine lanes[l].queue;
    lanes[l].depth := 0;
    lanes[l].sum := 0;
    for s: slot_t do
      clear_slot(lanes[l].slots[s]);
    end;
    lanes[l].close := 0;
    request[l].valid := false;
    undefine request[l].candidate;
    undefine request[l].cell;
    undefine request[l].bank;
    reply[l] := none;
    response[l].valid := false;
    undefine response[l].candidate;
    undefine response[l].cell;
    undefine response[l].cost;
  end;
  for t: stage_t do
    for b: bank_t do
      flight[t][b].valid := false;
      undefine flight[t][b].lane;
      undefine flight[t][b].candidate;
      undefine flight[t][b].cell;
    end;
  end;
  for b: bank_t do
    pointer[b] := 0;
  end;
  output.valid := false;
  undefine output.best;
  undefine output.batch;
  undefine output.candidate;
  undefine output.sum;
end;

-- lane takes the next candidate into a free slot
ruleset l: lane_t; s: slot_t; k: shape_t do
  rule "fetch"
    fetched < CANDIDATES & !lanes[l].walking & !lanes[l].waiting & lanes[l].slots[s].state = free
    & (s = 0 | lanes[l].slots[0].state != free)
  ==>
  begin
    shape[fetched] := k;
    lanes[l].slots[s].candidate := fetched;
    if cell_count(k) = 0 then
      lanes[l].slots[s].state := full;
      lanes[l].slots[s].sum := 0;
    else
      if forall t: slot_t do lanes[l].slots[t].state != walking end then
        lanes[l].close := s;
      end;
      lanes[l].slots[s].state := walking;
      lanes[l].walking := true;
      lanes[l].candidate := fetched;
      lanes[l].granted := 0;
    end;
    fetched := fetched + 1;
  end;
end;

ruleset l: lane_t do
  rule "send request"
    lanes[l].walking & !lanes[l].waiting
  ==>
  begin
    if request[l].valid then
      error "request sent over an unanswered one";
    end;
    request[l].valid := true;
    request[l].candidate := lanes[l].candidate;
    request[l].cell := lanes[l].granted;
    request[l].bank := bank_of(shape[lanes[l].candidate], lanes[l].granted);
    lanes[l].waiting := true;
  end;

  rule "receive reply"
    reply[l] != none
  ==>
  var
    last: boolean;
  begin
    if !lanes[l].waiting then
      error "reply to a lane that has no request";
    end;
    if reply[l] = grant then
      if lanes[l].depth > LATENCY then
        error "more grants in flight than the latency allows";
      end;
      last := lanes[l].granted + 1 = cell_count(shape[lanes[l].candidate]);
      lanes[l].queue[lanes[l].depth].candidate := lanes[l].candidate;
      lanes[l].queue[lanes[l].depth].cell := lanes[l].granted;
      lanes[l].queue[lanes[l].depth].last := last;
      lanes[l].depth := lanes[l].depth + 1;
      if last then
        lanes[l].walking := false;
        undefine lanes[l].candidate;
        undefine lanes[l].granted;
      else
        lanes[l].granted := lanes[l].granted + 1;
      end;
    end;
    lanes[l].waiting := false;
    reply[l] := none;
  end;

  rule "receive cost"
    response[l].valid
  ==>
  var
    head: expect_t;
    c: slot_t;
  begin
    if lanes[l].depth = 0 then
      error "cost for a lane that requested none";
    end;
    head := lanes[l].queue[0];
    if head.candidate != response[l].candidate | head.cell != response[l].cell then
      error "cost out of grant order or for another lane";
    end;

    -- pop the tag queue
    for i: 0..LATENCY-1 do
      if i + 1 < lanes[l].depth then
        lanes[l].queue[i] := lanes[l].queue[i + 1];
      end;
    end;
    lanes[l].depth := lanes[l].depth - 1;
    undefine lanes[l].queue[lanes[l].depth];

    lanes[l].sum := lanes[l].sum + response[l].cost;
    if head.last then
      c := lanes[l].close;
      if lanes[l].slots[c].state != walking | lanes[l].slots[c].candidate != head.candidate then
        error "last cell closes a slot that is not its own";
      end;
      assert lanes[l].sum = expected_sum(shape[head.candidate]) "candidate sum differs from its cells";
      lanes[l].slots[c].state := full;
      lanes[l].slots[c].sum := lanes[l].sum;
      lanes[l].sum := 0;
      for t: slot_t do
        if lanes[l].slots[t].state = walking then
          lanes[l].close := t;
        end;
      end;
    end;

    response[l].valid := false;
    undefine response[l].candidate;
    undefine response[l].cell;
    undefine response[l].cost;
  end;
end;

-- one clock cycle of scheduler, banks and result port, once every lane has
-- taken its messages and sent what it can
ruleset ready: boolean; pick_lane: lane_t; pick_slot: slot_t do
  rule "cycle"
    forall l: lane_t do reply[l] = none & !response[l].valid & !lane_busy(l) end
    & ((exists l: lane_t do exists s: slot_t do lanes[l].slots[s].state = full end end)
         ? ((!output.valid | ready) & lanes[pick_lane].slots[pick_slot].state = full)
         : (pick_lane = 0 & pick_slot = 0))
  ==>
  var
    winner: flight_t;
    next: lane_t;
    any_full: boolean;
  begin
    -- banks return the oldest grants
    for b: bank_t do
      if flight[LATENCY][b].valid then
        if bank_of(shape[flight[LATENCY][b].candidate], flight[LATENCY][b].cell) != b then
          error "cost returned by the wrong bank";
        end;
        if response[flight[LATENCY][b].lane].valid then
          error "two costs for one lane in one cycle";
        end;
        response[flight[LATENCY][b].lane].valid := true;
        response[flight[LATENCY][b].lane].candidate := flight[LATENCY][b].candidate;
        response[flight[LATENCY][b].lane].cell := flight[LATENCY][b].cell;
        response[flight[LATENCY][b].lane].cost := cost_of(flight[LATENCY][b].cell);
      end;
    end;
    for t := LATENCY to 2 by -1 do
      flight[t] := flight[t - 1];
    end;

    -- one grant per bank, round robin from the pointer
    for b: bank_t do
      winner.valid := false;
      for i: lane_t do
        next := (pointer[b] + i) % LANES;
        if !winner.valid & request[next].valid & request[next].bank = b then
          winner.valid := true;
          winner.lane := next;
          winner.candidate := request[next].candidate;
          winner.cell := request[next].cell;
        end;
      end;
      if winner.valid then
        flight[1][b] := winner;
        pointer[b] := (winner.lane + 1) % LANES;
      else
        flight[1][b].valid := false;
        undefine flight[1][b].lane;
        undefine flight[1][b].candidate;
        undefine flight[1][b].cell;
      end;
    end;
    for l: lane_t do
      if request[l].valid then
        if flight[1][request[l].bank].valid & flight[1][request[l].bank].lane = l then
          reply[l] := grant;
        else
          reply[l] := retry;
        end;
        request[l].valid := false;
        undefine request[l].candidate;
        undefine request[l].cell;
        undefine request[l].bank;
      end;
    end;

    -- result port
    if output.valid & ready then
      accept_beat();
      output.valid := false;
      undefine output.best;
      undefine output.batch;
      undefine output.candidate;
      undefine output.sum;
    end;
    any_full := exists l: lane_t do exists s: slot_t do lanes[l].slots[s].state = full end end;
    if !output.valid & any_full then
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
  end;
end;

invariant "slots never overbooked"
  forall l: lane_t do
    (exists s: slot_t do lanes[l].slots[s].state = walking end) | lanes[l].depth = 0
  end;

liveness "every batch ends"
  fetched = 0 & accepted = 0 & !output.valid;
