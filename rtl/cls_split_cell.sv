// ====================================================================
// cls_split_cell.sv
// One slot of the rank-ordered scratch store
// ====================================================================

module cls_split_cell #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  // Clock of the slot state, gated in the scratch store for all slots
  input  logic        state_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,

  // Insertion of the newest pixel in rank order
  input  logic        insert,
  input  logic [11:0] insert_sample,
  input  logic [4:0]  insert_col,
  input  logic [4:0]  insert_row,
  input  logic        before_above,
  input  logic        before_valid,
  input  logic [11:0] before_sample,
  input  logic [4:0]  before_col,
  input  logic [4:0]  before_row,
  output logic        above,

  // Assignment, one slot a cycle from slot 0
  input  logic        assign_valid,
  input  logic [4:0]  assign_index,
  input  logic        assign_later,
  input  logic [4:0]  assign_col,
  input  logic [4:0]  assign_row,
  input  logic [4:0]  assign_label,
  input  logic        assign_own,

  // Sums, one peak at a time
  input  logic        peak_take,
  input  logic        member_load,
  input  logic [4:0]  member_label,
  input  logic        member_take,

  // Slot state
  output logic        valid,
  output logic [11:0] sample,
  output logic [4:0]  col,
  output logic [4:0]  row,
  output logic        latched,
  output logic [4:0]  label,
  output logic        record_peak,
  output logic        member
);

  localparam logic [4:0] SELF = 5'(INDEX);

  logic        insert_here;
  logic        shift_down;
  logic        assign_self;
  logic [5:0]  col_difference;
  logic [5:0]  row_difference;
  logic        near_col;
  logic        near_row;
  logic        ascend;

  // ------------------------------------------------------------------
  // Insertion
  // ------------------------------------------------------------------

  // Slots hold pixels from the highest rank down, empty slots last, so
  // above is 0 up to the insertion point and 1 from there on. Higher
  // sample ranks first, then lower row, then lower column.
  assign above       = !valid || {insert_sample, ~insert_row, ~insert_col} > {sample, ~row, ~col};
  assign insert_here = insert && above && !before_above;
  assign shift_down  = insert && above && before_above;

  logic pixel_clk;

  cls_clock_gate u_clock_gate_pixel (
    .clk       (clk),
    .enable    (insert_here || shift_down),
    .test_mode (test_mode),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (before_above) begin
      sample <= before_sample;
      col    <= before_col;
      row    <= before_row;
    end else begin
      sample <= insert_sample;
      col    <= insert_col;
      row    <= insert_row;
    end
  end

  // ------------------------------------------------------------------
  // Steepest ascent
  // ------------------------------------------------------------------

  // Slots are broadcast in rank order, so the first adjacent pixel that
  // a later slot sees is its highest-ranked neighbour, whose label it
  // takes. A slot that is not latched by its own turn is a peak.

  assign assign_self    = assign_valid && assign_index == SELF;
  assign col_difference = {1'b0, col} - {1'b0, assign_col};
  assign row_difference = {1'b0, row} - {1'b0, assign_row};
  assign near_col       = col_difference == 6'd0 || col_difference == 6'd1 || col_difference == 6'h3F;
  assign near_row       = row_difference == 6'd0 || row_difference == 6'd1 || row_difference == 6'h3F;
  assign ascend         = assign_valid && assign_later && valid && !latched && near_col && near_row;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      latched     <= 1'b0;
      record_peak <= 1'b0;
      member      <= 1'b0;
    end else if (clear) begin
      valid       <= 1'b0;
      latched     <= 1'b0;
      record_peak <= 1'b0;
      member      <= 1'b0;
    end else begin
      if (insert_here) begin
        valid <= 1'b1;
      end else if (shift_down) begin
        valid <= before_valid;
      end

      if (ascend) begin
        latched <= 1'b1;
      end

      if (assign_self && !latched) begin
        record_peak <= assign_own;
      end else if (peak_take) begin
        record_peak <= 1'b0;
      end

      if (member_load) begin
        member <= valid && label == member_label;
      end else if (member_take) begin
        member <= 1'b0;
      end
    end
  end

  // The label takes the assignment's select late, so it stays on the
  // free clock, which reaches it later than a gated one would
  always_ff @(posedge clk) begin
    if (assign_self && !latched) begin
      label <= SELF;
    end else if (ascend) begin
      label <= assign_label;
    end
  end

endmodule
