const
  ROWS: 4;
  BEATS: 8;
  MEMBERS: 2;
  FULL: 3;
  LIMIT: 8;
  HALF1_READ_PHASE: 1;
  DRAIN_BEFORE_READOUT: 1;

  AGES: 8;
  TABLE: 3;
  LPNS: 2;
  DEPTH: 2;

type
  part_t: enum { bank_part, window_part };
  half_t: 0..1;
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;
  member_t: 0..MEMBERS-1;
  mask_t: 0..FULL;
  cycles_t: 0..15;

  beat_r: record
    valid: boolean;
    member: member_t;
    row: row_t;
    half: half_t;
    cycles: cycles_t;
  end;

  hold_r: record
    valid: boolean;
    member: member_t;
    row: row_t;
    cycles: cycles_t;
    read_value: mask_t;
  end;

  age_t: 0..AGES-1;
  lpn_t: 0..LPNS-1;
  entry_state_t: enum { unused, held, ready, releasing, lost, rebuilt, freed };
  kind_t: enum { normal, stale, redirected };

  update_r: record
    valid: boolean;
    decided: boolean;
    age: age_t;
    lpn: lpn_t;
    kind: kind_t;
  end;

var
  part: part_t;

  -- parity bank
  phase: 0..1;
  source: record
    member: member_t;
    beat: beat_t;
    done: boolean;
  end;
  port: beat_r;
  stream: beat_r;
  waiting: array [half_t] of beat_r;
  hold: array [half_t] of hold_r;
  macro: array [half_t] of array [row_t] of mask_t;
  readout: record
    active: boolean;
    row: row_t;
    half: half_t;
  end;

  -- window
  head: age_t;
  next_age: age_t;
  entry: array [age_t] of record
    state: entry_state_t;
    lpn: lpn_t;
  end;
  select: update_r;
  compare: update_r;
  map_port: update_r;
  window: array [0..DEPTH-1] of record
    valid: boolean;
    lpn: lpn_t;
    age: age_t;
  end;
  ftl: array [lpn_t] of record
    current: boolean;
    age: age_t;
  end;
  youngest: array [lpn_t] of record
    valid: boolean;
    age: age_t;
  end;

-- parity bank

function read_slot(h: half_t): boolean;
begin
  if h = 0 then
    return phase = 0;
  endif;
  return phase = HALF1_READ_PHASE;
end;

function bit_of(m: member_t): mask_t;
begin
  if m = 0 then
    return 1;
  endif;
  return 2;
end;

function pending_write(h: half_t; r: row_t): boolean;
begin
  return (port.valid & port.half = h & port.row = r) |
         (stream.valid & stream.half = h & stream.row = r) |
         (waiting[h].valid & waiting[h].row = r) |
         (hold[h].valid & hold[h].row = r);
end;

function pipeline_empty(): boolean;
begin
  return !port.valid & !stream.valid & !waiting[0].valid & !waiting[1].valid &
         !hold[0].valid & !hold[1].valid;
end;

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.member;
  undefine b.row;
  undefine b.half;
  undefine b.cycles;
end;

procedure clear_hold(var b: hold_r);
begin
  b.valid := false;
  undefine b.member;
  undefine b.row;
  undefine b.cycles;
  undefine b.read_value;
end;

procedure older(var b: beat_r);
begin
  if b.valid then
    b.cycles := b.cycles + 1;
  endif;
end;

