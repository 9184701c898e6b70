const
  PAGES: 6;
  DIES: 3;
  BANKS: 2;
  LPNS: 2;
  DEPTH: 2;
  QUEUE: 2;
  LIST: 2;
  RECORDS: 6;
  FAILURES: 4;
  FAIL_BUDGET: 3;
  READ_BUDGET: 1;
  OPEN_FREE: 3;
  GARBAGE: 4;

type
  page_t: 0..PAGES-1;
  age_t: 0..PAGES;
  die_t: 0..DIES-1;
  bank_t: 0..BANKS-1;
  lpn_t: 0..LPNS-1;
  stripe_t: 0..1;
  block_t: 0..1;
  offset_t: 0..1;
  value_t: 0..GARBAGE;
  sequence_t: 0..1;

  page_state_t: enum { unallocated, waiting, programming, passed, failed, lost, exposed, free };
  update_t: enum { no_update, normal, stale, redirected };
  bank_state_t: enum { bank_free, bank_open, bank_closed, bank_fill, bank_ready };

  page_r: record
    state: page_state_t;
    sent: boolean;
    outstanding: boolean;
    reissue: boolean;
    block: block_t;
    update: update_t;
    redirect: boolean;
    pair_passed: boolean;
    rebuilt: boolean;
    returned: boolean;
    lost_data: boolean;
  end;

  program_r: record
    page: page_t;
    block: block_t;
    value: value_t;
  end;

  read_r: record
    busy: boolean;
    die: die_t;
    block: block_t;
    offset: offset_t;
  end;

var
  scenario: 0..2;
  capacity: age_t;
  next_page: age_t;
  fails_left: 0..FAIL_BUDGET;
  read_faults_left: 0..READ_BUDGET;

  page: array [page_t] of page_r;
  group_failed: array [page_t] of boolean;
  reserved: array [stripe_t] of 0..3;

  bank: array [bank_t] of record
    state: bank_state_t;
    stripe: stripe_t;
    value: value_t;
  end;

  command: array [0..QUEUE-1] of page_t;
  commands: 0..QUEUE;

  issue: array [die_t] of record
    entry: array [0..LIST-1] of program_r;
    count: 0..LIST;
  end;

  failure: array [0..FAILURES-1] of page_t;
  failures: 0..FAILURES;

  flash: array [die_t] of array [block_t] of array [offset_t] of value_t;
  retired: array [die_t] of array [block_t] of boolean;
  spare_used: array [die_t] of boolean;

  relocation: array [0..RECORDS-1] of record
    valid: boolean;
    die: die_t;
    offset: offset_t;
    stripe: stripe_t;
  end;

  rebuild: record
    active: boolean;
    target: page_t;
    bank: bank_t;
    first: boolean;
    sequence: sequence_t;
  end;
  read_wanted: array [page_t] of boolean;
  read_pending: array [page_t] of boolean;
  decoder: array [sequence_t] of array [page_t] of read_r;

  window: array [0..DEPTH-1] of record
    valid: boolean;
    lpn: lpn_t;
    age: page_t;
  end;

  port: record
    valid: boolean;
    kind: update_t;
    page: page_t;
    block: block_t;
  end;

  ftl: array [lpn_t] of record
    mapped: boolean;
    page: page_t;
    block: block_t;
  end;

-- geometry and script
-- pages in allocation order: stripe 0 is pages 0 to 2, stripe 1 is pages 3 to 5
-- member 0 on die 0, member 1 on die 1, the parity page on die 2
-- stripe 0 lies at page offset 0 and stripe 1 at offset 1 of block 0 on every die
-- script 1 puts member m of both stripes in one group, script 2 shrinks the table to four entries

function die_of(p: page_t): die_t;
begin
  return p % 3;
end;

function stripe_of(p: page_t): stripe_t;
begin
  return p / 3;
end;

function offset_of(p: page_t): offset_t;
begin
  return p / 3;
end;

function member_of(p: page_t): 0..2;
begin
  return p % 3;
end;

function is_data(p: page_t): boolean;
begin
  return p % 3 != 2;
end;

function parity_of(s: stripe_t): page_t;
begin
  return 3 * s + 2;
end;

function lpn_of(p: page_t): lpn_t;
begin
  return p % 3;
end;

