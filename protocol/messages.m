-- ===========================================================================
-- messages.m : GROUT-DIR release protocol at message level
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

const
  TILES                     : 3;
  LINES                     : 2;
  CONTEXTS                  : 2;
  EPOCHS                    : 2;
  EAST_CREDITS              : 2;

  -- Each switch is true for the design. LATE_REGISTER_FENCE also fences a
  -- REGISTER that reaches the west pins while a store of a closed epoch is
  -- still in the store pipe. make model runs one copy with each switch
  -- false and expects the checker to report a fault.
  MESH_RELEASE_AFTER_STORES : true;
  MESH_REGISTER_BEFORE_READ : true;
  LATE_REGISTER_FENCE       : true;

  -- A walk ends only once no store of its epoch is in the store pipe. The
  -- RTL keeps this by timing: a clean epoch's COMPLETE leaves 8 cycles after
  -- the RELEASE, a store 4 cycles after the west pins. Before release 1.2
  -- every such store marks its line, which holds the walk anyway.
  WALK_AFTER_STORE_PIPE     : true;

  -- Release 1.2: a store whose byte enables are all low passes as before
  -- but marks no line, since it changes no byte of the scratchpad.
  -- ZERO_ENABLE_WRITES is a fault for make model to find: such a store
  -- marks no line and yet changes the line.
  ZERO_ENABLE_STORES        : false;
  ZERO_ENABLE_WRITES        : false;

type
  Tile          : 0 .. TILES - 1;
  Line          : 0 .. LINES - 1;
  Context       : 0 .. CONTEXTS - 1;
  ContextOrNone : 0 .. CONTEXTS;
  ContextCount  : 0 .. CONTEXTS;
  Epoch         : 0 .. EPOCHS - 1;
  PacketCount   : 0 .. 2 * LINES;
  QueueCount    : 0 .. TILES;
  QueueSlot     : 0 .. TILES - 1;
  EastSlot      : 0 .. EAST_CREDITS - 1;
  AckCount      : 0 .. LINES;

  CorePhase     : enum { IDLE, RELEASE_SENT, RELEASE_TAKEN };
  StoreState    : enum { NO_STORE, STORE_IN_MESH, STORE_IN_PIPE, STORE_DONE };
  SharerState   : enum { UNREGISTERED, REGISTER_SENT, REGISTERED };
  CopyState     : enum { NO_COPY, FRESH, STALE };
  ContextPhase  : enum { FREE, WAIT_EPOCH, WALK, DRAIN };
  EpochState    : enum { EPOCH_FREE, EPOCH_OPEN, EPOCH_CLOSED };
  PacketKind    : enum { INVALIDATE, UPDATE, COMPLETE };

  TileState : record
    phase      : CorePhase;
    store      : array [Line] of StoreState;
    no_enables : array [Line] of boolean;
    pipe_epoch : array [Line] of Epoch;
    sharer     : array [Line] of SharerState;
    copy       : array [Line] of CopyState;
    acks       : array [Context] of AckCount;
  end;

  Registration : record
    tile   : Tile;
    fenced : array [Epoch] of boolean;
  end;

  RegistrationQueue : record
    count : QueueCount;
    entry : array [QueueSlot] of Registration;
  end;

  ContextState : record
    phase : ContextPhase;
    tile  : Tile;
    epoch : Epoch;
    count : PacketCount;
  end;

  ExpanderEntry : record
    kind    : PacketKind;
    pending : array [Tile] of boolean;
  end;

  Packet : record
    kind    : PacketKind;
    tile    : Tile;
    line    : Line;
    context : Context;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  tiles         : array [Tile] of TileState;

  open_epoch    : Epoch;
  epoch_state   : array [Epoch] of EpochState;
  dirty         : array [Epoch] of array [Line] of boolean;
  vector        : array [Line] of array [Tile] of boolean;
  registrations : array [Line] of RegistrationQueue;

  contexts      : array [Context] of ContextState;
  ring_head     : Context;
  ring_active   : ContextCount;
  release_count : QueueCount;
  release_queue : array [QueueSlot] of Tile;
  expander      : array [Context] of array [Line] of ExpanderEntry;

  east          : array [EastSlot] of Packet;

-- ---------------------------------------------------------------------------
-- Roles
-- ---------------------------------------------------------------------------

-- Tile l writes line l. The last tile shares both lines and writes none.
-- Every tile releases.
function writes(t : Tile; l : Line) : boolean;
begin
  return t = l;
end;

