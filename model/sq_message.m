-- Treehopper-SQ message model

const
  OPS   : 3;
  ADDRS : 1;
  BYTES : 2;

  -- Protections of the design. Each is true in the design. A reviewer sets
  -- one to false to see the failure that it prevents (run.sh does this).
  CHECK_VIOLATION    : true;  -- a store address searches the LQ for younger executed loads
  REPLAY_TWO_STORES  : true;  -- a load whose bytes come from two stores replays
  REPLAY_NO_DATA     : true;  -- a load that finds a store without data replays
  RETIRE_AFTER_CHECK : true;  -- a store retires after its violation check has reached the core
  SEARCH_TILL_CACHED : true;  -- a drained store stays searchable until the cache has it
  SQUASH_LOADS       : true;  -- a flush squashes LQ entries as well as SQ entries
  QUIET_BEFORE_REUSE : true;  -- requests of a squashed op are gone before its entry is reused

  -- Run size. With three ops and branch flushes the progress check does not
  -- finish in five minutes, so run.sh checks progress on the smaller cuts.
  BRANCH_FLUSH   : true;   -- the core may flush at any op, not only on a violation
  CHECK_PROGRESS : true;   -- every program can still complete (slow)

type
  op_t     : 0..OPS-1;
  addr_t   : 0..ADDRS-1;
  byte_t   : 0..BYTES-1;
  bit_t    : 0..1;
  word_t   : array [byte_t] of bit_t;
  mask_t   : array [byte_t] of boolean;
  kind_t   : enum { LOAD, STORE };
  stage_t  : enum { UNSENT, ACTIVE, RETIRED };
  search_t : enum { IDLE, SEARCHING, DONE };
  result_t : enum { NONE, FORWARD, REPLAY };

  -- Core's own view of one op in program order
  core_op_t : record
    stage   : stage_t;
    kind    : kind_t;
    addr    : addr_t;
    mask    : mask_t;
    data    : word_t;
    sa_sent : boolean;
    sd_sent : boolean;
    search  : search_t;
  end;

  -- SQ or LQ entry of one op in the block
  entry_t : record
    live       : boolean;
    kind       : kind_t;
    addr_valid : boolean;
    addr       : addr_t;
    mask       : mask_t;
    data_valid : boolean;
    data       : word_t;
    executed   : boolean;
    committed  : boolean;
    drained    : boolean;
  end;

  -- stale marks a request of an op that the core has squashed since
  request_t : record
    valid : boolean;
    stale : boolean;
    addr  : addr_t;
    mask  : mask_t;
    data  : word_t;
  end;

  -- late marks a message of an op that the core has squashed since
  response_t : record
    valid  : boolean;
    late   : boolean;
    result : result_t;
    fmask  : mask_t;
    fdata  : word_t;
    cval   : word_t;
  end;

  flush_t : record
    valid : boolean;
    tail  : op_t;
  end;

  drain_t : record
    valid : boolean;
    addr  : addr_t;
    mask  : mask_t;
    data  : word_t;
  end;

var
  core     : array [op_t] of core_op_t;
  entry    : array [op_t] of entry_t;
  sa_req   : array [op_t] of request_t;
  sd_req   : array [op_t] of request_t;
  ld_req   : array [op_t] of request_t;
  ld_resp  : array [op_t] of response_t;
  viol     : array [op_t] of response_t;
  flush    : flush_t;
  dc       : array [op_t] of drain_t;
  cache    : array [addr_t] of word_t;
  arch     : array [addr_t] of word_t;
  in_cache : array [op_t] of boolean;

-- Helpers

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.stale;
  undefine r.addr;
  undefine r.mask;
  undefine r.data;
end;

procedure clear_response(var r : response_t);
begin
  r.valid := false;
  undefine r.late;
  undefine r.result;
  undefine r.fmask;
  undefine r.fdata;
  undefine r.cval;
end;

procedure clear_entry(var e : entry_t);
begin
  e.live := false;
  undefine e.kind;
  undefine e.addr_valid;
  undefine e.addr;
  undefine e.mask;
  undefine e.data_valid;
  undefine e.data;
  undefine e.executed;
  undefine e.committed;
  undefine e.drained;
end;

