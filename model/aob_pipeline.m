-- -----------------------------------------------------------------------------
-- aob_pipeline.m
-- Match, issue, completion and scanner pipelines by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PIPES       : 2;
  ADDRESSES   : 2;
  ENTRIES     : 2;
  SLOTS       : 2;
  TAGS        : 2;
  ROWS        : 2;
  ROWS_PIPE0  : 1;
  RETRY_LIMIT : 1;
  RESETS      : 1;
  LIVE_MAX    : 5;

  -- Completer Abort handling of the B1 stepping
  STEPPING_B1 : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  pipe_t    : 0..PIPES-1;
  address_t : 0..ADDRESSES-1;
  choice_t  : 0..ADDRESSES;
  entry_t   : scalarset(ENTRIES);
  slot_t    : scalarset(SLOTS);
  tag_t     : scalarset(TAGS);
  row_t     : 0..ROWS-1;
  length_t  : 0..ROWS;
  retry_t   : 0..RETRY_LIMIT;
  rank_t    : 0..LIVE_MAX-1;
  budget_t  : 0..RESETS;

  entry_state_t : enum { ALLOCATED, WAITING, READY, ISSUED };
  tag_state_t   : enum { FREE, LIVE, QUARANTINED };
  class_t       : enum { SUCCESS, REPLAY, FAILURE, NO_COMPLETION };
  cpl_status_t  : enum { CPL_SC, CPL_UR, CPL_CA, CPL_EP, CPL_NONE };
  response_t    : enum { RSP_OK, RSP_REMOTE_ERROR, RSP_RETRY_EXHAUSTED };

  request_t : record
    address  : address_t;
    rank     : rank_t;
    sequence : rank_t;
  end;

  port_t : record
    full    : boolean;
    request : request_t;
  end;

  -- I1 output, matched in I2
  pick_t : record
    valid   : boolean;
    pipe    : pipe_t;
    request : request_t;
  end;

  -- I2 output, written in I3
  match_t : record
    valid   : boolean;
    entry   : entry_t;
    slot    : slot_t;
    address : address_t;
    hit     : boolean;
  end;

  entry_rec_t : record
    valid         : boolean;
    address       : address_t;
    tail          : boolean;
    has_successor : boolean;
    successor     : entry_t;
    state         : entry_state_t;
    slot          : slot_t;
    retries       : retry_t;
  end;

  slot_rec_t : record
    valid      : boolean;
    pipe       : pipe_t;
    request    : request_t;
    done       : boolean;
    status     : response_t;
    value_slot : slot_t;
  end;

  tag_rec_t : record
    state    : tag_state_t;
    accepted : boolean;
    slot     : slot_t;
    entry    : entry_t;
  end;

  link_rec_t : record
    pending : boolean;
    slot    : slot_t;
    epoch   : boolean;
  end;

  tx_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  -- C0 capture and C1 lookup
  completion_t : record
    valid      : boolean;
    tag        : tag_t;
    status     : cpl_status_t;
    value_slot : slot_t;
    epoch      : boolean;
  end;

  -- C1 output, applied in C2
  result_t : record
    valid      : boolean;
    entry      : entry_t;
    slot       : slot_t;
    class      : class_t;
    value_slot : slot_t;
  end;

  scan_t : record
    valid : boolean;
    tag   : tag_t;
    state : tag_state_t;
  end;

  queue_t : record
    reserved : length_t;
    length   : length_t;
    rows     : array [row_t] of slot_t;
  end;

  response_reg_t : record
    valid : boolean;
    slot  : slot_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  phase            : 0..1;
  ports            : array [pipe_t] of port_t;
  oldest_port      : pipe_t;
  pick             : pick_t;
  match            : match_t;
  entries          : array [entry_t] of entry_rec_t;
  slots            : array [slot_t] of slot_rec_t;
  queues           : array [pipe_t] of queue_t;
  tags             : array [tag_t] of tag_rec_t;
  links            : array [tag_t] of link_rec_t;
  tx               : tx_t;
  capture          : completion_t;
  result           : result_t;
  scan             : scan_t;
  exhausted        : result_t;
  responses        : array [pipe_t] of response_reg_t;
  reset_quarantine : boolean;
  epoch            : boolean;
  resets_left      : budget_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function other(p : pipe_t) : pipe_t;
