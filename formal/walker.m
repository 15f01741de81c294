const
  NODES: 7;
  LANES: 2;
  STAGES: 3;
  ENTRIES: 4;
  MACRO: 1;
  PATTERNS: 4;
  BOUNDS: 2;
  VERSIONS: 2;

type
  node_t: 0..NODES-1;
  count_t: 0..NODES;
  lane_t: 0..LANES-1;
  stage_t: 1..STAGES;
  version_t: 0..VERSIONS-1;
  mask_t: array[lane_t] of boolean;
  group_t: record
    next: count_t;
    left: count_t;
    mask: mask_t;
  end;
  flags_t: record
    child_order: boolean;
    child_range: boolean;
    stack_full: boolean;
    walk_bound: boolean;
  end;
  phase_t: enum { pick_lanes, build_tree, pick_plan, walking, finished };
  state_t: enum { idle, walk, finish };

  -- what one version shows at its ports in a cycle, NODES where no node is given
  ports_t: record
    issued: boolean;
    issue: count_t;
    stalled: boolean;
    result: boolean;
    node: count_t;
    items: mask_t;
    ended: boolean;
    idle: boolean;
    errors: flags_t;
  end;

var
  phase: phase_t;

  -- pass and tree, fixed for the pass
  lanes: mask_t;
  children: array[node_t] of 0..NODES-1;
  open: array[node_t] of mask_t;
  loaded: count_t;
  building: count_t;

  -- the node whose record fails a check (NODES for none) and the walk bound in descents
  bad: count_t;
  bad_order: boolean;
  bound: count_t;

  -- the walker of each version: 0 as built, 1 with the descent kept on a failure
  side: array[version_t] of record
    state: state_t;

    -- pipeline, stage STAGES is decide
    flight: array[stage_t] of record
      valid: boolean;
      node: node_t;
    end;

    -- current group and stack
    current: group_t;
    top_valid: boolean;
    top: group_t;
    macro: array[0..MACRO-1] of group_t;
    depth: 0..MACRO;
    refill: 0..2;

    descents: count_t;
    flags: flags_t;
  end;

  -- result buffer, items left in each entry
  entries: array[0..ENTRIES-1] of 0..LANES;
  occupied: 0..ENTRIES;

  -- checker
  delivered: array[lane_t] of count_t;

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

function failed(flags: flags_t): boolean;
begin
  return flags.child_order | flags.child_range | flags.stack_full | flags.walk_bound;
end;

procedure no_flags(var flags: flags_t);
begin
  flags.child_order := false;
  flags.child_range := false;
  flags.stack_full := false;
  flags.walk_bound := false;
end;

-- the rank-th needed node of a lane in depth-first order, NODES past the last, and the
-- flags of the pass. The walk stops at the first node that wants a descent and fails a
-- check, so that node and everything after it give no item.
procedure expect(lane: lane_t; rank: count_t; var item: count_t; var flags: flags_t);
var
  pending: array[0..NODES-1] of record
    node: node_t;
    mask: mask_t;
    last: boolean;
    stacked: 0..NODES;
  end;
  size: count_t;
  node: node_t;
  mask: mask_t;
  last: boolean;
  stacked: 0..NODES;
  wanted: mask_t;
  descend: boolean;
  first: count_t;
  seen: count_t;
  descents: count_t;
begin
  item := NODES;
  no_flags(flags);
  pending[0].node := 0;
  pending[0].mask := lanes;
  pending[0].last := true;
  pending[0].stacked := 0;
  size := 1;
  seen := 0;
  descents := 0;
  while size > 0 do
    size := size - 1;
    node := pending[size].node;
    mask := pending[size].mask;
    last := pending[size].last;
    stacked := pending[size].stacked;

    descend := false;
    for l: lane_t do
      wanted[l] := false;
      if mask[l] & children[node] > 0 then
        wanted[l] := open[node][l];
      end;
      descend := descend | wanted[l];
    end;

    -- stacked counts the groups that the ancestors left on the stack
    if descend then
      flags.child_order := bad = node & bad_order;
      flags.child_range := bad = node & !bad_order;
      flags.stack_full := !last & stacked = MACRO + 1;
      flags.walk_bound := descents = bound;
      if failed(flags) then
        return;
      end;
      descents := descents + 1;
    end;

    if mask[lane] & !wanted[lane] then
      if seen = rank then
        item := node;
        return;
      end;
      seen := seen + 1;
    end;

    if descend then
      first := base(node);
      for c := children[node] - 1 to 0 by -1 do
        pending[size].node := first + c;
        pending[size].mask := wanted;
        pending[size].last := c = children[node] - 1;
        pending[size].stacked := last ? stacked : stacked + 1;
        size := size + 1;
      end;
    end;
  end;
