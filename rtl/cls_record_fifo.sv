// ====================================================================
// cls_record_fifo.sv
// Record FIFO of 16 entries in flops
// ====================================================================

module cls_record_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Write side, from the merger
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Read side, to the output register
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = 4;
  localparam int DEPTH        = 1 << POINTER_BITS;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    full;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign in_ready  = !full;
  assign out_valid = !empty;
  assign push      = in_valid && !full;
  assign pop       = out_ready && !empty;

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      empty         <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count <= count + 1'b1;
        full  <= (count == (POINTER_BITS+1)'(DEPTH - 1));
        empty <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        full  <= 1'b0;
        empty <= (count == (POINTER_BITS+1)'(1));
      end
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic entry_clk;

    cls_clock_gate u_clock_gate_entry (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= in_data;
    end

  end

  assign out_data = entry[read_pointer];

endmodule
