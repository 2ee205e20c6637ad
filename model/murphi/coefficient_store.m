-- two sets of two words, one bit a word, and only the trained reference.
-- REFERENCES : 2 adds the other SRAM and its taps and runs for about 35
-- minutes. WARMUP stands for the time from a detection to the first tap update,
-- over 2048 cycles in the design, cut to the smallest value that passes.
const
  SETS : 2;
  REFERENCES : 1;
  WARMUP : 6;
  TRAINING_REFERENCE : 0;

  -- arbiter priority, lowest rank first
  RANK_WRITEBACK : 0;
  RANK_WRITE : 1;
  RANK_LOAD : 2;

type
  set_t : 0..SETS - 1;
  address_t : 0..2 * SETS - 1;
  reference_t : 0..REFERENCES - 1;
  word_t : 0..1;
  value_t : 0..1;
  step_t : 0..2;
  warmup_t : 0..WARMUP;
  rank_t : 0..2;

  operation_t : enum { OPERATION_IDLE, OPERATION_WRITEBACK, OPERATION_WRITE, OPERATION_LOAD };
  training_t : enum { TRAINING_IDLE, TRAINING_WARMUP, TRAINING_ADAPT };
  host_t : enum { HOST_NONE, HOST_SET_CHANGE, HOST_LOAD_COMMAND, HOST_STOP };
  decoder_t : enum { DECODER_NONE, DECODER_BEGIN, DECODER_END };
  lms_t : enum { LMS_NONE, LMS_START, LMS_END, LMS_FLIP_0, LMS_FLIP_1 };

  -- target set above the payload, payload word (reference r, word j) in bit 2r + j
  write_t : 0..SETS * (1 << (2 * REFERENCES)) - 1;

  set_words_t : array [reference_t] of array [word_t] of value_t;

var
  current_set : set_t;
  sram : array [reference_t] of array [address_t] of value_t;
  taps : set_words_t;

  decoding : boolean;
  staging : set_words_t;
  write_pending : boolean;
  write_set : set_t;
  load_pending : boolean;
  writeback_pending : boolean;
  writeback_set : set_t;

  operation : operation_t;
  step : step_t;
  operation_set : set_t;
  read_data : array [reference_t] of value_t;
  read_hold : array [reference_t] of value_t;

  training : training_t;
  training_set : set_t;
  warmup : warmup_t;

  -- checker state
  load_image : set_words_t;
  load_owed : boolean;
  load_after_write : boolean;
  trained : array [word_t] of value_t;
  training_stale : boolean;
  writeback_stale : boolean;
  taps_partial : boolean;

function rank(o : operation_t) : rank_t;
begin
  switch o
  case OPERATION_WRITEBACK:
    return RANK_WRITEBACK;
  case OPERATION_WRITE:
    return RANK_WRITE;
  else
    return RANK_LOAD;
  endswitch;
end;

function pending(o : operation_t) : boolean;
begin
  switch o
  case OPERATION_WRITEBACK:
    return writeback_pending;
  case OPERATION_WRITE:
    return write_pending;
  case OPERATION_LOAD:
    return load_pending;
  else
    return false;
  endswitch;
end;

function set_unchanged(s : set_t; image : set_words_t) : boolean;
begin
  return forall r : reference_t do forall j : word_t do
    sram[r][2 * s + j] = image[r][j]
  end end;
end;

procedure finish_operation();
begin
  operation := OPERATION_IDLE;
  undefine step;
  undefine operation_set;
end;

procedure end_training();
begin
  training := TRAINING_IDLE;
  undefine training_set;
  undefine warmup;
  training_stale := false;
end;

procedure cycle(host : host_t; decoder : decoder_t; written : write_t; lms : lms_t);
var
  old_set : set_t;
  best : operation_t;
  s : set_t;
  load_request : boolean;
  in_use_write : boolean;
  abort : boolean;
