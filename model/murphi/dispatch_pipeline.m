-- Issue cycle of the dispatcher, with its in-flight table, credits, slots, retire and drain

const
  NPART : 2;            -- partitions modelled, of 4
  CREDITS : 2;          -- quads a partition, 4 in the design
  RECORDS : 3;          -- quads a partition can hold, CREDITS plus one draining
  NPOS : 2;             -- tile positions, also rows of every pair; 64 and 256 in the design
  NTAGS : 3;            -- 64 in the design
  NPAIR : 4;
  BROADCAST_GAP : 4;
  READ_TO_WRITE : 8;    -- one-instruction program
  MAX_AGE : 16;         -- pixel 3 read at age 4, written 12 later if it waits one rotation
  STUCK_LIMIT : 8;      -- edges without progress while work waits; the longest legal wait is the broadcast gap

type
  part_t : 0..NPART-1;
  record_t : 0..RECORDS-1;
  pos_t : 0..NPOS-1;
  tag_t : 0..NTAGS-1;
  count_t : 0..NTAGS;
  pair_t : 0..NPAIR-1;
  pixel_t : 0..3;
  age_t : 0..MAX_AGE;
  row_count_t : 0..NPOS;
  late_t : 0..2;        -- long program waits one more rotation: 0 no pixel, 1 every pixel, 2 pixel 0 only

  -- one quad held by a partition, from issue to its last bank write
  quad_t : record
    busy : boolean;
    pos : pos_t;
    tag : tag_t;
    age : age_t;
    first_pair : pair_t;
    late : late_t;
    last : age_t;
  end;

  tag_state_t : enum { FREE, QUEUED, ISSUED, DONE };

  tag_entry_t : record
    state : tag_state_t;
    pos : pos_t;
    killed : boolean;
  end;

  packet_t : enum { NO_PACKET, STATE_WORD, TILE_RESOLVE, TILE_CLEAR };

var
  edge : pair_t;
  quads : array [part_t] of array [record_t] of quad_t;
  tags : array [tag_t] of tag_entry_t;
  head : tag_t;
  retire_ptr : tag_t;
  used : count_t;
  packet : packet_t;
  gap : 0..BROADCAST_GAP;
  long_program : boolean;
  resolving : boolean;
  read_row : row_count_t;
  clear_row : row_count_t;
  stuck : 0..STUCK_LIMIT;

  -- bookkeeping derived from the state above, kept to make each edge cheap
  pending : array [pair_t] of array [pos_t] of 0..NPART*RECORDS;
  can_take : array [part_t] of boolean;


function write_age(late : late_t; i : pixel_t) : age_t;
begin
  if late = 1 | (late = 2 & i = 0) then
    return 1 + i + READ_TO_WRITE + NPAIR;
  endif;
  return 1 + i + READ_TO_WRITE;
end;

-- the in-flight entry and its credit last until the top's done register loads, two edges before the last write
function in_flight(p : part_t; r : record_t) : boolean;
begin
  return quads[p][r].busy & quads[p][r].age + 1 < quads[p][r].last;
end;

procedure clear_quad(var q : quad_t);
begin
  q.busy := false;
  undefine q.pos;
  undefine q.tag;
  undefine q.age;
  undefine q.first_pair;
  undefine q.late;
  undefine q.last;
end;

procedure clear_tag(var t : tag_entry_t);
begin
  t.state := FREE;
  undefine t.pos;
  undefine t.killed;
end;

-- which partitions may take the head quad at the next edge, from the registered state
procedure update_choices();
var
  credits : 0..RECORDS;
  port_busy : boolean;
  held : boolean;
begin
  held := false;
  if tags[head].state = QUEUED & !tags[head].killed then
    for p : part_t do
      for r : record_t do
        if in_flight(p, r) & quads[p][r].pos = tags[head].pos then
          held := true;
        endif;
      endfor;
    endfor;
  endif;
  for p : part_t do
    credits := 0;
    port_busy := false;
    for r : record_t do
      if in_flight(p, r) then
        credits := credits + 1;
      endif;
      if quads[p][r].busy & quads[p][r].age < 3 then
        port_busy := true;
      endif;
    endfor;
    can_take[p] := tags[head].state = QUEUED & !tags[head].killed
      & gap = 0 & !resolving & !held
      & credits < CREDITS & !port_busy;
  endfor;
