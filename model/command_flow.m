const
  LANES: 2;
  QUEUE: 4;                -- lane queue depth, equal to the credit round trip
  FIFO: 3;                 -- resolve FIFO depth, equal to its round trip
  BEATS: 3;                -- beats per tile
  COMMANDS: 5;             -- tiler commands after each reset
  RESETS: 2;               -- clk resets after power-up
  RESET_WIDTH: 3;          -- minimum rst_n low time in cycles
  BUS_STAGES: 2;
  RESET_STAGES: 2;

type
  lane_t: 0..LANES-1;
  number_t: 0..COMMANDS;           -- 0 is the clear walk
  seen_t: -1..COMMANDS;
  next_t: 1..COMMANDS+1;
  beat_t: 0..BEATS-1;
  kind_t: enum { UPDATE, RESOLVE, CLEAR_WALK };
  work_t: enum { IDLE, BUSY, WALKING };
  setup_t: enum { WAIT_CONFIG, ISSUE_CLEAR, RUNNING };
  reset_action_t: enum { KEEP_PIN, PULL_LOW, RELEASE_PIN };
  epoch_t: 0..RESETS;             -- resets seen, power-up is 0

  reset_stage_t: record
    active: boolean;
    epoch: epoch_t;
  end;

  command_t: record
    valid: boolean;
    kind: kind_t;
    number: number_t;
    mask: array [lane_t] of boolean;
  end;

  queued_t: record
    kind: kind_t;
    number: number_t;
  end;

  entry_t: record
    valid: boolean;
    number: number_t;
    beat: beat_t;
    epoch: epoch_t;
  end;

  beat_record_t: record
    number: number_t;
    beat: beat_t;
    last: boolean;
  end;

  lane_state_t: record
    queue: array [0..QUEUE-1] of queued_t;
    count: 0..QUEUE;
    work: work_t;
    walk_number: number_t;
    walk_beat: beat_t;
    owed: 0..QUEUE;                -- credits still to return
    credit_out: boolean;           -- cmd_credit register
    credit_epoch: epoch_t;
    resolve_credit: 0..FIFO;
    entry_out: entry_t;            -- res_valid and res_data registers
    epoch: epoch_t;                -- last reset the lane has seen
    seen: seen_t;
  end;

  accepted_t: record
    kind: kind_t;
    mask: array [lane_t] of boolean;
  end;

var
  -- RESET
  top_reset: boolean;
  reset_timer: 0..RESET_WIDTH;
  resets_left: 0..RESETS;
  epoch: epoch_t;
  reset_pipe: array [1..RESET_STAGES] of reset_stage_t;

  -- DISTRIBUTOR AND BROADCAST
  setup: setup_t;
  skid: array [0..1] of command_t;
  skid_count: 0..2;
  credit: array [lane_t] of 0..QUEUE;
  bus: array [1..BUS_STAGES] of command_t;
  credit_stage: array [lane_t] of boolean;   -- lane 0 only
  credit_stage_epoch: array [lane_t] of epoch_t;

  -- LANES
  lanes: array [lane_t] of lane_state_t;

  -- RESOLVE
  fifo: array [lane_t] of array [0..FIFO-1] of entry_t;
  fifo_count: array [lane_t] of 0..FIFO;
  resolve_credit_out: array [lane_t] of boolean;
  output: array [0..1] of beat_record_t;
  output_count: 0..2;
  beat_counter: beat_t;

  -- REFERENCE
  next_number: next_t;
  accepted: array [1..COMMANDS] of accepted_t;
  resolve_done: number_t;
  beat_next: beat_t;

-- LANE WIRING

function bus_tap(k: lane_t): 1..BUS_STAGES;
begin
  return k + 1;
end;

function reset_tap(k: lane_t): 1..RESET_STAGES;
begin
  return k + 1;
end;

-- Lane 0 is near on the bus and returns its credit through one stage, lane 1
-- is far on the bus and returns it directly, so both loops take 4 cycles.
function credit_staged(k: lane_t): boolean;
begin
  return k = 0;
