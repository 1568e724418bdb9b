const
  LINES: 2;
  WINDOW: 2;
  SLOTS: 1;
  IDS: 1;
  FIFO_DEPTH: 5;
  CHANNEL_DEPTH: 5;
  NEW_PER_CYCLE: 3;
  IN_FLIGHT: 16;
  COPIER_LANE: 1;
  RING_WRITES: 1;

type
  port_t: 0..1;
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  stage_t: 3..5;
  lane_t: 1..COPIER_LANE;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  channel_t: 0..1;
  ahead_t: 0..IN_FLIGHT;

  kind_t: enum { READ, WRITE, COPY_READ, COPY_WRITE };
  mapping_t: enum { OLD, NEW };
  copier_t: enum { IDLE, DRAINING, ACTIVE };
  line_state_t: enum { WAITING, READ_QUEUED, READ_OUT, COLLECTED, WRITE_QUEUED, WRITE_OUT, COMPLETE };
  dw_state_t: enum { FREE, QUEUED, OUT };

  request_t: record
    valid: boolean;
    line: line_t;
    write: boolean;
  end;

  -- stage 2 holds the captured entry until the owner check and color select
  captured_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    tracked: boolean;
    by_copier: boolean;
    decision: mapping_t;
    owner: boolean;
    switched: boolean;
    before_start: boolean;
    ahead: ahead_t;
  end;

  command_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    tracked: boolean;
    mapping: mapping_t;
    before_start: boolean;
    ahead: ahead_t;
  end;

var
  stage1: array [port_t] of request_t;
  stage2: array [port_t] of captured_t;
  stage: array [port_t] of array [stage_t] of command_t;
  lane: array [lane_t] of command_t;
  fifo: array [fifo_index_t] of command_t;
  fifo_count: fifo_count_t;
  channel_count: array [channel_t] of 0..CHANNEL_DEPTH;

  -- region entry, one value for both copies
  table_owner: boolean;
  table_switched: boolean;
  bubble: boolean;
  ring_pending: boolean;
  ring_writes: 0..RING_WRITES;

  -- tracker and copier
  copier: copier_t;
  start_pending: boolean;
  started: boolean;
  issue: pointer_t;
  done: pointer_t;
  line_state: array [line_t] of line_state_t;
  dw_state: dw_state_t;
  dw_line: line_t;
  port1_lost: boolean;
  copier_first: boolean;

  -- bounded waits
  pair_wait: array [port_t] of 0..2;
  copier_lost: 0..2;

-- functions
-- two commands meet when they reach one location and one of them writes
function conflicts(l: line_t; m: mapping_t; a: kind_t; ol: line_t; om: mapping_t; b: kind_t): boolean;
begin
  return l = ol & m = om & (a = WRITE | a = COPY_WRITE | b = WRITE | b = COPY_WRITE);
end;

function channel_of(l: line_t; m: mapping_t): channel_t;
begin
  if m = OLD then return l; end;
  return LINES - 1 - l;
end;

function copier_on(): boolean;
begin
  return copier = DRAINING | copier = ACTIVE;
end;

