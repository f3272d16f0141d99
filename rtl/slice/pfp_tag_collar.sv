module pfp_tag_collar (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        mbist_enable,
  input  logic        mbist_clear,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [6:0]  mbist_address,
  input  logic        mbist_data,
  input  logic        mbist_expect,
  output logic        mbist_fail,
  output logic [6:0]  mbist_fail_address,

  input  logic        clear_data,
  input  logic        write,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data
);

  logic        select_functional;
  logic        select_test;
  logic        test_write;
  logic        test_read;
  logic [5:0]  test_row;
  logic        test_data;
  logic        macro_write;
  logic [5:0]  macro_write_row;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        macro_read;
  logic [5:0]  macro_read_row;
  logic [63:0] macro_read_data;

  pfp_collar_test #(
    .ROW_BITS(6)
  ) u_test (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .mbist_enable      (mbist_enable),
    .mbist_clear       (mbist_clear),
    .mbist_write       (mbist_write),
    .mbist_read        (mbist_read),
    .mbist_address     (mbist_address),
    .mbist_data        (mbist_data),
    .mbist_expect      (mbist_expect),
    .mbist_fail        (mbist_fail),
    .mbist_fail_address(mbist_fail_address),
    .select_functional (select_functional),
    .select_test       (select_test),
    .test_write        (test_write),
    .test_read         (test_read),
    .test_row          (test_row),
    .test_data         (test_data),
    .read_data         (read_data)
  );

  pfp_collar_mux #(
    .WIDTH     (2),
    .TEST_WIDTH(2)
  ) u_enable_mux (
    .functional       ({read, write}),
    .test             ({test_read, test_write}),
    .select_functional(select_functional),
    .select_test      (select_test),
    .pin              ({macro_read, macro_write})
  );

  pfp_collar_mux #(
    .WIDTH     (6),
    .TEST_WIDTH(6)
  ) u_write_row_mux (
    .functional       (write_row),
    .test             (test_row),
    .select_functional(select_functional),
    .select_test      (select_test),
    .pin              (macro_write_row)
  );

  pfp_collar_mux #(
    .WIDTH     (6),
    .TEST_WIDTH(6)
  ) u_read_row_mux (
    .functional       (read_row),
    .test             (test_row),
    .select_functional(select_functional),
    .select_test      (select_test),
    .pin              (macro_read_row)
  );

  // the initialiser writes zeros by closing the functional data leg
  pfp_collar_mux #(
    .WIDTH     (64),
    .TEST_WIDTH(1)
  ) u_write_data_mux (
    .functional       (write_data),
    .test             (test_data),
    .select_functional(select_functional & ~clear_data),
    .select_test      (select_test),
    .pin              (macro_write_data)
  );

  pfp_collar_mux #(
    .WIDTH     (64),
    .TEST_WIDTH(1)
  ) u_write_mask_mux (
    .functional       (write_mask),
    .test             (1'b1),
    .select_functional(select_functional),
    .select_test      (select_test),
    .pin              (macro_write_mask)
  );

  pfp_tag_ram u_ram (
    .clk       (clk),
    .write     (macro_write),
    .write_row (macro_write_row),
    .write_data(macro_write_data),
    .write_mask(macro_write_mask),
    .read      (macro_read),
    .read_row  (macro_read_row),
    .read_data (macro_read_data)
  );

  assign read_data = macro_read_data & {64{~test_mode}};

endmodule