function shares(t : Tile; l : Line) : boolean;
begin
  return t = TILES - 1;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function next_epoch(e : Epoch) : Epoch;
begin
  return (e + 1) % EPOCHS;
end;

function ring_context(position : ContextCount) : Context;
begin
  return (ring_head + position) % CONTEXTS;
end;

function east_room() : boolean;
begin
  return exists i : EastSlot do isundefined(east[i].kind) endexists;
end;

function east_slot() : EastSlot;
var
  slot : EastSlot;
begin
  slot := EAST_CREDITS - 1;
  for i := EAST_CREDITS - 1 to 0 by -1 do
    if isundefined(east[i].kind) then
      slot := i;
    endif;
  endfor;
  assert isundefined(east[slot].kind) "east packet without a credit";
  return slot;
end;

function expander_empty(c : Context) : boolean;
begin
  return forall l : Line do isundefined(expander[c][l].kind) endforall;
end;

function epoch_has_dirty(e : Epoch) : boolean;
begin
  return exists l : Line do dirty[e][l] endexists;
end;

function epoch_in_pipe(e : Epoch) : boolean;
begin
  return exists t : Tile do
           exists l : Line do
             tiles[t].store[l] = STORE_IN_PIPE & tiles[t].pipe_epoch[l] = e
           endexists
         endexists;
end;

function fence_holds(l : Line; e : Epoch) : boolean;
begin
  return exists i : QueueSlot do
           i < registrations[l].count & registrations[l].entry[i].fenced[e]
         endexists;
end;

function waiting_for_epoch() : boolean;
begin
  return exists c : Context do contexts[c].phase = WAIT_EPOCH endexists;
end;

-- The oldest context that still has dirty lines of its epoch to read.
function walker() : ContextOrNone;
var
  found : ContextOrNone;
begin
  found := CONTEXTS;
  for position := 0 to CONTEXTS - 1 do
    if found = CONTEXTS & position < ring_active then
      if contexts[ring_context(position)].phase = WALK then
        if epoch_has_dirty(contexts[ring_context(position)].epoch) then
          found := ring_context(position);
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

-- The oldest context in WALK. Walks end in the order of the closes.
function oldest_walk() : ContextOrNone;
var
  found : ContextOrNone;
begin
  found := CONTEXTS;
  for position := 0 to CONTEXTS - 1 do
    if found = CONTEXTS & position < ring_active then
      if contexts[ring_context(position)].phase = WALK then
        found := ring_context(position);
      endif;
    endif;
  endfor;
  return found;
end;

-- ---------------------------------------------------------------------------
-- Epoch close and release admission
-- ---------------------------------------------------------------------------

procedure close_open_epoch();
var
  e : Epoch;
begin
  e := open_epoch;
  epoch_state[e] := EPOCH_CLOSED;

  -- registration fence
  for l : Line do
    for i : QueueSlot do
      if i < registrations[l].count then
        registrations[l].entry[i].fenced[e] := true;
      endif;
    endfor;
  endfor;

  open_epoch := next_epoch(e);
  assert epoch_state[open_epoch] = EPOCH_FREE "epoch reopened before its walk ended";
  assert !epoch_has_dirty(open_epoch) "epoch reopened with dirty lines";
  epoch_state[open_epoch] := EPOCH_OPEN;
end;

procedure admit(t : Tile);
var
  c : Context;
begin
  assert ring_active < CONTEXTS "admission without a free context";
  c := ring_context(ring_active);
  assert contexts[c].phase = FREE "ring position not free";
  ring_active := ring_active + 1;

  contexts[c].tile := t;
  contexts[c].count := 0;
  if !waiting_for_epoch() & epoch_state[next_epoch(open_epoch)] = EPOCH_FREE then
    contexts[c].epoch := open_epoch;
    contexts[c].phase := WALK;
    close_open_epoch();
  else
    contexts[c].phase := WAIT_EPOCH;
  endif;
end;

-- The oldest waiting context walks the epoch. The others complete behind
-- it without packets of their own.
procedure bind_waiting();
var
  first : boolean;
  c     : Context;
