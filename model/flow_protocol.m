-- Flow protocol against the receive rules

const
  PSN_MOD: 8;
  HALF: 4;
  WINDOW: 4;
  TOTAL: 10;
  LINK_DEPTH: 2;
  ACK_DELAY: 2;
  CNP_THRESHOLD: 2;

  -- Set to true to let the first packet be lost before the flow opens.
  LOSE_FIRST: false;

  -- 0 is the specification; each other value plants one known fault
  MUTANT: 0;
  NAK_KEEPS_BYTES: 1;
  DUP_ACKS_EXPECTED: 2;
  DUP_ACKS_OWN_PSN: 3;
  TIMER_DEAD: 4;
  NO_TIMEOUT: 5;

type
  psn_t: 0..PSN_MOD-1;
  seq_t: 0..TOTAL;
  count_t: 0..LINK_DEPTH;
  wait_t: 0..ACK_DELAY;
  marks_t: 0..CNP_THRESHOLD-1;

  -- seq is a ghost copy of the linear sequence number
  packet_t: record
    psn: psn_t;
    ack_req: boolean;
    seq: seq_t;
    copied: boolean;
  end;

  -- point is a ghost: count of packets that an ACK or NAK acknowledges
  record_t: record
    psn: psn_t;
    ack: boolean;
    nak: boolean;
    cnp: boolean;
    due: boolean;
    dup: boolean;
    timer: boolean;
    point: seq_t;
    copied: boolean;
  end;

  packet_link_t: record
    count: count_t;
    slot: array [0..LINK_DEPTH-1] of packet_t;
  end;

  record_link_t: record
    count: count_t;
    slot: array [0..LINK_DEPTH-1] of record_t;
  end;

var
  -- sender
  base: seq_t;
  next: seq_t;

  -- links
  data_link: packet_link_t;
  record_link: record_link_t;

  -- receiver flow state
  open: boolean;
  expected: psn_t;
  unacked: boolean;
  marks: marks_t;
  nak_sent: boolean;
  armed: boolean;
  wait: wait_t;

  -- ghost: packets received in sequence
  delivered: seq_t;

-- Link helpers

procedure PopPacket();
begin
  for i: 0..LINK_DEPTH-2 do
    data_link.slot[i] := data_link.slot[i+1];
  end;
  undefine data_link.slot[LINK_DEPTH-1];
  data_link.count := data_link.count - 1;
end;

procedure PopRecord();
begin
  for i: 0..LINK_DEPTH-2 do
    record_link.slot[i] := record_link.slot[i+1];
  end;
  undefine record_link.slot[LINK_DEPTH-1];
  record_link.count := record_link.count - 1;
end;

procedure PushRecord(r: record_t);
begin
  assert record_link.count < LINK_DEPTH "record link overflow";
  record_link.slot[record_link.count] := r;
  record_link.count := record_link.count + 1;
end;

function Due(): boolean;
begin
  return armed & wait = 0;
end;

procedure Disarm();
begin
  armed := false;
  undefine wait;
end;

-- Receiver: one descriptor, as in the per-flow rules

procedure Receive(p: packet_t; ecn: boolean; threshold: boolean);
var
  d: psn_t;
  was_due: boolean;
  r: record_t;
begin
  undefine r;
  r.ack := false;
  r.nak := false;
  r.cnp := false;
  r.dup := false;
  r.timer := false;
  r.copied := false;

  -- open on the first descriptor
  if !open then
    open := true;
    expected := p.psn;
  end;

  d := (p.psn + PSN_MOD - expected) % PSN_MOD;
  was_due := Due();
  r.due := was_due;

  if d = 0 then
    assert p.seq = delivered "in-sequence packet delivered out of order or twice";
    delivered := delivered + 1;
    expected := (expected + 1) % PSN_MOD;
    unacked := true;
    nak_sent := false;
    if p.ack_req | threshold | was_due then
      r.ack := true;
      r.psn := p.psn;
    elsif !armed then
      armed := true;
      wait := ACK_DELAY;
    end;
  elsif d < HALF then
    assert p.seq > delivered "ahead-of-sequence packet is not ahead";
    if !nak_sent then
      r.nak := true;
      r.psn := expected;
      nak_sent := true;
    elsif was_due then
      r.ack := true;
      r.psn := (expected + PSN_MOD - 1) % PSN_MOD;
    end;
  else
    assert p.seq < delivered "duplicate packet is not behind";
    r.ack := true;
    r.dup := true;
    if MUTANT = DUP_ACKS_EXPECTED then
      r.psn := expected;
    elsif MUTANT = DUP_ACKS_OWN_PSN then
      r.psn := p.psn;
    else
      r.psn := (expected + PSN_MOD - 1) % PSN_MOD;
    end;
  end;

  -- count the ECN mark
  if ecn then
    if marks = CNP_THRESHOLD - 1 then
      r.cnp := true;
      marks := 0;
    else
      marks := marks + 1;
    end;
  end;

  -- an ACK or NAK reports and clears the bytes
  if r.ack | r.nak then
    r.point := delivered;
    if !(r.nak & MUTANT = NAK_KEEPS_BYTES) then
      unacked := false;
    end;
    Disarm();
  elsif r.cnp then
    r.psn := p.psn;
  end;

  if r.ack | r.nak | r.cnp then
    PushRecord(r);
  end;
