const
  PIXELS: 2;
  DEPTHS: 2;
  STENCILS: 3;
  TAGS: 3;
  COMMANDS: 4;             -- commands after the clear walk
  CLEAR_DEPTH: 1;
  CLEAR_STENCIL: 0;
  CLEAR_TAG: 0;
  FORWARD_THREE: true;     -- forwarding from the pixel three ahead
  WALK_WAITS: true;        -- walk starts only with the pipeline empty

type
  pixel_t: 0..PIXELS-1;
  depth_t: 0..DEPTHS-1;
  stencil_t: 0..STENCILS-1;
  tag_t: 0..TAGS-1;
  count_t: 0..COMMANDS;
  op_t: enum { OPAQUE, SHADOW_BACK, SHADOW_FRONT, RESOLVE, CLEAR_WALK };

  word_t: record
    depth: depth_t;
    stencil: stencil_t;
  end;

  entry_t: record           -- resolve output of one pixel
    stencil: stencil_t;
    tag: tag_t;
  end;

  command_t: record
    valid: boolean;
    op: op_t;
    first: pixel_t;
    last: pixel_t;
    next: pixel_t;
    depth: array [pixel_t] of depth_t;
    tag: tag_t;
    expect_word: array [pixel_t] of word_t;
    expect_tag: array [pixel_t] of tag_t;
    expect_entry: array [pixel_t] of entry_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    pixel: pixel_t;
    depth: depth_t;
    tag: tag_t;
    read_word: word_t;       -- e1 and e2
    read_tag: tag_t;
    write_word: word_t;      -- e3
    write_tag: tag_t;
    expect_word: word_t;
    expect_tag: tag_t;
    expect_entry: entry_t;
  end;

  word_write_t: record
    valid: boolean;
    pixel: pixel_t;
    word: word_t;
  end;

  tag_write_t: record
    valid: boolean;
    pixel: pixel_t;
    tag: tag_t;
  end;

var
  -- MACROS
  ds_memory: array [pixel_t] of word_t;
  tag_memory: array [pixel_t] of tag_t;

  -- PIPELINE
  current: command_t;
  walk_drain: boolean;     -- next command waits for the last walk write
  phase: 0..1;             -- tag reads at phase 1 edges, writes at phase 0
  s0: stage_t;             -- read address register
  s1: stage_t;             -- macro output
  s2: stage_t;             -- read data register
  s3: stage_t;             -- write data register
  written_1: word_write_t; -- word written one edge ago
  written_2: word_write_t; -- word written two edges ago
  tag_written: tag_write_t;

  -- SEQUENTIAL REFERENCE
  reference_word: array [pixel_t] of word_t;
  reference_tag: array [pixel_t] of tag_t;
  commands_left: count_t;

-- FUNCTIONS

function uses_tag(op: op_t): boolean;
begin
  return op = OPAQUE | op = RESOLVE | op = CLEAR_WALK;
end;

function is_walk(op: op_t): boolean;
begin
  return op = RESOLVE | op = CLEAR_WALK;
end;

function update_word(op: op_t; depth: depth_t; word: word_t): word_t;
var result: word_t;
begin
  result := word;
  switch op
  case OPAQUE:
    if depth <= word.depth then result.depth := depth; end;
  case SHADOW_BACK:
    if depth > word.depth then result.stencil := (word.stencil + 1) % STENCILS; end;
  case SHADOW_FRONT:
    if depth > word.depth then result.stencil := (word.stencil + STENCILS - 1) % STENCILS; end;
  end;
  return result;
end;

function update_tag(depth: depth_t; tag: tag_t; word: word_t; old_tag: tag_t): tag_t;
begin
  if depth <= word.depth then return tag; end;
  return old_tag;
end;

function clear_word(): word_t;
var word: word_t;
begin
  word.depth := CLEAR_DEPTH;
  word.stencil := CLEAR_STENCIL;
  return word;
end;

procedure empty_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !s0.valid & !s1.valid & !s2.valid & !s3.valid;
end;

function can_issue(): boolean;
begin
  if !current.valid then return false; end;
  if is_walk(current.op) then
    return phase = 0 & (current.next != current.first | !WALK_WAITS | pipeline_empty());
  end;
  if current.op = OPAQUE then
    return phase = 0 & (!walk_drain | pipeline_empty());
  end;
  return !walk_drain | pipeline_empty();
