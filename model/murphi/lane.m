-- One lane, cycle by cycle: scratchpad, checkpoint, copy engine, restore and memory clear

const
  WORDS: 4;
  READ_CYCLE: 1;
  WRITE_CYCLE: 6;
  COPY_HOLD: 3;
  VERDICT_DELAY: 6;
  GAP: 7;
  RESTORE_DEPTH: 3;
  COPY_GATE: true;
  COPY_FLUSH: true;

type
  Addr: 0..WORDS-1;
  Id: 0..3;
  Cycle: 0..WRITE_CYCLE;
  RestoreStage: 1..RESTORE_DEPTH;
  CopyStage: 1..COPY_HOLD;

  Token: record
    valid: boolean;
    addr: Addr;
    id: Id;
    source: Id;
  end;

  Entry: record
    valid: boolean;
    addr: Addr;
    word: Id;
  end;

  Mode: enum { RUN, RESTORING, CLEARING };
  Source: enum { SOURCE_COMMITTED, SOURCE_PENDING, SOURCE_FAILED };

var
  -- memories
  scratch: array [Addr] of Id;
  checkpoint: array [Addr] of Id;

  -- lane pipeline, stage c holds the slot in its cycle c
  lane: array [Cycle] of Token;

  -- copy engine: port B output, then the returned word held until the checkpoint write
  port_b_out: Entry;
  copy_line: array [CopyStage] of Entry;

  -- slice control
  mode: Mode;
  st_ready: boolean;
  source: Source;
  verdict_timer: 0..VERDICT_DELAY;
  verdict_valid: boolean;
  verdict_commit: boolean;
  pending_id: Id;
  restore_addr: 0..WORDS;
  restore_pipe: array [RestoreStage] of Entry;

  -- slot source (the distributor)
  next_addr: Addr;
  block_id: Id;
  block_source: Id;
  next_id: Id;
  gap: 0..GAP;
  stopped: boolean;

  -- checker state
  committed: Id;
  last_block: Id;
  resets_allowed: boolean;
  committed_now: boolean;
  rollback_in_flight: boolean;
  replay_rewrote: boolean;
  reset_in_restore: boolean;

procedure ClearToken(var t: Token);
begin
  undefine t;
  t.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ResetLane(fresh: Id);
begin
  for c: Cycle do
    ClearToken(lane[c]);
  end;
  for k: RestoreStage do
    ClearEntry(restore_pipe[k]);
  end;
  ClearEntry(port_b_out);
  for k: CopyStage do
    ClearEntry(copy_line[k]);
  end;
  mode := CLEARING;
  st_ready := false;
  source := SOURCE_COMMITTED;
  verdict_timer := 0;
  verdict_valid := false;
  undefine verdict_commit;
  undefine pending_id;
  restore_addr := 0;
  next_addr := 0;
  undefine block_id;
  undefine block_source;
  gap := 0;
  stopped := true;
  committed := fresh;
  last_block := fresh;
  next_id := (fresh + 1) % 4;
end;

function AllEqual(memory: array [Addr] of Id; value: Id): boolean;
begin
  for a: Addr do
    if memory[a] != value then
      return false;
    end;
  end;
  return true;
end;

function RestoreDrained(): boolean;
begin
  for k: RestoreStage do
    if restore_pipe[k].valid then
      return false;
    end;
  end;
  return true;
end;

function Captured(a: Addr): boolean;
begin
  for k: CopyStage do
    if copy_line[k].valid then
      if copy_line[k].addr = a & copy_line[k].word = committed then
        return true;
      end;
    end;
  end;
  return false;
end;

-- one core clock cycle
ruleset present: boolean; commit: boolean; reset: boolean; stop_resets: boolean do
rule "cycle"
  (!present | (!stopped & st_ready & gap = 0)) &
  (!commit | verdict_timer = 1) &
  (!reset | resets_allowed) &
  (!stop_resets | (resets_allowed & !reset))
