-- ===========================================================================
-- bank_pipe.m : GROUT-DIR bank sharer pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  -- Lines 0 and 2 share macro 0 (even read slot), line 1 is on macro 1.
  MACROS          : 2;
  LINES           : 3;
  TILES           : 1;
  EPOCHS          : 2;
  REG_CREDITS     : 2;
  TOP_DEPTH       : 1;
  SREQ_CREDITS    : 1;

  -- Both are true for the pipeline as specified. make model runs one copy
  -- with each false and expects the checker to report a fault.
  MERGE_BYPASS        : true;
  REGISTRATION_FENCE  : true;

type
  Line          : 0 .. LINES - 1;
  Macro         : 0 .. MACROS - 1;
  Tile          : 0 .. TILES - 1;
  Epoch         : 0 .. EPOCHS - 1;
  Owed          : 0 .. TOP_DEPTH + REG_CREDITS;
  Cursor        : 0 .. LINES;
  RegCount      : 0 .. REG_CREDITS;
  TopCount      : 0 .. TOP_DEPTH;
  SreqCount     : 0 .. SREQ_CREDITS;
  Vector        : array [Tile] of boolean;

  OpKind        : enum { MERGE, WALK_READ };
  Priority      : enum { MERGE_FIRST, WALK_FIRST };
  WalkAction    : enum { WALK_WAIT, WALK_KEEP, WALK_CLEAR, WALK_SKIP };

  Registration : record
    line   : Line;
    tile   : Tile;
    fenced : array [Epoch] of boolean;
  end;

  SharerRequest : record
    line  : Line;
    epoch : Epoch;
    clears : boolean;
  end;

  Operation : record
    kind     : OpKind;
    line     : Line;
    tile     : Tile;
    clears   : boolean;
    expected : Vector;
    data     : Vector;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  phase          : 0 .. 1;

  -- top: registrations counted at the west pins, not yet sent
  top_count      : TopCount;
  top_queue      : array [0 .. TOP_DEPTH - 1] of Registration;
  reg_credits    : RegCount;

  -- engine walk
  epoch_busy     : array [Epoch] of boolean;
  next_close     : Epoch;
  walk_active    : boolean;
  walk_epoch     : Epoch;
  walk_cursor    : Cursor;
  sreq_credits   : SreqCount;

  -- bank
  reg_count      : RegCount;
  reg_queue      : array [0 .. REG_CREDITS - 1] of Registration;
  sreq_count     : SreqCount;
  sreq_queue     : array [0 .. SREQ_CREDITS - 1] of SharerRequest;
  fence_owed     : array [Epoch] of Owed;
  priority       : array [Macro] of Priority;
  memory         : array [Line] of Vector;

  -- read captured, read register, write register
  read_stage     : Operation;
  read_register  : Operation;
  write_register : Operation;

  -- checking
  sequential     : array [Line] of Vector;
  merge_lost     : boolean;
  walk_lost      : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function macro_of(l : Line) : Macro;
begin
  return l % MACROS;
end;

function has_slot(l : Line) : boolean;
begin
  return macro_of(l) % 2 = phase;
end;

-- The hardware compares a 16-bit started count with close_count as a
-- signed difference. The model keeps the difference itself.
function fence_open(e : Epoch) : boolean;
begin
  return fence_owed[e] = 0;
end;

function in_flight(l : Line) : boolean;
begin
  return (!isundefined(read_stage.kind) & read_stage.line = l)
       | (!isundefined(read_register.kind) & read_register.line = l)
       | (!isundefined(write_register.kind) & write_register.line = l);
end;

function fenced_pending(e : Epoch) : boolean;
begin
  return exists i : 0 .. TOP_DEPTH - 1 do
           i < top_count & top_queue[i].fenced[e]
         endexists
       | exists i : 0 .. REG_CREDITS - 1 do
           i < reg_count & reg_queue[i].fenced[e]
         endexists;
end;

function walk_outstanding() : boolean;
begin
  return sreq_count > 0
       | (!isundefined(read_stage.kind) & read_stage.kind = WALK_READ)
       | (!isundefined(read_register.kind) & read_register.kind = WALK_READ)
       | sreq_credits < SREQ_CREDITS;
end;

function merged(op : Operation) : Vector;
var
  result : Vector;
begin
  result := op.data;
  if op.kind = MERGE then
    result[op.tile] := true;
  elsif op.clears then
    for t : Tile do
      result[t] := false;
    endfor;
  endif;
  return result;
end;

-- ---------------------------------------------------------------------------
-- Start state: after the clearing sweep
-- ---------------------------------------------------------------------------

