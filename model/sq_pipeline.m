-- Treehopper-SQ pipeline model

const
  SQ_DEPTH : 2;
  LQ_DEPTH : 1;
  CACHE_W  : 2;   -- cache write-to-read latency w

  -- Design timing. Each value below is the design's. A reviewer changes one
  -- to see the failure that it prevents (run.sh does this).
  WRITE_LEAD      : 1;  -- cycles from a pipe's own-entry write to its search of the other queue
  MACRO_LAG       : 0;  -- cycles from data valid to the data macro write (0 to 3)
  UNKILLED_STAGE  : 0;  -- rename stage that a flush does not kill (0 for none)
  SEARCH_WINDOW   : 4;  -- cycles after the drain handshake that a store stays searchable (w + 2)
  COMMIT_MIN      : 6;  -- first cycle, after a store's address, in which it and younger ops retire
  LATE_LAST       : 1;  -- last cycle after a flush in which squashed ops may send requests
  RENAME_BLACKOUT : 2;  -- cycles from a flush in which rename sends no group

  -- Run size. The full model does not finish in five minutes, so run.sh
  -- checks it in three cuts, each with some of these off.
  PREDICT      : true;   -- rename lookups may find the store set
  BRANCH_FLUSH : true;   -- the core may flush at any op, not only on a violation
  LOADS        : true;   -- rename may send loads

  -- Rename ready. A group here is one op, so the interface's four entries
  -- per queue scale to GROUP_OPS. The block's rule has three parts that a
  -- reviewer can change: the entries it asks for after the group at the
  -- pins, the frees at the end of the cycle, and the group in the input flop
  -- (false keeps the comparisons in flops from the tail register).
  GROUP_OPS     : 1;
  READY_FREE    : 1;
  READY_FREES   : true;
  READY_INPUT   : true;

  -- Rename that sends whenever the op's own queue will have an entry free,
  -- past rn_ready. It admits every sequence that rn_ready admits and more,
  -- such as a load renamed behind a full SQ, which rn_ready never allows.
  RENAME_PAST_READY : false;

  -- The block's age compare of two positions with equal index and different
  -- wrap: older (true), or not older as the interface's rule reads (false).
  FULL_QUEUE_AGE : true;

  -- Checks that can be turned off to reach the failure behind them
  CHECK_OUTCOME   : true;   -- each search result is the interface's outcome
  CHECK_RESPONSES : true;   -- no rename response of a squashed op after the flush
  CHECK_READY     : true;   -- rn_ready is the interface's rule in every cycle

  -- Check that every drain completes and the queues can empty (slow).
  CHECK_PROGRESS : true;

type
  sq_idx_t : 0..SQ_DEPTH-1;
  lq_idx_t : 0..LQ_DEPTH-1;
  sq_pos_t : 0..2*SQ_DEPTH-1;
  lq_pos_t : 0..2*LQ_DEPTH-1;
  bit_t    : 0..1;
  kind_t   : enum { LOAD, STORE };
  result_t : enum { NONE, FORWARD, REPLAY };
  fate_t   : enum { EMPTY, LIVE, RETIRED, SQUASHED };
  search_t : enum { IDLE, SEARCHING, DONE };
  age_t    : 0..4;   -- cycles since the last flush, saturating

  sq_entry_t : record
    live       : boolean;
    pos        : sq_pos_t;
    inc        : boolean;     -- flips at every allocation (check only)
    addr_valid : boolean;
    data_valid : boolean;
    committed  : boolean;
    handed     : 0..SEARCH_WINDOW;   -- cycles since the drain handshake
    -- core's view (check only)
    dead     : boolean;
    answered : boolean;
    sa_sent  : boolean;
    sa_age   : 0..COMMIT_MIN;
    sd_sent  : boolean;
    value    : bit_t;
    retired  : boolean;
  end;

  lq_entry_t : record
    fate     : fate_t;
    pos      : lq_pos_t;
    inc      : boolean;
    executed : boolean;
    sq_pos   : sq_pos_t;
    -- core's view (check only)
    dead     : boolean;
    answered : boolean;
    search   : search_t;
    value    : bit_t;
    retired  : boolean;
  end;

  rename_t : record
    valid  : boolean;
    kind   : kind_t;
    set    : boolean;      -- SSIT entry valid (one set)
    sq_pos : sq_pos_t;
    lq_pos : lq_pos_t;
    inc    : boolean;
    dep    : boolean;
    dep_pos : sq_pos_t;
    dep_inc : boolean;
    dead   : boolean;
  end;

  load_t : record
    valid    : boolean;
    late     : boolean;    -- request of a squashed op
    lq_pos   : lq_pos_t;
    sq_pos   : sq_pos_t;
    inc      : boolean;
    expect   : result_t;   -- the interface's outcome (check only)
    exp_src  : sq_idx_t;
    result   : result_t;
    src      : sq_idx_t;
    exp_data : bit_t;
    data     : bit_t;
  end;

  address_t : record
    valid  : boolean;
    late   : boolean;
    idx    : sq_idx_t;
    pos    : sq_pos_t;
    inc    : boolean;
    found  : lq_pos_t;
  end;

  data_t : record
    valid : boolean;
    late  : boolean;
    idx   : sq_idx_t;
    inc   : boolean;
    value : bit_t;
  end;

  commit_t : record
    stores : 0..2;
    loads  : 0..2;
  end;

  flush_t : record
    valid   : boolean;
    sq_tail : sq_pos_t;
    lq_tail : lq_pos_t;
  end;

  drain_t : record
    valid : boolean;
    idx   : sq_idx_t;
    value : bit_t;
  end;

  lfst_t : record
    valid : boolean;
    pos   : sq_pos_t;
    inc   : boolean;
  end;

  -- inputs chosen for the current cycle
  rn_in_t : 0..4;    -- none, load, load in the set, store, store in the set
  fl_in_t : 0..SQ_DEPTH+LQ_DEPTH;   -- none, at SQ index k-1, at LQ index k-1-SQ_DEPTH

