-- ---------------------------------------------------------------------------
-- whelk_pipe.m  Bank tag pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- One bank, one set of two ways, three lines, two sectors a line. One rule
-- firing is one clock cycle. ECO1 selects the rules of release 1.2, and
-- FAULT selects one fault for the negative runs.

const
  LINES    : 3;
  WAYS     : 2;
  SECTORS  : 2;
  ENTRIES  : 3;
  TARGETS  : 2;
  REQUESTS : 3;
  INQ      : 2;
  RSPQ     : 2;
  MISSQ    : 2;
  FILLQ    : 4;
  ALLKINDS : true;
  STORES   : true;
  ECO1     : true;

  FAULT      : 0;
  F_C1       : 1;
  F_BUBBLE   : 2;
  F_R3       : 3;
  F_C2       : 4;
  F_FILLRACE : 5;
  F_GAP      : 6;
  F_TURN     : 7;
  F_DROPHELD : 8;
  F_DROPQUIET: 9;
  F_DROPWAY  : 10;
  F_EARLY    : 11;
  F_CUT      : 12;
  F_WAITFOUR : 13;
  F_NEEDNOW  : 14;
  F_NOCHECK  : 15;
  F_FWDWRITE : 16;

type
  line_t   : scalarset(LINES);
  way_t    : 0..WAYS-1;
  sector_t : 0..SECTORS-1;
  entry_t  : 0..ENTRIES-1;
  slot_t   : 0..ENTRIES-1;
  id_t     : 0..REQUESTS-1;
  target_i : 0..TARGETS-1;
  fill_i   : 0..FILLQ-1;
  mask_t   : array [sector_t] of boolean;

  kind_t   : enum { LOAD, LOAD_WHOLE, STORE_FULL, STORE_PART };
  op_t     : enum { EMPTY, REQ, FILL };
  act_t    : enum { HIT, STORE_HIT, STORE_MISS, MERGE, ALLOC, READ,
                    FILL_WRITE, FILL_QUIET };
  fstate_t : enum { WAITING, IN_PIPE, SENDING };

  request_t : record
    id     : id_t;
    line   : line_t;
    sector : sector_t;
    kind   : kind_t;
  end;

  tagword_t : record
    valid  : boolean;
    line   : line_t;
    mask   : mask_t;
  end;

  entry_r : record
    valid     : boolean;
    line      : line_t;
    sector    : sector_t;
    way       : way_t;
    slot      : slot_t;
    noinstall : boolean;
    closed    : boolean;
    count     : 0..TARGETS;
    target    : array [target_i] of id_t;
  end;

  stage_t : record
    op     : op_t;
    req    : request_t;
    fill   : fill_i;
    act    : act_t;
    way    : way_t;
    word   : tagword_t;
    entry  : entry_t;
    slot   : slot_t;
    mask   : mask_t;
    drop   : boolean;
  end;

  fill_t : record
    state  : fstate_t;
    slot   : slot_t;
    sector : sector_t;
    line   : line_t;
    count  : 0..TARGETS;
    target : array [target_i] of id_t;
  end;

  owed_t : record
    slot   : slot_t;
    sector : sector_t;
    line   : line_t;
  end;

  miss_t : record
    write  : boolean;
    slot   : slot_t;
    line   : line_t;
    mask   : mask_t;
  end;

var
  -- tag macro, data pair, replacement
  tagw     : array [way_t] of tagword_t;
  data     : array [way_t] of array [sector_t] of line_t;
  plru     : way_t;

  -- tables and queues
  mshr     : array [entry_t] of entry_r;
  inq      : array [0..INQ-1] of request_t;
  inq_n    : 0..INQ;
  issued   : 0..2;
  replay   : boolean;
  need     : 0..SECTORS;
  starved  : boolean;
  gap      : boolean;
  turn     : boolean;
  passed   : 0..1;
  fillq    : array [fill_i] of fill_t;
  fillq_n  : 0..FILLQ;
  rsp_n    : 0..RSPQ;
  rsp_resv : 0..RSPQ;
  missq    : array [0..MISSQ-1] of miss_t;
  missq_n  : 0..MISSQ;
  miss_resv: 0..MISSQ;

  -- pipeline
  s1, s2, s3, s4 : stage_t;

  -- environment
  budget   : 0..REQUESTS;
  answered : array [id_t] of boolean;
  l2       : array [entry_t] of owed_t;
  l2_n     : 0..ENTRIES;
  tick     : boolean;

