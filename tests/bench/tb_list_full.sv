// ====================================================================
// tb_list_full.sv
// Pixel lists filled to their last entry
// ====================================================================

module tb_list_full;

  timeunit 1ns;
  timeprecision 1ps;

  // ==================================================================
  // Sizes, register map and pattern
  // ==================================================================

  localparam int MAX_STRIPS   = 6;
  localparam int SCAN_CHAINS  = 32;
  localparam int LANE_COLUMNS = 134;
  localparam int COUNTERS     = 11;
  localparam int LIST_ENTRIES = 256;

  localparam real APB_HALF_NS  = 12.5;
  localparam real APB_PHASE_NS = 3.7;

  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_STRIPS      = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD   = 12'h040;
  localparam logic [11:0] REG_COUNTER     = 12'h100;
  localparam logic [11:0] REG_RECORDS_OUT = 12'h300;

  localparam logic [31:0] CTRL_COMMIT   = 32'h1;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h2;

  localparam int STATUS_CONFIG_BUSY    = 0;
  localparam int STATUS_SNAPSHOT_BUSY  = 2;
  localparam int STATUS_SNAPSHOT_VALID = 3;

  localparam int COUNTER_FRAMES         = 0;
  localparam int COUNTER_PIXELS_DROPPED = 4;
  localparam int COUNTER_RECORDS        = 6;
  localparam int COUNTER_CLUSTERS       = 8;
  localparam int COUNTER_LIST_FREE      = 9;
  localparam int COUNTER_LIST_MIN_FREE  = 10;

  localparam int RESET_APB_CYCLES = 8;
  localparam int APB_READY_LIMIT  = 64;
  localparam int POLL_LIMIT       = 400;
  localparam int DRAIN_LIMIT      = 4000;
  localparam int QUIET_CYCLES     = 500;
  localparam int WATCHDOG_CYCLES  = 40000;

  // Every lane carries eight one-column bars of 32 pixels in its own
  // columns, all in the same rows, so that each strip stores 256 pixels
  // before its first bar closes. A bar of 32 pixels is not oversize, so
  // each gives one record with its single peak.
  localparam int          BARS        = 8;
  localparam int          BAR_PIXELS  = 32;
  localparam int          FIRST_ROW   = 4;
  localparam int          FIRST_LANE  = 10;
  localparam int          LANE_STEP   = 14;
  localparam int          SENT_ROWS   = FIRST_ROW + BAR_PIXELS + 4;
  localparam logic [11:0] THRESHOLD   = 12'd20;
  localparam int          SAMPLE_BASE = 100;
  localparam int          SAMPLE_STEP = 40;

  // ==================================================================
  // Design under test
  // ==================================================================

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic [MAX_STRIPS-1:0]    pix_valid = '0;
  logic [MAX_STRIPS-1:0]    pix_sof = '0;
  logic [12*MAX_STRIPS-1:0] pix_data = '0;
  logic                     rec_valid;
  logic [63:0]              rec_data;
  logic                     rec_ready = 1'b0;
  logic                     apb_clk = 1'b0;
  logic                     apb_rst_n = 1'b1;
  logic [11:0]              apb_addr = '0;
  logic                     apb_sel = 1'b0;
  logic                     apb_enable = 1'b0;
  logic                     apb_write = 1'b0;
  logic [31:0]              apb_wdata = '0;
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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  real clk_half_ns = 3.2;

  initial begin
    real period_ns;
    period_ns = 6.4;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    fork
      forever begin
        #(clk_half_ns);
        clk = ~clk;
      end
      begin
        #(APB_PHASE_NS);
        forever begin
          #(APB_HALF_NS);
          apb_clk = ~apb_clk;
        end
      end
    join_none
  end

  // ==================================================================
  // Reporting
  // ==================================================================

  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string record_text(logic [63:0] value);
    return $sformatf("%016h (flags %b%b%b parity %0d strip %0d y %0d x %0d charge %0d pixels %0d peaks %0d)",
                     value, value[63], value[62], value[61], value[60], value[59:57],
                     value[56:44], value[43:31], value[30:12], value[11:6], value[5:0]);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end

    // Some simulators run the caller on until it waits
    $finish;
    #1;
  endtask

  // ==================================================================
  // Pattern and expected records
  // ==================================================================

  // Samples rise by one step a row to the bar's peak and fall after
  // it. The peak row differs from bar to bar.
  function automatic int bar_lane(int bar);
    return FIRST_LANE + LANE_STEP * bar;
  endfunction

  function automatic int bar_peak(int bar);
    return 6 + 3 * bar;
  endfunction

  function automatic logic [11:0] bar_sample(int bar, int pixel);
    int distance;
    distance = (pixel > bar_peak(bar)) ? pixel - bar_peak(bar) : bar_peak(bar) - pixel;
    return 12'(SAMPLE_BASE + SAMPLE_STEP * (BAR_PIXELS - distance));
  endfunction

  function automatic logic [11:0] lane_sample(int row, int column);
    for (int bar = 0; bar < BARS; bar++) begin
      if (column == bar_lane(bar) && row >= FIRST_ROW && row < FIRST_ROW + BAR_PIXELS) begin
        return bar_sample(bar, row - FIRST_ROW);
      end
    end
    return 12'h0;
  endfunction

  // Record of a split cluster with one peak, in frame parity 0
  // (Bauru-CLS Specification, sections 2.4 and 2.5)
  function automatic logic [63:0] expected_record(int strip, int bar);
    logic [63:0] value;
    longint      charge;
    longint      moment;
    charge = 0;
    moment = 0;
    for (int pixel = 0; pixel < BAR_PIXELS; pixel++) begin
      charge += longint'(bar_sample(bar, pixel));
      moment += longint'(bar_sample(bar, pixel)) * pixel;
    end
    value = '0;
    value[59:57] = 3'(strip);
    value[56:44] = 13'(8 * FIRST_ROW + (8 * moment) / charge);
    value[43:31] = 13'(8 * (128 * strip - 3 + bar_lane(bar)));
    value[30:12] = 19'(charge);
    value[11:6]  = 6'(BAR_PIXELS);
    value[5:0]   = 6'd1;
    return value;
  endfunction

  // ==================================================================
  // Record bus
  // ==================================================================

  bit          armed = 1'b0;
  logic [63:0] received [$];

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      received.push_back(rec_data);
    end
  end

  // ==================================================================
  // APB3 requester
  // ==================================================================

  // Transfers are driven and sampled at falling edges of apb_clk, away
  // from the design's rising edges in every simulator
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_READY_LIMIT);
    read_data = apb_rdata;
    error = apb_slverr;
    if (apb_ready !== 1'b1) begin
      report_error($sformatf("APB access to %03h not completed in %0d cycles", address, APB_READY_LIMIT));
      error = 1'bx;
    end
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_check(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      report_error($sformatf("APB write of %08h to %03h gives apb_slverr %b", data, address, error));
    end
  endtask

  task automatic apb_read_check(logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) begin
      report_error($sformatf("APB read of %03h gives apb_slverr %b", address, error));
    end
  endtask

  task automatic poll_status(int bit_index, logic value, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read_check(REG_STATUS, status);
      polls++;
    end while (status[bit_index] !== value && polls < POLL_LIMIT);
    if (status[bit_index] !== value) begin
      report_error($sformatf("STATUS %08h after %0d reads while waiting for %s", status, polls, what));
    end
  endtask

  // ==================================================================
  // Lanes
  // ==================================================================

  int strips = 3;

  // Every lane sends the same samples, one a cycle, driven at falling
  // edges of clk. The frame stops after the bars have closed, and the
  // strips are left in mid-frame, which changes none of their counters.
  task automatic send_rows();
    logic [11:0] sample;
    for (int row = 0; row < SENT_ROWS; row++) begin
      for (int column = 0; column < LANE_COLUMNS; column++) begin
        sample = lane_sample(row, column);
        @(negedge clk);
        for (int k = 0; k < strips; k++) begin
          pix_valid[k] = 1'b1;
          pix_sof[k] = (row == 0 && column == 0);
          pix_data[12*k +: 12] = sample;
        end
      end
    end
    @(negedge clk);
    pix_valid = '0;
    pix_sof = '0;
    pix_data = '0;
  endtask

  // ==================================================================
  // Checks
  // ==================================================================

  task automatic check_records();
    bit matched [MAX_STRIPS][BARS];
    bit found;
    for (int k = 0; k < MAX_STRIPS; k++) begin
      for (int bar = 0; bar < BARS; bar++) begin
        matched[k][bar] = 1'b0;
      end
    end

    foreach (received[i]) begin
      found = 1'b0;
      for (int k = 0; k < strips; k++) begin
        for (int bar = 0; bar < BARS; bar++) begin
          if (!found && !matched[k][bar] && received[i] === expected_record(k, bar)) begin
            matched[k][bar] = 1'b1;
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        report_error($sformatf("unexpected record %s", record_text(received[i])));
      end
    end

    for (int k = 0; k < strips; k++) begin
      for (int bar = 0; bar < BARS; bar++) begin
        if (!matched[k][bar]) begin
          report_error($sformatf("strip %0d bar %0d at lane column %0d: record %s never arrived", k, bar,
                                 bar_lane(bar), record_text(expected_record(k, bar))));
        end
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] expected [COUNTERS];
    logic [31:0] records_out;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] least;
    string       names [COUNTERS];

    names = '{"FRAMES", "FRAMES_DROPPED", "FRAME_ERRORS", "SAMPLES_DROPPED", "PIXELS_DROPPED",
              "CLOSURES_DROPPED", "RECORDS", "RECORDS_DROPPED", "CLUSTERS", "LIST_FREE", "LIST_MIN_FREE"};
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = 32'd0;
    end
    expected[COUNTER_FRAMES]        = 32'd1;
    expected[COUNTER_RECORDS]       = 32'(BARS);
    expected[COUNTER_CLUSTERS]      = 32'(BARS);
    expected[COUNTER_LIST_FREE]     = 32'(LIST_ENTRIES);
    expected[COUNTER_LIST_MIN_FREE] = 32'd0;

    apb_write_check(REG_CTRL, CTRL_SNAPSHOT);
    poll_status(STATUS_SNAPSHOT_BUSY, 1'b0, "the counter snapshot");
    apb_read_check(REG_STATUS, status);
    if (!status[STATUS_SNAPSHOT_VALID]) begin
      report_error($sformatf("STATUS %08h shows no valid snapshot", status));
    end

    for (int k = 0; k < strips; k++) begin
      dropped = 'x;
      least = 'x;
      for (int i = 0; i < COUNTERS; i++) begin
        apb_read_check(REG_COUNTER + 12'(64 * k + 4 * i), value);
        if (value !== expected[i]) begin
          report_error($sformatf("strip %0d %s reads %0d, expected %0d", k, names[i], value, expected[i]));
        end
        if (i == COUNTER_PIXELS_DROPPED) begin
          dropped = value;
        end
        if (i == COUNTER_LIST_MIN_FREE) begin
          least = value;
        end
      end
      $display("BENCH strip %0d PIXELS_DROPPED %0d, LIST_MIN_FREE %0d", k, dropped, least);
    end

    apb_read_check(REG_RECORDS_OUT, records_out);
    if (records_out !== 32'(BARS * strips)) begin
      report_error($sformatf("RECORDS_OUT reads %0d, expected %0d", records_out, BARS * strips));
    end
  endtask

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin
    logic [31:0] read_data;
    int          waited;

    fork
      begin
        #(2.0 * clk_half_ns * WATCHDOG_CYCLES);
        report_error($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    // Both resets for the specified minimum. They fall from 1 so that a
    // two-state start still sees an asserting edge.
    #0.1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    armed = 1'b1;
    repeat (RESET_APB_CYCLES - 2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rec_ready = 1'b1;

    // Configuration
    apb_read_check(REG_STRIPS, read_data);
    if (read_data < 3 || read_data > MAX_STRIPS) begin
      report_error($sformatf("STRIPS reads %0d, outside 3 to %0d", read_data, MAX_STRIPS));
    end else begin
      strips = int'(read_data);
    end
    for (int k = 0; k < strips; k++) begin
      apb_write_check(REG_THRESHOLD + 12'(4 * k), {20'h0, THRESHOLD});
    end
    apb_write_check(REG_CTRL, CTRL_COMMIT);
    poll_status(STATUS_CONFIG_BUSY, 1'b0, "the configuration transfer");

    // Bars, then every record
    send_rows();
    waited = 0;
    while (received.size() < BARS * strips && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk);

    check_records();
    check_counters();
    $display("BENCH records received %0d, expected %0d, errors %0d", received.size(), BARS * strips, error_count);
    finish_run();
  end

endmodule