end;

procedure deliver(lane: lane_t; node: node_t);
var
  expected: count_t;
  flags: flags_t;
begin
  expect(lane, delivered[lane], expected, flags);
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

-- a push on a full stack comes only with the clear of a failure, and its spill goes to
-- place 0 as the macro address wraps
procedure push(v: version_t; next: count_t; left: count_t; mask: mask_t; failing: boolean);
begin
  alias w: side[v] do
    assert w.refill = 0 "push meets a stack refill";
    assert left <= 7 "pushed group larger than the stack field";
    if w.top_valid then
      cover "push spills the top register" true;
      w.macro[w.depth % MACRO] := w.top;
      if w.depth < MACRO then
        w.depth := w.depth + 1;
      else
        assert failing "stack overflow";
      end;
    end;
    w.top.next := next;
    w.top.left := left;
    w.top.mask := mask;
    w.top_valid := true;
  end;
end;

-- one clock of one version's walker
procedure step(v: version_t; held: 0..ENTRIES; var out: ports_t);
var
  busy: 0..STAGES;
  room: boolean;
  loading: 0..2;
  node: node_t;
  descend: mask_t;
  wanted: boolean;
  failures: flags_t;
  failure: boolean;
  descent: boolean;
  younger: boolean;
  after: 0..NODES*2;
  issue: node_t;
begin
  alias w: side[v] do
    out.issued := false;
    out.issue := NODES;
    out.stalled := false;
    out.result := false;
    out.node := NODES;
    for l: lane_t do
      out.items[l] := false;
    end;
    out.ended := false;

    -- counts at the start of the cycle
    busy := 0;
    for s: stage_t do
      if w.flight[s].valid then
        busy := busy + 1;
      end;
    end;
    room := held + busy + 1 <= ENTRIES;
    loading := w.refill;
    younger := exists s: 1..STAGES-1 do w.flight[s].valid end;

    -- decide
    no_flags(failures);
    failure := false;
    if w.flight[STAGES].valid then
      node := w.flight[STAGES].node;
      wanted := false;
      for l: lane_t do
        descend[l] := false;
        if w.current.mask[l] & children[node] > 0 then
          descend[l] := open[node][l];
        end;
        wanted := wanted | descend[l];
      end;
      after := w.current.next + w.current.left - node - 1;

      if wanted then
        failures.child_order := bad = node & bad_order;
        failures.child_range := bad = node & !bad_order;
        failures.stack_full := after > 0 & w.top_valid & w.depth = MACRO;
        failures.walk_bound := w.descents = bound;
        failure := failed(failures);
      end;

      if !failure then
        out.node := node;
        for l: lane_t do
          out.items[l] := w.current.mask[l] & !descend[l];
          out.result := out.result | out.items[l];
        end;
        if !out.result then
          out.node := NODES;
        end;
      end;

      if wanted then
        cover "descent squashes two results" forall s: 1..STAGES-1 do w.flight[s].valid end;

        -- squash
        for s := 1 to STAGES-1 do
          w.flight[s].valid := false;
          undefine w.flight[s].node;
        end;
      end;

      descent := wanted & (!failure | v = 1);
      if descent then
        if after > 0 then
          cover "the mutant pushes on a failure" failure & w.top_valid;
          push(v, node + 1, after, w.current.mask, failure);
        end;
        w.current.next := base(node);
        w.current.left := children[node];
        w.current.mask := descend;
        w.descents := w.descents + 1;
      elsif !wanted & w.current.left = 0 & !younger then
        if w.top_valid | w.depth > 0 then
          assert w.refill = 0 "pop meets a stack refill";
          w.current := w.top;
          w.top_valid := false;
          undefine w.top;
          if w.depth > 0 then
            cover "pop starts a refill" true;
            w.refill := 2;
          end;
        else
          w.state := finish;
        end;
      end;

      -- end of pass and stack clear
      if failure then
        cover "a record check fails" failures.child_order | failures.child_range;
        cover "the walk bound fails a descent" failures.walk_bound;
        cover "a failure clears a stack entry" w.top_valid;
        assert w.refill = 0 "stack clear meets a refill";
        w.flags := failures;
        w.top_valid := false;
        w.depth := 0;
        w.state := finish;
      end;
    end;

    -- issue, or the end entry once the walk is over
    if w.state = walk & w.current.left > 0 then
      if room then
        out.issued := true;
        out.issue := w.current.next;
        issue := w.current.next;
        w.current.next := w.current.next + 1;
        w.current.left := w.current.left - 1;
      else
        out.stalled := true;
      end;
    elsif w.state = finish & room then
      out.ended := true;
      w.state := idle;
    end;

    for s := STAGES to 2 by -1 do
      w.flight[s] := w.flight[s-1];
    end;
    w.flight[1].valid := out.issued;
    if out.issued then
      w.flight[1].node := issue;
    else
      undefine w.flight[1].node;
    end;

    -- background refill of the top register
    if loading = 2 then
      w.refill := 1;
    elsif loading = 1 then
      w.depth := w.depth - 1;
      w.top := w.macro[w.depth];
      w.top_valid := true;
      undefine w.macro[w.depth];
      w.refill := 0;
    end;

    out.idle := w.state = idle;
    out.errors := w.flags;
  end;
