-- Tag, kill and credit protocol between the depth unit, the fragment source and the slice

const
  NTAGS : 4;            -- 64 tags and 64 credits in the design
  CLEAR_EDGES : 2;      -- 128 in the design
  QUIET_EDGES : 5;      -- edges R to R+4 drop kills and see frag_ready low
  SENDER_LAG : 4;       -- old traffic may still be sampled up to edge R+4
  KILL_HOLD : 4;        -- first new kill is driven in cycle R+4, sampled at R+5
  ROWS : 2;             -- resolve beats a tile, 256 in the design

type
  tag_t : 0..NTAGS-1;
  count_t : 0..NTAGS;
  lag_t : 0..SENDER_LAG;
  hold_t : 0..KILL_HOLD;
  row_t : 0..ROWS-1;

  -- stale is not seen by the design: it marks traffic of an epoch that a restart has ended
  message_t : record
    valid : boolean;
    tag : tag_t;
    stale : boolean;
  end;

  entry_t : record
    quad : boolean;
    kill : boolean;
    issued : boolean;
    done : boolean;
    stale : boolean;
  end;

  mode_t : enum { CLEARING, QUIET, RUNNING };

var
  -- wires, driven in the current cycle and sampled at the next edge
  driving : boolean;
  wire_frag : message_t;
  wire_kill : message_t;
  wire_rst_n : boolean;

  -- slice
  rst_q1 : boolean;
  rst_q2 : boolean;
  mode : mode_t;
  mode_count : 0..CLEAR_EDGES+QUIET_EDGES;
  frag_ready : boolean;
  retire_credit : boolean;
  retire_restart : boolean;
  rsv_restart : boolean;
  rsv_valid : boolean;
  rsv_row : row_t;
  resolving : boolean;
  resolve_row : row_t;
  credit_tag : tag_t;
  credit_stale : boolean;
  frag_port : message_t;
  kill_port : message_t;
  kill_table : array [tag_t] of entry_t;
  expect_tag : tag_t;
  head : tag_t;
  retire_ptr : tag_t;

  -- depth unit and fragment source
  up_free : count_t;
  up_alloc : tag_t;
  up_unsent : count_t;
  up_kill_owed : array [tag_t] of boolean;
  up_lag : lag_t;
  up_kill_hold : hold_t;

  -- resolve consumer
  expect_row : row_t;

  -- environment stops resetting, so that liveness is judged without a rescue by reset
  resets_over : boolean;


procedure clear_message(var m : message_t);
begin
  m.valid := false;
  undefine m.tag;
  m.stale := false;
end;

procedure clear_entry(var e : entry_t);
begin
  e.quad := false;
  e.kill := false;
  e.issued := false;
  e.done := false;
  e.stale := false;
end;

procedure reset_slice();
begin
  mode := CLEARING;
  mode_count := CLEAR_EDGES;
  frag_ready := false;
  retire_credit := false;
  retire_restart := false;
  rsv_restart := false;
  rsv_valid := false;
  undefine rsv_row;
  resolving := false;
  undefine resolve_row;
  undefine credit_tag;
  credit_stale := false;
  clear_message(frag_port);
  clear_message(kill_port);
  for t : tag_t do
    clear_entry(kill_table[t]);
  endfor;
  expect_tag := 0;
  head := 0;
  retire_ptr := 0;
end;

procedure reset_upstream();
begin
  up_free := NTAGS;
  up_alloc := 0;
  up_unsent := 0;
  for t : tag_t do
    up_kill_owed[t] := false;
  endfor;
end;

function outstanding() : count_t;
begin
  return NTAGS - up_free;
end;

function next_quad_tag() : tag_t;
begin
  return (up_alloc + NTAGS - up_unsent) % NTAGS;
end;

-- the fragment source may present its next quad if it is allocated or a credit can allocate it
function can_send_quad() : boolean;
begin
  return up_unsent > 0 | up_free > 0;
end;

function can_send_kill(t : tag_t) : boolean;
begin
  if up_kill_hold > 0 then
    return false;
  endif;
  return up_kill_owed[t] | (t = up_alloc & up_free > 0);
end;


startstate "power on"
begin
  driving := true;
  clear_message(wire_frag);
  clear_message(wire_kill);
  wire_rst_n := false;
  rst_q1 := true;
  rst_q2 := true;
  reset_slice();
  reset_upstream();
  up_lag := 0;
  up_kill_hold := 0;
  expect_row := 0;
  resets_over := false;
