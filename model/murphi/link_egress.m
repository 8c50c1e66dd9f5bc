-- Exactly-once batch delivery on the egress link, engine sender to traffic-board receiver.

const
  BATCHES: 4;                    -- record batches of a query with records
  EMPTY_QUERY: 2;                -- query with no records, end-of-query frame only
  WINDOW: 2;                     -- replay buffer slots, unacknowledged batches held
  SEQ_MOD: 4;                    -- 2-bit sequence numbers
  EPOCH_MOD: 4;                  -- 2-bit epochs, in batches and messages alike
  QUERIES: 3;                    -- queries in one run
  FAULT_QUERY: 1;                -- the only query that aborts, resets and sync losses may hit
  FAULTS: 2;                     -- aborts, resets and sync losses in that query
  DEPTH: 3;                      -- messages in flight each way
  TX_RESET_CLEARS_EPOCH: false;  -- tx reset returns the epoch counter to 0
  LEARN_EPOCH: true;             -- after the board reset the sender starts past the far end's epoch
  FAR_END_FORGETS_EPOCH: false;  -- the far end drops its epoch when its lanes lose sync
  LOST_WHILE_OPEN: true;         -- a lost return pair aborts while an epoch is open, not only with a batch held

type
  seq_t: 0..SEQ_MOD-1;
  epoch_t: 0..EPOCH_MOD-1;
  index_t: 0..BATCHES+1;
  wide_index_t: 0..BATCHES+1+SEQ_MOD;
  query_t: 0..QUERIES;
  attempt_t: 0..QUERIES+2;         -- epochs opened in one run
  kind_t: enum { STATUS, ACK, NAK };
  outcome_t: enum { PENDING, DONE, ABORTED };

  batch_t: record
    seq: seq_t;
    epoch: epoch_t;
    restart: boolean;
    eoq: boolean;
    aborted: boolean;            -- end-of-query frame with an abort status
    acknowledged: 0..BATCHES;    -- record batches the frame reports as received
    good: boolean;               -- false when the CRC fails at the receiver
    ghost_query: query_t;
    ghost_attempt: attempt_t;    -- epoch opening that sent the batch
    ghost_index: 0..BATCHES;     -- record batch index, or the frame's place
  end;

  message_t: record
    kind: kind_t;
    seq: seq_t;
    epoch: epoch_t;
  end;

var
  -- host and ghost bookkeeping
  query: query_t;                -- query whose output is being sent, 0 before the first
  engine_outcome: array [query_t] of outcome_t;
  delivered: array [query_t] of 0..BATCHES;
  far_reset: array [query_t] of boolean;   -- the far end was reset and lost what it held
  far_outcome: array [query_t] of outcome_t;
  faults: 0..FAULTS;

  -- engine side and sender (ours)
  tx_reset: boolean;
  aborting: boolean;             -- the batches held are the abort's end-of-query frame
  reported: 0..BATCHES;          -- record batches acknowledged when the frame was built
  created: index_t;              -- batches of this epoch written to the replay buffer
  tx_epoch: epoch_t;
  tx_epoch_open: boolean;
  tx_epoch_known: boolean;       -- false from the board reset to the first message
  tx_attempt: attempt_t;
  tx_base: index_t;              -- oldest unacknowledged
  tx_next: index_t;              -- next to send
  tx_top: index_t;               -- one past the newest sent
  data_acknowledged: 0..BATCHES; -- record batches of the query acknowledged so far

  -- receiver (traffic board)
  rx_valid: boolean;
  rx_epoch: epoch_t;
  rx_expected: seq_t;
  rx_attempt: attempt_t;         -- ghost, epoch opening adopted
  rx_count: index_t;             -- ghost, batches committed in that epoch
  rx_response_valid: boolean;
  rx_response: message_t;

  -- channels
  forward: array [0..DEPTH-1] of batch_t;
  forward_count: 0..DEPTH;
  backward: array [0..DEPTH-1] of message_t;
  backward_count: 0..DEPTH;

-- QUERY SHAPE
function records_of(q: query_t): 0..BATCHES;
begin
  if q = EMPTY_QUERY then
    return 0;
  end;
  return BATCHES;
end;

function batches_of_epoch(): index_t;
begin
  if aborting then
    return 1;
  end;
  return records_of(query) + 1;
end;

