-- kenilworth-vfpu messages between the top and two slices, three rules per clk_core cycle

const
  SLICES: 2;
  REGISTERS: 2;
  TABLE: 3;
  PIPE: 2;
  SKID: 2;

  -- cycles in which the top's logic is held in reset
  RESET_CYCLES: 2;
  STALL_LIMIT: 3;

type
  Slice: 0..SLICES-1;
  Register: 0..REGISTERS-1;
  Position: 0..TABLE-1;
  Count: 0..TABLE;

  -- 0 bubble, 1 and 2 arithmetic, 3 and 4 load, 5 and 6 store
  Choice: 0..6;

  -- ops are named by their place in the completion table, and a stale op is
  -- one that was in flight when the top was reset
  Op: record
    id: Position;
    store: boolean;
    stale: boolean;
  end;

  Entry: record
    store: boolean;
    dst: Register;
    awaiting: array [Slice] of boolean;
    taken: boolean;
  end;

  SliceState: record
    skid: array [0..SKID-1] of Op;
    pipe: array [0..PIPE-1] of Op;
    used: 0..PIPE;
    report: Op;
    part: Op;
    full: boolean;
    replay: boolean;
  end;

  TopState: record
    issue: Op;
    table: array [Position] of Entry;
    count: Count;
    stores_taken: 0..2;
    reserved: 0..2;
    present: array [0..1] of array [Slice] of boolean;
    parts: array [0..1] of array [Slice] of Position;
    st_valid: boolean;
    loads: 0..2;
    stale_load: array [0..1] of boolean;
    ld_ready: boolean;
    cpl_valid: boolean;
    stalled: 0..STALL_LIMIT;
  end;

  -- reset input and the choices made during a cycle
  World: record
    reset: 0..RESET_CYCLES+1;
    phase: 0..SLICES;
    choice: Choice;
    st_ready: boolean;
    ld_valid: boolean;
    assert_reset: boolean;
    report: array [Slice] of boolean;
    part: array [Slice] of boolean;
    full: array [Slice] of boolean;
    replay: array [Slice] of boolean;
  end;

var
  top: TopState;
  slice: array [Slice] of SliceState;
  world: World;

-- op choices
function is_load(c: Choice): boolean;
begin
  return c = 3 | c = 4;
end;

function is_store(c: Choice): boolean;
begin
  return c = 5 | c = 6;
end;

function register_of(c: Choice): Register;
begin
  return (c + 1) % 2;
end;

-- an arithmetic op reads the other register, a store reads its own, a load reads none
function reads(c: Choice; r: Register): boolean;
begin
  if c = 1 | c = 2 then return register_of(c) != r; end;
  if is_store(c) then return register_of(c) = r; end;
  return false;
end;

-- reset sequence
function top_runs(): boolean;
begin
  return world.reset = 0 | world.reset = RESET_CYCLES + 1;
end;

function top_resets(): boolean;
begin
  return world.reset >= 1 & world.reset <= RESET_CYCLES;
end;

function slices_run(): boolean;
begin
  return world.reset <= 1;
end;

-- completion table
function pending(r: Register): boolean;
begin
  for i: Position do
    if i < top.count then
      if !top.table[i].store & top.table[i].dst = r then
        if exists s: Slice do top.table[i].awaiting[s] end then return true; end;
      end;
    end;
  end;
  return false;
end;

-- place of the k-th store whose data is not yet taken, or TABLE for none
function untaken_store(k: 0..2): Count;
var seen: 0..TABLE;
begin
  seen := 0;
  for i: Position do
    if i < top.count then
      if top.table[i].store then
        if seen = top.stores_taken + k then return i; end;
        seen := seen + 1;
      end;
    end;
  end;
  return TABLE;
end;