end;

-- RESET VALUES

procedure reset_lane(k: lane_t; reset_epoch: epoch_t);
begin
  undefine lanes[k];
  lanes[k].count := 0;
  lanes[k].work := IDLE;
  lanes[k].owed := QUEUE;
  lanes[k].credit_out := false;
  lanes[k].resolve_credit := FIFO;
  lanes[k].entry_out.valid := false;
  lanes[k].epoch := reset_epoch;
  lanes[k].seen := -1;
end;

procedure reset_top();
begin
  setup := WAIT_CONFIG;
  undefine skid;
  skid_count := 0;
  for k: lane_t do
    credit[k] := 0;
    credit_stage[k] := false;
    undefine credit_stage_epoch[k];
    undefine fifo[k];
    fifo_count[k] := 0;
    resolve_credit_out[k] := false;
  end;
  for j: 1..BUS_STAGES do
    undefine bus[j];
    bus[j].valid := false;
  end;
  undefine output;
  output_count := 0;
  beat_counter := 0;

  next_number := 1;
  undefine accepted;
  resolve_done := 0;
  beat_next := 0;
end;

-- REFERENCE ORDER

function next_for_lane(k: lane_t; seen: seen_t): seen_t;
begin
  if seen = -1 then return 0; end;
  for n: 1..COMMANDS do
    if n > seen & n < next_number then
      if accepted[n].mask[k] then return n; end;
    end;
  end;
  return -1;
end;

function next_resolve(): number_t;
begin
  for n: 1..COMMANDS do
    if n > resolve_done & n < next_number then
      if accepted[n].kind = RESOLVE then return n; end;
    end;
  end;
  return 0;
end;

function bus_holding(k: lane_t): 0..BUS_STAGES;
var count: 0..BUS_STAGES;
begin
  count := 0;
  for j: 1..BUS_STAGES do
    if j <= bus_tap(k) & bus[j].valid then
      if bus[j].mask[k] then count := count + 1; end;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  if top_reset | setup != RUNNING | skid_count != 0 | output_count != 0 then return false; end;
  if next_resolve() != 0 then return false; end;
  for j: 1..BUS_STAGES do
    if bus[j].valid then return false; end;
  end;
  for j: 1..RESET_STAGES do
    if reset_pipe[j].active then return false; end;
  end;
  for k: lane_t do
    if credit[k] != QUEUE | credit_stage[k] | fifo_count[k] != 0 | resolve_credit_out[k] then return false; end;
    if lanes[k].count != 0 | lanes[k].work != IDLE | lanes[k].owed != 0 then return false; end;
    if lanes[k].credit_out | lanes[k].entry_out.valid | lanes[k].resolve_credit != FIFO then return false; end;
    if next_for_lane(k, lanes[k].seen) != -1 then return false; end;
  end;
  return true;
end;

-- LANE EDGE

procedure lane_edge(k: lane_t; command: command_t; credit_back: boolean; top_running: boolean; advance: boolean);
var
  free: boolean;
  head: queued_t;
  expected: seen_t;
