// Static clock select with a chosen cell at the root of the clock tree
//
// From the speed grade 1200 on, bpc_clock_mux names its cells instead of leaving the root of
// each clock tree to synthesis. The select is static (scan_mode), so the mux needs no glitch
// protection. AO22x2 (LVT, the clock tree's flavour) passes the clock through an AND-OR of
// two stages whose rise and fall delays differ by a few ps at most into a light load, the
// root buffer of the tree, and with a sharp input edge. The releases at 1.0 GHz keep the
// behavioural wrapper in bpc_clock_mux.sv.

module bpc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  INVx1_ASAP7_75t_L u_select_inv (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_test),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule
