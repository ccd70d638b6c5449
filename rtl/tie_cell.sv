// Tie cell of the kit, low-Vt, as a constant that a metal change can reverse
module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_L u_tie (
      .H (level)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_L u_tie (
      .L (level)
    );
  end

endmodule
