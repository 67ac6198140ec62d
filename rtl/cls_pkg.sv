// ====================================================================
// cls_pkg.sv
// Shared sizes, record fields and unit interfaces
// ====================================================================

package cls_pkg;

  // Frame geometry
  localparam int LANE_COLS   = 134;
  localparam int HALO        = 3;
  localparam int OWN_FIRST   = 3;
  localparam int OWN_LAST    = 130;
  localparam int FRAME_ROWS  = 768;
  localparam int SAMPLE_BITS = 12;
  localparam int COL_BITS    = 8;
  localparam int ROW_BITS    = 10;

  // Tables
  localparam int LABEL_BITS  = 8;
  localparam int ENTRY_BITS  = 8;
  localparam int SPLIT_MAX   = 32;

  // Saturating record fields
  localparam int CHARGE_BITS = 19;
  localparam int COUNT_BITS  = 6;

  // Record layout
  localparam int REC_OVERSIZE  = 63;
  localparam int REC_TRUNCATED = 62;
  localparam int REC_DROPPED   = 61;
  localparam int REC_PARITY    = 60;
  localparam int REC_STRIP_LSB = 57;
  localparam int REC_Y_LSB     = 44;
  localparam int REC_X_LSB     = 31;
  localparam int REC_Q_LSB     = 12;
  localparam int REC_N_LSB     = 6;
  localparam int REC_P_LSB     = 0;

  typedef struct packed {
    logic                   oversize;
    logic                   truncated;
    logic                   dropped;
    logic                   parity;
    logic [2:0]             strip;
    logic [12:0]            y;
    logic [12:0]            x;
    logic [CHARGE_BITS-1:0] charge;
    logic [COUNT_BITS-1:0]  pixels;
    logic [5:0]             peaks;
  } record_t;

  // Pixel list entry, one 32-bit word
  typedef struct packed {
    logic [SAMPLE_BITS-1:0] sample;
    logic [4:0]             col_low;
    logic [4:0]             row_low;
    logic [1:0]             spare;
    logic [ENTRY_BITS-1:0]  link;
  } entry_t;

  // Closed cluster handed from the resolver to peak-and-split
  typedef struct packed {
    logic                   has_chain;
    logic                   no_record;
    logic [ENTRY_BITS-1:0]  head;
    logic [ENTRY_BITS-1:0]  tail;
    logic [CHARGE_BITS-1:0] charge;
    logic [COUNT_BITS-1:0]  count;
    logic [COL_BITS-1:0]    col_min;
    logic [COL_BITS-1:0]    col_max;
    logic [ROW_BITS-1:0]    row_min;
    logic [ROW_BITS-1:0]    row_max;
    logic                   truncated;
    logic                   dropped;
    logic                   parity;
  } closure_t;

  // Strip counter events, one bit a counter
  localparam int EV_FRAMES           = 0;
  localparam int EV_FRAMES_DROPPED   = 1;
  localparam int EV_FRAME_ERRORS     = 2;
  localparam int EV_SAMPLES_DROPPED  = 3;
  localparam int EV_PIXELS_DROPPED   = 4;
  localparam int EV_CLOSURES_DROPPED = 5;
  localparam int EV_RECORDS          = 6;
  localparam int EV_RECORDS_DROPPED  = 7;
  localparam int EV_CLUSTERS         = 8;
  localparam int EVENTS              = 9;

endpackage
