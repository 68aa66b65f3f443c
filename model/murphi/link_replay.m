-- Link replay: go-back-N over two lossy, corrupting channels

const
  SEQ_N:  4;   -- sequence space, 256 on the link
  WINDOW: 2;   -- outstanding frames, SEQ_N / 2
  CHAN:   3;   -- frames in flight each way
  TLPS:   6;   -- TLPs offered by the upper layer

  -- Frame order and ACK timing, checked on an error-free link with its own
  -- rules (TIMED). One tick is one word on the wire. The figures are scaled
  -- down from the link's (ACK limit 128, FC limit 64, longest frame 71
  -- words, replay timer 2,048 cycles), keeping the order of their sizes.
  TIMED:     false;
  A_TLP_W:   2;   -- our frames towards the far end, shortest
  B_TLP_W:   4;   -- the far end's frames, longest
  SHORT_W:   2;   -- ACK and FC
  FLIGHT:    2;   -- last word to its effect at the other end
  ACK_LIMIT: 8;   -- an ACK this old goes ahead of a waiting TLP
  FC_LIMIT:  4;   -- the same for an FC update
  -- Credit classes with an FC update of their own, sent oldest first among
  -- the late ones. With URGENT an update may be late at once (little credit
  -- left at the far end), but only URGENT_GAP ticks after the last update.
  FC_CLASSES: 1;
  URGENT:     false;
  URGENT_GAP: 2;
  -- A late ACK waits for the frame on the wire and the waiting TLP, plus the
  -- cycle of the choice. A late FC update also waits for a late ACK and one
  -- more TLP, and for each older late class by as much again.
  ACK_BOUND: ACK_LIMIT + B_TLP_W + SHORT_W + 1;
  FC_STEP:   2 * B_TLP_W + SHORT_W + 2;
  FC_BOUND:  FC_LIMIT + FC_CLASSES * FC_STEP;
  -- from the last word of our frame to its ACK applied here
  ROUND_TRIP: FLIGHT + ACK_BOUND + SHORT_W + FLIGHT;
  -- ring and timer just above what the round trip needs
  RING_F:    (ROUND_TRIP + A_TLP_W - 1) / A_TLP_W + 1;
  REPLAY_T:  ROUND_TRIP + 1;
  T_SEQ:     2 * RING_F + 2;

type
  seq_t:   0..SEQ_N-1;
  count_t: 0..WINDOW;
  id_t:    0..TLPS;
  fkind_t: enum { F_TLP, F_NULL, F_BAD };
  dkind_t: enum { D_ACK, D_NAK };
  frame_t: record
    kind: fkind_t;
    seq:  seq_t;
    id:   id_t;
  end;
  dllp_t: record
    kind: dkind_t;
    seq:  seq_t;
  end;
  link_t: enum { L_ACTIVE, L_TRAINING };
  tseq_t:  0..T_SEQ-1;
  pipe_t: record
    valid: boolean;
    seq:   tseq_t;
  end;
  short_t: enum { S_NONE, S_TLP, S_ACK, S_FC };

