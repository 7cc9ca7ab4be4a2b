-- Bridge pipeline and commit handshake, cycle level

const
  -- broken variants
  F_NONE: 0;
  F_NO_STALL: 1;
  F_STALL_EARLY: 2;
  F_ONE_BUFFER: 3;
  F_NO_HANDSHAKE: 4;
  F_SYNC_RESET: 5;
  F_GATE_EDGE: 6;
  F_SWAP_UNTAGGED: 7;
  F_EPOCH_EARLY: 8;
  F_NOTICE_EARLY: 9;
  FAULT: F_NONE;

  -- With false, only what the host and the solver see is checked
  OBSERVE_INTERNAL: true;

  -- With true, the host resends only when the device holds nothing
  PATIENT_HOST: false;

  -- size
  RX_DEPTH: 2;
  ETH_RESETS: 1;
  GATE_RESETS: 1;
  BUSY_LIMIT: 1;
  SESSIONS: 1 + ETH_RESETS;
  SEQS: 6 + BUSY_LIMIT;

type
  session_t: 0..SESSIONS;
  seq_t: 0..SEQS;
  epoch_t: 1..1 + ETH_RESETS;
  bank_t: 0..1;
  count_t: 0..2;
  rx_index_t: 0..RX_DEPTH - 1;

  op_t: enum { OPEN, READ, TRIGGER, WRITE_FIRST, WRITE_LAST, COMMIT };
  status_t: enum { ST_OK, ST_ERROR, ST_BUSY, ST_EPOCH, ST_SESSION, ST_STALE,
                   ST_OLD, ST_GAP };
  class_t: enum { C_EXECUTE, C_REPLAY, C_REJECT };
  step_t: enum { H_OPEN, H_READBACK, H_TRIGGER, H_WRITE_FIRST, H_WRITE_LAST, H_COMMIT,
                 H_REWRITE, H_DONE };
  tx_source_t: enum { TX_IDLE, TX_BUFFER, TX_HEADER };
  gate_state_t: enum { G_RESET, G_IDLE, G_WINDOW };

  request_t: record
    op: op_t;
    session: session_t;
    seq: seq_t;
    epoch: epoch_t;
    bank: bank_t;
  end;

  header_t: record
    op: op_t;
    status: status_t;
    session: session_t;
    seq: seq_t;
    epoch: epoch_t;
  end;

  -- The payload carries the name of the request whose execution produced it
  payload_t: record
    session: session_t;
    seq: seq_t;
    triggers: count_t;
  end;

  packet_t: record
    header: header_t;
    payload: payload_t;
  end;

  stage_t: record
    req: request_t;
    class: class_t;
    status: status_t;
    issued: boolean;
    done: boolean;
    buffer: bank_t;
  end;

  answer_t: record
    session: session_t;
    seq: seq_t;
    status: status_t;
    triggers: count_t;
  end;

  frame_t: record
    tag: bank_t;
    complete: boolean;
  end;

var
  -- host
  step: step_t;
  resume: step_t;
  host_session: session_t;
  host_seq: seq_t;
  host_epoch: epoch_t;
  to_host: packet_t;

  -- Ethernet domain
  eth_reset: boolean;
  eth_resets_left: 0..ETH_RESETS;
  eth_epoch: epoch_t;
  rx: array [rx_index_t] of request_t;
  check: stage_t;
  execute: stage_t;
  update: stage_t;
  cur_session: session_t;
  last_seq: seq_t;
  stored: bank_t;
  stored_valid: boolean;
  buffer: array [bank_t] of packet_t;
  tx_source: tx_source_t;
  tx_buffer: bank_t;
  tx_word: 0..1;
  tx_packet: packet_t;

  -- crossing and reset handshake
  to_core: request_t;
  from_core: answer_t;
  clear_request: boolean;
  clear_ack: boolean;
  notice_due: boolean;

  -- core domain
  epoch: epoch_t;
  epoch_due: boolean;
  orphan: boolean;
  active: bank_t;
  pending: boolean;
  pending_bank: bank_t;
  held: request_t;
  core_answer: answer_t;
  triggers: count_t;
  busy_left: 0..BUSY_LIMIT;
  exec_session: session_t;
  exec_seq: seq_t;

  -- gate domain
  gate: gate_state_t;
  gate_resets_left: 0..GATE_RESETS;
  sync1: bank_t;
  sync2: bank_t;
  window_bank: bank_t;
  frame: frame_t;
  commit_event: boolean;
  event_bank: bank_t;
  table_bank: bank_t;

