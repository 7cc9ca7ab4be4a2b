-- Host protocol, message level

const
  -- broken variants
  F_NONE: 0;
  F_NO_EPOCH_CHECK: 1;
  F_NO_SESSION_CHECK: 2;
  F_EXECUTE_ALL_BUT_LAST: 3;
  F_NO_REPLAY: 4;
  F_HOST_NO_RETRY: 5;
  F_HOST_ASSUMES_TRIGGER: 6;
  F_HOST_IGNORES_PENDING: 7;
  F_UNNAMED_COMMIT: 8;
  FAULT: F_NONE;

  -- With false, only end effects are checked, not the order of executions
  OBSERVE_ORDER: true;
  -- With false, the host drops a response it does not expect
  STRICT_HOST: true;
  -- With true, the host treats SESSION like EPOCH, as it must without an epoch
  REOPEN_ON_SESSION: false;

  -- size
  SLOTS: 2;
  EPOCHS: 2;
  RESTARTS: 1;
  ROUNDS: 3;
  TRIGGERS: 1;
  BUSY_LIMIT: 1;
  SESSIONS: 2 + (EPOCHS - 1) + RESTARTS;
  SEQS: 2 + 3 * ROUNDS + BUSY_LIMIT;

type
  session_t: 0..SESSIONS;
  epoch_t: 0..EPOCHS;
  seq_t: 0..SEQS;
  bank_t: 0..1;
  count_t: 0..2;
  slot_t: scalarset(SLOTS);

  op_t: enum { OPEN, READ, WRITE_FIRST, WRITE_LAST, COMMIT, TRIGGER };
  status_t: enum { ST_OK, ST_ERROR, ST_BUSY, ST_EPOCH, ST_SESSION, ST_STALE,
                   ST_OLD, ST_GAP };
  phase_t: enum { H_OPEN, H_TRIGGER, H_READBACK, H_WRITE_FIRST, H_WRITE_LAST,
                  H_COMMIT, H_DONE };
  trigger_t: enum { T_NOT_SENT, T_SENT, T_UNCERTAIN, T_DONE };

  request_t: record
    op: op_t;
    session: session_t;
    seq: seq_t;
    epoch: epoch_t;
    bank: bank_t;
  end;

  response_t: record
    op: op_t;
    status: status_t;
    session: session_t;
    seq: seq_t;
    epoch: epoch_t;
    active: bank_t;
    pending: boolean;
    pending_bank: bank_t;
    triggers: count_t;
  end;

var
  -- link
  to_device: array [slot_t] of request_t;
  to_host: array [slot_t] of response_t;

  -- core domain
  epoch: epoch_t;
  active: bank_t;
  pending: boolean;
  pending_bank: bank_t;
  partial: array [bank_t] of boolean;
  triggers: count_t;
  busy_left: 0..BUSY_LIMIT;
  held: request_t;
  held_orphan: boolean;

  -- Ethernet domain
  eth_reset: boolean;
  resets_left: 0..EPOCHS - 1;
  cur_session: session_t;
  last_seq: seq_t;
  stored: response_t;

  -- host
  phase: phase_t;
  out: request_t;
  host_session: session_t;
  host_epoch: epoch_t;
  restarts_left: 0..RESTARTS;
  trigger: trigger_t;
  known: boolean;
  round: 0..ROUNDS;
  target: bank_t;
  commit_wanted: bank_t;
  believe: boolean;
  view: bank_t;
  sent: boolean;

  -- executions seen in the current epoch
  exec_session: session_t;
  exec_seq: seq_t;

-- Send a response if the link has room, else it is lost
procedure send_response(r: response_t);
var placed: boolean;
begin
  placed := false;
  for j: slot_t do
    if !placed & isundefined(to_host[j].op) then
      to_host[j] := r;
      placed := true;
    end;
  end;
end;

function answer(r: request_t; s: status_t): response_t;
var a: response_t;
begin
  undefine a;
  a.op := r.op;
  a.status := s;
  a.session := r.session;
  a.seq := r.seq;
  a.epoch := epoch;
  return a;
end;

