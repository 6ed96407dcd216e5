-- Rognac-RTU kill stage, cycle by cycle: triangle port registers, check
-- stage, kill stage and completions, with the slot table and the tiles

-- COMPARE, TEST_AND_SET and ARRIVAL_COMPARE switch rules off for the runs
-- that must fail, and DRAIN switches the drain check.
const
  SLOTS : 2;
  RAYS : 2;
  PORTS : 2;
  FIFO : 2;
  FIFO1 : 1;
  CANDS : 2;
  COMPARE : true;
  TEST_AND_SET : true;
  ARRIVAL_COMPARE : true;
  DRAIN : true;

type
  SlotId : 0 .. SLOTS - 1;
  RayId : 0 .. RAYS - 1;
  PortId : 0 .. PORTS - 1;
  Epoch : 0 .. 3;
  RayState : enum { R_IDLE, R_FLIGHT, R_DONE };
  Kind : enum { K_NONE, K_HIT, K_COMPLETE };

  Entry : record
    slot : SlotId;
    epoch : Epoch;
    ray : RayId;
    cancelled : boolean;
    current : boolean;
  end;

  TableEntry : record
    live : boolean;
    ray : RayId;
    epoch : Epoch;
  end;

  TileSlot : record
    live : boolean;
    ray : RayId;
    epoch : Epoch;
    cands : 0 .. CANDS;
  end;

  Install : record
    valid : boolean;
    slot : SlotId;
    ray : RayId;
    epoch : Epoch;
  end;

  -- one stage of the install and kill pipeline to the tiles
  Spine : record
    install : Install;
    kill : boolean;
    kill_ray : RayId;
  end;

  Completion : record
    valid : boolean;
    epoch : Epoch;
  end;

  Stage : record
    kind : Kind;
    slot : SlotId;
    epoch : Epoch;
    ray : RayId;
  end;

var
  table : array [SlotId] of TableEntry;
  terminated : array [RayId] of boolean;
  tiles : array [SlotId] of TileSlot;
  spine : array [0 .. 1] of Spine;

  fifo : array [PortId] of array [0 .. FIFO - 1] of Entry;
  fifo_count : array [PortId] of 0 .. FIFO;

  -- hit results: port register (cycle n+1), check stage (n+2)
  port_valid : array [PortId] of boolean;
  port_opaque : array [PortId] of boolean;
  check_valid : array [PortId] of boolean;
  check_opaque : array [PortId] of boolean;
  check_held : boolean;

  -- completions waiting for the kill stage, one for each slot
  completions : array [SlotId] of Completion;

  -- kill stage (n+3)
  kill : Stage;

  ray_state : array [RayId] of RayState;
  ray_hit : array [RayId] of boolean;
  ray_occluded : array [RayId] of boolean;

procedure push_result(r : RayId; occluded : boolean);
begin
  assert ray_state[r] = R_FLIGHT "result pushed twice or for a ray not in flight";
  assert occluded = ray_hit[r] "result disagrees with the opaque hits of the ray";
  ray_state[r] := R_DONE;
  ray_occluded[r] := occluded;
  for j : PortId do
    for i := 0 to FIFO - 1 do
      if i < fifo_count[j] then
        if fifo[j][i].ray = r then
          fifo[j][i].current := false;
        end;
      end;
    end;
  end;
end;

procedure fifo_pop(j : PortId);
begin
  for i := 0 to FIFO - 1 do
    if i + 1 < FIFO then
      fifo[j][i] := fifo[j][i + 1];
    end;
  end;
  undefine fifo[j][FIFO - 1];
  fifo_count[j] := fifo_count[j] - 1;
end;

-- tri1 gets a shorter return FIFO to keep the model small
function fifo_size(j : PortId) : 0 .. FIFO;
begin
  return j = 1 ? FIFO1 : FIFO;
end;

function table_live(s : SlotId; e : Epoch) : boolean;
begin
  return table[s].live & table[s].epoch = e;
end;