function target(): bank_t;
begin
  if pending then
    return pending_bank;
  end;
  return active;
end;

function host_request(): request_t;
var r: request_t;
begin
  undefine r;
  r.session := host_session;
  r.seq := host_seq;
  r.epoch := host_epoch;
  switch step
  case H_OPEN:
    r.op := OPEN;
  case H_READBACK:
    r.op := READ;
  case H_TRIGGER:
    r.op := TRIGGER;
  case H_WRITE_FIRST:
    r.op := WRITE_FIRST;
    r.bank := 1;
  case H_WRITE_LAST:
    r.op := WRITE_LAST;
    r.bank := 1;
  case H_COMMIT:
    r.op := COMMIT;
    r.bank := 1;
  case H_REWRITE:
    r.op := WRITE_FIRST;
    r.bank := 0;
  end;
  return r;
end;

-- Check every execution against the ones before it
procedure note_execution(r: request_t);
begin
  if OBSERVE_INTERNAL then
    assert r.epoch = epoch "request with a wrong epoch executed";
    if !isundefined(exec_session) then
      assert r.session > exec_session | (r.session = exec_session & r.seq > exec_seq)
        "request executed twice or out of order";
    end;
  end;
  exec_session := r.session;
  exec_seq := r.seq;
end;

-- Core: one register write, no commit pending
function bank_write(r: request_t): status_t;
begin
  if r.bank = active then
    return ST_ERROR;
  end;
  return ST_OK;
end;

function core_reply(r: request_t; s: status_t): answer_t;
var a: answer_t;
begin
  undefine a;
  a.session := r.session;
  a.seq := r.seq;
  a.status := s;
  return a;
end;

-- Check stage: classify against S and Q as they are at the start of the cycle
function classify(r: request_t; session: session_t; last: seq_t; valid: boolean;
                  current_epoch: epoch_t): stage_t;
var s: stage_t;
begin
  undefine s;
  s.req := r;
  s.issued := false;
  s.done := false;
  s.class := C_REJECT;
  if r.epoch != current_epoch then
    s.status := ST_EPOCH;
  elsif r.op = OPEN then
    if r.session > session then
      s.class := C_EXECUTE;
    elsif r.session = session & last = 0 & valid then
      s.class := C_REPLAY;
    else
      s.status := ST_STALE;
    end;
  elsif session = 0 | r.session != session then
    s.status := ST_SESSION;
  elsif r.seq = 0 | r.seq < last then
    s.status := ST_OLD;
  elsif r.seq = last then
    s.class := C_REPLAY;
  elsif r.seq = last + 1 then
    s.class := C_EXECUTE;
  else
    s.status := ST_GAP;
  end;
  return s;
end;

function owns(s: stage_t; t: stage_t): boolean;
begin
  return !isundefined(s.req.op) & !isundefined(t.req.op)
         & s.class = C_EXECUTE & t.class = C_EXECUTE
         & s.req.session = t.req.session & s.req.seq = t.req.seq;
end;

-- Gate: bank for the window that starts now
procedure take_bank();
begin
  if FAULT = F_GATE_EDGE then
    if commit_event then
      table_bank := event_bank;
      commit_event := false;
    end;
    window_bank := table_bank;
  else
    window_bank := sync2;
  end;
  assert window_bank = active | (pending & window_bank = pending_bank)
    "gate counts with a bank that is neither active nor pending";
end;

