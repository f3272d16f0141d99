module pfp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;
  logic       select_functional;

  // asynchronous assertion and synchronous release, in two flops kept out of scan
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // test bypass, kept as one and-or cell, so that test_mode held at 0 cuts the pin off in the functional modes and
  // synthesis cannot fold the pin into the logic that the reset gates
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (async_rst_n),
    .A2 (test_mode),
    .B1 (stage_q[1]),
    .B2 (select_functional),
    .Y  (rst_n)
  );

endmodule
