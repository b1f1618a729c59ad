-- One slice with one bucket of two ways and three keys, so every update collides
-- with every lookup. The bucket compare of the merge and of the late correction is
-- therefore not exercised. Raw writes carry only an entry of age 1 with a single-bit
-- error, an empty way or an uncorrectable codeword, static entries are written
-- with age 0 only, and no aging sweep changes an age. The decoder is abstract: a
-- single-bit error is corrected and flagged, and a double-bit error leaves the way
-- unusable. Results are checked as they leave the compare stage, one register
-- before the slice output, because the last stage only moves them.

const
  WAYS : 2;
  BUCKETS : 1;
  KEYS : 3;
  PENDING_SLOTS : 2;

  -- deliberate faults for the failing runs
  BUG_NO_LATE_CORRECTION : false;
  BUG_LATE_CORRECTION_ON_RESULT : false;

type
  Way : 0..WAYS-1;
  Bucket : 0..BUCKETS-1;
  Key : scalarset(KEYS);
  Value : scalarset(2);
  Age : 0..1;
  Frame : 0..3;
  PendingCount : 0..PENDING_SLOTS;
  PendingIndex : 0..PENDING_SLOTS-1;

  Ecc : enum { ECC_CLEAN, ECC_SINGLE, ECC_DOUBLE };
  Kind : enum { OP_NONE, OP_LOOKUP, OP_WRITE, OP_DELETE, OP_RAW };
  Outcome : enum { HIT, MISS, WRITTEN, DROPPED, ABSENT };

  -- an uncorrectable codeword keeps only its ecc field, an invalid one its valid bit
  Codeword : record
    ecc : Ecc;
    valid : boolean;
    static : boolean;
    key : Key;
    value : Value;
    age : Age;
  end;

  BucketData : array[Way] of Codeword;

  Result : record
    outcome : Outcome;
    way : Way;
    entry : Codeword;
    uncorrectable : boolean;
  end;

  Operation : record
    kind : Kind;
    bucket : Bucket;
    key : Key;
    way : Way;
    codeword : Codeword;
    expected : Result;
  end;

  Stage : record
    op : Operation;
    ways : BucketData;
  end;

  Written : record
    valid : boolean;
    bucket : Bucket;
    way : Way;
    codeword : Codeword;
  end;

var
  frame : Frame;
  table : array[Bucket] of BucketData;
  reference : array[Bucket] of BucketData;

  input : Operation;
  merge : Stage;
  correct : Stage;
  compare : Stage;
  finish : Written;

  pending : array[PendingIndex] of Written;
  pending_count : PendingCount;

-- codeword helpers

function live(c : Codeword) : boolean;
begin
  if c.ecc = ECC_DOUBLE then
    return false;
  endif;
  return c.valid;
end;

function holds(c : Codeword; k : Key) : boolean;
begin
  if !live(c) then
    return false;
  endif;
  return c.key = k;
end;

function bucket_of(k : Key) : Bucket;
begin
  return 0;
end;

function empty_codeword() : Codeword;
var c : Codeword;
begin
  undefine c;
  c.ecc := ECC_CLEAN;
  c.valid := false;
  return c;
end;

-- key compare over every way

function lookup_result(data : BucketData; k : Key) : Result;
var r : Result;
begin
  undefine r;
  r.outcome := MISS;
  r.uncorrectable := false;
  for w : Way do
    if data[w].ecc = ECC_DOUBLE then
      r.uncorrectable := true;
    elsif r.outcome = MISS & holds(data[w], k) then
      r.outcome := HIT;
      r.way := w;
      r.entry := data[w];
    endif;
  endfor;
  return r;
end;

-- way choice of an update

function update_result(data : BucketData; op : Operation) : Result;
var r : Result;
    found : boolean;
begin
  undefine r;
  found := false;

  if op.kind = OP_RAW then
    r.outcome := WRITTEN;
    r.way := op.way;
    return r;
  endif;

  for w : Way do
    if !found & holds(data[w], op.key) then
      found := true;
      r.way := w;
    endif;
  endfor;
  if found then
    r.outcome := WRITTEN;
    return r;
  endif;
  if op.kind = OP_DELETE then
    r.outcome := ABSENT;
    return r;
  endif;

  for w : Way do
    if !found & !live(data[w]) then
      found := true;
      r.way := w;
    endif;
  endfor;

  if found then
    r.outcome := WRITTEN;
    return r;
  endif;

  -- oldest non-static entry, lowest way on a tie
  for w : Way do
    if !data[w].static then
      if !found then
        found := true;
        r.way := w;
      elsif data[w].age > data[r.way].age then
        r.way := w;
      endif;
    endif;
  endfor;

  if found then
    r.outcome := WRITTEN;
  else
    r.outcome := DROPPED;
  endif;
  return r;