end;


startstate "after restart"
begin
  edge := 0;
  for p : part_t do
    for r : record_t do
      clear_quad(quads[p][r]);
    endfor;
  endfor;
  for t : tag_t do
    clear_tag(tags[t]);
  endfor;
  head := 0;
  retire_ptr := 0;
  used := 0;
  packet := NO_PACKET;
  gap := 0;
  long_program := false;
  resolving := false;
  undefine read_row;
  undefine clear_row;
  stuck := 0;
  for j : pair_t do
    for pos : pos_t do
      pending[j][pos] := 0;
    endfor;
  endfor;
  update_choices();
end;


-- One rising edge of clk
-- arrival: 0 nothing, 1+pos quad, NPOS+1 fully killed quad, then state word, resolve, clear
-- target: partition that takes the head quad
-- late: write wait of a long program, see late_t
-- stall: the resolve consumer holds rsv_ready low
ruleset arrival : 0..NPOS+4; target : part_t; late : late_t; stall : boolean do
rule "edge"
  (can_take[target] | (target = 0 & !exists p : part_t do can_take[p] endexists))
  & (late = 0 | (long_program & can_take[target]))
  & (!stall | resolving)
  & (arrival = 0 | (packet = NO_PACKET & (arrival > NPOS+1 | used < NTAGS)))
==>
var
  issue : boolean;
  killed_head : boolean;
  apply : boolean;
  retire : boolean;
  resolve_read : boolean;
  clear_write : boolean;
  pair : pair_t;
  age : age_t;
  free_record : record_t;
  found : boolean;
  tail : tag_t;
  moving : boolean;