begin
  first := true;
  for position := 0 to CONTEXTS - 1 do
    if position < ring_active then
      c := ring_context(position);
      if contexts[c].phase = WAIT_EPOCH then
        if first then
          contexts[c].epoch := open_epoch;
          contexts[c].phase := WALK;
          first := false;
        else
          contexts[c].phase := DRAIN;
        endif;
      endif;
    endif;
  endfor;
  close_open_epoch();
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for t : Tile do
    tiles[t].phase := IDLE;
    for l : Line do
      tiles[t].store[l] := NO_STORE;
      undefine tiles[t].no_enables[l];
      undefine tiles[t].pipe_epoch[l];
      tiles[t].sharer[l] := UNREGISTERED;
      tiles[t].copy[l] := NO_COPY;
    endfor;
    for c : Context do
      tiles[t].acks[c] := 0;
    endfor;
  endfor;

  open_epoch := 0;
  for e : Epoch do
    epoch_state[e] := EPOCH_FREE;
    for l : Line do
      dirty[e][l] := false;
    endfor;
  endfor;
  epoch_state[0] := EPOCH_OPEN;

  for l : Line do
    for t : Tile do
      vector[l][t] := false;
    endfor;
    registrations[l].count := 0;
    undefine registrations[l].entry;
  endfor;

  for c : Context do
    contexts[c].phase := FREE;
    undefine contexts[c].tile;
    undefine contexts[c].epoch;
    undefine contexts[c].count;
    undefine expander[c];
  endfor;
  ring_head := 0;
  ring_active := 0;
  release_count := 0;
  undefine release_queue;

  undefine east;
end;

-- ---------------------------------------------------------------------------
-- Writers
-- ---------------------------------------------------------------------------

ruleset t : Tile; l : Line; no_enables : boolean do

  rule "core posts a store"
    writes(t, l) & tiles[t].phase = IDLE & tiles[t].store[l] = NO_STORE
    & (!no_enables | ZERO_ENABLE_STORES | ZERO_ENABLE_WRITES)
  ==>
    tiles[t].store[l] := STORE_IN_MESH;
    tiles[t].no_enables[l] := no_enables;
  endrule;

endruleset;

ruleset t : Tile; l : Line do

  rule "store reaches the west pins"
    tiles[t].store[l] = STORE_IN_MESH
  ==>
    tiles[t].store[l] := STORE_IN_PIPE;
    tiles[t].pipe_epoch[l] := open_epoch;
    if !tiles[t].no_enables[l] then
      dirty[open_epoch][l] := true;
    endif;
  endrule;

  rule "store reaches the scratchpad"
    tiles[t].store[l] = STORE_IN_PIPE
  ==>
    tiles[t].store[l] := STORE_DONE;
    undefine tiles[t].pipe_epoch[l];
    if !tiles[t].no_enables[l] | ZERO_ENABLE_WRITES then
      for reader : Tile do
        if tiles[reader].copy[l] = FRESH then
          tiles[reader].copy[l] := STALE;
        endif;
      endfor;
    endif;
  endrule;

endruleset;

ruleset t : Tile do

  rule "core posts RELEASE"
    tiles[t].phase = IDLE
  ==>
    tiles[t].phase := RELEASE_SENT;
  endrule;

  rule "RELEASE reaches the west pins"
    tiles[t].phase = RELEASE_SENT
    & (!MESH_RELEASE_AFTER_STORES
       | forall l : Line do tiles[t].store[l] != STORE_IN_MESH endforall)
  ==>
    tiles[t].phase := RELEASE_TAKEN;
    if ring_active < CONTEXTS then
      admit(t);
    else
      assert release_count < TILES "release queue full, lane stalls";
      release_queue[release_count] := t;
      release_count := release_count + 1;
    endif;
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Sharers
-- ---------------------------------------------------------------------------

ruleset t : Tile; l : Line do

  rule "sharer sends REGISTER"
    shares(t, l) & tiles[t].sharer[l] = UNREGISTERED
  ==>
    tiles[t].sharer[l] := REGISTER_SENT;
  endrule;

  rule "REGISTER reaches the west pins"
    tiles[t].sharer[l] = REGISTER_SENT
  ==>
    var
      slot : QueueSlot;
    begin
      tiles[t].sharer[l] := REGISTERED;
      assert registrations[l].count < TILES "registration queue full, lane stalls";
      slot := registrations[l].count;
      registrations[l].entry[slot].tile := t;
      for e : Epoch do
        registrations[l].entry[slot].fenced[e] := false;
        if LATE_REGISTER_FENCE & epoch_state[e] = EPOCH_CLOSED & epoch_in_pipe(e) then
          registrations[l].entry[slot].fenced[e] := true;
        endif;
      endfor;
      registrations[l].count := registrations[l].count + 1;
  endrule;

  rule "sharer reads the line"
    tiles[t].copy[l] = NO_COPY
    & (tiles[t].sharer[l] = REGISTERED
       | (!MESH_REGISTER_BEFORE_READ & tiles[t].sharer[l] = REGISTER_SENT))
  ==>
    tiles[t].copy[l] := FRESH;
  endrule;

  rule "sharer evicts its copy"
    tiles[t].copy[l] != NO_COPY
  ==>
    tiles[t].copy[l] := NO_COPY;
  endrule;

