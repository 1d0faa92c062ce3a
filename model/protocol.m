-- LLC bank line protocol

const
  WRITES      : 2;
  RESETS      : 2;
  FILL_ERRORS : 1;
  MESH_SLOTS  : 2;
  MC_SLOTS    : 4;

  -- Fill guard after a core reset. The bank uses GUARD_SYNC. GUARD_EPOCH is
  -- an epoch bit in the fill ID, GUARD_NONE is a fill channel without an ID.
  GUARD_NONE  : 0;
  GUARD_EPOCH : 1;
  GUARD_SYNC  : 2;
  FILL_GUARD  : GUARD_SYNC;

  -- Ordering rules, 1 when the rule is in force
  VICTIM_ORDER        : 1;
  FLUSH_WAITS_VICTIM  : 1;
  SYNC_AFTER_FINISH   : 1;
  MC_HOLDS_PARTIAL_WB : 0;
  MIGRATION_HOLDS_SET : 1;
  FMAP_WAITS_MISS     : 1;
  MESH_DROPS_WRITE    : 1;

  SYNC_ID : 4;

type
  Version   : 0..WRITES;
  Op        : enum { RD_SHARED, RD_UNIQUE, WR_LINE, FLUSH };
  Mesi      : enum { ST_I, ST_S, ST_E, ST_M };
  MeshId    : scalarset(MESH_SLOTS);
  Position  : 0..MESH_SLOTS-1;
  MeshCount : 0..MESH_SLOTS;
  FillId    : 0..SYNC_ID;
  Epoch     : 0..1;
  McIndex   : 0..MC_SLOTS-1;
  McCount   : 0..MC_SLOTS;
  Beat      : 0..1;

  Value : record
    version : Version;
    poison  : boolean;
  end;

  Copy : record
    valid : boolean;
    state : Mesi;
    value : Value;
  end;

  RspBeat : record
    id    : MeshId;
    last  : boolean;
    err   : boolean;
    value : Value;
  end;

  MissPhase : enum { MISS_IDLE, MISS_VICTIM, MISS_REQUEST, MISS_FILL, MISS_BEAT0 };
  MigPhase  : enum { MIG_IDLE, MIG_HELD, MIG_COPIED, MIG_CAM };

var
  -- mesh stop
  mesh_busy    : array [MeshId] of boolean;
  mesh_op      : array [MeshId] of Op;
  mesh_expect  : array [MeshId] of Version;
  mesh_checked : array [MeshId] of boolean;
  mesh_beats   : array [MeshId] of Beat;
  mesh_order   : array [Position] of MeshId;
  mesh_count   : MeshCount;
  mesh_known   : boolean;
  mesh_value   : Version;
  writes       : 0..WRITES;

  req : record
    valid : boolean;
    op    : Op;
    id    : MeshId;
    beat  : Beat;
    data  : Version;
  end;

  -- bank
  way          : Copy;
  spare        : Copy;
  spare_usable : boolean;
  mig          : MigPhase;
  mig_copy     : Copy;

  victim : record
    valid : boolean;
    value : Value;
    sent  : Beat;
  end;

  wb_finish : boolean;

  cur : record
    valid      : boolean;
    op         : Op;
    id         : MeshId;
    beats      : Beat;
    data       : Version;
    flush_wait : boolean;
  end;

  miss : record
    phase       : MissPhase;
    op          : Op;
    id          : MeshId;
    beat0       : Value;
    way_retired : boolean;
  end;

  fill_req : record
    valid : boolean;
    id    : FillId;
    epoch : Epoch;
  end;

  sync_owed : boolean;
  sync_wait : boolean;
  epoch     : Epoch;
  init      : boolean;
  resets    : 0..RESETS;

  rsp       : array [0..1] of RspBeat;
  rsp_count : 0..2;
  rsp_open  : boolean;

  -- memory controller
  mc_queue : array [McIndex] of record
    id    : FillId;
    epoch : Epoch;
    value : Value;
  end;
  mc_count      : McCount;
  mc_open       : boolean;
  mc_open_index : McIndex;

  fill : record
    valid : boolean;
    id    : FillId;
    epoch : Epoch;
    last  : boolean;
    value : Value;
  end;

  memory      : Value;
  mc_partial  : record
    valid : boolean;
    value : Value;
  end;
  fill_errors : 0..FILL_ERRORS;

  -- value the line must read as
  truth : Value;

