-- a block holds 1024 records in the design, scaled here to 32. SHORT_RECORDS,
-- HANDOVER_MAX and LMS_DEPTH stay in real cycles, and the windows are scaled
-- with RECORDS so that wide fits four blocks and narrow two, as in the design.
const
  RECORDS : 32;
  SHORT_RECORDS : 16;
  WINDOW_WIDE : 300;
  WINDOW_NARROW : 150;

  -- the design starts replay within 8 cycles, and 17 is the most that skips
  -- no block
  HANDOVER_MAX : 17;

  LMS_DEPTH : 7;
  BLOCK_LIMIT : WINDOW_WIDE / (2 * RECORDS);
  TIME_LIMIT : WINDOW_WIDE + HANDOVER_MAX + 2 * RECORDS + LMS_DEPTH + 8;

type
  half_t : 0..1;
  reference_t : 0..1;
  record_t : 0..RECORDS - 1;
  block_t : 0..BLOCK_LIMIT;
  block_cycle_t : 0..2 * RECORDS - 1;
  latency_t : 1..HANDOVER_MAX;
  wait_t : 0..HANDOVER_MAX - 1;
  time_t : 0..TIME_LIMIT;
  stage_t : 1..LMS_DEPTH;

  control_t : enum { CONTROL_IDLE, CONTROL_TRAIN, CONTROL_DRAIN };
  capture_t : enum { CAPTURE_IDLE, CAPTURE_FILL, CAPTURE_SKIP, CAPTURE_DONE };
  replay_t : enum { REPLAY_IDLE, REPLAY_PASS_1, REPLAY_PASS_2 };

  -- each side keeps its own view of a half, changed only by its own actions
  -- and by the messages it receives
  capture_view_t : enum { HALF_FREE, HALF_FILLING, HALF_HANDED_OVER };
  replay_view_t : enum { HALF_WITH_CAPTURE, HALF_WAITING, HALF_READING };

var
  detector : array [reference_t] of boolean;

  control : control_t;
  training_reference : reference_t;
  window : time_t;
  two_passes : boolean;
  time : time_t;

  capture : capture_t;
  capture_block : block_t;
  capture_cycle : block_cycle_t;
  capture_view : array [half_t] of capture_view_t;

  replay : replay_t;
  replay_half : half_t;
  replay_record : record_t;
  replay_view : array [half_t] of replay_view_t;
  replay_block : array [half_t] of block_t;
  replay_wait : array [half_t] of wait_t;
  replay_end : boolean;

  update : array [stage_t] of boolean;

  -- messages, each a register read by the receiver in the next cycle
  full_message : array [half_t] of boolean;
  full_block : array [half_t] of block_t;
  free_message : array [half_t] of boolean;
  end_message : boolean;
  done_message : boolean;
  writeback_message : boolean;

  -- checker state
  written_block : array [half_t] of array [record_t] of block_t;
  next_block : block_t;
  skipped : boolean;

procedure go_idle();
begin
  control := CONTROL_IDLE;
  undefine training_reference;
  undefine window;
  undefine two_passes;
  undefine time;

  capture := CAPTURE_IDLE;
  undefine capture_block;
  undefine capture_cycle;

  replay := REPLAY_IDLE;
  undefine replay_half;
  undefine replay_record;
  undefine replay_block;
  undefine replay_wait;
  replay_end := false;

  for h : half_t do
    capture_view[h] := HALF_FREE;
    replay_view[h] := HALF_WITH_CAPTURE;
  end;

  for i : stage_t do
    update[i] := false;
  end;

  undefine written_block;
  undefine next_block;
end;

function rising(level : boolean; reference : reference_t) : boolean;
begin
  return !detector[reference] & level;
end;

function message_arriving() : boolean;
begin
  return exists h : half_t do full_message[h] end;
end;

function empty_pipeline() : boolean;
begin
  return forall i : stage_t do !update[i] end;
end;

ruleset level_0 : boolean; level_1 : boolean; abort : boolean;
        latency : latency_t; narrow : boolean; passes : boolean do
