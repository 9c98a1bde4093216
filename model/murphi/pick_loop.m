-- Pick loop of one channel, cycle by cycle, with both subchannel pickers

const
  SLOTS: 2;
  ROWS: 2;

  -- one bank in each group, refreshed in every group by one REFsb
  GROUPS: 2;

  -- timing in picks of one subchannel, one pick every two cycles
  T_RCD: 2;
  T_RP: 2;
  T_CCD_S: 2;
  T_CCD_L: 3;
  T_WR_RD: 3;
  T_RRD: 2;
  T_RFC: 3;
  WAIT_MAX: 2;

  -- picks of one subchannel between two refreshes coming due
  REFRESH_PICKS: 8;
  DEBT_MAX: 4;

  -- Parts of the previous-pick bypass. Set one false to drop it from the
  -- eligibility: the bank of the previous pick turns busy, a column command
  -- blocks the next column command, an ACT blocks the next ACT, and the slot
  -- just picked is not eligible.
  BYPASS_BANK: true;
  BYPASS_COLUMN: true;
  BYPASS_ACT: true;
  BYPASS_SLOT: true;

  -- Set false to let a REFsb in the pick register mark only the bank of the
  -- group named in its command fields busy, where every REFsb names group
  -- zero, instead of its bank in every group.
  REFRESH_BUSY_ALL_GROUPS: true;

  -- Set false to let a new slot count a same-line slot whose column command
  -- sits in the pick register and is retired at the allocation edge. The
  -- count then never reaches zero.
  ALLOCATION_BYPASS: true;

type
  sub_t: 0..1;
  group_t: scalarset(GROUPS);
  row_t: scalarset(ROWS);
  slot_t: scalarset(SLOTS);
  order_t: 0..SLOTS - 1;
  wait_t: 0..WAIT_MAX;
  distance_t: 1..WAIT_MAX + 1;
  debt_t: 0..DEBT_MAX;
  owed_t: 0..REFRESH_PICKS;

  kind_t: enum { IDLE, ACT, PRE, RD, WR, REF };
  candidate_t: enum { NO_CMD, OPEN, CLOSE, COLUMN };

  bank_t: record
    open: boolean;
    row: row_t;
    act_wait: wait_t;
    col_wait: wait_t;
  end;

  subchannel_t: record
    bank: array [group_t] of bank_t;
    rd_wait: array [group_t] of wait_t;
    wr_wait: array [group_t] of wait_t;
    rrd_wait: wait_t;
    debt: debt_t;
  end;

  pick_t: record
    kind: kind_t;
    group: group_t;
    row: row_t;
    slot: slot_t;
  end;

  eligible_t: record
    slot_cmd: array [slot_t] of candidate_t;
    refresh: boolean;
    refresh_close: array [group_t] of boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    sub: sub_t;
    group: group_t;
    row: row_t;
    write: boolean;
    order: order_t;
  end;

  arrival_t: record
    valid: boolean;
    target: slot_t;
    entry: slot_entry_t;
  end;

var
  phase: sub_t;
  owed_picks: array [sub_t] of owed_t;
  subchannel: array [sub_t] of subchannel_t;
  pick: array [sub_t] of pick_t;
  last_slot: array [sub_t] of slot_t;
  eligible: array [sub_t] of eligible_t;
  slot: array [slot_t] of slot_entry_t;
  older: array [slot_t] of array [slot_t] of boolean;

-- functions

function decrement(w: wait_t): wait_t;
begin
  if w > 0 then
    return w - 1;
  endif;
  return 0;
end;

-- A wait counts the picks still to go once the state holds the command.

function at_least(w: wait_t; picks: distance_t): wait_t;
begin
  if w > picks - 1 then
    return w;
  endif;
  return picks - 1;
end;

function same_line(x: slot_t; y: slot_t): boolean;
begin
  return slot[x].sub = slot[y].sub & slot[x].group = slot[y].group
    & slot[x].row = slot[y].row;
end;

function is_column(p: pick_t): boolean;
begin
  return p.kind = RD | p.kind = WR;
