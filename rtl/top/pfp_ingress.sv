module pfp_ingress
  import pfp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [63:0]       desc_data,
  input  logic              tables_ready,
  input  logic              hold,
  input  logic [SLICES-1:0] queue_credit,
  input  logic [SLICES-1:0] tag_credit,
  input  logic [SLICES-1:0] flush_credit,
  output logic              bus_valid,
  output logic [2:0]        bus_slice,
  output logic              bus_flush,
  output logic              bus_error,
  output logic [8:0]        bus_stream,
  output logic [11:0]       bus_handle,
  output logic              error_valid,
  output logic [11:0]       error_handle,
  output logic              idle
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [2:0]  slice;
    logic        flush;
    logic        error;
    logic [8:0]  stream;
    logic [11:0] handle;
  } entry_t;

  logic        pin_valid_q;
  logic [63:0] pin_data_q;

  logic [15:0] requester;
  logic [11:0] stream;
  logic [3:0]  opcode;
  logic        malformed;
  entry_t      arriving;

  entry_t [QUEUE_DEPTH-1:0] entry_q;
  logic [2:0]               count_q;
  logic [2:0]               count_d;
  logic [2:0]               free_slot;
  logic                     push;
  logic                     pop;
  entry_t                   head;

  logic [SLICES-1:0] write_ok;
  logic [SLICES-1:0] flush_ok;
  logic [SLICES-1:0] home;
  logic [SLICES-1:0] spend;

  // north pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= desc_valid & desc_ready;
    end
  end

  // the data is sampled every cycle and is read only in the cycle after a transfer
  always_ff @(posedge clk) begin
    pin_data_q <= desc_data;
  end

  // hash and decode
  assign opcode = pin_data_q[3:0];
  assign requester = pin_data_q[31:16];
  assign stream[11:9] = requester[10:8] ^ requester[5:3] ^ requester[2:0];
  assign stream[8] = requester[12] ^ requester[0];
  assign stream[7:0] = requester[7:0] ^ requester[15:8];
  assign malformed = !(opcode inside {OPCODE_WRITE, OPCODE_ZERO_LENGTH_READ, OPCODE_FLUSH}) | (|pin_data_q[63:32]);

  assign arriving.slice = stream[11:9];
  assign arriving.flush = malformed | (opcode != OPCODE_WRITE);
  assign arriving.error = malformed;
  assign arriving.stream = stream[8:0];
  assign arriving.handle = pin_data_q[15:4];

  // ingress queue, entry 0 is the head
  assign head = entry_q[0];
  assign push = pin_valid_q;
  assign pop = bus_valid;
  assign count_d = count_q + 3'(push) - 3'(pop);
  assign free_slot = count_q - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_d;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (push && free_slot == 3'(i)) begin
        entry_q[i] <= arriving;
      end else if (pop) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
    if (push && free_slot == 3'(QUEUE_DEPTH - 1)) begin
      entry_q[QUEUE_DEPTH - 1] <= arriving;
    end
  end

  // slice budgets of this port
  for (genvar s = 0; s < SLICES; s++) begin : g_budget
    assign spend[s] = bus_valid & (head.slice == 3'(s));

    pfp_budget u_budget (
      .clk          (clk),
      .rst_n        (rst_n),
      .spend        (spend[s]),
      .spend_flush  (head.flush),
      .queue_credit (queue_credit[s]),
      .tag_credit   (tag_credit[s]),
      .flush_credit (flush_credit[s]),
      .write_ok     (write_ok[s]),
      .flush_ok     (flush_ok[s]),
      .home         (home[s])
    );
  end

  // broadcast bus
  assign bus_valid = (count_q != '0) & (head.flush ? flush_ok[head.slice] : write_ok[head.slice]);
  assign bus_slice = head.slice;
  assign bus_flush = head.flush;
  assign bus_error = head.error;
  assign bus_stream = head.stream;
  assign bus_handle = head.handle;

  // ready, idle and error report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      idle <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      desc_ready <= tables_ready & ~hold & (count_d <= 3'(QUEUE_DEPTH - 2));
      idle <= ~desc_ready & ~pin_valid_q & (count_q == '0) & (&home);
      error_valid <= pin_valid_q & malformed;
    end
  end

  always_ff @(posedge clk) begin
    error_handle <= arriving.handle;
  end

endmodule
