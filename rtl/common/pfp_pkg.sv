package pfp_pkg;

  // slice sizing
  localparam int FLUSH_QUEUE_DEPTH = 64;
  localparam int PORTS = 4;
  localparam int SLICES = 8;
  localparam int STREAMS_PER_SLICE = 512;
  localparam int TAGS_PER_SLICE = 256;
  localparam int TAGS_PER_PORT = TAGS_PER_SLICE / PORTS;

  // budgets held by each ingress for each slice
  localparam int PORT_QUEUE_DEPTH = 4;
  localparam int FLUSH_ENTRIES_PER_PORT = FLUSH_QUEUE_DEPTH / PORTS;

  // return buffers above each slice, per port
  localparam int RETURN_DEPTH = 2;

  // descriptor opcodes
  localparam logic [3:0] OPCODE_WRITE = 4'd0;
  localparam logic [3:0] OPCODE_ZERO_LENGTH_READ = 4'd1;
  localparam logic [3:0] OPCODE_FLUSH = 4'd2;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED = 2'd1;

endpackage
