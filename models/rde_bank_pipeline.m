-- SIZES
const
  PORTS : 2;
  OUTSTANDING : 3;
  MODULUS : 4;              -- row numbers wrap here, a multiple of PORTS
  FIFO_DEPTH : 4;
  READ_PROGRAM : 8;         -- two context words, then two columns of three words
  WRITE_PROGRAM : 8;        -- two columns of three words, then two context words

  -- The busy 256x64 pair holds back writes as well as reads. Set false to
  -- see a double select of the pair.
  BUSY_STALLS_WRITES : true;

type
  port_t : 0..PORTS-1;
  source_t : 0..PORTS;      -- PORTS stands for no request this cycle
  row_t : 0..MODULUS-1;
  slot_t : 0..1;            -- slot parity selects the 256x128 pair
  word_t : 0..2;            -- border words 0, 15 and 14 in that order
  context_word_t : 0..1;
  beat_t : 0..1;
  depth_t : 0..OUTSTANDING;
  fifo_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  read_index_t : 0..READ_PROGRAM;
  write_index_t : 0..WRITE_PROGRAM;
  kind_t : enum { BORDER, CONTEXT, RELEASE };
  group_t : enum { PAIR0, PAIR1, SIDE, NONE };

  request_t : record
    port : port_t;
    kind : kind_t;
    row : row_t;
    slot : slot_t;
    word : word_t;
  end;

  stage_t : record
    valid : boolean;
    request : request_t;
    data : array [beat_t] of row_t;
  end;

  queue_t : record
    entry : array [0..OUTSTANDING-1] of request_t;
    count : depth_t;
  end;

  response_t : record
    request : request_t;
    data : array [beat_t] of row_t;
  end;

  program_t : record
    active : boolean;
    row : row_t;
    depends : boolean;
    first : boolean;
    read_issued : read_index_t;
    read_returned : read_index_t;
    reads_in_flight : depth_t;
    write_issued : write_index_t;
  end;

var
  -- bank input registers (E2)
  read_input : stage_t;
  write_input : stage_t;

  -- per-port queues
  read_queue : array [port_t] of queue_t;
  write_queue : array [port_t] of queue_t;
  read_pointer : port_t;
  write_pointer : port_t;

  -- scoreboard
  border_row : array [slot_t] of row_t;
  border_count : array [slot_t] of 0..3;
  context_valid : boolean;
  context_row : row_t;
  context_count : 0..2;
  context_consumed : boolean;

  -- read pipeline: grant (E3), SRAM output (E4), read register (E5)
  read_grant : stage_t;
  read_sram : stage_t;
  read_register : stage_t;

  -- write pipeline: grant (E3), second beat (E4)
  write_grant : stage_t;
  write_beat : stage_t;

  -- SRAM contents, one row number per 128-bit half
  pair_data : array [slot_t] of array [0..1] of array [beat_t] of row_t;
  side_data : array [slot_t] of array [beat_t] of row_t;
  context_data : array [context_word_t] of array [beat_t] of row_t;

  -- response FIFO
  fifo : array [fifo_index_t] of response_t;
  fifo_count : fifo_count_t;

  -- ports and their cores
  program : array [port_t] of program_t;
  writes_in_flight : array [port_t] of depth_t;   -- accepted and not granted
  next_start : row_t;
  first_pending : boolean;

-- REQUESTS
function group(r : request_t) : group_t;
begin
  if r.kind = RELEASE then return NONE; endif;
  if r.kind = CONTEXT | r.word = 1 then return SIDE; endif;
  if r.slot = 0 then return PAIR0; else return PAIR1; endif;
end;

function beats(r : request_t) : 1..2;
begin
  if group(r) = SIDE then return 2; else return 1; endif;
end;

function above(row : row_t) : row_t;
begin
  return (row + MODULUS - 1) % MODULUS;
end;

function read_total(p : program_t) : read_index_t;
begin
  if p.first then return 0; endif;
  if p.depends then return READ_PROGRAM; endif;
  return 1;
end;

function read_request(port : port_t; p : program_t; i : read_index_t) : request_t;
var r : request_t;
begin
  r.port := port;
  r.row := above(p.row);
  if !p.depends then
    r.kind := RELEASE;
    r.slot := 0;
    r.word := 1;
  elsif i < 2 then
    r.kind := CONTEXT;
    r.slot := 0;
    r.word := i;
  else
    r.kind := BORDER;
    r.slot := (i - 2) / 3;
    r.word := (i - 2) % 3;
  endif;
  return r;
end;

