-- AXI messages between the stress master and one subordinate, two IDs and two lines

const
  ENTRIES: 2;
  IN_FLIGHT: 3;

type
  Id: scalarset(2);
  Line: scalarset(2);
  Beat: 0..1;
  Count: 0..2;
  Length: 1..2;
  Bit: 0..1;
  Phase: enum { EDGE, MANAGER, SUBORDINATE };
  Behaviour: enum { LEGAL, AW_WAITS_FOR_W, MISBEHAVING };
  Verdict: enum { IN_ORDER, EARLY, UNEXPECTED };

  ReadRequest: record
    id: Id;
    line: Line;
    length: Length;
    ar_done: boolean;
    beats: Count;
  end;

  WriteRequest: record
    id: Id;
    line: Line;
    length: Length;
    aw_done: boolean;
    w_done: boolean;
    b_done: boolean;
  end;

  SubRead: record
    id: Id;
    line: Line;
    length: Length;
    sent: Beat;
  end;

  -- A W burst can arrive before its AW, so id, line and length stay
  -- undefined until has_aw and the data waits in buffer.
  SubWrite: record
    has_aw: boolean;
    id: Id;
    line: Line;
    length: Length;
    beats: Count;
    w_last: boolean;
    buffer: Bit;
    b_sent: boolean;
  end;

var
  -- run settings
  subordinate: Behaviour;

  phase: Phase;
  halted: boolean;
  fault_injected: boolean;

  -- manager
  reads: array [0..1] of ReadRequest;
  read_count: Count;
  writes: array [0..1] of WriteRequest;
  write_count: Count;
  w_beat: Beat;
  golden: array [Line] of Bit;

  -- checker
  r_pending: boolean;
  r_seen_id: Id;
  r_seen_data: Bit;
  r_seen_last: boolean;
  r_verdict: Verdict;
  b_pending: boolean;
  b_seen_id: Id;
  b_verdict: Verdict;

  -- subordinate
  rvalid: boolean;
  r_id: Id;
  r_data: Bit;
  r_last: boolean;
  bvalid: boolean;
  b_id: Id;
  sub_reads: array [0..1] of SubRead;
  sub_read_count: Count;
  sub_writes: array [0..1] of SubWrite;
  sub_write_count: Count;
  memory: array [Line] of Bit;

  -- What the subordinate knew when it raised the response. These ghost
  -- bits are judged against the checker's flags at the handshake.
  r_spurious: boolean;
  r_bad_last: boolean;
  r_bad_data: boolean;
  r_unstable: boolean;
  b_spurious: boolean;
  b_early: boolean;
  b_unstable: boolean;

-- manager queues

function FirstPendingAr(): Count;
begin
  for k := 0 to 1 do
    if k < read_count then
      if !reads[k].ar_done then return k; end;
    end;
  end;
  return 2;
end;

function FirstPendingAw(): Count;
begin
  for k := 0 to 1 do
    if k < write_count then
      if !writes[k].aw_done then return k; end;
    end;
  end;
  return 2;
end;

function FirstPendingW(): Count;
begin
  for k := 0 to 1 do
    if k < write_count then
      if !writes[k].w_done then return k; end;
    end;
  end;
  return 2;
end;

function OldestOpenRead(id: Id): Count;
begin
  for k := 0 to 1 do
    if k < read_count then
      if reads[k].id = id & reads[k].beats < reads[k].length then return k; end;
    end;
  end;
  return 2;
end;

function OldestOpenWrite(id: Id): Count;
begin
  for k := 0 to 1 do
    if k < write_count then
      if writes[k].id = id & !writes[k].b_done then return k; end;
    end;
  end;
  return 2;
end;

function WriteOnLine(line: Line): boolean;
begin
  for k := 0 to 1 do
    if k < write_count then
      if writes[k].line = line then return true; end;
    end;
  end;
  return false;
end;