rule "cycle"
  (!abort | control != CONTROL_IDLE)
  & (latency = 1 | (message_arriving() & !abort))
  & ((!narrow & !passes)
     | (control = CONTROL_IDLE & (rising(level_0, 0) | rising(level_1, 1))))
==>
var
  start : boolean;
  first : reference_t;
  old_capture_view : array [half_t] of capture_view_t;
  old_replay_view : array [half_t] of replay_view_t;
  next_full : array [half_t] of boolean;
  next_full_block : array [half_t] of block_t;
  next_free : array [half_t] of boolean;
  next_end : boolean;
  next_done : boolean;
  next_writeback : boolean;
  read : boolean;
  found : boolean;
  b : block_t;
  h : half_t;
  k : record_t;
begin
  start := control = CONTROL_IDLE & (rising(level_0, 0) | rising(level_1, 1));
  first := rising(level_0, 0) ? 0 : 1;
  detector[0] := level_0;
  detector[1] := level_1;

  old_capture_view := capture_view;
  old_replay_view := replay_view;
  for i : half_t do
    next_full[i] := false;
    next_free[i] := false;
  end;
  undefine next_full_block;
  next_end := false;
  next_done := false;
  next_writeback := false;
  read := false;

  if abort then
    -- an abort reaches capture, replay, the message registers and the
    -- update pipeline in the same cycle, and nothing is sent in that cycle
    go_idle();

  elsif control = CONTROL_IDLE then
    assert !message_arriving() & !end_message & !done_message
           & forall i : half_t do !free_message[i] end
      "message reaches an idle block";

    if start then
      control := CONTROL_TRAIN;
      training_reference := first;
      window := narrow ? WINDOW_NARROW : WINDOW_WIDE;
      two_passes := passes;
      time := 0;
      capture := CAPTURE_FILL;
      capture_block := 0;
      capture_cycle := 0;
      next_block := 0;
    endif;

  else
    assert time < TIME_LIMIT "training does not end";
    time := time + 1;

    -- capture side
    if capture = CAPTURE_FILL | capture = CAPTURE_SKIP then
      b := capture_block;
      h := b % 2;

      if capture_cycle = 0 then
        if 2 * RECORDS * (b + 1) > window then
          capture := CAPTURE_DONE;
          next_end := true;
          undefine capture_block;
          undefine capture_cycle;
        elsif old_capture_view[h] = HALF_FREE then
          capture := CAPTURE_FILL;
          capture_view[h] := HALF_FILLING;
        else
          capture := CAPTURE_SKIP;
          skipped := true;
        endif;
      endif;

      if capture = CAPTURE_FILL & capture_cycle % 2 = 0 then
        k := capture_cycle / 2;
        assert old_replay_view[h] = HALF_WITH_CAPTURE
          "capture writes a half that replay owns";
        written_block[h][k] := b;
        if k = RECORDS - 1 then
          capture_view[h] := HALF_HANDED_OVER;
          next_full[h] := true;
          next_full_block[h] := b;
        endif;
      endif;

      if capture = CAPTURE_FILL | capture = CAPTURE_SKIP then
        if capture_cycle = 2 * RECORDS - 1 then
          capture_cycle := 0;
          capture_block := b + 1;
        else
          capture_cycle := capture_cycle + 1;
        endif;
      endif;
    endif;

    for i : half_t do
      if free_message[i] then
        assert old_capture_view[i] = HALF_HANDED_OVER
          "free for a half that capture holds";
        capture_view[i] := HALF_FREE;
      endif;
    end;

    -- replay side
    for i : half_t do
      if old_replay_view[i] = HALF_WAITING & replay_wait[i] > 0 then
        replay_wait[i] := replay_wait[i] - 1;
      endif;
    end;

    for i : half_t do
      if full_message[i] then
        assert old_replay_view[i] = HALF_WITH_CAPTURE
          "full for a half that replay holds";
        replay_view[i] := HALF_WAITING;
        replay_block[i] := full_block[i];
        replay_wait[i] := latency - 1;
      endif;
    end;

    if end_message then
      assert !replay_end "second end of capture";
      replay_end := true;
    endif;

    if replay = REPLAY_IDLE then
      found := false;
      for i : half_t do
        if replay_view[i] = HALF_WAITING & replay_wait[i] = 0 then
          if !found | replay_block[i] < replay_block[h] then
            h := i;
          endif;
          found := true;
        endif;
      end;
      if found then
        assert replay_block[h] = next_block "block replayed out of order";
        next_block := next_block + 1;
        replay := REPLAY_PASS_1;
        replay_half := h;
        replay_record := 0;
        replay_view[h] := HALF_READING;
        undefine replay_wait[h];
      endif;
    endif;

    if replay != REPLAY_IDLE then
      h := replay_half;
      k := replay_record;
      assert old_capture_view[h] = HALF_HANDED_OVER
        "replay reads a half that capture owns";
      assert !isundefined(written_block[h][k])
        "replay reads a record that was never written";
      assert written_block[h][k] = replay_block[h]
        "replay reads a record of another block";
      read := true;

      if (replay = REPLAY_PASS_1 & k = RECORDS - 1 & !two_passes)
         | (replay = REPLAY_PASS_2 & k = RECORDS - SHORT_RECORDS - 1) then
        replay := REPLAY_IDLE;
        undefine replay_half;
        undefine replay_record;
        replay_view[h] := HALF_WITH_CAPTURE;
        undefine replay_block[h];
        undefine written_block[h];
        next_free[h] := true;
      elsif replay = REPLAY_PASS_1 & k = RECORDS - 1 then
        replay := REPLAY_PASS_2;
        replay_record := 0;
      else
        replay_record := k + 1;
      endif;
    endif;

    if replay_end & replay = REPLAY_IDLE
       & forall i : half_t do replay_view[i] = HALF_WITH_CAPTURE end then
      replay_end := false;
      next_done := true;
    endif;

    -- update pipeline, replay read to tap register
    for i := LMS_DEPTH to 2 by -1 do
      update[i] := update[i - 1];
    end;
    update[1] := read;

    -- training control
    if done_message then
      assert control = CONTROL_TRAIN "replay done outside training";
      control := CONTROL_DRAIN;
    elsif control = CONTROL_DRAIN & empty_pipeline() then
      assert capture = CAPTURE_DONE "write-back before capture ends";
      assert next_block = window / (2 * RECORDS) "write-back before every block is replayed";
      assert forall i : half_t do capture_view[i] = HALF_FREE end
        "write-back while a half is held";
      next_writeback := true;
      go_idle();
    endif;
  endif;

  full_message := next_full;
  full_block := next_full_block;
  free_message := next_free;
  end_message := next_end;
  done_message := next_done;
  writeback_message := next_writeback;
end;
end;

ruleset level_0 : boolean; level_1 : boolean do
startstate "core reset ends"
begin
  detector[0] := level_0;
  detector[1] := level_1;
  go_idle();
  for i : half_t do
    full_message[i] := false;
    free_message[i] := false;
  end;
  undefine full_block;
  end_message := false;
  done_message := false;
  writeback_message := false;
  skipped := false;
end;
end;

invariant "no block skipped"
  !skipped;

invariant "a half has one owner"
  forall h : half_t do
    (capture_view[h] = HALF_FILLING -> replay_view[h] = HALF_WITH_CAPTURE)
    & (replay_view[h] = HALF_READING -> capture_view[h] = HALF_HANDED_OVER)
  end;

invariant "idle holds nothing"
  control = CONTROL_IDLE
  -> (capture = CAPTURE_IDLE & replay = REPLAY_IDLE & empty_pipeline()
      & forall h : half_t do
          capture_view[h] = HALF_FREE & replay_view[h] = HALF_WITH_CAPTURE
        end);

liveness "training ends"
  control = CONTROL_IDLE;
