-- -----------------------------------------------------------------------------
-- dce_messages.m
-- Flit credit, slot and abort message protocol
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  PORTS       : 2;
  SLOTS       : 2;
  COPIES      : 2;
  CHUNKS      : 1;
  ROWS        : 2;
  CREDITS     : 2;
  WIRE_DEPTH  : 2;
  BACK_DEPTH  : 6;
  PIPE_DEPTH  : 1;
  SPINE_DEPTH : 1;
  LINK_FAULTS : 1;
  CRC_FAULTS  : 1;

  -- Protocol rules that the first runs showed to be needed. Setting either to
  -- false brings back the counterexample that it closes.
  CREDIT_AFTER_WRITE : true;
  LINK_DOWN_SEEN     : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  port_t   : scalarset(PORTS);
  slot_t   : scalarset(SLOTS);
  copy_t   : scalarset(COPIES);
  chunk_t  : scalarset(CHUNKS);
  row_t    : 0..ROWS-1;
  issued_t : 0..ROWS;
  count_t  : 0..CHUNKS*ROWS;
  credit_t : 0..CREDITS;

  flit_t : record
    copy  : copy_t;
    chunk : chunk_t;
    slot  : slot_t;
    row   : row_t;
    good  : boolean;
  end;

  back_kind_t : enum { FLIT_CREDIT, SLOT_CREDIT, LINK_DOWN, LINK_UP };

  back_t : record
    kind : back_kind_t;
    slot : slot_t;
  end;

  beat_t : record
    copy  : copy_t;
    chunk : chunk_t;
    row   : row_t;
  end;

  owner_t     : enum { TRANSMITTER, TOP, PARTITION };
  row_state_t : enum { EMPTY, WRITTEN, DRAINED };
  software_t  : enum { IDLE, RUNNING, STOPPED, ABORTING, RELEASING };

  chunk_ref_t : record
    valid : boolean;
    copy  : copy_t;
    chunk : chunk_t;
  end;

  sender_t : record
    active   : boolean;
    copy     : copy_t;
    chunk    : chunk_t;
    slot     : slot_t;
    next_row : row_t;
  end;

  transmitter_t : record
    link_up : boolean;
    credits : credit_t;
    current : sender_t;
    alloc   : array [slot_t] of chunk_ref_t;
  end;

  port_state_t : record
    link_up      : boolean;
    wire         : array [0..WIRE_DEPTH-1] of flit_t;
    wire_count   : 0..WIRE_DEPTH;
    buffer       : array [0..CREDITS-1] of flit_t;
    buffer_count : 0..CREDITS;
    pipe         : array [0..PIPE_DEPTH-1] of flit_t;
    pipe_count   : 0..PIPE_DEPTH;
    back         : array [0..BACK_DEPTH-1] of back_t;
    back_count   : 0..BACK_DEPTH;
  end;

  slot_state_t : record
    tag       : chunk_ref_t;
    row_valid : array [row_t] of boolean;
    issued    : issued_t;
    rows      : array [row_t] of row_state_t;
  end;

  copy_state_t : record
    software : software_t;
    sent     : array [chunk_t] of boolean;
    count    : count_t;
    done     : boolean;
    aborted  : boolean;
    busy     : boolean;
    accepted : array [chunk_t] of array [row_t] of boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  tx          : array [port_t] of transmitter_t;
  port        : array [port_t] of port_state_t;
  owner       : array [port_t] of array [slot_t] of owner_t;
  staging     : array [port_t] of array [slot_t] of slot_state_t;
  spine       : array [0..SPINE_DEPTH-1] of beat_t;
  spine_count : 0..SPINE_DEPTH;
  copy        : array [copy_t] of copy_state_t;
  link_faults : 0..LINK_FAULTS;
  crc_faults  : 0..CRC_FAULTS;

-- =============================================================================
-- Queues
-- =============================================================================

procedure send_back(p : port_t; kind : back_kind_t);
begin
  assert port[p].back_count < BACK_DEPTH "return path overflow";
  port[p].back[port[p].back_count].kind := kind;
  port[p].back_count := port[p].back_count + 1;
end;

procedure send_slot_credit(p : port_t; s : slot_t);
begin
  assert port[p].back_count < BACK_DEPTH "return path overflow";
  port[p].back[port[p].back_count].kind := SLOT_CREDIT;
  port[p].back[port[p].back_count].slot := s;
  port[p].back_count := port[p].back_count + 1;
end;

