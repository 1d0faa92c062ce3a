-- LLC bank access pipeline

const
  WAYS        : 2;
  LINES       : 3;
  WRITES      : 3;
  REQUESTS    : 4;
  FLIPS       : 1;
  MESH_SLOTS  : 2;
  MISS_SLOTS  : 1;
  VICTIM_SLOTS: 2;
  LAST_AGE    : 4;

  -- Hazard rules, 1 when the rule is in force
  REPLAY       : 1;
  TAG_BYPASS   : 1;
  VICTIM_ORDER : 1;
  SAME_CYCLE   : 1;
  VICTIM_STALL : 1;

  -- Cancellation of a waiting correction: 0 never, 1 by a write to its
  -- line, 2 by a write to its way
  CANCEL_NONE : 0;
  CANCEL_LINE : 1;
  CANCEL_WAY  : 2;
  CANCEL      : CANCEL_WAY;
  CANCEL_ISSUED : 1;

type
  Way       : 0..WAYS-1;
  Line      : 0..LINES-1;
  Version   : 0..WRITES;
  Beat      : 0..1;
  Age       : 1..LAST_AGE;
  MeshId    : scalarset(MESH_SLOTS);
  Position  : 0..MESH_SLOTS-1;
  MeshCount : 0..MESH_SLOTS;
  MissIndex : 0..MISS_SLOTS-1;
  VictimIndex : 0..VICTIM_SLOTS-1;
  VictimCount : 0..VICTIM_SLOTS;
  OpIndex   : 0..1;

  Req  : enum { RD_SHARED, RD_UNIQUE, WR_LINE };
  Mesi : enum { ST_I, ST_S, ST_E, ST_M };
  Kind : enum { LOOKUP, FILL, CORRECT };
  MissPhase : enum { MISS_VICTIM, MISS_FILL, MISS_BUFFERED };

  TagEntry : record
    state : Mesi;
    line  : Line;
  end;

  LineData : array [Beat] of Version;

  Request : record
    req  : Req;
    line : Line;
    id   : MeshId;
    data : Version;
  end;

  Stage : record
    valid     : boolean;
    kind      : Kind;
    age       : Age;
    request   : Request;
    row       : array [Way] of TagEntry;
    lru       : Way;
    gained    : boolean;
    hit       : boolean;
    way       : Way;
    beat      : Beat;
    miss      : MissIndex;
    cancelled : boolean;
  end;

var
  -- arrays
  tags  : array [Way] of TagEntry;
  data  : array [Way] of LineData;
  flip  : array [Way] of array [Beat] of boolean;
  lru   : Way;

  -- pipeline
  stage : array [OpIndex] of Stage;
  port  : array [Position] of Request;
  port_count : MeshCount;

  miss : array [MissIndex] of record
    valid : boolean;
    phase : MissPhase;
    request : Request;
    way   : Way;
    fill  : LineData;
  end;

  victim : array [VictimIndex] of record
    line : Line;
    data : LineData;
  end;
  victim_count : VictimCount;

  correction : record
    valid   : boolean;
    way     : Way;
    beat    : Beat;
    line    : Line;
    version : Version;
  end;

  memory : array [Line] of LineData;
  truth  : array [Line] of Version;
  flips  : 0..FLIPS;
  cycle_events : boolean;

  -- mesh stop
  mesh_busy   : array [MeshId] of boolean;
  mesh_expect : array [MeshId] of Version;
  mesh_order  : array [Position] of MeshId;
  mesh_count  : MeshCount;
  mesh_last   : array [Line] of Version;
  writes      : 0..WRITES;
  requests    : 0..REQUESTS;

-- Helpers

procedure drop_stage(index : OpIndex);
begin
  undefine stage[index];
  stage[index].valid := false;
end;

procedure drop_correction();
begin
  undefine correction;
  correction.valid := false;
end;

procedure drop_miss(index : MissIndex);
begin
  undefine miss[index];
  miss[index].valid := false;
