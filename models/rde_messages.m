-- SIZES
const
  CORES : 2;                -- ports, banks and cores
  MODULUS : 4;              -- row numbers wrap here, a multiple of CORES and ENTRIES
  ENTRIES : 4;              -- reorder buffer entries
  COLUMNS : 3;              -- picture width in CTU columns
  SLOTS : 2;                -- border slots per bank that the width reaches
  BORDER_WORDS : 2;         -- word 1 stands for word 14, the last of a column
  CONTEXT_WORDS : 2;
  OUTSTANDING : 2;
  RELEASE_COLUMNS : 2;      -- min(2, COLUMNS)
  READS : 8;                -- CONTEXT_WORDS + COLUMNS * BORDER_WORDS
  WRITES : 8;

  -- The port clears the progress flags of its queued writes when it takes
  -- the done token. Set false to see an early dispatch.
  FILTER_STALE_PROGRESS : true;

  -- The port takes a done token only once the row's release has left. Set
  -- false to see a done token overtake the release.
  DONE_AFTER_RELEASE : true;

  -- A core reset in any state, with the SRAM contents kept.
  ALLOW_RESET : true;

type
  index_t : 0..CORES-1;
  row_t : 0..MODULUS-1;
  column_t : 0..COLUMNS-1;
  slot_t : 0..SLOTS-1;
  word_t : 0..1;
  tag_t : 0..OUTSTANDING-1;
  depth_t : 0..OUTSTANDING;
  entry_t : 0..ENTRIES-1;
  flight_t : 0..ENTRIES;
  read_count_t : 0..READS;
  write_count_t : 0..WRITES;
  kind_t : enum { BORDER, CONTEXT, RELEASE };

  key_t : record
    kind : kind_t;
    row : row_t;
    column : column_t;
    word : word_t;
  end;

  request_t : record
    key : key_t;
    slot : slot_t;
    tag : tag_t;
    progress : boolean;     -- a word-14 write that the port reports
  end;

  queue_t : record
    entry : array [tag_t] of request_t;
    count : depth_t;
  end;

  border_state_t : record
    row : row_t;
    count : 0..BORDER_WORDS;
  end;

  context_state_t : record
    valid : boolean;
    row : row_t;
    count : 0..CONTEXT_WORDS;
    consumed : boolean;
  end;

  bank_t : record
    border : array [slot_t] of border_state_t;
    context : context_state_t;
    border_data : array [slot_t] of array [word_t] of key_t;
    context_data : array [word_t] of key_t;
    reads : array [index_t] of queue_t;
    writes : array [index_t] of queue_t;
  end;

  table_entry_t : record
    filled : boolean;
    release : boolean;
    data : key_t;
  end;

  port_t : record
    active : boolean;
    row : row_t;
    depends : boolean;
    first : boolean;
    reads_border : boolean;   -- the core's choice, carried here until the relay
    release_pending : boolean;
    table : array [tag_t] of table_entry_t;
    head : tag_t;
    used : depth_t;
    writes : depth_t;       -- accepted and not granted
  end;

  core_t : record
    busy : boolean;
    row : row_t;
    depends : boolean;
    first : boolean;
    reads_border : boolean;
    issued : read_count_t;
    returned : read_count_t;
    written : write_count_t;
  end;

  buffer_entry_t : record
    full : boolean;
    row : row_t;
  end;

var
  bank : array [index_t] of bank_t;
  port : array [index_t] of port_t;
  core : array [index_t] of core_t;

  -- dispatcher
  next_row : row_t;
  first_pending : boolean;
  assigned : array [index_t] of boolean;
  in_flight : flight_t;
  last_valid : boolean;
  last_row : row_t;
  last_progress : 0..COLUMNS;
  last_done : boolean;

  -- reorder buffer
  buffer : array [entry_t] of buffer_entry_t;
  display_row : row_t;

  -- ghost state for the checks
  columns_done : array [row_t] of 0..COLUMNS;
  row_done : array [row_t] of boolean;

