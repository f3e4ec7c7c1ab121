-- write path read-modify-write, one rule firing per clk_core edge

const
  LINES: 2;
  WORDS: 3;
  CELLS: LINES * WORDS;
  BANKS: 4;
  PAIRS: BANKS / 2;
  BUFFERS: 2;
  SLOT_PERIOD: 4;
  LAST_STAGE: 4;

  ADDRESS_WINDOW: 4;
  DRAIN_NEEDS_WITHHELD_SLOT: true;
  SLOT_WITHHOLDS_RENDER: true;
  BARRIER_WAITS_FOR_ALIGNER: true;

type
  buffer_t: 0..BUFFERS-1;
  cell_t: 0..CELLS-1;
  position_t: 0..CELLS;
  bank_t: 0..BANKS-1;
  pair_t: 0..PAIRS-1;
  stage_t: 0..LAST_STAGE;
  phase_t: 0..SLOT_PERIOD-1;

  input_t: enum { NOTHING, WORD, LOAD, BAND_END };
  access_kind_t: enum { NONE, RENDER_READ, RENDER_WRITE, DRAIN_READ, DRAIN_CLEAR };

  -- a render word that has passed e0..e4
  word_t: record
    valid: boolean;
    buffer: buffer_t;
    cell: cell_t;
  end;

  access_t: record
    kind: access_kind_t;
    buffer: buffer_t;
    cell: cell_t;
  end;

var
  phase: phase_t;

  -- front end
  split_valid: boolean;
  ready_valid: boolean;
  load_pending: boolean;

  -- render band
  render_valid: boolean;
  render_buffer: buffer_t;
  band_end_pending: boolean;

  -- pipeline and per-bank address registers
  stage: array[stage_t] of word_t;
  address_register: array[bank_t] of access_t;

  -- drain
  drain_valid: boolean;
  drain_buffer: buffer_t;
  next_valid: boolean;
  next_buffer: buffer_t;
  drain_position: position_t;
  clear_valid: boolean;
  last_slot_withheld: boolean;

function bank_of(c: cell_t): bank_t;
begin
  return ((c % WORDS) + c / WORDS) % BANKS;
end;

function pair_of(c: cell_t): pair_t;
begin
  return bank_of(c) / 2;
end;

function same(w: word_t; b: buffer_t; c: cell_t): boolean;
begin
  return w.valid & w.buffer = b & w.cell = c;
end;

function drain_holds(b: buffer_t): boolean;
begin
  return (drain_valid & drain_buffer = b) | (next_valid & next_buffer = b);
end;

function render_pending(b: buffer_t; c: cell_t): boolean;
begin
  return exists k: stage_t do same(stage[k], b, c) end;
end;

-- the word read in the drain's last used slot, cleared in its next one
function clear_pending(b: buffer_t; c: cell_t): boolean;
begin
  return clear_valid & drain_buffer = b & drain_position - 1 = c;
end;

function slot_withheld(): boolean;
begin
  return phase = 0 & drain_valid;
end;

function slot_usable(): boolean;
begin
  return slot_withheld() & (last_slot_withheld | !DRAIN_NEEDS_WITHHELD_SLOT);
end;

-- read-after-write and bank interlock
function held(c: cell_t): boolean;
var
  hazard: boolean;
begin
  hazard := false;
  for k: stage_t do
    if k < ADDRESS_WINDOW & same(stage[k], render_buffer, c) then
      hazard := true;
    end;
  end;
  if stage[3].valid & bank_of(stage[3].cell) = bank_of(c) then
    hazard := true;
  end;
  return hazard;
end;

function offered(): boolean;
begin
  return ready_valid & (!slot_withheld() | !SLOT_WITHHOLDS_RENDER);
end;

function drain_may_read(): boolean;
begin
  return slot_usable() & drain_position < CELLS;
end;

function input_allowed(input: input_t; c: cell_t): boolean;
begin
  switch input
  case NOTHING:
    return true;
  case WORD:
    return render_valid & !load_pending & !band_end_pending
           & (!split_valid | !ready_valid | (offered() & !held(c)));
  case LOAD:
    return !load_pending & !band_end_pending;
  case BAND_END:
    return render_valid & !load_pending & !band_end_pending;
  end;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.buffer;
  undefine w.cell;
end;

procedure load_address(var table: array[bank_t] of access_t;
                       kind: access_kind_t; b: buffer_t; c: cell_t);
begin
  assert table[bank_of(c)].kind = NONE "two accesses to one bank at one edge";
  table[bank_of(c)].kind := kind;
  table[bank_of(c)].buffer := b;
  table[bank_of(c)].cell := c;
end;

procedure load_write_data(var loaded: array[pair_t] of boolean; c: cell_t);
begin
  assert !loaded[pair_of(c)] "two write data loads in one pair at one edge";
  loaded[pair_of(c)] := true;
end;

startstate "clear pass done"
begin
  phase := 0;
  split_valid := false;
  ready_valid := false;
  load_pending := false;

  render_valid := false;
  render_buffer := BUFFERS - 1;
  band_end_pending := false;

  for k: stage_t do
    clear_word(stage[k]);
  end;
  for b: bank_t do
    address_register[b].kind := NONE;
    undefine address_register[b].buffer;
    undefine address_register[b].cell;
  end;

  drain_valid := false;
  undefine drain_buffer;
  next_valid := false;
  undefine next_buffer;
  drain_position := 0;
  clear_valid := false;
  last_slot_withheld := false;
