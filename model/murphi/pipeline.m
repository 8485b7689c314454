-- TXL packer and retry pipeline

const
  SEQ_MOD: 8;
  MAX_OUT: 7;
  ID_MOD: 16;
  SKID: 2;
  ACK_TIMEOUT: 3;

  -- variants that reproduce the recorded counterexamples
  DRAIN_BEFORE_REPLAY: true;
  DROP_UNSENT: true;
  READ_HELD: false;
  TIMEOUT_AFTER_LEFT: true;

type
  Seq: 0..SEQ_MOD-1;
  Count: 0..MAX_OUT;
  Id: 0..ID_MOD-1;
  SkidIndex: 0..SKID-1;
  SkidFill: 0..SKID;

  Entry: record
    valid: boolean;
    id: Id;
    seq: Seq;
    replayed: boolean;
  end;

  Mode: enum { Normal, Drain, Replay };

var
  -- stages
  payload: Entry;
  crc: Entry;
  write: Entry;
  read: Entry;
  egress: Entry;
  skid: array [SkidIndex] of Entry;
  skidFill: SkidFill;
  stallSeen: boolean;

  -- retry state
  mode: Mode;
  replayNext: Seq;
  oldest: Seq;
  count: Count;
  stored: array [Seq] of Id;
  numbered: array [Seq] of Id;
  sendNext: Seq;
  timer: 0..ACK_TIMEOUT;
  nextId: Id;

  -- partner and wire checks
  expected: Seq;
  wireNext: Seq;
  onWire: array [Seq] of boolean;

function seqAdd(a: Seq; b: 0..SEQ_MOD): Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function seqDistance(low: Seq; high: Seq): 0..SEQ_MOD-1;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

