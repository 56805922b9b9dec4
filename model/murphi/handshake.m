-- Register access handshake

-- The control clock and the target clock are unrelated, so every rule below
-- is one edge of one clock or one step of the surroundings, fired in any
-- order. Positions and echoes are kept as step numbers 0 to 3. The RTL
-- carries them in Gray code, so a synchronizer flop that samples a changing
-- count takes either the old or the new step, which the order of the rules
-- already covers.

const
  ACCESSES      : 3;
  TARGET_RESETS : 1;
  CLOCK_STOPS   : 1;
  LOST_ALARMS   : 1;
  CTRL_RESETS   : 1;

  -- Check progress, which needs a long liveness pass
  PROGRESS      : false;

  -- Let the grace period end while the target clock still runs
  EARLY_GRACE   : true;

  -- Longest time from tgt_req to tgt_ack in target cycles: 1 for the
  -- receive registers, 2 or 3 for the core registers
  UNIT_CYCLES   : 3;

  -- Also require an error reply only for accesses the unit has not
  -- acknowledged, as the control design claims
  ACK_CLAIM     : false;

  -- Answer a timeout before the target confirms the withdrawal, as the
  -- REG_HANDSHAKE_EARLY_TIMEOUT variant of the RTL does
  EARLY_TIMEOUT : false;

type
  Step   : 0..3;
  Id     : 0..ACCESSES-1;
  Count  : 0..ACCESSES;
  Status : enum { OK, RESET, CLOCK_LOST, TIMEOUT };
  Grace  : enum { COUNTING, PASSED };

var
  -- bus master and the record of every access
  next_id     : Count;
  outstanding : boolean;
  current     : Id;
  replied     : array [Id] of boolean;
  errored     : array [Id] of boolean;
  performed   : array [Id] of boolean;
  disturbed   : array [Id] of boolean;
  acked       : array [Id] of boolean;

  -- control side
  position    : Step;
  owner       : array [Step] of Id;
  echo_meta   : Step;
  echo        : Step;
  closed_left : 0..2;
  closed_meta : boolean;
  closed_seen : boolean;
  hold        : boolean;
  ctrl_rst_left : 0..2;
  pending     : boolean;
  issued      : boolean;
  cancelled   : boolean;
  reopened    : boolean;
  reason      : Status;
  expired     : boolean;
  grace       : Grace;
  done        : boolean;
  status       : Status;
  rdata       : Id;
  held        : Id;

  -- target side
  position_meta   : Step;
  target_position : Step;
  target_echo     : Step;
  freeze_left     : 0..3;
  busy            : boolean;
  step            : boolean;
  tgt_req         : boolean;
  tgt_id          : Id;
  result_acked    : boolean;
  result_rdata    : Id;

  -- register unit behind the target side
  unit_working : boolean;
  unit_age     : 0..UNIT_CYCLES;
  unit_id      : Id;
  tgt_ack      : boolean;

  -- surroundings
  reset_request : boolean;
  tgt_rst_left  : 0..2;
  resets_used   : 0..TARGET_RESETS;
  clock_running : boolean;
  stops_used    : 0..CLOCK_STOPS;
  clock_lost    : boolean;
  alarms_used   : 0..LOST_ALARMS;
  ctrl_resets_used : 0..CTRL_RESETS;

  -- one-cycle marks of rare cases, for the covers
  withdrawn_answer : boolean;
  abandoned        : boolean;
  skipped          : boolean;

function odd(s : Step) : boolean;
begin
  return s = 1 | s = 3;
end;

function next_step(s : Step) : Step;
begin
  return (s + 1) % 4;
end;

-- Steps by which a copy of a count lags its source
function lag(source : Step; copy : Step) : 0..3;
begin
  return (source + 4 - copy) % 4;
end;

function tgt_rst() : boolean;
begin
  return tgt_rst_left > 0;
end;

function closed() : boolean;
begin
  return closed_left > 0;
end;

function ctrl_rst() : boolean;
begin
  return ctrl_rst_left > 0;
end;

function frozen() : boolean;
begin
  return freeze_left > 0;
end;

-- Clear the flops that the freeze holds in reset
procedure freeze_target();
begin
  freeze_left := 3;
  busy := false;
  step := false;
  tgt_req := false;
end;

procedure reset_unit();
begin
  unit_working := false;
  unit_age := 0;
  tgt_ack := false;
  undefine unit_id;
end;

-- Mark the access that is pending when the target side is disturbed
procedure disturb();
begin
  if outstanding then
    disturbed[current] := true;
  end;
