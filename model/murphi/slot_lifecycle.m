-- Ray-slot lifecycle of Rognac-RTU: the messages between the top and the tiles

-- Full size. make model runs cut-down sizes that finish within five minutes.
const
  TILES : 2;
  SLOTS : 2;
  RAYS : 2;
  STACK : 2;
  CANDS : 1;
  CREDITS : 2;
  CAND_CREDITS : 2;
  NODE_FIFO : 2 * TILES * SLOTS;
  TRI_FIFO : 2;
  PIPE : 3;
  GENS : 8;
  DONATE : true;
  EXPORTS : 1;
  EXPORT_MIN : 2;
  DRAIN : true;

type
  TileId : 0 .. TILES - 1;
  SlotId : 0 .. SLOTS - 1;
  RayId : scalarset(RAYS);

  -- install count of a slot; the design compares it modulo 4 (the 2-bit
  -- epoch), the checks compare all three bits
  Gen : 0 .. GENS - 1;

  TableState : enum { T_FREE, T_RESERVED, T_LIVE };
  TileState : enum { S_FREE, S_HALF, S_LIVE };
  NodeState : enum { N_FETCH, N_WAIT, N_HAVE, N_NONE };
  RayState : enum { R_IDLE, R_WAITING, R_FLIGHT, R_DONE };
  PipeKind : enum { P_INST0, P_INST1, P_KILL };
  MsgKind : enum { M_COMPLETE, M_EXPORT, M_DECLINE };
  BusState : enum { B_IDLE, B_BEAT0, B_BEAT1 };
  DonateState : enum { D_IDLE, D_ASKED };

  TableEntry : record
    state : TableState;
    ray : RayId;
    gen : Gen;
  end;

  Slot : record
    state : TileState;
    ray : RayId;
    current : boolean;
    gen : Gen;
    killed : boolean;
    stack : 0 .. STACK;
    node : NodeState;
    cands : 0 .. CANDS;
  end;

  PipeEntry : record
    kind : PipeKind;
    slot : SlotId;
    ray : RayId;
    current : boolean;
    gen : Gen;
  end;

  Candidate : record
    slot : SlotId;
    gen : Gen;
    ray : RayId;
    current : boolean;
  end;

  Message : record
    kind : MsgKind;
    slot : SlotId;
    gen : Gen;
    ray : RayId;
    current : boolean;
    cancelled : boolean;
  end;

  NodeEntry : record
    tile : TileId;
    slot : SlotId;
    gen : Gen;
    cancelled : boolean;
  end;

  TriEntry : record
    tile : TileId;
    slot : SlotId;
    gen : Gen;
    ray : RayId;
    current : boolean;
    cancelled : boolean;
  end;

var
  -- tiles
  slots : array [TileId] of array [SlotId] of Slot;
  export_asked : array [TileId] of boolean;

  -- install and kill pipeline, one queue per tile
  pipe : array [TileId] of array [0 .. PIPE - 1] of PipeEntry;
  pipe_count : array [TileId] of 0 .. PIPE;

  -- tile channels as held at the top
  cand_queue : array [TileId] of array [0 .. CAND_CREDITS - 1] of Candidate;
  cand_queue_count : array [TileId] of 0 .. CAND_CREDITS;
  msg_queue : array [TileId] of array [0 .. CREDITS - 1] of Message;
  msg_queue_count : array [TileId] of 0 .. CREDITS;

  -- top
  table : array [TileId] of array [SlotId] of TableEntry;
  terminated : array [RayId] of boolean;
  bus_state : BusState;
  bus_tile : TileId;
  bus_entry : PipeEntry;
  bus_donated : boolean;
  donate_state : DonateState;
  donate_tile : TileId;
  donate_slot : SlotId;

  -- node-cache port: return FIFO and cache
  node_fifo : array [0 .. NODE_FIFO - 1] of NodeEntry;
  node_fifo_count : 0 .. NODE_FIFO;

  -- triangle port: return FIFO, port register, intersection partition
  tri_fifo : array [0 .. TRI_FIFO - 1] of TriEntry;
  tri_fifo_count : 0 .. TRI_FIFO;
  tri_port_held : boolean;
  partition_count : 0 .. TRI_FIFO;

  -- outside and checker state
  input_valid : boolean;
  input_ray : RayId;
  ray_state : array [RayId] of RayState;
  ray_hit : array [RayId] of boolean;
  ray_occluded : array [RayId] of boolean;
  ray_exports : array [RayId] of 0 .. EXPORTS;

