-- Queue select, one direction, cycle by cycle

const
  UPSTREAM:    false; -- class credits at the select instead of port credits
  CHECK_FLAGS: true;  -- execute stage recomputes every check flag it uses
  CHECK_PORTS: true;  -- fetch and execute stages never hold one port
  HOLD:        true;  -- an operation on the fetch stage's port waits at issue
  PORTS:     2;
  POOL_P:    2;   -- entries per class pool, shared by the ports
  POOL_NP:   2;
  POOL_CPL:  1;
  DEPTH:     2;   -- largest pool
  BUF_P:     2;   -- credit units the far end holds, P (per port downstream,
  BUF_NP:    1;   -- per class upstream), so one NP in flight blocks the next
  BUF_CPL:   1;   -- upstream only, downstream completions have infinite credit
  TAG_N:     3;   -- posted counter modulus, so it wraps while entries wait
  GUARD:     2;   -- NP grants in a row while P or Cpl waits
  TLPS:      5;   -- TLPs the route engine offers in one run
  LOCALS:    1;   -- local completions in one run, upstream
  LATE:      4;   -- cycles an arrival waits before it goes first

type
  port_t:  scalarset(PORTS);
  class_t: 0..2;        -- 0 P, 1 NP, 2 Cpl
  depth_t: 0..DEPTH;
  cred_t:  0..BUF_P;
  tag_t:   0..TAG_N-1;
  size_t:  1..2;
  entry_t: record
    size: size_t;       -- credit units, P and NP
    tag:  tag_t;        -- posted count at enqueue, NP and Cpl
    wait: 0..POOL_P;    -- earlier posted TLPs not yet sent (check only)
  end;
  queue_t: record
    n: depth_t;
    e: array [0..DEPTH-1] of entry_t;
  end;
  list_t: record
    n:    0..PORTS;
    port: array [0..PORTS-1] of port_t;
  end;
  arrival_t: record
    valid:  boolean;
    port:   port_t;
    class:  class_t;
    e:      entry_t;
    waited: 0..LATE;    -- cycles since it could first issue, saturating
  end;
  update_t: record
    valid: boolean;
    port:  port_t;      -- downstream only
    class: class_t;
    space: cred_t;      -- free space at the far end when the limit was sent
    since: cred_t;      -- units charged to that credit since then
  end;
  -- one operation of the record pipeline, in its fetch or execute stage,
  -- with the check flags that the fetch stage registers for it
  op_t: record
    kind:  0..3;        -- 0 none, 1 charge, 2 arrival, 3 credit update
    port:  port_t;
    class: class_t;
    e:     entry_t;     -- arrival, and the head's size for a charge
    space: cred_t;      -- credit update
    since: cred_t;
    own_fits:   boolean;  -- arrival: its credit covers it
    no_posted:  boolean;  -- arrival: no posted TLP of the port pending
    next_fits:  boolean;  -- charge: credit left covers the next head
    next_free:  boolean;  -- charge: next head outside the posted window
    np_fits:    boolean;  -- posted charge: the NP head has credit
    match:      array [1..2] of boolean;  -- posted charge: head tag is pdeq + 1
    limit_fits: boolean;  -- credit update: new limit covers the head
  end;

var
  q:        array [port_t] of array [class_t] of queue_t;
  listed:   array [port_t] of array [class_t] of boolean;   -- ready bit
  elig:     array [port_t] of array [class_t] of boolean;   -- head eligible, latched
  list:     array [class_t] of list_t;                      -- ready queues in grant order
  pool:     array [class_t] of depth_t;                     -- free entries
  avail:    array [port_t] of array [0..1] of cred_t;       -- limit less consumed
  penq:     array [port_t] of tag_t;
  pdeq:     array [port_t] of tag_t;
  fetch:    op_t;
  exec:     op_t;
  arr:      arrival_t;                                      -- arrival register
  update:   update_t;
  np_run:   0..GUARD;
  pc_turn:  class_t;                                        -- P or Cpl after the guard
  offered:  0..TLPS;
  bypassed: boolean;    -- a bypass last cycle, so the readout is busy
  byp_class: class_t;   -- and upstream its class credit is charged now
  byp_size: size_t;

  -- upstream class credits
  up_avail: array [class_t] of cred_t;                      -- limit less consumed
  sel_fits: array [class_t] of boolean;                     -- list head fits, registered
  ext_q:    boolean;                                        -- local completion charged now
  locals:   0..LOCALS;

  -- far end
  held:     array [port_t] of array [0..1] of cred_t;
  host_held: array [class_t] of cred_t;

  -- checks only
  np_streak: 0..GUARD+1;
  delivered: 0..TLPS;
  arr_age:   0..LATE+2;

