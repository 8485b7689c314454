-- TXL link protocol

const
  SEQ_MOD: 4;
  MAX_OUT: 3;
  TAG_MOD: 8;
  CHANNEL: 3;
  RETRY_LIMIT: 3;
  LOSS_BUDGET: 3;
  RESET_BUDGET: 2;
  CREDITS: 3;

  -- variants that reproduce the recorded counterexamples
  LINK_EN_RULE: true;
  DRAIN_BEFORE_ENABLE: true;
  PARTNER_RESET_ALONE: false;
  PARTNER_IN_ORDER: true;
  PARTNER_ACKS_DUPLICATE: true;
  TIMEOUT_AFTER_REPLAY: true;

type
  Seq: 0..SEQ_MOD-1;
  Count: 0..MAX_OUT;
  Tag: 0..TAG_MOD-1;
  Epoch: 0..2;
  Slot: 0..CHANNEL-1;
  Fill: 0..CHANNEL;
  Credit: 0..CREDITS;

  Flit: record
    seq: Seq;
    tag: Tag;
    epoch: Epoch;
    bad: boolean;
  end;

  Kind: enum { Ack, Nack };
  Message: record
    kind: Kind;
    seq: Seq;
  end;

  TxState: enum { Down, Active, Failed };

var
  -- transmitter
  txState: TxState;
  linkEn: boolean;
  oldest: Seq;
  count: Count;
  sentCount: Count;
  nextTag: Tag;
  stored: array [Seq] of Tag;
  retryCount: 0..RETRY_LIMIT;
  counted: boolean;
  credits: Credit;
  epoch: Epoch;

  -- partner
  expSeq: Seq;
  expTag: Tag;
  expEpoch: Epoch;
  nacked: boolean;
  ackPending: boolean;
  ackSeq: Seq;
  nackPending: boolean;
  nackSeq: Seq;
  held: Credit;

  -- wires
  forward: array [Slot] of Flit;
  forwardFill: Fill;
  reverse: array [Slot] of Message;
  reverseFill: Fill;
  creditsInFlight: Credit;

  -- environment
  lossesLeft: 0..LOSS_BUDGET;
  resetsLeft: 0..RESET_BUDGET;
  partnerReset: boolean;

function seqAdd(a: Seq; b: 0..SEQ_MOD): Seq;
begin
  return (a + b) % SEQ_MOD;
end;

function seqDistance(low: Seq; high: Seq): 0..SEQ_MOD-1;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function tagDistance(low: Tag; high: Tag): 0..TAG_MOD-1;
begin
  return (high + TAG_MOD - low) % TAG_MOD;
end;

-- remove the head of the forward wire
procedure popForward();
begin
  for i: Slot do
    if i + 1 < forwardFill then
      forward[i] := forward[i + 1];
    endif;
  endfor;
  forwardFill := forwardFill - 1;
  undefine forward[forwardFill];
end;

procedure dropForward(index: Slot);
begin
  for i: Slot do
    if i >= index & i + 1 < forwardFill then
      forward[i] := forward[i + 1];
    endif;
  endfor;
  forwardFill := forwardFill - 1;
  undefine forward[forwardFill];
end;

procedure dropReverse(index: Slot);
begin
  for i: Slot do
    if i >= index & i + 1 < reverseFill then
      reverse[i] := reverse[i + 1];
    endif;
  endfor;
  reverseFill := reverseFill - 1;
  undefine reverse[reverseFill];
end;

procedure pushReverse(kind: Kind; seq: Seq);
begin
  reverse[reverseFill].kind := kind;
  reverse[reverseFill].seq := seq;
  reverseFill := reverseFill + 1;
end;

procedure sendFlit(seq: Seq);
begin
  forward[forwardFill].seq := seq;
  forward[forwardFill].tag := stored[seq];
  forward[forwardFill].epoch := epoch;
  forward[forwardFill].bad := false;
  forwardFill := forwardFill + 1;
end;

