const
  CORE_MIN: 16;
  FABRIC_MIN: 8;
  VALUES: 4;
  VERSIONS: 3;

type
  value_t: 0..VALUES-1;
  version_t: 0..VERSIONS-1;
  sync_t: array[1..2] of boolean;

var
  -- reset ports, high out of reset, and the edges each has been low
  core_port: boolean;
  fabric_port: boolean;
  core_low: 0..CORE_MIN;
  fabric_low: 0..FABRIC_MIN;

  -- core edges since the last fabric edge
  since_fabric: 0..2;

  -- registered reset copies and the other domain's synchronized flag, true out of reset
  core_stage: boolean;
  core_out: boolean;
  fabric_seen: sync_t;
  fabric_stage: boolean;
  fabric_out: boolean;
  core_seen: sync_t;

  -- any core counter or status bit that the snapshot holds
  counter: value_t;

  -- the handshake of each version: 0 as built, 1 with the core's fabric reset flag stuck out of
  -- reset, 2 with no core reset on the acknowledge
  side: array[version_t] of record
    request_sync: sync_t;
    acknowledge: boolean;
    snapshot: value_t;
    acknowledge_sync: sync_t;
    request: boolean;
    copy: value_t;
  end;

-- power-up with both resets held; the snapshot takes no reset
ruleset first: value_t do
  startstate "both resets"
  begin
    core_port := false;
    fabric_port := false;
    core_low := 0;
    fabric_low := 0;
    since_fabric := 0;
    core_stage := false;
    core_out := false;
    fabric_stage := false;
    fabric_out := false;
    for s := 1 to 2 do
      fabric_seen[s] := false;
      core_seen[s] := false;
    end;
    counter := 0;
    for v: version_t do
      for s := 1 to 2 do
        side[v].request_sync[s] := false;
        side[v].acknowledge_sync[s] := false;
      end;
      side[v].acknowledge := false;
      side[v].snapshot := first;
      side[v].request := false;
      side[v].copy := 0;
    end;
  end;
end;

rule "core reset starts"
  core_port
==>
begin
  cover "a core reset cuts the handshake" side[0].request_sync[2] & !side[0].acknowledge;
  core_port := false;
  core_low := 0;
end;

rule "core reset ends"
  !core_port & core_low = CORE_MIN
==>
begin
  core_port := true;
end;

rule "fabric reset starts"
  fabric_port
==>
begin
  cover "a fabric reset cuts the handshake" side[0].request & side[0].acknowledge;
  fabric_port := false;
  fabric_low := 0;
end;

rule "fabric reset ends"
  !fabric_port & fabric_low = FABRIC_MIN
==>
begin
  fabric_port := true;
end;

-- 1.176 ns against 2.0 ns: one or two core edges between two fabric edges
ruleset event: 0..1 do
  rule "core edge"
    since_fabric < 2
  ==>
  var
    in_fabric_reset: boolean;
    held: boolean;
  begin
    for v: version_t do
      in_fabric_reset := !fabric_seen[2] & v != 1;
      held := !core_out & v != 2;
      if core_out & side[v].request_sync[2] & !side[v].acknowledge then
        side[v].snapshot := counter;
      end;
      side[v].acknowledge := side[v].request_sync[2] & !held & !in_fabric_reset;
      side[v].request_sync[2] := side[v].request_sync[1];
      side[v].request_sync[1] := side[v].request;
    end;

    if !core_out then
      counter := 0;
    else
      counter := (counter + event) % VALUES;
    end;

    fabric_seen[2] := fabric_seen[1];
    fabric_seen[1] := fabric_out;
    core_out := core_stage;
    core_stage := core_port;
    if !core_port & core_low < CORE_MIN then
      core_low := core_low + 1;
    end;
    since_fabric := since_fabric + 1;
  end;
end;

rule "fabric edge"
  since_fabric > 0
==>
begin
  for v: version_t do
    if !fabric_out | !core_seen[2] then
      side[v].request := false;
      side[v].copy := 0;
    elsif side[v].request & side[v].acknowledge_sync[2] then
      cover "the copy is refreshed" side[v].snapshot != 0;
      side[v].request := false;
      side[v].copy := side[v].snapshot;
    elsif !side[v].request & !side[v].acknowledge_sync[2] then
      side[v].request := true;
    end;
    side[v].acknowledge_sync[2] := side[v].acknowledge_sync[1];
    side[v].acknowledge_sync[1] := side[v].acknowledge;
  end;

  core_seen[2] := core_seen[1];
  core_seen[1] := core_out;
  fabric_out := fabric_stage;
  fabric_stage := fabric_port;
  if !fabric_port & fabric_low < FABRIC_MIN then
    fabric_low := fabric_low + 1;
  end;
  since_fabric := 0;
end;

invariant "register reads differ between the versions"
  forall v: version_t do side[v].copy = side[0].copy end;

/*
The model holds the status handshake of let_status and let_regs at register level, with the reset
copies and the four synchronizers between them, and the versions side by side on the same clocks,
resets and counter. Register reads return the copy (and STATUS bit 3, which no version changes),
so equal copies mean equal reads. The acknowledge's two reset terms are then shown to change no
read while each reset is held for its minimum length.

left out:
- clock periods: a core edge or a fabric edge comes next in any order, with one or two core edges
  between two fabric edges, which holds for 1.176 and 2.0 ns and covers edges at the same instant
- metastability: a synchronizer's first stage takes the old or the new value, as the order of
  edges allows
- the counter's width: four values, with at most one event an edge, stand for every field of the
  snapshot
- the AHB side, CONTROL and the address phase, which the handshake does not use

the copy with the core reset shortened to six core edges (tests/cases/model_status_short_core_reset.patch)
fails with "register reads differ between the versions": version 2 raises the acknowledge for a
request still in the synchronizer when the reset ends, without a snapshot, and its copies fall out
of step. With the fabric reset shortened to four fabric edges
(tests/cases/model_status_short_fabric_reset.patch) version 1 acknowledges a request that entered
the core's synchronizer before the reset, the pulse reaches the bank after its reset, and its
first copy comes a loop late.
*/