function pool_size(c: class_t): depth_t;
begin
  if c = 0 then return POOL_P; elsif c = 1 then return POOL_NP; else return POOL_CPL; end;
end;

function far_buf(c: class_t): cred_t;
begin
  if c = 0 then return BUF_P; elsif c = 1 then return BUF_NP; else return BUF_CPL; end;
end;

-- Downstream a queue is ready only with port credit for its head. Upstream
-- the lists ignore credit and the select checks the class credit.
function credit_ok(p: port_t; c: class_t; s: size_t): boolean;
begin
  if UPSTREAM | c = 2 then
    return true;
  end;
  return avail[p][c] >= s;
end;

-- A tag is still blocked while it lies in the window of posted TLPs not yet
-- sent. Outside that window it is eligible whatever the counter did since.
function tag_free(t: tag_t; dq: tag_t; eq: tag_t): boolean;
var
  ahead: tag_t;
  pending: tag_t;
begin
  ahead := (t + TAG_N - dq) % TAG_N;
  pending := (eq + TAG_N - dq) % TAG_N;
  return ahead = 0 | ahead > pending;
end;

function tag_eligible(p: port_t; t: tag_t): boolean;
begin
  return tag_free(t, pdeq[p], penq[p]);
end;

function head_ready(p: port_t; c: class_t): boolean;
begin
  if q[p][c].n = 0 then
    return false;
  end;
  if c != 0 & !elig[p][c] then
    return false;
  end;
  return credit_ok(p, c, q[p][c].e[0].size);
end;

function queued(c: class_t): 0..PORTS*DEPTH;
var
  n: 0..PORTS*DEPTH;
begin
  n := 0;
  for p: port_t do
    n := n + q[p][c].n;
  end;
  return n;
end;

function in_list(p: port_t; c: class_t): boolean;
begin
  for i := 0 to PORTS-1 do
    if i < list[c].n then
      if list[c].port[i] = p then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(p: port_t; c: class_t);
begin
  list[c].port[list[c].n] := p;
  list[c].n := list[c].n + 1;
  listed[p][c] := true;
end;

-- Put a queue on its class list when its head has become ready. A listed
-- queue stays ready until it is granted, so nothing is ever taken off.
procedure relist(p: port_t; c: class_t; go: boolean);
begin
  if !listed[p][c] & go then
    push(p, c);
  end;
end;

function pop_list(c: class_t): port_t;
var
  p: port_t;
begin
  p := list[c].port[0];
  for i := 0 to PORTS-2 do
    if i + 1 < list[c].n then
      list[c].port[i] := list[c].port[i+1];
    else
      undefine list[c].port[i];
    end;
  end;
  undefine list[c].port[PORTS-1];
  list[c].n := list[c].n - 1;
  return p;
end;

-- Shift every port's posted counters and tags so that pdeq is zero. The
-- eligibility rule uses differences only, so this merges states that behave
-- alike and still lets a tag fall behind and alias as the counter wraps.
procedure rebase_tags();
var
  d: tag_t;
begin
  for p: port_t do
    d := pdeq[p];
    if d != 0 then
      penq[p] := (penq[p] + TAG_N - d) % TAG_N;
      pdeq[p] := 0;
      for c := 1 to 2 do
        for i := 0 to DEPTH-1 do
          if i < q[p][c].n then
            q[p][c].e[i].tag := (q[p][c].e[i].tag + TAG_N - d) % TAG_N;
          end;
        end;
      end;
    end;
  end;
end;

