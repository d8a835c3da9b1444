-- Messages between the dispatcher, the spine, two engines, the egress arbiter
-- and the power sequencer. The spine moves one register stage per step in both
-- directions, while every other actor takes its own steps in any order. A
-- message that its receiver does not expect in its present state is an error.

const
  ENGINES: 2;
  KPRIMES: 2;
  PACKETS: 3;
  DEPTH: 2;
  ROUND_TRIP: 2 * DEPTH;
  RESET_HOLD: 1;
  DISPATCHER: ENGINES;

type
  engine_t: 0..ENGINES-1;
  source_t: 0..ENGINES;
  stage_t: 0..DEPTH-1;
  kprime_t: 0..KPRIMES-1;
  tag_t: 0..PACKETS-1;
  packet_count_t: 0..PACKETS;
  mask_t: 1..3;
  steps_t: 0..ROUND_TRIP;

  packet_kind_t: enum { LOAD, BLOCK };
  status_t: enum { STATUS_OK, STATUS_NO_SCHEDULE, STATUS_ENGINE_ERROR };
  tag_state_t: enum { UNSENT, ACCEPTED, ANSWERED, LOST };
  supply_t: enum { VDDS_OFF, VDDS_SWITCHING, VDDS_ON };
  target_t: enum { TO_POWER_DOWN, TO_MBIST };

  engine_state_t: enum {
    POWERED_OFF, NOT_RESET, IN_RESET, IDLE,
    LOAD_BODY, BLOCK_BODY, REPLAY, SENDING, TESTING
  };

  sequencer_t: enum {
    OFF, UP_WAIT, UP_RESET, UP_RELEASE, RUN, STOP, ROUND, MBIST, DOWN_CLAMP, DOWN_WAIT
  };

  packet_t: record
    kind: packet_kind_t;
    kprime: kprime_t;
    mask: mask_t;
    tag: tag_t;
  end;

  ingress_beat_t: record
    packet: packet_t;
    last: boolean;
  end;

  egress_beat_t: record
    source: source_t;
    tag: tag_t;
    kprime: kprime_t;
    status: status_t;
    last: boolean;
  end;

  control_t: record
    clamp: boolean;
    reset: boolean;
    mbist: boolean;
  end;

  status_word_t: record
    done: array [engine_t] of boolean;
    mbist_done: array [engine_t] of boolean;
    sent: boolean;
  end;

  schedule_t: record
    kprime: kprime_t;
    valid: boolean;
  end;

  scoreboard_t: record
    kprime: kprime_t;
    valid: boolean;
    busy: boolean;
  end;

  engine_record_t: record
    state: engine_state_t;
    kprime: kprime_t;
    valid: boolean;
    job: packet_t;
    result: egress_beat_t;
    done: boolean;
    mbist_done: boolean;
  end;

  station_buffer_t: record
    beats: array [0..1] of egress_beat_t;
    count: 0..2;
  end;

var
  -- environment
  host_sent: packet_count_t;
  tag_state: array [tag_t] of tag_state_t;
  tag_kprime: array [tag_t] of kprime_t;
  power_cycles: 0..1;
  mbist_runs: 0..1;
  top_resets: 0..1;
  supply: supply_t;

  -- west end
  head: packet_t;
  sending: ingress_beat_t;
  board: array [engine_t] of scoreboard_t;
  loaded: array [engine_t] of schedule_t;
  outstanding: packet_count_t;
  error_tag: tag_t;
  sequencer: sequencer_t;
  target: target_t;
  steps: steps_t;
  request: boolean;
  automatic_up: boolean;
  command: control_t;
  mbist_seen: array [engine_t] of boolean;

  -- spine
  ingress: array [stage_t] of ingress_beat_t;
  control: array [stage_t] of control_t;
  status: array [stage_t] of status_word_t;
  egress: array [stage_t] of egress_beat_t;
  station: array [engine_t] of station_buffer_t;

  -- east end
  grant: source_t;
  granted: boolean;
  grant_used: boolean;
  open_packet: boolean;
  sent_pending: boolean;

  -- engines
  engine: array [engine_t] of engine_record_t;

function ack(): boolean;
begin
  return supply = VDDS_ON;