end;

-- Record a reply as the bus master sees it
procedure reply(code : Status; data_valid : boolean; data : Id);
begin
  assert outstanding "a reply came with no access outstanding";
  assert !replied[current] "an access got a second reply";
  replied[current] := true;
  if code = OK then
    assert data_valid & data = current "a reply carried the data of another access";
    assert performed[current] "an access was answered without being performed";
  else
    errored[current] := true;
    assert !performed[current] | disturbed[current]
      "an access that was performed, with no reset or clock stop after it, got an error";
    assert !ACK_CLAIM | !acked[current]
      "an access that was performed and acknowledged got an error";
  end;
end;

procedure initialize();
begin
  next_id := 0;
  outstanding := false;
  undefine current;
  for i : Id do
    replied[i] := false;
    errored[i] := false;
    performed[i] := false;
    disturbed[i] := false;
    acked[i] := false;
  end;

  position := 0;
  undefine owner;
  echo_meta := 0;
  echo := 0;
  closed_left := 2;
  closed_meta := true;
  closed_seen := true;
  hold := true;
  ctrl_rst_left := 0;
  pending := false;
  issued := false;
  cancelled := false;
  reopened := false;
  reason := OK;
  expired := false;
  grace := COUNTING;
  done := false;
  undefine status;
  undefine rdata;
  undefine held;

  position_meta := 0;
  target_position := 0;
  target_echo := 0;
  freeze_left := 3;
  busy := false;
  step := false;
  tgt_req := false;
  undefine tgt_id;
  result_acked := false;
  undefine result_rdata;
  reset_unit();

  -- Start as configuration leaves the crossing, both sides in reset
  reset_request := false;
  tgt_rst_left := 2;
  resets_used := 0;
  clock_running := true;
  stops_used := 0;
  clock_lost := false;
  alarms_used := 0;
  ctrl_resets_used := 0;
  withdrawn_answer := false;
  abandoned := false;
  skipped := false;
end;

startstate
begin
  initialize();
end;

-- Begin again once every access has ended and the handshake is open, so
-- that a state in which nothing can move is a deadlock
rule "start again"
  next_id = ACCESSES & !outstanding & !pending & !done & reopened & !hold & !closed()
==>
begin
  initialize();
end;

-- Control clock edge
ruleset request : boolean; timeout_now : boolean; grace_now : boolean do
rule "control clock"
  (!request | (!outstanding & !done & !ctrl_rst() & next_id < ACCESSES)) &
  (!timeout_now | (pending & !expired)) &
  (!grace_now | (pending & cancelled & grace = COUNTING & (EARLY_GRACE | !clock_running)))
==>
var
  request_open, settled, answered, accept, abandon, finish, advance : boolean;
  expired_now : boolean;
  n_position : Step;
  n_hold, n_reopened, n_pending, n_issued, n_cancelled, n_done : boolean;
  n_reason, n_status : Status;
  n_expired : boolean;
  n_grace : Grace;
