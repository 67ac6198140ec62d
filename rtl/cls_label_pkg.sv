// ====================================================================
// cls_label_pkg.sv
// Labeler to resolver events and table words
// ====================================================================

package cls_label_pkg;

  localparam logic [7:0] NO_LABEL   = 8'hFF;
  localparam int         BANK_SIZE  = 85;

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    EVENT_RUN   = 2'd0,
    EVENT_FOLD  = 2'd1,
    EVENT_CLOSE = 2'd2
  } event_kind_t;

  // RUN:   a finished run of label `label`, `fresh` when allocated for it
  // FOLD:  label `label` joins the current run's cluster, `target`
  // CLOSE: label `label` is complete, its last row `row`
  typedef struct packed {
    event_kind_t           kind;
    logic [7:0]            label;
    logic [7:0]            target;
    logic                  fresh;
    logic [9:0]            row;
    logic                  parity;
    logic                  cut;
    logic [5:0]            count;
    logic [18:0]           charge;
    logic [7:0]            col_first;
    logic [7:0]            col_last;
    logic                  edge_col;
    logic                  dropped;
    logic                  has_chain;
    logic [7:0]            head;
    logic [7:0]            tail;
  } event_t;

  // ------------------------------------------------------------------
  // Accumulator word, 64 bits over two 32-bit macros
  // ------------------------------------------------------------------

  // bits  5:0   count, saturating at 63
  // bits 24:6   charge, saturating at 524,287
  // bits 32:25  col_min
  // bits 40:33  col_max
  // bits 50:41  row_min (row_max follows from the label's bank)
  // bit  51     truncated
  // bit  52     dropped
  // bit  53     has_chain
  // bits 61:54  chain head
  // bits 63:62  zero
  typedef struct packed {
    logic [1:0]            spare;
    logic [7:0]            head;
    logic                  has_chain;
    logic                  dropped;
    logic                  truncated;
    logic [9:0]            row_min;
    logic [7:0]            col_max;
    logic [7:0]            col_min;
    logic [18:0]           charge;
    logic [5:0]            count;
  } acc_t;

  // Label table word: union-find parent and chain tail
  typedef struct packed {
    logic [7:0]            tail;
    logic [7:0]            parent;
  } link_t;

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

  function automatic logic [1:0] bank_of(input logic [7:0] label);
    if (label < 8'd85) begin
      bank_of = 2'd0;
    end else if (label < 8'd170) begin
      bank_of = 2'd1;
    end else begin
      bank_of = 2'd2;
    end
  endfunction

  function automatic logic [1:0] bank_before(input logic [1:0] bank);
    bank_before = (bank == 2'd0) ? 2'd2 : bank - 2'd1;
  endfunction

  function automatic logic [5:0] count_add(input logic [5:0] a,
                                           input logic [5:0] b);
    logic [6:0] sum;
    sum       = {1'b0, a} + {1'b0, b};
    count_add = sum[6] ? 6'd63 : sum[5:0];
  endfunction

  function automatic logic [18:0] charge_add(input logic [18:0] a,
                                             input logic [18:0] b);
    logic [19:0] sum;
    sum        = {1'b0, a} + {1'b0, b};
    charge_add = sum[19] ? 19'h7FFFF : sum[18:0];
  endfunction

endpackage
