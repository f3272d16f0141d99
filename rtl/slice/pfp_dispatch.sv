module pfp_dispatch
  import pfp_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(FLUSH_QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   tables_ready,

  input  logic [PORTS-1:0]       oldest,
  input  logic [PORTS-1:0]       head_valid,
  input  logic [PORTS-1:0]       head_flush,
  input  logic [PORTS-1:0]       head_error,
  input  logic [PORTS-1:0][8:0]  head_stream,
  input  logic [PORTS-1:0][11:0] head_handle,
  output logic [PORTS-1:0]       pop,
  output logic [PORTS-1:0]       queue_credit,

  input  logic [PORTS-1:0]       tag_found,
  input  logic [PORTS-1:0][5:0]  tag_index,
  output logic [PORTS-1:0]       take_tag,
  input  logic                   entry_found,
  input  logic [ENTRY_BITS-1:0]  entry_index,
  output logic                   take_entry,
  input  logic                   grant_room,

  input  logic                   dispatch_advance,
  output logic                   dispatch_valid,
  output logic                   dispatch_flush,
  output logic                   dispatch_error,
  output logic [8:0]             dispatch_stream,
  output logic [11:0]            dispatch_handle,
  output logic [1:0]             dispatch_port,
  output logic [7:0]             dispatch_tag,
  output logic [ENTRY_BITS-1:0]  dispatch_entry
);

  logic [PORTS-1:0] eligible;
  logic             writes_first;
  logic             choose;
  logic             chosen_valid;
  logic [1:0]       chosen;
  logic [1:0]       last_port;
  logic             dispatch_free;

  assign dispatch_free = ~dispatch_valid | dispatch_advance;

  // descriptors leave in the order in which they reached the slice, and the
  // writes of one cycle count as earlier than a flush of the same cycle
  assign writes_first = |(oldest & head_valid & ~head_flush);

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = oldest[p] & head_valid[p]
                       & (head_flush[p] ? (entry_found & ~writes_first) : (tag_found[p] & grant_room));
  end

  pfp_round_robin #(
    .WIDTH(PORTS),
    .GROUP(PORTS)
  ) u_arbiter (
    .request(eligible),
    .last   (last_port),
    .found  (chosen_valid),
    .index  (chosen)
  );

  assign choose = chosen_valid & dispatch_free & tables_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_pop
    assign pop[p] = choose & (chosen == 2'(p));
    assign take_tag[p] = pop[p] & ~head_flush[p];
  end

  assign take_entry = choose & head_flush[chosen];

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
      last_port <= '0;
      queue_credit <= '0;
    end else begin
      queue_credit <= pop;
      if (choose) begin
        dispatch_valid <= 1'b1;
        last_port <= chosen;
      end else if (dispatch_advance) begin
        dispatch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      dispatch_flush <= head_flush[chosen];
      dispatch_error <= head_error[chosen];
      dispatch_stream <= head_stream[chosen];
      dispatch_handle <= head_handle[chosen];
      dispatch_port <= chosen;
      dispatch_tag <= {chosen, tag_index[chosen]};
      dispatch_entry <= entry_index;
    end
  end

endmodule
