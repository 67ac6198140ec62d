// ====================================================================
// cls_pixel_list.sv
// Pixel chains in one single-port macro
// ====================================================================

module cls_pixel_list (
  input  logic                 clk,
  // The assertions' disable iff reads rst_n as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 test_mode,

  // Store port
  output logic                 free_avail,
  output logic [7:0]           free_index,
  input  logic                 store_valid,
  input  cls_pkg::entry_t      store_entry,

  // Join port
  output logic                 join_full,
  input  logic                 join_valid,
  input  logic [7:0]           join_index,
  input  logic [7:0]           join_link,
  output logic [5:0]           join_count,

  // Walk port
  input  logic                 walk_req,
  input  logic [7:0]           walk_addr,
  output logic                 walk_grant,
  output cls_pkg::entry_t      walk_data,
  input  logic                 free_valid,
  input  logic [7:0]           free_addr,
  output logic [8:0]           list_free
);

  localparam int ENTRIES    = 256;
  localparam int GROUPS     = 16;
  localparam int JOIN_DEPTH = 8;

  // ------------------------------------------------------------------
  // Free map
  // ------------------------------------------------------------------

  // A free map with a registered find-first was chosen over a free FIFO.
  // The FIFO would need 256 x 8 flops, against 256 here, and the map
  // takes a returned entry back without a write port of its own.

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  logic [ENTRIES-1:0] free_map;
  logic [ENTRIES-1:0] free_map_next;
  logic [ENTRIES-1:0] kept_map;
  logic [ENTRIES-1:0] taken_map;
  logic [8:0]         kept_first;
  logic [8:0]         taken_first;

  // Two-level search, 16 groups of 16 entries, giving {any, index}
  function automatic logic [8:0] first_free(input logic [ENTRIES-1:0] map);
    logic [GROUPS-1:0] group_any;
    logic [3:0]        group_first [GROUPS];
    logic [3:0]        first_group;

    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   = |map[16*group +: 16];
      group_first[group] = first_of_16(map[16*group +: 16]);
    end

    first_group = first_of_16(group_any);
    first_free  = {|group_any, first_group, group_first[first_group]};
  endfunction

  // Both outcomes of a store are searched ahead, because store_valid
  // comes late from the labeler. It then only picks one of the two.
  always_comb begin
    kept_map = free_map;
    if (free_valid) begin
      kept_map[free_addr] = 1'b1;
    end

    taken_map             = free_map;
    taken_map[free_index] = 1'b0;
    if (free_valid) begin
      taken_map[free_addr] = 1'b1;
    end
  end

  assign kept_first    = first_free(kept_map);
  assign taken_first   = first_free(taken_map);
  assign free_map_next = store_valid ? taken_map : kept_map;

  // free_avail stays low in reset and rises one cycle after it ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_avail <= 1'b0;
      free_index <= '0;
    end else begin
      {free_avail, free_index} <= store_valid ? taken_first : kept_first;
    end
  end

  // A group of 16 map bits loads only when the returned or the taken
  // entry lies in it, since no other bit can change
  for (genvar g = 0; g < GROUPS; g++) begin : g_map_group
    logic        group_open;
    logic        group_clk;
    logic [15:0] group_map;

    assign group_open = (free_valid && free_addr[7:4] == 4'(g))
                     || (store_valid && free_index[7:4] == 4'(g)) || !rst_n;

    cls_clock_gate u_clock_gate_map (
      .clk       (clk),
      .enable    (group_open),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_map <= '1;
      end else begin
        group_map <= free_map_next[16*g +: 16];
      end
    end

    assign free_map[16*g +: 16] = group_map;
  end

  // Free count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_free <= 9'(ENTRIES);
    end else if (store_valid && !free_valid) begin
      list_free <= list_free - 1'b1;
    end else if (free_valid && !store_valid) begin
      list_free <= list_free + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Join queue
  // ------------------------------------------------------------------

  logic [7:0] queued_index [JOIN_DEPTH];
  logic [7:0] queued_link  [JOIN_DEPTH];
  logic [2:0] join_write_pointer;
  logic [2:0] join_read_pointer;
  logic [3:0] join_used;
  logic [3:0] join_used_next;
  logic       join_pending;
  logic       join_write;

  assign join_pending = (join_used != '0);
  assign join_write   = join_pending && !store_valid;

  always_comb begin
    join_used_next = join_used;

    if (join_valid && !join_write) begin
      join_used_next = join_used + 1'b1;
    end else if (join_write && !join_valid) begin
      join_used_next = join_used - 1'b1;
    end
  end

  // join_full reads high in reset, so no join is taken then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_write_pointer <= '0;
      join_read_pointer  <= '0;
      join_used          <= '0;
      join_full          <= 1'b1;
      join_count         <= '0;
    end else begin
      if (join_valid) begin
        join_write_pointer <= join_write_pointer + 1'b1;
      end

      if (join_write) begin
        join_read_pointer <= join_read_pointer + 1'b1;
        join_count        <= join_count + 1'b1;
      end

      join_used <= join_used_next;
      join_full <= (join_used_next >= 4'(JOIN_DEPTH - 1));
    end
  end

  for (genvar entry = 0; entry < JOIN_DEPTH; entry++) begin : g_join_entry
    logic       gated_clk;
    logic [7:0] held_index;
    logic [7:0] held_link;

    cls_clock_gate u_clock_gate_join (
      .clk       (clk),
      .enable    (join_valid && join_write_pointer == 3'(entry)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_index <= join_index;
      held_link  <= join_link;
    end

    assign queued_index[entry] = held_index;
    assign queued_link[entry]  = held_link;
  end

  // ------------------------------------------------------------------
  // Macro port, stores first, then joins, then walk reads
  // ------------------------------------------------------------------

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_write_data;
  logic [31:0] ram_write_mask;
  logic [31:0] ram_read_data;

  assign walk_grant = walk_req && !store_valid && !join_pending;
  assign ram_enable = store_valid || join_pending || walk_req;
  assign ram_write  = store_valid || join_pending;

  always_comb begin
    if (store_valid) begin
      ram_addr       = free_index;
      ram_write_data = store_entry;
      ram_write_mask = '1;
    end else if (join_pending) begin
      ram_addr       = queued_index[join_read_pointer];
      ram_write_data = {24'b0, queued_link[join_read_pointer]};
      ram_write_mask = 32'h0000_00FF;
    end else begin
      ram_addr       = walk_addr;
      ram_write_data = '0;
      ram_write_mask = '0;
    end
  end

  cls_ram_pixel u_pixel_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .en        (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .wr_data   (ram_write_data),
    .wr_mask   (ram_write_mask),
    .rd_data   (ram_read_data)
  );

  assign walk_data = ram_read_data;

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

  store_to_free_entry : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    store_valid |-> free_avail && free_map[free_index]);

  free_of_used_entry : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    free_valid |-> !free_map[free_addr]);

  join_to_used_entry : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    join_write |-> !free_map[queued_index[join_read_pointer]]);

  join_queue_room : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    join_valid |-> join_used < 4'(JOIN_DEPTH));

  free_count_matches_map : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    list_free == 9'($countones(free_map)));

endmodule