begin
  return PIPES - 1 - p;
end;

function rows(p : pipe_t) : length_t;
begin
  if p = 0 then
    return ROWS_PIPE0;
  endif;
  return ROWS;
end;

function can_pick(p : pipe_t) : boolean;
begin
  return (exists e : entry_t do !entries[e].valid endexists)
         & (exists s : slot_t do !slots[s].valid endexists)
         & queues[p].reserved < rows(p);
end;

function live_count(a : address_t) : rank_t;
var
  count : 0..LIVE_MAX;
begin
  count := 0;
  for p : pipe_t do
    if ports[p].full & ports[p].request.address = a then
      count := count + 1;
    endif;
  endfor;
  if pick.valid & pick.request.address = a then
    count := count + 1;
  endif;
  for s : slot_t do
    if slots[s].valid & slots[s].request.address = a then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function stream_count(p : pipe_t) : rank_t;
var
  count : 0..LIVE_MAX;
begin
  count := 0;
  if pick.valid & pick.pipe = p then
    count := count + 1;
  endif;
  for s : slot_t do
    if slots[s].valid & slots[s].pipe = p then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function classify(status : cpl_status_t) : class_t;
begin
  switch status
  case CPL_SC:
    return SUCCESS;
  case CPL_UR:
    return FAILURE;
  case CPL_CA:
    if STEPPING_B1 then
      return FAILURE;
    endif;
    return REPLAY;
  case CPL_EP:
    return REPLAY;
  else
    error "no completion to classify";
  endswitch;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure clear_tag(t : tag_t; state : tag_state_t);
begin
  undefine tags[t];
  tags[t].state := state;
end;

procedure clear_link(t : tag_t);
begin
  undefine links[t];
  links[t].pending := false;
end;

procedure clear_result();
begin
  undefine result;
  result.valid := false;
end;

procedure clear_exhausted();
begin
  undefine exhausted;
  exhausted.valid := false;
end;

-- A read of a tag row is stale once that tag changes state.
procedure touch_tag(t : tag_t);
begin
  if scan.valid & scan.tag = t then
    undefine scan;
    scan.valid := false;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Release, promotion and done
-- -----------------------------------------------------------------------------

procedure release(e : entry_t);
var
  next : entry_t;
begin
  assert entries[e].valid & entries[e].state = ISSUED "release of an entry that is not issued";
  if entries[e].has_successor then
    next := entries[e].successor;
    assert entries[next].valid "successor is not allocated";
    assert entries[next].state = WAITING "successor is not waiting";
    assert entries[next].address = entries[e].address "successor on another address";
    entries[next].state := READY;
  else
    assert entries[e].tail "entry without successor is not the tail";
  endif;
  clear_entry(e);
end;

procedure finish(e : entry_t; status : response_t; value_slot : slot_t);
var
  s : slot_t;
begin
  s := entries[e].slot;
  assert slots[s].valid & !slots[s].done "slot done twice";
  slots[s].done := true;
  slots[s].status := status;
  if status = RSP_OK then
    slots[s].value_slot := value_slot;
  endif;
  release(e);
end;

-- -----------------------------------------------------------------------------
-- Start state and reset
-- -----------------------------------------------------------------------------

procedure clear_core(tag_state : tag_state_t);
begin
  phase := 0;
  for p : pipe_t do
    undefine ports[p];
    ports[p].full := false;
    undefine queues[p];
    queues[p].reserved := 0;
    queues[p].length := 0;
    undefine responses[p];
    responses[p].valid := false;
  endfor;
  undefine oldest_port;
  undefine pick;
  pick.valid := false;
  undefine match;
  match.valid := false;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  for t : tag_t do
    clear_tag(t, tag_state);
  endfor;
  undefine tx;
  tx.valid := false;
  undefine capture;
  capture.valid := false;
  clear_result();
  undefine scan;
  scan.valid := false;
  clear_exhausted();