-- queues and tables

function same_epoch(a : Gen; b : Gen) : boolean;
begin
  return a % 4 = b % 4;
end;

function next_gen(g : Gen) : Gen;
begin
  return (g + 1) % GENS;
end;

procedure clear_slot(var s : Slot);
begin
  s.state := S_FREE;
  undefine s.ray;
  undefine s.current;
  undefine s.gen;
  undefine s.killed;
  undefine s.stack;
  undefine s.node;
  undefine s.cands;
end;

procedure pipe_push(t : TileId; e : PipeEntry);
begin
  assert pipe_count[t] < PIPE "install and kill pipeline overflow";
  pipe[t][pipe_count[t]] := e;
  pipe_count[t] := pipe_count[t] + 1;
end;

procedure pipe_pop(t : TileId);
begin
  for i := 0 to PIPE - 1 do
    if i + 1 < PIPE then
      pipe[t][i] := pipe[t][i + 1];
    end;
  end;
  undefine pipe[t][PIPE - 1];
  pipe_count[t] := pipe_count[t] - 1;
end;

procedure msg_push(t : TileId; m : Message);
begin
  msg_queue[t][msg_queue_count[t]] := m;
  msg_queue_count[t] := msg_queue_count[t] + 1;
end;

procedure msg_pop(t : TileId);
begin
  for i := 0 to CREDITS - 1 do
    if i + 1 < CREDITS then
      msg_queue[t][i] := msg_queue[t][i + 1];
    end;
  end;
  undefine msg_queue[t][CREDITS - 1];
  msg_queue_count[t] := msg_queue_count[t] - 1;
end;

procedure cand_queue_pop(t : TileId);
begin
  for i := 0 to CAND_CREDITS - 1 do
    if i + 1 < CAND_CREDITS then
      cand_queue[t][i] := cand_queue[t][i + 1];
    end;
  end;
  undefine cand_queue[t][CAND_CREDITS - 1];
  cand_queue_count[t] := cand_queue_count[t] - 1;
end;

procedure node_fifo_pop();
begin
  for i := 0 to NODE_FIFO - 1 do
    if i + 1 < NODE_FIFO then
      node_fifo[i] := node_fifo[i + 1];
    end;
  end;
  undefine node_fifo[NODE_FIFO - 1];
  node_fifo_count := node_fifo_count - 1;
end;

procedure tri_fifo_pop();
begin
  for i := 0 to TRI_FIFO - 1 do
    if i + 1 < TRI_FIFO then
      tri_fifo[i] := tri_fifo[i + 1];
    end;
  end;
  undefine tri_fifo[TRI_FIFO - 1];
  tri_fifo_count := tri_fifo_count - 1;
end;

function table_live(t : TileId; s : SlotId; g : Gen) : boolean;
begin
  return table[t][s].state = T_LIVE & same_epoch(table[t][s].gen, g);
end;