end;

function miss_count() : 0..MISS_SLOTS;
var count : 0..MISS_SLOTS;
begin
  count := 0;
  for index : MissIndex do
    if miss[index].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function reserved(w : Way) : boolean;
begin
  for index : MissIndex do
    if miss[index].valid & miss[index].way = w then
      return true;
    end;
  end;
  return false;
end;

function victim_holds(l : Line) : boolean;
begin
  for index : VictimIndex do
    if index < victim_count & victim[index].line = l then
      return true;
    end;
  end;
  return false;
end;

function pipeline_busy_even() : boolean;
begin
  for index : OpIndex do
    if stage[index].valid & stage[index].age % 2 = 0 then
      return true;
    end;
  end;
  return false;
end;

function free_stage() : OpIndex;
begin
  if !stage[0].valid then
    return 0;
  end;
  return 1;
end;

-- Rewrite the whole tag row: one way from the writer, the partner from its
-- own read. Every other stage in flight read the row earlier, so the write
-- is bypassed into its copy.
procedure write_row(index : OpIndex; w : Way; entry : TagEntry);
begin
  for other : Way do
    if other = w then
      tags[other] := entry;
    else
      tags[other] := stage[index].row[other];
    end;
  end;
  stage[index].row[w] := entry;
  if TAG_BYPASS = 1 then
    for reader : OpIndex do
      if reader != index & stage[reader].valid then
        stage[reader].row[w] := entry;
      end;
    end;
  end;
end;

procedure cancel_corrections(w : Way; l : Line);
begin
  if correction.valid & (CANCEL = CANCEL_WAY & correction.way = w | CANCEL = CANCEL_LINE & correction.line = l) then
    drop_correction();
  end;
  for index : OpIndex do
    if CANCEL_ISSUED = 1 & stage[index].valid & stage[index].kind = CORRECT & !stage[index].cancelled then
      if CANCEL = CANCEL_WAY & stage[index].way = w | CANCEL = CANCEL_LINE & stage[index].request.line = l then
        stage[index].cancelled := true;
      end;
    end;
  end;
end;

procedure mesh_answer(id : MeshId; is_read : boolean; value : LineData);
begin
  assert mesh_count > 0 & mesh_order[0] = id "response out of request order";
  if is_read then
    assert value[0] = mesh_expect[id] & value[1] = mesh_expect[id] "read does not return the last write";
  end;
  for position : Position do
    if position + 1 < mesh_count then
      mesh_order[position] := mesh_order[position + 1];
    end;
  end;
  mesh_count := mesh_count - 1;
  undefine mesh_order[mesh_count];
  mesh_busy[id] := false;
  undefine mesh_expect[id];
end;

-- Read a line in the data slot, correcting flipped words
procedure read_line(index : OpIndex; w : Way; var value : LineData);
begin
  value := data[w];
  for beat : Beat do
    if flip[w][beat] & stage[index].kind = LOOKUP & stage[index].hit & !correction.valid then
      correction.valid := true;
      correction.way := w;
      correction.beat := beat;
      correction.line := tags[w].line;
      correction.version := data[w][beat];
    end;
  end;
end;

procedure replay(index : OpIndex);
var position : MeshCount;
begin
  assert port_count < MESH_SLOTS "port overflow on replay";
  position := port_count;
  while position > 0 do
    port[position] := port[position - 1];
    position := position - 1;
  end;
  port[0] := stage[index].request;
  port_count := port_count + 1;
  drop_stage(index);
end;