-- Helpers

function same_value(a : Value; b : Value) : boolean;
begin
  return a.poison = b.poison & (a.poison | a.version = b.version);
end;

procedure drop_copy(var c : Copy);
begin
  c.valid := false;
  undefine c.state;
  undefine c.value;
end;

procedure drop_victim();
begin
  victim.valid := false;
  undefine victim.value;
  undefine victim.sent;
end;

procedure drop_cur();
begin
  cur.valid := false;
  undefine cur.op;
  undefine cur.id;
  undefine cur.beats;
  undefine cur.data;
  undefine cur.flush_wait;
end;

procedure drop_miss();
begin
  miss.phase := MISS_IDLE;
  undefine miss.op;
  undefine miss.id;
  undefine miss.beat0;
  undefine miss.way_retired;
end;

procedure drop_fill_req();
begin
  fill_req.valid := false;
  undefine fill_req.id;
  undefine fill_req.epoch;
end;

procedure drop_fill();
begin
  fill.valid := false;
  undefine fill.id;
  undefine fill.epoch;
  undefine fill.last;
  undefine fill.value;
end;

procedure drop_req();
begin
  req.valid := false;
  undefine req.op;
  undefine req.id;
  undefine req.beat;
  undefine req.data;
end;

procedure drop_partial();
begin
  mc_partial.valid := false;
  undefine mc_partial.value;
end;

procedure mesh_forget(id : MeshId);
var position : MeshCount;
begin
  position := 0;
  while mesh_order[position] != id do
    position := position + 1;
  end;
  while position + 1 < mesh_count do
    mesh_order[position] := mesh_order[position + 1];
    position := position + 1;
  end;
  mesh_count := mesh_count - 1;
  undefine mesh_order[mesh_count];
  mesh_busy[id] := false;
  undefine mesh_op[id];
  undefine mesh_expect[id];
  undefine mesh_checked[id];
  undefine mesh_beats[id];
end;

procedure mc_remove(index : McIndex);
var position : McCount;
begin
  position := index;
  while position + 1 < mc_count do
    mc_queue[position] := mc_queue[position + 1];
    position := position + 1;
  end;
  mc_count := mc_count - 1;
  undefine mc_queue[mc_count];
end;

-- Check a read beat against the line before it leaves the bank
procedure send_read(id : MeshId; value : Value);
begin
  if !value.poison then
    assert same_value(value, truth) "read returns a value the line does not hold";
  end;
  rsp[0].id := id;
  rsp[0].last := false;
  rsp[0].err := value.poison;
  rsp[0].value := value;
  rsp[1] := rsp[0];
  rsp[1].last := true;
  rsp_count := 2;
end;

procedure send_single(id : MeshId);
begin
  rsp[0].id := id;
  rsp[0].last := true;
  rsp[0].err := false;
  undefine rsp[0].value;
  rsp_count := 1;
end;

function hit() : boolean;
begin
  return way.valid | spare.valid;
end;

function set_held() : boolean;
begin
  return miss.phase != MISS_IDLE | cur.valid | (MIGRATION_HOLDS_SET = 1 & mig != MIG_IDLE);
end;

-- Mesh stop

ruleset id : MeshId; op : Op do
  rule "mesh offers request"
    !req.valid & !mesh_busy[id] & (op != WR_LINE | writes < WRITES)
  ==>
  begin
    mesh_busy[id] := true;
    mesh_op[id] := op;
    mesh_beats[id] := 0;
    mesh_order[mesh_count] := id;
    mesh_count := mesh_count + 1;
    mesh_checked[id] := mesh_known;
    if mesh_known then
      mesh_expect[id] := mesh_value;
    else
      undefine mesh_expect[id];
    end;
    req.valid := true;
    req.op := op;
    req.id := id;
    req.beat := 0;
    if op = WR_LINE then
      writes := writes + 1;
      req.data := writes;
      mesh_known := true;
      mesh_value := writes;
    else
      undefine req.data;
    end;
  end;