begin
  -- Take the master's request
  if request then
    outstanding := true;
    current := next_id;
    next_id := next_id + 1;
  end;

  -- A done pulse is taken by the master at this edge
  if done then
    outstanding := false;
    undefine current;
  end;

  expired_now := expired | timeout_now;

  -- Combinational terms
  request_open := odd(position);
  settled := !request_open & echo = position;
  answered := echo = position | next_step(echo) = position;
  accept := request & !ctrl_rst() & reopened & !closed_seen;
  abandon := !request & pending & !closed_seen & cancelled & !answered & grace_now;
  finish := !request & pending & !closed_seen & issued &
            (cancelled ? answered : echo = position);

  advance := false;
  if !pending | closed_seen then
    advance := request_open;
  elsif !issued then
    advance := settled & !clock_lost & !expired_now;
  elsif !cancelled then
    advance := echo = position | clock_lost | expired_now;
  end;

  -- Position
  n_position := position;
  if advance then
    n_position := next_step(position);
    if odd(n_position) then
      assert !isundefined(held) "a request opened with no held access";
      owner[n_position] := held;
    end;
  end;

  -- Hold
  n_hold := hold;
  if closed() | abandon then
    n_hold := true;
  elsif !closed_meta & !closed_seen & !pending & !request_open then
    n_hold := false;
  end;

  -- Registers in the control reset
  n_reopened := reopened;
  n_pending := pending;
  n_issued := issued;
  n_cancelled := cancelled;
  n_reason := reason;
  n_expired := expired_now;
  n_grace := grace;
  n_done := false;

  if ctrl_rst() then
    n_reopened := false;
    n_pending := false;
    n_issued := false;
    n_cancelled := false;
    n_reason := OK;
    n_expired := false;
    n_grace := COUNTING;
  else
    if closed_seen then
      n_reopened := false;
    elsif !hold & settled then
      n_reopened := true;
    end;

    if request then
      if !accept then
        n_done := true;
        n_status := RESET;
        reply(RESET, false, 0);
      else
        n_pending := true;
        n_issued := false;
        n_cancelled := false;
        n_reason := OK;
        n_expired := false;
        n_grace := COUNTING;
        held := current;
      end;
    elsif pending then
      if grace_now then
        n_grace := PASSED;
      end;

      if closed_seen then
        n_pending := false;
        n_done := true;
        if reason != OK then
          n_status := reason;
        elsif clock_lost then
          n_status := CLOCK_LOST;
        else
          n_status := RESET;
        end;
        reply(n_status, false, 0);
      elsif !issued then
        if clock_lost | expired_now then
          n_pending := false;
          n_done := true;
          n_status := clock_lost ? CLOCK_LOST : TIMEOUT;
          reply(n_status, false, 0);
        elsif settled then
          n_issued := true;
        end;
      elsif finish then
        n_pending := false;
        n_done := true;
        if result_acked then
          -- The answer must belong to the position being closed
          n_status := OK;
          rdata := result_rdata;
          reply(OK, true, result_rdata);
        else
          n_status := reason;
          reply(reason, false, 0);
        end;
      elsif abandon then
        n_pending := false;
        n_done := true;
        n_status := reason;
        disturb();
        reply(reason, false, 0);
      elsif !cancelled & (clock_lost | expired_now) then
        if EARLY_TIMEOUT then
          n_pending := false;
          n_done := true;
          n_status := clock_lost ? CLOCK_LOST : TIMEOUT;
          reply(n_status, false, 0);
        else
          n_cancelled := true;
          n_reason := clock_lost ? CLOCK_LOST : TIMEOUT;
          n_expired := false;
          n_grace := COUNTING;
        end;
      end;
    end;
  end;

  -- Drop the answer once it has been given, and the state of a finished
  -- access, which the RTL keeps but never reads again
  if !finish then
    undefine rdata;
  end;
  if !n_pending then
    n_issued := false;
    n_cancelled := false;
    n_reason := OK;
    n_expired := false;
    n_grace := COUNTING;
  end;

  withdrawn_answer := finish & cancelled & result_acked;
  abandoned := abandon;

  -- Synchronizers and reset stages
  echo := echo_meta;
  echo_meta := target_echo;
  closed_seen := closed_meta;
  closed_meta := closed();
  if !tgt_rst() & closed_left > 0 then
    closed_left := closed_left - 1;
  end;
  if ctrl_rst_left > 0 then
    ctrl_rst_left := ctrl_rst_left - 1;
  end;

  position := n_position;
  hold := n_hold;
  reopened := n_reopened;
  pending := n_pending;
  issued := n_issued;
  cancelled := n_cancelled;
  reason := n_reason;
  expired := n_expired;
  grace := n_grace;
  done := n_done;
  if n_done then
    status := n_status;
  else
    undefine status;
  end;

  -- Assert the freeze at once from the hold
  if hold then
    freeze_target();
  end;

  -- Forget the held access once the target side has passed it
  if !pending & !odd(position) & echo = position & target_echo = position &
     !busy & !step then
    undefine held;
  end;

  -- Unexpected echo
  assert lag(position, echo) <= 2 & lag(position, echo_meta) <= 2 &
         lag(position, target_echo) <= 2
    "the control side saw an echo ahead of its position or too far behind";
end;
end;

-- Target clock edge
ruleset ack_now : boolean do
rule "target clock"
  clock_running &
  -- Acknowledge at the latest in the last allowed cycle, and choose only
  -- while the unit works
  (ack_now ? (unit_working | tgt_req) :
             !((tgt_req & UNIT_CYCLES = 1) | (unit_working & unit_age = UNIT_CYCLES - 1)))
==>
var
  echo_next : Step;
  next_opens, moved, take, skip, answer : boolean;
