-- -----------------------------------------------------------------------------
-- aob_messages.m
-- Request, tag and reset protocol at message level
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

  -- Pipe 0 has a one-row stream, so it fills while pipe 1 still has room.
  ROWS_PIPE0  : 1;
  RETRY_LIMIT : 1;
  RESETS      : 1;
  LIVE_MAX    : 4;

  -- Completer Abort handling of the B1 stepping
  STEPPING_B1 : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  pipe_t    : 0..PIPES-1;
  address_t : 0..ADDRESSES-1;
  entry_t   : scalarset(ENTRIES);
  slot_t    : scalarset(SLOTS);
  tag_t     : scalarset(TAGS);
  row_t     : 0..ROWS-1;
  length_t  : 0..ROWS;
  retry_t   : 0..RETRY_LIMIT;
  rank_t    : 0..LIVE_MAX-1;
  budget_t  : 0..RESETS;

  entry_state_t : enum { WAITING, READY, ISSUED };
  tag_state_t   : enum { FREE, LIVE, QUARANTINED };
  cpl_status_t  : enum { CPL_SC, CPL_UR, CPL_CA, CPL_EP };
  response_t    : enum { RSP_OK, RSP_REMOTE_ERROR, RSP_RETRY_EXHAUSTED };
  link_state_t  : enum { LINK_IDLE, LINK_REQUEST, LINK_COMPLETION };

  -- rank orders the live requests of one address, sequence those of one stream
  request_t : record
    address  : address_t;
    rank     : rank_t;
    sequence : rank_t;
  end;

  port_t : record
    full    : boolean;
    request : request_t;
  end;

  entry_rec_t : record
    valid         : boolean;
    address       : address_t;
    tail          : boolean;
    has_successor : boolean;
    successor     : entry_t;
    state         : entry_state_t;
    slot          : slot_t;
  end;

  slot_rec_t : record
    valid      : boolean;
    pipe       : pipe_t;
    request    : request_t;
    entry      : entry_t;
    retries    : retry_t;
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
    state  : link_state_t;
    slot   : slot_t;
    epoch  : boolean;
    status : cpl_status_t;
  end;

  queue_t : record
    length : length_t;
    rows   : array [row_t] of slot_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  ports            : array [pipe_t] of port_t;
  oldest_port      : pipe_t;
  entries          : array [entry_t] of entry_rec_t;
  slots            : array [slot_t] of slot_rec_t;
  tags             : array [tag_t] of tag_rec_t;
  queues           : array [pipe_t] of queue_t;
  tx_full          : boolean;
  tx_tag           : tag_t;
  links            : array [tag_t] of link_rec_t;
  core_in_reset    : boolean;
  reset_quarantine : boolean;
  epoch            : boolean;
  core_resets_left : budget_t;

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
         & queues[p].length < rows(p);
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
  for s : slot_t do
    if slots[s].valid & slots[s].request.address = a then
      count := count + 1;
    endif;
  endfor;
  return count;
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
  links[t].state := LINK_IDLE;
end;

-- -----------------------------------------------------------------------------
-- Release and replay
-- -----------------------------------------------------------------------------

procedure release(e : entry_t);
var
  next : entry_t;
begin
  assert entries[e].valid & entries[e].state = ISSUED "release of an entry that is not issued";
  if entries[e].has_successor then
    next := entries[e].successor;
    assert entries[next].valid & entries[next].state = WAITING "successor is not waiting";
    assert entries[next].address = entries[e].address "successor on another address";
    entries[next].state := READY;
  else
    assert entries[e].tail "entry without successor is not the tail";
  endif;
  clear_entry(e);
end;

procedure finish(e : entry_t; status : response_t);
var
  s : slot_t;
begin
  s := entries[e].slot;
  assert slots[s].valid & !slots[s].done "slot finished twice";
  slots[s].done := true;
  slots[s].status := status;
  undefine slots[s].entry;
  undefine slots[s].retries;
  release(e);
end;

procedure replay_or_exhaust(e : entry_t);
var
  s : slot_t;
begin
  s := entries[e].slot;
  if slots[s].retries < RETRY_LIMIT then
    slots[s].retries := slots[s].retries + 1;
    entries[e].state := READY;
  else
    finish(e, RSP_RETRY_EXHAUSTED);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "power on"
begin
  for p : pipe_t do
    undefine ports[p];
    ports[p].full := false;
    undefine queues[p];
    queues[p].length := 0;
  endfor;
  undefine oldest_port;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  for t : tag_t do
    clear_tag(t, FREE);
    clear_link(t);
  endfor;
  tx_full := false;
  undefine tx_tag;
  core_in_reset := false;
  reset_quarantine := false;
  epoch := false;
  core_resets_left := RESETS;
end;

-- -----------------------------------------------------------------------------
-- Ingress
-- -----------------------------------------------------------------------------