begin
  old_set := current_set;
  load_request := false;
  in_use_write := false;

  -- arbiter
  if operation = OPERATION_IDLE then
    best := OPERATION_IDLE;
    for o : operation_t do
      if pending(o) & (best = OPERATION_IDLE | rank(o) < rank(best)) then
        best := o;
      endif;
    end;

    switch best
    case OPERATION_WRITEBACK:
      writeback_pending := false;
      operation_set := writeback_set;
      undefine writeback_set;
    case OPERATION_WRITE:
      write_pending := false;
      operation_set := write_set;
      undefine write_set;
    case OPERATION_LOAD:
      load_pending := false;
      operation_set := current_set;
    endswitch;
    operation := best;
    if best != OPERATION_IDLE then
      step := 0;
    endif;
  endif;

  -- sram port
  if operation != OPERATION_IDLE then
    s := operation_set;
  endif;
  switch operation
  case OPERATION_WRITE:
    for r : reference_t do
      sram[r][2 * s + step] := staging[r][step];
    end;
    if step = 1 then
      if s = old_set then
        load_request := true;
      endif;
      load_after_write := false;
      if training != TRAINING_IDLE & training_set = s then
        training_stale := true;
      endif;
      if writeback_pending & writeback_set = s then
        writeback_stale := true;
      endif;
      undefine staging;
      finish_operation();
    else
      step := 1;
    endif;

  case OPERATION_WRITEBACK:
    assert taps[TRAINING_REFERENCE][step] = trained[step]
      "write-back data differs from the trained taps";
    assert !writeback_stale "write-back overwrites a newer set write";
    sram[TRAINING_REFERENCE][2 * s + step] := taps[TRAINING_REFERENCE][step];
    if step = 1 then
      undefine trained;
      writeback_stale := false;
      finish_operation();
    else
      step := 1;
    endif;

  case OPERATION_LOAD:
    switch step
    case 0:
      assert load_owed "load served twice";
      assert !load_after_write "load served ahead of an earlier set write";
      load_owed := false;
      for r : reference_t do
        for j : word_t do
          load_image[r][j] := sram[r][2 * s + j];
        end;
        read_data[r] := sram[r][2 * s];
      end;
      step := 1;
    case 1:
      assert set_unchanged(s, load_image) "set written between the reads of a load";
      for r : reference_t do
        read_hold[r] := read_data[r];
        read_data[r] := sram[r][2 * s + 1];
      end;
      step := 2;
    case 2:
      assert training != TRAINING_ADAPT "load overwrites adapting taps";
      for r : reference_t do
        taps[r][0] := read_hold[r];
        taps[r][1] := read_data[r];
      end;
      assert taps = load_image "taps differ from the set at the first read";
      taps_partial := false;
      undefine read_data;
      undefine read_hold;
      undefine load_image;
      finish_operation();
    endswitch;
  endswitch;

  -- register requests
  switch host
  case HOST_SET_CHANGE:
    current_set := (current_set + 1) % SETS;
    load_request := true;
  case HOST_LOAD_COMMAND:
    load_request := true;
  endswitch;

  switch decoder
  case DECODER_BEGIN:
    decoding := true;
  case DECODER_END:
    assert !write_pending & operation != OPERATION_WRITE
      "set write overwrites the staging register";
    decoding := false;
    for r : reference_t do
      for j : word_t do
        staging[r][j] := (written / (1 << (2 * r + j))) % 2;
      end;
    end;
    write_pending := true;
    write_set := written / (1 << (2 * REFERENCES));
    in_use_write := write_set = old_set;
  endswitch;

  -- training
  abort := training != TRAINING_IDLE & (load_request | in_use_write | host = HOST_STOP);
  if abort then
    if !load_request & !in_use_write & training = TRAINING_ADAPT then
      taps_partial := true;
    endif;
    end_training();
  else
    if training = TRAINING_WARMUP then
      if warmup = 0 then
        training := TRAINING_ADAPT;
        undefine warmup;
      else
        warmup := warmup - 1;
      endif;
    endif;

    switch lms
    case LMS_START:
      training := TRAINING_WARMUP;
      training_set := current_set;
      warmup := WARMUP;
      training_stale := false;
    case LMS_FLIP_0:
      taps[TRAINING_REFERENCE][0] := 1 - taps[TRAINING_REFERENCE][0];
    case LMS_FLIP_1:
      taps[TRAINING_REFERENCE][1] := 1 - taps[TRAINING_REFERENCE][1];
    case LMS_END:
      assert !writeback_pending "write-back request lost";
      assert training_set = current_set "training outlived its set";
      writeback_pending := true;
      writeback_set := training_set;
      trained := taps[TRAINING_REFERENCE];
      writeback_stale := training_stale;
      end_training();
    endswitch;
  endif;

  if load_request then
    if write_pending | operation = OPERATION_WRITE then
      load_after_write := true;
    endif;
    load_pending := true;
    load_owed := true;
  endif;
end;

function legal(host : host_t; lms : lms_t) : boolean;
begin
  return (host != HOST_STOP | training != TRAINING_IDLE)
         & (lms != LMS_START | training = TRAINING_IDLE)
         & (lms = LMS_NONE | lms = LMS_START | training = TRAINING_ADAPT);
end;

ruleset host : host_t; decoder : decoder_t; lms : lms_t do
rule "cycle"
  legal(host, lms)
  & (decoder != DECODER_END)
  & (decoder != DECODER_BEGIN
     | (!decoding & !write_pending & operation != OPERATION_WRITE))
==>
begin
  cycle(host, decoder, 0, lms);
end;
end;

ruleset host : host_t; written : write_t; lms : lms_t do
rule "cycle ending a set write"
  decoding & legal(host, lms)
==>
begin
  cycle(host, DECODER_END, written, lms);
end;
end;

ruleset content : 0..(1 << (2 * SETS * REFERENCES)) - 1 do
startstate "core reset ends"
var
  bits : 0..(1 << (2 * SETS * REFERENCES)) - 1;
begin
  bits := content;
  for r : reference_t do
    for a : address_t do
      sram[r][a] := bits % 2;
      bits := bits / 2;
    end;
  end;

  current_set := 0;
  for r : reference_t do
    for j : word_t do
      taps[r][j] := 0;
    end;
  end;

  decoding := false;
  undefine staging;
  write_pending := false;
  undefine write_set;
  load_pending := true;
  writeback_pending := false;
  undefine writeback_set;

  operation := OPERATION_IDLE;
  undefine step;
  undefine operation_set;
  undefine read_data;
  undefine read_hold;

  training := TRAINING_IDLE;
  undefine training_set;
  undefine warmup;

  undefine load_image;
  load_owed := true;
  load_after_write := false;
  undefine trained;
  training_stale := false;
  writeback_stale := false;
  taps_partial := false;
end;
end;

invariant "taps hold the current set"
  (operation = OPERATION_IDLE & !load_pending & !write_pending & !writeback_pending
   & training = TRAINING_IDLE & !taps_partial)
  -> forall r : reference_t do forall j : word_t do
       taps[r][j] = sram[r][2 * current_set + j]
     end end;

invariant "training keeps its set"
  training != TRAINING_IDLE -> training_set = current_set;

liveness "requests drain"
  operation = OPERATION_IDLE & !load_pending & !write_pending & !writeback_pending;