procedure pop_back(p : port_t);
var i : 0..BACK_DEPTH;
begin
  i := 1;
  while i < BACK_DEPTH do
    port[p].back[i - 1] := port[p].back[i];
    i := i + 1;
  end;
  undefine port[p].back[BACK_DEPTH - 1];
  port[p].back_count := port[p].back_count - 1;
end;

procedure pop_wire(p : port_t);
var i : 0..WIRE_DEPTH;
begin
  i := 1;
  while i < WIRE_DEPTH do
    port[p].wire[i - 1] := port[p].wire[i];
    i := i + 1;
  end;
  undefine port[p].wire[WIRE_DEPTH - 1];
  port[p].wire_count := port[p].wire_count - 1;
end;

procedure pop_buffer(p : port_t);
var i : 0..CREDITS;
begin
  i := 1;
  while i < CREDITS do
    port[p].buffer[i - 1] := port[p].buffer[i];
    i := i + 1;
  end;
  undefine port[p].buffer[CREDITS - 1];
  port[p].buffer_count := port[p].buffer_count - 1;
end;

procedure pop_pipe(p : port_t);
var i : 0..PIPE_DEPTH;
begin
  i := 1;
  while i < PIPE_DEPTH do
    port[p].pipe[i - 1] := port[p].pipe[i];
    i := i + 1;
  end;
  undefine port[p].pipe[PIPE_DEPTH - 1];
  port[p].pipe_count := port[p].pipe_count - 1;
end;

procedure pop_spine();
var i : 0..SPINE_DEPTH;
begin
  i := 1;
  while i < SPINE_DEPTH do
    spine[i - 1] := spine[i];
    i := i + 1;
  end;
  undefine spine[SPINE_DEPTH - 1];
  spine_count := spine_count - 1;
end;

-- =============================================================================
-- Functions
-- =============================================================================

function slot_credit_pending(p : port_t; s : slot_t) : boolean;
begin
  for i := 0 to BACK_DEPTH - 1 do
    if i < port[p].back_count then
      if port[p].back[i].kind = SLOT_CREDIT then
        if port[p].back[i].slot = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function link_event_pending(p : port_t) : boolean;
begin
  for i := 0 to BACK_DEPTH - 1 do
    if i < port[p].back_count then
      if port[p].back[i].kind = LINK_DOWN | port[p].back[i].kind = LINK_UP then
        return true;
      end;
    end;
  end;
  return false;
end;

function copy_anywhere(c : copy_t) : boolean;
begin
  for p : port_t do
    -- Flits on the link of a port that is down can only be discarded
    for i := 0 to WIRE_DEPTH - 1 do
      if i < port[p].wire_count & port[p].link_up then
        if port[p].wire[i].copy = c then return true; end;
      end;
    end;
    for i := 0 to CREDITS - 1 do
      if i < port[p].buffer_count then
        if port[p].buffer[i].copy = c then return true; end;
      end;
    end;
    for i := 0 to PIPE_DEPTH - 1 do
      if i < port[p].pipe_count then
        if port[p].pipe[i].copy = c then return true; end;
      end;
    end;
    for s : slot_t do
      if staging[p][s].tag.valid then
        if staging[p][s].tag.copy = c then return true; end;
      end;
      if tx[p].alloc[s].valid then
        if tx[p].alloc[s].copy = c then return true; end;
      end;
    end;
  end;
  for i := 0 to SPINE_DEPTH - 1 do
    if i < spine_count then
      if spine[i].copy = c then return true; end;
    end;
  end;
  return false;
end;

function copy_in_spine(c : copy_t) : boolean;
begin
  for i := 0 to SPINE_DEPTH - 1 do
    if i < spine_count then
      if spine[i].copy = c then return true; end;
    end;
  end;
  return false;
end;

function copy_tagged(c : copy_t) : boolean;
begin
  for p : port_t do
    for s : slot_t do
      if staging[p][s].tag.valid then
        if staging[p][s].tag.copy = c then return true; end;
      end;
    end;
  end;
  return false;
end;

function copy_allocated(c : copy_t) : boolean;
begin
  for p : port_t do
    for s : slot_t do
      if tx[p].alloc[s].valid then
        if tx[p].alloc[s].copy = c then return true; end;
      end;
    end;
  end;
  return false;
end;

function flit_credits_home(c : copy_t) : boolean;
begin
  for p : port_t do
    if tx[p].current.active then
      if tx[p].current.copy = c then return false; end;
    end;
    if tx[p].link_up & tx[p].credits < CREDITS then
      return false;
    end;
  end;
  return true;
end;

