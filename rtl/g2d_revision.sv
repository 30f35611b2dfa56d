// Revision field of the ID register. Each bit has a TIEHI and a TIELO side by
// side, and the bit's net is on one of them, so that a metal-only change can
// set any revision by moving nets alone. The keep attribute stops synthesis
// from purging the unloaded tie of each pair.
module g2d_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