end;

-- registers that the next start loads are dropped, as are stack places above the depth,
-- so that any read of them before they are written again stops the checker
procedure clear_pass();
begin
  undefine lanes;
  undefine children;
  undefine open;
  loaded := 0;
  building := 0;
  undefine bad;
  undefine bad_order;
  undefine bound;
  for v: version_t do
    alias w: side[v] do
      undefine w.current;
      undefine w.descents;
      undefine w.flags;
      if !w.top_valid then
        undefine w.top;
      end;
      for i: 0..MACRO-1 do
        if i >= w.depth then
          undefine w.macro[i];
        end;
      end;
    end;
  end;
  undefine entries;
  occupied := 0;
  for l: lane_t do
    delivered[l] := 0;
  end;
end;

procedure start_pass(target: count_t; order: boolean; limit: count_t);
begin
  bad := target;
  bad_order := order;
  bound := limit;
  for v: version_t do
    alias w: side[v] do
      assert w.state = idle "start while the walker is busy";
      w.state := walk;
      w.current.next := 0;
      w.current.left := 1;
      w.current.mask := lanes;
      w.descents := 0;
      no_flags(w.flags);
    end;
  end;
  phase := walking;
end;

startstate "reset"
begin
  phase := pick_lanes;
  for v: version_t do
    alias w: side[v] do
      w.state := idle;
      for s: stage_t do
        w.flight[s].valid := false;
        undefine w.flight[s].node;
      end;
      w.top_valid := false;
      undefine w.top;
      undefine w.macro;
      w.depth := 0;
      w.refill := 0;
    end;
  end;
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
      phase := pick_plan;
    end;
  end;
end;

-- at most one failure source a pass, and the bound is the node count unless cut
rule "sound tree"
  phase = pick_plan
==>
begin
  start_pass(NODES, false, loaded);
end;

ruleset target: node_t; order: boolean do
  rule "bad record"
    phase = pick_plan
    & target < loaded
    & children[target] > 0
    & exists l: lane_t do lanes[l] & open[target][l] end
  ==>
  begin
    start_pass(target, order, loaded);
  end;
end;

ruleset limit: 1..BOUNDS do
  rule "cut walk bound"
    phase = pick_plan
  ==>
  begin
    start_pass(NODES, false, limit);
  end;
end;

ruleset take: boolean do
  rule "cycle"
    phase = walking & (!take | occupied > 0)
  ==>
  var
    held: 0..ENTRIES;
    ports: array[version_t] of ports_t;
    items: 0..LANES;
    ends: 0..LANES;
    expected: count_t;
    flags: flags_t;
  begin
    held := occupied;
    for v: version_t do
      step(v, held, ports[v]);
    end;
    assert ports[1] = ports[0] "versions differ at the walker ports";

    -- results of the design's version
    alias out: ports[0] do
      cover "issue waits for the result buffer" out.stalled;
      cover "end entry waits for the result buffer" side[0].state = finish & !out.ended;

      if out.result then
        items := 0;
        for l: lane_t do
          if out.items[l] then
            deliver(l, out.node);
            items := items + 1;
          end;
        end;
        commit(items);
      end;

      if out.ended then
        ends := 0;
        for l: lane_t do
          expect(l, delivered[l], expected, flags);
          if lanes[l] then
            assert expected = NODES "needed node never delivered";
            ends := ends + 1;
          end;
        end;
        assert out.errors = flags "end entry carries the wrong flags";
        commit(ends);
      end;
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

    if side[0].state = idle & occupied = 0 then
      phase := finished;
    end;
  end;
