// ====================================================================
// tb_four_state.sv
// Control outputs known from reset on
// ====================================================================

`timescale 1ns/1ps

module tb_four_state;

  localparam int  STRIPS          = 3;
  localparam int  SCAN_CHAINS     = 32;
  localparam real CLK_PERIOD_NS   = 6.4;
  localparam real APB_PERIOD_NS   = 25.0;
  localparam real APB_PHASE_NS    = 3.7;
  localparam int  RESET_CYCLES    = 8;
  localparam int  IDLE_CYCLES     = 64;
  localparam int  READY_LIMIT     = 16;
  localparam logic [31:0] ID_VALUE = 32'h434C_5301;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  logic clk     = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  // Inputs that the protocols leave free are driven X, so that none of
  // them can reach a control output unnoticed.
  logic                     rst_n      = 1'b1;
  logic                     apb_rst_n  = 1'b1;
  logic [STRIPS-1:0]        pix_valid  = '0;
  logic [STRIPS-1:0]        pix_sof    = 'x;
  logic [12*STRIPS-1:0]     pix_data   = 'x;
  logic                     rec_ready  = 1'b0;
  logic [11:0]              apb_addr   = 'x;
  logic                     apb_sel    = 1'b0;
  logic                     apb_enable = 1'b0;
  logic                     apb_write  = 1'bx;
  logic [31:0]              apb_wdata  = 'x;
  logic [SCAN_CHAINS-1:0]   scan_in    = 'x;

  logic                     rec_valid;
  logic [63:0]              rec_data;
  logic [31:0]              apb_rdata;
  logic                     apb_ready;
  logic                     apb_slverr;
  logic [SCAN_CHAINS-1:0]   scan_out;

  bauru_cls dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_data   (pix_data),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Control output checks
  // ------------------------------------------------------------------

  localparam int OUTPUTS = 3;

  string names [OUTPUTS] = '{"rec_valid", "apb_ready", "apb_slverr"};
  logic  checking        = 1'b0;
  int    samples         = 0;
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  // Outputs are sampled half a cycle after each rising edge of either
  // clock, where a zero-delay netlist has settled.
  task automatic sample_outputs();
    logic values [OUTPUTS];
    values = '{rec_valid, apb_ready, apb_slverr};
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i])) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_count[i]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  // ------------------------------------------------------------------
  // APB read
  // ------------------------------------------------------------------

  int failures = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_addr   = address;
    apb_write  = 1'b0;
    apb_sel    = 1'b1;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waited     = 0;
    @(negedge apb_clk);
    while (apb_ready !== 1'b1 && waited < READY_LIMIT) begin
      waited++;
      @(negedge apb_clk);
    end
    data  = apb_rdata;
    error = apb_slverr;
    @(negedge apb_clk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_addr   = 'x;
    apb_write  = 1'bx;
    if (waited >= READY_LIMIT) begin
      $display("FOUR STATE read of 0x%03h did not complete in %0d cycles", address, READY_LIMIT);
      failures++;
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;

  initial begin
    // Power-up with every register at X, then both resets for the
    // specified minimum of 8 apb_clk cycles. The release falls on no
    // edge of either clock.
    repeat (2) @(posedge apb_clk);
    #1.3;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    checking  = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge apb_clk);
    #1.3;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;

    // Idle, first with the record bus stalled
    repeat (IDLE_CYCLES / 2) @(posedge apb_clk);
    rec_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge apb_clk);

    // Idle reads of ID and STATUS
    apb_read(12'h000, read_data, read_error);
    $display("FOUR STATE read ID     data %h error %b", read_data, read_error);
    if (read_data !== ID_VALUE || read_error !== 1'b0) begin
      $display("FOUR STATE read of ID returned %h, error %b", read_data, read_error);
      failures++;
    end
    apb_read(12'h008, read_data, read_error);
    $display("FOUR STATE read STATUS data %h error %b", read_data, read_error);
    repeat (16) @(posedge apb_clk);
    checking = 1'b0;

    // Verdict
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("output %s  %0d samples  known", names[i], samples);
      end else begin
        $display("output %s  %0d samples  unknown in %0d, first at %0.1f ns", names[i], samples,
                 unknown_count[i], first_unknown[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
