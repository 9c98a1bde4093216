-- Request, completion and credit protocol of one channel, message by message

const
  SLOTS: 3;
  TAGS: 4;
  LINES: 2;
  RECORD_CREDITS: 2;

  -- Set false to let a stray completion arrive at any later time. A stale
  -- one must otherwise arrive before its slot is next allocated, a repeat
  -- before its slot is allocated for the second time after the original,
  -- and any other before the next RD or WR that names its slot and
  -- generation. Later, the one-bit generation can match and the stray is
  -- accepted in place of the real completion.
  STRAY_WINDOW: true;

type
  slot_t: scalarset(SLOTS);
  tag_t: scalarset(TAGS);
  line_t: 0..LINES - 1;
  gen_t: 0..1;
  credit_t: 0..SLOTS;
  record_credit_t: 0..RECORD_CREDITS;
  order_t: 0..SLOTS - 1;
  queue_index_t: 0..SLOTS - 1;
  fifo_index_t: 0..RECORD_CREDITS - 1;

  request_t: record
    valid: boolean;
    tag: tag_t;
    line: line_t;
    write: boolean;
    miss: boolean;
  end;

  slot_state_t: enum { FREE, QUEUED, ISSUED, DONE, RECORDED };
  stray_t: enum { NONE, STALE, REPEAT, REPEAT_LATE, OTHER };

  slot_entry_t: record
    state: slot_state_t;
    gen: gen_t;
    tag: tag_t;
    line: line_t;
    write: boolean;
    miss: boolean;
    order: order_t;
    completion_due: boolean;
  end;

  record_t: record
    tag: tag_t;
    write: boolean;
    failed: boolean;
    slot: slot_t;
    gen: gen_t;
  end;

  host_entry_t: record
    busy: boolean;
    write: boolean;
    miss: boolean;
    slot: slot_t;
    gen: gen_t;
  end;

var
  -- host
  host: array [tag_t] of host_entry_t;
  draining: boolean;

  -- ingress edges 1 to 3 and its credit counter
  req_ready: boolean;
  stage1: request_t;
  stage2: request_t;
  stage3: request_t;
  credits: credit_t;

  -- top to partition
  transport: array [queue_index_t] of request_t;
  transport_count: credit_t;
  free_queue: array [queue_index_t] of slot_t;
  free_count: credit_t;

  -- partition to ingress
  releases_in_flight: credit_t;

  -- partition
  slot: array [slot_t] of slot_entry_t;
  older: array [slot_t] of array [slot_t] of boolean;
  done_queue: array [queue_index_t] of slot_t;
  done_count: credit_t;
  record_credits: record_credit_t;

  -- completion FIFO and merger output register
  fifo: array [fifo_index_t] of record_t;
  fifo_count: record_credit_t;
  record_credits_in_flight: record_credit_t;
  rsp_valid: boolean;
  rsp: record_t;

  -- data path
  read_data: array [slot_t] of array [gen_t] of tag_t;
  stray: array [slot_t] of array [gen_t] of stray_t;

-- functions

function pipeline_count(): credit_t;
var n: credit_t;
begin
  n := 0;
  if stage1.valid then
    n := n + 1;
  endif;
  if stage2.valid then
    n := n + 1;
  endif;
  if stage3.valid then
    n := n + 1;
  endif;
  return n;
end;

function slots_in_use(): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function same_line(s: slot_t; t: slot_t): boolean;
begin
  return !slot[s].miss & !slot[t].miss & slot[s].line = slot[t].line;
end;

function no_stray(): boolean;
begin
  return forall s: slot_t do forall g: gen_t do stray[s][g] = NONE endforall endforall;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slot[s].tag;
  undefine slot[s].line;
  undefine slot[s].write;
  undefine slot[s].miss;
  undefine slot[s].order;
  slot[s].state := FREE;
  slot[s].completion_due := false;
  for t: slot_t do
    undefine older[s][t];
    undefine older[t][s];
  endfor;