end;

rule "mesh takes response beat"
  rsp_count > 0
==>
var beat : RspBeat;
begin
  beat := rsp[0];
  rsp[0] := rsp[1];
  undefine rsp[1];
  rsp_count := rsp_count - 1;
  rsp_open := !beat.last;

  assert mesh_count > 0 & mesh_order[0] = beat.id "response out of request order";
  if mesh_op[beat.id] = RD_SHARED | mesh_op[beat.id] = RD_UNIQUE then
    assert beat.last = (mesh_beats[beat.id] = 1) "read response has the wrong beat count";
    if !beat.err & mesh_checked[beat.id] then
      assert beat.value.version = mesh_expect[beat.id] "read does not return the last write";
    end;
    if beat.last then
      mesh_forget(beat.id);
    else
      mesh_beats[beat.id] := 1;
    end;
  else
    assert beat.last "write or flush response has two beats";
    mesh_forget(beat.id);
  end;
end;

-- Request port

rule "bank takes request beat"
  req.valid & !init & (cur.valid -> (cur.op = WR_LINE & cur.beats = 0)) & (!cur.valid -> !set_held())
==>
begin
  if !cur.valid then
    assert req.beat = 0 "second write-line beat taken as a new request";
    cur.valid := true;
    cur.op := req.op;
    cur.id := req.id;
    cur.beats := 0;
    cur.flush_wait := false;
    if req.op = WR_LINE then
      cur.data := req.data;
    else
      undefine cur.data;
    end;
  else
    assert req.beat = 1 & req.id = cur.id & req.op = WR_LINE "write-line beats split";
    cur.beats := 1;
  end;

  if req.op = WR_LINE & req.beat = 0 then
    req.beat := 1;
  else
    drop_req();
  end;
end;

rule "bank serves request"
  cur.valid & !cur.flush_wait & (cur.op = WR_LINE -> cur.beats = 1) & rsp_count = 0
  & (cur.op = FLUSH & way.valid & way.state = ST_M -> !victim.valid)
  & (cur.op = FLUSH & spare.valid & spare.state = ST_M -> !victim.valid)
==>
var value : Value;
var dirty : boolean;
begin
  switch cur.op
  case RD_SHARED, RD_UNIQUE:
    if way.valid then
      send_read(cur.id, way.value);
      if cur.op = RD_UNIQUE & way.state = ST_S then
        way.state := ST_E;
      end;
      drop_cur();
    elsif spare.valid then
      send_read(cur.id, spare.value);
      if cur.op = RD_UNIQUE & spare.state = ST_S then
        spare.state := ST_E;
      end;
      drop_cur();
    else
      miss.op := cur.op;
      miss.id := cur.id;
      miss.way_retired := false;
      undefine miss.beat0;
      if VICTIM_ORDER = 1 & victim.valid then
        miss.phase := MISS_VICTIM;
      else
        miss.phase := MISS_REQUEST;
      end;
      drop_cur();
    end;

  case WR_LINE:
    value.version := cur.data;
    value.poison := false;
    if way.valid then
      way.state := ST_M;
      way.value := value;
    elsif spare.valid then
      spare.state := ST_M;
      spare.value := value;
    else
      way.valid := true;
      way.state := ST_M;
      way.value := value;
    end;
    truth := value;
    send_single(cur.id);
    drop_cur();

  case FLUSH:
    dirty := false;
    if way.valid then
      if way.state = ST_M then
        victim.valid := true;
        victim.value := way.value;
        victim.sent := 0;
        dirty := true;
      end;
      drop_copy(way);
    elsif spare.valid then
      if spare.state = ST_M then
        victim.valid := true;
        victim.value := spare.value;
        victim.sent := 0;
        dirty := true;
      end;
      drop_copy(spare);
    end;
    if dirty | FLUSH_WAITS_VICTIM = 1 & (victim.valid | wb_finish) then
      cur.flush_wait := true;
    else
      assert same_value(memory, truth) "flush answered before memory holds the line";
      send_single(cur.id);
      drop_cur();
    end;
  end;
