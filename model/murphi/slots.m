const
  NSLOT: 3;                 -- slot 0 = lane 0 record 0, 1 = lane 0 record 1, 2 = lane 1 record 0
  NLANE: 2;
  NBLOCK: 3;                -- block positions in a frame
  BLEN: 4;                  -- cycles in a block
  NUSER: 6;                 -- an owner and a staged header per slot
  TOPQ: 4;
  PARTQ: 4;
  REPQ: 2;
  HOSTGAP: 4;               -- core cycles between two CMD writes, at least
  HOSTMAX: 3;               -- CMD writes in one run
  ARRIVALMAX: 2;            -- arrival claims in one run
  BROKEN: 0;                -- 1 no hold rule

  -- ordering rules, each can be turned off to show its counterexample
  DROP_ON_NEW: true;        -- arrival header, activation or handoff word drops pending work
  REPORT_GUARD: true;       -- the allocator takes a report only for a live slot with a request out
  LIVE_WITH_WRITE: true;    -- rec_live rises with the slot's first record write, not before
  FRESH_WAITS: true;        -- a reload waits for the first served block of a fresh record
  HAND_CLEARS_FRESH: true;  -- a handoff word clears the fresh flag
  WB_LIVE: true;            -- write-back only while rec_live is set

type
  slot_t: 0..NSLOT-1;
  lane_t: 0..NLANE-1;
  block_t: 0..NBLOCK-1;
  tag_t: 0..NUSER;          -- a user, 0 for none or a user that has left
  state_t: enum { FREE, STAGED, LIVE };
  wkind_t: enum { W_ARRIVAL, W_HAND3, W_HAND4, W_ACT };
  rkind_t: enum { R_LINK, R_NULL, R_REWRITE };
  cmd_t: enum { C_NONE, C_RESERVE, C_ACT, C_FREE, C_LINK, C_NULL, C_REWRITE };

  write_t: record           -- rec_wr beat
    valid: boolean;
    kind: wkind_t;
    slot: slot_t;
    user: tag_t;
  end;

  req_t: record             -- rec_req beat
    valid: boolean;
    kind: rkind_t;
    slot: slot_t;
    link: slot_t;
    user: tag_t;            -- user of the slot when the host asked
  end;

  rep_t: record             -- rec_rep beat
    valid: boolean;
    slot: slot_t;
    linked: boolean;
    link: slot_t;
    user: tag_t;            -- user of the handed words 3 and 4
  end;

  entry_t: record           -- slot map entry
    state: state_t;
    owner: tag_t;
    header: tag_t;          -- user of the header the host staged
    handed: boolean;
    asked: boolean;         -- a reload request is out
  end;

  rec_t: record             -- partition view of one record
    live: boolean;          -- rec_live after the input register
    fresh: boolean;
    recent: boolean;        -- record write since the fetch start
    w0: tag_t;              -- bank words 0, 3 and 4
    w3: tag_t;
    w4: tag_t;
    f_ok: boolean;          -- fetch buffer taken
    f0: tag_t;
    f3: tag_t;
    f4: tag_t;
    served: boolean;        -- served in its last block
    user: tag_t;            -- state owner after the block
    wb: boolean;            -- write-back owed
    wb0: tag_t;             -- header to write back, 0 for none
    reload: boolean;        -- pending reload request
    linked: boolean;
    link: slot_t;
  end;

  rewrite_t: record         -- one pending header rewrite per lane
    valid: boolean;
    slot: slot_t;
    user: tag_t;
  end;

