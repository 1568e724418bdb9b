const
  LINES: 2;
  SLOTS: 1;
  IDS: 2;
  DW_ENTRIES: 1;
  WINDOW: 2;
  CHANNELS: 2;
  QUEUE_DEPTH: 1;
  CONTROLLER_DEPTH: 2;
  VERSIONS: 2;
  RESETS: 1;
  OLD_FRAME: 0;
  NEW_FRAME: 1;

type
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  entry_t: 0..DW_ENTRIES-1;
  channel_t: 0..CHANNELS-1;
  location_t: 0..2*LINES-1;
  version_t: 0..VERSIONS;
  value_t: 0..LINES*(VERSIONS+1);
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  buffer_index_t: 0..CONTROLLER_DEPTH-1;
  buffer_count_t: 0..CONTROLLER_DEPTH;

  kind_t: enum { DEMAND_READ, DEMAND_WRITE, COPY_READ, COPY_WRITE };
  copier_t: enum { IDLE, ACTIVE };
  slot_state_t: enum { FREE, READING, COLLECTED };
  data_state_t: enum { NONE, ON_BUS, ARRIVED };

  command_t: record
    kind: kind_t;
    line: line_t;
    location: location_t;
    fault: boolean;
    tracked: boolean;
    identifier: 0..IDS+DW_ENTRIES-1;
    value: value_t;
    slot: slot_t;
  end;

  queue_t: record
    count: queue_count_t;
    item: array [queue_index_t] of command_t;
  end;

  buffer_t: record
    count: buffer_count_t;
    item: array [buffer_index_t] of command_t;
  end;

var
  -- memory, per physical location
  memory: array [location_t] of value_t;

  -- region entry and copier registers
  switched: boolean;
  copier: copier_t;
  started: boolean;
  issue: pointer_t;
  done: pointer_t;
  marked: array [line_t] of boolean;

  -- tracker
  dw_valid: array [entry_t] of boolean;
  dw_line: array [entry_t] of line_t;
  slot_state: array [slot_t] of slot_state_t;
  slot_line: array [slot_t] of line_t;
  slot_value: array [slot_t] of value_t;
  id_busy: array [id_t] of boolean;
  id_line: array [id_t] of line_t;

  -- channel queues and credits
  queue: array [channel_t] of queue_t;
  credit: array [channel_t] of 0..CONTROLLER_DEPTH;

  -- memory side
  controller: array [channel_t] of buffer_t;
  credit_pulses: array [channel_t] of 0..CONTROLLER_DEPTH;
  read_return: array [slot_t] of record valid: boolean; value: value_t; end;
  write_data: array [id_t] of record state: data_state_t; value: value_t; end;
  dw_completion: array [entry_t] of boolean;
  copy_completion: array [id_t] of boolean;

  -- reference values
  admitted: array [line_t] of version_t;
  performed: array [line_t] of version_t;
  next_version: array [line_t] of version_t;
  resets: 0..RESETS;

-- mapping
function value_of(l: line_t; v: version_t): value_t;
begin
  return 1 + l * (VERSIONS + 1) + v;
end;

function old_location(l: line_t): location_t;
begin
  return OLD_FRAME * LINES + l;
end;

-- the new color's pivots share the old color's columns, so the lines trade places
function new_location(l: line_t): location_t;
begin
  return NEW_FRAME * LINES + (LINES - 1 - l);
end;

function channel_of(loc: location_t): channel_t;
begin
  return (loc % LINES) % CHANNELS;
end;

function entry_matches(l: line_t): boolean;
begin
  return (exists e: entry_t do dw_valid[e] & dw_line[e] = l end)
       | (exists s: slot_t do slot_state[s] != FREE & slot_line[s] = l end);
end;

function dw_free(): boolean;
begin
  return exists e: entry_t do !dw_valid[e] end;
end;

-- stage 1 decision
function held_by_pointers(l: line_t): boolean;
begin
  return copier = ACTIVE & l >= done & l < issue;
end;

function tracked_write(l: line_t; write: boolean): boolean;
begin
  return write & copier = ACTIVE & l >= issue;
end;

