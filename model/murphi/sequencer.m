const
  NREC: 3;
  BLEN: 8;                  -- cycles in a block: fetch at 0, write-back at 4
  FILTERLAT: 2;             -- most cycles from a dump to the loop filter's request
  EXTQ: 4;
  FILTERQ: 2;
  HOSTGAP: 4;
  HOSTMAX: 3;
  ARRIVALMAX: 2;
  REPORTLAT: 4;             -- cycles from a boundary report to the map change
  BROKEN: 0;                -- 1 write back a handed-over record, 2 no hold rule,
                            -- 3 loop filter never given the port

  -- ordering rules, each can be turned off to show its counterexample
  DROP_ON_NEW: true;        -- arrival header, activation or handoff word drops pending work
  FRESH_WAITS: true;        -- a reload waits for the first served block of a fresh record
  HAND_CLEARS_FRESH: true;  -- a handoff word clears the fresh flag
  WB_LIVE: true;            -- write-back only while rec_live is set

type
  rec_t: 0..NREC-1;
  cyc_t: 0..BLEN-1;
  state_t: enum { FREE, STAGED, LIVE };
  wkind_t: enum { W_ARRIVAL, W_HAND, W_FILTER, W_HOST, W_ACT };
  cmd_t: enum { C_NONE, C_RESERVE, C_ACT, C_HAND, C_FREE, C_RELOAD, C_REWRITE };
  field_t: enum { F_HEADER, F_RATE, F_STATE };

  write_t: record
    valid: boolean;
    kind: wkind_t;
    rec: rec_t;
    user: 0..1;             -- user generation of the record when sent
  end;

  job_t: record             -- loop filter work
    valid: boolean;
    rec: rec_t;
    user: 0..1;
    wait: 0..FILTERLAT;
  end;

  -- Each bank word class carries a flag that is set while it holds the newest
  -- value written for the record's current user.
  record_t: record
    state: state_t;         -- slot map
    top_live: boolean;
    live: boolean;          -- rec_live after the partition input register
    fresh: boolean;
    recent: boolean;
    ok: array[field_t] of boolean;
    user: 0..1;             -- toggles with every new user of the slot
    reload: boolean;
    rewrite: boolean;
    served: boolean;
    wb: boolean;
    wb_header: boolean;
    wb_ok: boolean;         -- the lane's state is still the newest
    left: boolean;          -- released or handed over in its last block
    leaving: 0..REPORTLAT;  -- report in flight to the allocator
  end;

var
  recs: array[rec_t] of record_t;
  topq: array[0..EXTQ-1] of write_t;
  top_wr: write_t;
  part_wr: write_t;
  extq: array[0..EXTQ-1] of write_t;
  filter: array[0..FILTERQ-1] of job_t;
  fetch_ok: boolean;        -- fetch buffer taken for record b + 1
  fetch: array[field_t] of boolean;
  cyc: cyc_t;
  block: rec_t;
  hostwait: 0..HOSTGAP;
  hostleft: 0..HOSTMAX;
  arrivalsleft: 0..ARRIVALMAX;

-- COMMON PROCEDURES

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_job(var j: job_t);
begin
  undefine j;
  j.valid := false;
end;

procedure move_write(var d: write_t; var s: write_t);
begin
  if s.valid then d := s; else clear_write(d); endif;
  clear_write(s);
end;

procedure push(var q: array[0..EXTQ-1] of write_t; kind: wkind_t; r: rec_t; u: 0..1);
var i: 0..EXTQ;
begin
  i := 0;
  while i < EXTQ & q[i].valid do i := i + 1; end;
  assert i < EXTQ "record-write queue overflow";
  q[i].valid := true;
  q[i].kind := kind;
  q[i].rec := r;
  q[i].user := u;
end;

procedure remove(var q: array[0..EXTQ-1] of write_t; k: 0..EXTQ-1);
begin
  for i: 0..EXTQ-2 do
    if i >= k then move_write(q[i], q[i+1]); endif;
  end;
  clear_write(q[EXTQ-1]);
