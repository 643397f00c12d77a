-- kenilworth-vfpu issue pipeline, one rule per clk_core cycle

const
  OQ_DEPTH: 8;
  HOLD_WINDOW: 7;
  SLICES: 1;
  HISTORY: 5;
  SKID: 2;
  TABLE: OQ_DEPTH + 6;

  -- ops in flight on the watched register, the rest use other registers
  READERS: 1;
  WRITERS: 2;
  VERSIONS: WRITERS + 1;

  -- SLICES 2 adds a slice whose lanes never need the assist
  LATE_LANES: 2;
  ON_TIME_LANES: 0;
  LATE_OPS: 2;
  PROGRAM: 8;
  PAUSES: 2;
  STALL_LIMIT: 16;

type
  Slice: 0..SLICES-1;
  Index: 0..TABLE-1;
  Count: 0..TABLE;
  Version: 0..VERSIONS;

  -- ops on the watched register: 0 bubble, 1 neither, 2 reads, 3 writes, 4 both
  Choice: 0..4;

  -- lanes bound for the assist: 0 none, 1 lane 0, 2 both lanes
  Lanes: 0..2;

  Entry: record
    reads: boolean;
    writes: boolean;
    read_version: Version;
    write_version: Version;
    done: array [Slice] of boolean;
  end;

  Late: record
    op: Index;
    lanes: Lanes;
  end;

  Queued: record
    op: Index;
    pending: array [0..1] of boolean;
  end;

  SliceState: record
    skid: array [0..SKID-1] of Index;
    s0: Index;
    e1: Index;
    e2: Index;
    e3: Late;
    e4: Late;
    w: Late;
    queue: array [0..OQ_DEPTH-1] of Queued;
    used: 0..OQ_DEPTH;
    busy: boolean;
    hold: boolean;
    replay: boolean;
    quiet: 0..HOLD_WINDOW;
    report: Index;
    file: Version;
  end;

  TopState: record
    issue: Index;
    history: array [1..HISTORY] of boolean;
    table: array [Index] of Entry;
    count: Count;
    version: Version;
    issued: 0..PROGRAM;
    pauses: 0..PAUSES;
    stalled: 0..STALL_LIMIT;
  end;

var
  top: TopState;
  slice: array [Slice] of SliceState;

procedure move(var target: Index; var source: Index);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function unreported_write(): boolean;
begin
  for i: Index do
    if i < top.count then
      if top.table[i].writes then
        for s: Slice do
          if !top.table[i].done[s] then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function watched_ops(c: Choice): boolean;
var readers: Count; writers: Count;
begin
  readers := 0;
  writers := 0;
  for i: Index do
    if i < top.count then
      if top.table[i].reads then readers := readers + 1; end;
      if top.table[i].writes then writers := writers + 1; end;
    end;
  end;
  if c = 2 | c = 4 then readers := readers + 1; end;
  if c >= 3 then writers := writers + 1; end;
  return readers <= READERS & writers <= WRITERS;
end;

-- issue gate, rules 1 to 4
function gate_open(c: Choice): boolean;
begin
  if c = 0 then return true; end;
  if c = 2 | c = 4 then
    for j: 1..HISTORY do
      if top.history[j] then return false; end;
    end;
    if (exists s: Slice do slice[s].replay end) & unreported_write() then return false; end;
  end;
  if exists s: Slice do slice[s].hold end then return false; end;
  return top.count < TABLE;
end;

-- a bubble that the gate did not force, in the middle of the program
function front_end_pause(): boolean;
begin
  return top.issued > 0 & top.issued < PROGRAM & !isundefined(top.issue) & gate_open(1);
end;

function pending_lanes(var x: SliceState): boolean;
begin
  for j: 0..OQ_DEPTH-1 do
    if j < x.used then
      if x.queue[j].pending[0] | x.queue[j].pending[1] then return true; end;
    end;
  end;
  return false;
end;

