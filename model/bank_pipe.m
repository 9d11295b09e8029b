-- Bank read-modify-write pipeline

const
  FLOWS: 2;
  PSN_MOD: 3;
  HALF: 2;
  EVENT_DEPTH: 3;
  SLOTS: 3;
  ACK_DELAY: 2;
  FORCE_WAIT: 2;

  -- 0 is the design; each other value plants one known fault
  MUTANT: 0;
  CHECK_DATA: true;
  CHECK_LIVENESS: false;

  FORWARD_WRITE_BACK_ONLY: 1;
  FORWARD_OLDEST: 2;
  TIMER_NO_FORWARD: 3;
  ADVANCE_ON_ISSUE: 4;
  FLUSH_DROPS_ARM: 5;
  TIMER_RECORD_BYPASS: 6;
  NO_EVENT_RESERVE: 7;
  NO_FORCE: 8;
  TIMER_OVER_RESERVE: 9;
  MAP_MISSES_TIMER: 10;

type
  flow_t: 0..FLOWS-1;
  psn_t: 0..PSN_MOD-1;
  tick_t: 0..SLOTS-1;
  event_count_t: 0..EVENT_DEPTH;
  wait_t: 0..FORCE_WAIT;
  kind_t: enum { ARRIVAL, TIMER };

  entry_t: record
    open: boolean;
    expected: psn_t;
    nak_sent: boolean;
    armed: boolean;
    due_tick: tick_t;
  end;

  -- issued operation, with the SRAM read data once it is registered
  stage_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    psn: psn_t;
    ack_req: boolean;
    data: entry_t;
  end;

  -- update result on its way to the SRAM
  result_t: record
    valid: boolean;
    write: boolean;
    flow: flow_t;
    entry: entry_t;
  end;

var
  sram: array [flow_t] of entry_t;
  armed_map: array [flow_t] of boolean;

  timer_valid: boolean;
  timer_flow: flow_t;
  timer_wait: wait_t;

  read_stage: stage_t;
  data_stage: stage_t;
  write_stage: result_t;
  written_stage: result_t;

  events: array [0..EVENT_DEPTH-1] of flow_t;
  event_count: event_count_t;

  current_tick: tick_t;
  tick_waiting: boolean;
  merge: boolean;
  wheel: array [tick_t] of boolean;
  scanning: boolean;
  scan_pending: array [flow_t] of boolean;

  -- ghost: flow state after every update so far, in issue order
  reference: array [flow_t] of entry_t;

-- Helpers

procedure ClearEntry(var e: entry_t);
begin
  e.open := false;
  e.expected := 0;
  e.nak_sent := false;
  e.armed := false;
  undefine e.due_tick;
end;

function Forward(flow: flow_t; data: entry_t; kind: kind_t): entry_t;
begin
  if MUTANT = TIMER_NO_FORWARD & kind = TIMER then
    return data;
  end;
  if MUTANT = FORWARD_OLDEST then
    if written_stage.valid & written_stage.write & written_stage.flow = flow then
      return written_stage.entry;
    end;
    if write_stage.valid & write_stage.write & write_stage.flow = flow then
      return write_stage.entry;
    end;
    return data;
  end;
  if write_stage.valid & write_stage.write & write_stage.flow = flow then
    return write_stage.entry;
  end;
  if MUTANT != FORWARD_WRITE_BACK_ONLY
     & written_stage.valid & written_stage.write & written_stage.flow = flow then
    return written_stage.entry;
  end;
  return data;
end;

function TimerInFlight(): boolean;
begin
  return read_stage.valid & read_stage.kind = TIMER
       | data_stage.valid & data_stage.kind = TIMER;
end;

function ScanDone(): boolean;
begin
  if MUTANT = ADVANCE_ON_ISSUE then
    return !scanning & !timer_valid;
  end;
  return !scanning & !timer_valid & !TimerInFlight();
end;

function Idle(): boolean;
begin
  return !timer_valid & !scanning
       & !read_stage.valid & !data_stage.valid & !write_stage.valid
       & event_count = 0;
end;

-- Every PSN and tick comparison is a difference, so the state is stored
-- with each open flow's reference PSN and the current tick rotated to 0.
procedure ShiftEntry(var e: entry_t; psn_by: psn_t);
begin
  if e.open then
    e.expected := (e.expected + PSN_MOD - psn_by) % PSN_MOD;
  end;
  if e.armed then
    e.due_tick := (e.due_tick + SLOTS - current_tick) % SLOTS;
  end;
end;

procedure Canonicalize();
var
  offset: psn_t;
  ring: array [tick_t] of boolean;