end;

procedure push_done(s: slot_t);
begin
  assert done_count < SLOTS "done queue overflow";
  done_queue[done_count] := s;
  done_count := done_count + 1;
end;

procedure core_reset();
begin
  for t: tag_t do
    host[t].busy := false;
    undefine host[t].write;
    undefine host[t].miss;
    undefine host[t].slot;
    undefine host[t].gen;
  endfor;

  req_ready := false;
  clear_request(stage1);
  clear_request(stage2);
  clear_request(stage3);
  credits := SLOTS;

  for i: queue_index_t do
    undefine transport[i];
    undefine free_queue[i];
    undefine done_queue[i];
  endfor;
  transport_count := 0;
  free_count := 0;
  done_count := 0;
  releases_in_flight := 0;

  for s: slot_t do
    clear_slot(s);
    slot[s].gen := 0;
  endfor;
  record_credits := RECORD_CREDITS;

  for i: fifo_index_t do
    undefine fifo[i];
  endfor;
  fifo_count := 0;
  record_credits_in_flight := 0;
  rsp_valid := false;
  undefine rsp;

  for s: slot_t do
    for g: gen_t do
      undefine read_data[s][g];
    endfor;
  endfor;
end;

-- ingress clock edge

procedure ingress_edge(offer: request_t);
var ready_next: boolean;
begin
  ready_next := credits > pipeline_count() + 1;

  if stage3.valid then
    assert transport_count < SLOTS "transport overflow";
    transport[transport_count] := stage3;
    transport_count := transport_count + 1;
  endif;

  stage3 := stage2;
  if stage3.valid then
    assert credits > 0 "accepted request waits for a slot credit";
    credits := credits - 1;
  endif;

  stage2 := stage1;

  if offer.valid & req_ready then
    stage1 := offer;
    host[offer.tag].busy := true;
    host[offer.tag].write := offer.write;
    host[offer.tag].miss := offer.miss;
  else
    clear_request(stage1);
  endif;

  req_ready := ready_next;
end;

-- start

startstate "core reset"
  undefine host;
  undefine slot;
  undefine older;
  undefine stray;
  core_reset();
  for s: slot_t do
    for g: gen_t do
      stray[s][g] := NONE;
    endfor;
  endfor;
  draining := false;
endstartstate;

-- host and ingress

rule "ingress edge, no request"
  true
==>
var offer: request_t;
begin
  clear_request(offer);
  ingress_edge(offer);
end;

ruleset t: tag_t; l: line_t; w: boolean; m: boolean do
  rule "ingress edge, request taken"
    !draining & req_ready & !host[t].busy & (!m | l = 0)
  ==>
  var offer: request_t;
  begin
    offer.valid := true;
    offer.tag := t;
    offer.write := w;
    offer.miss := m;
    if m then
      undefine offer.line;
    else
      offer.line := l;
    endif;
    ingress_edge(offer);
  end;
end;

-- allocation

ruleset s: slot_t do
  rule "request reaches partition"
    transport_count > 0 & slot[s].state = FREE
  ==>
  var r: request_t;
  var n: order_t;
  begin
    r := transport[0];
    for i: queue_index_t do
      if i + 1 < transport_count then
        transport[i] := transport[i + 1];
      else
        undefine transport[i];
      endif;
    endfor;
    transport_count := transport_count - 1;

    if STRAY_WINDOW then
      for g: gen_t do
        if stray[s][g] = STALE | stray[s][g] = REPEAT_LATE then
          stray[s][g] := NONE;
        elsif stray[s][g] = REPEAT then
          stray[s][g] := REPEAT_LATE;
        endif;
      endfor;
    endif;

    slot[s].gen := 1 - slot[s].gen;
    slot[s].tag := r.tag;
    slot[s].write := r.write;
    slot[s].miss := r.miss;
    slot[s].completion_due := false;
    for t: slot_t do
      if !r.miss & slot[t].state = QUEUED then
        older[s][t] := true;
        older[t][s] := false;
      else
        undefine older[s][t];
        undefine older[t][s];
      endif;
    endfor;
    host[r.tag].slot := s;
    host[r.tag].gen := slot[s].gen;

    if r.miss then
      undefine slot[s].line;
      undefine slot[s].order;
      slot[s].state := DONE;
      push_done(s);
    else
      slot[s].line := r.line;
      n := 0;
      for t: slot_t do
        if t != s & slot[t].state = QUEUED & !slot[t].miss then
          if slot[t].line = r.line then
            n := n + 1;
          endif;
        endif;
      endfor;
      slot[s].order := n;
      slot[s].state := QUEUED;
    endif;
  end;
