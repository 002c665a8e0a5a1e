-- Link protocol between two dies over two links.
-- Die 0 sends vectors and die 1 releases them. Both dies run the whole link
-- state machine and the restart handshake, and each keeps the state that
-- this direction of traffic uses. Port x belongs to die x / 2 and link
-- x % 2.
-- Names ending in _G are ghost state, read only by the checks.
-- Idle flits are counted alike by sender and receiver, so the counts here
-- step only on vector flits, and a damaged flit keeps its kind as a ghost.

const
  NLINK: 2;
  NPORT: 4;
  SEQN: 4;
  WIN: 2;
  GN: 16;
  START_G: 1;
  START_TRACE: false;
  OCN: 2;
  CNT: 4;
  RXD: 2;
  TXD: 2;
  CHD: 2;
  WD: 3;
  GSN: 3;
  MAXF: 2;
  FAULTS: 2;
  PROGRESS: true;
  CORE_FAULTS: true;
  LANE_FAULTS: true;
  CORE_MAX: 2;
  LANE_MAX: 2;
  VECTORS: 5;
  TRAFFIC: true;

  -- rules of the specification that the model found wrong: true selects
  -- the corrected rule, false the rule as first written
  FIX_OPEN_LEAVE: true;
  FIX_TAKE_HEARD: true;
  FIX_REPORT_VALID: true;
  FIX_LEAVE_DRAIN: true;
  FIX_TX_SLOTS: true;
  FIX_ADOPT: true;
  FIX_TIMER_ONE: true;
  FIX_SERIAL: true;
  FIX_ADOPT_PROPOSE: true;
  FIX_ADOPT_HEARD: true;
  FIX_PASS: true;

  -- a flit may be overtaken by later flits of its die on other links, but
  -- never by the sibling's answer to one of them
  SKEW_BOUND: true;

  -- when not 0, the most numbers that next() may make while a flit is on a
  -- link; serial order needs at most (GN - 2) / 2
  NEXT_LIMIT: 0;

  -- false drops the count of restarts, which otherwise fails first, so that
  -- the check of working links can be seen failing alone
  COUNT_RESTARTS: true;

  -- the fresh pair's number 1 is older than every other number, and next()
  -- runs over 2 to GN - 1
  PAIR_BOTTOM: true;

type
  die_t: 0..1;
  link_t: 0..NLINK-1;
  port_t: 0..NPORT-1;
  seq_t: 0..SEQN-1;
  g_t: 0..GN-1;
  cnt_t: 0..CNT-1;
  oc_t: 0..OCN-1;
  gs_t: 0..GSN-1;
  bit_t: 0..1;
  size_t: 1..MAXF;
  got_t: 0..MAXF;
  kind_t: enum { K_IDLE, K_TRAIN, K_START, K_DATA };
  ls_t: enum { S_TRAIN, S_SYNC, S_OPEN, S_READY };
  gst_t: enum { G_FREE, G_OUT, G_REL };

  -- size is the flit count in a start flit and the index in a data flit
  flit_t: record
    kind: kind_t;
    bad: boolean;
    seq: seq_t;
    size: size_t;
    fin: cnt_t;
    rel: seq_t;
    tg: g_t;
    tprop: boolean;
    tst: ls_t;
    vs_G: gs_t;
    lap_G: bit_t;
    att_G: bit_t;
    age_G: boolean;
    rank_G: 0..WD-1;
    wait_G: 0..WD;
    made_G: 0..7;
  end;

  vflit_t: record
    kind: kind_t;
    seq: seq_t;
    size: size_t;
    oc: oc_t;
    vs_G: gs_t;
    lap_G: bit_t;
  end;

  vec_t: record
    valid: boolean;
    seq: seq_t;
    size: size_t;
    got: got_t;
    err: boolean;
    vs_G: gs_t;
    lap_G: bit_t;
  end;

  ent_t: record
    full: boolean;
    err: boolean;
    vs_G: gs_t;
    lap_G: bit_t;
  end;