-- Top frees a slot: tag and tables clear, slot_free goes out as crd_slot.
procedure free_slot(p : port_t; s : slot_t);
begin
  if owner[p][s] != TOP then
    error "top frees a slot that it does not own";
  end;
  undefine staging[p][s].tag.copy;
  undefine staging[p][s].tag.chunk;
  staging[p][s].tag.valid := false;
  for r : row_t do
    staging[p][s].row_valid[r] := false;
    staging[p][s].rows[r] := EMPTY;
  end;
  staging[p][s].issued := 0;
  owner[p][s] := PARTITION;
  send_slot_credit(p, s);
end;

-- Staging write as the top takes it
procedure staging_write(p : port_t; f : flit_t);
begin
  if copy[f.copy].busy then
    return;
  end;
  if owner[p][f.slot] != TOP then
    error "staging write into a slot that the top does not own";
  end;
  alias entry : staging[p][f.slot] do
    if entry.tag.valid then
      if entry.tag.copy != f.copy | entry.tag.chunk != f.chunk then
        error "staging write into a slot tagged with another chunk";
      end;
    end;
    if entry.rows[f.row] != EMPTY then
      error "row written twice";
    end;
    entry.tag.valid := true;
    entry.tag.copy := f.copy;
    entry.tag.chunk := f.chunk;
    entry.row_valid[f.row] := true;
    entry.rows[f.row] := WRITTEN;
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for p : port_t do
    tx[p].link_up := true;
    tx[p].credits := CREDITS;
    tx[p].current.active := false;
    undefine tx[p].current.copy;
    undefine tx[p].current.chunk;
    undefine tx[p].current.slot;
    undefine tx[p].current.next_row;
    for s : slot_t do
      tx[p].alloc[s].valid := false;
      undefine tx[p].alloc[s].copy;
      undefine tx[p].alloc[s].chunk;
      owner[p][s] := TRANSMITTER;
      staging[p][s].tag.valid := false;
      undefine staging[p][s].tag.copy;
      undefine staging[p][s].tag.chunk;
      for r : row_t do
        staging[p][s].row_valid[r] := false;
        staging[p][s].rows[r] := EMPTY;
      end;
      staging[p][s].issued := 0;
    end;
    port[p].link_up := true;
    undefine port[p].wire;
    port[p].wire_count := 0;
    undefine port[p].buffer;
    port[p].buffer_count := 0;
    undefine port[p].pipe;
    port[p].pipe_count := 0;
    undefine port[p].back;
    port[p].back_count := 0;
  end;
  undefine spine;
  spine_count := 0;
  link_faults := 0;
  crc_faults := 0;
  for c : copy_t do
    copy[c].software := IDLE;
    for k : chunk_t do
      copy[c].sent[k] := false;
      for r : row_t do
        copy[c].accepted[k][r] := false;
      end;
    end;
    copy[c].count := 0;
    copy[c].done := false;
    copy[c].aborted := false;
    copy[c].busy := false;
  end;
end;

-- =============================================================================
-- Transmitter
-- =============================================================================

ruleset p : port_t; s : slot_t; c : copy_t; k : chunk_t do
  rule "transmitter allocates a slot"
    !tx[p].current.active
    & owner[p][s] = TRANSMITTER
    & copy[c].software = RUNNING
    & !copy[c].sent[k]
  ==>
  begin
    owner[p][s] := TOP;
    tx[p].alloc[s].valid := true;
    tx[p].alloc[s].copy := c;
    tx[p].alloc[s].chunk := k;
    copy[c].sent[k] := true;
    tx[p].current.active := true;
    tx[p].current.copy := c;
    tx[p].current.chunk := k;
    tx[p].current.slot := s;
    tx[p].current.next_row := 0;
  end;
endruleset;