-- Check every execution against the ones before it
procedure note_execution(r: request_t);
begin
  if OBSERVE_ORDER then
    assert r.epoch = epoch "request with a wrong epoch executed";
    if !isundefined(exec_session) then
      assert r.session >= exec_session "request of an old session executed";
      if r.session = exec_session then
        assert r.seq > exec_seq "request executed twice or out of order";
      end;
    end;
  end;
  exec_session := r.session;
  exec_seq := r.seq;
end;

-- Write Q and the stored copy, then answer
procedure update(r: request_t; a: response_t);
begin
  last_seq := r.seq;
  stored := a;
  send_response(a);
end;

-- Write one banked word with no commit pending
function bank_write(r: request_t): status_t;
begin
  if r.bank = active then
    return ST_ERROR;
  end;
  partial[r.bank] := (r.op = WRITE_FIRST);
  return ST_OK;
end;

procedure execute(r: request_t);
var a: response_t;
    bank: bank_t;
begin
  note_execution(r);
  a := answer(r, ST_OK);
  switch r.op
  case READ:
    a.active := active;
    a.pending := pending;
    if pending then
      a.pending_bank := pending_bank;
    end;
    a.triggers := triggers;
  case WRITE_FIRST, WRITE_LAST:
    if pending then
      -- Hold the write until the swap or the busy timeout
      held := r;
      held_orphan := false;
      return;
    end;
    a.status := bank_write(r);
  case COMMIT:
    bank := r.bank;
    if FAULT = F_UNNAMED_COMMIT then
      -- A commit that names no bank swaps the banks
      bank := 1 - active;
    end;
    if !pending then
      if bank != active then
        assert !isundefined(commit_wanted) & commit_wanted = bank
          "commit executed that the host did not intend";
        pending := true;
        pending_bank := bank;
      end;
    elsif bank != pending_bank then
      a.status := ST_ERROR;
    end;
  case TRIGGER:
    triggers := triggers + 1;
    assert triggers <= 1 "host trigger executed twice";
  end;
  update(r, a);
end;

-- Check stage
procedure receive_request(r: request_t);
begin
  if FAULT != F_NO_EPOCH_CHECK & r.epoch != epoch then
    send_response(answer(r, ST_EPOCH));
  elsif r.op = OPEN then
    if r.session > cur_session then
      note_execution(r);
      cur_session := r.session;
      last_seq := 0;
      stored := answer(r, ST_OK);
      send_response(stored);
    elsif r.session = cur_session & last_seq = 0 then
      send_response(stored);
    else
      send_response(answer(r, ST_STALE));
    end;
  elsif cur_session = 0 then
    send_response(answer(r, ST_SESSION));
  elsif FAULT != F_NO_SESSION_CHECK & r.session != cur_session then
    send_response(answer(r, ST_SESSION));
  elsif (FAULT = F_EXECUTE_ALL_BUT_LAST | FAULT = F_UNNAMED_COMMIT) & r.seq != last_seq then
    execute(r);
  elsif r.seq = 0 | r.seq < last_seq then
    send_response(answer(r, ST_OLD));
  elsif r.seq = last_seq then
    if FAULT = F_NO_REPLAY then
      send_response(answer(r, ST_OLD));
    else
      send_response(stored);
    end;
  elsif r.seq = last_seq + 1 then
    execute(r);
  else
    send_response(answer(r, ST_GAP));
  end;
end;

-- Host: pick the next request of its job
procedure host_next();
begin
  sent := false;
  undefine out;
  if trigger = T_NOT_SENT then
    phase := H_TRIGGER;
  elsif !known then
    phase := H_READBACK;
  elsif round < ROUNDS then
    if phase = H_WRITE_FIRST then
      phase := H_WRITE_LAST;
    elsif phase = H_WRITE_LAST then
      phase := H_COMMIT;
      commit_wanted := target;
      believe := false;
      undefine view;
    else
      phase := H_WRITE_FIRST;
    end;
  else
    phase := H_DONE;
    return;
  end;

  out.session := host_session;
  out.epoch := host_epoch;
  switch phase
  case H_TRIGGER:
    out.op := TRIGGER;
  case H_READBACK:
    out.op := READ;
  case H_WRITE_FIRST:
    out.op := WRITE_FIRST;
    out.bank := target;
  case H_WRITE_LAST:
    out.op := WRITE_LAST;
    out.bank := target;
  case H_COMMIT:
    out.op := COMMIT;
    out.bank := target;
  end;