var
  -- restart state of each die
  g: array[die_t] of g_t;
  prop: array[die_t] of boolean;
  heard: array[die_t] of array[link_t] of boolean;

  -- link state of every port
  st: array[port_t] of ls_t;
  aligned: array[port_t] of boolean;
  osent: array[port_t] of 0..2;
  sibopen: array[port_t] of boolean;

  -- each port's flits keep their order on its own link only, since every
  -- link has its own receive clock and crossing; WD bounds the flits on all
  -- links together
  wire: array[port_t] of array[0..CHD-1] of flit_t;
  wn: array[port_t] of 0..CHD;

  -- rank_G of a flit is its place among its die's flits on the links in
  -- sending order, and wait_G the number of the sibling's oldest flits on
  -- the links that must arrive before it. ahead_G counts a die's oldest
  -- flits that a later flit of the same die has overtaken.
  ahead_G: array[die_t] of 0..WD;

  -- die 0: window, steering and transmit
  nseq: seq_t;
  peer: seq_t;
  dn: array[link_t] of vec_t;
  tx: array[link_t] of array[0..TXD-1] of vflit_t;
  ntx: array[link_t] of 0..TXD;
  slots: array[link_t] of 0..TXD;
  ocnt: array[link_t] of oc_t;
  sent: array[link_t] of cnt_t;
  credit: array[link_t] of cnt_t;

  -- die 1: receive, extraction and reassembly
  rx: array[link_t] of array[0..RXD-1] of vflit_t;
  nrx: array[link_t] of 0..RXD;
  fin: array[link_t] of cnt_t;
  finon: array[link_t] of boolean;
  gapbad: array[link_t] of boolean;
  cur: array[link_t] of vec_t;
  seen: array[link_t] of seq_t;
  seenok: array[link_t] of boolean;
  seenage_G: array[link_t] of boolean;
  head: seq_t;
  ent: array[0..WIN-1] of ent_t;

  -- ghost state
  gs_G: array[die_t] of gs_t;
  gp_G: array[die_t] of gs_t;
  gst_G: array[seq_t] of gst_t;
  glap_G: array[seq_t] of bit_t;
  att_G: array[port_t] of bit_t;
  faults_G: 0..FAULTS;
  cores_G: 0..FAULTS;
  owed_G: array[die_t] of boolean;
  restarts_G: array[die_t] of 0..FAULTS;
  vectors_G: 0..VECTORS;

function die_of(x: port_t): die_t;
begin
  return x / NLINK;
end;

function link_of(x: port_t): link_t;
begin
  return x % NLINK;
end;

function sib(x: port_t): port_t;
begin
  return (x + NLINK) % NPORT;
end;

function nextg(v: g_t): g_t;
begin
  if v = GN - 1 then
    if PAIR_BOTTOM then return 2; else return 1; endif;
  else return v + 1; endif;
end;

-- serial order over the non-zero numbers: h is newer than v when it lies
-- 1 to (GN - 2) / 2 steps after it
function newer(h: g_t; v: g_t): boolean;
var n: 0..GN-2;
begin
  if h = 0 | v = 0 then return false; endif;
  if PAIR_BOTTOM then
    if h = 1 then return false; endif;
    if v = 1 then return true; endif;
    n := (h + GN - 2 - v) % (GN - 2);
    return 1 <= n & n <= (GN - 3) / 2;
  endif;
  n := (h + GN - 1 - v) % (GN - 1);
  return 1 <= n & n <= (GN - 2) / 2;
end;

function seqadd(a: seq_t; b: seq_t): seq_t;
begin
  return (a + b) % SEQN;
end;

function seqdiff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQN - b) % SEQN;
end;

function cntinc(a: cnt_t): cnt_t;
begin
  return (a + 1) % CNT;
end;

procedure clearvec(var v: vec_t);
begin
  undefine v;
  v.valid := false;
end;

procedure apply_release(r: seq_t);
begin
  if seqdiff(r, peer) <= seqdiff(nseq, peer) then
    while peer != r do
      if gst_G[peer] != G_REL then
        error "window slot freed for a vector that was never released";
      endif;
      gst_G[peer] := G_FREE;
      peer := seqadd(peer, 1);
    endwhile;
  endif;
end;

-- reports at leaving READY: die 0 takes each release report as it arrives,
-- and the top would take a report of 0 as well
procedure clear_reports(x: port_t);
var p: link_t;
begin
  p := link_of(x);
  if die_of(x) = 0 then
    if !FIX_REPORT_VALID then
      apply_release(0);
    endif;
  else
    undefine seenage_G[p];
    if FIX_REPORT_VALID then
      undefine seen[p];
      seenok[p] := false;
    else
      seen[p] := 0;
      seenok[p] := true;
      seenage_G[p] := false;
    endif;
  endif;
end;

procedure clear_receive(p: link_t);
begin
  undefine rx[p];
  nrx[p] := 0;
  clearvec(cur[p]);
end;