-- a stripe from the ingress and a rebuild from read-back take the same path, so one source serves both
ruleset offer: boolean; go: boolean do
  rule "bank cycle"
    part = bank_part
  ==>
  var moved: array [half_t] of boolean;
      value: mask_t;
      last: boolean;
  begin
    -- write slots
    for h: half_t do
      if !read_slot(h) & hold[h].valid then
        assert hold[h].cycles + 1 <= LIMIT "write-back later than the limit";
        if hold[h].member = 0 then
          macro[h][hold[h].row] := bit_of(0);
        else
          macro[h][hold[h].row] := hold[h].read_value ^ bit_of(hold[h].member);
        endif;
        clear_hold(hold[h]);
      endif;
    endfor;

    -- read slots
    last := false;
    for h: half_t do
      moved[h] := false;
      if read_slot(h) then
        if waiting[h].valid then
          assert !(readout.active & readout.half = h & go) "read-out and a beat meet on one port";
          assert !hold[h].valid "read meets a pending write";
          hold[h].valid := true;
          hold[h].member := waiting[h].member;
          hold[h].row := waiting[h].row;
          hold[h].cycles := waiting[h].cycles + 1;
          if waiting[h].member != 0 then
            hold[h].read_value := macro[h][waiting[h].row];
          endif;
          clear_beat(waiting[h]);
          moved[h] := true;
        elsif readout.active & readout.half = h & go then
          assert !pending_write(h, readout.row) "read-out before the write-back of its row";
          value := macro[h][readout.row];
          assert value = FULL "parity differs from the XOR of the beats";
          if h = 0 then
            readout.half := 1;
          elsif readout.row = ROWS-1 then
            last := true;
          else
            readout.half := 0;
            readout.row := readout.row + 1;
          endif;
        endif;
      endif;
    endfor;

    -- bank freed after the last read-out beat
    if last then
      readout.active := false;
      undefine readout.row;
      undefine readout.half;
      undefine macro;
      source.member := 0;
      source.beat := 0;
      source.done := false;
    endif;

    -- a beat left waiting for its read slot ages a cycle
    for h: half_t do
      if !moved[h] then
        older(waiting[h]);
      endif;
    endfor;

    -- stream to the half waiting registers
    if stream.valid then
      assert !waiting[stream.half].valid "beat waits more than one cycle";
      waiting[stream.half] := stream;
      older(waiting[stream.half]);
    endif;

    -- port to stream
    stream := port;
    older(stream);

    -- ingress or read-back beat
    clear_beat(port);
    if offer & !source.done & !readout.active then
      port.valid := true;
      port.member := source.member;
      port.row := source.beat / 2;
      port.half := source.beat % 2;
      port.cycles := 0;
      if source.beat = BEATS-1 then
        source.beat := 0;
        if source.member = MEMBERS-1 then
          source.done := true;
          undefine source.member;
          undefine source.beat;
        else
          source.member := source.member + 1;
        endif;
      else
        source.beat := source.beat + 1;
      endif;
    endif;

    -- read-out start
    if source.done & !readout.active & !last & go &
       (DRAIN_BEFORE_READOUT = 0 | pipeline_empty()) then
      readout.active := true;
      readout.row := 0;
      readout.half := 0;
    endif;

    phase := 1 - phase;
  end;
endruleset;

-- window

function distance(a: age_t): age_t;
begin
  return (a + AGES - head) % AGES;
end;

function occupancy(): 0..AGES;
begin
  return (next_age + AGES - head) % AGES;
end;

function in_table(a: age_t): boolean;
begin
  return distance(a) < occupancy();
end;

function window_full(): boolean;
begin
  return forall w: 0..DEPTH-1 do window[w].valid endforall;
end;

function in_pipeline(a: age_t): boolean;
begin
  return (select.valid & select.age = a) | (compare.valid & compare.age = a);
end;

-- entries still free once every non-head update in the release pipeline has been inserted
function window_room(): 0..DEPTH;
var n: 0..DEPTH+2;
begin
  n := 0;
  for w: 0..DEPTH-1 do
    if window[w].valid then
      n := n + 1;
    endif;
  endfor;
  if select.valid & select.age != head then
    n := n + 1;
  endif;
  if compare.valid & compare.age != head then
    n := n + 1;
  endif;
  if n >= DEPTH then
    return 0;
  endif;
  return DEPTH - n;
end;

-- one page at a time is lost and owes a redirected update
function rebuild_open(): boolean;
begin
  return (exists a: age_t do entry[a].state = lost | entry[a].state = rebuilt endexists) |
         (select.valid & select.kind = redirected) | (compare.valid & compare.kind = redirected);
end;

procedure clear_update(var u: update_r);
begin
  u.valid := false;
  undefine u.decided;
  undefine u.age;
  undefine u.lpn;
  undefine u.kind;
end;