end;

liveness "pass ends" phase = finished;

/*
The model holds two copies of the walker on the same lanes, tree, failure source and
sender: version 0 as built, and version 1 with the descent kept on a failure (mutant
M-97, descend = descend_wanted). Every cycle their ports are compared: the issued node,
the stall, the node and item lanes of a result entry, the end entry, idle and the error
flags. Version 0 is also checked against a depth-first reference walk that stops at the
first node that wants a descent and fails a check. Its lanes must get exactly the items
ahead of that node, in order, and its end entry must carry the reference's flags.

A pass starts from the pipeline, stack depth, top valid bit and refill state that the
last pass left. The group, descent count and flags, which the start loads, and the stack
places at or above the depth are undefined between passes. The checker stops on any
read of an undefined value, so a run without error also shows that the group, count and
stack entry that version 1 leaves behind are never read before they are loaded again.

left out:
- sizes: two lanes, trees of up to 7 nodes, 4 result entries, and a stack of the top
  register and one macro place. The 7 cycles from issue to decide are merged into 3
  stages, which still leave two results in flight behind a descent point
- stack_full is decided in both versions and in the reference, but a 7-node tree never
  pushes onto a full stack of two entries, so no pass reaches it. With 8 nodes it is
  reached and the model still holds, but the run takes 56,296,074 states and 657 s,
  over the limit
- malformed records: a record that fails child_order or child_range is a mark on one
  node of a level-order tree, not a bad child base or count. On a failure version 1
  loads the marked node's level-order children as its group, where the RTL loads the
  bad base
- the walk bound is the node count, which a level-order tree never reaches, or is cut
  to 1 or 2 descents so that the check fires
- more than one failure source a pass (a second one behind the first failure is never
  reached, and two at one node only set two flags), no_tree, and a start while the
  walker is busy
- pass_errors between passes, and a start before the last pass's entries have left the
  buffer
- the macro port: a push writes the macro in its own cycle, where the RTL writes it in
  the next cycle, so version 1's push on a failure lands before the clear and not after
  it. Both land on a place at or above the cleared depth
- open bits of leaves, which only choose a node or a bucket flit and never steer the
  walk, so a leaf gives one item of no kind
- pass buffers, tags, radius, payloads other than the flags, and the issue-stall counter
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
  flight plus one), and may be committed in the cycle of the last result or of a
  failure when there is room for both. Committed in that cycle without the check, it
  overflows the buffer when the last result commits too
- a node that fails a check commits no item for any lane, and squashes the results
  behind it as a descent does
- the stack macro is read in the cycle after a pop, and the top register loads at the
  end of the cycle after that. A failure must not meet a refill, because the clear
  does not stop one and the refill would set the top valid bit again
- a push onto a full stack spills to place 0, as the macro address wraps, and leaves
  the depth as it is. Only version 1 does this, in the cycle of a stack_full failure
- a commit counts against the buffer even when the sender frees an entry in the same
  cycle

the copy with the squash removed (tests/cases/model_walker_no_squash.patch) fails with
"lane receives an item out of depth-first order", or with "lane receives an item it
does not need" when another thread finds its trace first. In the trace it gives, the
root has children 1 and 2, node 1 descends to children 3 and 4, and node 2, still in
flight, reaches decide while the group of node 1 is current, so the lane gets node 2
before node 5.

the copy in which version 1 also skips the stack clear on a failure
(tests/cases/model_walker_no_clear.patch) fails with "versions differ at the walker
ports". In the trace it gives, one lane walks a root with children 1 to 3, node 1 fails
child_range with two siblings left, and version 1 pushes the group of nodes 2 and 3 and
keeps it. The next pass walks a one-node tree, and at its end version 0 goes to its end
entry while version 1 pops the old group and issues node 2.
*/