var
  link:       link_t;

  -- transmitter
  tx_acked:   seq_t;     -- last acknowledged sequence number
  tx_count:   count_t;   -- frames held for replay
  tx_send:    count_t;   -- next replay slot to send
  tx_base:    id_t;      -- TLP in replay slot 0
  tx_offered: id_t;      -- next TLP from the upper layer
  tx_lost:    id_t;      -- purged at a declared-down, counted

  -- receiver
  rx_expect:  seq_t;
  rx_nak_sched: boolean;
  rx_nak_due: boolean;
  rx_ack_due: boolean;
  rx_next_id: id_t;      -- next TLP the upper layer must see

  -- channels
  fwd:   array [0..CHAN-1] of frame_t;
  fwd_n: 0..CHAN;
  rev:   array [0..CHAN-1] of dllp_t;
  rev_n: 0..CHAN;

  -- timed rules: we send TLPs at full load, the far end receives them and
  -- sends its own TLPs, ACKs and FC updates on one wire
  a_left:     0..A_TLP_W;       -- words of the frame on our wire
  a_count:    0..RING_F;        -- frames held for replay
  a_acked:    tseq_t;
  a_timer:    0..REPLAY_T;
  ab:         array [1..FLIGHT] of pipe_t;
  ba:         array [1..FLIGHT] of pipe_t;
  b_expect:   tseq_t;
  b_ack_due:  boolean;
  b_ack_wait: 0..ACK_BOUND;
  b_left:     0..B_TLP_W;       -- words of the frame on the far wire
  b_kind:     short_t;
  b_ack_seq:  tseq_t;
  b_tlp:      boolean;          -- a far-end TLP waiting at the framer
  b_ahead:    0..2;             -- short frames ahead of it
  b_fc_n:     0..FC_CLASSES;      -- classes with an update due
  b_fc_wait:  array [0..FC_CLASSES-1] of 0..FC_BOUND;   -- oldest first
  b_fc_low:   array [0..FC_CLASSES-1] of boolean;
  b_since:    0..URGENT_GAP;      -- ticks since the last update started
  b_after_short: boolean;       -- the last frame started was a short one

function seq_add(a: seq_t; b: 0..SEQ_N): seq_t;
begin
  return (a + b) % SEQ_N;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_N - b) % SEQ_N;
end;

-- Channel helpers

procedure fwd_push(f: frame_t);
begin
  assert fwd_n < CHAN "forward channel overflow";
  fwd[fwd_n] := f;
  fwd_n := fwd_n + 1;
end;

procedure fwd_drop(i: 0..CHAN-1);
begin
  for j := 0 to CHAN-2 do
    if j >= i then
      fwd[j] := fwd[j+1];
    end;
  end;
  undefine fwd[CHAN-1];
  fwd_n := fwd_n - 1;
end;

procedure rev_push(d: dllp_t);
begin
  rev[rev_n] := d;
  rev_n := rev_n + 1;
end;

procedure rev_drop(i: 0..CHAN-1);
begin
  for j := 0 to CHAN-2 do
    if j >= i then
      rev[j] := rev[j+1];
    end;
  end;
  undefine rev[CHAN-1];
  rev_n := rev_n - 1;
end;

procedure clear_channels();
begin
  undefine fwd;
  undefine rev;
  fwd_n := 0;
  rev_n := 0;
end;

-- Transmitter

procedure tx_purge(s: seq_t);
var
  d: seq_t;
begin
  d := seq_diff(s, tx_acked);
  assert d <= tx_count "acknowledge of a frame never sent";
  tx_acked := s;
  tx_base := tx_base + d;
  tx_count := tx_count - d;
  if tx_send > d then
    tx_send := tx_send - d;
  else
    tx_send := 0;
  end;
end;

procedure tx_restart();
begin
  tx_lost := tx_lost + tx_count;
  tx_base := tx_base + tx_count;
  tx_count := 0;
  tx_send := 0;
  tx_acked := SEQ_N - 1;
end;

-- Receiver

procedure rx_restart();
begin
  rx_expect := 0;
  rx_nak_sched := false;
  rx_nak_due := false;
  rx_ack_due := false;
end;

procedure rx_frame(f: frame_t);
var
  d: seq_t;
begin
  if f.kind = F_BAD then
    if !rx_nak_sched then
      rx_nak_sched := true;
      rx_nak_due := true;
    end;
  elsif f.kind = F_TLP then
    d := seq_diff(f.seq, rx_expect);
    if d = 0 then
      assert f.id = rx_next_id "TLP delivered out of order, twice or after a loss";
      rx_next_id := rx_next_id + 1;
      rx_expect := seq_add(rx_expect, 1);
      rx_nak_sched := false;
      rx_nak_due := false;
      rx_ack_due := true;
    elsif d >= SEQ_N - WINDOW then
      -- duplicate of a delivered frame
      assert f.id + (SEQ_N - d) = rx_next_id "sequence number does not match the TLP behind it";
      rx_ack_due := true;
    else
      -- a frame before this one was lost
      assert f.id = rx_next_id + d "sequence number does not match the TLP ahead of it";
      if !rx_nak_sched then
        rx_nak_sched := true;
        rx_nak_due := true;
      end;
    end;
  end;
