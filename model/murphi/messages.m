-- Sample buffer, distributor, slices, comparator and result stream, one rule per core clock cycle

const
  SLICES: 2;
  BLOCK: 5;
  TOP_STAGES: 2;
  LANE_DELAY: 3;
  GAP: 5;
  RESTORE_CYCLES: 2;
  RETRY_LIMIT: 2;
  INJECT_SLOT: 0;
  FIFO_DEPTH: 7;
  ROUND_TRIP: 6;
  READY_FLAGS: true;
  KILL_ON_ROLLBACK: true;
  REPLAY_AFTER_RESET: true;

type
  SliceId: 0..SLICES-1;
  Slot: 0..BLOCK-1;
  Tag: 0..3;
  Stage: 1..LANE_DELAY;
  TopStage: 1..TOP_STAGES;
  Count2: 0..2;
  Fill: 0..FIFO_DEPTH;
  Position: 0..FIFO_DEPTH-1;

  Token: record
    valid: boolean;
    slot: Slot;
    tag: Tag;
    inject: boolean;
  end;

  BeatState: enum { DATA, HELD, PASSED, FAILED };
  Beat: record
    tag: Tag;
    last: boolean;
    state: BeatState;
  end;

  Mode: enum { RUN, RESTORING, CLEARING };

  Event: enum { EV_NONE, EV_RESET, EV_ARM_ONE, EV_ARM_LIMIT, EV_CLEAR_FATAL, EV_NO_MORE_RESETS };

var
  -- sample buffer
  buf_oldest: Tag;
  buf_unreleased: Count2;
  buf_block: Count2;
  buf_slot: Slot;

  -- top outputs and distributor
  in_reset: boolean;
  sb_ready: boolean;
  sb_replay: boolean;
  sb_release: boolean;
  replay_owed: boolean;
  accept_slot: Slot;
  gap: 0..GAP;
  unreleased: Count2;
  resend_oldest: boolean;
  dist: array [TopStage] of Token;
  inject_left: 0..RETRY_LIMIT;
  carry_accept: boolean;
  carry_wait: boolean;
  wait_busy: boolean;

  -- comparator and verdict
  st_seen: array [SliceId] of boolean;
  ready_flag: array [SliceId] of boolean;
  cap_valid: array [SliceId] of boolean;
  cap_match: array [SliceId] of boolean;
  cap_tag: array [SliceId] of Tag;
  vd_valid: boolean;
  vd_commit: boolean;
  vd_tag: Tag;
  retry: 0..RETRY_LIMIT;
  fatal: boolean;

  -- result FIFO
  fifo: array [Position] of Beat;
  fifo_count: Fill;

  -- slices
  mode: array [SliceId] of Mode;
  timer: array [SliceId] of 0..RESTORE_CYCLES;
  st_ready: array [SliceId] of boolean;
  slot_in: array [SliceId] of Token;
  pipe: array [SliceId] of array [Stage] of Token;
  res_valid: array [SliceId] of boolean;
  res_tag: array [SliceId] of Tag;
  res_last: array [SliceId] of boolean;
  sig_valid: array [SliceId] of boolean;
  sig_tag: array [SliceId] of Tag;
  sig_match: array [SliceId] of boolean;
  vin_valid: array [SliceId] of boolean;
  vin_commit: array [SliceId] of boolean;
  injected: array [SliceId] of boolean;
  awaiting: array [SliceId] of boolean;
  await_tag: array [SliceId] of Tag;
  expect_slot: array [SliceId] of Slot;
  expect_tag: array [SliceId] of Tag;

  -- checker state
  commit_next: Tag;
  out_next: Tag;
  pending_out: 0..3;
  unfreed_commits: Count2;
  left_in_buffer: array [0..1] of boolean;
  owes_restore: array [SliceId] of boolean;
  resets_allowed: boolean;
  committed_now: boolean;
  lane_discard: boolean;
  top_discard: boolean;
  failed_beat_left: boolean;
  reset_lost_result: boolean;
  reset_mid_block: boolean;
  injection_used: boolean;