ruleset p : pipe_t; a : address_t do
  rule "request accepted"
    !core_in_reset & !ports[p].full
  ==>
  begin
    ports[p].request.rank := live_count(a);
    ports[p].request.sequence := queues[p].length;
    ports[p].request.address := a;
    ports[p].full := true;
    if ports[other(p)].full then
      oldest_port := other(p);
    endif;
  end;
endruleset;

-- A waiting older request may be passed only by a request on another address.
ruleset p : pipe_t; e : entry_t; s : slot_t do
  rule "request picked and matched"
    !core_in_reset & ports[p].full & !entries[e].valid & !slots[s].valid
    & queues[p].length < rows(p)
    & (!ports[other(p)].full
       | oldest_port = p
       | (!can_pick(other(p))
          & ports[other(p)].request.address != ports[p].request.address))
  ==>
  var
    a   : address_t;
    hit : boolean;
  begin
    a := ports[p].request.address;
    hit := false;

    for h : entry_t do
      if entries[h].valid & entries[h].tail & entries[h].address = a then
        assert !hit "two tails on one address";
        hit := true;
        entries[h].tail := false;
        entries[h].has_successor := true;
        entries[h].successor := e;
      endif;
    endfor;

    entries[e].valid := true;
    entries[e].address := a;
    entries[e].tail := true;
    entries[e].has_successor := false;
    entries[e].slot := s;
    if hit then
      entries[e].state := WAITING;
    else
      entries[e].state := READY;
    endif;

    slots[s].valid := true;
    slots[s].pipe := p;
    slots[s].request := ports[p].request;
    slots[s].entry := e;
    slots[s].retries := 0;
    slots[s].done := false;

    queues[p].rows[queues[p].length] := s;
    queues[p].length := queues[p].length + 1;

    undefine ports[p];
    ports[p].full := false;
    undefine oldest_port;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Issue
-- -----------------------------------------------------------------------------

ruleset e : entry_t; t : tag_t do
  rule "TLP issued"
    !core_in_reset & !reset_quarantine & !tx_full
    & entries[e].valid & entries[e].state = READY & tags[t].state = FREE
  ==>
  begin
    tags[t].state := LIVE;
    tags[t].accepted := false;
    tags[t].slot := entries[e].slot;
    tags[t].entry := e;
    entries[e].state := ISSUED;
    tx_full := true;
    tx_tag := t;
  end;
endruleset;

rule "TLP accepted by pcie_tx"
  !core_in_reset & tx_full
==>
begin
  assert links[tx_tag].state = LINK_IDLE "tag reused while the host still owes its completion";
  links[tx_tag].state := LINK_REQUEST;
  links[tx_tag].slot := tags[tx_tag].slot;
  links[tx_tag].epoch := epoch;
  tags[tx_tag].accepted := true;
  tx_full := false;
  undefine tx_tag;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

-- A successful or poisoned completion means the atomic was applied at the host.
ruleset t : tag_t; status : cpl_status_t do
  rule "host executes TLP"
    links[t].state = LINK_REQUEST
  ==>
  var
    s : slot_t;
    a : address_t;
  begin
    s := links[t].slot;
    if (status = CPL_SC | status = CPL_EP) & links[t].epoch = epoch then
      assert slots[s].valid & !slots[s].done "host executes a finished request";
      a := slots[s].request.address;
      for x : slot_t do
        if x != s & slots[x].valid & slots[x].request.address = a
           & slots[x].request.rank < slots[s].request.rank then
          assert slots[x].done "same-address request overtakes an older one at the host";
        endif;
      endfor;
      for p : pipe_t do
        if ports[p].full & ports[p].request.address = a then
          assert ports[p].request.rank > slots[s].request.rank "host executes a request before an older one is matched";
        endif;
      endfor;
    endif;
    links[t].state := LINK_COMPLETION;
    links[t].status := status;
  end;
endruleset;

ruleset t : tag_t do
  rule "host loses TLP or completion"
    links[t].state != LINK_IDLE
  ==>
  begin
    clear_link(t);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Completion
-- -----------------------------------------------------------------------------

ruleset t : tag_t do
  rule "completion accepted"
    !core_in_reset & links[t].state = LINK_COMPLETION
  ==>
  var
    e      : entry_t;
    s      : slot_t;
    status : cpl_status_t;
  begin
    status := links[t].status;

    switch tags[t].state
    case FREE, QUARANTINED:
      -- unexpected, dropped and counted
    case LIVE:
      assert tags[t].accepted "completion for a TLP not yet accepted";
      assert links[t].epoch = epoch "completion from before a core reset reaches a live tag";
      assert links[t].slot = tags[t].slot "completion applied to a request that does not own the tag";
      e := tags[t].entry;
      s := tags[t].slot;
      assert entries[e].valid & entries[e].state = ISSUED & entries[e].slot = s "tag owner is not an issued entry";
      clear_tag(t, FREE);

      switch status
      case CPL_SC:
        slots[s].value_slot := links[t].slot;
        finish(e, RSP_OK);
      case CPL_UR:
        finish(e, RSP_REMOTE_ERROR);
      case CPL_CA:
        if STEPPING_B1 then
          finish(e, RSP_REMOTE_ERROR);
        else
          replay_or_exhaust(e);
        endif;
      case CPL_EP:
        replay_or_exhaust(e);
      endswitch;
    endswitch;

    clear_link(t);
  end;