end;

function names_slot(p: pick_t; x: slot_t): boolean;
begin
  return p.kind != IDLE & p.kind != REF & !isundefined(p.slot) & p.slot = x;
end;

function was_last(s: sub_t; x: slot_t): boolean;
begin
  return !isundefined(last_slot[s]) & last_slot[s] = x;
end;

procedure clear_pick(var p: pick_t);
begin
  undefine p;
  p.kind := IDLE;
end;

procedure clear_eligible(var e: eligible_t);
begin
  for x: slot_t do
    e.slot_cmd[x] := NO_CMD;
  endfor;
  e.refresh := false;
  for g: group_t do
    e.refresh_close[g] := false;
  endfor;
end;

procedure free_slot(x: slot_t);
begin
  undefine slot[x];
  slot[x].valid := false;
  for y: slot_t do
    undefine older[x][y];
    undefine older[y][x];
  endfor;
end;

-- command of a picked candidate

function command_for(s: sub_t; x: slot_t; c: candidate_t): pick_t;
var p: pick_t;
begin
  undefine p;
  p.slot := x;
  p.group := slot[x].group;
  if c = OPEN then
    p.kind := ACT;
    p.row := slot[x].row;
  elsif c = CLOSE then
    p.kind := PRE;
  elsif slot[x].write then
    p.kind := WR;
  else
    p.kind := RD;
  endif;
  return p;
end;

-- eligibility, registered one cycle before the pick

function eligibility(s: sub_t): eligible_t;
var e: eligible_t;
var busy: array [group_t] of boolean;
var column_blocked: boolean;
var act_blocked: boolean;
var forced: boolean;
var g: group_t;
var all_closed: boolean;
begin
  clear_eligible(e);

  for h: group_t do
    busy[h] := false;
  endfor;
  column_blocked := false;
  act_blocked := false;
  if BYPASS_BANK then
    switch pick[s].kind
    case ACT, PRE, RD, WR:
      busy[pick[s].group] := true;
    case REF:
      if REFRESH_BUSY_ALL_GROUPS then
        for h: group_t do
          busy[h] := true;
        endfor;
      else
        busy[pick[s].group] := true;
      endif;
    else
    endswitch;
  endif;
  column_blocked := BYPASS_COLUMN & is_column(pick[s]);
  act_blocked := BYPASS_ACT & pick[s].kind = ACT;

  forced := subchannel[s].debt >= DEBT_MAX;

  for x: slot_t do
    if slot[x].valid & slot[x].sub = s & !forced
       & !(BYPASS_SLOT & names_slot(pick[s], x)) then
      g := slot[x].group;
      if busy[g] then
        e.slot_cmd[x] := NO_CMD;
      elsif !subchannel[s].bank[g].open then
        if subchannel[s].bank[g].act_wait <= 1 & subchannel[s].rrd_wait <= 1
           & !act_blocked then
          e.slot_cmd[x] := OPEN;
        endif;
      elsif subchannel[s].bank[g].row = slot[x].row then
        if slot[x].order = 0 & subchannel[s].bank[g].col_wait <= 1 & !column_blocked
           & ((slot[x].write & subchannel[s].wr_wait[g] <= 1)
              | (!slot[x].write & subchannel[s].rd_wait[g] <= 1)) then
          e.slot_cmd[x] := COLUMN;
        endif;
      else
        e.slot_cmd[x] := CLOSE;
      endif;
    endif;
  endfor;

  if subchannel[s].debt >= 1 then
    all_closed := true;
    for h: group_t do
      if subchannel[s].bank[h].open | subchannel[s].bank[h].act_wait > 1 | busy[h] then
        all_closed := false;
      endif;
      e.refresh_close[h] := subchannel[s].bank[h].open & !busy[h];
    endfor;
    e.refresh := all_closed;
  endif;

  return e;
end;

function nothing_eligible(s: sub_t): boolean;
begin
  return !eligible[s].refresh
    & forall g: group_t do !eligible[s].refresh_close[g] endforall
    & forall x: slot_t do eligible[s].slot_cmd[x] = NO_CMD endforall;
