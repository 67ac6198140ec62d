// ====================================================================
// top_unit_tb.sv
// Unit testbench of the top level with stand-in strips
// ====================================================================

module top_unit_tb;

  localparam int STRIPS      = 6;
  localparam int SCAN_CHAINS = 32;
  localparam int EVENTS      = cls_pkg::EVENTS;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_STRIPS      = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h040;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h100;
  localparam logic [11:0] ADDR_RECORDS_OUT = 12'h300;

  localparam logic [31:0] CTRL_COMMIT   = 32'h1;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h2;

  localparam int STATUS_CONFIG_BUSY    = 0;
  localparam int STATUS_CONFIG_SENT    = 1;
  localparam int STATUS_SNAPSHOT_BUSY  = 2;
  localparam int STATUS_SNAPSHOT_VALID = 3;
  localparam int STATUS_CORE_RESET     = 4;

  localparam int LIST_FREE_INDEX     = 9;
  localparam int LIST_MIN_FREE_INDEX = 10;

  // Minimum reset length, 8 cycles of apb_clk
  localparam real RESET_NS = 200.0;

  // Stand-in strip commands
  localparam logic [1:0] COMMAND_RECORD    = 2'd0;
  localparam logic [1:0] COMMAND_EVENTS    = 2'd1;
  localparam logic [1:0] COMMAND_LIST_FREE = 2'd2;
  localparam logic [9:0] TAG_IN_RESET      = 10'h3FF;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic                     clk;
  logic                     rst_n;
  logic [STRIPS-1:0]        pix_valid;
  logic [STRIPS-1:0]        pix_sof;
  logic [12*STRIPS-1:0]     pix_data;
  logic                     rec_valid;
  logic [63:0]              rec_data;
  logic                     rec_ready;
  logic                     apb_clk;
  logic                     apb_rst_n;
  logic [11:0]              apb_addr;
  logic                     apb_sel;
  logic                     apb_enable;
  logic                     apb_write;
  logic [31:0]              apb_wdata;
  logic [31:0]              apb_rdata;
  logic                     apb_ready;
  logic                     apb_slverr;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  bauru_cls #(
    .STRIPS      (STRIPS),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) dut (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks and bookkeeping
  // ------------------------------------------------------------------

  int  seed;
  int  errors;
  int  checks;
  real apb_phase_ns;
  bit  monitors_on;

  // Outputs are judged only once the first reset has acted on a clock
  // edge, since a random start state may hold rst_n low with no edge
  initial begin
    monitors_on = 1'b0;
    #50;
    monitors_on = 1'b1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    apb_phase_ns = 0.1 * ((seed * 53) % 120);
    $display("seed %0d, apb_clk phase %.1f ns", seed, apb_phase_ns);
  end

  initial begin
    clk = 1'b0;
    forever #3.2 clk = !clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.05;
    #(apb_phase_ns);
    forever #12.5 apb_clk = !apb_clk;
  end

  longint core_cycle;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    core_cycle = 0;
    #10ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // ------------------------------------------------------------------
  // Lane drivers
  // ------------------------------------------------------------------

  // Each lane's command buffer has one writer and one reader, since
  // a queue shared by two processes lost entries in Verilator
  localparam int LANE_BUFFER = 1024;

  logic [11:0]       lane_buffer [STRIPS][LANE_BUFFER];
  int                lane_head [STRIPS];
  int                lane_tail [STRIPS];
  logic [STRIPS-1:0] lane_saturate;
  bit                lane_flood_in_reset;
  logic [8:0]        lane_event_mask [STRIPS];
  int                lane_event_left [STRIPS];

  // Expected counters
  int expected_count [STRIPS][EVENTS];
  int expected_free [STRIPS];
  int expected_min_free [STRIPS];
  int                lane_percent [STRIPS];
  int                records_sent [STRIPS];

  // Rising clock edges since rst_n was released, to reach the
  // synchronizer's release cycles
  int release_edges;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
  end

  function automatic logic [11:0] command_word(input logic [1:0] command, input logic [9:0] argument);
    return {command, argument};
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < STRIPS; k++) begin
      pix_valid[k]           = 1'b0;
      pix_data[12*k +: 12]   = 12'hC00;
      if (lane_flood_in_reset && (!rst_n || release_edges < 2)) begin
        pix_valid[k]         = 1'b1;
        pix_data[12*k +: 12] = command_word(COMMAND_RECORD, TAG_IN_RESET);
      end else if (lane_event_left[k] != 0) begin
        pix_valid[k]         = 1'b1;
        pix_data[12*k +: 12] = command_word(COMMAND_EVENTS, {1'b0, lane_event_mask[k]});
        lane_event_left[k]   = lane_event_left[k] - 1;
        for (int i = 0; i < EVENTS; i++) begin
          expected_count[k][i] += int'(lane_event_mask[k][i]);
        end
      end else if (lane_head[k] != lane_tail[k]) begin
        pix_valid[k]         = 1'b1;
        pix_data[12*k +: 12] = lane_buffer[k][lane_head[k] % LANE_BUFFER];
        lane_head[k]         = lane_head[k] + 1;
      end else if (lane_saturate[k] || ($urandom % 100 < lane_percent[k])) begin
        pix_valid[k]         = 1'b1;
        pix_data[12*k +: 12] = command_word(COMMAND_RECORD, 10'(records_sent[k] % 1000));
      end
      if (pix_valid[k] && pix_data[12*k+10 +: 2] == COMMAND_RECORD && rst_n) begin
        records_sent[k]++;
      end
    end
  end

  task automatic lane_command(input int strip, input logic [1:0] command, input logic [9:0] argument);
    if (lane_tail[strip] - lane_head[strip] >= LANE_BUFFER) begin
      fail("lane command buffer overflow");
    end
    lane_buffer[strip][lane_tail[strip] % LANE_BUFFER] = command_word(command, argument);
    lane_tail[strip] = lane_tail[strip] + 1;
  endtask

  task automatic wait_lanes_idle();
    for (int k = 0; k < STRIPS; k++) begin
      while (lane_head[k] != lane_tail[k]) begin
        @(posedge clk);
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Record monitor
  // ------------------------------------------------------------------

  int          ready_percent;
  logic        held_pending;
  logic [63:0] held_data;
  int          records_seen [STRIPS];
  int          next_sequence [STRIPS];
  logic [63:0] last_record [STRIPS];
  bit          last_record_new [STRIPS];
  int          records_total;
  int          rotation_breaks;
  bit          rotation_check;
  int          previous_strip;
  int          window_count [STRIPS];

  always @(negedge clk) begin
    rec_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    int strip;
    int sequence_number;

    if (monitors_on && !rst_n && rec_valid) begin
      fail("rec_valid high during the core reset");
    end

    if (held_pending && rst_n) begin
      if (!rec_valid) begin
        fail("rec_valid fell before the record moved");
      end else if (rec_data !== held_data) begin
        fail("rec_data changed before the record moved");
      end
    end
    held_pending = rec_valid && !rec_ready;
    held_data    = rec_data;

    if (monitors_on && rec_valid && rec_ready) begin
      strip           = int'(rec_data[59:57]);
      sequence_number = int'(rec_data[56:41]);
      records_total++;
      if (strip >= STRIPS) begin
        fail($sformatf("record from strip %0d", strip));
      end else begin
        if (rec_data[9:0] == TAG_IN_RESET) begin
          fail($sformatf("strip %0d: a command sent during the core reset produced a record", strip));
        end
        if (sequence_number != next_sequence[strip]) begin
          fail($sformatf("strip %0d: record %0d arrived, expected %0d", strip, sequence_number, next_sequence[strip]));
        end
        next_sequence[strip]   = sequence_number + 1;
        records_seen[strip]++;
        window_count[strip]++;
        last_record[strip]     = rec_data;
        last_record_new[strip] = 1'b1;
        if (rotation_check && previous_strip >= 0 && strip != (previous_strip + 1) % STRIPS) begin
          rotation_breaks++;
        end
        previous_strip = strip;
      end
    end
  end

  // The stand-in strips restart their sequence numbers at a core reset
  always @(negedge rst_n) begin
    for (int k = 0; k < STRIPS; k++) begin
      next_sequence[k] = 0;
    end
    held_pending = 1'b0;
  end

  // ------------------------------------------------------------------
  // APB requester
  // ------------------------------------------------------------------

  realtime apb_free_time;
  bit      apb_expect_one_wait;
  bit      apb_abort_on_reset;

  // The task drives on falling edges and samples the registered response
  // there, so nothing races the completer's rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int wait_cycles;

    if ($realtime != apb_free_time) begin
      @(negedge apb_clk);
    end
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = data;

    @(negedge apb_clk);
    apb_enable = 1'b1;
    #1;
    if (apb_ready) begin
      fail("apb_ready high in the first access cycle");
    end

    // A requester reset with the completer drops its transfer
    wait_cycles = 0;
    do begin
      @(negedge apb_clk);
      wait_cycles++;
    end while (!apb_ready && wait_cycles < 400 && !(apb_abort_on_reset && !apb_rst_n));

    if (apb_abort_on_reset && !apb_rst_n) begin
      wait_cycles = 1;
    end else if (!apb_ready) begin
      fail($sformatf("APB transfer to 0x%03h never completed", address));
    end else if (apb_expect_one_wait && wait_cycles != 1) begin
      fail($sformatf("APB transfer to 0x%03h took %0d wait states", address, wait_cycles));
    end
    read_data = apb_rdata;
    error     = apb_slverr;

    @(negedge apb_clk);
    apb_sel       = 1'b0;
    apb_enable    = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_transfer(1'b0, address, 32'h0, read_data, error);
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  // Read with the expected value and response
  task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] wanted,
                            input logic wanted_error);
    logic [31:0] value;
    logic        error;
    apb_read(address, value, error);
    expect_value({what, " data"}, value, wanted);
    expect_value({what, " slverr"}, 32'(error), 32'(wanted_error));
  endtask

  task automatic check_write(input string what, input logic [11:0] address, input logic [31:0] data,
                             input logic wanted_error);
    logic error;
    apb_write_word(address, data, error);
    expect_value({what, " slverr"}, 32'(error), 32'(wanted_error));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error) begin
      fail("STATUS read with slverr");
    end
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] && polls < 60);
    if (status[bit_index]) begin
      fail({what, " never cleared"});
    end
  endtask

  function automatic logic [11:0] counter_address(input int strip, input int index);
    return ADDR_COUNTERS + 12'(64 * strip + 4 * index);
  endfunction

  // ------------------------------------------------------------------
  // Configuration tasks
  // ------------------------------------------------------------------

  typedef logic [11:0] threshold_set_t [STRIPS];

  task automatic write_staging(input threshold_set_t set);
    logic error;
    for (int k = 0; k < STRIPS; k++) begin
      apb_write_word(ADDR_THRESHOLD + 12'(4 * k), {20'hABCDE, set[k]}, error);
      if (error) begin
        fail($sformatf("THRESHOLD[%0d] write with slverr", k));
      end
    end
  endtask

  task automatic commit();
    logic error;
    apb_write_word(ADDR_CTRL, CTRL_COMMIT, error);
    if (error) begin
      fail("commit with slverr");
    end
  endtask

  task automatic configure(input threshold_set_t set);
    write_staging(set);
    commit();
    wait_status_clear(STATUS_CONFIG_BUSY, "CONFIG_BUSY");
  endtask

  // Asks every strip for a record, which carries the configuration it sees
  task automatic probe_config(output logic [STRIPS-1:0] valid, output threshold_set_t set);
    int waited;
    for (int k = 0; k < STRIPS; k++) begin
      last_record_new[k] = 1'b0;
      lane_command(k, COMMAND_RECORD, 10'h155);
    end
    for (int k = 0; k < STRIPS; k++) begin
      waited = 0;
      while (!last_record_new[k] && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (!last_record_new[k]) begin
        fail($sformatf("strip %0d: no record for the configuration probe", k));
      end
      valid[k] = last_record[k][40];
      set[k]   = last_record[k][39:28];
    end
  endtask

  task automatic check_config(input string what, input bit wanted_valid, input threshold_set_t wanted);
    logic [STRIPS-1:0] valid;
    threshold_set_t    set;
    probe_config(valid, set);
    for (int k = 0; k < STRIPS; k++) begin
      checks++;
      if (valid[k] !== wanted_valid) begin
        fail($sformatf("%s: strip %0d cfg_valid %0b, expected %0b", what, k, valid[k], wanted_valid));
      end else if (wanted_valid && set[k] !== wanted[k]) begin
        fail($sformatf("%s: strip %0d threshold 0x%03h, expected 0x%03h", what, k, set[k], wanted[k]));
      end
    end
  endtask

  // Either whole set is allowed, never a mixture
  task automatic check_config_either(input string what, input threshold_set_t first, input threshold_set_t second,
                                     output int which);
    logic [STRIPS-1:0] valid;
    threshold_set_t    set;
    bit                is_first;
    bit                is_second;
    probe_config(valid, set);
    is_first  = 1'b1;
    is_second = 1'b1;
    for (int k = 0; k < STRIPS; k++) begin
      if (!valid[k] || set[k] !== first[k]) begin
        is_first = 1'b0;
      end
      if (!valid[k] || set[k] !== second[k]) begin
        is_second = 1'b0;
      end
    end
    checks++;
    which = is_first ? 1 : (is_second ? 2 : 0);
    if (which == 0) begin
      fail({what, ": the core holds neither whole configuration"});
    end
  endtask

  function automatic threshold_set_t make_set(input int base);
    threshold_set_t set;
    for (int k = 0; k < STRIPS; k++) begin
      set[k] = 12'((base * 37 + k * 211 + 5) % 4096);
    end
    return set;
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  // Background resets, so that a transfer can run across them
  localparam int RESET_CORE = 0;
  localparam int RESET_APB  = 1;
  localparam int RESET_BOTH = 2;

  event reset_trigger;
  bit   reset_busy;
  bit   reset_after_ready;
  int   reset_kind;
  real  reset_offset_ns;

  initial begin
    reset_busy = 1'b0;
    forever begin
      @(reset_trigger);
      if (reset_after_ready) begin
        @(posedge apb_ready);
      end
      #(reset_offset_ns);
      if (reset_kind != RESET_APB) begin
        rst_n = 1'b0;
      end
      if (reset_kind != RESET_CORE) begin
        apb_rst_n = 1'b0;
      end
      #(RESET_NS);
      rst_n      = 1'b1;
      apb_rst_n  = 1'b1;
      reset_busy = 1'b0;
    end
  end

  task automatic start_reset(input int kind, input bit after_ready, input real offset_ns);
    reset_kind        = kind;
    reset_after_ready = after_ready;
    reset_offset_ns   = offset_ns;
    reset_busy        = 1'b1;
    -> reset_trigger;
    #0;
  endtask

  task automatic wait_reset_done();
    while (reset_busy) begin
      @(negedge clk);
    end
  endtask

  // APB side must not complete a transfer in its reset
  always @(negedge apb_clk) begin
    if (monitors_on && !apb_rst_n && apb_ready) begin
      fail("apb_ready high during the APB reset");
    end
    if (monitors_on && apb_ready && !(apb_sel && apb_enable)) begin
      fail("apb_ready high outside an access phase");
    end
  end

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  task automatic test_register_map();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];

    $display("TEST register_map");
    check_read("ID",            ADDR_ID,          32'h434C5301, 1'b0);
    check_read("ID, low bits",  ADDR_ID + 12'h3,  32'h434C5301, 1'b0);
    check_read("CTRL",          ADDR_CTRL,        32'h0,        1'b0);
    check_read("STATUS",        ADDR_STATUS,      32'h0,        1'b0);
    check_read("STRIPS",        ADDR_STRIPS,      32'(STRIPS),  1'b0);

    // Thresholds keep bits 11:0
    for (int k = 0; k < STRIPS; k++) begin
      check_read($sformatf("THRESHOLD[%0d] reset", k), ADDR_THRESHOLD + 12'(4 * k), 32'h0, 1'b0);
    end
    for (int k = 0; k < STRIPS; k++) begin
      check_write($sformatf("THRESHOLD[%0d]", k), ADDR_THRESHOLD + 12'(4 * k), 32'hFFFF_F000 | 32'(k * 291 + 7), 1'b0);
    end
    for (int k = 0; k < STRIPS; k++) begin
      check_read($sformatf("THRESHOLD[%0d]", k), ADDR_THRESHOLD + 12'(4 * k), 32'(k * 291 + 7), 1'b0);
    end

    // Counters read 0 until a snapshot has landed
    for (int k = 0; k < STRIPS; k++) begin
      for (int i = 0; i <= LIST_MIN_FREE_INDEX; i++) begin
        check_read($sformatf("counter %0d of strip %0d before a snapshot", i, k), counter_address(k, i), 32'h0, 1'b0);
      end
    end
    check_read("RECORDS_OUT before a snapshot", ADDR_RECORDS_OUT, 32'h0, 1'b0);

    // Unmapped addresses
    unmapped = '{12'h010, 12'h020, 12'h03C, 12'h040 + 12'(4 * STRIPS), 12'h07C, 12'h080, 12'h0FC,
                 12'h12C, 12'h13C, 12'h16C, 12'h100 + 12'(64 * STRIPS), 12'h2FC, 12'h304, 12'h400,
                 12'h800, 12'hFFC};
    foreach (unmapped[n]) begin
      check_read($sformatf("unmapped read 0x%03h", unmapped[n]), unmapped[n], 32'h0, 1'b1);
      check_write($sformatf("unmapped write 0x%03h", unmapped[n]), unmapped[n], 32'hFFFF_FFFF, 1'b1);
    end

    // Read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_STRIPS, counter_address(0, 0), counter_address(STRIPS - 1, 10),
                  counter_address(3, 6), ADDR_RECORDS_OUT};
    foreach (read_only[n]) begin
      check_write($sformatf("read-only write 0x%03h", read_only[n]), read_only[n], 32'hFFFF_FFFF, 1'b1);
    end

    // Nothing moved
    check_read("ID after writes",     ADDR_ID,     32'h434C5301, 1'b0);
    check_read("STATUS after writes", ADDR_STATUS, 32'h0,        1'b0);
    check_read("STRIPS after writes", ADDR_STRIPS, 32'(STRIPS),  1'b0);
    for (int k = 0; k < STRIPS; k++) begin
      check_read($sformatf("THRESHOLD[%0d] after writes", k), ADDR_THRESHOLD + 12'(4 * k), 32'(k * 291 + 7), 1'b0);
    end
    check_read("counter after writes", counter_address(0, 0), 32'h0, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Configuration transfer
  // ------------------------------------------------------------------

  task automatic test_config_transfer();
    threshold_set_t first;
    threshold_set_t second;
    logic [31:0]    status;
    logic           error;

    $display("TEST config_transfer");
    first  = make_set(1);
    second = make_set(2);

    check_config("before any commit", 1'b0, first);

    // Commit and the four-phase transfer
    write_staging(first);
    commit();
    read_status(status);
    expect_value("CONFIG_BUSY after commit", 32'(status[STATUS_CONFIG_BUSY]), 32'h1);
    expect_value("CONFIG_SENT after commit", 32'(status[STATUS_CONFIG_SENT]), 32'h1);
    wait_status_clear(STATUS_CONFIG_BUSY, "CONFIG_BUSY");
    check_config("after a commit", 1'b1, first);

    // A staging write while busy waits for the next commit
    write_staging(second);
    commit();
    apb_write_word(ADDR_THRESHOLD, {20'h0, first[0] ^ 12'hFFF}, error);
    wait_status_clear(STATUS_CONFIG_BUSY, "CONFIG_BUSY");
    check_config("staging written while busy", 1'b1, second);
    check_read("THRESHOLD[0] written while busy", ADDR_THRESHOLD, {20'h0, first[0] ^ 12'hFFF}, 1'b0);
    configure(first);
    check_config("after the next commit", 1'b1, first);
  endtask

  // ------------------------------------------------------------------
  // Commit while busy, with the core held in reset
  // ------------------------------------------------------------------

  task automatic test_commit_while_busy();
    threshold_set_t held;
    threshold_set_t later;
    logic [31:0]    status;

    $display("TEST commit_while_busy");
    held  = make_set(3);
    later = make_set(4);

    rst_n = 1'b0;
    for (int k = 0; k < STRIPS; k++) begin
      lane_command(k, COMMAND_RECORD, TAG_IN_RESET);
    end
    repeat (4) @(posedge apb_clk);
    read_status(status);
    expect_value("CORE_RESET in a core reset", 32'(status[STATUS_CORE_RESET]), 32'h1);

    write_staging(held);
    commit();
    read_status(status);
    expect_value("CONFIG_BUSY with the core in reset", 32'(status[STATUS_CONFIG_BUSY]), 32'h1);

    write_staging(later);
    check_write("commit while busy", ADDR_CTRL, CTRL_COMMIT, 1'b0);
    read_status(status);
    expect_value("CONFIG_BUSY still", 32'(status[STATUS_CONFIG_BUSY]), 32'h1);

    // Counter access is refused in the core reset
    check_read("counter read in the core reset", counter_address(1, 2), 32'h0, 1'b1);
    check_read("RECORDS_OUT read in the core reset", ADDR_RECORDS_OUT, 32'h0, 1'b1);
    check_write("snapshot in the core reset", ADDR_CTRL, CTRL_SNAPSHOT, 1'b1);
    read_status(status);
    expect_value("SNAPSHOT_BUSY after a refused snapshot", 32'(status[STATUS_SNAPSHOT_BUSY]), 32'h0);

    rst_n = 1'b1;
    wait_status_clear(STATUS_CONFIG_BUSY, "CONFIG_BUSY");
    check_config("commit in the core reset", 1'b1, held);
    check_read("THRESHOLD[5] after the ignored commit", ADDR_THRESHOLD + 12'(4 * 5), {20'h0, later[5]}, 1'b0);
    check_read("STATUS after the core reset", ADDR_STATUS, 32'h2, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone resends the configuration
  // ------------------------------------------------------------------

  task automatic test_core_reset_alone();
    threshold_set_t set;
    logic [31:0]    status;
    int             waited;

    $display("TEST core_reset_alone");
    set = make_set(5);
    configure(set);

    lane_flood_in_reset = 1'b1;
    start_reset(RESET_CORE, 1'b0, 0.0);
    repeat (3) @(posedge apb_clk);
    read_status(status);
    expect_value("CORE_RESET", 32'(status[STATUS_CORE_RESET]), 32'h1);
    wait_reset_done();
    repeat (3) @(posedge clk);
    lane_flood_in_reset = 1'b0;

    // Commands in the first cycles after the release may be dropped with
    // the synchronizer's release cycles, but never break the sequence
    for (int k = 0; k < STRIPS; k++) begin
      lane_command(k, COMMAND_RECORD, 10'h011);
    end
    repeat (4) @(posedge clk);

    check_config_wait_valid(set, waited);
    check_config("resent after a core reset", 1'b1, set);
    check_read("STATUS after the core reset", ADDR_STATUS, 32'h2, 1'b0);
  endtask

  // Probes strip 0 until it holds a configuration, which must be the set
  task automatic check_config_wait_valid(input threshold_set_t set, output int waited);
    logic [STRIPS-1:0] valid;
    threshold_set_t    seen;
    waited = 0;
    do begin
      probe_config(valid, seen);
      waited++;
      for (int k = 0; k < STRIPS; k++) begin
        if (valid[k] && seen[k] !== set[k]) begin
          fail($sformatf("strip %0d holds threshold 0x%03h after the core reset", k, seen[k]));
        end
      end
    end while (valid != '1 && waited < 20);
    if (valid != '1) begin
      fail("the configuration was not resent after the core reset");
    end
  endtask

  // ------------------------------------------------------------------
  // APB reset alone keeps the core's configuration
  // ------------------------------------------------------------------

  task automatic test_apb_reset_alone();
    threshold_set_t set;
    threshold_set_t fresh;
    logic [31:0]    value;
    logic           error;
    int             records_before;

    $display("TEST apb_reset_alone");
    set   = make_set(6);
    fresh = make_set(7);
    configure(set);

    // Records keep flowing through the APB reset, and a transfer that is
    // waiting when the reset ends completes after it
    for (int k = 0; k < STRIPS; k++) begin
      lane_percent[k] = 20;
    end
    records_before = records_total;
    apb_expect_one_wait = 1'b0;
    start_reset(RESET_APB, 1'b0, 0.0);
    #30;
    apb_read(ADDR_ID, value, error);
    expect_value("ID read across the APB reset", value, 32'h434C5301);
    expect_value("ID read across the APB reset slverr", 32'(error), 32'h0);
    wait_reset_done();
    apb_expect_one_wait = 1'b1;
    for (int k = 0; k < STRIPS; k++) begin
      lane_percent[k] = 0;
    end
    wait_lanes_idle();
    repeat (40) @(posedge clk);
    checks++;
    if (records_total - records_before < 20) begin
      fail($sformatf("only %0d records in the APB reset", records_total - records_before));
    end

    for (int k = 0; k < STRIPS; k++) begin
      check_read($sformatf("THRESHOLD[%0d] after the APB reset", k), ADDR_THRESHOLD + 12'(4 * k), 32'h0, 1'b0);
    end
    check_read("STATUS after the APB reset", ADDR_STATUS, 32'h0, 1'b0);
    check_config("kept through the APB reset", 1'b1, set);

    // The core now loses its configuration at its own reset and gets none
    core_reset(RESET_NS);
    repeat (200) @(posedge clk);
    check_config("core reset after an APB reset", 1'b0, set);
    check_read("STATUS with no configuration", ADDR_STATUS, 32'h0, 1'b0);
    configure(fresh);
    check_config("commit after both resets", 1'b1, fresh);
  endtask

  // ------------------------------------------------------------------
  // Counters and snapshot
  // ------------------------------------------------------------------

  int accepted_since_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_since_reset <= 0;
    end else if (rec_valid && rec_ready) begin
      accepted_since_reset <= accepted_since_reset + 1;
    end
  end

  task automatic clear_expected();
    for (int k = 0; k < STRIPS; k++) begin
      for (int i = 0; i < EVENTS; i++) begin
        expected_count[k][i] = 0;
      end
      expected_free[k]     = 256;
      expected_min_free[k] = 256;
      records_sent[k]      = 0;
      records_seen[k]      = 0;
    end
  endtask

  task automatic take_snapshot();
    logic [31:0] status;
    logic        error;
    apb_write_word(ADDR_CTRL, CTRL_SNAPSHOT, error);
    if (error) begin
      fail("snapshot request with slverr");
    end
    wait_status_clear(STATUS_SNAPSHOT_BUSY, "SNAPSHOT_BUSY");
    read_status(status);
    expect_value("SNAPSHOT_VALID", 32'(status[STATUS_SNAPSHOT_VALID]), 32'h1);
  endtask

  task automatic check_counters(input string what);
    int wanted;
    for (int k = 0; k < STRIPS; k++) begin
      for (int i = 0; i < EVENTS; i++) begin
        wanted = expected_count[k][i];
        if (i == cls_pkg::EV_RECORDS) begin
          wanted = records_seen[k];
        end else if (i == cls_pkg::EV_RECORDS_DROPPED) begin
          wanted = records_sent[k] - records_seen[k];
        end
        check_read($sformatf("%s: counter %0d of strip %0d", what, i, k), counter_address(k, i), 32'(wanted), 1'b0);
      end
      check_read($sformatf("%s: LIST_FREE of strip %0d", what, k), counter_address(k, LIST_FREE_INDEX),
                 32'(expected_free[k]), 1'b0);
      check_read($sformatf("%s: LIST_MIN_FREE of strip %0d", what, k), counter_address(k, LIST_MIN_FREE_INDEX),
                 32'(expected_min_free[k]), 1'b0);
    end
    check_read({what, ": RECORDS_OUT"}, ADDR_RECORDS_OUT, 32'(accepted_since_reset), 1'b0);
  endtask

  task automatic send_events(input int rounds);
    logic [8:0] mask;
    int         free;
    for (int n = 0; n < rounds; n++) begin
      for (int k = 0; k < STRIPS; k++) begin
        mask = 9'($urandom);
        mask[cls_pkg::EV_RECORDS]         = 1'b0;
        mask[cls_pkg::EV_RECORDS_DROPPED] = 1'b0;
        lane_command(k, COMMAND_EVENTS, {1'b0, mask});
        for (int i = 0; i < EVENTS; i++) begin
          expected_count[k][i] += int'(mask[i]);
        end
        if ($urandom % 4 == 0) begin
          lane_command(k, COMMAND_RECORD, 10'(n));
        end
        if ($urandom % 8 == 0) begin
          free = int'($urandom % 257);
          lane_command(k, COMMAND_LIST_FREE, 10'(free));
          expected_free[k] = free;
          if (free < expected_min_free[k]) begin
            expected_min_free[k] = free;
          end
        end
      end
    end
    wait_lanes_idle();
    repeat (40) @(posedge clk);
  endtask

  // Enough events to step the high half of each counter
  task automatic test_counter_carry();
    $display("TEST counter_carry");
    core_reset(RESET_NS);
    clear_expected();
    repeat (10) @(posedge clk);
    wait_status_clear(STATUS_CORE_RESET, "CORE_RESET");

    // Low half full, then past the carry
    lane_event_mask[2] = 9'h13F;
    for (int phase = 0; phase < 2; phase++) begin
      lane_event_left[2] = (phase == 0) ? 65535 : 5;
      while (lane_event_left[2] != 0) begin
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
      take_snapshot();
      check_counters($sformatf("after %0d events", expected_count[2][0]));
    end
    checks++;
    if (expected_count[2][0] != 65540) begin
      fail($sformatf("the carry test gave %0d events, not 65,540", expected_count[2][0]));
    end
  endtask

  task automatic test_counters(input int percent);
    logic [31:0] status;
    logic [31:0] value;
    logic        error;

    $display("TEST counters, rec_ready at %0d%%", percent);
    core_reset(RESET_NS);
    clear_expected();
    repeat (10) @(posedge clk);

    // The transfer right after a request still finds the snapshot busy
    wait_status_clear(STATUS_CORE_RESET, "CORE_RESET");
    apb_write_word(ADDR_CTRL, CTRL_SNAPSHOT, error);
    expect_value("snapshot request slverr", 32'(error), 32'h0);
    read_status(status);
    expect_value("SNAPSHOT_BUSY", 32'(status[STATUS_SNAPSHOT_BUSY]), 32'h1);
    wait_status_clear(STATUS_SNAPSHOT_BUSY, "SNAPSHOT_BUSY");
    apb_write_word(ADDR_CTRL, CTRL_SNAPSHOT, error);
    check_read("counter read while SNAPSHOT_BUSY", counter_address(0, 0), 32'h0, 1'b1);
    wait_status_clear(STATUS_SNAPSHOT_BUSY, "SNAPSHOT_BUSY");
    apb_write_word(ADDR_CTRL, CTRL_SNAPSHOT, error);
    check_write("snapshot while busy", ADDR_CTRL, CTRL_SNAPSHOT, 1'b0);
    wait_status_clear(STATUS_SNAPSHOT_BUSY, "SNAPSHOT_BUSY");
    check_counters("after the core reset");

    ready_percent = percent;
    send_events(60);
    check_read("counter before the next snapshot", counter_address(2, 0), 32'h0, 1'b0);
    ready_percent = 100;
    repeat (100) @(posedge clk);
    take_snapshot();
    ready_percent = percent;
    check_counters("first snapshot");

    send_events(90);
    ready_percent = 100;
    repeat (100) @(posedge clk);
    take_snapshot();
    check_counters("second snapshot");

    // A core reset clears the counters but not the snapshot
    value = 0;
    apb_read(counter_address(4, 3), value, error);
    core_reset(RESET_NS);
    wait_status_clear(STATUS_CORE_RESET, "CORE_RESET");
    check_read("snapshot kept through a core reset", counter_address(4, 3), value, 1'b0);
    clear_expected();
    take_snapshot();
    check_counters("after a core reset");
  endtask

  // ------------------------------------------------------------------
  // Merger, FIFO and record bus
  // ------------------------------------------------------------------

  task automatic test_records();
    int lowest;
    int highest;
    int held_records;

    $display("TEST records");

    // Every strip always has a record ready: strict rotation
    for (int pass = 0; pass < 2; pass++) begin
      ready_percent = (pass == 0) ? 100 : 45;
      lane_saturate = '1;
      repeat (60) @(posedge clk);
      rotation_breaks = 0;
      previous_strip  = -1;
      rotation_check  = 1'b1;
      for (int k = 0; k < STRIPS; k++) begin
        window_count[k] = 0;
      end
      repeat (1500) @(posedge clk);
      rotation_check = 1'b0;
      lane_saturate  = '0;
      checks++;
      if (rotation_breaks != 0) begin
        fail($sformatf("round robin broke %0d times with rec_ready at %0d%%", rotation_breaks, ready_percent));
      end
      lowest  = window_count[0];
      highest = window_count[0];
      for (int k = 1; k < STRIPS; k++) begin
        lowest  = (window_count[k] < lowest)  ? window_count[k] : lowest;
        highest = (window_count[k] > highest) ? window_count[k] : highest;
      end
      $display("  rec_ready %0d%%: %0d to %0d records a strip in the window", ready_percent, lowest, highest);
      checks++;
      if (highest - lowest > 1 || lowest < 50) begin
        fail("records are not shared evenly between the strips");
      end
      ready_percent = 100;
      repeat (100) @(posedge clk);
    end

    // With rec_ready low every buffer fills: the FIFO's 16 records, the
    // output register's 2, each skid buffer's 2 and each stand-in queue's 4
    ready_percent = 0;
    lane_saturate = '1;
    repeat (300) @(posedge clk);
    lane_saturate = '0;
    repeat (10) @(posedge clk);
    held_records  = records_total;
    ready_percent = 100;
    repeat (200) @(posedge clk);
    expect_value("records held under back-pressure", 32'(records_total - held_records), 32'(16 + 2 + 6 * STRIPS));

    // Uneven traffic with random rec_ready: order per strip, nothing lost
    for (int k = 0; k < STRIPS; k++) begin
      lane_percent[k] = 2 + 5 * k;
    end
    ready_percent = 60;
    repeat (4000) @(posedge clk);
    for (int k = 0; k < STRIPS; k++) begin
      lane_percent[k] = 0;
    end
    ready_percent = 100;
    repeat (200) @(posedge clk);
    for (int k = 0; k < STRIPS; k++) begin
      checks++;
      if (next_sequence[k] == 0) begin
        fail($sformatf("strip %0d delivered nothing", k));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum length across a configuration transfer
  // ------------------------------------------------------------------

  task automatic test_reset_sweep();
    threshold_set_t old_set;
    threshold_set_t new_set;
    logic [31:0]    status;
    int             which;
    int             kept_old;
    int             kept_new;

    $display("TEST reset_sweep");
    kept_old = 0;
    kept_new = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 64; step++) begin
        old_set = make_set(100 + 2 * step + 200 * kind);
        new_set = make_set(101 + 2 * step + 200 * kind);
        configure(old_set);
        write_staging(new_set);

        // Offsets from the commit's edge cover every cycle of both clocks
        // in the transfer
        apb_abort_on_reset = 1'b1;
        start_reset(kind, 1'b1, 3.9 * step);
        commit();
        wait_reset_done();
        apb_abort_on_reset = 1'b0;

        repeat (4) @(negedge apb_clk);
        wait_status_clear(STATUS_CONFIG_BUSY, "CONFIG_BUSY after a reset");
        repeat (20) @(posedge clk);
        case (kind)
          RESET_CORE: begin
            check_config($sformatf("core reset at %0d", step), 1'b1, new_set);
          end
          RESET_APB: begin
            check_config_either($sformatf("APB reset at %0d", step), old_set, new_set, which);
            kept_old += int'(which == 1);
            kept_new += int'(which == 2);
            read_status(status);
            expect_value("CONFIG_SENT after the APB reset", 32'(status[STATUS_CONFIG_SENT]), 32'h0);
          end
          default: begin
            check_config($sformatf("both resets at %0d", step), 1'b0, new_set);
          end
        endcase
      end
    end
    $display("  APB reset alone: old set kept %0d times, new set %0d times", kept_old, kept_new);
    checks++;
    if (kept_old == 0 || kept_new == 0) begin
      fail("the APB reset sweep did not reach both outcomes");
    end
  endtask

  // A snapshot cut by either reset at its minimum length must not hang
  task automatic test_snapshot_reset_sweep();
    logic        error;
    logic [31:0] status;

    $display("TEST snapshot_reset_sweep");
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 40; step++) begin
        apb_abort_on_reset = 1'b1;
        start_reset(kind, 1'b1, 4.7 * step);
        apb_write_word(ADDR_CTRL, CTRL_SNAPSHOT, error);
        wait_reset_done();
        apb_abort_on_reset = 1'b0;
        repeat (4) @(negedge apb_clk);
        wait_status_clear(STATUS_SNAPSHOT_BUSY, "SNAPSHOT_BUSY after a reset");
        read_status(status);
        if (kind == 1) begin
          expect_value("SNAPSHOT_VALID after the APB reset", 32'(status[STATUS_SNAPSHOT_VALID]), 32'h0);
        end
        check_read("counter after a cut snapshot", counter_address(0, cls_pkg::EV_FRAMES_DROPPED), 32'h0, 1'b0);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Both resets together, with a transfer waiting through the APB reset
  task automatic start_up();
    logic [31:0] value;
    logic        error;
    start_reset(RESET_BOTH, 1'b0, 0.0);
    #20;
    apb_read(ADDR_ID, value, error);
    expect_value("first read after the resets", value, 32'h434C5301);
    wait_reset_done();
    apb_expect_one_wait = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  initial begin
    errors              = 0;
    checks              = 0;
    rst_n               = 1'b0;
    apb_rst_n           = 1'b0;
    apb_sel             = 1'b0;
    apb_enable          = 1'b0;
    apb_write           = 1'b0;
    apb_addr            = '0;
    apb_wdata           = '0;
    pix_valid           = '0;
    pix_sof             = '0;
    pix_data            = '0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    ready_percent       = 100;
    lane_saturate       = '0;
    lane_flood_in_reset = 1'b0;
    rotation_check      = 1'b0;
    held_pending        = 1'b0;
    records_total       = 0;
    apb_free_time       = -1.0;
    apb_expect_one_wait = 1'b0;
    apb_abort_on_reset  = 1'b0;
    for (int k = 0; k < STRIPS; k++) begin
      lane_head[k]       = 0;
      lane_tail[k]       = 0;
      lane_event_mask[k] = '0;
      lane_event_left[k] = 0;
      lane_percent[k]    = 0;
      records_sent[k]    = 0;
      records_seen[k]    = 0;
      next_sequence[k]   = 0;
    end

    start_up();
    test_register_map();
    test_config_transfer();
    test_commit_while_busy();
    test_core_reset_alone();
    test_apb_reset_alone();
    test_counters(100);
    test_records();
    test_counters(35);
    test_counter_carry();
    test_reset_sweep();
    test_snapshot_reset_sweep();

    $display("FIGURE unit_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
