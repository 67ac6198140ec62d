// ====================================================================
// cls_ram_pixel.sv
// Pixel list store, 256 words of 32 bits, one port
// ====================================================================

module cls_ram_pixel (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic        rd_pending;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read data register beside the macro
  always_ff @(posedge clk) begin
    rd_pending <= en && !write;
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