-- Compare: replay, hit, or miss with a victim
procedure compare(index : OpIndex);
var chosen : Way;
var found : boolean;
var slot : MissIndex;
begin
  if REPLAY = 1 & stage[index].gained then
    replay(index);
  else
    stage[index].hit := false;
    for w : Way do
      if stage[index].row[w].state != ST_I & stage[index].row[w].line = stage[index].request.line then
        stage[index].hit := true;
        stage[index].way := w;
      end;
    end;

    if !stage[index].hit then
      -- choose a victim that no miss has reserved
      found := false;
      for w : Way do
        if !found & !reserved(w) & stage[index].row[w].state = ST_I then
          chosen := w;
          found := true;
        end;
      end;
      if !found & !reserved(stage[index].lru) then
        chosen := stage[index].lru;
        found := true;
      end;
      for w : Way do
        if !found & !reserved(w) then
          chosen := w;
          found := true;
        end;
      end;
      assert found "no way left to allocate";
      assert miss_count() = 0 "second miss in one set";
    end;

    -- A dirty victim needs a victim buffer entry in the next cycle, so a
    -- miss that finds the buffer full goes back to the port.
    if !stage[index].hit & VICTIM_STALL = 1 & victim_count = VICTIM_SLOTS
       & stage[index].row[chosen].state = ST_M then
      replay(index);
    elsif !stage[index].hit then
      slot := 0;
      miss[slot].valid := true;
      miss[slot].request := stage[index].request;
      miss[slot].way := chosen;
      undefine miss[slot].fill;
      miss[slot].phase := MISS_VICTIM;
      stage[index].way := chosen;
      stage[index].miss := slot;
      cycle_events := true;
    end;
  end;
end;

-- Data slot and tag write of a lookup
procedure finish_lookup(index : OpIndex);
var entry : TagEntry;
var value : LineData;
var w : Way;
begin
  w := stage[index].way;
  if stage[index].hit then
    switch stage[index].request.req
    case RD_SHARED, RD_UNIQUE:
      read_line(index, w, value);
      if stage[index].request.req = RD_UNIQUE & stage[index].row[w].state = ST_S then
        entry := stage[index].row[w];
        entry.state := ST_E;
        write_row(index, w, entry);
      end;
      mesh_answer(stage[index].request.id, true, value);
    case WR_LINE:
      entry.state := ST_M;
      entry.line := stage[index].request.line;
      write_row(index, w, entry);
      for beat : Beat do
        data[w][beat] := stage[index].request.data;
        flip[w][beat] := false;
      end;
      truth[stage[index].request.line] := stage[index].request.data;
      cancel_corrections(w, stage[index].request.line);
      mesh_answer(stage[index].request.id, false, data[w]);
    end;
    lru := 1 - w;
  else
    -- read the victim for its writeback and clear its tag
    if stage[index].row[w].state != ST_I then
      if stage[index].row[w].state = ST_M then
        assert victim_count < VICTIM_SLOTS "victim buffer overflow";
        read_line(index, w, value);
        victim[victim_count].line := stage[index].row[w].line;
        victim[victim_count].data := value;
        victim_count := victim_count + 1;
      end;
    end;
    entry.state := ST_I;
    undefine entry.line;
    write_row(index, w, entry);
    if stage[index].request.req = WR_LINE then
      miss[stage[index].miss].phase := MISS_BUFFERED;
      for beat : Beat do
        miss[stage[index].miss].fill[beat] := stage[index].request.data;
      end;
    end;
  end;
end;

-- Tag and data write of a fill, forwarded to the requester
procedure finish_fill(index : OpIndex);
var entry : TagEntry;
var slot : MissIndex;
var w : Way;
begin
  slot := stage[index].miss;
  w := miss[slot].way;
  entry.line := miss[slot].request.line;
  switch miss[slot].request.req
  case RD_SHARED: entry.state := ST_S;
  case RD_UNIQUE: entry.state := ST_E;
  case WR_LINE:   entry.state := ST_M;
  end;
  write_row(index, w, entry);
  data[w] := miss[slot].fill;
  for beat : Beat do
    flip[w][beat] := false;
  end;
  if miss[slot].request.req = WR_LINE then
    truth[entry.line] := miss[slot].request.data;
  end;
  cancel_corrections(w, entry.line);
  mesh_answer(miss[slot].request.id, miss[slot].request.req != WR_LINE, data[w]);
  lru := 1 - w;
  drop_miss(slot);
  cycle_events := true;
