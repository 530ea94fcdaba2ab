-- time is counted in ticks of 0.625 ns. An event on the same tick as a clock
-- edge may be sampled before or after it, which stands for metastability.
const
  SENDER_PERIOD: 2;
  RECEIVER_PERIOD: 8;
  FULL_WIRE: 2;
  CLOCK_WIRE: 2;

  -- a drifting sender may stretch a cycle by one tick, as an asynchronous
  -- neighbor does, and a ratio change stops the receiver clock once
  SENDER_DRIFT: false;
  RECEIVER_STOP: 0;

  F: 18;
  DEPTH: 19;

  RAISE_CYCLES: 3;
  CLOSE_CYCLES: 20;
  RESET_CYCLES: 2;
  HOLD_CYCLES: 16;
  RELEASE_CYCLES: 2;
  QUIET_CYCLES: 20;
  SENDER_RESET_CYCLES: 2;

  NUMBERS: 2;
  CLOCK_HIGH: SENDER_PERIOD / 2;
  CHECK_PROGRESS: true;

type
  number: 0..NUMBERS - 1;
  level: 0..DEPTH;
  receiver_state: enum { running, closing, resetting, holding, releasing };
  sender_state: enum { sending, held };
  request: enum { no_request, reset_request, select_request };

var
  -- sender
  sender_phase: 0..SENDER_PERIOD;
  sender_mode: sender_state;
  sender_count: 0..SENDER_RESET_CYCLES;
  sender_reset_pending: boolean;
  output_valid: boolean;
  output_word: number;
  next_word: number;
  full_sync: array [1..2] of boolean;

  -- wires
  clock_line: array [1..CLOCK_WIRE] of number;
  full_line: array [1..FULL_WIRE] of boolean;
  full_pin: boolean;

  -- write side, with the fifo held as a queue from the read pointer
  write_in_reset: boolean;
  stored: level;
  fifo: array [0..DEPTH - 1] of number;
  edge_age: 0..CLOCK_HIGH + 1;

  -- read side, with synchronized pointers counted from the read pointer
  receiver_phase: 0..RECEIVER_PERIOD - 1;
  stop_left: 0..RECEIVER_STOP;
  stopped: boolean;
  receiver_mode: receiver_state;
  receiver_count: 0..63;
  receiver_request: request;
  selected: boolean;
  switch_count: 0..QUIET_CYCLES;
  write_sync: array [1..2] of level;
  read_pending: boolean;
  read_word: number;
  head: array [0..1] of number;
  head_count: 0..2;
  full: boolean;

  -- checks
  expected: number;
  popped: boolean;

function sender_edge(slip: boolean): boolean;
begin
  return (sender_phase = SENDER_PERIOD - 1 & !slip) | sender_phase = SENDER_PERIOD;
end;

function receiver_edge(): boolean;
begin
  return receiver_phase = RECEIVER_PERIOD - 1 & stop_left = 0;
end;

function word_arriving(): boolean;
begin
  return !isundefined(clock_line[CLOCK_WIRE]);
end;

function full_arriving(): boolean;
begin
  return full_line[FULL_WIRE] != full_pin;
end;

function forced(): boolean;
begin
  return !selected
    | !isundefined(switch_count)
    | (receiver_mode = closing & receiver_count >= RAISE_CYCLES)
    | receiver_mode = resetting
    | receiver_mode = holding
    | receiver_mode = releasing;
end;

function next_arrival(): number;
var
  i: 0..CLOCK_WIRE;
begin
  i := CLOCK_WIRE;
  while i > 0 do
    if !isundefined(clock_line[i]) then
      return clock_line[i];
    endif;
    i := i - 1;
  end;
  if output_valid then
    return output_word;
  endif;
  return next_word;
end;

procedure check_quiet();
begin
  for i := 1 to CLOCK_WIRE do
    if !isundefined(clock_line[i]) then
      error "select changed while a forwarded edge was on its way";
    endif;
  endfor;
  if edge_age <= CLOCK_HIGH then
    error "select changed while the forwarded clock was high";
  endif;
end;

procedure write_word(word: number);
begin
  if write_in_reset then
    error "word reached the write side while it was held in reset";
  endif;
  if !selected then
    error "word reached an input that the switch does not select";
  endif;
  if stored = DEPTH then
    error "word written into a full fifo";
  endif;
  fifo[stored] := word;
  stored := stored + 1;
  edge_age := 0;