startstate "power on"
begin
  step := H_OPEN;
  resume := H_TRIGGER;
  host_session := 1;
  host_seq := 0;
  host_epoch := 1;
  undefine to_host;

  eth_reset := false;
  eth_resets_left := ETH_RESETS;
  eth_epoch := 1;
  undefine rx;
  undefine check;
  undefine execute;
  undefine update;
  cur_session := 0;
  undefine last_seq;
  stored := 0;
  stored_valid := false;
  undefine buffer;
  tx_source := TX_IDLE;
  undefine tx_buffer;
  tx_word := 0;
  undefine tx_packet;

  undefine to_core;
  undefine from_core;
  clear_request := false;
  clear_ack := false;
  notice_due := false;

  epoch := 1;
  epoch_due := false;
  orphan := false;
  active := 0;
  pending := false;
  undefine pending_bank;
  undefine held;
  undefine core_answer;
  triggers := 0;
  busy_left := BUSY_LIMIT;
  undefine exec_session;
  undefine exec_seq;

  gate := G_IDLE;
  gate_resets_left := GATE_RESETS;
  sync1 := 0;
  sync2 := 0;
  undefine window_bank;
  undefine frame;
  commit_event := false;
  undefine event_bank;
  table_bank := 0;
end;

-- Host sends and resends on a time-out, and the MAC drops a frame when the FIFO is full
rule "host sends"
  step != H_DONE & !eth_reset & isundefined(rx[RX_DEPTH - 1].op)
  & (!PATIENT_HOST
     | (isundefined(rx[0].op) & isundefined(check.req.op) & isundefined(execute.req.op)
        & isundefined(update.req.op) & tx_source = TX_IDLE & isundefined(to_host.header.op)))
==>
var placed: boolean;
begin
  placed := false;
  for i: rx_index_t do
    if !placed & isundefined(rx[i].op) then
      rx[i] := host_request();
      placed := true;
    end;
  end;
end;

rule "response lost"
  !isundefined(to_host.header.op)
==>
begin
  undefine to_host;
end;

rule "host receives"
  !isundefined(to_host.header.op)
==>
var p: packet_t;
    sent: request_t;
    expected: boolean;
begin
  p := to_host;
  undefine to_host;
  if step = H_DONE | p.header.session != host_session | p.header.seq != host_seq then
    assert p.header.session < host_session
           | (p.header.session = host_session & (step = H_DONE | p.header.seq < host_seq))
      "host received a response it does not expect";
    return;
  end;

  -- A buffered answer must carry its own request's payload
  if p.header.status = ST_OK | p.header.status = ST_BUSY | p.header.status = ST_ERROR then
    assert !isundefined(p.payload.session)
           & p.payload.session = p.header.session & p.payload.seq = p.header.seq
      "host received the data of another request";
  end;

  sent := host_request();
  expected := p.header.op = sent.op;
  switch p.header.status
  case ST_OK:
  case ST_EPOCH:
    expected := expected & p.header.epoch != host_epoch;
  case ST_BUSY:
    expected := expected & (step = H_WRITE_FIRST | step = H_WRITE_LAST | step = H_REWRITE);
  else
    expected := false;
  end;
  assert expected "host received a response it does not expect";

  if p.header.status = ST_EPOCH then
    -- Open a larger session and repeat the idempotent request
    assert host_session < SESSIONS "host ran out of session numbers";
    host_session := host_session + 1;
    host_epoch := p.header.epoch;
    if step = H_TRIGGER then
      resume := H_READBACK;
    elsif step != H_OPEN then
      resume := step;
    end;
    step := H_OPEN;
    host_seq := 0;
    return;
  end;

  if p.header.status = ST_BUSY then
    assert host_seq < SEQS "host ran out of sequence numbers";
    host_seq := host_seq + 1;
    return;
  end;
  switch step
  case H_OPEN:
    step := resume;
  case H_READBACK:
    if p.payload.triggers >= 1 then
      step := H_WRITE_FIRST;
    else
      step := H_TRIGGER;
    end;
  case H_TRIGGER:
    step := H_WRITE_FIRST;
  case H_WRITE_FIRST:
    step := H_WRITE_LAST;
  case H_WRITE_LAST:
    step := H_COMMIT;
  case H_COMMIT:
    step := H_REWRITE;
  case H_REWRITE:
    step := H_DONE;
  end;
  if step = H_DONE then
    undefine host_seq;
  else
    assert host_seq < SEQS "host ran out of sequence numbers";
    host_seq := host_seq + 1;
  end;