endruleset;

ruleset t : Tile; c : Context do

  rule "ACK reaches the west pins"
    tiles[t].acks[c] > 0
  ==>
    tiles[t].acks[c] := tiles[t].acks[c] - 1;
    if contexts[c].phase = FREE then
      error "ACK for a free context";
    endif;
    if contexts[c].count = 0 then
      error "ACK with nothing outstanding";
    endif;
    contexts[c].count := contexts[c].count - 1;
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Bank merges
-- ---------------------------------------------------------------------------

ruleset l : Line do

  rule "bank merges a registration"
    registrations[l].count > 0
  ==>
    vector[l][registrations[l].entry[0].tile] := true;
    for i : QueueSlot do
      if i + 1 < registrations[l].count then
        registrations[l].entry[i] := registrations[l].entry[i + 1];
      endif;
    endfor;
    registrations[l].count := registrations[l].count - 1;
    undefine registrations[l].entry[registrations[l].count];
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Release engine
-- ---------------------------------------------------------------------------

-- The policy is sampled when the sharer operation issues, so every
-- operation may take either packet type. The store pipe is empty for the
-- epoch here because a store leaves the east pins four cycles after the
-- west pins and the first sharer read comes nine cycles after the close.
ruleset l : Line; invalidate : boolean do

  rule "engine issues a sharer operation"
    walker() != CONTEXTS
    & dirty[contexts[walker()].epoch][l]
    & isundefined(expander[walker()][l].kind)
    & !fence_holds(l, contexts[walker()].epoch)
    & !epoch_in_pipe(contexts[walker()].epoch)
  ==>
    var
      c : Context;
    begin
      c := walker();
      dirty[contexts[c].epoch][l] := false;
      if exists t : Tile do vector[l][t] endexists then
        expander[c][l].pending := vector[l];
        if invalidate then
          expander[c][l].kind := INVALIDATE;
          for t : Tile do
            vector[l][t] := false;
          endfor;
        else
          expander[c][l].kind := UPDATE;
        endif;
      endif;
  endrule;

endruleset;

ruleset c : Context; l : Line; t : Tile do

  rule "engine issues a packet"
    !isundefined(expander[c][l].kind) & expander[c][l].pending[t] & east_room()
  ==>
    var
      slot : EastSlot;
    begin
      slot := east_slot();
      east[slot].kind := expander[c][l].kind;
      east[slot].tile := t;
      east[slot].line := l;
      east[slot].context := c;
      contexts[c].count := contexts[c].count + 1;
      expander[c][l].pending[t] := false;
      if forall s : Tile do !expander[c][l].pending[s] endforall then
        undefine expander[c][l];
      endif;
  endrule;

endruleset;

rule "walk of an epoch ends"
  oldest_walk() != CONTEXTS
  & !epoch_has_dirty(contexts[oldest_walk()].epoch)
  & expander_empty(oldest_walk())
  & (!WALK_AFTER_STORE_PIPE | !epoch_in_pipe(contexts[oldest_walk()].epoch))
==>
  var
    c : Context;
    e : Epoch;
  begin
    c := oldest_walk();
    e := contexts[c].epoch;
    contexts[c].phase := DRAIN;
    undefine contexts[c].epoch;
    epoch_state[e] := EPOCH_FREE;
    for l : Line do
      for i : QueueSlot do
        if i < registrations[l].count then
          registrations[l].entry[i].fenced[e] := false;
        endif;
      endfor;
    endfor;
    if waiting_for_epoch() then
      bind_waiting();
    endif;
endrule;

rule "release completes"
  ring_active > 0
  & contexts[ring_head].phase = DRAIN
  & contexts[ring_head].count = 0
  & east_room()