end;

rule "bank answers flush"
  cur.valid & cur.flush_wait & !victim.valid & !wb_finish & rsp_count = 0
==>
begin
  assert same_value(memory, truth) "flush answered before memory holds the line";
  send_single(cur.id);
  drop_cur();
end;

-- Misses and fills

rule "miss waits for victim writeback"
  miss.phase = MISS_VICTIM & !victim.valid
==>
begin
  miss.phase := MISS_REQUEST;
end;

rule "bank sends synchronization request"
  sync_owed & !fill_req.valid & (SYNC_AFTER_FINISH = 1 -> !wb_finish)
==>
begin
  fill_req.valid := true;
  fill_req.id := SYNC_ID;
  fill_req.epoch := epoch;
  sync_owed := false;
end;

rule "bank sends fill request"
  miss.phase = MISS_REQUEST & !fill_req.valid & !sync_owed & !sync_wait
==>
begin
  fill_req.valid := true;
  fill_req.id := 0;
  fill_req.epoch := epoch;
  miss.phase := MISS_FILL;
end;

function fill_matches() : boolean;
begin
  if miss.phase != MISS_FILL & miss.phase != MISS_BEAT0 then
    return false;
  end;
  if FILL_GUARD = GUARD_SYNC & sync_wait then
    return false;
  end;
  if FILL_GUARD = GUARD_NONE then
    return true;
  end;
  if fill.id != 0 then
    return false;
  end;
  if FILL_GUARD = GUARD_EPOCH then
    return fill.epoch = epoch;
  end;
  return true;
end;

rule "bank takes fill beat"
  fill.valid & !(fill_matches() & miss.phase = MISS_BEAT0 & rsp_count > 0)
==>
var value : Value;
begin
  if FILL_GUARD = GUARD_SYNC & sync_wait & fill.id = SYNC_ID then
    sync_wait := false;
  elsif fill_matches() then
    if miss.phase = MISS_FILL then
      assert !fill.last "fill starts with its last beat";
      miss.beat0 := fill.value;
      miss.phase := MISS_BEAT0;
    else
      assert fill.last "fill has a third beat";
      assert miss.beat0.version = fill.value.version "fill beats come from two fills";
      assert !miss.way_retired "fill written into a retired way";
      value.version := fill.value.version;
      value.poison := miss.beat0.poison | fill.value.poison;
      way.valid := true;
      if miss.op = RD_SHARED then
        way.state := ST_S;
      else
        way.state := ST_E;
      end;
      way.value := value;
      send_read(miss.id, value);
      drop_miss();
    end;
  end;
  drop_fill();
end;

-- Evictions, migration and fault-map commands

rule "other line evicts the line"
  way.valid & !set_held() & mig = MIG_IDLE & !init & (way.state = ST_M -> !victim.valid)
==>
begin
  if way.state = ST_M then
    victim.valid := true;
    victim.value := way.value;
    victim.sent := 0;
  end;
  drop_copy(way);
end;

rule "scrubber migrates line to spare"
  way.valid & !way.value.poison & spare_usable & !set_held() & mig = MIG_IDLE & !init
==>
begin
  mig := MIG_HELD;
end;

rule "migration copies beats"
  mig = MIG_HELD
==>
begin
  mig_copy := way;
  mig := MIG_COPIED;
end;

rule "migration writes CAM entry"
  mig = MIG_COPIED
==>
begin
  spare := mig_copy;
  drop_copy(mig_copy);
  mig := MIG_CAM;
end;

rule "migration retires way"
  mig = MIG_CAM
==>
begin
  drop_copy(way);
  spare_usable := false;
  mig := MIG_IDLE;
end;