ruleset p : port_t do
  rule "transmitter sends a flit"
    tx[p].link_up
    & tx[p].credits > 0
    & tx[p].current.active
    & port[p].wire_count < WIRE_DEPTH
  ==>
  begin
    alias current : tx[p].current; wire : port[p].wire[port[p].wire_count] do
      wire.copy := current.copy;
      wire.chunk := current.chunk;
      wire.slot := current.slot;
      wire.row := current.next_row;
      wire.good := true;
      port[p].wire_count := port[p].wire_count + 1;
      tx[p].credits := tx[p].credits - 1;
      if current.next_row = ROWS - 1 then
        current.active := false;
        undefine current.copy;
        undefine current.chunk;
        undefine current.slot;
        undefine current.next_row;
      else
        current.next_row := current.next_row + 1;
      end;
    end;
  end;

  rule "transmitter takes a return message"
    port[p].back_count > 0
  ==>
  var message : back_t;
  begin
    message := port[p].back[0];
    pop_back(p);
    switch message.kind
    case FLIT_CREDIT:
      if tx[p].link_up then
        if tx[p].credits = CREDITS then
          error "flit credit beyond the transmitter's limit";
        end;
        tx[p].credits := tx[p].credits + 1;
      end;
    case SLOT_CREDIT:
      if owner[p][message.slot] != PARTITION then
        error "slot credit for a slot that was never freed";
      end;
      owner[p][message.slot] := TRANSMITTER;
      tx[p].alloc[message.slot].valid := false;
      undefine tx[p].alloc[message.slot].copy;
      undefine tx[p].alloc[message.slot].chunk;
    case LINK_DOWN:
      if !tx[p].link_up then
        error "link down while the transmitter holds the link down";
      end;
      tx[p].link_up := false;
      tx[p].credits := 0;
    case LINK_UP:
      if tx[p].link_up then
        error "link up while the transmitter holds the link up";
      end;
      tx[p].link_up := true;
      tx[p].credits := CREDITS;
    end;
  end;

  rule "flit corrupted on the link"
    port[p].wire_count > 0
    & port[p].wire[0].good
    & crc_faults < CRC_FAULTS
  ==>
  begin
    port[p].wire[0].good := false;
    crc_faults := crc_faults + 1;
  end;

-- =============================================================================
-- Partition
-- =============================================================================

  rule "port receives a flit"
    port[p].wire_count > 0
  ==>
  var flit : flit_t;
  begin
    flit := port[p].wire[0];
    pop_wire(p);
    if port[p].link_up then
      if !flit.good then
        send_back(p, FLIT_CREDIT);
      else
        if port[p].buffer_count = CREDITS then
          error "flit arrives at a full flit buffer";
        end;
        port[p].buffer[port[p].buffer_count] := flit;
        port[p].buffer_count := port[p].buffer_count + 1;
      end;
    end;
  end;

  rule "unpacker takes a flit"
    port[p].buffer_count > 0
    & port[p].pipe_count < PIPE_DEPTH
  ==>
  begin
    port[p].pipe[port[p].pipe_count] := port[p].buffer[0];
    port[p].pipe_count := port[p].pipe_count + 1;
    if !CREDIT_AFTER_WRITE then
      send_back(p, FLIT_CREDIT);
    end;
    pop_buffer(p);
  end;

  rule "decoder writes staging"
    port[p].pipe_count > 0
  ==>
  var flit : flit_t;
  begin
    flit := port[p].pipe[0];
    pop_pipe(p);
    staging_write(p, flit);
    if CREDIT_AFTER_WRITE then
      send_back(p, FLIT_CREDIT);
    end;
  end;

  -- Lane reset or lost lock: stored and partial flits go without credit.
  rule "link goes down"
    port[p].link_up
    & link_faults < LINK_FAULTS
  ==>
  begin
    link_faults := link_faults + 1;
    port[p].link_up := false;
    undefine port[p].buffer;
    port[p].buffer_count := 0;
    undefine port[p].pipe;
    port[p].pipe_count := 0;
    send_back(p, LINK_DOWN);
  end;

  -- The port relinks only after the transmitter has seen the fall and every
  -- flit that it sent before then has arrived. Without that wait, an old
  -- flit lands after the rise and its credit overfills the transmitter.
  rule "link comes up"
    !port[p].link_up
    & port[p].buffer_count = 0
    & port[p].pipe_count = 0
    & (!LINK_DOWN_SEEN | (!link_event_pending(p) & port[p].wire_count = 0))
  ==>
  begin
    port[p].link_up := true;
    send_back(p, LINK_UP);
  end;
endruleset;

-- =============================================================================
-- Top drain and completion
-- =============================================================================

ruleset p : port_t; s : slot_t; r : row_t do
  rule "drain issues a row"
    staging[p][s].row_valid[r]
    & spine_count < SPINE_DEPTH
  ==>
  begin
    alias entry : staging[p][s] do
      if entry.rows[r] != WRITTEN then
        error "row drained that is not written";
      end;
      entry.row_valid[r] := false;
      entry.rows[r] := DRAINED;
      entry.issued := entry.issued + 1;
      spine[spine_count].copy := entry.tag.copy;
      spine[spine_count].chunk := entry.tag.chunk;
      spine[spine_count].row := r;
      spine_count := spine_count + 1;
      if entry.issued = ROWS then
        free_slot(p, s);
      end;
    end;
  end;
endruleset;

rule "fabric accepts a beat"
  spine_count > 0
