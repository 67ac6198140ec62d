// ====================================================================
// cls_skid.sv
// Two-entry skid buffer, registered both ways
// ====================================================================

module cls_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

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
  logic             spare_load;
  logic             out_clk;
  logic             spare_clk;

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

  // Data registers. In the output stage out_ready is rec_ready, which
  // then reaches the enable of the output register's clock gate and must
  // meet its setup at the gate's clock pin, ahead of the register's.
  assign spare_load = !out_free && in_fire;

  cls_clock_gate u_clock_gate_output (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  cls_clock_gate u_clock_gate_spare (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