begin
  if reset_pipe[reset_tap(k)].active then
    assert !(command.valid & command.mask[k]) "command reached a lane in reset";
    assert !(credit_back & top_running) "resolve credit reached a lane in reset";
    reset_lane(k, reset_pipe[reset_tap(k)].epoch);
    return;
  end;
  assert !(credit_back & top_running & lanes[k].epoch != epoch)
    "resolve credit reached a lane that has not seen the reset";

  -- resolve credit from the top, usable at once
  if credit_back then
    assert lanes[k].resolve_credit < FIFO "resolve credit counter above FIFO depth";
    lanes[k].resolve_credit := lanes[k].resolve_credit + 1;
  end;

  -- walk sends one entry a cycle while it has credit
  free := lanes[k].work = IDLE;
  undefine lanes[k].entry_out;
  lanes[k].entry_out.valid := false;
  if lanes[k].work = WALKING & lanes[k].resolve_credit > 0 then
    lanes[k].entry_out.valid := true;
    lanes[k].entry_out.number := lanes[k].walk_number;
    lanes[k].entry_out.beat := lanes[k].walk_beat;
    lanes[k].entry_out.epoch := lanes[k].epoch;
    lanes[k].resolve_credit := lanes[k].resolve_credit - 1;
    if lanes[k].walk_beat = BEATS - 1 then
      free := true;
    else
      lanes[k].walk_beat := lanes[k].walk_beat + 1;
    end;
  end;
  if lanes[k].work = BUSY & advance then
    free := true;
  end;

  -- pop the queue head
  if free then
    lanes[k].work := IDLE;
    undefine lanes[k].walk_number;
    undefine lanes[k].walk_beat;
    if lanes[k].count > 0 then
      head := lanes[k].queue[0];
      for i: 0..QUEUE-2 do
        lanes[k].queue[i] := lanes[k].queue[i + 1];
      end;
      undefine lanes[k].queue[QUEUE - 1];
      lanes[k].count := lanes[k].count - 1;
      lanes[k].owed := lanes[k].owed + 1;

      if lanes[k].epoch = epoch then
        expected := next_for_lane(k, lanes[k].seen);
        assert head.number = expected "lane took a command out of order";
        lanes[k].seen := head.number;
      end;

      if head.kind = RESOLVE then
        lanes[k].work := WALKING;
        lanes[k].walk_number := head.number;
        lanes[k].walk_beat := 0;
      else
        lanes[k].work := BUSY;
      end;
    end;
  end;

  -- credit pulse, one a cycle
  lanes[k].credit_out := false;
  undefine lanes[k].credit_epoch;
  if lanes[k].owed > 0 then
    lanes[k].credit_out := true;
    lanes[k].credit_epoch := lanes[k].epoch;
    lanes[k].owed := lanes[k].owed - 1;
  end;

  -- command from the broadcast stage
  if command.valid & command.mask[k] then
    assert lanes[k].count < QUEUE "lane queue overflow";
    lanes[k].queue[lanes[k].count].kind := command.kind;
    lanes[k].queue[lanes[k].count].number := command.number;
    lanes[k].count := lanes[k].count + 1;
  end;
end;

-- ONE CLOCK EDGE

procedure clock(offer: 0..4; res_ready: boolean; advance_0: boolean; advance_1: boolean;
                config: boolean; action: reset_action_t);
var
  in_reset: boolean;
  tapped: array [lane_t] of command_t;
  credit_in: array [lane_t] of boolean;
  credit_in_epoch: array [lane_t] of epoch_t;
  credit_pulse: array [lane_t] of boolean;
  credit_pulse_epoch: array [lane_t] of epoch_t;
  entry_in: array [lane_t] of entry_t;
  credit_back: array [lane_t] of boolean;
  issue: command_t;
  can_issue: boolean;
  ready: boolean;
  assemble: boolean;
  head: entry_t;