function value_of(p: page_t): value_t;
begin
  switch p
    case 0: return 1;
    case 1: return 2;
    case 2: return 3;
    case 3: return 3;
    case 4: return 1;
    else return 2;
  endswitch;
end;

function slot_of(s: stripe_t): bank_t;
begin
  if scenario = 0 then
    return s;
  else
    return 0;
  endif;
end;

function group_of(p: page_t): page_t;
begin
  if scenario = 1 then
    return p % 3;
  else
    return p;
  endif;
end;

function is_lower(p: page_t): boolean;
begin
  return p < 3;
end;

function has_pair(p: page_t): boolean;
begin
  return p >= 3;
end;

function pair_of(p: page_t): page_t;
begin
  return p - 3;
end;

function xor_value(a: value_t; b: value_t): value_t;
begin
  if isundefined(a) | isundefined(b) | a = GARBAGE | b = GARBAGE then
    return GARBAGE;
  endif;
  return a ^ b;
end;

-- table occupancy

function allocated(p: page_t): boolean;
begin
  return page[p].state != unallocated;
end;

function busy(p: page_t): boolean;
begin
  return page[p].state != unallocated & page[p].state != free;
end;

function head(): age_t;
begin
  for p: page_t do
    if busy(p) then
      return p;
    endif;
  endfor;
  for p: page_t do
    if !allocated(p) then
      return p;
    endif;
  endfor;
  return PAGES;
end;

function free_beyond_reservations(): 0..PAGES;
var used: 0..PAGES;
begin
  used := reserved[0] + reserved[1];
  for p: page_t do
    if busy(p) then
      used := used + 1;
    endif;
  endfor;
  if used >= capacity then
    return 0;
  endif;
  return capacity - used;
end;

function in_group(q: page_t; f: page_t): boolean;
begin
  if q = f then
    return true;
  endif;
  return !page[f].rebuilt & !page[q].rebuilt & group_of(q) = group_of(f);
end;

-- held: the DRAM buffer still holds the data and the page is not released
function held(p: page_t): boolean;
begin
  return is_data(p) & !page[p].rebuilt & page[p].update = no_update & !page[p].redirect &
         (page[p].state = waiting | page[p].state = programming |
          page[p].state = passed | page[p].state = failed);
end;

-- retirement after every step

procedure settle();
var h: age_t;
begin
  h := head();
  for w: 0..DEPTH-1 do
    if window[w].valid & window[w].age < h then
      window[w].valid := false;
      undefine window[w].lpn;
      undefine window[w].age;
    endif;
  endfor;
  for r: 0..RECORDS-1 do
    if relocation[r].valid & h >= 3 * relocation[r].stripe + 3 then
      relocation[r].valid := false;
      undefine relocation[r].die;
      undefine relocation[r].offset;
      undefine relocation[r].stripe;
    endif;
  endfor;
end;

procedure record_relocation(p: page_t);
var done: boolean;
begin
  done := false;
  for r: 0..RECORDS-1 do
    if !done & relocation[r].valid & relocation[r].die = die_of(p) & relocation[r].offset = offset_of(p) then
      done := true;
    endif;
  endfor;
  for r: 0..RECORDS-1 do
    if !done & !relocation[r].valid then
      relocation[r].valid := true;
      relocation[r].die := die_of(p);
      relocation[r].offset := offset_of(p);
      relocation[r].stripe := stripe_of(p);
      done := true;
    endif;
  endfor;
  assert done "relocation table overflow";
end;

function relocated(d: die_t; o: offset_t): boolean;
begin
  return exists r: 0..RECORDS-1 do
    relocation[r].valid & relocation[r].die = d & relocation[r].offset = o
  endexists;
end;

