// ====================================================================
// tb_labeler_limits.sv
// Frame restarts after frame errors and the storage cap
// ====================================================================

module tb_labeler_limits;

  timeunit 1ns;
  timeprecision 1ps;

  // ==================================================================
  // Sizes, register map and timing
  // ==================================================================

  localparam int MAX_STRIPS    = 6;
  localparam int SCAN_CHAINS   = 32;
  localparam int LANE_COLUMNS  = 134;
  localparam int FRAME_ROWS    = 768;
  localparam int FRAME_SAMPLES = FRAME_ROWS * LANE_COLUMNS;
  localparam int COUNTERS      = 11;
  localparam int LIST_ENTRIES  = 256;
  localparam int CAP_PIXELS    = 32;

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

  localparam int COUNTER_FRAMES          = 0;
  localparam int COUNTER_FRAME_ERRORS    = 2;
  localparam int COUNTER_SAMPLES_DROPPED = 3;
  localparam int COUNTER_RECORDS         = 6;
  localparam int COUNTER_CLUSTERS        = 8;
  localparam int COUNTER_LIST_FREE       = 9;
  localparam int COUNTER_LIST_MIN_FREE   = 10;

  localparam int RESET_APB_CYCLES = 8;
  localparam int APB_READY_LIMIT  = 64;
  localparam int POLL_LIMIT       = 400;
  localparam int DRAIN_LIMIT      = 4000;
  localparam int QUIET_CYCLES     = 500;
  localparam int WATCHDOG_CYCLES  = 600000;

  // Refusal after a frame error, in cycles after the cutting pix_sof
  localparam int REFUSED_FIRST = 1;
  localparam int REFUSED_LAST  = 135;
  localparam int ACCEPTED_NEXT = 136;

  // Deferred pass, in cycles after the last sample of a full frame.
  // The next frame is cut in its row 0 during the first pass, so a
  // second pass closes it once the first has ended. A pix_sof is
  // refused up to DEFERRED_LAST_REFUSED and accepted after it.
  localparam int DEFERRED_CUT_COLUMN   = 60;
  localparam int DEFERRED_EARLY        = 150;
  localparam int DEFERRED_LAST_REFUSED = 269;
  localparam int DEFERRED_LATE         = 400;

  // Entries held while a cluster is capped
  localparam int LINE_MIN_FREE  = 224;
  localparam int LEGS_MIN_FREE  = LIST_ENTRIES - 33;
  localparam int BLOCK_MIN_FREE = LIST_ENTRIES - 36;

  // Frame error of the restart case
  localparam int CUT_SAMPLES      = 3 * LANE_COLUMNS + 65;
  localparam int RESTART_GAP      = 21;
  localparam int NEXT_ROWS        = 4;
  localparam int NEXT_SAMPLES     = NEXT_ROWS * LANE_COLUMNS;
  localparam int NEXT_DROPPED     = NEXT_SAMPLES - 1;
  localparam int CUT_CLUSTER_SIZE = 7;

  // Storage cap cases
  localparam int LINE_COLUMN  = 60;
  localparam int LINE_ROWS    = 300;
  localparam int LINE_SENT    = 302;
  localparam int BAR_FIRST    = 60;
  localparam int BAR_LAST     = 70;
  localparam int LEG_ROWS     = 200;
  localparam int LEGS_SENT    = 203;
  localparam int BLOCK_ROWS   = 20;
  localparam int BLOCK_SENT   = 22;
  localparam int HOT_COLUMN   = 120;
  localparam int HOT_LARGEST  = 5;
  localparam int CHARGE_LIMIT = 524287;

  localparam int FRAME_KEY = 1 << 20;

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

  int    error_count = 0;
  string test_name = "reset";

  function automatic void report_error(string text);
    error_count++;
    $display("BENCH ERROR at %0.1f ns: %s: %s", $realtime, test_name, text);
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
  // Lane pattern
  // ==================================================================

  // Active samples of the frames of one case, keyed by frame tag and
  // sample index. Every other sample is 0.
  logic [11:0] pattern [int];

  function automatic int pattern_key(int tag, int row, int column);
    return tag * FRAME_KEY + row * LANE_COLUMNS + column;
  endfunction

  function automatic logic [11:0] pattern_sample(int tag, int index);
    int key;
    key = tag * FRAME_KEY + index;
    if (pattern.exists(key)) begin
      return pattern[key];
    end
    return 12'h0;
  endfunction

  // ==================================================================
  // Expected records
  // ==================================================================

  typedef struct packed {
    int row;
    int column;
    int sample;
  } pixel_t;

  logic [63:0] expected [$];
  pixel_t      cluster [$];
  int          expected_out = 0;

  function automatic logic [63:0] pack_record(bit oversize, bit truncated, bit parity, int strip,
                                              longint y, longint x, longint charge, int pixels, int peaks);
    logic [63:0] value;
    value = '0;
    value[63]    = oversize;
    value[62]    = truncated;
    value[60]    = parity;
    value[59:57] = 3'(strip);
    value[56:44] = 13'(y);
    value[43:31] = 13'(x);
    value[30:12] = 19'((charge > CHARGE_LIMIT) ? CHARGE_LIMIT : charge);
    value[11:6]  = 6'((pixels > 63) ? 63 : pixels);
    value[5:0]   = 6'(peaks);
    return value;
  endfunction

  function automatic void expect_record(logic [63:0] value);
    expected.push_back(value);
    expected_out++;
  endfunction

  function automatic void add_pixel(int row, int column, int sample);
    pixel_t pixel;
    pixel.row = row;
    pixel.column = column;
    pixel.sample = sample;
    cluster.push_back(pixel);
  endfunction

  // Sends the collected cluster in frame TAG
  function automatic void place_cluster(int tag);
    foreach (cluster[i]) begin
      pattern[pattern_key(tag, cluster[i].row, cluster[i].column)] = 12'(cluster[i].sample);
    end
  endfunction

  function automatic bit ranks_above(pixel_t p, pixel_t q);
    if (p.sample != q.sample) begin
      return p.sample > q.sample;
    end
    if (p.row != q.row) begin
      return p.row < q.row;
    end
    return p.column < q.column;
  endfunction

  function automatic bit neighbours(pixel_t p, pixel_t q);
    int row_step;
    int column_step;
    row_step = p.row - q.row;
    column_step = p.column - q.column;
    return (row_step != 0 || column_step != 0) && row_step >= -1 && row_step <= 1
           && column_step >= -1 && column_step <= 1;
  endfunction

  // Records of the collected cluster, split by steepest ascent
  // (Bauru-CLS Specification, sections 2.3 to 2.5)
  function automatic void expect_split(int strip, bit parity, bit cut);
    int     size;
    int     column_min;
    int     row_min;
    int     peaks;
    int     best;
    int     top;
    int     above [64];
    bit     is_peak [64];
    int     peak_of [64];
    bit     truncated;
    longint charge;
    longint column_moment;
    longint row_moment;
    longint x;
    int     count;

    size = cluster.size();
    column_min = cluster[0].column;
    row_min = cluster[0].row;
    truncated = cut;
    foreach (cluster[i]) begin
      if (cluster[i].column < column_min) column_min = cluster[i].column;
      if (cluster[i].row < row_min) row_min = cluster[i].row;
      if (cluster[i].column == 0 || cluster[i].column == LANE_COLUMNS - 1) truncated = 1'b1;
    end

    peaks = 0;
    for (int i = 0; i < size; i++) begin
      best = -1;
      for (int j = 0; j < size; j++) begin
        if (neighbours(cluster[i], cluster[j]) && (best < 0 || ranks_above(cluster[j], cluster[best]))) begin
          best = j;
        end
      end
      above[i] = best;
      is_peak[i] = (best < 0) || ranks_above(cluster[i], cluster[best]);
      if (is_peak[i]) peaks++;
    end
    for (int i = 0; i < size; i++) begin
      top = i;
      while (!is_peak[top]) begin
        top = above[top];
      end
      peak_of[i] = top;
    end

    for (int p = 0; p < size; p++) begin
      if (is_peak[p] && cluster[p].column >= 3 && cluster[p].column <= 130) begin
        charge = 0;
        column_moment = 0;
        row_moment = 0;
        count = 0;
        for (int i = 0; i < size; i++) begin
          if (peak_of[i] == p) begin
            charge += cluster[i].sample;
            column_moment += longint'(cluster[i].sample) * (cluster[i].column - column_min);
            row_moment += longint'(cluster[i].sample) * (cluster[i].row - row_min);
            count++;
          end
        end
        x = 8 * (128 * strip - 3) + 8 * column_min + (8 * column_moment) / charge;
        if (x < 0) x = 0;
        expect_record(pack_record(1'b0, truncated, parity, strip, 8 * row_min + (8 * row_moment) / charge,
                                  x, charge, count, peaks));
      end
    end
  endfunction

  // Record of an oversize cluster, given by its box, size and charge
  function automatic void expect_oversize(int strip, bit parity, bit truncated, int column_min, int column_max,
                                          int row_min, int row_max, int size, longint charge);
    int centre;
    centre = (column_min + column_max) / 2;
    if (centre >= 3 && centre <= 130) begin
      expect_record(pack_record(1'b1, truncated, parity, strip, 4 * (row_min + row_max),
                                8 * (128 * strip - 3) + 4 * (column_min + column_max), charge, size, 0));
    end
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
  // Lane 0
  // ==================================================================

  int strips = 3;

  // One sample a cycle from sample FIRST to LAST of frame TAG, driven
  // at falling edges of clk. The sample at index 0 carries pix_sof.
  // The other lanes stay idle.
  task automatic send_samples(int tag, int first, int last);
    for (int index = first; index <= last; index++) begin
      @(negedge clk);
      pix_valid[0] = 1'b1;
      pix_sof[0] = (index == 0);
      pix_data[11:0] = pattern_sample(tag, index);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = '0;
      pix_sof = '0;
      pix_data = '0;
    end
  endtask

  task automatic drain();
    int waited;
    idle(1);
    waited = 0;
    while (received.size() < expected.size() && waited < DRAIN_LIMIT) begin
      idle(1);
      waited++;
    end
    idle(QUIET_CYCLES);
  endtask

  // ==================================================================
  // Case set-up
  // ==================================================================

  // Both resets for the specified minimum, then every strip's threshold
  // committed. The resets fall from 1 so that a two-state start still
  // sees an asserting edge.
  int counter_low [COUNTERS];
  int counter_high [COUNTERS];

  task automatic begin_case(string name, logic [11:0] threshold);
    logic [31:0] read_data;

    test_name = name;
    $display("BENCH case %s", name);
    idle(1);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    armed = 1'b1;
    received.delete();
    expected.delete();
    expected_out = 0;
    pattern.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      counter_low[i] = 0;
      counter_high[i] = 0;
    end
    counter_low[COUNTER_LIST_FREE] = LIST_ENTRIES;
    counter_high[COUNTER_LIST_FREE] = LIST_ENTRIES;
    repeat (RESET_APB_CYCLES - 2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rec_ready = 1'b1;

    apb_read_check(REG_STRIPS, read_data);
    if (read_data < 3 || read_data > MAX_STRIPS) begin
      report_error($sformatf("STRIPS reads %0d, outside 3 to %0d", read_data, MAX_STRIPS));
    end else begin
      strips = int'(read_data);
    end
    for (int k = 0; k < strips; k++) begin
      apb_write_check(REG_THRESHOLD + 12'(4 * k), {20'h0, threshold});
    end
    apb_write_check(REG_CTRL, CTRL_COMMIT);
    poll_status(STATUS_CONFIG_BUSY, 1'b0, "the configuration transfer");
  endtask

  function automatic void expect_counter(int index, int low, int high);
    counter_low[index] = low;
    counter_high[index] = high;
  endfunction

  // ==================================================================
  // Checks
  // ==================================================================

  // Every expected record once, in any order, and no other
  task automatic check_records();
    bit matched [$];
    bit found;
    foreach (expected[j]) begin
      matched.push_back(1'b0);
    end

    foreach (received[i]) begin
      found = 1'b0;
      foreach (expected[j]) begin
        if (!found && !matched[j] && received[i] === expected[j]) begin
          matched[j] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        report_error($sformatf("unexpected record %s", record_text(received[i])));
      end
    end

    foreach (expected[j]) begin
      if (!matched[j]) begin
        report_error($sformatf("record %s never arrived", record_text(expected[j])));
      end
    end
    $display("BENCH %s: records received %0d, expected %0d", test_name, received.size(), expected.size());
    received.delete();
    expected.delete();
  endtask

  // Strip 0 against the expected ranges, the idle strips against their
  // reset values
  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] records_out;
    logic [31:0] status;
    int          low;
    int          high;
    string       names [COUNTERS];
    string       summary;

    names = '{"FRAMES", "FRAMES_DROPPED", "FRAME_ERRORS", "SAMPLES_DROPPED", "PIXELS_DROPPED",
              "CLOSURES_DROPPED", "RECORDS", "RECORDS_DROPPED", "CLUSTERS", "LIST_FREE", "LIST_MIN_FREE"};

    apb_write_check(REG_CTRL, CTRL_SNAPSHOT);
    poll_status(STATUS_SNAPSHOT_BUSY, 1'b0, "the counter snapshot");
    apb_read_check(REG_STATUS, status);
    if (!status[STATUS_SNAPSHOT_VALID]) begin
      report_error($sformatf("STATUS %08h shows no valid snapshot", status));
    end

    for (int k = 0; k < strips; k++) begin
      summary = "";
      for (int i = 0; i < COUNTERS; i++) begin
        if (k == 0) begin
          low = counter_low[i];
          high = counter_high[i];
        end else begin
          low = (i >= COUNTER_LIST_FREE) ? LIST_ENTRIES : 0;
          high = low;
        end
        apb_read_check(REG_COUNTER + 12'(64 * k + 4 * i), value);
        if (k == 0) begin
          summary = {summary, $sformatf(" %s %0d", names[i], value)};
        end
        if ($isunknown(value) || value < 32'(low) || value > 32'(high)) begin
          if (low == high) begin
            report_error($sformatf("strip %0d %s reads %0d, expected %0d", k, names[i], value, low));
          end else begin
            report_error($sformatf("strip %0d %s reads %0d, expected %0d to %0d", k, names[i], value, low, high));
          end
        end
      end
      if (k == 0) begin
        $display("BENCH %s: strip 0%s", test_name, summary);
      end
    end

    apb_read_check(REG_RECORDS_OUT, records_out);
    if (records_out !== 32'(expected_out)) begin
      report_error($sformatf("RECORDS_OUT reads %0d, expected %0d", records_out, expected_out));
    end
  endtask

  // ==================================================================
  // Frame restart cases
  // ==================================================================

  // The cut frame: rows 0 to 2 and row 3 to lane column 64, with one
  // cluster of seven pixels whose last row is the cut row, so that it
  // is live at the cut and its labels lie in bank 0
  function automatic void cut_frame(int tag);
    cluster.delete();
    add_pixel(1, 41, 896);
    add_pixel(2, 39, 577);
    add_pixel(2, 40, 2491);
    add_pixel(2, 41, 667);
    add_pixel(2, 42, 477);
    add_pixel(3, 38, 670);
    add_pixel(3, 41, 747);
    place_cluster(tag);
  endfunction

  // The two records of the cut cluster (Bauru-CLS Specification,
  // sections 2.4 and 2.6), in frame parity 0
  function automatic void expect_cut_records();
    expect_record(pack_record(1'b0, 1'b1, 1'b0, 0, 15, 299, 5855, 6, 2));
    expect_record(pack_record(1'b0, 1'b1, 1'b0, 0, 24, 280, 670, 1, 2));
  endfunction

  // Rows 0 to 3 of the frame after the error: an active pixel at lane
  // column 0 of row 0, and in the restart windows also a cluster of
  // three pixels in rows 1 and 2
  function automatic void next_frame(int tag, bit with_cluster);
    pattern[pattern_key(tag, 0, 0)] = 12'd500;
    cluster.delete();
    if (with_cluster) begin
      add_pixel(1, 80, 600);
      add_pixel(1, 81, 1100);
      add_pixel(2, 81, 700);
      place_cluster(tag);
    end
  endfunction

  // The input of the restart case, then a whole frame that is accepted
  // at the pix_sof which would have cut the frame after the error
  task automatic restart_case();
    begin_case("restart", 12'd10);
    cut_frame(0);
    next_frame(2, 1'b0);

    send_samples(0, 0, CUT_SAMPLES - 1);
    send_samples(1, 0, 0);
    idle(RESTART_GAP - 1);
    send_samples(2, 0, NEXT_SAMPLES - 1);
    expect_cut_records();
    drain();

    expect_counter(COUNTER_FRAMES, 1, 1);
    expect_counter(COUNTER_FRAME_ERRORS, 2, 2);
    expect_counter(COUNTER_SAMPLES_DROPPED, NEXT_DROPPED, NEXT_DROPPED);
    expect_counter(COUNTER_RECORDS, 2, 2);
    expect_counter(COUNTER_CLUSTERS, 1, 1);
    expect_counter(COUNTER_LIST_MIN_FREE, LIST_ENTRIES - CUT_CLUSTER_SIZE, LIST_ENTRIES - CUT_CLUSTER_SIZE);
    check_records();
    check_counters();

    test_name = "restart next frame";
    cluster.delete();
    add_pixel(100, 70, 300);
    add_pixel(100, 71, 900);
    add_pixel(101, 70, 450);
    add_pixel(101, 71, 250);
    place_cluster(3);
    expect_split(0, 1'b1, 1'b0);
    send_samples(3, 0, FRAME_SAMPLES - 1);
    drain();

    expect_counter(COUNTER_FRAMES, 2, 2);
    expect_counter(COUNTER_RECORDS, 3, 3);
    expect_counter(COUNTER_CLUSTERS, 2, 2);
    check_records();
    check_counters();
  endtask

  // A pix_sof DELAY cycles after the one that cut the frame
  task automatic window_case(int delay, bit accepted);
    begin_case($sformatf("window %0d", delay), 12'd10);
    cut_frame(0);
    next_frame(2, 1'b1);

    send_samples(0, 0, CUT_SAMPLES - 1);
    send_samples(1, 0, 0);
    idle(delay - 1);
    send_samples(2, 0, NEXT_SAMPLES - 1);
    expect_cut_records();
    if (accepted) begin
      expect_split(0, 1'b1, 1'b0);
    end
    drain();

    if (accepted) begin
      expect_counter(COUNTER_FRAMES, 2, 2);
      expect_counter(COUNTER_FRAME_ERRORS, 1, 1);
      expect_counter(COUNTER_RECORDS, 3, 3);
      expect_counter(COUNTER_CLUSTERS, 3, 3);
      expect_counter(COUNTER_LIST_MIN_FREE, LIST_ENTRIES - CUT_CLUSTER_SIZE - 4, LIST_ENTRIES - CUT_CLUSTER_SIZE);
    end else begin
      expect_counter(COUNTER_FRAMES, 1, 1);
      expect_counter(COUNTER_FRAME_ERRORS, 2, 2);
      expect_counter(COUNTER_SAMPLES_DROPPED, NEXT_DROPPED, NEXT_DROPPED);
      expect_counter(COUNTER_RECORDS, 2, 2);
      expect_counter(COUNTER_CLUSTERS, 1, 1);
      expect_counter(COUNTER_LIST_MIN_FREE, LIST_ENTRIES - CUT_CLUSTER_SIZE, LIST_ENTRIES - CUT_CLUSTER_SIZE);
    end
    check_records();
    check_counters();
  endtask

  // A full frame, the next frame cut in its row 0 during the closing
  // pass, two refused pix_sof during the second pass, DEFERRED_EARLY
  // and LAST_REFUSED cycles after the full frame's last sample, and an
  // accepted one ACCEPTED cycles after it
  task automatic deferred_case(string name, int last_refused, int accepted);
    int dropped;

    begin_case(name, 12'd10);

    // Last rows of the full frame, closed by the first pass
    cluster.delete();
    add_pixel(766, 70, 400);
    add_pixel(766, 71, 1500);
    add_pixel(767, 71, 800);
    add_pixel(767, 72, 350);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    // Row 0 of the cut frame, closed by the second pass
    cluster.delete();
    add_pixel(0, 50, 300);
    add_pixel(0, 51, 1300);
    add_pixel(0, 52, 500);
    add_pixel(0, 53, 900);
    place_cluster(1);
    expect_split(0, 1'b1, 1'b1);

    // Refused frames, then the accepted one
    pattern[pattern_key(3, 0, 0)] = 12'd500;
    pattern[pattern_key(3, 0, 30)] = 12'd800;
    pattern[pattern_key(3, 0, 31)] = 12'd900;
    pattern[pattern_key(4, 0, 0)] = 12'd500;
    next_frame(5, 1'b1);
    expect_split(0, 1'b0, 1'b0);

    send_samples(0, 0, FRAME_SAMPLES - 1);
    send_samples(1, 0, DEFERRED_CUT_COLUMN - 1);
    send_samples(2, 0, 0);
    idle(DEFERRED_EARLY - DEFERRED_CUT_COLUMN - 2);
    send_samples(3, 0, last_refused - DEFERRED_EARLY - 1);
    send_samples(4, 0, accepted - last_refused - 1);
    send_samples(5, 0, NEXT_SAMPLES - 1);
    drain();

    dropped = accepted - DEFERRED_EARLY - 2;
    expect_counter(COUNTER_FRAMES, 3, 3);
    expect_counter(COUNTER_FRAME_ERRORS, 3, 3);
    expect_counter(COUNTER_SAMPLES_DROPPED, dropped, dropped);
    expect_counter(COUNTER_RECORDS, 4, 4);
    expect_counter(COUNTER_CLUSTERS, 4, 4);
    expect_counter(COUNTER_LIST_MIN_FREE, LIST_ENTRIES - 12, LIST_ENTRIES - 4);
    check_records();
    check_counters();
  endtask

  // ==================================================================
  // Storage cap cases
  // ==================================================================

  // One pixel a row in one lane column, cut two rows after its end
  task automatic line_case();
    longint charge;
    int     sample;

    begin_case("cap line", 12'd0);
    charge = 0;
    for (int row = 0; row < LINE_ROWS; row++) begin
      sample = 1 + (97 * row + 1000) % 3000;
      pattern[pattern_key(0, row, LINE_COLUMN)] = 12'(sample);
      charge += sample;
    end
    expect_oversize(0, 1'b0, 1'b0, LINE_COLUMN, LINE_COLUMN, 0, LINE_ROWS - 1, LINE_ROWS, charge);

    send_samples(0, 0, LINE_SENT * LANE_COLUMNS - 1);
    send_samples(1, 0, 0);
    drain();

    expect_counter(COUNTER_FRAMES, 1, 1);
    expect_counter(COUNTER_FRAME_ERRORS, 1, 1);
    expect_counter(COUNTER_RECORDS, 1, 1);
    expect_counter(COUNTER_CLUSTERS, 1, 1);
    expect_counter(COUNTER_LIST_MIN_FREE, LINE_MIN_FREE, LINE_MIN_FREE);
    check_records();
    check_counters();
  endtask

  // A bar across row 0 with a leg of one pixel under each end, cut two
  // rows after the legs end. The second leg keeps the first leg's label.
  task automatic legs_case();
    longint charge;
    int     sample;
    int     legs [2];

    begin_case("cap two legs", 12'd0);
    legs = '{BAR_FIRST, BAR_LAST};
    charge = 0;
    for (int column = BAR_FIRST; column <= BAR_LAST; column++) begin
      sample = 1 + (11 * column) % 1200;
      pattern[pattern_key(0, 0, column)] = 12'(sample);
      charge += sample;
    end
    for (int row = 1; row <= LEG_ROWS; row++) begin
      foreach (legs[i]) begin
        sample = 1 + (37 * row + 11 * legs[i]) % 1200;
        pattern[pattern_key(0, row, legs[i])] = 12'(sample);
        charge += sample;
      end
    end
    expect_oversize(0, 1'b0, 1'b0, BAR_FIRST, BAR_LAST, 0, LEG_ROWS, BAR_LAST - BAR_FIRST + 1 + 2 * LEG_ROWS,
                    charge);

    send_samples(0, 0, LEGS_SENT * LANE_COLUMNS - 1);
    send_samples(1, 0, 0);
    drain();

    expect_counter(COUNTER_FRAMES, 1, 1);
    expect_counter(COUNTER_FRAME_ERRORS, 1, 1);
    expect_counter(COUNTER_RECORDS, 1, 1);
    expect_counter(COUNTER_CLUSTERS, 1, 1);
    expect_counter(COUNTER_LIST_MIN_FREE, LEGS_MIN_FREE, LEGS_MIN_FREE);
    check_records();
    check_counters();
  endtask

  // Every lane column of 20 rows, cut two rows after its end
  task automatic block_case();
    longint charge;
    int     sample;

    begin_case("cap block", 12'd0);
    charge = 0;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      for (int column = 0; column < LANE_COLUMNS; column++) begin
        sample = 1 + (29 * (row * LANE_COLUMNS + column)) % 4095;
        pattern[pattern_key(0, row, column)] = 12'(sample);
        charge += sample;
      end
    end
    expect_oversize(0, 1'b0, 1'b1, 0, LANE_COLUMNS - 1, 0, BLOCK_ROWS - 1, BLOCK_ROWS * LANE_COLUMNS, charge);

    send_samples(0, 0, BLOCK_SENT * LANE_COLUMNS - 1);
    send_samples(1, 0, 0);
    drain();

    expect_counter(COUNTER_FRAMES, 1, 1);
    expect_counter(COUNTER_FRAME_ERRORS, 1, 1);
    expect_counter(COUNTER_RECORDS, 1, 1);
    expect_counter(COUNTER_CLUSTERS, 1, 1);
    expect_counter(COUNTER_LIST_MIN_FREE, BLOCK_MIN_FREE, BLOCK_MIN_FREE);
    check_records();
    check_counters();
  endtask

  // A column above threshold in every row of a full frame, and five
  // small clusters late in the frame
  task automatic hot_column_case();
    longint charge;
    int     sample;

    begin_case("cap hot column", 12'd0);
    charge = 0;
    for (int row = 0; row < FRAME_ROWS; row++) begin
      sample = 1 + (53 * row) % 4095;
      pattern[pattern_key(0, row, HOT_COLUMN)] = 12'(sample);
      charge += sample;
    end
    expect_oversize(0, 1'b0, 1'b0, HOT_COLUMN, HOT_COLUMN, 0, FRAME_ROWS - 1, FRAME_ROWS, charge);

    cluster.delete();
    add_pixel(520, 20, 900);
    add_pixel(520, 21, 400);
    add_pixel(521, 21, 300);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    cluster.delete();
    add_pixel(560, 30, 500);
    add_pixel(560, 31, 1200);
    add_pixel(561, 30, 700);
    add_pixel(561, 31, 600);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    cluster.delete();
    add_pixel(600, 40, 300);
    add_pixel(601, 39, 350);
    add_pixel(601, 40, 2000);
    add_pixel(601, 41, 450);
    add_pixel(602, 40, 250);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    cluster.delete();
    add_pixel(650, 50, 1500);
    add_pixel(650, 51, 200);
    add_pixel(650, 52, 1300);
    add_pixel(651, 51, 100);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    cluster.delete();
    add_pixel(690, 10, 700);
    add_pixel(691, 11, 650);
    add_pixel(691, 12, 660);
    place_cluster(0);
    expect_split(0, 1'b0, 1'b0);

    send_samples(0, 0, FRAME_SAMPLES - 1);
    drain();

    expect_counter(COUNTER_FRAMES, 1, 1);
    expect_counter(COUNTER_RECORDS, expected_out, expected_out);
    expect_counter(COUNTER_CLUSTERS, 6, 6);
    expect_counter(COUNTER_LIST_MIN_FREE, LINE_MIN_FREE - HOT_LARGEST, LIST_ENTRIES - CAP_PIXELS - HOT_LARGEST);
    check_records();
    check_counters();
  endtask

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin
    fork
      begin
        #(2.0 * clk_half_ns * WATCHDOG_CYCLES);
        report_error($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    #0.1;
    restart_case();
    window_case(REFUSED_FIRST, 1'b0);
    window_case(REFUSED_LAST, 1'b0);
    window_case(ACCEPTED_NEXT, 1'b1);
    deferred_case("deferred", DEFERRED_LAST_REFUSED - 1, DEFERRED_LATE);
    deferred_case("deferred edge", DEFERRED_LAST_REFUSED, DEFERRED_LAST_REFUSED + 1);
    line_case();
    legs_case();
    block_case();
    hot_column_case();

    test_name = "end";
    $display("BENCH errors %0d", error_count);
    finish_run();
  end

endmodule