function holds_op(var x: SliceState; i: Index): boolean;
begin
  for j: 0..SKID-1 do
    if !isundefined(x.skid[j]) then
      if x.skid[j] = i then return true; end;
    end;
  end;
  if !isundefined(x.s0) then if x.s0 = i then return true; end; end;
  if !isundefined(x.e1) then if x.e1 = i then return true; end; end;
  if !isundefined(x.e2) then if x.e2 = i then return true; end; end;
  if !isundefined(x.e3.op) then if x.e3.op = i then return true; end; end;
  if !isundefined(x.e4.op) then if x.e4.op = i then return true; end; end;
  if !isundefined(x.w.op) then if x.w.op = i then return true; end; end;
  for j: 0..OQ_DEPTH-1 do
    if j < x.used then
      if x.queue[j].op = i then return true; end;
    end;
  end;
  return false;
end;

function before_read(var x: SliceState; i: Index): boolean;
begin
  for j: 0..SKID-1 do
    if !isundefined(x.skid[j]) then
      if x.skid[j] = i then return true; end;
    end;
  end;
  if !isundefined(x.s0) then if x.s0 = i then return true; end; end;
  return false;
end;

function late_ops(var x: SliceState): 0..OQ_DEPTH+3;
var n: 0..OQ_DEPTH+3;
begin
  n := 0;
  if !isundefined(x.e3.op) then if x.e3.lanes > 0 then n := n + 1; end; end;
  if !isundefined(x.e4.op) then if x.e4.lanes > 0 then n := n + 1; end; end;
  if !isundefined(x.w.op) then if x.w.lanes > 0 then n := n + 1; end; end;
  for j: 0..OQ_DEPTH-1 do
    if j < x.used then
      if x.queue[j].pending[0] | x.queue[j].pending[1] then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure renumber(var x: Index);
begin
  if !isundefined(x) then
    x := x - 1;
  end;
end;

-- one slice for one clock: reads slice[s] and the broadcast, writes nxt
procedure step_slice(s: Slice; lanes: Lanes; done: boolean; var nxt: SliceState);
var
  cur: SliceState;
  wrote: boolean;
  written: Index;
  found: boolean;
  entering: 0..OQ_DEPTH+2;
  keep: boolean;
begin
  cur := slice[s];
  nxt := slice[s];
  wrote := false;

  -- queue head write
  if cur.used > 0 then
    if !cur.queue[0].pending[0] & !cur.queue[0].pending[1] then
      wrote := true;
      written := cur.queue[0].op;
      for j: 0..OQ_DEPTH-2 do
        nxt.queue[j] := cur.queue[j+1];
      end;
      undefine nxt.queue[OQ_DEPTH-1];
      nxt.used := cur.used - 1;
    end;
  end;

  -- W: direct write or queue tail
  if !isundefined(cur.w.op) then
    if cur.used = 0 & cur.w.lanes = 0 then
      wrote := true;
      written := cur.w.op;
    else
      assert nxt.used < OQ_DEPTH "ordering queue overflow";
      nxt.queue[nxt.used].op := cur.w.op;
      nxt.queue[nxt.used].pending[0] := cur.w.lanes >= 1;
      nxt.queue[nxt.used].pending[1] := cur.w.lanes = 2;
      nxt.used := nxt.used + 1;
    end;
  end;

  -- register file write and report
  undefine nxt.report;
  if wrote then
    if top.table[written].writes then
      assert cur.file + 1 = top.table[written].write_version "register written out of program order";
      nxt.file := top.table[written].write_version;
    end;
    nxt.report := written;
  end;

  -- assist serves the oldest pending lane
  if cur.busy then
    if done then
      found := false;
      for j: 0..OQ_DEPTH-1 do
        for l: 0..1 do
          if !found & j < nxt.used then
            if nxt.queue[j].pending[l] then
              nxt.queue[j].pending[l] := false;
              found := true;
            end;
          end;
        end;
      end;
      assert found "assist finished with no pending lane";
      nxt.busy := false;
    end;
  else
    nxt.busy := pending_lanes(cur);
  end;

  -- S0 to E4 advance, or hold
  if !cur.hold then
    if !isundefined(cur.s0) then
      if top.table[cur.s0].reads then
        assert cur.file = top.table[cur.s0].read_version "op read a stale register value";
        if wrote then
          assert !top.table[written].writes "register read in the cycle it is written";
        end;
      end;
    end;
    nxt.w := cur.e4;
    nxt.e4 := cur.e3;
    undefine nxt.e3;
    if !isundefined(cur.e2) then
      nxt.e3.op := cur.e2;
      nxt.e3.lanes := lanes;
    end;
    move(nxt.e2, cur.e1);
    move(nxt.e1, cur.s0);
    if !isundefined(cur.skid[0]) then
      nxt.s0 := cur.skid[0];
      move(nxt.skid[0], cur.skid[1]);
      move(nxt.skid[1], top.issue);
    else
      move(nxt.s0, top.issue);
    end;
  else
    undefine nxt.w;
    if !isundefined(top.issue) then
      if isundefined(cur.skid[0]) then
        nxt.skid[0] := top.issue;
      else
        assert isundefined(cur.skid[1]) "op broadcast to a held slice with no skid entry";
        nxt.skid[1] := top.issue;
      end;
    end;
  end;

  -- full and hold, one register
  entering := nxt.used;
  if !isundefined(nxt.e4.op) then entering := entering + 1; end;
  if !isundefined(nxt.w.op) then entering := entering + 1; end;
  nxt.hold := entering > OQ_DEPTH;
  if nxt.hold then
    nxt.quiet := 0;
  elsif cur.quiet < HOLD_WINDOW then
    nxt.quiet := cur.quiet + 1;
  end;

  -- replay
  keep := cur.busy | cur.used > 0 | !isundefined(cur.skid[0]);
  if !isundefined(cur.e4.op) then keep := keep | cur.e4.lanes > 0; end;
  if !isundefined(cur.w.op) then keep := keep | cur.w.lanes > 0; end;
  keep := keep | cur.quiet < HOLD_WINDOW;
  nxt.replay := cur.replay & keep;
  if !isundefined(cur.e3.op) then
    nxt.replay := nxt.replay | cur.e3.lanes > 0;
  end;
