module pfp_collar_mux #(
  parameter int WIDTH = 1,
  parameter int TEST_WIDTH = 1
) (
  input  logic [WIDTH-1:0]      functional,
  input  logic [TEST_WIDTH-1:0] test,
  input  logic                  select_functional,
  input  logic                  select_test,
  output logic [WIDTH-1:0]      pin
);

  logic [WIDTH-1:0]      functional_n;
  logic [TEST_WIDTH-1:0] test_n;

  for (genvar t = 0; t < TEST_WIDTH; t++) begin : g_test
    NAND2xp5_ASAP7_75t_L u_leg (
      .A(test[t]),
      .B(select_test),
      .Y(test_n[t])
    );
  end

  // the final gate sits at the macro pin and its functional leg beside it, both strong SLVT cells, so that the pair
  // adds as little as a single gate to the macro's 5 fF input
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    NAND2x1p5_ASAP7_75t_SL u_leg (
      .A(functional[i]),
      .B(select_functional),
      .Y(functional_n[i])
    );

    NAND2x2_ASAP7_75t_SL u_pin (
      .A(functional_n[i]),
      .B(test_n[(TEST_WIDTH == 1) ? 0 : i]),
      .Y(pin[i])
    );
  end

endmodule