end;

procedure enter_reset();
begin
  -- the select returns to its reset value, which is this link
  if !selected then
    check_quiet();
  endif;
  selected := true;
  undefine switch_count;

  receiver_mode := resetting;
  receiver_count := 0;
  write_in_reset := true;
  undefine fifo;
  stored := 0;
  write_sync[1] := 0;
  write_sync[2] := 0;
  undefine head;
  head_count := 0;
  read_pending := false;
  undefine read_word;

  -- every word in the fifo is dropped
  expected := next_arrival();
end;

procedure receiver_clock(late: boolean; pop: boolean; stored_before: level);
var
  sampled: level;
  over: boolean;
  quieting: boolean;
begin
  if receiver_mode = resetting then
    receiver_count := receiver_count + 1;
    if receiver_count = RESET_CYCLES then
      receiver_mode := holding;
      receiver_count := 0;
    endif;
    return;
  endif;

  if late then
    sampled := stored_before;
  else
    sampled := stored;
  endif;
  over := DEPTH - write_sync[2] <= F;

  -- head buffer
  if pop then
    if head[0] != expected then
      error "word out of order, lost or repeated";
    endif;
    expected := (expected + 1) % NUMBERS;
    if head_count = 2 then
      head[0] := head[1];
    else
      undefine head[0];
    endif;
    undefine head[1];
    head_count := head_count - 1;
    popped := true;
  endif;
  if read_pending then
    head[head_count] := read_word;
    head_count := head_count + 1;
    read_pending := false;
    undefine read_word;
  endif;

  -- fifo read
  if head_count < 2 & write_sync[2] > 0 then
    read_word := fifo[0];
    read_pending := true;
    for i := 1 to DEPTH - 1 do
      if i < stored then
        fifo[i - 1] := fifo[i];
      endif;
    endfor;
    undefine fifo[stored - 1];
    stored := stored - 1;
    sampled := sampled - 1;
    write_sync[1] := write_sync[1] - 1;
  endif;

  -- pointer synchronizer
  write_sync[2] := write_sync[1];
  write_sync[1] := sampled;

  -- reset sequence
  quieting := !isundefined(switch_count);
  switch receiver_mode
  case running:
    if receiver_request = reset_request then
      receiver_request := no_request;
      receiver_mode := closing;
      receiver_count := 1;
      undefine switch_count;
      quieting := false;
    elsif receiver_request = select_request then
      receiver_request := no_request;
      switch_count := 0;
    endif;
  case closing:
    receiver_count := receiver_count + 1;
    if receiver_count = RAISE_CYCLES + CLOSE_CYCLES then
      enter_reset();
    endif;
  case holding:
    receiver_count := receiver_count + 1;
    if receiver_count = HOLD_CYCLES then
      write_in_reset := false;
      receiver_mode := releasing;
      receiver_count := 0;
    endif;
  case releasing:
    receiver_count := receiver_count + 1;
    if receiver_count = RELEASE_CYCLES then
      receiver_mode := running;
      undefine receiver_count;
    endif;
  endswitch;

  -- input select change
  if quieting then
    switch_count := switch_count + 1;
    if switch_count = QUIET_CYCLES then
      check_quiet();
      selected := !selected;
      undefine switch_count;
    endif;
  endif;

  full := over | forced();
end;

procedure sender_clock(load: boolean; late: boolean; full_before: boolean; drop: boolean);
begin
  -- the edge that empties the output register is the forwarded one
  if output_valid then
    if drop then
      next_word := output_word;
    else
      clock_line[1] := output_word;
    endif;
    output_valid := false;
    undefine output_word;
  endif;

  if sender_mode = held then
    sender_count := sender_count + 1;
    if sender_count = SENDER_RESET_CYCLES then
      sender_mode := sending;
      undefine sender_count;
    endif;
    return;
  endif;

  -- the synchronizer resets to full, so a sender leaving reset waits for the real value
  if sender_reset_pending then
    sender_reset_pending := false;
    sender_mode := held;
    sender_count := 1;
    full_sync[1] := true;
    full_sync[2] := true;
    return;
  endif;

  if load then
    output_valid := true;
    output_word := next_word;
    next_word := (next_word + 1) % NUMBERS;
  endif;
  full_sync[2] := full_sync[1];
  if late then
    full_sync[1] := full_before;
  else
    full_sync[1] := full_pin;
  endif;
