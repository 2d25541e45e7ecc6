// Isolation clamp

module bpc_clamp (
  input  logic tile_out,
  input  logic released,
  output logic clamped
);

  AND2x2_ASAP7_75t_L u_and (
    .A(tile_out),
    .B(released),
    .Y(clamped)
  );

endmodule