function demand_location(l: line_t): location_t;
begin
  if copier = ACTIVE then
    if l < done then return new_location(l); end;
    return old_location(l);
  end;
  if switched then return new_location(l); end;
  return old_location(l);
end;

function admissible(l: line_t; write: boolean; own: boolean): boolean;
begin
  if entry_matches(l) | held_by_pointers(l) then return false; end;
  if tracked_write(l, write) & !dw_free() then return false; end;
  if write & own & next_version[l] = VERSIONS then return false; end;
  return queue[channel_of(demand_location(l))].count < QUEUE_DEPTH;
end;

function quiet(): boolean;
begin
  return forall c: channel_t do queue[c].count = 0 & controller[c].count = 0 end
       & forall i: id_t do !id_busy[i] & write_data[i].state = NONE & !copy_completion[i] end
       & forall e: entry_t do !dw_valid[e] & !dw_completion[e] end
       & forall s: slot_t do slot_state[s] = FREE & !read_return[s].valid end;
end;

procedure push(c: command_t);
var ch: channel_t;
begin
  ch := channel_of(c.location);
  assert queue[ch].count < QUEUE_DEPTH "channel queue overflow";
  queue[ch].item[queue[ch].count] := c;
  queue[ch].count := queue[ch].count + 1;
end;

procedure clear_queue(var q: queue_t);
begin
  q.count := 0;
  for i: queue_index_t do undefine q.item[i]; end;
end;

procedure clear_buffer(var b: buffer_t);
begin
  b.count := 0;
  for i: buffer_index_t do undefine b.item[i]; end;
end;

procedure advance_done();
begin
  while done < LINES & marked[done] do
    marked[done] := false;
    done := done + 1;
  end;
end;

-- memory side performs one command
procedure perform(c: command_t);
begin
  switch c.kind
  case DEMAND_READ:
    if !c.fault then
      assert memory[c.location] = c.value "demand read returns stale data";
    end;
  case DEMAND_WRITE:
    if !c.fault then
      assert performed[c.line] < c.value - value_of(c.line, 0) "writes to one line performed out of order";
      memory[c.location] := c.value;
      performed[c.line] := c.value - value_of(c.line, 0);
    end;
    if c.tracked then
      assert !dw_completion[c.identifier - IDS] "second completion for a demand-write entry";
      dw_completion[c.identifier - IDS] := true;
    end;
  case COPY_READ:
    assert !read_return[c.slot].valid "second copy read return for a slot";
    read_return[c.slot].valid := true;
    read_return[c.slot].value := memory[c.location];
  case COPY_WRITE:
    assert write_data[c.identifier].state = ARRIVED "copy write performed without its data";
    memory[c.location] := write_data[c.identifier].value;
    write_data[c.identifier].state := NONE;
    undefine write_data[c.identifier].value;
    assert !copy_completion[c.identifier] "second completion for a copy write identifier";
    copy_completion[c.identifier] := true;
  end;
end;

startstate "both resets"
begin
  for loc: location_t do memory[loc] := 0; end;
  for l: line_t do
    memory[old_location(l)] := value_of(l, 0);
    marked[l] := false;
    admitted[l] := 0;
    performed[l] := 0;
    next_version[l] := 0;
  end;
  switched := false;
  copier := IDLE;
  started := false;
  issue := 0;
  done := 0;
  for e: entry_t do
    dw_valid[e] := false;
    undefine dw_line[e];
    dw_completion[e] := false;
  end;
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_line[s];
    undefine slot_value[s];
    read_return[s].valid := false;
    undefine read_return[s].value;
  end;
  for i: id_t do
    id_busy[i] := false;
    undefine id_line[i];
    write_data[i].state := NONE;
    undefine write_data[i].value;
    copy_completion[i] := false;
  end;
  for ch: channel_t do
    clear_queue(queue[ch]);
    clear_buffer(controller[ch]);
    credit[ch] := 0;
    credit_pulses[ch] := CONTROLLER_DEPTH;
  end;
  resets := 0;
end;

