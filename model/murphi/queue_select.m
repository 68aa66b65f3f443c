-- Queue select, one direction, cycle by cycle

const
  PORTS:     2;
  POOL_P:    2;   -- entries per class pool, shared by the ports
  POOL_NP:   2;
  POOL_CPL:  1;
  DEPTH:     2;   -- largest pool
  BUF_P:     2;   -- credit units the SoC holds per port, P
  BUF_NP:    1;   -- and NP, so one NP in flight blocks the next
  TAG_N:     3;   -- posted counter modulus, so it wraps while entries wait
  GUARD:     2;   -- NP grants in a row while P or Cpl waits
  TLPS:      5;   -- TLPs the route engine offers in one run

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
    valid: boolean;
    port:  port_t;
    class: class_t;
    e:     entry_t;
  end;
  update_t: record
    valid: boolean;
    port:  port_t;
    class: 0..1;
    space: cred_t;      -- free SoC space when the limit was sent
    since: cred_t;      -- units charged to that port and class since then
  end;
  -- one operation of the record pipeline, in its fetch or execute stage
  op_t: record
    kind:  0..3;        -- 0 none, 1 charge, 2 arrival, 3 credit update
    port:  port_t;
    class: class_t;
    e:     entry_t;     -- arrival
    space: cred_t;      -- credit update
    since: cred_t;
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

  -- SoC side
  held:     array [port_t] of array [0..1] of cred_t;

  -- checks only
  np_streak: 0..GUARD+1;
  delivered: 0..TLPS;

function pool_size(c: class_t): depth_t;
begin
  if c = 0 then return POOL_P; elsif c = 1 then return POOL_NP; else return POOL_CPL; end;
end;

function soc_buf(c: class_t): cred_t;
begin
  if c = 0 then return BUF_P; else return BUF_NP; end;
end;

function credit_ok(p: port_t; c: class_t; s: size_t): boolean;
begin
  if c = 2 then
    return true;
  end;
  return avail[p][c] >= s;
end;

-- A tag is still blocked while it lies in the window of posted TLPs not yet
-- sent. Outside that window it is eligible whatever the counter did since.
function tag_eligible(p: port_t; t: tag_t): boolean;
var
  ahead: tag_t;
  pending: tag_t;
begin
  ahead := (t + TAG_N - pdeq[p]) % TAG_N;
  pending := (penq[p] + TAG_N - pdeq[p]) % TAG_N;
  return ahead = 0 | ahead > pending;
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

procedure latch_elig(p: port_t; c: class_t);
begin
  if c != 0 & q[p][c].n > 0 & !elig[p][c] then
    elig[p][c] := tag_eligible(p, q[p][c].e[0].tag);
  end;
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
procedure relist(p: port_t; c: class_t);
begin
  if !listed[p][c] & head_ready(p, c) then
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

-- A TLP leaves: ordering and credit as the SoC sees it
procedure deliver(p: port_t; c: class_t; e: entry_t);
begin
  assert e.wait = 0 "TLP passed an earlier posted TLP of its port";
  delivered := delivered + 1;
  pool[c] := pool[c] + 1;
  if c != 2 then
    assert held[p][c] + e.size <= soc_buf(c) "credit overdrawn";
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

-- Execute stage of a grant, two cycles after the select
procedure charge(p: port_t; c: class_t);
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

  -- relist the queue itself, and after a posted TLP its port's NP and Cpl
  if c != 0 then
    elig[p][c] := false;
  end;
  listed[p][c] := false;
  latch_elig(p, c);
  relist(p, c);
  if c = 0 then
    for k := 1 to 2 do
      latch_elig(p, k);
      relist(p, k);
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
      avail[p][c] := soc_buf(c);
      held[p][c] := 0;
    end;
    penq[p] := 0;
    pdeq[p] := 0;
  end;
  for c: class_t do
    pool[c] := pool_size(c);
    list[c].n := 0;
    undefine list[c].port;
  end;
  undefine fetch;
  fetch.kind := 0;
  undefine exec;
  exec.kind := 0;
  undefine arr;
  arr.valid := false;
  undefine update;
  update.valid := false;
  np_run := 0;
  pc_turn := 0;
  offered := 0;
  np_streak := 0;
  delivered := 0;