startstate "ready"
begin
  phase := 0;

  top_count := 0;
  undefine top_queue;
  reg_credits := REG_CREDITS;

  for e : Epoch do
    epoch_busy[e] := false;
    fence_owed[e] := 0;
  endfor;
  next_close := 0;
  walk_active := false;
  undefine walk_epoch;
  undefine walk_cursor;
  sreq_credits := SREQ_CREDITS;

  reg_count := 0;
  undefine reg_queue;
  sreq_count := 0;
  undefine sreq_queue;
  for m : Macro do
    priority[m] := MERGE_FIRST;
  endfor;
  for l : Line do
    for t : Tile do
      memory[l][t] := false;
      sequential[l][t] := false;
    endfor;
  endfor;

  undefine read_stage;
  undefine read_register;
  undefine write_register;

  merge_lost := false;
  walk_lost := false;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- The inputs of the cycle are chosen freely: a registration at the west
-- pins (register_line = LINES for none), an epoch close, and the engine's
-- next walk step.
ruleset register_line : 0 .. LINES; register_tile : Tile; close : boolean;
        action : WalkAction do

  rule "cycle"
    (register_line = LINES -> register_tile = 0)
    & (register_line < LINES -> top_count < TOP_DEPTH)
    & (close -> !epoch_busy[next_close])
    & (action != WALK_WAIT -> walk_active & walk_cursor < LINES)
    & ((action = WALK_KEEP | action = WALK_CLEAR) -> sreq_credits > 0)
  ==>
    var
      start          : boolean;
      op             : Operation;
      reg_ready      : boolean;
      sreq_ready     : boolean;
      fence_wait     : boolean;
      take_merge     : boolean;
      sent           : boolean;
      sent_entry     : Registration;
      new_read       : Operation;
      new_register   : Operation;
      new_write      : Operation;
    begin

      -- scheduler
      reg_ready := reg_count > 0 & has_slot(reg_queue[0].line);
      fence_wait := sreq_count > 0 & !fence_open(sreq_queue[0].epoch);
      sreq_ready := sreq_count > 0 & has_slot(sreq_queue[0].line) & !fence_wait;
      take_merge := false;
      start := false;
      if reg_ready & sreq_ready then
        -- one macro here: both heads have the slot of the same macro
        take_merge := priority[macro_of(reg_queue[0].line)] = MERGE_FIRST;
        if take_merge then
          priority[macro_of(reg_queue[0].line)] := WALK_FIRST;
          assert !walk_lost "deadlock: sharer operation lost its slot twice";
          walk_lost := true;
        else
          priority[macro_of(reg_queue[0].line)] := MERGE_FIRST;
          assert !merge_lost "deadlock: registration lost its slot twice";
          merge_lost := true;
        endif;
        start := true;
      elsif reg_ready then
        take_merge := true;
        start := true;
      elsif sreq_ready then
        start := true;
      endif;

      -- operation start
      undefine new_read;
      if start then
        if take_merge then
          op.kind := MERGE;
          op.line := reg_queue[0].line;
          op.tile := reg_queue[0].tile;
          undefine op.clears;
          for i : 0 .. REG_CREDITS - 1 do
            if i + 1 < REG_CREDITS then
              reg_queue[i] := reg_queue[i + 1];
            endif;
          endfor;
          undefine reg_queue[REG_CREDITS - 1];
          reg_count := reg_count - 1;
          reg_credits := reg_credits + 1;
          for e : Epoch do
            if fence_owed[e] > 0 then
              fence_owed[e] := fence_owed[e] - 1;
            endif;
          endfor;
          merge_lost := false;
        else
          assert !fenced_pending(sreq_queue[0].epoch)
            "order: walk read passes a registration counted at its close";
          op.kind := WALK_READ;
          op.line := sreq_queue[0].line;
          undefine op.tile;
          op.clears := sreq_queue[0].clears;
          for i : 0 .. SREQ_CREDITS - 1 do
            if i + 1 < SREQ_CREDITS then
              sreq_queue[i] := sreq_queue[i + 1];
            endif;
          endfor;
          undefine sreq_queue[SREQ_CREDITS - 1];
          sreq_count := sreq_count - 1;
          sreq_credits := sreq_credits + 1;
          walk_lost := false;
        endif;
        op.expected := sequential[op.line];
        op.data := op.expected;
        sequential[op.line] := merged(op);
        op.data := memory[op.line];
        new_read := op;
      endif;

      -- read register with the one-deep bypass
      undefine new_register;
      if !isundefined(read_stage.kind) then
        new_register := read_stage;
        if MERGE_BYPASS & !isundefined(write_register.kind) then
          if write_register.line = read_stage.line then
            new_register.data := write_register.data;
          endif;
        endif;
        assert new_register.data = new_register.expected
          "data: read register differs from the sequential vector";
      endif;

      -- merge into the write register
      undefine new_write;
      if !isundefined(read_register.kind) then
        new_write := read_register;
        new_write.data := merged(read_register);
      endif;

      -- macro write on the write slot
      if !isundefined(write_register.kind) then
        assert macro_of(write_register.line) % 2 != phase "write outside the write slot";
        memory[write_register.line] := write_register.data;
      endif;

      read_stage := new_read;
      read_register := new_register;
      write_register := new_write;

      -- top sends one registration per credit
      sent := false;
      if top_count > 0 & reg_credits > 0 then
        sent := true;
        sent_entry := top_queue[0];
        for i : 0 .. TOP_DEPTH - 1 do
          if i + 1 < TOP_DEPTH then
            top_queue[i] := top_queue[i + 1];
          endif;
        endfor;
        undefine top_queue[TOP_DEPTH - 1];
        top_count := top_count - 1;
        reg_credits := reg_credits - 1;
      endif;

      -- registration at the west pins
      if register_line < LINES then
        top_queue[top_count].line := register_line;
        top_queue[top_count].tile := register_tile;
        for e : Epoch do
          top_queue[top_count].fenced[e] := false;
        endfor;
        top_count := top_count + 1;
      endif;

      if sent then
        assert reg_count < REG_CREDITS "registration queue overflow";
        reg_queue[reg_count] := sent_entry;
        reg_count := reg_count + 1;
      endif;

      -- epoch close with the count up to this cycle
      if close then
        if REGISTRATION_FENCE then
          fence_owed[next_close] := top_count + reg_count;
        endif;
        epoch_busy[next_close] := true;
        for i : 0 .. TOP_DEPTH - 1 do
          if i < top_count then
            top_queue[i].fenced[next_close] := true;
          endif;
        endfor;
        for i : 0 .. REG_CREDITS - 1 do
          if i < reg_count then
            reg_queue[i].fenced[next_close] := true;
          endif;
        endfor;
        next_close := (next_close + 1) % EPOCHS;
      endif;

      -- engine walk, lines in increasing order
      if action = WALK_KEEP | action = WALK_CLEAR then
        assert sreq_count < SREQ_CREDITS "sharer operation queue overflow";
        sreq_queue[sreq_count].line := walk_cursor;
        sreq_queue[sreq_count].epoch := walk_epoch;
        sreq_queue[sreq_count].clears := action = WALK_CLEAR;
        sreq_count := sreq_count + 1;
        sreq_credits := sreq_credits - 1;
      endif;
      if action != WALK_WAIT then
        walk_cursor := walk_cursor + 1;
      endif;

      -- walk end frees the epoch, next walk starts on the oldest close
      if walk_active then
        if walk_cursor = LINES & !walk_outstanding() then
          epoch_busy[walk_epoch] := false;
          fence_owed[walk_epoch] := 0;
          walk_active := false;
          undefine walk_epoch;
          undefine walk_cursor;
        endif;
      endif;
      if !walk_active & !close then
        if epoch_busy[next_close] then
          walk_active := true;
          walk_epoch := next_close;
          walk_cursor := 0;
        elsif epoch_busy[(next_close + 1) % EPOCHS] then
          walk_active := true;
          walk_epoch := (next_close + 1) % EPOCHS;
          walk_cursor := 0;
        endif;
      endif;

      phase := 1 - phase;
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "data: a quiet line holds the sequential vector"
  forall l : Line do
    in_flight(l) | memory[l] = sequential[l]
  endforall;

invariant "the fence never owes more than is queued"
  forall e : Epoch do fence_owed[e] <= top_count + reg_count endforall;

liveness "deadlock: queues drain"
  reg_count = 0 & sreq_count = 0 & top_count = 0 & !walk_active;

cover "walk read waits on the fence"
  sreq_count > 0 & !fence_open(sreq_queue[0].epoch);

cover "bypass on back-to-back operations of one line"
  !isundefined(read_stage.kind) & !isundefined(write_register.kind)
  & read_stage.line = write_register.line;

cover "clearing walk read followed by a merge of the same line"
  !isundefined(read_stage.kind) & !isundefined(write_register.kind)
  & read_stage.line = write_register.line
  & read_stage.kind = MERGE & write_register.kind = WALK_READ
  & write_register.clears;