function ReadOnLine(line: Line): boolean;
begin
  for k := 0 to 1 do
    if k < read_count then
      if reads[k].line = line then return true; end;
    end;
  end;
  return false;
end;

procedure DropRead(k: Count);
begin
  if k = 0 & read_count = 2 then
    reads[0] := reads[1];
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

procedure DropWrite(k: Count);
begin
  if k = 0 & write_count = 2 then
    writes[0] := writes[1];
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- subordinate queues

function OldestSubRead(id: Id): Count;
begin
  for k := 0 to 1 do
    if k < sub_read_count then
      if sub_reads[k].id = id then return k; end;
    end;
  end;
  return 2;
end;

function OldestSubWriteForB(id: Id): Count;
begin
  for k := 0 to 1 do
    if k < sub_write_count then
      if sub_writes[k].has_aw then
        if sub_writes[k].id = id & !sub_writes[k].b_sent then return k; end;
      end;
    end;
  end;
  return 2;
end;

function SubWriteWithoutAw(): Count;
begin
  for k := 0 to 1 do
    if k < sub_write_count then
      if !sub_writes[k].has_aw then return k; end;
    end;
  end;
  return 2;
end;

function SubWriteTakingW(): Count;
begin
  for k := 0 to 1 do
    if k < sub_write_count then
      if !sub_writes[k].w_last then return k; end;
    end;
  end;
  return 2;
end;

function SubWriteOnLine(line: Line): boolean;
begin
  for k := 0 to 1 do
    if k < sub_write_count then
      if sub_writes[k].has_aw then
        if sub_writes[k].line = line then return true; end;
      end;
    end;
  end;
  return false;
end;

function SubReadOnLine(line: Line): boolean;
begin
  for k := 0 to 1 do
    if k < sub_read_count then
      if sub_reads[k].line = line then return true; end;
    end;
  end;
  return false;
end;

procedure DropSubRead(k: Count);
begin
  if k = 0 & sub_read_count = 2 then
    sub_reads[0] := sub_reads[1];
  end;
  sub_read_count := sub_read_count - 1;
  undefine sub_reads[sub_read_count];
end;

procedure DropSubWrite(k: Count);
begin
  if k = 0 & sub_write_count = 2 then
    sub_writes[0] := sub_writes[1];
  end;
  sub_write_count := sub_write_count - 1;
  undefine sub_writes[sub_write_count];
end;

-- Beats are committed once both the address and the data are known.
procedure CommitBuffered(k: Count);
begin
  if sub_writes[k].beats > 0 then
    memory[sub_writes[k].line] := sub_writes[k].buffer;
    undefine sub_writes[k].buffer;
  end;
end;

function RBeatLegal(id: Id; data: Bit; last: boolean): boolean;
var k: Count;
begin
  k := OldestSubRead(id);
  if k = 2 then return false; end;
  return data = memory[sub_reads[k].line]
       & last = (sub_reads[k].sent + 1 = sub_reads[k].length);
end;

function BLegal(id: Id): boolean;
var k: Count;
begin
  k := OldestSubWriteForB(id);
  if k = 2 then return false; end;
  return sub_writes[k].w_last;
end;

-- This subordinate holds AWREADY low until it sees WVALID or holds
-- W data without an address.
function AwReadyAllowed(): boolean;
begin
  if subordinate != AW_WAITS_FOR_W then return true; end;
  return FirstPendingW() != 2 | SubWriteWithoutAw() != 2;
end;


function Idle(): boolean;
begin
  return read_count = 0 & write_count = 0 & sub_read_count = 0
       & sub_write_count = 0 & !rvalid & !bvalid;
end;

-- Run settings are chosen once, at reset.
ruleset behaviour: Behaviour do
startstate "reset"
begin
  subordinate := behaviour;
  halted := false;
  fault_injected := false;
  phase := MANAGER;
  read_count := 0;
  write_count := 0;
  w_beat := 0;
  for line: Line do
    golden[line] := 0;
    memory[line] := 0;
  end;
  r_pending := false;
  b_pending := false;
  rvalid := false;
  bvalid := false;
  sub_read_count := 0;
  sub_write_count := 0;
  r_unstable := false;
  b_unstable := false;
