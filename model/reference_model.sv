package partitioner_reference;

  localparam logic [25:0] REGION_END = 26'h2000000;
  localparam int COPY_WINDOW = 128;
  localparam int COMMAND_LATENCY = 10;

  // register map
  localparam logic [15:0] REGION_BASE = 16'h0000;
  localparam logic [15:0] HASH_BASE = 16'h0200;
  localparam logic [15:0] CONTROL = 16'h0400;
  localparam logic [15:0] MIGRATE_TARGET = 16'h0401;
  localparam logic [15:0] MIGRATE_START = 16'h0402;
  localparam logic [15:0] MIGRATE_COMMAND = 16'h0403;
  localparam logic [15:0] MIGRATE_STATUS = 16'h0404;
  localparam logic [15:0] MIGRATE_DONE = 16'h0405;
  localparam logic [15:0] MIGRATE_ISSUE = 16'h0406;
  localparam logic [15:0] ERROR_LOG = 16'h0408;

  // error log bits
  localparam int LOG_STRAY_RETURN = 0;
  localparam int LOG_STRAY_COMPLETION = 1;
  localparam int LOG_CREDIT_OVERFLOW = 2;
  localparam int LOG_UNMAPPED = 3;
  localparam int LOG_START_ACTIVE = 4;

  // request and command types
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  // ring operations
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;

  typedef struct packed {
    logic [3:0] channel;
    logic [1:0] bank_group;
    logic [1:0] bank;
    logic [17:0] row;
    logic [6:0] column;
  } location_t;

  typedef struct packed {
    logic [4:0] zero;
    logic [7:0] frame;
    logic [1:0] state;
    logic [5:0] new_color;
    logic [5:0] old_color;
    logic [3:0] owner;
    logic valid;
  } region_entry_t;

  typedef struct packed {
    logic [1:0] zero;
    logic [1:0] kind;
    logic [15:0] tag;
    logic [3:0] requester;
    logic [39:0] address;
  } request_t;

  typedef struct packed {
    logic zero;
    logic copy;
    logic [6:0] completion;
    logic tracked;
    logic fault;
    logic [3:0] requester;
    logic [15:0] tag;
    logic [6:0] column;
    logic [17:0] row;
    logic [1:0] bank;
    logic [1:0] bank_group;
    logic [1:0] kind;
    logic [1:0] channel;
  } command_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] serial;
    logic [15:0] address;
    logic zero;
    logic error;
    logic [1:0] operation;
    logic [7:0] hops;
  } flit_t;

  // address map
  function automatic logic [7:0] address_region(logic [39:0] address);
    return address[39:32];
  endfunction

  function automatic logic [24:0] address_line(logic [39:0] address);
    return address[31:7];
  endfunction

  function automatic logic [39:0] line_address(logic [7:0] region, logic [24:0] line);
    return {region, line, 7'd0};
  endfunction

  function automatic logic [27:0] hash_input(logic [7:0] region, logic [24:0] line);
    return {region[2:0], line};
  endfunction

  // hash rows
  function automatic logic [27:0] matrix_row(logic [255:0] hash_row, int k);
    return hash_row[28 * k +: 28];
  endfunction

  function automatic logic [27:0] pivot_mask(logic [255:0] hash_row);
    return hash_row[251:224];
  endfunction

  function automatic logic [7:0] hash(logic [255:0] hash_row, logic [27:0] in);
    logic [7:0] out;
    for (int k = 0; k < 8; k++)
      out[k] = ^(matrix_row(hash_row, k) & in);
    return out;
  endfunction

  function automatic logic [16:0] compact(logic [24:0] mask, logic [24:0] line);
    logic [16:0] packed_bits;
    int n;
    packed_bits = '0;
    n = 0;
    for (int i = 0; i < 25; i++) begin
      if (!mask[i]) begin
        if (n < 17)
          packed_bits[n] = line[i];
        n++;
      end
    end
    return packed_bits;
  endfunction

  function automatic location_t map_line(logic [255:0] hash_row, logic [7:0] frame,
                                         logic [7:0] region, logic [24:0] line);
    location_t location;
    logic [7:0] h;
    logic [16:0] packed_bits;
    logic [27:0] mask;
    h = hash(hash_row, hash_input(region, line));
    mask = pivot_mask(hash_row);
    packed_bits = compact(mask[24:0], line);
    location.channel = h[3:0];
    location.bank_group = h[5:4];
    location.bank = h[7:6];
    location.row = {frame, packed_bits[16:7]};
    location.column = packed_bits[6:0];
    return location;
  endfunction

  // rank of the matrix columns at the pivot positions, over GF(2)
  function automatic int pivot_rank(logic [255:0] hash_row);
    logic [7:0] columns [8];
    logic [27:0] mask;
    int count;
    int rank;
    mask = pivot_mask(hash_row);
    count = 0;
    for (int i = 0; i < 28; i++) begin
      if (mask[i] && count < 8) begin
        for (int k = 0; k < 8; k++)
          columns[count][k] = hash_row[28 * k + i];
        count++;
      end
    end
    if (count < 8)
      return count;
    rank = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      int pick;
      pick = -1;
      for (int c = rank; c < 8; c++)
        if (columns[c][bit_index] && pick < 0)
          pick = c;
      if (pick >= 0) begin
        logic [7:0] swap;
        swap = columns[rank];
        columns[rank] = columns[pick];
        columns[pick] = swap;
        for (int c = 0; c < 8; c++)
          if (c != rank && columns[c][bit_index])
            columns[c] = columns[c] ^ columns[rank];
        rank++;
      end
    end
    return rank;
  endfunction

  function automatic bit hash_row_legal(logic [255:0] hash_row);
    logic [27:0] mask;
    mask = pivot_mask(hash_row);
    if (mask[27:25] != 0 || $countones(mask[24:0]) != 8 || hash_row[255:252] != 0)
      return 0;
    return pivot_rank(hash_row) == 8;
  endfunction

  // faults
  function automatic bit request_faulted(request_t request, region_entry_t entry, bit tables_ready);
    if (!tables_ready)
      return 1;
    if (!entry.valid || entry.owner != request.requester)
      return 1;
    if (request.kind[1])
      return 1;
    if (request.zero != 0 || request.address[6:0] != 0)
      return 1;
    return 0;
  endfunction

  // command words
  function automatic command_t demand_command(request_t request, location_t location, bit fault);
    command_t command;
    command = '0;
    command.channel = location.channel[1:0];
    command.kind = request.kind;
    command.bank_group = location.bank_group;
    command.bank = location.bank;
    command.row = location.row;
    command.column = location.column;
    command.tag = request.tag;
    command.requester = request.requester;
    command.fault = fault;
    return command;
  endfunction

  function automatic location_t command_location(int bus, command_t command);
    location_t location;
    location.channel = {2'(bus), command.channel};
    location.bank_group = command.bank_group;
    location.bank = command.bank;
    location.row = command.row;
    location.column = command.column;
    return location;
  endfunction

  function automatic string location_text(location_t location);
    return $sformatf("ch %0d bg %0d bank %0d row %05h col %02h", location.channel,
                     location.bank_group, location.bank, location.row, location.column);
  endfunction

  function automatic string command_text(command_t command);
    return $sformatf("kind %0d ch %0d bg %0d bank %0d row %05h col %02h tag %04h inst %0d fault %0d tracked %0d id %02h copy %0d",
                     command.kind, command.channel, command.bank_group, command.bank, command.row,
                     command.column, command.tag, command.requester, command.fault, command.tracked,
                     command.completion, command.copy);
  endfunction

  // region entries
  function automatic logic [31:0] region_word(bit valid, logic [3:0] owner, logic [5:0] old_color,
                                              logic [5:0] new_color, logic [1:0] state,
                                              logic [7:0] frame);
    region_entry_t entry;
    entry = '0;
    entry.valid = valid;
    entry.owner = owner;
    entry.old_color = old_color;
    entry.new_color = new_color;
    entry.state = state;
    entry.frame = frame;
    return entry;
  endfunction

  // ring flits
  function automatic logic [63:0] flit_word(logic [7:0] hops, logic [1:0] operation,
                                            logic [15:0] address, logic [3:0] serial,
                                            logic [31:0] data);
    flit_t flit;
    flit = '0;
    flit.hops = hops;
    flit.operation = operation;
    flit.address = address;
    flit.serial = serial;
    flit.data = data;
    return flit;
  endfunction

endpackage