end;

-- Host: open a larger session and keep its job state
procedure host_reopen();
begin
  assert host_session < SESSIONS "host ran out of session numbers";
  host_session := host_session + 1;
  if trigger = T_SENT then
    if FAULT = F_HOST_ASSUMES_TRIGGER then
      trigger := T_DONE;
    else
      trigger := T_UNCERTAIN;
    end;
  end;
  known := false;
  believe := false;
  undefine view;
  phase := H_OPEN;
  sent := false;
  undefine out;
  out.op := OPEN;
  out.session := host_session;
  out.seq := 0;
  out.epoch := host_epoch;
end;

-- Host: resume its job from a readback
procedure host_readback(a: response_t);
begin
  known := true;
  if trigger = T_UNCERTAIN then
    if a.triggers >= 1 then
      trigger := T_DONE;
    else
      trigger := T_NOT_SENT;
    end;
  end;
  if !isundefined(target) then
    if (a.active = target & !a.pending) | (a.pending & a.pending_bank = target) then
      round := round + 1;
      undefine target;
    end;
    undefine commit_wanted;
  end;
  if round < ROUNDS & isundefined(target) then
    if a.pending then
      target := 1 - a.pending_bank;
    else
      target := 1 - a.active;
    end;
  end;
  if !a.pending | FAULT = F_HOST_IGNORES_PENDING then
    believe := true;
    view := a.active;
  end;
end;

-- Host: handle the response to its outstanding request
procedure host_accept(a: response_t);
var expected: boolean;
begin
  expected := a.op = out.op;
  if a.status = ST_EPOCH then
    expected := expected & a.epoch != host_epoch;
  elsif OBSERVE_ORDER then
    expected := expected & a.epoch = host_epoch;
  end;
  switch a.status
  case ST_OK, ST_EPOCH:
  case ST_SESSION:
    expected := expected & REOPEN_ON_SESSION & out.op != OPEN;
  case ST_BUSY:
    expected := expected & (out.op = WRITE_FIRST | out.op = WRITE_LAST);
  else
    expected := false;
  end;
  if !STRICT_HOST & !expected then
    return;
  end;
  assert expected "host received a response it does not expect";

  -- Lost session or epoch: start over with a readback
  if a.status = ST_EPOCH | a.status = ST_SESSION then
    host_epoch := a.epoch;
    host_reopen();
    return;
  end;

  -- A busy answer used up its sequence number
  if a.status = ST_BUSY then
    assert out.seq < SEQS "host ran out of sequence numbers";
    out.seq := out.seq + 1;
    sent := false;
    return;
  end;

  switch out.op
  case OPEN:
  case TRIGGER:
    trigger := T_DONE;
  case READ:
    host_readback(a);
  case WRITE_FIRST, WRITE_LAST:
    believe := true;
    view := 1 - target;
  case COMMIT:
    round := round + 1;
    if round < ROUNDS then
      target := 1 - target;
    else
      undefine target;
    end;
    undefine commit_wanted;
  end;

  host_next();
  if phase != H_DONE then
    assert a.seq < SEQS "host ran out of sequence numbers";
    out.seq := a.seq + 1;
  end;
  if phase = H_TRIGGER then
    trigger := T_SENT;
  end;
end;

startstate "power on"
begin
  undefine to_device;
  undefine to_host;

  epoch := 1;
  active := 0;
  pending := false;
  undefine pending_bank;
  partial[0] := false;
  partial[1] := false;
  triggers := 0;
  busy_left := BUSY_LIMIT;
  undefine held;
  held_orphan := false;

  eth_reset := false;
  resets_left := EPOCHS - 1;
  cur_session := 0;
  undefine last_seq;
  undefine stored;

  -- The host starts with epoch 0, which the device never has
  host_session := 0;
  host_epoch := 0;
  restarts_left := RESTARTS;
  if TRIGGERS = 1 then
    trigger := T_NOT_SENT;
  else
    trigger := T_DONE;
  end;
  known := false;
  round := 0;
  undefine target;
  undefine commit_wanted;
  believe := false;
  undefine view;
  undefine out;
  sent := false;
  host_reopen();

  undefine exec_session;
  undefine exec_seq;
end;

