module memory_side (
  input  logic clk,
  input  logic [3:0] cmd_valid,
  input  logic [3:0][63:0] cmd_data,
  output logic [15:0] credit_return,
  output logic [3:0] completion_valid,
  output logic [3:0][6:0] completion_entry,
  output logic copy_rd_valid,
  output logic [4:0] copy_rd_slot,
  output logic [1:0] copy_rd_beat,
  output logic [255:0] copy_rd_data,
  input  logic copy_wr_valid,
  input  logic [3:0] copy_wr_channel,
  input  logic [5:0] copy_wr_id,
  input  logic [1:0] copy_wr_beat,
  input  logic [255:0] copy_wr_data,
  output logic copy_wr_ready
);

  import partitioner_reference::*;
  import scoreboard::*;

  localparam int SLOTS = 16;

  memory_command_t controller [16][$];
  int credits_owed [16];
  bit was_in_reset = 1;

  typedef struct {
    logic [6:0] identifier;
    int line;
    longint key;
    longint due;
  } completion_t;

  completion_t completions [4][$];

  typedef struct {
    int slot;
    int beat;
    logic [255:0] data;
    longint due;
  } beat_t;

  beat_t returns [$];
  int slot_beats [32];

  logic [255:0] write_beats [64][4];
  int write_beat_next [64];
  logic [3:0] write_channel [64];

  // a beat that was offered and not taken must be offered again unchanged
  bit offer_open = 0;
  logic [3:0] offer_channel;
  logic [5:0] offer_id;
  logic [1:0] offer_beat;
  logic [255:0] offer_data;

  // beat rate within a copy write, and the gap after one sent at one beat a cycle
  bit follow_open = 0;
  logic [5:0] follow_id;
  logic [1:0] follow_beat;
  int back_to_back = 0;
  bit gap_open = 0;
  logic [5:0] gap_id;

  // stray traffic injected by a test
  int stray_credits [16];
  logic [6:0] stray_completions [$];
  int stray_returns [$];

  // a deliberately wrong memory side, off by default, whose demand completions name the
  // neighbouring entry, to see the completion check fail
  bit wrong_completion = 0;

  function automatic void clear_state();
    for (int c = 0; c < 16; c++) begin
      controller[c].delete();
      credits_owed[c] = 0;
    end
    for (int p = 0; p < 4; p++)
      completions[p].delete();
    returns.delete();
    for (int s = 0; s < 32; s++)
      slot_beats[s] = 0;
    for (int i = 0; i < 64; i++)
      write_beat_next[i] = 0;
    offer_open = 0;
    follow_open = 0;
    back_to_back = 0;
    gap_open = 0;
  endfunction

  function automatic bit completion_held(completion_t completion);
    if (completion.identifier[6])
      return hold_copy_completions || completion.line == hold_completion_line ||
             hold_copy_lines.exists(completion.line);
    return hold_demand_completions || demand_hold.exists(completion.key);
  endfunction

  function automatic bit idle();
    for (int c = 0; c < 16; c++)
      if (controller[c].size() != 0)
        return 0;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < completions[p].size(); i++)
        if (!completion_held(completions[p][i]))
          return 0;
    return returns.size() == 0;
  endfunction

  // a slot is free again only when its credit has been returned
  function automatic int outstanding(int channel);
    return controller[channel].size() + credits_owed[channel];
  endfunction

  function automatic int completion_port(int bus);
    if (completion_any_port)
      return random_below(4);
    return bus;
  endfunction

  task automatic drive_idle();
    credit_return = '0;
    completion_valid = '0;
    completion_entry = '0;
    copy_rd_valid = 0;
    copy_rd_slot = '0;
    copy_rd_beat = '0;
    copy_rd_data = '0;
  endtask

  initial begin
    wrong_completion = $test$plusargs("wrong_completion");
    drive_idle();
    copy_wr_ready = 0;
    clear_state();
    for (int c = 0; c < 16; c++)
      stray_credits[c] = 0;
  end

  always @(negedge clk) begin
    drive_idle();
    watch_contention();
    for (int c = 0; c < 16; c++)
      if (outstanding(c) > 11 || credit_pause[c])
        credit_low(c);

    if (core_in_reset) begin
      if (!was_in_reset)
        clear_state();
      was_in_reset = 1;
      copy_wr_ready = 0;
      drive_strays();
    end else begin
      if (was_in_reset) begin
        clear_state();
        for (int c = 0; c < 16; c++)
          credits_owed[c] = SLOTS;
      end
      was_in_reset = 0;
      observe_buses();
      take_beats();
      perform_commands();
      return_credits();
      send_completions();
      send_returns();
      drive_strays();
    end
  end

  task automatic observe_buses();
    memory_command_t record;
    for (int b = 0; b < 4; b++) begin
      if (cmd_valid[b] !== 1'b0) begin
        if (cmd_valid[b] !== 1'b1) begin
          fail("command_fields", $sformatf("cmd%0d_valid is unknown", b));
          continue;
        end
        record = observe_command(b, cmd_data[b]);
        if (!record.valid)
          continue;
        if (outstanding(record.location.channel) >= SLOTS)
          fail("credit_overrun", $sformatf("command to channel %0d without a credit (%0d slots taken)",
                                           record.location.channel, outstanding(record.location.channel)));
        record.arrival = cycle;
        record.perform_at = cycle + channel_latency[record.location.channel] + random_below(4);
        controller[record.location.channel].push_back(record);
      end
    end
  endtask

  task automatic take_beats();
    bit ready;
    bit follows;
    ready = chance(copy_ready_percent);
    if (offer_open) begin
      if (copy_wr_valid !== 1'b1 || copy_wr_channel !== offer_channel || copy_wr_id !== offer_id ||
          copy_wr_beat !== offer_beat || copy_wr_data !== offer_data)
        fail("copy_beats", "a copy write beat changed or was withdrawn before it was taken");
      offer_open = 0;
    end
    follows = 0;
    if (ready)
      follows = check_beat_rate();
    follow_open = 0;
    gap_open = 0;
    if (copy_wr_valid === 1'b1) begin
      if (ready) begin
        beat_taken(follows);
        if (copy_wr_beat == 0 && write_beat_next[copy_wr_id] != 0)
          fail("copy_id_reuse", $sformatf("beats for copy write identifier %0d while its last copy write has no completion",
                                          copy_wr_id));
        else if (copy_wr_beat != write_beat_next[copy_wr_id])
          fail("beat_order", $sformatf("copy write identifier %0d sends beat %0d, beat %0d expected",
                                       copy_wr_id, copy_wr_beat, write_beat_next[copy_wr_id]));
        else if (copy_wr_beat != 0 && copy_wr_channel != write_channel[copy_wr_id])
          fail("copy_beats", $sformatf("copy write identifier %0d changes channel between beats", copy_wr_id));
        write_beats[copy_wr_id][copy_wr_beat] = copy_wr_data;
        write_channel[copy_wr_id] = copy_wr_channel;
        write_beat_next[copy_wr_id] = int'(copy_wr_beat) + 1;
        if (copy_wr_beat == 2'd2)
          copy_beat_two_taken();
        if (copy_wr_beat == 2'd3)
          life_beats_taken(copy_wr_id);
      end else begin
        offer_open = 1;
        offer_channel = copy_wr_channel;
        offer_id = copy_wr_id;
        offer_beat = copy_wr_beat;
        offer_data = copy_wr_data;
      end
    end else if (copy_wr_valid !== 1'b0) begin
      fail("copy_beats", "copy_wr_valid is unknown");
    end
    copy_wr_ready = ready;
  endtask

  // the cycle after a taken beat, with copy_wr_ready high
  function automatic bit check_beat_rate();
    bit follows;
    follows = 0;
    if (follow_open) begin
      beat_pairs_checked++;
      if (copy_wr_valid === 1'b1 && copy_wr_id === follow_id && copy_wr_beat === follow_beat + 2'd1)
        follows = 1;
      else
        fail("beat_rate", $sformatf("copy write identifier %0d sent beat %0d in the last cycle, and beat %0d is not offered with copy_wr_ready high",
                                    follow_id, follow_beat, follow_beat + 2'd1));
    end
    if (gap_open) begin
      beat_gaps_checked++;
      if (copy_wr_valid === 1'b1 && copy_wr_beat === 2'd0)
        fail("beat_rate", $sformatf("the first beat of copy write identifier %0d leaves in the cycle after the last beat of identifier %0d with copy_wr_ready high throughout, a gap of at least one cycle expected",
                                    copy_wr_id, gap_id));
    end
    return follows;
  endfunction

  function automatic void beat_taken(bit follows);
    if (copy_wr_beat === 2'd0)
      back_to_back = 1;
    else if (follows && back_to_back > 0)
      back_to_back++;
    else
      back_to_back = 0;
    if (copy_wr_beat === 2'd3) begin
      if (back_to_back == 4) begin
        full_rate_writes++;
        gap_open = 1;
        gap_id = copy_wr_id;
      end
    end else begin
      follow_open = 1;
      follow_id = copy_wr_id;
      follow_beat = copy_wr_beat;
    end
  endfunction

  task automatic perform_commands();
    memory_command_t head;
    logic [63:0] token;
    completion_t completion;
    int port;
    for (int c = 0; c < 16; c++) begin
      if (controller[c].size() == 0)
        continue;
      head = controller[c][0];
      if (cycle < head.perform_at)
        continue;
      if (head.copy && head.kind == KIND_WRITE && write_beat_next[head.completion[5:0]] != 4)
        continue;
      if (head.copy && head.kind == KIND_READ) begin
        token = perform_copy_read(head);
        for (int b = 0; b < 4; b++) begin
          beat_t beat;
          beat.slot = head.slot;
          beat.beat = b;
          beat.data = beat_data(token, b);
          beat.due = head.arrival + round_trip - 10 + random_below(21);
          returns.push_back(beat);
        end
      end else if (head.copy) begin
        perform_copy_write(head, write_beats[head.completion[5:0]], write_channel[head.completion[5:0]]);
      end else if (head.kind == KIND_READ) begin
        perform_read(head);
      end else if (head.kind == KIND_WRITE) begin
        perform_write(head);
      end
      if (head.tracked) begin
        completion.identifier = head.completion;
        if (wrong_completion && !head.copy)
          completion.identifier = head.completion ^ 7'd1;
        completion.line = head.copy ? head.line : -1;
        completion.key = head.key;
        completion.due = cycle + 1 + random_below(6);
        port = completion_port(head.bus);
        completions[port].push_back(completion);
      end
      controller[c].pop_front();
      credits_owed[c]++;
    end
  endtask

  task automatic return_credits();
    for (int c = 0; c < 16; c++) begin
      if (credits_owed[c] > 0 && !credit_pause[c]) begin
        credit_return[c] = 1;
        credits_owed[c]--;
      end
    end
  endtask

  task automatic send_completions();
    for (int p = 0; p < 4; p++) begin
      if (completions[p].size() == 0 || completions[p][0].due > cycle)
        continue;
      if (completion_held(completions[p][0])) begin
        if (completions[p].size() > 1) begin
          completion_t held;
          held = completions[p].pop_front();
          completions[p].push_back(held);
        end
        continue;
      end
      completion_valid[p] = 1;
      completion_entry[p] = completions[p][0].identifier;
      if (completions[p][0].identifier[6])
        write_beat_next[completions[p][0].identifier[5:0]] = 0;
      completion_sent(completions[p][0].identifier, completions[p][0].key);
      completions[p].pop_front();
    end
  endtask

  task automatic send_returns();
    int pick;
    pick = -1;
    foreach (returns[i])
      if (returns[i].due <= cycle && (pick < 0 || random_below(3) == 0))
        pick = i;
    if (pick < 0)
      return;
    copy_rd_valid = 1;
    copy_rd_slot = 5'(returns[pick].slot);
    copy_rd_beat = 2'(returns[pick].beat);
    copy_rd_data = returns[pick].data;
    slot_beats[returns[pick].slot]++;
    if (slot_beats[returns[pick].slot] == 4) begin
      slot_beats[returns[pick].slot] = 0;
      slot_returned(returns[pick].slot);
    end
    returns.delete(pick);
  endtask

  task automatic drive_strays();
    for (int c = 0; c < 16; c++) begin
      if (stray_credits[c] > 0 && !credit_return[c]) begin
        credit_return[c] = 1;
        stray_credits[c]--;
      end
    end
    if (stray_completions.size() > 0 && !completion_valid[3]) begin
      completion_valid[3] = 1;
      completion_entry[3] = stray_completions.pop_front();
    end
    if (stray_returns.size() > 0 && !copy_rd_valid) begin
      copy_rd_valid = 1;
      copy_rd_slot = 5'(stray_returns.pop_front());
      copy_rd_beat = 2'd1;
      copy_rd_data = {8{32'hbad0_bad0}};
    end
  endtask

endmodule