end;

rule "request finds no free slot"
  transport_count > 0 & forall s: slot_t do slot[s].state != FREE endforall
==>
begin
  error "request reaches a partition with no free slot";
end;

-- column command

ruleset s: slot_t do
  rule "RD or WR issued"
    slot[s].state = QUEUED & slot[s].order = 0
  ==>
  begin
    for t: slot_t do
      if t != s & slot[t].state = QUEUED & same_line(s, t) then
        assert !older[s][t] "same-line column commands out of arrival order";
        if slot[t].order > 0 then
          slot[t].order := slot[t].order - 1;
        endif;
      endif;
    endfor;

    if STRAY_WINDOW & stray[s][slot[s].gen] = OTHER then
      stray[s][slot[s].gen] := NONE;
    endif;

    if !slot[s].write then
      assert isundefined(read_data[s][slot[s].gen])
        "two outstanding reads share slot and generation";
      read_data[s][slot[s].gen] := slot[s].tag;
    endif;

    undefine slot[s].line;
    undefine slot[s].order;
    for t: slot_t do
      undefine older[s][t];
      undefine older[t][s];
    endfor;
    slot[s].completion_due := true;
    slot[s].state := ISSUED;
  end;
end;

-- completions

ruleset s: slot_t; repeat: boolean do
  rule "completion arrives"
    slot[s].completion_due
  ==>
  begin
    slot[s].completion_due := false;
    assert slot[s].state = ISSUED "completion for a slot that has not issued";
    slot[s].state := DONE;
    push_done(s);
    if repeat & !draining & no_stray() then
      stray[s][slot[s].gen] := REPEAT;
    endif;
  end;
end;

ruleset s: slot_t; g: gen_t do
  rule "stray completion sent"
    !draining & no_stray() & !(slot[s].state = ISSUED & slot[s].gen = g)
  ==>
  begin
    stray[s][g] := OTHER;
  end;

  rule "stray completion arrives"
    stray[s][g] != NONE
  ==>
  begin
    stray[s][g] := NONE;
    assert !(slot[s].state = ISSUED & slot[s].gen = g) "stray completion accepted";
  end;
end;

-- records

rule "record sent"
  done_count > 0 & record_credits > 0
==>
var s: slot_t;
begin
  s := done_queue[0];
  for i: queue_index_t do
    if i + 1 < done_count then
      done_queue[i] := done_queue[i + 1];
    else
      undefine done_queue[i];
    endif;
  endfor;
  done_count := done_count - 1;

  assert slot[s].state = DONE "record for a slot that is not done";
  assert fifo_count < RECORD_CREDITS "completion FIFO overflow";
  record_credits := record_credits - 1;
  fifo[fifo_count].tag := slot[s].tag;
  fifo[fifo_count].write := slot[s].write;
  fifo[fifo_count].failed := slot[s].miss;
  fifo[fifo_count].slot := s;
  fifo[fifo_count].gen := slot[s].gen;
  fifo_count := fifo_count + 1;
  undefine slot[s].write;
  undefine slot[s].miss;
  slot[s].state := RECORDED;
