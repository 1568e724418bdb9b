module ring_master (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic ring_out_valid,
  input  logic [63:0] ring_out_data
);

  import partitioner_reference::*;
  import scoreboard::*;

  localparam int TIMEOUT = 400;

  longint ring_cycle;
  int reset_edges;
  logic [3:0] next_serial;
  logic [63:0] send_queue [$];

  typedef struct {
    logic [63:0] flit;
    longint due;
  } forward_t;

  forward_t forwards [$];

  // accesses by serial number
  bit waiting [16];
  bit answered [16];
  logic [63:0] answer [16];
  logic [15:0] waiting_address [16];

  // ring outputs mean nothing until the first ring reset has acted
  bit ring_alive = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_cycle = 0;
    reset_edges = 0;
    next_serial = 0;
    for (int s = 0; s < 16; s++) begin
      waiting[s] = 0;
      answered[s] = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 2)
      ring_alive = 1;
  end

  always @(negedge ring_clk) begin
    flit_t flit;
    bit busy;

    // table accesses take stage 1 bubbles; other registers do not
    busy = !ring_rst_n || reset_edges > 0;
    for (int s = 0; s < 16; s++)
      busy |= waiting[s] && waiting_address[s] < CONTROL;
    foreach (send_queue[i]) begin
      flit = send_queue[i];
      busy |= flit.hops == 0 && flit.operation != RING_RESPONSE && flit.address < CONTROL;
    end
    if (busy)
      ring_busy();

    if (reset_edges >= 2) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_reset_outputs", "ring_out_valid is not low during the ring reset");
      forwards.delete();
      for (int s = 0; s < 16; s++)
        waiting[s] = 0;
    end

    if (!ring_alive) begin
    end else if (ring_out_valid === 1'b1 && reset_edges < 2) begin
      flit = ring_out_data;
      if (forwards.size() > 0 && forwards[0].due == ring_cycle) begin
        if (ring_out_data !== forwards[0].flit)
          fail("forward", $sformatf("flit %016h forwarded as %016h", forwards[0].flit, ring_out_data));
        forwards.pop_front();
      end else if (flit.operation == RING_RESPONSE && flit.hops == 0 && waiting[flit.serial]) begin
        waiting[flit.serial] = 0;
        answered[flit.serial] = 1;
        answer[flit.serial] = ring_out_data;
        if (flit.address != waiting_address[flit.serial])
          fail("ring_response", $sformatf("response for address %04h names address %04h",
                                          waiting_address[flit.serial], flit.address));
      end else begin
        fail("ring_unexpected", $sformatf("unexpected flit %016h on the ring output", ring_out_data));
      end
    end else if (ring_out_valid !== 1'b0 && reset_edges == 0 && ring_rst_n) begin
      fail("ring_unexpected", "ring_out_valid is unknown");
    end

    if (forwards.size() > 0 && forwards[0].due <= ring_cycle) begin
      fail("forward", $sformatf("flit %016h was not forwarded in the next cycle", forwards[0].flit));
      forwards.pop_front();
    end

    if (send_queue.size() > 0) begin
      ring_in_valid = 1;
      ring_in_data = send_queue.pop_front();
      flit = ring_in_data;
      if (flit.hops != 0 && ring_rst_n && reset_edges == 0) begin
        forward_t forward;
        forward.flit = ring_in_data;
        if (flit.operation == RING_READ || flit.operation == RING_WRITE)
          forward.flit[7:0] = flit.hops - 8'd1;
        forward.due = ring_cycle + 1;
        forwards.push_back(forward);
      end else if (flit.operation == RING_RESPONSE && ring_rst_n && reset_edges == 0) begin
        forward_t forward;
        forward.flit = ring_in_data;
        forward.due = ring_cycle + 1;
        forwards.push_back(forward);
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = '0;
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // a flit for this node, returning its serial number
  task automatic launch(input logic [1:0] operation, input logic [15:0] address,
                        input logic [31:0] data, output logic [3:0] serial);
    serial = next_serial;
    next_serial++;
    waiting[serial] = 1;
    answered[serial] = 0;
    waiting_address[serial] = address;
    send_queue.push_back(flit_word(8'd0, operation, address, serial, data));
  endtask

  task automatic await(input logic [3:0] serial, output logic [63:0] response, output bit done);
    int count;
    count = 0;
    while (!answered[serial] && waiting[serial] && count < TIMEOUT) begin
      @(negedge ring_clk);
      count++;
    end
    done = answered[serial];
    response = answer[serial];
    answered[serial] = 0;
  endtask

  task automatic access(input logic [1:0] operation, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data, output bit error);
    logic [3:0] serial;
    logic [63:0] response;
    bit done;
    flit_t flit;
    launch(operation, address, data, serial);
    await(serial, response, done);
    flit = response;
    if (!done) begin
      fail("ring_timeout", $sformatf("no response to the access of register %04h", address));
      read_data = '0;
      error = 1;
      return;
    end
    read_data = flit.data;
    error = flit.error;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    access(RING_WRITE, address, data, read_data, error);
    if (error)
      fail("ring_error", $sformatf("write of register %04h answered with an error", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(RING_READ, address, 32'd0, data, error);
    if (error)
      fail("ring_error", $sformatf("read of register %04h answered with an error", address));
  endtask

  // an access that a ring reset cut gets no response, so one that comes later is unexpected
  function automatic void forget(input logic [3:0] serial);
    waiting[serial] = 0;
    answered[serial] = 0;
  endfunction

  task automatic send_raw(input logic [63:0] flit);
    send_queue.push_back(flit);
  endtask

  function automatic bit quiet();
    return send_queue.size() == 0 && forwards.size() == 0;
  endfunction

endmodule