end;

procedure finish_correction(index : OpIndex);
begin
  if !stage[index].cancelled then
    data[stage[index].way][stage[index].beat] := stage[index].request.data;
    flip[stage[index].way][stage[index].beat] := false;
  end;
end;

procedure start_stage(index : OpIndex; kind : Kind);
begin
  undefine stage[index];
  stage[index].valid := true;
  stage[index].kind := kind;
  stage[index].age := 1;
  stage[index].row := tags;
  stage[index].lru := lru;
  stage[index].gained := false;
  stage[index].cancelled := false;
end;

-- One core cycle

ruleset take_correction : boolean do
  rule "clock"
    take_correction -> correction.valid
  ==>
  var blocked : boolean;
  var filling : boolean;
  var index : OpIndex;
  var position : MeshCount;
  begin
    blocked := miss_count() > 0;
    cycle_events := false;

    -- age the stages
    for i : OpIndex do
      if stage[i].valid then
        if stage[i].age = LAST_AGE then
          drop_stage(i);
        else
          stage[i].age := stage[i].age + 1;
        end;
      end;
    end;

    -- data slots and tag writes, then compares
    for i : OpIndex do
      if stage[i].valid & stage[i].age = 4 then
        switch stage[i].kind
        case LOOKUP:  finish_lookup(i);
        case FILL:    finish_fill(i);
        case CORRECT: finish_correction(i);
        end;
      end;
    end;
    for i : OpIndex do
      if stage[i].valid & stage[i].age = 3 & stage[i].kind = LOOKUP then
        compare(i);
      end;
    end;

    -- fill requests behind the victim buffer
    for m : MissIndex do
      if miss[m].valid & miss[m].phase = MISS_VICTIM & miss[m].request.req != WR_LINE then
        if VICTIM_ORDER = 0 | !victim_holds(miss[m].request.line) then
          miss[m].fill := memory[miss[m].request.line];
          miss[m].phase := MISS_FILL;
        end;
      end;
    end;

    if cycle_events & SAME_CYCLE = 0 then
      for i : OpIndex do
        if stage[i].valid & stage[i].kind = LOOKUP then
          stage[i].gained := true;
        end;
      end;
    end;

    -- arbitration: buffered fill, then correction, then the port
    if !pipeline_busy_even() & !(stage[0].valid & stage[1].valid) then
      index := free_stage();
      filling := false;
      for i : OpIndex do
        if stage[i].valid & stage[i].kind = FILL then
          filling := true;
        end;
      end;
      if miss[0].valid & miss[0].phase = MISS_BUFFERED & !filling then
        start_stage(index, FILL);
        stage[index].miss := 0;
        cycle_events := true;
      elsif take_correction then
        start_stage(index, CORRECT);
        stage[index].way := correction.way;
        stage[index].beat := correction.beat;
        stage[index].request.line := correction.line;
        stage[index].request.data := correction.version;
        drop_correction();
      elsif port_count > 0 & !blocked then
        start_stage(index, LOOKUP);
        stage[index].request := port[0];
        for p : Position do
          if p + 1 < port_count then
            port[p] := port[p + 1];
          end;
        end;
        port_count := port_count - 1;
        undefine port[port_count];
      end;
    end;

    -- a miss or fill registered in this cycle marks every lookup in flight
    if cycle_events & SAME_CYCLE = 1 then
      for i : OpIndex do
        if stage[i].valid & stage[i].kind = LOOKUP then
          stage[i].gained := true;
        end;
      end;
    end;
  end;
end;

-- Environment

