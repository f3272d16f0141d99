module pfp_arrival_order
  import pfp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [PORTS-1:0] arrive,
  input  logic [PORTS-1:0] dispatched,
  output logic [PORTS-1:0] oldest
);

  // one entry per cycle with arrivals, so no more entries than descriptors
  localparam int DEPTH = PORTS * PORT_QUEUE_DEPTH;

  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] first_free;
  logic [PORTS-1:0] entry [DEPTH];
  logic [PORTS-1:0] above [DEPTH];
  logic [PORTS-1:0] done;
  logic             pop;

  assign oldest = filled[0] ? (entry[0] & ~done) : '0;
  assign pop = filled[0] & ((oldest & ~dispatched) == '0);

  assign kept = pop ? (filled >> 1) : filled;
  assign first_free = ~kept & {kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      done <= '0;
    end else begin
      if (|arrive) begin
        filled <= {kept[DEPTH-2:0], 1'b1};
      end else begin
        filled <= kept;
      end
      if (pop) begin
        done <= '0;
      end else begin
        done <= done | dispatched;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    if (e < DEPTH - 1) begin : g_inner
      assign above[e] = entry[e+1];
    end else begin : g_top
      assign above[e] = entry[e];
    end

    always_ff @(posedge clk) begin
      if (first_free[e]) begin
        entry[e] <= arrive;
      end else if (pop) begin
        entry[e] <= above[e];
      end
    end
  end

endmodule
