-- SIZES
const
  SLOTS: 2;
  SLICES: 2;
  PIXELS: 2;             -- pixels of a quad that the model carries
  GENS: 2;               -- triangle numbers per slot, modulo
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 1;        -- slice queue and its credits
  SEQ_MOD: 8;
  MAX_PENDING: 2;        -- retired pixels of one slot waiting for the decrement
  MAX_COUNT: 10;         -- every pixel that fits into the slices, and those pending

type
  Slot: scalarset(SLOTS);
  Slice: scalarset(SLICES);
  Gen: 0..GENS-1;
  StoreValue: 0..GENS;   -- GENS stands for contents left from before a reset
  Seq: 0..SEQ_MOD-1;
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  PixelIndex: 0..PIXELS-1;
  Count: 0..MAX_COUNT;

  Pixel: record
    covered: boolean;
    slot: Slot;
    gen: Gen;
  end;

  Quad: record
    slice: Slice;
    pixel: array [PixelIndex] of Pixel;
  end;

  QuadEntry: record
    quad: Quad;
    plane_seq_snapshot: Seq;
  end;

  PlaneRecord: record
    slot: Slot;
    gen: Gen;
  end;

  PlaneEntry: record
    rec: PlaneRecord;
    older_quads: SkidCount;      -- quads accepted before it and still in the quad skid
  end;

  SliceEntry: record
    quad: Quad;
    record_ahead: boolean;       -- a broadcast write that must land before the first read
  end;

var
  -- SENDER
  sender_gen: array [Slot] of Gen;
  sender_loaded: array [Slot] of boolean;

  -- QUAD SKID AND STEERING
  quad_skid: array [SkidIndex] of QuadEntry;
  quad_skid_count: SkidCount;
  credit: array [Slice] of QueueCount;

  -- PLANE SKID AND TRACKER
  plane_skid: array [SkidIndex] of PlaneEntry;
  plane_skid_count: SkidCount;
  plane_accept_seq: Seq;
  plane_release_seq: Seq;
  slot_count: array [Slot] of Count;
  retire_pending: array [Slot] of Count;

  -- BROADCAST
  bcast_valid: boolean;
  bcast_record: PlaneRecord;
  bcast_landed: array [Slice] of boolean;

  -- SLICES
  store: array [Slice] of array [Slot] of StoreValue;
  queue: array [Slice] of array [QueueIndex] of SliceEntry;
  queue_count: array [Slice] of QueueCount;

-- HELPERS
function seq_next(s: Seq): Seq;
begin
  return (s + 1) % SEQ_MOD;
end;

function covered_pixels(q: Quad; s: Slot): Count;
var n: Count;
begin
  n := 0;
  for p: PixelIndex do
    if q.pixel[p].covered & q.pixel[p].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function names_slot(q: Quad; s: Slot): boolean;
begin
  for p: PixelIndex do
    if q.pixel[p].covered & q.pixel[p].slot = s then
      return true;
    end;
  end;
  return false;
end;

function zero_coverage(q: Quad): boolean;
begin
  for p: PixelIndex do
    if q.pixel[p].covered then
      return false;
    end;
  end;
  return true;
end;

