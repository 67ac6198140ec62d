// ====================================================================
// cls_split_centroid.sv
// Eighth-pixel centroid division, two bits a cycle
// ====================================================================

module cls_split_centroid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Sums of one peak
  input  logic        start,
  input  logic [16:0] charge,
  input  logic [21:0] moment_x,
  input  logic [21:0] moment_y,
  input  logic [5:0]  pixels,
  output logic        ready,
  output logic        busy,

  // Results, valid while done is high
  output logic        done,
  output logic [7:0]  quotient_x,
  output logic [7:0]  quotient_y,
  output logic [16:0] done_charge,
  output logic [5:0]  done_pixels
);

  logic [1:0]  step;
  logic [16:0] divisor;
  logic [18:0] divisor_triple;
  logic [5:0]  held_pixels;
  logic [16:0] remainder_x;
  logic [16:0] remainder_y;
  logic [7:0]  low_x;
  logic [7:0]  low_y;
  logic [16:0] next_remainder_x;
  logic [16:0] next_remainder_y;
  logic [1:0]  digit_x;
  logic [1:0]  digit_y;

  // ------------------------------------------------------------------
  // Radix-4 step
  // ------------------------------------------------------------------

  // The dividend is 8 x moment. Its upper bits, moment >> 5, are below
  // the divisor because every offset is below 32, so the quotient has
  // exactly 8 bits and the division starts from them as remainder.

  // Bits 18:17 of a kept difference are always 0, because the new
  // remainder is below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [18:0] radix4_step(
    input logic [16:0] remainder,
    input logic [1:0]  next_bits,
    input logic [16:0] single,
    input logic [18:0] triple
  );
    logic [18:0] partial;
    logic [19:0] less_single;
    logic [19:0] less_double;
    logic [19:0] less_triple;

    partial     = {remainder, next_bits};
    less_single = {1'b0, partial} - {3'b0, single};
    less_double = {1'b0, partial} - {2'b0, single, 1'b0};
    less_triple = {1'b0, partial} - {1'b0, triple};

    if (!less_triple[19]) begin
      radix4_step = {2'd3, less_triple[16:0]};
    end else if (!less_double[19]) begin
      radix4_step = {2'd2, less_double[16:0]};
    end else if (!less_single[19]) begin
      radix4_step = {2'd1, less_single[16:0]};
    end else begin
      radix4_step = {2'd0, partial[16:0]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    {digit_x, next_remainder_x} = radix4_step(remainder_x, low_x[7:6], divisor, divisor_triple);
    {digit_y, next_remainder_y} = radix4_step(remainder_y, low_y[7:6], divisor, divisor_triple);
  end

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------

  // A new division may start in the cycle of the last step
  assign ready = !busy || step == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 2'd3;

      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 2'd3;
        step <= step + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Operands and quotients
  // ------------------------------------------------------------------

  logic operand_clk;
  logic done_clk;
  logic step_clk;
  logic quotient_clk;

  cls_clock_gate u_clock_gate_operand (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  cls_clock_gate u_clock_gate_done (
    .clk       (clk),
    .enable    (busy && step == 2'd3),
    .test_mode (test_mode),
    .gated_clk (done_clk)
  );

  cls_clock_gate u_clock_gate_step (
    .clk       (clk),
    .enable    (busy || start),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  cls_clock_gate u_clock_gate_quotient (
    .clk       (clk),
    .enable    (busy),
    .test_mode (test_mode),
    .gated_clk (quotient_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor        <= charge;
    divisor_triple <= {2'b0, charge} + {1'b0, charge, 1'b0};
    held_pixels    <= pixels;
  end

  // Kept apart from the operands, which the next start may overwrite
  always_ff @(posedge done_clk) begin
    done_charge <= divisor;
    done_pixels <= held_pixels;
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder_x <= moment_x[21:5];
      remainder_y <= moment_y[21:5];
      low_x       <= {moment_x[4:0], 3'b0};
      low_y       <= {moment_y[4:0], 3'b0};
    end else begin
      remainder_x <= next_remainder_x;
      remainder_y <= next_remainder_y;
      low_x       <= {low_x[5:0], 2'b0};
      low_y       <= {low_y[5:0], 2'b0};
    end
  end

  always_ff @(posedge quotient_clk) begin
    quotient_x <= {quotient_x[5:0], digit_x};
    quotient_y <= {quotient_y[5:0], digit_y};
  end

endmodule