-- the link leaves for TRAIN
procedure leave(x: port_t);
var p: link_t;
begin
  p := link_of(x);
  if !FIX_OPEN_LEAVE & st[x] != S_TRAIN then
    att_G[x] := 1 - att_G[x];
  endif;
  undefine osent[x];
  undefine sibopen[x];
  if die_of(x) = 0 then
    undefine sent[p];
    undefine credit[p];
  else
    -- the receive buffer, the extractor's vector and beats not yet taken
    -- are dropped when the link leaves OPEN or READY
    if FIX_LEAVE_DRAIN & (st[x] = S_OPEN | st[x] = S_READY) then
      clear_receive(p);
    endif;
    undefine fin[p];
    undefine gapbad[p];
    finon[p] := false;
  endif;
  st[x] := S_TRAIN;
  clear_reports(x);
end;

-- window restart: empties the window and flushes every link of the die
procedure restart(d: die_t);
begin
  for p: link_t do
    heard[d][p] := false;
    leave(d * NLINK + p);
  endfor;
  if d = 0 then
    nseq := 0;
    peer := 0;
    for s: seq_t do
      gst_G[s] := G_FREE;
    endfor;
  else
    head := 0;
    for e: 0..WIN-1 do
      undefine ent[e];
      ent[e].full := false;
    endfor;
  endif;
  gs_G[d] := (gs_G[d] + 1) % GSN;
  undefine gp_G[d];
end;

procedure core_reset(d: die_t);
begin
  owed_G[d] := false;
  owed_G[1 - d] := true;
  g[d] := 0;
  prop[d] := false;
  restart(d);
  for p: link_t do
    aligned[d * NLINK + p] := false;
    if d = 0 then
      clearvec(dn[p]);
      undefine tx[p];
      ntx[p] := 0;
      slots[p] := TXD;
      ocnt[p] := 0;
    else
      clear_receive(p);
    endif;
  endfor;
end;

-- Die 1's window binds to the first session of die 0 whose flits it takes,
-- and that session to the window. Sequence numbers of the two sides agree
-- only within one binding.
procedure bind(vs: gs_t);
begin
  if isundefined(gp_G[1]) then
    gp_G[1] := vs;
  elsif gp_G[1] != vs then
    error "flits of two sessions of die 0 reach one window of die 1";
  endif;
  if vs = gs_G[0] then
    if isundefined(gp_G[0]) then
      gp_G[0] := gs_G[1];
    elsif gp_G[0] != gs_G[1] then
      error "one session of die 0 reaches two windows of die 1";
    endif;
  endif;
end;

function lane_fault_allowed(): boolean;
begin
  return LANE_FAULTS & faults_G < FAULTS & faults_G - cores_G < LANE_MAX;
end;

function carries_report(f: flit_t): boolean;
begin
  return !f.bad & f.kind != K_TRAIN;
end;

-- A READY link brings a fresh report every flit time, far more often than
-- the head moves by a window, so a report is at most one release old.
-- Reports and report flits are marked when the head moves, and the head
-- waits until every marked report has been refreshed.
procedure age_reports();
begin
  for x: port_t do
    for i: 0..CHD-1 do
      if i < wn[x] then
        if carries_report(wire[x][i]) then
          wire[x][i].age_G := true;
        endif;
      endif;
    endfor;
  endfor;
  for p: link_t do
    if seenok[p] then seenage_G[p] := true; endif;
  endfor;
end;

function reports_fresh(): boolean;
begin
  for x: port_t do
    for i: 0..CHD-1 do
      if i < wn[x] then
        if carries_report(wire[x][i]) then
          if wire[x][i].age_G then return false; endif;
        endif;
      endif;
    endfor;
  endfor;
  for p: link_t do
    if seenok[p] then
      if seenage_G[p] then return false; endif;
    endif;
  endfor;
  return true;
end;

-- release of the head entry at die 1, from the entry or lost by the timer
procedure release(lost: boolean);
var h: seq_t;
    paired: boolean;
begin
  h := head;
  paired := !isundefined(gp_G[1]);
  if paired then
    paired := gp_G[1] = gs_G[0];
  endif;
  alias e: ent[h % WIN] do
    if !lost then
      if isundefined(gp_G[1]) then
        error "stale vector from an earlier session released";
      elsif e.vs_G != gp_G[1] then
        error "stale vector from an earlier session released";
      endif;
      if paired & e.lap_G != glap_G[h] then
        error "vector from an earlier lap released as new";
      endif;
    endif;
    if paired then
      if gst_G[h] = G_FREE then
        error "vector released before the sender accepted it";
      endif;
      if gst_G[h] = G_REL then
        error "vector released twice";
      endif;
      gst_G[h] := G_REL;
    endif;
    undefine e;
    e.full := false;
  endalias;
  head := seqadd(h, 1);
  age_reports();
end;

