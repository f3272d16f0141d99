module pfp_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // asynchronous assertion and synchronous release, in two flops kept out of scan
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst_n = test_mode ? async_rst_n : stage_q[1];

endmodule
