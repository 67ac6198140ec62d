// ====================================================================
// cls_split_record_queue.sv
// Strip record queue of four records in flops
// ====================================================================

module cls_split_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Finished records
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        accepted,
  output logic        dropped,

  // Record queue output
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  localparam int POINTER_BITS = 2;
  localparam int DEPTH        = 1 << POINTER_BITS;

  logic [63:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    pop;

  // A record that meets a full queue is dropped, even in a cycle that
  // also pops, so the drop does not depend on rec_ready.
  assign full      = (count == (POINTER_BITS + 1)'(DEPTH));
  assign accepted  = push && !full;
  assign dropped   = push && full;
  assign rec_valid = (count != '0);
  assign pop       = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (accepted && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !accepted) begin
        count <= count - 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        gated_clk;
    logic [63:0] held;

    cls_clock_gate u_clock_gate_entry (
      .clk       (clk),
      .enable    (accepted && write_pointer == POINTER_BITS'(slot)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= push_data;
    end

    assign entry[slot] = held;
  end

  assign rec_data = entry[read_pointer];

endmodule