end;

function in_mask(mask: mask_t; e: engine_t): boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

function spine_empty(e: engine_t): boolean;
begin
  return station[e].count = 0
       & (forall s: stage_t do isundefined(ingress[s].last) & isundefined(egress[s].last) end);
end;

function engines_idle(): boolean;
begin
  return forall e: engine_t do !board[e].busy end;
end;

procedure clear_status(var word: status_word_t);
begin
  for e: engine_t do
    word.done[e] := false;
    word.mbist_done[e] := false;
  end;
  word.sent := false;
end;

procedure power_engine_off(e: engine_t);
begin
  undefine engine[e];
  engine[e].state := POWERED_OFF;
end;

procedure reset_engine(e: engine_t);
begin
  undefine engine[e];
  engine[e].state := IN_RESET;
  engine[e].valid := false;
  engine[e].done := false;
  engine[e].mbist_done := false;
end;

procedure invalidate_schedules();
begin
  for e: engine_t do
    board[e].valid := false;
    undefine board[e].kprime;
    loaded[e].valid := false;
    undefine loaded[e].kprime;
  end;
end;

-- reset of the always-on top, which the supply does not see
procedure reset_top();
begin
  undefine head;
  undefine sending;
  for e: engine_t do
    board[e].valid := false;
    board[e].busy := false;
    undefine board[e].kprime;
    undefine loaded[e];
    loaded[e].valid := false;
    mbist_seen[e] := false;
    station[e].count := 0;
    undefine station[e].beats;
  end;
  outstanding := 0;
  undefine error_tag;
  sequencer := DOWN_WAIT;
  undefine target;
  undefine steps;
  request := false;
  automatic_up := true;
  command.clamp := true;
  command.reset := true;
  command.mbist := false;
  for s: stage_t do
    undefine ingress[s];
    undefine egress[s];
    control[s] := command;
    clear_status(status[s]);
  end;
  undefine grant;
  granted := false;
  grant_used := false;
  open_packet := false;
  sent_pending := false;
  for e: engine_t do
    if engine[e].state != POWERED_OFF then
      reset_engine(e);
    end;
  end;
end;

-- delivery of an ingress beat at station e
procedure deliver(e: engine_t; beat: ingress_beat_t);
begin
  assert !control[e].clamp & !control[e].reset "traffic for an engine that is clamped or in reset";
  alias unit: engine[e] do
    switch unit.state
    case IDLE:
      assert !beat.last "a packet without its header";
      unit.job := beat.packet;
      if beat.packet.kind = LOAD then
        unit.state := LOAD_BODY;
        unit.valid := false;
        undefine unit.kprime;
      else
        unit.state := BLOCK_BODY;
      end;
    case LOAD_BODY, BLOCK_BODY:
      assert beat.last & beat.packet = unit.job "a packet into an engine that is receiving another";
      if unit.state = LOAD_BODY then
        unit.kprime := unit.job.kprime;
        unit.valid := true;
        assert !unit.done "a done event that the station still holds";
        unit.done := true;
        undefine unit.job;
        unit.state := IDLE;
      else
        unit.state := REPLAY;
      end;
    else
      error "a packet for an engine that is not idle";
    end;
  end;
end;

-- control arriving at station e
procedure apply_control(e: engine_t; previous: control_t);
begin
  if control[e].clamp & !previous.clamp then
    assert spine_empty(e) "a beat is left in the spine when the clamps close";
  end;
  if control[e].reset & engine[e].state != POWERED_OFF then
    reset_engine(e);
  elsif !control[e].reset & engine[e].state = IN_RESET then
    engine[e].state := IDLE;
  end;
  if control[e].mbist then
    assert engine[e].state = IDLE "MBIST starts in an engine that is not idle";
    engine[e].state := TESTING;
    engine[e].valid := false;
    undefine engine[e].kprime;
  end;
end;

