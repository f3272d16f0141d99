module pfp_return_buffer
  import pfp_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int COUNT_WIDTH = $clog2(RETURN_DEPTH + 1);

  logic [RETURN_DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_WIDTH-1:0]             count_q;
  logic [COUNT_WIDTH-1:0]             free_slot;

  assign free_slot = count_q - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= free_slot + COUNT_WIDTH'(push);
    end
  end

  // entry 0 is the head, which an empty buffer fills straight from the push
  always_ff @(posedge clk) begin
    for (int i = 0; i < RETURN_DEPTH - 1; i++) begin
      if (push && free_slot == COUNT_WIDTH'(i)) begin
        entry_q[i] <= push_data;
      end else if (pop) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
    if (push && free_slot == COUNT_WIDTH'(RETURN_DEPTH - 1)) begin
      entry_q[RETURN_DEPTH - 1] <= push_data;
    end
  end

  assign valid = count_q != '0;
  assign data = entry_q[0];

endmodule