end;
end;

-- One clock edge. Every handshake is taken from the signals of the cycle
-- that ends here, and the checker classifies a response from the state
-- before any of this edge's updates.
ruleset arready: boolean; awready: boolean; wready: boolean; rready: boolean; bready: boolean do
rule "clock edge"
  phase = EDGE & !halted
  & (arready -> FirstPendingAr() != 2)
  & (awready -> FirstPendingAw() != 2 & AwReadyAllowed())
  & (wready -> FirstPendingW() != 2)
  & (rready | rvalid)
  & (bready | bvalid)
==>
var
  ar_k: Count;
  aw_k: Count;
  w_k: Count;
  k: Count;
  ar_hs: boolean;
  aw_hs: boolean;
  w_hs: boolean;
  r_hs: boolean;
  b_hs: boolean;
  w_data: Bit;
  w_is_last: boolean;
  w_line: Line;
  flag_r_early: boolean;
  flag_r_unexpected: boolean;
  flag_r_last: boolean;
  flag_r_data: boolean;
  flag_r_stable: boolean;
  flag_b_early: boolean;
  flag_b_unexpected: boolean;
  flag_b_stable: boolean;
  judged_fault: boolean;
begin
  ar_k := FirstPendingAr();
  aw_k := FirstPendingAw();
  w_k := FirstPendingW();
  ar_hs := ar_k != 2 & arready;
  aw_hs := aw_k != 2 & awready;
  w_hs := w_k != 2 & wready;
  r_hs := rvalid & rready;
  b_hs := bvalid & bready;
  if w_hs then
    w_line := writes[w_k].line;
    if w_beat = 0 then
      w_data := 1 - golden[w_line];
    else
      w_data := golden[w_line];
    end;
    w_is_last := w_beat + 1 = writes[w_k].length;
  end;

  flag_r_early := false;
  flag_r_unexpected := false;
  flag_r_last := false;
  flag_r_data := false;
  flag_r_stable := false;
  flag_b_early := false;
  flag_b_unexpected := false;
  flag_b_stable := false;

  -- R checker, first look
  -- A beat whose payload changed while stalled is classified again from
  -- this edge, so that the verdict always belongs to the beat taken.
  if rvalid then
    if r_pending then
      if r_seen_id != r_id | r_seen_data != r_data | r_seen_last != r_last then
        flag_r_stable := true;
      end;
    end;
    if !r_pending | flag_r_stable then
      k := OldestOpenRead(r_id);
      if k = 2 then
        r_verdict := UNEXPECTED;
      elsif !reads[k].ar_done then
        r_verdict := EARLY;
      else
        r_verdict := IN_ORDER;
      end;
    end;
    r_seen_id := r_id;
    r_seen_data := r_data;
    r_seen_last := r_last;
  elsif r_pending then
    flag_r_stable := true;
  end;

  -- B checker, first look
  if bvalid then
    if b_pending then
      if b_seen_id != b_id then
        flag_b_stable := true;
      end;
    end;
    if !b_pending | flag_b_stable then
      k := OldestOpenWrite(b_id);
      if k = 2 then
        b_verdict := UNEXPECTED;
      elsif !(writes[k].aw_done & writes[k].w_done) then
        b_verdict := EARLY;
      else
        b_verdict := IN_ORDER;
      end;
    end;
    b_seen_id := b_id;
  elsif b_pending then
    flag_b_stable := true;
  end;

  -- address and data handshakes
  if ar_hs then
    reads[ar_k].ar_done := true;
    sub_reads[sub_read_count].id := reads[ar_k].id;
    sub_reads[sub_read_count].line := reads[ar_k].line;
    sub_reads[sub_read_count].length := reads[ar_k].length;
    sub_reads[sub_read_count].sent := 0;
    sub_read_count := sub_read_count + 1;
  end;

  if aw_hs then
    writes[aw_k].aw_done := true;
    k := SubWriteWithoutAw();
    if k = 2 then
      k := sub_write_count;
      sub_write_count := sub_write_count + 1;
      sub_writes[k].beats := 0;
      sub_writes[k].w_last := false;
      sub_writes[k].b_sent := false;
    end;
    sub_writes[k].has_aw := true;
    sub_writes[k].id := writes[aw_k].id;
    sub_writes[k].line := writes[aw_k].line;
    sub_writes[k].length := writes[aw_k].length;
    CommitBuffered(k);
  end;

  if w_hs then
    golden[w_line] := w_data;
    if w_is_last then
      writes[w_k].w_done := true;
      w_beat := 0;
    else
      w_beat := w_beat + 1;
    end;
    k := SubWriteTakingW();
    if k = 2 then
      k := sub_write_count;
      sub_write_count := sub_write_count + 1;
      sub_writes[k].has_aw := false;
      sub_writes[k].beats := 0;
      sub_writes[k].w_last := false;
      sub_writes[k].b_sent := false;
    end;
    if sub_writes[k].has_aw then
      memory[sub_writes[k].line] := w_data;
    else
      sub_writes[k].buffer := w_data;
    end;
    sub_writes[k].beats := sub_writes[k].beats + 1;
    sub_writes[k].w_last := w_is_last;
  end;

  -- R handshake
  if r_hs then
    if r_verdict = UNEXPECTED then
      flag_r_unexpected := true;
    else
      if r_verdict = EARLY then
        flag_r_early := true;
      end;
      k := OldestOpenRead(r_id);
      if r_last != (reads[k].beats + 1 = reads[k].length) then
        flag_r_last := true;
      end;
      if r_data != golden[reads[k].line] then
        flag_r_data := true;
      end;
      reads[k].beats := reads[k].beats + 1;
    end;

    if !r_spurious then
      k := OldestSubRead(r_id);
      if sub_reads[k].sent + 1 = sub_reads[k].length then
        DropSubRead(k);
      else
        sub_reads[k].sent := sub_reads[k].sent + 1;
      end;
    end;
  end;

  -- B handshake
  if b_hs then
    if b_verdict = UNEXPECTED then
      flag_b_unexpected := true;
    else
      if b_verdict = EARLY then
        flag_b_early := true;
      end;
      k := OldestOpenWrite(b_id);
      writes[k].b_done := true;
    end;
  end;

  -- judge against what the subordinate knew
  judged_fault := false;
  assert flag_r_stable = r_unstable "R stability flag differs from the subordinate's behaviour";
  assert flag_b_stable = b_unstable "B stability flag differs from the subordinate's behaviour";
  judged_fault := r_unstable | b_unstable;
  if r_hs then
    assert r_spurious -> (flag_r_early | flag_r_unexpected) "R without an accepted AR was not flagged";
    assert r_bad_last -> flag_r_last "wrong RLAST was not flagged";
    assert r_bad_data -> flag_r_data "wrong read data was not flagged";
    assert (!r_spurious & !r_bad_last & !r_bad_data)
           -> !(flag_r_early | flag_r_unexpected | flag_r_last | flag_r_data)
           "legal R beat was flagged";
    judged_fault := judged_fault | r_spurious | r_bad_last | r_bad_data;
  end;
  if b_hs then
    assert b_spurious -> (flag_b_early | flag_b_unexpected) "B without a write was not flagged";
    assert b_early -> flag_b_early "early B was not flagged";
    assert (!b_spurious & !b_early) -> !(flag_b_early | flag_b_unexpected) "legal B was flagged";
    judged_fault := judged_fault | b_spurious | b_early;
  end;
  assert subordinate != MISBEHAVING -> !judged_fault "legal subordinate misbehaved";
  if judged_fault then
    halted := true;
  end;
  r_unstable := false;
  b_unstable := false;

  -- retire
  for j := 1 to 0 by -1 do
    if j < read_count then
      if reads[j].ar_done & reads[j].beats = reads[j].length then
        DropRead(j);
      end;
    end;
  end;
  for j := 1 to 0 by -1 do
    if j < write_count then
      if writes[j].aw_done & writes[j].w_done & writes[j].b_done then
        DropWrite(j);
      end;
    end;
  end;
  if b_hs then
    k := 2;
    for j := 0 to 1 do
      if j < sub_write_count & k = 2 then
        if sub_writes[j].has_aw then
          if sub_writes[j].id = b_id & sub_writes[j].b_sent then
            k := j;
          end;
        end;
      end;
    end;
    if k != 2 then
      if sub_writes[k].w_last then
        DropSubWrite(k);
      end;
    end;
  end;

  -- checker state for the next edge
  if rvalid & !r_hs then
    r_pending := true;
  else
    r_pending := false;
    undefine r_seen_id;
    undefine r_seen_data;
    undefine r_seen_last;
    undefine r_verdict;
  end;
  if bvalid & !b_hs then
    b_pending := true;
  else
    b_pending := false;
    undefine b_seen_id;
    undefine b_verdict;
  end;

  -- consumed responses
  if r_hs then
    rvalid := false;
    undefine r_id;
    undefine r_data;
    undefine r_last;
    undefine r_spurious;
    undefine r_bad_last;
    undefine r_bad_data;
  end;
  if b_hs then
    bvalid := false;
    undefine b_id;
    undefine b_spurious;
    undefine b_early;
  end;

  phase := MANAGER;