-- ADDRESS MAP
function above(row : row_t) : row_t;
begin
  return (row + MODULUS - 1) % MODULUS;
end;

function next(row : row_t) : row_t;
begin
  return (row + 1) % MODULUS;
end;

function border_bank(column : column_t) : index_t;
begin
  return (column / 2) % CORES;
end;

function border_slot(column : column_t) : slot_t;
begin
  return ((column / 2) / CORES) * 2 + column % 2;
end;

function request_bank(key : key_t) : index_t;
begin
  if key.kind = BORDER then
    return border_bank(key.column);
  else
    return key.row % CORES;
  endif;
end;

-- CORE PROGRAMS
-- Reads: the context set of the row above first (dependent rows), then
-- every column's border. Writes: columns 0 and 1, the context set, then
-- the other columns.
function context_reads(c : core_t) : read_count_t;
begin
  if c.depends then return CONTEXT_WORDS; else return 0; endif;
end;

function read_total(c : core_t) : read_count_t;
var total : read_count_t;
begin
  total := context_reads(c);
  if c.reads_border then total := total + COLUMNS * BORDER_WORDS; endif;
  return total;
end;

function read_key(c : core_t; i : read_count_t) : key_t;
var key : key_t;
    j : read_count_t;
begin
  key.row := above(c.row);
  if i < context_reads(c) then
    key.kind := CONTEXT;
    key.column := 0;
    key.word := i;
  else
    j := i - context_reads(c);
    key.kind := BORDER;
    key.column := j / BORDER_WORDS;
    key.word := j % BORDER_WORDS;
  endif;
  return key;
end;

function write_key(c : core_t; i : write_count_t) : key_t;
var key : key_t;
begin
  key.row := c.row;
  if i < RELEASE_COLUMNS * BORDER_WORDS then
    key.kind := BORDER;
    key.column := i / BORDER_WORDS;
    key.word := i % BORDER_WORDS;
  elsif i < RELEASE_COLUMNS * BORDER_WORDS + CONTEXT_WORDS then
    key.kind := CONTEXT;
    key.column := 0;
    key.word := i - RELEASE_COLUMNS * BORDER_WORDS;
  else
    key.kind := BORDER;
    key.column := (i - CONTEXT_WORDS) / BORDER_WORDS;
    key.word := (i - CONTEXT_WORDS) % BORDER_WORDS;
  endif;
  return key;
end;

-- A column is written only after all of its reads have returned.
function write_allowed(c : core_t; key : key_t) : boolean;
begin
  if key.kind != BORDER | !c.reads_border then
    return true;
  endif;
  return c.returned >= context_reads(c) + (key.column + 1) * BORDER_WORDS;
end;

-- PORT CHECKS
function request_error(p : port_t; key : key_t; is_write : boolean) : boolean;
begin
  if !p.active then return true; endif;
  if is_write then
    return key.row != p.row;
  endif;
  if key.row != above(p.row) | p.first then return true; endif;
  if key.kind = CONTEXT & !p.depends then return true; endif;
  return false;
end;

-- SCOREBOARD
function read_eligible(b : bank_t; r : request_t) : boolean;
begin
  if r.key.kind = BORDER then
    return b.border[r.slot].row = r.key.row & b.border[r.slot].count = BORDER_WORDS;
  else
    return b.context.valid & b.context.row = r.key.row
         & b.context.count = CONTEXT_WORDS & !b.context.consumed;
  endif;
end;

function write_eligible(b : bank_t; r : request_t) : boolean;
begin
  if r.key.kind = BORDER then
    return (b.border[r.slot].row = above(r.key.row) & b.border[r.slot].count = BORDER_WORDS)
         | (b.border[r.slot].row = r.key.row & b.border[r.slot].count < BORDER_WORDS);
  else
    return !b.context.valid | b.context.consumed
         | (b.context.row = r.key.row & b.context.count < CONTEXT_WORDS);
  endif;
