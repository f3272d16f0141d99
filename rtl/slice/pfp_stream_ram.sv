module pfp_stream_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk     (clk),
    .rclk     (clk),
    .wen_in   (write),
    .waddr_in (write_row),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .ren_in   (read),
    .raddr_in (read_row),
    .rdata_out(read_data)
  );

endmodule
