// Clock mux

module wdb_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from an AO22, since the library has no MUX2
  INVx1_ASAP7_75t_SL select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_SL and_or (
    .A1(clk_function),
    .A2(select_n),
    .B1(clk_test),
    .B2(select),
    .Y(clk_out)
  );

endmodule