end;

-- QUEUES
procedure push(var q : queue_t; r : request_t);
begin
  if q.count = OUTSTANDING then
    error "bank queue overflow";
  endif;
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : tag_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure allocate(var p : port_t; release : boolean; var tag : tag_t);
begin
  if p.used = OUTSTANDING then
    error "reorder table overflow";
  endif;
  tag := (p.head + p.used) % OUTSTANDING;
  p.table[tag].filled := false;
  p.table[tag].release := release;
  p.used := p.used + 1;
end;

-- DISPATCHER PROGRESS
procedure progress_pulse(source : index_t);
begin
  if last_valid & last_row % CORES = source then
    if last_progress = COLUMNS then
      error "progress pulse beyond the width of the picture";
    endif;
    last_progress := last_progress + 1;
  endif;
end;

-- RESET AND FLUSH
procedure set_slots(row : row_t);
begin
  for b : index_t do
    for s : slot_t do
      bank[b].border[s].row := above(row);
      bank[b].border[s].count := BORDER_WORDS;
    endfor;
    bank[b].context.valid := false;
    undefine bank[b].context.row;
    undefine bank[b].context.count;
    undefine bank[b].context.consumed;
  endfor;
end;

procedure core_reset();
begin
  for k : index_t do
    undefine bank[k].reads;
    undefine bank[k].writes;
    for q : index_t do
      bank[k].reads[q].count := 0;
      bank[k].writes[q].count := 0;
    endfor;

    undefine port[k];
    port[k].active := false;
    port[k].release_pending := false;
    port[k].head := 0;
    port[k].used := 0;
    port[k].writes := 0;

    undefine core[k];
    core[k].busy := false;

    assigned[k] := false;
  endfor;

  next_row := 0;
  first_pending := true;
  in_flight := 0;
  last_valid := false;
  undefine last_row;
  undefine last_progress;
  undefine last_done;

  for e : entry_t do
    buffer[e].full := false;
    undefine buffer[e].row;
  endfor;
  display_row := 0;

  undefine columns_done;
  undefine row_done;

  set_slots(0);
end;

function idle() : boolean;
begin
  if in_flight != 0 then return false; endif;
  for k : index_t do
    if port[k].active | port[k].release_pending | port[k].used != 0 | port[k].writes != 0 then
      return false;
    endif;
    for q : index_t do
      if bank[k].reads[q].count != 0 | bank[k].writes[q].count != 0 then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- RETURNS
-- The port hands filled entries to its core as soon as they reach the head.
procedure return_filled(k : index_t);
var key : key_t;
begin
  while port[k].used > 0 & port[k].table[port[k].head].filled do
    if !port[k].table[port[k].head].release then
      if !core[k].busy | core[k].returned >= core[k].issued then
        error "return with no read outstanding at the core";
      endif;
      key := read_key(core[k], core[k].returned);
      if port[k].table[port[k].head].data != key then
        error "read data returned out of request order";
      endif;
      core[k].returned := core[k].returned + 1;
    endif;

    undefine port[k].table[port[k].head];
    port[k].used := port[k].used - 1;
    if port[k].used = 0 then
      port[k].head := 0;
    else
      port[k].head := (port[k].head + 1) % OUTSTANDING;
    endif;
  end;
end;

-- DONE TOKENS
-- A core sends its done token as soon as its last write is accepted. While
-- the row's release waits, the port holds the token and the core stays busy
-- with the row, and the release takes the token on when it leaves.
function core_finished(k : index_t) : boolean;
begin
  return core[k].busy & core[k].written = WRITES & core[k].returned = read_total(core[k]);
end;

