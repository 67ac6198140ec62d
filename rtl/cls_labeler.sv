// ====================================================================
// cls_labeler.sv
// Raster labeler over the previous row's labels
// ====================================================================

module cls_labeler (
  input  logic                        clk,
  input  logic                        test_mode,
  // The assertions' disable iff reads rst_n as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Sample stream from the threshold front end
  input  logic                        px_valid,
  input  logic                        px_active,
  input  logic [11:0]                 px_sample,
  input  logic [7:0]                  px_col,
  input  logic [9:0]                  px_row,
  input  logic [1:0]                  px_bank,
  input  logic                        px_parity,
  input  logic                        px_last,
  input  logic                        px_cut,
  output logic                        accept_ready,

  // Store port of the pixel list
  input  logic                        free_avail,
  input  logic [7:0]                  free_index,
  input  logic                        join_busy,
  output logic                        store_valid,
  output cls_pkg::entry_t             store_entry,

  // Events to the resolver, slot 0 first
  output logic [1:0]                  event_valid,
  output cls_label_pkg::event_t       event_data [2],

  // Clusters that the resolver knows to hold 32 pixels or more
  input  logic                        cap_valid,
  input  logic [7:0]                  cap_label,

  output logic                        ev_pixels_dropped
);

  import cls_label_pkg::*;

  localparam int         COLS     = cls_pkg::LANE_COLS;
  localparam logic [7:0] LAST_COL = 8'(COLS - 1);
  localparam logic [7:0] ALL_COLS = 8'(COLS);

  // ------------------------------------------------------------------
  // Row label shift register
  // ------------------------------------------------------------------

  // Entry 0 is the next column of the previous row. A processed pixel of
  // row 1 or later shifts the register by one and enters its own label
  // at entry 133, so after 134 pixels the register holds the new row.
  // Row 0 writes in place, because the closing pass of the frame before
  // may be shifting the register at the same time.
  logic [7:0]      row_label [COLS];
  logic [COLS-1:0] row_flag;
  logic [7:0] nw_label;
  logic       nw_flag;

  // ------------------------------------------------------------------
  // Pending relabel
  // ------------------------------------------------------------------

  // A run start between two previous-row runs of different labels needs
  // two relabels. The second waits here for one cycle, and the window
  // reads through it. The pixel after such a start never needs a relabel
  // of its own (its NE is the second run or empty), so one entry is enough.
  logic       pend_valid;
  logic [7:0] pend_old;
  logic [7:0] pend_new;

  function automatic logic [7:0] through_pend(input logic [7:0] label);
    through_pend = (pend_valid && label == pend_old) ? pend_new : label;
  endfunction

  function automatic logic flag_through_pend(input logic [7:0] label,
                                             input logic       flag);
    flag_through_pend = flag && !(pend_valid && label == pend_old);
  endfunction

  // ------------------------------------------------------------------
  // Frame position and pass state
  // ------------------------------------------------------------------

  logic       row_zero;
  logic       pixel;
  logic       active;
  logic [1:0] prev_bank;

  assign row_zero  = px_row == 10'd0;
  assign pixel     = px_valid;
  assign active    = px_valid && px_active;
  assign prev_bank = bank_before(px_bank);

  logic [7:0] next_col;
  logic [9:0] next_row;
  logic [1:0] next_bank;
  logic       frame_parity;

  logic       pass_active;
  logic [7:0] pass_step;
  logic [7:0] pass_limit;
  logic [9:0] pass_row_prev;
  logic [9:0] pass_row_cur;
  logic [1:0] pass_bank_prev;
  logic       pass_parity;
  logic       pass_cut;
  logic       defer_valid;
  logic       defer_parity;

  // A new frame's row 0 allocates from bank 0, which a cut row and the
  // row above it may still hold live. So no frame is accepted from the
  // cut until the pass that closes the cut frame has ended.
  assign accept_ready = !px_cut && !defer_valid && !(pass_active && pass_cut);

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  localparam logic [2:0] FROM_NW = 3'b001;
  localparam logic [2:0] FROM_N  = 3'b010;
  localparam logic [2:0] FROM_NE = 3'b100;

  logic [7:0] win_nw;
  logic [7:0] win_n;
  logic [7:0] win_ne;
  logic       win_nw_flag;
  logic       win_n_flag;

  always_comb begin
    win_nw      = through_pend(nw_label);
    win_n       = through_pend(row_label[0]);
    win_ne      = through_pend(row_label[1]);
    win_nw_flag = flag_through_pend(nw_label, nw_flag);
    win_n_flag  = flag_through_pend(row_label[0], row_flag[0]);

    if (row_zero || px_col == 8'd0) begin
      win_nw = NO_LABEL;
    end

    if (row_zero) begin
      win_n = NO_LABEL;
    end

    if (row_zero || px_col == LAST_COL) begin
      win_ne = NO_LABEL;
    end
  end

  // ------------------------------------------------------------------
  // Current run
  // ------------------------------------------------------------------

  logic        run_active;
  logic [7:0]  run_label;
  logic        run_fresh;
  logic [9:0]  run_row;
  logic [5:0]  run_count;
  logic [18:0] run_charge;
  logic [7:0]  run_first;
  logic [7:0]  run_last;
  logic        run_edge;
  logic        run_dropped;
  logic        run_has_chain;
  logic [7:0]  run_head;
  logic [7:0]  run_tail;
  logic [5:0]  run_known;
  logic        run_capped;

  // ------------------------------------------------------------------
  // Labels known to hold 32 pixels
  // ------------------------------------------------------------------

  // The resolver's size feedback lasts one cycle, so each label keeps a
  // fed mark of it until its bank is used again. A run that folds a
  // marked label stops storing at once, and its own label takes a fold
  // mark, which a later run of the row that keeps the label obeys. A
  // kept label's fed mark is not obeyed, because the rows of a zigzag
  // keep one label whose count the resolver knows. Fold marks matter
  // within the row only, since the resolver's feedback of the fold
  // follows before the next row.
  //
  // Marks are bits {fold, fed}. The three window labels carry theirs in
  // registers that move with the row register, so only the label that
  // enters the window at entry 2 is looked up.
  localparam int LABELS = 3 * BANK_SIZE;

  logic [LABELS-1:0]    fed_marks;
  logic [255:0]         fed_view;
  logic [BANK_SIZE-1:0] fold_marks;
  logic [127:0]         fold_view;
  logic [1:0]           mark_n_reg;
  logic [1:0]           mark_ne_reg;
  logic [1:0]           mark_nw_reg;
  logic [1:0]           run_marks;
  logic                 fold_mark_valid;
  logic [7:0]           fold_mark_label;

  assign fed_view  = 256'(fed_marks);
  assign fold_view = 128'(fold_marks);

  function automatic logic [6:0] bank_index(input logic [7:0] label_in);
    logic [7:0] base;
    unique case (bank_of(label_in))
      2'd0:    base = 8'd0;
      2'd1:    base = 8'(BANK_SIZE);
      default: base = 8'(2 * BANK_SIZE);
    endcase
    bank_index = 7'(label_in - base);
  endfunction

  // Marks that land this cycle, for a label held in a register
  function automatic logic [1:0] landing(input logic [7:0] label_in);
    landing = {fold_mark_valid && fold_mark_label == label_in,
               cap_valid && cap_label == label_in};
  endfunction

  function automatic logic [1:0] marks_through_pend(input logic [7:0] stored,
                                                    input logic [1:0] marks);
    marks_through_pend = (pend_valid && stored == pend_old) ? run_marks : marks;
  endfunction

  logic [1:0] marks_nw;
  logic [1:0] marks_n;
  logic [1:0] marks_ne;

  assign marks_nw = marks_through_pend(nw_label, mark_nw_reg);
  assign marks_n  = marks_through_pend(row_label[0], mark_n_reg);
  assign marks_ne = marks_through_pend(row_label[1], mark_ne_reg);

  // ------------------------------------------------------------------
  // Label decision
  // ------------------------------------------------------------------

  logic [6:0] alloc_index;
  logic [6:0] alloc_base;
  logic [7:0] alloc_label;

  assign alloc_base = (px_col == 8'd0) ? 7'd0 : alloc_index;

  always_comb begin
    unique case (px_bank)
      2'd0:    alloc_label = {1'b0, alloc_base};
      2'd1:    alloc_label = 8'(BANK_SIZE) + {1'b0, alloc_base};
      default: alloc_label = 8'(2 * BANK_SIZE) + {1'b0, alloc_base};
    endcase
  end

  logic [7:0] side_a;
  logic [7:0] side_b;
  logic [2:0] side_a_from;
  logic       side_a_cur;
  logic       side_b_cur;
  logic [7:0] label;
  logic       fresh;
  logic       op_valid;
  logic [7:0] op_old;
  logic [2:0] op_from;
  logic [7:0] op_new;
  logic       next_pend_valid;
  logic [7:0] next_pend_old;
  logic       fold_valid [2];
  logic [7:0] fold_label [2];
  logic       fold_cap [2];
  logic       kept_cap;
  logic [1:0] side_a_marks;

  always_comb begin
    side_a      = (win_n != NO_LABEL) ? win_n : win_nw;
    side_a_from = (win_n != NO_LABEL) ? FROM_N : FROM_NW;
    side_a_marks = (win_n != NO_LABEL) ? marks_n : marks_nw;
    side_b      = (win_n != NO_LABEL) ? NO_LABEL : win_ne;
    if (side_a == NO_LABEL || side_b == side_a) begin
      side_a_from = (side_a == NO_LABEL) ? FROM_NE : side_a_from;
      side_a_marks = (side_a == NO_LABEL) ? marks_ne : side_a_marks;
      side_a      = (side_a == NO_LABEL) ? side_b : side_a;
      side_b      = NO_LABEL;
    end
    side_a_cur = side_a != NO_LABEL && bank_of(side_a) == px_bank;
    side_b_cur = side_b != NO_LABEL && bank_of(side_b) == px_bank;

    label           = run_label;
    fresh           = 1'b0;
    op_valid        = 1'b0;
    op_old          = NO_LABEL;
    op_from         = '0;
    op_new          = NO_LABEL;
    next_pend_valid = 1'b0;
    next_pend_old   = NO_LABEL;
    fold_valid[0]   = 1'b0;
    fold_label[0]   = NO_LABEL;
    fold_valid[1]   = 1'b0;
    fold_label[1]   = NO_LABEL;
    fold_cap[0]     = 1'b0;
    fold_cap[1]     = 1'b0;
    kept_cap        = 1'b0;

    if (active && run_active) begin
      // Continuation: only the NE neighbour can be new
      if (win_ne != NO_LABEL && win_ne != run_label) begin
        op_valid      = 1'b1;
        op_old        = win_ne;
        op_from       = FROM_NE;
        op_new        = run_label;
        fold_valid[0] = 1'b1;
        fold_label[0] = win_ne;
        fold_cap[0]   = |marks_ne;
      end
    end else if (active) begin
      // Run start: keep a current-row label, else allocate
      if (side_a_cur) begin
        label = side_a;
      end else if (side_b_cur) begin
        label = side_b;
      end else begin
        label = alloc_label;
        fresh = 1'b1;
      end

      // The relabel of the run's own label, which only clears its
      // flags, goes first, so the pending one never matches the new entry
      if (side_b != NO_LABEL && side_b == label) begin
        op_valid        = 1'b1;
        op_old          = side_b;
        op_from         = FROM_NE;
        op_new          = label;
        next_pend_valid = side_a != NO_LABEL;
        next_pend_old   = side_a;
      end else if (side_a != NO_LABEL) begin
        op_valid        = 1'b1;
        op_old          = side_a;
        op_from         = side_a_from;
        op_new          = label;
        next_pend_valid = side_b != NO_LABEL;
        next_pend_old   = side_b;
      end

      fold_valid[0] = side_a != NO_LABEL && side_a != label;
      fold_label[0] = side_a;
      fold_valid[1] = side_b != NO_LABEL && side_b != label;
      fold_label[1] = side_b;
      fold_cap[0]   = |side_a_marks;
      fold_cap[1]   = |marks_ne;
      kept_cap      = side_a_cur ? side_a_marks[1] : side_b_cur && marks_ne[1];
    end
  end

  // The pending relabel takes this cycle's slot
  logic       apply_valid;
  logic [7:0] apply_old;
  logic [7:0] apply_new;

  assign apply_valid = pend_valid || (pixel && op_valid);
  assign apply_old   = pend_valid ? pend_old : op_old;
  assign apply_new   = pend_valid ? pend_new : op_new;

  // The relabel's old root is one of the window labels, so a stored
  // label is compared with all three early and the decision only selects
  // the result. This keeps the compare off the window's long path.
  function automatic logic matches_apply(input logic [7:0] stored);
    logic [2:0] same;
    same = {stored == win_ne, stored == win_n, stored == win_nw};
    if (pend_valid) begin
      matches_apply = stored == pend_old;
    end else begin
      matches_apply = pixel && op_valid && (same & op_from) != '0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Pixel store
  // ------------------------------------------------------------------

  // The cluster's size is bounded from below by the run's own pixels,
  // one pixel for every label folded into it and one for a label kept
  // from earlier in the row. The resolver adds what its tables know, a
  // few cycles late, for the run's own label and for every label it
  // folds. A cluster known to hold 32 pixels is oversize whatever
  // follows, so its further pixels are counted but not stored, and they
  // neither flag it dropped nor count as dropped pixels.
  logic       store_room;
  logic       store_wanted;
  logic       dropped;
  logic [1:0] new_parts;
  logic [5:0] known_before;
  logic [5:0] known_after;
  logic [5:0] known_sum [4];
  logic       capped;
  logic       fold_capped;

  assign new_parts   = {1'b0, fold_valid[0]} + {1'b0, fold_valid[1]};
  assign fold_capped = (fold_valid[0] && fold_cap[0]) || (fold_valid[1] && fold_cap[1]);

  // Sums for every fold count are formed ahead of the label decision
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      known_sum[i] = count_add(run_known, 6'(i));
    end

    if (run_active) begin
      known_before = known_sum[new_parts];
      known_after  = known_sum[new_parts + 2'd1];
      capped       = run_capped || (cap_valid && cap_label == run_label) || fold_capped;
    end else begin
      known_before = count_add({5'd0, !fresh}, {4'd0, new_parts});
      known_after  = count_add(known_before, 6'd1);
      capped       = fold_capped || kept_cap;
    end
  end

  assign store_room   = free_avail && !join_busy;
  assign store_wanted = active && known_before < 6'(cls_pkg::SPLIT_MAX) && !capped;
  assign store_valid  = store_wanted && store_room;
  assign dropped      = store_wanted && !store_room;

  always_comb begin
    store_entry         = '0;
    store_entry.sample  = px_sample;
    store_entry.col_low = px_col[4:0];
    store_entry.row_low = px_row[4:0];
    store_entry.link    = (run_active && run_has_chain) ? run_head : 8'd0;
  end

  // ------------------------------------------------------------------
  // Run after this pixel
  // ------------------------------------------------------------------

  logic [5:0]  grown_count;
  logic [18:0] grown_charge;
  logic [7:0]  grown_first;
  logic        grown_edge;
  logic        grown_dropped;
  logic        grown_has_chain;
  logic [7:0]  grown_head;
  logic [7:0]  grown_tail;
  logic        edge_pixel;

  assign edge_pixel = px_col == 8'd0 || px_col == LAST_COL;

  always_comb begin
    if (run_active) begin
      grown_count     = count_add(run_count, 6'd1);
      grown_charge    = charge_add(run_charge, {7'd0, px_sample});
      grown_first     = run_first;
      grown_edge      = run_edge || edge_pixel;
      grown_dropped   = run_dropped || dropped;
      grown_has_chain = run_has_chain || store_valid;
      grown_head      = store_valid ? free_index : run_head;
      grown_tail      = (store_valid && !run_has_chain) ? free_index : run_tail;
    end else begin
      grown_count     = 6'd1;
      grown_charge    = {7'd0, px_sample};
      grown_first     = px_col;
      grown_edge      = edge_pixel;
      grown_dropped   = dropped;
      grown_has_chain = store_valid;
      grown_head      = free_index;
      grown_tail      = free_index;
    end
  end

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  logic   run_ends;
  logic   run_ends_here;
  event_t run_event;

  // A run ends at the first inactive pixel after it, at the row's last
  // column, or at a frame error
  assign run_ends_here = active && px_col == LAST_COL;
  assign run_ends      = (pixel && !px_active && run_active) || run_ends_here
                      || (px_cut && run_active);

  always_comb begin
    run_event        = '0;
    run_event.kind   = EVENT_RUN;
    run_event.parity = frame_parity;
    if (run_ends_here) begin
      run_event.label     = label;
      run_event.fresh     = run_active ? run_fresh : fresh;
      run_event.row       = px_row;
      run_event.count     = grown_count;
      run_event.charge    = grown_charge;
      run_event.col_first = grown_first;
      run_event.col_last  = px_col;
      run_event.edge_col  = grown_edge;
      run_event.dropped   = grown_dropped;
      run_event.has_chain = grown_has_chain;
      run_event.head      = grown_head;
      run_event.tail      = grown_tail;
    end else begin
      run_event.label     = run_label;
      run_event.fresh     = run_fresh;
      run_event.row       = run_row;
      run_event.count     = run_count;
      run_event.charge    = run_charge;
      run_event.col_first = run_first;
      run_event.col_last  = run_last;
      run_event.edge_col  = run_edge;
      run_event.dropped   = run_dropped;
      run_event.has_chain = run_has_chain;
      run_event.head      = run_head;
      run_event.tail      = run_tail;
    end
  end

  // Closure of a previous-row label whose last column leaves the window
  logic close_nw;
  logic close_n;
  logic close_cut;
  logic close_pass;
  logic pass_in_prev;

  assign close_nw = pixel && !row_zero && px_col != 8'd0 && !px_active
                 && win_nw != NO_LABEL && bank_of(win_nw) == prev_bank
                 && win_nw_flag;

  assign close_n  = pixel && !row_zero && px_col == LAST_COL && !px_active
                 && win_n != NO_LABEL && bank_of(win_n) == prev_bank
                 && win_n_flag;

  // A frame error cuts row r at next_col, so NW still waits for its pixel
  assign close_cut = px_cut && !pass_active && next_row != 10'd0
                  && next_col != 8'd0 && win_nw != NO_LABEL
                  && bank_of(win_nw) == bank_before(next_bank) && win_nw_flag;

  // The pass judges each entry as it leaves entry 0. Entries ahead of
  // pass_limit belong to the previous row, the rest to the cut row.
  assign pass_in_prev = pass_step < pass_limit;
  assign close_pass   = pass_active && row_flag[0] && row_label[0] != NO_LABEL
                     && (!pass_in_prev || bank_of(row_label[0]) == pass_bank_prev);

  event_t candidate       [5];
  logic   candidate_valid [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      candidate[i]        = '0;
      candidate[i].parity = frame_parity;
    end

    candidate_valid[0]    = pixel && fold_valid[0];
    candidate[0].kind     = EVENT_FOLD;
    candidate[0].label    = fold_label[0];
    candidate[0].target   = label;

    candidate_valid[1]    = pixel && fold_valid[1];
    candidate[1].kind     = EVENT_FOLD;
    candidate[1].label    = fold_label[1];
    candidate[1].target   = label;

    candidate_valid[2]    = run_ends;
    candidate[2]          = run_event;

    candidate_valid[3]    = close_nw || close_n || close_cut;
    candidate[3].kind     = EVENT_CLOSE;
    candidate[3].label    = close_n ? win_n : win_nw;
    candidate[3].row      = px_cut ? next_row - 10'd1 : px_row - 10'd1;
    candidate[3].cut      = px_cut;

    candidate_valid[4]    = close_pass;
    candidate[4].kind     = EVENT_CLOSE;
    candidate[4].label    = row_label[0];
    candidate[4].row      = pass_in_prev ? pass_row_prev : pass_row_cur;
    candidate[4].parity   = pass_parity;
    candidate[4].cut      = pass_cut;
  end

  always_comb begin
    event_valid   = '0;
    event_data[0] = '0;
    event_data[1] = '0;
    for (int i = 0; i < 5; i++) begin
      if (candidate_valid[i]) begin
        if (!event_valid[0]) begin
          event_valid[0] = 1'b1;
          event_data[0]  = candidate[i];
        end else if (!event_valid[1]) begin
          event_valid[1] = 1'b1;
          event_data[1]  = candidate[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Late relabel
  // ------------------------------------------------------------------

  // Entries 0 and 1 and nw_label are exact, because the window and the
  // pass read them. Entries 2 to 133 take each relabel one cycle late,
  // from a registered copy of it in each group of up to 17 entries, so no
  // relabel net reaches the whole register. Keep every copy.
  localparam int GROUPS     = 8;
  localparam int GROUP_SIZE = (COLS + GROUPS - 1) / GROUPS;
  localparam int HEAD       = 2;

  logic                  late_valid [GROUPS];
  logic [7:0]            late_old   [GROUPS];
  logic [7:0]            late_new   [GROUPS];
  logic                  late_skip;

  // The entry written last cycle at 133 came after that cycle's relabel
  logic [COLS-1:0] late_hit;
  logic [7:0]      current_label [COLS];
  logic [COLS-1:0] current_flag;

  always_comb begin
    for (int k = 0; k < COLS; k++) begin
      if (k < HEAD) begin
        late_hit[k] = 1'b0;
      end else if (k == COLS - 1) begin
        late_hit[k] = late_valid[k / GROUP_SIZE] && !late_skip
                   && row_label[k] == late_old[k / GROUP_SIZE];
      end else begin
        late_hit[k] = late_valid[k / GROUP_SIZE]
                   && row_label[k] == late_old[k / GROUP_SIZE];
      end
      current_label[k] = late_hit[k] ? late_new[k / GROUP_SIZE] : row_label[k];
      current_flag[k]  = row_flag[k] && !late_hit[k];
    end
  end

  // ------------------------------------------------------------------
  // Shift register update
  // ------------------------------------------------------------------

  logic             shift;
  logic             write_en;
  logic [7:0]       write_pos;
  logic [7:0]       write_label;
  logic [7:0]       write_label_zero;
  logic             clear_prev;
  logic [HEAD:0]    hit;
  logic             nw_hit;
  logic [7:0]       label_next [COLS];
  logic [COLS-1:0]  flag_next;

  // Row 0 writes its column's slot wherever the pass has moved it. Its
  // window is empty, so its label needs no neighbour.
  assign shift            = (pixel && !row_zero) || pass_active;
  assign write_en         = pixel;
  assign write_pos        = row_zero ? px_col + (pass_active ? LAST_COL : ALL_COLS) - pass_step
                                     : LAST_COL;
  assign write_label      = active ? label : NO_LABEL;
  assign write_label_zero = !active   ? NO_LABEL
                          : run_active ? run_label
                          :              alloc_label;
  assign clear_prev       = active && run_active;
  assign nw_hit           = matches_apply(nw_label);

  // This cycle's relabel reaches the exact entries only. One compare per
  // entry serves the relabel and the flag clear.
  always_comb begin
    logic [7:0]    relabeled [HEAD+1];
    logic [HEAD:0] kept_flag;

    for (int k = 0; k <= HEAD; k++) begin
      hit[k]       = matches_apply(current_label[k]);
      relabeled[k] = hit[k] ? apply_new : current_label[k];
      kept_flag[k] = current_flag[k] && !hit[k];
    end

    if (shift) begin
      for (int k = 0; k < HEAD; k++) begin
        label_next[k] = relabeled[k+1];
        flag_next[k]  = kept_flag[k+1];
      end
      for (int k = HEAD; k < COLS - 1; k++) begin
        label_next[k] = current_label[k+1];
        flag_next[k]  = current_flag[k+1];
      end
      label_next[COLS-1] = NO_LABEL;
      flag_next[COLS-1]  = 1'b0;
    end else begin
      for (int k = 0; k < HEAD; k++) begin
        label_next[k] = relabeled[k];
        flag_next[k]  = kept_flag[k];
      end
      for (int k = HEAD; k < COLS; k++) begin
        label_next[k] = current_label[k];
        flag_next[k]  = current_flag[k];
      end
    end

    // The run continues, so the entry before the new one is no longer
    // the rightmost of its label
    for (int k = 0; k < COLS; k++) begin
      if (clear_prev && write_pos == 8'(k + 1)) begin
        flag_next[k] = 1'b0;
      end

      if (write_en && write_pos == 8'(k)) begin
        label_next[k] = (k == COLS - 1) ? write_label : write_label_zero;
        flag_next[k]  = active;
      end
    end
  end

  // ------------------------------------------------------------------
  // Row register storage and its clock gates
  // ------------------------------------------------------------------

  // Entries below HEAD take this cycle's relabel and load every cycle.
  // The others load in groups of GATE_SIZE, and a group's clock opens
  // only when its next value can differ from its present one: when the
  // shift brings in an entry that differs from its neighbour, when a
  // late relabel is held, or when the write or the flag clear lands in
  // the group. Nearly all entries hold the empty label, and the shift
  // then moves the empty label onto itself, so most groups stay closed.
  // The terms read registers and the write position only, so that the
  // gate's enable stays off the label decision's long path.
  localparam int GATE_SIZE   = 4;
  localparam int GATE_GROUPS = (COLS - HEAD + GATE_SIZE - 1) / GATE_SIZE;

  logic [COLS-1:0] row_change;

  always_comb begin
    for (int k = 0; k < COLS; k++) begin
      if (k == COLS - 1) begin
        row_change[k] = shift && (row_label[k] != NO_LABEL || row_flag[k]);
      end else begin
        row_change[k] = shift && (row_label[k+1] != row_label[k] || row_flag[k+1] != row_flag[k]);
      end

      row_change[k] = row_change[k] || late_valid[k / GROUP_SIZE]
                   || (k + 1 < COLS && late_valid[(k + 1) / GROUP_SIZE])
                   || (write_en && write_pos == 8'(k))
                   || (clear_prev && write_pos == 8'(k + 1));
    end
  end

  logic [7:0] head_label [HEAD];
  logic [HEAD-1:0] head_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_label <= '{default: NO_LABEL};
      head_flag  <= '0;
    end else begin
      for (int k = 0; k < HEAD; k++) begin
        head_label[k] <= label_next[k];
        head_flag[k]  <= flag_next[k];
      end
    end
  end

  for (genvar k = 0; k < HEAD; k++) begin : g_row_head
    assign row_label[k] = head_label[k];
    assign row_flag[k]  = head_flag[k];
  end

  for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_row_group
    localparam int FIRST = HEAD + g * GATE_SIZE;
    localparam int SIZE  = (FIRST + GATE_SIZE <= COLS) ? GATE_SIZE : COLS - FIRST;

    logic            group_open;
    logic            group_clk;
    logic [7:0]      group_label [SIZE];
    logic [SIZE-1:0] group_flag;

    assign group_open = (|row_change[FIRST +: SIZE]) || !rst_n;

    cls_clock_gate u_clock_gate_row (
      .clk       (clk),
      .enable    (group_open),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_label <= '{default: NO_LABEL};
        group_flag  <= '0;
      end else begin
        for (int i = 0; i < SIZE; i++) begin
          group_label[i] <= label_next[FIRST + i];
          group_flag[i]  <= flag_next[FIRST + i];
        end
      end
    end

    for (genvar i = 0; i < SIZE; i++) begin : g_entry
      assign row_label[FIRST + i] = group_label[i];
      assign row_flag[FIRST + i]  = group_flag[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nw_label <= NO_LABEL;
      nw_flag  <= 1'b0;
    end else begin
      if (pixel && !row_zero) begin
        nw_label <= hit[0] ? apply_new : row_label[0];
        nw_flag  <= row_flag[0] && !hit[0];
      end else if (pass_active) begin
        nw_label <= NO_LABEL;
        nw_flag  <= 1'b0;
      end else begin
        nw_label <= nw_hit ? apply_new : nw_label;
        nw_flag  <= nw_flag && !nw_hit;
      end
    end
  end

  // Without a pending relabel and an active pixel there is no relabel,
  // and the slot's next value is not valid with the empty label in both
  // fields. Each copy then loads only if it holds anything else. The
  // enable reads registers and the pixel's flags, not the relabel.
  for (genvar g = 0; g < GROUPS; g++) begin : g_late_reg
    logic            copy_open;
    logic            copy_clk;
    (* keep *) logic       copy_valid;
    (* keep *) logic [7:0] copy_old;
    (* keep *) logic [7:0] copy_new;

    assign copy_open = pend_valid || active || copy_valid || copy_old != NO_LABEL
                    || copy_new != NO_LABEL || !rst_n;

    cls_clock_gate u_clock_gate_late (
      .clk       (clk),
      .enable    (copy_open),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        copy_old   <= NO_LABEL;
        copy_new   <= NO_LABEL;
      end else begin
        copy_valid <= apply_valid;
        copy_old   <= apply_old;
        copy_new   <= apply_new;
      end
    end

    assign late_valid[g] = copy_valid;
    assign late_old[g]   = copy_old;
    assign late_new[g]   = copy_new;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_skip <= 1'b0;
    end else begin
      late_skip <= pixel && !row_zero;
    end
  end

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid  <= 1'b0;
      pend_old    <= NO_LABEL;
      pend_new    <= NO_LABEL;
      run_active  <= 1'b0;
      alloc_index <= '0;
      next_col    <= '0;
      next_row    <= '0;
      next_bank   <= '0;
    end else begin
      pend_valid <= pixel && next_pend_valid;
      pend_old   <= next_pend_old;
      pend_new   <= label;

      if (px_cut) begin
        run_active <= 1'b0;
      end else if (pixel) begin
        run_active <= active && px_col != LAST_COL;
      end

      if (pixel) begin
        alloc_index <= alloc_base + {6'd0, fresh};
        next_col    <= (px_col == LAST_COL) ? 8'd0 : px_col + 8'd1;
        next_row    <= (px_col == LAST_COL) ? px_row + 10'd1 : px_row;
        if (px_col == LAST_COL) begin
          next_bank <= (px_bank == 2'd2) ? 2'd0 : px_bank + 2'd1;
        end else begin
          next_bank <= px_bank;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel) begin
      frame_parity <= px_parity;
    end
  end

  // The run registers with short inputs load only on an active pixel.
  // Those that take the label decision, the store or the cap stay on
  // the free clock, since a gated register is clocked earlier and these
  // inputs come late.
  logic run_clk;

  cls_clock_gate u_clock_gate_run (
    .clk       (clk),
    .enable    (active),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (active) begin
      if (!run_active) begin
        run_row <= px_row;
      end
      run_count  <= grown_count;
      run_charge <= grown_charge;
      run_first  <= grown_first;
      run_last   <= px_col;
      run_edge   <= grown_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (!run_active) begin
        run_fresh <= fresh;
      end
      run_dropped   <= grown_dropped;
      run_has_chain <= grown_has_chain;
      run_head      <= grown_head;
      run_tail      <= grown_tail;
      run_known     <= known_after;
    end

    if (active && !run_active) begin
      run_capped <= (cap_valid && cap_label == label && !fresh) || fold_capped || kept_cap;
    end else if (active) begin
      run_capped <= capped;
    end
  end

  // ------------------------------------------------------------------
  // Label marks
  // ------------------------------------------------------------------

  // Marks of the run's label once this pixel is taken. A relabel gives
  // an entry the run's label, and so these marks.
  logic [1:0] label_marks;
  logic [1:0] kept_marks;

  always_comb begin
    kept_marks = side_a_cur ? side_a_marks : side_b_cur ? marks_ne : 2'b00;

    if (active && run_active) begin
      label_marks = run_marks | landing(run_label) | {fold_capped, 1'b0};
    end else if (active) begin
      label_marks = kept_marks | {fold_capped, 1'b0};
    end else begin
      label_marks = run_marks | landing(run_label);
    end
  end

  // The run's label is reset, since its marks are read after a run
  // has ended and before the first run of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_label <= NO_LABEL;
    end else if (active && !run_active) begin
      run_label <= label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_marks       <= '0;
      fold_mark_valid <= 1'b0;
    end else begin
      run_marks       <= label_marks;
      fold_mark_valid <= active && fold_capped;
    end
  end

  always_ff @(posedge clk) begin
    fold_mark_label <= label;
  end

  // Window marks follow the row register's shift, relabel and row 0
  // write, with the marks that land this cycle
  logic [1:0] entry_marks [3];
  logic [1:0] nw_marks;
  logic [1:0] mark_n_next;
  logic [1:0] mark_ne_next;
  logic [1:0] mark_nw_next;
  logic       entry2_fold;

  assign entry2_fold = bank_of(current_label[2]) == px_bank
                    && fold_view[bank_index(current_label[2])];

  always_comb begin
    entry_marks[0] = mark_n_reg | landing(row_label[0]);
    entry_marks[1] = mark_ne_reg | landing(row_label[1]);
    entry_marks[2] = {entry2_fold, fed_view[current_label[2]]} | landing(current_label[2]);
    nw_marks       = mark_nw_reg | landing(nw_label);

    if (shift) begin
      mark_n_next  = hit[1] ? label_marks : entry_marks[1];
      mark_ne_next = hit[2] ? label_marks : entry_marks[2];
    end else begin
      mark_n_next  = hit[0] ? label_marks : entry_marks[0];
      mark_ne_next = hit[1] ? label_marks : entry_marks[1];
    end

    if (write_en && write_pos == 8'd0) begin
      mark_n_next = active ? label_marks : 2'b00;
    end
    if (write_en && write_pos == 8'd1) begin
      mark_ne_next = active ? label_marks : 2'b00;
    end

    if (pixel && !row_zero) begin
      mark_nw_next = hit[0] ? label_marks : entry_marks[0];
    end else if (pass_active) begin
      mark_nw_next = 2'b00;
    end else begin
      mark_nw_next = nw_hit ? label_marks : nw_marks;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_n_reg  <= '0;
      mark_ne_reg <= '0;
      mark_nw_reg <= '0;
    end else begin
      mark_n_reg  <= mark_n_next;
      mark_ne_reg <= mark_ne_next;
      mark_nw_reg <= mark_nw_next;
    end
  end

  // A row's first pixel clears the fed marks of its bank, whose labels
  // were last used three rows before, and every fold mark. A fold mark
  // that lands in that cycle belongs to the row before and is dropped.
  logic row_start;

  assign row_start = pixel && px_col == 8'd0;

  for (genvar b = 0; b < 3; b++) begin : g_fed_bank
    localparam int FIRST = b * BANK_SIZE;

    logic                 bank_open;
    logic                 bank_clk;
    logic [BANK_SIZE-1:0] bank_bits;

    assign bank_open = (cap_valid && bank_of(cap_label) == 2'(b))
                    || (row_start && px_bank == 2'(b)) || !rst_n;

    cls_clock_gate u_clock_gate_fed (
      .clk       (clk),
      .enable    (bank_open),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_bits <= '0;
      end else if (row_start && px_bank == 2'(b)) begin
        bank_bits <= '0;
      end else begin
        for (int i = 0; i < BANK_SIZE; i++) begin
          if (cap_valid && cap_label == 8'(FIRST + i)) begin
            bank_bits[i] <= 1'b1;
          end
        end
      end
    end

    assign fed_marks[FIRST +: BANK_SIZE] = bank_bits;
  end

  logic fold_open;
  logic fold_clk;

  assign fold_open = fold_mark_valid || row_start || !rst_n;

  cls_clock_gate u_clock_gate_fold (
    .clk       (clk),
    .enable    (fold_open),
    .test_mode (test_mode),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_marks <= '0;
    end else if (row_start) begin
      fold_marks <= '0;
    end else begin
      for (int i = 0; i < BANK_SIZE; i++) begin
        if (fold_mark_valid && bank_index(fold_mark_label) == 7'(i)) begin
          fold_marks[i] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Closing pass
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active    <= 1'b0;
      pass_step      <= ALL_COLS;
      pass_limit     <= '0;
      pass_row_prev  <= '0;
      pass_row_cur   <= '0;
      pass_bank_prev <= '0;
      pass_parity    <= 1'b0;
      pass_cut       <= 1'b0;
      defer_valid    <= 1'b0;
      defer_parity   <= 1'b0;
    end else begin
      if (pixel && px_last) begin
        // Row 767 is followed by an empty row
        pass_active    <= 1'b1;
        pass_step      <= '0;
        pass_limit     <= ALL_COLS;
        pass_row_prev  <= px_row;
        pass_row_cur   <= px_row + 10'd1;
        pass_bank_prev <= px_bank;
        pass_parity    <= px_parity;
        pass_cut       <= 1'b0;
      end else if (px_cut && !pass_active) begin
        pass_active    <= 1'b1;
        pass_step      <= '0;
        pass_limit     <= (next_row == 10'd0) ? 8'd0 : ALL_COLS - next_col;
        pass_row_prev  <= next_row - 10'd1;
        pass_row_cur   <= next_row;
        pass_bank_prev <= bank_before(next_bank);
        pass_parity    <= frame_parity;
        pass_cut       <= 1'b1;
      end else if (pass_active && pass_step == LAST_COL && (defer_valid || px_cut)) begin
        // A frame of under one row was cut during the pass. Its row 0 is
        // in place once the pass ends, so a second pass closes it.
        pass_step    <= '0;
        pass_limit   <= '0;
        pass_row_cur <= '0;
        pass_parity  <= defer_valid ? defer_parity : frame_parity;
        pass_cut     <= 1'b1;
        defer_valid  <= 1'b0;
      end else if (pass_active && pass_step == LAST_COL) begin
        pass_active <= 1'b0;
        pass_step   <= ALL_COLS;
      end else if (pass_active) begin
        pass_step <= pass_step + 8'd1;
        if (px_cut) begin
          defer_valid  <= 1'b1;
          defer_parity <= frame_parity;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pixels_dropped <= 1'b0;
    end else begin
      ev_pixels_dropped <= dropped;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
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

  // Bank reuse: a label of row r is last seen in the window while row
  // r+1 is processed, as its NW or as the pass's entry 0, and its last
  // event is queued then. Row r+3 allocates it again no earlier than
  // 134 pixels later, when the resolver has long taken every event of it.
  // A freshly allocated label is held nowhere in the row register. The
  // search is a signal of its own, so that the assertion samples it
  // before the clock edge, as it does any other signal.
  logic alloc_live;

  always_comb begin
    alloc_live = nw_label == alloc_label;
    for (int k = 0; k < COLS; k++) begin
      alloc_live = alloc_live || row_label[k] == alloc_label;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pixel && active && fresh |-> alloc_base < 7'(BANK_SIZE) && !alloc_live);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pend_valid && pixel |-> !op_valid);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pixel && !row_zero |-> !pass_active);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pass_active |-> !pend_valid);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pixel && row_zero |-> px_col <= pass_step);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   !(candidate_valid[0] && candidate_valid[1] && candidate_valid[2]));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (32'(candidate_valid[0]) + 32'(candidate_valid[1]) + 32'(candidate_valid[2])
                    + 32'(candidate_valid[3]) + 32'(candidate_valid[4])) <= 2);

  // Late relabel
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   nw_hit == (apply_valid && nw_label == apply_old)
                   && hit[0] == (apply_valid && current_label[0] == apply_old)
                   && hit[1] == (apply_valid && current_label[1] == apply_old)
                   && hit[2] == (apply_valid && current_label[2] == apply_old));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   apply_valid |-> !(pixel && row_zero));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   pixel && row_zero |-> write_label_zero == write_label);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   late_valid[0] && late_skip && row_label[COLS-1] == late_old[0]
                   |-> late_new[0] == late_old[0]);

  // The window and the pass never read a label or flag that the late
  // relabel still has to change
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   late_valid[0] && late_old[0] != late_new[0]
                   |-> row_label[0] != late_old[0] && row_label[1] != late_old[0]
                       && nw_label != late_old[0]);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   late_valid[0]
                   |-> !(row_flag[0] && row_label[0] == late_old[0])
                       && !(row_flag[1] && row_label[1] == late_old[0])
                       && !(nw_flag && nw_label == late_old[0]));

  for (genvar g = 1; g < GROUPS; g++) begin : g_late_copy
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     late_valid[g] == late_valid[0] && late_old[g] == late_old[0]
                     && late_new[g] == late_new[0]);
  end

endmodule
