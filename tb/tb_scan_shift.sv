// ====================================================================
// tb_scan_shift.sv
// Scan shift through every chain of a netlist
// ====================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  // Chain count, cycle counts, stimulus files and the task that prints
  // each chain's flops. scripts/scan_shift.py writes this include from
  // the chain list for every run.
  `include "scan_shift_chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real APB_PHASE_NS    = 10.0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] core_scan_in = '0;
  logic [SCAN_CHAINS-1:0] apb_scan_in  = '0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rec_valid;
  logic [63:0]            rec_data;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;

  assign scan_in = (core_scan_in & ~APB_CHAINS) | (apb_scan_in & APB_CHAINS);

  // Both resets are held released, as the tester does in test mode,
  // because the synchronizers pass them straight through.
  bauru_cls dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pix_valid  ('0),
    .pix_sof    ('0),
    .pix_data   ('0),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (1'b0),
    .apb_clk    (apb_clk),
    .apb_rst_n  (1'b1),
    .apb_addr   ('0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  ('0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] core_stimulus [CORE_CYCLES];
  logic [SCAN_CHAINS-1:0] apb_stimulus  [APB_CYCLES];

  // Each domain prints its scan outputs before every rising edge and
  // then drives the next bit, so a chain of N flops returns a bit
  // exactly N lines after it went in.
  initial begin
    $readmemb(CORE_STIMULUS, core_stimulus);
    $readmemb(APB_STIMULUS, apb_stimulus);

    fork
      begin
        for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
          $display("OUT core %0d %b", cycle, scan_out);
          if (cycle >= CORE_STATE_FIRST && cycle <= CORE_STATE_LAST) begin
            show_core_state(cycle);
          end
          core_scan_in = core_stimulus[cycle];
          @(posedge clk);
          @(negedge clk);
        end
      end

      begin
        for (int cycle = 0; cycle < APB_CYCLES; cycle++) begin
          $display("OUT apb %0d %b", cycle, scan_out);
          if (cycle >= APB_STATE_FIRST && cycle <= APB_STATE_LAST) begin
            show_apb_state(cycle);
          end
          apb_scan_in = apb_stimulus[cycle];
          @(posedge apb_clk);
          @(negedge apb_clk);
        end
      end
    join

    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