end;

-- timing and order monitor, run on the state that holds every earlier pick

procedure check_command(s: sub_t; p: pick_t);
var g: group_t;
begin
  if p.kind = IDLE then
    return;
  endif;

  if p.kind != REF then
    g := p.group;
  endif;

  switch p.kind
  case ACT:
    assert !subchannel[s].bank[g].open "ACT to an open bank";
    assert subchannel[s].bank[g].act_wait = 0 "tRP or tRFCsb broken";
    assert subchannel[s].rrd_wait = 0 "tRRD broken";
  case PRE:
    assert subchannel[s].bank[g].open "PRE to a closed bank";
  case RD, WR:
    assert slot[p.slot].valid "column command for a free slot";
    assert subchannel[s].bank[g].open & subchannel[s].bank[g].row = slot[p.slot].row
      "column command to a closed bank or another row";
    assert subchannel[s].bank[g].col_wait = 0 "tRCD broken";
    if p.kind = RD then
      assert subchannel[s].rd_wait[g] = 0 "tCCD or write to read broken";
    else
      assert subchannel[s].wr_wait[g] = 0 "tCCD broken";
    endif;
    for y: slot_t do
      if y != p.slot & slot[y].valid then
        if same_line(p.slot, y) then
          assert !older[p.slot][y] "same-line column commands out of arrival order";
        endif;
      endif;
    endfor;
  case REF:
    assert subchannel[s].debt >= 1 "REFsb with no refresh owed";
    for h: group_t do
      assert !subchannel[s].bank[h].open "REFsb to an open bank";
      assert subchannel[s].bank[h].act_wait = 0 "tRP before REFsb broken";
    endfor;
  else
  endswitch;

  if !isundefined(p.slot) then
    assert !was_last(s, p.slot) "slot picked in two picks in a row";
  endif;
end;

-- slot and bank update, one cycle after the pick

procedure apply_pick(s: sub_t);
var p: pick_t;
var g: group_t;
begin
  p := pick[s];

  for h: group_t do
    subchannel[s].bank[h].act_wait := decrement(subchannel[s].bank[h].act_wait);
    subchannel[s].bank[h].col_wait := decrement(subchannel[s].bank[h].col_wait);
    subchannel[s].rd_wait[h] := decrement(subchannel[s].rd_wait[h]);
    subchannel[s].wr_wait[h] := decrement(subchannel[s].wr_wait[h]);
  endfor;
  subchannel[s].rrd_wait := decrement(subchannel[s].rrd_wait);

  switch p.kind
  case ACT:
    g := p.group;
    subchannel[s].bank[g].open := true;
    subchannel[s].bank[g].row := p.row;
    subchannel[s].bank[g].col_wait := at_least(subchannel[s].bank[g].col_wait, T_RCD);
    subchannel[s].rrd_wait := at_least(subchannel[s].rrd_wait, T_RRD);

  case PRE:
    g := p.group;
    subchannel[s].bank[g].open := false;
    undefine subchannel[s].bank[g].row;
    subchannel[s].bank[g].act_wait := at_least(subchannel[s].bank[g].act_wait, T_RP);

  case RD, WR:
    for h: group_t do
      if h = p.group then
        subchannel[s].rd_wait[h] := at_least(subchannel[s].rd_wait[h], T_CCD_L);
        subchannel[s].wr_wait[h] := at_least(subchannel[s].wr_wait[h], T_CCD_L);
      else
        subchannel[s].rd_wait[h] := at_least(subchannel[s].rd_wait[h], T_CCD_S);
        subchannel[s].wr_wait[h] := at_least(subchannel[s].wr_wait[h], T_CCD_S);
      endif;
      if p.kind = WR then
        subchannel[s].rd_wait[h] := at_least(subchannel[s].rd_wait[h], T_WR_RD);
      endif;
    endfor;

  case REF:
    for h: group_t do
      subchannel[s].bank[h].act_wait := at_least(subchannel[s].bank[h].act_wait, T_RFC);
    endfor;
    subchannel[s].debt := subchannel[s].debt - 1;

  else
  endswitch;

  -- retire the slot and release younger same-line slots
  if is_column(p) then
    for y: slot_t do
      if y != p.slot & slot[y].valid then
        if same_line(p.slot, y) & slot[y].order > 0 then
          assert older[y][p.slot] "order count of an older slot decremented";
          slot[y].order := slot[y].order - 1;
        endif;
      endif;
    endfor;
    free_slot(p.slot);
  endif;

  -- only the slot of the last pick is kept, for the monitor
  if (p.kind = ACT | p.kind = PRE) & !isundefined(p.slot) then
    last_slot[s] := p.slot;
  else
    undefine last_slot[s];
  endif;
  clear_pick(pick[s]);