end;


-- Timed rules

procedure timed_start();
begin
  a_left := 0;
  a_count := 0;
  a_acked := T_SEQ - 1;
  a_timer := 0;
  for k := 1 to FLIGHT do
    ab[k].valid := false;
    ab[k].seq := 0;
    ba[k].valid := false;
    ba[k].seq := 0;
  end;
  b_expect := 0;
  b_ack_due := false;
  b_ack_wait := 0;
  b_left := 0;
  b_kind := S_NONE;
  b_ack_seq := 0;
  b_tlp := false;
  b_ahead := 0;
  b_fc_n := 0;
  for k := 0 to FC_CLASSES-1 do
    b_fc_wait[k] := 0;
    b_fc_low[k] := false;
  end;
  b_since := URGENT_GAP;
  b_after_short := false;
end;

function fc_late(k: 0..FC_CLASSES-1): boolean;
begin
  return k < b_fc_n & (b_fc_wait[k] >= FC_LIMIT | (b_fc_low[k] & b_since >= URGENT_GAP));
end;

-- the far end's framer at a boundary, with the flags of the tick before
procedure far_pick();
var
  waiting: boolean;
  late_ack: boolean;
  late_fc: boolean;
  any_late: boolean;
  pick: 0..FC_CLASSES-1;
begin
  waiting := b_tlp;
  any_late := false;
  pick := 0;
  for k := FC_CLASSES-1 to 0 by -1 do
    if fc_late(k) then
      any_late := true;
      pick := k;
    end;
  end;
  late_ack := b_ack_due & b_ack_wait >= ACK_LIMIT & (!waiting | !b_after_short);
  late_fc := any_late & (!waiting | !b_after_short);

  if late_ack then
    b_kind := S_ACK;
  elsif late_fc then
    b_kind := S_FC;
  elsif waiting then
    b_kind := S_TLP;
  elsif b_ack_due then
    b_kind := S_ACK;
  elsif b_fc_n > 0 then
    b_kind := S_FC;
  else
    b_kind := S_NONE;
  end;

  if b_kind = S_ACK then
    b_ack_seq := (b_expect + T_SEQ - 1) % T_SEQ;
    b_ack_due := false;
    b_ack_wait := 0;
  elsif b_kind = S_FC then
    for k := 0 to FC_CLASSES-1 do
      if k >= pick & k + 1 < FC_CLASSES then
        b_fc_wait[k] := b_fc_wait[k+1];
        b_fc_low[k] := b_fc_low[k+1];
      end;
    end;
    b_fc_wait[FC_CLASSES-1] := 0;
    b_fc_low[FC_CLASSES-1] := false;
    b_fc_n := b_fc_n - 1;
    b_since := 0;
  elsif b_kind = S_TLP then
    assert b_ahead <= 1 "more than one short frame ahead of a waiting TLP";
    b_tlp := false;
    b_ahead := 0;
  end;

  if b_kind = S_ACK | b_kind = S_FC then
    b_left := SHORT_W;
    b_after_short := true;
    if waiting then
      b_ahead := b_ahead + 1;
    end;
  elsif b_kind = S_TLP then
    b_left := B_TLP_W;
    b_after_short := false;
  end;
end;

procedure tick(offer: boolean; raise_fc: boolean; low: boolean);
var
  d: 0..T_SEQ;
  moved: boolean;