-- issue gate, rules 2 to 4
function gate_open(c: Choice): boolean;
begin
  if !top_runs() then return false; end;
  if exists s: Slice do slice[s].full end then return false; end;
  if top.count = TABLE then return false; end;
  if is_load(c) & top.loads = 0 then return false; end;
  if is_store(c) & top.reserved = 2 then return false; end;
  if exists s: Slice do slice[s].replay end then
    for r: Register do
      if reads(c, r) & pending(r) then return false; end;
    end;
  end;
  return true;
end;

-- slice helpers
function live(var op: Op): boolean;
begin
  return !isundefined(op.stale);
end;

function skid_count(var x: SliceState): 0..SKID;
var n: 0..SKID;
begin
  n := 0;
  for j: 0..SKID-1 do
    if live(x.skid[j]) then n := n + 1; end;
  end;
  return n;
end;

function writer_first(var x: SliceState): boolean;
begin
  if x.used = 0 then return false; end;
  return !x.pipe[0].store;
end;

function store_held(var x: SliceState): boolean;
begin
  for j: 0..PIPE-1 do
    if j < x.used then
      if x.pipe[j].store then return true; end;
    end;
  end;
  return false;
end;

function holds(var x: SliceState; id: Position): boolean;
begin
  for j: 0..SKID-1 do
    if live(x.skid[j]) then
      if !x.skid[j].stale then
        if x.skid[j].id = id then return true; end;
      end;
    end;
  end;
  for j: 0..PIPE-1 do
    if j < x.used then
      if !x.pipe[j].stale then
        if x.pipe[j].id = id then return true; end;
      end;
    end;
  end;
  return false;
end;

-- occupancy after this edge, from the sends chosen and the broadcast
function used_after(s: Slice; report: boolean; part: boolean): 0..PIPE+1;
var n: 0..PIPE+1;
begin
  n := slice[s].used;
  if report then n := n - 1; end;
  if part then n := n - 1; end;
  if !slice[s].full then
    if skid_count(slice[s]) > 0 | live(top.issue) then n := n + 1; end;
  end;
  return n;
end;

function skid_after(s: Slice): 0..SKID+1;
var n: 0..SKID+1;
begin
  n := skid_count(slice[s]);
  if !slice[s].full & n > 0 then n := n - 1; end;
  if live(top.issue) & (slice[s].full | skid_count(slice[s]) > 0) then n := n + 1; end;
  return n;
end;

-- a slice sends its oldest write report and its oldest store part when it likes,
-- raises full when it likes and must before it overflows, and replays only with
-- work in hand
function slice_choice(s: Slice; report: boolean; part: boolean; full: boolean; replay: boolean): boolean;
var after: 0..PIPE+1;
begin
  if !slices_run() then
    return !report & !part & !full & !replay;
  end;
  if report & !writer_first(slice[s]) then return false; end;
  if part & !store_held(slice[s]) then return false; end;
  after := used_after(s, report, part);
  if after >= PIPE & !full then return false; end;
  if after = 0 & full then return false; end;
  if replay & after = 0 & skid_after(s) = 0 & !report then return false; end;
  return true;
end;

procedure remove(var x: SliceState; j: 0..PIPE-1);
begin
  for k: 0..PIPE-2 do
    if k >= j then
      undefine x.pipe[k];
      if k + 1 < x.used then
        x.pipe[k] := x.pipe[k+1];
      end;
    end;
  end;
  undefine x.pipe[PIPE-1];
  x.used := x.used - 1;
end;

procedure append(var x: SliceState; op: Op);
begin
  assert x.used < PIPE "slice pipeline overflow";
  x.pipe[x.used] := op;
  x.used := x.used + 1;
end;

procedure clear_slice(var x: SliceState);
begin
  undefine x;
  x.used := 0;
  x.full := false;
  x.replay := false;
end;

procedure clear_top(var t: TopState);
begin
  undefine t;
  t.count := 0;
  t.stores_taken := 0;
  t.reserved := 0;
  for e: 0..1 do
    for s: Slice do
      t.present[e][s] := false;
    end;
  end;
  t.st_valid := false;
  t.loads := 0;
  t.ld_ready := false;
  t.cpl_valid := false;
  t.stalled := 0;
