-- ---------------------------------------------------------------------------
-- whelk_msg.m  Bank miss, fill and L2 link messages
-- ---------------------------------------------------------------------------

-- One bank, one line of two sectors, two load-store ports. Every bank step
-- (tag stage of a request, tag stage of a fill, one fill response) is atomic.
-- ECO1 selects the rules of release 1.2, and FAULT selects one fault for the
-- negative runs.

const
  PORTS    : 2;
  SECTORS  : 2;
  ENTRIES  : 3;
  TARGETS  : 2;
  REQUESTS : 3;
  INQ      : 2;
  RSPQ     : 2;
  MISSQ    : 2;
  L2CRED   : 2;
  L2OUT    : 2;
  TOPQ     : 1;
  BANKQ    : 2;
  RESETS   : 1;
  MAXVER   : 3;
  ECO1     : true;

  FAULT    : 0;
  F_R1     : 1;
  F_R2     : 2;
  F_R4     : 3;
  F_R8     : 4;
  F_C2     : 5;
  F_CUT    : 6;

type
  port_t   : 0..PORTS-1;
  sector_t : 0..SECTORS-1;
  entry_t  : 0..ENTRIES-1;
  slot_t   : 0..ENTRIES-1;
  ver_t    : 0..MAXVER;
  target_i : 0..TARGETS-1;
  mask_t   : array [sector_t] of boolean;

  request_t : record
    port   : port_t;
    store  : boolean;
    sector : sector_t;
    whole  : boolean;
    floor  : ver_t;
  end;

  target_t : record
    port   : port_t;
    floor  : ver_t;
  end;

  targets_t : array [target_i] of target_t;

  entry_r : record
    valid     : boolean;
    sector    : sector_t;
    slot      : slot_t;
    noinstall : boolean;
    closed    : boolean;
    count     : 0..TARGETS;
    target    : targets_t;
  end;

  response_t : record
    port   : port_t;
    store  : boolean;
    sector : sector_t;
    ver    : ver_t;
    floor  : ver_t;
  end;

  miss_t : record
    write   : boolean;
    sectors : mask_t;
    slot    : slot_t;
    sector  : sector_t;
    ver     : ver_t;
  end;

  fill_t : record
    slot   : slot_t;
    sector : sector_t;
    ver    : ver_t;
  end;

  bank_fill_t : record
    fill   : fill_t;
    done   : boolean;
    count  : 0..TARGETS;
    target : targets_t;
  end;

var
  -- load-store ports
  budget    : 0..REQUESTS;
  pending   : array [port_t] of 0..REQUESTS;
  complete  : array [port_t] of array [sector_t] of ver_t;

  -- reset and link
  link      : boolean;
  resets    : 0..RESETS;

  -- bank
  inq       : array [0..INQ-1] of request_t;
  inq_n     : 0..INQ;
  present   : boolean;
  valid     : mask_t;
  data      : array [sector_t] of ver_t;
  latest    : array [sector_t] of ver_t;
  mshr      : array [entry_t] of entry_r;
  rspq      : array [0..RSPQ-1] of response_t;
  rspq_n    : 0..RSPQ;
  bankq     : array [0..BANKQ-1] of bank_fill_t;
  bankq_n   : 0..BANKQ;

  -- miss path
  missq     : array [0..MISSQ-1] of miss_t;
  missq_n   : 0..MISSQ;
  credit    : 0..L2CRED;

  -- L2
  l2in      : array [0..L2CRED-1] of miss_t;
  l2in_n    : 0..L2CRED;
  l2owe     : 0..L2CRED;
  memory    : array [sector_t] of ver_t;
  l2out     : array [0..L2OUT-1] of fill_t;
  l2out_n   : 0..L2OUT;
  l2fcred   : 0..TOPQ;

  -- fill path
  topq      : array [0..TOPQ-1] of fill_t;
  topq_n    : 0..TOPQ;
  fcred_owe : 0..TOPQ;
  rcred     : 0..BANKQ;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function cached(s : sector_t) : boolean;