end;

-- One clk_eth cycle, in which every stage moves at once
ruleset mac_ready: boolean do
  rule "Ethernet cycle"
    !eth_reset
  ==>
  var
    old_session: session_t;
    old_last: seq_t;
    old_valid: boolean;
    old_busy: boolean;
    tx_free: boolean;
    write: bank_t;
    finished: boolean;
    data: answer_t;
    accept: boolean;
  begin
    old_session := cur_session;
    if isundefined(last_seq) then
      undefine old_last;
    else
      old_last := last_seq;
    end;
    old_valid := stored_valid;
    old_busy := !isundefined(check.req.op) | !isundefined(execute.req.op)
                | !isundefined(update.req.op);

    -- transmitter
    if tx_source != TX_IDLE & mac_ready & isundefined(to_host.header.op) then
      if tx_word = 0 then
        if tx_source = TX_BUFFER then
          tx_packet.header := buffer[tx_buffer].header;
        end;
        tx_word := 1;
      else
        if tx_source = TX_BUFFER then
          tx_packet.payload := buffer[tx_buffer].payload;
        end;
        to_host := tx_packet;
        undefine tx_packet;
        undefine tx_buffer;
        tx_word := 0;
        tx_source := TX_IDLE;
      end;
    end;
    tx_free := tx_source = TX_IDLE;

    -- update stage
    if !isundefined(update.req.op) & tx_free then
      switch update.class
      case C_EXECUTE:
        if update.req.op = OPEN then
          cur_session := update.req.session;
          last_seq := 0;
        else
          last_seq := update.req.seq;
        end;
        stored := update.buffer;
        stored_valid := true;
        tx_source := TX_BUFFER;
        tx_buffer := update.buffer;
      case C_REPLAY:
        tx_source := TX_BUFFER;
        tx_buffer := stored;
      case C_REJECT:
        tx_source := TX_HEADER;
        undefine tx_packet;
        tx_packet.header.op := update.req.op;
        tx_packet.header.status := update.status;
        tx_packet.header.session := update.req.session;
        tx_packet.header.seq := update.req.seq;
        tx_packet.header.epoch := eth_epoch;
      end;
      undefine update;
    end;

    -- execute stage
    if !isundefined(execute.req.op) then
      if execute.class = C_EXECUTE & !execute.done then
        finished := false;
        if execute.req.op = OPEN then
          note_execution(execute.req);
          finished := true;
          data := core_reply(execute.req, ST_OK);
        elsif !execute.issued then
          if isundefined(to_core.op) & !clear_request & !clear_ack then
            to_core := execute.req;
            execute.issued := true;
          end;
        elsif !isundefined(from_core.status) then
          finished := true;
          data := from_core;
          undefine from_core;
        end;

        -- Build the response in the buffer that is not the stored copy
        if finished then
          if FAULT = F_ONE_BUFFER then
            write := 0;
          else
            write := 1 - stored;
          end;
          if OBSERVE_INTERNAL then
            assert tx_source != TX_BUFFER | tx_buffer != write
              "response buffer written while the transmitter reads it";
          end;
          execute.done := true;
          execute.buffer := write;
          buffer[write].header.op := execute.req.op;
          buffer[write].header.status := data.status;
          buffer[write].header.session := execute.req.session;
          buffer[write].header.seq := execute.req.seq;
          buffer[write].header.epoch := eth_epoch;
          buffer[write].payload.session := data.session;
          buffer[write].payload.seq := data.seq;
          if isundefined(data.triggers) then
            undefine buffer[write].payload.triggers;
          else
            buffer[write].payload.triggers := data.triggers;
          end;
        end;
      end;
      if (execute.class != C_EXECUTE | execute.done) & isundefined(update.req.op) then
        update := execute;
        undefine execute;
      end;
    end;

    -- check stage
    if !isundefined(check.req.op) & isundefined(execute.req.op) then
      execute := check;
      undefine check;
    end;

    -- Hold the check stage while a request is between check and update. Decide it from
    -- the stages as they were at the start of the cycle, so that the check reads Q
    -- after the update stage has written it.
    switch FAULT
    case F_NO_STALL:
      accept := isundefined(check.req.op);
    case F_STALL_EARLY:
      accept := isundefined(check.req.op) & isundefined(execute.req.op)
                & isundefined(update.req.op);
    else
      accept := !old_busy;
    end;
    if accept & !isundefined(rx[0].op) & !isundefined(eth_epoch) then
      check := classify(rx[0], old_session, old_last, old_valid, eth_epoch);
      for i: rx_index_t do
        if i < RX_DEPTH - 1 then
          rx[i] := rx[i + 1];
        else
          undefine rx[i];
        end;
      end;
    end;

    if OBSERVE_INTERNAL then
      assert !owns(check, execute) & !owns(check, update) & !owns(execute, update)
        "two stages own one request";
    end;
  end;