end;
end;

-- Manager: at most one allocation after the edge. A write waits for
-- every request on its line, a read for writes.
rule "manager holds"
  phase = MANAGER & !halted
==>
begin
  phase := SUBORDINATE;
end;

ruleset id: Id; line: Line; length: Length do
  rule "allocate read"
    phase = MANAGER & !halted & read_count < ENTRIES & read_count + write_count < IN_FLIGHT
    & !WriteOnLine(line)
  ==>
  begin
    assert !SubWriteOnLine(line) "read allocated while a write to its line is live at the subordinate";
    reads[read_count].id := id;
    reads[read_count].line := line;
    reads[read_count].length := length;
    reads[read_count].ar_done := false;
    reads[read_count].beats := 0;
    read_count := read_count + 1;
    phase := SUBORDINATE;
  end;

  rule "allocate write"
    phase = MANAGER & !halted & write_count < ENTRIES & read_count + write_count < IN_FLIGHT
    & !WriteOnLine(line) & !ReadOnLine(line)
  ==>
  begin
    assert !SubWriteOnLine(line) & !SubReadOnLine(line) "write allocated while its line is live at the subordinate";
    writes[write_count].id := id;
    writes[write_count].line := line;
    writes[write_count].length := length;
    writes[write_count].aw_done := false;
    writes[write_count].w_done := false;
    writes[write_count].b_done := false;
    write_count := write_count + 1;
    phase := SUBORDINATE;
  end;
