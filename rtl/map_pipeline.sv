module map_pipeline (
  input  logic         clk,
  input  logic         core_reset,

  // ingress head
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  output logic         head_pop,

  // stage 1 against the tracker
  output logic         stage1_valid,
  output logic [7:0]   stage1_region,
  output logic [24:0]  stage1_line,
  output logic         stage1_write,
  output logic         stage1_entry,
  input  logic         admit,
  input  logic         use_new,
  input  logic         track,
  input  logic [5:0]   track_entry,

  // migration target and control
  input  logic [5:0]   new_color,
  input  logic [7:0]   new_frame,
  input  logic         tables_ready,

  // table accesses in bubbles
  input  logic         region_access,
  input  logic         hash_access,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [7:0]   table_address,
  input  logic [255:0] table_write_data,
  output logic [255:0] table_read_data,

  // commands in flight, for admission
  output logic         stage2_valid,
  output logic         stage3_valid,
  output logic         stage4_valid,
  output logic [3:0]   stage4_channel,

  // stage 5 into the write fifo
  output logic         push_valid,
  output logic [3:0]   push_channel,
  output logic [63:0]  push_command
);

  // stage 1 register
  logic        s1_valid;
  logic [63:0] s1_request;
  logic        advance;

  assign advance = !s1_valid || admit;
  assign head_pop = head_valid && advance;

  always_ff @(posedge clk) begin
    if (core_reset)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= head_valid;
  end

  always_ff @(posedge clk) begin
    if (advance && head_valid)
      s1_request <= head_data;
  end

  assign stage1_valid = s1_valid;
  assign stage1_region = s1_request[39:32];
  assign stage1_line = s1_request[31:7];
  assign stage1_write = s1_request[61:60] == 2'd1;

  // region table, read from the ingress head; a request that lost its read to a table access
  // reads again, and a held request keeps its entry in a register, so the stall never reaches
  // the macro's address
  logic        region_enable;
  logic        region_write_enable;
  logic [7:0]  region_address;
  logic [31:0] region_entry;
  logic        s1_missing;
  logic        s1_captured;
  logic [31:0] s1_entry;
  logic [31:0] entry_now;
  logic        write_hit;

  assign region_enable = region_access || s1_missing || head_valid;
  assign region_write_enable = region_access && table_write;

  always_comb begin
    if (region_access)
      region_address = table_address;
    else if (s1_missing)
      region_address = s1_request[39:32];
    else
      region_address = head_data[39:32];
  end

  region_table_ram u_region_table (
    .clk          (clk),
    .enable       (region_enable),
    .write_enable (region_write_enable),
    .address      (region_address),
    .write_data   (table_write_data[31:0]),
    .read_data    (region_entry)
  );

  assign entry_now = s1_captured ? s1_entry : region_entry;
  assign write_hit = region_access && table_write && table_address == s1_request[39:32];
  assign stage1_entry = s1_valid && !s1_missing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_missing <= 1'b0;
      s1_captured <= 1'b0;
    end else if (advance) begin
      s1_missing <= region_access && head_valid;
      s1_captured <= 1'b0;
    end else if (s1_missing) begin
      s1_missing <= region_access;
    end else begin
      s1_captured <= 1'b1;
    end
  end

  // a region write replaces the entry of a held request
  always_ff @(posedge clk) begin
    if (!advance && !s1_missing)
      s1_entry <= write_hit ? table_write_data[31:0] : entry_now;
  end

  // stage 2 register
  logic        s2_valid;
  logic [7:0]  s2_region;
  logic [24:0] s2_line;
  logic [3:0]  s2_instance;
  logic [15:0] s2_tag;
  logic [1:0]  s2_type;
  logic        s2_malformed;
  logic [31:0] s2_entry;
  logic        s2_use_new;
  logic        s2_track;
  logic [5:0]  s2_track_entry;

  always_ff @(posedge clk) begin
    if (core_reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= admit;
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      s2_region <= s1_request[39:32];
      s2_line <= s1_request[31:7];
      s2_instance <= s1_request[43:40];
      s2_tag <= s1_request[59:44];
      s2_type <= s1_request[61:60];
      s2_malformed <= s1_request[63:62] != 2'd0 || s1_request[6:0] != 7'd0;
      s2_entry <= entry_now;
      s2_use_new <= use_new;
      s2_track <= track;
      s2_track_entry <= track_entry;
    end
  end

  // owner check, color and frame select
  logic        entry_replaced;
  logic [31:0] entry;
  logic        fault;
  logic [5:0]  color;
  logic [7:0]  frame;

  // a region write in this cycle replaces the entry captured at stage 1
  assign entry_replaced = region_access && table_write && table_address == s2_region;
  assign entry = entry_replaced ? table_write_data[31:0] : s2_entry;

  assign fault = !tables_ready || !entry[0] || entry[4:1] != s2_instance || s2_type[1] ||
                 s2_malformed;
  assign color = s2_use_new ? new_color : entry[10:5];
  assign frame = s2_use_new ? new_frame : entry[26:19];

  // hash table
  logic         hash_enable;
  logic         hash_write_enable;
  logic [5:0]   hash_address;
  logic [255:0] hash_row;

  assign hash_enable = hash_access || s2_valid;
  assign hash_write_enable = hash_access && table_write;
  assign hash_address = hash_access ? table_address[5:0] : color;

  hash_table_ram u_hash_table (
    .clk          (clk),
    .enable       (hash_enable),
    .write_enable (hash_write_enable),
    .address      (hash_address),
    .write_data   (table_write_data),
    .read_data    (hash_row)
  );

  assign table_read_data = table_select ? hash_row : {224'd0, region_entry};

  // stage 3 register
  logic        s3_valid;
  logic [2:0]  s3_region_low;
  logic [24:0] s3_line;
  logic [7:0]  s3_frame;
  logic        s3_fault;
  logic [3:0]  s3_instance;
  logic [15:0] s3_tag;
  logic [1:0]  s3_type;
  logic        s3_track;
  logic [5:0]  s3_track_entry;

  always_ff @(posedge clk) begin
    if (core_reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_region_low <= s2_region[2:0];
      s3_line <= s2_line;
      s3_frame <= frame;
      s3_fault <= fault;
      s3_instance <= s2_instance;
      s3_tag <= s2_tag;
      s3_type <= s2_type;
      s3_track <= s2_track;
      s3_track_entry <= s2_track_entry;
    end
  end

  // hash and compaction controls
  logic [7:0]  hash_value;
  logic [67:0] offset;
  logic [16:0] packed_index;

  logic        s4_valid;
  logic [7:0]  s4_hash;
  logic [67:0] s4_offset;
  logic [24:0] s4_line;
  logic [7:0]  s4_frame;
  logic        s4_fault;
  logic [3:0]  s4_instance;
  logic [15:0] s4_tag;
  logic [1:0]  s4_type;
  logic        s4_track;
  logic [5:0]  s4_track_entry;

  address_hash u_hash (
    .matrix     (hash_row[223:0]),
    .hash_input ({s3_region_low, s3_line}),
    .hash_out   (hash_value)
  );

  bit_compactor u_compactor (
    .pivot_mask        (hash_row[248:224]),
    .offset            (offset),
    .line_index        (s4_line),
    .offset_registered (s4_offset),
    .packed_index      (packed_index)
  );

  // stage 4 register
  always_ff @(posedge clk) begin
    if (core_reset)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_hash <= hash_value;
      s4_offset <= offset;
      s4_line <= s3_line;
      s4_frame <= s3_frame;
      s4_fault <= s3_fault;
      s4_instance <= s3_instance;
      s4_tag <= s3_tag;
      s4_type <= s3_type;
      s4_track <= s3_track;
      s4_track_entry <= s3_track_entry;
    end
  end

  // command word
  logic [63:0] command;

  always_comb begin
    command = '0;
    command[1:0] = s4_hash[1:0];
    command[3:2] = s4_type;
    command[5:4] = s4_hash[5:4];
    command[7:6] = s4_hash[7:6];
    command[25:8] = {s4_frame, packed_index[16:7]};
    command[32:26] = packed_index[6:0];
    command[48:33] = s4_tag;
    command[52:49] = s4_instance;
    command[53] = s4_fault;
    command[54] = s4_track;
    command[61:55] = s4_track ? {1'b0, s4_track_entry} : 7'd0;
  end

  // stage 5 register
  logic        s5_valid;
  logic [3:0]  s5_channel;
  logic [63:0] s5_command;

  always_ff @(posedge clk) begin
    if (core_reset)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_channel <= s4_hash[3:0];
      s5_command <= command;
    end
  end

  assign stage2_valid = s2_valid;
  assign stage3_valid = s3_valid;
  assign stage4_valid = s4_valid;
  assign stage4_channel = s4_hash[3:0];
  assign push_valid = s5_valid;
  assign push_channel = s5_channel;
  assign push_command = s5_command;

endmodule