-- ---------------------------------------------------------------------------
-- Queries
-- ---------------------------------------------------------------------------

function matches(w : tagword_t; l : line_t) : boolean;
begin
  if FAULT = F_R3 then
    return !isundefined(w.line) & w.line = l;
  end;
  return w.valid & w.line = l;
end;

function way_invalid(w : tagword_t) : boolean;
begin
  if FAULT = F_R3 then
    return forall s : sector_t do !w.mask[s] end;
  end;
  return !w.valid;
end;

function is_store(k : kind_t) : boolean;
begin
  return k = STORE_FULL | k = STORE_PART;
end;

function install_pending_way(w : way_t) : boolean;
begin
  return exists e : entry_t do
    mshr[e].valid & !mshr[e].noinstall & mshr[e].way = w
  end;
end;

function install_pending(l : line_t; s : sector_t) : boolean;
begin
  return exists e : entry_t do
    mshr[e].valid & !mshr[e].noinstall & mshr[e].line = l & mshr[e].sector = s
  end;
end;

function mergeable(e : entry_t; l : line_t; s : sector_t; present : boolean) : boolean;
begin
  return mshr[e].valid & mshr[e].line = l & mshr[e].sector = s & !mshr[e].closed
       & (present -> !mshr[e].noinstall);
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

function is_load(st : stage_t) : boolean;
begin
  if st.op != REQ then return false; end;
  return !is_store(st.req.kind);
end;

-- Entries expected free at the S2 of a load issued now, counted from the
-- registered free entries: one less for each load in S1 and S2, one more
-- for each fill there.
function expected_count(free0 : 0..ENTRIES) : -2..ENTRIES+2;
var n : -2..ENTRIES+2;
begin
  n := free0;
  if is_load(s1) then n := n - 1; end;
  if is_load(s2) then n := n - 1; end;
  if s1.op = FILL then n := n + 1; end;
  if s2.op = FILL then n := n + 1; end;
  return n;
end;

-- Issue check. Release 1.1 holds a whole-line load for a whole line.
function entries_expected(k : kind_t; free0 : 0..ENTRIES) : boolean;
begin
  if is_store(k) then return true; end;
  if k = LOAD_WHOLE & (!ECO1 | FAULT = F_WAITFOUR) then
    return expected_count(free0) >= SECTORS;
  end;
  return expected_count(free0) >= 1;
end;

function entry_of(f : fill_t) : 0..ENTRIES;
begin
  for x : entry_t do
    if mshr[x].valid & mshr[x].slot = f.slot & mshr[x].sector = f.sector then
      return x;
    end;
  end;
  return ENTRIES;
end;

-- Install fill in S3 holding the tag word of way w, written or dropped
function word_in_s3(w : way_t) : boolean;
begin
  return s3.op = FILL & s3.act = FILL_WRITE & s3.way = w;
end;

-- Current tag word of a way: a dropped write lives on in S3 and then in the
-- fill behind it, so the macro alone can be one fill behind.
function current_word(w : way_t) : tagword_t;
begin
  if word_in_s3(w) then return s3.word; end;
  return tagw[w];
end;

-- A valid word's sector bit is set exactly when the data pair holds its
-- line's sector. The fill in S3 writes its own sector's data at the end of
-- the cycle.
function word_agrees(w : way_t; s : sector_t) : boolean;
var cur : tagword_t;
begin
  cur := current_word(w);
  if !cur.valid then return true; end;
  if word_in_s3(w) then
    if fillq[s3.fill].sector = s then return true; end;
  end;
  return cur.mask[s] = (!isundefined(data[w][s]) & data[w][s] = cur.line);
end;

-- Word a fill writes: the current word with its own sector added
function word_right(word : tagword_t; w : way_t; s : sector_t) : boolean;
var cur : tagword_t;
begin
  cur := current_word(w);
  if !cur.valid | !word.valid | word.line != cur.line then return false; end;
  return forall x : sector_t do word.mask[x] = (cur.mask[x] | x = s) end;
end;

