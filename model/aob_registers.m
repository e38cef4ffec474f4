-- -----------------------------------------------------------------------------
-- aob_registers.m
-- Register handshake across clk_fabric and clk_core resets
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  RESETS : 1;

  -- The fabric reset lasts until the core has seen the request fall and has
  -- dropped its acknowledge. Set false to see a write lost after that reset.
  FABRIC_RESET_OUTLASTS_ACK : true;

  -- The fabric sees every core reset through an asynchronously set
  -- synchronizer, and the core reset lasts until the core has seen the
  -- request fall. Set false to see a write that ended with ERROR take effect.
  CORE_RESET_OUTLASTS_REQUEST : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  budget_t  : 0..RESETS;
  access_t  : enum { AHB_IDLE, AHB_WAIT, AHB_CLOSE };
  outcome_t : enum { NO_ACCESS, PENDING, ENDED_OKAY, ENDED_ERROR, ABANDONED };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  access_phase       : access_t;
  request_level      : boolean;
  request_seen       : boolean;
  acknowledge_level  : boolean;
  acknowledge_seen   : boolean;
  core_in_reset      : boolean;
  core_reset_seen    : boolean;
  fabric_in_reset    : boolean;
  write_applied      : boolean;
  outcome            : outcome_t;
  core_resets_left   : budget_t;
  fabric_resets_left : budget_t;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "power on"
begin
  access_phase := AHB_IDLE;
  request_level := false;
  request_seen := false;
  acknowledge_level := false;
  acknowledge_seen := false;
  core_in_reset := false;
  core_reset_seen := false;
  fabric_in_reset := false;
  write_applied := false;
  outcome := NO_ACCESS;
  core_resets_left := RESETS;
  fabric_resets_left := RESETS;
end;

-- -----------------------------------------------------------------------------
-- Slave on clk_fabric
-- -----------------------------------------------------------------------------

-- An access that finds the core in reset ends with ERROR and never raises
-- the request, so the core cannot apply it after its reset ends.
rule "AHB write refused"
  !fabric_in_reset & access_phase = AHB_IDLE & core_reset_seen
==>
begin
  write_applied := false;
  outcome := ENDED_ERROR;
end;

rule "AHB write started"
  !fabric_in_reset & access_phase = AHB_IDLE & !acknowledge_seen & !core_reset_seen
==>
begin
  access_phase := AHB_WAIT;
  request_level := true;
  write_applied := false;
  outcome := PENDING;
end;

rule "AHB write ends with OKAY"
  !fabric_in_reset & access_phase = AHB_WAIT & acknowledge_seen & !core_reset_seen
==>
begin
  assert write_applied "OKAY for a write that the core did not apply";
  access_phase := AHB_CLOSE;
  request_level := false;
  outcome := ENDED_OKAY;
end;

rule "AHB write ends with ERROR"
  !fabric_in_reset & access_phase = AHB_WAIT & core_reset_seen
==>
begin
  access_phase := AHB_CLOSE;
  request_level := false;
  outcome := ENDED_ERROR;
end;

rule "AHB handshake closed"
  !fabric_in_reset & access_phase = AHB_CLOSE & !acknowledge_seen
==>
begin
  access_phase := AHB_IDLE;
end;

-- -----------------------------------------------------------------------------
-- Register file on clk_core
-- -----------------------------------------------------------------------------

rule "core applies register write"
  !core_in_reset & request_seen & !acknowledge_level
==>
begin
  assert outcome = PENDING | outcome = ABANDONED "core applies a write that already ended";
  write_applied := true;
  acknowledge_level := true;
end;

rule "core drops acknowledge"
  !core_in_reset & !request_seen & acknowledge_level
==>
begin
  acknowledge_level := false;
end;

-- -----------------------------------------------------------------------------
-- Synchronizers
-- -----------------------------------------------------------------------------

-- Each synchronizer is one element that follows its source after some delay.
rule "request synchronized"
  (CORE_RESET_OUTLASTS_REQUEST | !core_in_reset) & request_seen != request_level
==>
begin
  request_seen := request_level;
end;

rule "acknowledge synchronized"
  !fabric_in_reset & acknowledge_seen != acknowledge_level
==>
begin
  acknowledge_seen := acknowledge_level;
end;

-- The slave samples the core reset on every edge, so a WAIT always sees it.
rule "core reset synchronized"
  !fabric_in_reset & core_reset_seen != core_in_reset
  & (!CORE_RESET_OUTLASTS_REQUEST | core_in_reset | access_phase != AHB_WAIT)
==>
begin
  core_reset_seen := core_in_reset;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  acknowledge_level := false;
  if CORE_RESET_OUTLASTS_REQUEST then
    core_reset_seen := true;
  else
    request_seen := false;
  endif;
end;

rule "core reset released"
  core_in_reset
  & (!CORE_RESET_OUTLASTS_REQUEST | (!request_level & !request_seen))
==>
begin
  core_in_reset := false;
end;

rule "fabric reset asserted"
  !fabric_in_reset & fabric_resets_left > 0
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  fabric_in_reset := true;
  access_phase := AHB_IDLE;
  request_level := false;
  acknowledge_seen := false;
  if !CORE_RESET_OUTLASTS_REQUEST then
    core_reset_seen := false;
  endif;
  if outcome = PENDING then
    outcome := ABANDONED;
  endif;
end;

rule "fabric reset released"
  fabric_in_reset
  & (!FABRIC_RESET_OUTLASTS_ACK | (!request_seen & !acknowledge_level))
==>
begin
  fabric_in_reset := false;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

liveness "every register access ends"
  access_phase = AHB_IDLE;
