module pfp_return_arbiter
  import pfp_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0]            valid,
  input  logic [SLICES-1:0][WIDTH-1:0] data,
  output logic [SLICES-1:0]            taken,
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data
);

  logic [SLICES-1:0] request;
  logic [SLICES-1:0] later;
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] after_q;
  logic [SLICES-1:0] after_d;
  logic [WIDTH-1:0]  pick_data;

  // a buffer taken at the last edge pops at the next one, so it sits out one cycle
  assign request = valid & ~taken;
  assign later = request & after_q;

  // round robin from the slice after the last one taken
  always_comb begin
    logic found;
    pick = '0;
    found = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      pick[s] = later[s] & ~found;
      found = found | later[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      pick[s] = pick[s] | (request[s] & ~found);
      found = found | request[s];
    end
  end

  // slices after the one taken
  always_comb begin
    after_d = '0;
    for (int s = 1; s < SLICES; s++) begin
      after_d[s] = after_d[s - 1] | pick[s - 1];
    end
  end

  always_comb begin
    pick_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      pick_data = pick_data | ({WIDTH{pick[s]}} & data[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      after_q <= '1;
      out_valid <= 1'b0;
    end else begin
      taken <= pick;
      out_valid <= |pick;
      if (|pick) begin
        after_q <= after_d;
      end
    end
  end

  // north pin register
  always_ff @(posedge clk) begin
    out_data <= pick_data;
  end

endmodule