procedure ClearToken(var t: Token);
begin
  undefine t;
  t.valid := false;
end;

procedure ClearSliceOutputs(s: SliceId);
begin
  res_valid[s] := false;
  undefine res_tag[s];
  undefine res_last[s];
  sig_valid[s] := false;
  undefine sig_tag[s];
  undefine sig_match[s];
end;

procedure ResetCore();
begin
  in_reset := true;
  sb_ready := false;
  sb_replay := false;
  sb_release := false;
  replay_owed := true;
  accept_slot := 0;
  gap := 0;
  unreleased := 0;
  resend_oldest := false;
  for k: TopStage do
    ClearToken(dist[k]);
  end;
  inject_left := 0;
  carry_accept := false;
  carry_wait := false;
  wait_busy := false;
  for s: SliceId do
    st_seen[s] := false;
    ready_flag[s] := false;
    cap_valid[s] := false;
    undefine cap_match[s];
    undefine cap_tag[s];
    mode[s] := CLEARING;
    timer[s] := RESTORE_CYCLES;
    st_ready[s] := false;
    ClearToken(slot_in[s]);
    for k: Stage do
      ClearToken(pipe[s][k]);
    end;
    ClearSliceOutputs(s);
    vin_valid[s] := false;
    undefine vin_commit[s];
    injected[s] := false;
    awaiting[s] := false;
    undefine await_tag[s];
    expect_slot[s] := 0;
    expect_tag[s] := buf_oldest;
    owes_restore[s] := true;
  end;
  vd_valid := false;
  undefine vd_commit;
  undefine vd_tag;
  retry := 0;
  fatal := false;
  undefine fifo;
  fifo_count := 0;
end;

function Next(t: Tag): Tag;
begin
  return (t + 1) % 4;
end;

-- one core clock cycle
-- fault is a mask of the slices whose signatures mismatch at the capture
ruleset valid_in: boolean; ready_in: boolean; event: Event; fault: 0..3 do
rule "cycle"
  (event != EV_RESET | resets_allowed) &
  (event != EV_NO_MORE_RESETS | resets_allowed) &
  ((event != EV_ARM_ONE & event != EV_ARM_LIMIT) | (inject_left = 0 & !in_reset)) &
  (event != EV_CLEAR_FATAL | fatal) &
  (fault = 0 | (sig_valid[0] & !in_reset)) &
  (!ready_in | fifo_count > 0)
==>
var
  handshake: boolean;
  token: Token;
  head: Beat;
  found: boolean;
  rollback: boolean;
  commit: boolean;
  next_sb_ready: boolean;
  all_ready: boolean;
  dist_now: Token;
  vd_valid_now: boolean;
  vd_commit_now: boolean;
  arrival: Token;
  written: Token;
  start_ok: boolean;