==>
var
  port_a_busy: boolean;
  port_a_addr: Addr;
  port_a_word: Id;
  port_b_busy: boolean;
  port_b_addr: Addr;
  checkpoint_busy: boolean;
  checkpoint_read: boolean;
  checkpoint_addr: Addr;
  checkpoint_word: Id;
  incoming: Token;
  rollback: boolean;
  write_token: Token;
  copy_entry: Entry;
  source_ok: boolean;
begin
  committed_now := false;
  rollback_in_flight := false;
  replay_rewrote := false;
  reset_in_restore := false;
  if stop_resets then
    resets_allowed := false;
  end;

  if reset then
    reset_in_restore := (mode = RESTORING);
    ResetLane(next_id);
    return;
  end;

  port_a_busy := false;
  port_b_busy := false;
  checkpoint_busy := false;
  checkpoint_read := false;

  -- port A: lane write register
  write_token := lane[WRITE_CYCLE];
  if write_token.valid then
    assert mode = RUN "lane write during restore or clear";
    assert source = SOURCE_COMMITTED "scratchpad overwritten before the verdict of the previous block";
    assert scratch[write_token.addr] = committed "lane overwrites an uncommitted word";
    assert checkpoint[write_token.addr] = committed | Captured(write_token.addr)
      "committed word overwritten before it reached the checkpoint";
    port_a_busy := true;
    port_a_addr := write_token.addr;
    port_a_word := write_token.id;
  end;

  -- port B: lane read issue
  if lane[READ_CYCLE].valid then
    port_b_busy := true;
    port_b_addr := lane[READ_CYCLE].addr;
  end;

  -- checkpoint: copy engine write register
  copy_entry := copy_line[COPY_HOLD];
  source_ok := (source = SOURCE_COMMITTED);
  if copy_entry.valid & (!COPY_GATE | source_ok) then
    assert copy_entry.word = committed "uncommitted word copied into the checkpoint";
    if copy_entry.word = checkpoint[copy_entry.addr] & block_id != committed then
      replay_rewrote := true;
    end;
    checkpoint_busy := true;
    checkpoint_addr := copy_entry.addr;
    checkpoint_word := copy_entry.word;
  end;

  -- restore: checkpoint read, then port A write after RESTORE_DEPTH cycles
  if restore_pipe[RESTORE_DEPTH].valid then
    assert !port_a_busy "two writers on port A";
    port_a_busy := true;
    port_a_addr := restore_pipe[RESTORE_DEPTH].addr;
    port_a_word := restore_pipe[RESTORE_DEPTH].word;
  end;
  if mode = RESTORING & restore_addr < WORDS then
    assert !checkpoint_busy "checkpoint read and write in one cycle";
    checkpoint_busy := true;
    checkpoint_read := true;
    checkpoint_addr := restore_addr;
  end;

  -- memory clear after reset, one address of both memories a cycle
  if mode = CLEARING then
    assert !port_a_busy "two writers on port A";
    assert !checkpoint_busy "two accesses on the checkpoint";
    port_a_busy := true;
    port_a_addr := restore_addr;
    port_a_word := committed;
    checkpoint_busy := true;
    checkpoint_addr := restore_addr;
    checkpoint_word := committed;
  end;

  if port_a_busy & port_b_busy then
    assert port_a_addr != port_b_addr "port A and port B on one address in one cycle";
  end;
  if port_b_busy then
    assert scratch[port_b_addr] = lane[READ_CYCLE].source "lane read a word that the previous block did not leave";
  end;

  -- memories update at the clock edge
  for k: CopyStage do
    if COPY_HOLD + 1 - k > 1 then
      copy_line[COPY_HOLD + 1 - k] := copy_line[COPY_HOLD - k];
    end;
  end;
  copy_line[1] := port_b_out;
  ClearEntry(port_b_out);
  if port_b_busy then
    port_b_out.valid := true;
    port_b_out.addr := port_b_addr;
    port_b_out.word := scratch[port_b_addr];
  end;
  for k: RestoreStage do
    if RESTORE_DEPTH + 1 - k > 1 then
      restore_pipe[RESTORE_DEPTH + 1 - k] := restore_pipe[RESTORE_DEPTH - k];
    end;
  end;
  ClearEntry(restore_pipe[1]);
  if checkpoint_read then
    restore_pipe[1].valid := true;
    restore_pipe[1].addr := checkpoint_addr;
    restore_pipe[1].word := checkpoint[checkpoint_addr];
  elsif checkpoint_busy then
    checkpoint[checkpoint_addr] := checkpoint_word;
  end;
  if port_a_busy then
    scratch[port_a_addr] := port_a_word;
  end;

  -- block end starts the verdict timer
  if write_token.valid & write_token.addr = WORDS - 1 then
    assert verdict_timer = 0 & !verdict_valid "verdict of the previous block still pending";
    source := SOURCE_PENDING;
    pending_id := write_token.id;
    verdict_timer := VERDICT_DELAY;
  end;

  -- slot from the distributor
  ClearToken(incoming);
  if present then
    incoming.valid := true;
    incoming.addr := next_addr;
    if next_addr = 0 then
      block_id := next_id;
      next_id := (next_id + 1) % 4;
      block_source := last_block;
      last_block := block_id;
    end;
    incoming.id := block_id;
    incoming.source := block_source;
    if next_addr = WORDS - 1 then
      next_addr := 0;
      gap := GAP;
    else
      next_addr := next_addr + 1;
    end;
  elsif gap > 0 then
    gap := gap - 1;
  end;

  -- lane pipeline advances
  for k: Cycle do
    if WRITE_CYCLE - k > 0 then
      lane[WRITE_CYCLE - k] := lane[WRITE_CYCLE - k - 1];
    end;
  end;
  lane[0] := incoming;

  -- verdict in the slice input register acts
  rollback := false;
  if verdict_valid then
    if verdict_commit then
      source := SOURCE_COMMITTED;
      committed := pending_id;
      committed_now := true;
    else
      rollback := true;
      last_block := committed;
      assert AllEqual(checkpoint, committed) "checkpoint does not hold the committed state at the restore";
      source := SOURCE_FAILED;
      mode := RESTORING;
      restore_addr := 0;
      for c: Cycle do
        if lane[c].valid then
          rollback_in_flight := true;
          assert lane[c].id != pending_id "failed block still in the lane";
        end;
        ClearToken(lane[c]);
      end;
      if COPY_FLUSH then
        ClearEntry(port_b_out);
        for k: CopyStage do
          ClearEntry(copy_line[k]);
        end;
      end;
      next_addr := 0;
      gap := 0;
      stopped := true;
    end;
    verdict_valid := false;
    undefine verdict_commit;
    undefine pending_id;
  end;
  if verdict_timer = 1 then
    verdict_valid := true;
    verdict_commit := commit;
  end;
  if verdict_timer > 0 then
    verdict_timer := verdict_timer - 1;
  end;

  -- restore and clear progress
  if mode = RESTORING & !rollback then
    if restore_addr < WORDS then
      restore_addr := restore_addr + 1;
    elsif RestoreDrained() then
      mode := RUN;
      source := SOURCE_COMMITTED;
    end;
  elsif mode = CLEARING then
    if restore_addr = WORDS - 1 then
      mode := RUN;
    else
      restore_addr := restore_addr + 1;
    end;
  end;

  -- st_ready register; the distributor resumes in a later cycle
  if mode = RUN & !st_ready then
    assert AllEqual(scratch, committed) "scratchpad does not hold the committed words after the restore";
    assert AllEqual(checkpoint, committed) "checkpoint changed by the restore";
    stopped := false;
  end;
  st_ready := (mode = RUN);
end;
end;

startstate
begin
  for a: Addr do
    scratch[a] := 3;
    checkpoint[a] := 2;
  end;
  resets_allowed := true;
  committed_now := false;
  rollback_in_flight := false;
  replay_rewrote := false;
  reset_in_restore := false;
  ResetLane(0);
end;

liveness "a block can always commit"
  committed_now;

cover "rollback with next-block slots in the lane"
  rollback_in_flight;

cover "replay rewrites the checkpoint with identical words"
  replay_rewrote;

cover "reset during a restore"
  reset_in_restore;
