-- Hazard gate, issue path, outstanding tables and read check pipeline, cycle by cycle

const
  ENTRIES: 2;
  ROWS: 2;

type
  Id: scalarset(2);
  Line: scalarset(2);
  Length: 1..2;
  Slot: 0..ROWS-1;
  Entry: 0..ENTRIES-1;
  Count: 0..ENTRIES;
  Phase: enum { EDGE, STREAMS };

  Candidate: record
    valid: boolean;
    id: Id;
    line: Line;
    length: Length;
  end;

  HazardEntry: record
    valid: boolean;
    id: Id;
    slot: Slot;
    line: Line;
    aw_done: boolean;
    w_done: boolean;
    b_done: boolean;
  end;

  -- skid buffer and port register contents
  Request: record
    valid: boolean;
    id: Id;
    slot: Slot;
    length: Length;
    entry: Entry;
  end;

  WData: record
    entry: Entry;
    length: Length;
  end;

  -- The slot travels with the subordinate's copy of a request only so
  -- that the model can tell which row a beat belongs to. It is not on the
  -- wire.
  SubRead: record
    id: Id;
    slot: Slot;
    length: Length;
    sent: 0..1;
  end;

  SubWrite: record
    has_aw: boolean;
    id: Id;
    slot: Slot;
    w_last: boolean;
  end;

  -- read check pipeline registers
  Stage0: record
    valid: boolean;
    id: Id;
    slot: Slot;
    last: boolean;
  end;

  Stage1: record
    valid: boolean;
    id: Id;
    slot: Slot;
    last: boolean;
  end;

var
  phase: Phase;
  draining: boolean;

  -- candidate heads
  read_head: Candidate;
  write_head: Candidate;
  prefer_write: boolean;

  -- hazard gate
  read_entries: array [Entry] of HazardEntry;
  write_entries: array [Entry] of HazardEntry;
  read_in_flight: array [Id] of Count;
  write_in_flight: array [Id] of Count;
  read_tail: array [Id] of Slot;
  write_tail: array [Id] of Slot;

  -- issue
  ar_port: Request;
  ar_skid: Request;
  aw_port: Request;
  aw_skid: Request;
  w_queue: array [Entry] of WData;
  w_queue_count: Count;
  w_beat: 0..1;

  -- outstanding tables, with a ghost live bit per row
  read_row_live: array [Id] of array [Slot] of boolean;
  write_row_live: array [Id] of array [Slot] of boolean;
  read_length: array [Id] of array [Slot] of Length;
  read_head_slot: array [Id] of Slot;
  read_beat: array [Id] of 0..1;
  write_head_slot: array [Id] of Slot;

  -- read check pipeline: edge 0 capture, edge 1 decision, edge 2 row
  -- out, edge 3 release
  edge0: Stage0;
  edge1: Stage1;
  edge2: Stage1;

  -- subordinate
  sub_reads: array [Entry] of SubRead;
  sub_read_count: Count;
  sub_writes: array [Entry] of SubWrite;
  sub_write_count: Count;

-- gate