end;

procedure make_stale(var op: Op);
begin
  if live(op) then
    undefine op;
    op.stale := true;
  end;
end;

-- names move down by one when the head completes
procedure rename(var op: Op);
begin
  if live(op) then
    if !op.stale then
      assert op.id > 0 "op still in flight after its completion";
      op.id := op.id - 1;
    end;
  end;
end;

-- one slice for one clock
procedure step_slice(s: Slice; report: boolean; part: boolean; full: boolean; replay: boolean; var x: SliceState);
var
  cur: SliceState;
  found: boolean;
  direct: boolean;
begin
  cur := slice[s];
  x := slice[s];

  if !slices_run() then
    clear_slice(x);
    return;
  end;

  -- write report and store part
  undefine x.report;
  undefine x.part;
  if report then
    x.report := cur.pipe[0];
    remove(x, 0);
  end;
  if part then
    found := false;
    for j: 0..PIPE-1 do
      if !found & j < x.used then
        if x.pipe[j].store then
          found := true;
          x.part := x.pipe[j];
          remove(x, j);
        end;
      end;
    end;
  end;

  -- intake, skid buffer first
  direct := !cur.full & skid_count(cur) = 0;
  if !cur.full & skid_count(cur) > 0 then
    append(x, cur.skid[0]);
    undefine x.skid[0];
    if live(cur.skid[1]) then
      x.skid[0] := cur.skid[1];
    end;
    undefine x.skid[1];
  end;
  if live(top.issue) then
    assert !top.issue.stale "stale op broadcast";
    if direct then
      append(x, top.issue);
    elsif !live(x.skid[0]) then
      x.skid[0] := top.issue;
    else
      assert !live(x.skid[1]) "op broadcast to a full slice with no skid room";
      x.skid[1] := top.issue;
    end;
  end;

  x.full := full;
  x.replay := replay;
end;

-- start of a cycle: front end, load/store unit and reset input
ruleset choice: Choice; st_ready: boolean; ld_valid: boolean; reset: boolean do
rule "front end"
  world.phase = 0
  & (choice = 0 | gate_open(choice))
  & (!st_ready | top.st_valid)
  & (!ld_valid | top.ld_ready)
  & (!reset | world.reset = 0)
==>
begin
  world.phase := 1;
  world.choice := choice;
  world.st_ready := st_ready;
  world.ld_valid := ld_valid;
  world.assert_reset := reset;
end;
end;

-- every register takes its next value
procedure clock();
var
  nt: TopState;
  ns: array [Slice] of SliceState;
  nw: World;
  id: Position;
  found: boolean;
  held: 0..2;
  taken: boolean;
  retired: boolean;
  done: boolean;
  moved: boolean;
  busy: boolean;
  incoming: array [Slice] of boolean;
  c: Choice;
  p: Count;
  op: Op;