end;

startstate "power on"
begin
  clear_core(FREE);
  for t : tag_t do
    clear_link(t);
  endfor;
  reset_quarantine := false;
  epoch := false;
  resets_left := RESETS;
end;

-- The host still owes completions for the tags of the dropped requests.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  epoch := !epoch;
  clear_core(QUARANTINED);
  reset_quarantine := true;
end;

rule "reset quarantine ends"
  reset_quarantine & forall t : tag_t do !links[t].pending endforall
==>
begin
  for t : tag_t do
    assert tags[t].state = QUARANTINED "tag left the reset quarantine early";
    clear_tag(t, FREE);
  endfor;
  reset_quarantine := false;
end;

ruleset t : tag_t do
  rule "host drops TLP"
    links[t].pending
  ==>
  begin
    clear_link(t);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Stages used in both phases
-- -----------------------------------------------------------------------------

procedure accept_tlp(tx_ready : boolean);
var
  t : tag_t;
  s : slot_t;
  a : address_t;
begin
  if tx.valid & tx_ready then
    t := tx.tag;
    s := tags[t].slot;
    assert !links[t].pending "tag reused while the host still owes its completion";

    a := slots[s].request.address;
    for x : slot_t do
      if x != s & slots[x].valid & slots[x].request.address = a
         & slots[x].request.rank < slots[s].request.rank then
        assert slots[x].done "same-address TLP overtakes an unfinished older request";
      endif;
    endfor;
    for p : pipe_t do
      if ports[p].full & ports[p].request.address = a then
        assert ports[p].request.rank > slots[s].request.rank "TLP sent before an older same-address request is matched";
      endif;
    endfor;
    if pick.valid & pick.request.address = a then
      assert pick.request.rank > slots[s].request.rank "TLP sent before an older same-address request is matched";
    endif;

    links[t].pending := true;
    links[t].slot := s;
    links[t].epoch := epoch;
    tags[t].accepted := true;
    undefine tx;
    tx.valid := false;
  endif;
end;

-- The transport is always ready for a response.
procedure accept_response(p : pipe_t);
var
  s : slot_t;
  a : address_t;
  r : rank_t;
begin
  if responses[p].valid then
    s := responses[p].slot;
    assert queues[p].length > 0 & queues[p].rows[0] = s "response is not the stream head";
    assert slots[s].pipe = p "response on the wrong pipe";
    assert slots[s].done "response before the request is done";
    assert slots[s].request.sequence = 0 "response out of stream order";
    if slots[s].status = RSP_OK then
      assert slots[s].value_slot = s "response carries another request's value";
    endif;
    a := slots[s].request.address;
    r := slots[s].request.rank;

    for x : slot_t do
      if slots[x].valid & x != s then
        if slots[x].request.address = a & slots[x].request.rank > r then
          slots[x].request.rank := slots[x].request.rank - 1;
        endif;
        if slots[x].pipe = p then
          slots[x].request.sequence := slots[x].request.sequence - 1;
        endif;
      endif;
    endfor;
    for q : pipe_t do
      if ports[q].full & ports[q].request.address = a & ports[q].request.rank > r then
        ports[q].request.rank := ports[q].request.rank - 1;
      endif;
    endfor;
    if ports[p].full then
      ports[p].request.sequence := ports[p].request.sequence - 1;
    endif;
    if pick.valid then
      if pick.request.address = a & pick.request.rank > r then
        pick.request.rank := pick.request.rank - 1;
      endif;
      if pick.pipe = p then
        pick.request.sequence := pick.request.sequence - 1;
      endif;
    endif;

    for row : row_t do
      if row < queues[p].length - 1 then
        queues[p].rows[row] := queues[p].rows[row + 1];
      endif;
    endfor;
    undefine queues[p].rows[queues[p].length - 1];
    queues[p].length := queues[p].length - 1;
    queues[p].reserved := queues[p].reserved - 1;

    undefine slots[s];
    slots[s].valid := false;
    undefine responses[p];
    responses[p].valid := false;
  endif;
