module pfp_port_queue
  import pfp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic        in_flush,
  input  logic        in_error,
  input  logic [8:0]  in_stream,
  input  logic [11:0] in_handle,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_flush,
  output logic        head_error,
  output logic [8:0]  head_stream,
  output logic [11:0] head_handle
);

  localparam int DEPTH = PORT_QUEUE_DEPTH;
  localparam int ENTRY_BITS = 23;

  logic [DEPTH-1:0]      filled;
  logic [DEPTH-1:0]      kept;
  logic [DEPTH-1:0]      first_free;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] above [DEPTH];

  assign head_valid = filled[0];
  assign {head_flush, head_error, head_stream, head_handle} = entry[0];

  // occupancy is a thermometer, so the valid pin only shifts in one more bit
  assign kept = pop ? (filled >> 1) : filled;
  assign first_free = ~kept & {kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (in_valid) begin
      filled <= {kept[DEPTH-2:0], 1'b1};
    end else begin
      filled <= kept;
    end
  end

  // entry 0 is the head; the first free entry takes the pins in every cycle
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    if (e < DEPTH - 1) begin : g_inner
      assign above[e] = entry[e+1];
    end else begin : g_top
      assign above[e] = entry[e];
    end

    always_ff @(posedge clk) begin
      if (first_free[e]) begin
        entry[e] <= {in_flush, in_error, in_stream, in_handle};
      end else if (pop) begin
        entry[e] <= above[e];
      end
    end
  end

endmodule
