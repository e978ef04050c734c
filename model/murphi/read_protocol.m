-- read protocol of one channel

const
  SLOTS: 3;
  LANE_DEPTH: 2;
  SKID: 2;
  LONG_RESET: true;
  COUNT_ON_LOAD: true;
  HOLD_SECOND_HALF: true;

type
  slot_t: 0..SLOTS-1;
  half_t: 0..1;
  owner_t: enum { FREE, HEAD, TAIL };
  half_state_t: enum { H_IDLE, H_STORED, H_LANE, H_RETRY, H_QUEUED, H_DONE };
  source_t: enum { FROM_RETRY, FROM_BACKLOG };

  read_t: record
    lockstep: boolean;
    generation: boolean;
    can_retry: boolean;
    bursts: 0..2;
    next_half: half_t;
    retry_all: boolean;
    half: array [half_t] of half_state_t;
    passed_first: array [half_t] of boolean;
    pass: array [half_t] of 0..1;
  end;

  unit_t: record
    slot: slot_t;
    half: half_t;
    pass: 0..1;
    generation: boolean;
    forced_pass: boolean;
  end;

  return_t: record
    slot: slot_t;
    half: half_t;
    generation: boolean;
  end;

  retry_t: record
    slot: slot_t;
    half: half_t;
  end;

  burst_t: record
    slot: slot_t;
    epoch: boolean;
  end;

var
  mode: boolean;
  cfg_applied: boolean;
  cfg_request: boolean;
  cfg_drain: boolean;
  lk_ready: boolean;
  ready_low_seen: boolean;
  queue_low: boolean;
  epoch: boolean;
  alloc: slot_t;

  owner: array [slot_t] of owner_t;
  generation: array [slot_t] of boolean;
  reads: array [slot_t] of read_t;

  dfi: array [0..2*SLOTS-1] of burst_t;
  dfi_count: 0..2*SLOTS;
  open: array [0..2*SLOTS-1] of slot_t;
  open_count: 0..2*SLOTS;

  backlog: array [slot_t] of slot_t;
  backlog_count: 0..SLOTS;
  retries: array [0..2*SLOTS-1] of retry_t;
  retry_count: 0..2*SLOTS;

  pending_valid: boolean;
  pending_source: source_t;
  pending: unit_t;

  lane: array [0..LANE_DEPTH-1] of unit_t;
  lane_count: 0..LANE_DEPTH;
  skid: array [0..SKID-1] of return_t;
  skid_count: 0..SKID;

-- slot and queue functions

