module config_bridge (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_acknowledge,
  output logic [31:0]  access_read_data,
  output logic         access_error,
  input  logic         ring_reset,
  output logic         persistent_clear,
  output logic         table_request,
  output logic         table_write,
  output logic         table_select,
  output logic [7:0]   table_address,
  output logic [255:0] table_write_data,
  input  logic         table_done,
  input  logic [255:0] table_read_data,
  input  logic         copier_table_request,
  input  logic         copier_table_write,
  input  logic         copier_table_select,
  input  logic [7:0]   copier_table_address,
  input  logic [255:0] copier_table_write_data,
  output logic         copier_table_done,
  output logic [255:0] copier_table_read_data,
  output logic         migration_start,
  output logic [7:0]   migration_region,
  output logic [5:0]   migration_new_color,
  output logic [7:0]   migration_new_frame,
  output logic [25:0]  migration_start_line,
  input  logic         migration_active,
  input  logic [25:0]  issue_pointer,
  input  logic [25:0]  done_pointer,
  output logic         tables_ready,
  input  logic         error_stray_return,
  input  logic         error_stray_completion,
  input  logic         error_credit
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0400;
  localparam logic [15:0] ADDRESS_TARGET = 16'h0401;
  localparam logic [15:0] ADDRESS_START = 16'h0402;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0403;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0404;
  localparam logic [15:0] ADDRESS_DONE = 16'h0405;
  localparam logic [15:0] ADDRESS_ISSUE = 16'h0406;
  localparam logic [15:0] ADDRESS_ERROR_LOG = 16'h0408;

  // synchronizers from the ring domain
  logic request_seen;
  logic ring_reset_seen;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  synchronizer u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  logic clear_q;

  always_ff @(posedge clk)
    clear_q <= core_reset && ring_reset_seen;

  assign persistent_clear = clear_q;

  // access phases
  logic decode_q;
  logic table_q;
  logic acknowledge_q;
  logic abandoned_q;
  logic idle;
  logic capture;
  logic act;
  logic bridge_done;
  logic finish;

  assign idle = !decode_q && !table_q && !acknowledge_q;
  assign capture = idle && request_seen;

  // the ring side holds these stable while its request is up, and they are taken only
  // behind the synchronized request
  logic        capture_clk;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= access_write;
    address_q <= access_address;
    data_q <= access_write_data;
  end

  // address decode
  logic       region_hit;
  logic       hash_hit;
  logic [2:0] word;
  logic       table_access;
  logic       stage_write;
  logic       mapped;
  logic       register_write;

  assign region_hit = address_q[15:8] == 8'h00;
  assign hash_hit = address_q[15:9] == 7'h01;
  assign word = address_q[2:0];
  assign table_access = region_hit || (hash_hit && (!write_q || word == 3'd7));
  assign stage_write = hash_hit && write_q && word != 3'd7;
  assign mapped = region_hit || hash_hit ||
                  address_q inside {ADDRESS_CONTROL, ADDRESS_TARGET, ADDRESS_START, ADDRESS_COMMAND,
                                    ADDRESS_STATUS, ADDRESS_DONE, ADDRESS_ISSUE, ADDRESS_ERROR_LOG};
  assign register_write = act && write_q;

  // register accesses wait out a core reset, so a captured access is never lost in it
  assign act = decode_q && !core_reset;
  assign finish = (act && !table_access) || bridge_done;

  // a request that falls before the access ends was abandoned by a ring reset
  always_ff @(posedge clk) begin
    if (clear_q) begin
      decode_q <= 1'b0;
      table_q <= 1'b0;
      acknowledge_q <= 1'b0;
      abandoned_q <= 1'b0;
    end else begin
      if (capture)
        decode_q <= 1'b1;
      else if (act)
        decode_q <= 1'b0;

      if (act && table_access)
        table_q <= 1'b1;
      else if (bridge_done)
        table_q <= 1'b0;

      if (finish && request_seen && !abandoned_q)
        acknowledge_q <= 1'b1;
      else if (acknowledge_q && !request_seen)
        acknowledge_q <= 1'b0;

      if (finish)
        abandoned_q <= 1'b0;
      else if ((decode_q || table_q) && !request_seen)
        abandoned_q <= 1'b1;
    end
  end

  assign access_acknowledge = acknowledge_q;

  // table port, copier first; a started bridge access keeps the port until it is done
  logic bridge_locked_q;
  logic copier_served;

  assign copier_served = copier_table_request && !bridge_locked_q;
  assign bridge_done = table_done && table_q && !copier_served;

  always_ff @(posedge clk) begin
    if (core_reset)
      bridge_locked_q <= 1'b0;
    else
      bridge_locked_q <= table_q && !copier_served && !table_done;
  end

  // hash words 0 to 6 are staged
  logic [223:0] stage_q;
  logic [6:0]   stage_load;

  for (genvar index = 0; index < 7; index++) begin : gen_stage
    logic stage_clk;

    assign stage_load[index] = register_write && stage_write && word == 3'(index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[index]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge stage_clk)
      word_q <= data_q;

    assign stage_q[32*index +: 32] = word_q;
  end

  assign table_request = copier_served || table_q;
  assign table_write = copier_served ? copier_table_write : write_q;
  assign table_select = copier_served ? copier_table_select : hash_hit;
  assign table_address = copier_served ? copier_table_address :
                         hash_hit ? {2'b00, address_q[8:3]} : address_q[7:0];
  assign table_write_data = copier_served ? copier_table_write_data :
                            {data_q, stage_q[223:32], hash_hit ? stage_q[31:0] : data_q};
  assign copier_table_done = table_done && copier_served;
  assign copier_table_read_data = table_read_data;

  // control and migration registers
  logic        tables_ready_q;
  logic [7:0]  region_q;
  logic [5:0]  new_color_q;
  logic [7:0]  new_frame_q;
  logic [25:0] start_line_q;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      tables_ready_q <= 1'b0;
      region_q <= '0;
      new_color_q <= '0;
      new_frame_q <= '0;
      start_line_q <= '0;
    end else if (register_write) begin
      if (address_q == ADDRESS_CONTROL)
        tables_ready_q <= data_q[0];
      if (address_q == ADDRESS_TARGET) begin
        region_q <= data_q[7:0];
        new_color_q <= data_q[13:8];
        new_frame_q <= data_q[21:14];
      end
      if (address_q == ADDRESS_START)
        start_line_q <= data_q[25:0];
    end
  end

  assign tables_ready = tables_ready_q;
  assign migration_region = region_q;
  assign migration_new_color = new_color_q;
  assign migration_new_frame = new_frame_q;
  assign migration_start_line = start_line_q;

  logic start_command;
  logic start_q;

  assign start_command = register_write && address_q == ADDRESS_COMMAND && data_q[0];

  always_ff @(posedge clk) begin
    if (core_reset)
      start_q <= 1'b0;
    else
      start_q <= start_command && !migration_active;
  end

  assign migration_start = start_q;

  // error log
  logic [4:0] error_log_q;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign error_set = {start_command && migration_active, act && !mapped, error_credit,
                      error_stray_completion, error_stray_return};
  assign error_clear = register_write && address_q == ADDRESS_ERROR_LOG ? data_q[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (core_reset)
      error_log_q <= '0;
    else
      error_log_q <= (error_log_q & ~error_clear) | error_set;
  end

  // read data, zero for writes
  logic [31:0] register_value;
  logic [2:0]  read_word;
  logic [31:0] read_value_q;
  logic        error_q;

  assign read_word = hash_hit ? word : 3'd0;

  always_comb begin
    register_value = '0;
    if (!write_q) begin
      case (address_q)
        ADDRESS_CONTROL:   register_value = {31'd0, tables_ready_q};
        ADDRESS_TARGET:    register_value = {10'd0, new_frame_q, new_color_q, region_q};
        ADDRESS_START:     register_value = {6'd0, start_line_q};
        ADDRESS_STATUS:    register_value = {31'd0, migration_active};
        ADDRESS_DONE:      register_value = {6'd0, done_pointer};
        ADDRESS_ISSUE:     register_value = {6'd0, issue_pointer};
        ADDRESS_ERROR_LOG: register_value = {27'd0, error_log_q};
        default:           register_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (act && !table_access) begin
      read_value_q <= register_value;
      error_q <= !mapped;
    end else if (bridge_done) begin
      read_value_q <= write_q ? 32'd0 : table_read_data[{read_word, 5'd0} +: 32];
      error_q <= 1'b0;
    end
  end

  assign access_read_data = read_value_q;
  assign access_error = error_q;

endmodule
