const
  LANES: 2;
  PATTERNS: 4;
  RESULTS: 4;
  PATH: 2;
  READ: 2;
  DEPTH: 2;
  CREDITS: 2;

type
  lane_t: 0..LANES-1;
  seq_t: 0..RESULTS;
  count_t: 0..RESULTS+1;
  entry_t: 0..RESULTS+1;
  flit_t: record
    valid: boolean;
    lane: lane_t;
    seq: seq_t;
  end;
  phase_t: enum { choosing, running, finished };

var
  phase: phase_t;

  -- lanes with an item in each result entry, entry RESULTS is the end entry
  pattern: array[0..RESULTS] of 1..PATTERNS-1;
  chosen: entry_t;

  -- sender
  entry: entry_t;
  position: lane_t;
  taken: array[lane_t] of count_t;

  -- path, queues, read pipeline and output register
  path: array[1..PATH] of flit_t;
  queue: array[lane_t] of record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of seq_t;
  end;
  reading: array[1..READ] of flit_t;
  output: flit_t;

  -- credits: counter, input register, and the interface's own count
  credit: array[lane_t] of 0..CREDITS;
  pulse: array[lane_t] of boolean;
  granted: array[lane_t] of 0..CREDITS;

  received: array[lane_t] of count_t;

function bit(value: 0..PATTERNS-1; lane: lane_t): boolean;
var
  rest: 0..PATTERNS-1;
  shift: 0..LANES;
begin
  rest := value;
  shift := lane;
  while shift > 0 do
    rest := rest / 2;
    shift := shift - 1;
  end;
  return rest % 2 = 1;
end;

function total(lane: lane_t): count_t;
var sum: count_t;
begin
  sum := 0;
  for e := 0 to RESULTS do
    if bit(pattern[e], lane) then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