end;


-- Senders drive the wires of one cycle
-- quad_choice: 0 idle, 1 next quad, 2+t old quad of tag t
-- kill_choice: 0 idle, 1+t new kill of tag t, 1+NTAGS+t old kill of tag t
ruleset quad_choice : 0..NTAGS+1; kill_choice : 0..2*NTAGS; rst_n : boolean do
rule "drive"
  driving
  & (quad_choice = 0
     | (quad_choice = 1 & can_send_quad())
     | (quad_choice >= 2 & up_lag > 0))
  & (kill_choice = 0
     | (kill_choice <= NTAGS & can_send_kill(kill_choice - 1))
     | (kill_choice > NTAGS & up_lag > 0))
  & (rst_n | !resets_over)
==>
var
  t : tag_t;
begin
  -- fragment wire
  if quad_choice = 0 then
    clear_message(wire_frag);
  elsif quad_choice = 1 then
    if up_unsent = 0 then
      up_kill_owed[up_alloc] := true;
      up_alloc := (up_alloc + 1) % NTAGS;
      up_free := up_free - 1;
      up_unsent := 1;
    endif;
    wire_frag.valid := true;
    wire_frag.tag := next_quad_tag();
    wire_frag.stale := false;
  else
    wire_frag.valid := true;
    wire_frag.tag := quad_choice - 2;
    wire_frag.stale := true;
  endif;

  -- kill wire
  if kill_choice = 0 then
    clear_message(wire_kill);
  elsif kill_choice <= NTAGS then
    t := kill_choice - 1;
    -- a kill may come first and take the credit of its tag
    if !up_kill_owed[t] then
      up_alloc := (up_alloc + 1) % NTAGS;
      up_free := up_free - 1;
      up_unsent := up_unsent + 1;
    endif;
    wire_kill.valid := true;
    wire_kill.tag := t;
    wire_kill.stale := false;
    up_kill_owed[t] := false;
  else
    wire_kill.valid := true;
    wire_kill.tag := kill_choice - 1 - NTAGS;
    wire_kill.stale := true;
  endif;

  wire_rst_n := rst_n;
  driving := false;
end;
endruleset;

rule "resets stop"
  driving & !resets_over
==>
begin
  resets_over := true;
end;


-- One rising edge of clk
-- finish: tag whose partition completes at this edge, NTAGS for none
-- tile_command: a resolve is applied at this edge
-- rsv_ready: the consumer takes the beat at this edge
ruleset finish : 0..NTAGS; tile_command : boolean; rsv_ready : boolean do
rule "edge"
  !driving
  & (finish = NTAGS | (kill_table[finish].issued & !kill_table[finish].done))
  & (!tile_command | (!rst_q2 & mode = RUNNING & !resolving))
==>
var
  saw_credit : boolean;
  saw_restart : boolean;
  saw_rsv_restart : boolean;
  saw_ready : boolean;
  saw_beat : boolean;
  beat_row : row_t;
  accept_kill : boolean;
  seen_tag : tag_t;
  seen_stale : boolean;
  old_frag_port : message_t;
  old_kill_port : message_t;
  t : tag_t;
  oldest : tag_t;