begin
  echo_next := next_step(target_echo);
  next_opens := odd(echo_next);
  moved := !busy & !step & target_position != target_echo;
  take := moved & next_opens & target_position = echo_next;
  skip := moved & next_opens & target_position != echo_next;
  answer := busy & tgt_ack;

  -- Unexpected position
  assert lag(target_position, target_echo) <= 2
    "the target side saw a position more than one request ahead of its echo";

  -- Answer and result
  if answer then
    assert unit_id = tgt_id "the acknowledge belongs to another access";
    result_acked := true;
    if ACK_CLAIM then
      acked[tgt_id] := true;
    end;
    result_rdata := unit_id;
  elsif skip then
    result_acked := false;
    undefine result_rdata;
  end;

  -- Register unit: act on a request, then acknowledge
  if !tgt_rst() then
    if tgt_ack then
      tgt_ack := false;
      unit_working := false;
      unit_age := 0;
      undefine unit_id;
    elsif unit_working then
      unit_age := unit_age + 1;
    end;
    if tgt_req then
      assert !unit_working "the unit got a request while it was still working";
      assert !performed[tgt_id] "an access was performed twice";
      assert !errored[tgt_id] "an access was performed after it returned an error";
      assert tgt_id < next_id "an access was performed before it was requested";
      performed[tgt_id] := true;
      unit_working := true;
      unit_age := 1;
      unit_id := tgt_id;
    end;
    if unit_working & ack_now then
      tgt_ack := true;
    end;
  end;

  skipped := skip & !frozen();

  -- Echo
  if step then
    target_echo := echo_next;
  end;

  -- Flops that the freeze holds in reset
  if !frozen() then
    tgt_req := take;
    step := answer | skip | (moved & !next_opens);
    if take then
      assert owner[target_position] = held
        "the held request is not the one its position opened";
      assert !errored[held] "a request was taken after it returned an error";
      busy := true;
      tgt_id := held;
    elsif answer then
      busy := false;
    end;
  end;

  -- Synchronizers and reset stages
  target_position := position_meta;
  position_meta := position;
  if !(tgt_rst() | hold) & freeze_left > 0 then
    freeze_left := freeze_left - 1;
  end;
  if !reset_request & tgt_rst_left > 0 then
    tgt_rst_left := tgt_rst_left - 1;
  end;
end;
end;

-- Target reset, asserted at once and released through its synchronizer
rule "target reset"
  !reset_request & resets_used < TARGET_RESETS
==>
begin
  resets_used := resets_used + 1;
  reset_request := true;
  tgt_rst_left := 2;
  closed_left := 2;
  hold := true;
  freeze_target();
  reset_unit();
  disturb();
end;

rule "target reset release"
  reset_request
==>
begin
  reset_request := false;
end;

rule "target clock stops"
  clock_running & stops_used < CLOCK_STOPS
==>
begin
  clock_running := false;
  stops_used := stops_used + 1;
end;

rule "target clock restarts"
  !clock_running
==>
begin
  clock_running := true;
end;

rule "clock declared lost"
  !clock_lost & alarms_used < LOST_ALARMS
==>
begin
  clock_lost := true;
  alarms_used := alarms_used + 1;
end;

rule "clock no longer lost"
  clock_lost
==>
begin
  clock_lost := false;
end;

-- Control reset: the master forgets its access, and no reply is owed
rule "control reset"
  ctrl_resets_used < CTRL_RESETS
==>
begin
  ctrl_resets_used := ctrl_resets_used + 1;
  ctrl_rst_left := 2;
  pending := false;
  issued := false;
  cancelled := false;
  reopened := false;
  reason := OK;
  expired := false;
  grace := COUNTING;
  done := false;
  undefine status;
  undefine rdata;
  if outstanding then
    replied[current] := true;
    disturbed[current] := true;
    outstanding := false;
  end;
end;

-- Freeze covers every reset of the target
invariant "the target side acted while its logic was in reset"
  tgt_rst() -> (frozen() & !busy & !tgt_req & !tgt_ack);

-- Progress, from every reachable state: every access ends, and the
-- handshake reopens for the next one
liveness "the handshake returns to idle and reopens"
  !PROGRESS | (!outstanding & !pending & reopened & !hold & !closed());

-- Cases the run must reach
cover "a withdrawn request is answered by the target" withdrawn_answer;
cover "a withdrawn request is skipped" skipped;
cover "the grace period ends" abandoned;
cover "a target reset ends a pending access" done & status = RESET & reset_request;
cover "a request is refused at once" done & status = RESET & !reopened;
cover "the unit answers in its last allowed cycle"
  unit_working & unit_age = UNIT_CYCLES - 1 & !tgt_rst();