end;

function field_of(kind: wkind_t): field_t;
begin
  switch kind
  case W_ARRIVAL, W_HOST: return F_HEADER;
  case W_FILTER: return F_RATE;
  else return F_STATE;
  endswitch;
end;

function in_flight(r: rec_t): boolean;
begin
  for i: 0..EXTQ-1 do
    if extq[i].valid & extq[i].rec = r then return true; endif;
  end;
  return false;
end;

-- TOP SIDE

-- a new value for a record word class, to arrive through the boundary
procedure send(kind: wkind_t; r: rec_t);
begin
  push(topq, kind, r, recs[r].user);
  if kind != W_ACT then recs[r].ok[field_of(kind)] := false; endif;
  if kind = W_HOST then recs[r].ok[F_RATE] := false; endif;
  if kind = W_ARRIVAL | kind = W_ACT | kind = W_HAND then
    recs[r].wb_ok := false;
  endif;
end;

procedure new_user(r: rec_t);
begin
  for f: field_t do recs[r].ok[f] := false; end;
  recs[r].user := 1 - recs[r].user;
  recs[r].wb_ok := false;
end;

procedure host(cmd: cmd_t; r: rec_t);
begin
  switch cmd
  case C_RESERVE:
    recs[r].state := STAGED;
    new_user(r);
    send(W_HOST, r);        -- header and rates
  case C_ACT:
    recs[r].state := LIVE;
    send(W_ACT, r);
  case C_HAND:
    recs[r].state := LIVE;
    send(W_HAND, r);
  case C_FREE:
    recs[r].state := FREE;
    new_user(r);
  case C_RELOAD:
    recs[r].reload := true;
  case C_REWRITE:
    recs[r].rewrite := true;
  else
  endswitch;
end;

-- PARTITION SIDE

procedure take_write(w: write_t);
begin
  recs[w.rec].recent := true;
  if w.kind = W_ARRIVAL | w.kind = W_ACT then recs[w.rec].fresh := true; endif;
  if w.kind = W_HAND & HAND_CLEARS_FRESH then recs[w.rec].fresh := false; endif;
  if DROP_ON_NEW & w.kind != W_HOST then
    recs[w.rec].reload := false;
    recs[w.rec].served := false;
    recs[w.rec].wb := false;
    recs[w.rec].wb_header := false;
    if recs[w.rec].rewrite then
      recs[w.rec].rewrite := false;
    endif;
  endif;
  if w.kind != W_ACT then push(extq, w.kind, w.rec, w.user); endif;
end;

procedure bank_write(kind: wkind_t; r: rec_t; u: 0..1);
var f: field_t;
begin
  f := field_of(kind);
  recs[r].ok[f] := u = recs[r].user;
  if kind = W_HOST then recs[r].ok[F_RATE] := u = recs[r].user; endif;
  if fetch_ok & r = (block + 1) % NREC then
    fetch[f] := false;
    if kind = W_HOST then fetch[F_RATE] := false; endif;
  endif;
end;

-- arrival header, handoff word, loop filter, host
procedure external();
var pick: 0..EXTQ;
    j: job_t;
begin
  pick := EXTQ;
  for i: 0..EXTQ-1 do
    if pick = EXTQ & extq[i].valid & extq[i].kind = W_ARRIVAL then pick := i; endif;
  end;
  for i: 0..EXTQ-1 do
    if pick = EXTQ & extq[i].valid & extq[i].kind = W_HAND then pick := i; endif;
  end;
  if pick = EXTQ & BROKEN != 3 & filter[0].valid & filter[0].wait = 0 then
    bank_write(W_FILTER, filter[0].rec, filter[0].user);
    for i: 0..FILTERQ-2 do
      if filter[i+1].valid then filter[i] := filter[i+1]; else clear_job(filter[i]); endif;
    end;
    clear_job(filter[FILTERQ-1]);
    return;
  endif;
  for i: 0..EXTQ-1 do
    if pick = EXTQ & extq[i].valid & extq[i].kind = W_HOST then pick := i; endif;
  end;
  if pick = EXTQ then return; endif;
  bank_write(extq[pick].kind, extq[pick].rec, extq[pick].user);
  remove(extq, pick);