end;

function takes_command(): boolean;
begin
  return !current.valid | (can_issue() & current.next = current.last);
end;

function pending(p: pixel_t): boolean;
begin
  if current.valid & current.next <= p & p <= current.last then return true; end;
  return (s0.valid & s0.pixel = p) | (s1.valid & s1.pixel = p)
       | (s2.valid & s2.pixel = p) | (s3.valid & s3.pixel = p);
end;

-- ACCEPT A COMMAND

procedure accept(op: op_t; first: pixel_t; last: pixel_t; depth_0: depth_t; depth_1: depth_t; tag: tag_t);
begin
  undefine current;
  current.valid := true;
  current.op := op;
  current.first := first;
  current.last := last;
  current.next := first;
  if uses_tag(op) & !is_walk(op) then current.tag := tag; end;

  for p: pixel_t do
    if first <= p & p <= last then
      if is_walk(op) then
        if op = RESOLVE then
          current.expect_entry[p].stencil := reference_word[p].stencil;
          current.expect_entry[p].tag := reference_tag[p];
        end;
        reference_word[p] := clear_word();
        reference_tag[p] := CLEAR_TAG;
      else
        current.depth[p] := (p = 0 ? depth_0 : depth_1);
        if op = OPAQUE then
          reference_tag[p] := update_tag(current.depth[p], tag, reference_word[p], reference_tag[p]);
        end;
        reference_word[p] := update_word(op, current.depth[p], reference_word[p]);
      end;
      current.expect_word[p] := reference_word[p];
      if uses_tag(op) then current.expect_tag[p] := reference_tag[p]; end;
    end;
  end;

  commands_left := commands_left - 1;
end;

-- ONE CLOCK EDGE

procedure clock(offered: boolean; op: op_t; first: pixel_t; last: pixel_t;
                depth_0: depth_t; depth_1: depth_t; tag: tag_t);
var
  next_s1: stage_t;
  next_s3: stage_t;
  word: word_t;
  old_tag: tag_t;
  entry: entry_t;
  issue: boolean;
  taken: boolean;
begin
  issue := can_issue();
  taken := offered & takes_command();

  -- tag port
  assert !(s0.valid & uses_tag(s0.op) & s3.valid & uses_tag(s3.op))
    "tag port read and write at one edge";

  -- e3: update with forwarding, newest first
  empty_stage(next_s3);
  if s2.valid then
    next_s3 := s2;
    if is_walk(s2.op) then
      -- The entry comes from the read data register without forwarding,
      -- which is why a walk starts only with the pipeline empty.
      if s2.op = RESOLVE then
        entry.stencil := s2.read_word.stencil;
        entry.tag := s2.read_tag;
        assert entry = s2.expect_entry "resolve output differs from sequential state";
      end;
      next_s3.write_word := clear_word();
      next_s3.write_tag := CLEAR_TAG;
    else
      if s3.valid & s3.pixel = s2.pixel then
        word := s3.write_word;
      elsif written_1.valid & written_1.pixel = s2.pixel then
        word := written_1.word;
      elsif FORWARD_THREE & written_2.valid & written_2.pixel = s2.pixel then
        word := written_2.word;
      else
        word := s2.read_word;
      end;
      next_s3.write_word := update_word(s2.op, s2.depth, word);
      if s2.op = OPAQUE then
        if tag_written.valid & tag_written.pixel = s2.pixel then
          old_tag := tag_written.tag;
        else
          old_tag := s2.read_tag;
        end;
        next_s3.write_tag := update_tag(s2.depth, s2.tag, word, old_tag);
      end;
    end;
    undefine next_s3.read_word;
    undefine next_s3.read_tag;
  end;

  -- e1: macro read returns the old word on a same-address write
  -- Memory is undefined until the clear walk writes it, so a read that
  -- would use an older value leaves the data undefined and fails when used.
  next_s1 := s0;
  if s0.valid & s0.op != CLEAR_WALK then
    next_s1.read_word := ds_memory[s0.pixel];
    if uses_tag(s0.op) & !isundefined(tag_memory[s0.pixel]) then
      next_s1.read_tag := tag_memory[s0.pixel];
    end;
  end;

  -- e4: macro write
  written_2 := written_1;
  undefine written_1;
  written_1.valid := false;
  undefine tag_written;
  tag_written.valid := false;
  if s3.valid then
    assert s3.write_word = s3.expect_word "written word differs from sequential state";
    ds_memory[s3.pixel] := s3.write_word;
    written_1.valid := true;
    written_1.pixel := s3.pixel;
    written_1.word := s3.write_word;
    if uses_tag(s3.op) then
      assert s3.write_tag = s3.expect_tag "written tag differs from sequential state";
      tag_memory[s3.pixel] := s3.write_tag;
      tag_written.valid := true;
      tag_written.pixel := s3.pixel;
      tag_written.tag := s3.write_tag;
    end;
  end;

  -- advance
  s3 := next_s3;
  s2 := s1;
  s1 := next_s1;

  -- e0: issue the next pixel
  empty_stage(s0);
  if issue then
    walk_drain := false;
    s0.valid := true;
    s0.op := current.op;
    s0.pixel := current.next;
    if !is_walk(current.op) then s0.depth := current.depth[current.next]; end;
    if current.op = OPAQUE then s0.tag := current.tag; end;
    s0.expect_word := current.expect_word[current.next];
    if uses_tag(current.op) then s0.expect_tag := current.expect_tag[current.next]; end;
    if current.op = RESOLVE then s0.expect_entry := current.expect_entry[current.next]; end;
    if current.next = current.last then
      walk_drain := is_walk(current.op);
      undefine current;
      current.valid := false;
    else
      current.next := current.next + 1;
    end;
  end;
  if walk_drain & pipeline_empty() then walk_drain := false; end;

  -- queue head taken once the previous command has issued its last pixel
  if taken then
    accept(op, first, last, depth_0, depth_1, tag);
  end;

  phase := 1 - phase;