procedure send_done(k : index_t);
var r : row_t;
begin
  if !core_finished(k) then
    return;
  endif;
  r := core[k].row;
  if !port[k].active | port[k].row != r then
    error "done token for a row that is not active at the port";
  endif;
  if port[k].release_pending then
    if DONE_AFTER_RELEASE then
      return;
    endif;
    error "done token while the release for the row above still waits";
  endif;

  if FILTER_STALE_PROGRESS then
    for b : index_t do
      for i : tag_t do
        if i < bank[b].writes[k].count then
          bank[b].writes[k].entry[i].progress := false;
        endif;
      endfor;
    endfor;
  endif;

  if buffer[r % ENTRIES].full then
    error "done token for a reorder buffer entry that is full";
  endif;
  buffer[r % ENTRIES].full := true;
  buffer[r % ENTRIES].row := r;

  if last_valid & last_row = r then
    last_done := true;
  endif;
  assigned[k] := false;
  row_done[r] := true;

  port[k].active := false;
  undefine port[k].row;
  undefine port[k].depends;
  undefine port[k].first;
  undefine port[k].reads_border;

  undefine core[k];
  core[k].busy := false;
end;

startstate "reset"
  undefine bank;
  core_reset();
endstartstate;

-- DISPATCH
-- The slice parser offers row next_row with either depends flag. A row
-- that does not depend on the row above may still read its border (a new
-- slice), unless it is a first row.
ruleset depends : boolean; reads : boolean do
  rule "dispatch"
    !assigned[next_row % CORES]
    & in_flight < ENTRIES
    & (first_pending | !depends | last_done | last_progress >= RELEASE_COLUMNS)
    & (depends -> reads)
  ==>
  var k : index_t;
      r : row_t;
  begin
    k := next_row % CORES;
    r := next_row;

    if depends & !first_pending & !isundefined(columns_done[above(r)]) then
      if !row_done[above(r)] & columns_done[above(r)] < RELEASE_COLUMNS then
        error "dependent row handed out before the row above completed two columns";
      endif;
    endif;

    if port[k].active then
      error "start token for a port that has an active row";
    endif;
    if port[k].release_pending then
      error "release of the next row on top of one that still waits";
    endif;

    port[k].active := true;
    port[k].row := r;
    port[k].first := first_pending;
    port[k].depends := depends & !first_pending;
    port[k].release_pending := !depends & !first_pending;

    port[k].reads_border := reads & !first_pending;

    assigned[k] := true;
    in_flight := in_flight + 1;
    last_valid := true;
    last_row := r;
    last_progress := 0;
    last_done := false;
    first_pending := false;
    next_row := next(r);

    columns_done[r] := 0;
    row_done[r] := false;
  endrule;
endruleset;

-- CONTEXT RELEASE
-- The release takes a reorder entry like a read.
ruleset k : index_t do
  rule "port sends context release"
    port[k].release_pending & port[k].used < OUTSTANDING
  ==>
  var request : request_t;
  begin
    request.key.kind := RELEASE;
    request.key.row := above(port[k].row);
    request.key.column := 0;
    request.key.word := CONTEXT_WORDS - 1;
    request.slot := 0;
    request.progress := false;
    allocate(port[k], true, request.tag);
    push(bank[request.key.row % CORES].reads[k], request);
    port[k].release_pending := false;
    send_done(k);
  endrule;
endruleset;

-- START RELAY
ruleset k : index_t do
  rule "port relays start token"
    port[k].active & !core[k].busy
  ==>
  begin
    core[k].busy := true;
    core[k].row := port[k].row;
    core[k].first := port[k].first;
    core[k].depends := port[k].depends;
    core[k].reads_border := port[k].reads_border;
    core[k].issued := 0;
    core[k].returned := 0;
    core[k].written := 0;
  endrule;
endruleset;