end;

-- tp_reqN_ready comes from a register, so only a port empty at the start of
-- the cycle takes a request.
procedure accept_requests(choice0 : choice_t; choice1 : choice_t; empty0 : boolean; empty1 : boolean);
var
  both : boolean;
begin
  both := false;
  if empty0 & choice0 < ADDRESSES then
    ports[0].request.rank := live_count(choice0);
    ports[0].request.sequence := stream_count(0);
    ports[0].request.address := choice0;
    ports[0].full := true;
  endif;
  if empty1 & choice1 < ADDRESSES then
    ports[1].request.rank := live_count(choice1);
    ports[1].request.sequence := stream_count(1);
    ports[1].request.address := choice1;
    ports[1].full := true;
    both := empty0 & choice0 < ADDRESSES;
  endif;
  if ports[0].full & ports[1].full & isundefined(oldest_port) then
    if both | (empty1 & choice1 < ADDRESSES) then
      oldest_port := 0;
    else
      oldest_port := 1;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Even cycle: I1, I3, C0, C2, scanner decision
-- -----------------------------------------------------------------------------

ruleset choice0 : choice_t; choice1 : choice_t; tx_ready : boolean;
        host_tag : tag_t; host_status : cpl_status_t do
  rule "even cycle"
    phase = 0
    & (choice0 = ADDRESSES | !ports[0].full)
    & (choice1 = ADDRESSES | !ports[1].full)
    & (tx.valid | !tx_ready)
    & (host_status = CPL_NONE | links[host_tag].pending)
  ==>
  var
    empty0 : boolean;
    empty1 : boolean;
    p      : pipe_t;
    e      : entry_t;
    t      : tag_t;
  begin
    empty0 := !ports[0].full;
    empty1 := !ports[1].full;

    -- I1 pick, oldest first
    for q : pipe_t do
      if !pick.valid & ports[q].full & can_pick(q)
         & (!ports[other(q)].full
            | oldest_port = q
            | (!can_pick(other(q))
               & ports[other(q)].request.address != ports[q].request.address)) then
        pick.valid := true;
        pick.pipe := q;
        pick.request := ports[q].request;
        queues[q].reserved := queues[q].reserved + 1;
        undefine ports[q];
        ports[q].full := false;
        undefine oldest_port;
      endif;
    endfor;

    -- I3 entry write and queue push
    if match.valid then
      e := match.entry;
      entries[e].address := match.address;
      entries[e].tail := true;
      entries[e].has_successor := false;
      entries[e].slot := match.slot;
      entries[e].retries := 0;
      if match.hit then
        entries[e].state := WAITING;
      else
        entries[e].state := READY;
      endif;
      p := slots[match.slot].pipe;
      queues[p].rows[queues[p].length] := match.slot;
      queues[p].length := queues[p].length + 1;
      undefine match;
      match.valid := false;
    endif;

    -- C2 after I3, so that a promotion of the entry just written wins
    if result.valid then
      e := result.entry;
      switch result.class
      case SUCCESS:
        finish(e, RSP_OK, result.value_slot);
      case FAILURE:
        finish(e, RSP_REMOTE_ERROR, result.value_slot);
      case REPLAY:
        if entries[e].retries < RETRY_LIMIT then
          entries[e].retries := entries[e].retries + 1;
          entries[e].state := READY;
        else
          finish(e, RSP_RETRY_EXHAUSTED, result.value_slot);
        endif;
      endswitch;
      clear_result();
    elsif exhausted.valid then
      finish(exhausted.entry, RSP_RETRY_EXHAUSTED, exhausted.slot);
      clear_exhausted();
    endif;

    -- scanner decision on the row read last cycle
    if scan.valid then
      t := scan.tag;
      if scan.state = LIVE then
        assert tags[t].state = LIVE "stale scanner read was not dropped";
        e := tags[t].entry;
        clear_tag(t, QUARANTINED);
        if entries[e].retries < RETRY_LIMIT then
          entries[e].retries := entries[e].retries + 1;
          entries[e].state := READY;
        else
          assert !exhausted.valid "second timeout result while one waits";
          exhausted.valid := true;
          exhausted.entry := e;
          exhausted.slot := entries[e].slot;
        endif;
      else
        clear_tag(t, FREE);
      endif;
      undefine scan;
      scan.valid := false;
    endif;

    -- C0 capture
    if host_status != CPL_NONE then
      capture.valid := true;
      capture.tag := host_tag;
      capture.status := host_status;
      capture.value_slot := links[host_tag].slot;
      capture.epoch := links[host_tag].epoch;
      clear_link(host_tag);
    endif;

    accept_tlp(tx_ready);
    accept_response(0);
    accept_response(1);
    accept_requests(choice0, choice1, empty0, empty1);
    phase := 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Odd cycle: I2, I4, C1, scanner read, response choice