-- a number made by next() while flits are on the links
procedure count_next();
begin
  if NEXT_LIMIT = 0 then return; endif;
  for x: port_t do
    for i: 0..CHD-1 do
      if i < wn[x] then
        if wire[x][i].made_G = NEXT_LIMIT then
          error "more numbers made by next() than NEXT_LIMIT while a flit is on a link";
        endif;
        wire[x][i].made_G := wire[x][i].made_G + 1;
      endif;
    endfor;
  endfor;
end;

-- A die restarts no more often than the dies are reset, and with a working
-- link only for a core reset of the sibling since its last restart.
procedure restart_for(d: die_t);
begin
  if COUNT_RESTARTS then
    if restarts_G[d] >= cores_G then
      error "window restarted more often than the dies were reset";
    endif;
    restarts_G[d] := restarts_G[d] + 1;
  endif;
  if !owed_G[d] then
    for p: link_t do
      if st[d * NLINK + p] = S_READY
         & (st[sib(d * NLINK + p)] = S_OPEN | st[sib(d * NLINK + p)] = S_READY) then
        error "window restarted without a reset of the sibling";
      endif;
    endfor;
  endif;
  owed_G[d] := false;
  restart(d);
end;

-- restart table for a good training flit; true when the die restarted
function training_action(d: die_t; p: link_t; h: g_t; hp: boolean): boolean;
begin
  if g[d] = 0 then
    if h = 0 then
      g[d] := 1;
      prop[d] := true;
    elsif hp then
      g[d] := h;
      prop[d] := false;
      if FIX_TAKE_HEARD then
        heard[d][p] := true;
      endif;
    endif;
    return false;
  endif;
  if h = g[d] then
    heard[d][p] := true;
    prop[d] := false;
    return false;
  endif;
  if h = 0 then
    if !prop[d] & heard[d][p] then
      restart_for(d);
      g[d] := nextg(g[d]);
      count_next();
      prop[d] := true;
      return true;
    endif;
    return false;
  endif;

  if FIX_ADOPT & FIX_SERIAL then
    if hp & newer(h, g[d]) then
      restart_for(d);
      g[d] := h;
      prop[d] := FIX_ADOPT_PROPOSE;
      if !FIX_ADOPT_HEARD then
        heard[d][p] := true;
      endif;
      return true;
    endif;
    if FIX_PASS & prop[d] & !hp & newer(h, g[d]) then
      restart_for(d);
      g[d] := nextg(h);
      count_next();
      return true;
    endif;
    return false;
  endif;

  if hp & ((!FIX_ADOPT & h = nextg(g[d]))
           | (FIX_ADOPT & (!prop[d] | h > g[d]))) then
    restart_for(d);
    g[d] := h;
    prop[d] := false;
    heard[d][p] := true;
    return true;
  endif;
  return false;
end;

function on_wire(): 0..NPORT*CHD;
var n: 0..NPORT*CHD;
begin
  n := 0;
  for x: port_t do
    n := n + wn[x];
  endfor;
  return n;
end;

function die_flits(d: die_t): 0..WD;
var n: 0..WD;
begin
  n := 0;
  for p: link_t do
    n := n + wn[d * NLINK + p];
  endfor;
  return n;
end;

procedure order_send(d: die_t; var f: flit_t);
begin
  if SKEW_BOUND then
    f.rank_G := die_flits(d);
    f.wait_G := ahead_G[1 - d];
  endif;
  if NEXT_LIMIT != 0 then
    f.made_G := 0;
  endif;
end;

-- a flit of die d and rank r arrives
procedure order_arrive(d: die_t; r: 0..WD);
begin
  for x: port_t do
    for i: 0..CHD-1 do
      if i < wn[x] then
        if die_of(x) = d then
          if wire[x][i].rank_G > r then
            wire[x][i].rank_G := wire[x][i].rank_G - 1;
          endif;
        elsif r < wire[x][i].wait_G then
          wire[x][i].wait_G := wire[x][i].wait_G - 1;
        endif;
      endif;
    endfor;
  endfor;
  if r < ahead_G[d] then
    ahead_G[d] := ahead_G[d] - 1;
  else
    ahead_G[d] := r;
  endif;
end;

function can_queue(x: port_t): boolean;
begin
  return on_wire() < WD & wn[x] < CHD;
end;

procedure send(x: port_t; f: flit_t);
begin
  assert can_queue(x) "wire overflow";
  wire[x][wn[x]] := f;
  order_send(die_of(x), wire[x][wn[x]]);
  wn[x] := wn[x] + 1;
end;