begin
  -- decisions from the registered state
  issue := can_take[target];
  killed_head := tags[head].state = QUEUED & tags[head].killed;
  apply := packet != NO_PACKET & used = 0 & !resolving;
  retire := tags[retire_ptr].state = DONE;
  resolve_read := resolving & read_row < NPOS & !stall;
  clear_write := resolving & clear_row < read_row;

  -- a quad in a partition always finishes, so it counts as progress
  moving := issue | killed_head | apply | retire | resolve_read | clear_write | stall
    | exists p : part_t do exists r : record_t do quads[p][r].busy endexists endexists;
  if moving | (used = 0 & packet = NO_PACKET & !resolving) then
    stuck := 0;
  else
    assert stuck + 1 < STUCK_LIMIT "no progress while work waits";
    stuck := stuck + 1;
  endif;

  edge := (edge + 1) % NPAIR;

  -- bank reads of this edge, checked before the writes of the same edge
  for p : part_t do
    for r : record_t do
      if quads[p][r].busy then
        age := quads[p][r].age + 1;
        quads[p][r].age := age;
        if age >= 1 & age <= 4 then
          pair := (quads[p][r].first_pair + age - 1) % NPAIR;
          assert (p + edge) % NPAIR = pair "bank read outside the slot";
          assert pending[pair][quads[p][r].pos] = 1 "bank read of a row with an older write pending";
          assert !(resolving & clear_row <= quads[p][r].pos) "bank read of a row before its clear write";
        endif;
      endif;
    endfor;
  endfor;
  if resolve_read then
    for j : pair_t do
      assert pending[j][read_row] = 0 "resolve read of a row with a quad write pending";
    endfor;
  endif;

  -- bank writes, top's done register and the end of each quad
  for p : part_t do
    for r : record_t do
      if quads[p][r].busy then
        age := quads[p][r].age;
        for i : pixel_t do
          if age = write_age(quads[p][r].late, i) then
            pair := (quads[p][r].first_pair + i) % NPAIR;
            assert (p + edge) % NPAIR = pair "tile write outside the owner's slot";
            assert !(clear_write & clear_row = quads[p][r].pos) "tile write against a clear write";
            pending[pair][quads[p][r].pos] := pending[pair][quads[p][r].pos] - 1;
          endif;
        endfor;
        if age + 1 = quads[p][r].last then
          assert tags[quads[p][r].tag].state = ISSUED "done for a tag not issued";
          tags[quads[p][r].tag].state := DONE;
        endif;
        if age = quads[p][r].last then
          clear_quad(quads[p][r]);
        endif;
      endif;
    endfor;
  endfor;

  -- retire credit, in tag order
  if retire then
    for p : part_t do
      for r : record_t do
        assert !(quads[p][r].busy & quads[p][r].tag = retire_ptr) "retire credit before the last tile write";
      endfor;
    endfor;
    clear_tag(tags[retire_ptr]);
    retire_ptr := (retire_ptr + 1) % NTAGS;
    used := used - 1;
  endif;

  -- resolve or clear: one row of every pair read, cleared an edge or more later
  if resolve_read then
    read_row := read_row + 1;
  endif;
  if clear_write then
    clear_row := clear_row + 1;
    if clear_row = NPOS then
      resolving := false;
      undefine read_row;
      undefine clear_row;
    endif;
  endif;

  -- issue the head quad, or pass a fully killed one
  if gap > 0 then
    gap := gap - 1;
  endif;
  if killed_head then
    clear_tag(tags[head]);
    tags[head].state := DONE;
    head := (head + 1) % NTAGS;
  elsif issue then
    found := false;
    for r : record_t do
      if !found & !quads[target][r].busy then
        found := true;
        free_record := r;
      endif;
    endfor;
    assert found "no free quad record";
    quads[target][free_record].busy := true;
    quads[target][free_record].pos := tags[head].pos;
    quads[target][free_record].tag := head;
    quads[target][free_record].age := 0;
    quads[target][free_record].first_pair := (target + edge + 1) % NPAIR;
    quads[target][free_record].late := late;
    quads[target][free_record].last := 0;
    for i : pixel_t do
      pair := (target + edge + 1 + i) % NPAIR;
      pending[pair][tags[head].pos] := pending[pair][tags[head].pos] + 1;
      if write_age(late, i) > quads[target][free_record].last then
        quads[target][free_record].last := write_age(late, i);
      endif;
    endfor;
    tags[head].state := ISSUED;
    undefine tags[head].pos;
    undefine tags[head].killed;
    head := (head + 1) % NTAGS;
  endif;

  -- in-band packet waiting in the fragment port register
  if apply then
    assert !resolving "packet applied before the last clear write";
    for p : part_t do
      for r : record_t do
        assert !quads[p][r].busy "packet applied with a tile write pending";
      endfor;
    endfor;
    for t : tag_t do
      assert tags[t].state = FREE "packet applied before an earlier quad retired";
    endfor;
    if packet = STATE_WORD then
      long_program := !long_program;
      gap := BROADCAST_GAP;
    else
      resolving := true;
      clear_row := 0;
      if packet = TILE_RESOLVE then
        read_row := 0;
      else
        read_row := NPOS;
      endif;
    endif;
    packet := NO_PACKET;
  endif;

  -- fragment port
  tail := (retire_ptr + used) % NTAGS;
  if arrival >= 1 & arrival <= NPOS then
    tags[tail].state := QUEUED;
    tags[tail].pos := arrival - 1;
    tags[tail].killed := false;
    used := used + 1;
  elsif arrival = NPOS + 1 then
    tags[tail].state := QUEUED;
    tags[tail].killed := true;
    used := used + 1;
  elsif arrival = NPOS + 2 then
    packet := STATE_WORD;
  elsif arrival = NPOS + 3 then
    packet := TILE_RESOLVE;
  elsif arrival = NPOS + 4 then
    packet := TILE_CLEAR;
  endif;

  update_choices();
end;
endruleset;


invariant "one quad in flight a position"
  forall p : part_t do forall r : record_t do forall q : part_t do forall s : record_t do
    (in_flight(p, r) & in_flight(q, s) & (p != q | r != s))
    -> quads[p][r].pos != quads[q][s].pos
  endforall endforall endforall endforall;

