// ====================================================================
// cls_strip.sv
// Strip stand-in driven by commands on its lane
// ====================================================================

module cls_strip #(
  parameter int STRIP = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       pix_valid,
  input  logic                       pix_sof,
  input  logic [11:0]                pix_data,
  input  logic [11:0]                cfg_threshold,
  input  logic                       cfg_valid,
  output logic                       rec_valid,
  input  logic                       rec_ready,
  output logic [63:0]                rec_data,
  output logic [cls_pkg::EVENTS-1:0] events,
  output logic [8:0]                 list_free
);

  import cls_pkg::EV_RECORDS;
  import cls_pkg::EV_RECORDS_DROPPED;

  // Lane commands, in bits 11:10 of a valid sample
  localparam logic [1:0] COMMAND_RECORD    = 2'd0;
  localparam logic [1:0] COMMAND_EVENTS    = 2'd1;
  localparam logic [1:0] COMMAND_LIST_FREE = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  logic        stub_unused;
  logic [1:0]  command;
  logic        record_command;
  logic        queue_full;
  logic        push;
  logic        pop;
  logic [63:0] record;
  logic [15:0] sequence_number;

  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  assign stub_unused    = &{test_mode, pix_sof};
  assign command        = pix_data[11:10];
  assign record_command = pix_valid && (command == COMMAND_RECORD);
  assign queue_full     = (count == 3'(QUEUE_DEPTH));
  assign push           = record_command && !queue_full;
  assign pop            = rec_valid && rec_ready;

  // Record: strip, sequence number, the configuration seen, and the tag
  assign record = {4'b0, 3'(STRIP), sequence_number, cfg_valid, cfg_threshold, 18'b0, pix_data[9:0]};

  // Record queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      count           <= '0;
      sequence_number <= '0;
    end else begin
      if (push) begin
        write_pointer   <= write_pointer + 1'b1;
        sequence_number <= sequence_number + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= record;
    end
  end

  assign rec_valid = (count != 0);
  assign rec_data  = queue[read_pointer];

  // Events and free count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events    <= '0;
      list_free <= 9'd256;
    end else begin
      events <= '0;
      if (pix_valid && command == COMMAND_EVENTS) begin
        events <= pix_data[cls_pkg::EVENTS-1:0];
      end
      if (record_command) begin
        events[EV_RECORDS]         <= !queue_full;
        events[EV_RECORDS_DROPPED] <= queue_full;
      end
      if (pix_valid && command == COMMAND_LIST_FREE) begin
        list_free <= pix_data[8:0];
      end
    end
  end

endmodule