begin
  for f: flow_t do
    offset := reference[f].open ? reference[f].expected : 0;
    ShiftEntry(sram[f], offset);
    ShiftEntry(reference[f], offset);
    if read_stage.valid & read_stage.flow = f then
      ShiftEntry(read_stage.data, offset);
      if read_stage.kind = ARRIVAL then
        read_stage.psn := (read_stage.psn + PSN_MOD - offset) % PSN_MOD;
      end;
    end;
    if data_stage.valid & data_stage.flow = f then
      ShiftEntry(data_stage.data, offset);
      if data_stage.kind = ARRIVAL then
        data_stage.psn := (data_stage.psn + PSN_MOD - offset) % PSN_MOD;
      end;
    end;
    if write_stage.valid & write_stage.write & write_stage.flow = f then
      ShiftEntry(write_stage.entry, offset);
    end;
    if written_stage.valid & written_stage.flow = f then
      ShiftEntry(written_stage.entry, offset);
    end;
  end;
  for t: tick_t do
    ring[t] := wheel[(t + current_tick) % SLOTS];
  end;
  wheel := ring;
  current_tick := 0;
end;

startstate "reset"
begin
  for f: flow_t do
    ClearEntry(sram[f]);
    ClearEntry(reference[f]);
    armed_map[f] := false;
    scan_pending[f] := false;
  end;
  timer_valid := false;
  undefine timer_flow;
  undefine timer_wait;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine written_stage;
  written_stage.valid := false;
  undefine events;
  event_count := 0;
  current_tick := 0;
  tick_waiting := false;
  merge := false;
  for s: tick_t do
    wheel[s] := false;
  end;
  scanning := false;
end;

