-- Translation and invalidate messages

const
  PAGE_COUNT : 1;
  FRAME_COUNT : 2;
  ROW_COUNT : 1;
  DOWN_DEPTH : 2;
  READ_DEPTH : 2;
  IOMMU_DEPTH : 2;
  RESET_LIMIT : 1;

  -- Set to a nonzero value to break one rule on purpose
  --   1  install a walk response from an older epoch
  --   2  return a hit from an older epoch as translated
  --   3  report the lane invalidate done with old reads outstanding
  --   4  look a faulted page up again on an invalidate
  --   5  take walk responses after reset without waiting for the sync
  --   6  drop the lanes that wait on a stale walk instead of retrying
  --   7  send walks while the sync response is pending
  --   8  let a lookup hit the context that is being swept
  BROKEN_RULE : 0;

type
  Lane : scalarset(2);
  Page : 0..PAGE_COUNT-1;
  Frame : scalarset(FRAME_COUNT);
  Row : 0..ROW_COUNT-1;
  Epoch : 0..1;
  Generation : 0..1;

  EntryState : enum { entry_invalid, entry_lookup, entry_requested, entry_ready, entry_faulted };
  Entry : record
    state : EntryState;
    frame : Frame;
  end;

  RowState : enum { row_absent, row_waiting, row_reading };
  RowRecord : record
    state : RowState;
    page : Page;
  end;

  Status : enum { status_translated, status_fault, status_retry };
  DownKind : enum { down_response, down_invalidate };
  DownMessage : record
    kind : DownKind;
    page : Page;
    whole : boolean;
    status : Status;
    frame : Frame;
  end;

  Read : record
    row : Row;
    page : Page;
    frame : Frame;
    generation : Generation;
    old : boolean;
    discard : boolean;
  end;

  LaneState : record
    entry : array [Page] of Entry;
    row : array [Row] of RowRecord;
    reported : array [Page] of boolean;
    inv_pending : boolean;
    down : array [0..DOWN_DEPTH-1] of DownMessage;
    down_count : 0..DOWN_DEPTH;
    read : array [0..READ_DEPTH-1] of Read;
    read_count : 0..READ_DEPTH;
  end;

  LookupState : enum { lookup_idle, lookup_hit, lookup_walk };
  Lookup : record
    state : LookupState;
    epoch : Epoch;
    frame : Frame;
  end;

  WalkState : enum { walk_idle, walk_waiting, walk_sent };
  Walk : record
    state : WalkState;
    epoch : Epoch;
  end;

  WalkRequest : record
    valid : boolean;
    sync : boolean;
    page : Page;
    generation : Generation;
  end;

  WalkResponse : record
    valid : boolean;
    sync : boolean;
    page : Page;
    fault : boolean;
    frame : Frame;
    generation : Generation;
  end;

  SyncState : enum { sync_done, sync_to_send, sync_waiting };
  Translation : record
    valid : boolean;
    frame : Frame;
  end;

  PairState : enum { pair_none, pair_stale, pair_pending };

var
  lane : array [Lane] of LaneState;

  lookup : array [Lane] of array [Page] of Lookup;
  walk : array [Page] of Walk;
  stlb : array [Page] of Translation;
  epoch : Epoch;
  inv_busy : boolean;
  sweeping : boolean;
  inv_page : Page;
  inv_whole : boolean;
  lane_done : array [Lane] of boolean;
  in_reset : boolean;
  sync_state : SyncState;

  presented : WalkRequest;
  iommu : array [0..IOMMU_DEPTH-1] of WalkRequest;
  iommu_count : 0..IOMMU_DEPTH;
  walk_response : WalkResponse;

  mapping : array [Page] of Translation;
  pair : array [Page] of array [Frame] of PairState;
  generation : Generation;
  resets_left : 0..RESET_LIMIT;

-- Scope and legality

function in_scope(p : Page; whole : boolean; target : Page) : boolean;
begin
  return whole | p = target;
end;

function legal(p : Page; f : Frame) : boolean;
begin
  return (mapping[p].valid & mapping[p].frame = f) | pair[p][f] != pair_none;
end;

