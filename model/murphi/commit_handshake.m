-- Commit handshake of the table sharing unit, one clk cycle per cycle rule

const
  STAGED_MAX : 3;

  -- A nonzero value swaps in one wrong rule for the negative runs:
  --   1  readies count without being seen low first
  --   2  lookups accepted in a window slot while the pipe's ready is low
  --   3  crossing request taken after a clk reset without being seen low
  --   4  hclk-side acknowledge synchronizer resets to 0
  --   5  a pipe may hold with a ready left high from the last batch
  --   6  the commit counts as running only until commit_done
  BAD : 0;

type
  pipe_t : 0..1;
  staged_t : 0..STAGED_MAX;
  choice_t : 0..STAGED_MAX + 1;
  slots_t : 1..STAGED_MAX;
  commit_t : enum { IDLE, VALID, WINDOW, TAIL };
  host_t : enum { HOST_IDLE, HOST_WAIT, HOST_DROP };

var
  -- pipes
  ready : array [pipe_t] of boolean;
  hold : array [pipe_t] of boolean;
  rogue : boolean;

  -- clk domain
  in_reset : boolean;
  reset_cycled : boolean;
  commit : commit_t;
  staged : staged_t;
  slots : slots_t;
  slot : staged_t;
  armed : array [pipe_t] of boolean;
  dropped : array [pipe_t] of boolean;
  write_stage1 : boolean;
  write_stage2 : boolean;
  landed : staged_t;
  request_armed : boolean;
  ack : boolean;
  ack_error : boolean;
  running : boolean;  -- no reset, cleared in the first cycle after a clk reset

  -- hclk domain
  request : boolean;
  host : host_t;
  ack_sync : boolean;
  reset_sync : boolean;
  running_sync : boolean;
  status_cut : boolean;
  sampled : boolean;

  -- reference
  performed : boolean;
  cut : boolean;
  done_count : 0..1;


-- TSU outputs, as the pipes see them this cycle

function lookup_ready() : boolean;
begin
  return !in_reset;
end;

function commit_valid() : boolean;
begin
  return !in_reset & commit = VALID;
end;

function commit_done() : boolean;
begin
  return !in_reset & ((commit = WINDOW & slot = slots - 1) | commit = TAIL);
end;

function writes_pending() : boolean;
begin
  return commit != IDLE | write_stage1 | write_stage2;
end;


-- Pipe rules

function entering_hold(p : pipe_t; r : boolean; l : boolean) : boolean;
begin
  if in_reset | hold[p] | !r | l | !commit_valid() then
    return false;
  end;
  if !ready[p] then
    return true;
  end;
  return BAD = 5;
end;

function pipe_allowed(p : pipe_t; r : boolean; l : boolean) : boolean;
begin
  if p = 1 & rogue then
    return true;
  end;
  if in_reset then
    return true;
  end;
  if hold[p] then
    return r & !l;
  end;
  if !ready[p] & r then
    return commit_valid() & !l;
  end;
  return true;
end;

function legal(p : pipe_t) : boolean;
begin
  return !(p = 1 & rogue);
end;


-- Handshake as the TSU sees it

function counted(p : pipe_t; r : boolean) : boolean;
begin
  return r & (armed[p] | BAD = 1);
end;

function handshake(r0 : boolean; r1 : boolean) : boolean;
begin
  return commit_valid() & counted(0, r0) & counted(1, r1);
end;

function will_perform() : boolean;
begin
  return !in_reset & request & (request_armed | BAD = 3) & !ack;
end;


-- One clk cycle

function can_start() : boolean;
begin
  return will_perform() & commit = IDLE & !writes_pending();
end;

-- batch is the staged count plus one when a commit starts, else 0
ruleset r0 : boolean; r1 : boolean; l0 : boolean; l1 : boolean; batch : choice_t do
rule "clk cycle"
  pipe_allowed(0, r0, l0) & pipe_allowed(1, r1, l1)
  & (can_start() = (batch > 0))
==>
var
  r : array [pipe_t] of boolean;
  l : array [pipe_t] of boolean;
  start : boolean;
  window_slot : boolean;
  accepted : boolean;
  done : boolean;
  perform : boolean;
  enter : array [pipe_t] of boolean;
  held : array [pipe_t] of boolean;
  entry : staged_t;
  next_commit : commit_t;