-- result queue push, with the result checks. The checker's current flag
-- marks work of the ray in flight and is cleared once its result is pushed.
procedure push_result(r : RayId; occluded : boolean);
begin
  assert ray_state[r] = R_FLIGHT "result pushed twice or for a ray not in flight";
  assert occluded = ray_hit[r] "result disagrees with the opaque hits of the ray";
  ray_state[r] := R_DONE;
  ray_occluded[r] := occluded;

  for t : TileId do
    for s : SlotId do
      if slots[t][s].state != S_FREE then
        if slots[t][s].ray = r then
          slots[t][s].current := false;
        end;
      end;
    end;
    for i := 0 to PIPE - 1 do
      if i < pipe_count[t] & pipe[t][i].kind = P_INST0 then
        if pipe[t][i].ray = r then
          pipe[t][i].current := false;
        end;
      end;
    end;
    for i := 0 to CAND_CREDITS - 1 do
      if i < cand_queue_count[t] then
        if cand_queue[t][i].ray = r then
          cand_queue[t][i].current := false;
        end;
      end;
    end;
    for i := 0 to CREDITS - 1 do
      if i < msg_queue_count[t] & msg_queue[t][i].kind = M_EXPORT then
        if msg_queue[t][i].ray = r then
          msg_queue[t][i].current := false;
        end;
      end;
    end;
  end;
  for i := 0 to TRI_FIFO - 1 do
    if i < tri_fifo_count then
      if tri_fifo[i].ray = r then
        tri_fifo[i].current := false;
      end;
    end;
  end;
  if bus_state != B_IDLE then
    if bus_entry.ray = r then
      bus_entry.current := false;
    end;
  end;
end;

-- cancel queued work of one slot at the top: tile queues by slot, return
-- FIFO entries in place
procedure cancel_slot(t : TileId; s : SlotId);
var
  kept : 0 .. CAND_CREDITS;
begin
  kept := 0;
  for i := 0 to CAND_CREDITS - 1 do
    if i < cand_queue_count[t] then
      if cand_queue[t][i].slot != s then
        cand_queue[t][kept] := cand_queue[t][i];
        kept := kept + 1;
      end;
    end;
  end;
  for i := 0 to CAND_CREDITS - 1 do
    if i >= kept then
      undefine cand_queue[t][i];
    end;
  end;
  cand_queue_count[t] := kept;

  -- completions and exports of the slot still waiting at the top, so that
  -- a late completion cannot free the slot after its epoch has wrapped
  for i := 0 to CREDITS - 1 do
    if i < msg_queue_count[t] & msg_queue[t][i].kind != M_DECLINE then
      if msg_queue[t][i].slot = s then
        msg_queue[t][i].cancelled := true;
      end;
    end;
  end;

  for i := 0 to NODE_FIFO - 1 do
    if i < node_fifo_count then
      if node_fifo[i].tile = t & node_fifo[i].slot = s then
        node_fifo[i].cancelled := true;
      end;
    end;
  end;
  for i := 0 to TRI_FIFO - 1 do
    if i < tri_fifo_count then
      if tri_fifo[i].tile = t & tri_fifo[i].slot = s then
        tri_fifo[i].cancelled := true;
      end;
    end;
  end;
end;

-- kill stage: free every slot of the ray, cancel its work, send the kill
procedure kill_ray(r : RayId);
var
  e : PipeEntry;
begin
  for t : TileId do
    for s : SlotId do
      if table[t][s].state = T_LIVE then
        if table[t][s].ray = r then
          table[t][s].state := T_FREE;
          undefine table[t][s].ray;
          cancel_slot(t, s);
        end;
      end;
    end;
  end;

  -- a donated install that has not sent beat 0 is dropped
  if bus_state = B_BEAT0 & bus_donated then
    if bus_entry.ray = r then
      bus_state := B_IDLE;
      undefine bus_tile;
      undefine bus_entry;
      undefine bus_donated;
    end;
  end;

  push_result(r, true);

  undefine e;
  e.kind := P_KILL;
  e.ray := r;
  for t : TileId do
    pipe_push(t, e);
  end;
end;

function free_slots() : 0 .. TILES * SLOTS;
var
  n : 0 .. TILES * SLOTS;
begin
  n := 0;
  for t : TileId do
    for s : SlotId do
      if table[t][s].state = T_FREE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function export_waiting() : boolean;
begin
  return exists t : TileId do
    msg_queue_count[t] > 0 & msg_queue[t][0].kind = M_EXPORT
  end;
end;

-- start

