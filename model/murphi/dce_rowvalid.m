-- -----------------------------------------------------------------------------
-- dce_rowvalid.m
-- Top row-valid, slot and drain pipeline by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  PORTS      : 1;
  SLOTS      : 2;
  ROWS       : 2;
  COPIES     : 2;
  SKID_DEPTH : 2;
  ROW_CHOICES  : SLOTS * ROWS;
  PICK_CHOICES : PORTS * SLOTS * ROWS;

  -- The beat carries its copy tag from issue. Reading the tag table at the
  -- output stage instead lets a reused slot relabel an old beat.
  TAG_AT_ISSUE : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  port_t   : 0..PORTS-1;
  slot_t   : 0..SLOTS-1;
  row_t    : 0..ROWS-1;
  copy_t   : 0..COPIES-1;
  issued_t : 0..ROWS;
  count_t  : 0..ROWS;

  beat_t : record
    valid : boolean;
    port  : port_t;
    slot  : slot_t;
    row   : row_t;
    copy  : copy_t;
    data  : copy_t;
  end;

  software_t : enum { IDLE, RUNNING, ABORT_WRITTEN, ABORTING, RELEASING };

  slot_state_t : record
    tag_valid : boolean;
    tag_copy  : copy_t;
    row_valid : array [row_t] of boolean;
    issued    : issued_t;
    sram      : array [row_t] of copy_t;
    free_out  : boolean;
  end;

  sender_slot_t : record
    allocated : boolean;
    copy      : copy_t;
    written   : array [row_t] of boolean;
  end;

  copy_state_t : record
    software : software_t;
    sent     : boolean;
    count    : count_t;
    done     : boolean;
    aborted  : boolean;
    busy     : boolean;
    accepted : array [row_t] of boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  top          : array [port_t] of array [slot_t] of slot_state_t;
  sender       : array [port_t] of array [slot_t] of sender_slot_t;
  copy         : array [copy_t] of copy_state_t;
  release_next : array [port_t] of array [slot_t] of boolean;
  read_stage   : beat_t;
  skid         : array [0..SKID_DEPTH-1] of beat_t;
  skid_count   : 0..SKID_DEPTH;
  output       : beat_t;

-- =============================================================================
-- Functions
-- =============================================================================

