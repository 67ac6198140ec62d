// ====================================================================
// cls_threshold.sv
// Lane register, threshold and frame position
// ====================================================================

module cls_threshold (
  input  logic        clk,
  input  logic        rst_n,

  // Lane and configuration
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [11:0] pix_data,
  input  logic [11:0] cfg_threshold,
  input  logic        cfg_valid,
  input  logic        accept_ready,

  // Sample stream to the labeler
  output logic        px_valid,
  output logic        px_active,
  output logic [11:0] px_sample,
  output logic [7:0]  px_col,
  output logic [9:0]  px_row,
  output logic [1:0]  px_bank,
  output logic        px_parity,
  output logic        px_last,
  output logic        px_cut,

  // Counter events
  output logic        ev_frames,
  output logic        ev_frames_dropped,
  output logic        ev_frame_errors,
  output logic        ev_samples_dropped
);

  localparam logic [7:0] LAST_COL = 8'd133;
  localparam logic [9:0] LAST_ROW = 10'd767;

  // ------------------------------------------------------------------
  // Lane register
  // ------------------------------------------------------------------

  logic        lane_valid;
  logic        lane_sof;
  logic [11:0] lane_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_sof   <= 1'b0;
    end else begin
      lane_valid <= pix_valid;
      lane_sof   <= pix_sof && pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= pix_data;
  end

  // ------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------

  logic        in_frame;
  logic [7:0]  col;
  logic [9:0]  row;
  logic [1:0]  bank;
  logic        parity;
  logic [11:0] threshold;

  logic        accept;
  logic        error;
  logic        refuse;
  logic        take;

  assign accept = lane_valid && lane_sof && !in_frame && cfg_valid && accept_ready;
  assign refuse = lane_valid && lane_sof && !in_frame && !(cfg_valid && accept_ready);
  assign error  = lane_valid && lane_sof && in_frame;
  assign take   = accept || (lane_valid && !lane_sof && in_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      col      <= '0;
      row      <= '0;
      bank     <= '0;
      parity   <= 1'b1;
    end else begin
      if (accept) begin
        parity <= !parity;
      end

      if (error) begin
        in_frame <= 1'b0;
      end else if (take) begin
        if (accept) begin
          in_frame <= 1'b1;
          col      <= 8'd1;
          row      <= '0;
          bank     <= '0;
        end else if (col == LAST_COL) begin
          col      <= '0;
          row      <= row + 10'd1;
          bank     <= (bank == 2'd2) ? 2'd0 : bank + 2'd1;
          if (row == LAST_ROW) begin
            in_frame <= 1'b0;
          end
        end else begin
          col <= col + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      threshold <= cfg_threshold;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  logic [11:0] compare_level;

  assign compare_level = accept ? cfg_threshold : threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid           <= 1'b0;
      px_cut             <= 1'b0;
      px_last            <= 1'b0;
      ev_frames          <= 1'b0;
      ev_frames_dropped  <= 1'b0;
      ev_frame_errors    <= 1'b0;
      ev_samples_dropped <= 1'b0;
    end else begin
      px_valid           <= take;
      px_cut             <= error;
      px_last            <= take && !accept && (col == LAST_COL) && (row == LAST_ROW);
      ev_frames          <= accept;
      ev_frames_dropped  <= refuse && !cfg_valid;
      ev_frame_errors    <= error || (refuse && cfg_valid);
      ev_samples_dropped <= lane_valid && !lane_sof && !in_frame;
    end
  end

  always_ff @(posedge clk) begin
    px_active <= lane_data > compare_level;
    px_sample <= lane_data;
    px_col    <= accept ? 8'd0 : col;
    px_row    <= accept ? 10'd0 : row;
    px_bank   <= accept ? 2'd0 : bank;
    px_parity <= accept ? !parity : parity;
  end

endmodule