begin
  committed_now := false;
  lane_discard := false;
  top_discard := false;
  failed_beat_left := false;
  reset_lost_result := false;
  reset_mid_block := false;
  injection_used := false;
  if event = EV_NO_MORE_RESETS then
    resets_allowed := false;
  end;

  -- sample buffer side
  assert !(sb_ready & sb_replay) "sb_ready and sb_replay in one cycle";
  handshake := sb_ready & valid_in;
  ClearToken(token);
  if handshake then
    assert buf_block < 2 "a third unreleased block was started";
    assert !replay_owed "sample accepted after reset before sb_replay";
    for s: SliceId do
      assert !owes_restore[s] "sample accepted between sb_replay and the end of a restore";
    end;
    assert buf_slot = accept_slot "distributor slot count out of step with the buffer";
    token.valid := true;
    token.slot := buf_slot;
    token.tag := (buf_oldest + buf_block) % 4;
    token.inject := false;
    if buf_slot = 0 & buf_block = buf_unreleased then
      buf_unreleased := buf_unreleased + 1;
    end;
    if buf_slot = BLOCK - 1 then
      buf_slot := 0;
      buf_block := buf_block + 1;
    else
      buf_slot := buf_slot + 1;
    end;
  end;
  if sb_release then
    assert buf_unreleased > 0 "sb_release with no unreleased block";
    assert unfreed_commits > 0 "the buffer frees a block that has not committed";
    assert buf_block > 0 "released block still being sent";
    unfreed_commits := unfreed_commits - 1;
    left_in_buffer[0] := left_in_buffer[1];
    left_in_buffer[1] := false;
    buf_oldest := Next(buf_oldest);
    buf_unreleased := buf_unreleased - 1;
    buf_block := buf_block - 1;
  end;
  if sb_replay then
    buf_block := 0;
    buf_slot := 0;
  end;

  -- core reset
  if event = EV_RESET then
    assert !left_in_buffer[0] & !left_in_buffer[1] "a block that left the result stream will be resent";
    reset_lost_result := pending_out > 0;
    reset_mid_block := buf_unreleased = 2 & buf_block = 1 & buf_slot != 0;
    commit_next := buf_oldest;
    out_next := buf_oldest;
    pending_out := 0;
    unfreed_commits := 0;
    ResetCore();
    return;
  end;
  if in_reset then
    in_reset := false;
    return;
  end;

  -- result FIFO output
  if ready_in then
    head := fifo[0];
    if head.state != HELD then
      if head.last & head.state = PASSED then
        assert head.tag = out_next "committed block left out of order";
        out_next := Next(out_next);
        pending_out := pending_out - 1;
        if (head.tag + 4 - buf_oldest) % 4 < 2 then
          left_in_buffer[(head.tag + 4 - buf_oldest) % 4] := true;
        end;
      elsif head.last then
        failed_beat_left := true;
      end;
      for i: Position do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
    end;
  end;

  -- result FIFO input from the slices
  if res_valid[0] then
    for s: SliceId do
      assert res_valid[s] & res_tag[s] = res_tag[0] & res_last[s] = res_last[0] "slices out of lockstep";
    end;
    assert fifo_count < FIFO_DEPTH "result FIFO overflow";
    fifo[fifo_count].tag := res_tag[0];
    fifo[fifo_count].last := res_last[0];
    fifo[fifo_count].state := (res_last[0] ? HELD : DATA);
    fifo_count := fifo_count + 1;
  end;

  -- global verdict register acts
  rollback := vd_valid & !vd_commit;
  commit := vd_valid & vd_commit;
  if vd_valid then
    found := false;
    for i: Position do
      if i < fifo_count then
        if found then
          assert !rollback "a slot of the next block reached the FIFO before the rollback";
        elsif fifo[i].last & fifo[i].state = HELD then
          assert fifo[i].tag = vd_tag "held beat of another block";
          fifo[i].state := (vd_commit ? PASSED : FAILED);
          found := true;
        end;
      end;
    end;
    assert found "verdict without a held last beat";
    assert wait_busy "verdict without a block awaiting it";
    wait_busy := false;
  end;
  if commit then
    assert vd_tag = commit_next "commit out of order";
    assert !carry_wait "an injected attempt committed";
    commit_next := Next(commit_next);
    pending_out := pending_out + 1;
    unfreed_commits := unfreed_commits + 1;
    committed_now := true;
    retry := 0;
    unreleased := unreleased - 1;
  end;
  if rollback then
    if retry + 1 >= RETRY_LIMIT then
      retry := RETRY_LIMIT;
      fatal := true;
    else
      retry := retry + 1;
    end;
    if carry_wait then
      inject_left := inject_left - 1;
      injection_used := true;
    end;
  end;
  if vd_valid then
    carry_wait := false;
  end;

  -- slices
  dist_now := dist[TOP_STAGES];
  vd_valid_now := vd_valid;
  vd_commit_now := commit;
  for s: SliceId do
    ClearSliceOutputs(s);

    -- write stage
    written := pipe[s][LANE_DELAY];
    if written.valid then
      if written.slot = 0 then
        assert !awaiting[s] "first write of a block before the previous verdict";
        injected[s] := written.inject;
      else
        injected[s] := injected[s] | written.inject;
      end;
      res_valid[s] := true;
      res_tag[s] := written.tag;
      res_last[s] := (written.slot = BLOCK - 1);
      if written.slot = BLOCK - 1 then
        sig_valid[s] := true;
        sig_tag[s] := written.tag;
        sig_match[s] := !injected[s];
        awaiting[s] := true;
        await_tag[s] := written.tag;
        injected[s] := false;
      end;
    end;

    -- lane pipeline advances
    for k: Stage do
      if LANE_DELAY + 1 - k > 1 then
        pipe[s][LANE_DELAY + 1 - k] := pipe[s][LANE_DELAY - k];
      end;
    end;
    pipe[s][1] := slot_in[s];
    arrival := dist_now;
    slot_in[s] := arrival;

    -- restore or memory clear
    if mode[s] != RUN then
      if timer[s] = 1 then
        mode[s] := RUN;
        undefine timer[s];
        owes_restore[s] := false;
      else
        timer[s] := timer[s] - 1;
      end;
    end;

    -- verdict in the slice input register
    if vin_valid[s] then
      assert awaiting[s] "verdict with no block awaiting it";
      if !vin_commit[s] then
        for k: Stage do
          if pipe[s][k].valid then
            lane_discard := true;
            assert pipe[s][k].tag != await_tag[s] "failed block still in the lane";
          end;
          ClearToken(pipe[s][k]);
        end;
        ClearToken(slot_in[s]);
        mode[s] := RESTORING;
        timer[s] := RESTORE_CYCLES;
        expect_slot[s] := 0;
        expect_tag[s] := await_tag[s];
        injected[s] := false;
      end;
      awaiting[s] := false;
      undefine await_tag[s];
    end;

    -- slot arrival checks
    if slot_in[s].valid then
      assert mode[s] = RUN "slot presented to a slice that is not ready";
      assert slot_in[s].slot = expect_slot[s] "slot out of order";
      if slot_in[s].slot = 0 then
        assert slot_in[s].tag = expect_tag[s] "block attempt out of order";
        expect_tag[s] := Next(slot_in[s].tag);
      end;
      expect_slot[s] := (slot_in[s].slot + 1) % BLOCK;
    end;

    vin_valid[s] := vd_valid_now;
    if vd_valid_now then
      vin_commit[s] := vd_commit_now;
    else
      undefine vin_commit[s];
    end;
  end;

  -- global verdict from the captured compares
  if cap_valid[0] then
    vd_valid := true;
    vd_tag := cap_tag[0];
    vd_commit := true;
    for s: SliceId do
      vd_commit := vd_commit & cap_match[s];
    end;
  else
    vd_valid := false;
    undefine vd_commit;
    undefine vd_tag;
  end;

  -- top capture of the signatures, compare folded in
  if sig_valid[0] then
    for s: SliceId do
      assert sig_valid[s] & sig_tag[s] = sig_tag[0] "signatures out of lockstep";
      cap_valid[s] := true;
      cap_tag[s] := sig_tag[s];
      cap_match[s] := sig_match[s] & ((fault / (s + 1)) % 2 = 0);
    end;
  else
    for s: SliceId do
      cap_valid[s] := false;
      undefine cap_tag[s];
      undefine cap_match[s];
    end;
  end;

  -- st_ready capture and ready flags
  for s: SliceId do
    if st_ready[s] & !st_seen[s] then
      ready_flag[s] := true;
    end;
    st_seen[s] := st_ready[s];
    st_ready[s] := (mode[s] = RUN);
  end;

  -- distributor accepts the sample
  if handshake then
    if token.slot = INJECT_SLOT & inject_left > 0 then
      token.inject := true;
      carry_accept := true;
    end;
    if token.slot = 0 then
      if resend_oldest then
        resend_oldest := false;
      else
        assert unreleased < 2 "distributor started a third block";
        unreleased := unreleased + 1;
      end;
    end;
    if token.slot = BLOCK - 1 then
      assert !wait_busy "block ended while the previous verdict is pending";
      wait_busy := true;
      carry_wait := carry_accept;
      carry_accept := false;
      accept_slot := 0;
      gap := GAP;
    else
      accept_slot := accept_slot + 1;
      if gap > 0 then
        gap := gap - 1;
      end;
    end;
  elsif gap > 0 then
    gap := gap - 1;
  end;
  for k: TopStage do
    if TOP_STAGES + 1 - k > 1 then
      dist[TOP_STAGES + 1 - k] := dist[TOP_STAGES - k];
    end;
  end;
  dist[1] := token;

  -- rollback in the top: discard the next block and wait for every restore
  if rollback then
    for k: TopStage do
      if KILL_ON_ROLLBACK then
        if dist[k].valid then
          top_discard := true;
        end;
        ClearToken(dist[k]);
      end;
    end;
    accept_slot := 0;
    gap := 0;
    unreleased := 1;
    resend_oldest := true;
    carry_accept := false;
    for s: SliceId do
      ready_flag[s] := false;
      owes_restore[s] := true;
    end;
  end;

  -- software events
  if event = EV_ARM_ONE then
    inject_left := 1;
  elsif event = EV_ARM_LIMIT then
    inject_left := RETRY_LIMIT;
  elsif event = EV_CLEAR_FATAL then
    fatal := false;
    retry := 0;
  end;

  -- pulses
  sb_release := commit;
  if sb_replay | !REPLAY_AFTER_RESET then
    replay_owed := false;
  end;
  sb_replay := rollback | (replay_owed & !sb_replay);

  -- sb_ready is a flop, computed a cycle ahead from the next state
  all_ready := true;
  for s: SliceId do
    if READY_FLAGS then
      all_ready := all_ready & ready_flag[s];
    else
      all_ready := all_ready & st_seen[s];
    end;
  end;
  start_ok := accept_slot != 0 | (gap = 0 & (resend_oldest | unreleased < 2));
  next_sb_ready := all_ready & start_ok & !fatal & !replay_owed & !sb_replay & !rollback &
                   (FIFO_DEPTH - fifo_count >= ROUND_TRIP);
  sb_ready := next_sb_ready;
