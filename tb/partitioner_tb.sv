`timescale 1ns/1ps

module partitioner_tb;

  import partitioner_reference::*;
  import scoreboard::*;

  // clocks
  logic clk;
  logic ring_clk;
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an odd offset so that no edge meets a core edge
  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic rst_n;
  logic ring_rst_n;
  logic req0_valid;
  logic [63:0] req0_data;
  logic req0_ready;
  logic req1_valid;
  logic [63:0] req1_data;
  logic req1_ready;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [3:0] cmd_valid;
  logic [3:0][63:0] cmd_data;
  logic [15:0] credit_return;
  logic [3:0] completion_valid;
  logic [3:0][6:0] completion_entry;
  logic copy_rd_valid;
  logic [4:0] copy_rd_slot;
  logic [1:0] copy_rd_beat;
  logic [255:0] copy_rd_data;
  logic copy_wr_valid;
  logic [3:0] copy_wr_channel;
  logic [5:0] copy_wr_id;
  logic [1:0] copy_wr_beat;
  logic [255:0] copy_wr_data;
  logic copy_wr_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  partitioner dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req0_valid),
    .req0_data(req0_data),
    .req0_ready(req0_ready),
    .req1_valid(req1_valid),
    .req1_data(req1_data),
    .req1_ready(req1_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .cmd0_valid(cmd_valid[0]),
    .cmd0_data(cmd_data[0]),
    .cmd1_valid(cmd_valid[1]),
    .cmd1_data(cmd_data[1]),
    .cmd2_valid(cmd_valid[2]),
    .cmd2_data(cmd_data[2]),
    .cmd3_valid(cmd_valid[3]),
    .cmd3_data(cmd_data[3]),
    .credit_return(credit_return),
    .completion0_valid(completion_valid[0]),
    .completion0_entry(completion_entry[0]),
    .completion1_valid(completion_valid[1]),
    .completion1_entry(completion_entry[1]),
    .completion2_valid(completion_valid[2]),
    .completion2_entry(completion_entry[2]),
    .completion3_valid(completion_valid[3]),
    .completion3_entry(completion_entry[3]),
    .copy_rd_valid(copy_rd_valid),
    .copy_rd_slot(copy_rd_slot),
    .copy_rd_beat(copy_rd_beat),
    .copy_rd_data(copy_rd_data),
    .copy_wr_valid(copy_wr_valid),
    .copy_wr_channel(copy_wr_channel),
    .copy_wr_id(copy_wr_id),
    .copy_wr_beat(copy_wr_beat),
    .copy_wr_data(copy_wr_data),
    .copy_wr_ready(copy_wr_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  memory_side u_memory (
    .clk(clk),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .credit_return(credit_return),
    .completion_valid(completion_valid),
    .completion_entry(completion_entry),
    .copy_rd_valid(copy_rd_valid),
    .copy_rd_slot(copy_rd_slot),
    .copy_rd_beat(copy_rd_beat),
    .copy_rd_data(copy_rd_data),
    .copy_wr_valid(copy_wr_valid),
    .copy_wr_channel(copy_wr_channel),
    .copy_wr_id(copy_wr_id),
    .copy_wr_beat(copy_wr_beat),
    .copy_wr_data(copy_wr_data),
    .copy_wr_ready(copy_wr_ready)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // reset observation
  int core_reset_edges = 0;
  int release_edges = 0;
  bit ready_seen_after_release = 1;
  int reset_ready_failures = 0;

  always @(posedge clk) begin
    scoreboard::cycle++;
    core_in_reset = !rst_n;
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1)
        scoreboard::core_reset();
      release_edges = 0;
    end else begin
      if (core_reset_edges > 0) begin
        release_edges = 1;
        ready_seen_after_release = 0;
      end else if (release_edges > 0) begin
        release_edges++;
      end
      core_reset_edges = 0;
    end
  end

  always @(negedge clk) begin
    // the ready that the next edge samples: low from the second edge of a core reset up to the
    // edge that samples rst_n high, as the logic behind the ports is in reset from the first;
    // shown three times at most, so that the other checks still show
    if (core_reset_edges >= 1 && (req0_ready !== 1'b0 || req1_ready !== 1'b0)) begin
      reset_ready_failures++;
      if (reset_ready_failures <= 3)
        fail("reset_ready", $sformatf("request ready is %b%b at edge %0d of a core reset",
                                      req1_ready, req0_ready, core_reset_edges + 1));
    end
    if (core_reset_edges >= 2) begin
      if (req0_ready !== 1'b0 || req1_ready !== 1'b0)
        fail("reset_outputs", "a request ready is high during the core reset");
      if (cmd_valid !== 4'b0000)
        fail("reset_outputs", "a command bus is valid during the core reset");
      if (copy_wr_valid !== 1'b0)
        fail("reset_outputs", "copy_wr_valid is high during the core reset");
    end
    if (release_edges > 0 && !ready_seen_after_release) begin
      if (req0_ready === 1'b1 && req1_ready === 1'b1) begin
        ready_seen_after_release = 1;
      end else if (release_edges > 4) begin
        fail("ready_after_reset", "request ready did not rise within four cycles of the reset");
        ready_seen_after_release = 1;
      end
    end
  end

  // request ports
  logic [63:0] source [2][$];
  bit source_isolated [2][$];
  bit offer_valid [2];
  logic [63:0] offer_word [2];
  bit offer_isolated [2];
  int offer_age [2];
  bit generator_on [2];
  longint accepted_cycle [int];
  int first_tags [$];
  bit mark_first = 0;
  bit hot_issue = 0;
  int hot_accepted = 0;

  // a second read of the line a cycle later, on the other port, must be held by stage 1
  longint second_read_at = -1;
  int second_read_port = 0;
  int second_read_line = 0;
  int second_reads = 0;

  initial begin
    req0_valid = 0;
    req1_valid = 0;
    req0_data = '0;
    req1_data = '0;
    for (int p = 0; p < 2; p++) begin
      offer_valid[p] = 0;
      offer_age[p] = 0;
      offer_isolated[p] = 0;
      generator_on[p] = 0;
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic ready;
      logic [63:0] word;
      ready = p == 0 ? req0_ready : req1_ready;
      if (!offer_valid[p]) begin
        if (source[p].size() > 0) begin
          offer_word[p] = source[p].pop_front();
          offer_isolated[p] = source_isolated[p].pop_front();
          offer_valid[p] = 1;
          offer_age[p] = 0;
        end else if (generator_on[p] && make_request(p, word)) begin
          offer_word[p] = word;
          offer_isolated[p] = 0;
          offer_valid[p] = 1;
          offer_age[p] = 0;
        end
      end
      if (p == 0) begin
        req0_valid = offer_valid[0];
        req0_data = offer_valid[0] ? offer_word[0] : '0;
      end else begin
        req1_valid = offer_valid[1];
        req1_data = offer_valid[1] ? offer_word[1] : '0;
      end
      if (offer_valid[p] && ready === 1'b1) begin
        if (rst_n && !core_in_reset) begin
          request_t request;
          request = offer_word[p];
          accept(p, offer_word[p], scoreboard::cycle + 1, offer_isolated[p]);
          accepted_cycle[request.tag] = scoreboard::cycle + 1;
          if (hot_issue)
            hot_accepted++;
          if (mark_first && release_edges > 0 && release_edges <= 8) begin
            first_tags.push_back(request.tag);
            if (first_tags.size() >= 2)
              mark_first = 0;
          end
        end
        offer_valid[p] = 0;
      end else if (offer_valid[p]) begin
        offer_age[p]++;
        if (offer_age[p] == 20000)
          fail("progress", $sformatf("port %0d has offered a request for 20000 cycles", p));
      end
    end
  end

  // traffic generator
  typedef struct {
    logic [7:0] region;
    logic [3:0] owner;
  } target_t;

  target_t targets [$];
  logic [24:0] line_pool [256][$];
  int write_percent = 35;
  int idle_percent = 0;
  int owner_fault_percent = 0;
  int reserved_percent = 0;
  int bad_bits_percent = 0;
  int bus_only = -1;
  int channel_only = -1;
  int migrating_percent = 0;
  bit lines_by_port = 0;
  int migrating_below = 16;
  int migrating_above = 200;
  logic [3:0] migrating_owner;
  logic [3:0] other_owner;
  int other_owner_percent = 0;
  logic [15:0] tag_counter [2];

  function automatic logic [15:0] new_tag(int p);
    logic [15:0] tag;
    for (int i = 0; i < 40000; i++) begin
      tag_counter[p] = tag_counter[p] + 1;
      tag = {p[0], tag_counter[p][14:0]};
      if (!pending.exists(tag))
        return tag;
    end
    fail("bench", "no free tag");
    return 0;
  endfunction

  function automatic logic [63:0] request_word(int p, logic [1:0] kind, logic [3:0] requester,
                                               logic [7:0] region, logic [24:0] line);
    return {2'b00, kind, new_tag(p), requester, line_address(region, line)};
  endfunction

  function automatic bit line_fits(logic [7:0] region, logic [24:0] line);
    region_entry_t entry;
    location_t location;
    if (bus_only < 0 && channel_only < 0)
      return 1;
    entry = region_now(region);
    location = map_line(hash_rows[entry.old_color], entry.frame, region, line);
    if (bus_only >= 0 && location.channel[3:2] != bus_only)
      return 0;
    if (channel_only >= 0 && location.channel != channel_only)
      return 0;
    return 1;
  endfunction

  function automatic logic [24:0] pick_line(logic [7:0] region);
    logic [24:0] line;
    if (line_pool[region].size() == 0)
      for (int i = 0; i < 2000 && line_pool[region].size() < 512; i++) begin
        line = 25'(random32());
        if (line < 25'h1fff000 && line_fits(region, line))
          line_pool[region].push_back(line);
      end
    return line_pool[region][random_below(line_pool[region].size())];
  endfunction

  function automatic logic [24:0] line_on_channel(logic [7:0] region, int channel);
    region_entry_t entry;
    location_t location;
    logic [24:0] line;
    entry = region_now(region);
    for (int i = 0; i < 4000; i++) begin
      line = 25'(random32()) & 25'h0ffffff;
      location = map_line(hash_rows[entry.old_color], entry.frame, region, line);
      if (location.channel == channel)
        return line;
    end
    fail("bench", $sformatf("no line of region %02h found on channel %0d", region, channel));
    return 0;
  endfunction

  // the copier's issue line as the copy reads on the buses show it
  function automatic int model_issue_line();
    int line;
    if (copy_read_seen.last(line))
      return line + 1;
    return migrations[current_migration].start;
  endfunction

  function automatic bit make_request(int p, output logic [63:0] word);
    target_t target;
    logic [24:0] line;
    logic [1:0] kind;
    logic [3:0] requester;
    int low;
    int high;
    if (targeting) begin
      if (second_read_at == scoreboard::cycle && p == second_read_port) begin
        word = request_word(p, KIND_READ, migrating_owner, migrations[current_migration].region, 25'(second_read_line));
        target_tag[word[59:44]] = 1;
        second_reads++;
        return 1;
      end
      if (target_offer_at != scoreboard::cycle || target_line >= int'(REGION_END))
        return 0;
      word = request_word(p, KIND_READ, migrating_owner, migrations[current_migration].region, 25'(target_line));
      target_tag[word[59:44]] = 1;
      target_delay[target_line] = -1;
      target_offer_at = -1;
      second_read_at = scoreboard::cycle + 1;
      second_read_port = 1 - p;
      second_read_line = target_line;
      return 1;
    end
    if (hot_issue && migration_active() && model_issue_line() < int'(REGION_END)) begin
      word = request_word(p, KIND_READ, migrating_owner, migrations[current_migration].region,
                          25'(model_issue_line()));
      return 1;
    end
    if (chance(idle_percent))
      return 0;
    kind = chance(write_percent) ? KIND_WRITE : KIND_READ;
    if (migrating_percent > 0 && migration_active() && chance(migrating_percent)) begin
      low = migration_done_line() - migrating_below;
      high = migration_done_line() + migrating_above;
      if (low < migrations[current_migration].start)
        low = migrations[current_migration].start;
      if (high > int'(REGION_END) - 1)
        high = int'(REGION_END) - 1;
      if (high < low)
        high = low;
      line = 25'(low + random_below(high - low + 1));
      requester = chance(other_owner_percent) ? other_owner : migrating_owner;
      word = request_word(p, kind, requester, migrations[current_migration].region, line);
      return 1;
    end
    if (targets.size() == 0)
      return 0;
    target = targets[random_below(targets.size())];
    line = pick_line(target.region);
    if (lines_by_port)
      line[0] = 1'(p);
    requester = target.owner;
    if (chance(owner_fault_percent))
      requester = requester + 4'd1 + 4'(random_below(14));
    if (chance(reserved_percent))
      kind = 2'd2 + 2'(random_below(2));
    word = request_word(p, kind, requester, target.region, line);
    if (chance(bad_bits_percent)) begin
      if (chance(50))
        word[6:0] = 7'(1 + random_below(127));
      else
        word[63:62] = 2'(1 + random_below(3));
    end
    return 1;
  endfunction

  task automatic traffic_off();
    generator_on[0] = 0;
    generator_on[1] = 0;
  endtask

  task automatic traffic_on();
    generator_on[0] = 1;
    generator_on[1] = 1;
  endtask

  task automatic traffic_defaults();
    write_percent = 35;
    idle_percent = 0;
    owner_fault_percent = 0;
    reserved_percent = 0;
    bad_bits_percent = 0;
    bus_only = -1;
    channel_only = -1;
    migrating_percent = 0;
    other_owner_percent = 0;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push_request(int p, logic [63:0] word, bit isolated);
    source[p].push_back(word);
    source_isolated[p].push_back(isolated);
  endtask

  // tables through the ring
  task automatic load_hash_row(int row_index, logic [255:0] hash_row);
    if (!hash_row_legal(hash_row))
      fail("bench", $sformatf("hash row %0d breaks the pivot rules", row_index));
    for (int w = 0; w < 8; w++)
      u_ring.write(HASH_BASE + 16'(8 * row_index + w), hash_row[32 * w +: 32]);
    hash_rows[row_index] = hash_row;
  endtask

  task automatic load_region(int region, logic [31:0] word);
    region_write_begin(region, word);
    u_ring.write(REGION_BASE + 16'(region), word);
    region_write_end(region);
  endtask

  task automatic set_ready(bit value);
    ready_write_begin(value);
    u_ring.write(CONTROL, {31'd0, value});
    ready_write_end();
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string check);
    logic [31:0] data;
    u_ring.read(address, data);
    if (data !== expected)
      fail(check, $sformatf("register %04h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic check_error_log(logic [31:0] expected, string where);
    logic [31:0] data;
    u_ring.read(ERROR_LOG, data);
    if (data[4:0] !== expected[4:0])
      fail("error_log", $sformatf("%s: error log reads %02h, expected %02h", where, data[4:0], expected[4:0]));
    if (data[4:0] != 0)
      u_ring.write(ERROR_LOG, {27'd0, data[4:0]});
  endtask

  // hash rows: random invertible pivot columns, rows listed in clean keep only their pivot
  function automatic logic [255:0] make_hash_row(int pivot_of_row [8], logic [7:0] clean);
    logic [27:0] rows [8];
    logic [27:0] mask;
    int a;
    int b;
    mask = '0;
    for (int k = 0; k < 8; k++)
      mask[pivot_of_row[k]] = 1;
    for (int k = 0; k < 8; k++) begin
      rows[k] = clean[k] ? 28'd0 : (28'(random32()) & ~mask);
      rows[k][pivot_of_row[k]] = 1;
    end
    for (int i = 0; i < 40; i++) begin
      a = random_below(8);
      b = random_below(8);
      if (a != b && !clean[a])
        rows[a] = rows[a] ^ rows[b];
    end
    return {4'd0, mask, rows[7], rows[6], rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
  endfunction

  // eight distinct pivot columns drawn from [low, high]
  function automatic void draw_pivots(int low, int high, inout int pivot_of_row [8]);
    bit used [25];
    int column;
    for (int i = 0; i < 25; i++)
      used[i] = 0;
    for (int k = 0; k < 8; k++) begin
      if (pivot_of_row[k] >= 0)
        used[pivot_of_row[k]] = 1;
    end
    for (int k = 0; k < 8; k++) begin
      if (pivot_of_row[k] >= 0)
        continue;
      do
        column = low + random_below(high - low + 1);
      while (used[column]);
      used[column] = 1;
      pivot_of_row[k] = column;
    end
  endfunction

  function automatic logic [255:0] random_hash_row();
    int pivot_of_row [8];
    for (int k = 0; k < 8; k++)
      pivot_of_row[k] = -1;
    draw_pivots(0, 24, pivot_of_row);
    return make_hash_row(pivot_of_row, 8'h00);
  endfunction

  // pivots of both colors in line bits 14:7, so both colors use the same packed bits
  function automatic logic [255:0] shared_pivot_row();
    int pivot_of_row [8];
    for (int k = 0; k < 8; k++)
      pivot_of_row[k] = -1;
    draw_pivots(7, 14, pivot_of_row);
    return make_hash_row(pivot_of_row, 8'h00);
  endfunction

  // channel bits 3:2 are line bits 24 and 23, so the last lines of a region use bus 3
  function automatic logic [255:0] bus_three_row();
    int pivot_of_row [8];
    for (int k = 0; k < 8; k++)
      pivot_of_row[k] = -1;
    pivot_of_row[2] = 24;
    pivot_of_row[3] = 23;
    draw_pivots(0, 22, pivot_of_row);
    return make_hash_row(pivot_of_row, 8'h0c);
  endfunction

  // pivot sets that move the kept bits far from their own positions: runs at either end and
  // in the middle, adjacent pairs, alternating and spread columns, and random draws
  localparam int PIVOT_SETS = 16;

  function automatic logic [255:0] pivot_set_row(int set);
    int pivot_of_row [8];
    int columns [8];
    for (int k = 0; k < 8; k++)
      pivot_of_row[k] = -1;
    case (set)
      0: columns = '{0, 1, 2, 3, 4, 5, 6, 7};
      1: columns = '{17, 18, 19, 20, 21, 22, 23, 24};
      2: columns = '{8, 9, 10, 11, 12, 13, 14, 15};
      3: columns = '{16, 17, 18, 19, 20, 21, 22, 23};
      4: columns = '{0, 2, 4, 6, 8, 10, 12, 14};
      5: columns = '{10, 12, 14, 16, 18, 20, 22, 24};
      6: columns = '{0, 1, 11, 12, 18, 19, 23, 24};
      7: columns = '{0, 3, 6, 9, 12, 15, 18, 21};
      8: columns = '{3, 7, 11, 15, 19, 22, 23, 24};
      9: columns = '{1, 2, 3, 4, 5, 6, 7, 8};
      10: columns = '{0, 24, 1, 23, 2, 22, 12, 13};
      11: columns = '{4, 5, 6, 7, 8, 9, 10, 11};
      12: columns = '{15, 16, 17, 18, 21, 22, 23, 24};
      default: columns = '{-1, -1, -1, -1, -1, -1, -1, -1};
    endcase
    for (int k = 0; k < 8; k++)
      pivot_of_row[k] = columns[(k + set) % 8];
    draw_pivots(0, 24, pivot_of_row);
    return make_hash_row(pivot_of_row, 8'h00);
  endfunction

  // region plan
  localparam int STABLE_REGIONS = 6;
  logic [7:0] stable_region [8] = '{8'h03, 8'h1c, 8'h25, 8'h4a, 8'h77, 8'h9e, 8'hc1, 8'hf6};
  logic [7:0] stable_frame [8] = '{8'h10, 8'h21, 8'h32, 8'h43, 8'h54, 8'h65, 8'h76, 8'h87};
  localparam logic [7:0] MIGRATING_REGION = 8'h5b;
  localparam logic [3:0] MIGRATING_OWNER = 4'd9;
  localparam logic [5:0] MIGRATING_COLOR = 6'd8;
  localparam logic [5:0] MIGRATING_NEW_COLOR = 6'd40;
  localparam logic [7:0] MIGRATING_FRAME = 8'h98;
  localparam logic [7:0] MIGRATING_NEW_FRAME = 8'he1;

  function automatic void add_target(logic [7:0] region, logic [3:0] owner);
    target_t target;
    target.region = region;
    target.owner = owner;
    targets.push_back(target);
  endfunction

  task automatic load_stable_regions(int count);
    for (int i = 0; i < count; i++)
      load_hash_row(i, random_hash_row());
    for (int i = 0; i < count; i++) begin
      load_region(stable_region[i], region_word(1, 4'(i + 1), 6'(i), 6'(i), 2'd0, stable_frame[i]));
      add_target(stable_region[i], 4'(i + 1));
    end
  endtask

  task automatic load_migrating_region(logic [255:0] old_row, logic [255:0] new_row);
    load_hash_row(MIGRATING_COLOR, old_row);
    load_hash_row(MIGRATING_NEW_COLOR, new_row);
    load_region(MIGRATING_REGION, region_word(1, MIGRATING_OWNER, MIGRATING_COLOR, MIGRATING_COLOR,
                                              2'd0, MIGRATING_FRAME));
    migrating_owner = MIGRATING_OWNER;
  endtask

  // software's migration start
  task automatic start_migration(logic [7:0] region, int start, logic [5:0] new_color,
                                 logic [7:0] new_frame);
    region_entry_t entry;
    entry = region_now(region);
    entry.new_color = new_color;
    entry.state = 2'd1;
    load_region(region, entry);
    u_ring.write(MIGRATE_TARGET, {10'd0, new_frame, new_color, region});
    u_ring.write(MIGRATE_START, 32'(start));
    migration_begin(region, start, new_color, new_frame);
    u_ring.write(MIGRATE_COMMAND, 32'd1);
    migration_started();
    note($sformatf("migration of region %02h from line %07h to color %0d frame %02h started",
                   region, start, new_color, new_frame));
  endtask

  task automatic wait_migration_end(int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (migration_active() && waited < limit) begin
      wait_cycles(50);
      waited += 50;
    end
    if (migration_active()) begin
      fail("migration_progress", $sformatf("migration stopped at done line %07h",
                                           migration_done_line()));
      return;
    end
    status = 1;
    for (int i = 0; i < 50 && status[0]; i++)
      u_ring.read(MIGRATE_STATUS, status);
    if (status[0]) begin
      fail("migration_end", "the status register still shows the migration active");
      return;
    end
    migration_end_seen();
    expect_register(REGION_BASE + 16'(migrations[current_migration].region), migration_end_entry(),
                    "migration_end");
    expect_register(MIGRATE_DONE, 32'(REGION_END), "migration_end");
    note($sformatf("migration of region %02h finished, %0d copy reads, %0d copy writes",
                   migrations[current_migration].region, copy_reads, copy_writes));
  endtask

  // every line of the last migration is read back through the partitioner
  task automatic sweep_migration(int index);
    region_entry_t entry;
    int line;
    int p;
    entry = region_now(migrations[index].region);
    p = 0;
    for (line = migrations[index].start; line < int'(REGION_END); line++) begin
      push_request(p, request_word(p, KIND_READ, entry.owner, migrations[index].region, 25'(line)), 0);
      p = 1 - p;
      if (source[0].size() > 64)
        wait_cycles(32);
    end
  endtask

  // sparse traffic, so that the latency bound meets uncontended requests in every run
  task automatic sparse_traffic(int cycles);
    traffic_off();
    traffic_defaults();
    idle_percent = 90;
    traffic_on();
    wait_cycles(cycles);
    traffic_off();
    drain(4000);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    traffic_off();
    while ((source[0].size() != 0 || source[1].size() != 0 || offer_valid[0] || offer_valid[1] ||
            pending.size() != 0 || !u_memory.idle()) && waited < limit) begin
      wait_cycles(10);
      waited += 10;
    end
    if (pending.size() != 0) begin
      int shown;
      shown = 0;
      foreach (pending[tag]) begin
        if (shown < 4)
          fail("lost_command", $sformatf("request %016h (port %0d, accepted %0d) never reached a bus",
                                         pending[tag].word, pending[tag].port, pending[tag].accepted));
        shown++;
      end
    end else if (!u_memory.idle() || source[0].size() != 0 || source[1].size() != 0) begin
      fail("drain", "traffic did not drain");
    end
  endtask

  // core reset for some cycles, changed away from the clock edges
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1;
  endtask

  task automatic set_ring_reset(logic value);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = value;
  endtask

  // checks of the ring protocol
  task automatic ring_protocol();
    logic [3:0] first;
    logic [3:0] second;
    logic [63:0] response;
    bit done;
    flit_t flit;
    logic [31:0] data;
    bit error;

    // forwarding
    u_ring.send_raw(flit_word(8'd1, RING_READ, CONTROL, 4'd3, 32'd0));
    u_ring.send_raw(flit_word(8'd5, RING_WRITE, REGION_BASE, 4'd4, 32'h1234_5678));
    u_ring.send_raw(flit_word(8'd0, RING_RESPONSE, ERROR_LOG, 4'd7, 32'h0bad_cafe));
    u_ring.send_raw(flit_word(8'd9, RING_RESPONSE, MIGRATE_DONE, 4'd8, 32'h0000_0001));
    u_ring.send_raw(flit_word(8'd255, RING_WRITE, CONTROL, 4'd9, 32'h0000_0001));
    u_ring.wait_ring(8);

    // unmapped address
    u_ring.access(RING_READ, 16'h0500, 32'd0, data, error);
    if (!error || data !== 32'd0)
      fail("ring_error", $sformatf("read of unmapped register 0500 gives data %08h error %0d", data, error));
    check_error_log(32'(1 << LOG_UNMAPPED), "unmapped read");
    expect_register(ERROR_LOG, 32'd0, "error_log");

    // a second access while the first is in progress is refused
    u_ring.launch(RING_READ, CONTROL, 32'd0, first);
    u_ring.launch(RING_READ, MIGRATE_STATUS, 32'd0, second);
    u_ring.await(second, response, done);
    flit = response;
    if (!done || !flit.error)
      fail("ring_error", "a second access during an access was not answered with an error");
    u_ring.await(first, response, done);
    flit = response;
    if (!done || flit.error)
      fail("ring_error", "the first of two accesses was not answered normally");

    // response waits while flits pass
    u_ring.launch(RING_READ, MIGRATE_START, 32'd0, first);
    for (int i = 0; i < 12; i++)
      u_ring.send_raw(flit_word(8'd2, RING_READ, CONTROL, 4'(i), 32'd0));
    u_ring.await(first, response, done);
    if (!done)
      fail("ring_response", "no response after a stream of forwarded flits");
  endtask

  task automatic readback_tables(int count);
    for (int i = 0; i < count; i++)
      expect_register(REGION_BASE + 16'(stable_region[i]), region_now(stable_region[i]), "readback");
    for (int w = 0; w < 8; w++)
      expect_register(HASH_BASE + 16'(8 + w), hash_rows[1][32 * w +: 32], "readback");
  endtask

  // a stream of one request a cycle on port 0, each to the next bus, is uncontended, so the
  // write's bubble shows as the first request that takes one cycle more to its bus
  task automatic entry_switch(logic [7:0] region, logic [3:0] owner, logic [3:0] new_owner);
    region_entry_t entry;
    location_t location;
    logic [24:0] line;
    int tags [$];
    int bubble;
    int latency;
    int shown;
    entry = region_now(region);
    for (int i = 0; i < 240; i++) begin
      do begin
        line = 25'(random32()) & 25'h0ffffff;
        location = map_line(hash_rows[entry.old_color], entry.frame, region, line);
      end while (location.channel[3:2] != 2'(i % 4));
      tags.push_back(0);
    end
    @(posedge clk);
    for (int i = 0; i < 240; i++) begin
      logic [63:0] word;
      do begin
        line = 25'(random32()) & 25'h0ffffff;
        location = map_line(hash_rows[entry.old_color], entry.frame, region, line);
      end while (location.channel[3:2] != 2'(i % 4));
      word = request_word(0, KIND_READ, owner, region, line);
      tags[i] = word[59:44];
      push_request(0, word, 0);
    end
    wait_cycles(60);
    entry.owner = new_owner;
    load_region(region, entry);
    drain(3000);
    bubble = -1;
    for (int i = 1; i < 240 && bubble < 0; i++) begin
      latency = int'(seen_cycle[tags[i]] - accepted_cycle[tags[i]]);
      if (latency > int'(seen_cycle[tags[i - 1]] - accepted_cycle[tags[i - 1]]))
        bubble = i;
    end
    if (bubble < 2) begin
      fail("entry_switch", "no stage 1 bubble was seen in a stream of requests during a region write");
      return;
    end
    shown = 0;
    for (int i = 0; i < 240; i++) begin
      bit expected_fault;
      expected_fault = i >= bubble - 1;
      if (seen_fault[tags[i]] != expected_fault && shown < 3) begin
        fail("entry_switch", $sformatf("request %0d of the stream (request %0d held by the bubble) used the %s entry",
                                       i, bubble, seen_fault[tags[i]] ? "new" : "old"));
        shown++;
      end
    end
    entry.owner = owner;
    load_region(region, entry);
  endtask

  // tests
  task automatic test_tables();
    region_entry_t entry;

    ring_protocol();
    load_stable_regions(STABLE_REGIONS);
    load_hash_row(6, random_hash_row());
    load_hash_row(7, random_hash_row());
    load_region(8'h66, region_word(0, 4'd10, 6'd6, 6'd7, 2'd0, 8'ha5));
    load_region(8'h88, region_word(1, 4'd11, 6'd7, 6'd6, 2'd3, 8'hb6));
    add_target(8'h66, 4'd10);
    add_target(8'h88, 4'd11);
    readback_tables(STABLE_REGIONS);
    expect_register(REGION_BASE + 16'h66, region_now(8'h66), "readback");
    expect_register(REGION_BASE + 16'h88, region_now(8'h88), "readback");
    expect_register(CONTROL, 32'd0, "readback");

    // every request faults while the tables are not ready
    for (int i = 0; i < 40; i++)
      push_request(i % 2, request_word(i % 2, KIND_WRITE, targets[i % 8].owner, targets[i % 8].region,
                                       pick_line(targets[i % 8].region)), 0);
    drain(2000);
    set_ready(1);
    expect_register(CONTROL, 32'd1, "readback");

    // requests sent alone, which the scoreboard must judge uncontended
    wait_cycles(100);
    for (int i = 0; i < 48; i++) begin
      target_t target;
      target = targets[i % 6];
      push_request(i % 2, request_word(i % 2, (i % 3 == 0) ? KIND_WRITE : KIND_READ, target.owner,
                                       target.region, pick_line(target.region)), 1);
      wait_cycles(24);
    end
    drain(2000);
    note($sformatf("latency: %0d uncontended requests, longest %0d cycles to the bus, sampled at edge %0d",
                   latency_count, latency_max, latency_max + 1));

    // faults and reserved types at full rate
    owner_fault_percent = 25;
    reserved_percent = 10;
    bad_bits_percent = 8;
    write_percent = 40;
    traffic_on();
    wait_cycles(3000);
    traffic_off();
    drain(4000);
    traffic_defaults();

    // owner change of a region under traffic
    other_owner = 4'd12;
    traffic_on();
    wait_cycles(200);
    entry = region_now(stable_region[2]);
    entry.owner = 4'd12;
    load_region(stable_region[2], entry);
    targets[2].owner = 4'd12;
    wait_cycles(300);
    entry.owner = 4'd3;
    load_region(stable_region[2], entry);
    targets[2].owner = 4'd3;
    wait_cycles(300);
    traffic_off();
    drain(4000);

    // the table write reaches the request in stage 2 and every later one
    entry_switch(stable_region[3], 4'd4, 4'd13);

    // one region for each pivot set, mapped on both ports
    for (int set = 0; set < PIVOT_SETS; set++) begin
      load_hash_row(16 + set, pivot_set_row(set));
      load_region(8'hb0 + 8'(set), region_word(1, 4'(set), 6'(16 + set), 6'(16 + set), 2'd0, 8'hf0 + 8'(set)));
    end
    for (int i = 0; i < 48 * PIVOT_SETS; i++) begin
      int set;
      set = (i / 2) % PIVOT_SETS;
      push_request(i % 2, request_word(i % 2, chance(30) ? KIND_WRITE : KIND_READ, 4'(set), 8'hb0 + 8'(set),
                                       25'(random32())), 0);
      if (source[0].size() > 32)
        wait_cycles(16);
    end
    drain(4000);

    // staged hash words are kept over accesses to other registers until word 7 commits them
    begin
      logic [255:0] row;
      logic [31:0] data;
      row = pivot_set_row(PIVOT_SETS);
      for (int w = 0; w < 7; w++) begin
        u_ring.write(HASH_BASE + 16'(8 * 15 + w), row[32 * w +: 32]);
        if (w == 2)
          u_ring.write(MIGRATE_TARGET, 32'h0007_1234);
        if (w == 4)
          u_ring.read(HASH_BASE + 16'(8 * 16 + 4), data);
        if (w == 5)
          u_ring.write(REGION_BASE + 16'hbf, region_now(8'hbf));
      end
      u_ring.write(MIGRATE_START, 32'h0000_0040);
      u_ring.write(HASH_BASE + 16'(8 * 15 + 7), row[255:224]);
      hash_rows[15] = row;
      for (int w = 0; w < 8; w++)
        expect_register(HASH_BASE + 16'(8 * 15 + w), row[32 * w +: 32], "hash_staging");
    end

    // migration registers
    u_ring.write(MIGRATE_TARGET, 32'h0015_2a5b);
    expect_register(MIGRATE_TARGET, 32'h0015_2a5b, "readback");
    u_ring.write(MIGRATE_START, 32'h01ff_ff00);
    expect_register(MIGRATE_START, 32'h01ff_ff00, "readback");
    expect_register(MIGRATE_STATUS, 32'd0, "readback");
    check_error_log(32'h00, "after the table tests");
  endtask

  task automatic test_workload();
    longint window_start;
    longint window_count;
    int lines;
    real rate;
    real copy_rate;

    load_stable_regions(8);
    load_migrating_region(random_hash_row(), random_hash_row());
    set_ready(1);
    wait_cycles(100);

    // port 0 takes even lines and port 1 odd ones, so the figure holds only for traffic in
    // which the two ports never present one line in the same cycle; +random_lines runs the same
    // workload with random lines on both ports, and the collide run checks same-line pairs
    lines = 2048;
    write_percent = 35;
    lines_by_port = 1;
    if ($test$plusargs("random_lines"))
      lines_by_port = 0;
    traffic_on();
    wait_cycles(200);
    start_migration(MIGRATING_REGION, int'(REGION_END) - lines, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    wait_cycles(500);

    window_start = scoreboard::cycle;
    window_count = accepted_count[0] + accepted_count[1];
    wait_cycles(10000);
    rate = real'(accepted_count[0] + accepted_count[1] - window_count) /
           real'(scoreboard::cycle - window_start);
    note($sformatf("steady window of %0d cycles from cycle %0d, migration at line %07h",
                   scoreboard::cycle - window_start, window_start, migration_done_line()));
    $display("FIGURE requests_per_cycle %0.4f", rate);

    wait_migration_end(60000);
    copy_rate = real'(migrations[current_migration].end_sent - migrations[current_migration].first_copy_read) /
                real'(lines);
    $display("FIGURE copy_cycles_per_line %0.2f", copy_rate);
    life_report();
    traffic_off();
    lines_by_port = 0;
    sweep_migration(current_migration);
    drain(8000);
  endtask

  task automatic test_migrate();
    int lines;
    int start;
    region_entry_t entry;
    int channel;
    location_t location;

    load_stable_regions(4);
    load_migrating_region(shared_pivot_row(), shared_pivot_row());
    set_ready(1);
    copy_ready_percent = 70;
    lines = 1024;
    start = int'(REGION_END) - lines;

    // give part of the region written content
    for (int i = 0; i < 300; i++)
      push_request(i % 2, request_word(i % 2, KIND_WRITE, MIGRATING_OWNER, MIGRATING_REGION,
                                       25'(start + random_below(lines))), 0);
    drain(4000);

    // writes to the first lines around the start
    fork
      begin
        for (int i = 0; i < 1400; i++) begin
          int p;
          p = i % 2;
          if (source[p].size() < 2)
            push_request(p, request_word(p, chance(70) ? KIND_WRITE : KIND_READ, MIGRATING_OWNER,
                                         MIGRATING_REGION, 25'(start + random_below(4))), 0);
          @(negedge clk);
        end
      end
      begin
        wait_cycles(300);
        hold_completion_line = int'(REGION_END) - 1;
        start_migration(MIGRATING_REGION, start, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
      end
    join

    // traffic into the migrating region around its pointers
    migrating_percent = 60;
    migrating_below = 24;
    migrating_above = 160;
    write_percent = 50;
    traffic_on();
    wait_cycles(1500);

    // a start while the migration runs is ignored and logged
    u_ring.write(MIGRATE_COMMAND, 32'd1);
    check_error_log(32'(1 << LOG_START_ACTIVE), "start while active");

    // the pointer registers stay within the copy window
    begin
      logic [31:0] done;
      logic [31:0] issue;
      u_ring.read(MIGRATE_DONE, done);
      u_ring.read(MIGRATE_ISSUE, issue);
      if (int'(done) < start || int'(done) > migration_done_line() || int'(issue) < int'(done) ||
          int'(issue) > migration_done_line() + COPY_WINDOW)
        fail("pointers", $sformatf("done pointer %07h and issue pointer %07h against lines completed up to %07h",
                                   done, issue, migration_done_line()));
    end

    // demand-write entries fill up while their completions are held
    traffic_off();
    wait_cycles(100);
    hold_demand_completions = 1;
    begin
      int base;
      base = migration_done_line() + COPY_WINDOW + 8;
      for (int i = 0; i < 40; i++)
        if (base + 2 * i < int'(REGION_END))
          push_request(i % 2, request_word(i % 2, KIND_WRITE, migrating_owner, MIGRATING_REGION,
                                           25'(base + 2 * i)), 0);
    end
    wait_cycles(300);
    if (demand_entries_busy() < 20 || demand_entries_busy() > 32)
      fail("demand_entries", $sformatf("%0d demand-write entries held at once", demand_entries_busy()));
    note($sformatf("%0d demand-write entries held at once", demand_entries_busy()));
    hold_demand_completions = 0;
    traffic_on();

    // owner change under traffic
    wait_cycles(800);
    other_owner = 4'd14;
    other_owner_percent = 30;
    entry = region_now(MIGRATING_REGION);
    entry.owner = 4'd14;
    load_region(MIGRATING_REGION, entry);
    migrating_owner = 4'd14;
    other_owner = MIGRATING_OWNER;

    // writes at the end lines, with stage 1 held by a credit stall as the migration ends
    while (migration_active() && migration_done_line() < int'(REGION_END) - 1)
      wait_cycles(20);
    migrating_percent = 0;
    traffic_off();
    wait_cycles(400);
    entry = region_now(stable_region[0]);
    location = map_line(hash_rows[entry.old_color], entry.frame, stable_region[0], 25'd0);
    channel = location.channel;
    credit_pause[channel] = 1;
    targets.delete();
    add_target(stable_region[0], 4'd1);
    channel_only = channel;
    for (int i = 0; i < 40; i++)
      push_request(0, request_word(0, KIND_WRITE, migrating_owner, MIGRATING_REGION,
                                   25'(int'(REGION_END) - 1 - (i % 4))), 0);
    for (int i = 0; i < 160; i++) begin
      logic [63:0] word;
      if (i % 3 == 2)
        word = request_word(1, KIND_WRITE, migrating_owner, MIGRATING_REGION,
                            25'(int'(REGION_END) - 2 - (i % 5)));
      else
        word = request_word(1, KIND_READ, 4'd1, stable_region[0], line_on_channel(stable_region[0], channel));
      push_request(1, word, 0);
    end
    wait_cycles(400);
    if (req0_ready === 1'b1 || req1_ready === 1'b1)
      fail("bench", "the credit stall did not hold stage 1");
    hold_completion_line = -1;
    wait_cycles(300);
    credit_pause[channel] = 0;
    channel_only = -1;
    wait_migration_end(20000);
    expect_register(MIGRATE_ISSUE, 32'(REGION_END), "pointers");

    // writes after the end use the new entry
    for (int i = 0; i < 40; i++)
      push_request(i % 2, request_word(i % 2, KIND_WRITE, migrating_owner, MIGRATING_REGION,
                                       25'(int'(REGION_END) - 1 - i)), 0);
    drain(4000);
    sweep_migration(current_migration);
    drain(8000);
    check_error_log(32'h00, "after the migration");
  endtask

  task automatic test_bus_group();
    int lines;
    load_stable_regions(4);
    load_migrating_region(bus_three_row(), bus_three_row());
    set_ready(1);
    copy_ready_percent = 85;
    lines = 768;
    bus_only = 3;
    write_percent = 50;
    traffic_on();
    wait_cycles(200);
    start_migration(MIGRATING_REGION, int'(REGION_END) - lines, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    migrating_percent = 25;
    migrating_below = 16;
    migrating_above = 100;
    wait_migration_end(40000);
    traffic_off();
    bus_only = -1;
    sweep_migration(current_migration);
    drain(8000);
  endtask

  // same line on both ports in one cycle
  task automatic pair(logic [1:0] kind0, logic [1:0] kind1, logic [7:0] region, logic [3:0] owner,
                      logic [24:0] line, output int tag0, output int tag1);
    logic [63:0] word0;
    logic [63:0] word1;
    @(posedge clk);
    word0 = request_word(0, kind0, owner, region, line);
    word1 = request_word(1, kind1, owner, region, line);
    tag0 = word0[59:44];
    tag1 = word1[59:44];
    push_request(0, word0, 0);
    push_request(1, word1, 0);
  endtask

  function automatic void expect_before(int first, int second, string check, string text);
    if (!seen_cycle.exists(first) || !seen_cycle.exists(second))
      return;
    if (seen_cycle[first] >= seen_cycle[second])
      fail(check, $sformatf("%s: tag %04h seen at %0d, tag %04h at %0d", text, first,
                            seen_cycle[first], second, seen_cycle[second]));
  endfunction

  task automatic test_collide();
    int tag0 [$];
    int tag1 [$];
    logic [1:0] kinds0 [$];
    logic [1:0] kinds1 [$];
    int a;
    int b;
    int stream [$];
    int writer;
    logic [24:0] line;

    load_stable_regions(4);
    load_migrating_region(random_hash_row(), random_hash_row());
    set_ready(1);

    // pairs with idle cycles between them
    for (int i = 0; i < 80; i++) begin
      logic [1:0] kind0;
      logic [1:0] kind1;
      kind0 = 2'(i % 2);
      kind1 = 2'((i / 2) % 2);
      pair(kind0, kind1, stable_region[i % 4], 4'(i % 4 + 1), pick_line(stable_region[i % 4]), a, b);
      tag0.push_back(a);
      tag1.push_back(b);
      kinds0.push_back(kind0);
      kinds1.push_back(kind1);
      wait_cycles(12 + i % 5);
    end
    drain(2000);
    foreach (tag0[i]) begin
      if (accepted_cycle[tag0[i]] != accepted_cycle[tag1[i]])
        fail("bench", "a pair was not accepted in one cycle");
      else if (kinds0[i] == KIND_WRITE || kinds1[i] == KIND_WRITE)
        expect_before(tag0[i], tag1[i], "collision_order", "port 1 went ahead of port 0 on one line");
    end

    // a read stream on port 0 against one write on port 1
    for (int round = 0; round < 12; round++) begin
      int p_stream;
      p_stream = round % 2;
      line = pick_line(stable_region[1]);
      stream.delete();
      @(posedge clk);
      for (int i = 0; i < 24; i++) begin
        logic [63:0] word;
        word = request_word(p_stream, KIND_READ, 4'd2, stable_region[1], line);
        stream.push_back(word[59:44]);
        push_request(p_stream, word, 0);
      end
      wait_cycles(8);
      @(posedge clk);
      begin
        logic [63:0] word;
        word = request_word(1 - p_stream, KIND_WRITE, 4'd2, stable_region[1], line);
        writer = word[59:44];
        push_request(1 - p_stream, word, 0);
      end
      drain(2000);
      foreach (stream[i]) begin
        if (accepted_cycle[stream[i]] < accepted_cycle[writer])
          expect_before(stream[i], writer, "collision_order", "an earlier read went after the write");
        else if (accepted_cycle[stream[i]] == accepted_cycle[writer]) begin
          if (p_stream == 0)
            expect_before(stream[i], writer, "collision_order", "port 0 lost its first collision");
          else
            expect_before(writer, stream[i], "collision_order", "port 0 lost its first collision");
        end else if (p_stream == 0)
          expect_before(writer, stream[i], "starvation", "the port 1 write waited behind a second read");
      end
    end

    // same-line pairs into the migrating region, with tracked writes
    start_migration(MIGRATING_REGION, int'(REGION_END) - 768, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    while (migration_active()) begin
      int low;
      low = migration_done_line();
      line = 25'(low + random_below(200));
      if (line < 25'(REGION_END - 1)) begin
        pair(chance(70) ? KIND_WRITE : KIND_READ, chance(70) ? KIND_WRITE : KIND_READ,
             MIGRATING_REGION, MIGRATING_OWNER, line, a, b);
      end
      wait_cycles(2 + random_below(6));
    end
    wait_migration_end(10000);
    sweep_migration(current_migration);
    drain(6000);
  endtask

  // rst_n low for four edges, the first of them cycles edges after the next one
  task automatic core_reset_after(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1;
  endtask

  // migrations of the last eight lines with no traffic, each with a core reset k cycles after
  // the start command, the last ring access, and another a few cycles after its last copy write
  // completion: the copier's table accesses that they cut change no table word, and every line
  // is copied
  task automatic start_end_resets(int first, int last);
    logic [3:0] serial;
    logic [63:0] response;
    logic [31:0] done;
    bit answered;
    int start;
    int waited;
    int end_offset [4] = '{0, 3, 4, 5};
    traffic_off();
    start = int'(REGION_END) - 8;
    for (int k = first; k <= last; k++) begin
      region_entry_t entry;
      logic [5:0] color;
      logic [7:0] frame;
      entry = region_now(MIGRATING_REGION);
      color = entry.old_color == MIGRATING_COLOR ? MIGRATING_NEW_COLOR : MIGRATING_COLOR;
      frame = entry.old_color == MIGRATING_COLOR ? MIGRATING_NEW_FRAME : MIGRATING_FRAME;
      entry.new_color = color;
      entry.state = 2'd1;
      load_region(MIGRATING_REGION, entry);
      u_ring.write(MIGRATE_TARGET, {10'd0, frame, color, MIGRATING_REGION});
      u_ring.write(MIGRATE_START, 32'(start));
      migration_begin(MIGRATING_REGION, start, color, frame);

      // no command reaches a bus after the reset until the copy state is resumed
      for (int c = 0; c < 16; c++)
        credit_pause[c] = 1;
      hold_copy_lines[int'(REGION_END) - 1] = 1;
      @(negedge ring_clk);
      #1.0;
      u_ring.launch(RING_WRITE, MIGRATE_COMMAND, 32'd1, serial);
      @(negedge ring_clk);
      fork
        core_reset_after(k);
        u_ring.await(serial, response, answered);
      join
      if (!answered || response[10])
        fail("ring_error", "the migration start command got no clean response");
      migration_started();

      // no completion came before the reset, so the copier resumes at the start line; the
      // command stays the last ring access, whose fields the table port shows when idle
      wait_cycles(8);
      migration_resume(start);
      for (int c = 0; c < 16; c++)
        credit_pause[c] = 0;

      // the last line's completion is held until the done pointer waits at that line, so the
      // end update follows its release by a fixed count; a reset before the copier took it
      // makes it copy the line again
      for (waited = 0; migration_done_line() < int'(REGION_END) - 1 && waited < 4000; waited++)
        @(posedge clk);
      wait_cycles(16);
      hold_copy_lines.delete(int'(REGION_END) - 1);
      for (waited = 0; migration_active() && waited < 400; waited++)
        @(posedge clk);
      for (int c = 0; c < 16; c++)
        credit_pause[c] = 1;
      core_reset_after(end_offset[k % 4]);
      wait_cycles(8);
      u_ring.read(MIGRATE_DONE, done);
      migration_reopen(int'(done[25:0]));
      for (int c = 0; c < 16; c++)
        credit_pause[c] = 0;
      wait_migration_end(2000);
      for (int line = start; line < int'(REGION_END); line++)
        if (!copy_write_seen.exists(line))
          fail("migration_lines", $sformatf("line %07h was not copied by the migration with core resets at %0d and %0d cycles",
                                            line, k, end_offset[k % 4]));
    end

    // every table word that software wrote reads as written, the end updates included
    for (int r = 0; r < 256; r++)
      if (region_versions[r].size() > 0)
        expect_register(REGION_BASE + 16'(r), region_now(r), "table_kept");
    for (int h = 0; h < 64; h++)
      if (hash_rows[h] != 0)
        for (int w = 0; w < 8; w++)
          expect_register(HASH_BASE + 16'(8 * h + w), hash_rows[h][32 * w +: 32], "table_kept");
  endtask

  task automatic test_core_reset();
    int lines;
    logic [7:0] region;
    logic [31:0] done_before;
    logic [31:0] done_after;

    load_stable_regions(4);
    load_migrating_region(random_hash_row(), random_hash_row());
    set_ready(1);
    copy_ready_percent = 80;
    lines = 1024;
    traffic_on();
    wait_cycles(200);
    start_migration(MIGRATING_REGION, int'(REGION_END) - lines, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    migrating_percent = 40;
    migrating_owner = MIGRATING_OWNER;
    while (migration_done_line() < int'(REGION_END) - lines + 300)
      wait_cycles(20);
    u_ring.read(MIGRATE_DONE, done_before);

    // core reset in mid-migration, with credits that the reset must ignore
    mark_first = 1;
    fork
      begin
        pulse_core_reset(24);
        for (int c = 0; c < 16; c++)
          credit_pause[c] = 1;
      end
      expect_register(REGION_BASE + 16'(stable_region[1]), region_now(stable_region[1]), "ring_during_reset");
      begin
        wait_cycles(4);
        for (int c = 0; c < 16; c += 3)
          u_memory.stray_credits[c] = 3;
        u_memory.stray_completions.push_back(7'h45);
        u_memory.stray_returns.push_back(2);
      end
    join
    for (int c = 0; c < 16; c++)
      credit_pause[c] = 1;
    wait_cycles(8);
    u_ring.read(MIGRATE_DONE, done_after);
    if (done_after < done_before)
      fail("resume", $sformatf("done pointer went back from %07h to %07h over the reset", done_before, done_after));
    migration_resume(int'(done_after[25:0]));
    for (int c = 0; c < 16; c++)
      credit_pause[c] = 0;
    wait_cycles(100);
    check_error_log(32'h00, "after the core reset");
    wait_migration_end(40000);
    traffic_off();
    sweep_migration(current_migration);
    drain(8000);
    if (first_tags.size() < 2)
      fail("first_request", "no request was taken in the first ready cycle after the reset");
    foreach (first_tags[i])
      if (!seen_cycle.exists(first_tags[i]))
        fail("first_request", $sformatf("request %04h taken in the first ready cycle never reached a bus",
                                        first_tags[i]));
    first_tags.delete();

    // core reset in mid-traffic, then returns, completions and credits that nothing waits for
    traffic_on();
    wait_cycles(300);
    mark_first = 1;
    pulse_core_reset(16);
    wait_cycles(20);
    drain(4000);
    wait_cycles(40);
    u_memory.stray_returns.push_back(5);
    u_memory.stray_completions.push_back(7'h05);
    u_memory.stray_completions.push_back(7'h49);
    u_memory.stray_credits[2] = 1;
    wait_cycles(20);
    check_error_log(32'(1 << LOG_STRAY_RETURN | 1 << LOG_STRAY_COMPLETION | 1 << LOG_CREDIT_OVERFLOW),
                    "stray returns after the core reset");
    expect_register(ERROR_LOG, 32'd0, "error_log");

    // the counter kept 16 credits, so a flood of channel 2 with no returns sends 16 commands
    credit_pause[2] = 1;
    for (int i = 0; i < 40; i++)
      push_request(i % 2, request_word(i % 2, KIND_READ, 4'd1, stable_region[0],
                                       line_on_channel(stable_region[0], 2)), 0);
    wait_cycles(200);
    if (u_memory.outstanding(2) != 16)
      fail("credit_count", $sformatf("channel 2 holds %0d commands after a flood with no returns, 16 expected",
                                     u_memory.outstanding(2)));
    credit_pause[2] = 0;
    traffic_on();
    wait_cycles(300);
    drain(6000);
    if (first_tags.size() < 2)
      fail("first_request", "no request was taken in the first ready cycle after the reset");
    foreach (first_tags[i])
      if (!seen_cycle.exists(first_tags[i]))
        fail("first_request", $sformatf("request %04h taken in the first ready cycle never reached a bus",
                                        first_tags[i]));

    // a core reset at each point of a ring table write, which still ends with its response
    region = stable_region[3];
    region_unchecked[region] = 1;
    targets.delete();
    for (int i = 0; i < 3; i++)
      add_target(stable_region[i], 4'(i + 1));
    traffic_on();
    for (int offset = 0; offset < 14; offset++) begin
      region_entry_t entry;
      logic [31:0] new_word;
      logic [3:0] serial;
      logic [63:0] response;
      bit done;
      entry = region_now(region);
      entry.owner = entry.owner + 4'd1;
      entry.frame = entry.frame ^ 8'h10;
      entry.old_color = 6'(random_below(4));
      new_word = entry;
      region_write_begin(region, new_word);
      u_ring.launch(RING_WRITE, REGION_BASE + 16'(region), new_word, serial);
      @(posedge ring_clk);
      wait_cycles(offset);
      pulse_core_reset(6);
      u_ring.await(serial, response, done);
      if (!done || response[10])
        fail("captured_write", $sformatf("a region write cut by a core reset %0d cycles in got no clean response", offset));
      region_write_end(region);
      expect_register(REGION_BASE + 16'(region), new_word, "captured_write");
      for (int i = 0; i < 16; i++)
        push_request(i % 2, request_word(i % 2, KIND_READ, i < 8 ? entry.owner : entry.owner - 4'd1, region,
                                         25'(random32())), 0);
      wait_cycles(80);
    end
    drain(6000);
    start_end_resets(10, 22);
  endtask

  // a one-cycle ring reset: the edge r0 that samples ring_rst_n low takes an access of
  // REGION[x] (a write rewrites its own entry), r1 samples it high and r2 takes a read of
  // REGION[y], while a core reset from delay cycles after that flit holds the core; the read is
  // refused or answered with its own entry, and the cut access gets no response
  task automatic cut_access(logic [7:0] x, logic [7:0] y, bit write, int delay, int cycles);
    logic [3:0] cut;
    logic [3:0] serial;
    logic [63:0] response;
    bit done;
    flit_t flit;
    string kind;
    kind = write ? "write" : "read";
    @(negedge ring_clk);
    #1.0;
    u_ring.launch(write ? RING_WRITE : RING_READ, REGION_BASE + 16'(x), region_now(x), cut);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 0;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1;
    u_ring.forget(cut);
    #4.0;
    u_ring.launch(RING_READ, REGION_BASE + 16'(y), 32'd0, serial);
    fork
      begin
        #(8.5 + delay * period_ns);
        pulse_core_reset(cycles);
      end
      u_ring.await(serial, response, done);
    join
    flit = response;
    if (!done)
      fail("cut_read", $sformatf("no response to a read of region %02h in the first cycle after a one-cycle ring reset",
                                 y));
    else if (!flit.error && flit.data !== region_now(y))
      fail("cut_read", $sformatf("read of region %02h right after a one-cycle ring reset that cut a %s of region %02h returns %08h without error, its entry is %08h (core reset %0d cycles from %0d)",
                                 y, kind, x, flit.data, region_now(y), cycles, delay));
    wait_cycles(60);
    expect_register(REGION_BASE + 16'(y), region_now(y), "cut_read");
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [3:0] serial;
    logic [63:0] response;
    bit done;
    longint accepted_before;
    logic [7:0] region;
    int p;
    int refused;
    int lines;

    load_stable_regions(6);
    load_hash_row(7, random_hash_row());
    set_ready(1);
    traffic_on();
    wait_cycles(300);

    // ring reset alone under traffic
    accepted_before = accepted_count[0] + accepted_count[1];
    set_ring_reset(0);
    u_ring.wait_ring(4);
    if (accepted_count[0] + accepted_count[1] - accepted_before < 40)
      fail("ring_reset", "requests stopped during the ring reset");
    set_ring_reset(1);
    @(posedge ring_clk);
    u_ring.launch(RING_READ, CONTROL, 32'd0, serial);
    u_ring.await(serial, response, done);
    if (!done || response[63:32] !== 32'd1)
      fail("ring_reset", "the flit in the first cycle after the ring reset was not served");

    // ring reset at each point of a region table write
    region = stable_region[5];
    region_unchecked[region] = 1;
    for (int offset = 0; offset < 12; offset++) begin
      region_entry_t entry;
      targets.delete();
      for (int i = 0; i < 5; i++)
        add_target(stable_region[i], 4'(i + 1));
      old_word = region_now(region);
      entry = old_word;
      entry.owner = entry.owner + 4'd1;
      entry.frame = entry.frame ^ 8'h08;
      entry.old_color = 6'(random_below(6));
      new_word = entry;
      region_write_begin(region, new_word);
      u_ring.launch(RING_WRITE, REGION_BASE + 16'(region), new_word, serial);
      u_ring.wait_ring(offset / 2);
      if (offset % 2)
        #5.0;
      set_ring_reset(0);
      u_ring.wait_ring(3);
      set_ring_reset(1);
      @(posedge ring_clk);
      u_ring.launch(RING_READ, REGION_BASE + 16'(region), 32'd0, serial);
      u_ring.await(serial, response, done);
      data = response[63:32];
      if (!done)
        fail("ring_reset", "no response to the read after the ring reset");
      else if (data !== old_word && data !== new_word)
        fail("table_copies", $sformatf("region %02h reads %08h after a cut write of %08h over %08h",
                                       region, data, new_word, old_word));
      region_resolve(region, data);

      // both ports must map the region with the same entry
      for (int i = 0; i < 16; i++) begin
        region_entry_t now;
        now = data;
        p = i % 2;
        push_request(p, request_word(p, KIND_READ, i < 8 ? now.owner : old_word[4:1], region,
                                     25'(random32())), 0);
      end
      wait_cycles(60);
    end
    traffic_off();
    drain(4000);

    // ring reset during the last word of a hash row
    for (int offset = 0; offset < 6; offset++) begin
      logic [255:0] old_row;
      logic [255:0] new_row;
      logic [255:0] read_row;
      old_row = hash_rows[7];
      new_row = random_hash_row();
      for (int w = 0; w < 7; w++)
        u_ring.write(HASH_BASE + 16'(56 + w), new_row[32 * w +: 32]);
      u_ring.launch(RING_WRITE, HASH_BASE + 16'(63), new_row[255:224], serial);
      u_ring.wait_ring(offset);
      set_ring_reset(0);
      u_ring.wait_ring(3);
      set_ring_reset(1);
      @(posedge ring_clk);
      for (int w = 0; w < 8; w++) begin
        u_ring.read(HASH_BASE + 16'(56 + w), data);
        read_row[32 * w +: 32] = data;
      end
      if (read_row !== old_row && read_row !== new_row)
        fail("table_copies", $sformatf("hash row 7 is neither the old nor the new row after a cut write"));
      hash_rows[7] = read_row;
    end

    // a region using the row shows the same row on both ports
    load_region(8'hd4, region_word(1, 4'd7, 6'd7, 6'd7, 2'd0, 8'hc8));
    region_unchecked[8'hd4] = 1;
    for (int i = 0; i < 64; i++)
      push_request(i % 2, request_word(i % 2, KIND_READ, 4'd7, 8'hd4, 25'(random32())), 0);
    drain(4000);

    // a one-cycle ring reset at each point of a read, and a read in the first ring cycle after
    // it while the core is held in reset; that read is refused, or answered with its own data
    u_ring.write(MIGRATE_TARGET, 32'h0015_2a5b);
    u_ring.write(MIGRATE_START, 32'h01ff_ff00);
    refused = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [3:0] cut;
      flit_t flit;
      u_ring.launch(RING_READ, MIGRATE_TARGET, 32'd0, cut);
      u_ring.wait_ring(offset);
      @(posedge ring_clk);
      #2.5;
      ring_rst_n = 0;
      @(posedge ring_clk);
      #2.5;
      ring_rst_n = 1;

      // the flit goes out at the next falling edge but one, and the core reset starts after
      // the synchronized ring reset has fallen, so the two never meet
      #4.0;
      u_ring.launch(RING_READ, MIGRATE_START, 32'd0, serial);
      fork
        begin
          #8.0;
          pulse_core_reset(40);
        end
        u_ring.await(serial, response, done);
      join
      flit = response;
      if (!done)
        fail("ring_busy", $sformatf("no response to a read right after a one-cycle ring reset (offset %0d)", offset));
      else if (!flit.error && flit.data !== 32'h01ff_ff00)
        fail("ring_busy", $sformatf("read of %04h right after a ring reset returns %08h without error (offset %0d)",
                                    MIGRATE_START, flit.data, offset));
      else if (flit.error)
        refused++;
      wait_cycles(100);
      expect_register(CONTROL, 32'd1, "ring_busy");
    end
    expect_register(MIGRATE_TARGET, 32'h0015_2a5b, "readback");
    note($sformatf("%0d of 8 reads right after a one-cycle ring reset were refused", refused));

    // a one-cycle ring reset that cuts an access of one region entry, and a read of another
    cut_access(stable_region[0], stable_region[1], 0, 0, 40);
    cut_access(stable_region[2], stable_region[3], 0, 2, 16);
    cut_access(stable_region[4], stable_region[5], 0, 6, 8);
    cut_access(stable_region[1], stable_region[2], 1, 0, 24);
    cut_access(stable_region[3], stable_region[4], 1, 4, 12);

    // one that cuts nothing: the flit in the first cycle after it is served
    @(negedge ring_clk);
    #1.0;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 0;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1;
    #4.0;
    u_ring.launch(RING_READ, REGION_BASE + 16'(stable_region[5]), 32'd0, serial);
    u_ring.await(serial, response, done);
    if (!done || response[10] || response[63:32] !== region_now(stable_region[5]))
      fail("ring_reset", $sformatf("the read in the first cycle after a one-cycle ring reset that cut nothing gets %s",
                                   !done ? "no response" : response[10] ? "an error" : "other data"));

    // ring reset alone in mid-migration: traffic and the copier go on
    load_migrating_region(random_hash_row(), random_hash_row());
    lines = 512;
    traffic_on();
    wait_cycles(200);
    start_migration(MIGRATING_REGION, int'(REGION_END) - lines, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    while (migration_done_line() < int'(REGION_END) - lines + 100)
      wait_cycles(20);
    accepted_before = accepted_count[0] + accepted_count[1];
    set_ring_reset(0);
    u_ring.wait_ring(4);
    if (accepted_count[0] + accepted_count[1] - accepted_before < 40)
      fail("ring_reset", "requests stopped during the ring reset in mid-migration");
    set_ring_reset(1);
    @(posedge ring_clk);
    wait_migration_end(40000);
    if (migration_active())
      fail("ring_reset_migration", "the migration did not finish after a ring reset in its middle");
    traffic_off();
    sweep_migration(current_migration);
    drain(8000);
  endtask

  task automatic test_both_reset();
    int start;

    // the first lines have line bit 14 clear and bit 20 set, so the copier's compaction of the
    // upper line bits shows; every other migration runs where those bits are all set
    load_stable_regions(5);
    load_migrating_region(pivot_set_row(1), pivot_set_row(6));
    set_ready(1);
    traffic_on();
    wait_cycles(200);
    start = int'(REGION_END) - 16640;
    start_migration(MIGRATING_REGION, start, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    migrating_percent = 30;
    while (migration_done_line() < start + 324)
      wait_cycles(20);

    // both resets overlap
    fork
      pulse_core_reset(60);
      begin
        wait_cycles(10);
        set_ring_reset(0);
        u_ring.wait_ring(3);
        set_ring_reset(1);
      end
      begin
        wait_cycles(12);
        scoreboard::both_reset();
      end
    join
    migrating_percent = 0;
    wait_cycles(50);
    expect_register(CONTROL, 32'd0, "both_reset");
    expect_register(MIGRATE_STATUS, 32'd0, "both_reset");
    expect_register(MIGRATE_DONE, 32'd0, "both_reset");
    readback_tables(5);
    expect_register(REGION_BASE + 16'(MIGRATING_REGION), region_now(MIGRATING_REGION), "both_reset");

    // requests fault until software sets the tables ready
    wait_cycles(1500);
    set_ready(1);
    wait_cycles(1500);
    drain(6000);

    // a staging write captured during a core reset and then cleared by both resets is never
    // done, so the word 7 commit writes the word staged before it
    begin
      logic [255:0] row;
      logic [3:0] serial;
      row = pivot_set_row(3);
      for (int w = 0; w < 7; w++)
        u_ring.write(HASH_BASE + 16'(8 * 14 + w), row[32 * w +: 32]);
      fork
        pulse_core_reset(300);
        begin
          wait_cycles(20);
          u_ring.launch(RING_WRITE, HASH_BASE + 16'(8 * 14 + 3), ~row[127:96], serial);
          u_ring.wait_ring(8);
          set_ring_reset(0);
          u_ring.wait_ring(4);
          set_ring_reset(1);
        end
        begin
          wait_cycles(120);
          scoreboard::both_reset();
        end
      join
      wait_cycles(50);
      u_ring.write(HASH_BASE + 16'(8 * 14 + 7), row[255:224]);
      hash_rows[14] = row;
      for (int w = 0; w < 8; w++)
        expect_register(HASH_BASE + 16'(8 * 14 + w), row[32 * w +: 32], "staging_reset");
      expect_register(CONTROL, 32'd0, "both_reset");
    end
  endtask

  task automatic test_copy_ids();
    int lines;
    load_stable_regions(4);
    load_migrating_region(random_hash_row(), random_hash_row());
    set_ready(1);
    lines = 768;
    channel_latency[5] = 500;
    copy_ready_percent = 50;
    completion_any_port = 1;
    idle_percent = 85;
    channel_only = 5;
    traffic_on();
    wait_cycles(100);
    start_migration(MIGRATING_REGION, int'(REGION_END) - lines, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    migrating_percent = 20;
    wait_migration_end(60000);
    traffic_off();
    channel_only = -1;
    sweep_migration(current_migration);
    drain(10000);
  endtask

  task automatic await_copy_read(int line, int limit);
    for (int waited = 0; waited < limit && !copy_read_seen.exists(line); waited += 10)
      wait_cycles(10);
  endtask

  function automatic bit held_write_tracked(logic [7:0] region, int line);
    longint key;
    key = line_key(region, 25'(line));
    return tracked_entry_of.exists(key) && tracked_done_of[key] == NEVER;
  endfunction

  // reads of the issue line, against the copier alone over the same time
  // A read that meets the copier after it has yielded is held and then waits between the
  // pointers, as specified. The copier loses at most one cycle to requests on a line, so the
  // issue line may fall at most one cycle a line behind the copier alone.
  localparam int HOT_CYCLES = 1000;

  task automatic hot_issue_line();
    logic [31:0] issue_first;
    logic [31:0] issue_last;
    logic [31:0] done_first;
    logic [31:0] done_last;
    longint first_read_end;
    longint last_read_start;
    int from_line;
    int alone_lines;
    int hot_lines;
    int alone_least;
    real alone_delay;
    real hot_delay;
    real alone_rate;
    int required;
    int checked;

    // the copier alone
    traffic_off();
    idle_percent = 0;
    migrating_percent = 0;
    reuse_delay_sum = 0;
    reuse_delay_count = 0;
    from_line = model_issue_line();
    wait_cycles(HOT_CYCLES);
    alone_lines = model_issue_line() - from_line;
    alone_delay = real'(reuse_delay_sum) / real'(reuse_delay_count);
    alone_least = reuse_delay_least;
    alone_rate = real'(HOT_CYCLES) / real'(alone_lines);

    // reads of the issue line on both ports in every cycle
    hot_accepted = 0;
    hot_issue = 1;
    traffic_on();
    u_ring.read(MIGRATE_DONE, done_first);
    u_ring.read(MIGRATE_ISSUE, issue_first);
    first_read_end = scoreboard::cycle;
    reuse_delay_sum = 0;
    reuse_delay_count = 0;
    from_line = model_issue_line();
    wait_cycles(HOT_CYCLES);
    hot_lines = model_issue_line() - from_line;
    hot_delay = real'(reuse_delay_sum) / real'(reuse_delay_count);
    last_read_start = scoreboard::cycle;
    u_ring.read(MIGRATE_ISSUE, issue_last);
    u_ring.read(MIGRATE_DONE, done_last);
    hot_issue = 0;
    traffic_off();

    required = int'(real'(HOT_CYCLES) / (alone_rate + 1.0));
    if (hot_lines < required)
      fail("hot_issue_line", $sformatf("copy reads advanced %0d lines in %0d cycles under reads of the issue line, %0d alone, %0d required",
                                       hot_lines, HOT_CYCLES, alone_lines, required));
    required = int'(real'(last_read_start - first_read_end) / (alone_rate + 1.0));
    if (int'(issue_last) - int'(issue_first) < required)
      fail("hot_issue_line", $sformatf("issue pointer moved from %07h to %07h in %0d cycles under reads of the issue line, %0d lines required",
                                       issue_first, issue_last, last_read_start - first_read_end, required));
    if (hot_delay > alone_delay + 1.0)
      fail("hot_issue_line", $sformatf("a slot waited %0.2f cycles on average from its last beat to its next copy read under reads of the issue line, %0.2f alone",
                                       hot_delay, alone_delay));
    if (hot_accepted < 20)
      fail("bench", $sformatf("only %0d reads of the issue line were accepted", hot_accepted));
    note($sformatf("issue line reads: %0d accepted, issue pointer %07h to %07h, done pointer %07h to %07h",
                   hot_accepted, issue_first, issue_last, done_first, done_last));
    note($sformatf("issue line reads: %0d lines in %0d cycles (%0d alone), a slot's next copy read %0.2f cycles after its last beat (%0.2f alone)",
                   hot_lines, HOT_CYCLES, alone_lines, hot_delay, alone_delay));

    // One read meets the copier in the cycle in which a slot comes free, while every other slot
    // waits for its data, and a second read of the line follows on the other port when that port
    // is free. The copy read of the line may then come one cycle later than the copier alone
    // allows, and one more for each copy write granted and each command on its bus before it.
    wait_cycles(400);
    target_delay.delete();
    target_freed.delete();
    target_sharing.delete();
    target_tag.delete();
    second_reads = 0;
    targeting = 1;
    traffic_on();
    wait_cycles(HOT_CYCLES);
    traffic_off();
    targeting = 0;
    checked = 0;
    foreach (target_delay[line]) begin
      int writes;
      if (target_delay[line] < 0)
        continue;
      // a copy write granted in the cycle after its data is back goes ahead of an allocation
      // that reaches the bus 8 cycles later
      writes = 0;
      foreach (life[other])
        if (life[other][LIFE_DATA_BACK] >= target_freed[line] + 1 &&
            life[other][LIFE_DATA_BACK] <= target_freed[line] + target_delay[line] - 10)
          writes++;
      checked++;
      if (target_delay[line] > alone_least + 1 + writes + target_sharing[line])
        fail("hot_issue_line", $sformatf("copy read of line %07h came %0d cycles after its slot's last beat, with a read of the line meeting the copier, %0d copy writes before it and %0d commands on its bus; %0d allowed",
                                         line, target_delay[line], writes, target_sharing[line],
                                         alone_least + 1 + writes + target_sharing[line]));
    end
    if (checked < 10)
      fail("bench", $sformatf("only %0d reads met the copier as a slot came free", checked));
    note($sformatf("issue line reads: %0d met the copier as a slot came free, %0d of them with a second read, a copy read at least %0d cycles after the slot's last beat alone",
                   checked, second_reads, alone_least));
  endtask

  // The done pointer waits at the first line whose copy write has not completed, at each of the
  // 128 positions of the completion window, after the window has passed that position once. The
  // completions of every third line not yet allocated are held, which covers every position in
  // 384 lines and keeps most copy write identifiers free, and a read of the line that the done
  // pointer waits at must be held until that line's completion is let go.
  task automatic done_stops_at_every_line();
    int from;
    int line;
    int waited;
    traffic_off();
    from = model_issue_line() + 8;
    if (from < migrations[current_migration].start + COPY_WINDOW)
      from = migrations[current_migration].start + COPY_WINDOW;
    if (from + 3 * COPY_WINDOW > int'(REGION_END)) begin
      fail("bench", $sformatf("done pointer at %07h leaves no room for the stops", migration_done_line()));
      return;
    end
    for (int i = 0; i < COPY_WINDOW; i++)
      hold_copy_lines[from + 3 * i] = 1;
    for (int i = 0; i < COPY_WINDOW; i++) begin
      line = from + 3 * i;
      for (waited = 0; waited < 4000 && migration_done_line() < line; waited += 2)
        wait_cycles(2);
      if (migration_done_line() != line) begin
        fail("bench", $sformatf("the done pointer did not stop at line %07h", line));
        break;
      end
      push_request(i % 2, request_word(i % 2, KIND_READ, migrating_owner, MIGRATING_REGION, 25'(line)), 0);
      wait_cycles(24);
      hold_copy_lines.delete(line);
    end
    hold_copy_lines.delete();
    note($sformatf("done pointer stopped at every third line from %07h to %07h", from, line));
  endtask

  task automatic test_copy_hold();
    int start;
    int hold_line;
    int lines [$];
    int checked;
    logic [31:0] done;
    logic [31:0] issue;

    load_stable_regions(4);
    load_migrating_region(pivot_set_row(1), pivot_set_row(6));
    set_ready(1);
    idle_percent = 60;
    traffic_on();
    wait_cycles(200);

    // a demand write held at a line above the start stops the issue pointer there
    start = int'(REGION_END) - 2048;
    hold_line = start + 160;
    demand_hold[line_key(MIGRATING_REGION, 25'(hold_line))] = 1;
    start_migration(MIGRATING_REGION, start, MIGRATING_NEW_COLOR, MIGRATING_NEW_FRAME);
    push_request(0, request_word(0, KIND_WRITE, MIGRATING_OWNER, MIGRATING_REGION, 25'(hold_line)), 0);
    wait_cycles(100);
    if (!held_write_tracked(MIGRATING_REGION, hold_line))
      fail("bench", $sformatf("the write to line %07h was not tracked", hold_line));
    await_copy_read(hold_line - 1, 4000);
    wait_cycles(600);
    done = 0;
    for (int i = 0; i < 10 && done != 32'(hold_line); i++) begin
      u_ring.read(MIGRATE_DONE, done);
      wait_cycles(200);
    end
    u_ring.read(MIGRATE_ISSUE, issue);
    if (issue != 32'(hold_line))
      fail("issue_hold", $sformatf("issue pointer at %07h with a write to line %07h held", issue, hold_line));
    if (done != 32'(hold_line))
      fail("copy_progress", $sformatf("done pointer stays at %07h while the issue pointer waits at %07h",
                                      done, hold_line));

    // held writes on both ports fill the demand-write entries, at lines with line bit 1 clear
    for (int i = 0; i < 40; i++) begin
      int line;
      line = hold_line + 4 * ((i + 1) / 2) + ((i + 1) % 2);
      lines.push_back(line);
      demand_hold[line_key(MIGRATING_REGION, 25'(line))] = 1;
      push_request(i % 2, request_word(i % 2, KIND_WRITE, MIGRATING_OWNER, MIGRATING_REGION, 25'(line)), 0);
    end
    wait_cycles(200);

    // released in line order, each once the copier waits at its line
    demand_hold.delete(line_key(MIGRATING_REGION, 25'(hold_line)));
    checked = 0;
    foreach (lines[i]) begin
      await_copy_read(lines[i] - 1, 3000);
      wait_cycles(60);
      if (held_write_tracked(MIGRATING_REGION, lines[i]))
        checked++;
      demand_hold.delete(line_key(MIGRATING_REGION, 25'(lines[i])));
    end
    if (checked < 24)
      fail("bench", $sformatf("only %0d held writes were tracked when the copier reached them", checked));
    note($sformatf("%0d held writes met the issue pointer", checked));

    // with every copy write completion held, the copier takes all 64 identifiers and then waits
    for (int round = 0; round < 2; round++) begin
      int writes_before;
      hold_copy_completions = 1;
      for (int waited = 0; waited < 4000 && copy_ids_in_use < 64; waited += 20)
        wait_cycles(20);
      writes_before = copy_writes;
      wait_cycles(400);
      if (copy_ids_in_use != 64)
        fail("copy_id_count", $sformatf("%0d copy write identifiers in use with every completion held, 64 expected",
                                        copy_ids_in_use));
      if (copy_writes != writes_before)
        fail("copy_id_count", "a copy write was issued with every identifier in use");
      hold_copy_completions = 0;
      wait_cycles(1500);
    end

    // copy write data held back for long stretches while the copier keeps allocating
    for (int round = 0; round < 3; round++) begin
      copy_ready_percent = 0;
      wait_cycles(700);
      copy_ready_percent = round == 1 ? 30 : 100;
      wait_cycles(400);
    end
    copy_ready_percent = 100;
    done_stops_at_every_line();

    wait_migration_end(60000);
    traffic_off();
    sweep_migration(current_migration);
    drain(8000);

    // back again between two other pivot sets
    load_hash_row(MIGRATING_COLOR, pivot_set_row(12));
    start_migration(MIGRATING_REGION, int'(REGION_END) - 512, MIGRATING_COLOR, MIGRATING_FRAME);
    migrating_owner = MIGRATING_OWNER;
    await_copy_read(int'(REGION_END) - 512, 2000);
    wait_cycles(100);
    hot_issue_line();
    idle_percent = 60;
    migrating_percent = 20;
    traffic_on();
    wait_migration_end(20000);
    traffic_off();
    sweep_migration(current_migration);
    drain(8000);
  endtask

  // run control
  longint watchdog_cycles;

  initial begin
    int unsigned seed;
    scoreboard::initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed ^ test_name.len());
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    tag_counter[0] = 0;
    tag_counter[1] = 0;
    mark_first = 0;
    core_reset_edges = 0;
    release_edges = 0;
    ready_seen_after_release = 1;

    // both resets at power-up
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(40);
    set_ring_reset(1);
    pulse_core_reset(2);
    wait_cycles(40);

    case (test_name)
      "tables": test_tables();
      "workload": test_workload();
      "migrate": test_migrate();
      "bus_group": test_bus_group();
      "collide": test_collide();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "copy_ids": test_copy_ids();
      "copy_hold": test_copy_hold();
      default: fail("bench", $sformatf("no test named %s", test_name));
    endcase
    sparse_traffic(1500);

    audit();
    note($sformatf("%0d commands checked, %0d requests accepted, %0d copy reads, %0d copy writes",
                   checks_done, accepted_count[0] + accepted_count[1], copy_reads, copy_writes));
    note($sformatf("latency: %0d uncontended requests, longest %0d cycles to the bus, %0d requests contended",
                   latency_count, latency_max, contended_count));
    if (copy_writes > 0 && beat_pairs_checked == 0)
      fail("beat_rate", $sformatf("no beat pair checked in a run with %0d copy writes", copy_writes));
    note($sformatf("beat rate: %0d beat pairs and %0d gaps checked, %0d copy writes at one beat a cycle",
                   beat_pairs_checked, beat_gaps_checked, full_rate_writes));
    note($sformatf("%0d tracked writes (%0d faulted), %0d commands behind a tracked write, copy identifiers: peak %0d in use, %0d taken beside one held over 300 cycles",
                   tracked_writes, faulted_tracked, held_behind_write, copy_ids_peak, reuse_beside_old));
    if (failures == 0 && checks_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH END with %0d failures", failures);
    $finish(0);
  end

  initial begin
    forever begin
      @(posedge clk);
      if (scoreboard::cycle == watchdog_cycles) begin
        fail("watchdog", $sformatf("test %s ran past %0d cycles", test_name, watchdog_cycles));
        $display("BENCH END with %0d failures", failures);
        $finish(0);
      end
      if (failures > FAILURE_LIMIT) begin
        $display("BENCH END with %0d failures", failures);
        $finish(0);
      end
    end
  end

endmodule
