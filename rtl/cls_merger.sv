// ====================================================================
// cls_merger.sv
// Round-robin merge of the strips' record queues
// ====================================================================

module cls_merger #(
  parameter int STRIPS = 6,
  parameter int WIDTH  = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Strip record queues
  input  logic [STRIPS-1:0]            in_valid,
  output logic [STRIPS-1:0]            in_ready,
  input  logic [STRIPS-1:0][WIDTH-1:0] in_data,

  // Record FIFO
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  logic [STRIPS-1:0] after_last;
  logic [STRIPS-1:0] candidates;
  logic [STRIPS-1:0] grant;

  // Strips after the last one served go first, then the rest
  assign candidates = ((in_valid & after_last) != '0) ? (in_valid & after_last) : in_valid;
  assign grant      = candidates & ~(candidates - 1'b1);

  assign out_valid = |in_valid;
  assign in_ready  = out_ready ? grant : '0;

  // One-hot data select
  always_comb begin
    out_data = '0;
    for (int k = 0; k < STRIPS; k++) begin
      out_data = out_data | ({WIDTH{grant[k]}} & in_data[k]);
    end
  end

  // Priority pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (out_valid && out_ready) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
