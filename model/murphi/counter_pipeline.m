-- Counter pipeline of one sub-bank, one rule per clock cycle

const
  TAGS: 2;
  WORDS: 1;
  LANES: 2;
  COUNT_MAX: 3;
  PATIENCE: 2;
  UPDATES: TAGS * WORDS * LANES;

type
  tag_t: 0..TAGS-1;
  word_t: 0..WORDS-1;
  lane_t: 0..LANES-1;
  count_t: 0..COUNT_MAX;
  pointer_t: 0..WORDS;
  wait_t: 0..PATIENCE;
  queue_t: 0..TAGS;
  update_t: 0..UPDATES;
  request_t: 0..TAGS;
  data_t: array [lane_t] of count_t;
  kind_t: enum { Update, Drain };
  phase_t: enum { Active, Queued, Draining };

  -- counter address register and read stage
  access_t: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    word: word_t;
    lane: lane_t;
    data: data_t;
  end;

  -- write register and the word written at the last edge
  write_t: record
    valid: boolean;
    tag: tag_t;
    word: word_t;
    data: data_t;
  end;

var
  memory: array [tag_t] of array [word_t] of data_t;
  touched: array [tag_t] of array [word_t] of boolean;
  address: access_t;
  reading: access_t;
  pending: write_t;
  written: write_t;

  -- drain engine
  phase: array [tag_t] of phase_t;
  queue: array [tag_t] of tag_t;
  queued: queue_t;
  pointer: pointer_t;
  beats: pointer_t;
  waited: wait_t;

  -- value every read must see
  expected: array [tag_t] of array [word_t] of data_t;

procedure ClearAccess(var entry: access_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearWrite(var entry: write_t);
begin
  undefine entry;
  entry.valid := false;
end;

function Busy(tag: tag_t): boolean;
begin
  return (address.valid & address.kind = Update & address.tag = tag)
       | (reading.valid & reading.kind = Update & reading.tag = tag);
end;

function DrainInFlight(): boolean;
begin
  return (address.valid & address.kind = Drain) | (reading.valid & reading.kind = Drain);
end;

-- Read data after the bypass and the touched bit
function Bypassed(entry: access_t): data_t;
var zero: data_t;
begin
  for lane: lane_t do zero[lane] := 0; end;
  if pending.valid & pending.tag = entry.tag & pending.word = entry.word then
    return pending.data;
  elsif written.valid & written.tag = entry.tag & written.word = entry.word then
    return written.data;
  elsif !touched[entry.tag][entry.word] then
    return zero;
  else
    return entry.data;
  end;
end;

-- One clock cycle with the update and drain command that arrive in it
procedure Cycle(update: update_t; request: request_t);
var
  value: data_t;
  next_pending: write_t;
  next_address: access_t;
  head: tag_t;
  finished: boolean;
begin
  ClearWrite(next_pending);
  ClearAccess(next_address);
  finished := false;

  -- read stage: check, then increment into the write register or a beat into the queue
  if reading.valid then
    value := Bypassed(reading);
    assert value = expected[reading.tag][reading.word] "read misses the latest value";
    if reading.kind = Drain then
      assert reading.word = beats "beat out of order";
      beats := beats + 1;
    end;
    if reading.kind = Update then
      if value[reading.lane] < COUNT_MAX then
        value[reading.lane] := value[reading.lane] + 1;
      end;
      expected[reading.tag][reading.word] := value;
      next_pending.valid := true;
      next_pending.tag := reading.tag;
      next_pending.word := reading.word;
      next_pending.data := value;
    end;
  end;

  -- new update into the counter address register
  if update < UPDATES then
    next_address.valid := true;
    next_address.kind := Update;
    next_address.tag := update / (WORDS * LANES);
    next_address.word := (update / LANES) % WORDS;
    next_address.lane := update % LANES;
  end;

  -- drain: an untouched word gives a zero beat once no read is in flight, a touched word needs a free port cycle
  if queued > 0 then
    head := queue[0];
    if pointer < WORDS then
      if !touched[head][pointer] then
        if !DrainInFlight() then
          for lane: lane_t do
            assert expected[head][pointer][lane] = 0 "untouched word holds a count";
          end;
          assert pointer = beats "beat out of order";
          beats := beats + 1;
          pointer := pointer + 1;
        end;
      elsif update = UPDATES then
        next_address.valid := true;
        next_address.kind := Drain;
        next_address.tag := head;
        next_address.word := pointer;
        pointer := pointer + 1;
        waited := 0;
      else
        waited := waited + 1;
      end;
    elsif !DrainInFlight() then
      finished := true;
    end;
  end;

  -- edge: touched bit with the write register, macro read returns the old word on a write
  if next_pending.valid then
    touched[next_pending.tag][next_pending.word] := true;
  end;
  if address.valid then
    address.data := memory[address.tag][address.word];
  end;
  if pending.valid then
    memory[pending.tag][pending.word] := pending.data;
    written := pending;
  else
    ClearWrite(written);
  end;
  reading := address;
  address := next_address;
  pending := next_pending;

  -- drain done: clear the touched bits and hand the tag back for reuse
  if finished then
    head := queue[0];
    for word: word_t do
      touched[head][word] := false;
      for lane: lane_t do expected[head][word][lane] := 0; end;
    end;
    phase[head] := Active;
    for slot: tag_t do
      if slot + 1 < queued then
        queue[slot] := queue[slot + 1];
      end;
    end;
    undefine queue[queued - 1];
    queued := queued - 1;
    if queued > 0 then
      phase[queue[0]] := Draining;
      pointer := 0;
      beats := 0;
      waited := 0;
    else
      undefine pointer;
      undefine beats;
      undefine waited;
    end;
  end;

  -- drain command for a tag whose updates have all reached the write register
  if request < TAGS then
    queue[queued] := request;
    queued := queued + 1;
    if queued = 1 then
      phase[request] := Draining;
      pointer := 0;
      beats := 0;
      waited := 0;
    else
      phase[request] := Queued;
    end;
  end;
end;

ruleset update: 0..UPDATES do
  ruleset request: 0..TAGS do
    rule "cycle"
      (update = UPDATES | phase[update / (WORDS * LANES)] = Active)
      & (update = UPDATES | queued = 0 | waited < PATIENCE)
      & (request = TAGS | (phase[request] = Active & !Busy(request)
                           & (update = UPDATES | update / (WORDS * LANES) != request)))
    ==>
      Cycle(update, request);
    end;
  end;
end;

startstate
begin
  for tag: tag_t do
    phase[tag] := Active;
    for word: word_t do
      touched[tag][word] := false;
      for lane: lane_t do
        memory[tag][word][lane] := COUNT_MAX;
        expected[tag][word][lane] := 0;
      end;
    end;
  end;
  ClearAccess(address);
  ClearAccess(reading);
  ClearWrite(pending);
  ClearWrite(written);
  undefine queue;
  queued := 0;
  undefine pointer;
  undefine beats;
  undefine waited;
end;

invariant "drain queue holds distinct queued tags"
  forall tag: tag_t do
    (phase[tag] = Active) = (forall slot: tag_t do slot >= queued | queue[slot] != tag end)
  end;

liveness "every drain can finish" queued = 0;