-- CHANNELS
procedure forward_pop();
begin
  for i: 0..DEPTH-2 do
    forward[i] := forward[i+1];
  end;
  undefine forward[DEPTH-1];
  forward_count := forward_count - 1;
end;

procedure backward_pop();
begin
  for i: 0..DEPTH-2 do
    backward[i] := backward[i+1];
  end;
  undefine backward[DEPTH-1];
  backward_count := backward_count - 1;
end;

procedure forward_clear();
begin
  undefine forward;
  forward_count := 0;
end;

procedure backward_clear();
begin
  undefine backward;
  backward_count := 0;
end;

-- RECEIVER
procedure respond(kind: kind_t; seq: seq_t);
begin
  rx_response_valid := true;
  rx_response.kind := kind;
  rx_response.seq := seq;
  rx_response.epoch := rx_epoch;
end;

procedure commit(b: batch_t);
begin
  assert b.ghost_attempt = rx_attempt "batch of another epoch committed";
  assert b.ghost_index = rx_count "batch committed out of order or twice";
  rx_count := rx_count + 1;
  if b.eoq then
    if b.aborted then
      assert b.acknowledged <= delivered[b.ghost_query] | far_reset[b.ghost_query]
        "frame reports records the far end does not hold";
      far_outcome[b.ghost_query] := ABORTED;
    else
      assert delivered[b.ghost_query] = records_of(b.ghost_query) "query completed with a batch missing";
      assert far_outcome[b.ghost_query] = PENDING "second end-of-query frame of a completed query";
      far_outcome[b.ghost_query] := DONE;
    end;
  else
    assert far_outcome[b.ghost_query] = PENDING "record batch after the end-of-query frame";
    assert b.ghost_index = delivered[b.ghost_query] "record batch delivered twice or out of order";
    delivered[b.ghost_query] := delivered[b.ghost_query] + 1;
  end;
end;

procedure receive(b: batch_t);
var distance: seq_t;
begin
  if !b.good then
    if rx_valid then
      respond(NAK, rx_expected);
    end;
    return;
  end;

  if b.restart then
    if !rx_valid | b.epoch != rx_epoch then
      assert b.seq = 0 "RESTART batch with a sequence other than 0";
      rx_valid := true;
      rx_epoch := b.epoch;
      rx_expected := 1;
      rx_attempt := b.ghost_attempt;
      rx_count := 0;
      commit(b);
      respond(ACK, 0);
    else
      respond(ACK, (rx_expected + SEQ_MOD - 1) % SEQ_MOD);
    end;
    return;
  end;

  if !rx_valid | b.epoch != rx_epoch then
    return;
  end;

  distance := (b.seq + SEQ_MOD - rx_expected) % SEQ_MOD;
  if distance = 0 then
    commit(b);
    respond(ACK, rx_expected);
    rx_expected := (rx_expected + 1) % SEQ_MOD;
  elsif distance > SEQ_MOD - 1 - WINDOW then
    respond(ACK, (rx_expected + SEQ_MOD - 1) % SEQ_MOD);
  else
    respond(NAK, rx_expected);
  end;
end;

-- SENDER
-- the only index in low .. low+SEQ_MOD-1 with this sequence number
function unwrap(seq: seq_t; low: index_t): wide_index_t;
begin
  return low + (seq + SEQ_MOD - (low % SEQ_MOD)) % SEQ_MOD;
end;

procedure end_query(outcome: outcome_t);
begin
  engine_outcome[query] := outcome;
  aborting := false;
  undefine reported;
  created := 0;
  tx_epoch_open := false;
  tx_base := 0;
  tx_next := 0;
  tx_top := 0;
  data_acknowledged := 0;
end;

-- Discard every held batch and build the end-of-query frame with the abort status.
procedure abort_query();
begin
  if !aborting then
    reported := data_acknowledged;
  end;
  aborting := true;
  created := 0;
  tx_epoch_open := false;
  tx_base := 0;
  tx_next := 0;
  tx_top := 0;
end;