function next_slot(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then return 0; else return s+1; endif;
end;

function hold(): boolean;
begin
  return queue_low | skid_count = SKID;
end;

function slots_ok(): boolean;
begin
  if mode then
    return owner[alloc] = FREE & owner[next_slot(alloc)] = FREE;
  else
    return owner[alloc] = FREE;
  endif;
end;

function all_free(): boolean;
begin
  for s: slot_t do
    if owner[s] != FREE then return false; endif;
  endfor;
  return lane_count = 0 & skid_count = 0 & !pending_valid & open_count = 0;
end;

procedure clear_read(s: slot_t);
begin
  undefine reads[s];
  owner[s] := FREE;
end;

procedure pop_backlog();
begin
  for i: 0..SLOTS-2 do
    if i+1 < backlog_count then backlog[i] := backlog[i+1]; endif;
  endfor;
  backlog_count := backlog_count - 1;
  undefine backlog[backlog_count];
end;

procedure pop_retry();
begin
  for i: 0..2*SLOTS-2 do
    if i+1 < retry_count then retries[i] := retries[i+1]; endif;
  endfor;
  retry_count := retry_count - 1;
  undefine retries[retry_count];
end;

procedure push_retry(s: slot_t; h: half_t);
begin
  assert retry_count < 2*SLOTS "retry queue overflow";
  retries[retry_count].slot := s;
  retries[retry_count].half := h;
  retry_count := retry_count + 1;
  reads[s].half[h] := H_RETRY;
end;

procedure push_return(s: slot_t; h: half_t);
begin
  assert skid_count < SKID "verdict arrived with the skid buffer full";
  skid[skid_count].slot := s;
  skid[skid_count].half := h;
  skid[skid_count].generation := generation[s];
  skid_count := skid_count + 1;
  reads[s].half[h] := H_QUEUED;
end;

procedure reset_mclk();
begin
  for s: slot_t do
    clear_read(s);
  endfor;
  if LONG_RESET then
    undefine dfi;
    dfi_count := 0;
  endif;
  undefine open;
  open_count := 0;
  undefine backlog;
  backlog_count := 0;
  undefine retries;
  retry_count := 0;
  pending_valid := false;
  undefine pending_source;
  undefine pending;
  undefine lane;
  lane_count := 0;
  undefine skid;
  skid_count := 0;
  cfg_applied := false;
  cfg_drain := false;
  lk_ready := false;
  ready_low_seen := false;
  alloc := 0;
  epoch := !epoch;
end;

startstate "reset"
begin
  mode := false;
  cfg_request := false;
  queue_low := false;
  epoch := false;
  for s: slot_t do
    generation[s] := false;
  endfor;
  undefine dfi;
  dfi_count := 0;
  reset_mclk();
end;

-- configuration: applied only after lk_ready was low a whole cycle and every slot is free

rule "register block reloads the applied values"
  !cfg_applied ==>
begin
  cfg_applied := true;
end;

rule "mode write from the fabric"
  !cfg_request ==>
begin
  cfg_request := true;
end;

rule "drain starts"
  cfg_applied & cfg_request & !cfg_drain ==>
begin
  cfg_drain := true;
end;

rule "lk_ready register updates"
  true ==>
var next_ready: boolean;
begin
  next_ready := cfg_applied & !cfg_drain & slots_ok() & !queue_low;
  ready_low_seen := !lk_ready & !next_ready;
  lk_ready := next_ready;
end;

rule "configuration applied"
  cfg_drain & ready_low_seen & !lk_ready & all_free() ==>
begin
  mode := !mode;
  cfg_drain := false;
  cfg_request := false;
end;

rule "history queue runs low or recovers"
  true ==>
begin
  queue_low := !queue_low;
end;

-- lookups

rule "lookup accepted"
  lk_ready & slots_ok() ==>
begin
  assert owner[alloc] = FREE "lookup took an owned slot";
  generation[alloc] := !generation[alloc];
  owner[alloc] := HEAD;
  reads[alloc].lockstep := mode;
  reads[alloc].generation := generation[alloc];
  reads[alloc].bursts := 0;
  reads[alloc].next_half := 0;
  reads[alloc].retry_all := false;
  for h: half_t do
    reads[alloc].half[h] := H_IDLE;
    reads[alloc].passed_first[h] := false;
    reads[alloc].pass[h] := 0;
  endfor;
  dfi[dfi_count].slot := alloc;
  dfi[dfi_count].epoch := epoch;
  dfi_count := dfi_count + 1;
  open[open_count] := alloc;
  open_count := open_count + 1;
  if mode then
    assert owner[next_slot(alloc)] = FREE "lockstep lookup took an owned slot";
    owner[next_slot(alloc)] := TAIL;
    dfi[dfi_count].slot := alloc;
    dfi[dfi_count].epoch := epoch;
    dfi_count := dfi_count + 1;
    open[open_count] := alloc;
    open_count := open_count + 1;
    alloc := next_slot(next_slot(alloc));
  else
    alloc := next_slot(alloc);
  endif;
end;

ruleset usable: boolean do
  rule "history copy arrives"
    exists s: slot_t do owner[s] = HEAD & isundefined(reads[s].can_retry) endexists ==>
  begin
    for s: slot_t do
      if owner[s] = HEAD & isundefined(reads[s].can_retry) then
        reads[s].can_retry := usable;
        return;
      endif;
    endfor;
  end;
endruleset;

-- DFI bursts arrive in lookup order; the ingress takes the oldest open lookup.
-- a burst comes at least 8 cycles after its lookup and the copy within 6, so the copy is first

rule "DFI burst"
  dfi_count > 0 & (open_count = 0 | !isundefined(reads[open[0]].can_retry)) ==>
var burst: burst_t;
var s: slot_t;
begin
  burst := dfi[0];
  for i: 0..2*SLOTS-2 do
    if i+1 < dfi_count then dfi[i] := dfi[i+1]; endif;
  endfor;
  dfi_count := dfi_count - 1;
  undefine dfi[dfi_count];
  if open_count = 0 then
    assert burst.epoch != epoch "burst of a live read dropped";
  else
    s := open[0];
    assert burst.epoch = epoch & burst.slot = s "burst matched to another read";
    for i: 0..2*SLOTS-2 do
      if i+1 < open_count then open[i] := open[i+1]; endif;
    endfor;
    open_count := open_count - 1;
    undefine open[open_count];
    reads[s].bursts := reads[s].bursts + 1;
    if reads[s].bursts = (reads[s].lockstep ? 2 : 1) then
      for h: half_t do
        reads[s].half[h] := H_STORED;
      endfor;
      backlog[backlog_count] := s;
      backlog_count := backlog_count + 1;
    endif;
  endif;
end;

-- issue point: retries first, then backlog in arrival order

rule "retry-buffer read for a retry"
  !pending_valid & retry_count > 0 & !hold() ==>
var s: slot_t;
var h: half_t;
begin
  s := retries[0].slot;
  h := retries[0].half;
  pending_valid := true;
  pending_source := FROM_RETRY;
  pending.slot := s;
  pending.half := h;
  pending.pass := 1;
  pending.generation := reads[s].generation;
  pending.forced_pass := reads[s].passed_first[h];
  if !COUNT_ON_LOAD then pop_retry(); endif;
end;

rule "backlog read"
  !pending_valid & retry_count = 0 & backlog_count > 0 & !hold() ==>
var s: slot_t;
begin
  s := backlog[0];
  pending_valid := true;
  pending_source := FROM_BACKLOG;
  pending.slot := s;
  pending.half := reads[s].next_half;
  pending.pass := 0;
  pending.generation := reads[s].generation;
  pending.forced_pass := false;
  if !COUNT_ON_LOAD & (!reads[s].lockstep | reads[s].next_half = 1) then pop_backlog(); endif;
end;

rule "lane input register loads"
  pending_valid ==>
var s: slot_t;
var h: half_t;
begin
  s := pending.slot;
  h := pending.half;
  if hold() | lane_count = LANE_DEPTH then
    pending_valid := false;
    undefine pending_source;
    undefine pending;
    return;
  endif;
  assert owner[s] = HEAD & reads[s].generation = pending.generation "issued unit of a freed slot";
  lane[lane_count] := pending;
  lane_count := lane_count + 1;
  reads[s].half[h] := H_LANE;
  if pending_source = FROM_RETRY then
    if COUNT_ON_LOAD then pop_retry(); endif;
  else
    if reads[s].lockstep & h = 0 then
      reads[s].next_half := 1;
    elsif COUNT_ON_LOAD then
      pop_backlog();
    endif;
  endif;
  pending_valid := false;
  undefine pending_source;
  undefine pending;
end;

-- lane output and per-half verdicts

ruleset failed: boolean do
  rule "lane verdict"
    lane_count > 0 & !hold() & (!failed | !lane[0].forced_pass) ==>
  var u: unit_t;
  var s: slot_t;
  var h: half_t;
  begin
    u := lane[0];
    for i: 0..LANE_DEPTH-2 do
      if i+1 < lane_count then lane[i] := lane[i+1]; endif;
    endfor;
    lane_count := lane_count - 1;
    undefine lane[lane_count];
    s := u.slot;
    h := u.half;
    assert owner[s] = HEAD & reads[s].generation = u.generation "verdict for a freed slot";
    assert reads[s].half[h] = H_LANE "verdict not expected";
    assert !isundefined(reads[s].can_retry) "verdict before the history copy";

    if u.pass = 1 then
      push_return(s, h);
    elsif !reads[s].lockstep then
      if failed & reads[s].can_retry then
        reads[s].pass[0] := 1;
        push_retry(s, 0);
      else
        push_return(s, 0);
      endif;
    elsif h = 0 then
      reads[s].passed_first[0] := !failed;
      if failed & reads[s].can_retry then
        reads[s].retry_all := true;
        push_retry(s, 0);
      else
        push_return(s, 0);
      endif;
    else
      reads[s].passed_first[1] := !failed;
      if reads[s].retry_all & HOLD_SECOND_HALF then
        push_retry(s, 1);
      elsif failed & reads[s].can_retry then
        push_retry(s, 1);
      else
        push_return(s, 1);
      endif;
    endif;
  end;
endruleset;

-- read return register and rr_ready

rule "return accepted"
  skid_count > 0 ==>
var r: return_t;
var s: slot_t;
begin
  r := skid[0];
  for i: 0..SKID-2 do
    if i+1 < skid_count then skid[i] := skid[i+1]; endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
  s := r.slot;
  assert owner[s] = HEAD & reads[s].generation = r.generation "return carries another read's ID";
  assert reads[s].half[r.half] = H_QUEUED "return not expected";
  if r.half = 1 then
    assert reads[s].half[0] = H_DONE "second return before the first";
  endif;
  reads[s].half[r.half] := H_DONE;
  if !reads[s].lockstep | r.half = 1 then
    if reads[s].lockstep then clear_read(next_slot(s)); endif;
    clear_read(s);
  endif;
end;

rule "mclk reset"
  true ==>
begin
  reset_mclk();
end;

-- properties

invariant "mode is constant while a read is in flight"
  forall s: slot_t do owner[s] = HEAD -> reads[s].lockstep = mode endforall;

invariant "a lockstep read owns the slot after its own"
  forall s: slot_t do
    (owner[s] = HEAD & reads[s].lockstep) -> owner[next_slot(s)] = TAIL
  endforall;

invariant "the second return never leaves before the first"
  forall s: slot_t do
    owner[s] = HEAD -> (reads[s].half[1] = H_QUEUED -> reads[s].half[0] = H_DONE | reads[s].half[0] = H_QUEUED)
  endforall;

liveness "every accepted read returns and every slot is freed"
  forall s: slot_t do owner[s] = FREE endforall;
