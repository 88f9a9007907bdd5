-- Lines 0 and 2 share set 0 and line 1 is in set 1. One clock rule moves
-- every stage once per core cycle. Its ruleset parameters are the inputs of
-- that cycle: the request offered by the engines, the SDRAM operation and a
-- flush or library event.

const
  ENGINES: 2;
  SETS: 2;
  WAYS: 1;
  LINES: 3;
  MISS_REGS: 2;
  OUTSTANDING: 2;
  LIBRARY_LOADS: 2;
  FLUSHES: 1;
  DRAIN_CYCLES: 32;

type
  Engine: 0..ENGINES - 1;
  SetIndex: 0..SETS - 1;
  Way: 0..WAYS - 1;
  Line: 0..LINES - 1;
  MissReg: 0..MISS_REGS - 1;
  Version: 0..LIBRARY_LOADS;
  Ticket: 0..1;

  Tag: record
    line: Line;
    valid: boolean;
  end;
  Data: record
    line: Line;
    version: Version;
  end;
  MissState: enum { MissFree, MissWait, MissData };
  Miss: record
    state: MissState;
    line: Line;
    way: Way;
    generation: boolean;
    version: Version;
  end;
  Request: record
    engine: Engine;
    line: Line;
    ticket: Ticket;
  end;
  Response: record
    line: Line;
    way: Way;
    ready: boolean;
    miss: MissReg;
    ticket: Ticket;
  end;

  Offer: 0..ENGINES * LINES;
  SdramOp: enum { SdramIdle, SdramRead0, SdramRead1, SdramWrite };
  Event: enum { NoEvent, Flush, LibraryBegin };
  LibraryState: enum { LibraryIdle, LibraryWait, LibraryDrain };

  System: record
    -- tag and data arrays, miss registers
    tags: array [SetIndex] of array [Way] of Tag;
    data: array [SetIndex] of array [Way] of Data;
    misses: array [MissReg] of Miss;

    -- tag pipeline: lookup then compare
    lookup_full: boolean;
    lookup: Request;
    compare_full: boolean;
    compare: Request;

    -- per-engine response queues
    responses: array [Engine] of array [0..OUTSTANDING - 1] of Response;
    response_count: array [Engine] of 0..OUTSTANDING;
    issued: array [Engine] of Ticket;
    answered: array [Engine] of Ticket;

    -- library and sdram
    library: Version;
    generation: boolean;
    library_state: LibraryState;
    loads_left: 0..LIBRARY_LOADS;
    writes_left: 0..LINES;
    memory: array [Line] of Version;
    flushes_left: 0..FLUSHES;
  end;

var
  cache: System;

function set_of(line: Line): SetIndex;
begin
  return line % SETS;
end;

function outstanding(cache: System; engine: Engine): 0..OUTSTANDING + 2;
begin
  return cache.response_count[engine]
       + (cache.lookup_full & cache.lookup.engine = engine ? 1 : 0)
       + (cache.compare_full & cache.compare.engine = engine ? 1 : 0);
end;

-- A way is pinned while a miss register fills it or a response that has
-- not been read points at it.
function pinned(cache: System; set: SetIndex; way: Way): boolean;
begin
  for m: MissReg do
    if cache.misses[m].state != MissFree & set_of(cache.misses[m].line) = set & cache.misses[m].way = way then
      return true;
    end;
  end;
  for e: Engine do
    for k := 0 to OUTSTANDING - 1 do
      if k < cache.response_count[e] then
        if set_of(cache.responses[e][k].line) = set & cache.responses[e][k].way = way then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function render_idle(cache: System): boolean;
begin
  for e: Engine do
    if cache.response_count[e] != 0 then
      return false;
    end;
  end;
  return !cache.lookup_full & !cache.compare_full;
end;

-- One generation bit tells the current library from the one before, so a
-- load must not start while a fill of the older library is still pending.
function old_fill_pending(cache: System): boolean;
begin
  for m: MissReg do
    if cache.misses[m].state != MissFree & cache.misses[m].generation != cache.generation then
      return true;
    end;
  end;
  return false;
end;

procedure push_response(var cache: System; engine: Engine; line: Line; way: Way; ready: boolean; miss: MissReg; ticket: Ticket);
var
  slot: 0..OUTSTANDING - 1;
begin
  slot := cache.response_count[engine];
  cache.responses[engine][slot].line := line;
  cache.responses[engine][slot].way := way;
  cache.responses[engine][slot].ready := ready;
  cache.responses[engine][slot].ticket := ticket;
  if ready then
    undefine cache.responses[engine][slot].miss;
  else
    cache.responses[engine][slot].miss := miss;
  end;
  cache.response_count[engine] := cache.response_count[engine] + 1;
end;

procedure pop_response(var cache: System; engine: Engine);
begin
  for k := 0 to OUTSTANDING - 2 do
    if k + 1 < cache.response_count[engine] then
      cache.responses[engine][k] := cache.responses[engine][k + 1];
    end;
  end;
  undefine cache.responses[engine][cache.response_count[engine] - 1];
  cache.response_count[engine] := cache.response_count[engine] - 1;
