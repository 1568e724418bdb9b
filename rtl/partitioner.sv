module partitioner #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req0_valid,
  input  logic [63:0]  req0_data,
  output logic         req0_ready,
  input  logic         req1_valid,
  input  logic [63:0]  req1_data,
  output logic         req1_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  output logic         cmd0_valid,
  output logic         cmd1_valid,
  output logic         cmd2_valid,
  output logic         cmd3_valid,
  output logic [63:0]  cmd0_data,
  output logic [63:0]  cmd1_data,
  output logic [63:0]  cmd2_data,
  output logic [63:0]  cmd3_data,
  input  logic [15:0]  credit_return,

  input  logic         completion0_valid,
  input  logic         completion1_valid,
  input  logic         completion2_valid,
  input  logic         completion3_valid,
  input  logic [6:0]   completion0_entry,
  input  logic [6:0]   completion1_entry,
  input  logic [6:0]   completion2_entry,
  input  logic [6:0]   completion3_entry,

  input  logic         copy_rd_valid,
  input  logic [4:0]   copy_rd_slot,
  input  logic [1:0]   copy_rd_beat,
  input  logic [255:0] copy_rd_data,

  output logic         copy_wr_valid,
  output logic [3:0]   copy_wr_channel,
  output logic [5:0]   copy_wr_id,
  output logic [1:0]   copy_wr_beat,
  output logic [255:0] copy_wr_data,
  input  logic         copy_wr_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COPY_ENTRIES = TRACKER_ENTRIES / 2;

  // core reset, registered once at the port
  logic core_reset;

  always_ff @(posedge clk)
    core_reset <= !rst_n;

  // chains are stitched in layout
  assign scan_out = '0;

  // request ports
  logic        head0_valid;
  logic [63:0] head0_data;
  logic        head0_pop;
  logic        head1_valid;
  logic [63:0] head1_data;
  logic        head1_pop;

  request_ingress u_ingress0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .request_valid (req0_valid),
    .request_data  (req0_data),
    .request_ready (req0_ready),
    .head_valid    (head0_valid),
    .head_data     (head0_data),
    .head_pop      (head0_pop)
  );

  request_ingress u_ingress1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .request_valid (req1_valid),
    .request_data  (req1_data),
    .request_ready (req1_ready),
    .head_valid    (head1_valid),
    .head_data     (head1_data),
    .head_pop      (head1_pop)
  );

  // stage 1 between the pipelines and the tracker
  logic [1:0]  stage1_valid;
  logic [15:0] stage1_region;
  logic [49:0] stage1_line;
  logic [1:0]  stage1_write;
  logic [1:0]  stage1_entry;
  logic [1:0]  admit;
  logic [1:0]  use_new;
  logic [1:0]  track;
  logic [11:0] track_entry;

  // migration state
  logic        copy_active;
  logic [7:0]  copy_region;
  logic [5:0]  new_color;
  logic [7:0]  new_frame;
  logic        migration_active;
  logic [25:0] issue_pointer;
  logic [25:0] done_pointer;

  // table port
  logic         table_request;
  logic         table_write;
  logic         table_select;
  logic [7:0]   table_address;
  logic [255:0] table_write_data;
  logic         table_done;
  logic [255:0] table_read_data;
  logic         region_access;
  logic         hash_access;
  logic         region_write;
  logic         tables_ready;

  // queue lanes: port 0, port 1, copier
  logic [2:0]   stage2_valid;
  logic [2:0]   stage3_valid;
  logic [2:0]   stage4_valid;
  logic [11:0]  stage4_channel;
  logic [2:0]   push_valid;
  logic [11:0]  push_channel;
  logic [191:0] push_command;
  logic [19:0]  fifo_free;
  logic [95:0]  channel_free;
  logic [3:0]   copier_written;
  logic [23:0]  copier_written_id;

  map_pipeline u_map0 (
    .clk              (clk),
    .core_reset       (core_reset),
    .head_valid       (head0_valid),
    .head_data        (head0_data),
    .head_pop         (head0_pop),
    .stage1_valid     (stage1_valid[0]),
    .stage1_region    (stage1_region[7:0]),
    .stage1_line      (stage1_line[24:0]),
    .stage1_write     (stage1_write[0]),
    .stage1_entry     (stage1_entry[0]),
    .admit            (admit[0]),
    .use_new          (use_new[0]),
    .track            (track[0]),
    .track_entry      (track_entry[5:0]),
    .new_color        (new_color),
    .new_frame        (new_frame),
    .tables_ready     (tables_ready),
    .region_access    (region_access),
    .hash_access      (hash_access),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .stage2_valid     (stage2_valid[0]),
    .stage3_valid     (stage3_valid[0]),
    .stage4_valid     (stage4_valid[0]),
    .stage4_channel   (stage4_channel[3:0]),
    .push_valid       (push_valid[0]),
    .push_channel     (push_channel[3:0]),
    .push_command     (push_command[63:0])
  );

  // ring reads take port 0's copy, so port 1's read data goes nowhere
  map_pipeline u_map1 (
    .clk              (clk),
    .core_reset       (core_reset),
    .head_valid       (head1_valid),
    .head_data        (head1_data),
    .head_pop         (head1_pop),
    .stage1_valid     (stage1_valid[1]),
    .stage1_region    (stage1_region[15:8]),
    .stage1_line      (stage1_line[49:25]),
    .stage1_write     (stage1_write[1]),
    .stage1_entry     (stage1_entry[1]),
    .admit            (admit[1]),
    .use_new          (use_new[1]),
    .track            (track[1]),
    .track_entry      (track_entry[11:6]),
    .new_color        (new_color),
    .new_frame        (new_frame),
    .tables_ready     (tables_ready),
    .region_access    (region_access),
    .hash_access      (hash_access),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (),
    .stage2_valid     (stage2_valid[1]),
    .stage3_valid     (stage3_valid[1]),
    .stage4_valid     (stage4_valid[1]),
    .stage4_channel   (stage4_channel[7:4]),
    .push_valid       (push_valid[1]),
    .push_channel     (push_channel[7:4]),
    .push_command     (push_command[127:64])
  );

  // tracker and copier
  logic                      copier_request;
  logic                      copier_allocate;
  logic [4:0]                copier_slot;
  logic                      copier_grant;
  logic [COPY_ENTRIES-1:0]   copy_release;
  logic [COPY_ENTRIES*25-1:0] copy_line;
  logic                      start_request;
  logic                      start_grant;
  logic [3:0]                release_valid;
  logic [23:0]               release_entry;
  logic                      release_stray;

  hazard_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .request_valid   (stage1_valid),
    .request_region  (stage1_region),
    .request_line    (stage1_line),
    .request_write   (stage1_write),
    .request_entry   (stage1_entry),
    .admit           (admit),
    .use_new         (use_new),
    .track           (track),
    .track_entry     (track_entry),
    .copy_active     (copy_active),
    .copy_region     (copy_region),
    .issue_pointer   (issue_pointer),
    .done_pointer    (done_pointer),
    .copier_request  (copier_request),
    .copier_allocate (copier_allocate),
    .copier_slot     (copier_slot),
    .copier_grant    (copier_grant),
    .copy_release    (copy_release),
    .copy_line       (copy_line),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .release_stray   (release_stray),
    .fifo_free       (fifo_free),
    .channel_free    (channel_free),
    .stage2_valid    (stage2_valid),
    .stage3_valid    (stage3_valid),
    .stage4_valid    (stage4_valid),
    .stage4_channel  (stage4_channel),
    .stage5_valid    (push_valid),
    .stage5_channel  (push_channel),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_done      (table_done),
    .region_access   (region_access),
    .hash_access     (hash_access),
    .region_write    (region_write),
    .start_request   (start_request),
    .start_grant     (start_grant)
  );

  logic         persistent_clear;
  logic         migration_start;
  logic [7:0]   migration_region;
  logic [5:0]   migration_new_color;
  logic [7:0]   migration_new_frame;
  logic [25:0]  migration_start_line;
  logic         copier_table_request;
  logic         copier_table_write;
  logic         copier_table_select;
  logic [7:0]   copier_table_address;
  logic [255:0] copier_table_write_data;
  logic         copier_table_done;
  logic [255:0] copier_table_read_data;
  logic         error_stray_return;
  logic         error_stray_completion;
  logic         credit_error;

  migration_copier #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_copier (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .persistent_clear        (persistent_clear),
    .migration_start         (migration_start),
    .migration_region        (migration_region),
    .migration_new_color     (migration_new_color),
    .migration_new_frame     (migration_new_frame),
    .migration_start_line    (migration_start_line),
    .migration_active        (migration_active),
    .issue_pointer           (issue_pointer),
    .done_pointer            (done_pointer),
    .copy_active             (copy_active),
    .copy_region             (copy_region),
    .new_color               (new_color),
    .new_frame               (new_frame),
    .start_request           (start_request),
    .start_grant             (start_grant),
    .copier_request          (copier_request),
    .copier_allocate         (copier_allocate),
    .copier_slot             (copier_slot),
    .copier_grant            (copier_grant),
    .copy_release            (copy_release),
    .copy_line               (copy_line),
    .copier_table_request    (copier_table_request),
    .copier_table_write      (copier_table_write),
    .copier_table_select     (copier_table_select),
    .copier_table_address    (copier_table_address),
    .copier_table_write_data (copier_table_write_data),
    .copier_table_done       (copier_table_done),
    .copier_table_read_data  (copier_table_read_data),
    .region_write            (region_write),
    .table_address           (table_address),
    .table_write_data        (table_write_data[31:0]),
    .stage2_valid            (stage2_valid[2]),
    .stage3_valid            (stage3_valid[2]),
    .stage4_valid            (stage4_valid[2]),
    .stage4_channel          (stage4_channel[11:8]),
    .push_valid              (push_valid[2]),
    .push_channel            (push_channel[11:8]),
    .push_command            (push_command[191:128]),
    .copier_written          (copier_written),
    .copier_written_id       (copier_written_id),
    .completion_valid        ({completion3_valid, completion2_valid, completion1_valid,
                               completion0_valid}),
    .completion_entry        ({completion3_entry, completion2_entry, completion1_entry,
                               completion0_entry}),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .release_stray           (release_stray),
    .copy_rd_valid           (copy_rd_valid),
    .copy_rd_slot            (copy_rd_slot),
    .copy_rd_beat            (copy_rd_beat),
    .copy_rd_data            (copy_rd_data),
    .copy_wr_valid           (copy_wr_valid),
    .copy_wr_channel         (copy_wr_channel),
    .copy_wr_id              (copy_wr_id),
    .copy_wr_beat            (copy_wr_beat),
    .copy_wr_data            (copy_wr_data),
    .copy_wr_ready           (copy_wr_ready),
    .error_stray_return      (error_stray_return),
    .error_stray_completion  (error_stray_completion)
  );

  // channel queues and command buses
  logic [3:0]   cmd_valid;
  logic [255:0] cmd_data;

  channel_queues u_queues (
    .clk               (clk),
    .core_reset        (core_reset),
    .push_valid        (push_valid),
    .push_channel      (push_channel),
    .push_command      (push_command),
    .fifo_free         (fifo_free),
    .channel_free      (channel_free),
    .copier_written    (copier_written),
    .copier_written_id (copier_written_id),
    .credit_return     (credit_return),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .credit_error      (credit_error)
  );

  assign cmd0_valid = cmd_valid[0];
  assign cmd1_valid = cmd_valid[1];
  assign cmd2_valid = cmd_valid[2];
  assign cmd3_valid = cmd_valid[3];
  assign cmd0_data = cmd_data[63:0];
  assign cmd1_data = cmd_data[127:64];
  assign cmd2_data = cmd_data[191:128];
  assign cmd3_data = cmd_data[255:192];

  // register ring
  logic        ring_reset;
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic [31:0] access_read_data;
  logic        access_error;

  ring_slave u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_reset         (ring_reset),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  config_bridge u_bridge (
    .clk                     (clk),
    .core_reset              (core_reset),
    .test_enable             (scan_en),
    .access_request          (access_request),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_acknowledge      (access_acknowledge),
    .access_read_data        (access_read_data),
    .access_error            (access_error),
    .ring_reset              (ring_reset),
    .persistent_clear        (persistent_clear),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_select            (table_select),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .table_done              (table_done),
    .table_read_data         (table_read_data),
    .copier_table_request    (copier_table_request),
    .copier_table_write      (copier_table_write),
    .copier_table_select     (copier_table_select),
    .copier_table_address    (copier_table_address),
    .copier_table_write_data (copier_table_write_data),
    .copier_table_done       (copier_table_done),
    .copier_table_read_data  (copier_table_read_data),
    .migration_start         (migration_start),
    .migration_region        (migration_region),
    .migration_new_color     (migration_new_color),
    .migration_new_frame     (migration_new_frame),
    .migration_start_line    (migration_start_line),
    .migration_active        (migration_active),
    .issue_pointer           (issue_pointer),
    .done_pointer            (done_pointer),
    .tables_ready            (tables_ready),
    .error_stray_return      (error_stray_return),
    .error_stray_completion  (error_stray_completion),
    .error_credit            (credit_error)
  );

endmodule