function data_pair_s3(st : stage_t) : boolean;
begin
  return (st.op = REQ & (st.act = HIT | st.act = STORE_HIT))
       | (st.op = FILL & st.act = FILL_WRITE);
end;

function quiet() : boolean;
begin
  return inq_n = 0 & s1.op = EMPTY & s2.op = EMPTY & s3.op = EMPTY & s4.op = EMPTY
       & fillq_n = 0 & rsp_n = 0 & missq_n = 0 & l2_n = 0 & free_entries() = ENTRIES;
end;

-- ---------------------------------------------------------------------------
-- Updates
-- ---------------------------------------------------------------------------

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.op := EMPTY;
end;

procedure respond(id : id_t);
begin
  assert !answered[id] "second response to one request";
  if rsp_n = RSPQ then error "response queue overflow"; end;
  answered[id] := true;
  rsp_n := rsp_n + 1;
end;

procedure release_reservations();
begin
  rsp_resv := rsp_resv - 1;
  miss_resv := miss_resv - 1;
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
  starved := false;
end;

procedure free_entry(e : entry_t);
begin
  undefine mshr[e];
  mshr[e].valid := false;
end;

-- ---------------------------------------------------------------------------
-- Clock cycle
-- ---------------------------------------------------------------------------

procedure cycle(arrive : boolean; nreq : request_t; pick : 0..ENTRIES;
                rsp_ready : boolean; miss_ready : boolean);
var
  n1, n2, n3, n4 : stage_t;
  view      : array [way_t] of tagword_t;
  tag_write : boolean;
  forward   : boolean;
  freed     : boolean;
  cancel    : boolean;
  short     : boolean;
  hold      : boolean;
  follows   : boolean;
  present   : boolean;
  hit_way   : way_t;
  victim    : way_t;
  found     : boolean;
  want      : 0..SECTORS;
  lack      : 0..SECTORS;
  take      : 0..SECTORS;
  free0     : 0..ENTRIES;
  expected  : 0..ENTRIES+4;
  e         : 0..ENTRIES;
  own       : 0..ENTRIES;
  t         : slot_t;
  placed    : boolean;
  r         : request_t;
  f         : fill_t;
  m         : miss_t;
  fsend     : boolean;
  rsp_free  : 0..RSPQ;
  ready     : boolean;
  fill_in   : boolean;
  req_in    : boolean;
  load_next : boolean;
  fill_first: boolean;