end;

-- Subordinate R and B for the next cycle. A held response must stay as
-- it is unless the subordinate misbehaves.

-- The misbehaving subordinate injects one illegal response or stability
-- violation per run and is otherwise legal. The run stops once that
-- response has been judged, so nothing is claimed after the first error.

function RLowIsFault(): boolean;
begin
  return rvalid;
end;

function RBeatIsFault(id: Id; data: Bit; last: boolean): boolean;
begin
  if rvalid then return !(r_id = id & r_data = data & r_last = last); end;
  return !RBeatLegal(id, data, last);
end;

function BLowIsFault(): boolean;
begin
  return bvalid;
end;

function BIsFault(id: Id): boolean;
begin
  if bvalid then return b_id != id; end;
  return !BLegal(id);
end;

function FaultAllowed(r_fault: boolean; b_fault: boolean): boolean;
begin
  if !r_fault & !b_fault then return true; end;
  return subordinate = MISBEHAVING & !fault_injected & !(r_fault & b_fault);
end;

procedure SetRLow();
begin
  if rvalid then
    r_unstable := true;
  end;
  rvalid := false;
  undefine r_id;
  undefine r_data;
  undefine r_last;
  undefine r_spurious;
  undefine r_bad_last;
  undefine r_bad_data;
end;

