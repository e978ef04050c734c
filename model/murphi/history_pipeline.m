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

  -- release 3.0 lookup port: port register, lookup register and skid entry, a table per region
  PORT_REGISTERS: false;
  TABLES: 2;
  -- the egress stops its verdicts one cycle after queue_low, so one change follows the hold
  PORT_LATE_CHANGES: 1;
  PORT_COPY_BOUND: 8;
  HOLD_LATER_CHANGES: true;
  KEEP_WAIT_SET: true;

  -- a change merged after acceptance into an entry that the lookup waits for reaches its copy
  MERGED_CHANGE_ALLOWED: true;

  REGISTER: 0;
  SKID: 1;

type
  region_t: 0..REGIONS-1;
  device_t: 0..DEVICES-1;
  entry_t: 0..ENTRIES-1;
  buffer_t: 0..BUFFER-1;
  count_t: 0..TOP;
  table_t: 0..TABLES-1;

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
    after: array [buffer_t] of boolean;
    merged_after: array [buffer_t] of boolean;
  end;

  lookup_t: record
    valid: boolean;
    region: region_t;
    age: 0..COPY_BOUND+PORT_COPY_BOUND;
  end;

  rmw_t: record
    busy: boolean;
    held: boolean;
    entry: entry_t;
    word: word_t;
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
  port: lookup_t;
  lookup_ready: boolean;
  table_port: array [table_t] of rmw_t;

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

-- release 2.1's run keeps both regions in one table
function table_of(r: region_t): table_t;
begin
  if PORT_REGISTERS then return r % TABLES; else return 0; endif;
end;

function in_progress(e: entry_t): boolean;
begin
  if !PORT_REGISTERS then return writing & write_entry = e; endif;
  for t: table_t do
    if table_port[t].busy & table_port[t].entry = e then return true; endif;
  endfor;
  return false;
end;

-- an entry of the skid lookup's region that it does not wait for must not start before it
-- has read, or the change reaches its copy
function held_back(e: entry_t): boolean;
begin
  return PORT_REGISTERS & HOLD_LATER_CHANGES & lookups[SKID].valid & queue[e].valid
         & queue[e].region = lookups[SKID].region & !queue[e].before[SKID];
end;

function can_start(): boolean;
begin
  for e: entry_t do
    if queue[e].valid & !held_back(e) then return true; endif;
  endfor;
  return false;
end;

-- an entry that the waiting lookup needs goes first, so the copy stays within its bound
function next_entry(): entry_t;
begin
  if PRIORITY_FOR_LOOKUP then
    for e: entry_t do
      if queue[e].valid & queue[e].before[0] & !held_back(e) then return e; endif;
    endfor;
  endif;
  for e: entry_t do
    if queue[e].valid & !held_back(e) then return e; endif;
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
        for t: table_t do
          if table_port[t].busy & table_port[t].entry = e+1 then table_port[t].entry := e; endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

procedure write_change(e: entry_t; w: word_t);
var region: region_t;
begin
  region := queue[e].region;
  for b: buffer_t do
    assert !queue[e].after[b] "a change queued after a lookup reached its copy";
    assert !queue[e].merged_after[b] "a change merged after a lookup reached its copy";
  endfor;
  table[region] := w;
  waiting_changes[region] := waiting_changes[region] - queue[e].count;
  undefine queue[e];
  queue[e].valid := false;
end;

procedure check_order(e: entry_t);
begin
  for older: entry_t do
    if older < e & queue[older].valid & queue[older].region = queue[e].region then
      error "changes to one region written out of order";
    endif;
  endfor;
end;

-- read-modify-write of the oldest entry in cycles without a lookup read
procedure read_modify_write(port_used: boolean);
begin
  if writing & !port_used then
    write_change(write_entry, write_word);
    writing := false;
    undefine write_entry;
    undefine write_word;
  elsif !writing & !port_used & can_start() then
    write_entry := next_entry();
    check_order(write_entry);
    write_word := apply_change(table[queue[write_entry].region], queue[write_entry].device,
                               queue[write_entry].failed, queue[write_entry].count);
    writing := true;
  endif;
end;

function startable(e: entry_t; reading: boolean; read_table: table_t): boolean;
var t: table_t;
begin
  if !queue[e].valid | held_back(e) then return false; endif;
  t := table_of(queue[e].region);
  return !table_port[t].busy & !(reading & t = read_table);
end;