-- free the oldest flits up to but excluding number
procedure freeBefore(number: Seq);
var freed: Count;
begin
  freed := seqDistance(oldest, number);
  if freed > 0 then
    assert expEpoch = epoch & tagDistance(stored[oldest], expTag) >= freed
      "flit freed that the partner never accepted";
    for i: Count do
      if i < freed then
        undefine stored[seqAdd(oldest, i)];
      endif;
    endfor;
    oldest := number;
    count := count - freed;
    if sentCount > freed then
      sentCount := sentCount - freed;
    else
      sentCount := 0;
    endif;
    retryCount := 0;
  endif;
end;

procedure requestReplay();
begin
  if retryCount = RETRY_LIMIT then
    txState := Failed;
  else
    sentCount := 0;
    counted := false;
  endif;
end;

procedure resetTransmitter();
begin
  txState := Down;
  oldest := 0;
  count := 0;
  sentCount := 0;
  nextTag := 0;
  for i: Seq do
    undefine stored[i];
  endfor;
  retryCount := 0;
  counted := true;
  credits := 0;
  epoch := (epoch + 1) % 3;
end;

procedure resetPartner(ownEpoch: Epoch);
begin
  expSeq := 0;
  expTag := 0;
  expEpoch := ownEpoch;
  nacked := false;
  ackPending := false;
  undefine ackSeq;
  nackPending := false;
  undefine nackSeq;
  held := 0;
end;

startstate
begin
  epoch := 2;
  resetTransmitter();
  resetPartner(epoch);
  linkEn := false;
  for i: Slot do
    undefine forward[i];
    undefine reverse[i];
  endfor;
  forwardFill := 0;
  reverseFill := 0;
  creditsInFlight := 0;
  lossesLeft := LOSS_BUDGET;
  resetsLeft := RESET_BUDGET;
  partnerReset := true;
end;

-- transmitter

rule "enable link"
  !linkEn & partnerReset
  & (!DRAIN_BEFORE_ENABLE | (forwardFill = 0 & reverseFill = 0 & creditsInFlight = 0))
==>
begin
  linkEn := true;
  if txState = Down then
    txState := Active;
    credits := CREDITS;
  endif;
end;

rule "send new flit"
  txState = Active & linkEn & sentCount = count & count < MAX_OUT
  & credits > 0 & forwardFill < CHANNEL
==>
var seq: Seq;
begin
  seq := seqAdd(oldest, count);
  stored[seq] := nextTag;
  nextTag := (nextTag + 1) % TAG_MOD;
  count := count + 1;
  sentCount := sentCount + 1;
  credits := credits - 1;
  sendFlit(seq);
end;

rule "send replay flit"
  txState = Active & sentCount < count & forwardFill < CHANNEL
==>
begin
  if sentCount = 0 & !counted then
    retryCount := retryCount + 1;
    counted := true;
  endif;
  sendFlit(seqAdd(oldest, sentCount));
  sentCount := sentCount + 1;
end;

-- The time-out stands for an ACK_TIMEOUT longer than a full replay plus the
-- round trip, so it fires only once nothing that could move the oldest flit
-- is left in flight.
rule "time-out"
  txState = Active & count > 0 & sentCount > 0
  & (sentCount = count | !TIMEOUT_AFTER_REPLAY)
  & forwardFill = 0 & reverseFill = 0 & !ackPending & !nackPending
==>
begin
  requestReplay();
end;

rule "take ack or nack"
  reverseFill > 0
==>
var message: Message;
begin
  message := reverse[0];
  dropReverse(0);
  if txState = Active then
    if message.kind = Ack then
      if count > 0 & seqDistance(oldest, message.seq) < count then
        freeBefore(seqAdd(message.seq, 1));
      endif;
    else
      if seqDistance(oldest, message.seq) <= count then
        freeBefore(message.seq);
        if count > 0 then
          requestReplay();
        endif;
      endif;
    endif;
  endif;
end;

rule "take credit"
  creditsInFlight > 0
==>
begin
  creditsInFlight := creditsInFlight - 1;
  if txState = Active & credits < CREDITS then
    credits := credits + 1;
  endif;
end;

-- partner

rule "partner receives flit"
  forwardFill > 0 & (!PARTNER_IN_ORDER | reverseFill < CHANNEL)
