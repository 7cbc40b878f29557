module rop_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // one kit tie cell per bit, so that a metal change can re-code the field
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (REVISION[i]) begin : g_value
      TIEHIx1_ASAP7_75t_R u_tie (
        .H(revision[i])
      );
    end else begin : g_value
      TIELOx1_ASAP7_75t_R u_tie (
        .L(revision[i])
      );
    end
  end

endmodule