function write_request(port : port_t; p : program_t; i : write_index_t) : request_t;
var r : request_t;
begin
  r.port := port;
  r.row := p.row;
  if i < 6 then
    r.kind := BORDER;
    r.slot := i / 3;
    r.word := i % 3;
  else
    r.kind := CONTEXT;
    r.slot := 0;
    r.word := i - 6;
  endif;
  return r;
end;

-- A column's writes wait until its reads have returned.
function write_allowed(p : program_t) : boolean;
begin
  if !p.depends | p.write_issued >= 6 then return true; endif;
  return p.read_returned >= 2 + (p.write_issued / 3 + 1) * 3;
end;

-- SCOREBOARD
function read_eligible(r : request_t) : boolean;
begin
  if r.kind = BORDER then
    return border_row[r.slot] = r.row & border_count[r.slot] = 3;
  else
    return context_valid & context_row = r.row & context_count = 2 & !context_consumed;
  endif;
end;

function write_eligible(r : request_t) : boolean;
begin
  if r.kind = BORDER then
    return (border_row[r.slot] = above(r.row) & border_count[r.slot] = 3)
         | (border_row[r.slot] = r.row & border_count[r.slot] < 3);
  else
    return !context_valid | context_consumed | (context_row = r.row & context_count < 2);
  endif;
end;

-- The 256x64 pair is busy in the cycle before a second beat.
function side_busy() : boolean;
begin
  return (read_grant.valid & beats(read_grant.request) = 2)
       | (write_grant.valid & beats(write_grant.request) = 2);
end;

function reads_in_pipeline() : 0..3;
var n : 0..3;
begin
  n := 0;
  if read_grant.valid then n := n + 1; endif;
  if read_sram.valid then n := n + 1; endif;
  if read_register.valid then n := n + 1; endif;
  return n;
end;

-- The queue head, or the input register when the queue is empty.
function read_head(q : port_t) : stage_t;
var s : stage_t;
begin
  s.valid := false;
  if read_queue[q].count > 0 then
    s.valid := true;
    s.request := read_queue[q].entry[0];
  elsif read_input.valid & read_input.request.port = q then
    s := read_input;
  endif;
  return s;
end;

function write_head(q : port_t) : stage_t;
var s : stage_t;
begin
  s.valid := false;
  if write_queue[q].count > 0 then
    s.valid := true;
    s.request := write_queue[q].entry[0];
  elsif write_input.valid & write_input.request.port = q then
    s := write_input;
  endif;
  return s;
end;

function side_read_waiting() : boolean;
var head : stage_t;
begin
  for q : port_t do
    head := read_head(q);
    if head.valid then
      if group(head.request) = SIDE & read_eligible(head.request) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- SRAM ACCESS
procedure sram_read(var s : stage_t; beat : beat_t);
var r : request_t;
begin
  r := s.request;
  if r.kind = BORDER & r.word != 1 then
    s.data[beat] := pair_data[r.slot][r.word / 2][beat];
  elsif r.kind = BORDER then
    s.data[beat] := side_data[r.slot][beat];
  elsif r.kind = CONTEXT then
    s.data[beat] := context_data[r.word][beat];
  endif;
end;

procedure sram_write(r : request_t; beat : beat_t);
begin
  if r.kind = BORDER & r.word != 1 then
    -- a 256x128 pair takes the whole word in one beat
    pair_data[r.slot][r.word / 2][0] := r.row;
    pair_data[r.slot][r.word / 2][1] := r.row;
  elsif r.kind = BORDER then
    side_data[r.slot][beat] := r.row;
  else
    context_data[r.word][beat] := r.row;
  endif;
end;

