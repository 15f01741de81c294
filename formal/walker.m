const
  NODES: 7;
  LANES: 2;
  STAGES: 3;
  ENTRIES: 4;
  MACRO: 1;
  PATTERNS: 4;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  lane_t: 0..LANES-1;
  stage_t: 1..STAGES;
  mask_t: array[lane_t] of boolean;
  group_t: record
    next: count_t;
    left: count_t;
    mask: mask_t;
  end;
  phase_t: enum { pick_lanes, build_tree, walking, finished };

var
  phase: phase_t;

  -- pass and tree, fixed for the pass
  lanes: mask_t;
  children: array[node_t] of 0..NODES-1;
  open: array[node_t] of mask_t;
  loaded: count_t;
  building: count_t;

  -- pipeline, stage STAGES is decide
  flight: array[stage_t] of record
    valid: boolean;
    node: node_t;
  end;

  -- current group and stack
  current_valid: boolean;
  current: group_t;
  top_valid: boolean;
  top: group_t;
  macro: array[0..MACRO-1] of group_t;
  depth: 0..MACRO;
  refill: 0..2;

  -- result buffer, items left in each entry
  entries: array[0..ENTRIES-1] of 0..LANES;
  occupied: 0..ENTRIES;

  -- checker
  delivered: array[lane_t] of count_t;
  walk_over: boolean;
  end_committed: boolean;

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

function base(node: node_t): count_t;
var
  sum: 0..NODES*NODES;
  index: count_t;
begin
  sum := 1;
  index := 0;
  while index < node do
    sum := sum + children[index];
    index := index + 1;
  end;
  return sum;
end;

-- the rank-th needed node of a lane in depth-first order, NODES past the last
function reference(lane: lane_t; rank: count_t): count_t;
var
  pending: array[0..NODES-1] of node_t;
  size: count_t;
  node: node_t;
  first: count_t;
  seen: count_t;
  descend: boolean;
begin
  if !lanes[lane] then
    return NODES;
  end;
  pending[0] := 0;
  size := 1;
  seen := 0;
  while size > 0 do
    size := size - 1;
    node := pending[size];
    descend := false;
    if children[node] > 0 then
      descend := open[node][lane];
    end;
    if descend then
      first := base(node);
      for c := children[node] - 1 to 0 by -1 do
        pending[size] := first + c;
        size := size + 1;
      end;
    else
      if seen = rank then
        return node;
      end;
      seen := seen + 1;
    end;
  end;
  return NODES;
end;

procedure deliver(lane: lane_t; node: node_t);
var expected: count_t;
begin
  expected := reference(lane, delivered[lane]);
  assert expected != NODES "lane receives an item it does not need";
  assert expected = node "lane receives an item out of depth-first order";
  delivered[lane] := delivered[lane] + 1;
end;

procedure commit(items: 1..LANES);
begin
  assert occupied < ENTRIES "result buffer overflow";
  entries[occupied] := items;
  occupied := occupied + 1;
end;

procedure push(next: count_t; left: count_t; mask: mask_t);
begin
  assert refill = 0 "push meets a stack refill";
  assert left <= 7 "pushed group larger than the stack field";
  if top_valid then
    cover "push spills the top register" true;
    assert depth < MACRO "stack overflow";
    macro[depth] := top;
    depth := depth + 1;
  end;
  top.next := next;
  top.left := left;
  top.mask := mask;
  top_valid := true;
end;

procedure clear_pass();
begin
  undefine lanes;
  undefine children;
  undefine open;
  loaded := 0;
  building := 0;
  for s: stage_t do
    flight[s].valid := false;
    undefine flight[s].node;
  end;
  current_valid := false;
  undefine current;
  top_valid := false;
  undefine top;
  undefine macro;
  depth := 0;
  refill := 0;
  undefine entries;
  occupied := 0;
  for l: lane_t do
    delivered[l] := 0;
  end;
  walk_over := false;
  end_committed := false;
end;

startstate "reset"
begin
  phase := pick_lanes;
  clear_pass();
end;

rule "next pass"
  phase = finished
==>
begin
  phase := pick_lanes;
  clear_pass();
end;

-- lanes that hold a box
ruleset choice: 1..PATTERNS-1 do
  rule "pick lanes"
    phase = pick_lanes
  ==>
  begin
    for l: lane_t do
      lanes[l] := bit(choice, l);
    end;
    loaded := 1;
    building := 0;
    phase := build_tree;
  end;
end;

-- level-order layout, so every child base lies above its parent
ruleset count: 0..NODES-1; bits: 0..PATTERNS-1 do
  rule "build node"
    phase = build_tree
    & building < loaded
    & loaded + count <= NODES
    & (count > 0 | bits = 0)
    & forall l: lane_t do lanes[l] | !bit(bits, l) end
  ==>
  begin
    children[building] := count;
    if count > 0 then
      for l: lane_t do
        if lanes[l] then
          open[building][l] := bit(bits, l);
        else
          undefine open[building][l];
        end;
      end;
    end;
    loaded := loaded + count;
    building := building + 1;

    if building = loaded then
      current_valid := true;
      current.next := 0;
      current.left := 1;
      current.mask := lanes;
      phase := walking;
    end;
  end;
end;