function frame_free(f : Frame) : boolean;
begin
  for p : Page do
    if (mapping[p].valid & mapping[p].frame = f) | pair[p][f] != pair_none then
      return false;
    end;
  end;
  return true;
end;

function down_space(l : Lane) : boolean;
begin
  return lane[l].down_count < DOWN_DEPTH;
end;

function waiting_on_walk(p : Page) : boolean;
begin
  for l : Lane do
    if lookup[l][p].state = lookup_walk then
      return true;
    end;
  end;
  return false;
end;

-- Queue helpers

procedure push_response(l : Lane; p : Page; s : Status);
var n : 0..DOWN_DEPTH;
begin
  assert lane[l].down_count < DOWN_DEPTH "response path overflow";
  n := lane[l].down_count;
  lane[l].down[n].kind := down_response;
  lane[l].down[n].page := p;
  undefine lane[l].down[n].whole;
  lane[l].down[n].status := s;
  undefine lane[l].down[n].frame;
  lane[l].down_count := n + 1;
end;

procedure push_translated(l : Lane; p : Page; f : Frame);
begin
  push_response(l, p, status_translated);
  lane[l].down[lane[l].down_count - 1].frame := f;
end;

procedure pop_down(l : Lane);
begin
  for i : 0..DOWN_DEPTH-2 do
    lane[l].down[i] := lane[l].down[i+1];
  end;
  undefine lane[l].down[DOWN_DEPTH-1];
  lane[l].down_count := lane[l].down_count - 1;
end;

procedure pop_read(l : Lane);
begin
  for i : 0..READ_DEPTH-2 do
    lane[l].read[i] := lane[l].read[i+1];
  end;
  undefine lane[l].read[READ_DEPTH-1];
  lane[l].read_count := lane[l].read_count - 1;
end;

procedure clear_lookup(l : Lane; p : Page);
begin
  lookup[l][p].state := lookup_idle;
  undefine lookup[l][p].epoch;
  undefine lookup[l][p].frame;
end;

procedure clear_presented();
begin
  presented.valid := false;
  undefine presented.sync;
  undefine presented.page;
  undefine presented.generation;
end;

procedure clear_walk_response();
begin
  walk_response.valid := false;
  undefine walk_response.sync;
  undefine walk_response.page;
  undefine walk_response.fault;
  undefine walk_response.frame;
  undefine walk_response.generation;
end;

procedure clear_lane(l : Lane);
begin
  for p : Page do
    lane[l].entry[p].state := entry_invalid;
    undefine lane[l].entry[p].frame;
    lane[l].reported[p] := false;
  end;
  for r : Row do
    lane[l].row[r].state := row_absent;
    undefine lane[l].row[r].page;
  end;
  lane[l].inv_pending := false;
  undefine lane[l].down;
  lane[l].down_count := 0;
end;

procedure clear_top();
begin
  for l : Lane do
    for p : Page do
      clear_lookup(l, p);
    end;
    lane_done[l] := false;
  end;
  for p : Page do
    walk[p].state := walk_idle;
    undefine walk[p].epoch;
    stlb[p].valid := false;
    undefine stlb[p].frame;
  end;
  epoch := 0;
  inv_busy := false;
  sweeping := false;
  undefine inv_page;
  undefine inv_whole;
end;

startstate
begin
  undefine lane;
  for l : Lane do
    clear_lane(l);
    undefine lane[l].read;
    lane[l].read_count := 0;
  end;
  clear_top();
  in_reset := false;
  sync_state := sync_done;
  clear_presented();
  undefine iommu;
  iommu_count := 0;
  clear_walk_response();
  for p : Page do
    mapping[p].valid := false;
    undefine mapping[p].frame;
    for f : Frame do
      pair[p][f] := pair_none;
    end;
  end;
  generation := 0;
  resets_left := RESET_LIMIT;
end;

-- Software

ruleset p : Page; f : Frame do
  rule "map page"
    !mapping[p].valid & frame_free(f)
  ==>
  begin
    mapping[p].valid := true;
    mapping[p].frame := f;
  end;
end;