end;

-- Core: the bus master takes one register operation
rule "core takes a register operation"
  !isundefined(to_core.op) & isundefined(held.op) & isundefined(core_answer.status)
  & !clear_request & !clear_ack & !orphan
==>
var r: request_t;
begin
  r := to_core;
  undefine to_core;
  note_execution(r);
  switch r.op
  case READ:
    core_answer := core_reply(r, ST_OK);
    core_answer.triggers := triggers;
  case TRIGGER:
    triggers := triggers + 1;
    assert triggers <= 1 "host trigger executed twice";
    core_answer := core_reply(r, ST_OK);
  case WRITE_FIRST, WRITE_LAST:
    if pending then
      held := r;
    else
      core_answer := core_reply(r, bank_write(r));
    end;
  case COMMIT:
    core_answer := core_reply(r, ST_OK);
    if !pending then
      if r.bank != active then
        pending := true;
        pending_bank := r.bank;
        if FAULT = F_GATE_EDGE then
          commit_event := true;
          event_bank := r.bank;
        end;
      end;
    elsif r.bank != pending_bank then
      core_answer.status := ST_ERROR;
    end;
  end;
end;

rule "core answers"
  !isundefined(core_answer.status) & isundefined(from_core.status)
  & !clear_request & !clear_ack & !orphan
==>
begin
  from_core := core_answer;
  undefine core_answer;
end;

-- The answer of a transfer that outlasted an Ethernet reset is dropped
rule "core drops an orphaned answer"
  !isundefined(core_answer.status) & orphan
==>
begin
  undefine core_answer;
  orphan := false;
end;

rule "held write released by the swap"
  !isundefined(held.op) & !pending
==>
begin
  if OBSERVE_INTERNAL then
    assert held.epoch = epoch "held write done after the epoch changed";
  end;
  core_answer := core_reply(held, bank_write(held));
  undefine held;
end;

rule "held write times out busy"
  !isundefined(held.op) & pending & busy_left > 0
==>
begin
  busy_left := busy_left - 1;
  core_answer := core_reply(held, ST_BUSY);
  undefine held;
end;

rule "core steps on a gate frame"
  !isundefined(frame.complete)
==>
begin
  if frame.complete then
    if pending & (frame.tag = pending_bank | FAULT = F_SWAP_UNTAGGED) then
      active := pending_bank;
      pending := false;
      undefine pending_bank;
    end;
    assert frame.tag = active "step used a frame counted with another bank's tables";
  end;
  undefine frame;
end;

-- Ethernet reset with the crossing handshake
rule "Ethernet reset asserted"
  !eth_reset & eth_resets_left > 0
