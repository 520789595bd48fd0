-- Lookup and window-write pipelines of the table sharing unit, cycle by cycle

-- Lookups never write and never wait on each other, so two tracked lookups
-- at a time stand for all of them, and one row per table for every row
-- they could read. Entries to other rows take their window slot and
-- write nothing that the tracked lookup can see.

const
  STAGED_MAX : 3;
  TRACKED : 2;

  -- A nonzero value swaps in one wrong rule for the negative runs:
  --   1  window writes reach the SRAMs one edge after the S3 edge
  --   2  control copies switch one edge after the token enters their stage
  --   3  the pipe 1 hot copy is written one edge after the pipe 0 copy
  --   4  corrected errors counted on tables that are not live
  BAD : 0;

type
  word_t : enum { ZERO, ONE_FLIPPED };
  entry_choice_t : 0..4;
  lane_t : enum { NONE, HOT0, HOT1, COLD };
  stage_t : 1..6;
  token_stage_t : 1..7;
  staged_t : 0..STAGED_MAX;
  slots_t : 1..STAGED_MAX;
  tracked_t : scalarset(TRACKED);
  commit_t : enum { IDLE, VALID, WINDOW };

  control_t : record
    ecc : boolean;
    live : boolean;
    epoch : boolean;
  end;

  entry_t : record
    cold : boolean;
    tracked_row : boolean;
    word : word_t;
  end;

  lookup_t : record
    valid : boolean;
    lane : lane_t;
    stage : stage_t;
    word : word_t;
    syndrome : boolean;
    epoch : boolean;
    expect_data : boolean;
    expect_count : boolean;
    order : boolean;
  end;

  token_t : record
    valid : boolean;
    values : control_t;
  end;

var
  -- tables, the tracked row of each
  hot : array [0..1] of word_t;
  cold : word_t;

  -- updater
  commit : commit_t;
  staged : staged_t;
  slots : slots_t;
  slot : staged_t;
  write1 : entry_t;
  write2 : entry_t;
  write3 : entry_t;
  write1_valid : boolean;
  write2_valid : boolean;
  write3_valid : boolean;

  -- lookup pipeline
  lookups : array [tracked_t] of lookup_t;
  bubble1 : boolean;
  bubble2 : boolean;
  token : array [token_stage_t] of token_t;
  decode_copy : control_t;
  result_copy : control_t;

  -- reference
  reference_hot : word_t;
  reference_cold : word_t;
  reference_control : control_t;
  next_order : boolean;
  exit_order : boolean;


function is_hot(lane : lane_t) : boolean;
begin
  return lane = HOT0 | lane = HOT1;
end;

function reads_copy(lane : lane_t) : 0..1;
begin
  if lane = HOT1 then
    return 1;
  end;
  return 0;
end;

-- ONE_FLIPPED holds a one with a single-bit error on the data bit
function result_data(word : word_t; corrected : boolean) : boolean;
begin
  return word = ONE_FLIPPED & corrected;
end;

-- entry choice 0: a row the tracked lookup does not read; 1 to 4: the
-- tracked row, hot or cold, with each word
function choice_entry(choice : entry_choice_t) : entry_t;
var
  e : entry_t;
begin
  e.cold := choice >= 3;
  e.tracked_row := choice >= 1;
  if choice = 1 | choice = 3 then
    e.word := ZERO;
  elsif choice = 2 | choice = 4 then
    e.word := ONE_FLIPPED;
  else
    undefine e.word;
  end;
  return e;
end;

function tracked_count() : 0..TRACKED;
var
  count : 0..TRACKED;