end;

startstate
begin
  undefine cache.tags;
  for s: SetIndex do
    for w: Way do
      cache.tags[s][w].valid := false;
    end;
  end;
  undefine cache.data;
  for m: MissReg do
    undefine cache.misses[m];
    cache.misses[m].state := MissFree;
  end;

  cache.lookup_full := false;
  undefine cache.lookup;
  cache.compare_full := false;
  undefine cache.compare;

  undefine cache.responses;
  for e: Engine do
    cache.response_count[e] := 0;
    cache.issued[e] := 0;
    cache.answered[e] := 0;
  end;

  cache.library := 0;
  cache.generation := false;
  cache.library_state := LibraryIdle;
  cache.loads_left := LIBRARY_LOADS;
  cache.writes_left := 0;
  for l: Line do
    cache.memory[l] := 0;
  end;
  cache.flushes_left := FLUSHES;
end;

procedure clock(var cache: System; offer: Offer; operation: SdramOp; event: Event);
var
  filled: boolean;
  fill: MissReg;
  engine: Engine;
  line: Line;
  set: SetIndex;
  head: Response;
  hit: boolean;
  hit_way: Way;
  merged: boolean;
  merge_reg: MissReg;
  merge_way: Way;
  free_found: boolean;
  free_reg: MissReg;
  victim_found: boolean;
  victim: Way;
  stall: boolean;
begin
  -- flush drops every request in the pipeline and every unread response
  if event = Flush then
    cache.flushes_left := cache.flushes_left - 1;
    cache.lookup_full := false;
    undefine cache.lookup;
    cache.compare_full := false;
    undefine cache.compare;
    for e: Engine do
      undefine cache.responses[e];
      cache.response_count[e] := 0;
      cache.answered[e] := cache.issued[e];
    end;
  end;

  -- fill port, also engine 0's read port
  filled := false;
  for m: MissReg do
    if !filled & cache.misses[m].state = MissData then
      filled := true;
      fill := m;
    end;
  end;

  -- compare stage decides on the tags and miss registers of this cycle
  -- The tag read in the lookup stage misses the writes made in that same
  -- cycle, so the RTL forwards them to the compare stage.
  stall := false;
  if cache.compare_full then
    engine := cache.compare.engine;
    line := cache.compare.line;
    set := set_of(line);

    hit := false;
    for w: Way do
      if !hit & cache.tags[set][w].valid & cache.tags[set][w].line = line then
        hit := true;
        hit_way := w;
      end;
    end;

    merged := false;
    free_found := false;
    for m: MissReg do
      if !merged & cache.misses[m].state != MissFree & cache.misses[m].line = line
         & cache.misses[m].generation = cache.generation then
        merged := true;
        merge_reg := m;
        merge_way := cache.misses[m].way;
      end;
      if !free_found & cache.misses[m].state = MissFree then
        free_found := true;
        free_reg := m;
      end;
    end;

    victim_found := false;
    for w: Way do
      if !victim_found & !pinned(cache, set, w) then
        victim_found := true;
        victim := w;
      end;
    end;

    if hit then
    elsif merged then
      -- the register is freed by its fill this cycle, so wait for the tag
      if filled & merge_reg = fill then
        stall := true;
      end;
    elsif !(free_found & victim_found) then
      stall := true;
    end;
  end;

  -- engine reads
  for e: Engine do
    if cache.response_count[e] > 0 & (e != 0 | !filled) then
      head := cache.responses[e][0];
      if head.ready then
        set := set_of(head.line);
        if isundefined(cache.data[set][head.way].line) then
          error "engine reads a way that was never filled";
        end;
        if cache.data[set][head.way].line != head.line then
          error "engine reads another line";
        end;
        if cache.data[set][head.way].version != cache.library then
          error "engine reads data of another library";
        end;
        if head.ticket != cache.answered[e] then
          error "response out of request order";
        end;
        cache.answered[e] := (cache.answered[e] + 1) % 2;
        pop_response(cache, e);
      end;
    end;
  end;

  -- fill write, dropped when the library has changed since the miss
  if filled then
    set := set_of(cache.misses[fill].line);
    if cache.misses[fill].generation = cache.generation then
      cache.data[set][cache.misses[fill].way].line := cache.misses[fill].line;
      cache.data[set][cache.misses[fill].way].version := cache.misses[fill].version;
      cache.tags[set][cache.misses[fill].way].line := cache.misses[fill].line;
      cache.tags[set][cache.misses[fill].way].valid := true;
    end;
    for e: Engine do
      for k := 0 to OUTSTANDING - 1 do
        if k < cache.response_count[e] then
          if !cache.responses[e][k].ready & cache.responses[e][k].miss = fill then
            cache.responses[e][k].ready := true;
            undefine cache.responses[e][k].miss;
          end;
        end;
      end;
    end;
    undefine cache.misses[fill];
    cache.misses[fill].state := MissFree;
  end;

  -- compare stage result
  if cache.compare_full & !stall then
    set := set_of(line);
    if hit then
      push_response(cache, engine, line, hit_way, true, 0, cache.compare.ticket);
    elsif merged then
      push_response(cache, engine, line, merge_way, false, merge_reg, cache.compare.ticket);
    else
      cache.misses[free_reg].state := MissWait;
      cache.misses[free_reg].line := line;
      cache.misses[free_reg].way := victim;
      cache.misses[free_reg].generation := cache.generation;
      undefine cache.misses[free_reg].version;
      cache.tags[set][victim].line := line;
      cache.tags[set][victim].valid := false;
      push_response(cache, engine, line, victim, false, free_reg, cache.compare.ticket);
    end;
    cache.compare_full := false;
    undefine cache.compare;
  end;

  -- lookup stage to compare stage
  if cache.lookup_full & !cache.compare_full then
    cache.compare := cache.lookup;
    cache.compare_full := true;
    cache.lookup_full := false;
    undefine cache.lookup;
  end;

  -- request accepted into the lookup stage
  if offer != 0 & !cache.lookup_full then
    engine := (offer - 1) / LINES;
    cache.lookup.engine := engine;
    cache.lookup.line := (offer - 1) % LINES;
    cache.lookup.ticket := cache.issued[engine];
    cache.issued[engine] := (cache.issued[engine] + 1) % 2;
    cache.lookup_full := true;
  end;

  -- sdram: one read or one library write per cycle, in any order
  switch operation
  case SdramRead0:
    cache.misses[0].state := MissData;
    cache.misses[0].version := cache.memory[cache.misses[0].line];
  case SdramRead1:
    cache.misses[1].state := MissData;
    cache.misses[1].version := cache.memory[cache.misses[1].line];
  case SdramWrite:
    cache.memory[LINES - cache.writes_left] := cache.library;
    cache.writes_left := cache.writes_left - 1;
  else
  end;

  -- library load: wait for an idle render path, invalidate, then write
  if event = LibraryBegin then
    cache.loads_left := cache.loads_left - 1;
    cache.library_state := LibraryWait;
  elsif cache.library_state = LibraryWait & render_idle(cache) & !old_fill_pending(cache) then
    for s: SetIndex do
      for w: Way do
        undefine cache.tags[s][w];
        cache.tags[s][w].valid := false;
      end;
    end;
    cache.library := cache.library + 1;
    cache.generation := !cache.generation;
    cache.writes_left := LINES;
    cache.library_state := LibraryDrain;
  elsif cache.library_state = LibraryDrain & cache.writes_left = 0 then
    cache.library_state := LibraryIdle;
  end;
