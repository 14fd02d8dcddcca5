-- Responder protocol on one QP, with a lossy requester link

const
  -- PSN space scaled down from 2^24 with the same half-window rule
  PSN_MOD: 8;
  HALF: 4;
  SPAN: 2;
  CHANNEL: 2;
  COALESCE: 2;
  MSN_MOD: 4;
  WORD_MOD: 4;

  -- Atomics the requester keeps outstanding, and whether every atomic answer must be its own original
  ATOMICS_IN_FLIGHT: 1;
  STRICT_ATOMIC: true;

  -- Answer every duplicate write or send packet, not only LAST, ONLY and AckReq ones
  ACK_EVERY_DUPLICATE: true;

type
  psn_t: 0..PSN_MOD-1;
  msn_t: 0..MSN_MOD-1;
  word_t: 0..WORD_MOD-1;
  slot_t: 0..SPAN-1;
  entries_t: 0..SPAN;
  fill_t: 0..CHANNEL;
  pkts_t: 1..2;
  got_t: 0..2;
  count_t: 0..COALESCE;
  used_psns_t: 0..SPAN*2;

  op_kind_t: enum { WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY, READ, FETCH_ADD };
  rsp_kind_t: enum { ACK, NAK_SEQ, READ_RSP, ATOMIC_ACK };

  request_t: record
    kind: op_kind_t;
    psn: psn_t;
    ackreq: boolean;
    pkts: pkts_t;
  end;

  response_t: record
    kind: rsp_kind_t;
    psn: psn_t;
    msn: msn_t;
    value: word_t;
  end;

  entry_t: record
    op: request_t;
    got: got_t;
    done: boolean;
    expect: word_t;
  end;

var
  -- requester
  una: psn_t;
  entries: array [slot_t] of entry_t;
  used: entries_t;
  send_next: entries_t;
  in_message: boolean;
  msn_una: msn_t;
  next_original: word_t;

  -- links, in order, with loss and duplication
  to_responder: array [0..CHANNEL-1] of request_t;
  to_responder_fill: fill_t;
  to_requester: array [0..CHANNEL-1] of response_t;
  to_requester_fill: fill_t;

  -- responder context and shadow words
  epsn: psn_t;
  msn: msn_t;
  count: count_t;
  nak_state: boolean;
  target: word_t;
  saved: word_t;
  naks_in_gap: 0..1;

function size_of(o: request_t): pkts_t;
begin
  if o.kind = READ then return o.pkts; end;
  return 1;
end;

function ends_message(k: op_kind_t): boolean;
begin
  return k = WRITE_LAST | k = WRITE_ONLY | k = READ | k = FETCH_ADD;
end;

function distance(a: psn_t; b: psn_t): psn_t;
begin
  return (a + PSN_MOD - b) % PSN_MOD;
end;

function span_used(): used_psns_t;
var total: used_psns_t;
begin
  total := 0;
  for i: slot_t do
    if i < used then total := total + size_of(entries[i].op); end;
  end;
  return total;
end;

function atomics_outstanding(): entries_t;
var total: entries_t;
begin
  total := 0;
  for i: slot_t do
    if i < used then
      if entries[i].op.kind = FETCH_ADD then total := total + 1; end;
    end;
  end;
  return total;
end;

procedure push_response(kind: rsp_kind_t; psn: psn_t);
begin
  assert to_requester_fill < CHANNEL "response link overflow";
  undefine to_requester[to_requester_fill];
  to_requester[to_requester_fill].kind := kind;
  to_requester[to_requester_fill].psn := psn;
  to_requester_fill := to_requester_fill + 1;
end;

procedure pop_request();
begin
  for i: 0..CHANNEL-2 do
    to_responder[i] := to_responder[i + 1];
  end;
  undefine to_responder[CHANNEL - 1];
  to_responder_fill := to_responder_fill - 1;
end;

procedure pop_response();
begin
  for i: 0..CHANNEL-2 do
    to_requester[i] := to_requester[i + 1];
  end;
  undefine to_requester[CHANNEL - 1];
  to_requester_fill := to_requester_fill - 1;
end;

procedure send_request(o: request_t);
begin
  to_responder[to_responder_fill] := o;
  to_responder_fill := to_responder_fill + 1;
end;

-- Retire completed entries from the front of the window
procedure retire();
begin
  while used > 0 & entries[0].done do
    if ends_message(entries[0].op.kind) then
      msn_una := (msn_una + 1) % MSN_MOD;
    end;
    una := (una + size_of(entries[0].op)) % PSN_MOD;
    for i: 0..SPAN-2 do
      entries[i] := entries[i + 1];
    end;
    undefine entries[SPAN - 1];
    used := used - 1;
    if send_next > 0 then send_next := send_next - 1; end;
  end;
