module migration_copier #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            scan_en,
  input  logic                            persistent_clear,

  // migration control from the bridge
  input  logic                            migration_start,
  input  logic [7:0]                      migration_region,
  input  logic [5:0]                      migration_new_color,
  input  logic [7:0]                      migration_new_frame,
  input  logic [25:0]                     migration_start_line,
  output logic                            migration_active,
  output logic [25:0]                     issue_pointer,
  output logic [25:0]                     done_pointer,

  // migration state for stages 1 and 2
  output logic                            copy_active,
  output logic [7:0]                      copy_region,
  output logic [5:0]                      new_color,
  output logic [7:0]                      new_frame,

  // start bubble
  output logic                            start_request,
  input  logic                            start_grant,

  // copy entries in the tracker
  output logic                            copier_request,
  output logic                            copier_allocate,
  output logic [4:0]                      copier_slot,
  input  logic                            copier_grant,
  output logic [TRACKER_ENTRIES/2-1:0]    copy_release,
  input  logic [TRACKER_ENTRIES/2*25-1:0] copy_line,

  // table accesses through the bridge
  output logic                            copier_table_request,
  output logic                            copier_table_write,
  output logic                            copier_table_select,
  output logic [7:0]                      copier_table_address,
  output logic [255:0]                    copier_table_write_data,
  input  logic                            copier_table_done,
  input  logic [255:0]                    copier_table_read_data,

  // region table writes in bubbles
  input  logic                            region_write,
  input  logic [7:0]                      table_address,
  input  logic [31:0]                     table_write_data,

  // queue lane 2
  output logic                            stage2_valid,
  output logic                            stage3_valid,
  output logic                            stage4_valid,
  output logic [3:0]                      stage4_channel,
  output logic                            push_valid,
  output logic [3:0]                      push_channel,
  output logic [63:0]                     push_command,
  input  logic [3:0]                      copier_written,
  input  logic [23:0]                     copier_written_id,

  // completions, demand writes passed on to the tracker
  input  logic [3:0]                      completion_valid,
  input  logic [27:0]                     completion_entry,
  output logic [3:0]                      release_valid,
  output logic [23:0]                     release_entry,
  input  logic                            release_stray,

  // copy read return
  input  logic                            copy_rd_valid,
  input  logic [4:0]                      copy_rd_slot,
  input  logic [1:0]                      copy_rd_beat,
  input  logic [255:0]                    copy_rd_data,

  // copy write data
  output logic                            copy_wr_valid,
  output logic [3:0]                      copy_wr_channel,
  output logic [5:0]                      copy_wr_id,
  output logic [1:0]                      copy_wr_beat,
  output logic [255:0]                    copy_wr_data,
  input  logic                            copy_wr_ready,

  output logic                            error_stray_return,
  output logic                            error_stray_completion
);

  localparam int COPY_ENTRIES = TRACKER_ENTRIES / 2;

  // a request admitted just before the start bubble is pushed four cycles after it and
  // waits at most 16 cycles in its write fifo
  localparam logic [4:0] SETTLE_CYCLES = 5'd20;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    READ_ENTRY,
    READ_NEW,
    READ_OLD,
    COPYING,
    END_WRITE
  } phase_t;

  // migration registers, kept through a reset of either domain alone
  phase_t      phase;
  logic [7:0]  region_q;
  logic [5:0]  new_color_q;
  logic [7:0]  new_frame_q;
  logic [25:0] done_q;
  logic [31:0] entry_q;

  logic        advance_done;
  logic        slots_idle;
  logic [31:0] end_entry;

  assign end_entry = {entry_q[31:27], new_frame_q, 2'b00, entry_q[16:11], new_color_q, entry_q[4:0]};

  always_ff @(posedge clk) begin
    if (persistent_clear) begin
      phase <= IDLE;
      region_q <= '0;
      new_color_q <= '0;
      new_frame_q <= '0;
      done_q <= '0;
      entry_q <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (migration_start) begin
            phase <= PENDING;
            region_q <= migration_region;
            new_color_q <= migration_new_color;
            new_frame_q <= migration_new_frame;
            done_q <= migration_start_line;
          end
        end
        PENDING: begin
          if (start_grant)
            phase <= READ_ENTRY;
        end
        READ_ENTRY: begin
          if (copier_table_done)
            phase <= READ_NEW;
        end
        READ_NEW: begin
          if (copier_table_done)
            phase <= READ_OLD;
        end
        READ_OLD: begin
          if (copier_table_done)
            phase <= COPYING;
        end
        COPYING: begin
          if (done_q[25] && slots_idle)
            phase <= END_WRITE;
        end
        END_WRITE: begin
          if (copier_table_done)
            phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      if (phase == READ_ENTRY && copier_table_done)
        entry_q <= copier_table_read_data[31:0];
      else if (copy_active && region_write && table_address == region_q)
        entry_q <= table_write_data;

      if (advance_done)
        done_q <= done_q + 26'd1;
    end
  end

  assign migration_active = phase != IDLE;
  assign copy_active = phase != IDLE && phase != PENDING;
  assign copy_region = region_q;
  assign new_color = new_color_q;
  assign new_frame = new_frame_q;
  assign done_pointer = done_q;
  assign start_request = phase == PENDING && !core_reset;

  // table reads at the start and the region update at the end. The request follows the phase
  // alone, which a core reset keeps: the tracker performs a granted access in the cycle or two
  // after the grant, when a core reset may already have begun, and the bridge's table port must
  // still carry this access's fields then
  assign copier_table_request = phase == READ_ENTRY || phase == READ_NEW || phase == READ_OLD ||
                                phase == END_WRITE;
  assign copier_table_write = phase == END_WRITE;
  assign copier_table_select = phase == READ_NEW || phase == READ_OLD;
  assign copier_table_write_data = {224'd0, end_entry};

  always_comb begin
    case (phase)
      READ_NEW: copier_table_address = {2'b00, new_color_q};
      READ_OLD: copier_table_address = {2'b00, entry_q[10:5]};
      default:  copier_table_address = region_q;
    endcase
  end

  // old and new hash rows: matrix and the pivot bits over the line index
  logic         new_row_load;
  logic         old_row_load;
  logic         new_row_clk;
  logic         old_row_clk;
  logic [248:0] new_row;
  logic [248:0] old_row;

  assign new_row_load = persistent_clear || (phase == READ_NEW && copier_table_done);
  assign old_row_load = persistent_clear || (phase == READ_OLD && copier_table_done);

  clock_gate u_new_row_gate (
    .clk         (clk),
    .enable      (new_row_load),
    .test_enable (scan_en),
    .gated_clk   (new_row_clk)
  );

  clock_gate u_old_row_gate (
    .clk         (clk),
    .enable      (old_row_load),
    .test_enable (scan_en),
    .gated_clk   (old_row_clk)
  );

  always_ff @(posedge new_row_clk)
    new_row <= persistent_clear ? '0 : copier_table_read_data[248:0];

  always_ff @(posedge old_row_clk)
    old_row <= persistent_clear ? '0 : copier_table_read_data[248:0];

  // issue pointer, lines above the done pointer, and settling after the start
  logic [25:0] issue_q;
  logic [7:0]  span;
  logic [4:0]  settle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_q <= done_q;
      span <= '0;
      settle <= '0;
    end else begin
      if (start_grant) begin
        issue_q <= done_q;
        span <= '0;
        settle <= SETTLE_CYCLES;
      end else begin
        if (copier_grant && copier_allocate)
          issue_q <= issue_q + 26'd1;
        span <= span + 8'(copier_grant && copier_allocate) - 8'(advance_done);
        // a write that moves the migrating region to another old frame restarts the settling,
        // because requests mapped under the old frame may still be on their way to the fifos
        if (copy_active && region_write && table_address == region_q &&
            table_write_data[26:19] != entry_q[26:19])
          settle <= SETTLE_CYCLES;
        else if (settle != 5'd0)
          settle <= settle - 5'd1;
      end
    end
  end

  assign issue_pointer = issue_q;

  // slot and identifier state
  logic [COPY_ENTRIES-1:0] busy;
  logic [3:0]              beats [COPY_ENTRIES];
  logic [COPY_ENTRIES-1:0] issued;
  logic [COPY_ENTRIES-1:0] send_pending;
  logic [COPY_ENTRIES-1:0] sent;
  logic [COPY_ENTRIES-1:0] written;
  logic [5:0]              slot_id [COPY_ENTRIES];
  logic [3:0]              slot_channel [COPY_ENTRIES];
  logic [63:0]             id_held;
  logic [63:0]             id_written;
  logic [6:0]              id_line [64];

  logic [COPY_ENTRIES-1:0] filled;
  logic [4:0]              free_slot;
  logic [4:0]              filled_slot;
  logic [4:0]              pending_slot;
  logic [5:0]              free_id;

  always_comb begin
    for (int s = 0; s < COPY_ENTRIES; s++)
      filled[s] = busy[s] && beats[s] == 4'b1111 && !issued[s];
  end

  always_comb begin
    free_slot = '0;
    filled_slot = '0;
    pending_slot = '0;
    for (int s = COPY_ENTRIES - 1; s >= 0; s--) begin
      if (!busy[s])
        free_slot = 5'(s);
      if (filled[s])
        filled_slot = 5'(s);
      if (send_pending[s])
        pending_slot = 5'(s);
    end
  end

  always_comb begin
    free_id = '0;
    for (int i = 63; i >= 0; i--) begin
      if (!id_held[i])
        free_id = 6'(i);
    end
  end

  assign slots_idle = !(|busy);

  // one command a cycle on lane 2, copy writes first
  logic read_ready;
  logic write_ready;

  assign read_ready = phase == COPYING && settle == 5'd0 && !issue_q[25] && !span[7] && !(&busy);
  assign write_ready = |filled && !(&id_held);
  assign copier_request = !core_reset && (read_ready || write_ready);
  assign copier_allocate = read_ready && !write_ready;
  assign copier_slot = free_slot;

  // copy command pipeline, stages 2 to 5 as in the map pipelines
  logic        s2_valid;
  logic        s2_write;
  logic [24:0] s2_line;
  logic [4:0]  s2_slot;
  logic [5:0]  s2_id;
  logic [24:0] s2_entry_line;
  logic [24:0] line;

  always_ff @(posedge clk) begin
    if (core_reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= copier_grant;
  end

  always_ff @(posedge clk) begin
    if (copier_grant) begin
      s2_write <= !copier_allocate;
      s2_line <= issue_q[24:0];
      s2_slot <= copier_allocate ? free_slot : filled_slot;
      s2_id <= free_id;
    end
  end

  // a copy write takes its line from the tracker entry of its slot
  always_comb begin
    s2_entry_line = '0;
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      if (s2_slot == 5'(s))
        s2_entry_line = copy_line[25*s +: 25];
    end
  end

  assign line = s2_write ? s2_entry_line : s2_line;

  always_ff @(posedge clk) begin
    if (s2_valid && s2_write)
      id_line[s2_id] <= line[6:0];
  end

  logic        s3_valid;
  logic        s3_write;
  logic [24:0] s3_line;
  logic [4:0]  s3_slot;
  logic [5:0]  s3_id;
  logic [24:0] s3_pivot;

  always_ff @(posedge clk) begin
    if (core_reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_write <= s2_write;
      s3_line <= line;
      s3_slot <= s2_slot;
      s3_id <= s2_id;
      s3_pivot <= s2_write ? new_row[248:224] : old_row[248:224];
    end
  end

  // reads map under the old color and frame, writes under the new ones; the pivot mask is
  // picked a stage early to keep the row select off the compaction decode
  logic [223:0] matrix;
  logic [7:0]   frame;
  logic [7:0]   hash_value;
  logic [67:0]  offset;
  logic [16:0]  packed_index;

  assign matrix = s3_write ? new_row[223:0] : old_row[223:0];
  assign frame = s3_write ? new_frame_q : entry_q[26:19];

  logic        s4_valid;
  logic        s4_write;
  logic [7:0]  s4_hash;
  logic [67:0] s4_offset;
  logic [24:0] s4_line;
  logic [4:0]  s4_slot;
  logic [5:0]  s4_id;
  logic [7:0]  s4_frame;

  address_hash u_hash (
    .matrix     (matrix),
    .hash_input ({region_q[2:0], s3_line}),
    .hash_out   (hash_value)
  );

  // the new channel of a copy read's line, kept in its slot, so that the beats can leave as soon
  // as the copy write is granted instead of after the copy write's own stage 5
  logic [7:0] new_hash_value;
  logic [3:0] s4_new_channel;
  logic [3:0] s5_new_channel;

  address_hash u_new_hash (
    .matrix     (new_row[223:0]),
    .hash_input ({region_q[2:0], s3_line}),
    .hash_out   (new_hash_value)
  );

  always_ff @(posedge clk) begin
    if (s3_valid)
      s4_new_channel <= new_hash_value[3:0];
    if (s4_valid)
      s5_new_channel <= s4_new_channel;
  end

  bit_compactor u_compactor (
    .pivot_mask        (s3_pivot),
    .offset            (offset),
    .line_index        (s4_line),
    .offset_registered (s4_offset),
    .packed_index      (packed_index)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_write <= s3_write;
      s4_hash <= hash_value;
      s4_offset <= offset;
      s4_line <= s3_line;
      s4_slot <= s3_slot;
      s4_id <= s3_id;
      s4_frame <= frame;
    end
  end

  logic [63:0] command;

  always_comb begin
    command = '0;
    command[1:0] = s4_hash[1:0];
    command[3:2] = {1'b0, s4_write};
    command[5:4] = s4_hash[5:4];
    command[7:6] = s4_hash[7:6];
    command[25:8] = {s4_frame, packed_index[16:7]};
    command[32:26] = packed_index[6:0];
    command[37:33] = s4_write ? 5'd0 : s4_slot;
    command[52:49] = entry_q[4:1];
    command[54] = s4_write;
    command[61:55] = s4_write ? {1'b1, s4_id} : 7'd0;
    command[62] = 1'b1;
  end

  logic        s5_valid;
  logic        s5_write;
  logic [3:0]  s5_channel;
  logic [63:0] s5_command;
  logic [4:0]  s5_slot;

  always_ff @(posedge clk) begin
    if (core_reset)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_write <= s4_write;
      s5_channel <= s4_hash[3:0];
      s5_command <= command;
      s5_slot <= s4_slot;
    end
  end

  assign stage2_valid = s2_valid;
  assign stage3_valid = s3_valid;
  assign stage4_valid = s4_valid;
  assign stage4_channel = s4_hash[3:0];
  assign push_valid = s5_valid;
  assign push_channel = s5_channel;
  assign push_command = s5_command;

  // copy writes written into their queue macro, found by identifier; an identifier is held
  // from the copy write's grant to its completion, which comes after the macro write, so at
  // most one slot waiting for its write holds it
  logic [COPY_ENTRIES-1:0] written_now;

  always_comb begin
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      written_now[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (copier_written[b] && copier_written_id[6*b +: 6] == slot_id[s])
          written_now[s] = 1'b1;
      end
    end
  end

  // copy read return, registered at the port
  logic         return_valid;
  logic [4:0]   return_slot;
  logic [1:0]   return_beat;
  logic [255:0] return_data;
  logic         return_accept;
  logic         stray_return_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      return_valid <= 1'b0;
    else
      return_valid <= copy_rd_valid;
  end

  always_ff @(posedge clk) begin
    if (copy_rd_valid) begin
      return_slot <= copy_rd_slot;
      return_beat <= copy_rd_beat;
      return_data <= copy_rd_data;
    end
  end

  always_comb begin
    return_accept = 1'b0;
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      if (return_valid && return_slot == 5'(s) && busy[s] && !beats[s][return_beat])
        return_accept = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      stray_return_q <= 1'b0;
    else
      stray_return_q <= return_valid && !return_accept;
  end

  assign error_stray_return = stray_return_q;

  // copy buffer: slot * 4 + beat, 64 bits of the beat in each macro
  logic              read_issue;
  logic [4:0]        sender_slot;
  logic [1:0]        sender_beat;
  logic [3:0][63:0]  buffer_data;

  two_port_ram u_buffer0 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({sender_slot, sender_beat}),
    .read_data     (buffer_data[0]),
    .write_enable  (return_accept),
    .write_address ({return_slot, return_beat}),
    .write_data    (return_data[63:0])
  );

  two_port_ram u_buffer1 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({sender_slot, sender_beat}),
    .read_data     (buffer_data[1]),
    .write_enable  (return_accept),
    .write_address ({return_slot, return_beat}),
    .write_data    (return_data[127:64])
  );

  two_port_ram u_buffer2 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({sender_slot, sender_beat}),
    .read_data     (buffer_data[2]),
    .write_enable  (return_accept),
    .write_address ({return_slot, return_beat}),
    .write_data    (return_data[191:128])
  );

  two_port_ram u_buffer3 (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  ({sender_slot, sender_beat}),
    .read_data     (buffer_data[3]),
    .write_enable  (return_accept),
    .write_address ({return_slot, return_beat}),
    .write_data    (return_data[255:192])
  );

  // sender: one slot at a time, beats in order, into a two-entry output buffer. Each beat is
  // written into the buffer a cycle after its read, whatever copy_wr_ready does, and the port's
  // copy_wr_ready moves only the read pointer and the count. A beat is read only while the buffer
  // has room for it and for the beat already on its way.
  logic         sender_busy;
  logic         read_valid;
  logic [4:0]   read_slot;
  logic [1:0]   read_beat;
  logic [5:0]   read_id;
  logic [3:0]   read_channel;
  logic         sender_pick;
  logic         consume;
  logic [1:0]   held;

  logic [255:0] out_data_q [2];
  logic [4:0]   out_slot_q [2];
  logic [1:0]   out_beat_q [2];
  logic [5:0]   out_id_q [2];
  logic [3:0]   out_channel_q [2];
  logic         out_write;
  logic         out_read;
  logic [1:0]   out_count;
  logic         out_valid;
  logic [255:0] out_data;
  logic [4:0]   out_slot;
  logic [1:0]   out_beat;
  logic [5:0]   out_id;
  logic [3:0]   out_channel;

  assign out_valid = out_count != 2'd0;
  assign consume = out_valid && copy_wr_ready;
  assign held = out_count + 2'(read_valid);
  assign read_issue = sender_busy && (held[1] == 1'b0 || (held == 2'd2 && copy_wr_ready));
  assign sender_pick = !sender_busy && |send_pending;

  always_comb begin
    read_id = '0;
    read_channel = '0;
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      if (read_slot == 5'(s)) begin
        read_id = slot_id[s];
        read_channel = slot_channel[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sender_busy <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (sender_pick)
        sender_busy <= 1'b1;
      else if (read_issue && sender_beat == 2'd3)
        sender_busy <= 1'b0;
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (sender_pick) begin
      sender_slot <= pending_slot;
      sender_beat <= 2'd0;
    end else if (read_issue) begin
      sender_beat <= sender_beat + 2'd1;
    end
    if (read_issue) begin
      read_slot <= sender_slot;
      read_beat <= sender_beat;
    end
  end

  // output buffer pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
    end else begin
      out_write <= out_write ^ read_valid;
      out_read <= out_read ^ consume;
      out_count <= out_count + 2'(read_valid) - 2'(consume);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (read_valid && out_write == 1'(e)) begin
        out_data_q[e] <= buffer_data;
        out_slot_q[e] <= read_slot;
        out_beat_q[e] <= read_beat;
        out_id_q[e] <= read_id;
        out_channel_q[e] <= read_channel;
      end
    end
  end

  assign out_data = out_data_q[out_read];
  assign out_slot = out_slot_q[out_read];
  assign out_beat = out_beat_q[out_read];
  assign out_id = out_id_q[out_read];
  assign out_channel = out_channel_q[out_read];

  assign copy_wr_valid = out_valid;
  assign copy_wr_channel = out_channel;
  assign copy_wr_id = out_id;
  assign copy_wr_beat = out_beat;
  assign copy_wr_data = out_data;

  // completions, registered at the port
  logic [3:0]  completion_q;
  logic [27:0] completion_entry_q;
  logic [5:0]  completion_id [4];
  logic [3:0]  copy_completion;
  logic [3:0]  copy_hit;
  logic [63:0] id_release;
  logic [127:0] window;
  logic [127:0] window_mark;
  logic        stray_completion_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      completion_q <= '0;
    else
      completion_q <= completion_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (completion_valid[k])
        completion_entry_q[7*k +: 7] <= completion_entry[7*k +: 7];
    end
  end

  // a second completion of one identifier in a cycle is stray
  logic [63:0] id_named [4];
  logic [63:0] id_taken [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      completion_id[k] = completion_entry_q[7*k +: 6];
      copy_completion[k] = completion_q[k] && completion_entry_q[7*k+6];
      release_valid[k] = completion_q[k] && !completion_entry_q[7*k+6];
      release_entry[6*k +: 6] = completion_entry_q[7*k +: 6];
      id_named[k] = copy_completion[k] ? 64'd1 << completion_id[k] : 64'd0;
    end
  end

  // a completion counts only once its copy write has been written into the queue macro, so an
  // early one from the memory side is stray and can neither free the identifier nor mark the line
  always_comb begin
    id_release = '0;
    for (int k = 0; k < 4; k++) begin
      id_taken[k] = id_named[k] & id_held & id_written & ~id_release;
      id_release = id_release | id_taken[k];
      copy_hit[k] = |id_taken[k];
    end
  end

  // completed lines mark the window a cycle later
  logic [3:0] mark_valid;
  logic [6:0] mark_line [4];

  always_ff @(posedge clk) begin
    if (core_reset)
      mark_valid <= '0;
    else
      mark_valid <= copy_hit;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (copy_hit[k])
        mark_line[k] <= id_line[completion_id[k]];
    end
  end

  always_comb begin
    window_mark = '0;
    for (int k = 0; k < 4; k++) begin
      if (mark_valid[k])
        window_mark[mark_line[k]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      stray_completion_q <= 1'b0;
    else
      stray_completion_q <= |(copy_completion & ~copy_hit) || release_stray;
  end

  assign error_stray_completion = stray_completion_q;

  // completion window above the done pointer
  assign advance_done = copy_active && !done_q[25] && window[done_q[6:0]] && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (window_mark[w])
          window[w] <= 1'b1;
        else if (advance_done && done_q[6:0] == 7'(w))
          window[w] <= 1'b0;
      end
    end
  end

  logic [63:0] id_written_now;

  always_comb begin
    id_written_now = '0;
    for (int b = 0; b < 4; b++) begin
      if (copier_written[b])
        id_written_now[copier_written_id[6*b +: 6]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      id_written <= '0;
    else
      id_written <= (id_written | id_written_now) & ~id_release;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      id_held <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (copier_grant && !copier_allocate && free_id == 6'(i))
          id_held[i] <= 1'b1;
        else if (id_release[i])
          id_held[i] <= 1'b0;
      end
    end
  end

  // slot life: allocate, collect four beats, issue the copy write, send the beats, release
  always_comb begin
    for (int s = 0; s < COPY_ENTRIES; s++)
      copy_release[s] = busy[s] && sent[s] && written[s];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= '0;
      issued <= '0;
      send_pending <= '0;
      sent <= '0;
      written <= '0;
      for (int s = 0; s < COPY_ENTRIES; s++)
        beats[s] <= '0;
    end else begin
      for (int s = 0; s < COPY_ENTRIES; s++) begin
        if (copy_release[s]) begin
          busy[s] <= 1'b0;
          issued[s] <= 1'b0;
          sent[s] <= 1'b0;
          written[s] <= 1'b0;
          beats[s] <= '0;
        end else begin
          if (copier_grant && copier_allocate && free_slot == 5'(s))
            busy[s] <= 1'b1;
          if (return_accept && return_slot == 5'(s))
            beats[s][return_beat] <= 1'b1;
          if (copier_grant && !copier_allocate && filled_slot == 5'(s))
            issued[s] <= 1'b1;
          if (consume && out_beat == 2'd3 && out_slot == 5'(s))
            sent[s] <= 1'b1;
          if (issued[s] && written_now[s])
            written[s] <= 1'b1;
        end
        if (copier_grant && !copier_allocate && filled_slot == 5'(s))
          send_pending[s] <= 1'b1;
        else if (sender_pick && pending_slot == 5'(s))
          send_pending[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < COPY_ENTRIES; s++) begin
      if (copier_grant && !copier_allocate && filled_slot == 5'(s))
        slot_id[s] <= free_id;
      if (s5_valid && !s5_write && s5_slot == 5'(s))
        slot_channel[s] <= s5_new_channel;
    end
  end

endmodule
