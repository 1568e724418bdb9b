module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        ring_reset,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  logic reset_q;

  always_ff @(posedge ring_clk)
    reset_q <= !ring_rst_n;

  assign ring_reset = reset_q;

  logic acknowledge;

  synchronizer u_ack_sync (
    .clk (ring_clk),
    .d   (access_acknowledge),
    .q   (acknowledge)
  );

  // incoming flit
  logic [7:0]  in_hops;
  logic [1:0]  in_operation;
  logic [15:0] in_address;
  logic [3:0]  in_sequence;
  logic        in_access;
  logic        for_node;
  logic        forward;

  assign in_hops = ring_in_data[7:0];
  assign in_operation = ring_in_data[9:8];
  assign in_address = ring_in_data[27:12];
  assign in_sequence = ring_in_data[31:28];
  assign in_access = in_operation == OP_READ || in_operation == OP_WRITE;
  assign for_node = ring_in_valid && !reset_q && in_access && in_hops == 8'd0;
  assign forward = ring_in_valid && !reset_q && !(in_access && in_hops == 8'd0);

  // access handshake
  logic        request_q;
  logic        release_q;
  logic        response_valid_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic [3:0]  sequence_q;
  logic        busy;
  logic        start;
  logic        response_sent;

  // the core's acknowledge of an access that a ring reset cuts falls a few core cycles after the
  // request does, but may still be on its way through the synchronizer. After a reset of two
  // cycles or more it has reached the synchronizer's output, which counts as busy; after a reset
  // of one cycle its first stage may still hold it, so the node stays busy for two ring cycles
  logic [1:0] drain_q;

  always_ff @(posedge ring_clk) begin
    if (reset_q)
      drain_q <= request_q || release_q ? 2'd2 : 2'd0;
    else if (drain_q != 2'd0)
      drain_q <= drain_q - 2'd1;
  end

  // a late acknowledge from an abandoned access also counts as busy
  assign busy = request_q || release_q || response_valid_q || acknowledge || drain_q != 2'd0;
  assign start = for_node && !busy;

  always_ff @(posedge ring_clk) begin
    if (reset_q) begin
      request_q <= 1'b0;
      release_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      if (start)
        request_q <= 1'b1;
      else if (request_q && acknowledge)
        request_q <= 1'b0;

      if (request_q && acknowledge)
        release_q <= 1'b1;
      else if (release_q && !acknowledge)
        release_q <= 1'b0;

      if (release_q && !acknowledge)
        response_valid_q <= 1'b1;
      else if (response_sent)
        response_valid_q <= 1'b0;
    end
  end

  // held from the start to the next start, so a ring reset never changes them under the core
  always_ff @(posedge ring_clk) begin
    if (start) begin
      write_q <= in_operation == OP_WRITE;
      address_q <= in_address;
      write_data_q <= ring_in_data[63:32];
      sequence_q <= in_sequence;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_q && acknowledge) begin
      response_data_q <= access_read_data;
      response_error_q <= access_error;
    end
  end

  assign access_request = request_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_write_data = write_data_q;

  // error response for an access that finds the node busy
  logic        reject_valid_q;
  logic [15:0] reject_address_q;
  logic [3:0]  reject_sequence_q;
  logic        reject;
  logic        reject_sent;

  assign reject = for_node && busy && !reject_valid_q;

  always_ff @(posedge ring_clk) begin
    if (reset_q)
      reject_valid_q <= 1'b0;
    else if (reject)
      reject_valid_q <= 1'b1;
    else if (reject_sent)
      reject_valid_q <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (reject) begin
      reject_address_q <= in_address;
      reject_sequence_q <= in_sequence;
    end
  end

  // output, forwarded flits first
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [63:0] forward_flit;

  assign response_sent = !forward && response_valid_q;
  assign reject_sent = !forward && !response_valid_q && reject_valid_q;
  assign forward_flit = {ring_in_data[63:8], in_access ? in_hops - 8'd1 : in_hops};

  always_ff @(posedge ring_clk) begin
    if (reset_q)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= forward || response_valid_q || reject_valid_q;
  end

  always_ff @(posedge ring_clk) begin
    if (forward)
      out_data_q <= forward_flit;
    else if (response_valid_q)
      out_data_q <= {response_data_q, sequence_q, address_q, 1'b0, response_error_q, OP_RESPONSE, 8'd0};
    else if (reject_valid_q)
      out_data_q <= {32'd0, reject_sequence_q, reject_address_q, 1'b0, 1'b1, OP_RESPONSE, 8'd0};
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