rule "scrubber retires line without spare"
  way.valid & !way.value.poison & !spare_usable & !set_held() & mig = MIG_IDLE & !init
  & (way.state = ST_M -> !victim.valid)
==>
begin
  if way.state = ST_M then
    victim.valid := true;
    victim.value := way.value;
    victim.sent := 0;
  end;
  drop_copy(way);
end;

rule "fault map retires way of the line"
  !cur.valid & mig = MIG_IDLE & !init
  & (FMAP_WAITS_MISS = 1 -> miss.phase = MISS_IDLE)
  & (way.valid & way.state = ST_M -> !victim.valid)
  & (way.valid | miss.phase != MISS_IDLE)
==>
begin
  if way.valid then
    if way.state = ST_M then
      victim.valid := true;
      victim.value := way.value;
      victim.sent := 0;
    end;
    drop_copy(way);
  else
    miss.way_retired := true;
  end;
end;

rule "fault map marks spare bad"
  (spare_usable | spare.valid) & !set_held() & mig = MIG_IDLE & !init
  & (spare.valid & spare.state = ST_M -> !victim.valid)
==>
begin
  if spare.valid then
    if spare.state = ST_M then
      victim.valid := true;
      victim.value := spare.value;
      victim.sent := 0;
    end;
    drop_copy(spare);
  end;
  spare_usable := false;
end;

rule "fault map marks spare good"
  !spare_usable & !spare.valid & mig = MIG_IDLE & !init
==>
begin
  spare_usable := true;
end;

-- Writeback channel

rule "controller takes writeback beat"
  wb_finish | victim.valid
==>
begin
  if wb_finish then
    assert mc_partial.valid "writeback finishing beat without a first beat";
    memory.version := mc_partial.value.version;
    memory.poison := true;
    drop_partial();
    wb_finish := false;
  elsif victim.sent = 0 then
    mc_partial.valid := true;
    mc_partial.value := victim.value;
    victim.sent := 1;
  else
    memory := victim.value;
    drop_partial();
    drop_victim();
  end;
end;

-- Memory controller

rule "controller takes fill request"
  fill_req.valid & mc_count < MC_SLOTS & (MC_HOLDS_PARTIAL_WB = 1 -> !mc_partial.valid)
==>
begin
  mc_queue[mc_count].id := fill_req.id;
  mc_queue[mc_count].epoch := fill_req.epoch;
  if fill_req.id = SYNC_ID then
    undefine mc_queue[mc_count].value;
  else
    mc_queue[mc_count].value := memory;
  end;
  mc_count := mc_count + 1;
  drop_fill_req();
end;

ruleset index : McIndex; fault : boolean do
  rule "controller sends fill beat 0"
    !fill.valid & !mc_open & index < mc_count & (fault -> fill_errors < FILL_ERRORS)
    & mc_queue[index].id != SYNC_ID
  ==>
  begin
    fill.valid := true;
    fill.id := mc_queue[index].id;
    fill.epoch := mc_queue[index].epoch;
    fill.last := false;
    fill.value := mc_queue[index].value;
    if fault then
      fill.value.poison := true;
      fill_errors := fill_errors + 1;
    end;
    mc_open := true;
    mc_open_index := index;
  end;
end;

ruleset fault : boolean do
  rule "controller sends fill beat 1"
    !fill.valid & mc_open & (fault -> fill_errors < FILL_ERRORS)
  ==>
  begin
    fill.valid := true;
    fill.id := mc_queue[mc_open_index].id;
    fill.epoch := mc_queue[mc_open_index].epoch;
    fill.last := true;
    fill.value := mc_queue[mc_open_index].value;
    if fault then
      fill.value.poison := true;
      fill_errors := fill_errors + 1;
    end;
    mc_remove(mc_open_index);
    mc_open := false;
    undefine mc_open_index;
  end;
end;

rule "controller answers synchronization"
  !fill.valid & !mc_open & mc_count > 0 & mc_queue[0].id = SYNC_ID