function pixels_in_slices(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for k: Slice do
    for i: QueueIndex do
      if i < queue_count[k] then
        for p: PixelIndex do
          if queue[k][i].quad.pixel[p].covered & queue[k][i].quad.pixel[p].slot = s then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

-- A pixel in a slice that still uses the triangle now held in row s of slice k. Pixels in the
-- quad skid have read nothing yet, and the data check covers them.
function row_in_use(k: Slice; s: Slot): boolean;
begin
  if store[k][s] = GENS then
    return false;
  end;
  for j: Slice do
    for i: QueueIndex do
      if i < queue_count[j] then
        for p: PixelIndex do
          if queue[j][i].quad.pixel[p].covered
             & queue[j][i].quad.pixel[p].slot = s
             & queue[j][i].quad.pixel[p].gen = store[k][s] then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function block_empty(): boolean;
begin
  if quad_skid_count != 0 | plane_skid_count != 0 | bcast_valid then
    return false;
  end;
  for k: Slice do
    if queue_count[k] != 0 then
      return false;
    end;
  end;
  for s: Slot do
    if retire_pending[s] != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_block();
begin
  undefine quad_skid;
  quad_skid_count := 0;
  undefine plane_skid;
  plane_skid_count := 0;
  plane_accept_seq := 0;
  plane_release_seq := 0;
  for k: Slice do
    credit[k] := QUEUE_DEPTH;
    undefine queue[k];
    queue_count[k] := 0;
  end;
  for s: Slot do
    slot_count[s] := 0;
    retire_pending[s] := 0;
  end;
  bcast_valid := false;
  undefine bcast_record;
  undefine bcast_landed;
end;

-- Compact the slice queue after an entry has left.
procedure queue_remove(k: Slice; j: QueueIndex);
begin
  for i: QueueIndex do
    if i >= j & i < queue_count[k] - 1 then
      queue[k][i] := queue[k][i + 1];
    end;
  end;
  undefine queue[k][queue_count[k] - 1];
  queue_count[k] := queue_count[k] - 1;
end;

-- Only the difference between a snapshot and the release counter is used, so the model keeps
-- the plane counters relative to the release counter. This removes states that differ only by
-- an offset.
procedure rebase_sequences();
begin
  for i: SkidIndex do
    if i < quad_skid_count then
      quad_skid[i].plane_seq_snapshot := (quad_skid[i].plane_seq_snapshot + SEQ_MOD - plane_release_seq) % SEQ_MOD;
    end;
  end;
  plane_accept_seq := (plane_accept_seq + SEQ_MOD - plane_release_seq) % SEQ_MOD;
  plane_release_seq := 0;
end;

-- GUARDS
-- The progress rules use these, and so does the deadlock invariant.

-- The first (snapshot - release count) entries of the plane skid are older than the quad. It
-- waits only for those whose slot one of its covered pixels names.
function older_record_needed(e: QuadEntry): boolean;
begin
  for j: SkidIndex do
    if j < (e.plane_seq_snapshot + SEQ_MOD - plane_release_seq) % SEQ_MOD
       & names_slot(e.quad, plane_skid[j].rec.slot) then
      return true;
    end;
  end;
  return false;
end;

function quad_leave_ok(): boolean;
begin
  return quad_skid_count > 0
         & !older_record_needed(quad_skid[0])
         & (zero_coverage(quad_skid[0].quad) | credit[quad_skid[0].quad.slice] > 0);
end;

function plane_release_ok(): boolean;
begin
  return plane_skid_count > 0
         & plane_skid[0].older_quads = 0
         & slot_count[plane_skid[0].rec.slot] = 0
         & !bcast_valid;
end;

function plane_write_ok(k: Slice): boolean;
begin
  return bcast_valid & !bcast_landed[k];
end;

function retire_ok(k: Slice): boolean;
begin
  if queue_count[k] = 0 then
    return false;
  end;
  if queue[k][0].record_ahead then
    return false;
  end;
  for s: Slot do
    if retire_pending[s] + covered_pixels(queue[k][0].quad, s) > MAX_PENDING then
      return false;
    end;
  end;
  return true;
end;

function decrement_ok(s: Slot): boolean;
begin
  return retire_pending[s] > 0;
end;

-- START
startstate "reset"
begin
  clear_block();
  for k: Slice do
    for s: Slot do
      store[k][s] := GENS;
    end;
  end;
  for s: Slot do
    sender_gen[s] := 0;
    sender_loaded[s] := false;
  end;
end;

-- SENDER: PLANE RECORDS
-- A record opens the next triangle of its slot. The sender offers it only after the last quad of
-- the previous triangle there was accepted, which holds here because those quads are in the past.
ruleset s: Slot do
  rule "plane accept"
    plane_skid_count < SKID_DEPTH
  ==>
  var e: PlaneEntry;
  begin
    sender_gen[s] := (sender_gen[s] + 1) % GENS;
    sender_loaded[s] := true;
    e.rec.slot := s;
    e.rec.gen := sender_gen[s];
    e.older_quads := quad_skid_count;
    plane_skid[plane_skid_count] := e;
    plane_skid_count := plane_skid_count + 1;
    plane_accept_seq := seq_next(plane_accept_seq);
    rebase_sequences();
  end;
end;

-- SENDER: QUADS
-- Pixel p is covered when cover_p is set, with slot slot_p, which must be loaded. Only the
-- number of pixels per slot matters, so a second pixel is taken only for the other slot.
ruleset k: Slice; cover_0: boolean; slot_0: Slot; cover_1: boolean; slot_1: Slot do
  rule "quad accept"
    quad_skid_count < SKID_DEPTH
    & (!cover_0 | sender_loaded[slot_0])
    & (!cover_1 | (cover_0 & slot_1 != slot_0 & sender_loaded[slot_1]))
  ==>
  var e: QuadEntry;
  begin
    undefine e;
    e.quad.slice := k;
    e.quad.pixel[0].covered := cover_0;
    if cover_0 then
      e.quad.pixel[0].slot := slot_0;
      e.quad.pixel[0].gen := sender_gen[slot_0];
    end;
    e.quad.pixel[1].covered := cover_1;
    if cover_1 then
      e.quad.pixel[1].slot := slot_1;
      e.quad.pixel[1].gen := sender_gen[slot_1];
    end;
    -- A record accepted in the same cycle counts as older, so the snapshot includes it.
    e.plane_seq_snapshot := plane_accept_seq;
    quad_skid[quad_skid_count] := e;
    quad_skid_count := quad_skid_count + 1;
  end;
end;

-- QUAD LEAVES THE SKID
rule "quad leave"
  quad_leave_ok()
==>
var e: QuadEntry;
var k: Slice;
var entry: SliceEntry;
begin
  e := quad_skid[0];
  -- Reference order from the plane side: a record that no longer counts an older quad was
  -- accepted before the head quad.
  for j: SkidIndex do
    if j < plane_skid_count then
      assert plane_skid[j].older_quads > 0 | !names_slot(e.quad, plane_skid[j].rec.slot)
        "quad left ahead of an older plane record of its slot";
    end;
  end;

  if !zero_coverage(e.quad) then
    k := e.quad.slice;
    assert queue_count[k] < QUEUE_DEPTH "quad sent to a full slice queue";
    credit[k] := credit[k] - 1;
    for s: Slot do
      assert slot_count[s] + covered_pixels(e.quad, s) <= MAX_COUNT "slot count overflow";
      slot_count[s] := slot_count[s] + covered_pixels(e.quad, s);
    end;
    entry.quad := e.quad;
    entry.record_ahead := bcast_valid & !bcast_landed[k];
    queue[k][queue_count[k]] := entry;
    queue_count[k] := queue_count[k] + 1;
  end;

  for i: SkidIndex do
    if i < quad_skid_count - 1 then
      quad_skid[i] := quad_skid[i + 1];
    end;
  end;
  undefine quad_skid[quad_skid_count - 1];
  quad_skid_count := quad_skid_count - 1;

  -- The quad skid is a FIFO, so a record's older quads are the first to leave.
  for i: SkidIndex do
    if i < plane_skid_count & plane_skid[i].older_quads > 0 then
      plane_skid[i].older_quads := plane_skid[i].older_quads - 1;
    end;
  end;
end;

-- PLANE RECORD RELEASED TO THE BROADCAST
-- The model holds one record in the broadcast at a time and lands it in the slices in any order.
-- Records in the RTL pipeline follow each other in release order, so this loses no ordering.
rule "plane release"
  plane_release_ok()
==>
var e: PlaneEntry;
begin
  e := plane_skid[0];
  -- Reference order from the quad side: every quad still in the skid counts this record in its
  -- snapshot.
  for i: SkidIndex do
    if i < quad_skid_count then
      assert (quad_skid[i].plane_seq_snapshot + SEQ_MOD - plane_release_seq) % SEQ_MOD > 0
        "plane record released ahead of an older quad";
    end;
  end;

  bcast_valid := true;
  bcast_record := e.rec;
  for k: Slice do
    bcast_landed[k] := false;
  end;

  for i: SkidIndex do
    if i < plane_skid_count - 1 then
      plane_skid[i] := plane_skid[i + 1];
    end;
  end;
  undefine plane_skid[plane_skid_count - 1];
  plane_skid_count := plane_skid_count - 1;
  plane_release_seq := seq_next(plane_release_seq);
  rebase_sequences();
end;

-- BROADCAST WRITES A PLANE STORE
ruleset k: Slice do
  rule "plane write"
    plane_write_ok(k)
  ==>
  begin
    assert !row_in_use(k, bcast_record.slot) "plane row overwritten while an older pixel uses it";
    store[k][bcast_record.slot] := bcast_record.gen;
    bcast_landed[k] := true;

    for i: QueueIndex do
      if i < queue_count[k] then
        queue[k][i].record_ahead := false;
      end;
    end;

    if forall j: Slice do bcast_landed[j] end then
      bcast_valid := false;
      undefine bcast_record;
      undefine bcast_landed;
    end;
  end;
end;

-- SLICE READS AND RETIRES
-- A slice works through its quads in order. Records released before the quad left land first
-- (broadcast latency below the quad path), and records released later may land at any time.
-- The plane store is read when the quad retires. The ownership check covers the time between
-- its first read and its retirement, during which the rows must not change.
ruleset k: Slice do
  rule "retire"
    retire_ok(k)
  ==>
  var q: Quad;
  begin
    q := queue[k][0].quad;
    for p: PixelIndex do
      if q.pixel[p].covered then
        assert store[k][q.pixel[p].slot] = q.pixel[p].gen "pixel read a record of another triangle";
      end;
    end;

    for s: Slot do
      retire_pending[s] := retire_pending[s] + covered_pixels(q, s);
    end;
    queue_remove(k, 0);
    assert credit[k] < QUEUE_DEPTH "credit above the queue depth";
    credit[k] := credit[k] + 1;
  end;
end;

-- TRACKER APPLIES RETIREMENTS
-- Retirements are summed a cycle before they are subtracted, so the count may lag high.
ruleset s: Slot do
  rule "count decrement"
    decrement_ok(s)
  ==>
  begin
    assert slot_count[s] >= retire_pending[s] "slot count below zero";
    slot_count[s] := slot_count[s] - retire_pending[s];
    retire_pending[s] := 0;
  end;
end;

-- CORE RESET
-- Empties the block and resets the sender. The plane store keeps stale rows, and the sender
-- loads every slot again before a quad names it.
rule "core reset"
  true
==>
begin
  clear_block();
  for k: Slice do
    for s: Slot do
      store[k][s] := GENS;
    end;
  end;
  for s: Slot do
    sender_gen[s] := 0;
    sender_loaded[s] := false;
  end;
end;

-- INVARIANTS
invariant "slot count covers every pixel in the slices"
  forall s: Slot do
    slot_count[s] = pixels_in_slices(s) + retire_pending[s]
  end;

invariant "credits match the queue"
  forall k: Slice do
    credit[k] + queue_count[k] = QUEUE_DEPTH
  end;

-- Every progress rule moves an item forward and none moves one back, so a block that can
-- always take some progress step drains once the sender stops.
invariant "no deadlock"
  block_empty()
  | quad_leave_ok()
  | plane_release_ok()
  | exists k: Slice do plane_write_ok(k) | retire_ok(k) end
  | exists s: Slot do decrement_ok(s) end;
