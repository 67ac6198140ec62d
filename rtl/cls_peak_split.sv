// ====================================================================
// cls_peak_split.sv
// Chain walk, steepest-ascent split and record build
// ====================================================================

module cls_peak_split #(
  parameter int STRIP = 0
) (
  input  logic                 clk,
  // The assertions' disable iff reads rst_n as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 test_mode,

  // Closed clusters
  input  logic                 close_valid,
  output logic                 close_ready,
  input  cls_pkg::closure_t    close_entry,

  // Walk port of the pixel list
  output logic                 walk_req,
  output logic [7:0]           walk_addr,
  input  logic                 walk_grant,
  input  cls_pkg::entry_t      walk_data,
  output logic                 free_valid,
  output logic [7:0]           free_addr,

  // Record queue
  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [63:0]          rec_data,

  // Counter events
  output logic                 ev_record,
  output logic                 ev_record_dropped
);

  localparam int SLOTS = cls_pkg::SPLIT_MAX;

  // Tile column of lane column 0, in eighths of a pixel
  localparam int X_BASE = 8 * (128 * STRIP - cls_pkg::HALO);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WALK,
    PHASE_ASSIGN,
    PHASE_SUM
  } phase_t;

  function automatic logic [4:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        encode = encode | 5'(slot);
      end
    end
  endfunction

  // Lowest set bit, with the bits below each one found as a prefix OR
  // in five steps instead of the carry chain of an increment
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_one = bits & ~below;
  endfunction

  phase_t            phase;
  logic              split;

  // Cell vectors
  logic [SLOTS-1:0]  cell_above;
  logic [SLOTS-1:0]  cell_valid;
  logic [SLOTS-1:0]  cell_latched;
  logic [SLOTS-1:0]  cell_record_peak;
  logic [SLOTS-1:0]  cell_member;
  logic [11:0]       cell_sample [SLOTS];
  logic [4:0]        cell_col    [SLOTS];
  logic [4:0]        cell_row    [SLOTS];
  logic [4:0]        cell_label  [SLOTS];

  // The entry's spare bits are always 0, and no slot follows the last
  logic [1:0] unused_spare;
  logic       unused_last_above;

  assign unused_spare      = walk_data.spare;
  assign unused_last_above = cell_above[SLOTS - 1];

  // ------------------------------------------------------------------
  // Closure intake
  // ------------------------------------------------------------------

  logic       out_of_reset;
  logic       accept;
  logic       oversize_in;
  logic       split_in;
  logic [8:0] column_sum_in;
  logic       centre_own_in;
  logic       bbox_record_in;
  logic [4:0] own_low;
  logic [4:0] own_high;
  logic       own_none;

  assign close_ready    = out_of_reset && phase == PHASE_IDLE;
  assign accept         = close_valid && close_ready;
  assign oversize_in    = close_entry.count > 6'(SLOTS);
  assign split_in       = close_entry.has_chain && !close_entry.no_record && !close_entry.dropped && !oversize_in;
  assign column_sum_in  = {1'b0, close_entry.col_min} + {1'b0, close_entry.col_max};
  assign centre_own_in  = column_sum_in[8:1] >= 8'(cls_pkg::OWN_FIRST) && column_sum_in[8:1] <= 8'(cls_pkg::OWN_LAST);
  assign bbox_record_in = !close_entry.no_record && (close_entry.dropped || oversize_in) && centre_own_in;

  logic [7:0] cluster_tail;
  logic [7:0] cluster_col_min;
  logic [9:0] cluster_row_min;
  logic [5:0] cluster_count;
  logic       cluster_truncated;
  logic       cluster_parity;

  // No closure is taken in reset or in the cycle it ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  logic cluster_clk;

  cls_clock_gate u_clock_gate_cluster (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    cluster_tail      <= close_entry.tail;
    cluster_col_min   <= close_entry.col_min;
    cluster_row_min   <= close_entry.row_min;
    cluster_count     <= close_entry.count;
    cluster_truncated <= close_entry.truncated;
    cluster_parity    <= close_entry.parity;
  end

  // Own columns as a window of column offsets
  always_ff @(posedge cluster_clk) begin
    own_none <= close_entry.col_min > 8'(cls_pkg::OWN_LAST);

    if (close_entry.col_min >= 8'(cls_pkg::OWN_FIRST)) begin
      own_low <= '0;
    end else begin
      own_low <= 5'(8'(cls_pkg::OWN_FIRST) - close_entry.col_min);
    end

    if (close_entry.col_min + 8'd31 <= 8'(cls_pkg::OWN_LAST)) begin
      own_high <= 5'd31;
    end else begin
      own_high <= 5'(8'(cls_pkg::OWN_LAST) - close_entry.col_min);
    end
  end

  // ------------------------------------------------------------------
  // Chain walk
  // ------------------------------------------------------------------

  logic       issue_pending;
  logic [7:0] next_addr;
  logic [1:0] inflight;
  logic [1:0] inflight_last;
  logic [7:0] inflight_addr [2];
  logic       arrive;
  logic       arrive_last;
  logic       walk_finished;
  logic [5:0] walk_count;

  assign arrive      = inflight[1];
  assign arrive_last = inflight_last[1];
  assign walk_req    = issue_pending || (arrive && !arrive_last);
  assign walk_addr   = issue_pending ? next_addr : walk_data.link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      inflight      <= '0;
      walk_finished <= 1'b0;
      free_valid    <= 1'b0;
    end else begin
      inflight   <= {inflight[0], walk_grant};
      free_valid <= arrive;

      if (accept) begin
        issue_pending <= close_entry.has_chain;
      end else if (walk_grant) begin
        issue_pending <= 1'b0;
      end else if (arrive && !arrive_last) begin
        issue_pending <= 1'b1;
      end

      if (accept) begin
        walk_finished <= 1'b0;
      end else if (arrive && arrive_last) begin
        walk_finished <= 1'b1;
      end
    end
  end

  // Each address comes from the previous read, so a link takes two cycles
  always_ff @(posedge clk) begin
    if (accept) begin
      next_addr <= close_entry.head;
    end else if (arrive && !walk_grant) begin
      next_addr <= walk_data.link;
    end

    inflight_addr[0] <= walk_addr;
    inflight_addr[1] <= inflight_addr[0];
    inflight_last    <= {inflight_last[0], walk_addr == cluster_tail};
    free_addr        <= inflight_addr[1];
  end

  // ------------------------------------------------------------------
  // Scratch insertion
  // ------------------------------------------------------------------

  // An arriving pixel is registered and inserted in rank order in the
  // next cycle, before the next pixel can arrive.

  logic        insert;
  logic [11:0] insert_sample;
  logic [4:0]  insert_col;
  logic [4:0]  insert_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= '0;
      insert     <= 1'b0;
    end else begin
      if (accept) begin
        walk_count <= '0;
      end else if (arrive && split && !walk_count[5]) begin
        walk_count <= walk_count + 1'b1;
      end

      insert <= arrive && split && !walk_count[5];
    end
  end

  logic arrive_clk;

  cls_clock_gate u_clock_gate_arrive (
    .clk       (clk),
    .enable    (arrive),
    .test_mode (test_mode),
    .gated_clk (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    insert_sample <= walk_data.sample;
    insert_col    <= walk_data.col_low - cluster_col_min[4:0];
    insert_row    <= walk_data.row_low - cluster_row_min[4:0];
  end

  // ------------------------------------------------------------------
  // Assignment in rank order
  // ------------------------------------------------------------------

  logic [4:0]       order_index;
  logic             order_all;
  logic             select_valid;
  logic [4:0]       select_index;
  logic [SLOTS-1:0] select_later;
  logic [4:0]       select_col;
  logic [4:0]       select_row;
  logic [4:0]       select_label;
  logic             select_latched;
  logic [4:0]       assign_label;
  logic             assign_own;
  logic [5:0]       peak_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_index  <= '0;
      order_all    <= 1'b0;
      select_valid <= 1'b0;
      peak_total   <= '0;
    end else begin
      select_valid <= phase == PHASE_ASSIGN && !order_all;

      if (accept) begin
        order_index <= '0;
        order_all   <= 1'b0;
        peak_total  <= '0;
      end else if (phase == PHASE_ASSIGN && !order_all) begin
        order_index <= order_index + 1'b1;
        order_all   <= 6'(order_index) + 1'b1 == walk_count;
      end

      if (select_valid && !select_latched) begin
        peak_total <= peak_total + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_index <= order_index;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_later[slot] = 5'(slot) > select_index;
    end
  end

  assign select_col     = cell_col[select_index];
  assign select_row     = cell_row[select_index];
  assign select_label   = cell_label[select_index];
  assign select_latched = cell_latched[select_index];
  assign assign_label   = select_latched ? select_label : select_index;
  assign assign_own     = !own_none && select_col >= own_low && select_col <= own_high;

  // ------------------------------------------------------------------
  // Per-peak sums
  // ------------------------------------------------------------------

  logic [SLOTS-1:0] pick_onehot;
  logic [SLOTS-1:0] peak_onehot;
  logic [4:0]       peak_label;
  logic             member_any;
  logic             peak_left;
  logic             pick;
  logic             pick_last;
  logic [11:0]      pick_sample;
  logic [4:0]       pick_col;
  logic [4:0]       pick_row;
  logic             load_peak;
  logic             first_pending;
  logic             operand_valid;
  logic             operand_first;
  logic             operand_last;
  logic [11:0]      operand_sample;
  logic [4:0]       operand_col;
  logic [4:0]       operand_row;
  logic             sum_stall;
  logic             sum_step;
  logic             sums_full;
  logic [16:0]      sum_charge;
  logic [21:0]      sum_x;
  logic [21:0]      sum_y;
  logic [5:0]       sum_pixels;
  logic [16:0]      product_x;
  logic [16:0]      product_y;
  logic             centroid_start;
  logic             centroid_ready;
  logic             centroid_busy;

  assign member_any  = |cell_member;
  assign peak_left   = |cell_record_peak;
  assign pick_onehot = lowest_one(cell_member);
  assign peak_onehot = lowest_one(cell_record_peak);
  assign peak_label  = encode(peak_onehot);
  assign pick        = phase == PHASE_SUM && member_any && !sum_stall;
  assign load_peak   = phase == PHASE_SUM && peak_left && (!member_any || (pick && pick_last));

  // Pick one pixel a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      if (load_peak) begin
        first_pending <= 1'b1;
      end else if (pick) begin
        first_pending <= 1'b0;
      end

      if (!sum_stall) begin
        operand_valid <= pick;
      end
    end
  end

  // Operand select as a tree of two-way selects, lowest member first.
  // Leaves are nodes SLOTS-1 onwards, and node n has children 2n+1 and
  // 2n+2. With no member the tree gives the last slot, which no pick
  // loads.
  typedef struct packed {
    logic        any;
    logic        several;
    logic [11:0] sample;
    logic [4:0]  col;
    logic [4:0]  row;
  } pick_node_t;

  pick_node_t pick_node [2 * SLOTS - 1];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_node[SLOTS - 1 + slot].any     = cell_member[slot];
      pick_node[SLOTS - 1 + slot].several = 1'b0;
      pick_node[SLOTS - 1 + slot].sample  = cell_sample[slot];
      pick_node[SLOTS - 1 + slot].col     = cell_col[slot];
      pick_node[SLOTS - 1 + slot].row     = cell_row[slot];
    end

    for (int node = SLOTS - 2; node >= 0; node--) begin
      pick_node[node].any     = pick_node[2 * node + 1].any || pick_node[2 * node + 2].any;
      pick_node[node].several = pick_node[2 * node + 1].several || pick_node[2 * node + 2].several
                             || (pick_node[2 * node + 1].any && pick_node[2 * node + 2].any);
      if (pick_node[2 * node + 1].any) begin
        pick_node[node].sample = pick_node[2 * node + 1].sample;
        pick_node[node].col    = pick_node[2 * node + 1].col;
        pick_node[node].row    = pick_node[2 * node + 1].row;
      end else begin
        pick_node[node].sample = pick_node[2 * node + 2].sample;
        pick_node[node].col    = pick_node[2 * node + 2].col;
        pick_node[node].row    = pick_node[2 * node + 2].row;
      end
    end
  end

  assign pick_sample = pick_node[0].sample;
  assign pick_col    = pick_node[0].col;
  assign pick_row    = pick_node[0].row;
  assign pick_last   = !pick_node[0].several;

  logic pick_clk;

  cls_clock_gate u_clock_gate_pick (
    .clk       (clk),
    .enable    (pick),
    .test_mode (test_mode),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    operand_first  <= first_pending;
    operand_last   <= pick_last;
    operand_sample <= pick_sample;
    operand_col    <= pick_col;
    operand_row    <= pick_row;
  end

  // Multiply and accumulate. The first pixel of a peak waits while the
  // previous peak's sums are not yet taken by the divider.
  assign centroid_start = sums_full && centroid_ready;
  assign sum_stall      = operand_valid && operand_first && sums_full && !centroid_start;
  assign sum_step       = operand_valid && !sum_stall;
  assign product_x      = operand_sample * operand_col;
  assign product_y      = operand_sample * operand_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_full <= 1'b0;
    end else if (sum_step && operand_last) begin
      sums_full <= 1'b1;
    end else if (centroid_start) begin
      sums_full <= 1'b0;
    end
  end

  logic sum_clk;

  cls_clock_gate u_clock_gate_sum (
    .clk       (clk),
    .enable    (sum_step),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (operand_first) begin
      sum_charge <= 17'(operand_sample);
      sum_x      <= 22'(product_x);
      sum_y      <= 22'(product_y);
      sum_pixels <= 6'd1;
    end else begin
      sum_charge <= sum_charge + 17'(operand_sample);
      sum_x      <= sum_x + 22'(product_x);
      sum_y      <= sum_y + 22'(product_y);
      sum_pixels <= sum_pixels + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Centroid division
  // ------------------------------------------------------------------

  logic        centroid_done;
  logic [7:0]  quotient_x;
  logic [7:0]  quotient_y;
  logic [16:0] done_charge;
  logic [5:0]  done_pixels;

  cls_split_centroid u_centroid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (centroid_start),
    .charge      (sum_charge),
    .moment_x    (sum_x),
    .moment_y    (sum_y),
    .pixels      (sum_pixels),
    .ready       (centroid_ready),
    .busy        (centroid_busy),
    .done        (centroid_done),
    .quotient_x  (quotient_x),
    .quotient_y  (quotient_y),
    .done_charge (done_charge),
    .done_pixels (done_pixels)
  );

  // ------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------

  logic sum_finished;

  assign sum_finished = !peak_left && !member_any && !operand_valid && !sums_full && !centroid_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      split <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            split <= split_in;

            if (close_entry.has_chain) begin
              phase <= PHASE_WALK;
            end
          end
        end

        PHASE_WALK: begin
          if (!split && arrive && arrive_last) begin
            phase <= PHASE_IDLE;
          end else if (split && walk_finished && !insert) begin
            phase <= PHASE_ASSIGN;
          end
        end

        PHASE_ASSIGN: begin
          if (order_all && select_valid) begin
            phase <= PHASE_SUM;
          end
        end

        PHASE_SUM: begin
          if (sum_finished) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Scratch cells
  // ------------------------------------------------------------------


  // The slots' state flops load only in a cycle with one of the
  // broadcasts that can change them: a new cluster, an insertion, an
  // assignment, a peak's sums or a member pick. The label of each slot
  // stays on the free clock.
  logic state_open;
  logic state_clk;

  assign state_open = accept || insert || select_valid || load_peak || pick || !rst_n;

  cls_clock_gate u_clock_gate_state (
    .clk       (clk),
    .enable    (state_open),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_cell
    logic        before_above;
    logic        before_valid;
    logic [11:0] before_sample;
    logic [4:0]  before_col;
    logic [4:0]  before_row;

    if (slot == 0) begin : g_first
      assign before_above  = 1'b0;
      assign before_valid  = 1'b0;
      assign before_sample = '0;
      assign before_col    = '0;
      assign before_row    = '0;
    end else begin : g_next
      assign before_above  = cell_above[slot - 1];
      assign before_valid  = cell_valid[slot - 1];
      assign before_sample = cell_sample[slot - 1];
      assign before_col    = cell_col[slot - 1];
      assign before_row    = cell_row[slot - 1];
    end

    cls_split_cell #(
      .INDEX (slot)
    ) u_cell (
      .clk           (clk),
      .state_clk     (state_clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .clear         (accept),
      .insert        (insert),
      .insert_sample (insert_sample),
      .insert_col    (insert_col),
      .insert_row    (insert_row),
      .before_above  (before_above),
      .before_valid  (before_valid),
      .before_sample (before_sample),
      .before_col    (before_col),
      .before_row    (before_row),
      .above         (cell_above[slot]),
      .assign_valid  (select_valid),
      .assign_index  (select_index),
      .assign_later  (select_later[slot]),
      .assign_col    (select_col),
      .assign_row    (select_row),
      .assign_label  (assign_label),
      .assign_own    (assign_own),
      .peak_take     (load_peak && peak_onehot[slot]),
      .member_load   (load_peak),
      .member_label  (peak_label),
      .member_take   (pick && pick_onehot[slot]),
      .valid         (cell_valid[slot]),
      .sample        (cell_sample[slot]),
      .col           (cell_col[slot]),
      .row           (cell_row[slot]),
      .latched       (cell_latched[slot]),
      .label         (cell_label[slot]),
      .record_peak   (cell_record_peak[slot]),
      .member        (cell_member[slot])
    );
  end

  // ------------------------------------------------------------------
  // Record build
  // ------------------------------------------------------------------

  cls_pkg::record_t split_record;
  cls_pkg::record_t bbox_record;
  cls_pkg::record_t push_record;
  logic             push_valid;
  logic signed [14:0] split_x;
  logic signed [14:0] bbox_x;

  // Split x is clamped at 0, since a peak near the tile edge can have
  // its centroid in the halo beyond it.
  assign split_x = 15'(X_BASE) + 15'({cluster_col_min, 3'b0}) + 15'(quotient_x);

  always_comb begin
    split_record           = '0;
    split_record.truncated = cluster_truncated;
    split_record.parity    = cluster_parity;
    split_record.strip     = 3'(STRIP);
    split_record.y         = {cluster_row_min, 3'b0} + 13'(quotient_y);
    split_record.x         = split_x < 0 ? '0 : 13'(split_x);
    split_record.charge    = 19'(done_charge);
    split_record.pixels    = done_pixels;
    split_record.peaks     = peak_total;
  end

  assign bbox_x = 15'(X_BASE) + 15'({column_sum_in, 2'b0});

  always_comb begin
    bbox_record           = '0;
    bbox_record.oversize  = oversize_in;
    bbox_record.truncated = close_entry.truncated;
    bbox_record.dropped   = close_entry.dropped;
    bbox_record.parity    = close_entry.parity;
    bbox_record.strip     = 3'(STRIP);
    bbox_record.y         = 13'({close_entry.row_min, 2'b0}) + 13'({close_entry.row_max, 2'b0});
    bbox_record.x         = bbox_x < 0 ? '0 : 13'(bbox_x);
    bbox_record.charge    = close_entry.charge;
    bbox_record.pixels    = close_entry.count;
    bbox_record.peaks     = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= centroid_done || (accept && bbox_record_in);
    end
  end

  logic push_clk;

  cls_clock_gate u_clock_gate_push (
    .clk       (clk),
    .enable    (centroid_done || accept),
    .test_mode (test_mode),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (centroid_done) begin
      push_record <= split_record;
    end else begin
      push_record <= bbox_record;
    end
  end

  cls_split_record_queue u_record_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push_valid),
    .push_data (push_record),
    .accepted  (ev_record),
    .dropped   (ev_record_dropped),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data)
  );

  // ------------------------------------------------------------------
  // Invariants
  // ------------------------------------------------------------------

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

  split_chain_fits : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    arrive && split |-> !walk_count[5]);

  split_chain_length : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    arrive && arrive_last && split |-> walk_count + 1'b1 == cluster_count);

  one_read_in_flight : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    walk_grant |-> !inflight[0]);

  walk_request_held : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    walk_req && !walk_grant |=> walk_req && walk_addr == $past(walk_addr));

  scratch_room : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    insert |-> !cell_valid[SLOTS - 1]);

  chain_or_reason : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    accept && !close_entry.has_chain |-> close_entry.dropped || close_entry.no_record);

  split_has_peak : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    phase == PHASE_SUM |-> peak_total != '0);

endmodule