-- Host sends, and resends on a time-out
ruleset j: slot_t do
  rule "host sends"
    phase != H_DONE & isundefined(to_device[j].op) & !sent
  ==>
  begin
    to_device[j] := out;
    if FAULT = F_HOST_NO_RETRY then
      sent := true;
    end;
  end;
end;

rule "host restarts"
  phase != H_DONE & restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  host_reopen();
end;

-- Host takes the answer to its request and drops older ones
ruleset i: slot_t do
  rule "host receives"
    !isundefined(to_host[i].op)
  ==>
  var a: response_t;
  begin
    a := to_host[i];
    undefine to_host[i];
    if phase != H_DONE & a.session = host_session & a.seq = out.seq then
      host_accept(a);
    else
      assert a.session < host_session
             | (a.session = host_session & (phase = H_DONE | a.seq < out.seq))
        "host received a response it does not expect";
    end;
  end;
end;

-- Link loses, duplicates and reorders
ruleset i: slot_t do
  rule "request lost"
    !isundefined(to_device[i].op)
  ==>
  begin
    undefine to_device[i];
  end;

  rule "response lost"
    !isundefined(to_host[i].op)
  ==>
  begin
    undefine to_host[i];
  end;

  ruleset j: slot_t do
    rule "request duplicated"
      FAULT != F_HOST_NO_RETRY
      & !isundefined(to_device[i].op) & isundefined(to_device[j].op)
    ==>
    begin
      to_device[j] := to_device[i];
    end;

    rule "response duplicated"
      !isundefined(to_host[i].op) & isundefined(to_host[j].op)
    ==>
    begin
      to_host[j] := to_host[i];
    end;
  end;
end;

-- Bridge takes a request unless a write is held
ruleset i: slot_t do
  rule "bridge receives"
    !eth_reset & isundefined(held.op) & !isundefined(to_device[i].op)
  ==>
  var r: request_t;
  begin
    r := to_device[i];
    undefine to_device[i];
    receive_request(r);
  end;
end;

rule "held write released by the swap"
  !isundefined(held.op) & !pending
==>
var a: response_t;
begin
  a := answer(held, bank_write(held));
  if !held_orphan then
    update(held, a);
  end;
  undefine held;
  held_orphan := false;
end;

rule "held write times out busy"
  !isundefined(held.op) & pending & busy_left > 0
==>
begin
  busy_left := busy_left - 1;
  if !held_orphan then
    update(held, answer(held, ST_BUSY));
  end;
  undefine held;
  held_orphan := false;
end;

rule "core swaps on a frame tagged with the pending bank"
  pending
==>
begin
  assert !partial[pending_bank] "half-written bank made active";
  active := pending_bank;
  pending := false;
  undefine pending_bank;
end;

-- Ethernet reset ends only once the core side has finished its transfer
rule "Ethernet reset asserted"
  !eth_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  eth_reset := true;
  cur_session := 0;
  undefine last_seq;
  undefine stored;
  if !isundefined(held.op) then
    held_orphan := true;
  end;
end;

rule "Ethernet reset released"
  eth_reset & isundefined(held.op)
==>
begin
  eth_reset := false;
  epoch := epoch + 1;
  undefine exec_session;
  undefine exec_seq;
end;

invariant "host view of the active bank matches the core"
  believe -> (!isundefined(view) & view = active);

invariant "host finished without its trigger or its commits"
  phase = H_DONE -> (triggers = TRIGGERS & round = ROUNDS);

liveness "host can always finish"
  phase = H_DONE;

-- Collisions that a size with three rounds or a reset must reach
cover "old COMMIT in flight while a later session rewrites its bank"
  ROUNDS < 3
  | (round = 2 & phase = H_WRITE_LAST & target = 1 & active = 0 & !pending
     & exists k: slot_t do
         !isundefined(to_device[k].op) & to_device[k].op = COMMIT
         & to_device[k].bank = 1 & to_device[k].session < host_session
       end);

cover "executed TRIGGER retried after an Ethernet reset"
  EPOCHS < 2
  | (triggers = 1 & !eth_reset
     & exists k: slot_t do
         !isundefined(to_device[k].op) & to_device[k].op = TRIGGER
         & to_device[k].epoch < epoch
       end);
