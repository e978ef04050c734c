-- history table pipeline, one rule per mclk cycle

const
  -- cut down from eight entries, a reserve of four, four late changes and counts to 15
  REGIONS: 2;
  DEVICES: 1;
  ENTRIES: 4;
  RESERVE: 2;
  LATE_CHANGES: 2;
  BUFFER: 2;
  TOP: 2;
  COPY_BOUND: 6;
  WAIT_FOR_CHANGE: true;
  PRIORITY_FOR_LOOKUP: true;

type
  region_t: 0..REGIONS-1;
  device_t: 0..DEVICES-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFER-1;
  count_t: 0..TOP;

  word_t: record
    suspect: device_t;
    confidence: count_t;
  end;

  change_t: record
    valid: boolean;
    region: region_t;
    device: device_t;
    failed: boolean;
    count: count_t;
    before: array [buffer_t] of boolean;
  end;

  lookup_t: record
    valid: boolean;
    region: region_t;
    age: 0..COPY_BOUND+1;
  end;

var
  table: array [region_t] of word_t;
  queue: array [entry_t] of change_t;
  writing: boolean;
  write_entry: entry_t;
  write_word: word_t;
  lookups: array [buffer_t] of lookup_t;
  lk_ready: boolean;
  hold: boolean;
  late: 0..LATE_CHANGES;
  waiting_changes: array [region_t] of 0..ENTRIES*TOP;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !queue[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function needed_by_lookup(): boolean;
begin
  for e: entry_t do
    if queue[e].valid & queue[e].before[0] then return true; endif;
  endfor;
  return false;
end;

function apply_change(w: word_t; d: device_t; failed: boolean; n: count_t): word_t;
var result: word_t;
begin
  result := w;
  if failed then
    if w.confidence > 0 & w.suspect = d then
      if w.confidence > n then result.confidence := w.confidence - n; else result.confidence := 0; endif;
    endif;
  elsif w.confidence = 0 then
    result.suspect := d;
    result.confidence := n;
  elsif w.suspect = d then
    if w.confidence + n > TOP then result.confidence := TOP; else result.confidence := w.confidence + n; endif;
  elsif w.confidence > n then
    result.confidence := w.confidence - n;
  elsif w.confidence = n then
    result.confidence := 0;
  else
    result.suspect := d;
    result.confidence := n - w.confidence;
  endif;
  return result;
end;

function queued_count(r: region_t): 0..ENTRIES*TOP;
var n: 0..ENTRIES*TOP;
begin
  n := 0;
  for e: entry_t do
    if queue[e].valid & queue[e].region = r then n := n + queue[e].count; endif;
  endfor;
  return n;
end;

-- an entry that the waiting lookup needs goes first, so the copy stays within its bound
function next_entry(): entry_t;
begin
  if PRIORITY_FOR_LOOKUP then
    for e: entry_t do
      if queue[e].valid & queue[e].before[0] then return e; endif;
    endfor;
  endif;
  for e: entry_t do
    if queue[e].valid then return e; endif;
  endfor;
  return 0;
end;

procedure compact();
begin
  -- keep valid entries at the front in arrival order
  for pass: entry_t do
    for e: 0..ENTRIES-2 do
      if !queue[e].valid & queue[e+1].valid then
        queue[e] := queue[e+1];
        undefine queue[e+1];
        queue[e+1].valid := false;
        if writing & write_entry = e+1 then write_entry := e; endif;
      endif;
    endfor;
  endfor;
end;

startstate "after the table clear"
begin
  for r: region_t do
    table[r].suspect := 0;
    table[r].confidence := 0;
    waiting_changes[r] := 0;
  endfor;
  for e: entry_t do
    undefine queue[e];
    queue[e].valid := false;
  endfor;
  writing := false;
  undefine write_entry;
  undefine write_word;
  for b: buffer_t do
    undefine lookups[b];
    lookups[b].valid := false;
  endfor;
  lk_ready := true;
  hold := false;
  late := 0;
end;

ruleset lk_valid: boolean; lk_region: region_t;
        chg_valid: boolean; chg_region: region_t; chg_device: device_t; chg_failed: boolean do
  rule "mclk cycle"
    (lk_valid | lk_region = 0)
    & (chg_valid | (chg_region = 0 & chg_device = 0 & !chg_failed))
    & (!chg_valid | !hold | late < LATE_CHANGES)
  ==>
  var port_used: boolean;
  var merged: boolean;
  var head: lookup_t;
  var slot: entry_t;
  var next_lookups: array [buffer_t] of lookup_t;
  begin
    port_used := false;

    -- lookup read: the oldest buffered lookup waits for changes queued before it
    head := lookups[0];
    if head.valid then
      if head.age = COPY_BOUND then
        error "history copy later than the bound";
      endif;
      if needed_by_lookup() & WAIT_FOR_CHANGE then
        lookups[0].age := head.age + 1;
      else
        for e: entry_t do
          if queue[e].valid then
            assert !queue[e].before[0] "lookup read missed an earlier verdict";
          endif;
        endfor;
        port_used := true;
        lookups[0] := lookups[1];
        undefine lookups[1];
        lookups[1].valid := false;
        for e: entry_t do
          if queue[e].valid then
            queue[e].before[0] := queue[e].before[1];
            queue[e].before[1] := false;
          endif;
        endfor;
      endif;
    endif;
    if lookups[1].valid then
      lookups[1].age := lookups[1].age + 1;
    endif;

    -- read-modify-write of the oldest entry in cycles without a lookup read
    if writing & !port_used then
      table[queue[write_entry].region] := write_word;
      waiting_changes[queue[write_entry].region] :=
        waiting_changes[queue[write_entry].region] - queue[write_entry].count;
      undefine queue[write_entry];
      queue[write_entry].valid := false;
      writing := false;
      undefine write_entry;
      undefine write_word;
      port_used := true;
    endif;
    if !writing & !port_used & free_entries() < ENTRIES then
      write_entry := next_entry();
      write_word := apply_change(table[queue[write_entry].region], queue[write_entry].device,
                                 queue[write_entry].failed, queue[write_entry].count);
      writing := true;
      port_used := true;
    endif;
    compact();

    -- change from the egress: merge into a waiting entry of the same kind, else take a free one
    if chg_valid then
      if hold then late := late + 1; endif;
      merged := false;
      for e: entry_t do
        if !merged & queue[e].valid & !(writing & write_entry = e)
           & queue[e].region = chg_region & queue[e].device = chg_device
           & queue[e].failed = chg_failed & queue[e].count < TOP then
          queue[e].count := queue[e].count + 1;
          merged := true;
        endif;
      endfor;
      if !merged then
        assert free_entries() > 0 "change lost with the update queue full";
        slot := ENTRIES - free_entries();
        queue[slot].valid := true;
        queue[slot].region := chg_region;
        queue[slot].device := chg_device;
        queue[slot].failed := chg_failed;
        queue[slot].count := 1;
        for b: buffer_t do
          queue[slot].before[b] := false;
        endfor;
      endif;
      waiting_changes[chg_region] := waiting_changes[chg_region] + 1;
    endif;

    -- lookup accepted on the registered lk_ready; earlier changes to its region must be seen
    if lk_valid & lk_ready then
      assert !lookups[1].valid "lookup buffer overflow";
      if lookups[0].valid then slot := 1; else slot := 0; endif;
      lookups[slot].valid := true;
      lookups[slot].region := lk_region;
      lookups[slot].age := 0;
      for e: entry_t do
        if queue[e].valid then
          queue[e].before[slot] := queue[e].region = lk_region;
        endif;
      endfor;
    endif;

    -- registered outputs
    lk_ready := !lookups[0].valid & free_entries() >= RESERVE;
    if free_entries() < RESERVE then
      hold := true;
    else
      hold := false;
      late := 0;
    endif;
  end;
endruleset;

invariant "queued counts match the changes not yet written"
  forall r: region_t do waiting_changes[r] = queued_count(r) endforall;

liveness "every lookup gets its copy"
  !lookups[0].valid;