procedure clear_core_fields(var c : core_op_t);
begin
  undefine c.kind;
  undefine c.addr;
  undefine c.mask;
  undefine c.data;
  undefine c.sa_sent;
  undefine c.sd_sent;
  undefine c.search;
end;

procedure clear_drain(var d : drain_t);
begin
  d.valid := false;
  undefine d.addr;
  undefine d.mask;
  undefine d.data;
end;

function overlaps(a : mask_t; b : mask_t) : boolean;
begin
  return exists x : byte_t do a[x] & b[x] endexists;
end;

-- A request of op i sent before the core squashed it is still in flight
function stale_request(i : op_t) : boolean;
begin
  return (sa_req[i].valid & sa_req[i].stale)
       | (sd_req[i].valid & sd_req[i].stale)
       | (ld_req[i].valid & ld_req[i].stale);
end;

-- The core has flushed op i and the block has not yet taken the flush
function squash_pending(i : op_t) : boolean;
begin
  return flush.valid & i >= flush.tail;
end;

-- A request may be written only into the entry of its own op
procedure check_owner(i : op_t; stale : boolean);
begin
  if stale then
    if entry[i].live & !squash_pending(i) then
      error "request of a squashed op written into a reused entry";
    endif;
  else
    assert entry[i].live "request of a live op finds no entry";
  endif;
end;

-- Drop the payload of a message that only has to arrive, to keep states few
procedure mark_stale(var r : request_t);
begin
  r.stale := true;
  undefine r.addr;
  undefine r.mask;
  undefine r.data;
end;

procedure mark_late(var r : response_t);
begin
  r.late := true;
  undefine r.result;
  undefine r.fmask;
  undefine r.fdata;
  undefine r.cval;
end;

-- Core squashes op k and every younger op
procedure core_flush(k : op_t);
begin
  for j : op_t do
    if j >= k then
      assert core[j].stage != RETIRED "flush of a retired op";
      if core[j].stage != UNSENT then
        core[j].stage := UNSENT;
        clear_core_fields(core[j]);
      endif;
      if sa_req[j].valid then mark_stale(sa_req[j]); endif;
      if sd_req[j].valid then mark_stale(sd_req[j]); endif;
      if ld_req[j].valid then mark_stale(ld_req[j]); endif;
      if ld_resp[j].valid then mark_late(ld_resp[j]); endif;
      if viol[j].valid then mark_late(viol[j]); endif;
    endif;
  endfor;
  flush.valid := true;
  flush.tail := k;
end;

function finished() : boolean;
begin
  return forall i : op_t do
           core[i].stage = RETIRED & (core[i].kind = LOAD | in_cache[i])
         endforall
       & forall i : op_t do
           !sa_req[i].valid
           & !sd_req[i].valid & !ld_req[i].valid & !ld_resp[i].valid
           & !viol[i].valid & !dc[i].valid
         endforall
       & !flush.valid;
end;

startstate
begin
  for i : op_t do
    core[i].stage := UNSENT;
    clear_core_fields(core[i]);
    clear_entry(entry[i]);
    clear_request(sa_req[i]);
    clear_request(sd_req[i]);
    clear_request(ld_req[i]);
    clear_response(ld_resp[i]);
    clear_response(viol[i]);
    clear_drain(dc[i]);
    in_cache[i] := false;
  endfor;
  flush.valid := false;
  undefine flush.tail;
  for a : addr_t do
    for b : byte_t do
      cache[a][b] := 0;
      arch[a][b] := 0;
    endfor;
  endfor;
end;

-- Core: rename the next op, choosing what it is. Allocation and the
-- rename response are one step here, since their race with a flush is
-- covered by the pipeline model.

procedure allocate(i : op_t; k : kind_t);
begin
  clear_entry(entry[i]);
  entry[i].live := true;
  entry[i].kind := k;
  entry[i].addr_valid := false;
  entry[i].data_valid := false;
  entry[i].executed := false;
  entry[i].committed := false;
  entry[i].drained := false;
end;

function may_rename(i : op_t) : boolean;
begin
  return core[i].stage = UNSENT & !flush.valid
       & (!QUIET_BEFORE_REUSE | !stale_request(i))
       & forall j : op_t do j < i -> core[j].stage != UNSENT endforall;
end;

