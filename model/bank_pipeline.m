const
  WIDTH: 2;
  SPLIT: 1;
  SRAMS: 2;
  QUEUE_DEPTH: 2;
  MERGE_DEPTH: 2;
  SPLIT_WORDS: 4;
  ENTRIES: 2 * SPLIT_WORDS + 1;
  READS: 3;
  FORCE_AFTER: 4;

  -- a forced read never takes the write cycle of a read-modify-write
  FORCE_SKIPS_RMW: true;

  -- a read-modify-write replaces the half's own bits of the word it read
  RMW_REPLACE: true;

  -- an SRAM's clock gate opens from the same cycle's port use, not from the
  -- queue head one cycle before
  DIRECT_GATE: true;

  -- a clock gate is shut in every cycle in which its SRAM is idle
  GATE_CLOSES: true;

  -- Rumur explores no further from a state that fails an invariant, so the
  -- run that shows what a lost access does to the data turns this check off
  CHECK_GATES: true;

  ROWS: SPLIT_WORDS + 2;

  -- bit tags: bit b of row r is tagged FIRST_BIT + r * WIDTH + b
  ZERO: 0;
  STALE: 1;
  MIXED: 2;
  FIRST_BIT: 3;

type
  bit_t: 0..WIDTH - 1;
  row_t: 0..ROWS - 1;
  sram_t: 0..SRAMS - 1;
  tag_t: 0..FIRST_BIT + ROWS * WIDTH - 1;
  data_t: array [bit_t] of tag_t;
  id_t: 0..ENTRIES - 1;
  merge_index_t: 0..MERGE_DEPTH - 1;

  kind_t: enum { HEAD, TAIL, FLUSH };

  merge_t: record
    used: boolean;
    row: row_t;
    side: kind_t;
    data: data_t;
  end;

  port_t: record
    row: row_t;
    data: data_t;
  end;

  use_t: enum { IDLE, STORE, WRITE, RMW_READ, RMW_WRITE, ACK };

var
  sent: array [id_t] of boolean;
  taken: array [id_t] of boolean;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of id_t;
  input_valid: boolean;
  input: id_t;

  depth: 1..MERGE_DEPTH;
  merge: array [merge_index_t] of merge_t;
  walking: boolean;
  acked: boolean;

  rmw_due: boolean;
  rmw_row: row_t;
  rmw_side: kind_t;
  rmw_half: data_t;

  sram: array [row_t] of data_t;
  dout: array [sram_t] of port_t;

  gate: array [sram_t] of boolean;
  predicted_sram: 0..SRAMS;
  shut_access: boolean;

  reads_done: 0..READS;
  read_pending: boolean;
  read_wait: 0..FORCE_AFTER + 2;
  read_row: row_t;
  read_data: data_t;

  read_split_rmw: boolean;

-- this bank's share of one TB: both halves of each written row, then the
-- flush, which the crossbar delivers behind every word
function entry_kind(i: id_t): kind_t;
begin
  if i = ENTRIES - 1 then
    return FLUSH;
  elsif i % 2 = 0 then
    return HEAD;
  endif;
  return TAIL;
end;

function entry_row(i: id_t): row_t;
begin
  return i / 2;
end;

-- the read-out reads the two rows of a completed TB, one in each SRAM
function read_target(i: 0..READS - 1): row_t;
begin
  return ROWS - 2 + i % 2;
end;

function written_row(r: row_t): boolean;
begin
  return r < ROWS - 2;
end;

-- data

function sram_of(r: row_t): sram_t;
begin
  return r % SRAMS;
end;

function own_bit(side: kind_t; b: bit_t): boolean;
begin
  return (side = HEAD & b >= SPLIT) | (side = TAIL & b < SPLIT);
end;

function word_data(r: row_t): data_t;
var d: data_t;
begin
  for b: bit_t do
    d[b] := FIRST_BIT + r * WIDTH + b;
  endfor;
  return d;
end;

function half_data(r: row_t; side: kind_t): data_t;
var d: data_t;
begin
  d := word_data(r);
  for b: bit_t do
    if !own_bit(side, b) then
      d[b] := ZERO;
    endif;
  endfor;
  return d;
end;

function stale_data(): data_t;
var d: data_t;
begin
  for b: bit_t do
    d[b] := STALE;
  endfor;
  return d;
end;

function holds_word(d: data_t; r: row_t): boolean;
begin
  return forall b: bit_t do d[b] = FIRST_BIT + r * WIDTH + b endforall;
end;