begin
  count := 0;
  for i : tracked_t do
    if lookups[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function window_slot(go : boolean) : boolean;
begin
  return (commit = VALID & go) | commit = WINDOW;
end;

-- index of the entry written in this window slot
function slot_entry(go : boolean) : staged_t;
begin
  if commit = VALID & go then
    return 0;
  end;
  return slot;
end;

function needs_entry(go : boolean) : boolean;
begin
  return window_slot(go) & slot_entry(go) < staged;
end;

procedure clear_lookup(i : tracked_t);
begin
  lookups[i].valid := false;
  undefine lookups[i].lane;
  undefine lookups[i].stage;
  undefine lookups[i].word;
  undefine lookups[i].syndrome;
  undefine lookups[i].epoch;
  undefine lookups[i].expect_data;
  undefine lookups[i].expect_count;
  undefine lookups[i].order;
end;

procedure write_sram(e : entry_t; copy0 : boolean; copy1 : boolean);
begin
  if e.tracked_row then
    if e.cold then
      if copy0 then
        cold := e.word;
      end;
    else
      if copy0 then
        hot[0] := e.word;
      end;
      if copy1 then
        hot[1] := e.word;
      end;
    end;
  end;
end;


function token_in_flight() : boolean;
begin
  return exists s : token_stage_t do token[s].valid end;
end;

-- Commit start. The new control values are drawn at the handshake rather
-- than here, which no reader can tell apart and which keeps them out of the
-- state. A new commit waits until the last one has written its entries and
-- its token has left S7.

ruleset batch : staged_t do
rule "commit register written"
  commit = IDLE & !write1_valid & !write2_valid & !write3_valid & !token_in_flight()
==>
begin
  commit := VALID;
  staged := batch;
  if batch = 0 then
    slots := 1;
  else
    slots := batch;
  end;
end;
end;


-- One clk cycle: lookups and window writes move one stage at the edge

-- handshake is 0 when there is none, else 1 + ecc + 2 live of the new values
ruleset lane : lane_t; handshake : 0..4; choice : entry_choice_t do
rule "clk cycle"
  (handshake > 0 -> commit = VALID)
  & (needs_entry(handshake > 0) | choice = 0)
  & (lane != NONE -> (!window_slot(handshake > 0) & tracked_count() < TRACKED))
==>
var
  in_window : boolean;
  write_now : boolean;
  read_word : word_t;
  corrected : boolean;
  data : boolean;
  count : boolean;
  enter_decode : boolean;
  enter_result : boolean;
  placed : boolean;
  exited : boolean;
  go : boolean;
  c : control_t;
  e : entry_t;
begin
  go := handshake > 0;
  in_window := window_slot(go);

  -- S3 edge: both hot copies agree and the window owns the port
  if !bubble2 then
    assert hot[0] = hot[1] "hot copies disagree at a lookup slot";
  end;
  if BAD = 1 then
    write_now := write3_valid;
  else
    write_now := write2_valid | write3_valid;
  end;
  assert !write_now | bubble2 "window write at the S3 edge of a lookup slot";

  -- lookup reads before the edge writes
  for i : tracked_t do
    if lookups[i].valid & lookups[i].stage = 2 then
      if is_hot(lookups[i].lane) then
        read_word := hot[reads_copy(lookups[i].lane)];
      else
        read_word := cold;
      end;
      lookups[i].word := read_word;
    end;
  end;

  -- window writes
  if BAD = 1 then
    if write3_valid then
      write_sram(write3, true, true);
    end;
  elsif BAD = 3 then
    if write2_valid then
      write_sram(write2, true, false);
    end;
    if write3_valid then
      write_sram(write3, false, true);
    end;
  elsif write2_valid then
    write_sram(write2, true, true);
  end;

  -- S6 and S7 logic, before the copies switch
  exited := false;
  for i : tracked_t do
    if lookups[i].valid & lookups[i].stage = 5 then
      assert decode_copy.epoch = lookups[i].epoch "S6 decode used the other commit's ECC enable";
      lookups[i].syndrome := lookups[i].word = ONE_FLIPPED & decode_copy.ecc;
    end;
  end;

  for i : tracked_t do
    if lookups[i].valid & lookups[i].stage = 6 then
      assert result_copy.epoch = lookups[i].epoch "S7 used the other commit's control values";
      corrected := lookups[i].syndrome & result_copy.ecc;
      data := result_copy.live & result_data(lookups[i].word, corrected);
      if BAD = 4 then
        count := corrected;
      else
        count := corrected & result_copy.live;
      end;
      assert data = lookups[i].expect_data "result neither wholly before nor wholly after the batch";
      assert count = lookups[i].expect_count "error count disagrees with the control values";
      assert lookups[i].order = exit_order "results out of request order";
      clear_lookup(i);
      exited := true;
    end;
  end;
  if exited then
    exit_order := !exit_order;
  end;

  -- control copies switch as the token enters their stage
  if BAD = 2 then
    enter_decode := token[6].valid;
    enter_result := token[7].valid;
  else
    enter_decode := token[5].valid;
    enter_result := token[6].valid;
  end;
  if enter_decode then
    if BAD = 2 then
      decode_copy := token[6].values;
    else
      decode_copy := token[5].values;
    end;
  end;
  if enter_result then
    if BAD = 2 then
      result_copy := token[7].values;
    else
      result_copy := token[6].values;
    end;
  end;

  -- token and lookups advance
  for s : token_stage_t do
    if s < 7 then
      token[8 - s] := token[7 - s];
    end;
  end;
  if BAD != 2 then
    token[7].valid := false;
    undefine token[7].values;
  end;
  if commit = VALID & go then
    c.ecc := (handshake - 1) % 2 = 1;
    c.live := (handshake - 1) / 2 = 1;
    c.epoch := !reference_control.epoch;
    token[1].valid := true;
    token[1].values := c;
  else
    token[1].valid := false;
    undefine token[1].values;
  end;

  for i : tracked_t do
    if lookups[i].valid then
      lookups[i].stage := lookups[i].stage + 1;
    end;
  end;

  -- write pipeline
  write3_valid := write2_valid;
  write3 := write2;
  write2_valid := write1_valid;
  write2 := write1;
  if needs_entry(go) then
    e := choice_entry(choice);
    write1 := e;
    write1_valid := true;
    if e.tracked_row then
      if e.cold then
        reference_cold := e.word;
      else
        reference_hot := e.word;
      end;
    end;
  else
    write1_valid := false;
    undefine write1;
  end;
  if BAD != 1 & BAD != 3 then
    write3_valid := false;
    undefine write3;
  end;

  bubble2 := bubble1;
  bubble1 := in_window;

  -- new lookup at S1, with the result it must give
  if lane != NONE then
    placed := false;
    for i : tracked_t do
      if !placed & !lookups[i].valid then
        placed := true;
        c := reference_control;
        lookups[i].valid := true;
        lookups[i].lane := lane;
        lookups[i].stage := 1;
        lookups[i].epoch := c.epoch;
        lookups[i].order := next_order;
        if is_hot(lane) then
          read_word := reference_hot;
        else
          read_word := reference_cold;
        end;
        lookups[i].expect_data := c.live & result_data(read_word, c.ecc);
        lookups[i].expect_count := c.live & c.ecc & read_word = ONE_FLIPPED;
      end;
    end;
    next_order := !next_order;
  end;

  -- updater state
  if commit = VALID & go then
    reference_control := token[1].values;
    if slots = 1 then
      commit := IDLE;
    else
      commit := WINDOW;
      slot := 1;
    end;
  elsif commit = WINDOW then
    if slot = slots - 1 then
      commit := IDLE;
      undefine slot;
    else
      slot := slot + 1;
    end;
  end;
  if commit = IDLE & !isundefined(staged) then
    undefine staged;
    undefine slots;
  end;
end;
end;


startstate "after reset"
begin
  hot[0] := ZERO;
  hot[1] := ZERO;
  cold := ZERO;
  reference_hot := ZERO;
  reference_cold := ZERO;

  commit := IDLE;
  undefine staged;
  undefine slots;
  undefine slot;
  undefine write1;
  undefine write2;
  undefine write3;
  write1_valid := false;
  write2_valid := false;
  write3_valid := false;

  for i : tracked_t do
    clear_lookup(i);
  end;
  bubble1 := false;
  bubble2 := false;
  for s : token_stage_t do
    token[s].valid := false;
    undefine token[s].values;
  end;

  reference_control.ecc := true;
  reference_control.live := true;
  reference_control.epoch := false;
  decode_copy := reference_control;
  result_copy := reference_control;
  next_order := false;
  exit_order := false;
end;


invariant "hot copies agree outside the window writes"
  (!write1_valid & !write2_valid & !write3_valid) -> hot[0] = hot[1];

liveness "commit ends"
  commit = IDLE;