==>
var beat : beat_t;
begin
  beat := spine[0];
  pop_spine();
  alias target : copy[beat.copy] do
    if !target.aborted then
      if target.software != RUNNING & target.software != STOPPED then
        error "beat of a copy that is not running";
      end;
      if target.accepted[beat.chunk][beat.row] then
        error "row accepted twice";
      end;
      target.accepted[beat.chunk][beat.row] := true;
      target.count := target.count + 1;
      if target.count = CHUNKS * ROWS then
        target.done := true;
      end;
    end;
  end;
end;

-- =============================================================================
-- Software
-- =============================================================================

ruleset c : copy_t do
  rule "software programs the copy"
    copy[c].software = IDLE
    & !copy[c].busy
  ==>
  begin
    if copy_anywhere(c) then
      error "copy reprogrammed while its flits, rows or beats remain";
    end;
    copy[c].software := RUNNING;
    for k : chunk_t do
      copy[c].sent[k] := false;
      for r : row_t do
        copy[c].accepted[k][r] := false;
      end;
    end;
    copy[c].count := 0;
    copy[c].done := false;
    copy[c].aborted := false;
  end;

  rule "software sees the copy done"
    (copy[c].software = RUNNING | copy[c].software = STOPPED)
    & copy[c].done
    & !copy_allocated(c)
  ==>
  begin
    copy[c].software := IDLE;
  end;

  rule "software stops the sender"
    copy[c].software = RUNNING
    & !copy[c].done
  ==>
  begin
    copy[c].software := STOPPED;
    for p : port_t do
      if tx[p].current.active then
        if tx[p].current.copy = c then
          tx[p].current.active := false;
          undefine tx[p].current.copy;
          undefine tx[p].current.chunk;
          undefine tx[p].current.slot;
          undefine tx[p].current.next_row;
        end;
      end;
    end;
  end;

  rule "software writes abort"
    copy[c].software = STOPPED
    & flit_credits_home(c)
  ==>
  begin
    copy[c].software := ABORTING;
    copy[c].aborted := true;
    copy[c].busy := true;
  end;

  rule "abort busy clears"
    copy[c].busy
    & !copy_tagged(c)
    & !copy_in_spine(c)
  ==>
  begin
    copy[c].busy := false;
    copy[c].software := RELEASING;
  end;

  rule "software finishes the abort"
    copy[c].software = RELEASING
    & !copy_allocated(c)
  ==>
  begin
    copy[c].software := IDLE;
  end;
endruleset;

ruleset p : port_t; s : slot_t; c : copy_t do
  rule "abort frees a tagged slot"
    copy[c].busy
    & staging[p][s].tag.valid
  ==>
  begin
    if staging[p][s].tag.copy = c then
      free_slot(p, s);
    end;
  end;

  -- A chunk that lost every flit leaves its slot untagged, so the abort
  -- cannot see it. Software releases such a slot once the abort's own slot
  -- credits have reached the transmitter.
  rule "software releases a leftover slot"
    copy[c].software = RELEASING
    & tx[p].alloc[s].valid
    & !slot_credit_pending(p, s)
  ==>
  begin
    if tx[p].alloc[s].copy = c then
      if staging[p][s].tag.valid then
        error "released slot still tagged after the abort";
      end;
      free_slot(p, s);
    end;
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "row valid means written"
  forall p : port_t do forall s : slot_t do forall r : row_t do
    staging[p][s].row_valid[r] = (staging[p][s].rows[r] = WRITTEN)
  endforall endforall endforall;

invariant "tag only on a slot the top owns"
  forall p : port_t do forall s : slot_t do
    staging[p][s].tag.valid -> owner[p][s] = TOP
  endforall endforall;

invariant "transmitter record matches ownership"
  forall p : port_t do forall s : slot_t do
    tx[p].alloc[s].valid = (owner[p][s] != TRANSMITTER)
  endforall endforall;

invariant "flits in flight within credits"
  forall p : port_t do
    tx[p].link_up & port[p].link_up & !link_event_pending(p)
    -> tx[p].credits + port[p].wire_count + port[p].buffer_count
       + (CREDIT_AFTER_WRITE ? port[p].pipe_count : 0) <= CREDITS
  endforall;

invariant "done only when every row is accepted"
  forall c : copy_t do
    copy[c].done ->
      forall k : chunk_t do forall r : row_t do
        copy[c].accepted[k][r]
      endforall endforall
  endforall;

liveness "every copy completes or is aborted"
  forall c : copy_t do copy[c].software = IDLE endforall
  & forall p : port_t do forall s : slot_t do
      owner[p][s] = TRANSMITTER
    endforall endforall;