-- one table per region, one start and one write per cycle over all tables
procedure table_ports(reading: boolean; read_table: table_t);
var start_valid: boolean;
var start: entry_t;
var write_valid: boolean;
var write_table: table_t;
var t: table_t;
begin
  -- start: entries of the waiting lookup first, then the oldest
  start_valid := false;
  if PRIORITY_FOR_LOOKUP then
    for e: entry_t do
      if !start_valid & startable(e, reading, read_table) & queue[e].before[REGISTER] then
        start := e;
        start_valid := true;
      endif;
    endfor;
  endif;
  for e: entry_t do
    if !start_valid & startable(e, reading, read_table) then
      start := e;
      start_valid := true;
    endif;
  endfor;

  -- write: the waiting lookup's table, then held words, then a new result
  write_valid := false;
  if lookups[REGISTER].valid then
    t := table_of(lookups[REGISTER].region);
    if table_port[t].busy & !(reading & t = read_table) then
      write_table := t;
      write_valid := true;
    endif;
  endif;
  for u: table_t do
    if !write_valid & table_port[u].busy & table_port[u].held & !(reading & u = read_table) then
      write_table := u;
      write_valid := true;
    endif;
  endfor;
  for u: table_t do
    if !write_valid & table_port[u].busy & !(reading & u = read_table) then
      write_table := u;
      write_valid := true;
    endif;
  endfor;
  if write_valid then
    write_change(table_port[write_table].entry, table_port[write_table].word);
    undefine table_port[write_table];
    table_port[write_table].busy := false;
  endif;
  for u: table_t do
    if table_port[u].busy then table_port[u].held := true; endif;
  endfor;

  if start_valid then
    check_order(start);
    t := table_of(queue[start].region);
    table_port[t].busy := true;
    table_port[t].held := false;
    table_port[t].entry := start;
    table_port[t].word := apply_change(table[queue[start].region], queue[start].device,
                                       queue[start].failed, queue[start].count);
  endif;
end;

-- change from the egress: merge into a waiting entry of the same kind, else take a free one
procedure queue_change(region: region_t; device: device_t; failed: boolean);
var merged: boolean;
var slot: entry_t;
begin
  if hold then late := late + 1; endif;
  merged := false;
  for e: entry_t do
    if !merged & queue[e].valid & !in_progress(e)
       & queue[e].region = region & queue[e].device = device
       & queue[e].failed = failed & queue[e].count < TOP then
      queue[e].count := queue[e].count + 1;
      merged := true;
      if PORT_REGISTERS & !MERGED_CHANGE_ALLOWED then
        for b: buffer_t do
          if queue[e].before[b] then queue[e].merged_after[b] := true; endif;
        endfor;
      endif;
    endif;
  endfor;
  if !merged then
    assert free_entries() > 0 "change lost with the update queue full";
    slot := ENTRIES - free_entries();
    queue[slot].valid := true;
    queue[slot].region := region;
    queue[slot].device := device;
    queue[slot].failed := failed;
    queue[slot].count := 1;
    for b: buffer_t do
      queue[slot].before[b] := false;
      queue[slot].after[b] := PORT_REGISTERS & lookups[b].valid & lookups[b].region = region;
      queue[slot].merged_after[b] := false;
    endfor;
  endif;
  waiting_changes[region] := waiting_changes[region] + 1;
end;

procedure clear_lookup(b: buffer_t);
begin
  undefine lookups[b];
  lookups[b].valid := false;
  for e: entry_t do
    if queue[e].valid then
      queue[e].before[b] := false;
      queue[e].after[b] := false;
      queue[e].merged_after[b] := false;
    endif;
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
  undefine port;
  port.valid := false;
  lookup_ready := true;
  for t: table_t do
    undefine table_port[t];
    table_port[t].busy := false;
  endfor;
end;

