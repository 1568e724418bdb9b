package scoreboard;

  import partitioner_reference::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int FAILURE_LIMIT = 40;

  longint cycle = 0;
  bit core_in_reset = 1;
  int failures = 0;
  int checks_done = 0;
  string test_name;

  // xorshift, so that both simulators draw the same traffic
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string check, string text);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // table mirror
  typedef struct {
    logic [31:0] word;
    longint sent;
    longint done;
  } version_t;

  version_t region_versions [256][$];
  version_t ready_versions [$];
  logic [255:0] hash_rows [64];

  // default content of a line that was never written comes from its first mapping
  typedef struct {
    int split;
    logic [255:0] hash_row;
    logic [7:0] frame;
  } rebase_t;

  bit home_set [256];
  logic [255:0] home_row [256];
  logic [7:0] home_frame [256];
  rebase_t rebases [256][$];
  bit region_unchecked [256];

  function automatic void region_write_begin(int region, logic [31:0] word);
    version_t version;
    version.word = word;
    version.sent = cycle;
    version.done = NEVER;
    region_versions[region].push_back(version);
  endfunction

  function automatic void region_write_end(int region);
    region_entry_t entry;
    int last;
    last = region_versions[region].size() - 1;
    region_versions[region][last].done = cycle;
    entry = region_versions[region][last].word;
    if (!home_set[region]) begin
      home_set[region] = 1;
      home_row[region] = hash_rows[entry.old_color];
      home_frame[region] = entry.frame;
    end
  endfunction

  // after a write of unknown outcome, the value read back is the only version
  function automatic void region_resolve(int region, logic [31:0] word);
    version_t version;
    version.word = word;
    version.sent = cycle;
    version.done = cycle;
    region_versions[region].delete();
    region_versions[region].push_back(version);
  endfunction

  function automatic logic [31:0] region_now(int region);
    int last;
    last = region_versions[region].size() - 1;
    if (last < 0)
      return '0;
    return region_versions[region][last].word;
  endfunction

  function automatic void ready_write_begin(bit value);
    version_t version;
    version.word = {31'd0, value};
    version.sent = cycle;
    version.done = NEVER;
    ready_versions.push_back(version);
  endfunction

  function automatic void ready_write_end();
    ready_versions[ready_versions.size() - 1].done = cycle;
  endfunction

  // data image and logical content
  logic [63:0] image [logic [32:0]];
  logic [63:0] logical [longint];
  longint write_serial = 0;

  function automatic longint line_key(logic [7:0] region, logic [24:0] line);
    return longint'({region, line});
  endfunction

  function automatic logic [63:0] default_token(location_t location);
    return {8'hd0, 23'd0, location};
  endfunction

  function automatic logic [63:0] next_token();
    write_serial++;
    return {8'ha0, 56'(write_serial)};
  endfunction

  function automatic logic [63:0] image_read(location_t location);
    if (image.exists(location))
      return image[location];
    return default_token(location);
  endfunction

  function automatic logic [63:0] logical_content(longint key);
    logic [7:0] region;
    logic [24:0] line;
    if (logical.exists(key))
      return logical[key];
    region = key[32:25];
    line = key[24:0];
    for (int k = rebases[region].size() - 1; k >= 0; k--)
      if (int'(line) < rebases[region][k].split)
        return default_token(map_line(rebases[region][k].hash_row, rebases[region][k].frame,
                                      region, line));
    return default_token(map_line(home_row[region], home_frame[region], region, line));
  endfunction

  function automatic logic [255:0] beat_data(logic [63:0] token, int beat);
    return {token, ~token ^ 64'(beat), 32'(beat), token[63:32], token ^ 64'h0123_4567_89ab_cdef};
  endfunction

  // migrations
  typedef struct {
    logic [7:0] region;
    int start;
    logic [255:0] old_row;
    logic [7:0] old_frame;
    logic [255:0] new_row;
    logic [7:0] new_frame;
    logic [5:0] new_color;
    longint start_sent;
    longint start_done;
    longint end_sent;
    longint end_done;
    longint first_copy_read;
    bit aborted;
    int done_line;
  } migration_t;

  migration_t migrations [$];
  int current_migration = -1;
  int old_location_line [logic [32:0]];
  int new_location_line [logic [32:0]];
  longint copy_read_seen [int];
  bit copy_data_back [int];
  bit copy_write_seen [int];
  longint copy_done_sent [int];
  logic [63:0] copy_token [int];
  int copy_slot_line [32];
  int copy_id_line [64];
  int copy_last_line [16];
  int copy_reads = 0;
  int copy_writes = 0;
  int beat_pairs_checked = 0;
  int beat_gaps_checked = 0;
  int full_rate_writes = 0;
  int hold_completion_line = -1;
  bit hold_copy_lines [int];

  // copy entry life, by line; the internal events come only from a probe bound into the block
  typedef enum int {
    LIFE_ALLOCATED,
    LIFE_READ_QUEUED,
    LIFE_READ_BUS,
    LIFE_DATA_BACK,
    LIFE_WRITE_GRANTED,
    LIFE_WRITE_QUEUED,
    LIFE_BEATS_SENT,
    LIFE_RELEASED,
    LIFE_WRITE_BUS,
    LIFE_COMPLETED,
    LIFE_EVENTS
  } life_event_t;

  longint life [int][LIFE_EVENTS];
  int life_slot_line [32];
  int life_read_slot [int];
  longint beats_sent_at [64];
  bit life_probe_seen = 0;

  // copy traffic since the migration started or resumed, for the copy commands in flight
  int copy_entries = 24;
  int reads_since = 0;
  int beat_sets_since = 0;
  int returns_since = 0;
  int writes_since = 0;
  bit copy_counts_stale = 0;
  int unread_from = 0;
  bit returned_unwritten [int];
  int old_bus_of [int];
  int new_bus_of [int];

  // from the last beat of a slot's copy write to the next copy read naming the slot
  int slot_last_line [32];
  longint reuse_delay_sum = 0;
  int reuse_delay_count = 0;
  int reuse_delay_least = 0;

  // a read of the issue line timed to meet the copier in the cycle its next slot comes free
  bit targeting = 0;
  longint target_offer_at = -1;
  int target_line = -1;
  int target_delay [int];
  longint target_freed [int];
  int target_sharing [int];
  bit target_tag [int];
  longint bus_log [4][$];

  function automatic void life_mark(int line, life_event_t event_kind, longint at);
    if (line < 0)
      return;
    if (!life.exists(line))
      for (int e = 0; e < LIFE_EVENTS; e++)
        life[line][e] = -1;
    if (life[line][event_kind] < 0)
      life[line][event_kind] = at;
  endfunction

  function automatic void life_slot_event(int slot, life_event_t event_kind, int cycles_ago);
    life_probe_seen = 1;
    if (slot >= 0 && slot < 32)
      life_mark(life_slot_line[slot], event_kind, cycle - cycles_ago);
  endfunction

  function automatic void life_allocated(int line, int slot);
    life_probe_seen = 1;
    life_slot_line[slot] = line;
    life_mark(line, LIFE_ALLOCATED, cycle);
  endfunction

  // with every copy entry waiting for its data, the next free slot is allocated to the line after
  // the highest one read, in the cycle after the slot's last beat is taken
  function automatic void copy_beat_two_taken();
    int line;
    if (!targeting || copy_counts_stale || !migration_active() || target_offer_at >= cycle)
      return;
    if (copy_entries != reads_since - beat_sets_since || !copy_read_seen.last(line))
      return;
    target_offer_at = cycle + 1;
    target_line = line + 1;
  endfunction

  function automatic void life_beats_taken(int identifier);
    beat_sets_since++;
    beats_sent_at[identifier] = cycle + 1;
    if (copy_id_line[identifier] >= 0)
      life_mark(copy_id_line[identifier], LIFE_BEATS_SENT, cycle + 1);
  endfunction

  function automatic real median(int values [$]);
    int count;
    values.sort();
    count = values.size();
    if (count == 0)
      return 0.0;
    if (count % 2)
      return real'(values[count / 2]);
    return real'(values[count / 2 - 1] + values[count / 2]) / 2.0;
  endfunction

  function automatic void life_part(string name, life_event_t from, life_event_t to);
    int values [$];
    longint sum;
    sum = 0;
    foreach (life[line])
      if (life[line][from] >= 0 && life[line][to] >= 0) begin
        values.push_back(int'(life[line][to] - life[line][from]));
        sum += life[line][to] - life[line][from];
      end
    if (values.size() == 0)
      note($sformatf("copy life | %-44s | not seen", name));
    else
      note($sformatf("copy life | %-44s | %5d | %7.1f | %7.1f", name, int'(values.size()),
                     real'(sum) / real'(values.size()), median(values)));
  endfunction

  function automatic void life_report();
    int reuse [$];
    longint sum;
    int last_read [32];
    int line_of [longint];
    note("copy life | part                                         | lines |    mean |  median");
    if (life_probe_seen) begin
      life_part("entry allocated to copy read queue write", LIFE_ALLOCATED, LIFE_READ_QUEUED);
      life_part("copy read queue write to bus", LIFE_READ_QUEUED, LIFE_READ_BUS);
    end
    life_part("copy read on bus to last beat at the port", LIFE_READ_BUS, LIFE_DATA_BACK);
    if (life_probe_seen) begin
      life_part("last beat to copy write granted at stage 1", LIFE_DATA_BACK, LIFE_WRITE_GRANTED);
      life_part("copy write granted to its queue write", LIFE_WRITE_GRANTED, LIFE_WRITE_QUEUED);
      life_part("copy write queue write to entry released", LIFE_WRITE_QUEUED, LIFE_RELEASED);
      life_part("entry life, allocated to released", LIFE_ALLOCATED, LIFE_RELEASED);
      life_part("copy write granted to last beat taken", LIFE_WRITE_GRANTED, LIFE_BEATS_SENT);
      life_part("last beat taken to entry released", LIFE_BEATS_SENT, LIFE_RELEASED);
      life_part("copy write queue write to bus", LIFE_WRITE_QUEUED, LIFE_WRITE_BUS);
    end
    life_part("last beat at the port to last beat taken", LIFE_DATA_BACK, LIFE_BEATS_SENT);
    life_part("last beat at the port to copy write on bus", LIFE_DATA_BACK, LIFE_WRITE_BUS);
    life_part("copy write on bus to its completion", LIFE_WRITE_BUS, LIFE_COMPLETED);

    // a slot is reused once its entry is released, so the spacing of copy reads naming one
    // slot is the entry life as the ports see it
    for (int s = 0; s < 32; s++)
      last_read[s] = -1;
    foreach (life[line])
      if (life[line][LIFE_READ_BUS] >= 0)
        line_of[life[line][LIFE_READ_BUS] * 64 + life_read_slot[line]] = line;
    sum = 0;
    foreach (line_of[key]) begin
      int slot;
      slot = int'(key % 64);
      if (last_read[slot] >= 0) begin
        reuse.push_back(int'(key / 64) - last_read[slot]);
        sum += key / 64 - last_read[slot];
      end
      last_read[slot] = int'(key / 64);
    end
    if (reuse.size() > 0)
      note($sformatf("copy life | %-44s | %5d | %7.1f | %7.1f", "copy reads naming one slot, spacing", int'(reuse.size()),
                     real'(sum) / real'(reuse.size()), median(reuse)));
    if (!life_probe_seen)
      note("copy life: allocation, queue writes, grant and release are measured only with the copy life probe bound");
  endfunction

  function automatic bit migration_active();
    if (current_migration < 0)
      return 0;
    return migrations[current_migration].end_sent == NEVER;
  endfunction

  function automatic int migration_done_line();
    if (current_migration < 0)
      return 0;
    return migrations[current_migration].done_line;
  endfunction

  function automatic void clear_copy_state();
    copy_read_seen.delete();
    copy_data_back.delete();
    copy_write_seen.delete();
    copy_done_sent.delete();
    copy_token.delete();
    for (int i = 0; i < 32; i++)
      copy_slot_line[i] = -1;
    for (int i = 0; i < 64; i++)
      copy_id_line[i] = -1;
    for (int i = 0; i < 16; i++)
      copy_last_line[i] = -1;
    for (int i = 0; i < 64; i++)
      beats_sent_at[i] = -1;
    for (int i = 0; i < 32; i++) begin
      life_slot_line[i] = -1;
      slot_last_line[i] = -1;
    end
    life.delete();
    life_read_slot.delete();
    reads_since = 0;
    beat_sets_since = 0;
    returns_since = 0;
    writes_since = 0;
    copy_counts_stale = 0;
    returned_unwritten.delete();
    old_bus_of.delete();
    new_bus_of.delete();
  endfunction

  // called just before the start command is sent
  function automatic void migration_begin(int region, int start, logic [5:0] new_color,
                                          logic [7:0] new_frame);
    migration_t migration;
    region_entry_t entry;
    rebase_t rebase;
    longint keys [$];
    logic [32:0] spares [$];
    entry = region_now(region);
    migration.region = region;
    migration.start = start;
    migration.old_row = hash_rows[entry.old_color];
    migration.old_frame = entry.frame;
    migration.new_row = hash_rows[new_color];
    migration.new_frame = new_frame;
    migration.new_color = new_color;
    migration.start_sent = cycle;
    migration.start_done = NEVER;
    migration.end_sent = NEVER;
    migration.end_done = NEVER;
    migration.first_copy_read = NEVER;
    migration.aborted = 0;
    migration.done_line = start;
    migrations.push_back(migration);
    current_migration = migrations.size() - 1;
    clear_copy_state();
    unread_from = start;
    old_location_line.delete();
    new_location_line.delete();
    for (int line = start; line < int'(REGION_END); line++) begin
      old_location_line[map_line(migration.old_row, migration.old_frame, region, 25'(line))] = line;
      new_location_line[map_line(migration.new_row, new_frame, region, 25'(line))] = line;
    end

    // the new frame is spare, so what an earlier migration left in it is gone
    foreach (image[place]) begin
      location_t spare;
      spare = place;
      if (spare.row[17:10] == new_frame)
        spares.push_back(place);
    end
    foreach (spares[i])
      image.delete(spares[i]);

    // software treats the lines below the start as already moved
    if (start > 0) begin
      rebase.split = start;
      rebase.hash_row = migration.new_row;
      rebase.frame = new_frame;
      rebases[region].push_back(rebase);
      foreach (logical[key])
        if (key[32:25] == region && int'(key[24:0]) < start)
          keys.push_back(key);
      foreach (keys[i])
        logical.delete(keys[i]);
    end
    if (start >= int'(REGION_END))
      migration_finished();
  endfunction

  function automatic void migration_started();
    migrations[current_migration].start_done = cycle;
  endfunction

  function automatic void migration_finished();
    region_entry_t entry;
    migration_t migration;
    migration = migrations[current_migration];
    migrations[current_migration].end_sent = cycle;
    entry = region_now(migration.region);
    entry.old_color = migration.new_color;
    entry.frame = migration.new_frame;
    entry.state = 0;
    region_write_begin(migration.region, entry);
  endfunction

  // the finished migration was seen through the status register
  function automatic void migration_end_seen();
    int region;
    migrations[current_migration].end_done = cycle;
    region = migrations[current_migration].region;
    region_versions[region][region_versions[region].size() - 1].done = cycle;
  endfunction

  function automatic logic [31:0] migration_end_entry();
    return region_now(migrations[current_migration].region);
  endfunction

  // both resets together clear the migration registers
  function automatic void migration_abort();
    if (current_migration < 0 || !migration_active())
      return;
    migrations[current_migration].aborted = 1;
    migrations[current_migration].end_sent = cycle;
    migrations[current_migration].end_done = cycle;
    region_unchecked[migrations[current_migration].region] = 1;
  endfunction

  // after a core reset the copier starts again at its done pointer
  function automatic void migration_resume(int done);
    int index;
    int keys [$];
    index = current_migration;
    if (index < 0 || !migration_active())
      return;
    if (done > migrations[index].done_line)
      fail("resume", $sformatf("done pointer %0h after the reset is above the lines completed (%0h)",
                               done, migrations[index].done_line));
    if (done < migrations[index].start)
      fail("resume", $sformatf("done pointer %0h after the reset is below the start line %0h",
                               done, migrations[index].start));
    foreach (copy_read_seen[line])
      if (line >= done)
        keys.push_back(line);
    foreach (keys[i]) begin
      copy_read_seen.delete(keys[i]);
      copy_data_back.delete(keys[i]);
      copy_write_seen.delete(keys[i]);
      copy_done_sent.delete(keys[i]);
      copy_token.delete(keys[i]);
    end
    migrations[index].done_line = done;
    unread_from = done;
    for (int i = 0; i < 32; i++)
      slot_last_line[i] = -1;
    returned_unwritten.delete();
    reads_since = 0;
    beat_sets_since = 0;
    returns_since = 0;
    writes_since = 0;
    copy_counts_stale = 0;
  endfunction

  // a core reset before the copier took the last completion: it copies again from its done
  // pointer, and the end update is still to come
  function automatic void migration_reopen(int done);
    int region;
    if (current_migration < 0 || migration_active() || migrations[current_migration].aborted ||
        migrations[current_migration].end_done != NEVER || done >= int'(REGION_END))
      return;
    region = migrations[current_migration].region;
    migrations[current_migration].end_sent = NEVER;
    void'(region_versions[region].pop_back());
    migration_resume(done);
  endfunction

  // owners that a copy command may carry
  function automatic bit copy_owner_legal(logic [3:0] owner);
    migration_t migration;
    region_entry_t entry;
    int first;
    migration = migrations[current_migration];
    first = 0;
    for (int k = 0; k < region_versions[migration.region].size(); k++)
      if (region_versions[migration.region][k].sent <= migration.start_sent)
        first = k;
    for (int k = first; k < region_versions[migration.region].size(); k++) begin
      entry = region_versions[migration.region][k].word;
      if (entry.owner == owner)
        return 1;
    end
    return 0;
  endfunction

  // requests
  typedef struct {
    int port;
    logic [63:0] word;
    longint accepted;
    longint serial;
    bit isolated;
    int bus;
    bit contended;
  } pending_t;

  pending_t pending [int];
  longint port_serial [2];
  longint last_serial [2][16];
  longint accepted_count [2];
  longint seen_cycle [int];
  bit seen_fault [int];
  int latency_max = 0;
  int latency_count = 0;

  // A request is uncontended when nothing that the specification names can hold it between its
  // acceptance (edge a) and the bus:
  // - no reset in the 8 cycles before, no table access from the ring in the 64 cycles before, and
  //   no migration start or end in progress
  // - no running migration of its region, and no request of the other port to its line
  // - every earlier request of its port had reached a bus by edge a + 8, so it found stage 1 free
  // - no earlier request still in flight to its bus (or of a bus not yet known), and no copy
  //   command that could be in flight to its bus
  // - at most 6 commands that could be in flight to any one bus, so the admission sums of the
  //   queues stay far from their limits
  // - a credit for its channel: the memory side holds or owes at most 11 of the channel's 16
  localparam int RING_SETTLE = 64;
  localparam int BUS_LOAD_LIMIT = 6;
  longint reset_seen_at = 0;
  longint ring_busy_at = 0;
  longint copier_table_at = 0;
  longint crowd_at = 0;
  longint copy_near_at [4];
  longint credit_low_at [16];
  longint port_seen_edge [2];
  int in_flight [5];
  int contended_count = 0;

  // demand-write entries
  bit entry_busy [64];
  longint entry_key [64];
  longint entry_sent_at [64];
  int tracked_entry_of [longint];
  longint tracked_done_of [longint];
  int tracked_writes = 0;
  int held_behind_write = 0;
  int faulted_tracked = 0;
  int copy_ids_in_use = 0;
  int copy_ids_peak = 0;
  longint copy_id_since [64];
  int reuse_beside_old = 0;

  typedef struct {
    bit valid;
    int bus;
    logic [63:0] word;
    location_t location;
    longint key;
    bit copy;
    bit fault;
    bit tracked;
    logic [6:0] completion;
    logic [1:0] kind;
    int line;
    int slot;
    longint arrival;
    longint perform_at;
  } memory_command_t;

  // The copy commands that may be between stage 1 and the bus, by bus. A copy read needs a free
  // copy entry, and an entry is held at least until its beats are sent. Lines are allocated in
  // order, so the reads not yet seen are for the lowest lines not yet read. A copy write needs
  // its read data back.
  function automatic void copy_buses(output int count [4]);
    int reads;
    int line;
    migration_t migration;
    location_t location;
    for (int b = 0; b < 4; b++)
      count[b] = 0;
    if (!migration_active())
      return;
    if (copy_counts_stale) begin
      for (int b = 0; b < 4; b++)
        count[b] = 2 * copy_entries;
      return;
    end
    migration = migrations[current_migration];
    reads = copy_entries - (reads_since - beat_sets_since);
    while (unread_from < int'(REGION_END) && copy_read_seen.exists(unread_from))
      unread_from++;
    line = unread_from;
    while (reads > 0 && line < int'(REGION_END)) begin
      if (!copy_read_seen.exists(line)) begin
        if (!old_bus_of.exists(line)) begin
          location = map_line(migration.old_row, migration.old_frame, migration.region, 25'(line));
          old_bus_of[line] = location.channel[3:2];
        end
        count[old_bus_of[line]]++;
        reads--;
      end
      line++;
    end
    foreach (returned_unwritten[returned]) begin
      if (!new_bus_of.exists(returned)) begin
        location = map_line(migration.new_row, migration.new_frame, migration.region, 25'(returned));
        new_bus_of[returned] = location.channel[3:2];
      end
      count[new_bus_of[returned]]++;
    end
  endfunction

  function automatic int request_bus(request_t request);
    logic [7:0] region;
    region_entry_t entry;
    location_t location;
    region = address_region(request.address);
    if (migration_active() && migrations[current_migration].region == region)
      return 4;
    entry = region_now(region);
    location = map_line(hash_rows[entry.old_color], entry.frame, region, address_line(request.address));
    return int'(location.channel[3:2]);
  endfunction

  function automatic void accept(int port, logic [63:0] word, longint accepted, bit isolated);
    pending_t entry;
    request_t request;
    request_t other;
    request = word;
    if (pending.exists(request.tag))
      fail("bench", $sformatf("tag %04h offered twice", request.tag));
    entry.port = port;
    entry.word = word;
    entry.accepted = accepted;
    entry.serial = port_serial[port]++;
    entry.isolated = isolated;
    entry.bus = request_bus(request);
    entry.contended = entry.bus == 4;
    foreach (pending[tag]) begin
      other = pending[tag].word;
      if (pending[tag].bus == entry.bus || pending[tag].bus == 4)
        entry.contended = 1;
      if (pending[tag].port != port && other.address[39:7] == request.address[39:7]) begin
        pending[tag].contended = 1;
        entry.contended = 1;
      end
    end
    pending[request.tag] = entry;
    in_flight[entry.bus]++;
    accepted_count[port]++;
  endfunction

  // called at every falling clock edge
  function automatic void watch_contention();
    int copies [4];
    if (core_in_reset)
      reset_seen_at = cycle;
    if (current_migration >= 0 && !migrations[current_migration].aborted &&
        (migration_active() && migrations[current_migration].first_copy_read == NEVER ||
         migrations[current_migration].end_sent != NEVER && migrations[current_migration].end_done == NEVER))
      copier_table_at = cycle;
    copy_buses(copies);
    for (int b = 0; b < 4; b++) begin
      if (copies[b] > 0)
        copy_near_at[b] = cycle;
      if (in_flight[b] + in_flight[4] + copies[b] > BUS_LOAD_LIMIT)
        crowd_at = cycle;
    end
  endfunction

  function automatic void ring_busy();
    ring_busy_at = cycle;
  endfunction

  function automatic void credit_low(int channel);
    credit_low_at[channel] = cycle;
  endfunction

  function automatic bit uncontended(pending_t entry, int bus, int channel);
    longint a;
    a = entry.accepted;
    if (entry.contended || entry.bus != bus)
      return 0;
    if (reset_seen_at >= a - 8 || ring_busy_at >= a - RING_SETTLE || copier_table_at >= a - 2)
      return 0;
    if (crowd_at >= a - 2 || copy_near_at[bus] >= a - 2 || credit_low_at[channel] >= a - 2)
      return 0;
    if (port_seen_edge[entry.port] > a + 8)
      return 0;
    foreach (pending[tag])
      if (pending[tag].port == entry.port && pending[tag].serial < entry.serial)
        return 0;
    return 1;
  endfunction

  function automatic void core_reset();
    pending.delete();
    for (int b = 0; b < 5; b++)
      in_flight[b] = 0;
    reset_seen_at = cycle;
    copy_counts_stale = 1;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 16; c++)
        last_serial[p][c] = -1;
    for (int i = 0; i < 64; i++)
      entry_busy[i] = 0;
    foreach (tracked_done_of[key])
      if (tracked_done_of[key] == NEVER)
        tracked_done_of[key] = cycle;
    for (int i = 0; i < 32; i++)
      copy_slot_line[i] = -1;
    for (int i = 0; i < 64; i++)
      copy_id_line[i] = -1;
    copy_ids_in_use = 0;
    for (int i = 0; i < 16; i++)
      copy_last_line[i] = -1;
  endfunction

  function automatic void both_reset();
    version_t version;
    migration_abort();
    version.word = 0;
    version.sent = cycle;
    version.done = cycle;
    ready_versions.push_back(version);
  endfunction

  // candidate outcomes of one request
  typedef struct {
    command_t command;
    int tracked;
    bit old_mapping;
    bit migrating;
    string view;
  } candidate_t;

  function automatic void add_candidate(ref candidate_t list [$], input request_t request,
                                        bit fault, location_t location, int tracked,
                                        bit old_mapping, bit migrating, string view);
    candidate_t candidate;
    candidate.command = demand_command(request, location, fault);
    candidate.tracked = tracked;
    candidate.old_mapping = old_mapping;
    candidate.migrating = migrating;
    candidate.view = view;
    list.push_back(candidate);
  endfunction

  function automatic string field_mismatch(command_t seen, command_t expected, int tracked);
    string text;
    text = "";
    if (seen.channel != expected.channel || seen.bank_group != expected.bank_group ||
        seen.bank != expected.bank || seen.row != expected.row || seen.column != expected.column)
      text = {text, " mapping"};
    if (seen.fault != expected.fault)
      text = {text, " fault"};
    if (tracked == 0 && seen.tracked || tracked == 1 && !seen.tracked)
      text = {text, " tracked"};
    if (seen.kind != expected.kind || seen.tag != expected.tag || seen.requester != expected.requester ||
        seen.copy || seen.zero)
      text = {text, " command_fields"};
    return text;
  endfunction

  function automatic string first_word(string text);
    int i;
    i = 1;
    while (i < text.len() && text[i] != " ")
      i++;
    return text.substr(1, i - 1);
  endfunction

  function automatic memory_command_t observe_demand(int bus, command_t command);
    memory_command_t record;
    pending_t entry;
    request_t request;
    region_entry_t region_entry;
    logic [7:0] region;
    logic [24:0] line;
    longint key;
    candidate_t candidates [$];
    version_t versions [$];
    int migration_index;
    migration_t migration;
    location_t location;
    int found;
    string best;
    int best_index;
    string text;
    region_entry_t latest;

    record.valid = 0;
    if (!pending.exists(command.tag)) begin
      fail("unexpected_command", $sformatf("bus %0d carries a command for no accepted request: %s",
                                           bus, command_text(command)));
      return record;
    end
    entry = pending[command.tag];
    pending.delete(command.tag);
    in_flight[entry.bus]--;
    request = entry.word;
    region = address_region(request.address);
    line = address_line(request.address);
    key = line_key(region, line);
    seen_cycle[command.tag] = cycle;
    seen_fault[command.tag] = command.fault;

    // latest migration of this region
    migration_index = -1;
    foreach (migrations[m])
      if (migrations[m].region == region && migrations[m].start_sent <= cycle)
        migration_index = m;
    if (migration_index >= 0)
      migration = migrations[migration_index];

    // a ring write lands somewhere between its flit and its response, so every entry that
    // could have been in force between acceptance and the bus is a candidate
    versions = region_versions[region];
    for (int k = 0; k < versions.size(); k++) begin
      bit stable;
      bit in_migration;
      if (versions[k].sent > cycle)
        continue;
      if (k + 1 < versions.size() && versions[k + 1].done <= entry.accepted)
        continue;
      region_entry = versions[k].word;
      stable = migration_index < 0 || entry.accepted < migration.start_done ||
               (migration.aborted && cycle > migration.end_sent) ||
               (!migration.aborted && migration.end_sent != NEVER && versions[k].sent >= migration.end_sent);
      in_migration = migration_index >= 0 && cycle > migration.start_sent &&
                     entry.accepted < migration.end_done &&
                     (migration.end_sent == NEVER || versions[k].sent < migration.end_sent);
      for (int r = 0; r < ready_versions.size(); r++) begin
        bit fault;
        bit bits_fault;
        if (ready_versions[r].sent > cycle)
          continue;
        if (r + 1 < ready_versions.size() && ready_versions[r + 1].done <= entry.accepted)
          continue;
        fault = request_faulted(request, region_entry, ready_versions[r].word[0]);
        bits_fault = !ready_versions[r].word[0] || request.kind[1] || request.zero != 0 ||
                     request.address[6:0] != 0;
        if (stable) begin
          location = map_line(hash_rows[region_entry.old_color], region_entry.frame, region, line);
          add_candidate(candidates, request, fault, location, 0, 1, 0, "stable");
        end
        if (in_migration) begin
          bit copied;
          bit read_seen;
          if (migration_index == current_migration) begin
            copied = int'(line) < migration.start || migration.done_line > int'(line);
            read_seen = copy_read_seen.exists(int'(line)) && copy_read_seen[int'(line)] < cycle;
          end else begin
            copied = 1;
            read_seen = 1;
          end
          if (copied) begin
            location = map_line(migration.new_row, migration.new_frame, region, line);
            add_candidate(candidates, request, fault, location, 0, 0, 1, "migration, below the done pointer");
          end
          if (int'(line) >= migration.start && !read_seen) begin
            int tracked;
            tracked = request.kind == KIND_WRITE ? 1 : 0;
            if (request.kind == KIND_WRITE && bits_fault)
              tracked = 2;
            location = map_line(hash_rows[region_entry.old_color], region_entry.frame, region, line);
            add_candidate(candidates, request, fault, location, tracked, 1, 1, "migration, at or above the issue pointer");
          end
        end
      end
    end

    latest = region_now(region);
    found = -1;
    foreach (candidates[i]) begin
      if (found < 0 && field_mismatch(command, candidates[i].command, candidates[i].tracked) == "")
        found = i;
    end
    if (found < 0) begin
      best_index = 0;
      best = "";
      foreach (candidates[i]) begin
        text = field_mismatch(command, candidates[i].command, candidates[i].tracked);
        if (i == 0 || text.len() < best.len()) begin
          best = text;
          best_index = i;
        end
      end
      if (migration_index == current_migration && int'(line) >= migration.start &&
          copy_read_seen.exists(int'(line)) &&
          command_location(bus, command) == map_line(hash_rows[latest.old_color], latest.frame, region, line))
        fail("migration_map", $sformatf("request %016h (port %0d, accepted %0d) uses the old location after the copy read of its line at %0d",
                                        request, entry.port, entry.accepted, copy_read_seen[int'(line)]));
      else if (candidates.size() == 0)
        fail("mapping", $sformatf("no legal outcome for request %016h (port %0d, accepted %0d)",
                                  request, entry.port, entry.accepted));
      else
        fail(first_word(best),
             $sformatf("request %016h (port %0d, accepted %0d, %s, differs in%s): seen %s, expected %s%s",
                       request, entry.port, entry.accepted, candidates[best_index].view, best,
                       command_text(command), command_text(candidates[best_index].command),
                       candidates[best_index].tracked == 1 ? " tracked" : ""));
    end

    // order within a port and channel
    if (entry.serial <= last_serial[entry.port][{bus[1:0], command.channel}])
      fail("port_order", $sformatf("port %0d request %016h (accepted %0d) overtook a later one on channel %0d",
                                   entry.port, request, entry.accepted, {bus[1:0], command.channel}));
    else
      last_serial[entry.port][{bus[1:0], command.channel}] = entry.serial;

    if (uncontended(entry, bus, {bus[1:0], command.channel})) begin
      latency_count++;
      if (cycle - entry.accepted > latency_max)
        latency_max = int'(cycle - entry.accepted);
      if (cycle + 1 - entry.accepted > COMMAND_LATENCY)
        fail("latency", $sformatf("uncontended request %016h accepted at edge %0d sampled on bus %0d at edge %0d, %0d edges later",
                                  request, entry.accepted, bus, cycle + 1, cycle + 1 - entry.accepted));
    end else begin
      contended_count++;
      if (entry.isolated)
        fail("bench", $sformatf("request %016h, sent alone, was judged contended", request));
    end
    if (cycle > port_seen_edge[entry.port])
      port_seen_edge[entry.port] = cycle;

    // a later command to a line with a tracked write waits for its completion
    if (found >= 0 && candidates[found].migrating && candidates[found].old_mapping &&
        tracked_entry_of.exists(key)) begin
      held_behind_write++;
      if (tracked_done_of[key] >= cycle)
        fail("hazard_hold", $sformatf("request %016h (port %0d) issued before the completion of the tracked write to its line (entry %0d)",
                                      request, entry.port, tracked_entry_of[key]));
    end

    if (command.tracked) begin
      if (command.completion[6])
        fail("tracked", $sformatf("demand write %016h carries a copy write identifier %02h", request, command.completion));
      else if (int'(command.completion[5:0]) < copy_entries || int'(command.completion[5:0]) >= 2 * copy_entries)
        fail("tracked", $sformatf("demand write %016h names entry %0d, outside the demand-write entries %0d to %0d",
                                  request, command.completion[5:0], copy_entries, 2 * copy_entries - 1));
      else if (entry_busy[command.completion[5:0]])
        fail("entry_reuse", $sformatf("demand write %016h reuses entry %0d before its completion",
                                      request, command.completion[5:0]));
      entry_busy[command.completion[5:0]] = 1;
      entry_key[command.completion[5:0]] = key;
      entry_sent_at[command.completion[5:0]] = cycle;
      tracked_entry_of[key] = command.completion[5:0];
      tracked_done_of[key] = NEVER;
      tracked_writes++;
      if (command.fault)
        faulted_tracked++;
    end

    record.valid = 1;
    record.bus = bus;
    record.word = command;
    record.location = command_location(bus, command);
    record.key = key;
    record.copy = 0;
    record.fault = command.fault;
    record.tracked = command.tracked;
    record.completion = command.completion;
    record.kind = command.kind;
    record.line = int'(line);
    record.slot = 0;
    return record;
  endfunction

  // A slot is free once its beats are sent and its copy write is in the queue macro, which the
  // bus shows at least a cycle later. Its next copy read then follows by a fixed path when
  // nothing else is granted or queued ahead of it.
  function automatic void slot_reused(int line, int last, int bus);
    longint freed;
    longint on_bus [$];
    int delay;
    if (life[last][LIFE_BEATS_SENT] < 0 || life[last][LIFE_WRITE_BUS] < 0)
      return;
    freed = life[last][LIFE_BEATS_SENT];
    if (life[last][LIFE_WRITE_BUS] - 1 > freed)
      freed = life[last][LIFE_WRITE_BUS] - 1;
    delay = int'(cycle - freed);
    reuse_delay_sum += delay;
    reuse_delay_count++;
    if (reuse_delay_count == 1 || delay < reuse_delay_least)
      reuse_delay_least = delay;
    if (target_delay.exists(line)) begin
      target_delay[line] = delay;
      target_freed[line] = freed;
      target_sharing[line] = 0;
      on_bus = bus_log[bus];
      foreach (on_bus[i])
        if (on_bus[i] > freed + 1)
          target_sharing[line]++;
    end
  endfunction

  function automatic memory_command_t observe_copy(int bus, command_t command);
    memory_command_t record;
    migration_t migration;
    location_t location;
    int line;
    longint key;

    record.valid = 0;
    if (!migration_active()) begin
      fail("copy_unexpected", $sformatf("copy command on bus %0d with no migration running: %s",
                                        bus, command_text(command)));
      return record;
    end
    migration = migrations[current_migration];
    location = command_location(bus, command);
    if (command.fault || command.zero)
      fail("copy_fields", $sformatf("copy command with fault or bit 63 set: %s", command_text(command)));
    if (!copy_owner_legal(command.requester))
      fail("copy_fields", $sformatf("copy command carries instance %0d, not the region owner", command.requester));

    if (command.kind == KIND_READ) begin
      if (!old_location_line.exists(location)) begin
        fail("copy_read", $sformatf("copy read to %s, which no line of the migration occupies under the old color",
                                    location_text(location)));
        return record;
      end
      line = old_location_line[location];
      key = line_key(migration.region, 25'(line));
      if (command.tracked)
        fail("copy_fields", $sformatf("copy read of line %07h is tracked", line));
      if (copy_read_seen.exists(line))
        fail("copy_read", $sformatf("line %07h copied twice", line));
      if (copy_slot_line[command.tag[4:0]] >= 0)
        fail("slot_reuse", $sformatf("copy read of line %07h uses slot %0d, still waiting for line %07h",
                                     line, command.tag[4:0], copy_slot_line[command.tag[4:0]]));
      if (line >= migration.done_line + COPY_WINDOW)
        fail("copy_window", $sformatf("copy read of line %07h is 128 or more lines above the done pointer %07h",
                                      line, migration.done_line));
      if (line <= copy_last_line[location.channel])
        fail("copy_order", $sformatf("copy read of line %07h after line %07h on channel %0d",
                                     line, copy_last_line[location.channel], location.channel));
      copy_last_line[location.channel] = line;
      if (tracked_entry_of.exists(key) && tracked_done_of[key] >= cycle)
        fail("copy_hazard", $sformatf("copy read of line %07h before the completion of a tracked write to it", line));
      copy_read_seen[line] = cycle;
      copy_slot_line[command.tag[4:0]] = line;
      life_mark(line, LIFE_READ_BUS, cycle);
      life_read_slot[line] = command.tag[4:0];
      reads_since++;
      if (slot_last_line[command.tag[4:0]] >= 0)
        slot_reused(line, slot_last_line[command.tag[4:0]], bus);
      slot_last_line[command.tag[4:0]] = line;
      if (int'(command.tag[4:0]) >= copy_entries)
        fail("copy_fields", $sformatf("copy read of line %07h names slot %0d, beyond the %0d copy entries",
                                      line, command.tag[4:0], copy_entries));
      copy_reads++;
      if (migrations[current_migration].first_copy_read == NEVER)
        migrations[current_migration].first_copy_read = cycle;
      record.slot = command.tag[4:0];
    end else if (command.kind == KIND_WRITE) begin
      if (!new_location_line.exists(location)) begin
        if (old_location_line.exists(location))
          fail("shared_pivots", $sformatf("copy write to %s lands on the old location of line %07h",
                                          location_text(location), old_location_line[location]));
        else
          fail("copy_write", $sformatf("copy write to %s, which no line of the migration occupies under the new color",
                                       location_text(location)));
        return record;
      end
      line = new_location_line[location];
      key = line_key(migration.region, 25'(line));
      if (!command.tracked || !command.completion[6])
        fail("copy_fields", $sformatf("copy write of line %07h is not tracked with a copy write identifier: %s",
                                      line, command_text(command)));
      if (!copy_data_back.exists(line))
        fail("copy_write", $sformatf("copy write of line %07h before the data of its copy read returned", line));
      if (copy_write_seen.exists(line))
        fail("copy_write", $sformatf("second copy write of line %07h", line));
      if (copy_id_line[command.completion[5:0]] >= 0)
        fail("copy_id_reuse", $sformatf("copy write of line %07h uses identifier %0d, still held by line %07h",
                                        line, command.completion[5:0], copy_id_line[command.completion[5:0]]));
      copy_id_line[command.completion[5:0]] = line;
      copy_write_seen[line] = 1;
      life_mark(line, LIFE_WRITE_BUS, cycle);
      writes_since++;
      returned_unwritten.delete(line);
      if (beats_sent_at[command.completion[5:0]] >= 0)
        life_mark(line, LIFE_BEATS_SENT, beats_sent_at[command.completion[5:0]]);
      copy_writes++;
      copy_ids_in_use++;
      if (copy_ids_in_use > copy_ids_peak)
        copy_ids_peak = copy_ids_in_use;
      copy_id_since[command.completion[5:0]] = cycle;
      for (int i = 0; i < 64; i++)
        if (copy_id_line[i] >= 0 && cycle - copy_id_since[i] > 300) begin
          reuse_beside_old++;
          break;
        end
    end else begin
      fail("copy_fields", $sformatf("copy command of type %0d", command.kind));
      return record;
    end

    record.valid = 1;
    record.bus = bus;
    record.word = command;
    record.location = location;
    record.key = key;
    record.copy = 1;
    record.fault = 0;
    record.tracked = command.tracked;
    record.completion = command.completion;
    record.kind = command.kind;
    record.line = line;
    return record;
  endfunction

  function automatic memory_command_t observe_command(int bus, logic [63:0] word);
    command_t command;
    memory_command_t record;
    checks_done++;
    record.valid = 0;
    if ($isunknown(word)) begin
      fail("command_fields", $sformatf("bus %0d carries an unknown command word %016h", bus, word));
      return record;
    end
    command = word;
    if (command.zero)
      fail("command_fields", $sformatf("bus %0d command with bit 63 set: %016h", bus, word));
    if (bus_log[bus].size() >= 64)
      void'(bus_log[bus].pop_front());
    if (command.copy)
      record = observe_copy(bus, command);
    else
      record = observe_demand(bus, command);

    // the read that meets the copier goes to the same bus as the copy read of its line, a cycle
    // ahead of it, so it is not counted against that copy read
    if (command.copy || !target_tag.exists(command.tag))
      bus_log[bus].push_back(cycle);
    return record;
  endfunction

  // memory side hooks
  function automatic void perform_read(memory_command_t record);
    logic [63:0] seen;
    logic [63:0] expected;
    if (record.fault || region_unchecked[record.key[32:25]])
      return;
    seen = image_read(record.location);
    expected = logical_content(record.key);
    if (seen !== expected)
      fail("data", $sformatf("read of region %02h line %07h at %s finds %016h, expected %016h",
                             record.key[32:25], record.key[24:0], location_text(record.location),
                             seen, expected));
  endfunction

  function automatic void perform_write(memory_command_t record);
    logic [63:0] token;
    if (record.fault)
      return;
    token = next_token();
    image[record.location] = token;
    logical[record.key] = token;
  endfunction

  function automatic logic [63:0] perform_copy_read(memory_command_t record);
    logic [63:0] token;
    logic [63:0] expected;
    token = image_read(record.location);
    expected = logical_content(record.key);
    if (!region_unchecked[record.key[32:25]] && token !== expected)
      fail("copy_source", $sformatf("copy read of line %07h finds %016h at the old location, expected %016h",
                                    record.line, token, expected));
    copy_token[record.line] = token;
    return token;
  endfunction

  function automatic void slot_returned(int slot);
    if (copy_slot_line[slot] >= 0) begin
      copy_data_back[copy_slot_line[slot]] = 1;
      life_mark(copy_slot_line[slot], LIFE_DATA_BACK, cycle + 1);
      returns_since++;
      returned_unwritten[copy_slot_line[slot]] = 1;
    end
    copy_slot_line[slot] = -1;
  endfunction

  function automatic void perform_copy_write(memory_command_t record, logic [255:0] beats [4],
                                             logic [3:0] channel);
    logic [63:0] token;
    token = beats[0][255:192];
    if (channel != record.location.channel)
      fail("copy_beats", $sformatf("beats of copy write identifier %0d name channel %0d, command went to channel %0d",
                                   record.completion[5:0], channel, record.location.channel));
    for (int b = 0; b < 4; b++)
      if (beats[b] !== beat_data(token, b))
        fail("copy_beats", $sformatf("copy write identifier %0d beat %0d is not beat %0d of one line",
                                     record.completion[5:0], b, b));
    if (!copy_token.exists(record.line))
      fail("copy_data", $sformatf("copy write of line %07h with no copy read data", record.line));
    else if (token !== copy_token[record.line])
      fail("copy_data", $sformatf("copy write of line %07h carries %016h, its copy read returned %016h",
                                  record.line, token, copy_token[record.line]));
    if (!region_unchecked[record.key[32:25]] && token !== logical_content(record.key))
      fail("copy_data", $sformatf("copy write of line %07h carries %016h, the line holds %016h",
                                  record.line, token, logical_content(record.key)));
    image[record.location] = token;
  endfunction

  // a completion was driven to the partitioner; a demand-write completion must belong to the
  // tracked write that holds its entry, whose command has already left its queue macro
  function automatic void completion_sent(logic [6:0] identifier, longint command_key);
    int line;
    longint key;
    if (identifier[6]) begin
      line = copy_id_line[identifier[5:0]];
      copy_id_line[identifier[5:0]] = -1;
      beats_sent_at[identifier[5:0]] = -1;
      if (line < 0 || current_migration < 0)
        return;
      life_mark(line, LIFE_COMPLETED, cycle + 1);
      copy_ids_in_use--;
      copy_done_sent[line] = cycle;
      while (migrations[current_migration].done_line < int'(REGION_END) &&
             copy_done_sent.exists(migrations[current_migration].done_line))
        migrations[current_migration].done_line++;
      if (migrations[current_migration].done_line == int'(REGION_END) &&
          migrations[current_migration].end_sent == NEVER)
        migration_finished();
    end else begin
      if (!entry_busy[identifier[5:0]]) begin
        fail("completion_entry", $sformatf("completion of demand-write entry %0d, which no tracked write on a bus holds",
                                           identifier[5:0]));
        return;
      end
      if (entry_key[identifier[5:0]] != command_key || entry_sent_at[identifier[5:0]] >= cycle)
        fail("completion_entry", $sformatf("completion of entry %0d for line %02h:%07h, whose write to line %02h:%07h left on a bus at %0d",
                                           identifier[5:0], command_key[32:25], command_key[24:0],
                                           entry_key[identifier[5:0]][32:25], entry_key[identifier[5:0]][24:0],
                                           entry_sent_at[identifier[5:0]]));
      entry_busy[identifier[5:0]] = 0;
      key = entry_key[identifier[5:0]];
      if (tracked_entry_of.exists(key) && tracked_entry_of[key] == identifier[5:0])
        tracked_done_of[key] = cycle;
    end
  endfunction

  // memory-side settings
  int channel_latency [16];
  bit credit_pause [16];
  int copy_ready_percent = 100;
  int round_trip = 200;
  bit completion_any_port = 0;
  bit hold_demand_completions = 0;
  bit hold_copy_completions = 0;
  bit demand_hold [longint];

  function automatic void memory_defaults();
    for (int c = 0; c < 16; c++) begin
      channel_latency[c] = 20;
      credit_pause[c] = 0;
    end
    copy_ready_percent = 100;
    round_trip = 200;
    completion_any_port = 0;
    hold_demand_completions = 0;
    hold_copy_completions = 0;
    demand_hold.delete();
  endfunction

  function automatic int demand_entries_busy();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++)
      count += entry_busy[i];
    return count;
  endfunction

  // final data check through the bench's own image
  function automatic void audit();
    region_entry_t entry;
    location_t location;
    logic [63:0] seen;
    int errors;
    errors = 0;
    foreach (logical[key]) begin
      if (region_unchecked[key[32:25]])
        continue;
      entry = region_now(key[32:25]);
      location = map_line(hash_rows[entry.old_color], entry.frame, key[32:25], key[24:0]);
      seen = image_read(location);
      if (seen !== logical[key]) begin
        errors++;
        if (errors < 5)
          fail("audit", $sformatf("region %02h line %07h holds %016h at %s, expected %016h",
                                  key[32:25], key[24:0], seen, location_text(location), logical[key]));
      end
    end
    foreach (migrations[m]) begin
      if (migrations[m].aborted || region_unchecked[migrations[m].region])
        continue;
      entry = region_now(migrations[m].region);
      for (int line = migrations[m].start; line < int'(REGION_END); line++) begin
        longint key;
        key = line_key(migrations[m].region, 25'(line));
        location = map_line(hash_rows[entry.old_color], entry.frame, migrations[m].region, 25'(line));
        seen = image_read(location);
        if (seen !== logical_content(key)) begin
          errors++;
          if (errors < 5)
            fail("audit", $sformatf("migrated region %02h line %07h holds %016h, expected %016h",
                                    migrations[m].region, line, seen, logical_content(key)));
        end
      end
    end
    if (errors > 0)
      fail("audit", $sformatf("%0d lines differ from their content", errors));
  endfunction

  function automatic void initialize();
    for (int r = 0; r < 256; r++) begin
      home_set[r] = 0;
      region_unchecked[r] = 0;
      region_versions[r].delete();
      rebases[r].delete();
    end
    for (int h = 0; h < 64; h++) begin
      hash_rows[h] = '0;
      entry_busy[h] = 0;
      copy_id_since[h] = 0;
    end
    ready_versions.delete();
    ready_write_begin(0);
    ready_versions[0].done = 0;
    for (int p = 0; p < 2; p++) begin
      port_serial[p] = 0;
      accepted_count[p] = 0;
      for (int c = 0; c < 16; c++)
        last_serial[p][c] = -1;
    end
    clear_copy_state();
    memory_defaults();
    void'($value$plusargs("copy_entries=%d", copy_entries));
    for (int c = 0; c < 16; c++)
      credit_low_at[c] = 0;
    for (int b = 0; b < 4; b++)
      copy_near_at[b] = 0;
    for (int b = 0; b < 5; b++)
      in_flight[b] = 0;
    port_seen_edge[0] = 0;
    port_seen_edge[1] = 0;
  endfunction

endpackage
