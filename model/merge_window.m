const
  ENTRY_COUNT: 2;
  PIXEL_COUNT: 3;   -- four pixels run past five minutes
  ALL_PIXELS: 7;

type
  entry_t: scalarset(ENTRY_COUNT);
  position_t: scalarset(2);
  tag_t: scalarset(2);     -- stands for the pair of draw tag and count
  slot_t: scalarset(2);
  pixel_t: 0..PIXEL_COUNT-1;
  state_t: enum { FREE, WAITING, IN_FLIGHT };

  quad_t: record
    valid: boolean;
    position: position_t;
    coverage: 0..ALL_PIXELS;
    tag: tag_t;
    slot: slot_t;
  end;

  entry_rec_t: record
    state: state_t;
    position: position_t;
    coverage: 0..ALL_PIXELS;
    tag: tag_t;
  end;

  row_pixel_t: record
    covered: boolean;
    slot: slot_t;
  end;

  row_t: record
    position: position_t;
    tag: tag_t;
    pixel: array [pixel_t] of row_pixel_t;
  end;

var
  -- WINDOW STATE
  head: quad_t;                                    -- registered queue head
  entry: array [entry_t] of entry_rec_t;           -- entry flops
  row: array [entry_t] of row_t;                   -- payload macro rows
  age: array [0..ENTRY_COUNT-1] of entry_t;        -- waiting entries, oldest first
  waiting_count: 0..ENTRY_COUNT;

  -- REFERENCE
  folded_coverage: array [entry_t] of 0..ALL_PIXELS;  -- OR of every quad taken by the entry
  folded_slot: array [entry_t] of array [pixel_t] of slot_t;
  issued_coverage: array [entry_t] of 0..ALL_PIXELS;  -- coverage of the descriptor read at issue
  older: array [entry_t] of array [entry_t] of boolean;

function covers(coverage: 0..ALL_PIXELS; p: pixel_t): boolean;
begin
  return ((coverage >> p) & 1) = 1;
end;

function live(e: entry_t): boolean;
begin
  return entry[e].state != FREE;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].position;
  undefine entry[e].coverage;
  undefine entry[e].tag;
  -- The macro keeps a released row. It is undefined here, so that a read of any field
  -- which the next allocation does not write fails.
  undefine row[e];
  undefine folded_coverage[e];
  undefine folded_slot[e];
  undefine issued_coverage[e];
  for f: entry_t do
    undefine older[e][f];
    undefine older[f][e];
  end;
end;

startstate "reset"
begin
  head.valid := false;
  undefine head.position;
  undefine head.coverage;
  undefine head.tag;
  undefine head.slot;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine age;
  waiting_count := 0;
end;

-- QUAD ARRIVAL
-- The queue loads its head at the same clock edge that took the previous one, so an arrival between
-- two cycle rules covers back-to-back quads as well as gaps.
ruleset position: position_t; coverage: 1..ALL_PIXELS; tag: tag_t; slot: slot_t do
  rule "quad arrives"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.position := position;
    head.coverage := coverage;
    head.tag := tag;
    head.slot := slot;
  end;
end;

