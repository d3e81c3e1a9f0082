-- Read, completion, drain and tag reuse across the engine, one rule per message step

const
  TAGS: 2;
  SUBBANKS: 2;
  LANES: 2;
  DRAIN_CREDITS: 2;
  KMERS: 2;
  SEQUENCES: 4;

type
  tag_t: scalarset(TAGS);
  subbank_t: scalarset(SUBBANKS);
  lane_t: scalarset(LANES);
  count_t: 0..KMERS;
  sequence_t: 0..SEQUENCES-1;
  credit_t: 0..DRAIN_CREDITS;
  slot_t: 0..DRAIN_CREDITS-1;
  state_t: enum { Free, Open, Closed, Draining };

  -- tag tracker entry, with the k-mers sent to each sub-bank kept for the checks
  tracker_t: record
    state: state_t;
    sequence: sequence_t;
    issued: count_t;
    completed: count_t;
    sent: array [subbank_t] of count_t;
  end;

  -- lane unit, its fabric input buffer entry and the credit loop between them
  lane_state_t: record
    busy: boolean;
    tag: tag_t;
    subbank: subbank_t;
    credit: 0..1;
    returning: 0..1;
  end;

  flit_t: record
    valid: boolean;
    tag: tag_t;
    subbank: subbank_t;
  end;

  drain_queue_t: record
    count: credit_t;
    entries: array [slot_t] of tag_t;
  end;

  beat_t: record
    valid: boolean;
    tag: tag_t;
    value: count_t;
  end;

var
  tracker: array [tag_t] of tracker_t;
  next_sequence: sequence_t;
  drain_sequence: sequence_t;
  output_sequence: sequence_t;

  -- read on the stream between its first and last beat
  receiving: boolean;
  receiving_tag: tag_t;

  lanes: array [lane_t] of lane_state_t;
  forward: array [lane_t] of flit_t;

  -- sub-banks
  counter: array [subbank_t] of array [tag_t] of count_t;
  completions: array [subbank_t] of array [tag_t] of count_t;
  drains: array [subbank_t] of drain_queue_t;
  drain_credits: credit_t;

  -- reverse path: sub-bank beat buffers in the join, score buffer in the top
  reverse: array [subbank_t] of beat_t;
  reverse_credit: array [subbank_t] of 0..1;
  reverse_returning: array [subbank_t] of 0..1;
  score: beat_t;
  score_credit: 0..1;
  score_returning: 0..1;

procedure Release(tag: tag_t);
begin
  undefine tracker[tag];
  tracker[tag].state := Free;
end;

procedure Allocate(tag: tag_t; last: boolean);
begin
  tracker[tag].sequence := next_sequence;
  next_sequence := (next_sequence + 1) % SEQUENCES;
  tracker[tag].issued := 0;
  tracker[tag].completed := 0;
  for subbank: subbank_t do tracker[tag].sent[subbank] := 0; end;
  if last then
    tracker[tag].state := Closed;
  else
    tracker[tag].state := Open;
    receiving := true;
    receiving_tag := tag;
  end;
end;

-- A beat's k-mer is counted as issued when the beat is accepted
procedure Issue(tag: tag_t; lane: lane_t; subbank: subbank_t);
begin
  tracker[tag].issued := tracker[tag].issued + 1;
  tracker[tag].sent[subbank] := tracker[tag].sent[subbank] + 1;
  lanes[lane].busy := true;
  lanes[lane].tag := tag;
  lanes[lane].subbank := subbank;
end;