procedure use_group(var used : array [group_t] of boolean; g : group_t);
begin
  if g != NONE then
    if used[g] then
      error "two accesses to one SRAM pair in a cycle";
    endif;
    used[g] := true;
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
  for i : 0..OUTSTANDING-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure empty(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

startstate "reset"
  undefine read_input;
  undefine write_input;
  read_input.valid := false;
  write_input.valid := false;

  for p : port_t do
    undefine read_queue[p];
    undefine write_queue[p];
    read_queue[p].count := 0;
    write_queue[p].count := 0;
  endfor;
  read_pointer := 0;
  write_pointer := 0;

  for s : slot_t do
    border_row[s] := MODULUS - 1;
    border_count[s] := 3;
  endfor;
  context_valid := false;
  undefine context_row;
  undefine context_count;
  undefine context_consumed;

  empty(read_grant);
  empty(read_sram);
  empty(read_register);
  empty(write_grant);
  empty(write_beat);

  undefine pair_data;
  undefine side_data;
  undefine context_data;

  undefine fifo;
  fifo_count := 0;

  for p : port_t do
    undefine program[p];
    program[p].active := false;
    writes_in_flight[p] := 0;
  endfor;
  next_start := 0;
  first_pending := true;
endstartstate;

-- ROW STARTS
-- Rows start in order, row r on port r mod 2. Row 0 is the first row after
-- reset and reads nothing.
ruleset p : port_t; depends : boolean do
  rule "row start"
    !program[p].active & next_start % PORTS = p
  ==>
  begin
    program[p].active := true;
    program[p].row := next_start;
    program[p].first := first_pending;
    program[p].depends := depends & !first_pending;
    program[p].read_issued := 0;
    program[p].read_returned := 0;
    program[p].reads_in_flight := 0;
    program[p].write_issued := 0;
    first_pending := false;
    next_start := (next_start + 1) % MODULUS;
  endrule;
endruleset;

-- CLOCK EDGE
-- One rule fires per rising edge. The ruleset picks which port's next read
-- and write reach the bank input registers, whether the crossbar takes the
-- FIFO head, and which of a read and a write wins one SRAM pair.
ruleset read_source : source_t; write_source : source_t;
        response_ready : boolean; write_wins : boolean do
  rule "clock"
    (read_source = PORTS
     | (program[read_source].active
        & program[read_source].read_issued < read_total(program[read_source])
        & program[read_source].reads_in_flight < OUTSTANDING))
    & (write_source = PORTS
       | (program[write_source].active
          & program[write_source].write_issued < WRITE_PROGRAM
          & write_allowed(program[write_source])
          & writes_in_flight[write_source] < OUTSTANDING))
  ==>
  var used : array [group_t] of boolean;
      read_pick : stage_t;
      write_pick : stage_t;
      head : stage_t;
      response : response_t;
      q : port_t;
      expected : request_t;
      new_read_input : stage_t;
      new_write_input : stage_t;
      read_from_input : boolean;
      write_from_input : boolean;
  begin
    -- GRANT SELECTION (E3), on the state before the edge
    empty(read_pick);
    empty(write_pick);

    if fifo_count + reads_in_pipeline() < FIFO_DEPTH then
      for i : port_t do
        q := (read_pointer + i) % PORTS;
        head := read_head(q);
        if !read_pick.valid & head.valid then
          if read_eligible(head.request)
             & !(group(head.request) = SIDE & side_busy()) then
            read_pick := head;
          endif;
        endif;
      endfor;
    endif;

    for i : port_t do
      q := (write_pointer + i) % PORTS;
      head := write_head(q);
      if !write_pick.valid & head.valid then
        if write_eligible(head.request)
           & !(BUSY_STALLS_WRITES & group(head.request) = SIDE & side_busy()) then
          write_pick := head;
        endif;
      endif;
    endfor;

    if read_pick.valid & write_pick.valid then
      if group(read_pick.request) = group(write_pick.request)
         & group(read_pick.request) != NONE then
        if write_wins then
          empty(read_pick);
        else
          empty(write_pick);
        endif;
      endif;
    endif;

    -- RESPONSE FIFO (E6 in, crossbar out)
    if response_ready & fifo_count > 0 then
      response := fifo[0];
      for i : fifo_index_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];

      q := response.request.port;
      expected := read_request(q, program[q], program[q].read_returned);
      if !program[q].active | program[q].read_returned >= program[q].read_issued
         | response.request != expected then
        error "response out of request order";
      endif;
      if response.request.kind != RELEASE then
        if isundefined(response.data[0]) | isundefined(response.data[1]) then
          error "read returns an SRAM word never written";
        endif;
        if response.data[0] != response.request.row | response.data[1] != response.request.row then
          error "read returns data of another row";
        endif;
      endif;
      program[q].read_returned := program[q].read_returned + 1;
      program[q].reads_in_flight := program[q].reads_in_flight - 1;
    endif;

    if read_register.valid then
      if fifo_count = FIFO_DEPTH then
        error "response FIFO overflow";
      endif;
      fifo[fifo_count].request := read_register.request;
      fifo[fifo_count].data := read_register.data;
      fifo_count := fifo_count + 1;
    endif;

    -- SRAM ACCESSES AT THIS EDGE
    for g : group_t do
      used[g] := false;
    endfor;

    -- second beats (E5)
    empty(read_register);
    if read_sram.valid then
      read_register := read_sram;
      if beats(read_sram.request) = 2 then
        use_group(used, SIDE);
        sram_read(read_register, 1);
      elsif read_sram.request.kind = BORDER then
        read_register.data[1] := read_register.data[0];
      endif;
    endif;
    if write_beat.valid then
      use_group(used, SIDE);
      sram_write(write_beat.request, 1);
    endif;

    -- first beats (E4)
    empty(read_sram);
    if read_grant.valid then
      read_sram := read_grant;
      use_group(used, group(read_grant.request));
      sram_read(read_sram, 0);
    endif;
    empty(write_beat);
    if write_grant.valid then
      use_group(used, group(write_grant.request));
      sram_write(write_grant.request, 0);
      if beats(write_grant.request) = 2 then
        write_beat := write_grant;
      endif;
    endif;

    -- GRANTS AND SCOREBOARD (E3)
    read_from_input := false;
    empty(read_grant);
    if read_pick.valid then
      q := read_pick.request.port;
      if read_queue[q].count > 0 then
        pop(read_queue[q]);
      else
        read_from_input := true;
      endif;
      read_grant.valid := true;
      read_grant.request := read_pick.request;
      if read_pick.request.kind = RELEASE
         | (read_pick.request.kind = CONTEXT & read_pick.request.word = 1) then
        context_consumed := true;
      endif;
      read_pointer := (q + 1) % PORTS;
    endif;

    write_from_input := false;
    empty(write_grant);
    if write_pick.valid then
      q := write_pick.request.port;
      if write_queue[q].count > 0 then
        pop(write_queue[q]);
      else
        write_from_input := true;
      endif;
      write_grant.valid := true;
      write_grant.request := write_pick.request;
      if write_pick.request.kind = BORDER then
        if border_row[write_pick.request.slot] != write_pick.request.row then
          border_row[write_pick.request.slot] := write_pick.request.row;
          border_count[write_pick.request.slot] := 1;
        else
          border_count[write_pick.request.slot] := border_count[write_pick.request.slot] + 1;
        endif;
      else
        if !context_valid | context_consumed then
          context_valid := true;
          context_row := write_pick.request.row;
          context_count := 1;
          context_consumed := false;
        else
          context_count := context_count + 1;
        endif;
      endif;
      writes_in_flight[q] := writes_in_flight[q] - 1;
      write_pointer := (q + 1) % PORTS;
    endif;

    -- INPUT REGISTERS (E2 to queue)
    if read_input.valid & !read_from_input then
      push(read_queue[read_input.request.port], read_input.request);
    endif;
    if write_input.valid & !write_from_input then
      push(write_queue[write_input.request.port], write_input.request);
    endif;

    empty(read_input);
    if read_source != PORTS then
      read_input.valid := true;
      read_input.request := read_request(read_source, program[read_source],
                                         program[read_source].read_issued);
      program[read_source].read_issued := program[read_source].read_issued + 1;
      program[read_source].reads_in_flight := program[read_source].reads_in_flight + 1;
    endif;

    empty(write_input);
    if write_source != PORTS then
      write_input.valid := true;
      write_input.request := write_request(write_source, program[write_source],
                                           program[write_source].write_issued);
      program[write_source].write_issued := program[write_source].write_issued + 1;
      writes_in_flight[write_source] := writes_in_flight[write_source] + 1;
    endif;

    -- ROW END
    -- The done token follows the last write's acceptance, not its grant.
    for p : port_t do
      if program[p].active & program[p].write_issued = WRITE_PROGRAM
         & program[p].read_returned = read_total(program[p]) then
        undefine program[p];
        program[p].active := false;
      endif;
    endfor;
  endrule;
endruleset;

-- PROPERTIES
invariant "response FIFO has room for every read in flight"
  fifo_count + reads_in_pipeline() <= FIFO_DEPTH;

liveness "rows keep finishing"
  !program[0].active;

cover "response FIFO full"
  fifo_count = FIFO_DEPTH;

cover "both ports wait in one read queue pair"
  read_queue[0].count > 0 & read_queue[1].count > 0;

cover "read and write granted in one cycle"
  read_grant.valid & write_grant.valid;

cover "eligible side read held back by the busy pair"
  side_busy() & side_read_waiting();

cover "release granted"
  read_grant.valid & read_grant.request.kind = RELEASE;

cover "three reads in the read pipeline"
  read_grant.valid & read_sram.valid & read_register.valid;

cover "row numbers wrapped"
  next_start = 1 & !first_pending & program[0].active & program[0].row = 0;
