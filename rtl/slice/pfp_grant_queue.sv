module pfp_grant_queue
  import pfp_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [1:0]       push_port,
  input  logic [7:0]       push_tag,
  input  logic [11:0]      push_handle,
  input  logic [1:0]       writes_in_flight,
  output logic             room,

  input  logic [PORTS-1:0] grant_credit,
  output logic             grant_valid,
  output logic [1:0]       grant_port,
  output logic [7:0]       grant_tag,
  output logic [11:0]      grant_handle,

  output logic             busy
);

  // three entries behind the output register make a queue of four
  localparam int STORE_DEPTH = 3;
  localparam int ENTRY_BITS = 22;

  logic [1:0]            count;
  logic [1:0]            count_after_pop;
  logic [ENTRY_BITS-1:0] entry [STORE_DEPTH];
  logic [ENTRY_BITS-1:0] above [STORE_DEPTH];
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [1:0]            head_port;
  logic                  send;
  logic                  pop;
  logic                  store;

  logic [PORTS-1:0][1:0] credits;
  logic [PORTS-1:0]      credit_left;

  assign incoming = {push_port, push_tag, push_handle};

  // an empty queue passes a grant straight to the output register
  assign head_valid = (count != '0) | push;
  assign head = (count != '0) ? entry[0] : incoming;
  assign head_port = head[21:20];
  assign send = head_valid & credit_left[head_port];
  assign pop = send & (count != '0);
  assign store = push & ~(send & (count == '0));

  assign count_after_pop = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_after_pop + 2'(store);
    end
  end

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_entry
    if (e < STORE_DEPTH - 1) begin : g_inner
      assign above[e] = entry[e+1];
    end else begin : g_top
      assign above[e] = entry[e];
    end

    always_ff @(posedge clk) begin
      if (store && count_after_pop == 2'(e)) begin
        entry[e] <= incoming;
      end else if (pop) begin
        entry[e] <= above[e];
      end
    end
  end

  // a write is dispatched only while its grant fits behind those in flight
  assign room = ({1'b0, count} + {1'b0, writes_in_flight}) < 3'(STORE_DEPTH);

  // grant credits, two per port at reset
  // a credit that comes back in this cycle can be spent at once, so that two credits cover the return loop
  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_left[p] = (credits[p] != '0) | grant_credit[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[p] <= 2'(RETURN_DEPTH);
      end else begin
        credits[p] <= credits[p] + 2'(grant_credit[p]) - 2'(send && head_port == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {grant_port, grant_tag, grant_handle} <= head;
    end
  end

  assign busy = (count != '0) | grant_valid;

endmodule