end;

function may_clock(cache: System; offer: Offer; operation: SdramOp; event: Event): boolean;
begin
  return (offer = 0 | cache.library_state = LibraryIdle
                & outstanding(cache, (offer - 1) / LINES) < OUTSTANDING)
    & (operation != SdramRead0 | cache.misses[0].state = MissWait)
    & (operation != SdramRead1 | cache.misses[1].state = MissWait)
    & (operation != SdramWrite | cache.writes_left > 0)
    & (event != Flush | cache.flushes_left > 0)
    & (event != LibraryBegin | cache.loads_left > 0 & cache.library_state = LibraryIdle);
end;

ruleset offer: Offer; operation: SdramOp; event: Event do
  rule "clock"
    may_clock(cache, offer, operation, event)
  ==>
  begin
    clock(cache, offer, operation, event);
  end;
end;

-- checks

invariant "unread response keeps its line"
  forall e: Engine do
    forall k: 0..OUTSTANDING - 1 do
      k < cache.response_count[e]
      -> !isundefined(cache.tags[set_of(cache.responses[e][k].line)][cache.responses[e][k].way].line)
         & cache.tags[set_of(cache.responses[e][k].line)][cache.responses[e][k].way].line = cache.responses[e][k].line
    end
  end;

invariant "miss register keeps its way"
  forall m: MissReg do
    cache.misses[m].state != MissFree & cache.misses[m].generation = cache.generation
    -> !isundefined(cache.tags[set_of(cache.misses[m].line)][cache.misses[m].way].line)
       & cache.tags[set_of(cache.misses[m].line)][cache.misses[m].way].line = cache.misses[m].line
       & !cache.tags[set_of(cache.misses[m].line)][cache.misses[m].way].valid
  end;

-- From every state the pipeline must empty with no new request, no flush
-- or library event and the SDRAM serving reads first.
function drains(cache: System): boolean;
var
  copy: System;
  operation: SdramOp;
begin
  copy := cache;
  for cycle := 1 to DRAIN_CYCLES do
    if render_idle(copy) then
      return true;
    end;
    if copy.misses[0].state = MissWait then
      operation := SdramRead0;
    elsif copy.misses[1].state = MissWait then
      operation := SdramRead1;
    elsif copy.writes_left > 0 then
      operation := SdramWrite;
    else
      operation := SdramIdle;
    end;
    clock(copy, 0, operation, NoEvent);
  end;
  return render_idle(copy);
end;

invariant "every request answered" drains(cache);
