-- Probe-update pipeline of one two-choice partition, cycle by cycle, with its key RAM, payload RAM and stash.

const
  HALF_SETS: 2;               -- sets in each half of the key RAM
  WAYS: 1;
  STASH: 1;
  KEYS: 4;
  THRESHOLD_LOW: 2;           -- the threshold is one of these two, chosen at the start
  THRESHOLD_HIGH: 4;
  ROWS: 4;
  VALUE_MAX: 0;               -- 1 in the sums run of run.sh
  ERRORS: 1;                  -- single-bit errors injected into either RAM
  SPILL_DEPTH: 1;
  HISTORY_DEPTH: 2;           -- key words kept for forwarding in each half
  HISTORY_AT_DECISION: true;  -- a key word enters the history at the decision, not at its RAM write
  PAYLOAD_BYPASS: true;       -- the result register forwards the last payload written
  WRITE_BACK_USED: true;      -- write back the word the row used, never a corrected RAM word it ignored

type
  set_t: 0..HALF_SETS-1;
  half_t: 0..1;
  address_t: 0..2*HALF_SETS-1;            -- half x HALF_SETS + set
  way_t: 0..WAYS-1;
  stash_t: 0..STASH-1;
  ram_slot_t: 0..WAYS*2*HALF_SETS-1;      -- way x 2 x HALF_SETS + address
  slot_t: 0..WAYS*2*HALF_SETS+STASH-1;    -- stash entry s is slot WAYS x 2 x HALF_SETS + s
  history_t: 0..HISTORY_DEPTH-1;
  key_t: scalarset(KEYS);
  count_t: 0..ROWS;
  sum_t: 0..ROWS*VALUE_MAX;
  value_t: 0..VALUE_MAX;
  row_number_t: 0..ROWS;
  occupancy_t: 0..WAYS*2*HALF_SETS+STASH;
  stage_t: 1..7;                          -- R1, R2, R3, D, P1, P2, P3
  outcome_t: enum { HIT, INSERT, REFUSED_THRESHOLD, REFUSED_SET_FULL };

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  word_t: array [way_t] of entry_t;       -- key word of one set

  payload_t: record
    count: count_t;
    sum: sum_t;
  end;

  row_t: record
    key: key_t;
    value: value_t;
    number: row_number_t;
    expected: outcome_t;                  -- from the sequential reference
    expected_slot: slot_t;
    expected_payload: payload_t;
    outcome: outcome_t;                   -- from stage D on
    slot: slot_t;
  end;

  stage_register_t: record
    valid: boolean;
    row: row_t;
  end;

  -- key RAM read register, syndrome register, corrected left word
  key_read_t: record
    word: word_t;
    corrected: boolean;                       -- corrected single-bit error
    undefined: boolean;                   -- read met a write of its address
  end;

  -- R3 to D: the words the row uses and their match vectors
  decide_t: record
    left: word_t;
    right: word_t;
    left_match: array [way_t] of boolean;
    right_match: array [way_t] of boolean;
    stash_match: array [stash_t] of boolean;
    left_write_back: boolean;
    right_write_back: boolean;
    left_stale: word_t;                   -- corrected RAM word, for the planted write-back fault
    right_stale: word_t;
  end;

  history_entry_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  key_write_t: record
    valid: boolean;
    address: address_t;
    word: word_t;
  end;

  payload_read_t: record
    payload: payload_t;
    corrected: boolean;
    undefined: boolean;
  end;

  result_t: record
    valid: boolean;
    slot: slot_t;
    payload: payload_t;
  end;

var
  key_left: array [key_t] of set_t;
  key_right: array [key_t] of set_t;
  key_chosen: array [key_t] of boolean;
  threshold: occupancy_t;

  key_ram: array [address_t] of word_t;
  key_error: array [address_t] of boolean;
  payload_ram: array [ram_slot_t] of payload_t;
  payload_error: array [ram_slot_t] of boolean;
  errors: 0..ERRORS;

  stage: array [stage_t] of stage_register_t;
  key_read: key_read_t;
  syndrome: key_read_t;
  left_corrected: key_read_t;
  decide: decide_t;
  history: array [half_t] of array [history_t] of history_entry_t;
  write_left: key_write_t;                -- written in P1
  write_right: key_write_t;               -- held through P1, written in P2
  stash: array [stash_t] of entry_t;
  stash_payload: array [stash_t] of payload_t;
  occupancy: occupancy_t;
  payload_read: payload_read_t;
  payload_syndrome: payload_read_t;
  result: result_t;

  spill_count: 0..SPILL_DEPTH;
  spill_rows: array [key_t] of count_t;
  spill_sum: array [key_t] of sum_t;

  -- sequential reference
  issued: row_number_t;
  retired: row_number_t;
  reference_key: array [address_t] of word_t;
  reference_stash: array [stash_t] of entry_t;
  reference_payload: array [slot_t] of payload_t;
  reference_occupancy: occupancy_t;
  reference_spill_rows: array [key_t] of count_t;
  reference_spill_sum: array [key_t] of sum_t;