begin
  r[0] := r0;
  r[1] := r1;
  l[0] := l0;
  l[1] := l1;
  done := commit_done();
  perform := will_perform();
  for p : pipe_t do
    enter[p] := entering_hold(p, r[p], l[p]);
    held[p] := hold[p] | enter[p];
  end;

  if in_reset then
    -- pipes release held slots while lookup_ready is low
    for p : pipe_t do
      hold[p] := false;
      ready[p] := r[p];
    end;
    ack := false;
    request_armed := false;
    reset_cycled := true;
  else
    start := handshake(r0, r1);
    window_slot := start | commit = WINDOW;

    -- opening checks
    if start then
      for p : pipe_t do
        if legal(p) then
          assert held[p] "window opened while a pipe presents lookups";
        end;
      end;
    end;

    -- lookups against the window
    for p : pipe_t do
      if l[p] then
        if BAD = 2 then
          accepted := !(window_slot & r[p]);
        else
          accepted := !window_slot;
        end;
        assert !(accepted & window_slot) "lookup and window write on one SRAM port";
        if !accepted then
          dropped[p] := true;
        end;
      end;
      if legal(p) & (window_slot | done) then
        assert held[p] "pipe run of empty slots shorter than the window";
      end;
    end;

    -- write pipeline
    if write_stage2 then
      landed := landed + 1;
    end;
    write_stage2 := write_stage1;
    write_stage1 := false;
    if window_slot then
      if start then
        entry := 0;
      else
        entry := slot;
      end;
      if entry < staged then
        write_stage1 := true;
      end;
    end;

    -- commit state
    next_commit := commit;
    if start then
      done_count := 0;
      if slots = 1 then
        next_commit := TAIL;
      else
        next_commit := WINDOW;
        slot := 1;
      end;
    elsif commit = WINDOW then
      if slot = slots - 1 then
        next_commit := IDLE;
        undefine slot;
      else
        slot := slot + 1;
      end;
    elsif commit = TAIL then
      next_commit := IDLE;
    end;

    if done then
      assert done_count = 0 "second commit_done in one window";
      done_count := 1;
    end;

    -- ready arming
    for p : pipe_t do
      if start then
        armed[p] := false;
      elsif !r[p] then
        armed[p] := true;
      end;
    end;

    -- commit register crossing
    if !request then
      ack := false;
      request_armed := true;
    elsif perform then
      assert !performed "one commit write performed twice";
      performed := true;
      if batch > 0 then
        next_commit := VALID;
        staged := batch - 1;
        if staged = 0 then
          slots := 1;
        else
          slots := staged;
        end;
        landed := 0;
        ack_error := false;
      else
        ack_error := true;
      end;
      ack := true;
    end;

    commit := next_commit;

    -- batch fully in the tables
    if commit = IDLE & !write_stage1 & !write_stage2 & !isundefined(staged) then
      assert landed = staged "batch not fully written";
      assert done_count = 1 "window closed without commit_done";
      undefine staged;
      undefine slots;
      undefine landed;
    end;

    if BAD = 6 then
      running := commit != IDLE;
    else
      running := writes_pending();
    end;

    -- pipe state
    for p : pipe_t do
      if legal(p) then
        if hold[p] then
          if done then
            hold[p] := false;
          end;
        elsif enter[p] then
          hold[p] := true;
        end;
      end;
      ready[p] := r[p];
    end;
  end;
end;
end;


-- clk-domain reset

rule "clk reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  reset_cycled := false;
  cut := writes_pending();
  if cut & !isundefined(staged) then
    assert landed <= staged "cut commit left more than its batch";
  end;
  commit := IDLE;
  undefine staged;
  undefine slots;
  undefine slot;
  undefine landed;
  write_stage1 := false;
  write_stage2 := false;
  for p : pipe_t do
    armed[p] := false;
    dropped[p] := false;
  end;
  ack := false;
  undefine ack_error;
  request_armed := false;
  sampled := false;
end;

-- The stretch to 32 clk cycles is longer than the hclk side takes to see
-- the reset, so the reset ends only after one hclk-side sample of it.
rule "clk reset released"
  in_reset & reset_cycled & sampled
==>
begin
  assert !cut | status_cut "cut commit not reported in status";
  in_reset := false;
  reset_cycled := false;
  cut := false;
end;


-- hclk side

-- The clk side changes running only outside reset, so the pair
-- (in_reset, running) changes one bit at a time and is sampled as a pair.
rule "hclk samples clk status"
  reset_sync != in_reset | running_sync != running | (in_reset & !sampled)
==>
begin
  reset_sync := in_reset;
  running_sync := running;
  if reset_sync & running_sync then
    status_cut := true;
  end;
  if in_reset then
    sampled := true;
  end;
end;

rule "hclk samples ack"
  ack_sync != ack
==>
begin
  ack_sync := ack;
end;

rule "software writes commit register"
  host = HOST_IDLE & !reset_sync
==>
begin
  request := true;
  host := HOST_WAIT;
  performed := false;
end;

rule "commit write acknowledged"
  host = HOST_WAIT & ack_sync
==>
begin
  assert performed "write acknowledged but never performed";
  request := false;
  host := HOST_DROP;
end;

rule "commit write ends with ERROR in clk reset"
  host = HOST_WAIT & !ack_sync & reset_sync
==>
begin
  request := false;
  host := HOST_DROP;
end;

rule "hclk request cycle closed"
  host = HOST_DROP & !ack_sync
==>
begin
  host := HOST_IDLE;
end;

rule "hclk reset"
  host != HOST_DROP | request | status_cut | sampled | ack_sync != (BAD != 4)
==>
begin
  request := false;
  host := HOST_DROP;
  ack_sync := BAD != 4;
  status_cut := false;
  sampled := false;
end;


ruleset pipe1_rogue : boolean do
startstate "power up"
begin
  for p : pipe_t do
    ready[p] := false;
    hold[p] := false;
    armed[p] := false;
    dropped[p] := false;
  end;
  rogue := pipe1_rogue;

  in_reset := true;
  reset_cycled := false;
  commit := IDLE;
  undefine staged;
  undefine slots;
  undefine slot;
  undefine landed;
  write_stage1 := false;
  write_stage2 := false;
  request_armed := false;
  ack := false;
  undefine ack_error;
  running := false;

  request := false;
  host := HOST_IDLE;
  ack_sync := false;
  reset_sync := true;
  running_sync := false;
  status_cut := false;
  sampled := true;

  performed := false;
  cut := false;
  done_count := 0;
end;
end;


-- Deadlock: held slots are always released, commits always end

invariant "holding pipe has a commit to wait for"
  forall p : pipe_t do
    hold[p] -> (in_reset | commit != IDLE)
  end;

invariant "two holding pipes always complete the handshake"
  (!in_reset & commit = VALID & hold[0] & hold[1] & !rogue) -> (armed[0] & armed[1]);

invariant "legal pipes never lose a lookup"
  !dropped[0] & (rogue | !dropped[1]);

liveness "pipe 0 released"
  !hold[0];

liveness "pipe 1 released"
  !hold[1];

liveness "commit ends"
  commit = IDLE;