startstate
begin
  for t : TileId do
    for s : SlotId do
      clear_slot(slots[t][s]);
      table[t][s].state := T_FREE;
      undefine table[t][s].ray;
      table[t][s].gen := 0;
      slots[t][s].state := S_FREE;
    end;
    export_asked[t] := false;
    undefine pipe[t];
    pipe_count[t] := 0;
    undefine cand_queue[t];
    cand_queue_count[t] := 0;
    undefine msg_queue[t];
    msg_queue_count[t] := 0;
  end;
  for r : RayId do
    terminated[r] := true;
    ray_state[r] := R_IDLE;
    ray_hit[r] := false;
    undefine ray_occluded[r];
    ray_exports[r] := 0;
  end;
  bus_state := B_IDLE;
  undefine bus_tile;
  undefine bus_entry;
  undefine bus_donated;
  donate_state := D_IDLE;
  undefine donate_tile;
  undefine donate_slot;
  undefine node_fifo;
  node_fifo_count := 0;
  undefine tri_fifo;
  tri_fifo_count := 0;
  tri_port_held := false;
  partition_count := 0;
  input_valid := false;
  undefine input_ray;
end;

-- outside: rays in, results out

ruleset r : RayId do
  rule "present ray"
    !input_valid & ray_state[r] = R_IDLE
  ==>
  begin
    input_valid := true;
    input_ray := r;
    ray_state[r] := R_WAITING;
  end;

  rule "take result"
    ray_state[r] = R_DONE
  ==>
  begin
    ray_state[r] := R_IDLE;
    ray_hit[r] := false;
    undefine ray_occluded[r];
  end;
end;

-- dispatch: lowest free tile and slot (one group)

rule "accept ray"
  input_valid & bus_state = B_IDLE & free_slots() > 0 & !export_waiting()
==>
var
  done : boolean;
  r : RayId;
begin
  r := input_ray;
  done := false;
  for t : TileId do
    for s : SlotId do
      if !done & table[t][s].state = T_FREE then
        done := true;
        table[t][s].state := T_LIVE;
        table[t][s].ray := r;
        table[t][s].gen := next_gen(table[t][s].gen);
        bus_state := B_BEAT0;
        bus_tile := t;
        bus_donated := false;
        undefine bus_entry;
        bus_entry.slot := s;
        bus_entry.ray := r;
        bus_entry.gen := table[t][s].gen;
      end;
    end;
  end;
  terminated[r] := false;
  ray_hit[r] := false;
  ray_exports[r] := 0;
  ray_state[r] := R_FLIGHT;
  bus_entry.current := true;
  input_valid := false;
  undefine input_ray;
end;

-- install bus, two beats

-- The install and kill pipeline has a fixed latency of two cycles, so the
-- model lets the top run at most PIPE entries ahead of a tile.

rule "install beat 0"
  bus_state = B_BEAT0 & pipe_count[bus_tile] < PIPE
==>
var
  e : PipeEntry;
begin
  e := bus_entry;
  e.kind := P_INST0;
  pipe_push(bus_tile, e);
  bus_state := B_BEAT1;
end;

rule "install beat 1"
  bus_state = B_BEAT1 & pipe_count[bus_tile] < PIPE
==>
var
  e : PipeEntry;
begin
  undefine e;
  e.kind := P_INST1;
  e.slot := bus_entry.slot;
  pipe_push(bus_tile, e);
  bus_state := B_IDLE;
  undefine bus_tile;
  undefine bus_entry;
  undefine bus_donated;
end;

-- tiles