-- A TLP leaves: ordering, and downstream the port credit as the SoC sees it
procedure deliver(p: port_t; c: class_t; e: entry_t);
begin
  assert e.wait = 0 "TLP passed an earlier posted TLP of its port";
  delivered := delivered + 1;
  pool[c] := pool[c] + 1;
  if !UPSTREAM & c != 2 then
    assert held[p][c] + e.size <= far_buf(c) "credit overdrawn";
    held[p][c] := held[p][c] + e.size;
    avail[p][c] := avail[p][c] - e.size;
    if update.valid & update.port = p & update.class = c then
      update.since := update.since + e.size;
    end;
  end;
  if c = 0 then
    pdeq[p] := (pdeq[p] + 1) % TAG_N;
    for k: class_t do
      for i := 0 to DEPTH-1 do
        if i < q[p][k].n then
          if q[p][k].e[i].wait > 0 then
            q[p][k].e[i].wait := q[p][k].e[i].wait - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Upstream class credit charge, at the host as it receives the TLP
procedure class_charge(c: class_t; s: size_t);
begin
  assert host_held[c] + s <= far_buf(c) "class credit overdrawn";
  host_held[c] := host_held[c] + s;
  up_avail[c] := up_avail[c] - s;
  if update.valid & update.class = c then
    update.since := update.since + s;
  end;
end;

-- Fetch stage. The hold keeps the execute stage off the fetch stage's port,
-- so the record as the earlier operations left it is the delayed write or the
-- block RAM read, and nothing of the execute stage is forwarded.

function on_fetch_port(p: port_t): boolean;
begin
  return HOLD & fetch.kind != 0 & fetch.port = p;
end;

procedure precompute(var f: op_t);
var
  p: port_t;
  j: class_t;
  next: entry_t;
  head: entry_t;
begin
  p := f.port;
  j := f.class;

  -- arrival: own credit and no posted TLP pending
  if f.kind = 2 then
    if UPSTREAM then
      f.own_fits := up_avail[j] >= f.e.size & !(bypassed & byp_class = j) & !(ext_q & j = 2);
    else
      f.own_fits := j = 2 | avail[p][j] >= f.e.size;
    end;
    f.no_posted := penq[p] = pdeq[p];

  -- charge: the next head's credit and eligibility
  elsif f.kind = 1 then
    if q[p][j].n >= 2 then
      next := q[p][j].e[1];
      f.next_fits := UPSTREAM | j = 2 | avail[p][j] - f.e.size >= next.size;
      if j != 0 then
        f.next_free := tag_free(next.tag, pdeq[p], penq[p]);
      end;
    end;
    if j = 0 then
      for k := 1 to 2 do
        if q[p][k].n > 0 then
          head := q[p][k].e[0];
          f.match[k] := head.tag = (pdeq[p] + 1) % TAG_N;
          if k = 1 & !UPSTREAM then
            f.np_fits := avail[p][1] >= head.size;
          end;
        end;
      end;
    end;

  -- credit update: new limit against the head
  elsif f.kind = 3 then
    if q[p][j].n > 0 then
      f.limit_fits := update.space - update.since >= q[p][j].e[0].size;
    end;
  end;
end;

-- Execute stage of a grant, two cycles after the select
procedure charge(p: port_t; c: class_t; f: op_t);
var
  e: entry_t;
begin
  assert q[p][c].n > 0 "grant of an empty queue";
  e := q[p][c].e[0];
  for i := 0 to DEPTH-2 do
    q[p][c].e[i] := q[p][c].e[i+1];
  end;
  undefine q[p][c].e[DEPTH-1];
  q[p][c].n := q[p][c].n - 1;
  deliver(p, c, e);

  -- relist the queue itself if its new head can go
  if c != 0 then
    elig[p][c] := false;
  end;
  listed[p][c] := false;
  if q[p][c].n > 0 then
    if c != 0 then
      if CHECK_FLAGS then
        assert f.next_free = tag_eligible(p, q[p][c].e[0].tag) "next-head window flag wrong";
      end;
      elig[p][c] := f.next_free;
    end;
    if CHECK_FLAGS & (c = 0 | elig[p][c]) then
      assert f.next_fits = credit_ok(p, c, q[p][c].e[0].size) "next-head credit flag wrong";
    end;
    relist(p, c, (c = 0 | elig[p][c]) & f.next_fits);
  end;

  -- after a posted TLP, a blocked NP or Cpl head of the port is eligible
  -- exactly when its tag is the new pdeq
  if c = 0 then
    for k := 1 to 2 do
      if q[p][k].n > 0 & !elig[p][k] then
        if CHECK_FLAGS then
          assert f.match[k] = tag_eligible(p, q[p][k].e[0].tag) "head tag flag wrong";
        end;
        elig[p][k] := f.match[k];
      end;
      if q[p][k].n > 0 & elig[p][k] then
        if CHECK_FLAGS & k = 1 then
          assert UPSTREAM | f.np_fits = credit_ok(p, k, q[p][k].e[0].size) "NP head credit flag wrong";
        end;
        relist(p, k, UPSTREAM | k = 2 | f.np_fits);
      end;
    end;
  end;