startstate
begin
  for s : SlotId do
    table[s].live := false;
    undefine table[s].ray;
    table[s].epoch := 0;
    tiles[s].live := false;
    undefine tiles[s].ray;
    undefine tiles[s].epoch;
    undefine tiles[s].cands;
    completions[s].valid := false;
    undefine completions[s].epoch;
  end;
  for i := 0 to 1 do
    spine[i].install.valid := false;
    undefine spine[i].install.slot;
    undefine spine[i].install.ray;
    undefine spine[i].install.epoch;
    spine[i].kill := false;
    undefine spine[i].kill_ray;
  end;
  for j : PortId do
    undefine fifo[j];
    fifo_count[j] := 0;
    port_valid[j] := false;
    undefine port_opaque[j];
    check_valid[j] := false;
    undefine check_opaque[j];
  end;
  check_held := false;
  kill.kind := K_NONE;
  undefine kill.slot;
  undefine kill.epoch;
  undefine kill.ray;
  for r : RayId do
    terminated[r] := true;
    ray_state[r] := R_IDLE;
    ray_hit[r] := false;
    undefine ray_occluded[r];
  end;
end;

-- One rule is one clock edge. The outside chooses, for this cycle: a hit
-- result on each port (none, miss or opaque), a candidate to send and a
-- slot that completes. The receiver takes every result in the cycle after
-- it is pushed, and the lowest idle ray ID is offered at once, so that IDs
-- and slots are reused as early as the design allows.