-- count fields of die 1's flits; die 0's are never read
procedure stamp(x: port_t; var f: flit_t);
var p: link_t;
begin
  p := link_of(x);
  if die_of(x) = 1 then
    if finon[p] then
      f.fin := fin[p];
    else
      f.fin := 0;
    endif;
    f.rel := head;
  endif;
end;

function training_flit(x: port_t): flit_t;
var f: flit_t;
begin
  undefine f;
  f.kind := K_TRAIN;
  f.bad := false;
  f.tg := g[die_of(x)];
  f.tprop := prop[die_of(x)];
  f.tst := st[x];
  stamp(x, f);
  undefine f.rel;
  if !FIX_OPEN_LEAVE & f.tst = S_SYNC then
    f.att_G := att_G[x];
  endif;
  return f;
end;

procedure tx_pop(p: link_t);
begin
  for i: 0..TXD-1 do
    if i + 1 < TXD then
      tx[p][i] := tx[p][i + 1];
    endif;
  endfor;
  undefine tx[p][TXD-1];
  ntx[p] := ntx[p] - 1;
  slots[p] := slots[p] + 1;
end;

function can_send_vector(p: link_t): boolean;
begin
  return st[p] = S_READY & ntx[p] > 0
         & tx[p][0].oc = ocnt[p]
         & (sent[p] + CNT - credit[p]) % CNT < RXD;
end;

-- a flit of sequence number q is still on its way from die 0 to die 1
function in_flight(q: seq_t): boolean;
begin
  for p: link_t do
    if dn[p].valid & dn[p].seq = q then return true; endif;
    for i: 0..TXD-1 do
      if i < ntx[p] then
        if tx[p][i].seq = q then return true; endif;
      endif;
    endfor;
    for i: 0..CHD-1 do
      if i < wn[p] then
        if !wire[p][i].bad
           & (wire[p][i].kind = K_START | wire[p][i].kind = K_DATA) then
          if wire[p][i].seq = q then return true; endif;
        endif;
      endif;
    endfor;
    for i: 0..RXD-1 do
      if i < nrx[p] then
        if rx[p][i].seq = q then return true; endif;
      endif;
    endfor;
    -- a partial vector waits for flits that may never come; the flits that
    -- are still on their way are found above
    if cur[p].valid & cur[p].seq = q & cur[p].got = cur[p].size then
      return true;
    endif;
  endfor;
  return false;
end;

function head_timer_runs(): boolean;
var n: seq_t;
begin
  for p: link_t do
    if seenok[p] then
      n := seqdiff(seen[p], head);
      if (FIX_TIMER_ONE | 2 <= n) & 1 <= n & n <= WIN then return true; endif;
    endif;
  endfor;
  return false;
end;

-- READY once two OPEN flits went out and the sibling shows OPEN. The link
-- stays out of READY long enough that every beat steered to it has arrived
-- and the open count cannot wrap onto a flit still queued.
procedure try_ready(x: port_t);
var p: link_t;
begin
  p := link_of(x);
  if st[x] = S_OPEN & osent[x] = 2 & sibopen[x] then
    if die_of(x) = 0 then
      if dn[p].valid then return; endif;
      for i: 0..TXD-1 do
        if i < ntx[p] then
          if tx[p][i].oc = (ocnt[p] + 1) % OCN then return; endif;
        endif;
      endfor;
      ocnt[p] := (ocnt[p] + 1) % OCN;
      sent[p] := 0;
      credit[p] := 0;
    endif;
    st[x] := S_READY;
    undefine osent[x];
    undefine sibopen[x];
  endif;
end;

procedure enter_open(x: port_t; sibling_open: boolean);
var p: link_t;
begin
  p := link_of(x);
  st[x] := S_OPEN;
  osent[x] := 0;
  sibopen[x] := sibling_open;
  if die_of(x) = 1 then
    undefine rx[p];
    nrx[p] := 0;
    fin[p] := 0;
    finon[p] := false;
    gapbad[p] := false;
  endif;
  clear_reports(x);
end;

procedure receive_training(x: port_t; f: flit_t);
var d: die_t;
    p: link_t;