begin
  -- arrivals at both ends
  moved := false;
  if ab[FLIGHT].valid then
    if ab[FLIGHT].seq = b_expect then
      b_expect := (b_expect + 1) % T_SEQ;
      b_ack_due := true;
    end;
  end;
  if ba[FLIGHT].valid then
    d := (ba[FLIGHT].seq + T_SEQ - a_acked) % T_SEQ;
    assert d <= a_count "ACK of a frame never sent";
    if d > 0 then
      a_acked := ba[FLIGHT].seq;
      a_count := a_count - d;
      moved := true;
    end;
  end;
  for k := FLIGHT to 2 by -1 do
    ab[k] := ab[k-1];
    ba[k] := ba[k-1];
  end;
  ab[1].valid := false;
  ba[1].valid := false;

  -- our framer, always with a TLP to send
  if a_left = 0 then
    assert a_count < RING_F "transmitter stalled on a full replay buffer";
    a_left := A_TLP_W;
  end;
  a_left := a_left - 1;
  if a_left = 0 then
    ab[1].valid := true;
    ab[1].seq := (a_acked + a_count + 1) % T_SEQ;
    a_count := a_count + 1;
  end;

  if a_count = 0 | moved then
    a_timer := 0;
  else
    assert a_timer + 1 < REPLAY_T "replay timer expired on an error-free link";
    a_timer := a_timer + 1;
  end;

  -- the far end's framer
  if b_left = 0 then
    far_pick();
  end;
  if b_left > 0 then
    b_left := b_left - 1;
    if b_left = 0 & b_kind = S_ACK then
      ba[1].valid := true;
      ba[1].seq := b_ack_seq;
    end;
  end;

  -- waits, then what turned up in this tick
  if b_ack_due then
    assert b_ack_wait < ACK_BOUND "ACK held past its bound";
    b_ack_wait := b_ack_wait + 1;
  end;
  for k := 0 to FC_CLASSES-1 do
    if k < b_fc_n then
      assert b_fc_wait[k] < FC_BOUND "FC update held past its bound";
      b_fc_wait[k] := b_fc_wait[k] + 1;
    end;
  end;
  if b_since < URGENT_GAP then
    b_since := b_since + 1;
  end;
  if offer & !b_tlp then
    b_tlp := true;
    if b_left > 0 & (b_kind = S_ACK | b_kind = S_FC) then
      b_ahead := 1;
    else
      b_ahead := 0;
    end;
  end;
  if raise_fc & b_fc_n < FC_CLASSES then
    b_fc_low[b_fc_n] := low & URGENT;
    b_fc_n := b_fc_n + 1;
  end;
end;

startstate
begin
  link := L_ACTIVE;
  tx_acked := SEQ_N - 1;
  tx_count := 0;
  tx_send := 0;
  tx_base := 0;
  tx_offered := 0;
  tx_lost := 0;
  rx_restart();
  rx_next_id := 0;
  clear_channels();
  timed_start();
end;

-- Transmit a new TLP or the next replayed one

rule "tx new TLP"
  !TIMED & link = L_ACTIVE & tx_send = tx_count & tx_count < WINDOW &
  tx_offered < TLPS & fwd_n < CHAN
==>
var
  f: frame_t;
begin
  f.kind := F_TLP;
  f.seq := seq_add(tx_acked, tx_count + 1);
  f.id := tx_offered;
  fwd_push(f);
  tx_offered := tx_offered + 1;
  tx_count := tx_count + 1;
  tx_send := tx_send + 1;
end;

rule "tx replay"
  !TIMED & link = L_ACTIVE & tx_send < tx_count & fwd_n < CHAN
==>
var
  f: frame_t;
begin
  f.kind := F_TLP;
  f.seq := seq_add(tx_acked, tx_send + 1);
  f.id := tx_base + tx_send;
  fwd_push(f);
  tx_send := tx_send + 1;
end;