-- CLOCK CYCLE
-- The RTL allocates the lowest free entry. Any free entry may be picked here, which keeps the
-- entries symmetric and covers the priority order.
ruleset ready: boolean; release_valid: boolean; release_entry: entry_t; pick: entry_t do
  rule "clock cycle"
    (!release_valid | entry[release_entry].state = IN_FLIGHT)
    & (entry[pick].state = FREE | !exists e: entry_t do entry[e].state = FREE endexists)
  ==>
  var
    issue: boolean;
    issue_entry: entry_t;
    overlap: boolean;
    hit: boolean;
    hit_entry: entry_t;
    mismatch: boolean;
    fold: boolean;
    allocate: boolean;
    write_entry: entry_t;
    mask: boolean;
    read_row: row_t;
  begin
    -- issue of the oldest waiting entry
    issue := ready & waiting_count > 0;
    if issue then
      issue_entry := age[0];
      read_row := row[issue_entry];
    end;

    -- hit check
    overlap := false;
    hit := false;
    mismatch := false;
    if head.valid then
      for e: entry_t do
        if live(e) & entry[e].position = head.position then
          if (entry[e].coverage & head.coverage) != 0 then
            overlap := true;
          end;
          if entry[e].state = WAITING then
            hit := true;
            hit_entry := e;
            mismatch := entry[e].tag != head.tag;
          end;
        end;
      end;
    end;

    fold := head.valid & !overlap & hit & !mismatch & !(issue & issue_entry = hit_entry);
    allocate := head.valid & !overlap & !hit & entry[pick].state = FREE;

    -- order and data at issue
    if issue then
      for f: entry_t do
        if f != issue_entry & live(f) then
          if entry[f].state = WAITING then
            assert older[issue_entry][f] "issue passes an older waiting entry";
          elsif entry[f].position = entry[issue_entry].position then
            assert older[f][issue_entry] "issue passes an older entry at its position";
          end;
        end;
      end;
      assert read_row.position = entry[issue_entry].position "descriptor position";
      assert read_row.tag = entry[issue_entry].tag "descriptor tag";
      for p: pixel_t do
        assert read_row.pixel[p].covered = covers(folded_coverage[issue_entry], p) "descriptor coverage";
        if read_row.pixel[p].covered then
          assert read_row.pixel[p].slot = folded_slot[issue_entry][p] "descriptor slot";
        end;
      end;
      issued_coverage[issue_entry] := folded_coverage[issue_entry];
      entry[issue_entry].state := IN_FLIGHT;
      for i := 0 to ENTRY_COUNT - 2 do
        if i + 1 < waiting_count then
          age[i] := age[i + 1];
        end;
      end;
      waiting_count := waiting_count - 1;
      undefine age[waiting_count];
    end;

    -- masked payload write
    if fold | allocate then
      if fold then
        write_entry := hit_entry;
      else
        write_entry := pick;
      end;
      assert !(issue & issue_entry = write_entry) "payload row read and written in one cycle";
      row[write_entry].position := head.position;
      row[write_entry].tag := head.tag;
      for p: pixel_t do
        mask := covers(head.coverage, p) | !hit;
        if mask then
          row[write_entry].pixel[p].covered := covers(head.coverage, p);
          row[write_entry].pixel[p].slot := head.slot;
        end;
      end;
    end;

    -- entry update
    if fold then
      entry[hit_entry].coverage := entry[hit_entry].coverage | head.coverage;
      folded_coverage[hit_entry] := folded_coverage[hit_entry] | head.coverage;
      for p: pixel_t do
        if covers(head.coverage, p) then
          folded_slot[hit_entry][p] := head.slot;
        end;
      end;
    end;

    if allocate then
      for f: entry_t do
        if live(f) then
          older[f][pick] := true;
          older[pick][f] := false;
        end;
      end;
      older[pick][pick] := false;
      entry[pick].state := WAITING;
      entry[pick].position := head.position;
      entry[pick].coverage := head.coverage;
      entry[pick].tag := head.tag;
      folded_coverage[pick] := head.coverage;
      for p: pixel_t do
        if covers(head.coverage, p) then
          folded_slot[pick][p] := head.slot;
        else
          undefine folded_slot[pick][p];
        end;
      end;
      age[waiting_count] := pick;
      waiting_count := waiting_count + 1;
    end;

    -- release from the datapath
    if release_valid then
      assert issued_coverage[release_entry] = folded_coverage[release_entry] "pixels folded after issue";
      clear_entry(release_entry);
    end;

    -- queue head taken
    if fold | allocate then
      head.valid := false;
      undefine head.position;
      undefine head.coverage;
      undefine head.tag;
      undefine head.slot;
    end;
  end;
end;

-- OWNERSHIP
invariant "at most one waiting entry at a position"
  forall a: entry_t do forall b: entry_t do
    a = b | entry[a].state != WAITING | entry[b].state != WAITING
    | entry[a].position != entry[b].position
  end end;

invariant "no pixel held by two live entries"
  forall a: entry_t do forall b: entry_t do
    a = b | !live(a) | !live(b) | entry[a].position != entry[b].position
    | (entry[a].coverage & entry[b].coverage) = 0
  end end;

-- AGE ORDER
invariant "age order holds exactly the waiting entries, oldest first"
  (forall i: 0..ENTRY_COUNT-1 do
     i < waiting_count -> entry[age[i]].state = WAITING
   end)
  & (forall e: entry_t do
       entry[e].state = WAITING ->
         exists i: 0..ENTRY_COUNT-1 do i < waiting_count & age[i] = e endexists
     end)
  & (forall i: 0..ENTRY_COUNT-1 do forall j: 0..ENTRY_COUNT-1 do
       (i < j & j < waiting_count) -> older[age[i]][age[j]]
     end end);

-- PROGRESS
liveness "the queue head is taken"
  !head.valid;