-- -----------------------------------------------------------------------------

ruleset choice0 : choice_t; choice1 : choice_t; tx_ready : boolean;
        issue_entry : entry_t; scan_tag : tag_t; scan_read : boolean do
  rule "odd cycle"
    phase = 1
    & (choice0 = ADDRESSES | !ports[0].full)
    & (choice1 = ADDRESSES | !ports[1].full)
    & (tx.valid | !tx_ready)
    & (!scan_read
       | (!exhausted.valid & tags[scan_tag].state = LIVE & tags[scan_tag].accepted)
       | (tags[scan_tag].state = QUARANTINED & !reset_quarantine & !links[scan_tag].pending))
    & ((entries[issue_entry].valid & entries[issue_entry].state = READY)
       | !exists x : entry_t do entries[x].valid & entries[x].state = READY endexists)
  ==>
  var
    empty0 : boolean;
    empty1 : boolean;
    e      : entry_t;
    s      : slot_t;
    t      : tag_t;
    a      : address_t;
    done   : boolean;
    freed  : boolean;
    freed_tag : tag_t;
  begin
    empty0 := !ports[0].full;
    empty1 := !ports[1].full;

    -- scanner read, seen as expired or out of quarantine
    if scan_read then
      scan.valid := true;
      scan.tag := scan_tag;
      scan.state := tags[scan_tag].state;
    endif;

    -- I2 match against every valid entry, then allocate
    if pick.valid then
      a := pick.request.address;
      done := false;
      for x : entry_t do
        if !done & !entries[x].valid then
          e := x;
          done := true;
        endif;
      endfor;
      assert done "no free entry at I2";
      done := false;
      for x : slot_t do
        if !done & !slots[x].valid then
          s := x;
          done := true;
        endif;
      endfor;
      assert done "no free slot at I2";

      match.valid := true;
      match.entry := e;
      match.slot := s;
      match.address := a;
      match.hit := false;
      for h : entry_t do
        if entries[h].valid & entries[h].state != ALLOCATED
           & entries[h].tail & entries[h].address = a then
          assert !match.hit "two tails on one address";
          match.hit := true;
          entries[h].tail := false;
          entries[h].has_successor := true;
          entries[h].successor := e;
        endif;
      endfor;

      entries[e].valid := true;
      entries[e].state := ALLOCATED;
      slots[s].valid := true;
      slots[s].pipe := pick.pipe;
      slots[s].request := pick.request;
      slots[s].done := false;
      undefine pick;
      pick.valid := false;
    endif;

    -- C1 tag lookup, completion frees its tag and wins over the scanner
    freed := false;
    if capture.valid then
      t := capture.tag;
      if tags[t].state = LIVE then
        assert tags[t].accepted "completion for a TLP not yet accepted";
        assert capture.epoch = epoch "completion from before a core reset reaches a live tag";
        assert capture.value_slot = tags[t].slot "completion applied to a request that does not own the tag";
        result.valid := true;
        result.entry := tags[t].entry;
        result.slot := tags[t].slot;
        result.class := classify(capture.status);
        result.value_slot := capture.value_slot;
        clear_tag(t, FREE);
        touch_tag(t);
        freed := true;
        freed_tag := t;
      endif;
      undefine capture;
      capture.valid := false;
    endif;

    -- I4 issue with a free tag, but not the tag freed in C1 this cycle
    accept_tlp(tx_ready);
    if !tx.valid & !reset_quarantine
       & entries[issue_entry].valid & entries[issue_entry].state = READY then
      done := false;
      for x : tag_t do
        if !done & tags[x].state = FREE & !(freed & freed_tag = x) then
          t := x;
          done := true;
        endif;
      endfor;
      if done then
        tags[t].state := LIVE;
        tags[t].accepted := false;
        tags[t].slot := entries[issue_entry].slot;
        tags[t].entry := issue_entry;
        entries[issue_entry].state := ISSUED;
        touch_tag(t);
        tx.valid := true;
        tx.tag := t;
      endif;
    endif;

    accept_response(0);
    accept_response(1);

    -- C3 response choice, one meta read per odd cycle
    done := false;
    for q : pipe_t do
      if !done & !responses[q].valid & queues[q].length > 0 then
        if slots[queues[q].rows[0]].done then
          responses[q].valid := true;
          responses[q].slot := queues[q].rows[0];
          done := true;
        endif;
      endif;
    endfor;

    accept_requests(choice0, choice1, empty0, empty1);
    phase := 0;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "a live tag belongs to exactly one issued entry"
  forall t : tag_t do
    tags[t].state = LIVE ->
      (entries[tags[t].entry].valid
       & entries[tags[t].entry].state = ISSUED
       & entries[tags[t].entry].slot = tags[t].slot
       & forall u : tag_t do
           (u != t & tags[u].state = LIVE) -> tags[u].entry != tags[t].entry
         endforall)
  endforall;