begin
  d := die_of(x);
  p := link_of(x);
  if d = 0 & st[x] = S_READY then
    credit[p] := f.fin;
  endif;

  if training_action(d, p, f.tg, f.tprop) then
    return;
  endif;

  switch st[x]
  case S_TRAIN:
    if aligned[x] & f.tg = g[d] & g[d] != 0 then
      st[x] := S_SYNC;
    endif;
  case S_SYNC:
    if f.tg = g[d] & g[d] != 0 & (f.tst = S_SYNC | f.tst = S_OPEN) then
      enter_open(x, f.tst = S_OPEN);
    endif;
  case S_OPEN:
    if f.tg != g[d] | f.tst = S_TRAIN
       | (!FIX_OPEN_LEAVE & f.tst = S_SYNC) then
      if !FIX_OPEN_LEAVE & f.tg = g[d] & f.tst = S_SYNC
         & att_G[sib(x)] = f.att_G & st[sib(x)] != S_TRAIN then
        error "link left OPEN on a flit of its own handshake";
      endif;
      leave(x);
    elsif f.tst = S_OPEN then
      sibopen[x] := true;
      try_ready(x);
    endif;
  case S_READY:
    if f.tg != g[d] | f.tst = S_TRAIN | f.tst = S_SYNC then
      leave(x);
    endif;
  endswitch;
end;

procedure receive(x: port_t; f: flit_t);
var d: die_t;
    p: link_t;
    v: vflit_t;
begin
  d := die_of(x);
  p := link_of(x);

  if f.bad then
    if d = 1 & aligned[x] & (st[x] = S_OPEN | st[x] = S_READY) then
      if finon[p] then
        if f.kind = K_START | f.kind = K_DATA then
          fin[p] := cntinc(fin[p]);
        endif;
      elsif gapbad[p] then
        -- failures in a row before counting starts lose the alignment
        aligned[x] := false;
        leave(x);
      else
        gapbad[p] := true;
      endif;
    endif;
    return;
  endif;

  if !aligned[x] then
    if f.kind = K_TRAIN then
      aligned[x] := true;
    endif;
    return;
  endif;

  if f.kind = K_TRAIN then
    receive_training(x, f);
    return;
  endif;

  -- idle, start and data flits
  if st[x] = S_TRAIN | st[x] = S_SYNC then
    return;
  endif;
  if d = 0 then
    -- die 1 sends no vector flits
    if st[x] = S_READY then
      credit[p] := f.fin;
    endif;
    apply_release(f.rel);
  else
    bind(f.vs_G);
    if !finon[p] then
      finon[p] := true;
      fin[p] := 0;
      undefine gapbad[p];
    endif;
    if f.kind = K_IDLE then
      seen[p] := f.seq;
    else
      seen[p] := seqadd(f.seq, 1);
      if nrx[p] = RXD then
        error "receive buffer overflow";
      endif;
      undefine v;
      v.kind := f.kind;
      v.seq := f.seq;
      v.size := f.size;
      v.vs_G := f.vs_G;
      v.lap_G := f.lap_G;
      rx[p][nrx[p]] := v;
      nrx[p] := nrx[p] + 1;
    endif;
    seenok[p] := true;
    seenage_G[p] := f.age_G;
  endif;
  if st[x] = S_OPEN then
    sibopen[x] := true;
    try_ready(x);
  endif;
end;

-- both dies paired on restart number 1 and every link READY; power-up from
-- two fresh dies is reached by two core resets
startstate "links ready"
begin
  undefine wire;
  for x: port_t do
    wn[x] := 0;
  endfor;
  for d: die_t do
    ahead_G[d] := 0;
  endfor;
  undefine tx;
  undefine rx;
  for d: die_t do
    g[d] := START_G;
    prop[d] := false;
    gs_G[d] := 0;
    gp_G[d] := 0;
    for p: link_t do
      heard[d][p] := true;
    endfor;
  endfor;
  for x: port_t do
    st[x] := S_READY;
    aligned[x] := true;
    undefine osent[x];
    undefine sibopen[x];
    att_G[x] := 0;
  endfor;
  nseq := 0;
  peer := 0;
  head := 0;
  for p: link_t do
    clearvec(dn[p]);
    ntx[p] := 0;
    slots[p] := TXD;
    ocnt[p] := 0;
    sent[p] := 0;
    credit[p] := 0;
    nrx[p] := 0;
    fin[p] := 0;
    finon[p] := false;
    gapbad[p] := false;
    clearvec(cur[p]);
    clear_reports(p);
    clear_reports(NLINK + p);
  endfor;
  for e: 0..WIN-1 do
    undefine ent[e];
    ent[e].full := false;
  endfor;
  for s: seq_t do
    gst_G[s] := G_FREE;
    glap_G[s] := 0;
  endfor;
  faults_G := 0;
  cores_G := 0;
  vectors_G := 0;
  for d: die_t do
    owed_G[d] := false;
    restarts_G[d] := 0;
  endfor;

  -- Start of the skew trace: die 0 proposes 7 and die 1 proposes 1 after
  -- both dies were reset, and each proposal is on its way on its own link.
  -- No further fault is injected.
  if START_TRACE then
    for d: die_t do
      restart(d);
      prop[d] := true;
    endfor;
    g[0] := 7;
    g[1] := 1;
    send(0, training_flit(0));
    send(NLINK + 1, training_flit(NLINK + 1));
    faults_G := FAULTS;
    cores_G := FAULTS;
  endif;