ruleset t : TileId do

  rule "tile takes install or kill"
    pipe_count[t] > 0
  ==>
  var
    e : PipeEntry;
  begin
    e := pipe[t][0];
    pipe_pop(t);
    switch e.kind
    case P_INST0:
      if slots[t][e.slot].state != S_FREE then
        error "install beat 0 into a slot that is not free";
      end;
      slots[t][e.slot].state := S_HALF;
      slots[t][e.slot].ray := e.ray;
      slots[t][e.slot].current := e.current;
      slots[t][e.slot].gen := e.gen;
      slots[t][e.slot].killed := false;
    case P_INST1:
      if slots[t][e.slot].state != S_HALF then
        error "install beat 1 without beat 0";
      end;
      if slots[t][e.slot].killed then
        clear_slot(slots[t][e.slot]);
      else
        slots[t][e.slot].state := S_LIVE;
        slots[t][e.slot].killed := false;
        slots[t][e.slot].stack := 0;
        slots[t][e.slot].node := N_FETCH;
        slots[t][e.slot].cands := 0;
        -- a donated subtree arrives with stack entries still to visit
        -- below its root, which the model folds into the root fetch
      end;
    case P_KILL:
      for s : SlotId do
        if slots[t][s].state = S_LIVE then
          if slots[t][s].ray = e.ray then
            clear_slot(slots[t][s]);
          end;
        elsif slots[t][s].state = S_HALF then
          if slots[t][s].ray = e.ray then
            slots[t][s].killed := true;
          end;
        end;
      end;
    endswitch;
  end;

  ruleset s : SlotId do

    -- node request: checked against the slot table on arrival and granted
    -- at once while the return FIFO has room
    rule "tile sends node request"
      slots[t][s].state = S_LIVE & slots[t][s].node = N_FETCH &
      node_fifo_count < NODE_FIFO
    ==>
    begin
      slots[t][s].node := N_WAIT;
      if table_live(t, s, slots[t][s].gen) then
        alias f : node_fifo[node_fifo_count] do
          f.tile := t;
          f.slot := s;
          f.gen := slots[t][s].gen;
          f.cancelled := false;
        end;
        node_fifo_count := node_fifo_count + 1;
      end;
    end;

    -- node processing: push a child or not, send a candidate or not, then
    -- descend or pop
    ruleset push : 0 .. 1; cand : 0 .. 1; descend : boolean do
      rule "tile visits node"
        slots[t][s].state = S_LIVE & slots[t][s].node = N_HAVE &
        slots[t][s].stack + push <= STACK &
        slots[t][s].cands + cand <= CANDS &
        cand_queue_count[t] + cand <= CAND_CREDITS
      ==>
      begin
        slots[t][s].stack := slots[t][s].stack + push;
        if cand = 1 then
          slots[t][s].cands := slots[t][s].cands + 1;
          if table_live(t, s, slots[t][s].gen) then
            alias c : cand_queue[t][cand_queue_count[t]] do
              c.slot := s;
              c.gen := slots[t][s].gen;
              c.ray := slots[t][s].ray;
              c.current := slots[t][s].current;
            end;
            cand_queue_count[t] := cand_queue_count[t] + 1;
          end;
        end;
        if descend then
          slots[t][s].node := N_FETCH;
        elsif slots[t][s].stack > 0 then
          slots[t][s].stack := slots[t][s].stack - 1;
          slots[t][s].node := N_FETCH;
        else
          slots[t][s].node := N_NONE;
        end;
      end;
    end;

    rule "tile completes slot"
      slots[t][s].state = S_LIVE & slots[t][s].node = N_NONE &
      slots[t][s].stack = 0 & slots[t][s].cands = 0 &
      msg_queue_count[t] < CREDITS
    ==>
    var
      m : Message;
    begin
      undefine m;
      m.kind := M_COMPLETE;
      m.cancelled := false;
      m.slot := s;
      m.gen := slots[t][s].gen;
      msg_push(t, m);
      clear_slot(slots[t][s]);
    end;

    -- the model bounds the exports of one ray to keep its size
    rule "tile exports"
      export_asked[t] & slots[t][s].state = S_LIVE & slots[t][s].stack >= EXPORT_MIN &
      msg_queue_count[t] < CREDITS & ray_exports[slots[t][s].ray] < EXPORTS
    ==>
    var
      m : Message;
    begin
      export_asked[t] := false;
      slots[t][s].stack := slots[t][s].stack - 1;
      m.kind := M_EXPORT;
      m.cancelled := false;
      m.slot := s;
      m.gen := slots[t][s].gen;
      m.ray := slots[t][s].ray;
      m.current := slots[t][s].current;
      msg_push(t, m);
      ray_exports[m.ray] := ray_exports[m.ray] + 1;
    end;
  end;

  rule "tile declines export"
    export_asked[t] & msg_queue_count[t] < CREDITS &
    !(exists s : SlotId do slots[t][s].state = S_LIVE & slots[t][s].stack >= EXPORT_MIN &
      ray_exports[slots[t][s].ray] < EXPORTS end)
  ==>
  var
    m : Message;
  begin
    export_asked[t] := false;
    undefine m;
    m.kind := M_DECLINE;
    m.cancelled := false;
    msg_push(t, m);
  end;

  -- top: messages from the tile, through the kill stage one per cycle
  rule "top takes tile message"
    msg_queue_count[t] > 0 &
    (msg_queue[t][0].kind != M_EXPORT | bus_state = B_IDLE)
  ==>
  var
    m : Message;
    others : boolean;
    was : boolean;
  begin
    m := msg_queue[t][0];
    msg_pop(t);
    switch m.kind
    case M_COMPLETE:
      if !m.cancelled & table_live(t, m.slot, m.gen) then
        assert table[t][m.slot].gen = m.gen "stale completion applied";
        alias r : table[t][m.slot].ray do
          others := exists u : TileId do exists v : SlotId do
            table[u][v].state = T_LIVE & table[u][v].ray = r &
            !(u = t & v = m.slot) end end;
          if !others then
            was := terminated[r];
            terminated[r] := true;
            if !was then
              push_result(r, false);
            end;
          end;
        end;
        table[t][m.slot].state := T_FREE;
        undefine table[t][m.slot].ray;
      end;
    case M_EXPORT:
      assert donate_state = D_ASKED "export without a request";
      if !m.cancelled & table_live(t, m.slot, m.gen) & !terminated[m.ray] then
        assert table[t][m.slot].gen = m.gen "stale export applied";
        alias d : table[donate_tile][donate_slot] do
          d.state := T_LIVE;
          d.ray := m.ray;
          d.gen := next_gen(d.gen);
          bus_state := B_BEAT0;
          bus_tile := donate_tile;
          bus_donated := true;
          bus_entry.slot := donate_slot;
          bus_entry.ray := m.ray;
          bus_entry.current := m.current;
          bus_entry.gen := d.gen;
          end;
      else
        table[donate_tile][donate_slot].state := T_FREE;
      end;
      donate_state := D_IDLE;
      undefine donate_tile;
      undefine donate_slot;
    case M_DECLINE:
      assert donate_state = D_ASKED "decline without a request";
      table[donate_tile][donate_slot].state := T_FREE;
      donate_state := D_IDLE;
      undefine donate_tile;
      undefine donate_slot;
    endswitch;
  end;

  -- donation: reserve a free slot and ask a tile that holds a live slot
  ruleset u : TileId; v : SlotId do
    rule "top asks for export"
      DONATE & !input_valid & donate_state = D_IDLE &
      table[u][v].state = T_FREE &
      (exists w : SlotId do table[t][w].state = T_LIVE end)
    ==>
    begin
      table[u][v].state := T_RESERVED;
      donate_state := D_ASKED;
      donate_tile := u;
      donate_slot := v;
      export_asked[t] := true;
    end;
  end;

  -- triangle arbiter: grant reserves a return FIFO entry
  rule "arbiter grants candidate"
    cand_queue_count[t] > 0 & !tri_port_held & tri_fifo_count < TRI_FIFO
  ==>
  begin
    alias f : tri_fifo[tri_fifo_count] do
      f.tile := t;
      f.slot := cand_queue[t][0].slot;
      f.gen := cand_queue[t][0].gen;
      f.ray := cand_queue[t][0].ray;
      f.current := cand_queue[t][0].current;
      f.cancelled := false;
    end;
    tri_fifo_count := tri_fifo_count + 1;
    tri_port_held := true;
    cand_queue_pop(t);
  end;