==>
var flit: Flit;
begin
  flit := forward[0];
  popForward();
  if !flit.bad & flit.seq = expSeq then
    assert flit.epoch = expEpoch "flit of another link epoch accepted";
    assert flit.tag = expTag "flit accepted out of order";
    assert held < CREDITS "partner buffer overrun";
    held := held + 1;
    expSeq := seqAdd(expSeq, 1);
    expTag := (expTag + 1) % TAG_MOD;
    nacked := false;
    if PARTNER_IN_ORDER then
      pushReverse(Ack, flit.seq);
    else
      ackPending := true;
      ackSeq := flit.seq;
    endif;
  elsif PARTNER_ACKS_DUPLICATE & !flit.bad & seqAdd(flit.seq, 1) = expSeq then
    -- A replay of the newest accepted flit means its ack was lost, and after
    -- one nack the partner would otherwise stay silent on an idle link.
    if PARTNER_IN_ORDER then
      pushReverse(Ack, flit.seq);
    else
      ackPending := true;
      ackSeq := flit.seq;
    endif;
  elsif !nacked then
    nacked := true;
    if PARTNER_IN_ORDER then
      pushReverse(Nack, expSeq);
    else
      nackPending := true;
      nackSeq := expSeq;
    endif;
  endif;
end;

-- A partner that holds its decisions sends a held nack after a later ack
rule "partner sends ack"
  ackPending & reverseFill < CHANNEL
==>
begin
  pushReverse(Ack, ackSeq);
  ackPending := false;
  undefine ackSeq;
end;

rule "partner sends nack"
  nackPending & !ackPending & reverseFill < CHANNEL
==>
begin
  pushReverse(Nack, nackSeq);
  nackPending := false;
  undefine nackSeq;
end;

rule "partner frees buffer"
  held > 0 & creditsInFlight < CREDITS
==>
begin
  held := held - 1;
  creditsInFlight := creditsInFlight + 1;
end;

-- faults

ruleset i: Slot do
  rule "damage flit"
    lossesLeft > 0 & i < forwardFill & !forward[i].bad
  ==>
  begin
    forward[i].bad := true;
    lossesLeft := lossesLeft - 1;
  end;

  rule "lose flit"
    lossesLeft > 0 & i < forwardFill
  ==>
  begin
    dropForward(i);
    lossesLeft := lossesLeft - 1;
  end;

  rule "lose ack or nack"
    lossesLeft > 0 & i < reverseFill
  ==>
  begin
    dropReverse(i);
    lossesLeft := lossesLeft - 1;
  end;
endruleset;

-- resets

rule "core reset alone"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  resetTransmitter();
  if LINK_EN_RULE then
    linkEn := false;
    partnerReset := false;
  else
    txState := Active;
    credits := CREDITS;
  endif;
end;

rule "software resets partner"
  !partnerReset & !linkEn
  & (!DRAIN_BEFORE_ENABLE | (forwardFill = 0 & reverseFill = 0 & creditsInFlight = 0))
==>
begin
  resetPartner(epoch);
  partnerReset := true;
end;

rule "partner reset alone"
  PARTNER_RESET_ALONE & resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  resetPartner((epoch + 1) % 3);
end;

-- properties

-- A stale replayed copy can share its number with a new flit in the wire, so
-- ownership is checked for the flit that the partner would take next.
invariant "one live flit per number"
  forall i: Slot do
    i < forwardFill & !forward[i].bad & forward[i].seq = expSeq & forward[i].epoch = expEpoch
    & (forall j: Slot do j < i -> forward[j].bad | forward[j].seq != expSeq endforall)
    -> forward[i].tag = expTag
  endforall;

invariant "partner at most one ahead of the range"
  expEpoch = epoch & txState = Active & count > 0
  -> tagDistance(stored[oldest], expTag) <= count;

invariant "link not failed within the loss budget"
  txState != Failed;

invariant "link credits conserved"
  txState != Active | !partnerReset | !linkEn
  | credits + held + creditsInFlight <= CREDITS;

liveness "every flit is acked"
  txState = Failed | (count = 0 & linkEn & txState = Active);