end;

-- cell is the address of the word offered to issue, chosen as it is offered
ruleset input: input_t; cell: cell_t; skip: boolean do
  rule "clock"
    input_allowed(input, cell) & (cell = 0 | offered()) & (!skip | drain_may_read())
  ==>
  var
    issue: boolean;
    usable: boolean;
    moves: boolean;
    reads: array[pair_t] of boolean;
    loaded: array[pair_t] of boolean;
    table: array[bank_t] of access_t;
    new_word: word_t;
    release: boolean;
  begin
    issue := offered() & !held(cell);
    usable := slot_usable();
    moves := split_valid & (!ready_valid | issue);
    release := drain_valid & drain_position = CELLS & !clear_valid;

    -- bank accesses at this edge, as the address registers hold them
    for p: pair_t do
      reads[p] := false;
    end;
    for b: bank_t do
      alias a: address_register[b] do
        switch a.kind
        case NONE:
        case RENDER_READ:
          assert same(stage[0], a.buffer, a.cell) "address register lost the e1 read";
          assert !reads[b / 2] "two reads in one pair at one edge";
          reads[b / 2] := true;
          for k: stage_t do
            assert k = 0 | !same(stage[k], a.buffer, a.cell)
              "read does not see the last earlier write to its address";
          end;
          assert !clear_pending(a.buffer, a.cell) "read does not see the drain's clear";
        case RENDER_WRITE:
          assert same(stage[LAST_STAGE], a.buffer, a.cell) "address register lost the e5 write";
          assert !drain_holds(a.buffer) "render write lands in a buffer that the drain holds";
          for k: stage_t do
            assert k = 0 | k = LAST_STAGE | !same(stage[k], a.buffer, a.cell)
              "a later word read the address before this write-back";
          end;
        case DRAIN_READ:
          assert !reads[b / 2] "two reads in one pair at one edge";
          reads[b / 2] := true;
          assert !render_pending(a.buffer, a.cell) "drain reads a word with a render write pending";
        case DRAIN_CLEAR:
          assert !render_pending(a.buffer, a.cell) "drain clear meets a render write";
        end;
      end;
    end;

    -- address and write-data registers for the next edge
    for b: bank_t do
      table[b].kind := NONE;
      undefine table[b].buffer;
      undefine table[b].cell;
    end;
    for p: pair_t do
      loaded[p] := false;
    end;

    if issue then
      load_address(table, RENDER_READ, render_buffer, cell);
      new_word.valid := true;
      new_word.buffer := render_buffer;
      new_word.cell := cell;
    else
      clear_word(new_word);
    end;

    if stage[3].valid then
      load_address(table, RENDER_WRITE, stage[3].buffer, stage[3].cell);
      load_write_data(loaded, stage[3].cell);
    end;

    -- drain slot, the buffer is freed at the edge that writes its last clear
    if usable then
      if clear_valid then
        load_address(table, DRAIN_CLEAR, drain_buffer, drain_position - 1);
        load_write_data(loaded, drain_position - 1);
      end;
      if drain_position < CELLS & !skip then
        load_address(table, DRAIN_READ, drain_buffer, drain_position);
        clear_valid := true;
        drain_position := drain_position + 1;
      else
        clear_valid := false;
      end;
    end;
    if phase = 0 then
      last_slot_withheld := drain_valid;
    end;

    -- pipeline shift
    stage[LAST_STAGE] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := stage[0];
    stage[0] := new_word;
    address_register := table;

    -- aligner, which reads the pattern and mask state as a word passes it
    if moves then
      ready_valid := true;
      split_valid := false;
    elsif issue then
      ready_valid := false;
    end;

    -- a word still ahead of the aligner was accepted before the pending load
    if load_pending & (!split_valid | !BARRIER_WAITS_FOR_ALIGNER) then
      assert !split_valid "word sees pattern state loaded after it";
      load_pending := false;
    end;

    -- command input
    switch input
    case NOTHING:
    case WORD:
      split_valid := true;
    case LOAD:
      load_pending := true;
    case BAND_END:
      band_end_pending := true;
    end;

    -- buffer ownership
    if release then
      drain_position := 0;
      if next_valid then
        drain_buffer := next_buffer;
        next_valid := false;
        undefine next_buffer;
      else
        drain_valid := false;
        undefine drain_buffer;
      end;
    end;
    if band_end_pending & input != BAND_END & !split_valid & !ready_valid
       & !stage[0].valid & !stage[1].valid & !stage[2].valid & !stage[3].valid
       & !stage[LAST_STAGE].valid then
      if !drain_valid then
        drain_valid := true;
        drain_buffer := render_buffer;
      else
        assert !next_valid "handoff while a buffer is already queued";
        next_valid := true;
        next_buffer := render_buffer;
      end;
      render_valid := false;
      band_end_pending := false;
    elsif !render_valid & !drain_holds(1 - render_buffer) then
      render_valid := true;
      render_buffer := 1 - render_buffer;
    end;

    phase := (phase + 1) % SLOT_PERIOD;
  end;
end;

invariant "render and drain never hold one buffer"
  render_valid -> !drain_holds(render_buffer);

invariant "no render word in flight to a drained buffer"
  forall k: stage_t do
    stage[k].valid -> !drain_holds(stage[k].buffer)
  end;

liveness "pipeline, load and drain can all come to rest"
  !ready_valid & !split_valid & !load_pending & !drain_valid & !next_valid;