begin
  return present & valid[s];
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !mshr[e].valid then n := n + 1; end;
  end;
  return n;
end;

function slot_free(t : slot_t) : boolean;
begin
  return forall e : entry_t do !(mshr[e].valid & mshr[e].slot = t) end;
end;

function install_pending(s : sector_t) : boolean;
begin
  return exists e : entry_t do
    mshr[e].valid & mshr[e].sector = s & !mshr[e].noinstall
  end;
end;

-- open entry a load may merge into
function mergeable(e : entry_t; s : sector_t) : boolean;
begin
  return mshr[e].valid & mshr[e].sector = s & !mshr[e].closed
       & (present -> !mshr[e].noinstall);
end;

function merge_entry(s : sector_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if mergeable(e, s) & mshr[e].count < TARGETS then return e; end;
  end;
  return ENTRIES;
end;

function target_list_full(s : sector_t) : boolean;
begin
  return exists e : entry_t do mergeable(e, s) & mshr[e].count = TARGETS end;
end;

-- entries a load miss fetches
function alloc_need(r : request_t; noinstall : boolean) : 0..SECTORS;
var n : 0..SECTORS;
begin
  n := 0;
  for s : sector_t do
    if s = r.sector | (r.whole & !noinstall & !cached(s) & !install_pending(s)) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A whole-line load waits until its line's entries are free, where release
-- 1.1 fetched its own sector alone.
function entries_short(r : request_t; noinstall : boolean) : boolean;
begin
  if !ECO1 | FAULT = F_CUT then return free_entries() = 0; end;
  return alloc_need(r, noinstall) > free_entries();
end;

function rsp_room() : boolean;
begin
  return FAULT = F_R2 | rspq_n < RSPQ;
end;

function fill_matches(e : entry_t; f : fill_t) : boolean;
begin
  if FAULT = F_R4 then
    return mshr[e].valid & mshr[e].sector = f.sector;
  end;
  return mshr[e].valid & mshr[e].slot = f.slot & mshr[e].sector = f.sector;
end;

-- request at the input-queue head can leave the tag stage
function head_ready() : boolean;
var r : request_t;
begin
  if inq_n = 0 then return false; end;
  r := inq[0];
  if !rsp_room() | missq_n = MISSQ then return false; end;
  if r.store then return true; end;
  if cached(r.sector) then return true; end;
  if merge_entry(r.sector) < ENTRIES then return true; end;
  if target_list_full(r.sector) then return false; end;
  return !entries_short(r, false) | (!present & !entries_short(r, true));
end;

function first_waiting_fill() : 0..BANKQ;
begin
  for i := 0 to BANKQ-1 do
    if i < bankq_n then
      if !bankq[i].done then return i; end;
    end;
  end;
  return BANKQ;
end;

-- reads and fills still owed for {slot, sector}
function owed(t : slot_t; s : sector_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to MISSQ-1 do
    if i < missq_n then
      if !missq[i].write & missq[i].slot = t & missq[i].sectors[s] then n := n + 1; end;
    end;
  end;
  for i := 0 to L2CRED-1 do
    if i < l2in_n then
      if !l2in[i].write & l2in[i].slot = t & l2in[i].sectors[s] then n := n + 1; end;
    end;
  end;
  for i := 0 to L2OUT-1 do
    if i < l2out_n then
      if l2out[i].slot = t & l2out[i].sector = s then n := n + 1; end;
    end;
  end;
  for i := 0 to TOPQ-1 do
    if i < topq_n then
      if topq[i].slot = t & topq[i].sector = s then n := n + 1; end;
    end;
  end;
  for i := 0 to BANKQ-1 do
    if i < bankq_n then
      if !bankq[i].done & bankq[i].fill.slot = t & bankq[i].fill.sector = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function holders(t : slot_t; s : sector_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if mshr[e].valid & mshr[e].slot = t & mshr[e].sector = s then n := n + 1; end;
  end;
  return n;
end;

function port_targets(count : 0..TARGETS; list : targets_t; p : port_t) : 0..TARGETS;
var n : 0..TARGETS;
begin
  n := 0;
  for k : target_i do
    if k < count then
      if list[k].port = p then n := n + 1; end;
    end;
  end;
  return n;
end;

-- requests of port p still waiting for a response
function waiting(p : port_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to INQ-1 do
    if i < inq_n then
      if inq[i].port = p then n := n + 1; end;
    end;
  end;
  for i := 0 to RSPQ-1 do
    if i < rspq_n then
      if rspq[i].port = p then n := n + 1; end;
    end;
  end;
  for e : entry_t do
    if mshr[e].valid then
      n := n + port_targets(mshr[e].count, mshr[e].target, p);
    end;
  end;
  for i := 0 to BANKQ-1 do
    if i < bankq_n then
      if bankq[i].done then
        n := n + port_targets(bankq[i].count, bankq[i].target, p);
      end;
    end;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return inq_n = 0 & rspq_n = 0 & bankq_n = 0 & missq_n = 0 & l2in_n = 0
       & l2out_n = 0 & topq_n = 0 & free_entries() = ENTRIES
       & forall p : port_t do pending[p] = 0 end;
end;

-- ---------------------------------------------------------------------------
-- Queue updates
-- ---------------------------------------------------------------------------

procedure push_response(r : response_t);
begin
  if rspq_n = RSPQ then error "response queue overflow"; end;
  rspq[rspq_n] := r;
  rspq_n := rspq_n + 1;
end;

procedure respond_load(p : port_t; s : sector_t; v : ver_t; floor : ver_t);
var o : response_t;
begin
  o.port := p;
  o.store := false;
  o.sector := s;
  o.ver := v;
  o.floor := floor;
  push_response(o);
end;

procedure push_miss(m : miss_t);
begin
  if missq_n = MISSQ then error "miss queue overflow"; end;
  missq[missq_n] := m;
  missq_n := missq_n + 1;
end;

procedure pop_inq();
begin
  for i := 0 to INQ-2 do inq[i] := inq[i+1]; end;
  inq_n := inq_n - 1;
  undefine inq[inq_n];
end;

procedure pop_rspq();
begin
  for i := 0 to RSPQ-2 do rspq[i] := rspq[i+1]; end;
  rspq_n := rspq_n - 1;
  undefine rspq[rspq_n];
end;

procedure pop_missq();
begin
  for i := 0 to MISSQ-2 do missq[i] := missq[i+1]; end;
  missq_n := missq_n - 1;
  undefine missq[missq_n];
end;

procedure pop_l2in();
begin
  for i := 0 to L2CRED-2 do l2in[i] := l2in[i+1]; end;
  l2in_n := l2in_n - 1;
  undefine l2in[l2in_n];
end;

procedure pop_l2out();
begin
  for i := 0 to L2OUT-2 do l2out[i] := l2out[i+1]; end;
  l2out_n := l2out_n - 1;
  undefine l2out[l2out_n];
end;

procedure pop_topq();
begin
  for i := 0 to TOPQ-1 do
    if i + 1 < topq_n then topq[i] := topq[i+1]; end;
  end;
  topq_n := topq_n - 1;
  undefine topq[topq_n];
end;

procedure pop_bankq();
begin
  for i := 0 to BANKQ-2 do bankq[i] := bankq[i+1]; end;
  bankq_n := bankq_n - 1;
  undefine bankq[bankq_n];
end;

procedure add_target(e : entry_t; r : request_t);
begin
  mshr[e].target[mshr[e].count].port := r.port;
  mshr[e].target[mshr[e].count].floor := r.floor;
  mshr[e].count := mshr[e].count + 1;
end;

procedure free_entry(e : entry_t);
begin
  undefine mshr[e];
  mshr[e].valid := false;
end;

procedure clear_sectors();
begin
  for s : sector_t do valid[s] := false; undefine data[s]; end;
end;

-- ---------------------------------------------------------------------------
-- Reset and link
-- ---------------------------------------------------------------------------

-- Memory survives a reset. The L2 partner resets with rst_n and drops its
-- queues, so versions restart from memory and port history is cleared.
procedure reset_all();
begin
  link := false;
  undefine inq;     inq_n := 0;
  undefine rspq;    rspq_n := 0;
  undefine bankq;   bankq_n := 0;
  undefine missq;   missq_n := 0;
  undefine l2in;    l2in_n := 0;
  undefine l2out;   l2out_n := 0;
  undefine topq;    topq_n := 0;
  for e : entry_t do free_entry(e); end;
  present := false;
  clear_sectors();
  for s : sector_t do latest[s] := memory[s]; end;
  for p : port_t do
    pending[p] := 0;
    for s : sector_t do complete[p][s] := 0; end;
  end;
  credit := 0;
  l2owe := L2CRED;
  l2fcred := 0;
  fcred_owe := 0;
  rcred := BANKQ;
end;

startstate "reset"
begin
  for s : sector_t do memory[s] := 0; end;
  budget := REQUESTS;
  resets := RESETS;
  reset_all();
end;

rule "rst_n asserted"
  resets > 0
==>
begin
  resets := resets - 1;
  reset_all();
end;

rule "tag clear done, l2_link_up rises"
  !link
==>
begin
  link := true;
  fcred_owe := TOPQ;
end;

-- ---------------------------------------------------------------------------
-- Load-store ports
-- ---------------------------------------------------------------------------

ruleset p : port_t; store : boolean; s : sector_t; whole : boolean do
  rule "port request"
    link & budget > 0 & inq_n < INQ & !(store & whole)
  ==>
  var r : request_t;
  begin
    r.port := p;
    r.store := store;
    r.sector := s;
    r.whole := whole;
    if store then
      undefine r.floor;
    else
      r.floor := complete[p][s];
    end;
    inq[inq_n] := r;
    inq_n := inq_n + 1;
    budget := budget - 1;
    pending[p] := pending[p] + 1;
  end;
end;

rule "port response"
  rspq_n > 0
==>
var r : response_t;
begin
  r := rspq[0];
  if r.store then
    if complete[r.port][r.sector] < r.ver then
      complete[r.port][r.sector] := r.ver;
    end;
  else
    assert r.ver >= r.floor "load older than a completed store of its port";
  end;
  pending[r.port] := pending[r.port] - 1;
  pop_rspq();
end;

-- ---------------------------------------------------------------------------
-- Bank tag stage: requests
-- ---------------------------------------------------------------------------

rule "bank store"
  head_ready() & inq[0].store
==>
var r : request_t;
    v : ver_t;
    m : miss_t;
    o : response_t;
begin
  r := inq[0];
  latest[r.sector] := latest[r.sector] + 1;
  v := latest[r.sector];

  -- hit
  if cached(r.sector) then
    data[r.sector] := v;
  end;

  -- pending sector
  for e : entry_t do
    if mshr[e].valid & mshr[e].sector = r.sector then
      mshr[e].noinstall := true;
      mshr[e].closed := true;
    end;
  end;

  -- write-through
  undefine m;
  m.write := true;
  m.sector := r.sector;
  m.ver := v;
  push_miss(m);

  o.port := r.port;
  o.store := true;
  o.sector := r.sector;
  o.ver := v;
  undefine o.floor;
  push_response(o);
  pop_inq();
end;

rule "bank load hit"
  head_ready() & !inq[0].store & cached(inq[0].sector)
==>
var r : request_t;
begin
  r := inq[0];
  respond_load(r.port, r.sector, data[r.sector], r.floor);
  pop_inq();
end;

rule "bank load merge"
  head_ready() & !inq[0].store & !cached(inq[0].sector)
  & merge_entry(inq[0].sector) < ENTRIES
==>
var r : request_t;
begin
  r := inq[0];
  add_target(merge_entry(r.sector), r);
  pop_inq();
end;

-- crowded: every way of the set has a pending install entry of another line
ruleset crowded : boolean do
  rule "bank load allocate"
    head_ready() & !inq[0].store & !cached(inq[0].sector)
    & merge_entry(inq[0].sector) = ENTRIES
    & (crowded -> !present)
    & !entries_short(inq[0], crowded)
  ==>
  var r : request_t;
      mask : mask_t;
      need : 0..SECTORS;
      t : slot_t;
      m : miss_t;
      noinstall : boolean;
      placed : boolean;
  begin
    r := inq[0];
    noinstall := crowded;

    -- sector mask
    need := 0;
    for s : sector_t do
      mask[s] := s = r.sector
               | (r.whole & !noinstall & !cached(s) & !install_pending(s));
      if mask[s] then need := need + 1; end;
    end;
    if need > free_entries() then
      for s : sector_t do mask[s] := s = r.sector; end;
    end;
    if ECO1 & r.whole & !noinstall then
      assert forall s : sector_t do mask[s] | cached(s) | install_pending(s) end
        "whole-line load fetches every missing sector";
    end;

    -- request tag: lowest free slot
    t := 0;
    while !slot_free(t) do t := t + 1; end;

    -- tag write
    if !present & !noinstall then
      present := true;
      clear_sectors();
    end;

    -- entries
    for s : sector_t do
      placed := !mask[s];
      for e : entry_t do
        if !placed & !mshr[e].valid then
          mshr[e].valid := true;
          mshr[e].sector := s;
          mshr[e].slot := t;
          mshr[e].noinstall := noinstall;
          mshr[e].closed := false;
          mshr[e].count := 0;
          if s = r.sector then add_target(e, r); end;
          placed := true;
        end;
      end;
    end;

    m.write := false;
    m.sectors := mask;
    m.slot := t;
    undefine m.sector;
    undefine m.ver;
    push_miss(m);
    pop_inq();
  end;
end;

-- another line takes the way; only a way with no pending install entry
rule "bank evict"
  present & forall s : sector_t do !install_pending(s) end
==>
begin
  present := false;
  clear_sectors();
end;

-- ---------------------------------------------------------------------------
-- Bank tag stage: fills
-- ---------------------------------------------------------------------------

ruleset e : entry_t do
  rule "bank fill"
    first_waiting_fill() < BANKQ
    & fill_matches(e, bankq[first_waiting_fill()].fill)
    & (FAULT = F_C2 -> (inq_n = 0 | head_ready()))
  ==>
  var i : 0..BANKQ-1;
      f : fill_t;
  begin
    i := first_waiting_fill();
    f := bankq[i].fill;
    assert FAULT = F_R4 | holders(f.slot, f.sector) = 1 "fill matches more than one entry";

    if !mshr[e].noinstall then
      assert present "install into an absent line";
      assert f.ver >= latest[f.sector] "fill installs data older than a written-through store";
      valid[f.sector] := true;
      data[f.sector] := f.ver;
    end;

    bankq[i].done := true;
    bankq[i].count := mshr[e].count;
    bankq[i].target := mshr[e].target;
    free_entry(e);
  end;
end;

rule "bank fill with no entry"
  first_waiting_fill() < BANKQ
  & forall e : entry_t do !fill_matches(e, bankq[first_waiting_fill()].fill) end
==>
begin
  error "fill matches no entry";
end;

rule "bank fill response"
  bankq_n > 0 & bankq[0].done & bankq[0].count > 0 & rsp_room()
==>
begin
  respond_load(bankq[0].target[0].port, bankq[0].fill.sector,
               bankq[0].fill.ver, bankq[0].target[0].floor);
  for k := 0 to TARGETS-2 do
    bankq[0].target[k] := bankq[0].target[k+1];
  end;
  bankq[0].count := bankq[0].count - 1;
  undefine bankq[0].target[bankq[0].count];
end;

rule "bank fill retire"
  bankq_n > 0 & bankq[0].done & bankq[0].count = 0
==>
begin
  pop_bankq();
  rcred := rcred + 1;
end;

-- ---------------------------------------------------------------------------
-- Miss path and L2
-- ---------------------------------------------------------------------------

rule "miss send"
  link & missq_n > 0 & credit > 0
==>
begin
  if l2in_n = L2CRED then error "L2 input overflow"; end;
  credit := credit - 1;
  l2in[l2in_n] := missq[0];
  l2in_n := l2in_n + 1;
  pop_missq();
end;

rule "L2 write"
  l2in_n > 0 & l2in[0].write
==>
begin
  memory[l2in[0].sector] := l2in[0].ver;
  l2owe := l2owe + 1;
  pop_l2in();
end;

rule "L2 read"
  l2in_n > 0 & !l2in[0].write
  & l2out_n + (l2in[0].sectors[0] ? 1 : 0) + (l2in[0].sectors[1] ? 1 : 0) <= L2OUT
==>
var f : fill_t;
begin
  for s : sector_t do
    if l2in[0].sectors[s] then
      f.slot := l2in[0].slot;
      f.sector := s;
      f.ver := memory[s];
      l2out[l2out_n] := f;
      l2out_n := l2out_n + 1;
    end;
  end;
  l2owe := l2owe + 1;
  pop_l2in();
end;

-- The L2 partner returns credit only while l2_link_up is high; a credit
-- that arrives while it is low is ignored by the cache.
rule "L2 miss credit"
  l2owe > 0 & (link | FAULT = F_R8)
==>
begin
  l2owe := l2owe - 1;
  if link then
    credit := credit + 1;
  end;
end;

rule "L2 fill"
  l2out_n > 0 & (l2fcred > 0 | FAULT = F_R1)
==>
begin
  if l2fcred > 0 then l2fcred := l2fcred - 1; end;
  if topq_n = TOPQ then error "fill lost at the top fill queue"; end;
  topq[topq_n] := l2out[0];
  topq_n := topq_n + 1;
  pop_l2out();
end;

rule "fill route"
  topq_n > 0 & rcred > 0
==>
var b : bank_fill_t;
begin
  if bankq_n = BANKQ then error "bank fill queue overflow"; end;
  undefine b;
  b.fill := topq[0];
  b.done := false;
  bankq[bankq_n] := b;
  bankq_n := bankq_n + 1;
  rcred := rcred - 1;
  pop_topq();
  fcred_owe := fcred_owe + 1;
end;

rule "fill credit"
  link & fcred_owe > 0
==>
begin
  fcred_owe := fcred_owe - 1;
  l2fcred := l2fcred + 1;
end;

rule "idle"
  quiet() & link & resets = 0 & l2owe = 0 & fcred_owe = 0
  & budget = 0
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "cached sector holds the newest store"
  forall s : sector_t do cached(s) -> data[s] = latest[s] end;

invariant "one entry per slot and sector, one fill owed per entry"
  forall t : slot_t do forall s : sector_t do
    holders(t, s) <= 1 & owed(t, s) = holders(t, s)
  end end;

invariant "every request answered exactly once"
  forall p : port_t do waiting(p) = pending[p] end;

invariant "miss credits conserved"
  credit + l2in_n + l2owe = L2CRED;

invariant "fill credits conserved"
  link -> l2fcred + topq_n + fcred_owe = TOPQ;

invariant "router credits conserved"
  rcred + bankq_n = BANKQ;

liveness "every request drains"
  quiet();
