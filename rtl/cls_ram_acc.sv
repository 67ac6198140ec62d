// ====================================================================
// cls_ram_acc.sv
// Accumulator half, 256 words of 32 bits, two ports
// ====================================================================

module cls_ram_acc (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        rd_pending;

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Read data register beside the macro
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  logic rd_clk;

  cls_clock_gate u_clock_gate_read (
    .clk       (clk),
    .enable    (rd_pending),
    .test_mode (test_mode),
    .gated_clk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= macro_dout;
  end

endmodule