end;

ruleset p: link_t do

  -- die 0 takes a vector and steers it to a READY port with room
  ruleset sz: size_t do
    rule "accept vector"
      TRAFFIC & (VECTORS = 0 | vectors_G < VECTORS) & seqdiff(nseq, peer) < WIN
      & st[p] = S_READY & !dn[p].valid & slots[p] = TXD
    ==>
    begin
      if gst_G[nseq] != G_FREE then
        error "sequence number given while still outstanding";
      endif;
      if VECTORS != 0 then
        vectors_G := vectors_G + 1;
      endif;
      gst_G[nseq] := G_OUT;
      glap_G[nseq] := 1 - glap_G[nseq];
      dn[p].valid := true;
      dn[p].seq := nseq;
      dn[p].size := sz;
      dn[p].vs_G := gs_G[0];
      dn[p].lap_G := glap_G[nseq];
      slots[p] := slots[p] - sz;
      nseq := seqadd(nseq, 1);
    end;
  end;

  -- the port builds the flits, or drops the vector when not READY
  rule "pack vector"
    dn[p].valid
  ==>
  var v: vflit_t;
  begin
    if st[p] = S_READY then
      if ntx[p] + dn[p].size > TXD then
        error "transmit buffer overflow";
      endif;
      for i: 1..MAXF do
        if i <= dn[p].size then
          undefine v;
          if i = 1 then
            v.kind := K_START;
            v.size := dn[p].size;
          else
            v.kind := K_DATA;
            v.size := i - 1;
          endif;
          v.seq := dn[p].seq;
          v.oc := ocnt[p];
          v.vs_G := dn[p].vs_G;
          v.lap_G := dn[p].lap_G;
          tx[p][ntx[p]] := v;
          ntx[p] := ntx[p] + 1;
        endif;
      endfor;
    else
      slots[p] := slots[p] + dn[p].size;
    endif;
    clearvec(dn[p]);
  end;

  rule "discard transmit flit"
    ntx[p] > 0 & (st[p] != S_READY | tx[p][0].oc != ocnt[p])
  ==>
  begin
    tx_pop(p);
  end;

  rule "send vector flit"
    can_queue(p) & can_send_vector(p)
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := tx[p][0].kind;
    f.bad := false;
    f.seq := tx[p][0].seq;
    f.size := tx[p][0].size;
    f.vs_G := tx[p][0].vs_G;
    f.lap_G := tx[p][0].lap_G;
    f.age_G := false;
    tx_pop(p);
    sent[p] := cntinc(sent[p]);
    send(p, f);
  end;

  -- die 1's flit extractor, one vector at a time
  rule "extract flit"
    nrx[p] > 0 & !(cur[p].valid & cur[p].got = cur[p].size)
  ==>
  var v: vflit_t;
  begin
    v := rx[p][0];
    if v.kind = K_START & cur[p].valid then
      -- end the current vector with an error; the start flit waits
      cur[p].err := true;
      cur[p].got := cur[p].size;
      return;
    endif;
    for i: 0..RXD-1 do
      if i + 1 < RXD then
        rx[p][i] := rx[p][i + 1];
      endif;
    endfor;
    undefine rx[p][RXD-1];
    nrx[p] := nrx[p] - 1;
    if finon[p] then
      fin[p] := cntinc(fin[p]);
    endif;
    if v.kind = K_START then
      cur[p].valid := true;
      cur[p].seq := v.seq;
      cur[p].size := v.size;
      cur[p].got := 1;
      cur[p].err := false;
      cur[p].vs_G := v.vs_G;
      cur[p].lap_G := v.lap_G;
    elsif cur[p].valid & cur[p].seq = v.seq & cur[p].got = v.size then
      if cur[p].vs_G != v.vs_G | cur[p].lap_G != v.lap_G then
        error "data flit of another vector joined the current vector";
      endif;
      cur[p].got := cur[p].got + 1;
    elsif cur[p].valid then
      cur[p].err := true;
      cur[p].got := cur[p].size;
    endif;
  end;

  -- up station: epoch check and entry write
  rule "write entry"
    cur[p].valid & cur[p].got = cur[p].size
  ==>
  var q: seq_t;
  begin
    q := cur[p].seq;
    if seqdiff(q, head) < WIN then
      alias e: ent[q % WIN] do
        if e.full then
          error "entry written twice";
        endif;
        e.full := true;
        e.err := cur[p].err;
        e.vs_G := cur[p].vs_G;
        e.lap_G := cur[p].lap_G;
      endalias;
    endif;
    clearvec(cur[p]);
  end;
