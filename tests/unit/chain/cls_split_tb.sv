// ====================================================================
// cls_split_tb.sv
// Pixel list and peak-and-split unit testbench
// ====================================================================

module cls_split_tb;

  import cls_split_model_pkg::*;

  parameter int STRIP = 0;

  // Cycles the unit may spend on the lattice cluster: 360 from its last
  // sample, less 144 before the closure and 10 after the record queue.
  localparam int LATTICE_LIMIT  = 206;
  localparam int CLUSTER_LIMIT  = 100;
  localparam int WATCHDOG       = 400000;

  logic                       clk;
  logic                       rst_n;

  logic                       free_avail;
  logic [7:0]                 free_index;
  logic                       store_valid;
  cls_pkg::entry_t            store_entry;
  logic                       join_full;
  logic                       join_valid;
  logic [7:0]                 join_index;
  logic [7:0]                 join_link;
  logic [4:0]                 join_count;
  logic                       walk_req;
  logic [7:0]                 walk_addr;
  logic                       walk_grant;
  cls_pkg::entry_t            walk_data;
  logic                       free_valid;
  logic [7:0]                 free_addr;
  logic [8:0]                 list_free;

  logic                       close_valid;
  logic                       close_ready;
  cls_pkg::closure_t          close_entry;
  logic                       rec_valid;
  logic                       rec_ready;
  logic [63:0]                rec_data;
  logic                       ev_record;
  logic                       ev_record_dropped;

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------

  cls_pixel_list u_pixel_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .free_avail  (free_avail),
    .free_index  (free_index),
    .store_valid (store_valid),
    .store_entry (store_entry),
    .join_full   (join_full),
    .join_valid  (join_valid),
    .join_index  (join_index),
    .join_link   (join_link),
    .join_count  (join_count),
    .walk_req    (walk_req),
    .walk_addr   (walk_addr),
    .walk_grant  (walk_grant),
    .walk_data   (walk_data),
    .free_valid  (free_valid),
    .free_addr   (free_addr),
    .list_free   (list_free)
  );

  cls_peak_split #(
    .STRIP (STRIP)
  ) u_peak_split (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close_entry       (close_entry),
    .walk_req          (walk_req),
    .walk_addr         (walk_addr),
    .walk_grant        (walk_grant),
    .walk_data         (walk_data),
    .free_valid        (free_valid),
    .free_addr         (free_addr),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .ev_record         (ev_record),
    .ev_record_dropped (ev_record_dropped)
  );

  // ------------------------------------------------------------------
  // Clock, cycle count and watchdog
  // ------------------------------------------------------------------

  longint cycle;
  int     errors;

  initial begin
    clk = 1'b0;

    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cycle > WATCHDOG) begin
      $display("watchdog: no progress after %0d cycles", cycle);
      $display("FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Record and event monitor
  // ------------------------------------------------------------------

  record_list_t expected;
  int           records_taken;
  int           record_events;
  int           drop_events;
  longint       last_record_cycle;

  function automatic string describe(logic [63:0] word);
    cls_pkg::record_t record;

    record = word;
    return $sformatf("ovs %0d trn %0d drp %0d par %0d strip %0d y %0d x %0d q %0d n %0d peaks %0d",
                     record.oversize, record.truncated, record.dropped, record.parity, record.strip,
                     record.y, record.x, record.charge, record.pixels, record.peaks);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_record) begin
        record_events <= record_events + 1;
      end

      if (ev_record_dropped) begin
        drop_events <= drop_events + 1;
      end

      if (rec_valid && rec_ready) begin
        int found;

        found = -1;

        foreach (expected[i]) begin
          if (found < 0 && expected[i] == rec_data) begin
            found = i;
          end
        end

        if (found < 0) begin
          $display("unexpected record: %s", describe(rec_data));
          errors <= errors + 1;
        end else begin
          expected.delete(found);
        end

        records_taken     <= records_taken + 1;
        last_record_cycle <= cycle;
      end
    end
  end

  // ------------------------------------------------------------------
  // Closure feeder
  // ------------------------------------------------------------------

  cls_pkg::closure_t pending [$];
  cls_pkg::closure_t held [$];
  int                closures_taken;
  int                closures_popped;
  longint            last_accept_cycle;
  longint            busy_cycles;

  always @(posedge clk) begin
    if (close_valid && close_ready) begin
      closures_taken    <= closures_taken + 1;
      last_accept_cycle <= cycle;
    end

    if (!close_ready) begin
      busy_cycles <= busy_cycles + 1;
    end
  end

  always @(negedge clk) begin
    while (closures_popped < closures_taken) begin
      void'(pending.pop_front());
      closures_popped++;
    end

    close_valid = pending.size() != 0;
    close_entry = close_valid ? pending[0] : '0;
  end

  // ------------------------------------------------------------------
  // Store and join drivers
  // ------------------------------------------------------------------

  int store_gap;

  task automatic next_cycle();
    @(negedge clk);
    store_valid = 1'b0;
    join_valid  = 1'b0;
  endtask

  task automatic store(input cls_pkg::entry_t entry, output logic [7:0] index);
    next_cycle();

    for (int gap = $urandom_range(store_gap, 0); gap > 0; gap--) begin
      next_cycle();
    end

    while (!free_avail) begin
      next_cycle();
    end

    store_valid = 1'b1;
    store_entry = entry;
    index       = free_index;
  endtask

  task automatic join_chains(input logic [7:0] index, input logic [7:0] link);
    next_cycle();

    while (join_full) begin
      next_cycle();
    end

    join_valid = 1'b1;
    join_index = index;
    join_link  = link;
  endtask

  // Stores pixels as up to parts chains, then joins them into one
  task automatic build_chain(
    input  pixel_t     pixels [$],
    input  int         parts,
    output logic [7:0] head,
    output logic [7:0] tail
  );
    logic [7:0]      part_head [$];
    logic [7:0]      part_tail [$];
    logic [4:0]      join_target;
    cls_pkg::entry_t entry;
    logic [7:0]      index;
    int              part;

    if (parts > pixels.size()) begin
      parts = pixels.size();
    end

    foreach (pixels[i]) begin
      part = i * parts / pixels.size();

      entry         = '0;
      entry.sample  = 12'(pixels[i].sample);
      entry.col_low = 5'(pixels[i].col);
      entry.row_low = 5'(pixels[i].row);

      if (part_head.size() == part) begin
        entry.link = 8'($urandom);
        store(entry, index);
        part_head.push_back(index);
        part_tail.push_back(index);
      end else begin
        entry.link = part_head[part];
        store(entry, index);
        part_head[part] = index;
      end
    end

    join_target = join_count + 5'(parts - 1);

    for (int i = 0; i + 1 < parts; i++) begin
      join_chains(part_tail[i], part_head[i + 1]);
    end

    next_cycle();

    while (join_count != join_target) begin
      next_cycle();
    end

    head = part_head[0];
    tail = part_tail[parts - 1];
  endtask

  // Stores a cluster and queues its closure and its expected records
  task automatic submit(
    input pixel_t pixels [$],
    input int     stored,
    input bit     no_record,
    input bit     cut,
    input int     parts
  );
    pixel_t            chain [$];
    logic [7:0]        head;
    logic [7:0]        tail;
    bit                dropped;
    cls_pkg::closure_t closure;
    record_list_t      records;

    chain   = {};

    if (stored > 0) begin
      chain = pixels[0 : stored - 1];
    end

    dropped = stored < pixels.size() && stored < SPLIT_MAX;
    head    = '0;
    tail    = '0;

    if (stored > 0) begin
      build_chain(chain, parts, head, tail);
    end

    closure      = closure_of(pixels, stored > 0, no_record, dropped, cut, 1'($urandom));
    closure.head = head;
    closure.tail = tail;
    records      = expected_records(pixels, closure, STRIP);

    foreach (records[i]) begin
      expected.push_back(records[i]);
    end

    pending.push_back(closure);
  endtask

  task automatic submit_whole(input pixel_t pixels [$]);
    submit(pixels, pixels.size(), 1'b0, 1'b0, 1 + $urandom_range(2));
  endtask

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  task automatic wait_idle();
    int quiet;
    int waited;

    quiet  = 0;
    waited = 0;

    while (quiet < 8) begin
      next_cycle();
      waited++;

      if (waited == 20000) begin
        $display("not idle after %0d cycles: %0d closures waiting, list free %0d", waited, pending.size(), list_free);
        $display("FAIL");
        $finish;
      end

      if (pending.size() == 0 && close_ready && !rec_valid && list_free == 9'd256) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic finish_case(input string name, input int drops_allowed);
    wait_idle();

    if (expected.size() != drops_allowed) begin
      $display("%s: %0d expected records not received", name, expected.size());

      foreach (expected[i]) begin
        $display("  missing: %s", describe(expected[i]));
      end

      errors++;
    end

    expected = {};
    $display("case %s done, %0d records so far, list free %0d", name, records_taken, list_free);
  endtask

  // ------------------------------------------------------------------
  // Cluster shapes
  // ------------------------------------------------------------------

  function automatic pixel_t pixel(int col, int row, int sample);
    pixel_t result;

    result.col    = col;
    result.row    = row;
    result.sample = sample;
    return result;
  endfunction

  // A 3x3 electron around (col, row)
  function automatic pixel_list_t electron(int col, int row, int centre);
    pixel_list_t pixels;

    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        int weight;

        weight = (dr == 0 && dc == 0) ? centre : (dr == 0 || dc == 0) ? centre / 3 : centre / 9;
        pixels.push_back(pixel(col + dc, row + dr, weight + int'($urandom_range(20))));
      end
    end

    return pixels;
  endfunction

  // A connected blob grown at random from (col, row)
  function automatic pixel_list_t blob(int col, int row, int size, int sample_max);
    pixel_list_t pixels;
    pixel_t      next;
    bit          taken;

    pixels.push_back(pixel(col, row, 1 + $urandom_range(sample_max - 1)));

    while (pixels.size() < size) begin
      next     = pixels[$urandom_range(pixels.size() - 1)];
      next.col = next.col + int'($urandom_range(2)) - 1;
      next.row = next.row + int'($urandom_range(2)) - 1;
      taken    = next.col < 0 || next.col > 133 || next.row < 0 || next.row > 767;

      foreach (pixels[i]) begin
        if (pixels[i].col == next.col && pixels[i].row == next.row) begin
          taken = 1'b1;
        end
      end

      if (!taken) begin
        next.sample = 1 + $urandom_range(sample_max - 1);
        pixels.push_back(next);
      end
    end

    return pixels;
  endfunction

  // 18 peaks on even columns and rows, joined by 7 diagonal pixels
  function automatic pixel_list_t lattice(int col, int row);
    pixel_list_t pixels;
    int          bridge_col [7] = '{1, 5, 9, 1, 3, 7, 9};
    int          bridge_row [7] = '{1, 1, 1, 3, 3, 3, 3};

    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 6; i++) begin
        pixels.push_back(pixel(col + 2 * i, row + 2 * j, 900 + 37 * (6 * j + i)));
      end
    end

    for (int k = 0; k < 7; k++) begin
      pixels.push_back(pixel(col + bridge_col[k], row + bridge_row[k], 100 + 9 * k));
    end

    return pixels;
  endfunction

  function automatic pixel_list_t block(int col, int row, int width, int height, int sample_max);
    pixel_list_t pixels;

    for (int j = 0; j < height; j++) begin
      for (int i = 0; i < width; i++) begin
        pixels.push_back(pixel(col + i, row + j, 1 + $urandom_range(sample_max - 1)));
      end
    end

    return pixels;
  endfunction

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  task automatic case_single();
    submit_whole('{pixel(10, 5, 300)});
    submit_whole('{pixel(3, 767, 4095)});
    submit_whole('{pixel(130, 0, 1)});
    finish_case("single", 0);
  endtask

  task automatic case_electron();
    submit_whole(electron(40, 100, 1200));
    submit_whole(electron(64, 31, 3000));
    finish_case("electron", 0);
  endtask

  // Equal highest pixels: the lower column, then the lower row, wins
  task automatic case_tie();
    pixel_list_t pixels;

    pixels = '{pixel(60, 20, 90), pixel(61, 20, 200), pixel(62, 20, 200), pixel(63, 20, 80)};

    if (expected_records(pixels, closure_of(pixels, 1, 0, 0, 0, 0), STRIP).size() != 1) begin
      $display("tie: model gives other than one record");
      errors++;
    end

    submit_whole(pixels);
    submit_whole('{pixel(70, 40, 500), pixel(70, 41, 500), pixel(71, 41, 120)});
    submit_whole('{pixel(90, 50, 4095), pixel(91, 50, 4095), pixel(90, 51, 4095), pixel(91, 51, 4095)});
    finish_case("tie", 0);
  endtask

  task automatic case_lattice();
    pixel_list_t pixels;
    longint      latency;
    int          taken_before;

    pixels = lattice(50, 200);

    if (expected_records(pixels, closure_of(pixels, 1, 0, 0, 0, 0), STRIP).size() != 18) begin
      $display("lattice: model gives other than 18 records");
      errors++;
    end

    wait_idle();
    taken_before = closures_taken;
    submit(pixels, pixels.size(), 1'b0, 1'b0, 3);
    wait_idle();

    // Counted from the cycle in which close_valid rises
    latency = last_record_cycle - last_accept_cycle + 1;
    $display("FIGURE lattice_cycles %0d", latency);

    if (latency > LATTICE_LIMIT) begin
      $display("lattice: %0d cycles, over %0d", latency, LATTICE_LIMIT);
      errors++;
    end

    if (closures_taken != taken_before + 1) begin
      errors++;
    end

    finish_case("lattice", 0);
  endtask

  task automatic case_full_scratch();
    pixel_list_t pixels;

    pixels = block(20, 300, 8, 4, 60);
    pixels[9].sample  = 3000;
    pixels[22].sample = 2500;
    submit_whole(pixels);
    submit_whole(blob(100, 400, 32, 4095));
    finish_case("full scratch", 0);
  endtask

  // Oversize clusters store only their first 32 pixels
  task automatic case_oversize();
    submit(block(40, 500, 8, 5, 400), SPLIT_MAX, 1'b0, 1'b0, 2);
    submit(block(129, 520, 5, 7, 400), SPLIT_MAX, 1'b0, 1'b0, 2);
    submit(block(128, 540, 5, 7, 400), SPLIT_MAX, 1'b0, 1'b0, 2);
    submit(block(0, 560, 5, 8, 400), SPLIT_MAX, 1'b0, 1'b0, 2);
    submit(block(2, 580, 8, 8, 4095), SPLIT_MAX, 1'b0, 1'b0, 3);
    finish_case("oversize", 0);
  endtask

  task automatic case_dropped();
    submit(blob(70, 600, 12, 900), 8, 1'b0, 1'b0, 2);
    submit(blob(75, 620, 5, 900), 0, 1'b0, 1'b0, 1);
    submit(blob(132, 640, 6, 900), 3, 1'b0, 1'b0, 1);
    finish_case("dropped", 0);
  endtask

  // Peaks in halo columns count but give no record
  task automatic case_halo();
    submit_whole('{pixel(1, 10, 800), pixel(2, 10, 300), pixel(3, 10, 250), pixel(4, 10, 700), pixel(5, 11, 100)});
    submit_whole('{pixel(129, 12, 100), pixel(130, 12, 900), pixel(131, 12, 200), pixel(132, 12, 950), pixel(133, 13, 40)});
    submit_whole('{pixel(3, 30, 100), pixel(2, 30, 90), pixel(1, 31, 80), pixel(0, 31, 70), pixel(1, 30, 60)});
    submit_whole('{pixel(0, 40, 100), pixel(1, 40, 50), pixel(2, 41, 50)});
    finish_case("halo", 0);
  endtask

  // Records beyond the queue are dropped and counted, chains still freed
  task automatic case_back_pressure();
    int drops_before;
    int events_before;
    int taken_before;
    int lost;

    drops_before  = drop_events;
    events_before = record_events;
    taken_before  = records_taken;
    rec_ready     = 1'b0;

    submit(lattice(60, 700), 25, 1'b0, 1'b0, 2);
    submit_whole(electron(20, 720, 800));
    submit_whole('{pixel(30, 740, 50)});
    submit(block(90, 740, 6, 6, 300), SPLIT_MAX, 1'b0, 1'b0, 2);

    while (pending.size() != 0 || !close_ready || list_free != 9'd256) begin
      next_cycle();
    end

    repeat (8) begin
      next_cycle();
    end

    lost = drop_events - drops_before;
    $display("back pressure: %0d records queued, %0d dropped", record_events - events_before, lost);

    if (record_events - events_before != 4 || lost != expected.size() - 4) begin
      $display("back pressure: queue or drop count wrong");
      errors++;
    end

    rec_ready = 1'b1;
    finish_case("back pressure", lost);

    if (records_taken - taken_before != 4) begin
      $display("back pressure: %0d records taken, not 4", records_taken - taken_before);
      errors++;
    end
  endtask

  // Chains of dropped closures, linked together, are freed without records
  task automatic case_no_record();
    pixel_list_t pixels;

    pixels = blob(30, 100, 70, 4095);
    submit(pixels, 70, 1'b1, 1'b0, 3);
    submit(blob(80, 100, 5, 300), 5, 1'b1, 1'b0, 1);
    submit_whole(electron(100, 130, 700));
    finish_case("no record", 0);
  endtask

  // 9-pixel electrons, closed back to back
  task automatic case_throughput();
    int     taken_before;
    int     clusters;
    longint start;
    longint busy_before;
    real    per_cluster;
    real    busy_per_cluster;

    clusters  = 24;
    store_gap = 0;

    // Every chain is stored before the first closure is queued
    for (int i = 0; i < clusters; i++) begin
      pixel_list_t       pixels;
      logic [7:0]        head;
      logic [7:0]        tail;
      cls_pkg::closure_t closure;
      record_list_t      records;

      pixels = electron(10 + 5 * i, 10 + 4 * i, 600 + 50 * i);
      build_chain(pixels, 2, head, tail);
      closure      = closure_of(pixels, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      closure.head = head;
      closure.tail = tail;
      records      = expected_records(pixels, closure, STRIP);

      foreach (records[r]) begin
        expected.push_back(records[r]);
      end

      held.push_back(closure);
    end

    taken_before = records_taken;
    busy_before  = busy_cycles;
    next_cycle();
    start = cycle;

    foreach (held[i]) begin
      pending.push_back(held[i]);
    end

    held = {};
    wait_idle();
    per_cluster      = real'(last_record_cycle - start) / clusters;
    busy_per_cluster = real'(busy_cycles - busy_before) / clusters;
    $display("FIGURE cycles_per_cluster_9 %0.1f", per_cluster);
    $display("FIGURE busy_cycles_per_cluster_9 %0.1f", busy_per_cluster);

    if (per_cluster >= CLUSTER_LIMIT || records_taken - taken_before != clusters) begin
      $display("throughput: %0.1f cycles a cluster, %0d records", per_cluster, records_taken - taken_before);
      errors++;
    end

    finish_case("throughput", 0);
  endtask

  // Sustained-rate footprints of 1 to 25 pixels, mean about 9, stored
  // beside the walk of earlier clusters
  task automatic case_sustained(input int clusters);
    int     pixels_total;
    longint busy_before;

    pixels_total = 0;
    busy_before  = busy_cycles;

    for (int i = 0; i < clusters; i++) begin
      int size;

      size          = $urandom_range(9) == 0 ? 18 + $urandom_range(7) : 1 + $urandom_range(15);
      pixels_total += size;
      store_gap     = $urandom_range(6);
      submit(blob(8 + $urandom_range(117), 10 + $urandom_range(740), size, 2000), size, 1'b0, 1'b0, 2);
    end

    wait_idle();
    $display("FIGURE busy_cycles_per_cluster_mixed %0.1f", real'(busy_cycles - busy_before) / clusters);
    $display("sustained: %0d clusters of mean %0.1f pixels", clusters, real'(pixels_total) / clusters);
    finish_case("sustained", 0);
  endtask

  // Core reset in the middle of a walk: every port is closed while it
  // is asserted and in the cycle it ends, and all entries are free after
  task automatic case_reset();
    submit(lattice(40, 300), 25, 1'b0, 1'b0, 2);

    while (close_ready) begin
      next_cycle();
    end

    repeat (12) begin
      next_cycle();
    end

    rst_n = 1'b0;
    next_cycle();
    pending         = {};
    expected        = {};
    closures_popped = closures_taken;

    repeat (3) begin
      next_cycle();

      if (close_ready || free_avail || !join_full || rec_valid || walk_req || free_valid) begin
        $display("reset: a port is open in reset");
        errors++;
      end
    end

    rst_n = 1'b1;

    if (close_ready || free_avail || !join_full) begin
      $display("reset: a port is open in the cycle the reset ends");
      errors++;
    end

    if (list_free != 9'd256) begin
      $display("reset: list free %0d", list_free);
      errors++;
    end

    submit_whole(electron(80, 320, 900));
    finish_case("reset", 0);
  endtask

  // Random clusters of every kind, with stores beside the walk
  task automatic case_random(input int clusters);
    for (int i = 0; i < clusters; i++) begin
      pixel_list_t pixels;
      int          kind;
      int          size;
      int          stored;

      kind      = $urandom_range(9);
      size      = kind < 6 ? 1 + $urandom_range(31) : kind == 8 ? 2 + $urandom_range(38) : 33 + $urandom_range(20);
      pixels    = blob($urandom_range(133), $urandom_range(767), size, kind < 3 ? 6 : 4095);
      stored    = size > SPLIT_MAX ? SPLIT_MAX : size;
      store_gap = $urandom_range(3);

      // Dropped: fewer pixels stored than the cluster holds
      if (kind == 8) begin
        stored = $urandom_range(size - 1 < SPLIT_MAX - 1 ? size - 1 : SPLIT_MAX - 1);
      end

      submit(pixels, stored, kind == 9, $urandom_range(15) == 0, 1 + $urandom_range(3));
    end

    finish_case("random", 0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    errors        = 0;
    cycle         = 0;
    records_taken = 0;
    record_events = 0;
    drop_events   = 0;
    store_gap     = 0;
    closures_taken  = 0;
    closures_popped = 0;
    busy_cycles     = 0;
    rst_n         = 1'b0;
    store_valid   = 1'b0;
    store_entry   = '0;
    join_valid    = 1'b0;
    join_index    = '0;
    join_link     = '0;
    rec_ready     = 1'b1;

    repeat (4) begin
      @(negedge clk);
    end

    rst_n = 1'b1;

    repeat (2) begin
      @(negedge clk);
    end

    case_single();
    case_electron();
    case_tie();
    case_lattice();
    case_full_scratch();
    case_oversize();
    case_dropped();
    case_halo();
    case_back_pressure();
    case_no_record();
    case_throughput();
    case_sustained(150);
    case_reset();
    case_random(400);

    $display("%0d records, %0d queue events, %0d drops, %0d cycles", records_taken, record_events, drop_events, cycle);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end

    $finish;
  end

endmodule