-- demand requests at stage 1
ruleset l: line_t; write: boolean; own: boolean do
  rule "demand request"
    admissible(l, write, own)
  ==>
  var c: command_t;
  var e: entry_t;
  begin
    c.line := l;
    c.location := demand_location(l);
    c.fault := !own;
    c.tracked := false;
    c.identifier := 0;
    c.slot := 0;
    if write then
      c.kind := DEMAND_WRITE;
      if own then
        next_version[l] := next_version[l] + 1;
        admitted[l] := next_version[l];
        c.value := value_of(l, next_version[l]);
      else
        c.value := 0;
      end;
      if tracked_write(l, write) then
        for i: entry_t do
          if !dw_valid[i] then e := i; end;
        end;
        dw_valid[e] := true;
        dw_line[e] := l;
        c.tracked := true;
        c.identifier := IDS + e;
      end;
    else
      c.kind := DEMAND_READ;
      c.value := value_of(l, admitted[l]);
    end;
    push(c);
  end;
end;

-- copier
rule "migration start"
  copier = IDLE & !started
==>
begin
  copier := ACTIVE;
  started := true;
  issue := 0;
  done := 0;
end;

ruleset s: slot_t do
  rule "copy allocate"
    copier = ACTIVE & issue < LINES & issue - done < WINDOW
    & slot_state[s] = FREE & !entry_matches(issue)
    & queue[channel_of(old_location(issue))].count < QUEUE_DEPTH
  ==>
  var c: command_t;
  begin
    slot_state[s] := READING;
    slot_line[s] := issue;
    c.kind := COPY_READ;
    c.line := issue;
    c.location := old_location(issue);
    c.fault := false;
    c.tracked := false;
    c.identifier := 0;
    c.value := 0;
    c.slot := s;
    push(c);
    issue := issue + 1;
  end;
end;

ruleset s: slot_t; i: id_t do
  rule "copy write"
    slot_state[s] = COLLECTED & !id_busy[i]
    & (forall j: id_t do j < i -> id_busy[j] end)
    & queue[channel_of(new_location(slot_line[s]))].count < QUEUE_DEPTH
  ==>
  var c: command_t;
  begin
    c.kind := COPY_WRITE;
    c.line := slot_line[s];
    c.location := new_location(slot_line[s]);
    c.fault := false;
    c.tracked := true;
    c.identifier := i;
    c.value := 0;
    c.slot := s;
    push(c);
    assert write_data[i].state = NONE "copy write data for a busy identifier";
    write_data[i].state := ON_BUS;
    write_data[i].value := slot_value[s];
    id_busy[i] := true;
    id_line[i] := slot_line[s];

    -- entry and slot leave once the beats are sent and the command is queued
    slot_state[s] := FREE;
    undefine slot_line[s];
    undefine slot_value[s];
  end;
end;

rule "migration end"
  copier = ACTIVE & done = LINES
==>
begin
  switched := true;
  copier := IDLE;
  issue := 0;
  done := 0;
end;

-- command buses and credits
ruleset ch: channel_t do
  rule "bus grant"
    queue[ch].count > 0 & credit[ch] > 0
  ==>
  var b: buffer_count_t;
  begin
    b := controller[ch].count;
    assert b < CONTROLLER_DEPTH "command sent to a full controller";
    controller[ch].item[b] := queue[ch].item[0];
    controller[ch].count := b + 1;
    for i: queue_index_t do
      if i + 1 < queue[ch].count then
        queue[ch].item[i] := queue[ch].item[i + 1];
      end;
    end;
    queue[ch].count := queue[ch].count - 1;
    undefine queue[ch].item[queue[ch].count];
    credit[ch] := credit[ch] - 1;
  end;

  rule "credit return"
    credit_pulses[ch] > 0
  ==>
  begin
    credit_pulses[ch] := credit_pulses[ch] - 1;
    assert credit[ch] < CONTROLLER_DEPTH "credit beyond the controller depth";
    credit[ch] := credit[ch] + 1;
  end;
end;