var
  sq       : array [sq_idx_t] of sq_entry_t;
  macro    : array [sq_idx_t] of bit_t;
  lq       : array [lq_idx_t] of lq_entry_t;
  sq_tail  : sq_pos_t;
  lq_tail  : lq_pos_t;
  rn_ready : boolean;
  lfst     : lfst_t;
  rn       : array [1..5] of rename_t;
  ld       : array [1..6] of load_t;
  sa       : array [1..5] of address_t;
  sd       : array [1..4] of data_t;   -- stages 2 to 4 delay the macro write
  cm       : commit_t;
  fl       : flush_t;
  dc       : drain_t;
  pending  : drain_t;   -- cache write in flight
  cache    : bit_t;

  -- core
  core_sq_tail : sq_pos_t;
  core_lq_tail : lq_pos_t;
  arch         : bit_t;
  since_flush  : age_t;
  viol_load    : lq_pos_t;
  viol_valid   : boolean;
  late_sq      : array [sq_idx_t] of boolean;
  late_lq      : array [lq_idx_t] of boolean;

  -- inputs of the cycle
  north_done : boolean;
  in_rn      : rn_in_t;
  in_cm      : 0..2;
  in_fl      : fl_in_t;

-- Positions

function sq_index(p : sq_pos_t) : sq_idx_t;
begin
  return p % SQ_DEPTH;
end;

function lq_index(p : lq_pos_t) : lq_idx_t;
begin
  return p % LQ_DEPTH;
end;

-- Age of two positions in one queue. With a full queue the next position
-- has the oldest entry's index and the other wrap, so equal indices with
-- different wraps mean that a is older.
function sq_older(a : sq_pos_t; b : sq_pos_t) : boolean;
begin
  if (a / SQ_DEPTH) = (b / SQ_DEPTH) then
    return (a % SQ_DEPTH) < (b % SQ_DEPTH);
  else
    return (a % SQ_DEPTH) >= (b % SQ_DEPTH);
  endif;
end;

function lq_older(a : lq_pos_t; b : lq_pos_t) : boolean;
begin
  if (a / LQ_DEPTH) = (b / LQ_DEPTH) then
    return (a % LQ_DEPTH) < (b % LQ_DEPTH);
  else
    return (a % LQ_DEPTH) >= (b % LQ_DEPTH);
  endif;
end;

-- The block's own age compares, which FULL_QUEUE_AGE can set to the rule
-- as the interface reads today
function hw_sq_older(a : sq_pos_t; b : sq_pos_t) : boolean;
begin
  if !FULL_QUEUE_AGE & (a / SQ_DEPTH) != (b / SQ_DEPTH) & (a % SQ_DEPTH) = (b % SQ_DEPTH) then
    return false;
  endif;
  return sq_older(a, b);
end;

function hw_lq_older(a : lq_pos_t; b : lq_pos_t) : boolean;
begin
  if !FULL_QUEUE_AGE & (a / LQ_DEPTH) != (b / LQ_DEPTH) & (a % LQ_DEPTH) = (b % LQ_DEPTH) then
    return false;
  endif;
  return lq_older(a, b);
end;

function sq_next(p : sq_pos_t) : sq_pos_t;
begin
  return (p + 1) % (2 * SQ_DEPTH);
end;

function lq_next(p : lq_pos_t) : lq_pos_t;
begin
  return (p + 1) % (2 * LQ_DEPTH);
end;

-- p lies at or after first and before last, by distance around the ring
function sq_in_range(p : sq_pos_t; first : sq_pos_t; last : sq_pos_t) : boolean;
begin
  return (p + 2 * SQ_DEPTH - first) % (2 * SQ_DEPTH)
       < (last + 2 * SQ_DEPTH - first) % (2 * SQ_DEPTH);
end;

function lq_in_range(p : lq_pos_t; first : lq_pos_t; last : lq_pos_t) : boolean;
begin
  return (p + 2 * LQ_DEPTH - first) % (2 * LQ_DEPTH)
       < (last + 2 * LQ_DEPTH - first) % (2 * LQ_DEPTH);
end;

-- Clearing idle state

procedure clear_sq(var e : sq_entry_t);
begin
  e.live := false;
  undefine e.pos;
  undefine e.addr_valid;
  undefine e.data_valid;
  undefine e.committed;
  undefine e.handed;
  undefine e.dead;
  undefine e.answered;
  undefine e.sa_sent;
  undefine e.sa_age;
  undefine e.sd_sent;
  undefine e.value;
  undefine e.retired;
end;

procedure clear_lq_fields(var e : lq_entry_t);
begin
  undefine e.executed;
  undefine e.sq_pos;
  undefine e.dead;
  undefine e.answered;
  undefine e.search;
  undefine e.value;
  undefine e.retired;
end;