begin
  -- outputs as the senders sample them
  saw_credit := retire_credit;
  saw_restart := retire_restart;
  saw_rsv_restart := rsv_restart;
  saw_ready := frag_ready;
  saw_beat := rsv_valid & rsv_ready;
  if saw_beat then
    beat_row := rsv_row;
  endif;
  if saw_credit then
    seen_tag := credit_tag;
    seen_stale := credit_stale;
  endif;
  accept_kill := !rst_q2 & mode = RUNNING;
  old_frag_port := frag_port;
  old_kill_port := kill_port;

  -- slice
  if rst_q2 then
    reset_slice();
  elsif mode = CLEARING then
    mode_count := mode_count - 1;
    if mode_count = 0 then
      retire_restart := true;
      rsv_restart := true;
      mode := QUIET;
      mode_count := QUIET_EDGES;
    endif;
  elsif mode = QUIET then
    retire_restart := false;
    rsv_restart := false;
    mode_count := mode_count - 1;
    if mode_count = 0 then
      mode := RUNNING;
      frag_ready := true;
    endif;
  else
    -- retire from the registered done bits
    retire_credit := false;
    undefine credit_tag;
    credit_stale := false;
    if kill_table[retire_ptr].done then
      retire_credit := true;
      credit_tag := retire_ptr;
      credit_stale := kill_table[retire_ptr].stale;
      clear_entry(kill_table[retire_ptr]);
      retire_ptr := (retire_ptr + 1) % NTAGS;
    endif;

    -- partition completion
    if finish < NTAGS then
      kill_table[finish].done := true;
    endif;

    -- issue in tag order once quad and kill have both arrived
    if kill_table[head].quad & kill_table[head].kill & !kill_table[head].issued then
      kill_table[head].issued := true;
      head := (head + 1) % NTAGS;
    endif;

    -- resolve output, one row a beat
    if saw_beat | !rsv_valid then
      if resolving then
        rsv_valid := true;
        rsv_row := resolve_row;
        if resolve_row = ROWS-1 then
          resolving := false;
          undefine resolve_row;
        else
          resolve_row := resolve_row + 1;
        endif;
      else
        rsv_valid := false;
        undefine rsv_row;
      endif;
    endif;
    if tile_command then
      resolving := true;
      resolve_row := 0;
    endif;

    -- port registers into the kill table
    if old_kill_port.valid then
      t := old_kill_port.tag;
      assert !old_kill_port.stale "old kill reached the kill table";
      assert !kill_table[t].stale "kill joined an entry of an old epoch";
      assert !kill_table[t].kill "second kill for a live tag";
      kill_table[t].kill := true;
    endif;
    if old_frag_port.valid then
      t := old_frag_port.tag;
      assert !old_frag_port.stale "old quad reached the queue";
      assert !kill_table[t].stale "quad joined an entry of an old epoch";
      assert t = expect_tag "quad out of tag order";
      assert !kill_table[t].quad "second quad for a live tag";
      kill_table[t].quad := true;
      expect_tag := (expect_tag + 1) % NTAGS;
    endif;
  endif;

  -- port registers sample the wires
  if !rst_q2 then
    if accept_kill & wire_kill.valid then
      kill_port := wire_kill;
    else
      clear_message(kill_port);
    endif;
    if saw_ready & wire_frag.valid then
      frag_port := wire_frag;
    else
      clear_message(frag_port);
    endif;
  endif;

  rst_q2 := rst_q1;
  rst_q1 := !wire_rst_n;

  -- depth unit and fragment source
  if up_lag > 0 then
    up_lag := up_lag - 1;
  endif;
  if up_kill_hold > 0 then
    up_kill_hold := up_kill_hold - 1;
  endif;
  if saw_ready & wire_frag.valid & !wire_frag.stale then
    up_unsent := up_unsent - 1;
  endif;
  if saw_restart then
    assert !saw_credit "credit in the restart cycle";
    reset_upstream();
    up_lag := SENDER_LAG;
    up_kill_hold := KILL_HOLD;
    -- whatever the slice still holds now belongs to the ended epoch
    if frag_port.valid then
      frag_port.stale := true;
    endif;
    if kill_port.valid then
      kill_port.stale := true;
    endif;
    for u : tag_t do
      if kill_table[u].quad | kill_table[u].kill then
        kill_table[u].stale := true;
      endif;
    endfor;
  elsif saw_credit then
    assert outstanding() > 0 "credit with no tag outstanding";
    oldest := (up_alloc + NTAGS - outstanding()) % NTAGS;
    assert !seen_stale "credit of an old epoch";
    assert seen_tag = oldest "credit out of tag order";
    assert up_unsent < outstanding() "credit for a quad not yet sent";
    assert !up_kill_owed[oldest] "credit for a tag whose kill is not yet sent";
    up_free := up_free + 1;
  endif;

  -- resolve consumer
  if saw_beat then
    assert beat_row = expect_row "resolve beat out of row order";
    expect_row := (expect_row + 1) % ROWS;
  endif;
  if saw_rsv_restart then
    expect_row := 0;
  endif;

  clear_message(wire_frag);
  clear_message(wire_kill);
  driving := true;
end;
endruleset;


invariant "credits within range"
  up_unsent <= outstanding();

invariant "restart is a single pulse"
  retire_restart -> (mode = QUIET & mode_count = QUIET_EDGES);

invariant "both restarts in one cycle"
  rsv_restart = retire_restart;

invariant "no credit outside running"
  retire_credit -> mode = RUNNING;

invariant "ready only when running"
  frag_ready -> mode = RUNNING;

liveness "every outstanding tag retires once resets stop"
  resets_over & up_free = NTAGS & mode = RUNNING;
