diff --git a/rtl/batch_engine.sv b/rtl/batch_engine.sv
index 7a2aaa6..17662ac 100644
--- a/rtl/batch_engine.sv
+++ b/rtl/batch_engine.sv
@@ -46,6 +46,7 @@ module batch_engine #(
     output logic         bresp_ready,
     input  logic [7:0]   bresp_entry,
     input  logic         bresp_error,
+    input  logic         bresp_skipped,
     input  logic         ecc_valid,
     output logic         ecc_ready,
     input  logic [7:0]   ecc_entry,
@@ -202,6 +203,7 @@ module batch_engine #(
         .bresp_ready        (bresp_ready),
         .bresp_entry        (bresp_entry),
         .bresp_error        (bresp_error),
+        .bresp_skipped      (bresp_skipped),
         .ecc_valid          (ecc_valid),
         .ecc_ready          (ecc_ready),
         .ecc_entry          (ecc_entry),
diff --git a/rtl/commit_unit.sv b/rtl/commit_unit.sv
index e79cae4..f479a9b 100644
--- a/rtl/commit_unit.sv
+++ b/rtl/commit_unit.sv
@@ -273,12 +273,14 @@ module commit_unit #(
     end
 
     // REMAP PORT
+    // An exchange with a read error is counted into the status record but
+    // sends no remap update.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             remap_valid <= 1'b0;
             ev_exchange_committed <= 1'b0;
         end else begin
-            if (load) remap_valid <= 1'b1;
+            if (load && !read_error) remap_valid <= 1'b1;
             else if (remap_ready) remap_valid <= 1'b0;
             ev_exchange_committed <= remap_valid && remap_ready;
         end
