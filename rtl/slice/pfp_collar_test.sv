module pfp_collar_test #(
  parameter int ROW_BITS = 7
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,

  input  logic                mbist_enable,
  input  logic                mbist_clear,
  input  logic                mbist_write,
  input  logic                mbist_read,
  input  logic [6:0]          mbist_address,
  input  logic                mbist_data,
  input  logic                mbist_expect,
  output logic                mbist_fail,
  output logic [6:0]          mbist_fail_address,

  output logic                select_functional,
  output logic                select_test,
  output logic                test_write,
  output logic                test_read,
  output logic [ROW_BITS-1:0] test_row,
  output logic                test_data,
  input  logic [63:0]         read_data
);

  logic       enable_q;
  logic       clear_q;
  logic       write_q;
  logic       read_q;
  logic [6:0] address_q;
  logic       expect_q;
  logic       in_range;
  logic       compare;
  logic [6:0] compare_address;
  logic       compare_expect;
  logic       mismatch;

  // memory-test broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      clear_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= mbist_enable;
      clear_q <= mbist_clear;
      write_q <= mbist_write;
      read_q <= mbist_read;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= mbist_address;
    test_data <= mbist_data;
    expect_q <= mbist_expect;
  end

  // with test_mode both legs are off and every pin is 0
  assign select_functional = ~enable_q & ~test_mode;
  assign select_test = enable_q & ~test_mode;

  // rows beyond the macro's depth are skipped
  assign in_range = ((address_q >> ROW_BITS) == '0);
  assign test_row = address_q[ROW_BITS-1:0];
  assign test_write = write_q & in_range;
  assign test_read = read_q & in_range;

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare <= 1'b0;
    end else begin
      compare <= enable_q & test_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_address <= address_q;
    compare_expect <= expect_q;
  end

  assign mismatch = compare & (read_data != {64{compare_expect}});

  always_ff @(posedge clk) begin
    if (reset || clear_q) begin
      mbist_fail <= 1'b0;
      mbist_fail_address <= '0;
    end else if (mismatch) begin
      mbist_fail <= 1'b1;
      if (!mbist_fail) begin
        mbist_fail_address <= compare_address;
      end
    end
  end

endmodule
