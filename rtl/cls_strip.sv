// ====================================================================
// cls_strip.sv
// One column strip, lane to record queue
// ====================================================================

module cls_strip #(
  parameter int STRIP = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // Lane
  input  logic                       pix_valid,
  input  logic                       pix_sof,
  input  logic [11:0]                pix_data,

  // Configuration
  input  logic [11:0]                cfg_threshold,
  input  logic                       cfg_valid,

  // Record queue
  output logic                       rec_valid,
  input  logic                       rec_ready,
  output logic [63:0]                rec_data,

  // Counters
  output logic [cls_pkg::EVENTS-1:0] events,
  output logic [8:0]                 list_free
);

  // ------------------------------------------------------------------
  // Unit resets
  // ------------------------------------------------------------------

  // Each unit is released by a stage flop of its own, so that every
  // release tree stays inside one unit. The stages share rst_n, so the
  // units leave reset in the same cycle.
  logic threshold_reset_n;
  logic labeler_reset_n;
  logic resolver_reset_n;
  logic pixel_list_reset_n;
  logic peak_split_reset_n;

  cls_reset_stage u_threshold_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (threshold_reset_n)
  );

  cls_reset_stage u_labeler_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (labeler_reset_n)
  );

  cls_reset_stage u_resolver_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (resolver_reset_n)
  );

  cls_reset_stage u_pixel_list_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (pixel_list_reset_n)
  );

  cls_reset_stage u_peak_split_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (peak_split_reset_n)
  );

  // ------------------------------------------------------------------
  // Threshold front end
  // ------------------------------------------------------------------

  logic        px_valid;
  logic        px_active;
  logic [11:0] px_sample;
  logic [7:0]  px_col;
  logic [9:0]  px_row;
  logic [1:0]  px_bank;
  logic        px_parity;
  logic        px_last;
  logic        px_cut;
  logic        accept_ready;

  cls_threshold u_threshold (
    .clk                (clk),
    .rst_n              (threshold_reset_n),
    .pix_valid          (pix_valid),
    .pix_sof            (pix_sof),
    .pix_data           (pix_data),
    .cfg_threshold      (cfg_threshold),
    .cfg_valid          (cfg_valid),
    .accept_ready       (accept_ready),
    .px_valid           (px_valid),
    .px_active          (px_active),
    .px_sample          (px_sample),
    .px_col             (px_col),
    .px_row             (px_row),
    .px_bank            (px_bank),
    .px_parity          (px_parity),
    .px_last            (px_last),
    .px_cut             (px_cut),
    .ev_frames          (events[cls_pkg::EV_FRAMES]),
    .ev_frames_dropped  (events[cls_pkg::EV_FRAMES_DROPPED]),
    .ev_frame_errors    (events[cls_pkg::EV_FRAME_ERRORS]),
    .ev_samples_dropped (events[cls_pkg::EV_SAMPLES_DROPPED])
  );

  // ------------------------------------------------------------------
  // Raster labeler
  // ------------------------------------------------------------------

  logic                  free_avail;
  logic [7:0]            free_index;
  logic                  store_valid;
  cls_pkg::entry_t       store_entry;
  logic                  join_full;
  logic                  join_busy;
  logic                  cap_valid;
  logic [7:0]            cap_label;
  logic [1:0]            event_valid;
  cls_label_pkg::event_t event_data [2];

  cls_labeler u_labeler (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_n             (labeler_reset_n),
    .px_valid          (px_valid),
    .px_active         (px_active),
    .px_sample         (px_sample),
    .px_col            (px_col),
    .px_row            (px_row),
    .px_bank           (px_bank),
    .px_parity         (px_parity),
    .px_last           (px_last),
    .px_cut            (px_cut),
    .accept_ready      (accept_ready),
    .free_avail        (free_avail),
    .free_index        (free_index),
    .join_busy         (join_busy),
    .store_valid       (store_valid),
    .store_entry       (store_entry),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .cap_valid         (cap_valid),
    .cap_label         (cap_label),
    .ev_pixels_dropped (events[cls_pkg::EV_PIXELS_DROPPED])
  );

  // ------------------------------------------------------------------
  // Equivalence resolver
  // ------------------------------------------------------------------

  logic              join_valid;
  logic [7:0]        join_index;
  logic [7:0]        join_link;
  logic [5:0]        join_count;
  logic              close_valid;
  logic              close_ready;
  cls_pkg::closure_t close_entry;

  cls_resolver u_resolver (
    .clk                 (clk),
    .rst_n               (resolver_reset_n),
    .test_mode           (test_mode),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .join_valid          (join_valid),
    .join_index          (join_index),
    .join_link           (join_link),
    .join_full           (join_full),
    .join_count          (join_count),
    .join_busy           (join_busy),
    .cap_valid           (cap_valid),
    .cap_label           (cap_label),
    .close_valid         (close_valid),
    .close_ready         (close_ready),
    .close_entry         (close_entry),
    .ev_closures_dropped (events[cls_pkg::EV_CLOSURES_DROPPED]),
    .ev_clusters         (events[cls_pkg::EV_CLUSTERS])
  );

  // ------------------------------------------------------------------
  // Pixel list
  // ------------------------------------------------------------------

  logic            walk_req;
  logic [7:0]      walk_addr;
  logic            walk_grant;
  cls_pkg::entry_t walk_data;
  logic            free_valid;
  logic [7:0]      free_addr;

  cls_pixel_list u_pixel_list (
    .clk         (clk),
    .rst_n       (pixel_list_reset_n),
    .test_mode   (test_mode),
    .free_avail  (free_avail),
    .free_index  (free_index),
    .store_valid (store_valid),
    .store_entry (store_entry),
    .join_full   (join_full),
    .join_valid  (join_valid),
    .join_index  (join_index),
    .join_link   (join_link),
    .join_count  (join_count),
    .walk_req    (walk_req),
    .walk_addr   (walk_addr),
    .walk_grant  (walk_grant),
    .walk_data   (walk_data),
    .free_valid  (free_valid),
    .free_addr   (free_addr),
    .list_free   (list_free)
  );

  // ------------------------------------------------------------------
  // Peak-and-split
  // ------------------------------------------------------------------

  cls_peak_split #(
    .STRIP (STRIP)
  ) u_peak_split (
    .clk               (clk),
    .rst_n             (peak_split_reset_n),
    .test_mode         (test_mode),
    .close_valid       (close_valid),
    .close_ready       (close_ready),
    .close_entry       (close_entry),
    .walk_req          (walk_req),
    .walk_addr         (walk_addr),
    .walk_grant        (walk_grant),
    .walk_data         (walk_data),
    .free_valid        (free_valid),
    .free_addr         (free_addr),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .ev_record         (events[cls_pkg::EV_RECORDS]),
    .ev_record_dropped (events[cls_pkg::EV_RECORDS_DROPPED])
  );

endmodule