procedure empty(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.id;
  undefine entry.seq;
  undefine entry.replayed;
end;

procedure freeBefore(number: Seq);
var freed: Count;
begin
  freed := seqDistance(oldest, number);
  for i: Count do
    if i < freed then
      undefine stored[seqAdd(oldest, i)];
      undefine onWire[seqAdd(oldest, i)];
    endif;
  endfor;
  if freed > 0 then
    oldest := number;
    count := count - freed;
    timer := 0;
  endif;
  if seqDistance(oldest, sendNext) > count then
    sendNext := oldest;
  endif;
  if seqDistance(oldest, wireNext) > count then
    wireNext := oldest;
  endif;
end;

procedure startReplay(number: Seq);
begin
  mode := Drain;
  replayNext := number;
  sendNext := number;
  wireNext := number;
  for i: Count do
    if i < count & i >= seqDistance(oldest, number) then
      onWire[seqAdd(oldest, i)] := false;
    endif;
  endfor;
  empty(read);
  if DROP_UNSENT then
    empty(egress);
    for i: SkidIndex do
      empty(skid[i]);
    endfor;
    skidFill := 0;
  endif;
end;

-- move an arriving flit into the egress register or the skid
procedure arrive(entry: Entry);
begin
  if !egress.valid then
    egress := entry;
  else
    assert skidFill < SKID "skid overflow drops a flit";
    skid[skidFill] := entry;
    skidFill := skidFill + 1;
  endif;
end;

startstate
begin
  empty(payload);
  empty(crc);
  empty(write);
  empty(read);
  empty(egress);
  for i: SkidIndex do
    empty(skid[i]);
  endfor;
  skidFill := 0;
  stallSeen := false;
  mode := Normal;
  undefine replayNext;
  oldest := 0;
  count := 0;
  for i: Seq do
    undefine stored[i];
    undefine numbered[i];
    undefine onWire[i];
  endfor;
  sendNext := 0;
  timer := 0;
  nextId := 0;
  expected := 0;
  wireNext := 0;
end;

-- One rule is one clock edge. The inputs are phy_stall, a flit offered by
-- format selection, damage to the flit on the wire, and an ack or nack.
ruleset stall: boolean; offer: boolean; damage: boolean; answer: 0..2; k: Count do
rule "clock edge"
  (answer = 0 -> k = 0)
  & (answer = 1 -> k < seqDistance(oldest, expected))
  & (answer = 2 -> k = seqDistance(oldest, expected) & k <= count)
  & (damage -> egress.valid & !stall)
==>
var
  advance: boolean;
  incoming: Entry;
  fromRead: Entry;
  fromCrc: Entry;
  numberNow: boolean;
begin
  advance := !stallSeen;
  empty(fromRead);
  empty(fromCrc);

  -- transfer on the wire
  if egress.valid & !stall then
    assert egress.id = numbered[egress.seq] "flit sent that is not the numbered one";
    if mode = Drain then
      error "flit sent while a replay drains";
    endif;

    -- A replayed flit freed by an ack while it waited in the egress goes out
    -- as a duplicate that the partner drops.
    if seqDistance(oldest, egress.seq) < count then
      assert egress.seq = wireNext "flit sent out of order";
      wireNext := seqAdd(wireNext, 1);
      onWire[egress.seq] := true;
      if egress.seq = oldest then
        timer := 0;
      endif;
      sendNext := seqAdd(egress.seq, 1);
    else
      assert egress.replayed "new flit sent after it was freed";
    endif;
    if !damage & egress.seq = expected then
      expected := seqAdd(expected, 1);
    endif;
    if skidFill > 0 then
      egress := skid[0];
      for i: SkidIndex do
        if i + 1 < skidFill then
          skid[i] := skid[i + 1];
        endif;
      endfor;
      skidFill := skidFill - 1;
      empty(skid[skidFill]);
    else
      empty(egress);
    endif;
  endif;

  -- retry buffer write lands
  if write.valid then
    stored[write.seq] := write.id;
    empty(write);
  endif;

  -- stages that see the registered stall
  -- Read data that is not held under the registered stall needs the second
  -- skid entry.
  if read.valid & (advance | !READ_HELD) then
    fromRead := read;
    empty(read);
  endif;

  if advance then
    if crc.valid then
      write := crc;
      if mode = Normal then
        fromCrc := crc;
      endif;
      empty(crc);
    endif;
    numberNow := mode = Normal & payload.valid & count < MAX_OUT;
    if numberNow then
      crc.valid := true;
      crc.id := payload.id;
      crc.seq := seqAdd(oldest, count);
      crc.replayed := false;
      numbered[crc.seq] := payload.id;
      onWire[crc.seq] := false;
      count := count + 1;
      empty(payload);
    endif;
    if offer & !payload.valid & mode = Normal then
      payload.valid := true;
      payload.id := nextId;
      nextId := (nextId + 1) % ID_MOD;
    endif;
  endif;

  -- replay read, one flit a cycle after every numbered flit is written
  if mode = Drain & (!DRAIN_BEFORE_REPLAY | (!crc.valid & !write.valid)) then
    mode := Replay;
  endif;
  if mode = Replay & advance & replayNext != seqAdd(oldest, count) then
    assert !isundefined(stored[replayNext]) "replay reads an entry not yet written";
    assert stored[replayNext] = numbered[replayNext] "replay reads a stale entry";
    read.valid := true;
    read.id := stored[replayNext];
    read.seq := replayNext;
    read.replayed := true;
    replayNext := seqAdd(replayNext, 1);
  endif;
  if mode = Replay & replayNext = seqAdd(oldest, count) & !read.valid then
    mode := Normal;
    undefine replayNext;
  endif;

  -- egress takes replayed flits before new ones
  if fromRead.valid then
    arrive(fromRead);
  endif;
  if fromCrc.valid then
    arrive(fromCrc);
  endif;

  -- ack and nack from the partner
  if answer = 1 then
    freeBefore(seqAdd(oldest, k + 1));
    if mode != Normal & seqDistance(oldest, replayNext) > count then
      replayNext := oldest;
    endif;
  elsif answer = 2 then
    freeBefore(seqAdd(oldest, k));
    if count > 0 then
      startReplay(oldest);
    elsif mode != Normal then
      -- nack of the newest number plus one ends a running replay
      mode := Normal;
      undefine replayNext;
      empty(read);
      empty(egress);
      for i: SkidIndex do
        empty(skid[i]);
      endfor;
      skidFill := 0;
    endif;
  endif;

  -- time-out runs once the oldest flit has left and holds during stall
  -- An ack or nack in the same cycle is taken first and restarts the count.
  if answer != 2 & count > 0 & !stall & ACK_TIMEOUT > 0
     & (seqDistance(oldest, sendNext) > 0 | !TIMEOUT_AFTER_LEFT) then
    if timer + 1 = ACK_TIMEOUT then
      assert onWire[oldest] "time-out for a flit that never left";
      timer := 0;
      startReplay(oldest);
    else
      timer := timer + 1;
    endif;
  endif;

  stallSeen := stall;
end;
endruleset;

invariant "retry buffer holds the numbered flits"
  forall s: Seq do
    !isundefined(stored[s]) -> stored[s] = numbered[s]
  endforall;

invariant "stored flits are outstanding"
  forall s: Seq do
    !isundefined(stored[s]) -> seqDistance(oldest, s) < count
  endforall;

invariant "wire order"
  seqDistance(oldest, wireNext) <= count;

liveness "every numbered flit is acked"
  count = 0 & mode = Normal;