end;

-- one clock edge

procedure clock_edge(arrival: arrival_t; choice: pick_t; due: boolean);
var a: sub_t;
var u: sub_t;
var next_eligible: eligible_t;
var matches: order_t;
var retiring: boolean;
var owed: debt_t;
var f: slot_t;
begin
  a := phase;
  u := 1 - a;

  -- pick of subchannel a
  check_command(a, choice);

  -- eligibility of subchannel u, from the state before its last pick lands
  next_eligible := eligibility(u);

  -- same-line count of the new slot, from the slot table before this edge
  if arrival.valid then
    matches := 0;
    for y: slot_t do
      if slot[y].valid then
        retiring := false;
        if ALLOCATION_BYPASS & is_column(pick[u]) then
          retiring := pick[u].slot = y;
        endif;
        if slot[y].sub = arrival.entry.sub & slot[y].group = arrival.entry.group
           & slot[y].row = arrival.entry.row & !retiring then
          matches := matches + 1;
        endif;
      endif;
    endfor;
  endif;

  -- last pick of subchannel u lands
  apply_pick(u);

  -- allocation
  if arrival.valid then
    f := arrival.target;
    assert !slot[f].valid "allocation into a busy slot";
    slot[f] := arrival.entry;
    slot[f].order := matches;
    for y: slot_t do
      if y != f & slot[y].valid then
        older[f][y] := true;
        older[y][f] := false;
      else
        undefine older[f][y];
        undefine older[y][f];
      endif;
    endfor;
  endif;

  eligible[u] := next_eligible;
  pick[a] := choice;
  undefine last_slot[a];

  -- A refresh comes due on subchannel a. Four owed must be paid within
  -- REFRESH_PICKS picks, before the next one comes due.
  owed := subchannel[a].debt;
  if due then
    subchannel[a].debt := subchannel[a].debt + 1;
    owed := owed + 1;
  endif;
  if choice.kind = REF then
    owed := owed - 1;
  endif;
  if owed = DEBT_MAX then
    if isundefined(owed_picks[a]) then
      owed_picks[a] := 0;
    else
      owed_picks[a] := owed_picks[a] + 1;
    endif;
    assert owed_picks[a] < REFRESH_PICKS "refresh debt above four";
  else
    undefine owed_picks[a];
  endif;

  phase := u;
end;

-- start, every bank closed after reset

startstate "core reset"
  phase := 0;
  for s: sub_t do
    for g: group_t do
      subchannel[s].bank[g].open := false;
      undefine subchannel[s].bank[g].row;
      subchannel[s].bank[g].act_wait := 0;
      subchannel[s].bank[g].col_wait := 0;
      subchannel[s].rd_wait[g] := 0;
      subchannel[s].wr_wait[g] := 0;
    endfor;
    subchannel[s].rrd_wait := 0;
    undefine last_slot[s];
    subchannel[s].debt := 0;
    undefine owed_picks[s];
    clear_pick(pick[s]);
    clear_eligible(eligible[s]);
  endfor;
  for x: slot_t do
    free_slot(x);
  endfor;
endstartstate;

-- one rule for each pick choice, arrival and due refresh

