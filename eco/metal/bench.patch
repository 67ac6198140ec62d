--- a/tb/tb_bauru_cls.sv
+++ b/tb/tb_bauru_cls.sv
@@ -34,7 +34,7 @@
   localparam logic [11:0] REG_RECORDS_OUT = 12'h300;
 
   localparam logic [23:0] ID_BLOCK        = 24'h434C_53;
-  localparam logic [7:0]  REVISION        = 8'h01;
+  localparam logic [7:0]  REVISION        = 8'h02;
   localparam logic [31:0] CTRL_COMMIT     = 32'h1;
   localparam logic [31:0] CTRL_SNAPSHOT   = 32'h2;
 
@@ -142,6 +142,7 @@
   int          error_count = 0;
   int unsigned random_state = 32'h1234_5678;
   logic [31:0] id_value = {ID_BLOCK, REVISION};
+  int          apb_waits = 0;
 
   // Case file
   logic [31:0] case_words [CASE_WORDS];
@@ -306,6 +307,11 @@
       report_error("no +case=NAME given");
       finish_run();
     end
+
+    // The byte offset run sends no frame and has no case file
+    if (case_name == "misaligned") begin
+      return;
+    end
     path = {"tests/cases/", case_name, ".hex"};
     case_words[0] = '0;
     case_words[1] = '0;
