// ====================================================================
// bauru_cls.sv
// Cluster labeler and splitter, top level
// ====================================================================

module bauru_cls #(
  parameter int STRIPS      = 6,
  parameter int SCAN_CHAINS = 32
) (
  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Pixel lanes
  input  logic [STRIPS-1:0]        pix_valid,
  input  logic [STRIPS-1:0]        pix_sof,
  input  logic [12*STRIPS-1:0]     pix_data,

  // Record bus
  output logic                     rec_valid,
  output logic [63:0]              rec_data,
  input  logic                     rec_ready,

  // APB3 completer
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic [11:0]              apb_addr,
  input  logic                     apb_sel,
  input  logic                     apb_enable,
  input  logic                     apb_write,
  input  logic [31:0]              apb_wdata,
  output logic [31:0]              apb_rdata,
  output logic                     apb_ready,
  output logic                     apb_slverr,

  // Scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // Chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
