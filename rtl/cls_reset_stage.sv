// ====================================================================
// cls_reset_stage.sv
// Registered core reset release for one region
// ====================================================================

module cls_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // In test mode the stage is passed by, as the synchronizer is, so
  // that a chain through this flop cannot reset its region in shift.
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