-- The upper layer cancels a TLP after its frame started
rule "tx nullified"
  !TIMED & link = L_ACTIVE & tx_send = tx_count & tx_count < WINDOW &
  tx_offered < TLPS & fwd_n < CHAN
==>
var
  f: frame_t;
begin
  f.kind := F_NULL;
  f.seq := seq_add(tx_acked, tx_count + 1);
  undefine f.id;
  fwd_push(f);
end;

rule "tx replay timer"
  !TIMED & link = L_ACTIVE & tx_count > 0 & tx_send != 0
==>
begin
  tx_send := 0;
end;

ruleset i: 0..CHAN-1 do
  rule "tx receives DLLP"
    !TIMED & link = L_ACTIVE & i = 0 & rev_n > 0
  ==>
  var
    d: dllp_t;
  begin
    d := rev[0];
    rev_drop(0);
    tx_purge(d.seq);
    if d.kind = D_NAK then
      tx_send := 0;
    end;
  end;

  rule "DLLP lost"
    !TIMED & link = L_ACTIVE & i < rev_n
  ==>
  begin
    rev_drop(i);
  end;

  rule "frame lost"
    !TIMED & link = L_ACTIVE & i < fwd_n
  ==>
  begin
    fwd_drop(i);
  end;

  rule "frame corrupted"
    !TIMED & link = L_ACTIVE & i < fwd_n & fwd[i].kind != F_BAD
  ==>
  begin
    fwd[i].kind := F_BAD;
    undefine fwd[i].seq;
    undefine fwd[i].id;
  end;
endruleset;

-- Receiver

rule "rx receives frame"
  !TIMED & link = L_ACTIVE & fwd_n > 0
==>
var
  f: frame_t;
begin
  f := fwd[0];
  fwd_drop(0);
  rx_frame(f);
end;

rule "rx sends NAK"
  !TIMED & link = L_ACTIVE & rx_nak_due & rev_n < CHAN
==>
var
  d: dllp_t;
begin
  d.kind := D_NAK;
  d.seq := seq_add(rx_expect, SEQ_N - 1);
  rev_push(d);
  rx_nak_due := false;
  rx_ack_due := false;
end;

rule "rx sends ACK"
  !TIMED & link = L_ACTIVE & rx_ack_due & !rx_nak_due & rev_n < CHAN
==>
var
  d: dllp_t;
begin
  d.kind := D_ACK;
  d.seq := seq_add(rx_expect, SEQ_N - 1);
  rev_push(d);
  rx_ack_due := false;
end;

-- Retraining

rule "link retrains"
  !TIMED & link = L_ACTIVE
==>
begin
  link := L_TRAINING;
  clear_channels();
end;

ruleset tx_kept: boolean; rx_kept: boolean do
  rule "training handshake"
    link = L_TRAINING
  ==>
  begin
    link := L_ACTIVE;

    -- an end that lost its data-link state comes back clean
    if !tx_kept then
      tx_restart();
    end;
    if !rx_kept then
      rx_restart();
    end;

    if tx_kept & rx_kept then
      -- resume: replay whatever was not acknowledged
      tx_send := 0;
      rx_nak_sched := false;
      rx_nak_due := false;
    else
      -- declared down, so the upper layer skips what was purged
      tx_restart();
      rx_restart();
      rx_next_id := tx_offered;
    end;
  end;
endruleset;

ruleset offer: boolean; raise_fc: boolean; low: boolean do
  rule "word clock"
    TIMED & (URGENT | !low)
  ==>
  begin
    tick(offer, raise_fc, low);
  end;
endruleset;

invariant "replay state in range"
  tx_send <= tx_count & tx_base + tx_count = tx_offered;

invariant "acknowledged TLPs were delivered"
  rx_next_id >= tx_base & rx_next_id <= tx_offered;

invariant "losses only from purged frames"
  tx_lost <= tx_offered;

liveness "every offered TLP is settled"
  TIMED | (tx_offered = TLPS & tx_count = 0);
