// ====================================================================
// cls_config.sv
// Core copy of the configuration, counters and snapshot
// ====================================================================

module cls_config #(
  parameter int STRIPS = 6
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Configuration crossing from the APB side
  input  logic                                   config_request,
  output logic                                   config_ack,
  output logic                                   config_wanted,
  input  logic [STRIPS-1:0][11:0]                held_threshold,

  // Core copy of the configuration
  output logic [STRIPS-1:0][11:0]                cfg_threshold,
  output logic                                   cfg_valid,

  // Counted events, already registered
  input  logic [STRIPS-1:0][cls_pkg::EVENTS-1:0] events,
  input  logic [STRIPS-1:0][8:0]                 list_free,
  input  logic                                   record_accepted,

  // Snapshot crossing to the APB side
  input  logic                                   snapshot_request,
  output logic                                   snapshot_ack,
  input  logic [2:0]                             read_strip,
  input  logic [3:0]                             read_index,
  input  logic                                   read_records_out,
  output logic [31:0]                            read_counter
);

  import cls_pkg::EVENTS;

  // ------------------------------------------------------------------
  // Configuration capture
  // ------------------------------------------------------------------

  logic config_request_sync;
  logic config_capture;
  logic config_started;
  logic config_clk;

  // Crossing apb_clk to clk by synchronizer (configuration request)
  cls_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  // The acknowledge follows the synchronized request one cycle later, so
  // a capture happens once in each rising request, also when the request
  // was already high across a core reset.
  assign config_capture = config_request_sync && !config_ack;

  // The wanted level rises in the first cycle after the reset, not during
  // it. A resend started in the reset would leave a commit written in the
  // reset to meet a busy transfer and be dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack     <= 1'b0;
      config_started <= 1'b0;
      config_wanted  <= 1'b0;
      cfg_valid      <= 1'b0;
    end else begin
      config_ack     <= config_request_sync;
      config_started <= 1'b1;
      if (config_capture) begin
        config_wanted <= 1'b0;
        cfg_valid     <= 1'b1;
      end else if (!config_started) begin
        config_wanted <= 1'b1;
      end
    end
  end

  cls_clock_gate u_clock_gate_config (
    .clk       (clk),
    .enable    (config_capture),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  // Crossing apb_clk to clk as qualified data (held set, enabled by config_request_sync)
  always_ff @(posedge config_clk) begin
    cfg_threshold <= held_threshold;
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  // One counter per strip and event, and a last one for accepted records
  localparam int COUNTS = STRIPS * EVENTS + 1;

  logic [COUNTS-1:0]       count_step;
  logic [COUNTS-1:0][15:0] count_low;
  logic [COUNTS-1:0][15:0] count_high;
  logic [COUNTS-1:0]       count_low_full;
  logic [COUNTS-1:0][31:0] count_value;

  assign count_step = {record_accepted, events};

  // Each counter is kept in two halves. The high half steps on a flag
  // registered when the low half reaches 0xFFFF, so that no carry runs
  // through 32 bits in one cycle and the value is exact in every cycle.
  for (genvar n = 0; n < COUNTS; n++) begin : g_count

    logic low_clk;
    logic high_clk;

    cls_clock_gate u_clock_gate_low (
      .clk       (clk),
      .enable    (count_step[n]),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    cls_clock_gate u_clock_gate_high (
      .clk       (clk),
      .enable    (count_step[n] && count_low_full[n]),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low[n]      <= '0;
        count_low_full[n] <= 1'b0;
      end else begin
        count_low[n]      <= count_low[n] + 1'b1;
        count_low_full[n] <= (count_low[n] == 16'hFFFE);
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_high[n] <= '0;
      end else begin
        count_high[n] <= count_high[n] + 1'b1;
      end
    end

  end

  always_comb begin
    for (int n = 0; n < COUNTS; n++) begin
      count_value[n] = {count_high[n], count_low[n]};
    end
  end

  // Fewest free entries
  logic [STRIPS-1:0][8:0] list_min_free;
  logic [STRIPS-1:0][8:0] list_min_next;

  always_comb begin
    for (int k = 0; k < STRIPS; k++) begin
      list_min_next[k] = (list_free[k] < list_min_free[k]) ? list_free[k] : list_min_free[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_min_free <= {STRIPS{9'd256}};
    end else begin
      list_min_free <= list_min_next;
    end
  end

  // ------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------

  logic                    snapshot_request_sync;
  logic                    snapshot_copy;
  logic [COUNTS-1:0][31:0] snapshot_count;
  logic [STRIPS-1:0][8:0]  snapshot_list_free;
  logic [STRIPS-1:0][8:0]  snapshot_list_min_free;
  logic                    records_snapshot_clk;

  // Crossing apb_clk to clk by synchronizer (snapshot request)
  cls_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign snapshot_copy = snapshot_request_sync && !snapshot_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_sync;
    end
  end

  // The copy takes the counters before this cycle's events, so an event
  // in the cycle of the copy is counted after it. The minimum includes
  // the copied free count, so LIST_MIN_FREE never reads above LIST_FREE.
  for (genvar k = 0; k < STRIPS; k++) begin : g_snapshot

    logic snapshot_clk;

    cls_clock_gate u_clock_gate_snapshot (
      .clk       (clk),
      .enable    (snapshot_copy),
      .test_mode (test_mode),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot_count[k * EVENTS +: EVENTS] <= count_value[k * EVENTS +: EVENTS];
      snapshot_list_free[k]                <= list_free[k];
      snapshot_list_min_free[k]            <= list_min_next[k];
    end

  end

  cls_clock_gate u_clock_gate_records_snapshot (
    .clk       (clk),
    .enable    (snapshot_copy),
    .test_mode (test_mode),
    .gated_clk (records_snapshot_clk)
  );

  always_ff @(posedge records_snapshot_clk) begin
    snapshot_count[COUNTS-1] <= count_value[COUNTS-1];
  end

  // Read multiplexer, kept beside the snapshot set so that 32 bits rather
  // than the whole set cross to the APB side. The select comes from APB
  // registers, and the result is captured only while no snapshot is in
  // flight.
  localparam logic [3:0] LIST_FREE_INDEX     = 4'd9;
  localparam logic [3:0] LIST_MIN_FREE_INDEX = 4'd10;

  always_comb begin
    read_counter = '0;
    for (int k = 0; k < STRIPS; k++) begin
      if (read_strip == 3'(k)) begin
        for (int i = 0; i < EVENTS; i++) begin
          if (read_index == 4'(i)) begin
            read_counter = snapshot_count[k * EVENTS + i];
          end
        end
        if (read_index == LIST_FREE_INDEX) begin
          read_counter = {23'b0, snapshot_list_free[k]};
        end
        if (read_index == LIST_MIN_FREE_INDEX) begin
          read_counter = {23'b0, snapshot_list_min_free[k]};
        end
      end
    end
    if (read_records_out) begin
      read_counter = snapshot_count[COUNTS-1];
    end
  end

endmodule