end;

-- cache, in order

rule "cache returns node"
  node_fifo_count > 0
==>
var
  f : NodeEntry;
begin
  f := node_fifo[0];
  node_fifo_pop();
  if !f.cancelled then
    alias s : slots[f.tile][f.slot] do
      if s.state = S_LIVE then
        if same_epoch(s.gen, f.gen) then
          assert s.gen = f.gen "stale node applied to a newer ray";
          if s.node != N_WAIT then
            error "node response without an outstanding request";
          end;
          s.node := N_HAVE;
        end;
      end;
    end;
  end;
end;

-- triangle port and intersection partition (the port may stall: its rules
-- need not fire)

rule "partition accepts candidate"
  tri_port_held
==>
begin
  tri_port_held := false;
  partition_count := partition_count + 1;
end;

ruleset opaque : boolean do
  rule "partition returns hit result"
    partition_count > 0 & forall t : TileId do pipe_count[t] < PIPE end
  ==>
  var
    f : TriEntry;
    was : boolean;
  begin
    f := tri_fifo[0];
    tri_fifo_pop();
    partition_count := partition_count - 1;

    -- checker: an opaque hit of the ray instance in flight must occlude it
    if opaque & f.current then
      assert ray_state[f.ray] = R_FLIGHT "opaque hit of a ray not in flight";
      ray_hit[f.ray] := true;
    end;

    if !f.cancelled & table_live(f.tile, f.slot, f.gen) then
      assert table[f.tile][f.slot].gen = f.gen "stale hit result applied";
      if opaque then
        was := terminated[f.ray];
        terminated[f.ray] := true;
        if !was then
          kill_ray(f.ray);
        end;
      else
        alias s : slots[f.tile][f.slot] do
          if s.state = S_LIVE then
            if same_epoch(s.gen, f.gen) then
              assert s.gen = f.gen "stale miss applied to a newer ray";
              if s.cands = 0 then
                error "miss without an outstanding candidate";
              end;
              s.cands := s.cands - 1;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ownership: a live tile slot is live in the table for the same ray unless