end;

function is_update(k : Kind) : boolean;
begin
  return k = OP_WRITE | k = OP_DELETE | k = OP_RAW;
end;

-- late correction of a lookup by the update one stage ahead

function corrected_lookup(data : BucketData; op : Operation; ahead : Written) : Result;
var r : Result;
    status : Result;
    fixed : BucketData;
begin
  if BUG_NO_LATE_CORRECTION | !ahead.valid | ahead.bucket != op.bucket then
    return lookup_result(data, op.key);
  endif;

  fixed := data;
  fixed[ahead.way] := ahead.codeword;

  if BUG_LATE_CORRECTION_ON_RESULT then
    status := lookup_result(fixed, op.key);
    r := lookup_result(data, op.key);
    r.uncorrectable := status.uncorrectable;
    if holds(ahead.codeword, op.key) then
      r.outcome := HIT;
      r.way := ahead.way;
      r.entry := ahead.codeword;
    elsif r.outcome = HIT & r.way = ahead.way then
      undefine r.way;
      undefine r.entry;
      r.outcome := MISS;
    endif;
    return r;
  endif;

  -- match, data and ecc status of the overwritten way are replaced, then compared again
  return lookup_result(fixed, op.key);
end;

-- sequential reference, applied in slot order

procedure apply_reference(var op : Operation);
var r : Result;
begin
  if op.kind = OP_LOOKUP then
    op.expected := lookup_result(reference[op.bucket], op.key);
  else
    r := update_result(reference[op.bucket], op);
    op.expected := r;
    if r.outcome = WRITTEN then
      reference[op.bucket][r.way] := op.codeword;
    endif;
  endif;
end;

-- one clock edge with a new command in the slice input register

procedure clock(next_op : Operation);
var r : Result;
    merged : BucketData;
    found : boolean;
    newest : Written;
    next_pending : array[PendingIndex] of Written;
    next_count : PendingCount;
    next_finish : Written;
begin
  -- pending codeword written in the update-write slot
  next_pending := pending;
  next_count := pending_count;
  if frame = 3 & pending_count > 0 then
    table[pending[0].bucket][pending[0].way] := pending[0].codeword;
    for i : PendingIndex do
      if i < PENDING_SLOTS - 1 then
        next_pending[i] := pending[i + 1];
      endif;
    endfor;
    undefine next_pending[PENDING_SLOTS - 1];
    next_count := pending_count - 1;
  endif;

  -- compare stage
  undefine next_finish;
  next_finish.valid := false;
  if compare.op.kind = OP_LOOKUP then
    r := corrected_lookup(compare.ways, compare.op, finish);
    assert r = compare.op.expected "lookup result differs from the sequential reference";
    cover "late correction changes a lookup result" r != lookup_result(compare.ways, compare.op.key);
    cover "lookup hits a corrected entry" r.outcome = HIT & r.entry.ecc = ECC_SINGLE;
  elsif is_update(compare.op.kind) then
    assert !finish.valid "update compared behind an update whose way is not yet pending";
    r := update_result(compare.ways, compare.op);
    assert r = compare.op.expected "update result differs from the sequential reference";
    cover "write dropped" r.outcome = DROPPED;
    cover "write evicts another key" compare.op.kind = OP_WRITE & r.outcome = WRITTEN
      & live(compare.ways[r.way]) & !holds(compare.ways[r.way], compare.op.key);
    if r.outcome = WRITTEN then
      assert next_count < PENDING_SLOTS "pending table overflow";
      next_pending[next_count].valid := true;
      next_pending[next_count].bucket := compare.op.bucket;
      next_pending[next_count].way := r.way;
      next_pending[next_count].codeword := compare.op.codeword;
      next_count := next_count + 1;
      next_finish := next_pending[next_count - 1];
    endif;
  endif;

  -- correct stage, the decoder keeps the abstract codeword
  compare := correct;

  -- merge stage, newest pending codeword of each way of the bucket
  correct := merge;
  if merge.op.kind != OP_NONE then
    merged := merge.ways;
    for w : Way do
      found := false;
      for i : PendingIndex do
        if i < pending_count then
          if pending[i].bucket = merge.op.bucket & pending[i].way = w then
            newest := pending[i];
            found := true;
          endif;
        endif;
      endfor;
      if found then
        merged[w] := newest.codeword;
        cover "lookup merges a pending codeword" merge.op.kind = OP_LOOKUP;
        cover "update merges a pending codeword" is_update(merge.op.kind);
      endif;
    endfor;
    correct.ways := merged;
  endif;

  -- macros take the address
  undefine merge;
  merge.op := input;
  if input.kind != OP_NONE then
    assert frame != 3 "read in the update-write slot";
    merge.ways := table[input.bucket];
  endif;

  finish := next_finish;
  pending := next_pending;
  pending_count := next_count;

  frame := (frame + 1) % 4;
  input := next_op;
  if next_op.kind != OP_NONE then
    apply_reference(input);
  endif;