end;

procedure dump(r: rec_t);
var i: 0..FILTERQ;
begin
  i := 0;
  while i < FILTERQ & filter[i].valid do i := i + 1; end;
  assert i < FILTERQ "loop filter queue overflow";
  filter[i].valid := true;
  filter[i].rec := r;
  filter[i].user := recs[r].user;
  filter[i].wait := FILTERLAT;
  recs[r].ok[F_RATE] := false;
end;

-- cycle 0: serve record b, fetch record b + 1
procedure block_start(lag: boolean; symbol: boolean);
var r: rec_t;
    n: rec_t;
begin
  r := block;
  recs[r].served := false;
  if recs[r].live & (BROKEN = 2 | !recs[r].recent) & lag & fetch_ok then
    assert recs[r].state != STAGED "staged record served";
    if recs[r].state = LIVE then
      assert fetch[F_HEADER] "served with a stale header";
      if !recs[r].fresh then
        assert fetch[F_STATE] "served with a stale state";
        assert fetch[F_RATE] "served with a stale loop filter rate";
      endif;
    endif;
    recs[r].served := true;
    recs[r].wb_ok := true;
    if recs[r].fresh | symbol then dump(r); endif;
    recs[r].fresh := false;
  endif;

  n := (block + 1) % NREC;
  for i: 0..FILTERQ-1 do
    if filter[i].valid then
      assert filter[i].rec != n | recs[n].state != LIVE "loop filter write after the next fetch";
    endif;
  end;
  fetch_ok := true;
  for f: field_t do fetch[f] := recs[n].ok[f]; end;
  recs[n].recent := in_flight(n);
end;

-- cycle 4: write-back of record b - 1
procedure write_back();
var r: rec_t;
begin
  r := (block + NREC - 1) % NREC;
  if recs[r].wb & !recs[r].live & WB_LIVE then recs[r].wb := false; endif;
  if recs[r].wb then
    assert !recs[r].left "released record written back";
    assert recs[r].state != STAGED "staged record written back";
    recs[r].ok[F_STATE] := recs[r].wb_ok;
    if recs[r].wb_header then recs[r].ok[F_HEADER] := recs[r].wb_ok; endif;
    recs[r].wb := false;
    recs[r].wb_header := false;
  endif;
end;

-- last cycle: apply the requests of record b
procedure block_end();
var r: rec_t;
begin
  r := block;
  recs[r].left := false;
  recs[r].wb := recs[r].served;
  recs[r].wb_header := false;
  if recs[r].rewrite & recs[r].live & recs[r].served then
    recs[r].wb_header := true;
    recs[r].rewrite := false;
    recs[r].ok[F_HEADER] := false;
  endif;
  if recs[r].reload & !(FRESH_WAITS & recs[r].fresh & recs[r].live) then
    if recs[r].live then
      recs[r].left := true;
      recs[r].leaving := REPORTLAT;
      if BROKEN != 1 then recs[r].wb := false; endif;
    endif;
    recs[r].reload := false;
  endif;
  recs[r].served := false;
end;

-- CYCLE

-- rec_live rises with the slot's first record write
function waiting(r: rec_t): boolean;
begin
  for i: 0..EXTQ-1 do
    if topq[i].valid & topq[i].rec = r then return true; endif;
  end;
  return false;
end;