==>
  var
    c    : Context;
    w    : Tile;
    slot : EastSlot;
  begin
    c := ring_head;
    w := contexts[c].tile;

    -- order
    assert expander_empty(c) "order: COMPLETE before the last packet";

    -- data and ownership
    for l : Line do
      if tiles[w].store[l] != NO_STORE then
        assert tiles[w].store[l] = STORE_DONE
          "data: COMPLETE before its store reached the scratchpad";
        for reader : Tile do
          assert tiles[reader].copy[l] != STALE
            "ownership: a stale sharer was not notified";
        endfor;
        tiles[w].store[l] := NO_STORE;
        undefine tiles[w].no_enables[l];
      endif;
    endfor;

    slot := east_slot();
    east[slot].kind := COMPLETE;
    east[slot].tile := w;
    east[slot].context := c;

    contexts[c].phase := FREE;
    undefine contexts[c].tile;
    undefine contexts[c].epoch;
    undefine contexts[c].count;
    ring_head := ring_context(1);
    ring_active := ring_active - 1;

    -- release queue admits in arrival order
    if release_count > 0 then
      admit(release_queue[0]);
      for i : QueueSlot do
        if i + 1 < release_count then
          release_queue[i] := release_queue[i + 1];
        endif;
      endfor;
      release_count := release_count - 1;
      undefine release_queue[release_count];
    endif;
endrule;

-- ---------------------------------------------------------------------------
-- Mesh delivery of east packets
-- ---------------------------------------------------------------------------

ruleset i : EastSlot do

  rule "mesh delivers an east packet"
    !isundefined(east[i].kind)
  ==>
    var
      p : Packet;
    begin
      p := east[i];
      undefine east[i];
      switch p.kind
      case INVALIDATE:
        if tiles[p.tile].sharer[p.line] != REGISTERED then
          error "INVALIDATE to a tile that is not registered";
        endif;
        tiles[p.tile].sharer[p.line] := UNREGISTERED;
        tiles[p.tile].copy[p.line] := NO_COPY;
        tiles[p.tile].acks[p.context] := tiles[p.tile].acks[p.context] + 1;
      case UPDATE:
        if tiles[p.tile].copy[p.line] != NO_COPY then
          tiles[p.tile].copy[p.line] := FRESH;
        endif;
        tiles[p.tile].acks[p.context] := tiles[p.tile].acks[p.context] + 1;
      case COMPLETE:
        if tiles[p.tile].phase != RELEASE_TAKEN then
          error "COMPLETE to a tile without a release in flight";
        endif;
        tiles[p.tile].phase := IDLE;
      endswitch;
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "at most one open epoch"
  forall e : Epoch do
    (epoch_state[e] = EPOCH_OPEN) = (e = open_epoch)
  endforall;

invariant "one context walks each closed epoch"
  forall e : Epoch do
    epoch_state[e] = EPOCH_CLOSED
    -> exists c : Context do contexts[c].phase = WALK & contexts[c].epoch = e endexists
  endforall;

liveness "deadlock: every release completes"
  forall t : Tile do tiles[t].phase = IDLE endforall;

-- The release queue is reachable only with fewer contexts than tiles.
cover "release waits in the release queue"
  release_count > 0 | CONTEXTS >= TILES;

-- Two releases bound to one close need three contexts.
cover "release completes behind the walk of an older one"
  CONTEXTS < 3
  | exists older : ContextCount do
    exists younger : ContextCount do
      older < younger & younger < ring_active
      & contexts[ring_context(older)].phase = WALK
      & contexts[ring_context(younger)].phase = DRAIN
    endexists
  endexists;

cover "release waits for an epoch"
  waiting_for_epoch();

cover "ACK taken with no east credit"
  !east_room() & exists t : Tile do exists c : Context do tiles[t].acks[c] > 0 endexists endexists;

cover "sharer holds a fresh copy of a line that a store with no enables reached"
  !(ZERO_ENABLE_STORES | ZERO_ENABLE_WRITES)
  | exists t : Tile do
    exists l : Line do
      tiles[t].store[l] = STORE_DONE & tiles[t].no_enables[l]
      & exists r : Tile do tiles[r].copy[l] = FRESH endexists
    endexists
  endexists;

cover "release walks an epoch that only stores with no enables reached"
  !(ZERO_ENABLE_STORES | ZERO_ENABLE_WRITES)
  | exists c : Context do
      contexts[c].phase = WALK & !epoch_has_dirty(contexts[c].epoch)
      & exists l : Line do
          tiles[contexts[c].tile].store[l] != NO_STORE & tiles[contexts[c].tile].no_enables[l]
        endexists
    endexists;

cover "walk held by the registration fence"
  walker() != CONTEXTS
  & exists l : Line do
      dirty[contexts[walker()].epoch][l] & fence_holds(l, contexts[walker()].epoch)
    endexists;