-- CORE READS
-- The read ready stays low while the release waits.
ruleset k : index_t do
  rule "core sends read"
    core[k].busy & core[k].issued < read_total(core[k])
    & port[k].used < OUTSTANDING & !port[k].release_pending
  ==>
  var request : request_t;
  begin
    request.key := read_key(core[k], core[k].issued);
    if request_error(port[k], request.key, false) then
      error "port rejects a read that keeps the rules";
    endif;
    request.slot := border_slot(request.key.column);
    request.progress := false;
    allocate(port[k], false, request.tag);
    push(bank[request_bank(request.key)].reads[k], request);
    core[k].issued := core[k].issued + 1;
  endrule;
endruleset;

-- CORE WRITES
ruleset k : index_t do
  rule "core sends write"
    core[k].busy & core[k].written < WRITES
    & write_allowed(core[k], write_key(core[k], core[k].written))
    & port[k].writes < OUTSTANDING
  ==>
  var request : request_t;
  begin
    request.key := write_key(core[k], core[k].written);
    if request_error(port[k], request.key, true) then
      error "port rejects a write that keeps the rules";
    endif;
    request.slot := border_slot(request.key.column);
    request.tag := 0;
    request.progress := request.key.kind = BORDER & request.key.word = BORDER_WORDS - 1;
    port[k].writes := port[k].writes + 1;
    push(bank[request_bank(request.key)].writes[k], request);
    core[k].written := core[k].written + 1;
    send_done(k);
  endrule;
endruleset;

-- BANK READ GRANT
-- Any port's queue head may win, which stands for the round robin.
ruleset b : index_t; q : index_t do
  rule "bank grants read"
    bank[b].reads[q].count > 0 & read_eligible(bank[b], bank[b].reads[q].entry[0])
  ==>
  var request : request_t;
      data : key_t;
  begin
    request := bank[b].reads[q].entry[0];
    pop(bank[b].reads[q]);

    if request.key.kind = BORDER then
      if isundefined(bank[b].border_data[request.slot][request.key.word].row) then
        error "border read of an SRAM word never written";
      endif;
      data := bank[b].border_data[request.slot][request.key.word];
      if data != request.key then
        error "border read returns a word other than the one the row above wrote";
      endif;
    elsif request.key.kind = CONTEXT then
      if isundefined(bank[b].context_data[request.key.word].row) then
        error "context read of an SRAM word never written";
      endif;
      data := bank[b].context_data[request.key.word];
      if data != request.key then
        error "context read returns a word other than the one the row above wrote";
      endif;
      if request.key.word = CONTEXT_WORDS - 1 then
        bank[b].context.consumed := true;
      endif;
    else
      bank[b].context.consumed := true;
      undefine data;
    endif;

    if port[q].table[request.tag].release != (request.key.kind = RELEASE)
       | port[q].table[request.tag].filled then
      error "response for a reorder entry that does not wait for it";
    endif;
    port[q].table[request.tag].filled := true;
    if request.key.kind != RELEASE then
      port[q].table[request.tag].data := data;
    endif;
    return_filled(q);
    send_done(q);
  endrule;
endruleset;

-- BANK WRITE GRANT
ruleset b : index_t; q : index_t do
  rule "bank grants write"
    bank[b].writes[q].count > 0 & write_eligible(bank[b], bank[b].writes[q].entry[0])
  ==>
  var request : request_t;
      r : row_t;
      s : slot_t;
  begin
    request := bank[b].writes[q].entry[0];
    pop(bank[b].writes[q]);
    r := request.key.row;
    s := request.slot;

    if request.key.kind = BORDER then
      if bank[b].border[s].row != r then
        for p : index_t do
          for i : tag_t do
            if i < bank[b].reads[p].count then
              if bank[b].reads[p].entry[i].key.kind = BORDER
                 & bank[b].reads[p].entry[i].slot = s
                 & bank[b].reads[p].entry[i].key.row = above(r) then
                error "border overwritten while a read of the row above waits";
              endif;
            endif;
          endfor;
        endfor;
        bank[b].border[s].row := r;
        bank[b].border[s].count := 1;
      else
        bank[b].border[s].count := bank[b].border[s].count + 1;
      endif;
      bank[b].border_data[s][request.key.word] := request.key;

      if request.key.word = BORDER_WORDS - 1 then
        if isundefined(columns_done[r]) then
          error "column completed by a row that is not in flight";
        endif;
        columns_done[r] := columns_done[r] + 1;
      endif;
    else
      if !bank[b].context.valid | bank[b].context.consumed then
        bank[b].context.valid := true;
        bank[b].context.row := r;
        bank[b].context.count := 1;
        bank[b].context.consumed := false;
      else
        bank[b].context.count := bank[b].context.count + 1;
      endif;
      bank[b].context_data[request.key.word] := request.key;
    endif;

    if port[q].writes = 0 then
      error "write ack at a port with no write outstanding";
    endif;
    port[q].writes := port[q].writes - 1;
    if request.progress then
      progress_pulse(q);
    endif;
  endrule;
