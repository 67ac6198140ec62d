// ====================================================================
// labeler_empty_flags.svh
// Induction invariant of the labeler relabel proof
// ====================================================================

// Unpacked arrays flatten with element 0 in the top bits, so row entry
// k is byte 133 - k of the labels while the flags are packed. The group
// copies of the late relabel flatten alike, so their indices line up.

// Flags of empty entries are never read, so they may differ
for (genvar k = 0; k < 134; k++) begin : g_entry
  always_comb begin
    if (gold_row_label[8*(133-k) +: 8] != 8'hFF) begin
      assert (gold_row_flag[k] == gate_row_flag[k]);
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
for (genvar g = 0; g < 8; g++) begin : g_group
  always_comb begin
    if (gold_late_valid[g] != gate_late_valid[g]) begin
      assert (gold_late_old[8*g +: 8] == 8'hFF && gold_late_new[8*g +: 8] == 8'hFF);
    end
    if ((gold_late_valid[g] || gate_late_valid[g]) && gold_late_old[8*g +: 8] == 8'hFF) begin
      assert (gold_late_new[8*g +: 8] == 8'hFF);
    end
  end
end