-- egress port
procedure send_beat(beat: egress_beat_t);
begin
  assert granted & beat.source = grant "a beat from a source without the grant";
  if !open_packet then
    assert tag_state[beat.tag] = ACCEPTED "a result for a block that was not accepted or was answered";
    if beat.source = DISPATCHER then
      assert beat.status = STATUS_NO_SCHEDULE "the error source sent a result";
    else
      assert beat.status = STATUS_OK "an engine replayed without the schedule of the block";
      assert beat.kprime = tag_kprime[beat.tag] "a result from the schedule of another K'";
    end;
    open_packet := true;
  end;
  if beat.last then
    tag_state[beat.tag] := ANSWERED;
    open_packet := false;
    granted := false;
    grant_used := false;
    undefine grant;
    assert !sent_pending "two last beats in one step";
    sent_pending := true;
  end;
end;

-- A grant covers exactly one packet, so a source that has sent its last beat
-- waits for the next grant even when it holds another packet.
procedure inject(s: stage_t);
var
  beat: egress_beat_t;
begin
  if grant = s & station[s].count > 0 then
    egress[s] := station[s].beats[0];
    grant_used := egress[s].last;
    if station[s].count > 1 then
      station[s].beats[0] := station[s].beats[1];
    else
      undefine station[s].beats[0];
    end;
    undefine station[s].beats[1];
    station[s].count := station[s].count - 1;
  elsif s = 0 & grant = DISPATCHER & !isundefined(error_tag) then
    beat.source := DISPATCHER;
    beat.tag := error_tag;
    undefine beat.kprime;
    beat.status := STATUS_NO_SCHEDULE;
    beat.last := true;
    egress[0] := beat;
    grant_used := true;
    undefine error_tag;
  end;
end;

-- one step of every spine register
procedure spine_step(ready: boolean);
var
  previous: array [stage_t] of control_t;
  word: status_word_t;
begin
  -- egress, east end first
  if ready & !isundefined(egress[DEPTH - 1].last) then
    send_beat(egress[DEPTH - 1]);
    undefine egress[DEPTH - 1];
  end;
  for s := DEPTH - 1 to 0 by -1 do
    if s > 0 then
      if isundefined(egress[s].last) & !isundefined(egress[s - 1].last) then
        egress[s] := egress[s - 1];
        undefine egress[s - 1];
      end;
    end;
    if isundefined(egress[s].last) & granted & !grant_used then
      inject(s);
    end;
  end;

  -- status, west end first
  word := status[0];
  for e: engine_t do
    if word.done[e] then
      assert board[e].busy "a done event from an engine that the scoreboard shows idle";
      board[e].busy := false;
    end;
    if word.mbist_done[e] then
      assert sequencer = MBIST "an MBIST result outside MBIST";
      mbist_seen[e] := true;
    end;
  end;
  if word.sent then
    assert outstanding > 0 "a sent packet that was never counted";
    outstanding := outstanding - 1;
  end;
  for s: stage_t do
    if s < DEPTH - 1 then
      status[s] := status[s + 1];
    else
      clear_status(status[s]);
      status[s].sent := sent_pending;
      sent_pending := false;
    end;
    if !control[s].clamp & engine[s].state != POWERED_OFF & engine[s].state != NOT_RESET then
      status[s].done[s] := engine[s].done;
      status[s].mbist_done[s] := engine[s].mbist_done;
      engine[s].done := false;
      engine[s].mbist_done := false;
    end;
  end;

  -- ingress and control, east end first
  for s: stage_t do
    previous[s] := control[s];
  end;
  for s := DEPTH - 1 to 1 by -1 do
    control[s] := control[s - 1];
    if isundefined(ingress[s - 1].last) then
      undefine ingress[s];
    else
      ingress[s] := ingress[s - 1];
    end;
  end;
  control[0] := command;
  command.mbist := false;
  if isundefined(sending.last) then
    undefine ingress[0];
  else
    ingress[0] := sending;
    if sending.last then
      undefine sending;
    else
      sending.last := true;
    end;
  end;
  for s: stage_t do
    apply_control(s, previous[s]);
    if !isundefined(ingress[s].last) then
      if in_mask(ingress[s].packet.mask, s) then
        deliver(s, ingress[s]);
      end;
    end;
  end;

  -- sequencer timers
  if (sequencer = ROUND | sequencer = UP_RESET | sequencer = DOWN_CLAMP) & steps < ROUND_TRIP then
    steps := steps + 1;
  end;
