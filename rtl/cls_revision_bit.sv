// ====================================================================
// cls_revision_bit.sv
// Metal-programmable revision bit from a tie pair
// ====================================================================

module cls_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Both tie cells stay in the layout, so that a metal-only revision
  // can flip the bit by moving the output wire to the other cell.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  (* dont_touch = "true" *)
  sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  (* dont_touch = "true" *)
  sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