-- Both bytes of a store carry one chosen bit, to keep the state space small.
ruleset i : op_t; a : addr_t; m0 : boolean; m1 : boolean; d : bit_t do
  rule "core renames a store"
    may_rename(i) & (m0 | m1)
  ==>
  begin
    core[i].stage := ACTIVE;
    core[i].kind := STORE;
    core[i].addr := a;
    core[i].mask[0] := m0;
    core[i].mask[1] := m1;
    core[i].data[0] := d;
    core[i].data[1] := d;
    core[i].sa_sent := false;
    core[i].sd_sent := false;
    allocate(i, STORE);
  end;
end;

ruleset i : op_t; a : addr_t; m0 : boolean; m1 : boolean do
  rule "core renames a load"
    may_rename(i) & (m0 | m1)
  ==>
  begin
    core[i].stage := ACTIVE;
    core[i].kind := LOAD;
    core[i].addr := a;
    core[i].mask[0] := m0;
    core[i].mask[1] := m1;
    core[i].search := IDLE;
    allocate(i, LOAD);
  end;
end;

-- Core: issue to the pipes

ruleset i : op_t do
  rule "core sends a store address"
    core[i].stage = ACTIVE & core[i].kind = STORE & !core[i].sa_sent
    & !sa_req[i].valid
  ==>
  begin
    core[i].sa_sent := true;
    sa_req[i].valid := true;
    sa_req[i].stale := false;
    sa_req[i].addr := core[i].addr;
    sa_req[i].mask := core[i].mask;
  end;

  rule "core sends store data"
    core[i].stage = ACTIVE & core[i].kind = STORE & !core[i].sd_sent
    & !sd_req[i].valid
  ==>
  begin
    core[i].sd_sent := true;
    sd_req[i].valid := true;
    sd_req[i].stale := false;
    sd_req[i].data := core[i].data;
  end;

  rule "core sends a load search"
    core[i].stage = ACTIVE & core[i].kind = LOAD & core[i].search = IDLE
    & !ld_req[i].valid & !ld_resp[i].valid
  ==>
  begin
    core[i].search := SEARCHING;
    ld_req[i].valid := true;
    ld_req[i].stale := false;
    ld_req[i].addr := core[i].addr;
    ld_req[i].mask := core[i].mask;
  end;
end;

-- Core: flush at any op that is not retired (a branch misprediction)

ruleset k : op_t do
  rule "core flushes"
    BRANCH_FLUSH & !flush.valid & core[k].stage = ACTIVE
  ==>
  begin
    core_flush(k);
  end;
end;

-- Core: retire the oldest op

ruleset i : op_t do
  rule "core retires a store"
    core[i].stage = ACTIVE & core[i].kind = STORE
    & core[i].sa_sent & core[i].sd_sent & !flush.valid
    & forall j : op_t do j < i -> core[j].stage = RETIRED endforall
    & !sa_req[i].valid & !sd_req[i].valid
    & (!RETIRE_AFTER_CHECK
       | forall j : op_t do !(viol[j].valid & !viol[j].late) endforall)
  ==>
  begin
    core[i].stage := RETIRED;
    for b : byte_t do
      if core[i].mask[b] then
        arch[core[i].addr][b] := core[i].data[b];
      endif;
    endfor;
    assert entry[i].live "retired store has no entry";
    entry[i].committed := true;
  end;

  rule "core retires a load"
    core[i].stage = ACTIVE & core[i].kind = LOAD & core[i].search = DONE
    & !flush.valid
    & forall j : op_t do j < i -> core[j].stage = RETIRED endforall
  ==>
  begin
    for b : byte_t do
      if core[i].mask[b] then
        assert core[i].data[b] = arch[core[i].addr][b]
          "retired load value differs from sequential execution";
      endif;
    endfor;
    core[i].stage := RETIRED;
    clear_core_fields(core[i]);
    core[i].kind := LOAD;
    assert entry[i].live "retired load has no entry";
    clear_entry(entry[i]);
  end;
end;

-- Core: responses from the block