end;

-- Sender: go-back-N on NAK or timeout

procedure Acknowledge(r: record_t);
var
  advance: 0..PSN_MOD-1;
begin
  assert r.ack | r.nak | r.cnp "record with no ACK, NAK or CNP";
  assert !(r.ack & r.nak) "record with both ACK and NAK";

  if r.ack | r.nak then
    if r.ack then
      advance := (r.psn + 1 + PSN_MOD - base % PSN_MOD) % PSN_MOD;
    else
      advance := (r.psn + PSN_MOD - base % PSN_MOD) % PSN_MOD;
    end;
    assert advance <= WINDOW "acknowledged point went backwards";
    assert base + advance <= delivered "acknowledged a PSN not received in sequence";
    assert base + advance = r.point "acknowledgment decoded to the wrong PSN";
    base := base + advance;
    if r.nak | next < base then
      next := base;
    end;
  end;
end;

startstate "reset"
begin
  base := 0;
  next := 0;
  undefine data_link;
  data_link.count := 0;
  undefine record_link;
  record_link.count := 0;
  open := false;
  expected := 0;
  unacked := false;
  marks := 0;
  nak_sent := false;
  armed := false;
  undefine wait;
  delivered := 0;
end;

-- Sender rules

ruleset ack_req: boolean do
  rule "send packet"
    next < TOTAL & next < base + WINDOW & data_link.count < LINK_DEPTH
  ==>
  var p: packet_t;
  begin
    p.psn := next % PSN_MOD;
    p.ack_req := ack_req;
    p.seq := next;
    p.copied := false;
    data_link.slot[data_link.count] := p;
    data_link.count := data_link.count + 1;
    next := next + 1;
  end;
end;

rule "retransmit timeout"
  base < next & MUTANT != NO_TIMEOUT & MUTANT != TIMER_DEAD
==>
begin
  next := base;
end;

rule "receive record"
  record_link.count > 0
==>
begin
  Acknowledge(record_link.slot[0]);
  PopRecord();
end;

-- Link rules

rule "lose packet"
  data_link.count > 0 & (LOSE_FIRST | open | data_link.slot[0].seq != 0)
==>
begin
  PopPacket();
end;

rule "lose record"
  record_link.count > 0
==>
begin
  PopRecord();
end;

rule "duplicate record"
  record_link.count > 0 & !record_link.slot[0].copied
==>
begin
  record_link.slot[0].copied := true;
  Acknowledge(record_link.slot[0]);
end;

-- Receiver rules

ruleset ecn: boolean; threshold: boolean do
  rule "deliver packet"
    data_link.count > 0 & record_link.count < LINK_DEPTH
  ==>
  begin
    Receive(data_link.slot[0], ecn, threshold);
    PopPacket();
  end;

  rule "deliver duplicate packet"
    data_link.count > 0 & !data_link.slot[0].copied & record_link.count < LINK_DEPTH
  ==>
  begin
    data_link.slot[0].copied := true;
    Receive(data_link.slot[0], ecn, threshold);
  end;
end;

-- The current tick advances only once the scanner has served the due flow.
rule "tick"
  !Due()
==>
begin
  if armed & MUTANT != TIMER_DEAD then
    wait := wait - 1;
  end;
end;

rule "timer operation"
  Due() & record_link.count < LINK_DEPTH
==>
var r: record_t;
begin
  undefine r;
  r.psn := (expected + PSN_MOD - 1) % PSN_MOD;
  r.ack := true;
  r.nak := false;
  r.cnp := false;
  r.due := true;
  r.dup := false;
  r.timer := true;
  r.point := delivered;
  r.copied := false;
  unacked := false;
  Disarm();
  PushRecord(r);
end;

-- Properties

invariant "unacknowledged bytes leave the flow armed"
  unacked -> armed;

invariant "sender never passes the receiver"
  base <= delivered;

liveness "every armed flow is acknowledged"
  !armed;

liveness "the sender can finish"
  base = TOTAL;