begin
  -- reset pin
  in_reset := top_reset;
  if action = PULL_LOW then
    in_reset := true;
    reset_timer := RESET_WIDTH - 1;
    if resets_left > 0 then resets_left := resets_left - 1; end;
  elsif action = RELEASE_PIN then
    in_reset := false;
  elsif top_reset & reset_timer > 0 then
    reset_timer := reset_timer - 1;
  end;
  ready := !in_reset & setup = RUNNING & skid_count < 2;

  -- values crossing between top and lanes at this edge
  for k: lane_t do
    tapped[k] := bus[bus_tap(k)];
    credit_pulse[k] := lanes[k].credit_out;
    credit_pulse_epoch[k] := (lanes[k].credit_out ? lanes[k].credit_epoch : epoch);
    if credit_staged(k) then
      credit_in[k] := credit_stage[k];
      credit_in_epoch[k] := (credit_stage[k] ? credit_stage_epoch[k] : epoch);
    else
      credit_in[k] := credit_pulse[k];
      credit_in_epoch[k] := credit_pulse_epoch[k];
    end;
    entry_in[k] := lanes[k].entry_out;
    credit_back[k] := resolve_credit_out[k];
  end;

  -- lanes
  lane_edge(0, tapped[0], credit_back[0], !top_reset, advance_0);
  lane_edge(1, tapped[1], credit_back[1], !top_reset, advance_1);

  -- reset pipeline to the lanes
  if action = PULL_LOW & epoch < RESETS then epoch := epoch + 1; end;
  for j := RESET_STAGES to 2 by -1 do
    reset_pipe[j] := reset_pipe[j - 1];
  end;
  reset_pipe[1].active := in_reset;
  reset_pipe[1].epoch := epoch;

  if in_reset then
    reset_top();
    top_reset := true;
    return;
  end;
  top_reset := false;
  reset_timer := 0;

  -- res output, valid/ready
  if output_count > 0 & res_ready then
    assert output[0].number = next_resolve() "beat from the wrong tile";
    assert output[0].beat = beat_next "beat out of order";
    assert output[0].last = (beat_next = BEATS - 1) "res_last on the wrong beat";
    if beat_next = BEATS - 1 then
      resolve_done := output[0].number;
      beat_next := 0;
    else
      beat_next := beat_next + 1;
    end;
    output[0] := output[1];
    undefine output[1];
    output_count := output_count - 1;
  end;

  -- beat assembly, one entry from every lane
  assemble := output_count < 2;
  for k: lane_t do
    if fifo_count[k] = 0 then assemble := false; end;
  end;
  for k: lane_t do
    resolve_credit_out[k] := false;
  end;
  if assemble then
    head := fifo[0][0];
    for k: lane_t do
      assert fifo[k][0].number = head.number & fifo[k][0].beat = head.beat
        "beat assembled from entries of different beats";
      for i: 0..FIFO-2 do
        fifo[k][i] := fifo[k][i + 1];
      end;
      undefine fifo[k][FIFO - 1];
      fifo_count[k] := fifo_count[k] - 1;
      resolve_credit_out[k] := true;
    end;
    assert head.beat = beat_counter "beat counter and entries disagree";
    output[output_count].number := head.number;
    output[output_count].beat := head.beat;
    output[output_count].last := beat_counter = BEATS - 1;
    output_count := output_count + 1;
    beat_counter := (beat_counter + 1) % BEATS;
  end;

  -- resolve entries into the FIFOs
  for k: lane_t do
    if entry_in[k].valid then
      assert entry_in[k].epoch = epoch "resolve entry from before the reset";
      assert fifo_count[k] < FIFO "resolve FIFO overflow";
      fifo[k][fifo_count[k]] := entry_in[k];
      fifo_count[k] := fifo_count[k] + 1;
    end;
  end;

  -- command credits
  for k: lane_t do
    if credit_in[k] then
      assert credit_in_epoch[k] = epoch "credit from before the reset counted";
      assert credit[k] < QUEUE "credit counter above queue depth";
      credit[k] := credit[k] + 1;
    end;
    if credit_staged(k) then
      credit_stage[k] := credit_pulse[k];
      undefine credit_stage_epoch[k];
      if credit_pulse[k] then credit_stage_epoch[k] := credit_pulse_epoch[k]; end;
    end;
  end;

  -- issue onto the broadcast bus
  undefine issue;
  issue.valid := false;
  if setup = ISSUE_CLEAR then
    issue.valid := true;
    issue.kind := CLEAR_WALK;
    issue.number := 0;
    for k: lane_t do issue.mask[k] := true; end;
  elsif setup = RUNNING & skid_count > 0 then
    issue := skid[0];
  end;
  can_issue := issue.valid;
  if can_issue then
    for k: lane_t do
      if issue.mask[k] & credit[k] = 0 then can_issue := false; end;
    end;
  end;
  for j := BUS_STAGES to 2 by -1 do
    bus[j] := bus[j - 1];
  end;
  undefine bus[1];
  bus[1].valid := false;
  if can_issue then
    bus[1] := issue;
    for k: lane_t do
      if issue.mask[k] then credit[k] := credit[k] - 1; end;
    end;
    if setup = ISSUE_CLEAR then
      setup := RUNNING;
    else
      skid[0] := skid[1];
      undefine skid[1];
      skid_count := skid_count - 1;
    end;
  end;

  -- configuration from the ring side
  if setup = WAIT_CONFIG & config then
    setup := ISSUE_CLEAR;
  end;

  -- prim_ input
  if ready & offer != 0 then
    skid[skid_count].valid := true;
    skid[skid_count].number := next_number;
    if offer = 4 then
      skid[skid_count].kind := RESOLVE;
      for k: lane_t do skid[skid_count].mask[k] := true; end;
    else
      skid[skid_count].kind := UPDATE;
      skid[skid_count].mask[0] := offer = 1 | offer = 3;
      skid[skid_count].mask[1] := offer = 2 | offer = 3;
    end;
    accepted[next_number].kind := skid[skid_count].kind;
    accepted[next_number].mask := skid[skid_count].mask;
    next_number := next_number + 1;
    skid_count := skid_count + 1;
  end;
