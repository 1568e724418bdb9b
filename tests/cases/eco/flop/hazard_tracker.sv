module hazard_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,

  // stage 1 requests, port 0 in the low lane
  input  logic [1:0]                      request_valid,
  input  logic [15:0]                     request_region,
  input  logic [49:0]                     request_line,
  input  logic [1:0]                      request_write,
  input  logic [1:0]                      request_entry,
  output logic [1:0]                      admit,
  output logic [1:0]                      use_new,
  output logic [1:0]                      track,
  output logic [11:0]                     track_entry,

  // migration state
  input  logic                            copy_active,
  input  logic [7:0]                      copy_region,
  input  logic [25:0]                     issue_pointer,
  input  logic [25:0]                     done_pointer,

  // copier commands and copy entries
  input  logic                            copier_request,
  input  logic                            copier_allocate,
  input  logic [4:0]                      copier_slot,
  output logic                            copier_grant,
  input  logic [TRACKER_ENTRIES/2-1:0]    copy_release,
  output logic [TRACKER_ENTRIES/2*25-1:0] copy_line,

  // demand-write completions
  input  logic [3:0]                      release_valid,
  input  logic [23:0]                     release_entry,
  output logic                            release_stray,

  // admission
  input  logic [19:0]                     fifo_free,
  input  logic [95:0]                     channel_free,
  input  logic [2:0]                      stage2_valid,
  input  logic [2:0]                      stage3_valid,
  input  logic [2:0]                      stage4_valid,
  input  logic [11:0]                     stage4_channel,
  input  logic [2:0]                      stage5_valid,
  input  logic [11:0]                     stage5_channel,

  // bubbles for table accesses and the migration start
  input  logic                            table_request,
  input  logic                            table_write,
  input  logic                            table_select,
  output logic                            table_done,
  output logic                            region_access,
  output logic                            hash_access,
  output logic                            region_write,
  input  logic                            start_request,
  output logic                            start_grant
);

  localparam int COPY_ENTRIES = TRACKER_ENTRIES / 2;
  localparam int DEMAND_ENTRIES = TRACKER_ENTRIES - COPY_ENTRIES;

  // entries: copy entries first, then demand-write entries
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [24:0]                entry_line [TRACKER_ENTRIES];

  // stage 1 request fields
  logic [24:0] line [2];
  logic [7:0]  region [2];

  assign line[0] = request_line[24:0];
  assign line[1] = request_line[49:25];
  assign region[0] = request_region[7:0];
  assign region[1] = request_region[15:8];

  // line compare against every entry
  logic [TRACKER_ENTRIES-1:0] hit0;
  logic [TRACKER_ENTRIES-1:0] hit1;
  logic [TRACKER_ENTRIES-1:0] copier_hit;

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      hit0[i] = entry_valid[i] && entry_line[i] == line[0];
      hit1[i] = entry_valid[i] && entry_line[i] == line[1];
      copier_hit[i] = entry_valid[i] && entry_line[i] == issue_pointer[24:0];
    end
  end

  // migrating region and pointer compare
  logic [1:0] in_region;
  logic [1:0] match;
  logic [1:0] below_done;
  logic [1:0] below_issue;
  logic [1:0] between;
  logic [1:0] want_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      in_region[p] = copy_active && region[p] == copy_region;
      below_done[p] = {1'b0, line[p]} < done_pointer;
      below_issue[p] = {1'b0, line[p]} < issue_pointer;
      between[p] = in_region[p] && !below_done[p] && below_issue[p];
      want_entry[p] = request_valid[p] && request_write[p] && in_region[p] && !below_issue[p];
      use_new[p] = in_region[p] && below_done[p];
    end
  end

  assign match[0] = in_region[0] && |hit0;
  assign match[1] = in_region[1] && |hit1;

  // free demand-write entries: port 0 takes the lowest, port 1 the highest
  logic [DEMAND_ENTRIES-1:0] demand_free;
  logic [DEMAND_ENTRIES-1:0] lowest_one;
  logic [DEMAND_ENTRIES-1:0] highest_one;
  logic [DEMAND_ENTRIES-1:0] free_below;
  logic [DEMAND_ENTRIES-1:0] free_above;
  logic [5:0]                lowest_free;
  logic [5:0]                highest_free;
  logic                      free_one;
  logic                      free_two;

  assign demand_free = ~entry_valid[TRACKER_ENTRIES-1:COPY_ENTRIES];

  for (genvar d = 0; d < DEMAND_ENTRIES; d++) begin : gen_free
    if (d == 0) begin : gen_first
      assign free_below[d] = 1'b0;
    end else begin : gen_next
      assign free_below[d] = |demand_free[d-1:0];
    end
    if (d == DEMAND_ENTRIES - 1) begin : gen_last
      assign free_above[d] = 1'b0;
    end else begin : gen_before
      assign free_above[d] = |demand_free[DEMAND_ENTRIES-1:d+1];
    end
  end

  assign lowest_one = demand_free & ~free_below;
  assign highest_one = demand_free & ~free_above;

  always_comb begin
    lowest_free = '0;
    highest_free = '0;
    for (int d = 0; d < DEMAND_ENTRIES; d++) begin
      if (lowest_one[d])
        lowest_free = lowest_free | 6'(d);
      if (highest_one[d])
        highest_free = highest_free | 6'(d);
    end
  end

  assign free_one = |demand_free;
  assign free_two = free_one && lowest_one != highest_one;

  // same line on both ports, at least one a write
  logic       collision;
  logic       port1_first;
  logic [1:0] lose;

  assign collision = &request_valid && region[0] == region[1] && line[0] == line[1] &&
                     |request_write;
  assign lose[0] = collision && port1_first;
  assign lose[1] = collision && !port1_first;

  // requests to the copier's issue line, and the hold after the copier lost that line
  logic [1:0] issue_line;
  logic       copier_first;
  logic [1:0] copier_hold;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      issue_line[p] = in_region[p] && line[p] == issue_pointer[24:0];
      copier_hold[p] = copier_first && issue_line[p];
    end
  end

  // bubble and admission state
  logic bubble;
  logic room;
  logic copier_room;
  logic go;

  assign go = room && !bubble;

  // port 0 keeps the single free entry from port 1 unless it lost a same-line pair, in which
  // case both lines are equal and port 1 may load the shared line register
  logic [1:0] entry_ok;
  logic       entry_claim;

  assign entry_claim = want_entry[0] && !lose[0];
  assign entry_ok[0] = !want_entry[0] || free_one;
  assign entry_ok[1] = !want_entry[1] || (entry_claim ? free_two : free_one);

  always_comb begin
    for (int p = 0; p < 2; p++)
      admit[p] = request_valid[p] && request_entry[p] && go && !match[p] && !between[p] &&
                 !lose[p] && entry_ok[p] && !copier_hold[p];
  end

  assign track = want_entry;
  assign track_entry = {6'(COPY_ENTRIES) + highest_free, 6'(COPY_ENTRIES) + lowest_free};

  // port 1 has lost a pair only when port 0 went on
  always_ff @(posedge clk) begin
    if (core_reset)
      port1_first <= 1'b0;
    else if (admit[1])
      port1_first <= 1'b0;
    else if (lose[1] && admit[0])
      port1_first <= 1'b1;
  end

  // copier: a request for its line goes first, once
  logic copier_conflict;
  logic copier_ready;

  assign copier_conflict = |(request_valid & issue_line);
  assign copier_ready = copier_request && copier_allocate && copier_room && !bubble && !(|copier_hit);
  assign copier_grant = copier_request && copier_room && !bubble &&
                        (!copier_allocate || (!(|copier_hit) && (copier_first || !copier_conflict)));

  // set when the copier gave way, so that stage 1 holds its line until the allocation
  always_ff @(posedge clk) begin
    if (core_reset || !copy_active)
      copier_first <= 1'b0;
    else if (copier_grant && copier_allocate)
      copier_first <= 1'b0;
    else if (copier_ready && copier_conflict)
      copier_first <= 1'b1;
  end

  // completions of demand writes
  logic [5:0]                release_index [4];
  logic [3:0]                release_hit;
  logic [DEMAND_ENTRIES-1:0] released;

  always_comb begin
    released = '0;
    release_hit = '0;
    for (int k = 0; k < 4; k++) begin
      release_index[k] = release_entry[6*k +: 6];
      for (int d = 0; d < DEMAND_ENTRIES; d++) begin
        if (release_valid[k] && release_index[k] == 6'(COPY_ENTRIES + d) &&
            entry_valid[COPY_ENTRIES + d] && !released[d]) begin
          released[d] = 1'b1;
          release_hit[k] = 1'b1;
        end
      end
    end
  end

  assign release_stray = |(release_valid & ~release_hit);

  // entry valid bits
  logic [TRACKER_ENTRIES-1:0] valid_next;

  always_comb begin
    valid_next = entry_valid;
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      if (copy_release[s])
        valid_next[s] = 1'b0;
      if (copier_grant && copier_allocate && copier_slot == 5'(s))
        valid_next[s] = 1'b1;
    end
    for (int d = 0; d < DEMAND_ENTRIES; d++) begin
      if (released[d])
        valid_next[COPY_ENTRIES + d] = 1'b0;
      if (admit[0] && want_entry[0] && lowest_one[d])
        valid_next[COPY_ENTRIES + d] = 1'b1;
      if (admit[1] && want_entry[1] && highest_one[d])
        valid_next[COPY_ENTRIES + d] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      entry_valid <= '0;
    else
      entry_valid <= valid_next;
  end

  // entry lines are written only into free entries and ahead of the stage 1 decision, so a
  // load without an allocation is harmless and the compare stays off the clock gate enables
  logic [TRACKER_ENTRIES-1:0] line_load;
  logic [24:0]                line_data [TRACKER_ENTRIES];
  logic [1:0]                 write_seen;

  assign write_seen = request_valid & request_write;

  always_comb begin
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      line_load[s] = copier_allocate && copier_slot == 5'(s);
      line_data[s] = issue_pointer[24:0];
    end
    for (int d = 0; d < DEMAND_ENTRIES; d++) begin
      line_load[COPY_ENTRIES + d] = (write_seen[0] && lowest_one[d]) ||
                                    (write_seen[1] && highest_one[d]);
      line_data[COPY_ENTRIES + d] = want_entry[0] && lowest_one[d] ? line[0] : line[1];
    end
  end

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : gen_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [24:0] line_q;

    always_ff @(posedge entry_clk)
      line_q <= line_data[i];

    assign entry_line[i] = line_q;
  end

  for (genvar s = 0; s < COPY_ENTRIES; s++) begin : gen_copy_line
    assign copy_line[25*s +: 25] = entry_line[s];
  end

  // admission, registered one cycle ahead
  logic [1:0] stage2_count;
  logic [1:0] stage3_count;
  logic [1:0] fifo_known [4];
  logic [1:0] fifo_arriving [4];
  logic [1:0] channel_known [16];
  logic [1:0] channel_arriving [16];

  assign stage2_count = 2'(stage2_valid[0]) + 2'(stage2_valid[1]) + 2'(stage2_valid[2]);
  assign stage3_count = 2'(stage3_valid[0]) + 2'(stage3_valid[1]) + 2'(stage3_valid[2]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_known[b] = '0;
      fifo_arriving[b] = '0;
      for (int l = 0; l < 3; l++) begin
        fifo_known[b] = fifo_known[b] + 2'(stage5_valid[l] && stage5_channel[4*l+2 +: 2] == 2'(b));
        fifo_arriving[b] = fifo_arriving[b] + 2'(stage4_valid[l] && stage4_channel[4*l+2 +: 2] == 2'(b));
      end
    end
    for (int c = 0; c < 16; c++) begin
      channel_known[c] = '0;
      channel_arriving[c] = '0;
      for (int l = 0; l < 3; l++) begin
        channel_known[c] = channel_known[c] + 2'(stage5_valid[l] && stage5_channel[4*l +: 4] == 4'(c));
        channel_arriving[c] = channel_arriving[c] + 2'(stage4_valid[l] && stage4_channel[4*l +: 4] == 4'(c));
      end
    end
  end

  // write fifos: a fifo that holds a command writes one into its macro every cycle, so it is
  // credited with the five writes up to and including the cycle in which this cycle's
  // admissions arrive; a fifo that runs empty on the way takes at most 11 commands after that
  logic [5:0] fifo_credit [4];
  logic [4:0] fifo_load [4];
  logic [7:0] fifo_margin [4];
  logic [7:0] fifo_margin_q [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_credit[b] = 6'd5 + 6'(fifo_free[5*b +: 5]) + 6'(fifo_free[5*b +: 5] != 5'd16);
      fifo_load[b] = 5'(fifo_known[b]) + 5'(fifo_arriving[b]) + 5'(stage2_count);
      for (int m = 0; m < 8; m++)
        fifo_margin[b][m] = fifo_credit[b] >= 6'(fifo_load[b]) + 6'(m + 2);
    end
  end

  // channel queues: the bus arbiter frees slots at no fixed rate, so nothing is credited, and
  // stage 3, whose channel is known only next cycle, is counted against every channel
  logic [4:0]  channel_load [16];
  logic [4:0]  channel_margin [16];
  logic [4:0]  channel_room;
  logic [4:0]  channel_room_q;

  always_comb begin
    channel_room = '1;
    for (int c = 0; c < 16; c++) begin
      channel_load[c] = 5'(channel_known[c]) + 5'(channel_arriving[c]) + 5'(stage3_count) +
                        5'(stage2_count);
      for (int m = 0; m < 5; m++)
        channel_margin[c][m] = channel_free[6*c +: 6] >= 6'(channel_load[c]) + 6'(m + 2);
      channel_room = channel_room & channel_margin[c];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      channel_room_q <= '0;
      for (int b = 0; b < 4; b++)
        fifo_margin_q[b] <= '0;
    end else begin
      channel_room_q <= channel_room;
      for (int b = 0; b < 4; b++)
        fifo_margin_q[b] <= fifo_margin[b];
    end
  end

  // this cycle: stage 4 against its own fifo, stage 2 against every fifo, two requests, and one
  // more entry of every fifo and channel for the copier only when it is granted
  logic [2:0] fifo_index [4];
  logic [3:0] fifo_room;
  logic [3:0] copier_fifo_room;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fifo_index[b] = 3'(fifo_arriving[b]) + 3'(stage2_count);
      fifo_room[b] = fifo_margin_q[b][fifo_index[b]];
      copier_fifo_room[b] = fifo_margin_q[b][fifo_index[b] + 3'd1];
    end
  end

  // after the copier was refused for room, requests wait until there is room for it too, so
  // a stream of requests into one bus group cannot hold off the copier; the wait lasts a cycle
  // longer, since the copier's request can drop for one cycle between two of its requests
  logic copier_waiting;
  logic copier_waited;

  assign copier_room = &copier_fifo_room && channel_room_q[3'(stage2_count) + 3'd1];
  assign room = copier_waiting || copier_waited ? copier_room :
                &fifo_room && channel_room_q[3'(stage2_count)];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      copier_waiting <= 1'b0;
      copier_waited <= 1'b0;
    end else begin
      copier_waiting <= copier_request && !copier_room;
      copier_waited <= copier_waiting;
    end
  end

  // bubbles: a region table access takes the bubble cycle itself, a hash table access the
  // cycle after, when stage 2 is empty
  logic busy;
  logic grant_table;
  logic grant_start;
  logic start_bubble;
  logic hash_next;
  logic region_return;
  logic hash_return;

  assign grant_table = !busy && table_request;
  assign grant_start = !busy && !table_request && start_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      bubble <= 1'b0;
      start_bubble <= 1'b0;
      region_access <= 1'b0;
      hash_next <= 1'b0;
      hash_access <= 1'b0;
      region_return <= 1'b0;
      hash_return <= 1'b0;
    end else begin
      busy <= grant_table || grant_start || (busy && !table_done && !start_bubble);
      bubble <= grant_table || grant_start;
      start_bubble <= grant_start;
      region_access <= grant_table && !table_select;
      hash_next <= grant_table && table_select;
      hash_access <= hash_next;
      region_return <= region_access && !table_write;
      hash_return <= hash_access && !table_write;
    end
  end

  assign table_done = (region_access && table_write) || region_return ||
                      (hash_access && table_write) || hash_return;
  assign region_write = region_access && table_write;
  assign start_grant = start_bubble;

endmodule