ruleset p : Page do
  rule "unmap page"
    mapping[p].valid
  ==>
  begin
    pair[p][mapping[p].frame] := pair_stale;
    mapping[p].valid := false;
    undefine mapping[p].frame;
  end;
end;

ruleset p : Page; whole : boolean do
  rule "start invalidate"
    !in_reset & !inv_busy & (p = 0 | !whole)
    & forall l : Lane do down_space(l) end
  ==>
  begin
    epoch := 1 - epoch;
    inv_busy := true;
    sweeping := true;
    inv_page := p;
    inv_whole := whole;

    -- Broadcast to every lane behind any responses already sent
    for l : Lane do
      lane_done[l] := false;
      lane[l].down[lane[l].down_count].kind := down_invalidate;
      lane[l].down[lane[l].down_count].page := p;
      lane[l].down[lane[l].down_count].whole := whole;
      undefine lane[l].down[lane[l].down_count].status;
      undefine lane[l].down[lane[l].down_count].frame;
      lane[l].down_count := lane[l].down_count + 1;
    end;

    for q : Page do
      if in_scope(p, whole, q) then
        for f : Frame do
          if pair[q][f] = pair_stale then
            pair[q][f] := pair_pending;
          end;
        end;
      end;
    end;
  end;
end;

ruleset l : Lane do
  rule "replay"
    !in_reset
  ==>
  begin
    for p : Page do
      if lane[l].entry[p].state = entry_faulted then
        lane[l].entry[p].state := entry_lookup;
      end;
      lane[l].reported[p] := false;
    end;
  end;
end;

-- Lane

ruleset l : Lane; r : Row; p : Page do
  rule "row arrives"
    !in_reset & lane[l].row[r].state = row_absent
  ==>
  begin
    lane[l].row[r].state := row_waiting;
    lane[l].row[r].page := p;
    if lane[l].entry[p].state = entry_invalid then
      lane[l].entry[p].state := entry_lookup;
    end;
  end;
end;

ruleset l : Lane do
  rule "take response or invalidate"
    !in_reset & lane[l].down_count > 0
  ==>
  var message : DownMessage;
  var keep : boolean;
  begin
    message := lane[l].down[0];
    pop_down(l);

    if message.kind = down_response then
      assert lane[l].entry[message.page].state = entry_requested "response without a request";
      switch message.status
      case status_translated:
        lane[l].entry[message.page].state := entry_ready;
        lane[l].entry[message.page].frame := message.frame;
      case status_fault:
        assert !lane[l].reported[message.page] "fault recorded twice for one page";
        lane[l].reported[message.page] := true;
        lane[l].entry[message.page].state := entry_faulted;
      case status_retry:
        lane[l].entry[message.page].state := entry_lookup;
      end;
    else
      assert !lane[l].inv_pending "invalidate before the last one was done";

      -- Drop matching translations
      for p : Page do
        if in_scope(message.page, message.whole, p) then
          if lane[l].entry[p].state = entry_ready
             | (BROKEN_RULE = 4 & lane[l].entry[p].state = entry_faulted) then
            keep := false;
            for r : Row do
              if lane[l].row[r].state = row_waiting & lane[l].row[r].page = p then
                keep := true;
              end;
            end;
            lane[l].entry[p].state := keep ? entry_lookup : entry_invalid;
            undefine lane[l].entry[p].frame;
          end;
        end;
      end;

      -- Mark the reads under the removed translations, which the done must wait for
      for i : 0..READ_DEPTH-1 do
        if i < lane[l].read_count & !lane[l].read[i].discard
           & in_scope(message.page, message.whole, lane[l].read[i].page) then
          lane[l].read[i].old := true;
        end;
      end;
      lane[l].inv_pending := true;
    end;
  end;
end;