var
  -- TOP
  map: array[slot_t] of entry_t;
  topq: array[0..TOPQ-1] of write_t;
  top_wr: write_t;          -- top boundary register
  top_req: req_t;
  top_live: array[slot_t] of boolean;
  top_rep: rep_t;           -- top input register
  hostwait: 0..HOSTGAP;
  hostleft: 0..HOSTMAX;
  arrivalsleft: 0..ARRIVALMAX;
  link_errors: boolean;

  -- PARTITION
  part_wr: write_t;         -- partition input register
  part_req: req_t;
  partq: array[0..PARTQ-1] of write_t;
  rec: array[slot_t] of rec_t;
  rewrite: array[lane_t] of rewrite_t;
  repq: array[0..REPQ-1] of rep_t;
  part_rep: rep_t;          -- partition output register
  cyc: 0..BLEN-1;
  block: block_t;

-- SLOT GEOMETRY

function lane_of(s: slot_t): lane_t;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function record_of(s: slot_t): block_t;
begin
  if s = 1 then return 1; endif;
  return 0;
end;

function has_slot(l: lane_t; b: block_t): boolean;
begin
  return (l = 0 & b <= 1) | (l = 1 & b = 0);
end;

function slot_at(l: lane_t; b: block_t): slot_t;
begin
  if l = 1 then return 2; endif;
  return b;
end;

function same(a: tag_t; b: tag_t): boolean;
begin
  return a != 0 & a = b;
end;