begin
  clear_stage(n1);
  clear_stage(n2);
  clear_stage(n3);
  clear_stage(n4);
  tag_write := false;
  freed := false;
  cancel := false;
  short := false;
  hold := false;
  follows := false;
  rsp_free := RSPQ - rsp_n - rsp_resv;
  free0 := free_entries();

  -- S3 tag word, seen by S2 through the forwarding bypass also when its
  -- write is dropped
  forward := (s3.op = REQ & s3.act = ALLOC) | (s3.op = FILL & s3.act = FILL_WRITE);
  tag_write := s3.op = REQ & s3.act = ALLOC;
  if s3.op = FILL & s3.act = FILL_WRITE then tag_write := !s3.drop; end;
  if FAULT = F_FWDWRITE then forward := tag_write; end;
  for w : way_t do view[w] := tagw[w]; end;
  if forward & !(FAULT = F_C1 & s2.op = REQ) then
    view[s3.way] := s3.word;
  end;

  -- ========================================================================
  -- S2: compare, MSHR search, victim
  -- ========================================================================
  if s2.op = REQ then
    r := s2.req;
    n3 := s2;
    present := false;
    for w : way_t do
      if matches(view[w], r.line) then
        assert !present "line valid in two ways";
        present := true;
        hit_way := w;
      end;
    end;

    if is_store(r.kind) then
      -- store: write-through always, close a pending sector
      if present & view[hit_way].mask[r.sector] then
        n3.act := STORE_HIT;
        n3.way := hit_way;
      else
        n3.act := STORE_MISS;
      end;
      for x : entry_t do
        if mshr[x].valid & mshr[x].line = r.line & mshr[x].sector = r.sector then
          mshr[x].noinstall := true;
          mshr[x].closed := true;
        end;
      end;
      if present then plru := 1 - hit_way; end;

    elsif present & view[hit_way].mask[r.sector] then
      n3.act := HIT;
      n3.way := hit_way;
      plru := 1 - hit_way;
      miss_resv := miss_resv - 1;

    else
      -- load miss: merge, allocate, or replay
      e := ENTRIES;
      for x : entry_t do
        if e = ENTRIES & mergeable(x, r.line, r.sector, present)
           & mshr[x].count < TARGETS then
          e := x;
        end;
      end;
      if e < ENTRIES then
        n3.act := MERGE;
        mshr[e].target[mshr[e].count] := r.id;
        mshr[e].count := mshr[e].count + 1;
        release_reservations();
        if present then plru := 1 - hit_way; end;
      elsif exists x : entry_t do mergeable(x, r.line, r.sector, present) end
            | (!ECO1 & free_entries() = 0) then
        cancel := true;
      else
        -- victim among ways with no pending install entry
        found := false;
        if !present then
          for w : way_t do
            if !found & way_invalid(view[w])
               & (FAULT = F_R3 | !install_pending_way(w)) then
              found := true;
              victim := w;
            end;
          end;
          if !found then
            if !install_pending_way(plru) then
              found := true;
              victim := plru;
            elsif !install_pending_way(1 - plru) then
              found := true;
              victim := 1 - plru;
            end;
          end;
        else
          found := true;
          victim := hit_way;
        end;

        -- sector mask, and the sectors of the line neither valid nor pending
        want := 0;
        lack := 0;
        for s : sector_t do
          n3.mask[s] := s = r.sector
                     | (r.kind = LOAD_WHOLE & found
                        & !(present & view[hit_way].mask[s])
                        & !install_pending(r.line, s));
          if n3.mask[s] then want := want + 1; end;
          if s = r.sector
             | (r.kind = LOAD_WHOLE & !(present & view[hit_way].mask[s])
                & !install_pending(r.line, s)) then
            lack := lack + 1;
          end;
        end;

        -- Release 1.2 counts a whole-line load as all its sectors
        take := want;
        if ECO1 & r.kind = LOAD_WHOLE then take := SECTORS; end;
        if ECO1 & take > free_entries()
           & !(FAULT = F_CUT & free_entries() > 0) then
          cancel := true;
          short := true;
        end;
      end;

      if !cancel & e = ENTRIES then
        if want > free_entries() then
          for s : sector_t do n3.mask[s] := s = r.sector; end;
        end;

        t := 0;
        while !slot_free(t) do t := t + 1; end;
        n3.slot := t;

        for s : sector_t do
          placed := !n3.mask[s];
          for x : entry_t do
            if !placed & !mshr[x].valid then
              mshr[x].valid := true;
              mshr[x].line := r.line;
              mshr[x].sector := s;
              if found then mshr[x].way := victim; else undefine mshr[x].way; end;
              mshr[x].slot := t;
              mshr[x].noinstall := !found;
              mshr[x].closed := false;
              if s = r.sector then
                mshr[x].count := 1;
                mshr[x].target[0] := r.id;
              else
                mshr[x].count := 0;
              end;
              placed := true;
            end;
          end;
        end;

        if ECO1 & r.kind = LOAD_WHOLE & found then
          assert forall s : sector_t do
                   (present & view[hit_way].mask[s]) | install_pending(r.line, s)
                 end
            "whole-line load fetches every missing sector";
        end;

        if !found then
          n3.act := READ;
        elsif present then
          n3.act := READ;
          plru := 1 - hit_way;
        else
          n3.act := ALLOC;
          n3.way := victim;
          n3.word.valid := true;
          n3.word.line := r.line;
          for s : sector_t do n3.word.mask[s] := false; end;
          plru := 1 - victim;
        end;
        rsp_resv := rsp_resv - 1;
      end;
    end;

    if cancel & FAULT = F_C2 then
      -- held in S2 instead of replaying
      clear_stage(n3);
      n2 := s2;
      hold := true;
    elsif cancel then
      clear_stage(n3);
      release_reservations();
      if s1.op = REQ then release_reservations(); end;
      issued := 0;
      replay := true;
      if short then
        if starved then error "load replayed twice for entries"; end;
        starved := true;
        -- A no-install miss that replays can find a way eligible when it
        -- issues again, so it waits for its whole line.
        if FAULT = F_NEEDNOW then
          need := want;
        elsif r.kind = LOAD_WHOLE then
          need := SECTORS;
        else
          need := lack;
        end;
      else
        need := 0;
      end;
    else
      pop_inq();
      issued := issued - 1;
    end;

  elsif s2.op = FILL then
    f := fillq[s2.fill];
    n3 := s2;
    e := ENTRIES;
    for x : entry_t do
      if mshr[x].valid & mshr[x].slot = f.slot & mshr[x].sector = f.sector then
        assert e = ENTRIES "fill matches two entries";
        e := x;
      end;
    end;
    if e = ENTRIES then error "fill matches no entry"; end;
    fillq[s2.fill].count := mshr[e].count;
    fillq[s2.fill].target := mshr[e].target;
    if mshr[e].noinstall then
      n3.act := FILL_QUIET;
    else
      n3.act := FILL_WRITE;
      n3.way := mshr[e].way;
      n3.word := view[mshr[e].way];
      n3.word.mask[f.sector] := true;
      assert word_right(n3.word, n3.way, f.sector) "fill writes the current tag word";
    end;

    -- entry freed at the end of S2, as its targets are read
    if FAULT = F_FILLRACE then
      n3.entry := e;
    else
      free_entry(e);
      freed := true;
    end;
  end;

  -- ========================================================================
  -- S3: data pair, tag write, miss message
  -- ========================================================================
  if s3.op = REQ then
    r := s3.req;
    n4 := s3;
    undefine m;
    if s3.act = HIT then
      assert !isundefined(data[s3.way][r.sector]) & data[s3.way][r.sector] = r.line
        "load returns another line's data";
    elsif s3.act = STORE_HIT | s3.act = STORE_MISS then
      m.write := true;
      push_miss(m);
      miss_resv := miss_resv - 1;
    elsif s3.act = ALLOC then
      tagw[s3.way] := s3.word;
      for s : sector_t do undefine data[s3.way][s]; end;
    elsif s3.act = MERGE then
      clear_stage(n4);
    end;
    if s3.act = ALLOC | s3.act = READ then
      m.write := false;
      m.slot := s3.slot;
      m.line := r.line;
      m.mask := s3.mask;
      push_miss(m);
      miss_resv := miss_resv - 1;
      clear_stage(n4);
    end;

  elsif s3.op = FILL then
    f := fillq[s3.fill];
    if s3.act = FILL_WRITE then
      assert matches(tagw[s3.way], f.line) "fill installed under another line's tag";
      if !s3.drop then tagw[s3.way] := s3.word; end;
      data[s3.way][f.sector] := f.line;
    end;
    if FAULT = F_FILLRACE then
      assert mshr[s3.entry].count = f.count "target merged after the fill read its entry";
      free_entry(s3.entry);
      freed := true;
    end;
    fillq[s3.fill].state := SENDING;
  end;

  -- ========================================================================
  -- S4: data out, partial-store merge write
  -- ========================================================================
  if s4.op = REQ then
    r := s4.req;
    if s4.act = STORE_HIT & r.kind = STORE_PART then
      assert !data_pair_s3(s3) "data pair used by S3 and a partial store in S4";
    end;
    rsp_resv := rsp_resv - 1;
    respond(r.id);
  end;

  -- ========================================================================
  -- S1: tag read, or hold behind a tag write
  -- ========================================================================
  -- An install fill drops its tag write when an install fill of its way
  -- moves into S2 behind it, which writes the word with its own sector added.
  -- The entry's no-install bit is read now, since a store can close it.
  if ECO1 & s1.op = FILL & n3.op = FILL
     & (!tag_write | FAULT = F_DROPHELD) then
    if n3.act = FILL_WRITE then
      own := entry_of(fillq[s1.fill]);
      if own < ENTRIES then
        if !mshr[own].noinstall then
          follows := mshr[own].way = n3.way | FAULT = F_DROPWAY;
        else
          follows := FAULT = F_DROPQUIET;
        end;
      end;
    end;
  end;
  if n3.op = FILL then
    if n3.act = FILL_WRITE then n3.drop := follows; end;
  end;

  if hold then
    n1 := s1;
  elsif cancel & s1.op = REQ then
    clear_stage(n1);
  elsif s1.op != EMPTY & tag_write & FAULT != F_BUBBLE then
    n1 := s1;
    clear_stage(n2);
    hold := true;
  else
    if s1.op != EMPTY & tag_write then
      error "tag macro read and written in one cycle";
    end;
    n2 := s1;
  end;

  -- ========================================================================
  -- Fill responses and fill retire
  -- ========================================================================
  fsend := false;
  if fillq_n > 0 then
    if fillq[0].state = SENDING then
      if fillq[0].count > 0 & rsp_free > 0 then
        respond(fillq[0].target[0]);
        for k := 0 to TARGETS-2 do
          if k + 1 < fillq[0].count then fillq[0].target[k] := fillq[0].target[k+1]; end;
        end;
        fillq[0].count := fillq[0].count - 1;
        undefine fillq[0].target[fillq[0].count];
      elsif fillq[0].count = 0 then
        fsend := true;
      end;
    end;
  end;
  if fsend then
    for i := 0 to FILLQ-2 do fillq[i] := fillq[i+1]; end;
    fillq_n := fillq_n - 1;
    undefine fillq[fillq_n];
    if n1.op = FILL then n1.fill := n1.fill - 1; end;
    if n2.op = FILL then n2.fill := n2.fill - 1; end;
    if n3.op = FILL then n3.fill := n3.fill - 1; end;
  end;

  -- ========================================================================
  -- Issue: fills and requests in order with reservations take turns
  -- ========================================================================
  -- The empty slot after a partial store follows it out of S1, so a bubble
  -- that holds the store in S1 does not use up the slot. After a replay for
  -- a full target list, an entry freed in S2 or a fill that issues ends the
  -- wait. After a replay for entries, the wait ends on the expected count.
  if freed & need = 0 then replay := false; end;
  fill_in := false;
  req_in := false;
  load_next := false;
  if hold then
    if FAULT = F_GAP then gap := false; end;
  elsif gap then
    gap := false;
  else
    e := ENTRIES;
    for i : fill_i do
      if e = ENTRIES & i < fillq_n then
        if fillq[i].state = WAITING then e := i; end;
      end;
    end;
    ready := !replay & issued < inq_n
             & rsp_n + rsp_resv < RSPQ & missq_n + miss_resv < MISSQ;
    load_next := ready;
    if load_next then load_next := !is_store(inq[issued].kind); end;
    fill_first := e < ENTRIES & !turn;
    if ready & FAULT != F_NOCHECK then
      ready := entries_expected(inq[issued].kind, free0);
    end;
    if e < ENTRIES & !((turn | FAULT = F_TURN) & ready) then
      n1.op := FILL;
      n1.fill := e;
      fillq[e].state := IN_PIPE;
      turn := true;
      if need = 0 then replay := false; end;
      passed := 0;
      fill_in := true;
    elsif ready then
      if e < ENTRIES then
        if passed = 1 then error "fill waits for two requests"; end;
        passed := 1;
      end;
      n1.op := REQ;
      n1.req := inq[issued];
      issued := issued + 1;
      rsp_resv := rsp_resv + 1;
      miss_resv := miss_resv + 1;
      gap := inq[issued-1].kind = STORE_PART;
      turn := false;
      req_in := true;
    end;

    -- a load waits at issue exactly while no entry is expected
    if ECO1 & load_next then
      if req_in & expected_count(free0) < 1 then
        error "load issued with no entry expected";
      end;
      if !req_in & !fill_first & expected_count(free0) >= 1 then
        error "load held at issue with an entry expected";
      end;
    end;
  end;

  -- entries expected free when a request issued after now reaches S2
  if replay & need > 0 then
    expected := free0;
    if s1.op = FILL then expected := expected + 1; end;
    if s2.op = FILL then expected := expected + 1; end;
    if fill_in then expected := expected + 1; end;
    if FAULT = F_EARLY then expected := expected + 1; end;
    if expected >= need then
      replay := false;
      need := 0;
    end;
  end;

  -- ========================================================================
  -- Environment: response port, miss port, L2 fills, new request
  -- ========================================================================
  if rsp_ready & rsp_n > 0 then rsp_n := rsp_n - 1; end;

  if miss_ready & missq_n > 0 then
    if !missq[0].write then
      for s : sector_t do
        if missq[0].mask[s] then
          l2[l2_n].slot := missq[0].slot;
          l2[l2_n].sector := s;
          l2[l2_n].line := missq[0].line;
          l2_n := l2_n + 1;
        end;
      end;
    end;
    for i := 0 to MISSQ-2 do missq[i] := missq[i+1]; end;
    missq_n := missq_n - 1;
    undefine missq[missq_n];
  end;

  if pick < l2_n & fillq_n < FILLQ then
    undefine f;
    f.state := WAITING;
    f.slot := l2[pick].slot;
    f.sector := l2[pick].sector;
    f.line := l2[pick].line;
    fillq[fillq_n] := f;
    fillq_n := fillq_n + 1;
    for i := 0 to ENTRIES-2 do
      if i >= pick then l2[i] := l2[i+1]; end;
    end;
    l2_n := l2_n - 1;
    undefine l2[l2_n];
  end;

  if arrive & budget > 0 & inq_n < INQ then
    inq[inq_n] := nreq;
    inq[inq_n].id := REQUESTS - budget;
    inq_n := inq_n + 1;
    budget := budget - 1;
  end;

  s1 := n1;
  s2 := n2;
  s3 := n3;
  s4 := n4;
