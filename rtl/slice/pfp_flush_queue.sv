module pfp_flush_queue
  import pfp_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(FLUSH_QUEUE_DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset,

  output logic                  free_found,
  output logic [ENTRY_BITS-1:0] free_index,
  input  logic                  take,

  input  logic                  write,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [8:0]            write_stream,
  input  logic [1:0]            write_slot,
  input  logic [1:0]            write_port,
  input  logic [11:0]           write_handle,
  input  logic                  write_error,

  input  logic                  drain_valid,
  input  logic [8:0]            drain_stream,
  input  logic [3:0]            drain_slots,

  input  logic [PORTS-1:0]      cpl_credit,
  output logic                  cpl_valid,
  output logic [1:0]            cpl_port,
  output logic [11:0]           cpl_handle,
  output logic [1:0]            cpl_status,
  output logic [PORTS-1:0]      flush_credit,

  output logic                  busy
);

  localparam int DEPTH = FLUSH_QUEUE_DEPTH;

  logic [DEPTH-1:0]      reserved;
  logic [DEPTH-1:0]      written;
  logic [DEPTH-1:0]      ready;
  logic [8:0]            entry_stream [DEPTH];
  logic [1:0]            entry_slot [DEPTH];
  logic [1:0]            entry_port [DEPTH];
  logic [11:0]           entry_handle [DEPTH];
  logic                  entry_error [DEPTH];

  logic [PORTS-1:0][1:0] credits;
  logic [PORTS-1:0]      credit_left;
  logic [DEPTH-1:0]      drained;
  logic [DEPTH-1:0]      candidates;
  logic                  pick;
  logic [ENTRY_BITS-1:0] picked;
  logic [ENTRY_BITS-1:0] last_pick;
  logic [DEPTH-1:0]      chosen;
  logic [1:0]            chosen_port;
  logic [11:0]           chosen_handle;
  logic                  chosen_error;
  logic [PORTS-1:0]      sent;
  logic                  cpl_error;

  // entry allocation at dispatch
  pfp_find_first #(
    .WIDTH(DEPTH),
    .GROUP(4)
  ) u_free (
    .request(~reserved),
    .found  (free_found),
    .index  (free_index)
  );

  // drain match and completion candidates
  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign drained[e] = drain_valid & written[e] & (entry_stream[e] == drain_stream) & drain_slots[entry_slot[e]];
    assign candidates[e] = written[e] & ready[e] & credit_left[entry_port[e]];
  end

  pfp_round_robin #(
    .WIDTH(DEPTH),
    .GROUP(4)
  ) u_picker (
    .request(candidates),
    .last   (last_pick),
    .found  (pick),
    .index  (picked)
  );

  // the picked entry's fields
  always_comb begin
    chosen_port = '0;
    chosen_handle = '0;
    chosen_error = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      chosen[e] = pick & (picked == ENTRY_BITS'(e));
      chosen_port |= {2{chosen[e]}} & entry_port[e];
      chosen_handle |= {12{chosen[e]}} & entry_handle[e];
      chosen_error |= chosen[e] & entry_error[e];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      written <= '0;
      ready <= '0;
      last_pick <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (take && free_index == ENTRY_BITS'(e)) begin
          reserved[e] <= 1'b1;
        end else if (chosen[e]) begin
          reserved[e] <= 1'b0;
        end

        if (write && write_entry == ENTRY_BITS'(e)) begin
          written[e] <= 1'b1;
          ready[e] <= 1'b0;
        end else if (chosen[e]) begin
          written[e] <= 1'b0;
          ready[e] <= 1'b0;
        end else if (drained[e]) begin
          ready[e] <= 1'b1;
        end
      end
      if (pick) begin
        last_pick <= picked;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && write_entry == ENTRY_BITS'(e)) begin
        entry_stream[e] <= write_stream;
        entry_slot[e] <= write_slot;
        entry_port[e] <= write_port;
        entry_handle[e] <= write_handle;
        entry_error[e] <= write_error;
      end
    end
  end

  // completion credits, two per port at reset
  // a credit that comes back in this cycle can be spent at once, so that two credits cover the return loop
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_left[p] = (credits[p] != '0) | cpl_credit[p];
    assign sent[p] = pick & (chosen_port == 2'(p));

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[p] <= 2'(RETURN_DEPTH);
      end else begin
        credits[p] <= credits[p] + 2'(cpl_credit[p]) - 2'(sent[p]);
      end
    end
  end

  // completion queue entry 0 is the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      flush_credit <= '0;
    end else begin
      cpl_valid <= pick;
      flush_credit <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      cpl_port <= chosen_port;
      cpl_handle <= chosen_handle;
      cpl_error <= chosen_error;
    end
  end

  assign cpl_status = cpl_error ? STATUS_MALFORMED : STATUS_OK;

  assign busy = |reserved;

endmodule