procedure clear_rename(var r : rename_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.set;
  undefine r.sq_pos;
  undefine r.lq_pos;
  undefine r.inc;
  undefine r.dep;
  undefine r.dep_pos;
  undefine r.dep_inc;
  undefine r.dead;
end;

procedure clear_load(var r : load_t);
begin
  r.valid := false;
  undefine r.late;
  undefine r.lq_pos;
  undefine r.sq_pos;
  undefine r.inc;
  undefine r.expect;
  undefine r.exp_src;
  undefine r.result;
  undefine r.src;
  undefine r.exp_data;
  undefine r.data;
end;

procedure clear_address(var r : address_t);
begin
  r.valid := false;
  undefine r.late;
  undefine r.idx;
  undefine r.pos;
  undefine r.inc;
  undefine r.found;
end;

procedure clear_data(var r : data_t);
begin
  r.valid := false;
  undefine r.late;
  undefine r.idx;
  undefine r.inc;
  undefine r.value;
end;

procedure clear_drain(var r : drain_t);
begin
  r.valid := false;
  undefine r.idx;
  undefine r.value;
end;

procedure clear_lfst();
begin
  lfst.valid := false;
  undefine lfst.pos;
  undefine lfst.inc;
end;

procedure clear_inputs();
begin
  north_done := false;
  undefine in_rn;
  undefine in_cm;
  undefine in_fl;
end;

-- Core's view

function sq_alive(i : sq_idx_t) : boolean;
begin
  return sq[i].live & !sq[i].dead & !sq[i].retired;
end;

function lq_alive(i : lq_idx_t) : boolean;
begin
  return lq[i].fate = LIVE & !lq[i].dead & !lq[i].retired;
end;

-- The oldest op the core has not retired: a store (true) or a load (false)
function oldest_is_store(s : sq_idx_t; l : lq_idx_t) : boolean;
begin
  return sq_older(sq[s].pos, lq[l].sq_pos);
end;

-- SQ entry of the oldest store that the core has not retired
function oldest_store(var found : boolean) : sq_idx_t;
var best : sq_idx_t;
begin
  best := 0;
  found := false;
  for i : sq_idx_t do
    if sq[i].live & !sq[i].retired & !sq[i].dead then
      if !found | sq_older(sq[i].pos, sq[best].pos) then
        best := i;
      endif;
      found := true;
    endif;
  endfor;
  return best;
end;

function oldest_load(var found : boolean) : lq_idx_t;
var best : lq_idx_t;
begin
  best := 0;
  found := false;
  for i : lq_idx_t do
    if lq_alive(i) then
      if !found | lq_older(lq[i].pos, lq[best].pos) then
        best := i;
      endif;
      found := true;
    endif;
  endfor;
  return best;
end;

function store_may_retire(i : sq_idx_t) : boolean;
begin
  return sq[i].answered & sq[i].sa_sent & sq[i].sd_sent & sq[i].sa_age >= COMMIT_MIN;
end;

function load_may_retire(i : lq_idx_t) : boolean;
begin
  return lq[i].answered & lq[i].search = DONE
       & !(viol_valid & viol_load = lq[i].pos);
end;

-- The incarnation bit only has to match the copies held elsewhere. Where
-- no copy is held it is set to false, so that states differing only in it
-- are one state.
procedure normalize_incarnations();
var held : boolean;
begin
  for i : sq_idx_t do
    held := (lfst.valid & sq_index(lfst.pos) = i)
          | (sa[1].valid & sa[1].idx = i)
          | (sa[2].valid & sa[2].idx = i)
          | (sd[1].valid & sd[1].idx = i);
    for k : 2..5 do
      if rn[k].valid & rn[k].kind = STORE & sq_index(rn[k].sq_pos) = i then
        held := true;
      endif;
      if rn[k].valid & !isundefined(rn[k].dep) then
        if rn[k].dep & sq_index(rn[k].dep_pos) = i then
          held := true;
        endif;
      endif;
    endfor;
    if !held then
      sq[i].inc := false;
    endif;
  endfor;
  for i : lq_idx_t do
    held := false;
    for k : 1..6 do
      if ld[k].valid & lq_index(ld[k].lq_pos) = i then
        held := true;
      endif;
    endfor;
    for k : 2..5 do
      if rn[k].valid & rn[k].kind = LOAD & lq_index(rn[k].lq_pos) = i then
        held := true;
      endif;
    endfor;
    if !held then
      lq[i].inc := false;
    endif;
  endfor;
end;

-- An entry will be free for a new op of this kind, counting the op in stage 1
function room(r : rn_in_t) : boolean;
var used : 0..SQ_DEPTH + LQ_DEPTH + 1;
begin
  used := 0;
  if r >= 3 then
    for i : sq_idx_t do
      if sq[i].live then used := used + 1; endif;
    endfor;
    if rn[1].valid & rn[1].kind = STORE then used := used + 1; endif;
    return used < SQ_DEPTH;
  else
    for i : lq_idx_t do
      if lq[i].fate = LIVE then used := used + 1; endif;
    endfor;
    if rn[1].valid & rn[1].kind = LOAD then used := used + 1; endif;
    return used < LQ_DEPTH;
  endif;
end;

-- The oldest c ops that the core holds may all retire now
function retire_ok(c : 0..2) : boolean;
var s_found : boolean;
    l_found : boolean;
    s : sq_idx_t;
    l : lq_idx_t;
    skip_s : boolean;
    skip_l : boolean;
    gone_s : sq_idx_t;
    gone_l : lq_idx_t;
    store : boolean;
begin
  gone_s := 0;
  gone_l := 0;
  skip_s := false;
  skip_l := false;
  for k : 1..2 do
    if k <= c then
      s_found := false;
      l_found := false;
      s := 0;
      l := 0;
      for i : sq_idx_t do
        if sq_alive(i) & !(skip_s & i = gone_s) then
          if !s_found | sq_older(sq[i].pos, sq[s].pos) then s := i; endif;
          s_found := true;
        endif;
      endfor;
      for i : lq_idx_t do
        if lq_alive(i) & !(skip_l & i = gone_l) then
          if !l_found | lq_older(lq[i].pos, lq[l].pos) then l := i; endif;
          l_found := true;
        endif;
      endfor;
      if !s_found & !l_found then
        return false;
      endif;
      store := s_found & (!l_found | oldest_is_store(s, l));
      if store then
        if !store_may_retire(s) then return false; endif;
        skip_s := true;
        gone_s := s;
      else
        if !load_may_retire(l) then return false; endif;
        skip_l := true;
        gone_l := l;
      endif;
    endif;
  endfor;
  return true;
end;

-- The interface's search outcome for a load at the pins now
procedure expected_search(sq_pos : sq_pos_t; sa_now : 0..SQ_DEPTH;
                          sd_now : 0..2*SQ_DEPTH;
                          var result : result_t; var src : sq_idx_t);
var any : boolean;
    sent : boolean;
begin
  any := false;
  for i : sq_idx_t do
    sent := sq[i].live & (sq[i].sa_sent | sa_now = i + 1);
    if sent & !sq[i].dead & sq_older(sq[i].pos, sq_pos)
       & (isundefined(sq[i].handed) | sq[i].handed <= CACHE_W) then
      if !any | sq_older(sq[src].pos, sq[i].pos) then
        src := i;
      endif;
      any := true;
    endif;
  endfor;
  if !any then
    result := NONE;
  elsif sq[src].sd_sent | (sd_now != 0 & (sd_now - 1) / 2 = src) then
    result := FORWARD;
  else
    result := REPLAY;
  endif;
end;

startstate
begin
  for i : sq_idx_t do
    clear_sq(sq[i]);
    sq[i].inc := false;
    undefine macro[i];
    late_sq[i] := false;
  endfor;
  for i : lq_idx_t do
    lq[i].fate := EMPTY;
    undefine lq[i].pos;
    lq[i].inc := false;
    clear_lq_fields(lq[i]);
    late_lq[i] := false;
  endfor;
  sq_tail := 0;
  lq_tail := 0;
  core_sq_tail := 0;
  core_lq_tail := 0;
  rn_ready := false;
  clear_lfst();
  for k : 1..5 do clear_rename(rn[k]); endfor;
  for k : 1..6 do clear_load(ld[k]); endfor;
  for k : 1..5 do clear_address(sa[k]); endfor;
  for k : 1..4 do clear_data(sd[k]); endfor;
  cm.stores := 0;
  cm.loads := 0;
  fl.valid := false;
  undefine fl.sq_tail;
  undefine fl.lq_tail;
  clear_drain(dc);
  clear_drain(pending);
  cache := 0;
  arch := 0;
  since_flush := 4;
  viol_valid := false;
  undefine viol_load;
  clear_inputs();
end;

-- North inputs: rename, commit and flush

ruleset r : rn_in_t; c : 0..2; f : fl_in_t do
  rule "choose rename, commit and flush"
    !north_done
    -- a pending violation is flushed in the next cycle
    & (viol_valid -> (f > SQ_DEPTH & lq_alive(f - 1 - SQ_DEPTH)
                      & lq[f - 1 - SQ_DEPTH].pos = viol_load))
    -- flush only at an op the core still holds
    & (f = 0
       | (BRANCH_FLUSH & f <= SQ_DEPTH & sq_alive(f - 1))
       | (f > SQ_DEPTH & lq_alive(f - 1 - SQ_DEPTH)
          & (BRANCH_FLUSH | (viol_valid & lq[f - 1 - SQ_DEPTH].pos = viol_load))))
    & (PREDICT | r = 0 | r = 1 | r = 3)
    & (LOADS | r = 0 | r >= 3)
    -- rename only with ready, and not near a flush
    & (r = 0 | ((RENAME_PAST_READY -> room(r)) & (!RENAME_PAST_READY -> rn_ready)
                & (f = 0 | RENAME_BLACKOUT = 0)
                & since_flush + 1 >= RENAME_BLACKOUT))
    -- retire none while flushing
    & (c = 0 | (f = 0 & retire_ok(c)))
  ==>
  begin
    north_done := true;
    in_rn := r;
    in_cm := c;
    in_fl := f;
  end;
end;

-- West and south inputs, then the clock edge

-- West and south inputs, then the clock edge. Every decision below reads
-- the state of the current cycle (old_*), as the hardware does.

ruleset ls : 0..LQ_DEPTH; ss : 0..SQ_DEPTH; ds : 0..2*SQ_DEPTH; ready : boolean do
  rule "choose pipes and clock"
    north_done
    & (ls = 0
       | (lq_alive(ls - 1) & lq[ls - 1].answered & lq[ls - 1].search = IDLE)
       | (late_lq[ls - 1] & since_flush < LATE_LAST))
    & (ss = 0
       | (sq_alive(ss - 1) & sq[ss - 1].answered & !sq[ss - 1].sa_sent)
       | (late_sq[ss - 1] & since_flush < LATE_LAST))
    & (ds = 0
       | (sq_alive((ds - 1) / 2) & sq[(ds - 1) / 2].answered & !sq[(ds - 1) / 2].sd_sent)
       | (late_sq[(ds - 1) / 2] & since_flush < LATE_LAST))
  ==>
  var
    old_sq    : array [sq_idx_t] of sq_entry_t;
    old_lq    : array [lq_idx_t] of lq_entry_t;
    old_rn    : array [1..5] of rename_t;
    old_ld    : array [1..6] of load_t;
    old_sa    : array [1..5] of address_t;
    old_sd    : array [1..4] of data_t;
    old_cm    : commit_t;
    old_fl    : flush_t;
    old_lfst  : lfst_t;
    old_macro : array [sq_idx_t] of bit_t;
    old_dc    : drain_t;
    old_cache : bit_t;
    old_sq_tail : sq_pos_t;
    old_lq_tail : lq_pos_t;
    found     : boolean;
    found2    : boolean;
    any       : boolean;
    kill      : boolean;
    handshake : boolean;
    s         : sq_idx_t;
    l         : lq_idx_t;
    best      : sq_idx_t;
    free_sq   : -1..SQ_DEPTH + 2;
    free_lq   : -1..LQ_DEPTH + 2;
    pin_sq    : 0..1;
    pin_lq    : 0..1;
    taken_sq  : 0..SQ_DEPTH + 1;
    taken_lq  : 0..LQ_DEPTH + 1;
    fsq       : sq_pos_t;
    flq       : lq_pos_t;
    p         : sq_pos_t;
    q         : lq_pos_t;
    expect    : result_t;
    exp_src   : sq_idx_t;
    ld_live   : boolean;
    sa_live   : boolean;
    sd_live   : boolean;
  begin
    old_sq := sq;
    old_lq := lq;
    old_rn := rn;
    old_ld := ld;
    old_sa := sa;
    old_sd := sd;
    old_cm := cm;
    old_fl := fl;
    old_lfst := lfst;
    old_macro := macro;
    old_dc := dc;
    old_cache := cache;
    old_sq_tail := sq_tail;
    old_lq_tail := lq_tail;

    ---------------------------------------------------------------- core
    -- take the rename response
    if old_rn[5].valid then
      if old_rn[5].dead then
        if CHECK_RESPONSES & since_flush >= 1 & in_fl = 0 then
          error "rename response of a squashed op after the flush";
        endif;
      else
        if old_rn[5].kind = STORE then
          s := sq_index(old_rn[5].sq_pos);
          assert sq[s].live & sq[s].pos = old_rn[5].sq_pos & sq[s].inc = old_rn[5].inc
                 & !sq[s].answered "rename response does not match its store";
          sq[s].answered := true;
        else
          l := lq_index(old_rn[5].lq_pos);
          assert lq[l].fate = LIVE & lq[l].pos = old_rn[5].lq_pos & lq[l].inc = old_rn[5].inc
                 & !lq[l].answered "rename response does not match its load";
          lq[l].answered := true;
        endif;
        if old_rn[5].dep then
          s := sq_index(old_rn[5].dep_pos);
          if !(sq[s].live & sq[s].pos = old_rn[5].dep_pos & sq[s].inc = old_rn[5].dep_inc) then
            error "prediction names a store that is gone or reused";
          endif;
        endif;
      endif;
    endif;

    -- take the load result; the core drops results of squashed loads
    if old_ld[6].valid & !old_ld[6].late then
      l := lq_index(old_ld[6].lq_pos);
      if lq[l].fate = LIVE & lq[l].pos = old_ld[6].lq_pos & lq[l].inc = old_ld[6].inc
         & !lq[l].dead then
        assert lq[l].search = SEARCHING & !lq[l].retired "load result that the load does not expect";
        if old_ld[6].result = REPLAY then
          lq[l].search := IDLE;
          undefine lq[l].value;
        else
          if old_ld[6].result = FORWARD then
            lq[l].value := old_ld[6].data;
          endif;
          lq[l].search := DONE;
        endif;
      endif;
    endif;

    -- retire in order, checking each load against sequential execution
    cm.stores := 0;
    cm.loads := 0;
    for k : 1..2 do
      if k <= in_cm then
        s := oldest_store(found);
        l := oldest_load(found2);
        if found & (!found2 | oldest_is_store(s, l)) then
          assert store_may_retire(s) "core retires a store too early";
          sq[s].retired := true;
          arch := sq[s].value;
          cm.stores := cm.stores + 1;
        else
          assert found2 & load_may_retire(l) "core retires a load too early";
          if lq[l].value != arch then
            error "retired load value differs from sequential execution";
          endif;
          lq[l].retired := true;
          cm.loads := cm.loads + 1;
        endif;
      endif;
    endfor;

    -- take the violation
    if old_sa[5].valid then
      l := lq_index(old_sa[5].found);
      if lq[l].pos = old_sa[5].found
         & (lq[l].fate = RETIRED | (lq[l].fate = LIVE & lq[l].retired)) then
        error "violation for a retired load";
      elsif lq[l].pos = old_sa[5].found & lq_alive(l) then
        if !viol_valid | lq_older(old_sa[5].found, viol_load) then
          viol_valid := true;
          viol_load := old_sa[5].found;
        endif;
      elsif since_flush >= 1 & in_fl = 0 then
        error "violation for a squashed load after the flush";
      endif;
    endif;

    -- drain handshake
    handshake := old_dc.valid & ready;
    if handshake then
      assert sq[old_dc.idx].retired "drain of a store that is not retired";
      assert old_dc.value = sq[old_dc.idx].value "drained data differs from the store's data";
    endif;

    -- flush: the core squashes its own view and restores its tails
    if in_fl != 0 then
      if in_fl <= SQ_DEPTH then
        fsq := sq[in_fl - 1].pos;
        found := false;
        for i : lq_idx_t do
          if lq_alive(i) & sq_older(fsq, lq[i].sq_pos) then
            if !found | lq_older(lq[i].pos, flq) then
              flq := lq[i].pos;
            endif;
            found := true;
          endif;
        endfor;
        if !found & rn[1].valid & rn[1].kind = LOAD & !rn[1].dead then
          flq := rn[1].lq_pos;
          found := true;
        endif;
        if !found then
          flq := core_lq_tail;
        endif;
      else
        flq := lq[in_fl - 1 - SQ_DEPTH].pos;
        fsq := lq[in_fl - 1 - SQ_DEPTH].sq_pos;
      endif;
      for i : sq_idx_t do
        late_sq[i] := false;
        if sq_alive(i) & sq_in_range(sq[i].pos, fsq, core_sq_tail) then
          sq[i].dead := true;
          late_sq[i] := true;
        endif;
      endfor;
      for i : lq_idx_t do
        late_lq[i] := false;
        if lq_alive(i) & lq_in_range(lq[i].pos, flq, core_lq_tail) then
          lq[i].dead := true;
          late_lq[i] := true;
        endif;
      endfor;
      for k : 1..5 do
        if rn[k].valid & !rn[k].dead
           & ((rn[k].kind = STORE & sq_in_range(rn[k].sq_pos, fsq, core_sq_tail))
              | (rn[k].kind = LOAD & lq_in_range(rn[k].lq_pos, flq, core_lq_tail))) then
          rn[k].dead := true;
          old_rn[k].dead := true;
        endif;
      endfor;
      if viol_valid & lq_in_range(viol_load, flq, core_lq_tail) then
        viol_valid := false;
        undefine viol_load;
      endif;
      core_sq_tail := fsq;
      core_lq_tail := flq;
      since_flush := 0;
    elsif since_flush < 4 then
      since_flush := since_flush + 1;
    endif;

    -- requests at the pins: of a live op, or late ones of a squashed op
    ld_live := ls != 0 & lq_alive(ls - 1);
    sa_live := ss != 0 & sq_alive(ss - 1);
    sd_live := ds != 0 & sq_alive((ds - 1) / 2);

    -- the interface's outcome for the load at the pins
    if ld_live then
      expected_search(lq[ls - 1].sq_pos, ss, ds, expect, exp_src);
    endif;

    ---------------------------------------------------------------- block
    -- flush squashes by position in the cycle after it is at the pins
    if old_fl.valid then
      for i : sq_idx_t do
        if old_sq[i].live & sq_in_range(old_sq[i].pos, old_fl.sq_tail, old_sq_tail) then
          assert !old_sq[i].committed "flush squashes a committed store";
          clear_sq(sq[i]);
        endif;
      endfor;
      for i : lq_idx_t do
        if old_lq[i].fate = LIVE & lq_in_range(old_lq[i].pos, old_fl.lq_tail, old_lq_tail) then
          lq[i].fate := SQUASHED;
          clear_lq_fields(lq[i]);
        endif;
      endfor;
    endif;

    -- rename stage 1: allocate at the tails, unless the flush kills it
    for k : 2..5 do
      clear_rename(rn[k]);
    endfor;
    if old_rn[1].valid then
      kill := old_fl.valid & UNKILLED_STAGE != 1;
      if kill then
        if !old_rn[1].dead then
          error "flush kills a rename op that the core did not squash";
        endif;
      else
        if old_rn[1].sq_pos != old_sq_tail | old_rn[1].lq_pos != old_lq_tail then
          error "allocation at a position that the core did not expect";
        endif;
        rn[2] := old_rn[1];
        if old_rn[1].kind = STORE then
          s := sq_index(old_sq_tail);
          if old_sq[s].live then
            error "allocation over a live SQ entry";
          endif;
          clear_sq(sq[s]);
          sq[s].live := true;
          sq[s].pos := old_sq_tail;
          sq[s].inc := !old_sq[s].inc;
          sq[s].addr_valid := false;
          sq[s].data_valid := false;
          sq[s].committed := false;
          sq[s].dead := old_rn[1].dead;
          sq[s].answered := false;
          sq[s].sa_sent := false;
          sq[s].sd_sent := false;
          sq[s].retired := false;
          undefine macro[s];
          rn[2].inc := sq[s].inc;
          sq_tail := sq_next(old_sq_tail);
        else
          l := lq_index(old_lq_tail);
          if old_lq[l].fate = LIVE then
            error "allocation over a live LQ entry";
          endif;
          lq[l].fate := LIVE;
          lq[l].pos := old_lq_tail;
          lq[l].inc := !old_lq[l].inc;
          clear_lq_fields(lq[l]);
          lq[l].executed := false;
          lq[l].sq_pos := old_sq_tail;
          lq[l].dead := old_rn[1].dead;
          lq[l].answered := false;
          lq[l].search := IDLE;
          lq[l].retired := false;
          rn[2].inc := lq[l].inc;
          lq_tail := lq_next(old_lq_tail);
        endif;
      endif;
    endif;
    if old_fl.valid then
      sq_tail := old_fl.sq_tail;
      lq_tail := old_fl.lq_tail;
    endif;

    -- rename stages 2 to 4, with the LFST read and update into stage 4
    if old_rn[2].valid then
      rn[3] := old_rn[2];
    endif;
    if old_rn[3].valid then
      rn[4] := old_rn[3];
      rn[4].dep := false;
      if old_rn[3].set & old_lfst.valid & hw_sq_older(old_lfst.pos, old_rn[3].sq_pos) then
        rn[4].dep := true;
        rn[4].dep_pos := old_lfst.pos;
        rn[4].dep_inc := old_lfst.inc;
      endif;
      if old_rn[3].kind = STORE & old_rn[3].set then
        lfst.valid := true;
        lfst.pos := old_rn[3].sq_pos;
        lfst.inc := old_rn[3].inc;
      endif;
    endif;
    if old_rn[4].valid then
      rn[5] := old_rn[4];
    endif;

    -- a flush kills each rename stage at or beyond the restored tails
    if old_fl.valid then
      for k : 2..4 do
        if old_rn[k].valid & k != UNKILLED_STAGE
           & ((old_rn[k].kind = STORE & !sq_older(old_rn[k].sq_pos, old_fl.sq_tail))
              | (old_rn[k].kind = LOAD & !lq_older(old_rn[k].lq_pos, old_fl.lq_tail))) then
          if !old_rn[k].dead then
            error "flush kills a rename op that the core did not squash";
          endif;
          if k = 3 & old_rn[3].kind = STORE & old_rn[3].set then
            lfst := old_lfst;
          endif;
          clear_rename(rn[k + 1]);
        endif;
      endfor;
      if lfst.valid & sq_in_range(lfst.pos, old_fl.sq_tail, old_sq_tail) then
        clear_lfst();
      endif;
    endif;

    -- load pipe: shift
    for k : 2..6 do
      clear_load(ld[k]);
      if old_ld[k - 1].valid then
        ld[k] := old_ld[k - 1];
      endif;
    endfor;

    -- load pipe: write the LQ entry one stage ahead of the SQ search
    if old_ld[2 - WRITE_LEAD].valid then
      l := lq_index(old_ld[2 - WRITE_LEAD].lq_pos);
      if old_lq[l].fate = LIVE then
        if old_lq[l].inc != old_ld[2 - WRITE_LEAD].inc then
          error "load search written into a reused LQ entry";
        endif;
        if lq[l].fate = LIVE & lq[l].inc = old_lq[l].inc then
          lq[l].executed := true;
        endif;
      endif;
    endif;

    -- load pipe: search the SQ for the youngest older store
    if old_ld[2].valid & !old_ld[2].late then
      any := false;
      for i : sq_idx_t do
        if old_sq[i].live & old_sq[i].addr_valid & hw_sq_older(old_sq[i].pos, old_ld[2].sq_pos) then
          if !any | hw_sq_older(old_sq[best].pos, old_sq[i].pos) then
            best := i;
          endif;
          any := true;
        endif;
      endfor;
      if !any then
        ld[3].result := NONE;
      elsif old_sq[best].data_valid then
        ld[3].result := FORWARD;
        ld[3].src := best;
        ld[3].exp_data := old_sq[best].value;
      else
        ld[3].result := REPLAY;
      endif;
      if CHECK_OUTCOME
         & (ld[3].result != old_ld[2].expect
            | (ld[3].result = FORWARD & ld[3].src != old_ld[2].exp_src)) then
        error "load result differs from the interface";
      endif;
      undefine ld[3].expect;
      undefine ld[3].exp_src;
    endif;

    -- load pipe: read the data macro
    if old_ld[4].valid & !old_ld[4].late & old_ld[4].result = FORWARD then
      if isundefined(old_macro[old_ld[4].src]) then
        error "forwarded data read before the macro write";
      endif;
      ld[5].data := old_macro[old_ld[4].src];
      if ld[5].data != old_ld[4].exp_data then
        error "forwarded data differs from the store's data";
      endif;
      undefine ld[5].src;
      undefine ld[5].exp_data;
    endif;

    -- store-address pipe: shift
    for k : 2..5 do
      clear_address(sa[k]);
    endfor;
    if old_sa[1].valid then
      sa[2] := old_sa[1];
    endif;

    -- store-address pipe: write the SQ entry one stage ahead of the LQ search
    if old_sa[2 - WRITE_LEAD].valid then
      s := old_sa[2 - WRITE_LEAD].idx;
      if old_sq[s].live then
        if old_sq[s].inc != old_sa[2 - WRITE_LEAD].inc then
          error "store address written into a reused SQ entry";
        endif;
        if sq[s].live & sq[s].inc = old_sq[s].inc then
          sq[s].addr_valid := true;
        endif;
        if WRITE_LEAD = 1 then
          sa[2].pos := old_sq[s].pos;
        endif;
      elsif WRITE_LEAD = 1 then
        clear_address(sa[2]);
      endif;
    endif;

    -- store-address pipe: search the LQ for the oldest younger executed load
    if old_sa[2].valid & (WRITE_LEAD = 1 | old_sq[old_sa[2].idx].live) then
      if WRITE_LEAD = 1 then
        p := old_sa[2].pos;
      else
        p := old_sq[old_sa[2].idx].pos;
      endif;
      found := false;
      for i : lq_idx_t do
        if old_lq[i].fate = LIVE & old_lq[i].executed & hw_sq_older(p, old_lq[i].sq_pos) then
          if !found | hw_lq_older(old_lq[i].pos, q) then
            q := old_lq[i].pos;
          endif;
          found := true;
        endif;
      endfor;
      if found then
        sa[3].valid := true;
        sa[3].found := q;
      endif;
    endif;
    if old_sa[3].valid then
      sa[4].valid := true;
      sa[4].found := old_sa[3].found;
    endif;
    if old_sa[4].valid then
      sa[5].valid := true;
      sa[5].found := old_sa[4].found;
    endif;

    -- store-address pipe: a flush drops violations of squashed loads
    if old_fl.valid then
      for k : 3..5 do
        if sa[k].valid & !lq_older(sa[k].found, old_fl.lq_tail) then
          clear_address(sa[k]);
        endif;
      endfor;
    endif;

    -- store-data pipe: data valid on the edge of the macro write
    for k : 2..4 do
      clear_data(sd[k]);
    endfor;
    if old_sd[1].valid then
      s := old_sd[1].idx;
      if old_sq[s].live then
        if old_sq[s].inc != old_sd[1].inc then
          error "store data written into a reused SQ entry";
        endif;
        if sq[s].live & sq[s].inc = old_sq[s].inc then
          sq[s].data_valid := true;
        endif;
        if MACRO_LAG = 0 then
          macro[s] := old_sd[1].value;
        else
          sd[2] := old_sd[1];
        endif;
      endif;
    endif;
    for k : 2..4 do
      if old_sd[k].valid then
        if k = MACRO_LAG + 1 then
          macro[old_sd[k].idx] := old_sd[k].value;
        elsif k < 4 then
          sd[k + 1] := old_sd[k];
        endif;
      endif;
    endfor;

    -- commit marks stores and frees loads, oldest first
    for k : 1..2 do
      if k <= old_cm.stores then
        any := false;
        for i : sq_idx_t do
          if sq[i].live & !sq[i].committed then
            if !any | sq_older(sq[i].pos, sq[best].pos) then
              best := i;
            endif;
            any := true;
          endif;
        endfor;
        assert any & sq[best].retired "commit of a store that the core did not retire";
        sq[best].committed := true;
      endif;
      if k <= old_cm.loads then
        any := false;
        for i : lq_idx_t do
          if lq[i].fate = LIVE then
            if !any | lq_older(lq[i].pos, lq[l].pos) then
              l := i;
            endif;
            any := true;
          endif;
        endfor;
        assert any & lq[l].retired "commit of a load that the core did not retire";
        lq[l].fate := RETIRED;
        clear_lq_fields(lq[l]);
      endif;
    endfor;

    -- drain: free a store after its search window
    for i : sq_idx_t do
      if old_sq[i].live & !isundefined(old_sq[i].handed) then
        if old_sq[i].handed >= SEARCH_WINDOW then
          clear_sq(sq[i]);
        else
          sq[i].handed := old_sq[i].handed + 1;
        endif;
      endif;
    endfor;

    -- drain: hand over, and clear the LFST entry of that store
    if handshake then
      if SEARCH_WINDOW = 0 then
        clear_sq(sq[old_dc.idx]);
      else
        sq[old_dc.idx].handed := 1;
      endif;
      if lfst.valid & lfst.pos = old_sq[old_dc.idx].pos then
        clear_lfst();
      endif;
    endif;

    -- drain: offer the oldest committed store, read from the macro
    if !old_dc.valid | handshake then
      clear_drain(dc);
      any := false;
      for i : sq_idx_t do
        if old_sq[i].live & old_sq[i].committed & isundefined(old_sq[i].handed)
           & !(old_dc.valid & old_dc.idx = i) then
          if !any | sq_older(old_sq[i].pos, old_sq[best].pos) then
            best := i;
          endif;
          any := true;
        endif;
      endfor;
      if any then
        dc.valid := true;
        dc.idx := best;
        if isundefined(old_macro[best]) then
          error "drain reads the macro before the write";
        endif;
        dc.value := old_macro[best];
      endif;
    endif;

    -- cache: a write lands one cycle after the handshake (w = 2)
    if pending.valid then
      cache := pending.value;
    endif;
    clear_drain(pending);
    if handshake then
      pending.valid := true;
      pending.value := old_dc.value;
    endif;

    -- rename ready: free entries after this cycle, before the group at the
    -- pins, from the tails, the input flop and the frees of this cycle
    free_sq := 0;
    free_lq := 0;
    for i : sq_idx_t do
      if !old_sq[i].live
         | (old_fl.valid & sq_in_range(old_sq[i].pos, old_fl.sq_tail, old_sq_tail)) then
        free_sq := free_sq + 1;
      elsif READY_FREES
            & ((!isundefined(old_sq[i].handed) & old_sq[i].handed >= SEARCH_WINDOW)
               | (SEARCH_WINDOW = 0 & handshake & old_dc.idx = i)) then
        free_sq := free_sq + 1;
      endif;
    endfor;
    for i : lq_idx_t do
      if old_lq[i].fate != LIVE
         | (old_fl.valid & lq_in_range(old_lq[i].pos, old_fl.lq_tail, old_lq_tail)) then
        free_lq := free_lq + 1;
      endif;
    endfor;
    if READY_FREES then
      free_lq := free_lq + old_cm.loads;
    endif;
    if READY_INPUT & old_rn[1].valid & !old_fl.valid then
      if old_rn[1].kind = STORE then
        free_sq := free_sq - 1;
      else
        free_lq := free_lq - 1;
      endif;
    endif;

    -- rename ready: select by the group that transfers at the pins
    pin_sq := 0;
    pin_lq := 0;
    if rn_ready & in_rn >= 3 then
      pin_sq := 1;
    elsif rn_ready & in_rn != 0 then
      pin_lq := 1;
    endif;
    rn_ready := free_sq >= READY_FREE + pin_sq & free_lq >= READY_FREE + pin_lq;

    ---------------------------------------------------------------- inputs
    -- flush register
    fl.valid := in_fl != 0;
    undefine fl.sq_tail;
    undefine fl.lq_tail;
    if in_fl != 0 then
      fl.sq_tail := fsq;
      fl.lq_tail := flq;
    endif;

    -- rename group at the pins, at the core's own tails
    clear_rename(rn[1]);
    if in_rn != 0 then
      rn[1].valid := true;
      rn[1].dead := false;
      rn[1].set := in_rn = 2 | in_rn = 4;
      rn[1].sq_pos := core_sq_tail;
      rn[1].lq_pos := core_lq_tail;
      if in_rn <= 2 then
        rn[1].kind := LOAD;
        core_lq_tail := lq_next(core_lq_tail);
      else
        rn[1].kind := STORE;
        core_sq_tail := sq_next(core_sq_tail);
      endif;
    endif;

    -- load search at the pins, with its cache read
    clear_load(ld[1]);
    if ls != 0 then
      l := ls - 1;
      ld[1].valid := true;
      ld[1].inc := old_lq[l].inc;
      ld[1].lq_pos := old_lq[l].pos;
      if ld_live then
        ld[1].late := false;
        ld[1].sq_pos := old_lq[l].sq_pos;
        ld[1].expect := expect;
        if expect = FORWARD then
          ld[1].exp_src := exp_src;
        endif;
        lq[l].search := SEARCHING;
        lq[l].value := old_cache;
      else
        ld[1].late := true;
      endif;
    endif;

    -- store address at the pins
    clear_address(sa[1]);
    if ss != 0 then
      s := ss - 1;
      sa[1].valid := true;
      sa[1].idx := s;
      sa[1].inc := old_sq[s].inc;
      sa[1].late := !sa_live;
      if sa_live then
        sq[s].sa_sent := true;
        sq[s].sa_age := 1;
      endif;
    endif;

    -- store data at the pins
    clear_data(sd[1]);
    if ds != 0 then
      s := (ds - 1) / 2;
      sd[1].valid := true;
      sd[1].idx := s;
      sd[1].inc := old_sq[s].inc;
      sd[1].value := (ds - 1) % 2;
      sd[1].late := !sd_live;
      if sd_live then
        sq[s].sd_sent := true;
        sq[s].value := (ds - 1) % 2;
      endif;
    endif;

    -- age the store addresses
    for i : sq_idx_t do
      if sq[i].live & !isundefined(sq[i].sa_age) & !(ss = i + 1) then
        if sq[i].sa_age < COMMIT_MIN then
          sq[i].sa_age := sq[i].sa_age + 1;
        endif;
      endif;
    endfor;

    -- the late window closes
    if since_flush >= LATE_LAST then
      for i : sq_idx_t do late_sq[i] := false; endfor;
      for i : lq_idx_t do late_lq[i] := false; endfor;
    endif;

    -- the interface's rn_ready: entries taken after this cycle, the group at
    -- the pins included
    if CHECK_READY then
      taken_sq := 0;
      taken_lq := 0;
      for i : sq_idx_t do
        if sq[i].live then taken_sq := taken_sq + 1; endif;
      endfor;
      for i : lq_idx_t do
        if lq[i].fate = LIVE then taken_lq := taken_lq + 1; endif;
      endfor;
      if rn[1].valid & rn[1].kind = STORE then taken_sq := taken_sq + 1; endif;
      if rn[1].valid & rn[1].kind = LOAD then taken_lq := taken_lq + 1; endif;
      if rn_ready != (taken_sq + GROUP_OPS <= SQ_DEPTH & taken_lq + GROUP_OPS <= LQ_DEPTH) then
        error "rn_ready differs from the interface";
      endif;
    endif;

    normalize_incarnations();
    clear_inputs();
  end;
end;

invariant "LFST names a live store that has not drained"
  lfst.valid ->
    (sq[sq_index(lfst.pos)].live & sq[sq_index(lfst.pos)].pos = lfst.pos
     & sq[sq_index(lfst.pos)].inc = lfst.inc
     & isundefined(sq[sq_index(lfst.pos)].handed));

-- A load in stage 3 forwards from a store that is already with the cache
function forwards_after_drain() : boolean;
begin
  if !ld[3].valid | ld[3].late then return false; endif;
  if ld[3].result != FORWARD then return false; endif;
  return !isundefined(sq[ld[3].src].handed);
end;

cover "a load forwards"
  !LOADS | (ld[6].valid & !ld[6].late & ld[6].result = FORWARD);

cover "a load replays"
  !LOADS | (ld[6].valid & !ld[6].late & ld[6].result = REPLAY);

cover "a violation is reported"
  !LOADS | sa[5].valid;

cover "a load forwards from a drained store"
  !LOADS | forwards_after_drain();

cover "a prediction is delivered"
  !PREDICT | (rn[5].valid & !rn[5].dead & rn[5].dep);

cover "a squashed op sends a request"
  (sa[1].valid & sa[1].late) | (sd[1].valid & sd[1].late);

cover "a flush meets an op in rename"
  fl.valid & exists k : 1..4 do rn[k].valid & rn[k].dead endexists;

cover "a store is handed to the cache"
  pending.valid;

liveness "the queues can empty"
  !CHECK_PROGRESS
  | (forall i : sq_idx_t do !sq[i].live endforall
     & forall i : lq_idx_t do lq[i].fate != LIVE endforall);