-- controller performs any command with no older one to its address
ruleset ch: channel_t; k: buffer_index_t do
  rule "controller performs"
    k < controller[ch].count
    & (forall j: buffer_index_t do
         j < k -> controller[ch].item[j].location != controller[ch].item[k].location end)
    & (controller[ch].item[k].kind = COPY_WRITE
       -> write_data[controller[ch].item[k].identifier].state = ARRIVED)
  ==>
  var c: command_t;
  begin
    c := controller[ch].item[k];
    for i: buffer_index_t do
      if i >= k & i + 1 < controller[ch].count then
        controller[ch].item[i] := controller[ch].item[i + 1];
      end;
    end;
    controller[ch].count := controller[ch].count - 1;
    undefine controller[ch].item[controller[ch].count];
    credit_pulses[ch] := credit_pulses[ch] + 1;
    perform(c);
  end;
end;

-- returns to the partitioner
ruleset i: id_t do
  rule "copy write data arrives"
    write_data[i].state = ON_BUS
  ==>
  begin
    write_data[i].state := ARRIVED;
  end;

  rule "copy write completion"
    copy_completion[i]
  ==>
  begin
    copy_completion[i] := false;
    assert id_busy[i] "completion for a free copy write identifier";
    assert copier = ACTIVE & id_line[i] >= done & id_line[i] < issue "copy completion outside the window";
    marked[id_line[i]] := true;
    id_busy[i] := false;
    undefine id_line[i];
    advance_done();
  end;
end;

ruleset s: slot_t do
  rule "copy read return"
    read_return[s].valid
  ==>
  begin
    assert slot_state[s] = READING "copy read return for a slot that waits for none";
    slot_state[s] := COLLECTED;
    slot_value[s] := read_return[s].value;
    read_return[s].valid := false;
    undefine read_return[s].value;
  end;
end;

ruleset e: entry_t do
  rule "demand write completion"
    dw_completion[e]
  ==>
  begin
    dw_completion[e] := false;
    assert dw_valid[e] "completion for a free demand-write entry";
    dw_valid[e] := false;
    undefine dw_line[e];
  end;
end;

-- core reset drops everything in flight and keeps the migration registers
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for ch: channel_t do
    clear_queue(queue[ch]);
    clear_buffer(controller[ch]);
    credit[ch] := 0;
    credit_pulses[ch] := CONTROLLER_DEPTH;
  end;
  for e: entry_t do
    dw_valid[e] := false;
    undefine dw_line[e];
    dw_completion[e] := false;
  end;
  for s: slot_t do
    slot_state[s] := FREE;
    undefine slot_line[s];
    undefine slot_value[s];
    read_return[s].valid := false;
    undefine read_return[s].value;
  end;
  for i: id_t do
    id_busy[i] := false;
    undefine id_line[i];
    write_data[i].state := NONE;
    undefine write_data[i].value;
    copy_completion[i] := false;
  end;
  for l: line_t do
    marked[l] := false;
    admitted[l] := performed[l];
  end;
  if copier = ACTIVE then
    issue := done;
  end;
end;

-- properties
invariant "pointers ordered"
  copier = ACTIVE -> (done <= issue & issue - done <= WINDOW);

invariant "lines below the done pointer copied"
  copier = ACTIVE ->
    forall l: line_t do
      (l < done & forall c: channel_t do queue[c].count = 0 & controller[c].count = 0 end)
        -> memory[new_location(l)] = value_of(l, performed[l])
    end;

invariant "region holds every line after the migration"
  (switched & copier = IDLE & quiet()) ->
    forall l: line_t do memory[new_location(l)] = value_of(l, performed[l]) end;

cover "slot reused while an earlier copy write is outstanding"
  exists s: slot_t do exists i: id_t do
    slot_state[s] != FREE & id_busy[i] & id_line[i] != slot_line[s] end end;

cover "faulted tracked write queued"
  exists c: channel_t do exists k: queue_index_t do
    k < queue[c].count & queue[c].item[k].fault & queue[c].item[k].tracked end end;

cover "core reset during the migration"
  copier = ACTIVE & resets = RESETS & done < LINES;

cover "migration ended"
  switched & quiet();

liveness "migration ends"
  copier = IDLE;

liveness "every line can be read"
  forall l: line_t do admissible(l, false, true) end;