ruleset allocate: 0..LPNS; mark: 0..TABLE; map_ready: boolean; lose: boolean do
  rule "window cycle"
    part = window_part
  ==>
  var taken: boolean;
      younger: boolean;
      inserted: boolean;
      a: age_t;
      found: boolean;
      pick: age_t;
  begin
    -- map port transfer
    taken := map_port.valid & map_ready;
    if taken then
      if map_port.kind != stale then
        if ftl[map_port.lpn].current then
          assert in_table(map_port.age) & distance(ftl[map_port.lpn].age) <= distance(map_port.age)
            "older page mapped after a younger one";
        endif;
        ftl[map_port.lpn].current := true;
        ftl[map_port.lpn].age := map_port.age;
      endif;
      clear_update(map_port);
    endif;

    -- compare stage: the window insert happens with the decision, the move to the port may wait
    if compare.valid & !compare.decided & (!window_full() | compare.age = head) then
      younger := exists w: 0..DEPTH-1 do
        window[w].valid & window[w].lpn = compare.lpn & distance(window[w].age) > distance(compare.age)
      endexists;
      if !younger & compare.age != head then
        inserted := false;
        for w: 0..DEPTH-1 do
          if !inserted & !window[w].valid then
            window[w].valid := true;
            window[w].lpn := compare.lpn;
            window[w].age := compare.age;
            inserted := true;
          endif;
        endfor;
      endif;
      if lose & compare.kind = normal & !rebuild_open() then
        entry[compare.age].state := lost;
      else
        entry[compare.age].state := freed;
      endif;
      if younger & compare.kind = redirected then
        clear_update(compare);
      else
        if younger then
          compare.kind := stale;
        endif;
        compare.decided := true;
      endif;
    endif;
    if compare.valid & compare.decided & !map_port.valid then
      map_port := compare;
      clear_update(compare);
    endif;

    -- select stage
    if select.valid & !compare.valid then
      compare := select;
      clear_update(select);
    endif;

    -- release engine: the head first, then the oldest release, then a redirected update
    -- a non-head update is taken only with a window entry to spare, so it cannot stop the head behind it
    if !select.valid then
      found := false;
      if entry[head].state = ready | entry[head].state = rebuilt then
        if !in_pipeline(head) then
          found := true;
          pick := head;
        endif;
      endif;
      for i: 0..AGES-1 do
        a := (head + i) % AGES;
        if !found & i < occupancy() & entry[a].state = ready & !in_pipeline(a) & window_room() > 0 then
          found := true;
          pick := a;
        endif;
      endfor;
      for i: 0..AGES-1 do
        a := (head + i) % AGES;
        if !found & i < occupancy() & entry[a].state = rebuilt & !in_pipeline(a) & window_room() > 0 then
          found := true;
          pick := a;
        endif;
      endfor;
      if found then
        select.valid := true;
        select.decided := false;
        select.age := pick;
        select.lpn := entry[pick].lpn;
        if entry[pick].state = ready then
          select.kind := normal;
        else
          select.kind := redirected;
        endif;
        entry[pick].state := releasing;
      endif;
    endif;

    -- group completion or rebuild pass, in any order
    if mark < occupancy() then
      a := (head + mark) % AGES;
      if entry[a].state = held then
        entry[a].state := ready;
      elsif entry[a].state = lost then
        entry[a].state := rebuilt;
      endif;
    endif;

    -- head moves over freed entries, and entries older than the head retire
    while occupancy() > 0 & entry[head].state = freed do
      entry[head].state := unused;
      undefine entry[head].lpn;
      head := (head + 1) % AGES;
    endwhile;
    for w: 0..DEPTH-1 do
      if window[w].valid & !in_table(window[w].age) then
        window[w].valid := false;
        undefine window[w].lpn;
        undefine window[w].age;
      endif;
    endfor;
    for l: lpn_t do
      if youngest[l].valid & !in_table(youngest[l].age) then
        assert (ftl[l].current & ftl[l].age = youngest[l].age) |
               (map_port.valid & map_port.age = youngest[l].age & map_port.kind != stale) |
               (compare.valid & compare.age = youngest[l].age & compare.kind != stale)
          "final mapping is not the youngest page";
        youngest[l].valid := false;
        undefine youngest[l].age;
      endif;
      if ftl[l].current & !in_table(ftl[l].age) then
        ftl[l].current := false;
        undefine ftl[l].age;
      endif;
    endfor;

    -- allocation
    if allocate < LPNS & occupancy() < TABLE then
      assert !in_pipeline(next_age) & !(map_port.valid & map_port.age = next_age)
        "age reused while its update is in flight";
      entry[next_age].state := held;
      entry[next_age].lpn := allocate;
      youngest[allocate].valid := true;
      youngest[allocate].age := next_age;
      next_age := (next_age + 1) % AGES;
    endif;
  end;
endruleset;

-- a startstate picks the part, so the two state spaces add rather than multiply
ruleset p: part_t do
  startstate "part"
  begin
    undefine port;
    undefine stream;
    undefine waiting;
    undefine hold;
    undefine macro;
    undefine readout;
    undefine source;
    undefine entry;
    undefine select;
    undefine compare;
    undefine map_port;
    undefine window;
    undefine ftl;
    undefine youngest;
    undefine phase;
    undefine head;
    undefine next_age;
    part := p;
    if p = bank_part then
      phase := 0;
      source.member := 0;
      source.beat := 0;
      source.done := false;
      clear_beat(port);
      clear_beat(stream);
      for h: half_t do
        clear_beat(waiting[h]);
        clear_hold(hold[h]);
      endfor;
      readout.active := false;
    else
      head := 0;
      next_age := 0;
      for a: age_t do
        entry[a].state := unused;
      endfor;
      clear_update(select);
      clear_update(compare);
      clear_update(map_port);
      for w: 0..DEPTH-1 do
        window[w].valid := false;
      endfor;
      for l: lpn_t do
        ftl[l].current := false;
        youngest[l].valid := false;
      endfor;
    endif;
  end;
endruleset;