end;

ruleset receiver_start: 0..RECEIVER_PERIOD - 1 do
  startstate "link idle"
  begin
    sender_phase := 0;
    sender_mode := sending;
    undefine sender_count;
    sender_reset_pending := false;
    output_valid := false;
    undefine output_word;
    next_word := 0;
    full_sync[1] := false;
    full_sync[2] := false;

    undefine clock_line;
    for i := 1 to FULL_WIRE do
      full_line[i] := false;
    endfor;
    full_pin := false;

    write_in_reset := false;
    stored := 0;
    undefine fifo;
    edge_age := CLOCK_HIGH + 1;

    receiver_phase := receiver_start;
    stop_left := 0;
    stopped := false;
    receiver_mode := running;
    undefine receiver_count;
    receiver_request := no_request;
    selected := true;
    undefine switch_count;
    write_sync[1] := 0;
    write_sync[2] := 0;
    read_pending := false;
    undefine read_word;
    undefine head;
    head_count := 0;
    full := false;

    expected := 0;
    popped := false;
  end;
endruleset;

ruleset stop: boolean; slip: boolean; late_write: boolean; late_full: boolean; load: boolean; pop: boolean; drop: boolean do
  rule "tick"
    (!stop | (RECEIVER_STOP > 0 & !stopped & receiver_edge()))
    & (!slip | (SENDER_DRIFT & sender_phase = SENDER_PERIOD - 1))
    & (!late_write | (receiver_edge() & word_arriving()))
    & (!late_full | (sender_edge(slip) & full_arriving()))
    & (!load | (sender_edge(slip) & sender_mode = sending & !sender_reset_pending & !full_sync[2]))
    & (!pop | (receiver_edge() & receiver_mode != resetting & head_count > 0))
    & (!drop | (sender_edge(slip) & sender_mode = sending & sender_reset_pending & output_valid))
  ==>
  var
    at_receiver: boolean;
    at_sender: boolean;
    stored_before: level;
    full_before: boolean;
    i: 0..DEPTH;
  begin
    at_receiver := receiver_edge() & !stop;
    at_sender := sender_edge(slip);
    popped := false;

    -- clocks
    if stop then
      stopped := true;
      stop_left := RECEIVER_STOP - 1;
    elsif stop_left > 0 then
      stop_left := stop_left - 1;
    else
      receiver_phase := (receiver_phase + 1) % RECEIVER_PERIOD;
    endif;
    if at_sender then
      sender_phase := 0;
    else
      sender_phase := sender_phase + 1;
    endif;

    -- full wire
    full_before := full_pin;
    full_pin := full_line[FULL_WIRE];
    i := FULL_WIRE;
    while i > 1 do
      full_line[i] := full_line[i - 1];
      i := i - 1;
    end;

    -- forwarded clock and write side
    stored_before := stored;
    if word_arriving() then
      write_word(clock_line[CLOCK_WIRE]);
    elsif edge_age <= CLOCK_HIGH then
      edge_age := edge_age + 1;
    endif;
    i := CLOCK_WIRE;
    while i > 1 do
      if isundefined(clock_line[i - 1]) then
        undefine clock_line[i];
      else
        clock_line[i] := clock_line[i - 1];
      endif;
      i := i - 1;
    end;
    undefine clock_line[1];

    if at_receiver then
      receiver_clock(late_write, pop, stored_before);
    endif;
    if at_sender then
      sender_clock(load, late_full, full_before, drop);
    endif;

    full_line[1] := full;
  end;
endruleset;

rule "receiver reset"
  receiver_mode = running & receiver_request = no_request
==>
begin
  receiver_request := reset_request;
end;

rule "input select change"
  receiver_mode = running & receiver_request = no_request & isundefined(switch_count)
==>
begin
  receiver_request := select_request;
end;

rule "sender reset"
  sender_mode = sending & !sender_reset_pending
==>
begin
  sender_reset_pending := true;
end;

invariant "synchronized pointer never runs ahead"
  write_sync[2] <= write_sync[1] & write_sync[1] <= stored;

liveness "words keep moving"
  popped | !CHECK_PROGRESS;