function records_free(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for r: 0..RECORDS-1 do
    if !relocation[r].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function records_needed(f: page_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for q: page_t do
    if in_group(q, f) & held(q) & !relocated(die_of(q), offset_of(q)) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure enqueue_failure(p: page_t);
begin
  assert failures < FAILURES "failure queue overflow";
  failure[failures] := p;
  failures := failures + 1;
end;

procedure fail_group(p: page_t);
begin
  if page[p].rebuilt then
    if page[p].state != failed then
      page[p].state := failed;
      enqueue_failure(p);
    endif;
  elsif !group_failed[group_of(p)] then
    group_failed[group_of(p)] := true;
    for q: page_t do
      if allocated(q) & in_group(q, p) &
         (page[q].state = waiting | page[q].state = programming | page[q].state = passed) then
        page[q].state := failed;
      endif;
    endfor;
    enqueue_failure(p);
  endif;
end;

-- release and exposure

-- a lower page is exposed only while its pairing page can still pass
procedure finish_release(p: page_t);
var open_pair: boolean;
begin
  page[p].rebuilt := false;
  open_pair := !page[p].pair_passed;
  if open_pair & p + 3 < PAGES then
    open_pair := page[p + 3].state != free & !page[p + 3].lost_data;
  endif;
  if is_lower(p) & open_pair & !page[p].lost_data then
    page[p].state := exposed;
  else
    page[p].state := free;
  endif;
  if has_pair(p) & page[p].state = free then
    if page[pair_of(p)].state = exposed then
      page[pair_of(p)].state := free;
    endif;
  endif;
end;

procedure release_page(p: page_t);
begin
  if is_data(p) & page[p].rebuilt then
    page[p].redirect := true;
  elsif is_data(p) then
    page[p].update := normal;
  else
    finish_release(p);
  endif;
  if has_pair(p) then
    if page[pair_of(p)].state = exposed then
      page[pair_of(p)].state := free;
    endif;
  endif;
end;

-- status from a channel

procedure take_status(p: page_t; fail: boolean);
var whole: boolean;
begin
  assert page[p].outstanding "status for a page with no program outstanding";
  page[p].outstanding := false;
  if fail then
    fail_group(p);
  else
    if has_pair(p) then
      page[pair_of(p)].pair_passed := true;
    endif;
    if page[p].state = programming then
      page[p].state := passed;
      if page[p].rebuilt then
        release_page(p);
      else
        whole := forall q: page_t do
          !in_group(q, p) | (allocated(q) & page[q].state = passed)
        endforall;
        if whole then
          for q: page_t do
            if in_group(q, p) then
              release_page(q);
            endif;
          endfor;
        endif;
      endif;
    else
      assert page[p].state = failed "pass for a page in an unexpected state";
    endif;
  endif;
end;

procedure push_program(p: page_t; b: block_t; v: value_t);
var d: die_t;
begin
  d := die_of(p);
  assert issue[d].count < LIST "issue-order list overflow";
  issue[d].entry[issue[d].count].page := p;
  issue[d].entry[issue[d].count].block := b;
  issue[d].entry[issue[d].count].value := v;
  issue[d].count := issue[d].count + 1;
  page[p].sent := true;
  page[p].outstanding := true;
  if page[p].state = waiting then
    page[p].state := programming;
  endif;
end;

procedure free_bank(b: bank_t);
begin
  bank[b].state := bank_free;
  undefine bank[b].stripe;
  undefine bank[b].value;
end;

procedure end_rebuild();
begin
  rebuild.active := false;
  undefine rebuild.target;
  undefine rebuild.bank;
  undefine rebuild.first;
  rebuild.sequence := (rebuild.sequence + 1) % 2;
  for q: page_t do
    read_wanted[q] := false;
    read_pending[q] := false;
  endfor;
end;

-- a page with its release update still queued stays in the table until that update is compared
procedure abandon(p: page_t);
begin
  page[p].lost_data := true;
  page[p].rebuilt := false;
  page[p].redirect := false;
  if page[p].update = no_update then
    page[p].state := free;
  else
    page[p].state := passed;
  endif;
  if has_pair(p) then
    if page[pair_of(p)].state = exposed then
      page[pair_of(p)].state := free;
    endif;
  endif;
end;

function stripe_passed(x: page_t): boolean;
begin
  return page[parity_of(stripe_of(x))].state != unallocated &
         forall q: page_t do
           stripe_of(q) != stripe_of(x) | q = x |
           ((page[q].state = passed | page[q].state = exposed | page[q].state = free) &
            !page[q].outstanding)
         endforall;
end;

function other_lost(x: page_t): boolean;
begin
  return exists q: page_t do stripe_of(q) = stripe_of(x) & q != x & page[q].state = lost endexists;
end;

function oldest_lost(x: page_t): boolean;
begin
  return page[x].state = lost & !exists q: page_t do q < x & page[q].state = lost endexists;
end;

function bank_wanted(): boolean;
begin
  return !rebuild.active &
         exists x: page_t do oldest_lost(x) & !other_lost(x) & stripe_passed(x) endexists;
end;

function ingress_ready(): boolean;
var p: page_t;
    b: bank_t;
begin
  if next_page >= PAGES then
    return false;
  endif;
  p := next_page;
  b := slot_of(stripe_of(p));
  if member_of(p) = 0 then
    return bank[b].state = bank_free & free_beyond_reservations() >= OPEN_FREE &
           commands < QUEUE & !bank_wanted();
  endif;
  return bank[b].state = bank_open & bank[b].stripe = stripe_of(p) & commands < QUEUE;
end;

procedure start_script(s: 0..2);
begin
  undefine page;
  undefine command;
  undefine issue;
  undefine failure;
  undefine flash;
  undefine relocation;
  undefine decoder;
  undefine window;
  undefine port;
  undefine ftl;
  undefine bank;
  undefine rebuild;

  scenario := s;
  capacity := 6;
  if s = 2 then
    capacity := 4;
  endif;
  next_page := 0;
  fails_left := FAIL_BUDGET;
  read_faults_left := READ_BUDGET;
  for p: page_t do
    page[p].state := unallocated;
    page[p].sent := false;
    page[p].outstanding := false;
    page[p].reissue := false;
    page[p].update := no_update;
    page[p].redirect := false;
    page[p].pair_passed := false;
    page[p].rebuilt := false;
    page[p].returned := false;
    page[p].lost_data := false;
    group_failed[p] := false;
    read_wanted[p] := false;
    read_pending[p] := false;
    for s: sequence_t do
      decoder[s][p].busy := false;
    endfor;
  endfor;
  reserved[0] := 0;
  reserved[1] := 0;
  for b: bank_t do
    bank[b].state := bank_free;
  endfor;
  commands := 0;
  failures := 0;
  for d: die_t do
    issue[d].count := 0;
    spare_used[d] := false;
    for b: block_t do
      retired[d][b] := false;
    endfor;
  endfor;
  for r: 0..RECORDS-1 do
    relocation[r].valid := false;
  endfor;
  rebuild.active := false;
  rebuild.sequence := 0;
  for w: 0..DEPTH-1 do
    window[w].valid := false;
  endfor;
  port.valid := false;
  for l: lpn_t do
    ftl[l].mapped := false;
  endfor;
end;

ruleset s: 0..2 do
  startstate "script"
  begin
    start_script(s);
  end;
endruleset;

-- write path: the next data page of the script crosses the ingress

rule "ingress page"
  ingress_ready()
==>
var p: page_t;
    s: stripe_t;
    b: bank_t;
begin
  p := next_page;
  s := stripe_of(p);
  b := slot_of(s);
  if member_of(p) = 0 then
    reserved[s] := 3;
    bank[b].state := bank_open;
    bank[b].stripe := s;
    bank[b].value := value_of(p);
  else
    bank[b].value := xor_value(bank[b].value, value_of(p));
  endif;

  reserved[s] := reserved[s] - 1;
  page[p].state := waiting;
  page[p].block := 0;
  if group_failed[group_of(p)] then
    page[p].state := failed;
  endif;
  command[commands] := p;
  commands := commands + 1;

  if member_of(p) = 1 then
    reserved[s] := reserved[s] - 1;
    page[parity_of(s)].state := waiting;
    page[parity_of(s)].block := 0;
    if group_failed[group_of(parity_of(s))] then
      page[parity_of(s)].state := failed;
    endif;
    bank[b].state := bank_closed;
  endif;

  if p = 1 then
    next_page := 3;
  elsif p = 4 then
    next_page := PAGES;
  else
    next_page := p + 1;
  endif;
  settle();
end;

-- egress, in priority order

rule "egress walker command"
  exists p: page_t do page[p].reissue | read_wanted[p] endexists
==>
var done: boolean;
    d: die_t;
    b: block_t;
begin
  done := false;
  for p: page_t do
    if !done & page[p].reissue then
      assert !page[p].returned "program from a returned buffer";
      page[p].reissue := false;
      push_program(p, page[p].block, value_of(p));
      done := true;
    endif;
  endfor;
  for p: page_t do
    if !done & read_wanted[p] then
      read_wanted[p] := false;
      d := die_of(p);
      b := 0;
      if relocated(d, offset_of(p)) then
        b := 1;
      endif;
      assert !decoder[rebuild.sequence][p].busy "two reads with one tag outstanding";
      decoder[rebuild.sequence][p].busy := true;
      decoder[rebuild.sequence][p].die := d;
      decoder[rebuild.sequence][p].block := b;
      decoder[rebuild.sequence][p].offset := offset_of(p);
      done := true;
    endif;
  endfor;
  settle();
end;

rule "egress queued program"
  commands > 0 & !exists p: page_t do page[p].reissue | read_wanted[p] endexists
==>
var p: page_t;
begin
  p := command[0];
  if commands = 2 then
    command[0] := command[1];
  endif;
  undefine command[commands - 1];
  commands := commands - 1;
  assert !page[p].returned "program from a returned buffer";
  push_program(p, page[p].block, value_of(p));
  settle();
end;

rule "egress rebuilt page"
  commands = 0 & !exists p: page_t do page[p].reissue | read_wanted[p] endexists &
  rebuild.active & bank[rebuild.bank].state = bank_ready
==>
var x: page_t;
begin
  x := rebuild.target;
  assert bank[rebuild.bank].value = value_of(x) "rebuilt page differs from the lost page";
  page[x].block := 1;
  page[x].rebuilt := true;
  page[x].state := waiting;
  push_program(x, 1, bank[rebuild.bank].value);
  free_bank(rebuild.bank);
  end_rebuild();
  settle();
end;

ruleset b: bank_t do
  rule "egress parity page"
    commands = 0 & !exists p: page_t do page[p].reissue | read_wanted[p] endexists &
    !(rebuild.active & bank[rebuild.bank].state = bank_ready) &
    bank[b].state = bank_closed &
    !exists c: bank_t do c < b & bank[c].state = bank_closed endexists
  ==>
  var p: page_t;
  begin
    p := parity_of(bank[b].stripe);
    assert bank[b].value = value_of(p) "parity differs from the XOR of the members";
    push_program(p, page[p].block, bank[b].value);
    free_bank(b);
    settle();
  end;
endruleset;

-- channel sequencers return statuses in issue order

ruleset d: die_t; fail: boolean do
  rule "program status"
    issue[d].count > 0 & (!fail | fails_left > 0)
  ==>
  var e: program_r;
  begin
    e := issue[d].entry[0];
    if issue[d].count = 2 then
      issue[d].entry[0] := issue[d].entry[1];
    endif;
    undefine issue[d].entry[issue[d].count - 1];
    issue[d].count := issue[d].count - 1;
    if fail then
      fails_left := fails_left - 1;
      flash[d][e.block][offset_of(e.page)] := GARBAGE;
      if offset_of(e.page) = 1 then
        flash[d][e.block][0] := GARBAGE;
      endif;
    else
      flash[d][e.block][offset_of(e.page)] := e.value;
    endif;
    take_status(e.page, fail);
    settle();
  end;
endruleset;

-- decoder returns read-back pages in any order

ruleset s: sequence_t; q: page_t; uncorrectable: boolean do
  rule "read-back page"
    decoder[s][q].busy & (!uncorrectable | read_faults_left > 0)
  ==>
  var v: value_t;
      bad: boolean;
      match: boolean;
      target: page_t;
  begin
    bad := isundefined(flash[decoder[s][q].die][decoder[s][q].block][decoder[s][q].offset]);
    if !bad then
      v := flash[decoder[s][q].die][decoder[s][q].block][decoder[s][q].offset];
      bad := v = GARBAGE;
    endif;
    if uncorrectable then
      read_faults_left := read_faults_left - 1;
      bad := true;
    endif;
    decoder[s][q].busy := false;
    undefine decoder[s][q].die;
    undefine decoder[s][q].block;
    undefine decoder[s][q].offset;

    match := false;
    if rebuild.active & rebuild.sequence = s then
      for r: page_t do
        if read_pending[r] & member_of(r) = member_of(q) & !read_wanted[r] then
          match := true;
          target := r;
        endif;
      endfor;
    endif;

    -- an unreadable member whose die still has a program outstanding may have been disturbed by it,
    -- so the rebuild starts again later instead of giving up
    if match then
      if bad then
        if stripe_passed(rebuild.target) & issue[die_of(target)].count = 0 then
          abandon(rebuild.target);
        endif;
        free_bank(rebuild.bank);
        end_rebuild();
      else
        if rebuild.first then
          bank[rebuild.bank].value := v;
        else
          bank[rebuild.bank].value := xor_value(bank[rebuild.bank].value, v);
        endif;
        rebuild.first := false;
        read_pending[target] := false;
        if !exists r: page_t do read_pending[r] endexists then
          bank[rebuild.bank].state := bank_ready;
        endif;
      endif;
    endif;
    settle();
  end;
endruleset;

rule "read time-out"
  rebuild.active & read_faults_left > 0 &
  exists q: page_t do read_pending[q] & !read_wanted[q] endexists
==>
begin
  read_faults_left := read_faults_left - 1;
  abandon(rebuild.target);
  free_bank(rebuild.bank);
  end_rebuild();
  settle();
end;

-- recovery walker: one failed group

rule "walker group"
  failures > 0 &
  forall q: page_t do
    !in_group(q, failure[0]) | (allocated(q) & page[q].sent & !page[q].outstanding & !page[q].reissue)
  endforall &
  records_free() >= records_needed(failure[0])
==>
var f: page_t;
    d: die_t;
    b: block_t;
    spare: boolean;
    t: page_t;
    member: array [page_t] of boolean;
begin
  f := failure[0];
  for q: page_t do
    member[q] := in_group(q, f);
  endfor;
  d := die_of(f);
  b := page[f].block;

  if !retired[d][b] then
    retired[d][b] := true;
    spare := b = 0 & !spare_used[d];
    if spare then
      spare_used[d] := true;
    endif;
  else
    spare := b = 0 & spare_used[d];
  endif;

  for q: page_t do
    if member[q] then
      if held(q) then
        if spare then
          page[q].block := 1;
          page[q].state := waiting;
          page[q].sent := false;
          page[q].reissue := true;
          record_relocation(q);
        else
          page[q].update := stale;
          page[q].state := passed;
          page[q].lost_data := true;
        endif;
      elsif spare then
        page[q].state := lost;
      else
        abandon(q);
      endif;
    endif;
  endfor;

  for q: page_t do
    if member[q] & has_pair(q) then
      t := pair_of(q);
      if !member[t] then
        if held(t) then
          fail_group(t);
        elsif page[t].state = exposed |
              (page[t].state = passed & (page[t].update != no_update | page[t].redirect)) then
          if spare then
            page[t].state := lost;
          else
            abandon(t);
          endif;
        elsif page[t].rebuilt & (page[t].state = programming | page[t].state = passed) then
          fail_group(t);
        endif;
      endif;
    endif;
  endfor;

  if rebuild.active then
    if !stripe_passed(rebuild.target) & exists q: page_t do read_pending[q] endexists then
      free_bank(rebuild.bank);
      end_rebuild();
    endif;
  endif;

  group_failed[group_of(f)] := false;
  for i: 0..FAILURES-2 do
    if i + 1 < failures then
      failure[i] := failure[i + 1];
    endif;
  endfor;
  undefine failure[failures - 1];
  failures := failures - 1;
  settle();
end;

ruleset x: page_t do
  rule "rebuild unrecoverable"
    !rebuild.active & oldest_lost(x) & other_lost(x) &
    page[parity_of(stripe_of(x))].state != unallocated
  ==>
  begin
    abandon(x);
    settle();
  end;

  rule "rebuild claim"
    !rebuild.active & oldest_lost(x) & !other_lost(x) & stripe_passed(x) &
    exists b: bank_t do bank[b].state = bank_free endexists &
    (records_free() >= 1 | relocated(die_of(x), offset_of(x))) &
    !exists q: page_t do decoder[rebuild.sequence][q].busy endexists
  ==>
  var b: bank_t;
      found: boolean;
  begin
    found := false;
    for c: bank_t do
      if !found & bank[c].state = bank_free then
        b := c;
        found := true;
      endif;
    endfor;
    bank[b].state := bank_fill;
    rebuild.active := true;
    rebuild.target := x;
    rebuild.bank := b;
    rebuild.first := true;
    for q: page_t do
      if stripe_of(q) = stripe_of(x) & q != x then
        read_wanted[q] := true;
        read_pending[q] := true;
      endif;
    endfor;
    record_relocation(x);
    settle();
  end;
endruleset;

-- younger-write window and map port

-- the head goes first, so a full window cannot hold a redirected head behind a stalled release
function pending(p: page_t): boolean;
begin
  return page[p].update != no_update | page[p].redirect;
end;

function update_candidate(c: page_t): boolean;
var h: age_t;
begin
  h := head();
  if h < PAGES then
    if pending(h) then
      return c = h;
    endif;
  endif;
  if page[c].update != no_update then
    return !exists q: page_t do q < c & page[q].update != no_update endexists;
  endif;
  return page[c].redirect &
         !exists q: page_t do page[q].update != no_update endexists &
         !exists q: page_t do q < c & page[q].redirect endexists;
end;

function window_full(): boolean;
begin
  return forall w: 0..DEPTH-1 do window[w].valid endforall;
end;

ruleset c: page_t do
  rule "map compare"
    !port.valid & update_candidate(c) &
    (page[c].update = stale | !window_full() | c = head())
  ==>
  var younger: boolean;
      inserted: boolean;
      kind: update_t;
  begin
    if page[c].update != no_update then
      kind := page[c].update;
      page[c].update := no_update;
    else
      kind := redirected;
      page[c].redirect := false;
    endif;
    if kind != stale then
      younger := exists w: 0..DEPTH-1 do
        window[w].valid & window[w].lpn = lpn_of(c) & window[w].age > c
      endexists;
      if younger then
        if kind = normal then
          kind := stale;
        else
          kind := no_update;
        endif;
      elsif c != head() then
        inserted := false;
        for w: 0..DEPTH-1 do
          if !inserted & !window[w].valid then
            window[w].valid := true;
            window[w].lpn := lpn_of(c);
            window[w].age := c;
            inserted := true;
          endif;
        endfor;
        assert inserted "window overflow";
      endif;
    endif;

    if kind != no_update then
      port.valid := true;
      port.kind := kind;
      port.page := c;
      port.block := page[c].block;
    endif;
    if !pending(c) & page[c].state = passed then
      finish_release(c);
    endif;
    settle();
  end;
endruleset;

rule "ftl takes update"
  port.valid
==>
var l: lpn_t;
begin
  l := lpn_of(port.page);
  if port.kind = normal | port.kind = stale then
    assert !page[port.page].returned "buffer returned twice";
    page[port.page].returned := true;
  endif;
  if port.kind = normal | port.kind = redirected then
    if ftl[l].mapped then
      assert ftl[l].page <= port.page "older page mapped after a younger one";
    endif;
    ftl[l].mapped := true;
    ftl[l].page := port.page;
    ftl[l].block := port.block;
  endif;
  port.valid := false;
  undefine port.kind;
  undefine port.page;
  undefine port.block;
  settle();
end;

-- full table with an exposed head whose pair is not allocated

rule "full table frees head"
  next_page < PAGES & member_of(next_page) = 0 &
  !exists b: bank_t do bank[b].state = bank_open endexists &
  free_beyond_reservations() < OPEN_FREE &
  head() < PAGES & page[head()].state = exposed & !allocated(head() + 3)
==>
var h: page_t;
begin
  h := head();
  page[h].state := free;
  page[h].lost_data := true;
  settle();
end;

-- the script starts again once every page is free, so a stop anywhere else is a deadlock
rule "quiescent"
  next_page = PAGES & forall p: page_t do page[p].state = free endforall &
  !port.valid & failures = 0 & !rebuild.active &
  forall d: die_t do issue[d].count = 0 endforall &
  !exists s: sequence_t do exists q: page_t do decoder[s][q].busy endexists endexists
==>
begin
  for p: page_t do
    if is_data(p) then
      assert page[p].returned "buffer never returned";
    endif;
  endfor;
  for l: lpn_t do
    if ftl[l].mapped & !page[ftl[l].page].lost_data then
      assert flash[die_of(ftl[l].page)][ftl[l].block][offset_of(ftl[l].page)] = value_of(ftl[l].page)
        "mapped page does not hold its data";
    endif;
  endfor;
  start_script(scenario);
end;

invariant "bank owners"
  forall b: bank_t do
    (bank[b].state = bank_fill | bank[b].state = bank_ready) = (rebuild.active & rebuild.bank = b)
  endforall &
  forall b: bank_t do forall c: bank_t do
    b = c | bank[b].state != bank_open | bank[c].state != bank_open | bank[b].stripe != bank[c].stripe
  endforall endforall;