procedure SetRBeat(id: Id; data: Bit; last: boolean);
var k: Count;
begin
  if rvalid then
    if r_id = id & r_data = data & r_last = last then
      return;
    end;
    r_unstable := true;
  end;
  k := OldestSubRead(id);
  r_spurious := k = 2;
  if k = 2 then
    r_bad_last := false;
    r_bad_data := false;
  else
    r_bad_last := last != (sub_reads[k].sent + 1 = sub_reads[k].length);
    r_bad_data := data != memory[sub_reads[k].line];
  end;
  rvalid := true;
  r_id := id;
  r_data := data;
  r_last := last;
end;

procedure SetBLow();
begin
  if bvalid then
    b_unstable := true;
  end;
  bvalid := false;
  undefine b_id;
  undefine b_spurious;
  undefine b_early;
end;

procedure SetB(id: Id);
var k: Count;
begin
  if bvalid then
    if b_id = id then
      return;
    end;
    b_unstable := true;
  end;
  k := OldestSubWriteForB(id);
  b_spurious := k = 2;
  if k = 2 then
    b_early := false;
  else
    b_early := !sub_writes[k].w_last;
    sub_writes[k].b_sent := true;
  end;
  bvalid := true;
  b_id := id;
end;

rule "R low, B low"
  phase = SUBORDINATE & !halted & FaultAllowed(RLowIsFault(), BLowIsFault())
==>
begin
  fault_injected := fault_injected | RLowIsFault() | BLowIsFault();
  SetRLow();
  SetBLow();
  phase := EDGE;
end;

ruleset bid: Id do
  rule "R low, B valid"
    phase = SUBORDINATE & !halted & FaultAllowed(RLowIsFault(), BIsFault(bid))
  ==>
  begin
    fault_injected := fault_injected | RLowIsFault() | BIsFault(bid);
    SetRLow();
    SetB(bid);
    phase := EDGE;
  end;
end;

ruleset rid: Id; data: Bit; last: boolean do
  rule "R valid, B low"
    phase = SUBORDINATE & !halted & FaultAllowed(RBeatIsFault(rid, data, last), BLowIsFault())
  ==>
  begin
    fault_injected := fault_injected | RBeatIsFault(rid, data, last) | BLowIsFault();
    SetRBeat(rid, data, last);
    SetBLow();
    phase := EDGE;
  end;

  ruleset bid: Id do
    rule "R valid, B valid"
      phase = SUBORDINATE & !halted & FaultAllowed(RBeatIsFault(rid, data, last), BIsFault(bid))
    ==>
    begin
      fault_injected := fault_injected | RBeatIsFault(rid, data, last) | BIsFault(bid);
      SetRBeat(rid, data, last);
      SetB(bid);
      phase := EDGE;
    end;
  end;
end;

-- ownership and data

invariant "no two conflicting requests on one line"
  forall line: Line do
    forall j: 0..1 do
      forall k: 0..1 do
        (j < write_count & k < write_count & j != k -> !(writes[j].line = line & writes[k].line = line))
        & (j < write_count & k < read_count -> !(writes[j].line = line & reads[k].line = line))
      end
    end
  end;

invariant "golden memory matches the subordinate on every quiet line"
  forall line: Line do
    (!WriteOnLine(line) & !SubWriteOnLine(line) & SubWriteWithoutAw() = 2)
    -> golden[line] = memory[line]
  end;

-- deadlock freedom with a legal subordinate

liveness "every request completes"
  subordinate = MISBEHAVING | Idle();
