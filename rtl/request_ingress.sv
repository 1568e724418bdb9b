module request_ingress (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        request_valid,
  input  logic [63:0] request_data,
  output logic        request_ready,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  // two entries; the port writes straight into the one the write pointer names
  logic [63:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        ready_q;
  logic        accept;
  logic        pop;
  logic [1:0]  count_next;

  assign accept = request_valid && ready_q;
  assign pop = head_pop && head_valid;
  assign count_next = count + 2'(accept) - 2'(pop);

  // the free entry takes the port's data on the registered ready alone, so that request_valid
  // reaches only the pointers and the count; the write pointer moves on a real accept
  always_ff @(posedge clk) begin
    if (ready_q && !write_pointer)
      entry_data[0] <= request_data;
    if (ready_q && write_pointer)
      entry_data[1] <= request_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  // low while the core reset is up, so that the edge after the one that samples rst_n low, when
  // the rest of the ingress is already in reset, takes no request
  assign request_ready = ready_q && !core_reset;
  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];

endmodule