endruleset;

-- DISPLAY
rule "display token"
  buffer[display_row % ENTRIES].full
==>
begin
  if buffer[display_row % ENTRIES].row != display_row then
    error "display token out of row order";
  endif;
  buffer[display_row % ENTRIES].full := false;
  undefine buffer[display_row % ENTRIES].row;
  in_flight := in_flight - 1;
  display_row := next(display_row);
endrule;

-- FLUSH AND RESET
rule "flush"
  idle() & !first_pending
==>
begin
  set_slots(next_row);
  first_pending := true;
  last_valid := false;
  undefine last_row;
  undefine last_progress;
  undefine last_done;
endrule;

rule "core reset"
  ALLOW_RESET & !(idle() & next_row = 0 & first_pending)
==>
begin
  core_reset();
endrule;

-- PROPERTIES
invariant "in-flight count matches the reorder buffer and the ports"
  in_flight = (display_row <= next_row
               ? next_row - display_row
               : next_row + MODULUS - display_row)
  | (in_flight = ENTRIES & display_row = next_row);

invariant "a busy core has its row assigned"
  forall k : index_t do
    core[k].busy -> (assigned[k] & port[k].active)
  endforall;

liveness "every row handed out is displayed"
  in_flight = 0;

cover "reorder buffer full"
  in_flight = ENTRIES;

cover "two ports wait at one bank"
  exists b : index_t do
    bank[b].reads[0].count + bank[b].writes[0].count > 0
    & bank[b].reads[1].count + bank[b].writes[1].count > 0
  endexists;

cover "release waits for an incomplete context set"
  exists b : index_t do exists q : index_t do
    bank[b].reads[q].count > 0
    & bank[b].reads[q].entry[0].key.kind = RELEASE
    & !read_eligible(bank[b], bank[b].reads[q].entry[0])
  endexists endexists;

cover "row that does not depend waits for the row above in a slot"
  exists b : index_t do exists q : index_t do
    bank[b].writes[q].count > 0
    & bank[b].writes[q].entry[0].key.kind = BORDER
    & !write_eligible(bank[b], bank[b].writes[q].entry[0])
    & port[q].active & !port[q].depends & !port[q].first
    & port[q].row = bank[b].writes[q].entry[0].key.row
  endexists endexists;

cover "row displayed while its writes wait in a bank"
  exists b : index_t do exists q : index_t do
    bank[b].writes[q].count > 0 & !assigned[q]
  endexists endexists;

cover "row numbers wrapped with a dependent row"
  exists k : index_t do
    port[k].active & port[k].row = 0 & port[k].depends
  endexists;

cover "first row after a flush"
  exists k : index_t do
    port[k].active & port[k].first & port[k].row != 0
  endexists;

cover "done token held while the release waits"
  exists k : index_t do
    core_finished(k) & port[k].release_pending
  endexists;

cover "reorder table holds a response behind an empty head"
  exists k : index_t do
    port[k].used = 2 & !port[k].table[port[k].head].filled
    & port[k].table[(port[k].head + 1) % OUTSTANDING].filled
  endexists;
