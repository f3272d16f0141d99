module pfp_request_stage
  import pfp_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       bus_valid,
  input  logic [PORTS-1:0][2:0]  bus_slice,
  input  logic [PORTS-1:0]       bus_flush,
  input  logic [PORTS-1:0]       bus_error,
  input  logic [PORTS-1:0][8:0]  bus_stream,
  input  logic [PORTS-1:0][11:0] bus_handle,
  output logic [PORTS-1:0]       req_valid,
  output logic [PORTS-1:0]       req_flush,
  output logic [PORTS-1:0]       req_error,
  output logic [PORTS-1:0][8:0]  req_stream,
  output logic [PORTS-1:0][11:0] req_handle,
  input  logic [PORTS-1:0]       slice_queue_credit,
  input  logic [PORTS-1:0]       slice_tag_credit,
  input  logic [PORTS-1:0]       slice_flush_credit,
  output logic [PORTS-1:0]       queue_credit,
  output logic [PORTS-1:0]       tag_credit,
  output logic [PORTS-1:0]       flush_credit,
  output logic                   busy
);

  // crossbar stage and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      queue_credit <= '0;
      tag_credit <= '0;
      flush_credit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] <= bus_valid[p] & (bus_slice[p] == 3'(SLICE));
      end
      queue_credit <= slice_queue_credit;
      tag_credit <= slice_tag_credit;
      flush_credit <= slice_flush_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_flush <= bus_flush;
    req_error <= bus_error;
    req_stream <= bus_stream;
    req_handle <= bus_handle;
  end

  assign busy = |req_valid;

endmodule