invariant "an issued entry owns a live tag or a result in flight"
  forall e : entry_t do
    (entries[e].valid & entries[e].state = ISSUED) ->
      ((exists t : tag_t do tags[t].state = LIVE & tags[t].entry = e endexists)
       | (result.valid & result.entry = e)
       | (exhausted.valid & exhausted.entry = e))
  endforall;

invariant "an entry points to its own unfinished slot"
  forall e : entry_t do
    (entries[e].valid & entries[e].state != ALLOCATED) ->
      (slots[entries[e].slot].valid & !slots[entries[e].slot].done
       & forall f : entry_t do
           (f != e & entries[f].valid & entries[f].state != ALLOCATED)
             -> entries[f].slot != entries[e].slot
         endforall)
  endforall;

invariant "at most one tail per address"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].valid & entries[f].valid
       & entries[e].state != ALLOCATED & entries[f].state != ALLOCATED
       & entries[e].tail & entries[f].tail)
        -> entries[e].address != entries[f].address
    endforall
  endforall;

invariant "a waiting entry has a predecessor"
  forall e : entry_t do
    (entries[e].valid & entries[e].state = WAITING) ->
      exists f : entry_t do
        entries[f].valid & entries[f].has_successor & entries[f].successor = e
      endexists
  endforall;

invariant "no TLP during the reset quarantine"
  reset_quarantine ->
    (!tx.valid & forall t : tag_t do tags[t].state != LIVE endforall);

invariant "reserved rows cover the pushed rows"
  forall p : pipe_t do
    queues[p].length <= queues[p].reserved & queues[p].reserved <= rows(p)
  endforall;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "every accepted request is answered"
  !pick.valid & !match.valid
  & forall p : pipe_t do !ports[p].full endforall
  & forall s : slot_t do !slots[s].valid endforall;