ruleset id : MeshId; req : Req; l : Line do
  rule "mesh offers request"
    !mesh_busy[id] & port_count < MESH_SLOTS & requests < REQUESTS
    & (req = WR_LINE -> writes < WRITES)
  ==>
  begin
    requests := requests + 1;
    mesh_busy[id] := true;
    mesh_order[mesh_count] := id;
    mesh_count := mesh_count + 1;
    port[port_count].req := req;
    port[port_count].line := l;
    port[port_count].id := id;
    if req = WR_LINE then
      writes := writes + 1;
      port[port_count].data := writes;
      mesh_last[l] := writes;
      undefine mesh_expect[id];
    else
      undefine port[port_count].data;
      mesh_expect[id] := mesh_last[l];
    end;
    port_count := port_count + 1;
  end;
end;

rule "fill beats arrive"
  miss[0].valid & miss[0].phase = MISS_FILL
==>
begin
  miss[0].phase := MISS_BUFFERED;
end;

rule "controller takes writeback"
  victim_count > 0
==>
begin
  memory[victim[0].line] := victim[0].data;
  for v : VictimIndex do
    if v + 1 < victim_count then
      victim[v] := victim[v + 1];
    end;
  end;
  victim_count := victim_count - 1;
  undefine victim[victim_count];
end;

ruleset w : Way; beat : Beat do
  rule "data word flips"
    flips < FLIPS & tags[w].state != ST_I & !flip[w][beat]
  ==>
  begin
    flip[w][beat] := true;
    flips := flips + 1;
  end;
end;

startstate "lines A (M) and B (E) cached"
begin
  tags[0].state := ST_M;
  tags[0].line := 0;
  tags[1].state := ST_E;
  tags[1].line := 1;
  for w : Way do
    for beat : Beat do
      flip[w][beat] := false;
    end;
  end;
  data[0][0] := 1;
  data[0][1] := 1;
  data[1][0] := 0;
  data[1][1] := 0;
  lru := 0;

  for i : OpIndex do
    undefine stage[i];
    stage[i].valid := false;
  end;
  undefine port;
  port_count := 0;
  for m : MissIndex do
    undefine miss[m];
    miss[m].valid := false;
  end;
  undefine victim;
  victim_count := 0;
  drop_correction();

  for l : Line do
    for beat : Beat do
      memory[l][beat] := 0;
    end;
    truth[l] := 0;
    mesh_last[l] := 0;
  end;
  truth[0] := 1;
  mesh_last[0] := 1;
  writes := 1;
  requests := 0;
  flips := 0;
  cycle_events := false;

  for id : MeshId do
    mesh_busy[id] := false;
    undefine mesh_expect[id];
  end;
  undefine mesh_order;
  mesh_count := 0;
end;

-- Properties

function latest_victim(l : Line; var value : LineData) : boolean;
var found : boolean;
begin
  found := false;
  for v : VictimIndex do
    if v < victim_count & victim[v].line = l then
      value := victim[v].data;
      found := true;
    end;
  end;
  return found;
end;

function line_intact(l : Line) : boolean;
var value : LineData;
begin
  for w : Way do
    if tags[w].state != ST_I & tags[w].line = l then
      return data[w][0] = truth[l] & data[w][1] = truth[l];
    end;
  end;
  if latest_victim(l, value) then
    return value[0] = truth[l] & value[1] = truth[l];
  end;
  return memory[l][0] = truth[l] & memory[l][1] = truth[l];
end;

invariant "one way per line"
  !(tags[0].state != ST_I & tags[1].state != ST_I & tags[0].line = tags[1].line);

invariant "clean line matches memory"
  forall w : Way do
    tags[w].state = ST_S | tags[w].state = ST_E
    -> data[w][0] = memory[tags[w].line][0] & data[w][1] = memory[tags[w].line][1]
  end;

invariant "line holds the last write"
  forall l : Line do line_intact(l) end;

invariant "missing line is not cached"
  miss[0].valid -> forall w : Way do !(tags[w].state != ST_I & tags[w].line = miss[0].request.line) end;

liveness "every request is answered"
  mesh_count = 0;