-- HELPERS
function address(half: half_t; set: set_t): address_t;
begin
  return half * HALF_SETS + set;
end;

function ram_slot(way: way_t; a: address_t): slot_t;
begin
  return way * 2 * HALF_SETS + a;
end;

function stash_slot(s: stash_t): slot_t;
begin
  return WAYS * 2 * HALF_SETS + s;
end;

function is_stash_slot(slot: slot_t): boolean;
begin
  return slot >= WAYS * 2 * HALF_SETS;
end;

function valid_ways(w: word_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for i: way_t do
    if w[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_word(var w: word_t);
begin
  for i: way_t do
    w[i].valid := false;
    undefine w[i].key;
  end;
end;

procedure set_entry(var e: entry_t; k: key_t);
begin
  e.valid := true;
  e.key := k;
end;

function frozen(): boolean;
begin
  return spill_count = SPILL_DEPTH;
end;

function pipeline_empty(): boolean;
begin
  return forall s: stage_t do !stage[s].valid end & !write_left.valid & !write_right.valid;
end;

function all_chosen(): boolean;
begin
  return forall k: key_t do key_chosen[k] end;
end;

-- REFERENCE
-- The probe rule applied to one row at a time in commit order.
procedure reference_apply(var r: row_t);
var hit: boolean;
var l: address_t;
var rr: address_t;
var a: 0..WAYS;
var b: 0..WAYS;
var done: boolean;
begin
  l := address(0, key_left[r.key]);
  rr := address(1, key_right[r.key]);
  hit := false;
  for w: way_t do
    if reference_key[l][w].valid & reference_key[l][w].key = r.key then
      hit := true;
      r.expected_slot := ram_slot(w, l);
    end;
    if reference_key[rr][w].valid & reference_key[rr][w].key = r.key then
      hit := true;
      r.expected_slot := ram_slot(w, rr);
    end;
  end;
  for s: stash_t do
    if reference_stash[s].valid & reference_stash[s].key = r.key then
      hit := true;
      r.expected_slot := stash_slot(s);
    end;
  end;

  if hit then
    r.expected := HIT;
    reference_payload[r.expected_slot].count := reference_payload[r.expected_slot].count + 1;
    reference_payload[r.expected_slot].sum := reference_payload[r.expected_slot].sum + r.value;
    r.expected_payload := reference_payload[r.expected_slot];
    return;
  end;

  if reference_occupancy >= threshold then
    r.expected := REFUSED_THRESHOLD;
  else
    a := valid_ways(reference_key[l]);
    b := valid_ways(reference_key[rr]);
    done := false;
    if a <= b & a < WAYS then
      for w: way_t do
        if !done & !reference_key[l][w].valid then
          done := true;
          set_entry(reference_key[l][w], r.key);
          r.expected_slot := ram_slot(w, l);
        end;
      end;
    elsif b < WAYS then
      for w: way_t do
        if !done & !reference_key[rr][w].valid then
          done := true;
          set_entry(reference_key[rr][w], r.key);
          r.expected_slot := ram_slot(w, rr);
        end;
      end;
    else
      for s: stash_t do
        if !done & !reference_stash[s].valid then
          done := true;
          set_entry(reference_stash[s], r.key);
          r.expected_slot := stash_slot(s);
        end;
      end;
    end;
    if done then
      r.expected := INSERT;
      reference_occupancy := reference_occupancy + 1;
      reference_payload[r.expected_slot].count := 1;
      reference_payload[r.expected_slot].sum := r.value;
      r.expected_payload := reference_payload[r.expected_slot];
      return;
    end;
    r.expected := REFUSED_SET_FULL;
  end;

  undefine r.expected_slot;
  undefine r.expected_payload;
  reference_spill_rows[r.key] := reference_spill_rows[r.key] + 1;
  reference_spill_sum[r.key] := reference_spill_sum[r.key] + r.value;
end;

-- R3: FORWARDING AND COMPARE
-- The newest history entry of the half and set, else the corrected RAM word.
procedure forward(half: half_t; set: set_t; var ram: key_read_t; var used: word_t; var write_back: boolean;
                  var stale: word_t);
var found: boolean;
begin
  found := false;
  for h: history_t do
    if !found & history[half][h].valid & history[half][h].set = set then
      found := true;
      used := history[half][h].word;
    end;
  end;
  if found then
    write_back := !WRITE_BACK_USED & !ram.undefined & ram.corrected;
    if write_back then
      stale := ram.word;
    else
      clear_word(stale);
    end;
  else
    assert !ram.undefined "row used a key word read in the cycle it was written";
    used := ram.word;
    write_back := ram.corrected;
    clear_word(stale);
  end;
end;

procedure history_push(half: half_t; set: set_t; var word: word_t);
begin
  for h: history_t do
    if HISTORY_DEPTH - 1 - h > 0 then
      history[half][HISTORY_DEPTH - 1 - h] := history[half][HISTORY_DEPTH - 2 - h];
    end;
  end;
  history[half][0].valid := true;
  history[half][0].set := set;
  history[half][0].word := word;
end;

-- START
ruleset k: key_t; l: set_t; r: set_t do
  rule "choose the sets of a key"
    !key_chosen[k]
  ==>
  begin
    key_left[k] := l;
    key_right[k] := r;
    key_chosen[k] := true;
  end;
end;

ruleset high: boolean do
startstate
begin
  if high then
    threshold := THRESHOLD_HIGH;
  else
    threshold := THRESHOLD_LOW;
  end;
  for k: key_t do
    key_chosen[k] := false;
    undefine key_left[k];
    undefine key_right[k];
    spill_rows[k] := 0;
    spill_sum[k] := 0;
    reference_spill_rows[k] := 0;
    reference_spill_sum[k] := 0;
  end;
  for a: address_t do
    clear_word(key_ram[a]);
    clear_word(reference_key[a]);
    key_error[a] := false;
  end;
  for s: ram_slot_t do
    undefine payload_ram[s];
    payload_error[s] := false;
  end;
  for s: slot_t do
    undefine reference_payload[s];
  end;
  for s: stash_t do
    stash[s].valid := false;
    undefine stash[s].key;
    reference_stash[s].valid := false;
    undefine reference_stash[s].key;
    undefine stash_payload[s];
  end;
  errors := 0;
  for s: stage_t do
    stage[s].valid := false;
    undefine stage[s].row;
  end;
  undefine key_read;
  undefine syndrome;
  undefine left_corrected;
  undefine decide;
  for half: half_t do
    for h: history_t do
      history[half][h].valid := false;
      undefine history[half][h].set;
      undefine history[half][h].word;
    end;
  end;
  undefine write_left;
  write_left.valid := false;
  undefine write_right;
  write_right.valid := false;
  occupancy := 0;
  undefine payload_read;
  undefine payload_syndrome;
  undefine result;
  result.valid := false;
  spill_count := 0;
  issued := 0;
  retired := 0;
  reference_occupancy := 0;
end;
end;

-- CLOCK
-- One engine cycle. Every stage works on the registers as the cycle began, and the new
-- register values are assigned at the end, as on a clock edge.
procedure cycle(issue: boolean; key: key_t; value: value_t);
var next_stage: array [stage_t] of stage_register_t;
var next_key_read: key_read_t;
var next_syndrome: key_read_t;
var next_left_corrected: key_read_t;
var next_decide: decide_t;
var next_write_left: key_write_t;
var next_write_right: key_write_t;
var next_payload_read: payload_read_t;
var next_payload_syndrome: payload_read_t;
var next_result: result_t;
var key_write: key_write_t;
var payload_write: boolean;
var r: row_t;
var k: key_t;
var a: 0..WAYS;
var b: 0..WAYS;
var done: boolean;
var hit: boolean;
var insert_left: boolean;
var insert_right: boolean;
var left_word: word_t;
var right_word: word_t;
var operand: payload_t;
var read_address: address_t;
var payload_slot: slot_t;
begin
  for s: stage_t do
    next_stage[s].valid := false;
    undefine next_stage[s].row;
  end;
  undefine next_key_read;
  undefine next_syndrome;
  undefine next_left_corrected;
  undefine next_decide;
  undefine next_payload_read;
  undefine next_payload_syndrome;
  next_write_left := write_left;
  next_write_right := write_right;
  next_result := result;

  -- key RAM write of this cycle, left word in P1 or right word in P2
  undefine key_write;
  key_write.valid := false;
  if write_left.valid then
    assert stage[5].valid "left key write without its row in P1";
    key_write := write_left;
    undefine next_write_left;
    next_write_left.valid := false;
  end;
  if write_right.valid & stage[6].valid then
    assert !key_write.valid "two key writes in one cycle";
    key_write := write_right;
    undefine next_write_right;
    next_write_right.valid := false;
  end;

  -- payload RAM write of this cycle, from the result register in P3
  payload_write := stage[7].valid & (stage[7].row.outcome = HIT | stage[7].row.outcome = INSERT);

  -- R0: issue and left read
  if issue then
    assert !stage[1].valid "row issued one cycle behind the previous one";
    r.key := key;
    r.value := value;
    r.number := issued;
    undefine r.outcome;
    undefine r.slot;
    reference_apply(r);
    issued := issued + 1;
    next_stage[1].valid := true;
    next_stage[1].row := r;
    read_address := address(0, key_left[key]);
    next_key_read.word := key_ram[read_address];
    next_key_read.corrected := key_error[read_address];
    next_key_read.undefined := key_write.valid & key_write.address = read_address;
  end;

  -- R1: right read, left syndrome
  if stage[1].valid then
    read_address := address(1, key_right[stage[1].row.key]);
    next_key_read.word := key_ram[read_address];
    next_key_read.corrected := key_error[read_address];
    next_key_read.undefined := key_write.valid & key_write.address = read_address;
    next_syndrome := key_read;
  end;

  -- R2: right syndrome, left correction
  if stage[2].valid then
    next_syndrome := key_read;
    next_left_corrected := syndrome;
  end;

  -- R3: forwarding and compare
  if stage[3].valid then
    k := stage[3].row.key;
    forward(0, key_left[k], left_corrected, next_decide.left, next_decide.left_write_back,
            next_decide.left_stale);
    forward(1, key_right[k], syndrome, next_decide.right, next_decide.right_write_back,
            next_decide.right_stale);
    for w: way_t do
      next_decide.left_match[w] := next_decide.left[w].valid & next_decide.left[w].key = k;
      next_decide.right_match[w] := next_decide.right[w].valid & next_decide.right[w].key = k;
    end;
    for s: stash_t do
      next_decide.stash_match[s] := stash[s].valid & stash[s].key = k;
    end;
  end;

  -- D: decision
  if stage[4].valid then
    r := stage[4].row;
    k := r.key;
    left_word := decide.left;
    right_word := decide.right;
    hit := false;
    insert_left := false;
    insert_right := false;
    for w: way_t do
      if decide.left_match[w] then
        assert !hit "key in two places";
        hit := true;
        r.slot := ram_slot(w, address(0, key_left[k]));
      end;
      if decide.right_match[w] then
        assert !hit "key in two places";
        hit := true;
        r.slot := ram_slot(w, address(1, key_right[k]));
      end;
    end;
    for s: stash_t do
      if decide.stash_match[s] then
        assert !hit "key in two places";
        hit := true;
        r.slot := stash_slot(s);
      end;
    end;

    if hit then
      r.outcome := HIT;
    elsif occupancy >= threshold then
      r.outcome := REFUSED_THRESHOLD;
    else
      a := valid_ways(left_word);
      b := valid_ways(right_word);
      done := false;
      if a <= b & a < WAYS then
        for w: way_t do
          if !done & !left_word[w].valid then
            done := true;
            insert_left := true;
            set_entry(left_word[w], k);
            r.slot := ram_slot(w, address(0, key_left[k]));
          end;
        end;
      elsif b < WAYS then
        for w: way_t do
          if !done & !right_word[w].valid then
            done := true;
            insert_right := true;
            set_entry(right_word[w], k);
            r.slot := ram_slot(w, address(1, key_right[k]));
          end;
        end;
      else
        for s: stash_t do
          if !done & !stash[s].valid then
            done := true;
            set_entry(stash[s], k);
            r.slot := stash_slot(s);
          end;
        end;
      end;
      if done then
        r.outcome := INSERT;
        occupancy := occupancy + 1;
      else
        r.outcome := REFUSED_SET_FULL;
      end;
    end;

    assert r.outcome = r.expected "outcome differs from the reference";
    if r.outcome = HIT | r.outcome = INSERT then
      assert r.slot = r.expected_slot "slot differs from the reference";
    else
      undefine r.slot;
    end;

    -- key words to write, and the history that forwards them
    if !insert_left & decide.left_write_back & !WRITE_BACK_USED then
      left_word := decide.left_stale;
    end;
    if !insert_right & decide.right_write_back & !WRITE_BACK_USED then
      right_word := decide.right_stale;
    end;
    if insert_left | decide.left_write_back then
      next_write_left.valid := true;
      next_write_left.address := address(0, key_left[k]);
      next_write_left.word := left_word;
      if HISTORY_AT_DECISION then
        history_push(0, key_left[k], left_word);
      end;
    end;
    if insert_right | decide.right_write_back then
      next_write_right.valid := true;
      next_write_right.address := address(1, key_right[k]);
      next_write_right.word := right_word;
      if HISTORY_AT_DECISION then
        history_push(1, key_right[k], right_word);
      end;
    end;

    -- payload read of the hit slot
    if r.outcome = HIT & !is_stash_slot(r.slot) then
      next_payload_read.payload := payload_ram[r.slot];
      next_payload_read.corrected := payload_error[r.slot];
      next_payload_read.undefined := payload_write & stage[7].row.slot = r.slot;
    end;
    next_stage[5].valid := true;
    next_stage[5].row := r;
  end;

  -- P1: payload syndrome, spill push, late history for the planted fault
  if stage[5].valid then
    r := stage[5].row;
    next_payload_syndrome := payload_read;
    if r.outcome = REFUSED_THRESHOLD | r.outcome = REFUSED_SET_FULL then
      spill_count := spill_count + 1;
      spill_rows[r.key] := spill_rows[r.key] + 1;
      spill_sum[r.key] := spill_sum[r.key] + r.value;
    end;
    if !HISTORY_AT_DECISION & write_left.valid then
      history_push(0, write_left.address - 0, write_left.word);
    end;
  end;

  -- P2: operand select and update
  if stage[6].valid then
    r := stage[6].row;
    if !HISTORY_AT_DECISION & write_right.valid then
      history_push(1, write_right.address - HALF_SETS, write_right.word);
    end;
    if r.outcome = HIT | r.outcome = INSERT then
      if r.outcome = INSERT then
        operand.count := 0;
        operand.sum := 0;
      elsif PAYLOAD_BYPASS & result.valid & result.slot = r.slot then
        operand := result.payload;
      elsif is_stash_slot(r.slot) then
        operand := stash_payload[r.slot - WAYS * 2 * HALF_SETS];
      else
        assert !payload_syndrome.undefined "row used a payload read in the cycle it was written";
        assert !isundefined(payload_syndrome.payload.count) "row used a payload before its insert was written";
        operand := payload_syndrome.payload;
      end;
      next_result.valid := true;
      next_result.slot := r.slot;
      next_result.payload.count := operand.count + 1;
      next_result.payload.sum := operand.sum + r.value;
      assert next_result.payload.count = r.expected_payload.count
           & next_result.payload.sum = r.expected_payload.sum "payload differs from the reference";
    end;
  end;

  -- P3: payload write and retirement
  if stage[7].valid then
    r := stage[7].row;
    assert r.number = retired "rows retired out of order";
    retired := retired + 1;
    if payload_write then
      assert result.valid & result.slot = r.slot "result register lost its row";
      if is_stash_slot(r.slot) then
        stash_payload[r.slot - WAYS * 2 * HALF_SETS] := result.payload;
      else
        payload_ram[r.slot] := result.payload;
        payload_error[r.slot] := false;
      end;
    end;
  end;

  if key_write.valid then
    key_ram[key_write.address] := key_write.word;
    key_error[key_write.address] := false;
  end;

  -- CLOCK EDGE
  for s: stage_t do
    if s >= 2 & s != 5 then
      next_stage[s] := stage[s - 1];
    end;
  end;
  stage := next_stage;
  key_read := next_key_read;
  syndrome := next_syndrome;
  left_corrected := next_left_corrected;
  decide := next_decide;
  write_left := next_write_left;
  write_right := next_write_right;
  payload_read := next_payload_read;
  payload_syndrome := next_payload_syndrome;
  result := next_result;
end;

ruleset key: key_t; value: value_t do
  rule "cycle with a row"
    all_chosen() & issued < ROWS & !frozen() & !stage[1].valid
  ==>
  begin
    cycle(true, key, value);
  end;
end;

rule "cycle without a row"
  all_chosen() & !frozen() & (!pipeline_empty() | issued < ROWS)
==>
var key: key_t;
begin
  undefine key;
  cycle(false, key, 0);
end;

rule "run generator takes a spilled row"
  spill_count > 0
==>
begin
  spill_count := spill_count - 1;
end;

ruleset a: address_t do
  rule "single-bit error in a key word"
    all_chosen() & errors < ERRORS & !key_error[a]
  ==>
  begin
    errors := errors + 1;
    key_error[a] := true;
  end;
end;

ruleset s: ram_slot_t do
  rule "single-bit error in a payload word"
    all_chosen() & errors < ERRORS & !payload_error[s] & !isundefined(payload_ram[s].count)
  ==>
  begin
    errors := errors + 1;
    payload_error[s] := true;
  end;
end;

-- PROPERTIES
invariant "no key in two ways, sets or stash entries"
  forall k: key_t do
    (exists a: address_t do exists w: way_t do key_ram[a][w].valid & key_ram[a][w].key = k end end
       -> forall s: stash_t do !(stash[s].valid & stash[s].key = k) end)
  end;

invariant "no key both in the table and spilled"
  forall k: key_t do
    spill_rows[k] > 0 ->
      (forall a: address_t do forall w: way_t do !(key_ram[a][w].valid & key_ram[a][w].key = k) end end
       & forall s: stash_t do !(stash[s].valid & stash[s].key = k) end)
  end;

invariant "tables equal the reference when the pipeline is empty"
  pipeline_empty() ->
    (forall a: address_t do forall w: way_t do
       key_ram[a][w].valid = reference_key[a][w].valid &
       (key_ram[a][w].valid -> key_ram[a][w].key = reference_key[a][w].key
          & payload_ram[ram_slot(w, a)].count = reference_payload[ram_slot(w, a)].count
          & payload_ram[ram_slot(w, a)].sum = reference_payload[ram_slot(w, a)].sum)
     end end)
    & (forall s: stash_t do
         stash[s].valid = reference_stash[s].valid &
         (stash[s].valid -> stash[s].key = reference_stash[s].key
            & stash_payload[s].count = reference_payload[stash_slot(s)].count
            & stash_payload[s].sum = reference_payload[stash_slot(s)].sum)
       end);

invariant "spilled rows equal the reference when the pipeline is empty"
  pipeline_empty() ->
    forall k: key_t do
      spill_rows[k] = reference_spill_rows[k] & spill_sum[k] = reference_spill_sum[k]
    end;

invariant "occupancy equals the reference when the pipeline is empty"
  pipeline_empty() -> occupancy = reference_occupancy;

liveness "every issued row retires and the spill FIFO empties"
  issued = ROWS & retired = ROWS & spill_count = 0;

-- REACHED
cover "stash entry taken"
  exists s: stash_t do stash[s].valid end;

cover "row refused for a full set and stash"
  stage[5].valid & stage[5].row.outcome = REFUSED_SET_FULL;

cover "row refused at the threshold"
  stage[5].valid & stage[5].row.outcome = REFUSED_THRESHOLD;

cover "spill stall with rows in flight"
  frozen() & exists s: stage_t do stage[s].valid & s < 5 end;

cover "left word from the history"
  stage[3].valid & exists h: history_t do
    history[0][h].valid & history[0][h].set = key_left[stage[3].row.key] end;

cover "left word read in the cycle it was written"
  stage[3].valid & left_corrected.undefined;

cover "right word read in the cycle it was written"
  stage[3].valid & syndrome.undefined;

cover "payload from the result register"
  stage[6].valid & stage[6].row.outcome = HIT & result.valid & result.slot = stage[6].row.slot;

cover "payload read in the cycle it was written"
  stage[6].valid & stage[6].row.outcome = HIT & !is_stash_slot(stage[6].row.slot)
  & payload_syndrome.undefined;

cover "corrected key word written back"
  stage[4].valid & (decide.left_write_back | decide.right_write_back);