end;

-- ---------------------------------------------------------------------------
-- Reset state: tag words cleared, tables empty
-- ---------------------------------------------------------------------------

startstate "after tag clear"
begin
  undefine tagw;
  for w : way_t do
    tagw[w].valid := false;
    for s : sector_t do tagw[w].mask[s] := false; end;
  end;
  undefine data;
  plru := 0;
  for e : entry_t do undefine mshr[e]; mshr[e].valid := false; end;
  undefine inq;
  inq_n := 0;
  issued := 0;
  replay := false;
  need := 0;
  starved := false;
  gap := false;
  turn := false;
  passed := 0;
  undefine fillq;
  fillq_n := 0;
  rsp_n := 0;
  rsp_resv := 0;
  undefine missq;
  missq_n := 0;
  miss_resv := 0;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  budget := REQUESTS;
  for i : id_t do answered[i] := false; end;
  undefine l2;
  l2_n := 0;
  tick := false;
end;

-- ---------------------------------------------------------------------------
-- Rules
-- ---------------------------------------------------------------------------

ruleset pick : 0..ENTRIES; rsp_ready : boolean; miss_ready : boolean do
  rule "cycle"
    pick = ENTRIES | pick < l2_n
  ==>
  var r : request_t;
  begin
    undefine r;
    cycle(false, r, pick, rsp_ready, miss_ready);
  end;

  ruleset l : line_t; s : sector_t; k : kind_t do
    rule "cycle with request"
      (pick = ENTRIES | pick < l2_n) & budget > 0 & inq_n < INQ
      & (ALLKINDS | k = LOAD | k = STORE_FULL) & (STORES | !is_store(k))
    ==>
    var r : request_t;
    begin
      undefine r.id;
      r.line := l;
      r.sector := s;
      r.kind := k;
      cycle(true, r, pick, rsp_ready, miss_ready);
    end;
  end;
end;

rule "finished"
  quiet() & budget = 0
==>
begin
  tick := !tick;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "line valid in one way only"
  forall a : way_t do forall b : way_t do
    (a != b & tagw[a].valid & tagw[b].valid) -> tagw[a].line != tagw[b].line
  end end;

invariant "pending install entry points at its own line"
  forall e : entry_t do
    (mshr[e].valid & !mshr[e].noinstall) ->
      (tagw[mshr[e].way].valid & tagw[mshr[e].way].line = mshr[e].line)
      | (s3.op = REQ & s3.act = ALLOC & s3.way = mshr[e].way)
  end;

invariant "one entry per slot and sector"
  forall a : entry_t do forall b : entry_t do
    (a != b & mshr[a].valid & mshr[b].valid) ->
      !(mshr[a].slot = mshr[b].slot & mshr[a].sector = mshr[b].sector)
  end end;

invariant "every request answered"
  (quiet() & budget = 0) -> forall i : id_t do answered[i] end;

invariant "tag word matches the data pair"
  forall w : way_t do forall s : sector_t do word_agrees(w, s) end end;