end;

-- A response for PSN p acknowledges every write before entry j, and a read
-- or atomic before j that has no answer yet is retried (implied NAK).
procedure acknowledge_before(j: entries_t);
begin
  for i: slot_t do
    if i < j then
      if entries[i].op.kind = READ | entries[i].op.kind = FETCH_ADD then
        if !entries[i].done then send_next := 0; end;
      else
        entries[i].done := true;
      end;
    end;
  end;
end;

-- Messages completed up to and including entry j
function msn_through(j: entries_t): msn_t;
var total: msn_t;
begin
  total := msn_una;
  for i: slot_t do
    if i <= j & i < used then
      if ends_message(entries[i].op.kind) then total := (total + 1) % MSN_MOD; end;
    end;
  end;
  return total;
end;

startstate "connected"
begin
  una := 0;
  undefine entries;
  used := 0;
  send_next := 0;
  in_message := false;
  msn_una := 0;
  next_original := 0;
  undefine to_responder;
  to_responder_fill := 0;
  undefine to_requester;
  to_requester_fill := 0;
  epsn := 0;
  msn := 0;
  count := 0;
  nak_state := false;
  target := 0;
  saved := 0;
  naks_in_gap := 0;
end;

-- Requester: post a new request packet
ruleset kind: op_kind_t; ackreq: boolean; pkts: pkts_t do
  rule "post"
    send_next = used & used < SPAN & to_responder_fill < CHANNEL &
    (in_message -> (kind = WRITE_MIDDLE | kind = WRITE_LAST)) &
    (!in_message -> (kind != WRITE_MIDDLE & kind != WRITE_LAST)) &
    (ackreq -> (kind = WRITE_FIRST | kind = WRITE_MIDDLE)) &
    (pkts = 2 -> kind = READ) &
    span_used() + pkts <= SPAN &
    (kind = FETCH_ADD -> atomics_outstanding() < ATOMICS_IN_FLIGHT)
  ==>
  var o: request_t;
  begin
    undefine o;
    o.kind := kind;
    o.psn := (una + span_used()) % PSN_MOD;
    if kind = WRITE_FIRST | kind = WRITE_MIDDLE then o.ackreq := ackreq; end;
    if kind = READ then o.pkts := pkts; end;
    undefine entries[used];
    entries[used].op := o;
    entries[used].done := false;
    if kind = READ then entries[used].got := 0; end;
    if kind = FETCH_ADD then
      entries[used].expect := next_original;
      next_original := (next_original + 1) % WORD_MOD;
    end;
    used := used + 1;
    send_next := used;
    in_message := kind = WRITE_FIRST | kind = WRITE_MIDDLE;
    send_request(o);
  end;
end;

-- Requester: resend the window from its oldest entry
rule "resend"
  send_next < used & to_responder_fill < CHANNEL
==>
begin
  send_request(entries[send_next].op);
  send_next := send_next + 1;
end;

rule "timeout"
  used > 0 & send_next = used
==>
begin
  send_next := 0;
end;

-- Links: lose or duplicate the packet at the head
rule "lose request"
  to_responder_fill > 0
==>
begin
  pop_request();
end;

rule "duplicate request"
  to_responder_fill > 0 & to_responder_fill < CHANNEL
==>
begin
  for i: 1..CHANNEL-1 do
    if CHANNEL - i <= to_responder_fill then
      to_responder[CHANNEL - i] := to_responder[CHANNEL - i - 1];
    end;
  end;
  to_responder_fill := to_responder_fill + 1;
end;

rule "lose response"
  to_requester_fill > 0
==>
begin
  pop_response();
end;

rule "duplicate response"
  to_requester_fill > 0 & to_requester_fill < CHANNEL
==>
begin
  for i: 1..CHANNEL-1 do
    if CHANNEL - i <= to_requester_fill then
      to_requester[CHANNEL - i] := to_requester[CHANNEL - i - 1];
    end;
  end;
  to_requester_fill := to_requester_fill + 1;
end;

-- Responder: PSN check and context update for the packet at the head
rule "respond"
  to_responder_fill > 0 &
  to_requester_fill + (to_responder[0].kind = READ ? to_responder[0].pkts : 1) <= CHANNEL
==>
var
  r: request_t;
  d: psn_t;
