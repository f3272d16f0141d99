package pfp_bench_pkg;

  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int TAGS = 2048;
  localparam int TAGS_PER_PORT = 64;
  localparam int FLUSH_ENTRIES_PER_PORT = 16;
  localparam int STREAMS = 4096;
  localparam int HANDLES = 4096;

  // uncontended latencies
  localparam int GRANT_LATENCY = 9;
  localparam int FLUSH_LATENCY = 11;

  // a tag can come back no earlier than its ack's trip to the update stage and a new grant's trip out
  localparam int TAG_REUSE_MIN = 10;

  // a unit of a port's tag budget can be spent again this many cycles plus the ack latency after it was spent
  localparam int TAG_BUDGET_LOOP = 16;

  localparam int READY_AFTER_RESET_MIN = 130;

  localparam logic [31:0] ID_VALUE = 32'h5046_5001;
  localparam int MBIST_TIMEOUT_RESET = 1024;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MBIST_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h010;
  localparam logic [11:0] REG_ACK_ERROR = 12'h014;
  localparam logic [11:0] REG_DESC_ERROR = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h020;
  localparam logic [11:0] REG_MBIST_ADDR_LO = 12'h040;
  localparam logic [11:0] REG_MBIST_ADDR_HI = 12'h044;

  // status bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_PASS = 3;
  localparam int STATUS_ABANDONED = 4;

  localparam logic [3:0] OPCODE_WRITE = 4'd0;
  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_FLUSH = 4'd2;

  typedef enum int {
    KIND_WRITE,
    KIND_FLUSH,
    KIND_MALFORMED
  } request_kind_t;

  // release 1.1's hash, which the base RTL holds (+hash=base)
  bit base_hash = 1'b0;

  function automatic logic [11:0] stream_of(logic [15:0] requester);
    logic [11:0] stream;
    if (base_hash) begin
      stream[11:8] = requester[15:12] ^ requester[3:0];
    end else begin
      stream[11:9] = requester[10:8] ^ requester[5:3] ^ requester[2:0];
      stream[8] = requester[12] ^ requester[0];
    end
    stream[7:0] = requester[7:0] ^ requester[15:8];
    return stream;
  endfunction

  function automatic int slice_of(logic [15:0] requester);
    logic [11:0] stream;
    stream = stream_of(requester);
    return int'(stream[11:9]);
  endfunction

  // moves a requester ID to the given slice by flipping the bus bits that reach stream bits 11:9
  function automatic logic [15:0] requester_in_slice(logic [15:0] requester, int slice);
    logic [11:0] stream;
    logic [2:0] flip;
    stream = stream_of(requester);
    flip = stream[11:9] ^ 3'(slice);
    if (base_hash) begin
      requester[15:13] = requester[15:13] ^ flip;
    end else begin
      requester[10:8] = requester[10:8] ^ flip;
    end
    return requester;
  endfunction

  // another requester ID with the same stream: the mask picks one of the IDs that hash to stream 0
  function automatic logic [15:0] alias_of(logic [15:0] requester, logic [3:0] mask);
    logic [7:0] half;
    if (base_hash) begin
      return requester ^ {mask, mask, mask, mask};
    end
    half = {mask[3:2], 3'b000, mask[1:0], 1'b0};
    return requester ^ {half, half};
  endfunction

  // another requester ID of the same slice and stream bit 8, whose stream differs in every one of bits 7:0
  function automatic logic [15:0] opposite_of(logic [15:0] requester);
    return requester ^ (base_hash ? 16'h0ff0 : 16'h01fe);
  endfunction

  function automatic logic [15:0] routing_id(int bus, int device, int function_number);
    return {8'(bus), 5'(device), 3'(function_number)};
  endfunction

  // alternative routing-ID interpretation: the function number takes bits 7:0
  function automatic logic [15:0] ari_routing_id(int bus, int function_number);
    return {8'(bus), 8'(function_number)};
  endfunction

  function automatic logic [63:0] make_descriptor(logic [3:0] opcode, logic [11:0] handle, logic [15:0] requester, logic [31:0] reserved);
    return {reserved, requester, handle, opcode};
  endfunction

  function automatic request_kind_t kind_of(logic [3:0] opcode, logic [31:0] reserved);
    if (opcode > OPCODE_FLUSH || reserved != 32'd0) begin
      return KIND_MALFORMED;
    end
    if (opcode == OPCODE_WRITE) begin
      return KIND_WRITE;
    end
    return KIND_FLUSH;
  endfunction

  // one descriptor from offer to grant or completion
  class pfp_request;
    int number;
    int port;
    request_kind_t kind;
    logic [3:0] opcode;
    logic [11:0] handle;
    logic [15:0] requester;
    logic [31:0] reserved;
    logic [11:0] stream;
    int slice;
    longint earliest_edge;
    longint offer_edge;
    longint accept_edge;

    // posted write
    int position_in_stream;
    int slot;
    int tag;
    longint grant_edge;
    longint send_edge;
    longint due_edge;
    longint ack_edge;
    int ack_port;

    // flush and malformed descriptor
    int bound;
    bit waited;
    longint ready_edge;
    longint predicted_edge;
    int burst;
    longint complete_edge;
    logic [1:0] status;

    function new(int port, logic [3:0] opcode, logic [15:0] requester, logic [31:0] reserved);
      this.number = 0;
      this.port = port;
      this.opcode = opcode;
      this.requester = requester;
      this.reserved = reserved;
      this.kind = kind_of(opcode, reserved);
      this.stream = stream_of(requester);
      this.slice = int'(this.stream[11:9]);
      this.handle = 12'd0;
      this.earliest_edge = 0;
      this.offer_edge = -1;
      this.accept_edge = -1;
      this.position_in_stream = -1;
      this.slot = -1;
      this.tag = -1;
      this.grant_edge = -1;
      this.send_edge = -1;
      this.due_edge = -1;
      this.ack_edge = -1;
      this.ack_port = -1;
      this.bound = -1;
      this.waited = 1'b0;
      this.ready_edge = -1;
      this.predicted_edge = -1;
      this.burst = 1;
      this.complete_edge = -1;
      this.status = 2'd0;
    endfunction

    function logic [63:0] descriptor();
      return make_descriptor(opcode, handle, requester, reserved);
    endfunction

    function string describe();
      string name;
      case (kind)
        KIND_WRITE: name = "write";
        KIND_FLUSH: name = (opcode == OPCODE_READ) ? "zero-length read" : "flush";
        default: name = "malformed descriptor";
      endcase
      return $sformatf("%s #%0d (port %0d, handle 0x%03h, requester 0x%04h, stream 0x%03h, accepted at edge %0d)",
                       name, number, port, handle, requester, stream, accept_edge);
    endfunction
  endclass

  // one APB access
  class pfp_apb_access;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    bit done;
    longint setup_edge;
    longint end_edge;

    function new(bit write, logic [11:0] address, logic [31:0] data);
      this.write = write;
      this.address = address;
      this.data = data;
      read_data = 32'd0;
      error = 1'b0;
      abandoned = 1'b0;
      done = 1'b0;
      setup_edge = -1;
      end_edge = -1;
    endfunction
  endclass

  // xorshift generator, so that runs repeat on any simulator
  class pfp_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // uniform in lower..upper
    function int range(int lower, int upper);
      if (upper <= lower) begin
        return lower;
      end
      return lower + int'(next() % 32'(upper - lower + 1));
    endfunction

    function bit chance(int numerator, int denominator);
      return int'(next() % 32'(denominator)) < numerator;
    endfunction
  endclass

endpackage