procedure empty(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.lane;
  undefine flit.seq;
end;

-- move the sender to the next lane with an item, or past the end entry
procedure settle();
var searching: boolean;
begin
  searching := true;
  while searching do
    if entry > RESULTS then
      searching := false;
      undefine position;
    elsif bit(pattern[entry], position) then
      searching := false;
    elsif position = LANES-1 then
      entry := entry + 1;
      position := 0;
    else
      position := position + 1;
    end;
  end;
end;

procedure clear_pass();
begin
  phase := choosing;
  undefine pattern;
  chosen := 0;
  undefine entry;
  undefine position;
  for l: lane_t do
    taken[l] := 0;
    received[l] := 0;
  end;
end;

startstate "core reset"
begin
  clear_pass();
  for s := 1 to PATH do
    empty(path[s]);
  end;
  for l: lane_t do
    queue[l].count := 0;
    undefine queue[l].slot;
    credit[l] := 0;
    pulse[l] := false;
    granted[l] := 0;
  end;
  for s := 1 to READ do
    empty(reading[s]);
  end;
  empty(output);
end;

-- credits carry over from the previous pass
rule "next pass"
  phase = finished
==>
begin
  clear_pass();
end;

ruleset lanes: 1..PATTERNS-1 do
  rule "choose entry"
    phase = choosing & chosen < RESULTS
  ==>
  begin
    pattern[chosen] := lanes;
    chosen := chosen + 1;
    if chosen = RESULTS then
      pattern[RESULTS] := PATTERNS-1;
      entry := 0;
      position := 0;
      settle();
      phase := running;
    end;
  end;
end;

ruleset returns: 0..PATTERNS-1; pick: lane_t do
  rule "cycle"
    phase = running
    & forall l: lane_t do !bit(returns, l) | granted[l] < CREDITS end
  ==>
  var
    lane: lane_t;
    stored: array[lane_t] of 0..DEPTH;
    pending: array[lane_t] of 0..PATH;
    used: array[lane_t] of 0..2;
    reads: array[lane_t] of boolean;
    written: boolean;
    eligible: array[lane_t] of boolean;
    winner: lane_t;
    next_output: flit_t;
    fetched: flit_t;
    sum: 0..CREDITS+1;
    take: boolean;
  begin
    -- counts at the start of the cycle
    for l: lane_t do
      stored[l] := queue[l].count;
      pending[l] := 0;
      used[l] := 0;
      reads[l] := false;
    end;
    for s := 1 to PATH do
      if path[s].valid then
        pending[path[s].lane] := pending[path[s].lane] + 1;
      end;
    end;
    for s := 1 to READ do
      if reading[s].valid then
        reads[reading[s].lane] := true;
      end;
    end;

    -- output register sends, the interface checks
    if output.valid then
      lane := output.lane;
      assert granted[lane] > 0 "flit arrives with no credit";
      granted[lane] := granted[lane] - 1;
      assert output.seq = received[lane] "flit lost, repeated or out of order";
      received[lane] := received[lane] + 1;
    end;
    empty(next_output);

    -- end of the path: bypass or queue write
    written := false;
    if path[PATH].valid then
      lane := path[PATH].lane;
      cover "flit queued behind a read of its lane" credit[lane] > 0 & stored[lane] = 0 & reads[lane];
      if credit[lane] > 0 & stored[lane] = 0 & !reads[lane] & !reading[READ].valid then
        cover "flit bypasses the queue" true;
        next_output := path[PATH];
        used[lane] := used[lane] + 1;
      else
        assert queue[lane].count < DEPTH "queue write to a full queue";
        cover "queue fills" queue[lane].count = DEPTH-1;
        queue[lane].slot[queue[lane].count] := path[PATH].seq;
        queue[lane].count := queue[lane].count + 1;
        written := true;
      end;
    end;

    -- queue read when the port is free
    empty(fetched);
    if !written then
      for l: lane_t do
        eligible[l] := stored[l] > 0 & credit[l] > used[l];
      end;
      winner := pick;
      if !eligible[winner] then
        winner := LANES-1 - winner;
      end;
      if eligible[winner] then
        fetched.valid := true;
        fetched.lane := winner;
        fetched.seq := queue[winner].slot[0];
        for i := 0 to DEPTH-2 do
          if i + 1 < queue[winner].count then
            queue[winner].slot[i] := queue[winner].slot[i+1];
          end;
        end;
        queue[winner].count := queue[winner].count - 1;
        undefine queue[winner].slot[queue[winner].count];
        used[winner] := used[winner] + 1;
      end;
    end;

    if reading[READ].valid then
      assert !next_output.valid "output register overwritten";
      next_output := reading[READ];
    end;
    for s := READ to 2 by -1 do
      reading[s] := reading[s-1];
    end;
    reading[1] := fetched;
    output := next_output;

    -- credits
    for l: lane_t do
      sum := credit[l] - used[l];
      if pulse[l] then
        sum := sum + 1;
      end;
      assert sum <= CREDITS "credit count above the maximum";
      cover "credit count at the maximum" sum = CREDITS;
      credit[l] := sum;
      pulse[l] := bit(returns, l);
      if pulse[l] then
        granted[l] := granted[l] + 1;
      end;
    end;

    -- sender
    take := false;
    if entry <= RESULTS then
      lane := position;
      take := stored[lane] + pending[lane] < DEPTH;
      cover "sender waits for queue room" !take;
    end;
    for s := PATH to 2 by -1 do
      path[s] := path[s-1];
    end;
    if take then
      path[1].valid := true;
      path[1].lane := lane;
      path[1].seq := taken[lane];
      taken[lane] := taken[lane] + 1;
      if position = LANES-1 then
        entry := entry + 1;
        position := 0;
      else
        position := position + 1;
      end;
      settle();
    else
      empty(path[1]);
    end;

    -- pass drained
    if entry > RESULTS
       & forall s: 1..PATH do !path[s].valid end
       & forall s: 1..READ do !reading[s].valid end
       & !output.valid
       & forall l: lane_t do queue[l].count = 0 end
    then
      for l: lane_t do
        assert received[l] = total(l) "flit never delivered";
      end;
      phase := finished;
    end;
  end;
end;

liveness "pass drains" phase = finished;

/*
left out:
- sizes: two lanes, four result entries and the end entry, queues of 2 flits, a credit
  maximum of 2, and a path of 2 stages instead of 3
- flit contents: a flit is its lane and its place in the lane's stream, and node,
  bucket and end items are alike
- the payload read, pass buffers, tags and credit_overflow. A correct interface never
  overflows a counter, so the model asserts that instead
- delays inside the interface: it takes every flit at once and holds credits back at
  random. Each lane's credits come back independently of the other lane's flits
- the queue macro's layout: each lane has a FIFO, and one access a cycle is shared
- the read arbiter: any lane with a stored flit and a credit may win, which includes
  taking lanes in turn

decided here, not stated by the specification:
- a flit's credit is used when the flit is committed to the output, by the bypass or
  by the queue read, not when the output register sends it. Taken only at the send,
  one credit lets two flits of a lane leave
- a read is decided in one cycle, the macro samples its address at the end of the
  next, and the data enters the output register at the end of the cycle after that.
  A flit is therefore being read for two cycles
- the bypass and the read test the counter at the start of the cycle, without the
  pulse held in the credit input register
- the sender counts the stored flits at the start of the cycle, including one that is
  read in that cycle
- credits carry over from one pass to the next

the copy that lets a flit bypass while a flit of its lane is being read
(tests/cases/model_link_bypass_while_read.patch) fails with "flit lost, repeated or out
of order". Lane 1's first flit is queued for want of a credit and read when one
arrives, and the lane's second flit reaches the end of the path in the next cycle,
bypasses, and reaches the interface first.
*/
