-- Reassembly pipeline of the top, one rule firing per core_clk cycle.
-- Entry e is sequence number modulo NENT, its bank is e % 2 and its word
-- e / 2. A vector has NBEAT beats; beat b of an entry lies in macro b of its
-- bank. Even entries keep their bitmap in the bitmap macro, odd entries in
-- flops. Two up stations each hold one beat and drive up_ready from that
-- register. The egress read takes one cycle into a two-entry skid buffer.
-- Names ending in _G are ghost state, read only by the checks.

const
  NENT: 4;
  SEQN: 8;
  NBEAT: 2;
  NPORT: 2;
  PQ: 1;
  SKID: 2;
  VECTORS: 5;
  PROGRESS: true;

  -- true selects the corrected rule, false the rule as first written
  FIX_EPOCH_NEXT_HEAD: true;
  FIX_TIMER_ONE: true;

  -- the timeout is longer than the link delay, so a beat that arrives
  -- after its vector left is never more than the window behind the head
  LATE_BOUND: true;

type
  seq_t: 0..SEQN-1;
  ent_t: 0..NENT-1;
  beat_t: 0..NBEAT-1;
  port_t: 0..NPORT-1;
  bit_t: 0..1;
  bm_t: 0..3;
  est_t: enum { E_FREE, E_OPEN, E_DONE };

  -- kind: 0 bitmap 11, 1 bitmap 10, 2 bitmap 11 ending in up_err
  kind_t: 0..2;

  vec_t: record
    seq: seq_t;
    bm: bm_t;
    err: boolean;
    lap_G: bit_t;
  end;

  beatreg_t: record
    valid: boolean;
    beat: beat_t;
    v: vec_t;
  end;

  out_t: record
    seq: seq_t;
    err: boolean;
    pv: boolean;
    bm: bm_t;
    dataok_G: boolean;
    lap_G: bit_t;
  end;

var
  -- entry flops and bitmap storage
  est: array[ent_t] of est_t;
  epoch: array[ent_t] of bit_t;
  pv: array[ent_t] of boolean;
  eerr: array[ent_t] of boolean;
  ebm: array[ent_t] of bm_t;
  elap_G: array[ent_t] of bit_t;

  -- data banks: word written by the entry's own vector
  wgood_G: array[ent_t] of array[beat_t] of boolean;

  head: seq_t;

  -- egress: read in flight and skid buffer
  rdv: boolean;
  rd: out_t;
  skid: array[0..SKID-1] of out_t;
  nskid: 0..SKID;

  -- up stations and the ports behind them
  st: array[port_t] of beatreg_t;
  pq: array[port_t] of array[0..PQ-1] of vec_t;
  npq: array[port_t] of 0..PQ;
  pbeat: array[port_t] of beat_t;

  -- sibling: next sequence number and what it sent
  nsent: seq_t;
  sent_G: 0..VECTORS;
  glap_G: array[seq_t] of bit_t;
  oseq_G: seq_t;

function seqdiff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQN - b) % SEQN;
end;

function ent_of(q: seq_t): ent_t;
begin
  return q % NENT;
end;

function epoch_of(q: seq_t): bit_t;
begin
  return (q / NENT) % 2;
end;

function bank_of(e: ent_t): bit_t;
begin
  return e % 2;
end;

function bmbit(bm: bm_t; b: beat_t): boolean;
begin
  return ((bm >> b) & 1) = 1;
end;

-- a vector still on its way that the head is a whole window past
function late_limit(): boolean;
begin
  for p: port_t do
    for i: 0..PQ-1 do
      if i < npq[p] then
        if seqdiff(head, pq[p][i].seq) = NENT then return true; endif;
      endif;
    endfor;
    if st[p].valid then
      if seqdiff(head, st[p].v.seq) = NENT then return true; endif;
    endif;
  endfor;
  return false;
end;

function head_ready(): boolean;
begin
  return est[ent_of(head)] = E_DONE & epoch[ent_of(head)] = epoch_of(head);
end;

procedure free_entry(e: ent_t);
begin
  est[e] := E_FREE;
  undefine epoch[e];
  pv[e] := false;
  undefine eerr[e];
  undefine ebm[e];
  undefine elap_G[e];
  for b: beat_t do
    wgood_G[e][b] := false;
  endfor;