diff --git a/rtl/copy_control.sv b/rtl/copy_control.sv
index 87aca17..6295f50 100644
--- a/rtl/copy_control.sv
+++ b/rtl/copy_control.sv
@@ -80,6 +80,7 @@ module copy_control (
   input  logic         bresp_ready,
   output logic [7:0]   bresp_entry,
   output logic         bresp_error,
+  output logic         bresp_skipped,
   output logic         ecc_valid,
   input  logic         ecc_ready,
   output logic [7:0]   ecc_entry,
@@ -266,7 +267,9 @@ module copy_control (
   // STAGING BANK STATE
   // A bank is full from its 128th write command until its last drain read
   // command. fill_owner marks a bank whose next exchange has started reading.
+  // bank_failed marks a bank that holds a line read with an error response.
   logic [1:0] bank_full;
+  logic [1:0] bank_failed;
   logic [1:0] fill_owner;
   logic [6:0] write_count [2];
   logic       drain_bank;
@@ -274,6 +277,7 @@ module copy_control (
   logic [7:0] drain_left;
   logic [3:0] drain_slot;
   logic       drain_issue;
+  logic       drain_skip;
   logic       release_bank;
   logic [8:0] lead_a;
   logic [8:0] lead_b;
@@ -393,6 +397,8 @@ module copy_control (
   logic       line_valid;
   logic       line_issued;
   logic       line_bank;
+  logic       line_error;
+  logic       line_next_error;
   logic [6:0] line_address;
   logic       line_free;
   logic       move;
@@ -417,6 +423,7 @@ module copy_control (
   assign line_next_valid = move | (line_valid & ~line_issued);
   assign line_next_bank = move ? beat_bank : line_bank;
   assign line_next_address = move ? beat_line : line_address;
+  assign line_next_error = move ? beat_error : line_error;
   assign write_issue = line_next_valid & ~bank_full[line_next_bank];
   assign fill_hold = (line_next_valid & ~write_issue) | (beat_held & ~move);
   assign line_load = move;
@@ -440,6 +447,7 @@ module copy_control (
   always_ff @(posedge clk) begin
     line_bank <= line_next_bank;
     line_address <= line_next_address;
+    line_error <= line_next_error;
   end
 
   // Beat position per page
@@ -485,6 +493,7 @@ module copy_control (
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       bank_full <= 2'b00;
+      bank_failed <= 2'b00;
       fill_owner <= 2'b00;
       write_count[0] <= 7'd0;
       write_count[1] <= 7'd0;
@@ -496,8 +505,12 @@ module copy_control (
             bank_full[bank] <= 1'b1;
             fill_owner[bank] <= 1'b0;
           end
+          if (line_next_error) begin
+            bank_failed[bank] <= 1'b1;
+          end
         end else if (release_bank && drain_bank == 1'(bank)) begin
           bank_full[bank] <= 1'b0;
+          bank_failed[bank] <= 1'b0;
         end
         if (ar_load && !read_started && read_exchange_bank == 1'(bank)) begin
           fill_owner[bank] <= 1'b1;
@@ -519,8 +532,8 @@ module copy_control (
   logic       ecc_room;
 
   assign credit_ok = (in_flight <= 3'd5) | w_departed;
-  assign drain_issue = bank_full[drain_bank] & credit_ok & ecc_room;
-  assign release_bank = drain_issue & (drain_line == 7'd127);
+  assign drain_issue = bank_full[drain_bank] & ~bank_failed[drain_bank] & credit_ok & ecc_room;
+  assign release_bank = (drain_issue & (drain_line == 7'd127)) | drain_skip;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -586,6 +599,8 @@ module copy_control (
 
   // The exchange at write_slot is the one being drained, the next one, or one
   // already drained, and only the first two need their bank full.
+  // A failed exchange is skipped only once it is both the drained and the
+  // written one, so the drain never passes the AW side.
   // write_data_ready is one cycle old. It can only be stale while the AW
   // register is still full from the load that moved write_slot.
   assign write_ahead = write_slot - drain_slot;
@@ -596,7 +611,7 @@ module copy_control (
       write_data_ready <= 1'b0;
       wissue_room <= 1'b0;
     end else begin
-      write_data_ready <= write_ahead[3] | ((write_ahead == 4'd0) & bank_full[drain_bank]) | ((write_ahead == 4'd1) & bank_full[~drain_bank]);
+      write_data_ready <= write_ahead[3] | ((write_ahead == 4'd0) & bank_full[drain_bank] & ~bank_failed[drain_bank]) | ((write_ahead == 4'd1) & bank_full[~drain_bank] & ~bank_failed[~drain_bank]);
       wissue_room <= wissue_count <= 2'd1;
     end
   end
@@ -613,6 +628,8 @@ module copy_control (
         if (write_burst == 3'd7) begin
           write_slot <= write_slot + 4'd1;
         end
+      end else if (drain_skip) begin
+        write_slot <= write_slot + 4'd1;
       end
       m_axi_awvalid <= aw_load | (m_axi_awvalid & ~m_axi_awready);
     end
@@ -641,6 +658,7 @@ module copy_control (
   logic [1:0] response_count [2];
   logic [8:0] bresp_data;
   logic [2:0] bresp_count;
+  logic       bresp_push;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -660,7 +678,20 @@ module copy_control (
   end
 
   assign response_new = response_present & response_seen;
-  assign bresp_data = {slot_entry[response_slot[response_index][2:0]], |response_code};
+  assign bresp_data = drain_skip ? {slot_entry[drain_slot[2:0]], 1'b0}
+                                  : {slot_entry[response_slot[response_index][2:0]], |response_code};
+
+  // SKIPPED DRAIN
+  // A failed exchange gives its write completion through the B queue as one
+  // skipped response, and both response pointers move past it. It waits for
+  // the earlier exchanges' last responses, so the pointers reach it first,
+  // for an empty read-done queue, so that both pages' read events reach the
+  // scoreboard ahead of it, and for an empty B queue, which keeps room for
+  // the responses already accepted.
+  assign drain_skip = bank_full[drain_bank] & bank_failed[drain_bank] & (write_ahead == 4'd0)
+                      & (response_slot[0] == drain_slot) & (response_slot[1] == drain_slot)
+                      & ~response_new & (bresp_count == 3'd0) & (rdone_count == 3'd0);
+  assign bresp_push = response_new | drain_skip;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -675,6 +706,9 @@ module copy_control (
         if (response_count[response_index] == 2'd3) begin
           response_slot[response_index] <= response_slot[response_index] + 4'd1;
         end
+      end else if (drain_skip) begin
+        response_slot[0] <= response_slot[0] + 4'd1;
+        response_slot[1] <= response_slot[1] + 4'd1;
       end
       ev_write_error <= response_new & (|response_code);
     end
@@ -703,14 +737,14 @@ module copy_control (
     .count     (wissue_count)
   );
 
-  event_fifo #(.WIDTH(9), .DEPTH(5)) bresp_queue (
+  event_fifo #(.WIDTH(10), .DEPTH(5)) bresp_queue (
     .clk       (clk),
     .reset_n   (reset_n),
-    .push      (response_new),
-    .push_data (bresp_data),
+    .push      (bresp_push),
+    .push_data ({drain_skip, bresp_data}),
     .out_ready (bresp_ready),
     .out_valid (bresp_valid),
-    .out_data  ({bresp_entry, bresp_error}),
+    .out_data  ({bresp_skipped, bresp_entry, bresp_error}),
     .count     (bresp_count)
   );
 
diff --git a/rtl/copy_engine.sv b/rtl/copy_engine.sv
index b403289..624aedf 100644
--- a/rtl/copy_engine.sv
+++ b/rtl/copy_engine.sv
@@ -63,6 +63,7 @@ module copy_engine (
   input  logic         bresp_ready,
   output logic [7:0]   bresp_entry,
   output logic         bresp_error,
+  output logic         bresp_skipped,
   output logic         ecc_valid,
   input  logic         ecc_ready,
   output logic [7:0]   ecc_entry,
@@ -189,6 +190,7 @@ module copy_engine (
     .bresp_ready             (bresp_ready),
     .bresp_entry             (bresp_entry),
     .bresp_error             (bresp_error),
+    .bresp_skipped           (bresp_skipped),
     .ecc_valid               (ecc_valid),
     .ecc_ready               (ecc_ready),
     .ecc_entry               (ecc_entry),
diff --git a/rtl/jarnsaxa_dma.sv b/rtl/jarnsaxa_dma.sv
index 4c14562..6b014d6 100644
--- a/rtl/jarnsaxa_dma.sv
+++ b/rtl/jarnsaxa_dma.sv
@@ -128,6 +128,7 @@ module jarnsaxa_dma #(
     logic          bresp_ready;
     logic [7:0]    bresp_entry;
     logic          bresp_error;
+    logic          bresp_skipped;
     logic          ecc_valid;
     logic          ecc_ready;
     logic [7:0]    ecc_entry;
@@ -224,6 +225,7 @@ module jarnsaxa_dma #(
         .bresp_ready          (bresp_ready),
         .bresp_entry          (bresp_entry),
         .bresp_error          (bresp_error),
+        .bresp_skipped        (bresp_skipped),
         .ecc_valid            (ecc_valid),
         .ecc_ready            (ecc_ready),
         .ecc_entry            (ecc_entry),
@@ -279,6 +281,7 @@ module jarnsaxa_dma #(
         .bresp_ready           (bresp_ready),
         .bresp_entry           (bresp_entry),
         .bresp_error           (bresp_error),
+        .bresp_skipped         (bresp_skipped),
         .ecc_valid             (ecc_valid),
         .ecc_ready             (ecc_ready),
         .ecc_entry             (ecc_entry),
diff --git a/rtl/scoreboard.sv b/rtl/scoreboard.sv
index af56558..fa11cc5 100644
--- a/rtl/scoreboard.sv
+++ b/rtl/scoreboard.sv
@@ -17,6 +17,7 @@ module scoreboard (
     output logic       bresp_ready,
     input  logic [7:0] bresp_entry,
     input  logic       bresp_error,
+    input  logic       bresp_skipped,
     input  logic       ecc_valid,
     output logic       ecc_ready,
     input  logic [7:0] ecc_entry,
@@ -67,7 +68,7 @@ module scoreboard (
     logic [7:0]      write_issue_data;
     logic            write_response_valid;
     logic            write_response_pop;
-    logic [8:0]      write_response_data;
+    logic [9:0]      write_response_data;
     logic            ecc_event_valid;
     logic            ecc_event_pop;
     logic [9:0]      ecc_event_data;
@@ -142,7 +143,7 @@ module scoreboard (
     );
 
     port_fifo #(
-        .WIDTH (9),
+        .WIDTH (10),
         .DEPTH (2)
     ) u_write_response (
         .clk       (clk),
@@ -151,7 +152,7 @@ module scoreboard (
         .allow     (1'b1),
         .in_valid  (bresp_valid),
         .in_ready  (bresp_ready),
-        .in_data   ({bresp_error, bresp_entry}),
+        .in_data   ({bresp_skipped, bresp_error, bresp_entry}),
         .out_valid (write_response_valid),
         .out_ready (write_response_pop),
         .out_data  (write_response_data),
@@ -214,6 +215,7 @@ module scoreboard (
             .ecc_corrected      (ecc_event_data[8]),
             .ecc_uncorrectable  (ecc_event_data[9]),
             .write_error        (write_response_data[8]),
+            .write_skipped      (write_response_data[9]),
             .alloc_pointer      (alloc_pointer),
             .alloc_wrapped      (alloc_wrapped),
             .grant              (bank_grant[bank]),
diff --git a/rtl/scoreboard_bank.sv b/rtl/scoreboard_bank.sv
index 77bd9bc..ce70861 100644
--- a/rtl/scoreboard_bank.sv
+++ b/rtl/scoreboard_bank.sv
@@ -14,6 +14,7 @@ module scoreboard_bank #(
     input  logic            ecc_corrected,
     input  logic            ecc_uncorrectable,
     input  logic            write_error,
+    input  logic            write_skipped,
     input  logic [7:0]      alloc_pointer,
     input  logic            alloc_wrapped,
     output logic [8:0]      grant,
@@ -75,6 +76,7 @@ module scoreboard_bank #(
     logic        s1_error;
     logic        s1_corrected;
     logic        s1_uncorrectable;
+    logic        s1_skipped;
 
     logic        s2_valid;
     logic [8:0]  s2_kind;
@@ -84,6 +86,7 @@ module scoreboard_bank #(
     logic        s2_error;
     logic        s2_corrected;
     logic        s2_uncorrectable;
+    logic        s2_skipped;
 
     logic        s3_valid;
     logic [8:0]  s3_kind;
@@ -93,6 +96,7 @@ module scoreboard_bank #(
     logic        s3_error;
     logic        s3_corrected;
     logic        s3_uncorrectable;
+    logic        s3_skipped;
     logic        s3_written;
     logic        s3_forward_s4;
     logic        s3_forward_w1;
@@ -151,6 +155,7 @@ module scoreboard_bank #(
         s1_error <= grant[READ_DONE] ? read_error : write_error;
         s1_corrected <= ecc_corrected;
         s1_uncorrectable <= ecc_uncorrectable;
+        s1_skipped <= write_skipped;
     end
 
     regfile_128x64 u_regfile (
@@ -181,6 +186,7 @@ module scoreboard_bank #(
         s2_error <= s1_error;
         s2_corrected <= s1_corrected;
         s2_uncorrectable <= s1_uncorrectable;
+        s2_skipped <= s1_skipped;
     end
 
     // STAGE 3, FORWARD AND MODIFY
@@ -212,6 +218,7 @@ module scoreboard_bank #(
         s3_error <= s2_error;
         s3_corrected <= s2_corrected;
         s3_uncorrectable <= s2_uncorrectable;
+        s3_skipped <= s2_skipped;
         s3_written <= alloc_wrapped || {s2_index, BANK[0]} < alloc_pointer;
         s3_read_data <= read_data[ENTRY_BITS-1:0];
     end
@@ -268,6 +275,8 @@ module scoreboard_bank #(
     end
 
     // STAGE 4, WRITE AND RESULTS
+    // A skipped response stands for all eight of an exchange whose writes
+    // were suppressed after a read error, so it completes the entry at once.
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             s4_write <= 1'b0;
@@ -281,7 +290,7 @@ module scoreboard_bank #(
         end else begin
             s4_write <= s3_valid && (s3_kind & WRITING_KINDS) != '0;
             w1_write <= s4_write;
-            complete_valid <= s3_valid && s3_kind[WRITE_RESPONSE] && current.responses == 4'd7;
+            complete_valid <= s3_valid && s3_kind[WRITE_RESPONSE] && (current.responses == 4'd7 || s3_skipped);
             ack_valid <= s3_valid && s3_kind[ACK] && counted;
             ack_last <= s3_valid && s3_kind[ACK] && counted && current.acks == 2'd1;
             stale_valid <= s3_valid && s3_kind[ACK] && stale;
@@ -313,7 +322,7 @@ module scoreboard_bank #(
     logic completing;
     logic reads_counted;
 
-    assign completing = s3_valid && s3_kind[WRITE_RESPONSE] && current.responses == 4'd7;
+    assign completing = s3_valid && s3_kind[WRITE_RESPONSE] && (current.responses == 4'd7 || s3_skipped);
     assign reads_counted = current.reads_a == 3'd4 && current.reads_b == 3'd4;
 
     reads_before_completion : assert property (@(posedge clk) disable iff (!reset_n) completing |-> reads_counted);
diff --git a/tb/axi_memory_model.sv b/tb/axi_memory_model.sv
index 66f7076..5de9d12 100644
--- a/tb/axi_memory_model.sv
+++ b/tb/axi_memory_model.sv
@@ -75,7 +75,6 @@ module axi_memory_model
   int rvalid_percent = 100;
   int bvalid_percent = 100;
   bit interleave = 0;
-  bit read_error_line [logic [45:0]];
   bit write_error_burst [logic [51:0]];
 
   // STATE
@@ -391,7 +390,7 @@ module axi_memory_model
             rvalid <= 1;
             rid <= next.id;
             rdata <= next.data[next.beat];
-            rresp <= read_error_line.exists(next.address[51:6] + 46'(next.beat)) ? 2'b10 : 2'b00;
+            rresp <= model.read_error_line.exists(next.address[51:6] + 46'(next.beat)) ? 2'b10 : 2'b00;
             rlast <= next.beat == BEATS - 1;
           end else begin
             rvalid <= 0;
diff --git a/tb/jarnsaxa_dma_tb.sv b/tb/jarnsaxa_dma_tb.sv
index a7755b4..05c7505 100644
--- a/tb/jarnsaxa_dma_tb.sv
+++ b/tb/jarnsaxa_dma_tb.sv
@@ -256,6 +256,7 @@ module jarnsaxa_dma_tb;
   int records_seen = 0;
   int wrong_pops = 0;
   int data_error_records = 0;
+  int read_error_records = 0;
   bit core_reset_acted = 0;
   bit ring_reset_acted = 0;
 
@@ -454,6 +455,9 @@ module jarnsaxa_dma_tb;
     if (head[25]) begin
       data_error_records++;
     end
+    if (head[23]) begin
+      read_error_records++;
+    end
 
     if (head[25:23] != 0 || (!lean_polling && chance(25))) begin
       reg_access(0, BSTAT_READ_MASK_LO, 0, lost, error, word);
diff --git a/tb/jarnsaxa_dma_tests.svh b/tb/jarnsaxa_dma_tests.svh
index 8669efa..6ed828c 100644
--- a/tb/jarnsaxa_dma_tests.svh
+++ b/tb/jarnsaxa_dma_tests.svh
@@ -405,9 +405,13 @@ endfunction
 task automatic test_errors();
   descriptor_t first [40];
   descriptor_t second [8];
+  descriptor_t failing [64];
   int base;
   int waited;
   int fault_records;
+  int remaps;
+  int records;
+  real rate;
 
   configure_default();
   power_up();
@@ -422,17 +426,18 @@ task automatic test_errors();
     second[i] = make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0E02, i == 7);
   end
 
-  // RRESP errors on four beats, BRESP errors on two bursts
-  u_memory.read_error_line[line_of(first[3].frame_a, 7)] = 1;
-  u_memory.read_error_line[line_of(first[35].frame_b, 0)] = 1;
-  u_memory.read_error_line[line_of(first[35].frame_b, 1)] = 1;
-  u_memory.read_error_line[line_of(second[5].frame_a, 63)] = 1;
+  // RRESP errors on four beats, BRESP errors on two bursts. Each read error
+  // fails its exchange, so the write errors go to other exchanges.
+  model.read_error_line[line_of(first[3].frame_a, 7)] = 1;
+  model.read_error_line[line_of(first[35].frame_b, 0)] = 1;
+  model.read_error_line[line_of(first[35].frame_b, 1)] = 1;
+  model.read_error_line[line_of(second[5].frame_a, 63)] = 1;
   u_memory.write_error_burst[{second[2].frame_a, 12'h800}] = 1;
-  u_memory.write_error_burst[{second[5].frame_b, 12'h000}] = 1;
+  u_memory.write_error_burst[{second[6].frame_b, 12'h000}] = 1;
 
   // An RRESP error in the last burst of the batch, which completes while
   // 56 new descriptors clear their scoreboard entries in both banks
-  u_memory.read_error_line[line_of(first[39].frame_b, 63)] = 1;
+  model.read_error_line[line_of(first[39].frame_b, 63)] = 1;
   base = model.exchanges.size();
   foreach (first[i]) begin
     u_policy.send(first[i]);
@@ -524,6 +529,59 @@ task automatic test_errors();
     fail($sformatf("%0d status records with BSTAT_HEAD[25] set for the stored faults, expected 1",
                    data_error_records - fault_records));
   end
+
+  // READ FAILURE MID-BATCH
+  // Exchange 20 of a full batch gets an RRESP error in its third burst of
+  // page A. Exchange 21 shares its frame B, so its reads wait for the failed
+  // exchange's completion and must find that frame unchanged.
+  u_distributor.round_trip = 40;
+  u_distributor.jitter = 20;
+  for (int i = 0; i < 64; i++) begin
+    failing[i] = make_descriptor(fresh_frame(1), fresh_frame(0), 16'h0E03, i == 63);
+  end
+  failing[21].frame_b = failing[20].frame_b;
+  model.read_error_line[line_of(failing[20].frame_a, 37)] = 1;
+  base = model.exchanges.size();
+  remaps = remap_count;
+  records = read_error_records;
+  foreach (failing[i]) begin
+    u_policy.send(failing[i]);
+  end
+  wait_quiet(100000, "read failure");
+  check_quiet_registers();
+  if (!model.exchanges[base + 20].failing || model.exchanges[base + 20].writes != 0
+      || model.exchanges[base + 20].write_beats != 0) begin
+    fail($sformatf("failed exchange: planned %b, %0d AW and %0d W beats, expected none",
+                   model.exchanges[base + 20].failing, model.exchanges[base + 20].writes,
+                   model.exchanges[base + 20].write_beats));
+  end
+  for (int line = 0; line < LINES; line++) begin
+    if (model.actual_line(line_of(failing[20].frame_a, line)) !== initial_line(line_of(failing[20].frame_a, line))) begin
+      fail($sformatf("line %0d of frame A of the failed exchange was written", line));
+    end
+    if (model.actual_line(line_of(failing[21].frame_a, line)) !== initial_line(line_of(failing[20].frame_b, line))) begin
+      fail($sformatf("line %0d of frame A of exchange 21 does not hold the unchanged shared frame", line));
+    end
+  end
+  if (remap_count - remaps != 63) begin
+    fail($sformatf("%0d remap updates for a batch of 64 with one failed exchange, expected 63",
+                   remap_count - remaps));
+  end
+  if (read_error_records - records != 1) begin
+    fail($sformatf("%0d status records with BSTAT_HEAD[23] set, expected 1", read_error_records - records));
+  end
+
+  // Copy rate from the last W beats. Across the failure it includes
+  // exchange 21's wait for the shared frame, so only the rate after it is
+  // held to the rate before it.
+  rate = model.copy_rate(base + 1, base + 19);
+  $display("FIGURE read_failure_rate_before %0.2f", rate);
+  $display("FIGURE read_failure_rate_across %0.2f", model.copy_rate(base + 8, base + 40));
+  $display("FIGURE read_failure_rate_after %0.2f", model.copy_rate(base + 22, base + 63));
+  if (model.copy_rate(base + 22, base + 63) > rate + 0.5) begin
+    fail($sformatf("copy runs at %0.2f cycles per exchange after the failed exchange, %0.2f before",
+                   model.copy_rate(base + 22, base + 63), rate));
+  end
   check_memory();
 endtask
 
diff --git a/tb/jarnsaxa_model_pkg.sv b/tb/jarnsaxa_model_pkg.sv
index d638013..487804d 100644
--- a/tb/jarnsaxa_model_pkg.sv
+++ b/tb/jarnsaxa_model_pkg.sv
@@ -140,6 +140,8 @@ package jarnsaxa_model_pkg;
     bit read_error;
     bit write_error;
     bit data_error;
+    bit failing;
+    int failed_before;
     bit flip_allowed;
     int flips;
     bit remapped;
@@ -162,6 +164,7 @@ package jarnsaxa_model_pkg;
     logic [511:0] expected_memory [logic [45:0]];
     logic [511:0] actual_memory [logic [45:0]];
     bit unknown_line [logic [45:0]];
+    bit read_error_line [logic [45:0]];
     logic [575:0] stored_faults [int];   // bit flips by exchange * 128 + staging line
 
     int next_request;
@@ -176,6 +179,7 @@ package jarnsaxa_model_pkg;
     logic [31:0] axi_attr;
     logic [15:0] read_lead;
     int lines_written;
+    int failed_count;
     longint now;
 
     // Counters as the registers must show them
@@ -195,7 +199,7 @@ package jarnsaxa_model_pkg;
     // A core reset drops every exchange not yet committed
     function void core_reset();
       foreach (exchanges[i]) begin
-        if (!exchanges[i].remapped) begin
+        if (!exchanges[i].remapped && !exchanges[i].failing) begin
           for (int line = 0; line < LINES; line++) begin
             unknown_line[line_of(exchanges[i].descriptor.frame_a, line)] = 1;
             unknown_line[line_of(exchanges[i].descriptor.frame_b, line)] = 1;
@@ -216,6 +220,7 @@ package jarnsaxa_model_pkg;
       axi_attr = AXI_ATTR_RESET;
       read_lead = READ_LEAD_RESET[15:0];
       lines_written = 0;
+      failed_count = 0;
       batch_timeout = BATCH_TIMEOUT_RESET[15:0];
       committed_exchanges = 0;
       committed_batches = 0;
@@ -304,19 +309,30 @@ package jarnsaxa_model_pkg;
       item.flip_allowed = flip_next;
       flip_next = 0;
 
+      // An exchange that will read a line with an error response fails and
+      // leaves both frames as they are
+      for (int line = 0; line < LINES; line++) begin
+        if (read_error_line.exists(line_of(descriptor.frame_a, line))
+            || read_error_line.exists(line_of(descriptor.frame_b, line))) begin
+          item.failing = 1;
+        end
+      end
+      item.failed_before = failed_count;
+      failed_count += int'(item.failing);
+
       // Exchanges take effect in descriptor order
       for (int line = 0; line < LINES; line++) begin
         item.data_a[line] = expected_line(line_of(descriptor.frame_a, line));
         item.data_b[line] = expected_line(line_of(descriptor.frame_b, line));
       end
-      for (int line = 0; line < LINES; line++) begin
+      for (int line = 0; line < LINES && !item.failing; line++) begin
         expected_memory[line_of(descriptor.frame_b, line)] = item.data_a[line];
         expected_memory[line_of(descriptor.frame_a, line)] = item.data_b[line];
       end
       exchanges.push_back(item);
-      note($sformatf("descriptor %0d: batch %0d entry %0d A %h B %h tag %h last %b", item.index,
-                     batch.index, item.entry, descriptor.frame_a, descriptor.frame_b, descriptor.tag,
-                     descriptor.last));
+      note($sformatf("descriptor %0d: batch %0d entry %0d A %h B %h tag %h last %b failing %b",
+                     item.index, batch.index, item.entry, descriptor.frame_a, descriptor.frame_b,
+                     descriptor.tag, descriptor.last, item.failing));
 
       batch.count++;
       if (descriptor.last || batch.count == LINES) begin
@@ -426,11 +442,15 @@ package jarnsaxa_model_pkg;
     // only once that drain has at most lead + 4 lines left to read, and up
     // to six lines read may not have left on W yet, so at least
     // 128 (e - 1) - lead - 10 lines have been written since the core reset.
+    // A failed exchange before e - 1 writes no lines.
     function void check_read_lead(int exchange, int page);
       int lead;
       int minimum;
       lead = page == 0 ? int'(read_lead[7:0]) : int'(read_lead[15:8]);
       minimum = 2 * LINES * (exchange - 1) - lead - 10;
+      if (exchange >= 2) begin
+        minimum -= 2 * LINES * exchanges[exchange - 1].failed_before;
+      end
       if (exchange >= 2 && lines_written < minimum) begin
         fail($sformatf("AR of page %0d of exchange %0d after %0d lines written, read lead %0d needs %0d",
                        page, exchange, lines_written, lead, minimum));
@@ -458,6 +478,9 @@ package jarnsaxa_model_pkg;
       if (error) begin
         exchanges[exchange].read_error = 1;
         read_errors++;
+        if (!exchanges[exchange].failing) begin
+          fail($sformatf("read error on exchange %0d, which the bench did not plan", exchange));
+        end
       end
     endfunction
 
@@ -485,6 +508,11 @@ package jarnsaxa_model_pkg;
         return -1;
       end
       stream = id == 4'd3 ? 0 : 1;
+
+      // Failed exchanges send no writes
+      while (next_write[stream] / BURSTS < exchanges.size() && exchanges[next_write[stream] / BURSTS].failing) begin
+        next_write[stream] += BURSTS;
+      end
       exchange = next_write[stream] / BURSTS;
       number = stream * BURSTS + next_write[stream] % BURSTS;
       if (exchange >= exchanges.size()) begin
@@ -608,18 +636,37 @@ package jarnsaxa_model_pkg;
     // COMMIT
     function bit batch_complete(int batch);
       for (int i = batches[batch].first; i < batches[batch].first + batches[batch].count; i++) begin
-        if (exchanges[i].responses < 8 || exchanges[i].acks < 2) begin
+        if (exchanges[i].acks < 2) begin
+          return 0;
+        end
+        if (exchanges[i].failing ? exchanges[i].beats < 2 * LINES : exchanges[i].responses < 8) begin
           return 0;
         end
       end
       return 1;
     endfunction
 
+    // A failed exchange is passed over by the remap updates, and its batch
+    // commits with the others
+    function void pass_failed();
+      batch_item batch;
+      while (next_remap < exchanges.size() && exchanges[next_remap].failing) begin
+        batch = batches[exchanges[next_remap].batch];
+        note($sformatf("exchange %0d failed, no remap update", next_remap));
+        next_remap++;
+        batch.remaps++;
+        if (batch.remaps == batch.count) begin
+          committed_batches++;
+        end
+      end
+    endfunction
+
     // Called on the first cycle of remap_valid and again on its handshake
     function void check_remap(logic [95:0] data, bit handshake);
       exchange_item item;
       batch_item batch;
 
+      pass_failed();
       if (next_remap >= exchanges.size()) begin
         fail($sformatf("unexpected remap update %h", data));
         return;
@@ -661,6 +708,7 @@ package jarnsaxa_model_pkg;
     endfunction
 
     function bit all_committed();
+      pass_failed();
       return next_remap == exchanges.size() && open_batch() == null;
     endfunction
 