end;

function inflight(c: class_t): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if arr.valid & arr.class = c then n := n + 1; end;
  if fetch.kind = 2 & fetch.class = c then n := n + 1; end;
  if exec.kind = 2 & exec.class = c then n := n + 1; end;
  return n;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := 0;
end;

startstate
begin
  for p: port_t do
    for c: class_t do
      q[p][c].n := 0;
      undefine q[p][c].e;
      listed[p][c] := false;
      elig[p][c] := false;
    end;
    for c := 0 to 1 do
      if UPSTREAM then
        undefine avail[p][c];
      else
        avail[p][c] := far_buf(c);
      end;
      held[p][c] := 0;
    end;
    penq[p] := 0;
    pdeq[p] := 0;
  end;
  for c: class_t do
    pool[c] := pool_size(c);
    list[c].n := 0;
    undefine list[c].port;
    host_held[c] := 0;
    sel_fits[c] := false;
    if UPSTREAM then
      up_avail[c] := far_buf(c);
    else
      undefine up_avail[c];
    end;
  end;
  clear_op(fetch);
  clear_op(exec);
  undefine arr;
  arr.valid := false;
  undefine update;
  update.valid := false;
  np_run := 0;
  pc_turn := 0;
  offered := 0;
  bypassed := false;
  undefine byp_class;
  undefine byp_size;
  ext_q := false;
  locals := 0;
  np_streak := 0;
  delivered := 0;
  arr_age := 0;
end;