function holds_half(d: data_t; r: row_t; side: kind_t): boolean;
begin
  return forall b: bit_t do
    own_bit(side, b) ? d[b] = FIRST_BIT + r * WIDTH + b : d[b] = ZERO
  endforall;
end;

function or_data(a: data_t; b: data_t): data_t;
var d: data_t;
begin
  for i: bit_t do
    if a[i] = ZERO | a[i] = b[i] then
      d[i] := b[i];
    elsif b[i] = ZERO then
      d[i] := a[i];
    else
      d[i] := MIXED;
    endif;
  endfor;
  return d;
end;

function rmw_data(old: data_t; side: kind_t; half: data_t): data_t;
var d: data_t;
begin
  if !RMW_REPLACE then
    return or_data(old, half);
  endif;
  d := old;
  for b: bit_t do
    if own_bit(side, b) then
      d[b] := half[b];
    endif;
  endfor;
  return d;
end;

-- queue

-- every word sent and not yet taken sits exactly once in the input register or the queue
function queue_consistent(): boolean;
var held: array [id_t] of boolean;
begin
  for i: id_t do
    held[i] := false;
  endfor;
  if input_valid then
    held[input] := true;
  endif;
  for j: 0..QUEUE_DEPTH - 1 do
    if j < queue_count then
      if held[queue[j]] then
        return false;
      endif;
      held[queue[j]] := true;
    endif;
  endfor;
  for i: id_t do
    if held[i] != (sent[i] & !taken[i]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- merge table

function match_index(r: row_t): 0..MERGE_DEPTH;
begin
  for i: merge_index_t do
    if merge[i].used & merge[i].row = r then
      return i;
    endif;
  endfor;
  return MERGE_DEPTH;
end;

function free_index(): 0..MERGE_DEPTH;
begin
  for i: merge_index_t do
    if i < depth & !merge[i].used then
      return i;
    endif;
  endfor;
  return MERGE_DEPTH;
end;

function used_index(): 0..MERGE_DEPTH;
begin
  for i: merge_index_t do
    if merge[i].used then
      return i;
    endif;
  endfor;
  return MERGE_DEPTH;
end;

procedure free_entry(i: merge_index_t);
begin
  undefine merge[i];
  merge[i].used := false;
end;

-- write side

function walk_due(): boolean;
begin
  return walking | (input_valid & entry_kind(input) = FLUSH);
end;

-- what the write side would do this cycle
function write_use(): use_t;
var i: id_t;
begin
  if rmw_due then
    return RMW_WRITE;
  endif;
  if walking then
    if used_index() < MERGE_DEPTH then
      return RMW_READ;
    endif;
    return ACK;
  endif;
  if !input_valid then
    return IDLE;
  endif;

  i := input;
  switch entry_kind(i)
  case HEAD, TAIL:
    if match_index(entry_row(i)) < MERGE_DEPTH then
      return WRITE;
    elsif free_index() < MERGE_DEPTH then
      return STORE;
    endif;
    return RMW_READ;
  else
    if used_index() < MERGE_DEPTH then
      return RMW_READ;
    endif;
    return ACK;
  endswitch;
end;

-- the SRAM that the write side uses, or SRAMS for none
function write_sram(use: use_t): 0..SRAMS;
begin
  switch use
  case RMW_WRITE:
    return sram_of(rmw_row);
  case WRITE:
    return sram_of(entry_row(input));
  case RMW_READ:
    if walk_due() then
      return sram_of(merge[used_index()].row);
    endif;
    return sram_of(entry_row(input));
  else
    return SRAMS;
  endswitch;
end;

procedure rmw_read(r: row_t; side: kind_t; half: data_t);
var s: sram_t;
begin
  s := sram_of(r);
  dout[s].row := r;
  if gate[s] then
    dout[s].data := sram[r];
  else
    dout[s].data := stale_data();
    shut_access := true;
  endif;
  rmw_due := true;
  rmw_row := r;
  rmw_side := side;
  rmw_half := half;
end;

procedure walk_step();
var i: 0..MERGE_DEPTH;
begin
  i := used_index();
  if i < MERGE_DEPTH then
    rmw_read(merge[i].row, merge[i].side, merge[i].data);
    free_entry(i);
  else
    if acked then
      error "second acknowledgement of one flush";
    endif;
    walking := false;
    acked := true;
  endif;
end;

procedure take_input();
var i: id_t;
var r: row_t;
var m: 0..MERGE_DEPTH;
var f: 0..MERGE_DEPTH;
begin
  i := input;
  if taken[i] then
    error "queue entry taken twice";
  endif;
  input_valid := false;
  undefine input;
  taken[i] := true;

  r := entry_row(i);
  switch entry_kind(i)
  case HEAD, TAIL:
    m := match_index(r);
    f := free_index();
    if m < MERGE_DEPTH then
      if merge[m].side = entry_kind(i) then
        error "half meets a half of its own side";
      endif;
      if gate[sram_of(r)] then
        sram[r] := or_data(merge[m].data, half_data(r, entry_kind(i)));
      else
        shut_access := true;
      endif;
      free_entry(m);
    elsif f < MERGE_DEPTH then
      merge[f].used := true;
      merge[f].row := r;
      merge[f].side := entry_kind(i);
      merge[f].data := half_data(r, entry_kind(i));
    else
      rmw_read(r, entry_kind(i), half_data(r, entry_kind(i)));
    endif;
  case FLUSH:
    if walking | acked | exists j: id_t do j != i & !taken[j] endexists then
      error "flush ahead of a word or of another flush";
    endif;
    walking := true;
    walk_step();
  endswitch;
end;

procedure write_step();
var s: sram_t;
begin
  if rmw_due then
    s := sram_of(rmw_row);
    if gate[s] then
      sram[rmw_row] := rmw_data(dout[s].data, rmw_side, rmw_half);
    else
      shut_access := true;
    endif;
    rmw_due := false;
    undefine rmw_row;
    undefine rmw_side;
    undefine rmw_half;
  elsif walking then
    walk_step();
  elsif input_valid then
    take_input();
  endif;
end;

-- clock gates

-- the SRAM that entry i would use if the write side took it in this cycle, or
-- SRAMS for none
function entry_sram(i: id_t): 0..SRAMS;
var r: row_t;
begin
  if entry_kind(i) = FLUSH then
    if used_index() < MERGE_DEPTH then
      return sram_of(merge[used_index()].row);
    endif;
    return SRAMS;
  endif;
  r := entry_row(i);
  if match_index(r) = MERGE_DEPTH & free_index() < MERGE_DEPTH then
    return SRAMS;
  endif;
  return sram_of(r);
end;

-- queue and input register

procedure advance_input(arrive: 0..ENTRIES);
begin
  if !input_valid & queue_count > 0 then
    input := queue[0];
    input_valid := true;
    for i: 0..QUEUE_DEPTH - 1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;

  if arrive < ENTRIES then
    if !input_valid then
      input := arrive;
      input_valid := true;
    else
      queue[queue_count] := arrive;
      queue_count := queue_count + 1;
    endif;
    sent[arrive] := true;
  endif;
end;

procedure start_tb();
begin
  for i: id_t do
    sent[i] := false;
    taken[i] := false;
  endfor;
  queue_count := 0;
  undefine queue;
  input_valid := false;
  undefine input;
  for i: merge_index_t do
    free_entry(i);
  endfor;
  walking := false;
  acked := false;
  rmw_due := false;
  undefine rmw_row;
  undefine rmw_side;
  undefine rmw_half;
  for r: row_t do
    if written_row(r) then
      for b: bit_t do
        sram[r][b] := STALE;
      endfor;
    else
      sram[r] := word_data(r);
    endif;
  endfor;
  undefine dout;
  undefine gate;
  predicted_sram := SRAMS;
  shut_access := false;
  reads_done := 0;
  read_pending := false;
  undefine read_wait;
  undefine read_row;
  undefine read_data;
  read_split_rmw := false;
end;

-- the table is checked with one entry in use and with two
ruleset d: 1..MERGE_DEPTH do
  startstate "first TB"
  begin
    depth := d;
    start_tb();
  end;
end;

-- one bank cycle

-- arrive = ENTRIES: no word from the crossbar in this cycle
ruleset arrive: 0..ENTRIES; request: boolean do
  rule "bank cycle"
    (arrive < ENTRIES
     -> !sent[arrive] & queue_count < QUEUE_DEPTH
        & (entry_kind(arrive) = FLUSH -> forall j: id_t do j = arrive | sent[j] endforall))
    & (request -> !read_pending & reads_done < READS)
  ==>
  var use: use_t;
  var target: sram_t;
  var read_now: boolean;
  var hold: boolean;
  var before: 0..ENTRIES;
  var head_sram: 0..SRAMS;
  var held_sram: 0..SRAMS;
  begin
    undefine read_data;
    shut_access := false;
    if request then
      read_pending := true;
      read_wait := 0;
      read_row := read_target(reads_done);
    endif;

    -- read-out port
    use := write_use();
    read_now := false;
    hold := false;
    if read_pending then
      target := sram_of(read_row);
      if write_sram(use) != target then
        read_now := true;
      elsif read_wait >= FORCE_AFTER & (!FORCE_SKIPS_RMW | use != RMW_WRITE) then
        read_now := true;
        hold := true;
      else
        read_wait := read_wait + 1;
      endif;
    endif;

    if read_now & rmw_due & sram_of(rmw_row) = target then
      read_split_rmw := true;
    endif;

    -- clock gates
    for s: sram_t do
      if !GATE_CLOSES then
        gate[s] := true;
      elsif DIRECT_GATE then
        gate[s] := (!hold & write_sram(use) = s) | (read_now & target = s);
      else
        -- only the input entry's use is predicted, the rest is known from registers
        gate[s] := predicted_sram = s | (read_now & target = s)
                   | (!hold & (rmw_due | walking) & write_sram(use) = s);
      endif;
    endfor;

    -- the early enable looks up the next input entry in the table as it
    -- stands before this cycle's update, as a registered enable must
    if !DIRECT_GATE then
      before := input_valid ? input : ENTRIES;
      held_sram := input_valid ? entry_sram(input) : SRAMS;
      if queue_count > 0 then
        head_sram := entry_sram(queue[0]);
      elsif arrive < ENTRIES then
        head_sram := entry_sram(arrive);
      else
        head_sram := SRAMS;
      endif;
    endif;

    if !hold then
      write_step();
    endif;

    if read_now then
      dout[target].row := read_row;
      if gate[target] then
        dout[target].data := sram[read_row];
      else
        dout[target].data := stale_data();
        shut_access := true;
      endif;
      read_data := dout[target].data;
      read_pending := false;
      undefine read_wait;
      undefine read_row;
      reads_done := reads_done + 1;
    endif;

    -- the SRAM output matters only to a read-modify-write that waits for its write
    for s: sram_t do
      if !(rmw_due & sram_of(rmw_row) = s) then
        undefine dout[s];
      endif;
    endfor;

    advance_input(arrive);
    undefine gate;

    if !DIRECT_GATE then
      if !input_valid then
        predicted_sram := SRAMS;
      elsif input = before then
        predicted_sram := held_sram;
      else
        predicted_sram := head_sram;
      endif;
    endif;
  end;
end;

-- the next TB starts when the bank and the read-out are idle
rule "next TB"
  acked & !rmw_due
  & reads_done = READS & !read_pending
==>
begin
  start_tb();
end;

-- read-modify-write

invariant "no read between the two cycles of a read-modify-write"
  !read_split_rmw;

invariant "read-modify-write writes the word it read"
  rmw_due -> dout[sram_of(rmw_row)].row = rmw_row;

-- clock gates

invariant "no SRAM access in a cycle whose clock gate is shut"
  CHECK_GATES -> !shut_access;

-- read-out

invariant "read waits at most five cycles"
  read_pending -> read_wait <= FORCE_AFTER + 1;

invariant "read-out returns its word"
  !isundefined(read_data[0]) -> holds_word(read_data, read_target(reads_done - 1));

invariant "read-out words keep their bits"
  forall r: row_t do !written_row(r) -> holds_word(sram[r], r) endforall;

-- queue

invariant "no queue entry lost or taken twice"
  queue_consistent();

-- merge table and flush

invariant "merge entry holds one half of its own row"
  forall i: merge_index_t do
    merge[i].used
    -> (merge[i].side = HEAD | merge[i].side = TAIL)
       & holds_half(merge[i].data, merge[i].row, merge[i].side)
       & forall j: merge_index_t do
           j != i -> !(merge[j].used & merge[j].row = merge[i].row)
         endforall
  endforall;

invariant "no merge entry after the flush acknowledgement"
  acked -> forall i: merge_index_t do !merge[i].used endforall;

invariant "acknowledged TB holds exactly its bits"
  acked
  -> forall r: row_t do written_row(r) -> holds_word(sram[r], r) endforall;

-- coverage

function forced_over(use: use_t): boolean;
begin
  return read_pending & read_wait >= FORCE_AFTER & write_use() = use
         & write_sram(use) = sram_of(read_row);
end;

cover "read waits five cycles"
  read_pending & read_wait = FORCE_AFTER + 1;

cover "forced read holds a read-modify-write read"
  forced_over(RMW_READ) & !walk_due();

cover "forced read holds the flush walk"
  forced_over(RMW_READ) & walk_due();

cover "forced read holds a merge write"
  forced_over(WRITE);

cover "flush walk with two entries"
  walk_due() & !rmw_due & forall i: merge_index_t do merge[i].used endforall;