ruleset take: boolean do
  rule "cycle"
    phase = walking & (!take | occupied > 0)
  ==>
  var
    held: 0..ENTRIES;
    busy: 0..STAGES;
    room: boolean;
    loading: 0..2;
    node: node_t;
    items: 0..LANES;
    descend: mask_t;
    descent: boolean;
    younger: boolean;
    after: 0..NODES*2;
    issued: boolean;
    issue: node_t;
    ends: 0..LANES;
  begin
    -- counts at the start of the cycle
    held := occupied;
    busy := 0;
    for s: stage_t do
      if flight[s].valid then
        busy := busy + 1;
      end;
    end;
    room := held + busy + 1 <= ENTRIES;
    loading := refill;
    younger := exists s: 1..STAGES-1 do flight[s].valid end;

    -- decide
    if flight[STAGES].valid then
      node := flight[STAGES].node;
      items := 0;
      descent := false;
      for l: lane_t do
        descend[l] := false;
        if current.mask[l] then
          if children[node] > 0 then
            descend[l] := open[node][l];
          end;
          if descend[l] then
            descent := true;
          else
            deliver(l, node);
            items := items + 1;
          end;
        end;
      end;
      if items > 0 then
        commit(items);
      end;

      if descent then
        cover "descent squashes two results" forall s: 1..STAGES-1 do flight[s].valid end;

        -- squash
        for s := 1 to STAGES-1 do
          flight[s].valid := false;
          undefine flight[s].node;
        end;

        after := current.next + current.left - node - 1;
        if after > 0 then
          push(node + 1, after, current.mask);
        end;
        current.next := base(node);
        current.left := children[node];
        current.mask := descend;
      elsif current.left = 0 & !younger then
        if top_valid | depth > 0 then
          assert refill = 0 "pop meets a stack refill";
          current := top;
          top_valid := false;
          undefine top;
          if depth > 0 then
            cover "pop starts a refill" true;
            refill := 2;
          end;
        else
          current_valid := false;
          undefine current;
          walk_over := true;
        end;
      end;
    end;

    -- issue, or the end entry once the walk is over
    cover "issue waits for the result buffer" current_valid & current.left > 0 & !room;
    cover "end entry waits for the result buffer" walk_over & !end_committed & !room;

    issued := false;
    if current_valid then
      if current.left > 0 & room then
        issued := true;
        issue := current.next;
        current.next := current.next + 1;
        current.left := current.left - 1;
      end;
    elsif walk_over & !end_committed & room then
      ends := 0;
      for l: lane_t do
        if lanes[l] then
          assert reference(l, delivered[l]) = NODES "needed node never delivered";
          ends := ends + 1;
        end;
      end;
      commit(ends);
      end_committed := true;
    end;

    for s := STAGES to 2 by -1 do
      flight[s] := flight[s-1];
    end;
    flight[1].valid := issued;
    if issued then
      flight[1].node := issue;
    else
      undefine flight[1].node;
    end;

    -- background refill of the top register
    if loading = 2 then
      refill := 1;
    elsif loading = 1 then
      depth := depth - 1;
      top := macro[depth];
      top_valid := true;
      undefine macro[depth];
      refill := 0;
    end;

    -- sender
    if take then
      entries[0] := entries[0] - 1;
      if entries[0] = 0 then
        occupied := occupied - 1;
        for i := 0 to ENTRIES-2 do
          if i < occupied then
            entries[i] := entries[i+1];
          end;
        end;
        undefine entries[occupied];
      end;
    end;

    if end_committed & occupied = 0 then
      phase := finished;
      clear_pass();
    end;
  end;
end;

liveness "pass ends" phase = finished;

/*
left out:
- sizes: two lanes, trees of up to 7 nodes, 4 result entries, and a stack of the top
  register and one macro place. The 7 cycles from issue to decide are merged into 3
  stages, which still leave two results in flight behind a descent point
- open bits of leaves, which only choose a node or a bucket flit and never steer the
  walk, so a leaf gives one item of no kind
- the error checks and flags, the descent count, no_tree, pass buffers, tags,
  payloads and the issue-stall counter
- credits and queues behind the sender, which takes the next item or waits at random
- the contents of result entries: an entry holds its item count, and each lane's order
  is checked at commit, since the buffer is a FIFO
- tree layouts other than level order, because the walk depends on the shape alone

decided here, not stated by the specification:
- the issue check uses the counts at the start of the cycle, so the result at decide
  and results squashed in that cycle still count
- after a pop, as after a descent, the first child of the new group is issued in the
  same cycle
- the end entry needs room like an issued child (occupied entries plus results in
  flight plus one), and may be committed in the cycle of the last result when there
  is room for both. Committed in that cycle without the check, it overflows the
  buffer when the last result commits too
- the stack macro is read in the cycle after a pop, and the top register loads at the
  end of the cycle after that
- a commit counts against the buffer even when the sender frees an entry in the same
  cycle

the copy with the squash removed (tests/cases/model_walker_no_squash.patch) fails with
"lane receives an item out of depth-first order", or with "lane receives an item it
does not need" when another thread finds its trace first. In the shortest trace node 1
has children 2 and 3, node 2 descends, and node 3, still in flight, reaches decide
while the group of node 2 is current, so the lane gets node 3 before node 4.
*/
