// ---------------------------------------------------------------
// peu_revision.sv  Revision field wired from two tie cells
// ---------------------------------------------------------------

module peu_revision #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  // Every bit is a wire from one of the two ties, so that a later
  // revision moves wires in metal and adds no cell
  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (REVISION[index]) begin : g_high
      assign revision[index] = high;
    end else begin : g_low
      assign revision[index] = low;
    end
  end

endmodule
