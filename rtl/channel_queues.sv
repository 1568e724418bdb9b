module channel_queues (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [2:0]   push_valid,
  input  logic [11:0]  push_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] push_command,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  fifo_free,
  output logic [95:0]  channel_free,
  output logic [3:0]   copier_written,
  output logic [23:0]  copier_written_id,
  input  logic [15:0]  credit_return,
  output logic [3:0]   cmd_valid,
  output logic [255:0] cmd_data,
  output logic         credit_error
);

  localparam int LANES = 3;
  localparam int BUSES = 4;
  localparam int DEPTH = 16;

  // bit 63 of a command is always zero, so it is neither stored nor registered
  localparam int WIDTH = 63;

  // credit pulses, registered at the port
  logic [15:0] credit_q;

  always_ff @(posedge clk)
    credit_q <= credit_return;

  // lane words and targets; the stored channel bits come from push_channel
  logic [LANES-1:0][WIDTH-1:0] lane_word;
  logic [LANES-1:0][3:0]       lane_channel;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_channel[lane] = push_channel[4*lane +: 4];
    assign lane_word[lane] = {push_command[64*lane+2 +: WIDTH-2], lane_channel[lane][1:0]};
  end

  logic [15:0] overflow;

  logic [BUSES-1:0]           read_enable;
  logic [BUSES-1:0][6:0]      read_address;
  logic [BUSES-1:0][63:0]     read_data;
  logic [BUSES-1:0]           write_enable;
  logic [BUSES-1:0][6:0]      write_address;
  logic [BUSES-1:0][63:0]     write_data;

  for (genvar bus = 0; bus < BUSES; bus++) begin : gen_bus

    // write fifo
    logic [WIDTH-1:0] fifo_q [DEPTH];
    logic [3:0]       write_pointer_q;
    logic [3:0]       read_pointer_q;
    logic [4:0]       fifo_free_q;
    logic [LANES-1:0] lane_hit;
    logic [LANES-1:0][3:0] slot;
    logic [1:0]       push_count;
    logic             pop;
    logic [WIDTH-1:0] head_word;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_hit
      assign lane_hit[lane] = push_valid[lane] && lane_channel[lane][3:2] == 2'(bus);
    end

    // pushes take consecutive slots in lane order
    assign slot[0] = write_pointer_q;
    assign slot[1] = write_pointer_q + 4'(lane_hit[0]);
    assign slot[2] = write_pointer_q + 4'(lane_hit[0]) + 4'(lane_hit[1]);
    assign push_count = 2'(lane_hit[0]) + 2'(lane_hit[1]) + 2'(lane_hit[2]);
    assign pop = fifo_free_q != 5'(DEPTH);
    assign head_word = fifo_q[read_pointer_q];

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (lane_hit[0] && slot[0] == 4'(entry))
          fifo_q[entry] <= lane_word[0];
        else if (lane_hit[1] && slot[1] == 4'(entry))
          fifo_q[entry] <= lane_word[1];
        else if (lane_hit[2] && slot[2] == 4'(entry))
          fifo_q[entry] <= lane_word[2];
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        fifo_free_q <= 5'(DEPTH);
      end else begin
        write_pointer_q <= write_pointer_q + 4'(push_count);
        read_pointer_q <= read_pointer_q + 4'(pop);
        fifo_free_q <= fifo_free_q - 5'(push_count) + 5'(pop);
      end
    end

    assign fifo_free[5*bus +: 5] = fifo_free_q;

    // copy writes taken by the macro, known by the copy and type bits of the word
    logic       copier_written_q;
    logic [5:0] copier_written_id_q;

    always_ff @(posedge clk) begin
      if (core_reset)
        copier_written_q <= 1'b0;
      else
        copier_written_q <= pop && head_word[62] && head_word[3:2] == 2'd1;
    end

    always_ff @(posedge clk) begin
      if (pop)
        copier_written_id_q <= head_word[60:55];
    end

    assign copier_written[bus] = copier_written_q;
    assign copier_written_id[6*bus +: 6] = copier_written_id_q;

    // channel queues in the macro
    logic [3:0][5:0] tail_q;
    logic [3:0][5:0] head_q;
    logic [3:0][4:0] credit_count_q;
    logic [3:0][5:0] channel_free_q;
    logic [3:0]      eligible;
    logic [3:0]      grant;
    logic [1:0]      head_channel;
    logic [1:0]      last_q;
    logic [1:0]      grant_index;
    logic            granted;

    assign head_channel = head_word[1:0];

    for (genvar local_channel = 0; local_channel < 4; local_channel++) begin : gen_channel
      localparam int CHANNEL = 4 * bus + local_channel;
      logic [1:0] channel_pushes;

      assign eligible[local_channel] = tail_q[local_channel] != head_q[local_channel] &&
                                       credit_count_q[local_channel] != 5'd0;

      always_ff @(posedge clk) begin
        if (core_reset) begin
          tail_q[local_channel] <= '0;
          head_q[local_channel] <= '0;
        end else begin
          if (pop && head_channel == 2'(local_channel))
            tail_q[local_channel] <= tail_q[local_channel] + 6'd1;
          if (grant[local_channel])
            head_q[local_channel] <= head_q[local_channel] + 6'd1;
        end
      end

      // credits saturate at 16
      assign overflow[CHANNEL] = credit_q[CHANNEL] && credit_count_q[local_channel] == 5'd16 &&
                                 !grant[local_channel];

      always_ff @(posedge clk) begin
        if (core_reset)
          credit_count_q[local_channel] <= '0;
        else
          credit_count_q[local_channel] <= credit_count_q[local_channel]
                                           + 5'(credit_q[CHANNEL] && !overflow[CHANNEL])
                                           - 5'(grant[local_channel]);
      end

      // free slots, counted from the push to the grant
      always_comb begin
        channel_pushes = '0;
        for (int lane = 0; lane < LANES; lane++)
          channel_pushes += 2'(push_valid[lane] && lane_channel[lane] == 4'(CHANNEL));
      end

      always_ff @(posedge clk) begin
        if (core_reset)
          channel_free_q[local_channel] <= 6'd32;
        else
          channel_free_q[local_channel] <= channel_free_q[local_channel]
                                           - 6'(channel_pushes) + 6'(grant[local_channel]);
      end

      assign channel_free[6*CHANNEL +: 6] = channel_free_q[local_channel];
    end

    // round robin, starting after the last grant
    always_comb begin
      granted = 1'b0;
      grant_index = last_q;
      for (int step = 1; step <= 4; step++) begin
        if (!granted && eligible[2'(last_q + 2'(step))]) begin
          granted = 1'b1;
          grant_index = 2'(last_q + 2'(step));
        end
      end
    end

    assign grant = granted ? 4'b0001 << grant_index : 4'b0000;

    always_ff @(posedge clk) begin
      if (core_reset)
        last_q <= '0;
      else if (granted)
        last_q <= grant_index;
    end

    // macro ports
    assign write_enable[bus] = pop;
    assign write_address[bus] = {head_channel, tail_q[head_channel][4:0]};
    assign write_data[bus] = {1'b0, head_word};
    assign read_enable[bus] = granted;
    assign read_address[bus] = {grant_index, head_q[grant_index][4:0]};

    // command output
    logic             read_pending_q;
    logic             cmd_valid_q;
    logic [WIDTH-1:0] cmd_word_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_pending_q <= 1'b0;
        cmd_valid_q <= 1'b0;
      end else begin
        read_pending_q <= granted;
        cmd_valid_q <= read_pending_q;
      end
    end

    always_ff @(posedge clk) begin
      if (read_pending_q)
        cmd_word_q <= read_data[bus][WIDTH-1:0];
    end

    assign cmd_valid[bus] = cmd_valid_q;
    assign cmd_data[64*bus +: 64] = {1'b0, cmd_word_q};
  end

  // the dropped credits are registered before they are ORed, to keep the grant off this path
  logic [15:0] overflow_q;
  logic        credit_error_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      overflow_q <= '0;
      credit_error_q <= 1'b0;
    end else begin
      overflow_q <= overflow;
      credit_error_q <= |overflow_q;
    end
  end

  assign credit_error = credit_error_q;

  // queue macros, one for each bus
  two_port_ram u_queue0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  two_port_ram u_queue1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  two_port_ram u_queue2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  two_port_ram u_queue3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

endmodule