procedure sender_receive(m: message_t);
var j: wide_index_t;
var low: index_t;
begin
  if !tx_epoch_known then
    tx_epoch := m.epoch;
    tx_epoch_known := true;
    return;
  end;
  if !tx_epoch_open | m.epoch != tx_epoch | m.kind = STATUS then
    return;
  end;

  if m.kind = ACK then
    if tx_top >= SEQ_MOD then
      low := tx_top - SEQ_MOD;
    else
      low := 0;
    end;
    -- ACK of a batch below the window is stale and ignored
    j := unwrap(m.seq, low);
    if j >= tx_top then
      error "ACK of a batch never sent";
    end;
    if j >= tx_base then
      assert rx_attempt = tx_attempt & rx_count > j "sender freed a batch that was not committed";
      tx_base := j + 1;
      if tx_next < tx_base then
        tx_next := tx_base;
      end;
      if !aborting then
        if tx_base > records_of(query) then
          data_acknowledged := records_of(query);
        else
          data_acknowledged := tx_base;
        end;
      end;
      if tx_base = batches_of_epoch() then
        if aborting then
          end_query(ABORTED);
        else
          end_query(DONE);
        end;
      end;
    end;
  else
    if tx_top >= SEQ_MOD - 1 then
      low := tx_top + 1 - SEQ_MOD;
    else
      low := 0;
    end;
    j := unwrap(m.seq, low);
    -- NAK of the batch right after the last one sent is ignored
    if j < tx_top then
      if j < tx_base then
        error "NAK of a batch the sender no longer holds";
      end;
      assert rx_attempt = tx_attempt & rx_count >= j "NAK behind a batch that was not committed";
      tx_next := j;
    end;
  end;
end;

-- START
startstate
begin
  query := 0;
  for q: query_t do
    engine_outcome[q] := PENDING;
    delivered[q] := 0;
    far_reset[q] := false;
    far_outcome[q] := PENDING;
  end;
  faults := 0;

  tx_reset := false;
  aborting := false;
  undefine reported;
  created := 0;
  tx_epoch := 0;
  tx_epoch_open := false;
  tx_epoch_known := true;
  tx_attempt := 0;
  tx_base := 0;
  tx_next := 0;
  tx_top := 0;
  data_acknowledged := 0;

  rx_valid := false;
  rx_epoch := 0;
  undefine rx_expected;
  rx_attempt := 0;
  rx_count := 0;
  rx_response_valid := false;
  undefine rx_response;

  forward_clear();
  backward_clear();
end;

-- HOST
rule "next query"
  (query = 0 | engine_outcome[query] != PENDING) & query < QUERIES
==>
begin
  query := query + 1;
end;

rule "host abort"
  query = FAULT_QUERY & engine_outcome[query] = PENDING & !aborting & faults < FAULTS
==>
begin
  faults := faults + 1;
  abort_query();
end;

-- ENGINE SIDE
rule "write batch to replay buffer"
  query > 0 & engine_outcome[query] = PENDING & !tx_reset
  & created < batches_of_epoch() & created < tx_base + WINDOW
==>
begin
  created := created + 1;
end;

-- The abort waits for the egress link with its frame, and gives up after 1.31 ms down.
rule "abort gives up on the link"
  query > 0 & engine_outcome[query] = PENDING & aborting & tx_reset
==>
begin
  end_query(ABORTED);
end;

-- TX DOMAIN
-- A tx reset flushes the replay crossing, loses the batch on the wire and the return
-- messages that arrive while it lasts, and aborts a running query.
rule "tx reset"
  !tx_reset & query = FAULT_QUERY & faults < FAULTS
==>
begin
  faults := faults + 1;
  tx_reset := true;
  if engine_outcome[query] = PENDING then
    abort_query();
  else
    created := 0;
    tx_epoch_open := false;
    tx_base := 0;
    tx_next := 0;
    tx_top := 0;
  end;
  if TX_RESET_CLEARS_EPOCH then
    tx_epoch := 0;
  end;
  forward_clear();
end;

rule "tx reset release"
  tx_reset
==>
begin
  tx_reset := false;
end;

-- The far end keeps its epoch and expected sequence through a loss of lane sync, from
-- line errors or from our lanes going quiet in a reset, and only the batches lost meanwhile
-- are replayed.
rule "far end loses sync"
  FAR_END_FORGETS_EPOCH & rx_valid & query = FAULT_QUERY & faults < FAULTS
==>
begin
  faults := faults + 1;
  rx_valid := false;
end;

-- A reset of the far end loses its epoch, the records it held and the messages in flight,
-- and our return pair drops out of sync. That aborts a query whose epoch is open, or, as
-- first written, only one with a batch held.
rule "far end reset"
  query = FAULT_QUERY & faults < FAULTS