==>
begin
  fill.valid := true;
  fill.id := SYNC_ID;
  fill.epoch := mc_queue[0].epoch;
  fill.last := true;
  undefine fill.value;
  mc_remove(0);
end;

-- Core reset

rule "core reset"
  resets < RESETS
==>
var keep : boolean;
var open_id : MeshId;
begin
  resets := resets + 1;

  -- Finish a writeback that sent its first beat
  if victim.valid then
    if victim.sent = 1 then
      wb_finish := true;
    end;
    drop_victim();
  end;
  if wb_finish then
    truth.version := memory.version;
    truth.poison := true;
  else
    truth := memory;
  end;

  -- Finish a response that sent its first beat
  keep := rsp_open;
  if keep then
    open_id := rsp[0].id;
    rsp[0].err := true;
    undefine rsp[0].value;
    rsp_count := 1;
  else
    undefine rsp[0];
    rsp_count := 0;
  end;
  undefine rsp[1];

  -- Drop requests the bank had taken
  for id : MeshId do
    if mesh_busy[id] then
      if keep & id = open_id then
        mesh_checked[id] := false;
      elsif req.valid & req.id = id & req.beat = 0 then
        mesh_checked[id] := false;
      elsif req.valid & req.id = id & MESH_DROPS_WRITE = 0 then
        mesh_checked[id] := false;
      else
        if req.valid & req.id = id then
          drop_req();
        end;
        mesh_forget(id);
      end;
    end;
  end;
  mesh_known := false;
  undefine mesh_value;

  drop_copy(way);
  drop_copy(spare);
  drop_copy(mig_copy);
  spare_usable := true;
  mig := MIG_IDLE;
  drop_cur();
  drop_miss();
  drop_fill_req();
  epoch := 1 - epoch;
  sync_owed := FILL_GUARD = GUARD_SYNC;
  sync_wait := FILL_GUARD = GUARD_SYNC;
  init := true;
end;

rule "tag arrays cleared"
  init
==>
begin
  init := false;
end;

-- Initial state

startstate "power-up"
begin
  for id : MeshId do
    mesh_busy[id] := false;
    undefine mesh_op[id];
    undefine mesh_expect[id];
    undefine mesh_checked[id];
    undefine mesh_beats[id];
  end;
  undefine mesh_order;
  mesh_count := 0;
  mesh_known := true;
  mesh_value := 0;
  writes := 0;
  drop_req();

  drop_copy(way);
  drop_copy(spare);
  drop_copy(mig_copy);
  spare_usable := true;
  mig := MIG_IDLE;
  drop_victim();
  wb_finish := false;
  drop_cur();
  drop_miss();
  drop_fill_req();
  sync_owed := false;
  sync_wait := false;
  epoch := 0;
  init := false;
  resets := 0;
  undefine rsp;
  rsp_count := 0;
  rsp_open := false;

  undefine mc_queue;
  mc_count := 0;
  mc_open := false;
  undefine mc_open_index;
  drop_fill();
  memory.version := 0;
  memory.poison := false;
  drop_partial();
  fill_errors := 0;
  truth := memory;
end;

-- Properties

invariant "one copy of the line"
  !(way.valid & spare.valid) | mig = MIG_CAM;

invariant "clean copy matches memory"
  (way.valid & way.state != ST_M & !way.value.poison -> same_value(way.value, memory))
  & (spare.valid & spare.state != ST_M & !spare.value.poison -> same_value(spare.value, memory));

invariant "line holds the last value"
  mig = MIG_CAM
  | (way.valid -> (way.value.poison | same_value(way.value, truth)))
  & (spare.valid -> (spare.value.poison | same_value(spare.value, truth)))
  & (!way.valid & !spare.valid & victim.valid -> same_value(victim.value, truth))
  & (!way.valid & !spare.valid & !victim.valid & !wb_finish & !mc_partial.valid
     -> same_value(memory, truth));

liveness "every request is answered"
  mesh_count = 0;

liveness "bank drains"
  miss.phase = MISS_IDLE & !victim.valid & !wb_finish & !sync_wait & !fill_req.valid & mc_count = 0;
