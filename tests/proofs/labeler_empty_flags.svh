// ====================================================================
// labeler_empty_flags.svh
// Induction invariant of the labeler relabel proof
// ====================================================================

// Row entries in one vector a side
`define ROW_GROUPS(side, field) \
  side``_g_row_group_0__``field,  side``_g_row_group_1__``field,  side``_g_row_group_2__``field, \
  side``_g_row_group_3__``field,  side``_g_row_group_4__``field,  side``_g_row_group_5__``field, \
  side``_g_row_group_6__``field,  side``_g_row_group_7__``field,  side``_g_row_group_8__``field, \
  side``_g_row_group_9__``field,  side``_g_row_group_10__``field, side``_g_row_group_11__``field, \
  side``_g_row_group_12__``field, side``_g_row_group_13__``field, side``_g_row_group_14__``field, \
  side``_g_row_group_15__``field, side``_g_row_group_16__``field, side``_g_row_group_17__``field, \
  side``_g_row_group_18__``field, side``_g_row_group_19__``field, side``_g_row_group_20__``field, \
  side``_g_row_group_21__``field, side``_g_row_group_22__``field, side``_g_row_group_23__``field, \
  side``_g_row_group_24__``field, side``_g_row_group_25__``field, side``_g_row_group_26__``field, \
  side``_g_row_group_27__``field, side``_g_row_group_28__``field, side``_g_row_group_29__``field, \
  side``_g_row_group_30__``field, side``_g_row_group_31__``field, side``_g_row_group_32__``field

// Unpacked arrays flatten with element 0 in the top bits, so entry k of
// the labels is byte 133 - k. Groups of flags are joined in the same
// order, so bit i of group g is bit 4 * (32 - g) + i.
logic [8*134-1:0] gold_entry_label;
logic [131:0]     gold_group_flags;
logic [131:0]     gate_group_flags;

assign gold_entry_label = {gold_head_label, `ROW_GROUPS(gold, group_label)};
assign gold_group_flags = {`ROW_GROUPS(gold, group_flag)};
assign gate_group_flags = {`ROW_GROUPS(gate, group_flag)};

// Flags of empty entries are never read, so they may differ
for (genvar k = 0; k < 2; k++) begin : g_head
  always_comb begin
    if (gold_entry_label[8*(133-k) +: 8] != 8'hFF) begin
      assert (gold_head_flag[k] == gate_head_flag[k]);
    end
  end
end

for (genvar k = 2; k < 134; k++) begin : g_entry
  localparam int BIT = 4 * (32 - (k - 2) / 4) + (k - 2) % 4;

  always_comb begin
    if (gold_entry_label[8*(133-k) +: 8] != 8'hFF) begin
      assert (gold_group_flags[BIT] == gate_group_flags[BIT]);
    end
  end
end

always_comb begin
  if (gold_nw_label != 8'hFF) begin
    assert (gold_nw_flag == gate_nw_flag);
  end
  if (gold_pend_valid) begin
    assert (gold_pend_old != 8'hFF);
  end
end

// A late relabel of the empty label leaves it empty
`define LATE_COPY(g) \
  always_comb begin \
    if (gold_g_late_reg_``g``__copy_valid != gate_g_late_reg_``g``__copy_valid) begin \
      assert (gold_g_late_reg_``g``__copy_old == 8'hFF && gold_g_late_reg_``g``__copy_new == 8'hFF); \
    end \
    if ((gold_g_late_reg_``g``__copy_valid || gate_g_late_reg_``g``__copy_valid) \
        && gold_g_late_reg_``g``__copy_old == 8'hFF) begin \
      assert (gold_g_late_reg_``g``__copy_new == 8'hFF); \
    end \
  end

`LATE_COPY(0)
`LATE_COPY(1)
`LATE_COPY(2)
`LATE_COPY(3)
`LATE_COPY(4)
`LATE_COPY(5)
`LATE_COPY(6)
`LATE_COPY(7)