end;

-- One core cycle. The route engine may offer one TLP to port ap (kind 0
-- none, 1 P of one unit, 2 P of two units, 3 NP, 4 Cpl), and the readout
-- may take a grant.
ruleset ap: port_t; kind: 0..4; out_ready: boolean do
  rule "core cycle"
    kind = 0 | offered < TLPS
  ==>
  var
    any:   array [class_t] of boolean;
    gv:    boolean;
    gp:    port_t;
    gc:    class_t;
    issue: op_t;
    arrival: op_t;
    p:     port_t;
    c:     class_t;
    e:     entry_t;
    bypass_ok: boolean;
    oc:    class_t;
  begin
    -- select: class by NP priority and the guard, port by list order
    for k: class_t do
      any[k] := list[k].n > 0;
    end;
    gv := out_ready & (any[0] | any[1] | any[2]);
    if gv then
      if any[1] & (!(any[0] | any[2]) | np_run < GUARD) then
        gc := 1;
      elsif any[pc_turn] then
        gc := pc_turn;
      elsif any[0] then
        gc := 0;
      else
        gc := 2;
      end;
      gp := pop_list(gc);

      if gc = 1 & (any[0] | any[2]) then
        np_streak := np_streak + 1;
        assert np_streak <= GUARD "P or Cpl starved by NP";
      else
        np_streak := 0;
      end;
    end;

    -- issue: the grant, then a credit update, then an arrival
    undefine issue;
    issue.kind := 0;
    if gv then
      issue.kind := 1;
      issue.port := gp;
      issue.class := gc;
    elsif update.valid & fetch.kind != 3 then
      issue.kind := 3;
      issue.port := update.port;
      issue.class := update.class;
    elsif arr.valid then
      issue.kind := 2;
      issue.port := arr.port;
      issue.class := arr.class;
      issue.e := arr.e;
      undefine arr;
      arr.valid := false;
    end;

    -- execute: the operation issued two cycles ago, on the record as every
    -- earlier operation left it
    if exec.kind != 0 then
      p := exec.port;
      c := exec.class;
    end;
    if exec.kind = 1 then
      charge(p, c);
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
      bypass_ok := !(any[0] | any[1] | any[2]) & out_ready & fetch.kind != 1 &
                   q[p][c].n = 0 & !listed[p][c] &
                   credit_ok(p, c, arrival.e.size) & (c = 0 | q[p][0].n = 0);
      if bypass_ok then
        deliver(p, c, e);
      else
        q[p][c].e[q[p][c].n] := e;
        q[p][c].n := q[p][c].n + 1;
        if q[p][c].n = 1 then
          latch_elig(p, c);
          relist(p, c);
        end;
      end;
    elsif exec.kind = 3 then
      avail[p][c] := exec.space - exec.since;
      relist(p, c);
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

    -- guard state of the grant
    if gv then
      if gc = 1 then
        if any[0] | any[2] then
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
        if kind = 2 then
          arr.e.size := 2;
        else
          arr.e.size := 1;
        end;
      end;
    end;
  end;
endruleset;

-- SoC side, asynchronous to the core

ruleset p: port_t; c: 0..1 do
  rule "SoC drains and returns credit"
    held[p][c] > 0 & !update.valid
  ==>
  begin
    held[p][c] := 0;
    update.valid := true;
    update.port := p;
    update.class := c;
    update.space := soc_buf(c);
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

liveness "every queue drains"
  fetch.kind = 0 & exec.kind = 0 & !arr.valid &
  forall p: port_t do forall c: class_t do q[p][c].n = 0 endforall endforall;