==>
begin
  eth_resets_left := eth_resets_left - 1;
  eth_reset := true;
  undefine rx;
  undefine check;
  undefine execute;
  undefine update;
  cur_session := 0;
  undefine last_seq;
  stored := 0;
  stored_valid := false;
  undefine buffer;
  tx_source := TX_IDLE;
  undefine tx_buffer;
  tx_word := 0;
  undefine tx_packet;
  if FAULT != F_NO_HANDSHAKE then
    clear_request := true;
  end;
end;

-- The core side clears the crossing and acknowledges at once. A held
-- transfer runs on, and its answer is dropped.
rule "core acknowledges the reset"
  clear_request & !clear_ack
==>
begin
  undefine to_core;
  undefine from_core;
  if !isundefined(held.op) then
    orphan := true;
  else
    undefine core_answer;
  end;
  epoch_due := true;
  notice_due := true;
  clear_ack := true;
end;

rule "Ethernet reset released"
  eth_reset & (clear_ack | FAULT = F_NO_HANDSHAKE)
==>
begin
  if FAULT = F_NO_HANDSHAKE then
    epoch := epoch + 1;
    undefine exec_session;
    undefine exec_seq;
    eth_epoch := epoch;
  else
    undefine eth_epoch;
  end;
  eth_reset := false;
  clear_request := false;
end;

rule "core ready returns"
  clear_ack & !clear_request
==>
begin
  clear_ack := false;
end;

-- The epoch counts the reset once it has ended and the held transfer is over
rule "core counts the epoch"
  epoch_due & !clear_request
  & (FAULT = F_EPOCH_EARLY | (isundefined(held.op) & !orphan))
==>
begin
  epoch := epoch + 1;
  epoch_due := false;
  undefine exec_session;
  undefine exec_seq;
end;

-- The notice of the new epoch follows the count
rule "core sends the epoch notice"
  notice_due & !eth_reset & !clear_request & isundefined(held.op) & !orphan
  & (FAULT = F_NOTICE_EARLY | !epoch_due)
==>
begin
  eth_epoch := epoch;
  notice_due := false;
end;

rule "core sends a changed epoch"
  !notice_due & !eth_reset & !isundefined(eth_epoch) & eth_epoch != epoch
==>
begin
  eth_epoch := epoch;
end;

-- Gate domain
rule "gate synchronizer clock"
  sync1 != target() | sync2 != sync1
==>
begin
  sync2 := sync1;
  sync1 := target();
end;

rule "gate window starts after reset"
  gate = G_IDLE
==>
begin
  take_bank();
  gate := G_WINDOW;
end;

rule "gate window ends"
  gate = G_WINDOW & isundefined(frame.complete)
==>
begin
  frame.tag := window_bank;
  frame.complete := true;
  take_bank();
end;

ruleset deliver: boolean do
  rule "gate reset asserted"
    gate != G_RESET & gate_resets_left > 0
  ==>
  begin
    gate_resets_left := gate_resets_left - 1;
    if gate = G_WINDOW & deliver & isundefined(frame.complete) then
      frame.tag := window_bank;
      frame.complete := false;
    end;
    gate := G_RESET;
    undefine window_bank;
    if FAULT = F_SYNC_RESET then
      sync1 := 0;
      sync2 := 0;
    end;
    if FAULT = F_GATE_EDGE then
      commit_event := false;
    end;
  end;
end;

rule "gate reset released"
  gate = G_RESET
==>
begin
  gate := G_IDLE;
end;

liveness "host can always finish"
  step = H_DONE;

-- Collisions every run must reach
cover "duplicate waits while its request executes"
  !isundefined(execute.req.op) & execute.class = C_EXECUTE & execute.issued
  & exists i: rx_index_t do
      !isundefined(rx[i].op) & rx[i].session = execute.req.session
      & rx[i].seq = execute.req.seq
    end;

cover "gate reset while a commit is pending"
  gate = G_RESET & pending;

cover "gate reset while the inactive bank is half-written"
  gate = G_RESET & step = H_DONE & active = 1 & !pending;

cover "Ethernet reset while a bank write is held"
  eth_reset & !isundefined(held.op);

cover "Ethernet reset ended while a bank write is held"
  !eth_reset & epoch_due & !isundefined(held.op);