function ReadEntriesUsed(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if read_entries[e].valid then n := n + 1; end;
  end;
  return n;
end;

function WriteEntriesUsed(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if write_entries[e].valid then n := n + 1; end;
  end;
  return n;
end;

function ReadsCounted(): Count;
var n: 0..2*ENTRIES;
begin
  n := 0;
  for id: Id do
    n := n + read_in_flight[id];
  end;
  return n;
end;

function WritesCounted(): Count;
var n: 0..2*ENTRIES;
begin
  n := 0;
  for id: Id do
    n := n + write_in_flight[id];
  end;
  return n;
end;

function FreeReadEntry(): Count;
begin
  for e: Entry do
    if !read_entries[e].valid then return e; end;
  end;
  return ENTRIES;
end;

function FreeWriteEntry(): Count;
begin
  for e: Entry do
    if !write_entries[e].valid then return e; end;
  end;
  return ENTRIES;
end;

function WriteEntryOnLine(line: Line): boolean;
begin
  for e: Entry do
    if write_entries[e].valid then
      if write_entries[e].line = line then return true; end;
    end;
  end;
  return false;
end;

function ReadEntryOnLine(line: Line): boolean;
begin
  for e: Entry do
    if read_entries[e].valid then
      if read_entries[e].line = line then return true; end;
    end;
  end;
  return false;
end;

-- A read is also held behind the waiting write head of its line.
function ReadHeadMayGo(): boolean;
begin
  if !read_head.valid then return false; end;
  if FreeReadEntry() = ENTRIES then return false; end;
  if read_in_flight[read_head.id] = ROWS then return false; end;
  if ar_skid.valid then return false; end;
  if WriteEntryOnLine(read_head.line) then return false; end;
  if write_head.valid then
    if write_head.line = read_head.line then return false; end;
  end;
  return true;
end;

function WriteHeadMayGo(): boolean;
begin
  if !write_head.valid then return false; end;
  if FreeWriteEntry() = ENTRIES then return false; end;
  if write_in_flight[write_head.id] = ROWS then return false; end;
  if aw_skid.valid then return false; end;
  if WriteEntryOnLine(write_head.line) then return false; end;
  if ReadEntryOnLine(write_head.line) then return false; end;
  return true;
end;

-- Skid buffer in front of a port register. The gate only allocates into
-- an empty skid buffer.
procedure Push(var port: Request; var skid: Request; handshake: boolean; item: Request);
begin
  if handshake then
    if skid.valid then
      port := skid;
      skid := item;
    else
      port := item;
    end;
  elsif port.valid then
    skid := item;
  else
    port := item;
  end;
end;

procedure Pop(var port: Request; var skid: Request);
begin
  if skid.valid then
    port := skid;
    skid.valid := false;
    undefine skid.id;
    undefine skid.slot;
    undefine skid.length;
    undefine skid.entry;
  else
    port.valid := false;
    undefine port.id;
    undefine port.slot;
    undefine port.length;
    undefine port.entry;
  end;
end;

procedure ClearCandidate(var candidate: Candidate);
begin
  candidate.valid := false;
  undefine candidate.id;
  undefine candidate.line;
  undefine candidate.length;
end;

procedure ClearEntry(var entry: HazardEntry);
begin
  undefine entry;
  entry.valid := false;
end;

function ReadEntryFor(id: Id; slot: Slot): Count;
var found: Count;
begin
  found := ENTRIES;
  for e: Entry do
    if read_entries[e].valid then
      if read_entries[e].id = id & read_entries[e].slot = slot then
        assert found = ENTRIES "two read entries hold one row";
        found := e;
      end;
    end;
  end;
  return found;
end;

function WriteEntryFor(id: Id; slot: Slot): Count;
var found: Count;
begin
  found := ENTRIES;
  for e: Entry do
    if write_entries[e].valid then
      if write_entries[e].id = id & write_entries[e].slot = slot then
        assert found = ENTRIES "two write entries hold one row";
        found := e;
      end;
    end;
  end;
  return found;
end;

procedure RetireWrite(e: Entry);
var id: Id;
begin
  id := write_entries[e].id;
  assert write_row_live[id][write_entries[e].slot] "write row released twice";
  write_row_live[id][write_entries[e].slot] := false;
  assert write_in_flight[id] > 0 "write count underflow";
  write_in_flight[id] := write_in_flight[id] - 1;
  ClearEntry(write_entries[e]);
end;

-- subordinate

function OldestSubRead(id: Id): Count;
begin
  for k: Entry do
    if k < sub_read_count then
      if sub_reads[k].id = id then return k; end;
    end;
  end;
  return ENTRIES;
end;

function OldestSubWrite(id: Id): Count;
begin
  for k: Entry do
    if k < sub_write_count then
      if sub_writes[k].has_aw then
        if sub_writes[k].id = id then return k; end;
      end;
    end;
  end;
  return ENTRIES;
end;

function RMayReturn(id: Id): boolean;
begin
  return OldestSubRead(id) != ENTRIES;
end;

function BMayReturn(id: Id): boolean;
var k: Count;
begin
  k := OldestSubWrite(id);
  if k = ENTRIES then return false; end;
  return sub_writes[k].w_last;
end;

procedure DropSubRead(k: Entry);
begin
  for j: Entry do
    if j >= k & j + 1 < sub_read_count then
      sub_reads[j] := sub_reads[j + 1];
    end;
  end;
  sub_read_count := sub_read_count - 1;
  undefine sub_reads[sub_read_count];
end;

procedure DropSubWrite(k: Entry);
begin
  for j: Entry do
    if j >= k & j + 1 < sub_write_count then
      sub_writes[j] := sub_writes[j + 1];
    end;
  end;
  sub_write_count := sub_write_count - 1;
  undefine sub_writes[sub_write_count];
end;

function Idle(): boolean;
begin
  return ReadEntriesUsed() = 0 & WriteEntriesUsed() = 0
       & !edge0.valid & !edge1.valid & !edge2.valid
       & sub_read_count = 0 & sub_write_count = 0;
end;

function Drained(): boolean;
begin
  return Idle() & !read_head.valid & !write_head.valid;
end;

startstate "reset"
begin
  phase := STREAMS;
  draining := false;
  ClearCandidate(read_head);
  ClearCandidate(write_head);
  prefer_write := false;
  for e: Entry do
    ClearEntry(read_entries[e]);
    ClearEntry(write_entries[e]);
  end;
  for id: Id do
    read_in_flight[id] := 0;
    write_in_flight[id] := 0;
    read_tail[id] := 0;
    write_tail[id] := 0;
    read_head_slot[id] := 0;
    read_beat[id] := 0;
    write_head_slot[id] := 0;
    for slot: Slot do
      read_row_live[id][slot] := false;
      write_row_live[id][slot] := false;
    end;
  end;
  ar_port.valid := false;
  ar_skid.valid := false;
  aw_port.valid := false;
  aw_skid.valid := false;
  w_queue_count := 0;
  w_beat := 0;
  edge0.valid := false;
  edge1.valid := false;
  edge2.valid := false;
  sub_read_count := 0;
  sub_write_count := 0;
end;

-- One clock edge. Every register below is computed from the values it
-- had before the edge, so the pipeline is updated from its far end.
procedure ClockEdge(arready: boolean; awready: boolean; wready: boolean;
                    r_beat: boolean; r_id: Id; b_resp: boolean; b_id: Id);
var
  ar_hs: boolean;
  aw_hs: boolean;
  w_hs: boolean;
  read_go: boolean;
  write_go: boolean;
  e: Count;
  k: Count;
  slot: Slot;
  length: Length;
  item: Request;
  beat: Stage0;
begin
  ar_hs := ar_port.valid & arready;
  aw_hs := aw_port.valid & awready;
  w_hs := w_queue_count > 0 & wready;

  -- gate decision from the registers
  read_go := ReadHeadMayGo();
  write_go := WriteHeadMayGo();
  if read_go & write_go then
    if prefer_write then
      read_go := false;
    else
      write_go := false;
    end;
    prefer_write := !prefer_write;
  end;

  -- edge 3: golden read issued, read entry released on the last beat
  if edge2.valid & edge2.last then
    e := ReadEntryFor(edge2.id, edge2.slot);
    assert e != ENTRIES "read entry released twice or never allocated";
    assert read_row_live[edge2.id][edge2.slot] "read row released twice";
    read_row_live[edge2.id][edge2.slot] := false;
    assert read_in_flight[edge2.id] > 0 "read count underflow";
    read_in_flight[edge2.id] := read_in_flight[edge2.id] - 1;
    ClearEntry(read_entries[e]);
  end;

  -- edge 2: table row out
  if edge1.valid then
    assert read_row_live[edge1.id][edge1.slot] "R beat addressed a row with no live read";
    edge2 := edge1;
  else
    undefine edge2;
    edge2.valid := false;
  end;

  -- edge 1: last-beat decision from the length flops, head and beat count
  if edge0.valid then
    slot := read_head_slot[edge0.id];
    assert slot = edge0.slot "R beat checked against another burst's row";
    length := read_length[edge0.id][slot];
    edge1.valid := true;
    edge1.id := edge0.id;
    edge1.slot := slot;
    edge1.last := read_beat[edge0.id] + 1 = length;
    assert edge1.last = edge0.last "burst boundary decided wrongly";
    if edge1.last then
      read_head_slot[edge0.id] := (slot + 1) % ROWS;
      read_beat[edge0.id] := 0;
    else
      read_beat[edge0.id] := read_beat[edge0.id] + 1;
    end;
  else
    undefine edge1;
    edge1.valid := false;
  end;

  -- edge 0: R port registers capture the beat
  if r_beat then
    k := OldestSubRead(r_id);
    edge0.valid := true;
    edge0.id := r_id;
    edge0.slot := sub_reads[k].slot;
    edge0.last := sub_reads[k].sent + 1 = sub_reads[k].length;
    if edge0.last then
      DropSubRead(k);
    else
      sub_reads[k].sent := 1;
    end;
  else
    undefine edge0;
    edge0.valid := false;
  end;

  -- B handshake
  if b_resp then
    k := OldestSubWrite(b_id);
    slot := write_head_slot[b_id];
    assert slot = sub_writes[k].slot "B matched to another write's row";
    DropSubWrite(k);
    write_head_slot[b_id] := (slot + 1) % ROWS;
    e := WriteEntryFor(b_id, slot);
    assert e != ENTRIES "B for a write with no hazard entry";
    write_entries[e].b_done := true;
    if write_entries[e].aw_done & write_entries[e].w_done then
      RetireWrite(e);
    end;
  end;

  -- W handshake, one beat a cycle in AW order
  if w_hs then
    e := w_queue[0].entry;
    k := ENTRIES;
    for j: Entry do
      if k = ENTRIES & j < sub_write_count then
        if !sub_writes[j].w_last then k := j; end;
      end;
    end;
    if k = ENTRIES then
      k := sub_write_count;
      sub_write_count := sub_write_count + 1;
      sub_writes[k].has_aw := false;
    end;
    if w_beat + 1 = w_queue[0].length then
      sub_writes[k].w_last := true;
      w_beat := 0;
      for j: Entry do
        if j + 1 < w_queue_count then
          w_queue[j] := w_queue[j + 1];
        end;
      end;
      w_queue_count := w_queue_count - 1;
      undefine w_queue[w_queue_count];
      write_entries[e].w_done := true;
      if write_entries[e].aw_done & write_entries[e].b_done then
        RetireWrite(e);
      end;
    else
      sub_writes[k].w_last := false;
      w_beat := 1;
    end;
  end;

  -- AW handshake
  if aw_hs then
    k := ENTRIES;
    for j: Entry do
      if k = ENTRIES & j < sub_write_count then
        if !sub_writes[j].has_aw then k := j; end;
      end;
    end;
    if k = ENTRIES then
      k := sub_write_count;
      sub_write_count := sub_write_count + 1;
      sub_writes[k].w_last := false;
    end;
    sub_writes[k].has_aw := true;
    sub_writes[k].id := aw_port.id;
    sub_writes[k].slot := aw_port.slot;
    e := aw_port.entry;
    write_entries[e].aw_done := true;
    if write_entries[e].w_done & write_entries[e].b_done then
      RetireWrite(e);
    end;
  end;

  -- AR handshake
  if ar_hs then
    sub_reads[sub_read_count].id := ar_port.id;
    sub_reads[sub_read_count].slot := ar_port.slot;
    sub_reads[sub_read_count].length := ar_port.length;
    sub_reads[sub_read_count].sent := 0;
    sub_read_count := sub_read_count + 1;
  end;

  -- allocation: entry, count, slot and table row in one cycle
  if read_go then
    e := FreeReadEntry();
    slot := read_tail[read_head.id];
    read_entries[e].valid := true;
    read_entries[e].id := read_head.id;
    read_entries[e].slot := slot;
    read_entries[e].line := read_head.line;
    read_in_flight[read_head.id] := read_in_flight[read_head.id] + 1;
    read_tail[read_head.id] := (slot + 1) % ROWS;
    assert !read_row_live[read_head.id][slot] "read row of a live request overwritten";
    read_row_live[read_head.id][slot] := true;
    read_length[read_head.id][slot] := read_head.length;
    item.valid := true;
    item.id := read_head.id;
    item.slot := slot;
    item.length := read_head.length;
    item.entry := e;
    Push(ar_port, ar_skid, ar_hs, item);
    ClearCandidate(read_head);
  elsif ar_hs then
    Pop(ar_port, ar_skid);
  end;

  if write_go then
    e := FreeWriteEntry();
    slot := write_tail[write_head.id];
    write_entries[e].valid := true;
    write_entries[e].id := write_head.id;
    write_entries[e].slot := slot;
    write_entries[e].line := write_head.line;
    write_entries[e].aw_done := false;
    write_entries[e].w_done := false;
    write_entries[e].b_done := false;
    write_in_flight[write_head.id] := write_in_flight[write_head.id] + 1;
    write_tail[write_head.id] := (slot + 1) % ROWS;
    assert !write_row_live[write_head.id][slot] "write row of a live request overwritten";
    write_row_live[write_head.id][slot] := true;
    w_queue[w_queue_count].entry := e;
    w_queue[w_queue_count].length := write_head.length;
    w_queue_count := w_queue_count + 1;
    item.valid := true;
    item.id := write_head.id;
    item.slot := slot;
    item.length := write_head.length;
    item.entry := e;
    Push(aw_port, aw_skid, aw_hs, item);
    ClearCandidate(write_head);
  elsif aw_hs then
    Pop(aw_port, aw_skid);
  end;

  -- lengths of free rows carry no information
  for id: Id do
    for s: Slot do
      if !read_row_live[id][s] then
        undefine read_length[id][s];
      end;
    end;
  end;

  -- An ID with nothing in flight gets its pointers set back to row 0.
  -- The rows form a ring, so this loses no behaviour and keeps rotated
  -- copies of one state out of the search.
  for id: Id do
    if read_in_flight[id] = 0 & read_head_slot[id] = read_tail[id] & read_beat[id] = 0
       & !(edge0.valid & edge0.id = id) & !(edge1.valid & edge1.id = id)
       & !(edge2.valid & edge2.id = id)
       & forall s: Slot do !read_row_live[id][s] end then
      read_head_slot[id] := 0;
      read_tail[id] := 0;
    end;
    if write_in_flight[id] = 0 & write_head_slot[id] = write_tail[id]
       & forall s: Slot do !write_row_live[id][s] end then
      write_head_slot[id] := 0;
      write_tail[id] := 0;
    end;
  end;

  if draining then
    phase := EDGE;
  else
    phase := STREAMS;
  end;
end;

-- The subordinate's ready may be low for any number of cycles. R and B
-- are accepted in the cycle they are offered, and a beat is only offered
-- for a read accepted at an earlier edge. While draining, the subordinate
-- takes and returns everything it can.
function EdgeAllowed(arready: boolean; awready: boolean; wready: boolean;
                     r_beat: boolean; b_resp: boolean): boolean;
begin
  if draining then
    if Drained() then return false; end;
    return arready = ar_port.valid & awready = aw_port.valid & wready = (w_queue_count > 0)
         & r_beat = exists id: Id do RMayReturn(id) end
         & b_resp = exists id: Id do BMayReturn(id) end;
  end;
  return (arready -> ar_port.valid) & (awready -> aw_port.valid) & (wready -> w_queue_count > 0);
end;

ruleset arready: boolean; awready: boolean; wready: boolean do
  rule "edge"
    phase = EDGE & EdgeAllowed(arready, awready, wready, false, false)
  ==>
  var none: Id;
  begin
    ClockEdge(arready, awready, wready, false, none, false, none);
  end;

  ruleset rid: Id do
    rule "edge with R"
      phase = EDGE & EdgeAllowed(arready, awready, wready, true, false) & RMayReturn(rid)
    ==>
    var none: Id;
    begin
      ClockEdge(arready, awready, wready, true, rid, false, none);
    end;

    ruleset bid: Id do
      rule "edge with R and B"
        phase = EDGE & EdgeAllowed(arready, awready, wready, true, true)
        & RMayReturn(rid) & BMayReturn(bid)
      ==>
      begin
        ClockEdge(arready, awready, wready, true, rid, true, bid);
      end;
    end;
  end;

  ruleset bid: Id do
    rule "edge with B"
      phase = EDGE & EdgeAllowed(arready, awready, wready, false, true) & BMayReturn(bid)
    ==>
    var none: Id;
    begin
      ClockEdge(arready, awready, wready, false, none, true, bid);
    end;
  end;
end;

-- Deadlock check. From any state the streams may stop offering and the
-- subordinate may turn fully cooperative, and every request must then
-- complete. Draining skips the stream phase, so a drain that stops short
-- of idle leaves a state whose only successor is itself, which the
-- verifier reports as a deadlock.
rule "start draining"
  phase = STREAMS & !draining
==>
begin
  draining := true;
  phase := EDGE;
end;

rule "drained"
  phase = EDGE & draining & Drained()
==>
begin
  draining := false;
  phase := STREAMS;
end;

-- Each stream offers its next candidate, or none, once its head is free.
-- Writes are single beats here, because a legal subordinate's B always
-- comes after the last W and multi-beat writes only add states.
procedure OfferRead(id: Id; line: Line; length: Length);
begin
  read_head.valid := true;
  read_head.id := id;
  read_head.line := line;
  read_head.length := length;
end;

procedure OfferWrite(id: Id; line: Line);
begin
  write_head.valid := true;
  write_head.id := id;
  write_head.line := line;
  write_head.length := 1;
end;

rule "streams wait"
  phase = STREAMS
==>
begin
  phase := EDGE;
end;

ruleset id: Id; line: Line; length: Length do
  rule "read stream offers"
    phase = STREAMS & !draining & !read_head.valid
  ==>
  begin
    OfferRead(id, line, length);
    phase := EDGE;
  end;

  ruleset write_id: Id; write_line: Line do
    rule "both streams offer"
      phase = STREAMS & !draining & !read_head.valid & !write_head.valid
    ==>
    begin
      OfferRead(id, line, length);
      OfferWrite(write_id, write_line);
      phase := EDGE;
    end;
  end;
end;

ruleset id: Id; line: Line do
  rule "write stream offers"
    phase = STREAMS & !draining & !write_head.valid
  ==>
  begin
    OfferWrite(id, line);
    phase := EDGE;
  end;
end;

invariant "in-flight counts match the hazard entries and stay within the rows"
  forall id: Id do
    read_in_flight[id] <= ROWS & write_in_flight[id] <= ROWS
  end
  & ReadEntriesUsed() = ReadsCounted()
  & WriteEntriesUsed() = WritesCounted();