-- its kill is on the way, and a live table entry has its tile slot, its
-- install or its completion on the way

invariant "tile and table agree"
  forall t : TileId do forall s : SlotId do
    slots[t][s].state = S_LIVE ->
      ((table[t][s].state = T_LIVE & table[t][s].gen = slots[t][s].gen &
        table[t][s].ray = slots[t][s].ray) |
       exists i : 0 .. PIPE - 1 do
         i < pipe_count[t] & pipe[t][i].kind = P_KILL &
         pipe[t][i].ray = slots[t][s].ray end)
  end end;

invariant "table and tile agree"
  forall t : TileId do forall s : SlotId do
    table[t][s].state = T_LIVE ->
      ((slots[t][s].state = S_LIVE & slots[t][s].gen = table[t][s].gen) |
       (slots[t][s].state = S_HALF & slots[t][s].gen = table[t][s].gen) |
       (bus_state != B_IDLE & bus_tile = t & bus_entry.slot = s) |
       (exists i : 0 .. PIPE - 1 do
          i < pipe_count[t] & pipe[t][i].kind = P_INST0 &
          pipe[t][i].slot = s end) |
       (exists i : 0 .. CREDITS - 1 do
          i < msg_queue_count[t] & msg_queue[t][i].kind = M_COMPLETE &
          msg_queue[t][i].slot = s & msg_queue[t][i].gen = table[t][s].gen end))
  end end;

invariant "a finished ray holds no slot"
  forall t : TileId do forall s : SlotId do
    table[t][s].state = T_LIVE -> ray_state[table[t][s].ray] = R_FLIGHT
  end end;

invariant "return FIFOs within their size"
  node_fifo_count <= NODE_FIFO & tri_fifo_count <= TRI_FIFO;

-- every ray in flight can still get its result
liveness "unit can drain"
  !DRAIN | forall r : RayId do ray_state[r] != R_FLIGHT end;