@@ -888,6 +894,7 @@
       @(negedge apb_clk);
       waited++;
     end while (apb_ready !== 1'b1 && waited < APB_READY_LIMIT);
+    apb_waits = waited;
     read_data = apb_rdata;
     error = apb_slverr;
     if (apb_ready !== 1'b1) begin
@@ -1004,10 +1011,18 @@
       report_error($sformatf("STRIPS reads %08h after a write to it", read_data));
     end
 
-    // Byte lanes of the address are ignored
-    apb_read_check(REG_ID | 12'h3, read_data);
-    if (read_data !== id_value) begin
-      report_error($sformatf("ID at offset 003 reads %08h", read_data));
+    // Byte offsets reach the word register in revision 01 and are
+    // refused in later ones
+    if (id_value[7:0] == 8'h01) begin
+      apb_read_check(REG_ID | 12'h3, read_data);
+      if (read_data !== id_value) begin
+        report_error($sformatf("ID at offset 003 reads %08h", read_data));
+      end
+    end else begin
+      apb_read_check(REG_ID | 12'h3, read_data, 1'b1);
+      if (read_data !== 32'h0) begin
+        report_error($sformatf("refused read of ID at offset 003 gives %08h", read_data));
+      end
     end
   endtask
 
@@ -1139,12 +1154,12 @@
     end
   endtask
 
-  // Valid samples without pix_sof on every lane, outside any frame
-  task automatic send_burst();
+  // Valid samples on every lane, without pix_sof or with it on the first
+  task automatic send_burst(bit sof = 1'b0);
     @(negedge clk);
     probe_release = 1'b0;
     probe_length = BURST_SAMPLES;
-    probe_sof_edge = 0;
+    probe_sof_edge = sof ? 1 : 0;
     probe_request = 1'b1;
     do begin
       @(negedge clk);
@@ -1394,6 +1409,223 @@
   endtask
 
   // ==================================================================
+  // Byte offsets
+  // ==================================================================
+
+  // A refused access gives apb_slverr and read data 0 after as many
+  // wait cycles as the aligned access it is compared with. A negative
+  // count skips that comparison.
+  task automatic refused_access(bit write, logic [11:0] address, logic [31:0] data, int aligned_waits,
+                                bit at_once = 1'b0);
+    logic [31:0] read_data;
+    logic        error;
+    apb_access(write, address, data, read_data, error, at_once);
+    if (error !== 1'b1 || read_data !== 32'h0) begin
+      report_error($sformatf("APB %s of %03h at a byte offset gives apb_slverr %b and apb_rdata %08h, expected 1 and 0",
+                             write ? "write" : "read", address, error, read_data));
+    end
+    if (aligned_waits >= 0 && apb_waits != aligned_waits) begin
+      report_error($sformatf("APB %s of %03h at a byte offset waits %0d cycles, the aligned access %0d",
+                             write ? "write" : "read", address, apb_waits, aligned_waits));
+    end
+  endtask
+
+  task automatic expect_word(logic [11:0] address, logic [31:0] expected, string after);
+    logic [31:0] read_data;
+    apb_read_check(address, read_data);
+    if (read_data !== expected) begin
+      report_error($sformatf("%03h reads %08h after %s, expected %08h", address, read_data, after, expected));
+    end
+  endtask
+
+  task automatic expect_busy(int bit_index, bit expected, string when);
+    logic [31:0] status;
+    read_status(status, 1'b1);
+    if (status[bit_index] !== expected) begin
+      report_error($sformatf("STATUS %08h %s, bit %0d should be %b", status, when, bit_index, expected));
+    end
+  endtask
+
+  // Offsets 1 to 3 of one word, read and written with every bit
+  // flipped. Each refused access is followed by an aligned read of the
+  // word, and each refused write by one of STATUS too, which must read
+  // as before.
+  task automatic offset_sweep(logic [11:0] word);
+    logic [31:0] original;
+    logic [31:0] status;
+    logic [31:0] written;
+    logic        error;
+    int          read_waits;
+    int          write_waits;
+    apb_access(1'b0, word, 32'h0, original, error);
+    read_waits = apb_waits;
+    read_status(status);
+    apb_access(1'b1, word, word == REG_CTRL ? 32'h0 : original, written, error);
+    write_waits = apb_waits;
+    for (int offset = 1; offset < 4; offset++) begin
+      logic [11:0] address;
+      address = word | 12'(offset);
+      refused_access(1'b0, address, 32'h0, read_waits);
+      expect_word(word, original, $sformatf("a read of %03h", address));
+      refused_access(1'b1, address, ~original, write_waits);
+      expect_word(word, original, $sformatf("a write to %03h", address));
+      expect_word(REG_STATUS, status, $sformatf("a write to %03h", address));
+    end
+  endtask
+
+  // Refused writes of every bit to each threshold and to CTRL, and
+  // refused reads, with every threshold read back after them
+  task automatic refused_accesses_in_flight(int read_waits, int write_waits);
+    for (int k = 0; k < strips; k++) begin
+      refused_access(1'b1, REG_THRESHOLD + 12'(4 * k + 1 + k % 3), 32'hFFFF_FFFF, write_waits, k == 0);
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      refused_access(1'b1, REG_CTRL | 12'(offset), 32'hFFFF_FFFF, write_waits);
+    end
+    refused_access(1'b0, REG_ID | 12'h1, 32'h0, read_waits);
+    refused_access(1'b0, REG_STATUS | 12'h2, 32'h0, read_waits);
+    refused_access(1'b0, REG_THRESHOLD | 12'h3, 32'h0, read_waits);
+    refused_access(1'b0, REG_COUNTER | 12'h1, 32'h0, read_waits);
+    check_thresholds(active_threshold);
+  endtask
+
+  task automatic hold_apb_reset();
+    apb_rst_n = 1'b0;
+    repeat (RESET_APB_CYCLES) @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+  endtask
+
+  // Refused accesses and their lack of effect, with lane samples only
+  // to show whether the core took a configuration
+  task automatic misaligned_case();
+    logic [31:0] read_data;
+    logic [31:0] status;
+    logic [31:0] value [MAX_STRIPS][4];
+    logic [31:0] expected [4];
+    int          read_waits;
+    int          write_waits;
+
+    // First transfer after the APB reset, a commit and a snapshot
+    refused_access(1'b1, REG_CTRL | 12'h1, 32'hFFFF_FFFF, -1, 1'b1);
+    apb_read_check(REG_ID, read_data);
+    read_waits = apb_waits;
+    if (read_data !== id_value) begin
+      report_error($sformatf("ID reads %08h, expected %08h", read_data, id_value));
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+    check_register_map();
+    poll_status(32'h1 << STATUS_CORE_RESET, 32'h0, "the end of the core reset");
+    expect_word(REG_STATUS, 32'h0, "the refused write to CTRL at the first transfer");
+
+    // Every register before any commit or snapshot
+    for (int k = 0; k < strips; k++) begin
+      active_threshold[k] = 12'h5A0 + 12'(k);
+    end
+    write_thresholds();
+    offset_sweep(REG_ID);
+    offset_sweep(REG_CTRL);
+    offset_sweep(REG_STATUS);
+    offset_sweep(REG_STRIPS);
+    for (int k = 0; k < strips; k++) begin
+      offset_sweep(REG_THRESHOLD + 12'(4 * k));
+    end
+    offset_sweep(REG_COUNTER + 12'(4 * 3));
+    offset_sweep(REG_RECORDS_OUT);
+    expect_word(REG_STATUS, 32'h0, "every refused write");
+
+    // The core holds no configuration, so a frame start is dropped
+    send_burst(1'b1);
+    expected[0] = 0;
+    expected[1] = 1;
+    expected[2] = 0;
+    expected[3] = BURST_SAMPLES - 1;
+    read_lane_counters(value, 1'b1);
+    check_lane_counters(value, expected, "a frame start after refused commits");
+
+    // Counters with content, then refused snapshots
+    for (int k = 0; k < strips; k++) begin
+      offset_sweep(REG_COUNTER + 12'(64 * k + 4 * 1));
+      offset_sweep(REG_COUNTER + 12'(64 * k + 4 * 3));
+    end
+    send_burst();
+    offset_sweep(REG_CTRL);
+    read_lane_counters(value, 1'b0);
+    check_lane_counters(value, expected, "refused snapshot requests");
+    expected[3] = 2 * BURST_SAMPLES - 1;
+    read_lane_counters(value, 1'b1);
+    check_lane_counters(value, expected, "a snapshot");
+
+    // Configuration transfer and snapshot in flight. STATUS read in the
+    // first cycle after the request shows it busy, so a refused access
+    // made there instead falls inside it.
+    for (int request = 0; request < 2; request++) begin
+      int          busy_bit;
+      int          other_bit;
+      logic [31:0] ctrl;
+      string       name;
+      busy_bit = (request == 0) ? STATUS_CONFIG_BUSY : STATUS_SNAPSHOT_BUSY;
+      other_bit = (request == 0) ? STATUS_SNAPSHOT_BUSY : STATUS_CONFIG_BUSY;
+      ctrl = (request == 0) ? CTRL_COMMIT : CTRL_SNAPSHOT;
+      name = (request == 0) ? "the configuration transfer" : "the snapshot";
+      for (int trial = 0; trial < 5; trial++) begin
+        apb_write_check(REG_CTRL, ctrl);
+        write_waits = apb_waits;
+        case (trial)
+          0: expect_busy(busy_bit, 1'b1, {"in the first cycle of ", name});
+          1: refused_access(1'b1, REG_THRESHOLD + 12'(4 * request + 1), 32'hFFFF_FFFF, write_waits, 1'b1);
+          2: begin
+            refused_access(1'b1, REG_CTRL | 12'h2, 32'hFFFF_FFFF, write_waits, 1'b1);
+            expect_busy(other_bit, 1'b0, {"after a refused write to CTRL during ", name});
+          end
+          3: refused_access(1'b0, REG_ID | 12'h3, 32'h0, read_waits, 1'b1);
+          default: refused_access(1'b0, REG_THRESHOLD + 12'(4 * request + 2), 32'h0, read_waits, 1'b1);
+        endcase
+        poll_status(32'h1 << busy_bit, 32'h0, name);
+      end
+      check_thresholds(active_threshold);
+    end
+    read_lane_counters(value, 1'b0);
+    check_lane_counters(value, expected, "refused accesses during snapshots");
+
+    // A commit during a core reset stays in flight until the core leaves
+    // it, which gives room for refused accesses to every kind of register.
+    rst_n = 1'b0;
+    poll_status(32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "the core reset");
+    apb_write_check(REG_CTRL, CTRL_COMMIT);
+    refused_accesses_in_flight(read_waits, write_waits);
+    expect_word(REG_STATUS, (32'h1 << STATUS_CORE_RESET) | (32'h1 << STATUS_CONFIG_BUSY) | (32'h1 << STATUS_CONFIG_SENT)
+                | (32'h1 << STATUS_SNAPSHOT_VALID), "refused accesses during a held configuration transfer");
+    rst_n = 1'b1;
+    poll_status((32'h1 << STATUS_CORE_RESET) | (32'h1 << STATUS_CONFIG_BUSY), 32'h0, "the held configuration transfer");
+    check_thresholds(active_threshold);
+
+    // First transfer after an APB reset alone, aligned and refused
+    hold_apb_reset();
+    apb_read_check(REG_ID, read_data, 1'b0, 1'b1);
+    read_waits = apb_waits;
+    hold_apb_reset();
+    refused_access(1'b0, REG_ID | 12'h2, 32'h0, read_waits, 1'b1);
+    hold_apb_reset();
+    apb_write_check(REG_ID, 32'h0, 1'b1, 1'b1);
+    write_waits = apb_waits;
+    hold_apb_reset();
+    refused_access(1'b1, REG_CTRL | 12'h3, 32'hFFFF_FFFF, write_waits, 1'b1);
+    expect_word(REG_STATUS, 32'h0, "the refused write to CTRL after the APB reset");
+
+    // Aligned accesses after them
+    check_register_map();
+    configure();
+    send_burst(1'b1);
+    expected[0] = 1;
+    expected[1] = 0;
+    expected[3] = 0;
+    read_lane_counters(value, 1'b1);
+    check_lane_counters(value, expected, "a frame start after the last commit");
+    expect_word(REG_ID, id_value, "the refused accesses");
+  endtask
+
+  // ==================================================================
   // Main sequence
   // ==================================================================
 
@@ -1465,6 +1697,10 @@
     armed = 1'b1;
     repeat (START_RESET_CYCLES - 2) @(negedge apb_clk);
     apb_rst_n = 1'b1;
+    if (case_name == "misaligned") begin
+      misaligned_case();
+      finish_run();
+    end
     apb_read_check(REG_ID, read_data, 1'b0, 1'b1);
     if (read_data !== id_value) begin
       report_error($sformatf("ID reads %08h in the first transfer after reset, expected %08h", read_data, id_value));
@@ -1584,6 +1820,16 @@
         $display("FIGURE record_latency_cycles %0d", worst_latency);
       end
     end
+
+    // The sign-off bench takes at most 12 runs, so the configuration run
+    // ends with the byte offset run, after both resets.
+    if (case_name == "config") begin
+      rst_n = 1'b0;
+      apb_rst_n = 1'b0;
+      repeat (START_RESET_CYCLES) @(negedge apb_clk);
+      apb_rst_n = 1'b1;
+      misaligned_case();
+    end
     finish_run();
   end
 
--- a/tb/tb_four_state.sv
+++ b/tb/tb_four_state.sv
@@ -15,7 +15,7 @@
   localparam int  RESET_CYCLES    = 8;
   localparam int  IDLE_CYCLES     = 64;
   localparam int  READY_LIMIT     = 16;
-  localparam logic [31:0] ID_VALUE = 32'h434C_5301;
+  localparam logic [31:0] ID_VALUE = 32'h434C_5302;
 
   // ------------------------------------------------------------------
   // Clocks