-- MESSAGE PROCEDURES

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_req(var r: req_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_rep(var r: rep_t);
begin
  undefine r;
  r.valid := false;
end;

procedure move_write(var d: write_t; var s: write_t);
begin
  if s.valid then d := s; else clear_write(d); endif;
  clear_write(s);
end;

procedure move_req(var d: req_t; var s: req_t);
begin
  if s.valid then d := s; else clear_req(d); endif;
  clear_req(s);
end;

procedure move_rep(var d: rep_t; var s: rep_t);
begin
  if s.valid then d := s; else clear_rep(d); endif;
  clear_rep(s);
end;

procedure push_top(kind: wkind_t; s: slot_t; u: tag_t);
var i: 0..TOPQ;
begin
  i := 0;
  while i < TOPQ & topq[i].valid do i := i + 1; end;
  assert i < TOPQ "top record-write queue overflow";
  topq[i].valid := true;
  topq[i].kind := kind;
  topq[i].slot := s;
  topq[i].user := u;
end;

procedure pop_top(var w: write_t);
begin
  move_write(w, topq[0]);
  for i: 0..TOPQ-2 do move_write(topq[i], topq[i+1]); end;
end;

procedure push_rep(var r: rep_t);
var i: 0..REPQ;
begin
  i := 0;
  while i < REPQ & repq[i].valid do i := i + 1; end;
  assert i < REPQ "report queue overflow";
  repq[i] := r;
end;

-- USERS

function fresh_user(): tag_t;
var used: array[tag_t] of boolean;
begin
  for u: tag_t do used[u] := false; end;
  for s: slot_t do
    if map[s].state != FREE then
      used[map[s].owner] := true;
      used[map[s].header] := true;
    endif;
  end;
  for u: tag_t do
    if u != 0 & !used[u] then return u; endif;
  end;
  error "no user id left";
  return 0;
end;

-- Users are renumbered in order of appearance in the map after every cycle, and a
-- user that holds no slot becomes 0, so equal states with other names merge.
procedure rename(var t: tag_t; var perm: array[tag_t] of tag_t);
begin
  if !isundefined(t) then t := perm[t]; endif;
end;

procedure canonical();
var perm: array[tag_t] of tag_t;
    next: tag_t;
begin
  for u: tag_t do perm[u] := 0; end;
  next := 1;
  for s: slot_t do
    if map[s].state != FREE then
      if map[s].owner != 0 & perm[map[s].owner] = 0 then
        perm[map[s].owner] := next;
        if next < NUSER then next := next + 1; endif;
      endif;
      if map[s].header != 0 & perm[map[s].header] = 0 then
        perm[map[s].header] := next;
        if next < NUSER then next := next + 1; endif;
      endif;
    endif;
  end;

  for s: slot_t do
    rename(map[s].owner, perm);
    rename(map[s].header, perm);
    rename(rec[s].w0, perm);
    rename(rec[s].w3, perm);
    rename(rec[s].w4, perm);
    rename(rec[s].f0, perm);
    rename(rec[s].f3, perm);
    rename(rec[s].f4, perm);
    rename(rec[s].user, perm);
    rename(rec[s].wb0, perm);
  end;
  for i: 0..TOPQ-1 do rename(topq[i].user, perm); end;
  for i: 0..PARTQ-1 do rename(partq[i].user, perm); end;
  for i: 0..REPQ-1 do rename(repq[i].user, perm); end;
  for l: lane_t do rename(rewrite[l].user, perm); end;
  rename(top_wr.user, perm);
  rename(part_wr.user, perm);
  rename(top_req.user, perm);
  rename(part_req.user, perm);
  rename(top_rep.user, perm);
  rename(part_rep.user, perm);
end;

-- ALLOCATOR

function first_free(avoid: slot_t; use_avoid: boolean): slot_t;
begin
  for s: slot_t do
    if map[s].state = FREE & !(use_avoid & s = avoid) then
      return s;
    endif;
  end;
  error "first_free with no free slot";
  return 0;
end;

function free_count(): 0..NSLOT;
var n: 0..NSLOT;
begin
  n := 0;
  for s: slot_t do
    if map[s].state = FREE then n := n + 1; endif;
  end;
  return n;
end;

procedure make_free(s: slot_t);
begin
  map[s].state := FREE;
  map[s].owner := 0;
  map[s].header := 0;
  map[s].handed := false;
  map[s].asked := false;
end;

procedure take_report(r: rep_t);
var u: tag_t;
begin
  if REPORT_GUARD then
    if map[r.slot].state != LIVE | !map[r.slot].asked then return; endif;
  endif;
  assert map[r.slot].state = LIVE "boundary report for a slot that is not live";
  assert map[r.slot].asked "boundary report with no request out";
  u := map[r.slot].owner;
  assert !r.linked | same(r.user, u) "handed words are not the user's";
  make_free(r.slot);
  if r.linked then
    if map[r.link].state = STAGED then
      map[r.link].state := LIVE;
      map[r.link].owner := u;
      map[r.link].handed := true;
      push_top(W_HAND3, r.link, r.user);
      push_top(W_HAND4, r.link, r.user);
    else
      link_errors := true;
    endif;
  endif;
end;

procedure allocate(arrival: boolean; cmd: cmd_t; s: slot_t; l: slot_t);
var a: slot_t;
    n: 0..NSLOT;
    u: tag_t;
begin
  -- claims see the map before this cycle's releases
  n := free_count();
  if arrival & n > 0 then
    a := first_free(0, false);
    u := fresh_user();
    map[a].state := LIVE;
    map[a].owner := u;
    map[a].header := 0;
    push_top(W_ARRIVAL, a, u);
  endif;
  if cmd = C_RESERVE & n > (arrival ? 1 : 0) then
    if arrival then a := first_free(a, true); else a := first_free(0, false); endif;
    map[a].state := STAGED;
    map[a].owner := 0;
    map[a].header := fresh_user();

    -- The host writes the staged words at once. Its writes are done before the
    -- activate or reload that uses them, because the host waits for each one.
    rec[a].w0 := map[a].header;
  endif;

  if top_rep.valid then take_report(top_rep); endif;

  switch cmd
  case C_ACT:
    if map[s].state = STAGED then
      map[s].state := LIVE;
      map[s].owner := map[s].header;
      push_top(W_ACT, s, map[s].owner);
    endif;
  case C_FREE:
    make_free(s);
  case C_LINK, C_NULL, C_REWRITE:
    if map[s].state = LIVE then
      top_req.valid := true;
      top_req.slot := s;
      top_req.link := l;
      top_req.user := map[s].owner;
      if cmd = C_LINK then top_req.kind := R_LINK;
      elsif cmd = C_NULL then top_req.kind := R_NULL;
      else top_req.kind := R_REWRITE;
      endif;
      if cmd != C_REWRITE then map[s].asked := true; endif;
    endif;
  else
  endswitch;
end;

-- PARTITION

procedure drop_requests(s: slot_t);
begin
  rec[s].served := false;
  rec[s].wb := false;
  undefine rec[s].user;
  undefine rec[s].wb0;
  rec[s].reload := false;
  undefine rec[s].linked;
  undefine rec[s].link;
  if rewrite[lane_of(s)].valid & rewrite[lane_of(s)].slot = s then
    undefine rewrite[lane_of(s)];
    rewrite[lane_of(s)].valid := false;
  endif;
end;

procedure take_write(w: write_t);
var i: 0..PARTQ;
begin
  -- A handoff word is written even if the slot was freed in flight, because the
  -- next user of the slot overwrites or ignores words 3 and 4.
  rec[w.slot].recent := true;
  if DROP_ON_NEW then drop_requests(w.slot); endif;
  if w.kind = W_ARRIVAL | w.kind = W_ACT then
    rec[w.slot].fresh := true;
  elsif HAND_CLEARS_FRESH then
    rec[w.slot].fresh := false;
  endif;
  if w.kind != W_ACT then
    i := 0;
    while i < PARTQ & partq[i].valid do i := i + 1; end;
    assert i < PARTQ "partition external queue overflow";
    partq[i] := w;
  endif;
end;

procedure take_request(r: req_t);
begin
  if r.kind = R_REWRITE then
    rewrite[lane_of(r.slot)].valid := true;
    rewrite[lane_of(r.slot)].slot := r.slot;
    rewrite[lane_of(r.slot)].user := r.user;
  else
    rec[r.slot].reload := true;
    rec[r.slot].linked := r.kind = R_LINK;
    if r.kind = R_LINK then rec[r.slot].link := r.link; else undefine rec[r.slot].link; endif;
  endif;
end;

-- arrival headers outrank handoff words, oldest first within a kind
procedure external_write();
var pick: 0..PARTQ;
    w: write_t;
begin
  pick := PARTQ;
  for i: 0..PARTQ-1 do
    if pick = PARTQ & partq[i].valid & partq[i].kind = W_ARRIVAL then pick := i; endif;
  end;
  if pick = PARTQ & partq[0].valid then pick := 0; endif;
  if pick = PARTQ then return; endif;

  w := partq[pick];
  if w.kind = W_ARRIVAL then rec[w.slot].w0 := w.user;
  elsif w.kind = W_HAND3 then rec[w.slot].w3 := w.user;
  else rec[w.slot].w4 := w.user;
  endif;
  for i: 0..PARTQ-2 do
    if i >= pick then move_write(partq[i], partq[i+1]); endif;
  end;
  clear_write(partq[PARTQ-1]);
end;

function queued(s: slot_t): boolean;
begin
  for i: 0..PARTQ-1 do
    if partq[i].valid & partq[i].slot = s then return true; endif;
  end;
  return false;
end;

-- block start: serve record b, fetch record b + 1
procedure block_start(lag: array[lane_t] of boolean);
var s: slot_t;
    u: tag_t;
    nb: block_t;
begin
  for l: lane_t do
    if has_slot(l, block) then
      s := slot_at(l, block);
      rec[s].served := false;
      undefine rec[s].user;
      if rec[s].live & (BROKEN = 1 | !rec[s].recent) & lag[l] & rec[s].f_ok then
        assert map[s].state != STAGED "staged record served";
        if map[s].state = LIVE then
          u := map[s].owner;
          if rec[s].fresh then
            assert !map[s].handed "handed record served as fresh";
            assert same(rec[s].f0, u) "fresh record served with a stale header";
          else
            assert same(rec[s].f0, u) | same(rec[s].f0, map[s].header)
              "record served with a stale header";
            assert same(rec[s].f3, u) & same(rec[s].f4, u)
              "record served with a stale state";
          endif;
        endif;
        rec[s].served := true;
        if rec[s].fresh then rec[s].user := rec[s].f0; else rec[s].user := rec[s].f3; endif;
        rec[s].fresh := false;
      endif;
      rec[s].f_ok := false;
      undefine rec[s].f0;
      undefine rec[s].f3;
      undefine rec[s].f4;
    endif;

    nb := (block + 1) % NBLOCK;
    if has_slot(l, nb) then
      s := slot_at(l, nb);
      rec[s].f_ok := true;
      rec[s].f0 := rec[s].w0;
      rec[s].f3 := rec[s].w3;
      rec[s].f4 := rec[s].w4;
      rec[s].recent := queued(s);
    endif;
  end;
end;

-- write-back of record b - 1, words 3, 4 and a rewritten 0
procedure write_back();
var s: slot_t;
    pb: block_t;
begin
  pb := (block + NBLOCK - 1) % NBLOCK;
  for l: lane_t do
    if has_slot(l, pb) then
      s := slot_at(l, pb);
      if rec[s].wb & (rec[s].live | !WB_LIVE) then
        rec[s].w3 := rec[s].user;
        rec[s].w4 := rec[s].user;
        if rec[s].wb0 != 0 then rec[s].w0 := rec[s].wb0; endif;
        rec[s].wb := false;
        undefine rec[s].wb0;
        rec[s].served := false;
        undefine rec[s].user;
      endif;
    endif;
  end;
end;

-- block end: apply the requests of record b, reports lane 0 first
procedure block_end();
var s: slot_t;
    r: rep_t;
begin
  for l: lane_t do
    if has_slot(l, block) then
      s := slot_at(l, block);
      rec[s].wb := rec[s].served;
      rec[s].wb0 := 0;
      -- A rewrite waits for a served block, because a held block writes nothing back.
      if rewrite[l].valid & rewrite[l].slot = s & rec[s].served then
        if rec[s].live then rec[s].wb0 := rewrite[l].user; endif;
        undefine rewrite[l];
        rewrite[l].valid := false;
      endif;
      if rec[s].reload & !(FRESH_WAITS & rec[s].fresh & rec[s].live) then
        if rec[s].live then
          clear_rep(r);
          r.valid := true;
          r.slot := s;
          r.linked := rec[s].linked;
          if r.linked then
            r.link := rec[s].link;
            if rec[s].served then r.user := rec[s].user; else r.user := rec[s].w3; endif;
          else
            r.user := 0;
          endif;
          push_rep(r);
          rec[s].wb := false;
        endif;
        rec[s].reload := false;
        undefine rec[s].linked;
        undefine rec[s].link;
      endif;
      if !rec[s].wb then
        rec[s].served := false;
        undefine rec[s].user;
        undefine rec[s].wb0;
      endif;
    endif;
  end;
end;

-- CYCLE

function waiting(s: slot_t): boolean;
begin
  for i: 0..TOPQ-1 do
    if topq[i].valid & topq[i].slot = s & topq[i].kind != W_HAND4 then return true; endif;
  end;
  return false;
end;

procedure cycle(arrival: boolean; cmd: cmd_t; s: slot_t; l: slot_t;
                lag: array[lane_t] of boolean);
var w: write_t;
    q: req_t;
begin
  -- partition, on the registers of the last edge
  if part_wr.valid then take_write(part_wr); endif;
  if part_req.valid then take_request(part_req); endif;
  if cyc % 4 != 0 then external_write(); endif;
  if cyc = 0 then block_start(lag); endif;
  if cyc = BLEN / 2 then write_back(); endif;
  if cyc = BLEN - 1 then block_end(); endif;

  -- top
  allocate(arrival, cmd, s, l);
  if cmd != C_NONE then
    hostwait := HOSTGAP;
    hostleft := hostleft - 1;
  elsif hostwait > 0 then
    hostwait := hostwait - 1;
  endif;
  if arrival then arrivalsleft := arrivalsleft - 1; endif;

  -- edge
  move_write(part_wr, top_wr);
  pop_top(w);
  move_write(top_wr, w);
  move_req(part_req, top_req);
  for t: slot_t do
    rec[t].live := top_live[t];
    top_live[t] := map[t].state = LIVE & !(LIVE_WITH_WRITE & waiting(t));
  end;
  move_rep(top_rep, part_rep);
  move_rep(part_rep, repq[0]);
  for i: 0..REPQ-2 do move_rep(repq[i], repq[i+1]); end;
  if cyc = BLEN - 1 then
    cyc := 0;
    block := (block + 1) % NBLOCK;
  else
    cyc := cyc + 1;
  endif;
  canonical();
end;

function cmd_ok(cmd: cmd_t; s: slot_t; l: slot_t): boolean;
begin
  if cmd = C_NONE then return true; endif;
  if hostwait > 0 | hostleft = 0 then return false; endif;
  switch cmd
  case C_RESERVE: return s = 0 & l = 0;
  case C_ACT: return l = 0 & map[s].state = STAGED;
  case C_FREE: return l = 0 & map[s].state != FREE;
  case C_NULL, C_REWRITE: return l = 0 & map[s].state = LIVE;
  case C_LINK: return map[s].state = LIVE & l != s;
  endswitch;
  return false;
end;

ruleset arrival: boolean; cmd: cmd_t; s: slot_t; l: slot_t;
        lag0: boolean; lag1: boolean do
  rule "cycle"
    cmd_ok(cmd, s, l) & (cyc != 0 -> (lag0 & lag1)) & (arrival -> arrivalsleft > 0)
  ==>
  var lag: array[lane_t] of boolean;
  begin
    lag[0] := lag0;
    lag[1] := lag1;
    cycle(arrival, cmd, s, l, lag);
  end;
end;

startstate
begin
  for s: slot_t do
    map[s].state := FREE;
    map[s].owner := 0;
    map[s].header := 0;
    map[s].handed := false;
    map[s].asked := false;
    top_live[s] := false;
    rec[s].live := false;
    rec[s].fresh := false;
    rec[s].recent := false;
    rec[s].w0 := 0;
    rec[s].w3 := 0;
    rec[s].w4 := 0;
    rec[s].f_ok := false;
    undefine rec[s].f0;
    undefine rec[s].f3;
    undefine rec[s].f4;
    rec[s].served := false;
    undefine rec[s].user;
    rec[s].wb := false;
    undefine rec[s].wb0;
    rec[s].reload := false;
    undefine rec[s].linked;
    undefine rec[s].link;
  end;
  for i: 0..TOPQ-1 do clear_write(topq[i]); end;
  for i: 0..PARTQ-1 do clear_write(partq[i]); end;
  for i: 0..REPQ-1 do clear_rep(repq[i]); end;
  for l: lane_t do undefine rewrite[l]; rewrite[l].valid := false; end;
  clear_write(top_wr);
  clear_write(part_wr);
  clear_req(top_req);
  clear_req(part_req);
  clear_rep(top_rep);
  clear_rep(part_rep);
  hostwait := 0;
  hostleft := HOSTMAX;
  arrivalsleft := ARRIVALMAX;
  link_errors := false;
  cyc := 0;
  block := 0;
end;

-- PROPERTIES

invariant "one slot per user"
  forall s: slot_t do forall t: slot_t do
    (s != t & map[s].state = LIVE & map[t].state = LIVE) -> map[s].owner != map[t].owner
  end end;

invariant "live slot has a user"
  forall s: slot_t do map[s].state = LIVE -> map[s].owner != 0 end;
