// ====================================================================
// cls_skid.sv
// Two-entry skid buffer, registered both ways
// ====================================================================

module cls_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // Upstream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Downstream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;

  assign in_ready = !spare_valid;
  assign in_fire  = in_valid && in_ready;

  // Output register empty or emptied in this cycle. out_ready may arrive
  // late (rec_ready at the block's edge), so it only selects between
  // values that are already prepared.
  assign out_free = out_ready || !out_valid;
  assign out_load = out_free && (spare_valid || in_valid);

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid || in_fire;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_fire) begin
      spare_data <= in_data;
    end
  end

endmodule