ruleset i : op_t do
  rule "core takes a load result"
    ld_resp[i].valid
  ==>
  begin
    if !ld_resp[i].late then
      if core[i].stage != ACTIVE | core[i].kind != LOAD | core[i].search != SEARCHING then
        error "load result that the op does not expect";
      endif;
      if ld_resp[i].result = REPLAY then
        core[i].search := IDLE;
      else
        for b : byte_t do
          if core[i].mask[b] then
            if ld_resp[i].result = FORWARD & ld_resp[i].fmask[b] then
              core[i].data[b] := ld_resp[i].fdata[b];
            else
              core[i].data[b] := ld_resp[i].cval[b];
            endif;
          endif;
        endfor;
        core[i].search := DONE;
      endif;
    endif;
    clear_response(ld_resp[i]);
  end;

  -- A violation flush waits for a flush already in flight to be taken.
  rule "core takes a violation"
    viol[i].valid & (viol[i].late | !flush.valid)
  ==>
  begin
    if !viol[i].late then
      if core[i].stage = RETIRED then
        error "violation for a retired load";
      elsif core[i].stage != ACTIVE | core[i].kind != LOAD then
        error "violation that the op does not expect";
      endif;
      core_flush(i);
    endif;
    clear_response(viol[i]);
  end;
end;

-- Block: store address, with the violation search

ruleset i : op_t do
  rule "block takes a store address"
    sa_req[i].valid
  ==>
  var found : boolean;
      oldest : op_t;
  begin
    if entry[i].live then
      check_owner(i, sa_req[i].stale);
      assert entry[i].kind = STORE "store address written into a load entry";
      if sa_req[i].stale then
        -- the squashed op's payload is not kept, so any address will do
        sa_req[i].addr := 0;
        sa_req[i].mask[0] := true;
        sa_req[i].mask[1] := false;
      endif;
      entry[i].addr_valid := true;
      entry[i].addr := sa_req[i].addr;
      entry[i].mask := sa_req[i].mask;
      found := false;
      if CHECK_VIOLATION then
        for j : op_t do
          if !found & j > i & entry[j].live & entry[j].kind = LOAD
             & entry[j].executed & entry[j].addr = sa_req[i].addr
             & overlaps(entry[j].mask, sa_req[i].mask) then
            found := true;
            oldest := j;
          endif;
        endfor;
      endif;
      if found then
        clear_response(viol[oldest]);
        viol[oldest].valid := true;
        viol[oldest].late := squash_pending(oldest);
      endif;
    else
      assert sa_req[i].stale "store address of a live op finds no entry";
    endif;
    clear_request(sa_req[i]);
  end;

  rule "block takes store data"
    sd_req[i].valid
  ==>
  begin
    if entry[i].live then
      check_owner(i, sd_req[i].stale);
      assert entry[i].kind = STORE "store data written into a load entry";
      if sd_req[i].stale then
        sd_req[i].data[0] := 0;
        sd_req[i].data[1] := 0;
      endif;
      entry[i].data_valid := true;
      entry[i].data := sd_req[i].data;
    else
      assert sd_req[i].stale "store data of a live op finds no entry";
    endif;
    clear_request(sd_req[i]);
  end;
end;

-- Block: load search

