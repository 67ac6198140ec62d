// ====================================================================
// sg13g2_slgcp_1.sv
// Simulation model of the kit's scan clock gate
// ====================================================================

// The enable latch is open while CLK is low and holds through the high
// phase, so a change of GATE or SCE while CLK is high never cuts a pulse.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