ruleset l : Lane; r : Row do
  rule "issue read"
    !in_reset
    & lane[l].row[r].state = row_waiting
    & lane[l].entry[lane[l].row[r].page].state = entry_ready
    & lane[l].read_count < READ_DEPTH
    & forall i : 0..READ_DEPTH-1 do i >= lane[l].read_count | !lane[l].read[i].discard end
  ==>
  var p : Page;
  var f : Frame;
  var n : 0..READ_DEPTH;
  begin
    p := lane[l].row[r].page;
    f := lane[l].entry[p].frame;
    assert legal(p, f) "read issued to a frame after its invalidate completed";

    n := lane[l].read_count;
    lane[l].read[n].row := r;
    lane[l].read[n].page := p;
    lane[l].read[n].frame := f;
    lane[l].read[n].generation := generation;
    lane[l].read[n].old := false;
    lane[l].read[n].discard := false;
    lane[l].read_count := n + 1;
    lane[l].row[r].state := row_reading;
  end;
end;

ruleset l : Lane do
  rule "lane invalidate done"
    !in_reset & lane[l].inv_pending
    & (BROKEN_RULE = 3
       | forall i : 0..READ_DEPTH-1 do
           i >= lane[l].read_count | lane[l].read[i].discard | !lane[l].read[i].old end)
  ==>
  begin
    lane[l].inv_pending := false;
    lane_done[l] := true;
  end;
end;

-- Memory returns reads in issue order

ruleset l : Lane do
  rule "read returns"
    lane[l].read_count > 0
  ==>
  var head : Read;
  begin
    head := lane[l].read[0];
    pop_read(l);
    if !head.discard then
      assert !in_reset "read return taken in reset";
      assert head.generation = generation "read from before the reset taken";
      assert legal(head.page, head.frame) "data used from a frame after its invalidate completed";
      assert lane[l].row[head.row].state = row_reading "read return for a row not being read";

      -- Write the row and let it leave with its tile
      lane[l].row[head.row].state := row_absent;
      undefine lane[l].row[head.row].page;
    end;
  end;
end;

-- Shared TLB

ruleset l : Lane; p : Page do
  rule "look up"
    !in_reset & sync_state != sync_to_send & lane[l].entry[p].state = entry_lookup
  ==>
  begin
    assert lookup[l][p].state = lookup_idle "second request for one window entry";
    lane[l].entry[p].state := entry_requested;
    lookup[l][p].epoch := epoch;

    -- Treat the swept context as a miss until the sweep ends
    if stlb[p].valid & !(sweeping & in_scope(inv_page, inv_whole, p) & BROKEN_RULE != 8) then
      lookup[l][p].state := lookup_hit;
      lookup[l][p].frame := stlb[p].frame;
    else
      lookup[l][p].state := lookup_walk;
      if walk[p].state = walk_idle then
        walk[p].state := walk_waiting;
        walk[p].epoch := epoch;
      end;
    end;
  end;
end;

ruleset l : Lane; p : Page do
  rule "return hit"
    !in_reset & lookup[l][p].state = lookup_hit & down_space(l)
  ==>
  begin
    if lookup[l][p].epoch = epoch | BROKEN_RULE = 2 then
      push_translated(l, p, lookup[l][p].frame);
    else
      push_response(l, p, status_retry);
    end;
    clear_lookup(l, p);
  end;
end;

rule "sweep shared TLB"
  !in_reset & sweeping
==>
begin
  for p : Page do
    if in_scope(inv_page, inv_whole, p) then
      stlb[p].valid := false;
      undefine stlb[p].frame;
    end;
  end;
  sweeping := false;
end;

rule "invalidate done"
  !in_reset & inv_busy & !sweeping
  & forall l : Lane do lane_done[l] end
  & forall l : Lane do forall p : Page do
      lookup[l][p].state = lookup_idle | lookup[l][p].epoch = epoch end end
  & forall p : Page do walk[p].state = walk_idle | walk[p].epoch = epoch end
==>
begin
  inv_busy := false;
  undefine inv_page;
  undefine inv_whole;
  for l : Lane do
    lane_done[l] := false;
  end;
  for p : Page do
    for f : Frame do
      if pair[p][f] = pair_pending then
        pair[p][f] := pair_none;
      end;
    end;
  end;
end;

-- Walk port

ruleset p : Page do
  rule "send walk"
    !in_reset & walk[p].state = walk_waiting & !presented.valid
    & (sync_state = sync_done | (BROKEN_RULE = 7 & sync_state = sync_waiting))
  ==>
  begin
    presented.valid := true;
    presented.sync := false;
    presented.page := p;
    presented.generation := generation;
    walk[p].state := walk_sent;
  end;