end;

-- the whole unit for one clock
ruleset choice: Choice; lanes0: 0..LATE_LANES; lanes1: 0..ON_TIME_LANES; done0: boolean; done1: boolean do
rule "clock"
  gate_open(choice)
  & watched_ops(choice)
  & (choice = 0 | top.issued < PROGRAM)
  & (choice != 0 | !front_end_pause() | top.pauses < PAUSES)
  & (lanes0 = 0 | (!slice[0].hold & !isundefined(slice[0].e2) & late_ops(slice[0]) < LATE_OPS))
  & (lanes1 = 0 | (SLICES = 2 & !slice[SLICES-1].hold & !isundefined(slice[SLICES-1].e2) & late_ops(slice[SLICES-1]) < LATE_OPS))
  & (!done0 | slice[0].busy)
  & (!done1 | (SLICES = 2 & slice[SLICES-1].busy))
==>
var
  nt: TopState;
  ns: array [Slice] of SliceState;
  op: Index;
  needed: boolean;
  base: Version;
  completed: boolean;
begin
  nt := top;

  -- write reports
  for s: Slice do
    if !isundefined(slice[s].report) then
      op := slice[s].report;
      assert !top.table[op].done[s] "second write report for one op";
      for i: Index do
        if i < op then
          assert top.table[i].done[s] "write report out of program order";
        end;
      end;
      nt.table[op].done[s] := true;
    end;
  end;

  -- slices
  step_slice(0, lanes0, done0, ns[0]);
  if SLICES = 2 then
    step_slice(SLICES-1, lanes1, done1, ns[SLICES-1]);
  end;

  -- completion from the head
  completed := false;
  if top.count > 0 then
    if forall s: Slice do nt.table[0].done[s] end then
      completed := true;
      for s: Slice do
        assert !holds_op(ns[s], 0) "op completed before its write in every slice";
      end;
      for i: Index do
        if i < TABLE - 1 then
          nt.table[i] := nt.table[i+1];
        end;
      end;
      undefine nt.table[TABLE-1];
      nt.count := nt.count - 1;
      for s: Slice do
        for j: 0..SKID-1 do
          renumber(ns[s].skid[j]);
        end;
        renumber(ns[s].s0);
        renumber(ns[s].e1);
        renumber(ns[s].e2);
        renumber(ns[s].e3.op);
        renumber(ns[s].e4.op);
        renumber(ns[s].w.op);
        for j: 0..OQ_DEPTH-1 do
          if j < ns[s].used then renumber(ns[s].queue[j].op); end;
        end;
        renumber(ns[s].report);
      end;
    end;
  end;

  -- issue
  for j: 2..HISTORY do
    nt.history[HISTORY + 2 - j] := top.history[HISTORY + 1 - j];
  end;
  nt.history[1] := choice >= 3;
  -- deadlock watch: no completion with the assist idle, or a flag up over an empty unit
  if (top.count > 0 & !completed & !exists s: Slice do slice[s].busy end)
     | (top.count = 0 & exists s: Slice do slice[s].replay | slice[s].hold end) then
    assert top.stalled < STALL_LIMIT "no progress with the assist idle";
    nt.stalled := top.stalled + 1;
  else
    nt.stalled := 0;
  end;

  if choice = 0 & front_end_pause() then
    nt.pauses := nt.pauses + 1;
  end;
  undefine nt.issue;
  if choice != 0 then
    op := nt.count;
    undefine nt.table[op];
    nt.table[op].reads := choice = 2 | choice = 4;
    nt.table[op].writes := choice >= 3;
    if nt.table[op].reads then
      nt.table[op].read_version := nt.version;
    end;
    if nt.table[op].writes then
      assert nt.version < VERSIONS "version range too small";
      nt.version := nt.version + 1;
      nt.table[op].write_version := nt.version;
    end;
    for s: Slice do
      nt.table[op].done[s] := false;
    end;
    nt.count := nt.count + 1;
    nt.issue := op;
    nt.issued := nt.issued + 1;
  end;

  -- versions no longer needed
  for i: Index do
    if i < nt.count then
      needed := false;
      if !isundefined(nt.issue) then needed := nt.issue = i; end;
      if nt.table[i].reads & !isundefined(nt.table[i].read_version) then
        if !needed & !exists s: Slice do before_read(ns[s], i) end then
          undefine nt.table[i].read_version;
        end;
      end;
      if nt.table[i].writes & !isundefined(nt.table[i].write_version) then
        if !needed & !exists s: Slice do holds_op(ns[s], i) end then
          undefine nt.table[i].write_version;
        end;
      end;
    end;
  end;

  -- count versions from the oldest register file copy
  base := ns[0].file;
  for s: Slice do
    if ns[s].file < base then base := ns[s].file; end;
  end;
  if base > 0 then
    for s: Slice do
      ns[s].file := ns[s].file - base;
    end;
    nt.version := nt.version - base;
    for i: Index do
      if i < nt.count then
        if nt.table[i].reads & !isundefined(nt.table[i].read_version) then
          nt.table[i].read_version := nt.table[i].read_version - base;
        end;
        if nt.table[i].writes & !isundefined(nt.table[i].write_version) then
          nt.table[i].write_version := nt.table[i].write_version - base;
        end;
      end;
    end;
  end;

  top := nt;
  slice := ns;
end;
end;

startstate "reset"
begin
  undefine top;
  top.count := 0;
  top.version := 0;
  top.issued := 0;
  top.pauses := 0;
  top.stalled := 0;
  for j: 1..HISTORY do
    top.history[j] := false;
  end;
  undefine slice;
  for s: Slice do
    slice[s].used := 0;
    slice[s].busy := false;
    slice[s].hold := false;
    slice[s].replay := false;
    slice[s].quiet := HOLD_WINDOW;
    slice[s].file := 0;
  end;
end;

-- properties

cover "ordering queue full" slice[0].used = OQ_DEPTH;
cover "both lanes of one entry pending"
  slice[0].used > 0 & slice[0].queue[0].pending[0] & slice[0].queue[0].pending[1];
cover "skid buffer used" !isundefined(slice[0].skid[0]);