-- One core cycle. The route engine may offer one TLP to port ap (kind 0
-- none, 1 P of one unit, 2 P of two units, 3 NP, 4 Cpl), the readout may
-- take a grant, and upstream a local completion may be reported.
ruleset ap: port_t; kind: 0..4; out_ready: boolean; local_cpl: boolean do
  rule "core cycle"
    (kind = 0 | offered < TLPS) & (!local_cpl | UPSTREAM & locals < LOCALS)
  ==>
  var
    any:   array [class_t] of boolean;
    can:   array [class_t] of boolean;
    gv:    boolean;
    gp:    port_t;
    gc:    class_t;
    issue: op_t;
    arrival: op_t;
    p:     port_t;
    c:     class_t;
    e:     entry_t;
    pre:   boolean;
    bypass_ok: boolean;
    oc:    class_t;
    late:  boolean;
  begin
    -- select: class by NP priority and the guard, port by list order.
    -- Upstream a class also needs its registered credit flag and no charge
    -- of its own on the way. An arrival in its first cycle in the register
    -- or a late one stops the select, and a list head on the fetch stage's
    -- port is left on its list for the next cycle.
    late := arr.valid & (arr.waited = 0 | arr.waited = LATE);
    for k: class_t do
      any[k] := list[k].n > 0;
      can[k] := any[k];
      if UPSTREAM then
        can[k] := can[k] & sel_fits[k] &
                  !(fetch.kind = 1 & fetch.class = k) &
                  !(bypassed & byp_class = k) &
                  !(ext_q & k = 2);
      end;
    end;
    gv := !late & out_ready & (can[0] | can[1] | can[2]);
    if gv then
      if can[1] & (!(can[0] | can[2]) | np_run < GUARD) then
        gc := 1;
      elsif can[pc_turn] then
        gc := pc_turn;
      elsif can[0] then
        gc := 0;
      else
        gc := 2;
      end;
      gv := !on_fetch_port(list[gc].port[0]);
    end;
    if gv then
      gp := pop_list(gc);
      if gc = 1 & (can[0] | can[2]) then
        np_streak := np_streak + 1;
        assert np_streak <= GUARD "P or Cpl starved by NP";
      else
        np_streak := 0;
      end;
    end;

    -- issue: a first or late arrival, the grant, a credit update, then an
    -- arrival.
    -- A credit update or arrival on the fetch stage's port is held and
    -- nothing is issued in its place.
    clear_op(issue);
    if gv then
      issue.kind := 1;
      issue.port := gp;
      issue.class := gc;
      issue.e.size := q[gp][gc].e[0].size;
    elsif !late & !UPSTREAM & update.valid & fetch.kind != 3 then
      if !on_fetch_port(update.port) then
        issue.kind := 3;
        issue.port := update.port;
        issue.class := update.class;
      end;
    elsif arr.valid then
      if !on_fetch_port(arr.port) then
        issue.kind := 2;
        issue.port := arr.port;
        issue.class := arr.class;
        issue.e := arr.e;
        undefine arr;
        arr.valid := false;
        arr_age := 0;
      end;
    end;
    if arr.valid then
      if arr.waited < LATE then
        arr.waited := arr.waited + 1;
      end;
      if arr_age <= LATE + 1 then
        arr_age := arr_age + 1;
      end;
    end;

    -- fetch: check flags from the record as the operations ahead left it
    if fetch.kind != 0 then
      precompute(fetch);
    end;

    -- execute: the operation issued two cycles ago, from its flags, on the
    -- record as every earlier operation left it
    bypass_ok := false;
    if exec.kind != 0 then
      p := exec.port;
      c := exec.class;
    end;
    if exec.kind = 1 then
      charge(p, c, exec);
    elsif exec.kind = 2 then
      arrival := exec;
      e := arrival.e;
      e.wait := q[p][0].n;
      if c != 0 then
        e.tag := penq[p];
      else
        undefine e.tag;
        penq[p] := (penq[p] + 1) % TAG_N;
      end;
      pre := !(any[0] | any[1] | any[2]) & out_ready & fetch.kind != 1 & !bypassed &
             q[p][c].n = 0 & !listed[p][c] & (c = 0 | q[p][0].n = 0);
      if CHECK_FLAGS & pre & !UPSTREAM then
        assert arrival.own_fits = credit_ok(p, c, arrival.e.size) "arrival credit flag wrong";
      end;
      bypass_ok := pre & arrival.own_fits & !(UPSTREAM & ext_q & c = 2);
      if bypass_ok then
        deliver(p, c, e);
        if UPSTREAM then
          byp_class := c;
          byp_size := e.size;
        end;
      else
        q[p][c].e[q[p][c].n] := e;
        q[p][c].n := q[p][c].n + 1;
        if q[p][c].n = 1 then
          if c != 0 then
            if CHECK_FLAGS then
              assert arrival.no_posted = tag_eligible(p, e.tag) "posted-pending flag wrong";
            end;
            elig[p][c] := arrival.no_posted;
          end;
          if CHECK_FLAGS & (c = 0 | elig[p][c]) then
            assert UPSTREAM | arrival.own_fits = credit_ok(p, c, e.size) "arrival credit flag wrong";
          end;
          relist(p, c, (c = 0 | elig[p][c]) & (UPSTREAM | arrival.own_fits));
        end;
      end;
    elsif exec.kind = 3 then
      avail[p][c] := exec.space - exec.since;
      if q[p][c].n > 0 & (c = 0 | elig[p][c]) then
        if CHECK_FLAGS then
          assert exec.limit_fits = credit_ok(p, c, q[p][c].e[0].size) "limit flag wrong";
        end;
        relist(p, c, exec.limit_fits);
      end;
    end;

    -- upstream class credits: charges landing at the end of this cycle
    -- (grant in the fetch stage, bypass of the last cycle, local completion),
    -- then a new limit, then the select flags for the next cycle
    if UPSTREAM then
      if fetch.kind = 1 then
        class_charge(fetch.class, fetch.e.size);
      end;
      if bypassed then
        class_charge(byp_class, byp_size);
      end;
      if ext_q then
        class_charge(2, 1);
      end;
      if update.valid then
        up_avail[update.class] := update.space - update.since;
        undefine update;
        update.valid := false;
      end;
    end;

    -- a credit update is taken from its register in the fetch stage
    exec := fetch;
    if exec.kind = 3 then
      exec.space := update.space;
      exec.since := update.since;
      undefine update;
      update.valid := false;
    end;
    fetch := issue;
    bypassed := bypass_ok;
    if !bypass_ok then
      undefine byp_class;
      undefine byp_size;
    end;

    -- guard state of the grant
    if gv then
      if gc = 1 then
        if can[0] | can[2] then
          if np_run < GUARD then
            np_run := np_run + 1;
          end;
        else
          np_run := 0;
        end;
      else
        np_run := 0;
        pc_turn := 2 - gc;
      end;
    end;
    rebase_tags();

    if UPSTREAM then
      for k: class_t do
        if list[k].n > 0 then
          sel_fits[k] := up_avail[k] >= q[list[k].port[0]][k].e[0].size;
        else
          sel_fits[k] := false;
        end;
      end;

      -- The design does not hold a local completion back for credit, and
      -- nothing stops a Cpl grant or bypass of this cycle from counting on
      -- the same credit, so the model reports one only when neither happens
      -- and the host has room.
      ext_q := false;
      if local_cpl & !(gv & gc = 2) & !(bypass_ok & c = 2) & host_held[2] < BUF_CPL then
        ext_q := true;
        locals := locals + 1;
      end;
    end;

    -- the route engine offers its next TLP once the register is free and
    -- its class pool has room
    if kind > 0 & !arr.valid then
      if kind <= 2 then oc := 0; elsif kind = 3 then oc := 1; else oc := 2; end;
      if pool[oc] > 0 then
        offered := offered + 1;
        pool[oc] := pool[oc] - 1;
        arr.valid := true;
        arr.port := ap;
        arr.class := oc;
        arr.e.wait := 0;
        arr.waited := 0;
        if kind = 2 then
          arr.e.size := 2;
        else
          arr.e.size := 1;
        end;
      end;
    end;
  end;