end;

-- The host's budget of commands and resets is fixed at power-on, so that a
-- run which has spent it cannot leave a stuck state through one of them.
ruleset cycles: 0..1; runs: 0..1; resets: 0..1 do
  startstate "power-on"
  begin
    host_sent := 0;
    for tag: tag_t do
      tag_state[tag] := UNSENT;
      undefine tag_kprime[tag];
    end;
    power_cycles := cycles;
    mbist_runs := runs;
    top_resets := resets;
    supply := VDDS_OFF;
    for e: engine_t do
      undefine engine[e];
      engine[e].state := POWERED_OFF;
    end;
    reset_top();
  end;
end;

-- host
ruleset kind: packet_kind_t; kprime: kprime_t; mask: mask_t do
  rule "host sends a packet"
    isundefined(head.kind) & host_sent < PACKETS & (kind = BLOCK -> mask = 1)
  ==>
  begin
    head.kind := kind;
    head.kprime := kprime;
    head.mask := mask;
    head.tag := host_sent;
    if kind = BLOCK then
      tag_kprime[host_sent] := kprime;
    end;
    host_sent := host_sent + 1;
  end;
end;

rule "host requests power-down"
  sequencer = RUN & power_cycles > 0
==>
begin
  power_cycles := power_cycles - 1;
  sequencer := STOP;
  target := TO_POWER_DOWN;
end;

rule "host requests power-up"
  sequencer = OFF
==>
begin
  sequencer := UP_WAIT;
  request := true;
end;

rule "host starts MBIST"
  sequencer = RUN & mbist_runs > 0
==>
begin
  mbist_runs := mbist_runs - 1;
  sequencer := STOP;
  target := TO_MBIST;
end;

rule "rst_n"
  top_resets > 0
==>
begin
  top_resets := top_resets - 1;
  for tag: tag_t do
    if tag_state[tag] = ACCEPTED then
      tag_state[tag] := LOST;
    end;
  end;
  reset_top();
end;

-- dispatcher
rule "dispatcher takes a packet"
  sequencer = RUN & !isundefined(head.kind) & isundefined(sending.last)
==>
var
  chosen: source_t;
  held: boolean;
begin
  if head.kind = LOAD then
    if forall e: engine_t do in_mask(head.mask, e) -> !board[e].busy end then
      for e: engine_t do
        if in_mask(head.mask, e) then
          board[e].kprime := head.kprime;
          board[e].valid := true;
          board[e].busy := true;
          loaded[e].kprime := head.kprime;
          loaded[e].valid := true;
        end;
      end;
      sending.packet := head;
      sending.last := false;
      undefine head;
    end;
  else
    chosen := DISPATCHER;
    held := false;
    for e := ENGINES - 1 to 0 by -1 do
      if board[e].valid then
        if board[e].kprime = head.kprime then
          held := true;
          if !board[e].busy then
            chosen := e;
          end;
        end;
      end;
    end;
    if chosen != DISPATCHER then
      board[chosen].busy := true;
      outstanding := outstanding + 1;
      tag_state[head.tag] := ACCEPTED;
      sending.packet := head;
      sending.packet.mask := 1 << chosen;
      sending.last := false;
      undefine head;
    elsif !held & isundefined(error_tag) then
      for e: engine_t do
        if loaded[e].valid then
          assert loaded[e].kprime != head.kprime "a block refused although its schedule was loaded";
        end;
      end;
      error_tag := head.tag;
      outstanding := outstanding + 1;
      tag_state[head.tag] := ACCEPTED;
      undefine head;
    end;
  end;
end;

-- spine
ruleset ready: boolean do
  rule "spine step"
    true
  ==>
  begin
    spine_step(ready);
  end;
end;

-- egress arbiter
ruleset source: source_t do
  rule "arbiter grants a packet"
    !granted
    & (source = DISPATCHER ? !isundefined(error_tag) : station[source].count > 0)
  ==>
  begin
    granted := true;
    grant := source;
  end;
end;