end;
end;

startstate
begin
  buf_oldest := 0;
  buf_unreleased := 0;
  buf_block := 0;
  buf_slot := 0;
  commit_next := 0;
  out_next := 0;
  pending_out := 0;
  unfreed_commits := 0;
  left_in_buffer[0] := false;
  left_in_buffer[1] := false;
  resets_allowed := true;
  committed_now := false;
  lane_discard := false;
  top_discard := false;
  failed_beat_left := false;
  reset_lost_result := false;
  reset_mid_block := false;
  injection_used := false;
  ResetCore();
end;

invariant "pending verdict belongs to the oldest unreleased block"
  !vd_valid | vd_tag = commit_next;

liveness "a block can always commit"
  committed_now;

liveness "committed results always drain"
  pending_out = 0;

cover "rollback discards slots in the lane"
  lane_discard;

cover "rollback discards slots in the distributor"
  top_discard;

cover "failed block's last beat leaves with rs_ok low"
  failed_beat_left;

cover "injection consumed by a failed attempt"
  injection_used;

cover "retry limit raises fatal"
  fatal;

cover "result stream stalls the distributor"
  FIFO_DEPTH - fifo_count < ROUND_TRIP;

cover "two blocks in flight"
  wait_busy & accept_slot != 0;

cover "core reset in mid-block with two unreleased blocks"
  reset_mid_block;

cover "core reset discards a committed result"
  reset_lost_result;
