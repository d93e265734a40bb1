-- Lane pipeline and staging

const
  SLOT_COUNT : 2;
  SHORTEST_TILE : 2;
  BEAT_COUNT : 3;
  PAGE_COUNT : 2;
  READ_LIMIT : 2;
  R_DEPTH : 2;
  WRITE_DEPTH : 2;
  ERROR_LIMIT : 1;
  MRESET_LIMIT : 0;

  -- Set to a nonzero value to break one rule on purpose
  --   1  take a tile header without waiting for tile u-2 to complete
  --   2  write a staging buffer that is full but not yet released
  --   3  mark row_done on a row whose read failed
  --   4  read again on replay the rows that have a read outstanding
  --   5  count a read as returned once its last beat is in the R FIFO
  --   6  start a tile one row short of complete
  --   7  let the tile reader take either complete buffer
  BROKEN_RULE : 0;

type
  Tile : 0..3;
  Buffer : 0..1;
  Slot : 0..SLOT_COUNT-1;
  Beat : 0..BEAT_COUNT-1;
  Page : scalarset(PAGE_COUNT);

  EntryState : enum { entry_invalid, entry_translating, entry_ready, entry_faulted };

  RowBits : record
    page : Page;
    complete : boolean;
    issued : boolean;
    failed : boolean;
  end;

  TileRecord : record
    valid : boolean;
    rows : 1..SLOT_COUNT;
    received : 0..SLOT_COUNT;
    row : array [Slot] of RowBits;
  end;

  ReadRequest : record
    tile : Tile;
    slot : Slot;
  end;

  ReadBeat : record
    tile : Tile;
    slot : Slot;
    beat : Beat;
    good : boolean;
  end;

  StagingWord : record
    tile : Tile;
    slot : Slot;
    beat : Beat;
    good : boolean;
    row_done : boolean;
  end;

  SlotData : record
    written : 0..BEAT_COUNT;
    good : boolean;
  end;
  Phase : enum { phase_filling, phase_reading };

var
  -- Lane
  queue : array [Tile] of TileRecord;
  next_header : Tile;
  filling : boolean;
  entry : array [Page] of EntryState;
  outstanding : 0..READ_LIMIT;
  writer_error : boolean;

  -- Memory and R FIFO
  memory : array [0..READ_LIMIT-1] of ReadRequest;
  memory_count : 0..READ_LIMIT;
  memory_beat : Beat;
  rfifo : array [0..R_DEPTH-1] of ReadBeat;
  rfifo_count : 0..R_DEPTH;
  errors_left : 0..ERROR_LIMIT;
  resets_left : 0..MRESET_LIMIT;

  -- Top staging and tile reader
  wfifo : array [0..WRITE_DEPTH-1] of StagingWord;
  wfifo_count : 0..WRITE_DEPTH;
  phase : array [Buffer] of Phase;
  holds : array [Buffer] of Tile;
  counted : array [Buffer] of array [Slot] of boolean;
  row_count : array [Buffer] of 0..SLOT_COUNT;
  data : array [Buffer] of array [Slot] of SlotData;
  tile_rows : array [Tile] of 0..SLOT_COUNT;
  read_tile : Tile;
  read_slot : 0..SLOT_COUNT;

-- Helpers

function buffer_of(t : Tile) : Buffer;
begin
  return t % 2;
end;

function age(t : Tile) : 0..3;
begin
  return (next_header + 4 - t) % 4;
end;

function tile_complete(t : Tile) : boolean;
begin
  if filling & t = next_header then
    return false;
  end;
  for s : Slot do
    if s < queue[t].rows & !queue[t].row[s].complete then
      return false;
    end;
  end;
  return true;
end;

function valid_records() : 0..4;
var n : 0..4;
begin
  n := 0;
  for t : Tile do
    if queue[t].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function eligible(t : Tile; s : Slot) : boolean;
begin
  return queue[t].valid & s < queue[t].received
    & entry[queue[t].row[s].page] = entry_ready
    & !queue[t].row[s].complete & !queue[t].row[s].issued & !queue[t].row[s].failed;
end;

procedure clear_record(t : Tile);
begin
  queue[t].valid := false;
  undefine queue[t].rows;
  undefine queue[t].received;
  undefine queue[t].row;
end;

procedure clear_buffer(b : Buffer);
begin
  for s : Slot do
    counted[b][s] := false;
    data[b][s].written := 0;
    undefine data[b][s].good;
  end;
  row_count[b] := 0;
end;