function DrainsInFlight(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for tag: tag_t do
    if tracker[tag].state = Draining then count := count + 1; end;
  end;
  return count;
end;

function InFlight(tag: tag_t): boolean;
begin
  return tracker[tag].state = Open | tracker[tag].state = Closed;
end;

-- intake

-- Only a read's last beat can be short, so a first beat without k-mer ends its read
ruleset tag: tag_t do
  rule "short read"
    !receiving & tracker[tag].state = Free
  ==>
    Allocate(tag, true);
  end;
end;

ruleset tag: tag_t; last: boolean; lane: lane_t; subbank: subbank_t do
  rule "first beat with k-mer"
    !receiving & tracker[tag].state = Free & !lanes[lane].busy
  ==>
    Allocate(tag, last);
    Issue(tag, lane, subbank);
  end;
end;

ruleset lane: lane_t; subbank: subbank_t do
  rule "last beat"
    receiving & !lanes[lane].busy
  ==>
    Issue(receiving_tag, lane, subbank);
    tracker[receiving_tag].state := Closed;
    receiving := false;
    undefine receiving_tag;
  end;
end;

-- forward path

ruleset lane: lane_t do
  rule "lane sends k-mer"
    lanes[lane].busy & lanes[lane].credit > 0
  ==>
    assert !forward[lane].valid "fabric input buffer overflow";
    forward[lane].valid := true;
    forward[lane].tag := lanes[lane].tag;
    forward[lane].subbank := lanes[lane].subbank;
    lanes[lane].credit := lanes[lane].credit - 1;
    lanes[lane].busy := false;
    undefine lanes[lane].tag;
    undefine lanes[lane].subbank;
  end;

  rule "lane credit arrives"
    lanes[lane].returning > 0
  ==>
    lanes[lane].returning := lanes[lane].returning - 1;
    lanes[lane].credit := lanes[lane].credit + 1;
  end;

  rule "sub-bank counts k-mer"
    forward[lane].valid
  ==>
    alias subbank: forward[lane].subbank; tag: forward[lane].tag do
      assert InFlight(tag) "k-mer of a tag that is not in flight";
      assert counter[subbank][tag] < KMERS "counter beyond the k-mers sent";
      counter[subbank][tag] := counter[subbank][tag] + 1;
      completions[subbank][tag] := completions[subbank][tag] + 1;
    end;
    undefine forward[lane];
    forward[lane].valid := false;
    lanes[lane].returning := lanes[lane].returning + 1;
  end;
end;

-- completion and drain

ruleset subbank: subbank_t; tag: tag_t do
  rule "completion arrives"
    completions[subbank][tag] > 0
  ==>
    assert InFlight(tag) "completion of a tag that is not in flight";
    assert tracker[tag].completed < tracker[tag].issued "more completions than k-mers issued";
    completions[subbank][tag] := completions[subbank][tag] - 1;
    tracker[tag].completed := tracker[tag].completed + 1;
  end;
end;

ruleset tag: tag_t do
  rule "drain issued"
    tracker[tag].state = Closed
    & tracker[tag].sequence = drain_sequence
    & tracker[tag].completed = tracker[tag].issued
    & drain_credits > 0
  ==>
    for subbank: subbank_t do
      assert drains[subbank].count < DRAIN_CREDITS "drain queue overflow";
      drains[subbank].entries[drains[subbank].count] := tag;
      drains[subbank].count := drains[subbank].count + 1;
    end;
    tracker[tag].state := Draining;
    drain_credits := drain_credits - 1;
    drain_sequence := (drain_sequence + 1) % SEQUENCES;
  end;
end;

-- The sub-bank reads and clears the tag's counters in one step
ruleset subbank: subbank_t do
  rule "sub-bank drains"
    drains[subbank].count > 0 & reverse_credit[subbank] > 0
  ==>
    alias tag: drains[subbank].entries[0] do
      assert tracker[tag].state = Draining "drain of a tag that is not draining";
      assert counter[subbank][tag] = tracker[tag].sent[subbank] "drain reads before every k-mer was counted";
      assert !reverse[subbank].valid "reverse buffer overflow";
      reverse[subbank].valid := true;
      reverse[subbank].tag := tag;
      reverse[subbank].value := counter[subbank][tag];
      counter[subbank][tag] := 0;
    end;
    for slot: slot_t do
      if slot + 1 < drains[subbank].count then
        drains[subbank].entries[slot] := drains[subbank].entries[slot + 1];
      end;
    end;
    undefine drains[subbank].entries[drains[subbank].count - 1];
    drains[subbank].count := drains[subbank].count - 1;
    reverse_credit[subbank] := 0;
  end;

  rule "reverse credit arrives"
    reverse_returning[subbank] > 0
  ==>
    reverse_returning[subbank] := 0;
    reverse_credit[subbank] := 1;
  end;
end;

-- result

rule "join sums sub-bank beats"
  (forall subbank: subbank_t do reverse[subbank].valid end) & score_credit > 0
==>
  assert !score.valid "score buffer overflow";
  assert forall first: subbank_t do forall other: subbank_t do
    reverse[other].tag = reverse[first].tag end end "join mixes two reads";
  score.valid := true;
  score.value := 0;
  for subbank: subbank_t do
    score.tag := reverse[subbank].tag;
    score.value := score.value + reverse[subbank].value;
    undefine reverse[subbank];
    reverse[subbank].valid := false;
    reverse_returning[subbank] := 1;
  end;
  score_credit := 0;
end;

rule "score credit arrives"
  score_returning > 0
==>
  score_returning := 0;
  score_credit := 1;
end;

rule "result leaves"
  score.valid
==>
  alias tag: score.tag do
    assert tracker[tag].state = Draining "result of a tag that is not draining";
    assert tracker[tag].sequence = output_sequence "result out of intake order";
    assert score.value = tracker[tag].issued "result misses k-mers";
    Release(tag);
  end;
  output_sequence := (output_sequence + 1) % SEQUENCES;
  drain_credits := drain_credits + 1;
  undefine score;
  score.valid := false;
  score_returning := 1;
end;

startstate
begin
  for tag: tag_t do Release(tag); end;
  next_sequence := 0;
  drain_sequence := 0;
  output_sequence := 0;
  receiving := false;
  undefine receiving_tag;
  for lane: lane_t do
    undefine lanes[lane];
    lanes[lane].busy := false;
    lanes[lane].credit := 1;
    lanes[lane].returning := 0;
    undefine forward[lane];
    forward[lane].valid := false;
  end;
  for subbank: subbank_t do
    for tag: tag_t do
      counter[subbank][tag] := 0;
      completions[subbank][tag] := 0;
    end;
    undefine drains[subbank].entries;
    drains[subbank].count := 0;
    undefine reverse[subbank];
    reverse[subbank].valid := false;
    reverse_credit[subbank] := 1;
    reverse_returning[subbank] := 0;
  end;
  drain_credits := DRAIN_CREDITS;
  undefine score;
  score.valid := false;
  score_credit := 1;
  score_returning := 0;
end;

-- a free tag has nothing left anywhere in the engine
invariant "free tag owns nothing"
  forall tag: tag_t do
    tracker[tag].state = Free ->
      !(receiving & receiving_tag = tag)
      & (forall lane: lane_t do
           !(lanes[lane].busy & lanes[lane].tag = tag) & !(forward[lane].valid & forward[lane].tag = tag)
         end)
      & (forall subbank: subbank_t do
           counter[subbank][tag] = 0 & completions[subbank][tag] = 0
           & !(reverse[subbank].valid & reverse[subbank].tag = tag)
           & (forall slot: slot_t do slot >= drains[subbank].count | drains[subbank].entries[slot] != tag end)
         end)
      & !(score.valid & score.tag = tag)
  end;

invariant "one drain credit held by every draining tag"
  drain_credits + DrainsInFlight() = DRAIN_CREDITS;

liveness "every read can leave" forall tag: tag_t do tracker[tag].state = Free end;
