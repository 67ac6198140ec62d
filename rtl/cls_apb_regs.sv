// ====================================================================
// cls_apb_regs.sv
// APB3 completer and register map
// ====================================================================

module cls_apb_regs #(
  parameter int STRIPS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // APB3 completer
  input  logic [11:0]             apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  // Configuration crossing to the core
  output logic                    config_request,
  input  logic                    config_ack,
  input  logic                    config_wanted,
  output logic [STRIPS-1:0][11:0] held_threshold,

  // Snapshot crossing from the core
  output logic                    snapshot_request,
  input  logic                    snapshot_ack,
  output logic [2:0]              read_strip,
  output logic [3:0]              read_index,
  output logic                    read_records_out,
  input  logic [31:0]             read_counter,

  // Core domain reset, from its synchronizer
  input  logic                    core_reset_n
);

  // ID is the block code above the revision byte
  localparam logic [23:0] BLOCK_CODE = 24'h434C_53;
  localparam logic [7:0]  REVISION   = 8'h01;

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_STRIPS      = 10'h003;
  localparam logic [9:0] WORD_THRESHOLD   = 10'h010;
  localparam logic [9:0] WORD_COUNTERS    = 10'h040;
  localparam logic [9:0] WORD_RECORDS_OUT = 10'h0C0;

  // Counters of a strip
  localparam logic [3:0] COUNTERS = 4'd11;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic config_ack_sync;
  logic config_wanted_sync;
  logic snapshot_ack_sync;
  logic core_running;

  // Crossing clk to apb_clk by synchronizer (configuration acknowledge)
  cls_sync u_config_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  // Crossing clk to apb_clk by synchronizer (configuration wanted)
  cls_sync u_config_wanted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_wanted),
    .q     (config_wanted_sync)
  );

  // Crossing clk to apb_clk by synchronizer (snapshot acknowledge)
  cls_sync u_snapshot_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // Crossing clk to apb_clk by synchronizer (core reset level). It reads
  // as in reset until two cycles after the APB reset, to avoid a counter
  // read slipping through before the core's state is known.
  cls_sync u_core_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_running)
  );

  // ------------------------------------------------------------------
  // Revision
  // ------------------------------------------------------------------

  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    cls_revision_bit #(
      .VALUE (REVISION[b])
    ) u_revision_bit (
      .value (revision[b])
    );
  end

  // ------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------

  logic        config_busy;
  logic        config_sent;
  logic        snapshot_busy;
  logic        snapshot_valid;
  logic        core_in_reset;
  logic [31:0] status;

  assign config_busy   = config_request || config_ack_sync;
  assign snapshot_busy = snapshot_request || snapshot_ack_sync;
  assign core_in_reset = !core_running;

  assign status = {27'b0, core_in_reset, snapshot_valid, snapshot_busy, config_sent, config_busy};

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic [9:0]              word;
  logic [9:0]              counter_word;
  logic [3:0]              threshold_index;
  logic [2:0]              counter_strip;
  logic [3:0]              counter_index;
  logic                    is_ctrl;
  logic                    is_threshold;
  logic                    is_counter;
  logic [STRIPS-1:0][11:0] staging_threshold;
  logic                    select_clk;

  logic                    bus_unused;

  assign bus_unused      = &{apb_addr[1:0], apb_wdata[31:12]};
  assign word            = apb_addr[11:2];
  assign counter_word    = word - WORD_COUNTERS;
  assign threshold_index = word[3:0];
  assign counter_strip   = counter_word[6:4];
  assign counter_index   = counter_word[3:0];

  assign is_ctrl      = (word == WORD_CTRL);
  assign is_threshold = (word[9:4] == WORD_THRESHOLD[9:4]) && (threshold_index < 4'(STRIPS));
  assign is_counter   = (word >= WORD_COUNTERS) && (counter_word < 10'(16 * STRIPS)) && (counter_index < COUNTERS);

  // Counter select for the multiplexer in the core, registered in the
  // setup phase so that it is steady by the access phase. Reset opens
  // this gate and the staging gates, so that the registers are cleared
  // at a clock edge even when a simulation sees no falling reset.
  cls_clock_gate u_clock_gate_select (
    .clk       (clk),
    .enable    ((apb_sel && !apb_enable) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strip       <= '0;
      read_index       <= '0;
      read_records_out <= 1'b0;
    end else begin
      read_strip       <= counter_strip;
      read_index       <= counter_index;
      read_records_out <= (word == WORD_RECORDS_OUT);
    end
  end

  logic [31:0] threshold_value;

  always_comb begin
    threshold_value = '0;
    for (int k = 0; k < STRIPS; k++) begin
      if (threshold_index == 4'(k)) begin
        threshold_value = {20'b0, staging_threshold[k]};
      end
    end
  end

  // Register select
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        counter;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    counter    = 1'b0;
    if (word == WORD_ID) begin
      read_value = {BLOCK_CODE, revision};
    end else if (is_ctrl) begin
      writable = 1'b1;
    end else if (word == WORD_STATUS) begin
      read_value = status;
    end else if (word == WORD_STRIPS) begin
      read_value = 32'(STRIPS);
    end else if (is_threshold) begin
      writable   = 1'b1;
      read_value = threshold_value;
    end else if (is_counter || word == WORD_RECORDS_OUT) begin
      counter    = 1'b1;
      read_value = snapshot_valid ? read_counter : '0;
    end else begin
      mapped = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Transfer response
  // ------------------------------------------------------------------

  // The error term is kept as one net, since the metal revision joins
  // a further refusal to it from spare cells
  logic access;
  (* keep *) logic error;
  logic write_enable;
  logic commit;
  logic snapshot;

  // The response is registered in the first access cycle, so apb_ready
  // rises in the second at the earliest.
  assign access = apb_sel && apb_enable && !apb_ready;

  // A counter read across a snapshot or a core reset is refused, because
  // the snapshot registers may be changing. A snapshot request during a
  // core reset is refused with the rest of its write.
  assign error = !mapped
              || (apb_write && !writable)
              || (!apb_write && counter && (snapshot_busy || core_in_reset))
              || (apb_write && is_ctrl && apb_wdata[1] && core_in_reset);

  assign write_enable = access && apb_write && !error;
  assign commit       = write_enable && is_ctrl && apb_wdata[0];
  assign snapshot     = write_enable && is_ctrl && apb_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= access;
      apb_slverr <= access && error;
      // Crossing clk to apb_clk as qualified data (snapshot set, gated by SNAPSHOT_BUSY)
      apb_rdata  <= (access && !apb_write && !error) ? read_value : '0;
    end
  end

  // ------------------------------------------------------------------
  // Staging registers
  // ------------------------------------------------------------------

  for (genvar k = 0; k < STRIPS; k++) begin : g_staging

    logic staging_clk;

    cls_clock_gate u_clock_gate_staging (
      .clk       (clk),
      .enable    ((write_enable && is_threshold && (threshold_index == 4'(k))) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
      if (!rst_n) begin
        staging_threshold[k] <= '0;
      end else begin
        staging_threshold[k] <= apb_wdata[11:0];
      end
    end

  end

  // ------------------------------------------------------------------
  // Configuration transfer
  // ------------------------------------------------------------------

  logic config_commit;
  logic config_start;
  logic held_clk;

  // A commit while busy is dropped. After a core reset the held set goes
  // again, once software has committed since the APB reset.
  assign config_commit = commit && !config_busy;
  assign config_start  = !config_busy && (commit || (config_wanted_sync && config_sent && !core_in_reset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      config_sent    <= 1'b0;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end

      if (config_commit) begin
        config_sent <= 1'b1;
      end
    end
  end

  // The held set has no reset, so an APB reset never offers the core a
  // cleared set.
  cls_clock_gate u_clock_gate_held (
    .clk       (clk),
    .enable    (config_commit),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_threshold <= staging_threshold;
  end

  // ------------------------------------------------------------------
  // Snapshot request
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_valid   <= 1'b0;
    end else begin
      if (snapshot && !snapshot_busy) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_sync) begin
        snapshot_request <= 1'b0;
      end

      if (snapshot_request && snapshot_ack_sync) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

endmodule