function slots_used(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if line_state[l] = READ_QUEUED | line_state[l] = READ_OUT
       | line_state[l] = COLLECTED | line_state[l] = WRITE_QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

function ids_used(): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if line_state[l] = WRITE_QUEUED | line_state[l] = WRITE_OUT then n := n + 1; end;
  end;
  return n;
end;

function entry_matches(l: line_t): boolean;
begin
  return (dw_state != FREE & dw_line = l)
       | (line_state[l] != WAITING & line_state[l] != COMPLETE & line_state[l] != WRITE_OUT);
end;

function pointer_hold(l: line_t): boolean;
begin
  return copier_on() & l >= done & l < issue;
end;

function copier_hold(l: line_t): boolean;
begin
  return copier_first & l = issue;
end;

function needs_entry(r: request_t): boolean;
begin
  return r.write & copier_on() & r.line >= issue;
end;

-- room check; stages 2 and 3 have no destination yet
function room(): boolean;
var unknown: 0..IN_FLIGHT;
var known: array [channel_t] of 0..IN_FLIGHT;
var all: 0..IN_FLIGHT;
begin
  unknown := 0;
  all := 0;
  for c: channel_t do known[c] := 0; end;
  for p: port_t do
    if stage2[p].valid then unknown := unknown + 1; end;
    if stage[p][3].valid then unknown := unknown + 1; end;
    for s: stage_t do
      if s > 3 & stage[p][s].valid then
        known[channel_of(stage[p][s].line, stage[p][s].mapping)] :=
          known[channel_of(stage[p][s].line, stage[p][s].mapping)] + 1;
      end;
    end;
  end;
  for k: lane_t do
    if lane[k].valid then
      known[channel_of(lane[k].line, lane[k].mapping)] := known[channel_of(lane[k].line, lane[k].mapping)] + 1;
    end;
  end;
  for i: fifo_index_t do
    if i < fifo_count then
      known[channel_of(fifo[i].line, fifo[i].mapping)] := known[channel_of(fifo[i].line, fifo[i].mapping)] + 1;
    end;
  end;
  for c: channel_t do all := all + known[c]; end;
  all := all - fifo_count + unknown;
  if FIFO_DEPTH - fifo_count < all + NEW_PER_CYCLE then return false; end;
  for c: channel_t do
    if CHANNEL_DEPTH - channel_count[c] < unknown + known[c] + NEW_PER_CYCLE then return false; end;
  end;
  return true;
end;

function count_ahead(l: line_t; m: mapping_t; k: kind_t): ahead_t;
var n: ahead_t;
begin
  n := 0;
  for p: port_t do
    if stage2[p].valid & conflicts(stage2[p].line, stage2[p].decision, stage2[p].kind, l, m, k) then
      n := n + 1;
    end;
    for s: stage_t do
      if stage[p][s].valid & conflicts(stage[p][s].line, stage[p][s].mapping, stage[p][s].kind, l, m, k) then
        n := n + 1;
      end;
    end;
  end;
  for j: lane_t do
    if lane[j].valid & conflicts(lane[j].line, lane[j].mapping, lane[j].kind, l, m, k) then n := n + 1; end;
  end;
  for i: fifo_index_t do
    if i < fifo_count & conflicts(fifo[i].line, fifo[i].mapping, fifo[i].kind, l, m, k) then n := n + 1; end;
  end;
  return n;
end;

procedure pass(var a: ahead_t; l: line_t; m: mapping_t; k: kind_t; w: command_t);
begin
  if conflicts(l, m, k, w.line, w.mapping, w.kind) & a > 0 then a := a - 1; end;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_captured(var c: captured_t);
begin
  undefine c;
  c.valid := false;
end;

procedure push(c: command_t);
begin
  assert fifo_count < FIFO_DEPTH "write FIFO overflow";
  fifo[fifo_count] := c;
  fifo_count := fifo_count + 1;
end;

procedure advance_done();
begin
  while done < LINES & line_state[done] = COMPLETE do
    done := done + 1;
  end;
end;

function pipeline_empty(): boolean;
begin
  return fifo_count = 0
       & (forall p: port_t do !stage1[p].valid & !stage2[p].valid
            & forall s: stage_t do !stage[p][s].valid end end)
       & (forall k: lane_t do !lane[k].valid end);
end;

function drained(): boolean;
begin
  return (forall p: port_t do
            (stage2[p].valid -> !stage2[p].before_start)
            & forall s: stage_t do stage[p][s].valid -> !stage[p][s].before_start end end)
       & (forall i: fifo_index_t do i < fifo_count -> !fifo[i].before_start end)
       & (forall k: lane_t do lane[k].valid -> !lane[k].before_start end);
end;

startstate "reset"
begin
  for p: port_t do
    undefine stage1[p];
    stage1[p].valid := false;
    clear_captured(stage2[p]);
    for s: stage_t do clear_command(stage[p][s]); end;
    pair_wait[p] := 0;
  end;
  for k: lane_t do clear_command(lane[k]); end;
  for i: fifo_index_t do undefine fifo[i]; end;
  fifo_count := 0;
  for c: channel_t do channel_count[c] := 0; end;
  table_owner := true;
  table_switched := false;
  bubble := false;
  ring_pending := false;
  ring_writes := 0;
  copier := IDLE;
  start_pending := false;
  started := false;
  issue := 0;
  done := 0;
  for l: line_t do line_state[l] := WAITING; end;
  dw_state := FREE;
  undefine dw_line;
  port1_lost := false;
  copier_first := false;
  copier_lost := 0;
end;

-- memory side and software, between edges
ruleset c: channel_t do
  rule "arbiter reads a command"
    channel_count[c] > 0
  ==>
  begin
    channel_count[c] := channel_count[c] - 1;
  end;
end;

ruleset l: line_t do
  rule "copy read returns"
    line_state[l] = READ_OUT
  ==>
  begin
    line_state[l] := COLLECTED;
  end;

  rule "copy write completes"
    line_state[l] = WRITE_OUT
  ==>
  begin
    line_state[l] := COMPLETE;
    advance_done();
  end;
end;

rule "demand write completes"
  dw_state = OUT
==>
begin
  dw_state := FREE;
  undefine dw_line;
end;

rule "software starts the migration"
  copier = IDLE & !started & !start_pending
==>
begin
  start_pending := true;
end;

rule "ring writes the region entry"
  ring_writes < RING_WRITES & !ring_pending
==>
begin
  ring_pending := true;
  ring_writes := ring_writes + 1;
end;

-- one clock edge; each port may present a new request (line and write) or none
ruleset arrive0: 0..2*LINES; arrive1: 0..2*LINES do
rule "clock edge"
  (arrive0 = 0 | !stage1[0].valid) & (arrive1 = 0 | !stage1[1].valid)
==>
var admit: array [port_t] of boolean;
var pair_held: array [port_t] of boolean;
var want: array [port_t] of boolean;
var copy_write: boolean;
var allocate: boolean;
var copy_line: line_t;
var room_ok: boolean;
var same_line: boolean;
var w: command_t;
var c: command_t;
var n: captured_t;
var write_table: boolean;
var end_migration: boolean;
begin
  -- stage 1 compare and admission
  room_ok := room();
  for p: port_t do
    want[p] := stage1[p].valid & !bubble & room_ok
             & !entry_matches(stage1[p].line) & !pointer_hold(stage1[p].line)
             & !copier_hold(stage1[p].line)
             & !(needs_entry(stage1[p]) & dw_state != FREE);
    pair_held[p] := false;
  end;
  same_line := stage1[0].valid & stage1[1].valid & stage1[0].line = stage1[1].line
             & (stage1[0].write | stage1[1].write);
  if same_line then
    if port1_lost then pair_held[0] := true; else pair_held[1] := true; end;
  end;
  for p: port_t do admit[p] := want[p] & !pair_held[p]; end;
  if admit[0] & admit[1] & needs_entry(stage1[0]) & needs_entry(stage1[1]) then
    admit[1] := false;
  end;

  -- copier: one command a cycle, the copy write before a new line
  copy_write := false;
  allocate := false;
  undefine copy_line;
  if copier != ACTIVE then copier_first := false; end;
  if copier = ACTIVE & room_ok & !bubble then
    for l: line_t do
      if line_state[l] = COLLECTED & ids_used() < IDS then
        copy_write := true;
        copy_line := l;
      end;
    end;
    if !copy_write & issue < LINES & issue - done < WINDOW & slots_used() < SLOTS
       & !(dw_state != FREE & dw_line = issue) then
      -- a request on the line, admitted or held, goes first once; the flag then holds the
      -- line at stage 1 from the next cycle until the allocation
      if !copier_first & exists p: port_t do stage1[p].valid & stage1[p].line = issue end then
        copier_first := true;
        copier_lost := copier_lost + 1;
      else
        allocate := true;
        copy_line := issue;
        copier_first := false;
        copier_lost := 0;
      end;
    end;
  end;

  -- queue macro write, one a cycle
  if fifo_count > 0 then
    w := fifo[0];
    assert w.ahead = 0 "commands to one line reach the queue out of stage 1 order";
    assert channel_count[channel_of(w.line, w.mapping)] < CHANNEL_DEPTH "channel queue overflow";
    channel_count[channel_of(w.line, w.mapping)] := channel_count[channel_of(w.line, w.mapping)] + 1;
    switch w.kind
    case COPY_READ: line_state[w.line] := READ_OUT;
    case COPY_WRITE: line_state[w.line] := WRITE_OUT;
    case WRITE: if w.tracked then dw_state := OUT; end;
    else
    end;
    for i: fifo_index_t do
      if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
    for p: port_t do
      if stage2[p].valid then
        pass(stage2[p].ahead, stage2[p].line, stage2[p].decision, stage2[p].kind, w);
      end;
      for s: stage_t do
        if stage[p][s].valid then
          pass(stage[p][s].ahead, stage[p][s].line, stage[p][s].mapping, stage[p][s].kind, w);
        end;
      end;
    end;
    for k: lane_t do
      if lane[k].valid then pass(lane[k].ahead, lane[k].line, lane[k].mapping, lane[k].kind, w); end;
    end;
    for i: fifo_index_t do
      if i < fifo_count then pass(fifo[i].ahead, fifo[i].line, fifo[i].mapping, fifo[i].kind, w); end;
    end;
  end;

  -- stage 5 and the copier lane into the write FIFO: port 0, port 1, copier
  for p: port_t do
    if stage[p][5].valid then push(stage[p][5]); end;
  end;
  if lane[COPIER_LANE].valid then push(lane[COPIER_LANE]); end;

  -- shift stages 2 to 5; stage 2 does the owner check and color select
  for p: port_t do
    stage[p][5] := stage[p][4];
    stage[p][4] := stage[p][3];
    if stage2[p].valid then
      n := stage2[p];
      assert n.owner = table_owner & n.switched = table_switched
        "request leaves stage 2 with an entry older than the table";
      c.valid := true;
      c.line := n.line;
      c.kind := n.kind;
      c.tracked := n.tracked;
      c.before_start := n.before_start;
      c.ahead := n.ahead;
      if n.by_copier then
        c.mapping := n.decision;
      elsif n.switched then
        c.mapping := NEW;
      else
        c.mapping := OLD;
      end;
      assert !(c.mapping = OLD & started & !n.before_start & (copier = IDLE | n.line < issue))
        "request mapped to the old location after its line was copied";
      stage[p][3] := c;
    else
      clear_command(stage[p][3]);
    end;
    clear_captured(stage2[p]);
  end;
  for k: lane_t do
    if k > 1 then lane[COPIER_LANE + 2 - k] := lane[COPIER_LANE + 1 - k]; end;
  end;
  clear_command(lane[1]);

  -- stage 1 into stage 2
  for p: port_t do
    if admit[p] then
      n.valid := true;
      n.line := stage1[p].line;
      if stage1[p].write then n.kind := WRITE; else n.kind := READ; end;
      n.tracked := needs_entry(stage1[p]);
      n.by_copier := copier_on();
      if copier_on() & stage1[p].line < done then
        n.decision := NEW;
      elsif !copier_on() & table_switched then
        n.decision := NEW;
      else
        n.decision := OLD;
      end;
      n.owner := table_owner;
      n.switched := table_switched;
      n.before_start := false;
      n.ahead := count_ahead(n.line, n.decision, n.kind);
      if n.tracked then
        dw_state := QUEUED;
        dw_line := n.line;
      end;
      stage2[p] := n;
      undefine stage1[p];
      stage1[p].valid := false;
    end;
  end;

  -- copier command into its lane; the copier maps from registers and may reach the FIFO
  -- several cycles ahead of a port request admitted in the same cycle
  if copy_write | allocate then
    c.valid := true;
    c.line := copy_line;
    c.tracked := copy_write;
    c.before_start := false;
    if copy_write then
      c.kind := COPY_WRITE;
      c.mapping := NEW;
      line_state[copy_line] := WRITE_QUEUED;
    else
      c.kind := COPY_READ;
      c.mapping := OLD;
      line_state[copy_line] := READ_QUEUED;
      issue := issue + 1;
    end;
    c.ahead := count_ahead(c.line, c.mapping, c.kind);
    lane[1] := c;
  end;

  -- priority flag and bounded waits
  -- port 1 has lost only when port 0 went on, else a run of entry holds would starve port 0
  if admit[1] then
    port1_lost := false;
  elsif pair_held[1] & admit[0] then
    port1_lost := true;
  end;
  for p: port_t do
    if pair_held[p] & want[p] & admit[1 - p] then
      pair_wait[p] := pair_wait[p] + 1;
    elsif admit[p] | !stage1[p].valid then
      pair_wait[p] := 0;
    end;
  end;

  -- region table write: copier end first, then a ring write
  end_migration := copier = ACTIVE & done = LINES;
  write_table := end_migration | ring_pending;
  if end_migration then
    table_switched := true;
    copier := IDLE;
  elsif ring_pending then
    table_owner := !table_owner;
    ring_pending := false;
  end;
  if write_table then
    for p: port_t do
      if stage2[p].valid then
        stage2[p].owner := table_owner;
        stage2[p].switched := table_switched;
      end;
    end;
  end;

  -- migration start: registers loaded, earlier requests marked for the drain
  if start_pending & !write_table then
    start_pending := false;
    started := true;
    copier := DRAINING;
    issue := 0;
    done := 0;
    for p: port_t do
      if stage2[p].valid then stage2[p].before_start := true; end;
      for s: stage_t do
        if stage[p][s].valid then stage[p][s].before_start := true; end;
      end;
    end;
    for i: fifo_index_t do
      if i < fifo_count then fifo[i].before_start := true; end;
    end;
    write_table := true;
  elsif copier = DRAINING & drained() then
    copier := ACTIVE;
  end;

  -- the table port was taken, so the next stage 1 read is lost
  bubble := write_table;

  -- new requests into stage 1
  if arrive0 > 0 then
    stage1[0].valid := true;
    stage1[0].line := (arrive0 - 1) / 2;
    stage1[0].write := (arrive0 - 1) % 2 = 1;
  end;
  if arrive1 > 0 then
    stage1[1].valid := true;
    stage1[1].line := (arrive1 - 1) / 2;
    stage1[1].write := (arrive1 - 1) % 2 = 1;
  end;
end;
end;

-- properties
invariant "port 1 loses at most one collision in a row"
  pair_wait[1] <= 1;

invariant "port 0 loses at most one collision in a row"
  pair_wait[0] <= 1;

invariant "copier loses at most one cycle to requests on its line"
  copier_lost <= 1;

invariant "pointers ordered"
  copier_on() -> done <= issue & issue - done <= WINDOW;

invariant "copy entries within the slots"
  slots_used() <= SLOTS & ids_used() <= IDS;

cover "same-line pair on both ports"
  stage1[0].valid & stage1[1].valid & stage1[0].line = stage1[1].line & stage1[0].write;

cover "three commands into the FIFO in one cycle"
  stage[0][5].valid & stage[1][5].valid & lane[COPIER_LANE].valid;

cover "region entry replaced in stage 2"
  bubble & exists p: port_t do stage2[p].valid end;

cover "request held by the pointers"
  exists p: port_t do stage1[p].valid & pointer_hold(stage1[p].line) end;

cover "request held by the copier flag"
  exists p: port_t do stage1[p].valid & copier_hold(stage1[p].line) end;

cover "migration ended with traffic in flight"
  table_switched & copier = IDLE & !pipeline_empty();

liveness "port 0 admits"
  !stage1[0].valid;

liveness "port 1 admits"
  !stage1[1].valid;

liveness "migration ends"
  copier = IDLE;