==>
begin
  faults := faults + 1;
  far_reset[query] := true;
  delivered[query] := 0;
  far_outcome[query] := PENDING;
  rx_valid := false;
  rx_epoch := 0;
  undefine rx_expected;
  rx_attempt := 0;
  rx_count := 0;
  rx_response_valid := false;
  undefine rx_response;
  forward_clear();
  backward_clear();
  if engine_outcome[query] = PENDING & !aborting & !tx_reset
     & (tx_base < created | (LOST_WHILE_OPEN & tx_epoch_open)) then
    abort_query();
  end;
end;

-- A reset of our board ends the query with no frame, and its return-pair receiver loses
-- the messages in flight. The epoch counter is then taken from the first message, so the
-- next epoch differs from the far end's even though the far end kept it.
rule "board reset"
  query = FAULT_QUERY & faults < FAULTS
==>
begin
  faults := faults + 1;
  if engine_outcome[query] = PENDING then
    end_query(ABORTED);
  end;
  aborting := false;
  undefine reported;
  created := 0;
  tx_epoch := 0;
  tx_epoch_open := false;
  tx_epoch_known := !LEARN_EPOCH;
  tx_base := 0;
  tx_next := 0;
  tx_top := 0;
  tx_reset := false;
  forward_clear();
  backward_clear();
end;

-- SENDER RULES
rule "send batch"
  !tx_reset & tx_epoch_known & tx_next < created & tx_next < tx_base + WINDOW & forward_count < DEPTH
==>
var b: batch_t;
begin
  -- the first batch after the end-of-query frame or a flush opens a new epoch
  if !tx_epoch_open then
    tx_epoch := (tx_epoch + 1) % EPOCH_MOD;
    tx_epoch_open := true;
    tx_attempt := tx_attempt + 1;
  end;

  b.seq := tx_next % SEQ_MOD;
  b.epoch := tx_epoch;
  b.restart := tx_next = 0;
  b.eoq := tx_next + 1 = batches_of_epoch();
  b.aborted := aborting;
  if aborting then
    b.acknowledged := reported;
  end;
  b.good := true;
  b.ghost_query := query;
  b.ghost_attempt := tx_attempt;
  b.ghost_index := tx_next;

  forward[forward_count] := b;
  forward_count := forward_count + 1;
  tx_next := tx_next + 1;
  if tx_next > tx_top then
    tx_top := tx_next;
  end;
end;

rule "sender timeout"
  !tx_reset & tx_epoch_open & tx_base < tx_top & tx_next != tx_base
==>
begin
  tx_next := tx_base;
end;

-- CHANNEL RULES
rule "deliver batch"
  forward_count > 0
==>
var b: batch_t;
begin
  b := forward[0];
  forward_pop();
  receive(b);
end;

rule "corrupt batch"
  forward_count > 0
==>
var b: batch_t;
begin
  b := forward[0];
  b.good := false;
  forward_pop();
  receive(b);
end;

rule "lose batch"
  forward_count > 0
==>
begin
  forward_pop();
end;

rule "send return message"
  backward_count < DEPTH & rx_response_valid
==>
begin
  backward[backward_count] := rx_response;
  backward_count := backward_count + 1;
  rx_response_valid := false;
  undefine rx_response;
end;

-- STATUS fills every other message slot. Only the sender's first message after a board
-- reset depends on it, so one is sent only into an empty return pair.
rule "send status"
  backward_count = 0 & !rx_response_valid
==>
begin
  backward[0].kind := STATUS;
  backward[0].seq := 0;
  backward[0].epoch := rx_epoch;
  backward_count := 1;
end;

-- Messages that arrive during a tx reset find the return-pair receiver in reset.
rule "deliver return message"
  backward_count > 0
==>
var m: message_t;
begin
  m := backward[0];
  backward_pop();
  if !tx_reset then
    sender_receive(m);
  end;
end;

rule "lose return message"
  backward_count > 0
==>
begin
  backward_pop();
end;

-- PROPERTIES
invariant "the sender holds at most its window"
  created <= tx_base + WINDOW;

invariant "a query the far end saw complete has every record batch"
  forall q: query_t do far_outcome[q] = DONE -> delivered[q] = records_of(q) end;

liveness "the last query completes at both ends"
  query = QUERIES & engine_outcome[QUERIES] = DONE & far_outcome[QUERIES] = DONE;