end;

procedure check_output(o: out_t);
begin
  if o.seq != oseq_G then
    error "vector left out of sequence order";
  endif;
  if o.lap_G != glap_G[o.seq] then
    error "vector from an earlier lap left as new";
  endif;
  if !o.err then
    if !o.pv then
      error "good vector left without its profile";
    endif;
    if !o.dataok_G then
      error "vector left with data of another vector";
    endif;
  endif;
  oseq_G := (oseq_G + 1) % SEQN;
end;

startstate "reset"
begin
  for e: ent_t do
    free_entry(e);
  endfor;
  head := 0;
  rdv := false;
  undefine rd;
  undefine skid;
  nskid := 0;
  for p: port_t do
    undefine st[p];
    st[p].valid := false;
    undefine pq[p];
    npq[p] := 0;
    pbeat[p] := 0;
  endfor;
  nsent := 0;
  sent_G := 0;
  for q: seq_t do
    glap_G[q] := 0;
  endfor;
  oseq_G := 0;
end;

-- tx: 0 nothing sent; otherwise vector kind (tx - 1) % 3 goes to port 0,
-- port 1 or is lost on the links for (tx - 1) / 3 = 0, 1, 2
-- ev: 1 the ring reads the default map, 2 the head timer expires
ruleset tx: 0..9; pres0: boolean; pres1: boolean;
        ordy: boolean; ev: 0..2; win: port_t do
rule "core_clk cycle"
  (tx = 0 | (sent_G < VECTORS & seqdiff(nsent, head) < NENT
             & ((tx - 1) / 3 = 2 | npq[(tx - 1) / 3] < PQ)))
  & (ev != 1 | head_ready())
  & (ev != 2 | !head_ready())
  & (win = 0 | (st[0].valid & st[1].valid))
  & (!ordy | nskid > 0)
==>
var
  send: 0..3;
  kind: kind_t;
  ring: boolean;
  tmo: boolean;
  nhead: seq_t;
  rd_issue: boolean;
  rd_bank: bit_t;
  rd_bitmap: boolean;
  o: out_t;
  e: ent_t;
  q: seq_t;
  b: beat_t;
  h: seq_t;
  taken: array[bit_t] of array[beat_t] of boolean;
  bitmap_taken: boolean;
  pres: array[port_t] of boolean;
  n: 0..NENT;
  order: array[0..1] of port_t;
  p: port_t;
  v: vec_t;