ruleset i : op_t do
  rule "block takes a load search"
    ld_req[i].valid & !ld_resp[i].valid
  ==>
  var source : array [byte_t] of op_t;
      hit : mask_t;
      youngest : op_t;
      any : boolean;
      two : boolean;
      result : result_t;
  begin
    if ld_req[i].stale then
      -- a squashed op's search writes its entry if it is still there
      clear_response(ld_resp[i]);
      ld_resp[i].valid := true;
      ld_resp[i].late := true;
      if entry[i].live then
        check_owner(i, true);
        entry[i].executed := true;
        entry[i].addr_valid := true;
        entry[i].addr := 0;
        entry[i].mask[0] := true;
        entry[i].mask[1] := false;
      endif;
      clear_request(ld_req[i]);
      return;
    endif;

    -- find the youngest older store per byte
    for b : byte_t do
      hit[b] := false;
      if ld_req[i].mask[b] then
        for j : op_t do
          if j < i & entry[j].live & entry[j].kind = STORE & entry[j].addr_valid
             & entry[j].addr = ld_req[i].addr & entry[j].mask[b] then
            hit[b] := true;
            source[b] := j;
          endif;
        endfor;
      endif;
    endfor;

    -- classify
    any := false;
    two := false;
    for b : byte_t do
      if hit[b] then
        if !any then
          youngest := source[b];
        elsif source[b] != youngest then
          two := true;
          if source[b] > youngest then
            youngest := source[b];
          endif;
        endif;
        any := true;
      endif;
    endfor;
    if !any then
      result := NONE;
    elsif two & REPLAY_TWO_STORES then
      result := REPLAY;
    elsif !entry[youngest].data_valid then
      if REPLAY_NO_DATA then result := REPLAY; else result := NONE; endif;
    else
      result := FORWARD;
    endif;

    -- respond, with the cache read taken at the same moment
    ld_resp[i].valid := true;
    ld_resp[i].late := squash_pending(i);
    ld_resp[i].result := result;
    ld_resp[i].cval := cache[ld_req[i].addr];
    if result = FORWARD then
      for b : byte_t do
        ld_resp[i].fmask[b] := hit[b] & source[b] = youngest;
      endfor;
      ld_resp[i].fdata := entry[youngest].data;
    endif;

    -- mark the LQ entry executed
    assert entry[i].live "load search of a live op finds no entry";
    assert entry[i].kind = LOAD "load search written into a store entry";
    entry[i].executed := true;
    entry[i].addr_valid := true;
    entry[i].addr := ld_req[i].addr;
    entry[i].mask := ld_req[i].mask;
    clear_request(ld_req[i]);
  end;
end;

-- Block: flush

rule "block takes a flush"
  flush.valid
==>
begin
  for j : op_t do
    if j >= flush.tail & entry[j].live & (SQUASH_LOADS | entry[j].kind = STORE) then
      assert !entry[j].committed "flush squashes a committed store";
      clear_entry(entry[j]);
    endif;
  endfor;
  flush.valid := false;
  undefine flush.tail;
end;

-- Block: drain committed stores in order

ruleset i : op_t do
  rule "block drains a store"
    entry[i].live & entry[i].kind = STORE & entry[i].committed & !entry[i].drained
    & !dc[i].valid
    & forall j : op_t do
        j < i -> !(entry[j].live & entry[j].kind = STORE & !entry[j].drained)
      endforall
  ==>
  begin
    assert entry[i].addr = core[i].addr & entry[i].mask = core[i].mask
           & entry[i].data = core[i].data "drained store differs from the program";
    dc[i].valid := true;
    dc[i].addr := entry[i].addr;
    dc[i].mask := entry[i].mask;
    dc[i].data := entry[i].data;
    entry[i].drained := true;
    if !SEARCH_TILL_CACHED then
      clear_entry(entry[i]);
    endif;
  end;
end;

-- Cache: write in drain order

ruleset i : op_t do
  rule "cache writes a store"
    dc[i].valid & forall j : op_t do j < i -> !dc[j].valid endforall
  ==>
  begin
    assert forall j : op_t do
             (j < i & core[j].stage = RETIRED & core[j].kind = STORE) -> in_cache[j]
           endforall "stores reach the cache out of order";
    for b : byte_t do
      if dc[i].mask[b] then
        cache[dc[i].addr][b] := dc[i].data[b];
      endif;
    endfor;
    in_cache[i] := true;
    clear_drain(dc[i]);
    if SEARCH_TILL_CACHED then
      clear_entry(entry[i]);
    endif;
    clear_core_fields(core[i]);
    core[i].kind := STORE;
  end;
end;

rule "program complete"
  finished()
==>
begin
end;

invariant "cache equals sequential memory when complete"
  finished() -> forall a : addr_t do cache[a] = arch[a] endforall;

liveness "every program completes"
  !CHECK_PROGRESS | finished();

cover "a load forwards"
  exists i : op_t do ld_resp[i].valid & !ld_resp[i].late & ld_resp[i].result = FORWARD endexists;

cover "a load replays"
  exists i : op_t do ld_resp[i].valid & !ld_resp[i].late & ld_resp[i].result = REPLAY endexists;

cover "a violation reaches the core"
  exists i : op_t do viol[i].valid & !viol[i].late endexists;

cover "a squashed op's request is in flight"
  exists i : op_t do stale_request(i) endexists;

cover "a drained store is still searched"
  exists i : op_t do entry[i].live & entry[i].drained endexists;