begin
  nt := top;
  nw := world;
  c := world.choice;
  moved := false;
  busy := false;
  for s: Slice do
    if slice[s].used > 0 | skid_count(slice[s]) > 0 then busy := true; end;
  end;

  -- store port
  taken := top.st_valid & world.st_ready;
  if taken then
    moved := true;
    p := untaken_store(0);
    assert p < TABLE "store beat with no store outstanding";
    for s: Slice do
      assert top.present[0][s] "store beat with a part missing";
      assert top.parts[0][s] = p "store beat mixes parts of two stores";
    end;
    nt.table[p].taken := true;
  end;

  if top_runs() then

    -- write reports go to the oldest entry owed by the slice
    for s: Slice do
      if live(slice[s].report) then
        moved := true;
        assert !slice[s].report.stale "stale write report accepted after reset";
        id := slice[s].report.id;
        found := false;
        for i: Position do
          if !found & i < top.count then
            if nt.table[i].awaiting[s] then
              found := true;
              assert i = id "write report credited to another op";
              nt.table[i].awaiting[s] := false;
            end;
          end;
        end;
        assert found "write report with no register-writing op outstanding";
      end;
    end;

    -- store parts, and entry 1 moves up when entry 0 is taken
    for s: Slice do
      incoming[s] := live(slice[s].part);
      if incoming[s] then
        moved := true;
        assert !slice[s].part.stale "stale store part accepted after reset";
        held := 0;
        if top.present[0][s] then held := held + 1; end;
        if top.present[1][s] then held := held + 1; end;
        assert held < top.reserved "store part with no store outstanding";
        assert untaken_store(held) = slice[s].part.id "store part of another store";
      end;
      if taken then
        nt.present[0][s] := top.present[1][s] | incoming[s];
        nt.present[1][s] := top.present[1][s] & incoming[s];
        undefine nt.parts[0][s];
        undefine nt.parts[1][s];
        if top.present[1][s] then
          nt.parts[0][s] := top.parts[1][s];
        elsif incoming[s] then
          nt.parts[0][s] := slice[s].part.id;
        end;
        if top.present[1][s] & incoming[s] then
          nt.parts[1][s] := slice[s].part.id;
        end;
      elsif incoming[s] then
        if !top.present[0][s] then
          nt.present[0][s] := true;
          nt.parts[0][s] := slice[s].part.id;
        else
          nt.present[1][s] := true;
          nt.parts[1][s] := slice[s].part.id;
        end;
      end;
    end;

    -- completion from the head
    retired := false;
    if top.count > 0 then
      if nt.table[0].store then
        done := top.stores_taken > 0 | taken;
      else
        done := forall s: Slice do !nt.table[0].awaiting[s] end;
      end;
      if done then
        retired := true;
        moved := true;
        if nt.table[0].store then
          assert nt.table[0].taken "store completed before its data was taken";
        else
          for s: Slice do
            assert !holds(slice[s], 0) "op completed before every slice reported it";
          end;
        end;
        for i: Position do
          if i < TABLE - 1 then
            nt.table[i] := nt.table[i+1];
          end;
        end;
        undefine nt.table[TABLE-1];
        nt.count := top.count - 1;
      end;
    end;
    nt.stores_taken := top.stores_taken;
    if taken then nt.stores_taken := nt.stores_taken + 1; end;
    if retired & top.table[0].store then nt.stores_taken := nt.stores_taken - 1; end;
    nt.reserved := top.reserved;
    if taken then nt.reserved := nt.reserved - 1; end;

    -- load buffer
    if top.ld_ready & world.ld_valid then
      nt.stale_load[nt.loads] := world.assert_reset;
      nt.loads := nt.loads + 1;
    end;

    -- issue
    undefine nt.issue;
    if c != 0 then
      assert !exists s: Slice do slice[s].full end "broadcast in the cycle after a full flag";
      moved := true;
      op.id := nt.count;
      op.store := is_store(c);
      op.stale := false;
      undefine nt.table[nt.count];
      nt.table[nt.count].store := op.store;
      for s: Slice do
        nt.table[nt.count].awaiting[s] := !op.store;
      end;
      if op.store then
        nt.table[nt.count].taken := false;
        nt.reserved := nt.reserved + 1;
      else
        nt.table[nt.count].dst := register_of(c);
      end;
      nt.count := nt.count + 1;
      if is_load(c) then
        assert !nt.stale_load[0] "load issued with a transfer taken before reset";
        undefine nt.stale_load[0];
        if nt.loads = 2 then
          nt.stale_load[0] := nt.stale_load[1];
        end;
        undefine nt.stale_load[1];
        nt.loads := nt.loads - 1;
      end;
      nt.issue := op;
    end;

    -- port registers
    nt.st_valid := forall s: Slice do nt.present[0][s] end;
    nt.ld_ready := nt.loads < 2;
    nt.cpl_valid := retired;

    -- watchdog, for cycles in which the unit waits on nothing outside the top
    if top.count > 0 & !moved & !busy & !top.st_valid & world.reset = 0 then
      assert top.stalled < STALL_LIMIT "no progress with ops in flight";
      nt.stalled := top.stalled + 1;
    else
      nt.stalled := 0;
    end;
  end;

  -- slices
  for s: Slice do
    step_slice(s, world.report[s], world.part[s], world.full[s], world.replay[s], ns[s]);
  end;

  -- names move down behind a completion
  if top_runs() & retired then
    for s: Slice do
      for j: 0..SKID-1 do
        rename(ns[s].skid[j]);
      end;
      for j: 0..PIPE-1 do
        if j < ns[s].used then rename(ns[s].pipe[j]); end;
      end;
      rename(ns[s].report);
      rename(ns[s].part);
      for e: 0..1 do
        if nt.present[e][s] then
          assert nt.parts[e][s] > 0 "store part held after its completion";
          nt.parts[e][s] := nt.parts[e][s] - 1;
        end;
      end;
    end;
  end;

  -- reset: ports close, the top's logic a cycle later, the slices a cycle after that
  if world.reset = 0 & world.assert_reset | top_resets() then
    nt.st_valid := false;
    nt.ld_ready := false;
    nt.cpl_valid := false;
    for e: 0..1 do
      if e < nt.loads then nt.stale_load[e] := true; end;
    end;
  end;
  if top_resets() then
    clear_top(nt);
    for s: Slice do
      for j: 0..SKID-1 do
        make_stale(ns[s].skid[j]);
      end;
      for j: 0..PIPE-1 do
        make_stale(ns[s].pipe[j]);
      end;
      make_stale(ns[s].report);
      make_stale(ns[s].part);
    end;
  end;
  if world.reset = 0 then
    if world.assert_reset then nw.reset := 1; end;
  elsif world.reset = RESET_CYCLES + 1 then
    nw.reset := 0;
  else
    nw.reset := world.reset + 1;
  end;

  nw.phase := 0;
  undefine nw.choice;
  undefine nw.st_ready;
  undefine nw.ld_valid;
  undefine nw.assert_reset;
  undefine nw.report;
  undefine nw.part;
  undefine nw.full;
  undefine nw.replay;
  top := nt;
  slice := ns;
  world := nw;