end;

-- START

startstate "clear walk after reset"
begin
  undefine ds_memory;
  undefine tag_memory;
  undefine reference_word;
  undefine reference_tag;
  walk_drain := false;
  phase := 0;
  empty_stage(s0);
  empty_stage(s1);
  empty_stage(s2);
  empty_stage(s3);
  undefine written_1;
  written_1.valid := false;
  undefine written_2;
  written_2.valid := false;
  undefine tag_written;
  tag_written.valid := false;
  commands_left := 1;
  accept(CLEAR_WALK, 0, PIXELS - 1, 0, 0, 0);
  commands_left := COMMANDS;
end;

-- CLOCK RULES

rule "idle edge"
  true
==>
begin
  clock(false, OPAQUE, 0, 0, 0, 0, 0);
end;

ruleset op: op_t; first: pixel_t; last: pixel_t; depth_0: depth_t; depth_1: depth_t; tag: tag_t do
  rule "edge with command"
    commands_left > 0 & first <= last
    & (is_walk(op) -> (first = 0 & last = PIXELS - 1 & depth_0 = 0 & depth_1 = 0 & tag = 0))
    & op != CLEAR_WALK
    & (op = OPAQUE -> tag != CLEAR_TAG)
    & (op != OPAQUE -> tag = 0)
    & (first > 0 -> depth_0 = 0)
    & (last < 1 -> depth_1 = 0)
  ==>
  begin
    clock(true, op, first, last, depth_0, depth_1, tag);
  end;
end;

-- CHECKS

invariant "idle pixels equal the sequential state"
  forall p: pixel_t do
    pending(p) | (ds_memory[p] = reference_word[p] & tag_memory[p] = reference_tag[p])
  end;

-- COVERAGE

cover "forward from one ahead" s2.valid & !is_walk(s2.op) & s3.valid & s3.pixel = s2.pixel;
cover "forward from two ahead" s2.valid & !is_walk(s2.op) & written_1.valid & written_1.pixel = s2.pixel;
cover "forward from three ahead" s2.valid & !is_walk(s2.op) & written_2.valid & written_2.pixel = s2.pixel;
cover "SHADOW right behind OPAQUE" s2.valid & s3.valid & s3.op = OPAQUE & s2.op != OPAQUE & s2.pixel = s3.pixel;
cover "tag forwarded" s2.valid & s2.op = OPAQUE & tag_written.valid & tag_written.pixel = s2.pixel;
cover "RESOLVE one cycle after the last write" s0.valid & s0.op = RESOLVE & s0.pixel = 0 & !s1.valid & !s2.valid & !s3.valid & written_2.valid;