begin
  if tx = 0 then
    send := 0;
    kind := 0;
  else
    send := (tx - 1) / 3 + 1;
    kind := (tx - 1) % 3;
  endif;
  ring := ev = 1;
  tmo := ev = 2;
  pres[0] := pres0;
  pres[1] := pres1;

  -- output stage
  if nskid > 0 & ordy then
    check_output(skid[0]);
    if nskid > 1 then
      skid[0] := skid[1];
    endif;
    undefine skid[nskid - 1];
    nskid := nskid - 1;
  endif;

  -- read issued last cycle lands in the skid buffer
  if rdv then
    assert nskid < SKID "skid buffer overflow";
    skid[nskid] := rd;
    nskid := nskid + 1;
    rdv := false;
    undefine rd;
  endif;

  -- egress read of the head, or the head leaves lost
  rd_issue := false;
  rd_bitmap := false;
  nhead := head;
  e := ent_of(head);
  n := seqdiff(nsent, head);
  if nskid < SKID & !(LATE_BOUND & late_limit()) then
    if head_ready() & !ring then
      rd_issue := true;
      rd_bank := bank_of(e);
      rd_bitmap := bank_of(e) = 0;
      undefine o;
      o.seq := head;
      o.err := eerr[e];
      o.pv := pv[e];
      o.lap_G := elap_G[e];
      if eerr[e] then
        o.bm := 0;
      else
        o.bm := ebm[e];
      endif;
      o.dataok_G := true;
      for bb: beat_t do
        if bmbit(ebm[e], bb) & !wgood_G[e][bb] then
          o.dataok_G := false;
        endif;
      endfor;
      rd := o;
      rdv := true;
      free_entry(e);
      nhead := (head + 1) % SEQN;
    elsif tmo & !head_ready() & !ring
          & (FIX_TIMER_ONE | 2 <= n) & 1 <= n & n <= NENT then
      undefine o;
      o.seq := head;
      o.err := true;
      o.bm := 0;
      o.pv := pv[e] & est[e] != E_FREE & epoch[e] = epoch_of(head);
      o.dataok_G := true;
      o.lap_G := glap_G[head];
      rd := o;
      rdv := true;
      free_entry(e);
      nhead := (head + 1) % SEQN;
    endif;
  endif;

  -- station writes; the egress read has priority on its bank and on the
  -- bitmap macro, and among stations the order is free
  for bk: bit_t do
    for bb: beat_t do
      taken[bk][bb] := rd_issue & rd_bank = bk;
    endfor;
  endfor;
  bitmap_taken := rd_bitmap;
  order[0] := win;
  order[1] := 1 - win;
  for i: 0..1 do
    p := order[i];
    if st[p].valid then
      v := st[p].v;
      b := st[p].beat;
      q := v.seq;
      e := ent_of(q);
      if FIX_EPOCH_NEXT_HEAD then
        h := nhead;
      else
        h := head;
      endif;
      if seqdiff(q, h) >= NENT then
        -- earlier lap: dropped and counted
        st[p].valid := false;
        undefine st[p].beat;
        undefine st[p].v;
      elsif (!bmbit(v.bm, b) | !taken[bank_of(e)][b])
            & !(b = 0 & bank_of(e) = 0 & bitmap_taken) then
        if bmbit(v.bm, b) then
          taken[bank_of(e)][b] := true;
          if est[e] = E_FREE & b != 0 then
            error "beat written into a free entry";
          endif;
          if est[e] != E_FREE & elap_G[e] != v.lap_G then
            error "beat written into an entry owned by another vector";
          endif;
          wgood_G[e][b] := true;
        endif;
        if b = 0 then
          if est[e] != E_FREE then
            error "beat 0 written into an entry in use";
          endif;
          if bank_of(e) = 0 then
            bitmap_taken := true;
          endif;
          est[e] := E_OPEN;
          epoch[e] := epoch_of(q);
          pv[e] := true;
          ebm[e] := v.bm;
          elap_G[e] := v.lap_G;
        endif;
        if b = NBEAT - 1 then
          if est[e] != E_OPEN | elap_G[e] != v.lap_G then
            error "last beat completes an entry that its vector does not own";
          endif;
          est[e] := E_DONE;
          eerr[e] := v.err;
        endif;
        st[p].valid := false;
        undefine st[p].beat;
        undefine st[p].v;
      endif;
    endif;
  endfor;
  head := nhead;

  -- ports present beats; up_ready is the station register being empty
  for pp: port_t do
    if pres[pp] & npq[pp] > 0 & !st[pp].valid then
      st[pp].valid := true;
      st[pp].beat := pbeat[pp];
      st[pp].v := pq[pp][0];
      if pbeat[pp] = NBEAT - 1 then
        pbeat[pp] := 0;
        if npq[pp] > 1 then
          pq[pp][0] := pq[pp][1];
        endif;
        undefine pq[pp][npq[pp] - 1];
        npq[pp] := npq[pp] - 1;
      else
        pbeat[pp] := pbeat[pp] + 1;
      endif;
    endif;
  endfor;

  -- the sibling sends the next vector to a port, or it is lost on the links
  if send != 0 then
    undefine v;
    v.seq := nsent;
    switch kind
    case 0: v.bm := 3; v.err := false;
    case 1: v.bm := 2; v.err := false;
    case 2: v.bm := 3; v.err := true;
    endswitch;
    glap_G[nsent] := 1 - glap_G[nsent];
    v.lap_G := glap_G[nsent];
    if send != 3 then
      pq[send - 1][npq[send - 1]] := v;
      npq[send - 1] := npq[send - 1] + 1;
    endif;
    nsent := (nsent + 1) % SEQN;
    sent_G := sent_G + 1;
  endif;
end;
end;

-- every vector sent has left and the pipeline is empty
liveness "every vector leaves"
  !PROGRESS | sent_G = VECTORS & oseq_G = nsent & nskid = 0 & !rdv;
