module pfp_return_stage
  import pfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slice_grant_valid,
  input  logic [1:0]             slice_grant_port,
  input  logic [7:0]             slice_grant_tag,
  input  logic [11:0]            slice_grant_handle,
  input  logic                   slice_cpl_valid,
  input  logic [1:0]             slice_cpl_port,
  input  logic [11:0]            slice_cpl_handle,
  input  logic [1:0]             slice_cpl_status,
  input  logic [PORTS-1:0]       grant_taken,
  output logic [PORTS-1:0]       grant_valid,
  output logic [PORTS-1:0][19:0] grant_data,
  input  logic [PORTS-1:0]       cpl_taken,
  output logic [PORTS-1:0]       cpl_valid,
  output logic [PORTS-1:0][13:0] cpl_data,
  output logic                   busy
);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    pfp_return_buffer #(
      .WIDTH (20)
    ) u_grant_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (slice_grant_valid & (slice_grant_port == 2'(p))),
      .push_data ({slice_grant_tag, slice_grant_handle}),
      .pop       (grant_taken[p]),
      .valid     (grant_valid[p]),
      .data      (grant_data[p])
    );

    pfp_return_buffer #(
      .WIDTH (14)
    ) u_cpl_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (slice_cpl_valid & (slice_cpl_port == 2'(p))),
      .push_data ({slice_cpl_status, slice_cpl_handle}),
      .pop       (cpl_taken[p]),
      .valid     (cpl_valid[p]),
      .data      (cpl_data[p])
    );
  end

  assign busy = (|grant_valid) | (|cpl_valid);

endmodule