end;

rule "merger takes record"
  fifo_count > 0 & !rsp_valid
==>
begin
  rsp := fifo[0];
  rsp_valid := true;
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  record_credits_in_flight := record_credits_in_flight + 1;
end;

rule "record credit arrives"
  record_credits_in_flight > 0
==>
begin
  assert record_credits < RECORD_CREDITS "record credit overflow";
  record_credits := record_credits + 1;
  record_credits_in_flight := record_credits_in_flight - 1;
end;

-- response, free and slot credit

rule "response taken"
  rsp_valid
==>
var t: tag_t;
begin
  t := rsp.tag;
  assert host[t].busy "response for a tag that is not outstanding";
  assert !isundefined(host[t].slot) "response for a request that has no slot";
  assert host[t].slot = rsp.slot & host[t].gen = rsp.gen "response names another request's slot";
  assert host[t].write = rsp.write "response with the wrong write bit";
  assert host[t].miss = rsp.failed "response with the wrong error bit";
  if !rsp.write & !rsp.failed then
    assert !isundefined(read_data[rsp.slot][rsp.gen]) "read data missing";
    assert read_data[rsp.slot][rsp.gen] = t "read data of another request";
    undefine read_data[rsp.slot][rsp.gen];
  endif;

  host[t].busy := false;
  undefine host[t].write;
  undefine host[t].miss;
  undefine host[t].slot;
  undefine host[t].gen;

  assert free_count < SLOTS "free queue overflow";
  free_queue[free_count] := rsp.slot;
  free_count := free_count + 1;
  rsp_valid := false;
  undefine rsp;
end;

rule "free reaches partition"
  free_count > 0
==>
var s: slot_t;
begin
  s := free_queue[0];
  for i: queue_index_t do
    if i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    else
      undefine free_queue[i];
    endif;
  endfor;
  free_count := free_count - 1;

  assert slot[s].state = RECORDED "free for a slot that is not waiting for one";
  clear_slot(s);
  assert releases_in_flight < SLOTS "slot release overflow";
  releases_in_flight := releases_in_flight + 1;
end;

rule "slot credit reaches ingress"
  releases_in_flight > 0
==>
begin
  assert credits < SLOTS "slot credit overflow";
  credits := credits + 1;
  releases_in_flight := releases_in_flight - 1;
end;

-- core reset

rule "core reset"
  !draining
==>
begin
  for s: slot_t do
    for g: gen_t do
      if stray[s][g] != NONE then
        stray[s][g] := STALE;
      endif;
    endfor;
    if slot[s].completion_due then
      stray[s][slot[s].gen] := STALE;
    endif;
  endfor;
  core_reset();
end;

-- properties

invariant "slot credits conserved"
  credits + (stage3.valid ? 1 : 0) + transport_count + slots_in_use() + releases_in_flight = SLOTS;

invariant "record credits conserved"
  record_credits + fifo_count + record_credits_in_flight = RECORD_CREDITS;

invariant "each outstanding request keeps its slot"
  forall t: tag_t do
    (host[t].busy & !isundefined(host[t].slot)) ->
      (slot[host[t].slot].state != FREE
        & slot[host[t].slot].tag = t
        & slot[host[t].slot].gen = host[t].gen)
  endforall;

-- drain mode

-- A drain stops new requests, stray completions and resets. Every other rule
-- moves a request or a credit one step on, so a drain that is never stuck
-- empties the channel. The deadlock check finds a stuck drain.

function drained(): boolean;
begin
  return done_count = 0 & fifo_count = 0 & !rsp_valid & free_count = 0
    & transport_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid
    & credits = SLOTS & record_credits = RECORD_CREDITS
    & forall t: tag_t do !host[t].busy endforall;
end;

rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

rule "drain ends"
  draining & drained() & no_stray()
==>
begin
  draining := false;
end;