end;

-- then each slice chooses, and the last choice ends the cycle
ruleset s: Slice; report: boolean; part: boolean; full: boolean; replay: boolean do
rule "slice"
  world.phase = s + 1
  & slice_choice(s, report, part, full, replay)
==>
begin
  world.report[s] := report;
  world.part[s] := part;
  world.full[s] := full;
  world.replay[s] := replay;
  if s = SLICES - 1 then
    clock();
  else
    world.phase := s + 2;
  end;
end;
end;

startstate "reset"
begin
  clear_top(top);
  top.ld_ready := true;
  for s: Slice do
    clear_slice(slice[s]);
  end;
  undefine world;
  world.reset := 0;
  world.phase := 0;
end;

-- properties

invariant "nothing blocks an empty unit"
  world.reset != 0 | top.count > 0
  | (top.reserved = 0 & top.stores_taken = 0
     & forall s: Slice do slice[s].used = 0 & skid_count(slice[s]) = 0 & !slice[s].full end);

invariant "store parts fill the oldest entry first"
  forall s: Slice do !top.present[1][s] | top.present[0][s] end;

cover "both store entries hold parts" exists s: Slice do top.present[1][s] end;
cover "store data taken" world.phase > 0 & world.st_ready;
cover "completion table full" top.count = TABLE;
cover "op waits in the skid buffer" exists s: Slice do live(slice[s].skid[0]) end;
cover "reset with ops in flight" world.reset = 1 & top.count > 0;
cover "stale report dropped by the top" world.reset = 2 & exists s: Slice do live(slice[s].report) end;