end;

function idle_op() : Operation;
var op : Operation;
begin
  undefine op;
  op.kind := OP_NONE;
  return op;
end;

startstate "reset"
begin
  frame := 0;
  for b : Bucket do
    for w : Way do
      table[b][w] := empty_codeword();
      reference[b][w] := empty_codeword();
    endfor;
  endfor;
  input := idle_op();
  undefine merge;
  merge.op := idle_op();
  undefine correct;
  correct.op := idle_op();
  undefine compare;
  compare.op := idle_op();
  undefine finish;
  finish.valid := false;
  undefine pending;
  pending_count := 0;
end;

-- commands of the next slot

rule "idle"
  true
==>
begin
  clock(idle_op());
end;

ruleset k : Key do
  rule "lookup"
    frame = 3 | frame = 1
  ==>
  var op : Operation;
  begin
    op := idle_op();
    op.kind := OP_LOOKUP;
    op.key := k;
    op.bucket := bucket_of(k);
    clock(op);
  end;
end;

ruleset k : Key; v : Value; s : boolean; a : Age do
  rule "write"
    frame = 0 & !(s & a != 0)
  ==>
  var op : Operation;
  begin
    op := idle_op();
    op.kind := OP_WRITE;
    op.key := k;
    op.bucket := bucket_of(k);
    op.codeword.ecc := ECC_CLEAN;
    op.codeword.valid := true;
    op.codeword.static := s;
    op.codeword.key := k;
    op.codeword.value := v;
    op.codeword.age := a;
    clock(op);
  end;
end;

ruleset k : Key do
  rule "delete"
    frame = 0
  ==>
  var op : Operation;
  begin
    op := idle_op();
    op.kind := OP_DELETE;
    op.key := k;
    op.bucket := bucket_of(k);
    op.codeword := empty_codeword();
    clock(op);
  end;
end;

ruleset b : Bucket; w : Way; k : Key; v : Value do
  rule "raw write of an entry with a single-bit error"
    frame = 0
  ==>
  var op : Operation;
  begin
    op := idle_op();
    op.kind := OP_RAW;
    op.bucket := b;
    op.way := w;
    op.codeword.ecc := ECC_SINGLE;
    op.codeword.valid := true;
    op.codeword.static := false;
    op.codeword.key := k;
    op.codeword.value := v;
    op.codeword.age := 1;
    clock(op);
  end;
end;

ruleset b : Bucket; w : Way; e : Ecc do
  rule "raw write of an empty or uncorrectable way"
    frame = 0 & e != ECC_SINGLE
  ==>
  var op : Operation;
  begin
    op := idle_op();
    op.kind := OP_RAW;
    op.bucket := b;
    op.way := w;
    op.codeword := empty_codeword();
    if e = ECC_DOUBLE then
      undefine op.codeword;
      op.codeword.ecc := ECC_DOUBLE;
    endif;
    clock(op);
  end;
end;

-- array equals the reference once the pipeline has drained

invariant "drained array matches the reference"
  (input.kind = OP_NONE & merge.op.kind = OP_NONE & correct.op.kind = OP_NONE
   & compare.op.kind = OP_NONE & pending_count = 0)
  -> forall b : Bucket do forall w : Way do table[b][w] = reference[b][w] endforall endforall;