end;

ruleset x: port_t do

  rule "send training"
    st[x] != S_READY & wn[x] = 0 & on_wire() < WD
  ==>
  begin
    send(x, training_flit(x));
    if st[x] = S_OPEN then
      if osent[x] < 2 then
        osent[x] := osent[x] + 1;
      endif;
      try_ready(x);
    endif;
  end;

  -- An idle flit behind another flit only repeats that flit's counts, so
  -- idle flits go out when no link holds a flit. Nothing can be overtaken
  -- then, and they are received in the same step.
  rule "send idle"
    on_wire() = 0 & st[x] = S_READY
    & (die_of(x) = 1 | !can_send_vector(link_of(x)))
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.kind := K_IDLE;
    f.bad := false;
    f.age_G := false;
    if die_of(x) = 0 then
      f.seq := nseq;
      f.vs_G := gs_G[0];
    endif;
    stamp(x, f);
    receive(sib(x), f);
  end;

  rule "rx reset"
    lane_fault_allowed()
  ==>
  begin
    faults_G := faults_G + 1;
    aligned[x] := false;
    if die_of(x) = 1 then
      undefine rx[link_of(x)];
      nrx[link_of(x)] := 0;
    endif;
    leave(x);
  end;
end;

ruleset x: port_t do
  rule "deliver flit"
    wn[x] > 0 & (!SKEW_BOUND | wire[x][0].wait_G = 0)
  ==>
  var f: flit_t;
  begin
    f := wire[x][0];
    for i: 0..CHD-1 do
      if i + 1 < wn[x] then
        wire[x][i] := wire[x][i + 1];
      endif;
    endfor;
    wn[x] := wn[x] - 1;
    undefine wire[x][wn[x]];
    if SKEW_BOUND then
      order_arrive(die_of(x), f.rank_G);
    endif;
    receive(sib(x), f);
  end;
end;

-- damage shows only when the flit arrives, so damaging the newest flit on
-- a link covers damage at any time
ruleset x: port_t do
  rule "damage flit"
    lane_fault_allowed() & wn[x] > 0
  ==>
  begin
    alias f: wire[x][wn[x] - 1] do
      if !f.bad then
        faults_G := faults_G + 1;
        undefine f.seq;
        undefine f.size;
        undefine f.fin;
        undefine f.rel;
        undefine f.tg;
        undefine f.tprop;
        undefine f.tst;
        undefine f.vs_G;
        undefine f.lap_G;
        undefine f.att_G;
        undefine f.age_G;
        f.bad := true;
      endif;
    endalias;
  end;
end;

rule "release head"
  ent[head % WIN].full & reports_fresh()
==>
begin
  release(false);
end;

-- the timeout exceeds the longest link delay, so it fires only when no flit
-- of the head vector is still on its way
rule "head timeout"
  !ent[head % WIN].full & head_timer_runs() & !in_flight(head) & reports_fresh()
==>
begin
  release(true);
end;

ruleset d: die_t do
  rule "core reset"
    CORE_FAULTS & faults_G < FAULTS & cores_G < CORE_MAX
  ==>
  begin
    faults_G := faults_G + 1;
    cores_G := cores_G + 1;
    core_reset(d);
  end;

  rule "tx reset"
    lane_fault_allowed()
  ==>
  begin
    faults_G := faults_G + 1;
    for p: link_t do
      if d = 0 then
        if FIX_TX_SLOTS then
          slots[p] := slots[p] + ntx[p];
        endif;
        undefine tx[p];
        ntx[p] := 0;
      endif;
      leave(d * NLINK + p);
    endfor;
  end;
end;

-- After the last fault of the run: paired, every link READY, the window
-- empty and every slot returned. A stuck state reached with fewer faults is
-- also reached after one more fault that changes nothing (a damaged training
-- flit on an aligned TRAIN port), so only states past the last fault are
-- proved.
liveness "links return to service"
  !PROGRESS | faults_G < FAULTS
  | g[0] != 0 & g[0] = g[1] & !prop[0] & !prop[1]
  & (forall x: port_t do st[x] = S_READY endforall)
  & (forall p: link_t do slots[p] = TXD endforall)
  & nseq = peer & head = nseq;

-- every flit slot is free at the top or held by a vector of the port
invariant "flit slots add up"
  forall p: link_t do
    slots[p] + ntx[p] + (dn[p].valid ? dn[p].size : 0) = TXD
  endforall;