endruleset;

ruleset t : tag_t; status : cpl_status_t do
  rule "completion on a free tag"
    !core_in_reset & tags[t].state = FREE & links[t].state = LINK_IDLE
  ==>
  begin
    -- unexpected, dropped and counted
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Timeout and quarantine
-- -----------------------------------------------------------------------------

-- The host is assumed to have executed or dropped a TLP by the time it times
-- out, and to answer a timed-out tag within one more timeout interval.
ruleset t : tag_t do
  rule "completion timeout"
    !core_in_reset & tags[t].state = LIVE & tags[t].accepted
    & links[t].state != LINK_REQUEST
  ==>
  var
    e : entry_t;
  begin
    e := tags[t].entry;
    clear_tag(t, QUARANTINED);
    replay_or_exhaust(e);
  end;

  rule "quarantine ends"
    !core_in_reset & !reset_quarantine & tags[t].state = QUARANTINED
    & links[t].state = LINK_IDLE
  ==>
  begin
    clear_tag(t, FREE);
  end;
endruleset;

rule "reset quarantine ends"
  !core_in_reset & reset_quarantine
  & forall t : tag_t do links[t].state = LINK_IDLE endforall
==>
begin
  for t : tag_t do
    assert tags[t].state = QUARANTINED "tag left quarantine early";
    clear_tag(t, FREE);
  endfor;
  reset_quarantine := false;
end;

-- -----------------------------------------------------------------------------
-- Responses
-- -----------------------------------------------------------------------------

ruleset p : pipe_t do
  rule "response accepted"
    !core_in_reset & queues[p].length > 0 & slots[queues[p].rows[0]].done
  ==>
  var
    s : slot_t;
    a : address_t;
  begin
    s := queues[p].rows[0];
    assert slots[s].pipe = p "response on the wrong pipe";
    assert slots[s].request.sequence = 0 "response out of stream order";
    if slots[s].status = RSP_OK then
      assert slots[s].value_slot = s "response carries another request's value";
    endif;
    a := slots[s].request.address;

    for x : slot_t do
      if slots[x].valid & x != s then
        if slots[x].request.address = a & slots[x].request.rank > slots[s].request.rank then
          slots[x].request.rank := slots[x].request.rank - 1;
        endif;
        if slots[x].pipe = p then
          slots[x].request.sequence := slots[x].request.sequence - 1;
        endif;
      endif;
    endfor;
    for q : pipe_t do
      if ports[q].full & ports[q].request.address = a
         & ports[q].request.rank > slots[s].request.rank then
        ports[q].request.rank := ports[q].request.rank - 1;
      endif;
    endfor;
    if ports[p].full then
      ports[p].request.sequence := ports[p].request.sequence - 1;
    endif;

    for r : row_t do
      if r < queues[p].length - 1 then
        queues[p].rows[r] := queues[p].rows[r + 1];
      endif;
    endfor;
    undefine queues[p].rows[queues[p].length - 1];
    queues[p].length := queues[p].length - 1;

    undefine slots[s];
    slots[s].valid := false;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Core reset alone
-- -----------------------------------------------------------------------------

rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  epoch := !epoch;

  for p : pipe_t do
    undefine ports[p];
    ports[p].full := false;
    undefine queues[p];
    queues[p].length := 0;
  endfor;
  undefine oldest_port;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;
  for t : tag_t do
    clear_tag(t, QUARANTINED);
  endfor;
  tx_full := false;
  undefine tx_tag;
  reset_quarantine := true;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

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

invariant "an issued entry owns a live tag"
  forall e : entry_t do
    (entries[e].valid & entries[e].state = ISSUED) ->
      exists t : tag_t do tags[t].state = LIVE & tags[t].entry = e endexists
  endforall;

invariant "an unfinished slot has exactly one entry"
  forall s : slot_t do
    (slots[s].valid & !slots[s].done) ->
      (entries[slots[s].entry].valid & entries[slots[s].entry].slot = s)
  endforall;

invariant "an entry points to its own unfinished slot"
  forall e : entry_t do
    entries[e].valid ->
      (slots[entries[e].slot].valid & !slots[entries[e].slot].done
       & slots[entries[e].slot].entry = e
       & forall f : entry_t do
           (f != e & entries[f].valid) -> entries[f].slot != entries[e].slot
         endforall)
  endforall;

invariant "at most one tail per address"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entries[e].valid & entries[f].valid & entries[e].tail & entries[f].tail)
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

invariant "no TLP is issued during the reset quarantine"
  reset_quarantine ->
    (!tx_full & forall t : tag_t do tags[t].state != LIVE endforall);

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "every accepted request is answered"
  forall p : pipe_t do
    !ports[p].full & queues[p].length = 0
  endforall;
