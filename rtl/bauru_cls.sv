// ====================================================================
// bauru_cls.sv
// Cluster labeler and splitter, top level
// ====================================================================

module bauru_cls #(
  parameter int STRIPS      = 3,
  parameter int SCAN_CHAINS = 32
) (
  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Pixel lanes
  input  logic [STRIPS-1:0]        pix_valid,
  input  logic [STRIPS-1:0]        pix_sof,
  input  logic [12*STRIPS-1:0]     pix_data,

  // Record bus
  output logic                     rec_valid,
  output logic [63:0]              rec_data,
  input  logic                     rec_ready,

  // APB3 completer
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic [11:0]              apb_addr,
  input  logic                     apb_sel,
  input  logic                     apb_enable,
  input  logic                     apb_write,
  input  logic [31:0]              apb_wdata,
  output logic [31:0]              apb_rdata,
  output logic                     apb_ready,
  output logic                     apb_slverr,

  // Scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  import cls_pkg::EVENTS;

  // Register stages across the die. Lanes and configuration take the
  // same number, so a configuration keeps its order against pix_sof.
  localparam int LANE_STAGES   = 2;
  localparam int CONFIG_STAGES = 2;
  localparam int EVENT_STAGES  = 2;
  localparam int COUNT_STAGES  = 3;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The APB side samples core_reset_n as a level for STATUS, and the
  // output stage's clock gates read their release as an enable.
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  logic output_stage_reset_n;
  logic config_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic record_output_reset_n;
  logic apb_reset_n;

  // Crossing rst_n to clk by reset synchronizer
  cls_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Each region is released by a stage flop of its own, placed with
  // the region, so that no release path crosses the die. The stages
  // share core_reset_n, so every region leaves reset in the same cycle.
  cls_reset_stage u_output_stage_reset (
    .clk       (clk),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (output_stage_reset_n)
  );

  cls_reset_stage u_config_reset (
    .clk       (clk),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (config_reset_n)
  );

  cls_reset_stage u_record_output_reset (
    .clk       (clk),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (record_output_reset_n)
  );

  // Crossing apb_rst_n to apb_clk by reset synchronizer
  cls_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // ------------------------------------------------------------------
  // Strips
  // ------------------------------------------------------------------

  logic [STRIPS-1:0][11:0]        cfg_threshold;
  logic                           cfg_valid;
  logic [STRIPS-1:0][EVENTS-1:0]  strip_events;
  logic [STRIPS-1:0][8:0]         strip_list_free;
  logic [STRIPS-1:0]              queue_valid;
  logic [STRIPS-1:0]              queue_ready;
  logic [STRIPS-1:0][63:0]        queue_data;

  for (genvar k = 0; k < STRIPS; k++) begin : g_strip

    logic                    lane_valid;
    logic                    lane_sof;
    logic [11:0]             lane_data;
    logic [11:0]             strip_threshold;
    logic                    strip_config_valid;
    logic                    record_valid;
    logic                    record_ready;
    logic [63:0]             record_data;
    logic [EVENTS-1:0]       events;
    logic [8:0]              list_free;
    logic                    strip_reset_n;

    // Release of the lane, event and record pipes. The strip's units
    // have stages of their own.
    cls_reset_stage u_reset_stage (
      .clk       (clk),
      .rst_in_n  (core_reset_n),
      .test_mode (test_mode),
      .rst_out_n (strip_reset_n)
    );

    // Lane
    cls_pipe #(
      .WIDTH  (2),
      .STAGES (LANE_STAGES)
    ) u_lane_control (
      .clk   (clk),
      .rst_n (strip_reset_n),
      .d     ({pix_valid[k], pix_sof[k]}),
      .q     ({lane_valid, lane_sof})
    );

    cls_pipe_data #(
      .WIDTH  (12),
      .STAGES (LANE_STAGES)
    ) u_lane_data (
      .clk (clk),
      .d   (pix_data[12*k +: 12]),
      .q   (lane_data)
    );

    // Configuration fan-out
    cls_pipe #(
      .WIDTH  (1),
      .STAGES (CONFIG_STAGES)
    ) u_config_valid (
      .clk   (clk),
      .rst_n (strip_reset_n),
      .d     (cfg_valid),
      .q     (strip_config_valid)
    );

    cls_pipe_data #(
      .WIDTH  (12),
      .STAGES (CONFIG_STAGES)
    ) u_config_threshold (
      .clk (clk),
      .d   (cfg_threshold[k]),
      .q   (strip_threshold)
    );

    cls_strip #(
      .STRIP (k)
    ) u_strip (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .pix_valid     (lane_valid),
      .pix_sof       (lane_sof),
      .pix_data      (lane_data),
      .cfg_threshold (strip_threshold),
      .cfg_valid     (strip_config_valid),
      .rec_valid     (record_valid),
      .rec_ready     (record_ready),
      .rec_data      (record_data),
      .events        (events),
      .list_free     (list_free)
    );

    // Event and free-count collection
    cls_pipe #(
      .WIDTH  (EVENTS),
      .STAGES (EVENT_STAGES)
    ) u_event_pipe (
      .clk   (clk),
      .rst_n (strip_reset_n),
      .d     (events),
      .q     (strip_events[k])
    );

    cls_pipe #(
      .WIDTH       (9),
      .STAGES      (EVENT_STAGES),
      .RESET_VALUE (9'd256)
    ) u_list_free_pipe (
      .clk   (clk),
      .rst_n (strip_reset_n),
      .d     (list_free),
      .q     (strip_list_free[k])
    );

    // Record path to the merger
    cls_skid #(
      .WIDTH (64)
    ) u_record_skid (
      .clk       (clk),
      .rst_n     (strip_reset_n),
      .test_mode (test_mode),
      .in_valid  (record_valid),
      .in_ready  (record_ready),
      .in_data   (record_data),
      .out_valid (queue_valid[k]),
      .out_ready (queue_ready[k]),
      .out_data  (queue_data[k])
    );

  end

  // ------------------------------------------------------------------
  // Record output
  // ------------------------------------------------------------------

  logic        merged_valid;
  logic        merged_ready;
  logic [63:0] merged_data;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        record_accepted;
  logic        record_counted;

  cls_merger #(
    .STRIPS (STRIPS),
    .WIDTH  (64)
  ) u_merger (
    .clk       (clk),
    .rst_n     (output_stage_reset_n),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_data),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_data  (merged_data)
  );

  cls_record_fifo #(
    .WIDTH (64)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (output_stage_reset_n),
    .test_mode (test_mode),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   (merged_data),
    .out_valid (fifo_valid),
    .out_ready (fifo_ready),
    .out_data  (fifo_data)
  );

  // The output register stands by the east pins. Its second entry keeps
  // rec_ready away from the FIFO, which stands at the notch.
  cls_skid #(
    .WIDTH (64)
  ) u_record_output (
    .clk       (clk),
    .rst_n     (record_output_reset_n),
    .test_mode (test_mode),
    .in_valid  (fifo_valid),
    .in_ready  (fifo_ready),
    .in_data   (fifo_data),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  assign record_accepted = rec_valid && rec_ready;

  cls_pipe #(
    .WIDTH  (1),
    .STAGES (COUNT_STAGES)
  ) u_record_count_pipe (
    .clk   (clk),
    .rst_n (output_stage_reset_n),
    .d     (record_accepted),
    .q     (record_counted)
  );

  // ------------------------------------------------------------------
  // Configuration and counters
  // ------------------------------------------------------------------

  logic                    config_request;
  logic                    config_ack;
  logic                    config_wanted;
  logic [STRIPS-1:0][11:0] held_threshold;
  logic                    snapshot_request;
  logic                    snapshot_ack;
  logic [2:0]              read_strip;
  logic [3:0]              read_index;
  logic                    read_records_out;
  logic [31:0]             read_counter;

  cls_apb_regs #(
    .STRIPS (STRIPS)
  ) u_apb_regs (
    .clk                    (apb_clk),
    .rst_n                  (apb_reset_n),
    .test_mode              (test_mode),
    .apb_addr               (apb_addr),
    .apb_sel                (apb_sel),
    .apb_enable             (apb_enable),
    .apb_write              (apb_write),
    .apb_wdata              (apb_wdata),
    .apb_rdata              (apb_rdata),
    .apb_ready              (apb_ready),
    .apb_slverr             (apb_slverr),
    .config_request         (config_request),
    .config_ack             (config_ack),
    .config_wanted          (config_wanted),
    .held_threshold         (held_threshold),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .read_strip             (read_strip),
    .read_index             (read_index),
    .read_records_out       (read_records_out),
    .read_counter           (read_counter),
    .core_reset_n           (core_reset_n)
  );

  cls_config #(
    .STRIPS (STRIPS)
  ) u_config (
    .clk                    (clk),
    .rst_n                  (config_reset_n),
    .test_mode              (test_mode),
    .config_request         (config_request),
    .config_ack             (config_ack),
    .config_wanted          (config_wanted),
    .held_threshold         (held_threshold),
    .cfg_threshold          (cfg_threshold),
    .cfg_valid              (cfg_valid),
    .events                 (strip_events),
    .list_free              (strip_list_free),
    .record_accepted        (record_counted),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .read_strip             (read_strip),
    .read_index             (read_index),
    .read_records_out       (read_records_out),
    .read_counter           (read_counter)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // scan_en and scan_in are connected when the chains are stitched after
  // the floorplan, and scan_out is tied low until then.
  logic scan_unused;

  assign scan_unused = &{scan_en, scan_in};
  assign scan_out    = '0;

endmodule
