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

  logic [WIDTH-1:0] pin_n;

  // one and-or-invert gate merges the two legs beside the macro pin, and a strong inverter drives the pin's 5 fF, so
  // that the functional input sees one gate and an inverter, both SLVT
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AOI22x1_ASAP7_75t_SL u_leg (
      .A1(functional[i]),
      .A2(select_functional),
      .B1(test[(TEST_WIDTH == 1) ? 0 : i]),
      .B2(select_test),
      .Y(pin_n[i])
    );

    INVx4_ASAP7_75t_SL u_pin (
      .A(pin_n[i]),
      .Y(pin[i])
    );
  end

endmodule