-- One clock cycle. The environment chooses the head of the ingress queue,
-- a tick pulse and whether the record link takes a record. A head that is
-- not issued is dropped, which is the same as the queue offering another.
ruleset arrive: boolean; a_flow: flow_t; a_psn: psn_t; a_req: boolean;
        tick: boolean; drain: boolean do
  rule "clock"
    (!arrive -> a_flow = 0 & a_psn = 0 & !a_req)
    & (drain -> event_count > 0)
  ==>
  var
    pick: flow_t;
    seen: entry_t;
    e: entry_t;
    d: psn_t;
    due: boolean;
    ack: boolean;
    nak: boolean;
    write: boolean;
    arm: boolean;
    emit: boolean;
    bypass: boolean;
    record_flow: flow_t;
    port_busy: boolean;
    room: boolean;
    timer_room: boolean;
    forced: boolean;
    issue: stage_t;
    next_write: result_t;
    next_events: array [0..EVENT_DEPTH-1] of flow_t;
    next_count: event_count_t;
    advance: boolean;
    map: array [flow_t] of boolean;
    slot: tick_t;
  begin
    -- sample the registers that later steps read
    advance := tick_waiting & ScanDone();
    map := armed_map;

    undefine seen;
    undefine e;
    undefine record_flow;
    undefine next_write;
    next_write.valid := false;
    arm := false;
    emit := false;
    bypass := false;

    -- update stage
    if data_stage.valid then
      seen := Forward(data_stage.flow, data_stage.data, data_stage.kind);
      if CHECK_DATA then
        assert seen = reference[data_stage.flow] "update saw a state other than the sequential one";
      end;
      e := seen;
      ack := false;
      nak := false;
      due := e.armed & e.due_tick = current_tick;

      if data_stage.kind = ARRIVAL then
        if !e.open then
          e.open := true;
          e.expected := data_stage.psn;
        end;
        d := (data_stage.psn + PSN_MOD - e.expected) % PSN_MOD;
        if d = 0 then
          e.expected := (e.expected + 1) % PSN_MOD;
          e.nak_sent := false;
          if data_stage.ack_req | due then
            ack := true;
          elsif !e.armed then
            e.armed := true;
            e.due_tick := (current_tick + ACK_DELAY) % SLOTS;
            arm := true;
          end;
        elsif d < HALF then
          if !e.nak_sent then
            nak := true;
            e.nak_sent := true;
          elsif due then
            ack := true;
          end;
        else
          ack := true;
        end;
        write := true;
      else
        ack := due;
        write := due;
      end;

      if ack | nak then
        e.armed := false;
        undefine e.due_tick;
      end;
      emit := ack | nak;
      record_flow := data_stage.flow;
      bypass := emit & MUTANT = TIMER_RECORD_BYPASS & data_stage.kind = TIMER;

      reference[data_stage.flow] := e;
      if !(MUTANT = MAP_MISSES_TIMER & data_stage.kind = TIMER) then
        armed_map[data_stage.flow] := e.armed;
      end;

      next_write.valid := true;
      next_write.write := write;
      next_write.flow := data_stage.flow;
      if write then
        next_write.entry := e;
      end;
    end;

    -- issue: arrivals first, a timer operation in a free cycle or by force
    undefine issue;
    issue.valid := false;
    port_busy := write_stage.valid & write_stage.write;
    if MUTANT = NO_EVENT_RESERVE then
      room := event_count < EVENT_DEPTH;
    else
      room := event_count
              + (read_stage.valid ? 1 : 0)
              + (data_stage.valid ? 1 : 0) < EVENT_DEPTH;
    end;
    timer_room := room;
    if MUTANT = TIMER_OVER_RESERVE then
      timer_room := event_count
                    + (read_stage.valid ? 1 : 0)
                    + (data_stage.valid ? 1 : 0) + 2 < EVENT_DEPTH;
    end;
    forced := timer_valid & timer_wait = FORCE_WAIT & MUTANT != NO_FORCE;
    if !port_busy & room then
      if forced | timer_valid & !arrive then
        if timer_room then
          issue.valid := true;
          issue.kind := TIMER;
          issue.flow := timer_flow;
        end;
      elsif arrive then
        issue.valid := true;
        issue.kind := ARRIVAL;
        issue.flow := a_flow;
        issue.psn := a_psn;
        issue.ack_req := a_req;
      end;
    end;
    if issue.valid then
      issue.data := sram[issue.flow];
    end;
    assert !(timer_valid & timer_wait = FORCE_WAIT & issue.valid & issue.kind = ARRIVAL)
      "arrival passed a timer operation that has waited its limit";

    -- write-back
    if write_stage.valid & write_stage.write then
      sram[write_stage.flow] := write_stage.entry;
    end;

    -- shift the pipeline
    written_stage := write_stage;
    if !written_stage.valid | !written_stage.write then
      undefine written_stage;
      written_stage.valid := false;
    end;
    write_stage := next_write;
    data_stage := read_stage;
    read_stage := issue;

    -- event queue and record link
    next_events := events;
    next_count := event_count;
    if bypass then
      for i: 0..EVENT_DEPTH-1 do
        if i < event_count then
          assert next_events[i] != record_flow "records of one flow left out of order";
        end;
      end;
    end;
    if drain & next_count > 0 then
      for i: 0..EVENT_DEPTH-2 do
        if i + 1 < next_count then
          next_events[i] := next_events[i+1];
        else
          undefine next_events[i];
        end;
      end;
      undefine next_events[EVENT_DEPTH-1];
      next_count := next_count - 1;
    end;
    if emit & !bypass then
      assert next_count < EVENT_DEPTH "record lost at a full event queue";
      next_events[next_count] := record_flow;
      next_count := next_count + 1;
    end;
    events := next_events;
    event_count := next_count;

    -- timer request, and the scanner walk of a marked slot
    if issue.valid & issue.kind = TIMER then
      timer_valid := false;
      undefine timer_flow;
      undefine timer_wait;
    elsif timer_valid then
      if timer_wait < FORCE_WAIT then
        timer_wait := timer_wait + 1;
      end;
    elsif scanning then
      pick := scan_pending[0] ? 0 : 1;
      if map[pick] then
        timer_valid := true;
        timer_flow := pick;
        timer_wait := 0;
      end;
      scan_pending[pick] := false;
      scanning := exists f: flow_t do scan_pending[f] endexists;
    end;

    -- tick advance once the slot is finished
    if advance then
      for f: flow_t do
        assert !(reference[f].armed & reference[f].due_tick = current_tick)
          "armed flow left its due tick without an ACK";
      end;
      slot := (current_tick + ACK_DELAY) % SLOTS;
      if MUTANT = FLUSH_DROPS_ARM then
        wheel[slot] := wheel[slot] | merge;
        merge := arm;
      else
        wheel[slot] := wheel[slot] | merge | arm;
        merge := false;
      end;
      current_tick := (current_tick + 1) % SLOTS;
      scanning := wheel[current_tick];
      wheel[current_tick] := false;
      for f: flow_t do
        scan_pending[f] := scanning;
      end;
      tick_waiting := tick;
    else
      merge := merge | arm;
      tick_waiting := tick_waiting | tick;
    end;

    Canonicalize();
  end;
end;

-- Properties

invariant "armed map follows the flow state"
  forall f: flow_t do armed_map[f] = reference[f].armed endforall;

liveness "the bank drains and every armed flow is acknowledged"
  !CHECK_LIVENESS | Idle() & forall f: flow_t do !reference[f].armed endforall;