end;

-- START

startstate "power-up reset"
begin
  top_reset := true;
  reset_timer := RESET_WIDTH - 1;
  resets_left := RESETS;
  epoch := 0;
  for j: 1..RESET_STAGES do
    reset_pipe[j].active := true;
    reset_pipe[j].epoch := 0;
  end;
  reset_top();
  for k: lane_t do reset_lane(k, 0); end;
end;

-- CLOCK RULES
-- Once everything has drained a reset is always allowed, so that the end of a
-- run is not reported as a deadlock. Such a reset starts no new epoch.

ruleset offer: 0..4; res_ready: boolean; advance_0: boolean; advance_1: boolean;
        config: boolean; action: reset_action_t do
  rule "clock edge"
    (offer != 0 -> (!top_reset & setup = RUNNING & skid_count < 2 & next_number <= COMMANDS & action != PULL_LOW))
    & (res_ready -> output_count > 0)
    & (advance_0 -> lanes[0].work = BUSY)
    & (advance_1 -> lanes[1].work = BUSY)
    & (config -> setup = WAIT_CONFIG & !top_reset)
    & (action = PULL_LOW -> (!top_reset & (resets_left > 0 | quiet())))
    & (action = RELEASE_PIN -> (top_reset & reset_timer = 0))
  ==>
  begin
    clock(offer, res_ready, advance_0, advance_1, config, action);
  end;
end;

-- CHECKS

invariant "command credits are conserved"
  forall k: lane_t do
    (top_reset | lanes[k].epoch != epoch) |
    credit[k] + bus_holding(k) + lanes[k].count + lanes[k].owed
      + (lanes[k].credit_out ? 1 : 0) + (credit_stage[k] ? 1 : 0) = QUEUE
  end;

invariant "resolve credits are conserved"
  forall k: lane_t do
    (top_reset | lanes[k].epoch != epoch) |
    lanes[k].resolve_credit + (lanes[k].entry_out.valid ? 1 : 0) + fifo_count[k]
      + (resolve_credit_out[k] ? 1 : 0) = FIFO
  end;

-- COVERAGE

cover "far lane queue full" lanes[1].count = QUEUE;
cover "issue waits for a credit" skid_count > 0 & setup = RUNNING & credit[1] = 0 & skid[0].mask[1];
cover "resolve FIFO full" fifo_count[0] = FIFO | fifo_count[1] = FIFO;
cover "walk waits for a resolve credit" lanes[1].work = WALKING & lanes[1].resolve_credit = 0;
cover "two tiles in one FIFO" fifo_count[0] >= 2 & fifo[0][0].number != fifo[0][fifo_count[0] - 1].number;
cover "reset during a walk" top_reset & lanes[1].work = WALKING;
cover "old credit in flight during reset" top_reset & lanes[1].epoch != epoch & lanes[1].credit_out;
