// ====================================================================
// cls_resolver.sv
// Cluster accumulators, chain joins and closure queue
// ====================================================================

module cls_resolver (
  input  logic                        clk,
  // The assertions' disable iff reads rst_n as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                        test_mode,

  // Events from the labeler
  input  logic [1:0]                  event_valid,
  input  cls_label_pkg::event_t       event_data [2],

  // Join port of the pixel list
  output logic                        join_valid,
  output logic [7:0]                  join_index,
  output logic [7:0]                  join_link,
  input  logic                        join_full,
  input  logic [5:0]                  join_count,
  output logic                        join_busy,

  // Clusters known to hold 32 pixels or more
  output logic                        cap_valid,
  output logic [7:0]                  cap_label,

  // Closed clusters to peak-and-split
  output logic                        close_valid,
  input  logic                        close_ready,
  output cls_pkg::closure_t           close_entry,

  // Counter events
  output logic                        ev_closures_dropped,
  output logic                        ev_clusters
);

  import cls_label_pkg::*;

  localparam int EVENT_DEPTH   = 4;
  localparam int JOIN_DEPTH    = 16;
  localparam int JOIN_BUSY     = 4;
  localparam int CLOSURE_DEPTH = 8;

  localparam acc_t EMPTY_ACC = '{
    spare:     2'd0,
    head:      8'd0,
    has_chain: 1'b0,
    dropped:   1'b0,
    truncated: 1'b0,
    row_min:   10'h3FF,
    col_max:   8'd0,
    col_min:   8'hFF,
    charge:    19'd0,
    count:     6'd0
  };

  // Checks start at the first reset. The flag has no load in the
  // netlist, and its initial value keeps a random start state from
  // tripping them before that reset.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // ------------------------------------------------------------------
  // Event queue
  // ------------------------------------------------------------------

  // A pixel queues two events at most, and two only at a run start
  // between two previous-row runs (two folds) or at the last column (a
  // fold and the run). A two-fold start needs its NW run untouched, so
  // the two pixels before it were inactive with no event at all: the one
  // before it has no run to end and its NW is not a run's last column.
  // Each pair of events is therefore preceded by an empty cycle, and
  // with one event taken every cycle the queue holds at most two. The
  // closing pass adds at most one event a cycle beside row 0's runs, at
  // most one in two cycles. Four entries leave room for join stalls.
  event_t             event_queue [EVENT_DEPTH];
  logic [1:0]         event_read;
  logic [1:0]         event_write;
  logic [2:0]         event_count;
  logic               event_pop;
  logic [2:0]         event_pushes;

  assign event_pushes = {2'd0, event_valid[0]} + {2'd0, event_valid[1]};

  // The first event goes to the write slot and the second to the one
  // after it, so each slot's source follows from the pointer alone
  for (genvar entry = 0; entry < EVENT_DEPTH; entry++) begin : g_event_entry
    logic   event_load;
    logic   event_first;
    logic   gated_clk;
    event_t held;

    assign event_first = event_write == 2'(entry);
    assign event_load  = (event_valid[0] && event_first)
                      || (event_valid[1] && event_write + 2'd1 == 2'(entry));

    cls_clock_gate u_clock_gate_event (
      .clk       (clk),
      .enable    (event_load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= event_first ? event_data[0] : event_data[1];
    end

    assign event_queue[entry] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_read  <= '0;
      event_write <= '0;
      event_count <= '0;
    end else begin
      event_write <= event_write + event_pushes[1:0];
      event_read  <= event_read + {1'b0, event_pop};
      event_count <= event_count + event_pushes - {2'd0, event_pop};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   event_count + event_pushes - {2'd0, event_pop} <= 3'(EVENT_DEPTH));

  // ------------------------------------------------------------------
  // Stage 0: issue table reads
  // ------------------------------------------------------------------

  event_t     head_event;
  logic       s1_valid;
  event_t     s1_event;
  logic       s2_valid;
  event_t     s2_event;
  logic [4:0] join_fill;
  logic       join_credit;

  assign head_event = event_queue[event_read];

  // Every event adds two joins at most, so leave room for the two in
  // flight and this one
  assign join_credit = 5'(join_fill) + 5'(2 * (32'(s1_valid) + 32'(s2_valid))) + 5'd2
                    <= 5'(JOIN_DEPTH);
  assign event_pop   = event_count != 3'd0 && join_credit;

  logic       read_en;
  logic [7:0] read_addr;

  assign read_en   = event_pop && !(head_event.kind == EVENT_RUN && head_event.fresh);
  assign read_addr = head_event.label;

  // ------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------

  logic [31:0] acc_rd_low;
  logic [31:0] acc_rd_high;
  logic [15:0] link_rd;
  logic        acc_wr_en;
  logic [7:0]  acc_wr_addr;
  acc_t        acc_wr_data;
  logic        link_wr_en;
  logic [7:0]  link_wr_addr;
  link_t       link_wr_data;

  cls_ram_label u_label_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (link_rd),
    .wr_en     (link_wr_en),
    .wr_addr   (link_wr_addr),
    .wr_data   (link_wr_data)
  );

  cls_ram_acc u_acc_ram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (acc_rd_low),
    .wr_en     (acc_wr_en),
    .wr_addr   (acc_wr_addr),
    .wr_data   (acc_wr_data[31:0])
  );

  cls_ram_acc u_acc_ram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (read_en),
    .rd_addr   (read_addr),
    .rd_data   (acc_rd_high),
    .wr_en     (acc_wr_en),
    .wr_addr   (acc_wr_addr),
    .wr_data   (acc_wr_data[63:32])
  );

  // ------------------------------------------------------------------
  // Stage 1: forwarding selects
  // ------------------------------------------------------------------

  // The macro returns no defined word for a read and a write of one
  // address in the same cycle, and a stale one for a write in the cycle
  // after the read. Both writes are kept and replace the read data. The
  // selects are compared here, one cycle early, against the write of
  // this cycle and the one before.
  logic        acc_last_valid;
  logic [7:0]  acc_last_addr;
  acc_t        acc_last_data;
  acc_t        acc_older_data;
  logic        link_last_valid;
  logic [7:0]  link_last_addr;
  link_t       link_last_data;
  link_t       link_older_data;

  logic        acc_use_last;
  logic        acc_use_older;
  logic        link_use_last;
  logic        link_use_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= event_pop;
      s2_valid <= s1_valid;
    end
  end

  // The event stages load only when their next value differs, which an
  // idle queue, whose head stands still, never gives
  logic s1_open;
  logic s2_open;
  logic s1_clk;
  logic s2_clk;

  assign s1_open = head_event != s1_event;
  assign s2_open = s1_event != s2_event;

  cls_clock_gate u_clock_gate_s1 (
    .clk       (clk),
    .enable    (s1_open),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  cls_clock_gate u_clock_gate_s2 (
    .clk       (clk),
    .enable    (s2_open),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_event <= head_event;
  end

  always_ff @(posedge s2_clk) begin
    s2_event <= s1_event;
  end

  always_ff @(posedge clk) begin
    acc_use_last   <= acc_wr_en && acc_wr_addr == s1_event.label;
    acc_use_older  <= acc_last_valid && acc_last_addr == s1_event.label;
    link_use_last  <= link_wr_en && link_wr_addr == s1_event.label;
    link_use_older <= link_last_valid && link_last_addr == s1_event.label;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last_valid  <= 1'b0;
      link_last_valid <= 1'b0;
    end else begin
      acc_last_valid  <= acc_wr_en;
      link_last_valid <= link_wr_en;
    end
  end

  // Held writes load only with a write, since a select never reads
  // them otherwise
  logic acc_last_clk;
  logic acc_older_clk;
  logic link_last_clk;
  logic link_older_clk;

  cls_clock_gate u_clock_gate_acc_last (
    .clk       (clk),
    .enable    (acc_wr_en),
    .test_mode (test_mode),
    .gated_clk (acc_last_clk)
  );

  cls_clock_gate u_clock_gate_acc_older (
    .clk       (clk),
    .enable    (acc_last_valid),
    .test_mode (test_mode),
    .gated_clk (acc_older_clk)
  );

  cls_clock_gate u_clock_gate_link_last (
    .clk       (clk),
    .enable    (link_wr_en),
    .test_mode (test_mode),
    .gated_clk (link_last_clk)
  );

  cls_clock_gate u_clock_gate_link_older (
    .clk       (clk),
    .enable    (link_last_valid),
    .test_mode (test_mode),
    .gated_clk (link_older_clk)
  );

  always_ff @(posedge acc_last_clk) begin
    acc_last_addr <= acc_wr_addr;
    acc_last_data <= acc_wr_data;
  end

  always_ff @(posedge acc_older_clk) begin
    acc_older_data <= acc_last_data;
  end

  always_ff @(posedge link_last_clk) begin
    link_last_addr <= link_wr_addr;
    link_last_data <= link_wr_data;
  end

  always_ff @(posedge link_older_clk) begin
    link_older_data <= link_last_data;
  end

  // ------------------------------------------------------------------
  // Stage 2: fold, write back, close
  // ------------------------------------------------------------------

  acc_t  base_acc;
  link_t base_link;

  always_comb begin
    if (acc_use_last) begin
      base_acc = acc_last_data;
    end else if (acc_use_older) begin
      base_acc = acc_older_data;
    end else begin
      base_acc = acc_t'({acc_rd_high, acc_rd_low});
    end

    if (link_use_last) begin
      base_link = link_last_data;
    end else if (link_use_older) begin
      base_link = link_older_data;
    end else begin
      base_link = link_t'(link_rd);
    end
  end

  // Folds of the current run wait here until the run's own event
  acc_t       pend_acc;
  logic [7:0] pend_tail;

  acc_t       run_acc;
  acc_t       prior_acc;
  logic [7:0] prior_tail;

  always_comb begin
    run_acc           = '0;
    run_acc.count     = s2_event.count;
    run_acc.charge    = s2_event.charge;
    run_acc.col_min   = s2_event.col_first;
    run_acc.col_max   = s2_event.col_last;
    run_acc.row_min   = s2_event.row;
    run_acc.truncated = s2_event.edge_col;
    run_acc.dropped   = s2_event.dropped;
    run_acc.has_chain = s2_event.has_chain;
    run_acc.head      = s2_event.head;

    prior_acc  = s2_event.fresh ? EMPTY_ACC : base_acc;
    prior_tail = base_link.tail;
  end

  // Bounds of three, with the three compares side by side rather than
  // one behind the other. Ties resolve as in a chain of two selects.
  function automatic logic [9:0] min_of_three(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic b_below_a;
    logic c_below_a;
    logic c_below_b;

    b_below_a = b < a;
    c_below_a = c < a;
    c_below_b = c < b;

    if (b_below_a) begin
      min_of_three = c_below_b ? c : b;
    end else begin
      min_of_three = c_below_a ? c : a;
    end
  endfunction

  function automatic logic [7:0] max_of_three(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    logic b_above_a;
    logic c_above_a;
    logic c_above_b;

    b_above_a = b > a;
    c_above_a = c > a;
    c_above_b = c > b;

    if (b_above_a) begin
      max_of_three = c_above_b ? c : b;
    end else begin
      max_of_three = c_above_a ? c : a;
    end
  endfunction

  // Chain fields are set by the caller
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic acc_t merge_three(input acc_t a, input acc_t b, input acc_t c);
    logic [7:0]  count_sum;
    logic [20:0] charge_sum;
    acc_t        result;

    count_sum  = {2'd0, a.count} + {2'd0, b.count} + {2'd0, c.count};
    charge_sum = {2'd0, a.charge} + {2'd0, b.charge} + {2'd0, c.charge};

    result           = a;
    result.count     = (count_sum > 8'd63) ? 6'd63 : count_sum[5:0];
    result.charge    = (charge_sum > 21'h7FFFF) ? 19'h7FFFF : charge_sum[18:0];
    result.col_min   = 8'(min_of_three(10'(a.col_min), 10'(b.col_min), 10'(c.col_min)));
    result.col_max   = max_of_three(a.col_max, b.col_max, c.col_max);
    result.row_min   = min_of_three(a.row_min, b.row_min, c.row_min);
    result.truncated = a.truncated || b.truncated || c.truncated;
    result.dropped   = a.dropped || b.dropped || c.dropped;
    result.spare     = 2'd0;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic       is_run;
  logic       is_fold;
  logic       is_close;
  acc_t       merged;
  acc_t       folded;
  logic [7:0] merged_tail;
  logic [7:0] folded_tail;

  logic       join_a_valid;
  logic [7:0] join_a_index;
  logic [7:0] join_a_link;
  logic       join_b_valid;
  logic [7:0] join_b_index;
  logic [7:0] join_b_link;

  assign is_run   = s2_valid && s2_event.kind == EVENT_RUN;
  assign is_fold  = s2_valid && s2_event.kind == EVENT_FOLD;
  assign is_close = s2_valid && s2_event.kind == EVENT_CLOSE;

  // Closure queue and garbage chain state, used below
  logic       closure_full;
  logic       garbage_valid;
  logic [7:0] garbage_head;
  logic [7:0] garbage_tail;
  logic       close_push;
  logic       close_lost;

  assign close_push = is_close && !closure_full;
  assign close_lost = is_close && closure_full;

  always_comb begin
    merged       = merge_three(prior_acc, pend_acc, run_acc);
    folded       = merge_three(pend_acc, base_acc, EMPTY_ACC);
    join_a_valid = 1'b0;
    join_a_index = '0;
    join_a_link  = '0;
    join_b_valid = 1'b0;
    join_b_index = '0;
    join_b_link  = '0;

    // Run event: the run's chain, then the folds', then the label's own
    merged.has_chain = run_acc.has_chain || pend_acc.has_chain || prior_acc.has_chain;
    if (run_acc.has_chain) begin
      merged.head = run_acc.head;
    end else if (pend_acc.has_chain) begin
      merged.head = pend_acc.head;
    end else begin
      merged.head = prior_acc.head;
    end

    if (prior_acc.has_chain) begin
      merged_tail = prior_tail;
    end else if (pend_acc.has_chain) begin
      merged_tail = pend_tail;
    end else begin
      merged_tail = s2_event.tail;
    end

    // Fold event: the folds so far, then the folded label's chain
    folded.has_chain = pend_acc.has_chain || base_acc.has_chain;
    folded.head      = pend_acc.has_chain ? pend_acc.head : base_acc.head;
    folded_tail      = base_acc.has_chain ? base_link.tail : pend_tail;

    if (is_run) begin
      join_a_valid = run_acc.has_chain && pend_acc.has_chain;
      join_a_index = s2_event.tail;
      join_a_link  = pend_acc.head;
      join_b_valid = prior_acc.has_chain && (run_acc.has_chain || pend_acc.has_chain);
      join_b_index = pend_acc.has_chain ? pend_tail : s2_event.tail;
      join_b_link  = prior_acc.head;
    end else if (is_fold) begin
      join_a_valid = pend_acc.has_chain && base_acc.has_chain;
      join_a_index = pend_tail;
      join_a_link  = base_acc.head;
    end else if (close_lost && base_acc.has_chain && garbage_valid) begin
      join_a_valid = 1'b1;
      join_a_index = base_link.tail;
      join_a_link  = garbage_head;
    end
  end

  assign acc_wr_en           = is_run;
  assign acc_wr_addr         = s2_event.label;
  assign acc_wr_data         = merged;
  assign link_wr_en          = is_run || is_fold;
  assign link_wr_addr        = s2_event.label;
  assign link_wr_data.parent = is_run ? s2_event.label : s2_event.target;
  assign link_wr_data.tail   = is_run ? merged_tail : base_link.tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_acc <= EMPTY_ACC;
    end else if (is_run) begin
      pend_acc <= EMPTY_ACC;
    end else if (is_fold) begin
      pend_acc <= folded;
    end
  end

  always_ff @(posedge clk) begin
    if (is_fold) begin
      pend_tail <= folded_tail;
    end
  end

  // Every label read is a root, because the labeler replaces a folded
  // label in every row entry in the cycle of the fold
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   s2_valid && !(s2_event.kind == EVENT_RUN && s2_event.fresh)
                   |-> base_link.parent == s2_event.label);

  // ------------------------------------------------------------------
  // Join queue
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [7:0] index;
    logic [7:0] link;
  } join_t;

  join_t      join_queue [JOIN_DEPTH];
  logic [3:0] join_read;
  logic [3:0] join_write;
  logic [5:0] join_pushed;
  logic [5:0] join_pushed_next;
  logic       join_pop;
  logic [1:0] join_pushes;
  join_t      join_first;
  join_t      join_second;

  always_comb begin
    join_first  = join_t'({join_a_index, join_a_link});
    join_second = join_t'({join_b_index, join_b_link});
    if (!join_a_valid) begin
      join_first = join_second;
    end
  end

  assign join_pushes      = {1'b0, join_a_valid} + {1'b0, join_b_valid};
  assign join_pushed_next = join_pushed + {4'd0, join_pushes};
  assign join_pop         = join_fill != 5'd0 && !join_full;
  assign join_valid       = join_pop;
  assign join_index       = join_queue[join_read].index;
  assign join_link        = join_queue[join_read].link;

  // The pixel list writes a join only in a cycle without a pixel store,
  // and its own queue fills first. Stores stop at four waiting joins. The
  // other twelve entries take the joins of events already issued, so the
  // credit above does not hold the event queue while pixels are dropped.
  // With fewer, a chain of single-pixel links stalls an event every few
  // links and overruns the event queue.
  assign join_busy        = join_fill >= 5'(JOIN_BUSY);

  // As in the event queue, the first join goes to the write slot
  for (genvar entry = 0; entry < JOIN_DEPTH; entry++) begin : g_join_entry
    logic  join_load;
    logic  join_slot_first;
    logic  gated_clk;
    join_t held;

    assign join_slot_first = join_write == 4'(entry);
    assign join_load       = (join_pushes != 2'd0 && join_slot_first)
                          || (join_pushes == 2'd2 && join_write + 4'd1 == 4'(entry));

    cls_clock_gate u_clock_gate_join (
      .clk       (clk),
      .enable    (join_load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= join_slot_first ? join_first : join_second;
    end

    assign join_queue[entry] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_read   <= '0;
      join_write  <= '0;
      join_fill   <= '0;
      join_pushed <= '0;
    end else begin
      join_write  <= join_write + {2'd0, join_pushes};
      join_read   <= join_read + {3'd0, join_pop};
      join_fill   <= join_fill + {3'd0, join_pushes} - {4'd0, join_pop};
      join_pushed <= join_pushed_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   join_fill + {3'd0, join_pushes} <= 5'(JOIN_DEPTH));

  // ------------------------------------------------------------------
  // Closure queue
  // ------------------------------------------------------------------

  typedef struct packed {
    cls_pkg::closure_t closure;
    logic [5:0]        joins;
  } waiting_t;

  waiting_t   closure_queue [CLOSURE_DEPTH];
  logic [2:0] closure_read;
  logic [2:0] closure_write;
  logic [3:0] closure_fill;
  logic       closure_push;
  logic       closure_pop;
  logic       garbage_push;
  waiting_t   closure_new;
  logic [CLOSURE_DEPTH-1:0] joins_done;
  logic [CLOSURE_DEPTH-1:0] joins_done_next;

  assign closure_full = closure_fill == 4'(CLOSURE_DEPTH);
  assign garbage_push = garbage_valid && !close_push && !closure_full;
  assign closure_push = close_push || garbage_push;

  always_comb begin
    closure_new                   = '0;
    closure_new.joins             = join_pushed_next;
    if (close_push) begin
      closure_new.closure.has_chain = base_acc.has_chain;
      closure_new.closure.head      = base_acc.head;
      closure_new.closure.tail      = base_link.tail;
      closure_new.closure.charge    = base_acc.charge;
      closure_new.closure.count     = base_acc.count;
      closure_new.closure.col_min   = base_acc.col_min;
      closure_new.closure.col_max   = base_acc.col_max;
      closure_new.closure.row_min   = base_acc.row_min;
      closure_new.closure.row_max   = s2_event.row;
      closure_new.closure.truncated = base_acc.truncated || s2_event.cut;
      closure_new.closure.dropped   = base_acc.dropped;
      closure_new.closure.parity    = s2_event.parity;
    end else begin
      closure_new.closure.has_chain = 1'b1;
      closure_new.closure.no_record = 1'b1;
      closure_new.closure.head      = garbage_head;
      closure_new.closure.tail      = garbage_tail;
    end
  end

  // Hand a closure on once the pixel list has written its joins. The
  // stamps are compared modulo 64, which holds only while fewer than 32
  // joins are outstanding, so every entry latches its result the cycle
  // its joins are done. A stamp left to age behind a busy head would
  // otherwise wrap and hold the queue for good.
  always_comb begin
    for (int slot = 0; slot < CLOSURE_DEPTH; slot++) begin
      logic [5:0] behind;
      behind                = join_count - closure_queue[slot].joins;
      joins_done_next[slot] = joins_done[slot] || behind < 6'd32;
    end
  end

  assign close_valid   = closure_fill != 4'd0 && joins_done_next[closure_read];
  assign close_entry  = closure_queue[closure_read].closure;
  assign closure_pop  = close_valid && close_ready;

  for (genvar entry = 0; entry < CLOSURE_DEPTH; entry++) begin : g_closure_entry
    logic     gated_clk;
    waiting_t held;

    cls_clock_gate u_clock_gate_closure (
      .clk       (clk),
      .enable    (closure_push && closure_write == 3'(entry)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= closure_new;
    end

    assign closure_queue[entry] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closure_read  <= '0;
      closure_write <= '0;
      closure_fill  <= '0;
      joins_done    <= '0;
    end else begin
      closure_write <= closure_write + {2'd0, closure_push};
      closure_read  <= closure_read + {2'd0, closure_pop};
      closure_fill  <= closure_fill + {3'd0, closure_push} - {3'd0, closure_pop};
      joins_done    <= joins_done_next;
      if (closure_pop) begin
        joins_done[closure_read] <= 1'b0;
      end
      if (closure_push) begin
        joins_done[closure_write] <= 1'b0;
      end
    end
  end

  // Joins outstanding between the two queues stay under the stamp range
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   6'(join_pushed - join_count) < 6'd32);

  // A lost closure's chain goes onto the garbage chain with one join
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      garbage_valid <= 1'b0;
    end else if (close_lost && base_acc.has_chain) begin
      garbage_valid <= 1'b1;
    end else if (garbage_push) begin
      garbage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_lost && base_acc.has_chain) begin
      garbage_head <= base_acc.head;
      if (!garbage_valid) begin
        garbage_tail <= base_link.tail;
      end
    end
  end

  // ------------------------------------------------------------------
  // Size feedback to the labeler
  // ------------------------------------------------------------------

  // Counts only grow, so a merged count of 32 or more means the cluster
  // is already too large to split and its later pixels need no storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= (is_run && merged.count >= 6'(cls_pkg::SPLIT_MAX))
                || (is_fold && folded.count >= 6'(cls_pkg::SPLIT_MAX));
    end
  end

  always_ff @(posedge clk) begin
    cap_label <= is_fold ? s2_event.target : s2_event.label;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_closures_dropped <= 1'b0;
      ev_clusters         <= 1'b0;
    end else begin
      ev_closures_dropped <= close_lost;
      ev_clusters         <= is_close;
    end
  end

endmodule