procedure cycle(arrival: rec_t; arrive: boolean; cmd: cmd_t; r: rec_t; lag: boolean; symbol: boolean);
var w: write_t;
begin
  -- partition
  if part_wr.valid then take_write(part_wr); endif;
  for i: 0..FILTERQ-1 do
    if filter[i].valid & filter[i].wait > 0 then filter[i].wait := filter[i].wait - 1; endif;
  end;
  if cyc = 0 then block_start(lag, symbol);
  elsif cyc = BLEN / 2 then write_back();
  else external();
  endif;
  if cyc = BLEN - 1 then block_end(); endif;

  -- allocator
  for t: rec_t do
    if recs[t].leaving > 0 then
      recs[t].leaving := recs[t].leaving - 1;
      if recs[t].leaving = 0 & recs[t].state = LIVE then
        recs[t].state := FREE;
        new_user(t);
      endif;
    endif;
  end;
  if arrive then
    recs[arrival].state := LIVE;
    new_user(arrival);
    send(W_ARRIVAL, arrival);
    arrivalsleft := arrivalsleft - 1;
  endif;
  host(cmd, r);
  if cmd != C_NONE then
    hostwait := HOSTGAP;
    hostleft := hostleft - 1;
  elsif hostwait > 0 then
    hostwait := hostwait - 1;
  endif;

  -- edge
  move_write(part_wr, top_wr);
  move_write(w, topq[0]);
  remove(topq, 0);
  move_write(top_wr, w);
  for t: rec_t do
    recs[t].live := recs[t].top_live;
    recs[t].top_live := recs[t].state = LIVE & !waiting(t);
  end;
  if cyc = BLEN - 1 then
    cyc := 0;
    block := (block + 1) % NREC;
  else
    cyc := cyc + 1;
  endif;
end;

function cmd_ok(cmd: cmd_t; r: rec_t): boolean;
begin
  if cmd = C_NONE then return r = 0; endif;
  if hostwait > 0 | hostleft = 0 then return false; endif;
  switch cmd
  case C_RESERVE: return recs[r].state = FREE & recs[r].leaving = 0;
  case C_ACT, C_HAND: return recs[r].state = STAGED;
  case C_FREE: return recs[r].state != FREE;
  case C_RELOAD, C_REWRITE: return recs[r].state = LIVE;
  endswitch;
  return false;
end;

ruleset arrive: boolean; arrival: rec_t; cmd: cmd_t; r: rec_t; lag: boolean; symbol: boolean do
  rule "cycle"
    cmd_ok(cmd, r)
    & (arrive -> (arrivalsleft > 0 & recs[arrival].state = FREE & recs[arrival].leaving = 0
                  & !(cmd = C_RESERVE & r = arrival)))
    & (!arrive -> arrival = 0)
    & (cyc != 0 -> (lag & !symbol))
  ==>
  begin
    cycle(arrival, arrive, cmd, r, lag, symbol);
  end;
end;

startstate
begin
  for t: rec_t do
    recs[t].state := FREE;
    recs[t].top_live := false;
    recs[t].live := false;
    recs[t].fresh := false;
    recs[t].recent := false;
    for f: field_t do recs[t].ok[f] := false; end;
    recs[t].user := 0;
    recs[t].reload := false;
    recs[t].rewrite := false;
    recs[t].served := false;
    recs[t].wb := false;
    recs[t].wb_header := false;
    recs[t].wb_ok := false;
    recs[t].left := false;
    recs[t].leaving := 0;
  end;
  for i: 0..EXTQ-1 do clear_write(topq[i]); clear_write(extq[i]); end;
  for i: 0..FILTERQ-1 do clear_job(filter[i]); end;
  clear_write(top_wr);
  clear_write(part_wr);
  fetch_ok := false;
  for f: field_t do fetch[f] := false; end;
  cyc := 0;
  block := 0;
  hostwait := 0;
  hostleft := HOSTMAX;
  arrivalsleft := ARRIVALMAX;
end;

-- PROPERTIES

invariant "staged record has no pending write-back"
  forall t: rec_t do recs[t].state = STAGED -> !recs[t].wb | !recs[t].wb_ok end;
