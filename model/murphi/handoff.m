-- band buffer handoff between render and drain

const
  BUFFERS: 2;
  WORDS: 2;
  VALUES: 3;
  GARBAGE: VALUES;
  IN_FLIGHT: 2;
  CHANNEL_DEPTH: 2;
  FIFO_DEPTH: 2;
  TAGS: 4;

  CLEAR_PASS: true;
  END_WAITS_FOR_WRITES: true;
  FREE_AFTER_LAST_CLEAR: true;

type
  buffer_t: 0..BUFFERS-1;
  word_t: 0..WORDS-1;
  position_t: 0..WORDS;
  value_t: 0..VALUES;
  tag_t: 0..TAGS-1;

  render_state_t: enum { R_CLEAR, R_IDLE, R_BAND, R_END };
  drain_state_t: enum { D_IDLE, D_READ };
  owner_t: enum { O_FREE, O_RENDER, O_DRAIN };

  write_t: record
    buffer: buffer_t;
    word: word_t;
    value: value_t;
  end;

  entry_t: record
    data: value_t;
    expected: value_t;
    word: word_t;
    tag: tag_t;
    last: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    buffer: array[0..CHANNEL_DEPTH-1] of buffer_t;
  end;

var
  memory: array[buffer_t] of array[word_t] of value_t;

  -- render side
  render: render_state_t;
  render_buffer: buffer_t;
  render_free: array[buffer_t] of boolean;
  render_tag: tag_t;
  clear_position: position_t;
  pipe_count: 0..IN_FLIGHT;
  pipe: array[0..IN_FLIGHT-1] of write_t;

  -- messages
  to_drain: channel_t;
  to_render: channel_t;

  -- drain side
  drain: drain_state_t;
  drain_buffer: buffer_t;
  next_valid: boolean;
  next_buffer: buffer_t;
  read_position: position_t;
  clear_valid: boolean;
  clear_word: word_t;
  fifo_count: 0..FIFO_DEPTH;
  fifo: array[0..FIFO_DEPTH-1] of entry_t;

  -- formatter
  expect_tag: tag_t;
  expect_word: word_t;

  -- reference state, not in the design
  owner: array[buffer_t] of owner_t;
  written: array[buffer_t] of array[word_t] of value_t;
  band_tag: array[buffer_t] of tag_t;

procedure send(var channel: channel_t; b: buffer_t);
begin
  assert channel.count < CHANNEL_DEPTH "message channel overflow";
  channel.buffer[channel.count] := b;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < channel.count then
      channel.buffer[i] := channel.buffer[i+1];
    end;
  end;
  undefine channel.buffer[channel.count-1];
  channel.count := channel.count - 1;
end;

procedure start_drain(b: buffer_t);
begin
  drain := D_READ;
  drain_buffer := b;
  read_position := 0;
end;

function drain_holds(b: buffer_t): boolean;
begin
  return (drain = D_READ & drain_buffer = b) | (next_valid & next_buffer = b);
end;

function render_holds(b: buffer_t): boolean;
begin
  return (render = R_BAND | render = R_END) & render_buffer = b;
end;

startstate "reset"
begin
  for b: buffer_t do
    for w: word_t do
      memory[b][w] := GARBAGE;
      written[b][w] := 0;
    end;
    render_free[b] := !CLEAR_PASS;
    owner[b] := O_FREE;
    band_tag[b] := 0;
  end;
  if CLEAR_PASS then
    render := R_CLEAR;
  else
    render := R_IDLE;
  end;
  undefine render_buffer;
  render_tag := 0;
  clear_position := 0;
  pipe_count := 0;
  undefine pipe;
  to_drain.count := 0;
  undefine to_drain.buffer;
  to_render.count := 0;
  undefine to_render.buffer;
  drain := D_IDLE;
  undefine drain_buffer;
  next_valid := false;
  undefine next_buffer;
  read_position := 0;
  clear_valid := false;
  undefine clear_word;
  fifo_count := 0;
  undefine fifo;
  expect_tag := 0;
  expect_word := 0;
end;

-- clear pass after reset, all banks in parallel
rule "clear pass step"
  render = R_CLEAR
==>
begin
  for b: buffer_t do
    memory[b][clear_position] := 0;
  end;
  if clear_position = WORDS - 1 then
    render := R_IDLE;
    clear_position := 0;
    for b: buffer_t do
      render_free[b] := true;
    end;
  else
    clear_position := clear_position + 1;
  end;
end;

-- render
ruleset b: buffer_t do
  rule "band start"
    render = R_IDLE & render_free[b]
  ==>
  begin
    assert owner[b] = O_FREE "band start on a buffer that is not free";
    render := R_BAND;
    render_buffer := b;
    render_free[b] := false;
    owner[b] := O_RENDER;
    band_tag[b] := render_tag;
    render_tag := (render_tag + 1) % TAGS;
    for w: word_t do
      written[b][w] := 0;
    end;
  end;