end;

rule "send sync"
  !in_reset & sync_state = sync_to_send & !presented.valid
==>
begin
  presented.valid := true;
  presented.sync := true;
  undefine presented.page;
  presented.generation := generation;
  sync_state := sync_waiting;
end;

rule "IOMMU accepts request"
  presented.valid & iommu_count < IOMMU_DEPTH
==>
begin
  iommu[iommu_count] := presented;
  iommu_count := iommu_count + 1;
  clear_presented();
end;

ruleset i : 0..IOMMU_DEPTH-1 do
  rule "IOMMU answers"
    i < iommu_count & !walk_response.valid & (!iommu[i].sync | i = 0)
  ==>
  begin
    walk_response.valid := true;
    walk_response.sync := iommu[i].sync;
    walk_response.generation := iommu[i].generation;
    if iommu[i].sync then
      undefine walk_response.page;
      undefine walk_response.fault;
      undefine walk_response.frame;
    else
      walk_response.page := iommu[i].page;
      walk_response.fault := !mapping[iommu[i].page].valid;
      if mapping[iommu[i].page].valid then
        walk_response.frame := mapping[iommu[i].page].frame;
      else
        undefine walk_response.frame;
      end;
    end;

    for j : 0..IOMMU_DEPTH-2 do
      if j >= i then
        iommu[j] := iommu[j+1];
      end;
    end;
    undefine iommu[IOMMU_DEPTH-1];
    iommu_count := iommu_count - 1;
  end;
end;

rule "take walk response"
  !in_reset & walk_response.valid
  & forall l : Lane do down_space(l) end
==>
var p : Page;
var fresh : boolean;
begin
  if sync_state != sync_done & BROKEN_RULE != 5 then
    -- Discard everything up to the sync response
    if walk_response.sync & sync_state = sync_waiting then
      sync_state := sync_done;
    end;
  else
    assert !walk_response.sync "sync response without a sync request";
    p := walk_response.page;
    assert walk[p].state = walk_sent "walk response without a walk";
    assert walk_response.generation = generation "walk response from before the reset taken";

    fresh := walk[p].epoch = epoch | BROKEN_RULE = 1;
    if fresh & !walk_response.fault then
      stlb[p].valid := true;
      stlb[p].frame := walk_response.frame;
    end;

    for l : Lane do
      if lookup[l][p].state = lookup_walk then
        if !fresh then
          if BROKEN_RULE != 6 then
            push_response(l, p, status_retry);
          end;
        elsif walk_response.fault then
          push_response(l, p, status_fault);
        else
          push_translated(l, p, walk_response.frame);
        end;
        clear_lookup(l, p);
      end;
    end;

    walk[p].state := walk_idle;
    undefine walk[p].epoch;
  end;
  clear_walk_response();
end;

-- Reset

rule "assert erst_n"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  generation := 1 - generation;

  -- Keep the reads in flight so that the memory port drains them
  for l : Lane do
    clear_lane(l);
    for i : 0..READ_DEPTH-1 do
      if i < lane[l].read_count then
        lane[l].read[i].discard := true;
        undefine lane[l].read[i].old;
      end;
    end;
  end;
  clear_top();
  sync_state := sync_done;

  -- Stale pairs of an invalidate cut short stay stale
  for p : Page do
    for f : Frame do
      if pair[p][f] = pair_pending then
        pair[p][f] := pair_stale;
      end;
    end;
  end;
end;

rule "release erst_n"
  in_reset
==>
begin
  in_reset := false;
  sync_state := sync_to_send;
end;

-- Properties

liveness "every lookup is answered"
  forall l : Lane do forall p : Page do
    lane[l].entry[p].state != entry_requested & lane[l].entry[p].state != entry_lookup end end;

liveness "every row is written"
  forall l : Lane do forall r : Row do
    lane[l].row[r].state = row_absent end end;

liveness "every invalidate completes"
  !inv_busy;

invariant "a waiting lookup has a walk"
  forall l : Lane do forall p : Page do
    lookup[l][p].state = lookup_walk -> walk[p].state != walk_idle end end;