begin
  r := to_responder[0];
  pop_request();
  d := distance(r.psn, epsn);

  if d = 0 then
    -- expected
    nak_state := false;
    naks_in_gap := 0;
    switch r.kind
    case WRITE_FIRST, WRITE_MIDDLE:
      epsn := (epsn + 1) % PSN_MOD;
      count := count + 1;
      if count >= COALESCE | r.ackreq then
        push_response(ACK, r.psn);
        to_requester[to_requester_fill - 1].msn := msn;
        count := 0;
      end;
    case WRITE_LAST, WRITE_ONLY:
      epsn := (epsn + 1) % PSN_MOD;
      msn := (msn + 1) % MSN_MOD;
      count := 0;
      push_response(ACK, r.psn);
      to_requester[to_requester_fill - 1].msn := msn;
    case READ:
      epsn := (epsn + r.pkts) % PSN_MOD;
      msn := (msn + 1) % MSN_MOD;
      count := 0;
      for k: 0..1 do
        if k < r.pkts then push_response(READ_RSP, (r.psn + k) % PSN_MOD); end;
      end;
    case FETCH_ADD:
      epsn := (epsn + 1) % PSN_MOD;
      msn := (msn + 1) % MSN_MOD;
      count := 0;
      saved := target;
      target := (target + 1) % WORD_MOD;
      push_response(ATOMIC_ACK, r.psn);
      to_requester[to_requester_fill - 1].value := saved;
    end;

  elsif d < HALF then
    -- ahead: one NAK per gap
    if !nak_state then
      assert naks_in_gap = 0 "second NAK for one sequence gap";
      naks_in_gap := 1;
      nak_state := true;
      count := 0;
      push_response(NAK_SEQ, epsn);
      to_requester[to_requester_fill - 1].msn := msn;
    end;

  else
    -- duplicate, context unchanged
    switch r.kind
    case WRITE_FIRST, WRITE_MIDDLE, WRITE_LAST, WRITE_ONLY:
      if ACK_EVERY_DUPLICATE | r.kind = WRITE_LAST | r.kind = WRITE_ONLY | r.ackreq then
        push_response(ACK, (epsn + PSN_MOD - 1) % PSN_MOD);
        to_requester[to_requester_fill - 1].msn := msn;
      end;
    case READ:
      for k: 0..1 do
        if k < r.pkts then push_response(READ_RSP, (r.psn + k) % PSN_MOD); end;
      end;
    case FETCH_ADD:
      push_response(ATOMIC_ACK, r.psn);
      to_requester[to_requester_fill - 1].value := saved;
    end;
  end;
end;

-- Requester: take the response at the head
rule "complete"
  to_requester_fill > 0
==>
var
  m: response_t;
  j: entries_t;
  offset: used_psns_t;
  start: used_psns_t;
  found: boolean;
  later: boolean;
begin
  m := to_requester[0];
  pop_response();

  -- responses older than the window are stale copies
  if distance(m.psn, una) < HALF then
    found := false;
    start := 0;
    j := 0;
    offset := 0;
    for i: slot_t do
      if !found & i < used then
        if distance(m.psn, una) < start + size_of(entries[i].op) then
          found := true;
          j := i;
          offset := distance(m.psn, una) - start;
        else
          start := start + size_of(entries[i].op);
        end;
      end;
    end;
    assert found "response for a PSN that was never sent";

    switch m.kind
    case ACK:
      assert offset = size_of(entries[j].op) - 1 "ACK inside a read response";
      assert m.msn = msn_through(j) "ACK carries the wrong MSN";
      acknowledge_before(j + 1);

    case NAK_SEQ:
      assert offset = 0 "NAK inside a read response";
      if j = 0 then
        assert m.msn = msn_una "NAK carries the wrong MSN";
      else
        assert m.msn = msn_through(j - 1) "NAK carries the wrong MSN";
      end;
      acknowledge_before(j);
      send_next := 0;

    case READ_RSP:
      assert entries[j].op.kind = READ "read response for a request that is not a read";
      acknowledge_before(j);
      if !entries[j].done then
        if offset = entries[j].got then
          entries[j].got := entries[j].got + 1;
          if entries[j].got = entries[j].op.pkts then
            entries[j].done := true;
            undefine entries[j].got;
          end;
        elsif offset > entries[j].got then
          send_next := 0;
        end;
      end;

    case ATOMIC_ACK:
      assert entries[j].op.kind = FETCH_ADD "atomic acknowledge for a request that is not an atomic";
      acknowledge_before(j);
      if !entries[j].done then
        -- an older atomic replayed from the saved value gets a later atomic's original
        later := false;
        for i: slot_t do
          if i > j & i < used then
            if entries[i].op.kind = FETCH_ADD then
              if entries[i].expect = m.value then later := true; end;
            end;
          end;
        end;
        assert m.value = entries[j].expect | later "atomic original neither its own nor a later atomic's";
        if STRICT_ATOMIC then
          assert m.value = entries[j].expect "atomic answered with another atomic's original";
        end;
        entries[j].done := true;
      end;
    end;
    retire();
  end;
end;

-- The requester can always finish its window
liveness "window drains" used = 0;