ruleset lk_valid: boolean; lk_region: region_t;
        chg_valid: boolean; chg_region: region_t; chg_device: device_t; chg_failed: boolean do
  rule "mclk cycle, release 2.1 port"
    !PORT_REGISTERS
    & (lk_valid | lk_region = 0)
    & (chg_valid | (chg_region = 0 & chg_device = 0 & !chg_failed))
    & (!chg_valid | !hold | late < LATE_CHANGES)
  ==>
  var port_used: boolean;
  var head: lookup_t;
  var slot: entry_t;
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

    read_modify_write(port_used);
    compact();

    if chg_valid then
      queue_change(chg_region, chg_device, chg_failed);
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

  rule "mclk cycle, release 3.0 port"
    PORT_REGISTERS
    & (lk_valid | lk_region = 0)
    & (chg_valid | (chg_region = 0 & chg_device = 0 & !chg_failed))
    & (!chg_valid | !hold | late < PORT_LATE_CHANGES)
  ==>
  var reading: boolean;
  var take: boolean;
  var from_skid: boolean;
  var offer: lookup_t;
  var wait_next: boolean;
  var matching: array [entry_t] of boolean;
  var wait_set: array [entry_t] of boolean;
  begin
    -- lookup register reads once its set is written
    reading := false;
    if lookups[REGISTER].valid then
      if lookups[REGISTER].age = PORT_COPY_BOUND then
        error "history copy later than the bound";
      endif;
      if !(needed_by_lookup() & WAIT_FOR_CHANGE) then
        for e: entry_t do
          if queue[e].valid then
            assert !queue[e].before[REGISTER] "lookup read missed an earlier verdict";
          endif;
        endfor;
        reading := true;
      endif;
    endif;
    if lookups[SKID].valid & lookups[SKID].age = PORT_COPY_BOUND then
      error "history copy later than the bound";
    endif;

    -- offer: the skid entry ahead of the port register
    if lookups[SKID].valid & port.valid then
      error "accepted lookup met a full skid entry";
    endif;
    from_skid := lookups[SKID].valid;
    if from_skid then offer := lookups[SKID]; else offer := port; endif;
    take := offer.valid & lookup_ready;
    if take & lookups[REGISTER].valid & !reading then
      error "lookup register taken while its lookup waits";
    endif;

    -- wait set of the offered lookup, from the entries at the start of the cycle
    for e: entry_t do
      matching[e] := offer.valid & queue[e].valid & queue[e].region = offer.region;
      if from_skid & KEEP_WAIT_SET then
        wait_set[e] := queue[e].valid & queue[e].before[SKID];
      else
        wait_set[e] := matching[e];
      endif;
    endfor;

    -- lookup_ready ignores this cycle's write
    wait_next := false;
    for e: entry_t do
      if take & wait_set[e] then wait_next := true; endif;
      if !take & queue[e].valid & queue[e].before[REGISTER] then wait_next := true; endif;
    endfor;

    if reading then
      table_ports(true, table_of(lookups[REGISTER].region));
    else
      table_ports(false, 0);
    endif;

    -- lookup register, skid entry and port register
    if reading then
      clear_lookup(REGISTER);
    elsif lookups[REGISTER].valid then
      lookups[REGISTER].age := lookups[REGISTER].age + 1;
    endif;
    if take then
      lookups[REGISTER] := offer;
      lookups[REGISTER].age := offer.age + 1;
      for e: entry_t do
        if queue[e].valid then
          queue[e].before[REGISTER] := wait_set[e];
          if from_skid then
            queue[e].after[REGISTER] := queue[e].after[SKID];
            queue[e].merged_after[REGISTER] := queue[e].merged_after[SKID];
          endif;
        endif;
      endfor;
      if from_skid then clear_lookup(SKID); endif;
    elsif port.valid then
      lookups[SKID] := port;
      lookups[SKID].age := port.age + 1;
      for e: entry_t do
        if queue[e].valid then
          queue[e].before[SKID] := matching[e];
        endif;
      endfor;
    elsif lookups[SKID].valid then
      lookups[SKID].age := lookups[SKID].age + 1;
    endif;
    undefine port;
    port.valid := false;
    compact();

    if chg_valid then
      queue_change(chg_region, chg_device, chg_failed);
    endif;

    -- lookup held in the port register for one cycle
    if lk_valid & lk_ready then
      port.valid := true;
      port.region := lk_region;
      port.age := 0;
    endif;

    -- registered outputs
    lookup_ready := !wait_next;
    lk_ready := !wait_next & free_entries() >= RESERVE;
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

invariant "each table port applies one entry of its own table"
  forall t: table_t do
    table_port[t].busy
    -> (queue[table_port[t].entry].valid & table_of(queue[table_port[t].entry].region) = t)
  endforall;

invariant "lookups read in acceptance order"
  (lookups[REGISTER].valid & lookups[SKID].valid -> lookups[REGISTER].age > lookups[SKID].age)
  & (lookups[REGISTER].valid & port.valid -> lookups[REGISTER].age > port.age);

liveness "every lookup gets its copy"
  !lookups[0].valid & !lookups[1].valid & !port.valid;