end;

ruleset w: word_t; v: 0..VALUES-1 do
  rule "render write issued"
    render = R_BAND & pipe_count < IN_FLIGHT
  ==>
  begin
    pipe[pipe_count].buffer := render_buffer;
    pipe[pipe_count].word := w;
    pipe[pipe_count].value := v;
    pipe_count := pipe_count + 1;
    written[render_buffer][w] := v;
  end;
end;

rule "render write lands"
  pipe_count > 0
==>
begin
  assert owner[pipe[0].buffer] = O_RENDER & !drain_holds(pipe[0].buffer)
    "render write lands in a buffer that render does not own";
  memory[pipe[0].buffer][pipe[0].word] := pipe[0].value;
  for i: 0..IN_FLIGHT-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    end;
  end;
  undefine pipe[pipe_count-1];
  pipe_count := pipe_count - 1;
end;

rule "band end accepted"
  render = R_BAND
==>
begin
  render := R_END;
end;

rule "band end hands off"
  render = R_END & (pipe_count = 0 | !END_WAITS_FOR_WRITES) & to_drain.count < CHANNEL_DEPTH
==>
begin
  send(to_drain, render_buffer);
  owner[render_buffer] := O_DRAIN;
  render := R_IDLE;
  undefine render_buffer;
end;

rule "render receives freed"
  to_render.count > 0
==>
var b: buffer_t;
begin
  b := to_render.buffer[0];
  if render = R_CLEAR | render_free[b] | render_holds(b) then
    error "freed message for a buffer that render does not expect back";
  end;
  render_free[b] := true;
  pop(to_render);
end;

-- drain
rule "drain receives handoff"
  to_drain.count > 0
==>
var b: buffer_t;
begin
  b := to_drain.buffer[0];
  if drain = D_IDLE then
    start_drain(b);
  elsif next_valid | drain_buffer = b then
    error "handoff that the drain does not expect";
  else
    next_valid := true;
    next_buffer := b;
  end;
  pop(to_drain);
end;

-- one drain slot reads the next word and clears the word read in the slot before
rule "drain slot reads"
  drain = D_READ & read_position < WORDS & fifo_count < FIFO_DEPTH
==>
begin
  assert owner[drain_buffer] = O_DRAIN "drain reads a buffer it does not own";
  if clear_valid then
    memory[drain_buffer][clear_word] := 0;
  end;
  fifo[fifo_count].data := memory[drain_buffer][read_position];
  fifo[fifo_count].expected := written[drain_buffer][read_position];
  fifo[fifo_count].word := read_position;
  fifo[fifo_count].tag := band_tag[drain_buffer];
  fifo[fifo_count].last := read_position = WORDS - 1;
  fifo_count := fifo_count + 1;
  clear_valid := true;
  clear_word := read_position;
  read_position := read_position + 1;
end;

-- back-pressure leaves the slot to the clear alone
rule "drain slot clears only"
  drain = D_READ & clear_valid & (read_position = WORDS | fifo_count = FIFO_DEPTH)
==>
begin
  memory[drain_buffer][clear_word] := 0;
  clear_valid := false;
  undefine clear_word;
end;

rule "drain frees buffer"
  drain = D_READ & read_position = WORDS & (!clear_valid | !FREE_AFTER_LAST_CLEAR)
  & to_render.count < CHANNEL_DEPTH
==>
var b: buffer_t;
begin
  b := drain_buffer;
  for w: word_t do
    assert memory[b][w] = 0 "buffer is not blank when it is freed";
  end;
  send(to_render, b);
  owner[b] := O_FREE;
  if next_valid then
    start_drain(next_buffer);
    next_valid := false;
    undefine next_buffer;
  else
    drain := D_IDLE;
    undefine drain_buffer;
    read_position := 0;
  end;
end;

-- video link, the formatter may hold vid_ready low for any time
rule "video transfer"
  fifo_count > 0
==>
begin
  assert fifo[0].tag = expect_tag "band leaves out of order";
  assert fifo[0].word = expect_word "word leaves out of order";
  assert fifo[0].data = fifo[0].expected "drained word differs from the rendered word";
  assert fifo[0].last = (fifo[0].word = WORDS - 1) "vid_last on the wrong word";
  if fifo[0].last then
    expect_word := 0;
    expect_tag := (expect_tag + 1) % TAGS;
  else
    expect_word := expect_word + 1;
  end;
  for i: 0..FIFO_DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    end;
  end;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
end;

invariant "render and drain never hold one buffer"
  forall b: buffer_t do
    !(render_holds(b) & drain_holds(b))
  end;

invariant "a held buffer is owned by its holder"
  forall b: buffer_t do
    (render_holds(b) -> owner[b] = O_RENDER)
    & (drain_holds(b) -> owner[b] = O_DRAIN)
  end;

liveness "every buffer can come back free"
  render = R_IDLE & fifo_count = 0 & forall b: buffer_t do render_free[b] end;