startstate
begin
  for t : Tile do
    clear_record(t);
    tile_rows[t] := 0;
  end;
  next_header := 0;
  filling := false;
  for p : Page do
    entry[p] := entry_invalid;
  end;
  outstanding := 0;
  writer_error := false;

  undefine memory;
  memory_count := 0;
  memory_beat := 0;
  undefine rfifo;
  rfifo_count := 0;
  errors_left := ERROR_LIMIT;
  resets_left := MRESET_LIMIT;

  undefine wfifo;
  wfifo_count := 0;
  for b : Buffer do
    phase[b] := phase_filling;
    holds[b] := b;
    clear_buffer(b);
  end;
  read_tile := 0;
  read_slot := 0;
end;

-- Index port

ruleset rows : SHORTEST_TILE..SLOT_COUNT do
  rule "take tile header"
    !filling & !queue[next_header].valid & tile_rows[next_header] = 0
    & (BROKEN_RULE = 1 ? valid_records() < 3 : !queue[(next_header + 2) % 4].valid)
  ==>
  begin
    queue[next_header].valid := true;
    queue[next_header].rows := rows;
    queue[next_header].received := 0;
    undefine queue[next_header].row;
    tile_rows[next_header] := rows;
    filling := true;
  end;
end;

ruleset p : Page do
  rule "take index"
    filling
  ==>
  var t : Tile;
  var s : Slot;
  begin
    t := next_header;
    s := queue[t].received;
    queue[t].row[s].page := p;
    queue[t].row[s].complete := false;
    queue[t].row[s].issued := false;
    queue[t].row[s].failed := false;
    queue[t].received := s + 1;
    if entry[p] = entry_invalid then
      entry[p] := entry_translating;
    end;

    if s + 1 = queue[t].rows then
      filling := false;
      next_header := (next_header + 1) % 4;
    end;
  end;
end;

-- Translation and replay

ruleset p : Page; translated : boolean do
  rule "translation returns"
    entry[p] = entry_translating
  ==>
  begin
    entry[p] := translated ? entry_ready : entry_faulted;
  end;
end;

rule "replay"
  true
==>
begin
  for p : Page do
    if entry[p] = entry_faulted then
      entry[p] := entry_translating;
    end;
  end;
  for t : Tile do
    if queue[t].valid then
      for s : Slot do
        if s < queue[t].received & !queue[t].row[s].complete then
          queue[t].row[s].failed := false;
          if BROKEN_RULE = 4 then
            queue[t].row[s].issued := false;
          end;
        end;
      end;
    end;
  end;
end;

-- Read issue, oldest tile first

rule "issue read"
  outstanding < READ_LIMIT
  & exists t : Tile do exists s : Slot do eligible(t, s) end end
==>
var best_tile : Tile;
var best_slot : Slot;
var found : boolean;
begin
  found := false;
  for t : Tile do
    for s : Slot do
      if eligible(t, s) & (!found | age(t) > age(best_tile)) then
        found := true;
        best_tile := t;
        best_slot := s;
      end;
    end;
  end;

  queue[best_tile].row[best_slot].issued := true;
  memory[memory_count].tile := best_tile;
  memory[memory_count].slot := best_slot;
  memory_count := memory_count + 1;
  outstanding := outstanding + 1;
end;

-- Memory returns bursts in issue order

ruleset good : boolean do
  rule "memory returns beat"
    memory_count > 0 & rfifo_count < R_DEPTH & (good | errors_left > 0)
  ==>
  begin
    if !good then
      errors_left := errors_left - 1;
    end;
    rfifo[rfifo_count].tile := memory[0].tile;
    rfifo[rfifo_count].slot := memory[0].slot;
    rfifo[rfifo_count].beat := memory_beat;
    rfifo[rfifo_count].good := good;
    rfifo_count := rfifo_count + 1;

    if memory_beat = BEAT_COUNT - 1 then
      memory_beat := 0;
      for i : 0..READ_LIMIT-2 do
        memory[i] := memory[i+1];
      end;
      undefine memory[READ_LIMIT-1];
      memory_count := memory_count - 1;
    else
      memory_beat := memory_beat + 1;
    end;
  end;
end;

-- Staging writer

rule "send staging word"
  rfifo_count > 0 & wfifo_count < WRITE_DEPTH