endruleset;

-- far end, asynchronous to the core

ruleset p: port_t; c: 0..1 do
  rule "SoC drains and returns credit"
    !UPSTREAM & held[p][c] > 0 & !update.valid
  ==>
  begin
    held[p][c] := 0;
    update.valid := true;
    update.port := p;
    update.class := c;
    update.space := far_buf(c);
    update.since := 0;
  end;
endruleset;

ruleset c: class_t do
  rule "host drains and returns class credit"
    UPSTREAM & host_held[c] > 0 & !update.valid
  ==>
  begin
    host_held[c] := 0;
    update.valid := true;
    update.class := c;
    update.space := far_buf(c);
    update.since := 0;
  end;
endruleset;

invariant "pool accounting"
  forall c: class_t do
    pool[c] + queued(c) + inflight(c) = pool_size(c)
  endforall;

invariant "every TLP offered is held once or delivered"
  delivered + queued(0) + queued(1) + queued(2) +
  inflight(0) + inflight(1) + inflight(2) = offered;

invariant "ready bit means listed or granted"
  forall p: port_t do forall c: class_t do
    listed[p][c] = (in_list(p, c) |
                    (fetch.kind = 1 & fetch.port = p & fetch.class = c) |
                    (exec.kind = 1 & exec.port = p & exec.class = c))
  endforall endforall;

-- The RTL relies on this after a posted charge: a head that was still
-- blocked becomes eligible exactly when its tag equals the new pdeq.
invariant "a blocked head lies in the posted window"
  forall p: port_t do forall c: class_t do
    (c != 0 & q[p][c].n > 0 & !elig[p][c]) -> !tag_eligible(p, q[p][c].e[0].tag)
  endforall endforall;

invariant "a listed queue can go"
  forall p: port_t do forall c: class_t do
    in_list(p, c) -> head_ready(p, c)
  endforall endforall;

-- No wakeup is lost: a queue whose head can go is on its list or granted.
invariant "a queue that can go is ready"
  forall p: port_t do forall c: class_t do
    head_ready(p, c) -> listed[p][c]
  endforall endforall;

invariant "an arrival issues within LATE + 1 cycles"
  arr.valid -> arr_age <= LATE + 1;

invariant "the fetch and execute stages never share a port"
  CHECK_PORTS & fetch.kind != 0 & exec.kind != 0 -> fetch.port != exec.port;

liveness "every queue drains"
  fetch.kind = 0 & exec.kind = 0 & !arr.valid &
  forall p: port_t do forall c: class_t do q[p][c].n = 0 endforall endforall;
