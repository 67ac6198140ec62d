// ====================================================================
// RM_IHPSG13_2P_256x16_c2_bm_bist.sv
// Behavioral label table macro for mutant proofs only
// ====================================================================

// Written from the macro's pin list and datasheet: one-cycle access on
// each port, bit mask on writes, no collision handling. Port A only
// reads and the BIST pins are not modelled, because the label table
// wrapper holds A_WEN and BIST_EN low.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] words [256];

  // Port A
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= words[A_ADDR];
    end
  end

  // Port B
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      words[B_ADDR] <= (words[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end
    if (B_MEN && B_REN) begin
      B_DOUT <= words[B_ADDR];
    end
  end

endmodule
