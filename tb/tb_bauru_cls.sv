// ====================================================================
// tb_bauru_cls.sv
// Self-checking top-level testbench of bauru_cls
// ====================================================================

module tb_bauru_cls;

  timeunit 1ns;
  timeprecision 1ps;

  // ==================================================================
  // Sizes, register map and limits
  // ==================================================================

  localparam int MAX_STRIPS    = 6;
  localparam int SCAN_CHAINS   = 32;
  localparam int LANE_COLUMNS  = 134;
  localparam int FRAME_ROWS    = 768;
  localparam int FRAME_SAMPLES = LANE_COLUMNS * FRAME_ROWS;
  localparam int OWN_PIXELS    = 128 * FRAME_ROWS;
  localparam int COUNTERS      = 11;
  localparam int CASE_WORDS    = 1 << 21;
  localparam int MAX_FRAMES    = 64;

  localparam real APB_HALF_NS  = 12.5;
  localparam real APB_PHASE_NS = 3.7;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_STRIPS      = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD   = 12'h040;
  localparam logic [11:0] REG_COUNTER     = 12'h100;
  localparam logic [11:0] REG_RECORDS_OUT = 12'h300;

  localparam logic [23:0] ID_BLOCK        = 24'h434C_53;
  localparam logic [7:0]  REVISION        = 8'h01;
  localparam logic [31:0] CTRL_COMMIT     = 32'h1;
  localparam logic [31:0] CTRL_SNAPSHOT   = 32'h2;

  localparam int STATUS_CONFIG_BUSY    = 0;
  localparam int STATUS_CONFIG_SENT    = 1;
  localparam int STATUS_SNAPSHOT_BUSY  = 2;
  localparam int STATUS_SNAPSHOT_VALID = 3;
  localparam int STATUS_CORE_RESET     = 4;

  localparam int COUNTER_RECORDS     = 6;
  localparam int COUNTER_CLUSTERS    = 8;
  localparam int COUNTER_LIST_FREE   = 9;
  localparam int COUNTER_LIST_MIN    = 10;

  localparam int FLAG_LOSSY          = 0;
  localparam int FLAG_READY_LOW      = 1;
  localparam int FLAG_READY_RANDOM   = 2;
  localparam int FLAG_CORE_RESET     = 3;
  localparam int FLAG_APB_RESET      = 4;
  localparam int FLAG_LANE_IDLES     = 5;
  localparam int FLAG_THRESHOLDS     = 6;
  localparam int FLAG_DENSE_IDLES    = 8;
  localparam int FLAG_CHECKPOINT     = 9;

  localparam int RESET_APB_CYCLES    = 8;
  localparam int START_RESET_CYCLES  = RESET_APB_CYCLES;
  localparam int APB_READY_LIMIT     = 64;
  localparam int POLL_LIMIT          = 400;
  localparam int CONFIG_GAP_CYCLES   = 400;
  localparam int CLOSING_CYCLES      = 140;
  localparam int DRAIN_CYCLES        = 2000;
  localparam int DRAIN_LIMIT         = 200000;
  localparam int QUIET_CYCLES        = 1000;
  localparam int PROBE_SAMPLES       = 2 * LANE_COLUMNS;
  localparam int PROBE_COLUMN        = 10;
  localparam int BURST_SAMPLES       = 20;
  localparam int SWEEP_OFFSETS       = 13;
  localparam int SWEEP_CLK_OFFSETS   = 52;
  localparam int ERROR_PRINT_LIMIT   = 30;

  // First edge of a release whose inputs are taken, counting from the
  // first rising edge at which the reset input is high
  localparam int CORE_FIRST_EDGE     = 4;
  localparam int APB_FIRST_EDGE      = 3;

  // ==================================================================
  // Design under test
  // ==================================================================

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic [MAX_STRIPS-1:0]       pix_valid = '0;
  logic [MAX_STRIPS-1:0]       pix_sof = '0;
  logic [12*MAX_STRIPS-1:0]    pix_data = '0;
  logic                    rec_valid;
  logic [63:0]             rec_data;
  logic                    rec_ready = 1'b0;
  logic                    apb_clk = 1'b0;
  logic                    apb_rst_n = 1'b1;
  logic [11:0]             apb_addr = '0;
  logic                    apb_sel = 1'b0;
  logic                    apb_enable = 1'b0;
  logic                    apb_write = 1'b0;
  logic [31:0]             apb_wdata = '0;
  logic [31:0]             apb_rdata;
  logic                    apb_ready;
  logic                    apb_slverr;
  logic [SCAN_CHAINS-1:0]  scan_out;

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
  // Run state
  // ==================================================================

  string       case_name = "";
  int          strips = MAX_STRIPS;
  int unsigned cycle = 0;
  bit          armed = 1'b0;
  bit          drained = 1'b0;
  bit          frames_finished = 1'b0;
  int          error_count = 0;
  int unsigned random_state = 32'h1234_5678;
  logic [31:0] id_value = {ID_BLOCK, REVISION};

  // Case file
  logic [31:0] case_words [CASE_WORDS];
  int          case_flags = 0;
  int          case_strips = 0;
  int          frame_count = 0;
  logic [11:0] case_threshold [MAX_STRIPS];
  logic [11:0] active_threshold [MAX_STRIPS];

  // Frames
  int          frame_flags [MAX_FRAMES];
  int          frame_idle [MAX_FRAMES];
  logic [11:0] frame_threshold [MAX_FRAMES][MAX_STRIPS];
  int          frame_reset_point [MAX_FRAMES];
  int          frame_reset_length [MAX_FRAMES];
  int          frame_pixel_base [MAX_FRAMES];
  int          frame_pixel_count [MAX_FRAMES];
  int          frame_cut [MAX_FRAMES][MAX_STRIPS];
  bit          frame_no_sof [MAX_FRAMES][MAX_STRIPS];
  int unsigned frame_first_edge [MAX_FRAMES];

  // Expected records and counters
  int unsigned expected_frame [];
  int unsigned expected_last [];
  logic [63:0] expected_value [];
  bit          expected_required [];
  bit          expected_drop_allowed [];

  // Keep MAX_FRAMES a power of two: Verilator 5.046 mixes up the
  // entries of an array of queues of any other size.
  int unsigned record_slots [MAX_FRAMES][longint][$];
  int          outstanding [MAX_FRAMES][MAX_STRIPS];
  bit          parity_known [MAX_FRAMES][MAX_STRIPS];
  bit          parity_value [MAX_FRAMES][MAX_STRIPS];
  logic [31:0] expected_counter [MAX_STRIPS][COUNTERS];
  logic [31:0] expected_records_out;
  logic [31:0] checkpoint_counter [MAX_FRAMES][MAX_STRIPS][COUNTERS];
  logic [31:0] checkpoint_records_out [MAX_FRAMES];

  // Lanes
  logic [11:0] lane_buffer [2][MAX_STRIPS][FRAME_SAMPLES];
  int unsigned sample_edge [2][MAX_STRIPS][FRAME_SAMPLES];
  int          frames_ready = 0;
  int          lane_frame [MAX_STRIPS];
  int          lane_started [MAX_STRIPS];
  int          lane_done [MAX_STRIPS];
  int          lane_position [MAX_STRIPS];
  int          lane_limit [MAX_STRIPS];
  int          lane_gap [MAX_STRIPS];
  bit          lane_sending [MAX_STRIPS];
  int          lane_complete_frames [MAX_STRIPS];
  int unsigned lanes_done_edge = 0;
  bit          probe_request = 1'b0;
  bit          probe_release = 1'b0;
  int          probe_length = 0;
  int          probe_sof_edge = 0;
  bit          probe_active = 1'b0;
  int          probe_edge = 0;

  // Record bus
  int          ready_hold_frame = -1;
  int          ready_last_hold = -1;
  bit          ready_closing = 1'b0;
  int unsigned ready_low_until = 0;
  int unsigned records_received = 0;
  int unsigned records_since_reset = 0;
  int unsigned records_matched = 0;
  int unsigned records_unlisted = 0;
  int unsigned last_record_edge = 0;
  int unsigned worst_latency = 0;
  bit          latency_seen = 1'b0;
  bit          records_forbidden = 1'b0;

  // Resets in mid-traffic
  bit          reset_active = 1'b0;

  // ==================================================================
  // Reporting
  // ==================================================================

  // Errors of the closing checks are always printed
  function automatic void report_error(string text, bit always_show = 1'b0);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT || always_show) begin
      $display("BENCH ERROR at %0t ns: %s", $realtime, text);
    end
  endfunction

  function automatic string record_text(logic [63:0] value);
    return $sformatf("%016h (flags %b%b%b parity %0d strip %0d y %0d x %0d charge %0d pixels %0d peaks %0d)",
                     value, value[63], value[62], value[61], value[60], value[59:57],
                     value[56:44], value[43:31], value[30:12], value[11:6], value[5:0]);
  endfunction

  task automatic finish_run();
    if (error_count > ERROR_PRINT_LIMIT) begin
      $display("BENCH %0d further errors not printed", error_count - ERROR_PRINT_LIMIT);
    end
    $display("BENCH records received %0d, matched %0d, unlisted in lossy frames %0d, errors %0d",
             records_received, records_matched, records_unlisted, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end

    // Some simulators run the caller on until it waits, so wait here
    $finish;
    #1;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==================================================================
  // Case file
  // ==================================================================

  task automatic load_case();
    string path;
    int    word;
    int    total;
    int    errors;
    int    records;

    if (!$value$plusargs("case=%s", case_name)) begin
      report_error("no +case=NAME given");
      finish_run();
    end
    path = {"tests/cases/", case_name, ".hex"};
    case_words[0] = '0;
    case_words[1] = '0;
    $readmemh(path, case_words);
    if (case_words[0] !== 32'hCA5E_0002) begin
      report_error($sformatf("%s missing or without the case magic word", path));
      finish_run();
    end
    total = int'(case_words[1]);
    if (total < 12 || total > CASE_WORDS || case_words[total-1] !== 32'hE0F0_0000) begin
      report_error($sformatf("%s: word count %0d does not end on the end marker", path, total));
      finish_run();
    end

    // Header
    frame_count = int'(case_words[2]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      report_error($sformatf("%s: %0d frames, at most %0d supported", path, frame_count, MAX_FRAMES));
      finish_run();
    end
    for (int k = 0; k < MAX_STRIPS; k++) begin
      case_threshold[k] = case_words[3+k][11:0];
    end
    case_flags = int'(case_words[9]);
    case_strips = int'(case_words[10]);
    word = 11;

    // Frame blocks
    for (int f = 0; f < frame_count; f++) begin
      if (case_words[word][31:16] !== 16'hF000) begin
        report_error($sformatf("%s: frame %0d header word %0d is %08h", path, f, word, case_words[word]));
        finish_run();
      end
      frame_flags[f] = int'(case_words[word][15:0]);
      frame_idle[f] = int'(case_words[word+1]);
      word += 2;
      for (int k = 0; k < MAX_STRIPS; k++) begin
        frame_threshold[f][k] = frame_flags[f][FLAG_THRESHOLDS] ? case_words[word+k][11:0] : 12'h0;
      end
      if (frame_flags[f][FLAG_THRESHOLDS]) begin
        word += MAX_STRIPS;
      end
      frame_reset_point[f] = int'(case_words[word]);
      frame_reset_length[f] = int'(case_words[word+1]);
      errors = int'(case_words[word+2]);
      word += 3;
      if ((frame_flags[f][FLAG_CORE_RESET] || frame_flags[f][FLAG_APB_RESET])
          && frame_reset_length[f] < RESET_APB_CYCLES) begin
        report_error($sformatf("%s: frame %0d reset of %0d cycles is below the minimum", path, f, frame_reset_length[f]));
      end
      for (int k = 0; k < MAX_STRIPS; k++) begin
        frame_cut[f][k] = 0;
        frame_no_sof[f][k] = 1'b0;
      end
      for (int e = 0; e < errors; e++) begin
        int strip;
        int kind;
        strip = int'(case_words[word+e][31:29]);
        kind = int'(case_words[word+e][28:27]);
        if (strip >= MAX_STRIPS || (kind != 1 && kind != 2)) begin
          report_error($sformatf("%s: frame %0d lane error word %08h", path, f, case_words[word+e]));
          finish_run();
        end
        frame_cut[f][strip] = int'(case_words[word+e][19:0]);
        frame_no_sof[f][strip] = (kind == 2);
      end
      word += errors;
      frame_pixel_count[f] = int'(case_words[word]);
      frame_pixel_base[f] = word + 1;
      word += 1 + frame_pixel_count[f];
      if (word >= total) begin
        report_error($sformatf("%s: frame %0d runs past the end of the file", path, f));
        finish_run();
      end
    end

    // Expected records
    if (case_words[word] !== 32'hEEEE_0000) begin
      report_error($sformatf("%s: word %0d is %08h, not the record marker", path, word, case_words[word]));
      finish_run();
    end
    records = int'(case_words[word+1]);
    word += 2;
    expected_frame = new[records];
    expected_last = new[records];
    expected_value = new[records];
    expected_required = new[records];
    expected_drop_allowed = new[records];
    for (int f = 0; f < MAX_FRAMES; f++) begin
      for (int k = 0; k < MAX_STRIPS; k++) begin
        outstanding[f][k] = 0;
        parity_known[f][k] = 1'b0;
        parity_value[f][k] = 1'b0;
      end
    end
    for (int r = 0; r < records; r++) begin
      int          f;
      int          strip;
      logic [63:0] value;
      f = int'(case_words[word][15:0]);
      value = {case_words[word+2], case_words[word+3]};
      strip = int'(value[59:57]);
      if (f >= frame_count || strip >= MAX_STRIPS || word + 4 >= total) begin
        report_error($sformatf("%s: expected record %0d of frame %0d is malformed", path, r, f));
        finish_run();
      end
      expected_frame[r] = f;
      expected_last[r] = case_words[word+1];
      expected_value[r] = value;
      expected_required[r] = !case_words[word][31];
      expected_drop_allowed[r] = case_words[word][30];
      if (case_words[word][29:16] != 0 || ((case_words[word][31] || case_words[word][30])
          && !frame_flags[f][FLAG_LOSSY])) begin
        report_error($sformatf("%s: expected record %0d has marks %04h", path, r, case_words[word][31:16]));
        finish_run();
      end
      record_slots[f][value].push_back(r);
      outstanding[f][strip]++;
      if (parity_known[f][strip] && parity_value[f][strip] != value[60]) begin
        report_error($sformatf("%s: frame %0d strip %0d lists both parities", path, f, strip));
      end
      parity_known[f][strip] = 1'b1;
      parity_value[f][strip] = value[60];
      word += 4;
    end

    // Expected counters
    if (case_words[word] !== 32'hC0C0_0000 || word + 2 + MAX_STRIPS * COUNTERS >= total) begin
      report_error($sformatf("%s: word %0d is %08h, not the counter marker", path, word, case_words[word]));
      finish_run();
    end
    word++;
    for (int k = 0; k < MAX_STRIPS; k++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        expected_counter[k][i] = case_words[word];
        word++;
      end
    end
    expected_records_out = case_words[word];
    word++;

    // Counters before checkpoint frames
    for (int f = 0; f < frame_count; f++) begin
      if (frame_flags[f][FLAG_CHECKPOINT]) begin
        if (f == 0 || case_words[word] !== (32'hC0C1_0000 | f) || word + 2 + MAX_STRIPS * COUNTERS >= total) begin
          report_error($sformatf("%s: word %0d is %08h, not the checkpoint of frame %0d", path, word, case_words[word], f));
          finish_run();
        end
        word++;
        for (int k = 0; k < MAX_STRIPS; k++) begin
          for (int i = 0; i < COUNTERS; i++) begin
            checkpoint_counter[f][k][i] = case_words[word];
            word++;
          end
        end
        checkpoint_records_out[f] = case_words[word];
        word++;
      end
    end
    if (word != total - 1) begin
      report_error($sformatf("%s: %0d words counted, the header says %0d", path, word + 1, total));
      finish_run();
    end
    $display("BENCH case %s: %0d frames, %0d expected records, flags %0h", case_name, frame_count, records, case_flags);
  endtask

  // A case made for another strip count has other halo pixels at the
  // east edge of the tile, so it cannot pass.
  task automatic check_case_fits();
    int beyond;
    if (case_strips != strips) begin
      report_error($sformatf("the case is made for %0d strips, and the design has %0d", case_strips, strips), 1'b1);
      finish_run();
    end
    beyond = 0;
    for (int r = 0; r < expected_value.size(); r++) begin
      if (int'(expected_value[r][59:57]) >= strips) begin
        beyond++;
      end
    end
    if (beyond > 0) begin
      report_error($sformatf("the design has %0d strips, and the case expects %0d records of further strips",
                             strips, beyond), 1'b1);
    end
    $display("BENCH design with %0d strips", strips);
  endtask

  // ==================================================================
  // Lane drivers
  // ==================================================================

  // Frame f plays from buffer f % 2, so the next frame is loaded while
  // the lanes still send the current one.
  task automatic load_frame(int f);
    if (f >= 2) begin
      for (int p = 0; p < frame_pixel_count[f-2]; p++) begin
        place_pixel(f, case_words[frame_pixel_base[f-2] + p], 1'b1);
      end
    end
    for (int p = 0; p < frame_pixel_count[f]; p++) begin
      place_pixel(f, case_words[frame_pixel_base[f] + p], 1'b0);
    end
  endtask

  function automatic void place_pixel(int f, logic [31:0] pixel, bit clear);
    int row;
    int column;
    row = int'(pixel[31:22]);
    column = int'(pixel[21:12]);
    if (row >= FRAME_ROWS || column > 128 * strips + 5) begin
      report_error($sformatf("frame %0d pixel word %08h is out of the tile", f, pixel));
      return;
    end
    for (int k = 0; k < strips; k++) begin
      int j;
      j = column - 128 * k;
      if (j >= 0 && j < LANE_COLUMNS) begin
        lane_buffer[f % 2][k][row * LANE_COLUMNS + j] = clear ? 12'h0 : pixel[11:0];
      end
    end
  endfunction

  function automatic bit lane_idle_draw(int f);
    if (!frame_flags[f][FLAG_LANE_IDLES]) begin
      return 1'b0;
    end
    return next_random() % (frame_flags[f][FLAG_DENSE_IDLES] ? 2 : 8) == 0;
  endfunction

  always @(posedge clk) begin
    // A probe that releases rst_n does so just after this rising edge,
    // so the next edge is edge 1 of the release and takes the first
    // sample.
    if (probe_request) begin
      probe_request = 1'b0;
      probe_active = 1'b1;
      probe_edge = 1;
      if (probe_release) begin
        rst_n <= 1'b1;
      end
    end

    for (int k = 0; k < MAX_STRIPS; k++) begin
      logic        valid;
      logic        sof;
      logic [11:0] data;
      int          f;
      valid = 1'b0;
      sof = 1'b0;
      data = 12'h0;

      // Next frame
      if (k < strips && !lane_sending[k] && !probe_active && lane_frame[k] + 1 < frames_ready) begin
        f = lane_frame[k] + 1;
        lane_frame[k] = f;
        lane_position[k] = 0;
        lane_limit[k] = (frame_cut[f][k] > 0 && frame_cut[f][k] < FRAME_SAMPLES) ? frame_cut[f][k] : FRAME_SAMPLES;
        lane_gap[k] = frame_idle[f];
        lane_sending[k] = 1'b1;
      end

      // Sample or idle
      f = lane_frame[k];
      if (lane_sending[k]) begin
        if (lane_gap[k] > 0) begin
          lane_gap[k]--;
        end else if (!lane_idle_draw(f)) begin
          valid = 1'b1;
          sof = (lane_position[k] == 0) && !frame_no_sof[f][k];
          data = lane_buffer[f % 2][k][lane_position[k]];
          sample_edge[f % 2][k][lane_position[k]] = cycle + 2;
          if (lane_position[k] == 0) begin
            lane_started[k] = f;
            if (k == 0) begin
              frame_first_edge[f] = cycle + 2;
            end
          end
          lane_position[k]++;
          if (lane_position[k] == lane_limit[k]) begin
            lane_sending[k] = 1'b0;
            lane_done[k] = f;
            if (lane_limit[k] == FRAME_SAMPLES && !frame_no_sof[f][k]) begin
              lane_complete_frames[k]++;
            end
          end
        end
      end

      // Probe samples, numbered by the rising edge that takes them
      if (probe_active && k < strips) begin
        valid = 1'b1;
        sof = (probe_edge == probe_sof_edge);
        data = (probe_sof_edge > 0 && probe_edge == probe_sof_edge + PROBE_COLUMN) ? 12'hFA0 : 12'h0;
      end

      pix_valid[k] <= valid;
      pix_sof[k] <= sof;
      pix_data[12*k +: 12] <= data;
    end

    // Probe sequencing
    if (probe_active) begin
      if (probe_edge == probe_length) begin
        probe_active = 1'b0;
      end
      probe_edge++;
    end
  end

  function automatic int lanes_min_done();
    int least;
    least = lane_done[0];
    for (int k = 1; k < strips; k++) begin
      if (lane_done[k] < least) begin
        least = lane_done[k];
      end
    end
    return least;
  endfunction

  // ==================================================================
  // Record bus
  // ==================================================================

  // rec_ready stays low through a held frame and its closing pass
  function automatic bit ready_draw();
    int newest;
    newest = -1;
    for (int k = 0; k < strips; k++) begin
      if (lane_started[k] > newest) begin
        newest = lane_started[k];
      end
    end
    if (newest > ready_last_hold && frame_flags[newest][FLAG_READY_LOW]) begin
      ready_last_hold = newest;
      ready_hold_frame = newest;
      ready_closing = 1'b0;
    end
    if (ready_hold_frame >= 0) begin
      if (lanes_min_done() < ready_hold_frame) begin
        return 1'b0;
      end
      if (!ready_closing) begin
        ready_closing = 1'b1;
        ready_low_until = cycle + CLOSING_CYCLES;
      end
      if (cycle < ready_low_until) begin
        return 1'b0;
      end
      ready_hold_frame = -1;
    end
    if (!frames_finished && newest >= 0 && frame_flags[newest][FLAG_READY_RANDOM]) begin
      return next_random() % 2 == 0;
    end
    return 1'b1;
  endfunction

  function automatic bit record_well_formed(logic [63:0] value);
    int strip;
    int x;
    int low;
    strip = int'(value[59:57]);
    x = int'(value[43:31]);
    low = 8 * (128 * strip - 3);
    if (low < 0) begin
      low = 0;
    end
    if (!value[63] && !value[62] && !value[61]) begin
      return 1'b0;
    end
    if (x < low || x > 8 * (128 * strip + 131) || int'(value[56:44]) > 8 * FRAME_ROWS) begin
      return 1'b0;
    end
    if (value[63] || value[61]) begin
      return value[5:0] == 0;
    end
    return value[5:0] != 0 && value[11:6] != 0 && value[11:6] <= 32;
  endfunction

  function automatic void take_record(logic [63:0] value, int unsigned edge_index);
    int          strip;
    int          found;
    logic [63:0] key;
    strip = int'(value[59:57]);
    records_received++;
    records_since_reset++;
    last_record_edge = edge_index;
    if (records_forbidden || drained) begin
      report_error($sformatf("record %s arrived while none may (%s)", record_text(value),
                             drained ? "after the drain" : "reset checks without traffic"));
      return;
    end
    if (strip >= strips) begin
      report_error($sformatf("record %s has no such strip", record_text(value)));
      return;
    end

    // Listed record, frames without loss first
    found = -1;
    key = value;
    for (int pass = 0; pass < 2 && found < 0; pass++) begin
      for (int f = 0; f <= lane_started[strip] && f < frame_count && found < 0; f++) begin
        if (frame_flags[f][FLAG_LOSSY] == (pass == 1) && record_slots[f].exists(value)) begin
          if (record_slots[f][value].size() > 0) begin
            found = f;
          end
        end
      end
    end

    // Listed record with the dropped flag added, where the case allows it
    if (found < 0 && value[61]) begin
      key = value & ~(64'h1 << 61);
      for (int f = 0; f <= lane_started[strip] && f < frame_count && found < 0; f++) begin
        if (frame_flags[f][FLAG_LOSSY] && record_slots[f].exists(key)) begin
          if (record_slots[f][key].size() > 0 && expected_drop_allowed[record_slots[f][key][0]]) begin
            found = f;
          end
        end
      end
    end
    if (found >= 0) begin
      int unsigned index;
      int          position;
      index = record_slots[found][key].pop_front();
      outstanding[found][strip]--;
      records_matched++;
      for (int f = 0; f < found; f++) begin
        if (!frame_flags[f][FLAG_LOSSY] && parity_known[f][strip] && parity_value[f][strip] == value[60]
            && outstanding[f][strip] > 0) begin
          report_error($sformatf("record of frame %0d strip %0d arrived while frame %0d of the same parity still lacks %0d",
                                 found, strip, f, outstanding[f][strip]));
        end
      end
      position = int'(expected_last[index][17:8]) * LANE_COLUMNS + int'(expected_last[index][7:0]);
      if (lane_started[strip] < found + 2 && position < FRAME_SAMPLES) begin
        int unsigned latency;
        latency = edge_index - sample_edge[found % 2][strip][position];
        if (!latency_seen || latency > worst_latency) begin
          worst_latency = latency;
        end
        latency_seen = 1'b1;
      end
      return;
    end

    // Unlisted record, allowed only in a lossy frame that is open
    for (int f = lane_started[strip] - 1; f <= lane_started[strip]; f++) begin
      if (f >= 0 && f < frame_count && frame_flags[f][FLAG_LOSSY]
          && (!parity_known[f][strip] || parity_value[f][strip] == value[60])) begin
        found = f;
      end
    end
    if (found < 0) begin
      report_error($sformatf("unexpected record %s (lane %0d in frame %0d)", record_text(value), strip, lane_started[strip]));
      return;
    end
    if (!record_well_formed(value)) begin
      report_error($sformatf("record %s in lossy frame %0d is not listed and not a well-formed flagged record",
                             record_text(value), found));
      return;
    end
    records_unlisted++;
  endfunction

  always @(posedge clk) begin
    bit ready;
    if (armed && rst_n === 1'b1 && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      take_record(rec_data, cycle + 1);
    end
    if (rst_n === 1'b0) begin
      records_since_reset = 0;
    end
    ready = ready_draw();
    rec_ready <= ready;
  end

  function automatic int required_missing(int f, int k);
    int     count;
    longint key;
    count = 0;
    if (record_slots[f].first(key)) begin
      do begin
        for (int i = 0; i < record_slots[f][key].size(); i++) begin
          if (int'(key[59:57]) == k && expected_required[record_slots[f][key][i]]) begin
            count++;
          end
        end
      end while (record_slots[f].next(key));
    end
    return count;
  endfunction

  // ==================================================================
  // Protocol assertions
  // ==================================================================

  a_rec_valid_known: assert property (@(posedge clk) disable iff (!armed)
    !$isunknown(rec_valid))
    else $error("rec_valid is unknown");

  a_rec_data_known: assert property (@(posedge clk) disable iff (!armed)
    rec_valid |-> !$isunknown(rec_data))
    else $error("rec_data is unknown while rec_valid is high");

  a_rec_hold: assert property (@(posedge clk) disable iff (!armed || !rst_n)
    rec_valid && !rec_ready |=> rec_valid && $stable(rec_data))
    else $error("rec_valid fell or rec_data changed before the record was accepted");

  a_rec_reset: assert property (@(posedge clk) disable iff (!armed)
    !rst_n |-> !rec_valid)
    else $error("rec_valid is high while rst_n is asserted");

  a_apb_known: assert property (@(posedge apb_clk) disable iff (!armed)
    !$isunknown({apb_ready, apb_slverr}))
    else $error("apb_ready or apb_slverr is unknown");

  a_apb_rdata_known: assert property (@(posedge apb_clk) disable iff (!armed)
    apb_ready |-> !$isunknown(apb_rdata))
    else $error("apb_rdata is unknown at a completed transfer");

  a_apb_reset: assert property (@(posedge apb_clk) disable iff (!armed)
    !apb_rst_n |-> !apb_ready)
    else $error("apb_ready is high while apb_rst_n is asserted");

  // Rising edges since each reset input rose, as sampled at the edge: 0
  // at edge 1 of the release
  int core_release_edges = 0;
  int apb_release_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_release_edges <= 0;
    end else if (core_release_edges < CORE_FIRST_EDGE) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_release_edges <= 0;
    end else if (apb_release_edges < APB_FIRST_EDGE) begin
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  a_rec_release: assert property (@(posedge clk) disable iff (!armed)
    rst_n && core_release_edges < CORE_FIRST_EDGE |-> !rec_valid)
    else $error("rec_valid is high at edge %0d of the core reset's release", core_release_edges + 1);

  a_apb_release: assert property (@(posedge apb_clk) disable iff (!armed)
    apb_rst_n && apb_release_edges < APB_FIRST_EDGE |-> !apb_ready)
    else $error("apb_ready is high at edge %0d of the APB reset's release", apb_release_edges + 1);

  // ==================================================================
  // APB3 requester
  // ==================================================================

  // Every transfer is driven and sampled at falling edges of apb_clk,
  // because the simulator runs nonblocking drives from initial
  // processes as blocking ones and would race the design.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(negedge apb_clk);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    if (apb_ready === 1'b1 && apb_rst_n === 1'b1) begin
      report_error($sformatf("APB %s of %03h completes without a wait state", write ? "write" : "read", address));
    end
    waited = 0;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_READY_LIMIT);
    read_data = apb_rdata;
    error = apb_slverr;
    if (apb_ready !== 1'b1) begin
      report_error($sformatf("APB %s of %03h not completed in %0d cycles", write ? "write" : "read", address, APB_READY_LIMIT));
      error = 1'bx;
    end
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_check(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, bit at_once = 1'b0);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error, at_once);
    if (error !== expect_error) begin
      report_error($sformatf("APB write of %08h to %03h gives apb_slverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read_check(logic [11:0] address, output logic [31:0] read_data, input bit expect_error = 1'b0,
                                input bit at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error, at_once);
    if (error !== expect_error) begin
      report_error($sformatf("APB read of %03h gives apb_slverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic read_status(output logic [31:0] status, input bit at_once = 1'b0);
    apb_read_check(REG_STATUS, status, 1'b0, at_once);
  endtask

  // Poll STATUS until the masked bits read the given value
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status & mask) !== value && polls < POLL_LIMIT);
    if ((status & mask) !== value) begin
      report_error($sformatf("STATUS %08h after %0d reads while waiting for %s", status, polls, what));
    end
  endtask

  task automatic write_thresholds(bit at_once = 1'b0);
    for (int k = 0; k < strips; k++) begin
      apb_write_check(REG_THRESHOLD + 12'(4 * k), {20'h0, active_threshold[k]}, 1'b0, at_once && k == 0);
    end
  endtask

  task automatic check_thresholds(logic [11:0] expected [MAX_STRIPS]);
    logic [31:0] read_data;
    for (int k = 0; k < strips; k++) begin
      apb_read_check(REG_THRESHOLD + 12'(4 * k), read_data);
      if (read_data[11:0] !== expected[k]) begin
        report_error($sformatf("THRESHOLD[%0d] reads %03h, expected %03h", k, read_data[11:0], expected[k]));
      end
    end
  endtask

  task automatic commit_and_wait();
    apb_write_check(REG_CTRL, CTRL_COMMIT);
    poll_status(32'h1 << STATUS_CONFIG_BUSY, 32'h0, "the configuration transfer");
    poll_status(32'h1 << STATUS_CONFIG_SENT, 32'h1 << STATUS_CONFIG_SENT, "CONFIG_SENT");
  endtask

  task automatic configure();
    write_thresholds();
    commit_and_wait();
    check_thresholds(active_threshold);
  endtask

  // ==================================================================
  // Register map
  // ==================================================================

  task automatic check_register_map();
    logic [31:0] read_data;
    logic [11:0] zeros [MAX_STRIPS];
    apb_read_check(REG_STRIPS, read_data);
    if (read_data < 3 || read_data > MAX_STRIPS) begin
      report_error($sformatf("STRIPS reads %08h, outside 3 to 6", read_data));
    end else begin
      strips = int'(read_data);
    end
    apb_read_check(REG_CTRL, read_data);
    if (read_data !== 32'h0) begin
      report_error($sformatf("CTRL reads %08h", read_data));
    end
    for (int k = 0; k < MAX_STRIPS; k++) begin
      zeros[k] = 12'h0;
    end
    check_thresholds(zeros);

    // Errors for unmapped and read-only
    apb_read_check(12'h010, read_data, 1'b1);
    apb_read_check(12'h0FC, read_data, 1'b1);
    apb_read_check(12'h304, read_data, 1'b1);
    apb_read_check(12'hFFC, read_data, 1'b1);
    apb_write_check(12'h010, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(REG_ID, 32'h0, 1'b1);
    apb_write_check(REG_STRIPS, 32'h0, 1'b1);
    apb_write_check(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write_check(REG_RECORDS_OUT, 32'h0, 1'b1);
    apb_read_check(REG_ID, read_data);
    if (read_data !== id_value) begin
      report_error($sformatf("ID reads %08h after a write to it", read_data));
    end
    apb_read_check(REG_STRIPS, read_data);
    if (read_data !== strips) begin
      report_error($sformatf("STRIPS reads %08h after a write to it", read_data));
    end

    // Byte lanes of the address are ignored
    apb_read_check(REG_ID | 12'h3, read_data);
    if (read_data !== id_value) begin
      report_error($sformatf("ID at offset 003 reads %08h", read_data));
    end
  endtask

  // ==================================================================
  // Counters
  // ==================================================================

  function automatic string counter_name(int i);
    string names [COUNTERS] = '{"FRAMES", "FRAMES_DROPPED", "FRAME_ERRORS", "SAMPLES_DROPPED",
                                "PIXELS_DROPPED", "CLOSURES_DROPPED", "RECORDS", "RECORDS_DROPPED",
                                "CLUSTERS", "LIST_FREE", "LIST_MIN_FREE"};
    return names[i];
  endfunction

  // Counters after the drain of the last frame, or of the frames before
  // a checkpoint frame
  task automatic check_counters(int checkpoint = -1);
    logic [31:0] value [MAX_STRIPS][COUNTERS];
    logic [31:0] expected [MAX_STRIPS][COUNTERS];
    logic [31:0] expected_out;
    int          last;
    logic [31:0] records_out;
    logic [31:0] records_total;
    logic [31:0] status;
    logic [31:0] unmapped;

    if (checkpoint < 0) begin
      expected = expected_counter;
      expected_out = expected_records_out;
      last = frame_count - 1;
    end else begin
      expected = checkpoint_counter[checkpoint];
      expected_out = checkpoint_records_out[checkpoint];
      last = checkpoint - 1;
      $display("BENCH counters before frame %0d", checkpoint);
    end
    apb_write_check(REG_CTRL, CTRL_SNAPSHOT);
    poll_status(32'h1 << STATUS_SNAPSHOT_BUSY, 32'h0, "the counter snapshot");
    read_status(status);
    if (!status[STATUS_SNAPSHOT_VALID]) begin
      report_error($sformatf("STATUS %08h shows no valid snapshot", status));
    end
    records_total = '0;
    for (int k = 0; k < strips; k++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        apb_read_check(REG_COUNTER + 12'(64 * k + 4 * i), value[k][i]);
        if (expected[k][i] !== 32'hFFFF_FFFF && value[k][i] !== expected[k][i]) begin
          report_error($sformatf("strip %0d %s reads %0d, expected %0d", k, counter_name(i), value[k][i], expected[k][i]), 1'b1);
        end
      end
      records_total += value[k][COUNTER_RECORDS];
      if (value[k][COUNTER_LIST_MIN] > value[k][COUNTER_LIST_FREE] || value[k][COUNTER_LIST_FREE] > 256) begin
        report_error($sformatf("strip %0d LIST_FREE %0d, LIST_MIN_FREE %0d", k, value[k][COUNTER_LIST_FREE], value[k][COUNTER_LIST_MIN]));
      end
      if ((frame_cut[last][k] == 0 || frame_flags[last][FLAG_CORE_RESET])
          && value[k][COUNTER_LIST_FREE] !== 32'd256) begin
        report_error($sformatf("strip %0d LIST_FREE %0d after the drain, expected 256", k, value[k][COUNTER_LIST_FREE]), 1'b1);
      end

      // A closed cluster held at least one entry
      if (value[k][COUNTER_CLUSTERS] != 0 && value[k][COUNTER_LIST_MIN] >= 256) begin
        report_error($sformatf("strip %0d LIST_MIN_FREE %0d after %0d clusters", k, value[k][COUNTER_LIST_MIN],
                               value[k][COUNTER_CLUSTERS]), 1'b1);
      end

      // Counter slots past the last counter
      for (int i = COUNTERS; i < 16; i++) begin
        apb_read_check(REG_COUNTER + 12'(64 * k + 4 * i), unmapped, 1'b1);
      end
    end
    for (int k = strips; k < 8; k++) begin
      apb_read_check(REG_COUNTER + 12'(64 * k), unmapped, 1'b1);
    end
    apb_read_check(REG_RECORDS_OUT, records_out);
    if (expected_out !== 32'hFFFF_FFFF && records_out !== expected_out) begin
      report_error($sformatf("RECORDS_OUT reads %0d, expected %0d", records_out, expected_out), 1'b1);
    end
    if (records_out !== records_since_reset) begin
      report_error($sformatf("RECORDS_OUT reads %0d, the bus moved %0d records since the last core reset", records_out, records_since_reset), 1'b1);
    end
    if (records_total !== records_out) begin
      report_error($sformatf("RECORDS of all strips add up to %0d, RECORDS_OUT reads %0d", records_total, records_out), 1'b1);
    end
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  // Assert the chosen resets at a falling edge of apb_clk, hold them
  // for the given number of apb_clk cycles and release them.
  task automatic hold_resets(bit core, bit apb, int length, int probe_sof_at = 0);
    logic [31:0] status;
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      apb_rst_n = 1'b0;
    end
    repeat (length) @(negedge apb_clk);

    // First transfer in the first cycle after apb_rst_n rises
    if (apb) begin
      apb_rst_n = 1'b1;
      if (core) begin
        release_core(probe_sof_at);
      end
      read_status(status, 1'b1);
      if (status[STATUS_CONFIG_SENT] || status[STATUS_SNAPSHOT_VALID] || status[STATUS_CONFIG_BUSY]
          || status[STATUS_SNAPSHOT_BUSY]) begin
        report_error($sformatf("STATUS %08h right after an APB reset", status));
      end
    end else if (core) begin
      release_core(probe_sof_at);
    end
  endtask

  // With a probe, rst_n rises just after a rising edge of clk, and every
  // lane sends samples from edge 1 of the release with pix_sof at the
  // given edge.
  task automatic release_core(int probe_sof_at);
    if (probe_sof_at > 0) begin
      probe_release = 1'b1;
      probe_length = PROBE_SAMPLES;
      probe_sof_edge = probe_sof_at;
      probe_request = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // Valid samples without pix_sof on every lane, outside any frame
  task automatic send_burst();
    @(negedge clk);
    probe_release = 1'b0;
    probe_length = BURST_SAMPLES;
    probe_sof_edge = 0;
    probe_request = 1'b1;
    do begin
      @(negedge clk);
    end while (probe_request || probe_active);
  endtask

  // Counters 0 to 3 of every strip, from a new snapshot or the last one
  task automatic read_lane_counters(output logic [31:0] value [MAX_STRIPS][4], input bit new_snapshot);
    if (new_snapshot) begin
      apb_write_check(REG_CTRL, CTRL_SNAPSHOT);
      poll_status(32'h1 << STATUS_SNAPSHOT_BUSY, 32'h0, "the counter snapshot");
    end
    for (int k = 0; k < strips; k++) begin
      for (int i = 0; i < 4; i++) begin
        apb_read_check(REG_COUNTER + 12'(64 * k + 4 * i), value[k][i]);
      end
    end
  endtask

  function automatic void check_lane_counters(logic [31:0] value [MAX_STRIPS][4], logic [31:0] expected [4], string when);
    for (int k = 0; k < strips; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (value[k][i] !== expected[i]) begin
          report_error($sformatf("strip %0d %s reads %0d %s, expected %0d", k, counter_name(i), value[k][i], when, expected[i]));
        end
      end
    end
  endfunction

  // The probe's pix_sof starts a frame only from the first edge that
  // takes lane samples. That frame has no configuration and is dropped,
  // and every later sample of the probe is a dropped sample.
  task automatic check_probe_counters(int probe_sof_at);
    logic [31:0] value [MAX_STRIPS][4];
    logic [31:0] expected [4];
    bit          taken;
    taken = probe_sof_at >= CORE_FIRST_EDGE;
    expected[0] = 0;
    expected[1] = taken ? 1 : 0;
    expected[2] = 0;
    expected[3] = PROBE_SAMPLES - CORE_FIRST_EDGE + 1 - (taken ? 1 : 0);
    while (probe_active) begin
      @(negedge clk);
    end
    read_lane_counters(value, 1'b1);
    check_lane_counters(value, expected, $sformatf("after pix_sof at edge %0d of the release", probe_sof_at));
  endtask

  // Recover as software would: rewrite and commit after an APB reset,
  // and only wait for the configuration to return after a core reset.
  task automatic recover_after_reset(bit apb);
    if (apb) begin
      logic [11:0] zeros [MAX_STRIPS];
      for (int k = 0; k < MAX_STRIPS; k++) begin
        zeros[k] = 12'h0;
      end
      check_thresholds(zeros);
      write_thresholds();
      apb_write_check(REG_CTRL, CTRL_COMMIT);
    end
    poll_status(32'h1 << STATUS_CORE_RESET, 32'h0, "the end of the core reset");
    poll_status((32'h1 << STATUS_CONFIG_BUSY) | (32'h1 << STATUS_CONFIG_SENT), 32'h1 << STATUS_CONFIG_SENT,
                "the configuration after the reset");
    check_thresholds(active_threshold);
  endtask

  task automatic mid_traffic_reset(int f);
    bit core;
    bit apb;
    core = frame_flags[f][FLAG_CORE_RESET];
    apb = frame_flags[f][FLAG_APB_RESET];
    while (lane_started[0] < f) begin
      @(negedge clk);
    end
    while (cycle < frame_first_edge[f] + frame_reset_point[f]) begin
      @(negedge clk);
    end
    $display("BENCH frame %0d: %s%s%s reset at cycle %0d of lane 0 for %0d apb_clk cycles", f,
             core ? "core" : "", core && apb ? " and " : "", apb ? "APB" : "", frame_reset_point[f], frame_reset_length[f]);
    hold_resets(core, apb, frame_reset_length[f], 1'b0);
    recover_after_reset(apb);
    reset_active = 1'b0;
  endtask

  // A core reset of more than the minimum, to see what APB shows while
  // the core is held: counters and snapshots give errors, and a commit
  // stays busy until the core can answer it.
  task automatic held_core_reset_check();
    logic [31:0] status;
    logic [31:0] read_data;
    logic [11:0] staged [MAX_STRIPS];
    rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    read_status(status);
    if (!status[STATUS_CORE_RESET]) begin
      report_error($sformatf("STATUS %08h during a core reset lacks CORE_RESET", status));
    end
    apb_read_check(REG_COUNTER, read_data, 1'b1);
    if (read_data !== 32'h0) begin
      report_error($sformatf("counter read during a core reset gives %08h", read_data));
    end
    apb_write_check(REG_CTRL, CTRL_SNAPSHOT, 1'b1);
    read_status(status);
    if (status[STATUS_SNAPSHOT_BUSY]) begin
      report_error($sformatf("STATUS %08h: a snapshot started during a core reset", status));
    end
    apb_write_check(REG_CTRL, CTRL_COMMIT);
    read_status(status);
    if (!status[STATUS_CONFIG_BUSY]) begin
      report_error($sformatf("STATUS %08h: a commit during a core reset is not busy", status));
    end

    // Commit while busy is ignored, staging keeps the new value
    for (int k = 0; k < MAX_STRIPS; k++) begin
      staged[k] = active_threshold[k];
    end
    staged[0] = ~active_threshold[0];
    apb_write_check(REG_THRESHOLD, {20'h0, staged[0]});
    apb_write_check(REG_CTRL, CTRL_COMMIT);
    read_status(status);
    if (!status[STATUS_CONFIG_BUSY] || !status[STATUS_CORE_RESET]) begin
      report_error($sformatf("STATUS %08h while the core is still held in reset", status));
    end
    rst_n = 1'b1;
    poll_status((32'h1 << STATUS_CORE_RESET) | (32'h1 << STATUS_CONFIG_BUSY), 32'h0, "the commit made during the core reset");
    check_thresholds(staged);
    write_thresholds();
    commit_and_wait();
  endtask

  // Resets at every offset after a commit, at the minimum length
  task automatic reset_sweep();
    int trials;
    trials = 0;
    records_forbidden = 1'b1;
    for (int kind = 0; kind < 4; kind++) begin
      bit core;
      bit apb;
      bit by_clk;
      apb = (kind < 2);
      core = (kind != 0);
      by_clk = (kind == 3);
      if (kind == 2) begin
        held_core_reset_check();
      end
      for (int offset = 0; offset < (by_clk ? SWEEP_CLK_OFFSETS : SWEEP_OFFSETS); offset++) begin
        int probe_sof_at;
        probe_sof_at = 0;
        if (core && !by_clk) begin
          probe_sof_at = (offset % 2 == 0) ? CORE_FIRST_EDGE : CORE_FIRST_EDGE - 1;
        end
        apb_write_check(REG_CTRL, CTRL_COMMIT);
        if (by_clk) begin
          repeat (offset) @(negedge clk);
        end else begin
          repeat (offset) @(negedge apb_clk);
        end
        hold_resets(core, apb, RESET_APB_CYCLES, probe_sof_at);
        recover_after_reset(apb);
        if (probe_sof_at > 0) begin
          check_probe_counters(probe_sof_at);
        end
        trials++;
      end
    end
    records_forbidden = 1'b0;
    $display("BENCH reset sweep: %0d resets at offsets 0 to %0d apb_clk cycles or %0d clk cycles after a commit", trials,
             SWEEP_OFFSETS - 1, SWEEP_CLK_OFFSETS - 1);
  endtask

  // Resets at every offset after a snapshot request. A snapshot in
  // flight at a core reset lands after it, with the counts before or
  // since the reset, whichever it took. An APB reset cancels it.
  task automatic snapshot_sweep();
    logic [31:0] value [MAX_STRIPS][4];
    logic [31:0] expected [4];
    logic [31:0] status;
    int          trials;
    int unsigned counted;

    // The reset sweep ends with a core reset, so nothing is counted yet
    counted = 0;
    trials = 0;
    records_forbidden = 1'b1;
    expected[0] = 0;
    expected[1] = 0;
    expected[2] = 0;
    for (int kind = 0; kind < 4; kind++) begin
      bit core;
      bit apb;
      bit by_clk;
      apb = (kind < 2);
      core = (kind != 0);
      by_clk = (kind == 3);
      for (int offset = 0; offset < (by_clk ? SWEEP_CLK_OFFSETS : SWEEP_OFFSETS); offset++) begin
        send_burst();
        counted += BURST_SAMPLES;
        apb_write_check(REG_CTRL, CTRL_SNAPSHOT);
        if (by_clk) begin
          repeat (offset) @(negedge clk);
        end else begin
          repeat (offset) @(negedge apb_clk);
        end
        hold_resets(core, apb, RESET_APB_CYCLES);
        recover_after_reset(apb);

        // The snapshot in flight
        poll_status(32'h1 << STATUS_SNAPSHOT_BUSY, 32'h0, "the snapshot in flight at the reset");
        read_status(status);
        if (status[STATUS_SNAPSHOT_VALID] == apb) begin
          report_error($sformatf("STATUS %08h after a snapshot cut by %s reset", status, apb ? "an APB" : "a core"));
        end
        read_lane_counters(value, 1'b0);
        for (int k = 0; k < strips; k++) begin
          if (value[k][3] !== 0 && (apb || value[k][3] !== counted)) begin
            report_error($sformatf("strip %0d SAMPLES_DROPPED reads %0d from the snapshot in flight at the reset, %0d counted before it",
                                   k, value[k][3], counted));
          end
        end

        // A new snapshot
        if (core) begin
          counted = 0;
        end
        expected[3] = counted;
        read_lane_counters(value, 1'b1);
        check_lane_counters(value, expected, "in a snapshot after the reset");
        trials++;
      end
    end
    records_forbidden = 1'b0;
    $display("BENCH snapshot sweep: %0d resets at offsets 0 to %0d apb_clk cycles or %0d clk cycles after a snapshot request",
             trials, SWEEP_OFFSETS - 1, SWEEP_CLK_OFFSETS - 1);
  endtask

  // Wait until every lane has sent frame f and no record has moved for
  // the drain time
  task automatic drain_lanes(int f);
    while (lanes_min_done() < f) begin
      @(negedge clk);
    end
    lanes_done_edge = cycle;
    repeat (DRAIN_CYCLES) @(negedge clk);
    while (cycle < last_record_edge + DRAIN_CYCLES && cycle < lanes_done_edge + DRAIN_LIMIT) begin
      @(negedge clk);
    end
  endtask

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin
    int unsigned seed;
    int unsigned revision;
    int unsigned watchdog_cycles;
    int          shown_missing;
    longint      key;
    logic [31:0] read_data;

    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < MAX_STRIPS; k++) begin
        for (int p = 0; p < FRAME_SAMPLES; p++) begin
          lane_buffer[b][k][p] = 12'h0;
        end
      end
    end
    for (int k = 0; k < MAX_STRIPS; k++) begin
      lane_frame[k] = -1;
      lane_started[k] = -1;
      lane_done[k] = -1;
      lane_position[k] = 0;
      lane_limit[k] = 0;
      lane_gap[k] = 0;
      lane_sending[k] = 1'b0;
      lane_complete_frames[k] = 0;
    end
    seed = $urandom;
    void'($value$plusargs("seed=%d", seed));

    // Revision under test, the low byte of ID
    if ($value$plusargs("revision=%h", revision)) begin
      id_value[7:0] = revision[7:0];
    end
    $display("BENCH expecting ID %08h", id_value);
    random_state = (seed == 0) ? 32'h1234_5678 : seed;

    load_case();
    for (int k = 0; k < MAX_STRIPS; k++) begin
      active_threshold[k] = case_threshold[k];
    end

    // Watchdog
    watchdog_cycles = 400000;
    for (int f = 0; f < frame_count; f++) begin
      watchdog_cycles += frame_idle[f] + FRAME_SAMPLES + 20000;
      if (frame_flags[f][FLAG_CHECKPOINT]) begin
        watchdog_cycles += 2 * DRAIN_CYCLES + 20000;
      end
      if (frame_flags[f][FLAG_LANE_IDLES]) begin
        watchdog_cycles += (frame_flags[f][FLAG_DENSE_IDLES] ? 2 : 1) * FRAME_SAMPLES;
      end
    end
    fork
      begin
        #(2.0 * clk_half_ns * watchdog_cycles);
        report_error($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    // Both resets from the start, for more than the minimum. They fall
    // from 1 so that a two-state start still sees an asserting edge.
    #0.1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    armed = 1'b1;
    repeat (START_RESET_CYCLES - 2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_read_check(REG_ID, read_data, 1'b0, 1'b1);
    if (read_data !== id_value) begin
      report_error($sformatf("ID reads %08h in the first transfer after reset, expected %08h", read_data, id_value));
    end
    @(negedge clk);
    rst_n = 1'b1;
    check_register_map();
    check_case_fits();

    // Configuration
    if (!case_flags[0]) begin
      configure();
    end
    if (case_name == "resets") begin
      reset_sweep();
      snapshot_sweep();
    end

    // Frames
    for (int f = 0; f < frame_count; f++) begin
      while (lanes_min_done() < f - 2) begin
        @(negedge clk);
      end
      load_frame(f);
      while (reset_active) begin
        @(negedge clk);
      end
      if (frame_flags[f][FLAG_THRESHOLDS]) begin
        int unsigned gap_start;
        while (lanes_min_done() < f - 1) begin
          @(negedge clk);
        end
        gap_start = cycle;
        for (int k = 0; k < MAX_STRIPS; k++) begin
          active_threshold[k] = frame_threshold[f][k];
        end
        configure();
        while (cycle < gap_start + CONFIG_GAP_CYCLES) begin
          @(negedge clk);
        end
      end
      if (frame_flags[f][FLAG_CHECKPOINT]) begin
        drain_lanes(f - 1);
        check_counters(f);
      end
      frames_ready = f + 1;
      // The forked call takes its frame from a copy, because the loop
      // moves on before the new process reads its argument.
      if (frame_flags[f][FLAG_CORE_RESET] || frame_flags[f][FLAG_APB_RESET]) begin
        automatic int reset_frame = f;
        reset_active = 1'b1;
        fork
          mid_traffic_reset(reset_frame);
        join_none
      end
    end

    // Drain
    while (lanes_min_done() < frame_count - 1 || reset_active) begin
      @(negedge clk);
    end
    frames_finished = 1'b1;
    drain_lanes(frame_count - 1);
    drained = 1'b1;
    check_counters();
    repeat (QUIET_CYCLES) @(negedge clk);

    // Records never delivered
    shown_missing = 0;
    for (int f = 0; f < frame_count; f++) begin
      for (int k = 0; k < strips; k++) begin
        if (frame_flags[f][FLAG_LOSSY] && required_missing(f, k) > 0) begin
          report_error($sformatf("frame %0d strip %0d: %0d records required in a lossy frame never arrived",
                                 f, k, required_missing(f, k)), 1'b1);
          if (record_slots[f].first(key)) begin
            do begin
              for (int i = 0; i < record_slots[f][key].size(); i++) begin
                if (int'(key[59:57]) == k && expected_required[record_slots[f][key][i]] && shown_missing < ERROR_PRINT_LIMIT) begin
                  shown_missing++;
                  $display("BENCH   missing %s", record_text(key));
                end
              end
            end while (record_slots[f].next(key));
          end
        end
        if (!frame_flags[f][FLAG_LOSSY] && outstanding[f][k] > 0) begin
          report_error($sformatf("frame %0d strip %0d: %0d expected records never arrived", f, k, outstanding[f][k]), 1'b1);
          if (record_slots[f].first(key)) begin
            do begin
              if (int'(key[59:57]) == k && record_slots[f][key].size() > 0 && shown_missing < ERROR_PRINT_LIMIT) begin
                shown_missing++;
                $display("BENCH   missing %s, %0d times", record_text(key), record_slots[f][key].size());
              end
            end while (record_slots[f].next(key));
          end
        end
      end
    end

    // Figures
    if (case_name == "workload") begin
      longint unsigned pixels;
      pixels = 0;
      for (int k = 0; k < strips; k++) begin
        pixels += longint'(lane_complete_frames[k]) * OWN_PIXELS;
      end
      if (pixels == 0) begin
        report_error("no complete frame was sent");
      end else begin
        $display("FIGURE electrons_per_100_pixels %0.2f", 100.0 * real'(records_received) / real'(pixels));
      end
    end
    if (case_name == "latency") begin
      if (!latency_seen) begin
        report_error("no record gave a latency");
      end else begin
        $display("FIGURE record_latency_cycles %0d", worst_latency);
      end
    end
    finish_run();
  end

endmodule