==>
var head : ReadBeat;
var failed : boolean;
var t : Tile;
begin
  head := rfifo[0];
  for i : 0..R_DEPTH-2 do
    rfifo[i] := rfifo[i+1];
  end;
  undefine rfifo[R_DEPTH-1];
  rfifo_count := rfifo_count - 1;

  failed := writer_error | !head.good;
  t := head.tile;
  assert queue[t].valid & queue[t].row[head.slot].issued "read data for a row without a read";

  wfifo[wfifo_count].tile := t;
  wfifo[wfifo_count].slot := head.slot;
  wfifo[wfifo_count].beat := head.beat;
  wfifo[wfifo_count].good := head.good;
  wfifo[wfifo_count].row_done := head.beat = BEAT_COUNT - 1 & (!failed | BROKEN_RULE = 3);
  wfifo_count := wfifo_count + 1;

  if head.beat = BEAT_COUNT - 1 then
    -- Retire the read with its last beat
    writer_error := false;
    outstanding := outstanding - 1;
    queue[t].row[head.slot].issued := false;
    if failed & BROKEN_RULE != 3 then
      queue[t].row[head.slot].failed := true;
    else
      queue[t].row[head.slot].complete := true;
      if tile_complete(t) then
        clear_record(t);
      end;
    end;
  else
    writer_error := failed;
  end;
end;

-- Staging unit

rule "write staging buffer"
  wfifo_count > 0
  & phase[buffer_of(wfifo[0].tile)] = phase_filling
  & (BROKEN_RULE = 2
     | (tile_rows[holds[buffer_of(wfifo[0].tile)]] > 0
        & row_count[buffer_of(wfifo[0].tile)] < tile_rows[holds[buffer_of(wfifo[0].tile)]]))
==>
var word : StagingWord;
var b : Buffer;
begin
  word := wfifo[0];
  for i : 0..WRITE_DEPTH-2 do
    wfifo[i] := wfifo[i+1];
  end;
  undefine wfifo[WRITE_DEPTH-1];
  wfifo_count := wfifo_count - 1;

  b := buffer_of(word.tile);
  assert holds[b] = word.tile "staging buffer written before the reader released it";
  if word.beat = 0 then
    data[b][word.slot].good := word.good;
  else
    assert data[b][word.slot].written = word.beat "row words out of order";
    data[b][word.slot].good := data[b][word.slot].good & word.good;
  end;
  data[b][word.slot].written := word.beat + 1;

  if word.row_done then
    assert !counted[b][word.slot] "row written twice";
    assert data[b][word.slot].good "row counted with bad data";
    counted[b][word.slot] := true;
    row_count[b] := row_count[b] + 1;
  end;
end;

-- Tile reader

ruleset b : Buffer do
  rule "start tile"
    phase[0] = phase_filling & phase[1] = phase_filling
    & (b = buffer_of(read_tile) | BROKEN_RULE = 7)
    & tile_rows[holds[b]] > 0
    & (row_count[b] = tile_rows[holds[b]]
       | (BROKEN_RULE = 6 & row_count[b] + 1 = tile_rows[holds[b]]))
  ==>
  begin
    assert holds[b] = read_tile "tile sent out of order";
    phase[b] := phase_reading;
    read_slot := 0;
  end;
end;

rule "read tile slot"
  phase[buffer_of(read_tile)] = phase_reading
==>
var b : Buffer;
begin
  b := buffer_of(read_tile);
  assert counted[b][read_slot] & data[b][read_slot].written = BEAT_COUNT & data[b][read_slot].good
    "tile read before its rows were written";
  read_slot := read_slot + 1;

  -- Release the buffer with its last read
  if read_slot = tile_rows[read_tile] then
    phase[b] := phase_filling;
    holds[b] := (holds[b] + 2) % 4;
    clear_buffer(b);
    tile_rows[read_tile] := 0;
    read_tile := (read_tile + 1) % 4;
    read_slot := 0;
  end;
end;

-- Memory-port reset

rule "assert mrst_n"
  resets_left > 0
==>
var returned : boolean;
begin
  resets_left := resets_left - 1;

  -- Fail every read that the staging writer has not retired
  for t : Tile do
    if queue[t].valid then
      for s : Slot do
        if s < queue[t].received & queue[t].row[s].issued then
          returned := false;
          for i : 0..R_DEPTH-1 do
            if i < rfifo_count then
              if rfifo[i].tile = t & rfifo[i].slot = s & rfifo[i].beat = BEAT_COUNT - 1 then
                returned := true;
              end;
            end;
          end;
          if !(returned & BROKEN_RULE = 5) then
            queue[t].row[s].issued := false;
            queue[t].row[s].failed := true;
          end;
        end;
      end;
    end;
  end;

  undefine memory;
  memory_count := 0;
  memory_beat := 0;
  undefine rfifo;
  rfifo_count := 0;
  writer_error := false;
  outstanding := 0;
end;

-- Properties

invariant "index queue holds two tiles"
  BROKEN_RULE = 1 | valid_records() <= 2;

invariant "buffer holds its own tiles"
  forall b : Buffer do buffer_of(holds[b]) = b end;

liveness "every tile is sent"
  forall t : Tile do tile_rows[t] = 0 end;