-- engines
ruleset e: engine_t do
  rule "engine starts its result"
    engine[e].state = REPLAY & station[e].count = 0
  ==>
  begin
    alias result: engine[e].result do
      result.source := e;
      result.tag := engine[e].job.tag;
      if engine[e].valid then
        result.kprime := engine[e].kprime;
        result.status := engine[e].kprime = engine[e].job.kprime ? STATUS_OK : STATUS_ENGINE_ERROR;
      else
        undefine result.kprime;
        result.status := STATUS_ENGINE_ERROR;
      end;
      result.last := false;
      station[e].beats[0] := result;
      station[e].count := 1;
    end;
    engine[e].state := SENDING;
  end;

  rule "engine sends its last word"
    engine[e].state = SENDING & station[e].count < 2
  ==>
  begin
    engine[e].result.last := true;
    station[e].beats[station[e].count] := engine[e].result;
    station[e].count := station[e].count + 1;
    assert !engine[e].done "a done event that the station still holds";
    engine[e].done := true;
    undefine engine[e].job;
    undefine engine[e].result;
    engine[e].state := IDLE;
  end;

  rule "engine ends MBIST"
    engine[e].state = TESTING
  ==>
  begin
    engine[e].mbist_done := true;
    engine[e].state := IDLE;
  end;
end;

-- power sequencer
rule "engines idle"
  sequencer = STOP & isundefined(sending.last) & engines_idle() & outstanding = 0
==>
begin
  sequencer := ROUND;
  steps := 0;
end;

rule "round trip passed"
  sequencer = ROUND & steps = ROUND_TRIP
==>
begin
  if target = TO_POWER_DOWN then
    command.clamp := true;
    command.reset := true;
    steps := 0;
    sequencer := DOWN_CLAMP;
  else
    undefine steps;
    command.mbist := true;
    sequencer := MBIST;
  end;
  undefine target;
end;

rule "MBIST ends"
  sequencer = MBIST & forall e: engine_t do mbist_seen[e] end
==>
begin
  for e: engine_t do
    mbist_seen[e] := false;
  end;
  invalidate_schedules();
  sequencer := RUN;
end;

-- The clamp flops sit in the stations, so the request drops only once the
-- clamp command has passed the last station.
rule "clamps reached every station"
  sequencer = DOWN_CLAMP & steps >= DEPTH
==>
begin
  undefine steps;
  request := false;
  sequencer := DOWN_WAIT;
end;

rule "supply acknowledges off"
  sequencer = DOWN_WAIT & !ack()
==>
begin
  if automatic_up then
    automatic_up := false;
    sequencer := UP_WAIT;
    request := true;
  else
    sequencer := OFF;
  end;
end;

rule "supply acknowledges on"
  sequencer = UP_WAIT & ack()
==>
begin
  sequencer := UP_RESET;
  steps := 0;
end;

rule "engine reset released"
  sequencer = UP_RESET & steps >= RESET_HOLD
==>
begin
  undefine steps;
  command.reset := false;
  sequencer := UP_RELEASE;
end;

rule "clamps open"
  sequencer = UP_RELEASE
==>
begin
  command.clamp := false;
  invalidate_schedules();
  sequencer := RUN;
end;

-- power controller, which rst_n does not reach
rule "supply starts to switch"
  (supply = VDDS_OFF & request) | (supply = VDDS_ON & !request)
==>
begin
  if supply = VDDS_ON then
    for e: engine_t do
      power_engine_off(e);
    end;
  end;
  supply := VDDS_SWITCHING;
end;

rule "supply settles"
  supply = VDDS_SWITCHING
==>
begin
  if request then
    supply := VDDS_ON;
    for e: engine_t do
      if control[e].reset then
        reset_engine(e);
      else
        undefine engine[e];
        engine[e].state := NOT_RESET;
      end;
    end;
  else
    supply := VDDS_OFF;
  end;
end;

invariant "clamps open only while VDDS is on"
  forall s: stage_t do !control[s].clamp -> supply = VDDS_ON end;

invariant "clamps open only on an engine that was reset"
  forall s: stage_t do !control[s].clamp -> engine[s].state != NOT_RESET end;

liveness "every accepted packet is answered"
  sequencer = RUN & isundefined(head.kind) & isundefined(sending.last)
  & forall tag: tag_t do tag_state[tag] != ACCEPTED end;