procedure clear_beat(var beat : beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_slot(var entry : slot_state_t);
begin
  entry.tag_valid := false;
  undefine entry.tag_copy;
  for r : row_t do
    entry.row_valid[r] := false;
  end;
  entry.issued := 0;
end;

function beat_of(beat : beat_t; c : copy_t) : boolean;
begin
  if beat.valid then
    return beat.copy = c;
  end;
  return false;
end;

function copy_in_drain(c : copy_t) : boolean;
begin
  if beat_of(read_stage, c) | beat_of(output, c) then
    return true;
  end;
  for i := 0 to SKID_DEPTH - 1 do
    if i < skid_count then
      if beat_of(skid[i], c) then return true; end;
    end;
  end;
  return false;
end;

function copy_tagged(c : copy_t) : boolean;
begin
  for p : port_t do
    for s : slot_t do
      if top[p][s].tag_valid then
        if top[p][s].tag_copy = c then return true; end;
      end;
    end;
  end;
  return false;
end;

function copy_allocated(c : copy_t) : boolean;
begin
  for p : port_t do
    for s : slot_t do
      if sender[p][s].allocated then
        if sender[p][s].copy = c then return true; end;
      end;
    end;
  end;
  return false;
end;

-- A staging write is legal while the copy runs, and in the cycle in which
-- its abort is written, because the last write and the register write can
-- land at one edge.
function write_legal(p : port_t; choice : 0..ROW_CHOICES) : boolean;
var s : slot_t; r : row_t;
begin
  if choice = 0 then return true; end;
  s := (choice - 1) / ROWS;
  r := (choice - 1) % ROWS;
  if !sender[p][s].allocated then return false; end;
  if sender[p][s].written[r] then return false; end;
  return copy[sender[p][s].copy].software = RUNNING
       | copy[sender[p][s].copy].software = ABORT_WRITTEN;
end;

function drain_open() : boolean;
begin
  return skid_count + (read_stage.valid ? 1 : 0) <= 1;
end;

function any_row_valid() : boolean;
begin
  for p : port_t do
    for s : slot_t do
      for r : row_t do
        if top[p][s].row_valid[r] then return true; end;
      end;
    end;
  end;
  return false;
end;

function pick_legal(choice : 0..PICK_CHOICES) : boolean;
var p : port_t; s : slot_t; r : row_t;
begin
  if choice = 0 then
    return !(drain_open() & any_row_valid());
  end;
  if !drain_open() then return false; end;
  p := (choice - 1) / (SLOTS * ROWS);
  s := ((choice - 1) / ROWS) % SLOTS;
  r := (choice - 1) % ROWS;
  return top[p][s].row_valid[r];
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for p : port_t do
    for s : slot_t do
      clear_slot(top[p][s]);
      undefine top[p][s].sram;
      top[p][s].free_out := false;
      sender[p][s].allocated := false;
      undefine sender[p][s].copy;
      for r : row_t do
        sender[p][s].written[r] := false;
      end;
      release_next[p][s] := false;
    end;
  end;
  for c : copy_t do
    copy[c].software := IDLE;
    copy[c].sent := false;
    copy[c].count := 0;
    copy[c].done := false;
    copy[c].aborted := false;
    copy[c].busy := false;
    for r : row_t do
      copy[c].accepted[r] := false;
    end;
  end;
  clear_beat(read_stage);
  for i := 0 to SKID_DEPTH - 1 do
    clear_beat(skid[i]);
  end;
  skid_count := 0;
  clear_beat(output);
end;

-- =============================================================================
-- Core clock edge
-- =============================================================================

ruleset write : 0..ROW_CHOICES; pick : 0..PICK_CHOICES; ready : boolean do
  rule "core clock edge"
    write_legal(0, write)
    & pick_legal(pick)
  ==>
  var
    old_top    : array [port_t] of array [slot_t] of slot_state_t;
    old_copy   : array [copy_t] of copy_state_t;
    issue      : beat_t;
    s          : slot_t;
    r          : row_t;
    p          : port_t;
    c          : copy_t;
    accept     : boolean;
    loaded     : beat_t;
  begin
    old_top := top;
    old_copy := copy;

    -- Slot credits seen by the sender
    for pp : port_t do
      for ss : slot_t do
        if top[pp][ss].free_out then
          if !sender[pp][ss].allocated then
            error "slot_free for a slot that the sender holds";
          end;
          sender[pp][ss].allocated := false;
          undefine sender[pp][ss].copy;
          for rr : row_t do
            sender[pp][ss].written[rr] := false;
          end;
          top[pp][ss].free_out := false;
        end;
      end;
    end;

    -- Fabric output register
    accept := output.valid & ready;
    if accept then
      c := output.copy;
      if output.data != c then
        error "beat carries another copy's data";
      end;
      if !old_copy[c].aborted then
        if copy[c].accepted[output.row] then
          error "row accepted twice";
        end;
        copy[c].accepted[output.row] := true;
        copy[c].count := copy[c].count + 1;
        if copy[c].count = ROWS then
          copy[c].done := true;
        end;
      end;
    end;

    -- Spine advance and skid
    if !output.valid | ready then
      if skid_count > 0 then
        loaded := skid[0];
        for i := 1 to SKID_DEPTH - 1 do
          skid[i - 1] := skid[i];
        end;
        clear_beat(skid[SKID_DEPTH - 1]);
        skid_count := skid_count - 1;
        if read_stage.valid then
          skid[skid_count] := read_stage;
          skid_count := skid_count + 1;
        end;
      else
        loaded := read_stage;
      end;
      if loaded.valid then
        if !TAG_AT_ISSUE then
          loaded.copy := old_top[loaded.port][loaded.slot].tag_copy;
        end;
        -- Beats of an aborted copy are dropped before they are presented
        if old_copy[loaded.copy].aborted then
          clear_beat(loaded);
        end;
      end;
      output := loaded;
    else
      if read_stage.valid then
        if skid_count = SKID_DEPTH then
          error "skid overflow";
        end;
        skid[skid_count] := read_stage;
        skid_count := skid_count + 1;
      end;
    end;

    -- Drain issue from the registered row-valid bits
    clear_beat(issue);
    if pick > 0 then
      p := (pick - 1) / (SLOTS * ROWS);
      s := ((pick - 1) / ROWS) % SLOTS;
      r := (pick - 1) % ROWS;
      issue.valid := true;
      issue.port := p;
      issue.slot := s;
      issue.row := r;
      issue.copy := old_top[p][s].tag_copy;
      issue.data := old_top[p][s].sram[r];
      top[p][s].row_valid[r] := false;
      top[p][s].issued := top[p][s].issued + 1;
      if top[p][s].issued = ROWS then
        clear_slot(top[p][s]);
        top[p][s].free_out := true;
      end;
    end;
    read_stage := issue;

    -- Staging write
    for pp : port_t do
      if write > 0 then
        s := (write - 1) / ROWS;
        r := (write - 1) % ROWS;
        c := sender[pp][s].copy;
        sender[pp][s].written[r] := true;
        if issue.valid then
          if issue.port = pp & issue.slot = s & issue.row = r then
            error "row read in the cycle in which it is written";
          end;
        end;
        if !old_copy[c].busy then
          if old_top[pp][s].row_valid[r] then
            error "row overwritten before it is drained";
          end;
          if top[pp][s].tag_valid then
            if top[pp][s].tag_copy != c then
              error "write into a slot tagged with another copy";
            end;
          end;
          top[pp][s].tag_valid := true;
          top[pp][s].tag_copy := c;
          top[pp][s].row_valid[r] := true;
          top[pp][s].sram[r] := c;
        end;
      end;
    end;

    -- Abort and slot release
    for cc : copy_t do
      if old_copy[cc].busy then
        for pp : port_t do
          for ss : slot_t do
            if old_top[pp][ss].tag_valid then
              if old_top[pp][ss].tag_copy = cc then
                clear_slot(top[pp][ss]);
                top[pp][ss].free_out := true;
              end;
            end;
          end;
        end;
      end;
    end;
    for pp : port_t do
      for ss : slot_t do
        if release_next[pp][ss] then
          clear_slot(top[pp][ss]);
          top[pp][ss].free_out := true;
          release_next[pp][ss] := false;
        end;
      end;
    end;

    -- Abort busy
    for cc : copy_t do
      if copy[cc].software = ABORT_WRITTEN then
        copy[cc].software := ABORTING;
        copy[cc].aborted := true;
        copy[cc].busy := true;
      elsif old_copy[cc].busy then
        if !copy_tagged(cc) & !copy_in_drain(cc) then
          copy[cc].busy := false;
          copy[cc].software := RELEASING;
        end;
      end;
    end;
  end;
endruleset;

-- =============================================================================
-- Sender and software, between edges
-- =============================================================================

ruleset p : port_t; s : slot_t; c : copy_t do
  rule "sender allocates a slot"
    !sender[p][s].allocated
    & !top[p][s].free_out
    & copy[c].software = RUNNING
    & !copy[c].sent
  ==>
  begin
    sender[p][s].allocated := true;
    sender[p][s].copy := c;
    copy[c].sent := true;
  end;

  rule "software releases a leftover slot"
    copy[c].software = RELEASING
    & sender[p][s].allocated
    & !top[p][s].free_out
    & !release_next[p][s]
  ==>
  begin
    if sender[p][s].copy = c then
      release_next[p][s] := true;
    end;
  end;
endruleset;

ruleset c : copy_t do
  rule "software programs the copy"
    copy[c].software = IDLE
  ==>
  begin
    if copy_tagged(c) | copy_in_drain(c) | copy_allocated(c) then
      error "copy reprogrammed while its rows or beats remain";
    end;
    copy[c].software := RUNNING;
    copy[c].sent := false;
    copy[c].count := 0;
    copy[c].done := false;
    copy[c].aborted := false;
    for r : row_t do
      copy[c].accepted[r] := false;
    end;
  end;

  rule "software sees the copy done"
    copy[c].software = RUNNING
    & copy[c].done
    & !copy_allocated(c)
  ==>
  begin
    copy[c].software := IDLE;
  end;

  rule "software writes abort"
    copy[c].software = RUNNING
    & !copy[c].done
  ==>
  begin
    copy[c].software := ABORT_WRITTEN;
  end;

  rule "software finishes the abort"
    copy[c].software = RELEASING
    & !copy_allocated(c)
  ==>
  begin
    copy[c].software := IDLE;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "issued count matches cleared rows"
  forall p : port_t do forall s : slot_t do
    top[p][s].tag_valid ->
      top[p][s].issued
      + (top[p][s].row_valid[0] ? 1 : 0) + (top[p][s].row_valid[1] ? 1 : 0) <= ROWS
  endforall endforall;

invariant "tag only on an allocated slot"
  forall p : port_t do forall s : slot_t do
    top[p][s].tag_valid -> sender[p][s].allocated
  endforall endforall;

invariant "done only when every row is accepted"
  forall c : copy_t do
    copy[c].done -> forall r : row_t do copy[c].accepted[r] endforall
  endforall;

liveness "every copy completes or is aborted"
  forall c : copy_t do copy[c].software = IDLE endforall
  & forall p : port_t do forall s : slot_t do
      !sender[p][s].allocated
    endforall endforall;