ruleset hit0 : 0 .. 2; hit1 : 0 .. 2; send : 0 .. SLOTS * PORTS;
        done : 0 .. SLOTS do
  rule "clock"
    -- hit results only for entries whose result is not yet in the port
    -- register or the check stage
    (hit0 = 0 | (fifo_count[0] > (port_valid[0] ? 1 : 0) + (check_valid[0] ? 1 : 0))) &
    (hit1 = 0 | (fifo_count[1] > (port_valid[1] ? 1 : 0) + (check_valid[1] ? 1 : 0))) &
    (send = 0 | (tiles[(send - 1) % SLOTS].live &
                 tiles[(send - 1) % SLOTS].cands < CANDS &
                 fifo_count[(send - 1) / SLOTS] < fifo_size((send - 1) / SLOTS))) &
    (done = 0 | (tiles[done - 1].live & tiles[done - 1].cands = 0 &
                 !completions[done - 1].valid))
  ==>
  var
    next_kill : Stage;
    killing : boolean;
    kill_ray : RayId;
    was : boolean;
    others : boolean;
    hit_ready : array [PortId] of boolean;
    stale : boolean;
    entry : Entry;
    needs_kill : array [PortId] of boolean;
    check_keep : array [PortId] of boolean;
    taken : boolean;
    arriving : Spine;
    freed : array [SlotId] of boolean;
    new_install : Install;
    cycle_kill : boolean;
    s : SlotId;
    j : PortId;
    dispatch : 0 .. RAYS;
    hit_choice : array [PortId] of 0 .. 2;
    hit_entry : array [PortId] of Entry;
    read_table : array [SlotId] of TableEntry;
    read_fifo : array [PortId] of array [0 .. FIFO - 1] of Entry;
  begin
    -- the check stage and the arbiters read the slot table and the return
    -- FIFOs as they stand at the start of the cycle, before this cycle's
    -- kill stage writes them
    read_table := table;
    read_fifo := fifo;

    -- a new hit result belongs to the first entry whose result is not yet
    -- in the port register or the check stage
    hit_choice[0] := hit0;
    hit_choice[1] := hit1;
    undefine hit_entry;
    for p : PortId do
      if hit_choice[p] > 0 then
        hit_entry[p] := fifo[p][(port_valid[p] ? 1 : 0) + (check_valid[p] ? 1 : 0)];
      end;
    end;

    -- results pushed in the last cycle are taken
    for r : RayId do
      if ray_state[r] = R_DONE then
        ray_state[r] := R_IDLE;
        ray_hit[r] := false;
        undefine ray_occluded[r];
      end;
    end;
    dispatch := 0;
    for r : RayId do
      if dispatch = 0 & ray_state[r] = R_IDLE then
        dispatch := r + 1;
      end;
    end;

    undefine next_kill;
    next_kill.kind := K_NONE;
    undefine kill_ray;
    killing := false;
    cycle_kill := false;
    for x : SlotId do
      freed[x] := false;
    end;

    -- kill stage: test and set of the termination bit
    if kill.kind = K_HIT then
      was := terminated[kill.ray];
      if TEST_AND_SET then
        terminated[kill.ray] := true;
      end;
      if !was | !TEST_AND_SET then
        killing := true;
        kill_ray := kill.ray;
        terminated[kill.ray] := true;
        for x : SlotId do
          if table[x].live then
            if table[x].ray = kill.ray then
              table[x].live := false;
              undefine table[x].ray;
              freed[x] := true;
              completions[x].valid := false;
              undefine completions[x].epoch;
              for p : PortId do
                for i := 0 to FIFO - 1 do
                  if i < fifo_count[p] then
                    if fifo[p][i].slot = x then
                      fifo[p][i].cancelled := true;
                    end;
                  end;
                end;
              end;
            end;
          end;
        end;
        push_result(kill.ray, true);
        cycle_kill := true;
      end;
    elsif kill.kind = K_COMPLETE then
      if table_live(kill.slot, kill.epoch) then
        alias r : table[kill.slot].ray do
          others := exists x : SlotId do
            x != kill.slot & table[x].live & table[x].ray = r end;
          if !others then
            was := terminated[r];
            terminated[r] := true;
            if !was then
              push_result(r, false);
            end;
          end;
        end;
        table[kill.slot].live := false;
        undefine table[kill.slot].ray;
        freed[kill.slot] := true;
      end;
    end;

    -- check stage: pop the return entry, check it against the slot table
    -- as it stands before the kill stage's write, and against the kill
    -- stage itself
    for p : PortId do
      needs_kill[p] := false;
      check_keep[p] := false;
    end;
    for p : PortId do
      if check_valid[p] then
        entry := read_fifo[p][0];
        stale := entry.cancelled | !read_table[entry.slot].live |
                 read_table[entry.slot].epoch != entry.epoch;
        if !stale & COMPARE & kill.kind = K_HIT then
          stale := entry.ray = kill.ray;
        end;
        if !stale & check_opaque[p] then
          needs_kill[p] := true;
        end;
      end;
    end;

    -- kill stage input: tri0 first, then tri1, then completions. A tri1
    -- hit that lost is held in its check stage, checked again and taken
    -- first in the next cycle, so it never waits more than one cycle.
    taken := false;
    if check_held & needs_kill[1] then
      entry := fifo[1][0];
      next_kill.kind := K_HIT;
      next_kill.slot := entry.slot;
      next_kill.epoch := entry.epoch;
      next_kill.ray := entry.ray;
      taken := true;
      check_keep[0] := needs_kill[0];
    else
      for p : PortId do
        if needs_kill[p] & !taken then
          entry := fifo[p][0];
          next_kill.kind := K_HIT;
          next_kill.slot := entry.slot;
          next_kill.epoch := entry.epoch;
          next_kill.ray := entry.ray;
          taken := true;
        elsif needs_kill[p] then
          check_keep[p] := true;
        end;
      end;
    end;
    check_held := check_keep[1];
    if !taken then
      for x : SlotId do
        if !taken & completions[x].valid & !freed[x] then
          next_kill.kind := K_COMPLETE;
          next_kill.slot := x;
          next_kill.epoch := completions[x].epoch;
          taken := true;
          completions[x].valid := false;
          undefine completions[x].epoch;
        end;
      end;
    end;

    -- retire the check stage: misses go back to their tile at once
    for p : PortId do
      if check_valid[p] & !check_keep[p] then
        entry := read_fifo[p][0];
        if !check_opaque[p] & !entry.cancelled & read_table[entry.slot].live &
           read_table[entry.slot].epoch = entry.epoch then
          alias t : tiles[entry.slot] do
            if t.live then
              if t.epoch = entry.epoch then
                assert t.cands > 0 "miss without an outstanding candidate";
                t.cands := t.cands - 1;
              end;
            end;
          end;
        end;
        fifo_pop(p);
        check_valid[p] := false;
        undefine check_opaque[p];
      end;
    end;

    -- port registers move to the check stage, new hit results are taken
    for p : PortId do
      hit_ready[p] := true;
      if port_valid[p] then
        if !check_valid[p] then
          check_valid[p] := true;
          check_opaque[p] := port_opaque[p];
          port_valid[p] := false;
          undefine port_opaque[p];
        else
          hit_ready[p] := false;
        end;
      end;
    end;
    if hit0 > 0 & hit_ready[0] then
      port_valid[0] := true;
      port_opaque[0] := hit0 = 2;
    end;
    if hit1 > 0 & hit_ready[1] then
      port_valid[1] := true;
      port_opaque[1] := hit1 = 2;
    end;

    -- checker: an opaque hit of the ray in flight must occlude it
    for p : PortId do
      if hit_choice[p] = 2 & hit_ready[p] then
        if hit_entry[p].current then
          if ray_state[hit_entry[p].ray] = R_FLIGHT then
            ray_hit[hit_entry[p].ray] := true;
          else
            assert ray_occluded[hit_entry[p].ray] "opaque hit after a not-occluded result";
          end;
        end;
      end;
    end;

    kill := next_kill;

    -- tiles: the pipeline stage two cycles after the kill stage arrives
    arriving := spine[1];
    spine[1] := spine[0];
    undefine spine[0];
    spine[0].install.valid := false;
    spine[0].kill := cycle_kill;
    if cycle_kill then
      spine[0].kill_ray := kill_ray;
    end;
    if arriving.kill then
      for x : SlotId do
        if tiles[x].live then
          if tiles[x].ray = arriving.kill_ray then
            tiles[x].live := false;
            undefine tiles[x].ray;
            undefine tiles[x].epoch;
            undefine tiles[x].cands;
          end;
        end;
      end;
    end;
    if arriving.install.valid then
      alias t : tiles[arriving.install.slot] do
        assert !t.live "install into a live tile slot";
        t.live := true;
        t.ray := arriving.install.ray;
        t.epoch := arriving.install.epoch;
        t.cands := 0;
      end;
    end;

    -- tile sends a candidate, checked against the slot table on arrival.
    -- The check also drops a candidate whose slot the kill stage frees in
    -- this cycle, because the table it reads does not show that free yet
    -- and the cancel by slot has already passed.
    if send > 0 then
      s := (send - 1) % SLOTS;
      j := (send - 1) / SLOTS;
      if tiles[s].live then
        if tiles[s].cands < CANDS then
          tiles[s].cands := tiles[s].cands + 1;
          if read_table[s].live & read_table[s].epoch = tiles[s].epoch &
             !(ARRIVAL_COMPARE & freed[s]) & fifo_count[j] < fifo_size(j) then
            alias f : fifo[j][fifo_count[j]] do
              f.slot := s;
              f.epoch := tiles[s].epoch;
              f.ray := tiles[s].ray;
              f.cancelled := false;
              f.current := ray_state[tiles[s].ray] = R_FLIGHT;
            end;
            fifo_count[j] := fifo_count[j] + 1;
          end;
        end;
      end;
    end;

    -- tile completes a slot
    if done > 0 then
      s := done - 1;
      if tiles[s].live then
        if tiles[s].cands = 0 then
          completions[s].valid := true;
          completions[s].epoch := tiles[s].epoch;
          tiles[s].live := false;
          undefine tiles[s].ray;
          undefine tiles[s].epoch;
          undefine tiles[s].cands;
        end;
      end;
    end;

    -- dispatch into the lowest free slot; a slot freed in this cycle
    -- counts as free from the next one
    if dispatch > 0 then
      taken := false;
      for x : SlotId do
        if !taken & !table[x].live & !freed[x] & !completions[x].valid then
          taken := true;
          table[x].live := true;
          table[x].ray := dispatch - 1;
          table[x].epoch := (table[x].epoch + 1) % 4;
          terminated[dispatch - 1] := false;
          ray_state[dispatch - 1] := R_FLIGHT;
          ray_hit[dispatch - 1] := false;
          spine[0].install.valid := true;
          spine[0].install.slot := x;
          spine[0].install.ray := dispatch - 1;
          spine[0].install.epoch := table[x].epoch;
        end;
      end;
    end;
  end;
end;

invariant "tile and table agree"
  forall x : SlotId do
    tiles[x].live ->
      ((table[x].live & table[x].epoch = tiles[x].epoch & table[x].ray = tiles[x].ray) |
       (spine[0].kill & spine[0].kill_ray = tiles[x].ray) |
       (spine[1].kill & spine[1].kill_ray = tiles[x].ray))
  end;

invariant "a finished ray holds no slot"
  forall x : SlotId do
    table[x].live -> ray_state[table[x].ray] = R_FLIGHT
  end;

liveness "unit can drain"
  !DRAIN | forall r : RayId do ray_state[r] != R_FLIGHT end;