function request_of(f: slot_t; s: sub_t; g: group_t; r: row_t; w: boolean): arrival_t;
var a: arrival_t;
begin
  a.valid := true;
  a.target := f;
  a.entry.valid := true;
  a.entry.sub := s;
  a.entry.group := g;
  a.entry.row := r;
  a.entry.write := w;
  a.entry.order := 0;
  return a;
end;

function no_request(): arrival_t;
var a: arrival_t;
begin
  undefine a;
  a.valid := false;
  return a;
end;

function refresh_pick(kind: kind_t): pick_t;
var p: pick_t;
begin
  clear_pick(p);
  p.kind := kind;
  return p;
end;

-- Groups are symmetric, so any one group stands for group zero.
function refresh_command(g: group_t): pick_t;
var p: pick_t;
begin
  clear_pick(p);
  p.kind := REF;
  if !REFRESH_BUSY_ALL_GROUPS then
    p.group := g;
  endif;
  return p;
end;

function refresh_close(g: group_t): pick_t;
var p: pick_t;
begin
  clear_pick(p);
  p.kind := PRE;
  p.group := g;
  return p;
end;

function slot_pick(x: slot_t): pick_t;
begin
  return command_for(phase, x, eligible[phase].slot_cmd[x]);
end;

-- Refresh comes due on subchannel 0 only. Subchannel 1 runs the same
-- logic, and dues on both multiply the state count past our time limit.

function due_allowed(due: boolean): boolean;
begin
  return !due | (phase = 0 & subchannel[phase].debt < DEBT_MAX);
end;

ruleset due: boolean do

  ruleset x: slot_t do
    rule "pick a slot command"
      due_allowed(due) & eligible[phase].slot_cmd[x] != NO_CMD
    ==>
    begin
      clock_edge(no_request(), slot_pick(x), due);
    end;
  end;

  ruleset zero: group_t do
    rule "pick REFsb"
      due_allowed(due) & eligible[phase].refresh
    ==>
    begin
      clock_edge(no_request(), refresh_command(zero), due);
    end;
  end;

  ruleset h: group_t do
    rule "pick PRE for refresh"
      due_allowed(due) & eligible[phase].refresh_close[h]
    ==>
    begin
      clock_edge(no_request(), refresh_close(h), due);
    end;
  end;

  rule "no pick"
    due_allowed(due) & nothing_eligible(phase)
  ==>
  begin
    clock_edge(no_request(), refresh_pick(IDLE), due);
  end;

  ruleset f: slot_t; s: sub_t; g: group_t; r: row_t; w: boolean do

    ruleset x: slot_t do
      rule "pick a slot command, request arrives"
        !slot[f].valid & due_allowed(due) & eligible[phase].slot_cmd[x] != NO_CMD
      ==>
      begin
        clock_edge(request_of(f, s, g, r, w), slot_pick(x), due);
      end;
    end;

    ruleset zero: group_t do
      rule "pick REFsb, request arrives"
        !slot[f].valid & due_allowed(due) & eligible[phase].refresh
      ==>
      begin
        clock_edge(request_of(f, s, g, r, w), refresh_command(zero), due);
      end;
    end;

    ruleset h: group_t do
      rule "pick PRE for refresh, request arrives"
        !slot[f].valid & due_allowed(due) & eligible[phase].refresh_close[h]
      ==>
      begin
        clock_edge(request_of(f, s, g, r, w), refresh_close(h), due);
      end;
    end;

    rule "no pick, request arrives"
      !slot[f].valid & due_allowed(due) & nothing_eligible(phase)
    ==>
    begin
      clock_edge(request_of(f, s, g, r, w), refresh_pick(IDLE), due);
    end;
  end;
end;

-- properties

-- A count that no older slot can decrement again never reaches zero, and
-- its slot waits for ever.

function older_same_line(y: slot_t): order_t;
var n: order_t;
begin
  n := 0;
  for x: slot_t do
    if x != y & slot[x].valid then
      if same_line(x, y) & older[y][x] then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "order count equals older same-line slots"
  forall y: slot_t do
    slot[y].valid -> slot[y].order = older_same_line(y)
  endforall;
