// ====================================================================
// cls_strip_tb.sv
// Strip labeling pipeline, directed frames
// ====================================================================

module cls_strip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLS      = 134;
  localparam int ROWS      = 768;
  localparam int THRESHOLD = 50;
  localparam int LIST_SIZE = 256;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       pix_valid = 1'b0;
  logic                       pix_sof = 1'b0;
  logic [11:0]                pix_data = '0;
  logic [11:0]                cfg_threshold = 12'(THRESHOLD);
  logic                       cfg_valid = 1'b1;
  logic                       rec_valid;
  logic                       rec_ready = 1'b1;
  logic [63:0]                rec_data;
  logic [cls_pkg::EVENTS-1:0] events;
  logic [8:0]                 list_free;

  always #3.2 clk = !clk;

  cls_strip #(
    .STRIP (1)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .cfg_threshold (cfg_threshold),
    .cfg_valid     (cfg_valid),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .events        (events),
    .list_free     (list_free)
  );

  // ------------------------------------------------------------------
  // Expected clusters
  // ------------------------------------------------------------------

  class cluster_c;
    int  count;
    int  charge;
    int  col_min;
    int  col_max;
    int  row_min;
    int  row_max;
    bit  truncated;
    bit  parity;
    bit  seen;
    int  samples [int];
  endclass

  int          image [int];
  cluster_c    expected [string];
  int          errors;
  int          closures;
  int          garbage;
  int          active_sent;
  int          event_total [cls_pkg::EVENTS];
  int          stores;
  bit          drops_allowed;
  bit          gaps;

  function automatic int key_of(int row, int col);
    return row * COLS + col;
  endfunction

  function automatic string name_of(bit parity, int row_min, int col_min,
                                    int row_max, int col_max);
    return $sformatf("p%0d r%0d-%0d c%0d-%0d", parity, row_min, row_max,
                     col_min, col_max);
  endfunction

  function automatic void put(int row, int col, int sample);
    image[key_of(row, col)] = sample;
  endfunction

  function automatic void put_row(int row, int first, int last, int sample);
    for (int col = first; col <= last; col++) begin
      put(row, col, sample);
    end
  endfunction

  // Sample after which the window has passed the cluster's last row
  function automatic int closed_at(cluster_c cluster);
    int last_col = 0;
    foreach (cluster.samples[key]) begin
      if (key / COLS == cluster.row_max && key % COLS > last_col) begin
        last_col = key % COLS;
      end
    end
    return key_of(cluster.row_max + 1, (last_col == COLS - 1) ? last_col : last_col + 1);
  endfunction

  // Clusters of the pixels received before `limit` samples, 8-connected
  function automatic void add_expected(int limit, bit parity, bit cut);
    int done [int];
    foreach (image[key]) begin
      if (image[key] > THRESHOLD && key < limit && !done.exists(key)) begin
        cluster_c cluster = new;
        int       todo [$];
        cluster.col_min = COLS;
        cluster.row_min = ROWS;
        cluster.parity  = parity;
        todo.push_back(key);
        done[key] = 1;
        while (todo.size() > 0) begin
          int here = todo.pop_front();
          int row  = here / COLS;
          int col  = here % COLS;
          cluster.count++;
          cluster.charge += image[here];
          cluster.samples[here] = image[here];
          cluster.col_min = (col < cluster.col_min) ? col : cluster.col_min;
          cluster.col_max = (col > cluster.col_max) ? col : cluster.col_max;
          cluster.row_min = (row < cluster.row_min) ? row : cluster.row_min;
          cluster.row_max = (row > cluster.row_max) ? row : cluster.row_max;
          for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
              int there = key_of(row + dr, col + dc);
              if (row + dr >= 0 && row + dr < ROWS && col + dc >= 0 && col + dc < COLS
                  && image.exists(there) && image[there] > THRESHOLD
                  && there < limit && !done.exists(there)) begin
                done[there] = 1;
                todo.push_back(there);
              end
            end
          end
        end
        cluster.truncated = cluster.col_min == 0 || cluster.col_max == COLS - 1
                         || (cut && closed_at(cluster) >= limit);
        expected[name_of(parity, cluster.row_min, cluster.col_min,
                         cluster.row_max, cluster.col_max)] = cluster;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Lane driver
  // ------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      pix_valid <= 1'b0;
      pix_sof   <= 1'b0;
    end
  endtask

  // Sends the image as one frame of `limit` samples
  task automatic send_frame(int limit);
    for (int index = 0; index < limit; index++) begin
      while (gaps && $urandom_range(3) == 0) begin
        idle(1);
      end
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_sof   <= index == 0;
      pix_data  <= image.exists(index) ? 12'(image[index]) : 12'd0;
      if (image.exists(index) && image[index] > THRESHOLD) begin
        active_sent++;
      end
    end
    idle(1);
  endtask

  // ------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------

  cls_pkg::entry_t list_copy [LIST_SIZE];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < cls_pkg::EVENTS; i++) begin
        event_total[i] += int'(events[i]);
      end

      if (dut.store_valid) begin
        list_copy[dut.free_index] = dut.store_entry;
        stores++;
      end

      if (dut.join_valid) begin
        list_copy[dut.join_index].link = dut.join_link;
      end

      if (dut.close_valid && dut.close_ready) begin
        check_closure(dut.close_entry);
      end
    end
  end

  function automatic void check_closure(cls_pkg::closure_t entry);
    string    name;
    cluster_c cluster;
    int       walked [int];
    int       steps;
    int       index;

    if (entry.no_record) begin
      garbage++;
      return;
    end

    closures++;
    name = name_of(entry.parity, int'(entry.row_min), int'(entry.col_min),
                   int'(entry.row_max), int'(entry.col_max));
    if (!expected.exists(name)) begin
      $display("ERROR unexpected closure %s count %0d charge %0d", name,
               entry.count, entry.charge);
      errors++;
      return;
    end

    cluster = expected[name];
    if (cluster.seen) begin
      $display("ERROR closure %s handed on twice", name);
      errors++;
    end
    cluster.seen = 1'b1;

    if (int'(entry.count) != ((cluster.count > 63) ? 63 : cluster.count)
        || int'(entry.charge) != ((cluster.charge > 524287) ? 524287 : cluster.charge)
        || entry.truncated != cluster.truncated) begin
      $display("ERROR closure %s count %0d charge %0d truncated %0d, expected %0d %0d %0d",
               name, entry.count, entry.charge, entry.truncated,
               cluster.count, cluster.charge, cluster.truncated);
      errors++;
    end

    if (entry.dropped && !drops_allowed) begin
      $display("ERROR closure %s flagged dropped", name);
      errors++;
    end

    // Chain: exactly the cluster's pixels unless oversize or dropped
    if (cluster.count <= 32 && !entry.dropped) begin
      index = int'(entry.head);
      steps = 0;
      while (entry.has_chain && steps < LIST_SIZE) begin
        cls_pkg::entry_t item = list_copy[index];
        bit              found = 1'b0;
        steps++;
        foreach (cluster.samples[key]) begin
          if (!walked.exists(key) && (key / COLS) % 32 == int'(item.row_low)
              && (key % COLS) % 32 == int'(item.col_low)
              && cluster.samples[key] == int'(item.sample)) begin
            walked[key] = 1;
            found       = 1'b1;
            break;
          end
        end
        if (!found) begin
          $display("ERROR closure %s chain entry %0d is not one of its pixels", name, index);
          errors++;
          break;
        end
        if (index == int'(entry.tail)) begin
          break;
        end
        index = int'(item.link);
      end
      if (walked.size() != cluster.count) begin
        $display("ERROR closure %s chain holds %0d of %0d pixels", name,
                 walked.size(), cluster.count);
        errors++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  // Shapes of the review and model-check cases, offset into the frame
  task automatic draw_shapes(bit with_end_rows);
    // Five legs merged through one row (13 pixels)
    put_row(10, 11, 13, 100);
    put(11, 10, 110);
    put(11, 14, 120);
    put(12, 10, 130);
    put(12, 12, 140);
    put(12, 14, 150);
    put(13, 10, 160);
    put(13, 12, 170);
    put(13, 13, 180);
    put(14, 10, 190);
    put(14, 12, 200);

    // U shape, legs joined in the last row
    for (int row = 20; row < 26; row++) begin
      put(row, 30, 90);
      put(row, 36, 91);
    end
    put_row(26, 30, 36, 92);

    // Spiral, closed from the inside out
    put_row(40, 50, 60, 80);
    for (int row = 41; row <= 50; row++) begin
      put(row, 60, 81);
    end
    put_row(50, 52, 59, 82);
    for (int row = 44; row <= 49; row++) begin
      put(row, 52, 83);
    end
    put_row(44, 53, 57, 84);
    put(45, 57, 85);
    put(46, 57, 86);
    put(46, 55, 87);

    // Two merges at one pixel, and the model's cases
    put(60, 20, 100);
    put(60, 22, 101);
    put(61, 21, 102);
    put_row(64, 20, 23, 103);
    put(65, 20, 104);
    put(65, 23, 105);
    put(68, 21, 106);
    put(68, 23, 107);
    put(69, 20, 108);
    put(69, 22, 109);
    put(70, 23, 110);
    put(60, 40, 100);
    put(60, 42, 100);
    put(60, 44, 100);
    put(61, 41, 100);
    put(61, 43, 100);

    // Two folds delay the queue, so the run's second event reads the
    // label in the cycle after its first write
    put(72, 20, 120);
    put(72, 22, 121);
    put(73, 21, 122);
    put(73, 23, 123);

    // Clusters ending in columns 127 to 133, new ones in 0 to 3 later
    put_row(80, 127, 128, 300);
    put(81, 129, 301);
    put_row(80, 131, 133, 302);
    put(81, 132, 303);
    put_row(83, 0, 3, 304);
    put_row(84, 130, 133, 305);
    put(86, 1, 306);

    // A 20-row vertical track
    for (int row = 120; row < 140; row++) begin
      put(row, 70, 200 + row);
    end

    // Saturating charge: 140 samples of 4095
    put_row(150, 0, COLS - 1, 4095);
    put_row(151, 5, 10, 4095);

    if (with_end_rows) begin
      put_row(766, 60, 61, 400);
      put_row(767, 61, 62, 401);
      put(767, 133, 402);
    end
  endtask

  task automatic scenario_shapes();
    draw_shapes(1'b1);
    add_expected(COLS * ROWS, 1'b0, 1'b0);
    send_frame(COLS * ROWS);

    // Back to back, the closing pass runs beside row 0
    image.delete();
    put_row(0, 0, 5, 500);
    put(1, 3, 501);
    put_row(0, 128, 133, 502);
    put_row(766, 10, 12, 503);
    put_row(767, 12, 14, 504);
    add_expected(COLS * ROWS, 1'b1, 1'b0);
    send_frame(COLS * ROWS);

    // No frame follows: the pass alone closes rows 766 and 767
    idle(2000);
  endtask

  task automatic scenario_errors();
    // Frame cut at row 400 column 50
    put_row(399, 40, 60, 100);
    put_row(400, 30, 45, 101);
    put(400, 49, 102);
    put(398, 100, 103);
    put(399, 101, 104);
    put(300, 20, 105);
    add_expected(400 * COLS + 50, 1'b0, 1'b1);
    send_frame(400 * COLS + 50);

    // The frame that cut it is dropped, the next one is taken
    image.delete();
    put_row(5, 5, 9, 200);
    send_frame(500);
    put(766, 90, 201);
    put(767, 91, 202);
    add_expected(COLS * ROWS, 1'b1, 1'b0);
    send_frame(COLS * ROWS);

    // A frame of under one row is cut during the closing pass
    image.delete();
    put_row(0, 2, 6, 300);
    put(0, 20, 301);
    add_expected(60, 1'b0, 1'b1);
    send_frame(60);

    image.delete();
    send_frame(400);
    put(10, 10, 302);
    add_expected(COLS * ROWS, 1'b1, 1'b1);
    expected[name_of(1'b1, 10, 10, 10, 10)].truncated = 1'b0;
    send_frame(COLS * ROWS);
    idle(1000);
  endtask

  task automatic scenario_list();
    // Twelve bars of 30 pixels open together, more than the list holds
    for (int bar = 0; bar < 12; bar++) begin
      for (int row = 200; row < 210; row++) begin
        put_row(row, 10 + 10 * bar, 12 + 10 * bar, 60 + bar);
      end
    end

    // Comb under full rows, many joins
    for (int col = 0; col < COLS; col += 2) begin
      put(300, col, 100);
    end
    put_row(301, 0, COLS - 1, 100);
    for (int col = 1; col < COLS; col += 2) begin
      put(302, col, 100);
    end
    add_expected(COLS * ROWS, 1'b0, 1'b0);
    send_frame(COLS * ROWS);
    idle(3000);
  endtask

  task automatic scenario_queue();
    // Diagonal pairs three columns apart close faster than peak-and-split
    // serves them, while each pair writes one join. Closures wait and are
    // lost at a full queue, and the joins written meanwhile age the
    // stamps of the closures that wait.
    for (int row = 400; row < 440; row += 3) begin
      for (int col = 0; col < COLS - 1; col += 3) begin
        put(row, col, 200);
        put(row + 1, col + 1, 150);
      end
    end
    add_expected(COLS * ROWS, 1'b0, 1'b0);
    send_frame(COLS * ROWS);

    // A quiet frame after it must still be labeled and split
    image.delete();
    put_row(100, 20, 24, 300);
    put(101, 22, 310);
    add_expected(COLS * ROWS, 1'b1, 1'b0);
    send_frame(COLS * ROWS);
    idle(3000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string test;
    int    frames_expected;
    int    errors_expected;
    int    sof_dropped_samples;
    int    lost;

    if (!$value$plusargs("test=%s", test)) begin
      test = "shapes";
    end
    gaps          = test == "gaps";
    drops_allowed = test == "list" || test == "queue";

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    frames_expected     = 2;
    errors_expected     = 0;
    sof_dropped_samples = 0;
    if (test == "errors") begin
      scenario_errors();
      frames_expected     = 4;
      errors_expected     = 2;
      sof_dropped_samples = 499 + 399;
    end else if (test == "list") begin
      scenario_list();
      frames_expected = 1;
    end else if (test == "queue") begin
      scenario_queue();
    end else begin
      scenario_shapes();
    end

    foreach (expected[name]) begin
      if (!expected[name].seen && drops_allowed) begin
        lost++;
      end else if (!expected[name].seen) begin
        $display("ERROR cluster %s count %0d never closed", name, expected[name].count);
        errors++;
      end
    end

    if (list_free != 9'(LIST_SIZE)) begin
      $display("ERROR list_free %0d after the last closure", list_free);
      errors++;
    end

    if (event_total[cls_pkg::EV_FRAMES] != frames_expected
        || event_total[cls_pkg::EV_FRAME_ERRORS] != errors_expected
        || event_total[cls_pkg::EV_SAMPLES_DROPPED] != sof_dropped_samples
        || event_total[cls_pkg::EV_CLUSTERS] != closures + lost
        || event_total[cls_pkg::EV_CLOSURES_DROPPED] != lost) begin
      $display("ERROR counters frames %0d errors %0d samples dropped %0d clusters %0d closures lost %0d",
               event_total[cls_pkg::EV_FRAMES], event_total[cls_pkg::EV_FRAME_ERRORS],
               event_total[cls_pkg::EV_SAMPLES_DROPPED], event_total[cls_pkg::EV_CLUSTERS],
               event_total[cls_pkg::EV_CLOSURES_DROPPED]);
      errors++;
    end

    if (event_total[cls_pkg::EV_PIXELS_DROPPED] != 0 && !drops_allowed) begin
      $display("ERROR %0d pixels dropped", event_total[cls_pkg::EV_PIXELS_DROPPED]);
      errors++;
    end

    if (test == "list" && event_total[cls_pkg::EV_PIXELS_DROPPED] == 0) begin
      $display("ERROR the list never filled");
      errors++;
    end

    if (test == "queue") begin
      string quiet = name_of(1'b1, 100, 20, 101, 24);
      if (lost == 0 || !expected[quiet].seen) begin
        $display("ERROR closure queue never overflowed, or the quiet frame was lost");
        errors++;
      end
    end

    $display("test %s: %0d closures, %0d lost, %0d garbage chains, %0d stores, %0d pixels dropped",
             test, closures, lost, garbage, stores, event_total[cls_pkg::EV_PIXELS_DROPPED]);
    if (errors == 0) begin
      $display("PASS cls_strip_tb %s", test);
    end else begin
      $display("FAIL cls_strip_tb %s (%0d errors)", test, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL cls_strip_tb watchdog");
    $finish;
  end

endmodule
