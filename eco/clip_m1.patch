diff -ruN a/rtl/ahb_regfile.sv b/rtl/ahb_regfile.sv
--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -29,6 +29,8 @@
     output logic [7:0]  preq_addr,
     input  logic        pack_toggle,
     input  logic [31:0] pack_data,
+    input  logic        clip_toggle,
+    output logic        clip_ack_toggle,
 
     output logic [11:0] cfg_cell_id,
     output logic        cfg_crs,
@@ -73,6 +75,7 @@
     logic profile_request;
     logic done_event;
     logic pack_event;
+    logic clip_event;
 
     toggle_sender u_start_sender (
         .clk     (hclk),
@@ -114,6 +117,23 @@
         .event_pulse (pack_event)
     );
 
+    // Each clip event is acknowledged, so that the core can send the next
+    toggle_receiver u_clip_receiver (
+        .clk         (hclk),
+        .rst_n       (hresetn),
+        .link_up     (core_up),
+        .toggle_in   (clip_toggle),
+        .event_pulse (clip_event)
+    );
+
+    toggle_sender u_clip_ack_sender (
+        .clk     (hclk),
+        .rst_n   (hresetn),
+        .link_up (core_up),
+        .send    (clip_event),
+        .toggle  (clip_ack_toggle)
+    );
+
     // ========================================================================
     // Address phase
     // ========================================================================
@@ -198,9 +218,11 @@
     logic       done_flag;
     logic       aborted_flag;
     logic       start_ignored_flag;
+    logic       clip_flag;
     logic       done_next;
     logic       aborted_next;
     logic       start_ignored_next;
+    logic       clip_next;
     logic [2:1] irq_enable;
     logic [2:1] irq_enable_next;
 
@@ -222,13 +244,16 @@
         done_next          = done_flag;
         aborted_next       = aborted_flag;
         start_ignored_next = start_ignored_flag;
+        clip_next          = clip_flag;
         irq_enable_next    = irq_enable;
 
         if (write_status) begin
             done_next          = done_flag & !hwdata[1];
             aborted_next       = aborted_flag & !hwdata[2];
             start_ignored_next = start_ignored_flag & !hwdata[3];
+            clip_next          = clip_flag & !hwdata[8];
         end
+        // CLIP is not cleared by START
         if (start_accept) begin
             done_next          = 1'b0;
             aborted_next       = 1'b0;
@@ -247,6 +272,9 @@
         if (start_request && !start_accept) begin
             start_ignored_next = 1'b1;
         end
+        if (clip_event) begin
+            clip_next = 1'b1;
+        end
     end
 
     always_ff @(posedge hclk or negedge hresetn) begin
@@ -255,6 +283,7 @@
             done_flag          <= 1'b0;
             aborted_flag       <= 1'b0;
             start_ignored_flag <= 1'b0;
+            clip_flag          <= 1'b0;
             irq_enable         <= '0;
             irq                <= 1'b0;
         end else begin
@@ -262,6 +291,7 @@
             done_flag          <= done_next;
             aborted_flag       <= aborted_next;
             start_ignored_flag <= start_ignored_next;
+            clip_flag          <= clip_next;
             irq_enable         <= irq_enable_next;
             irq                <= (done_next & irq_enable_next[1]) | (aborted_next & irq_enable_next[2]);
         end
@@ -374,6 +404,7 @@
         status_value[3]     = start_ignored_flag;
         status_value[4]     = detected;
         status_value[5]     = !core_up;
+        status_value[8]     = clip_flag;
         status_value[18:16] = 3'(LANES);
     end
 
diff -ruN a/rtl/capture_writer.sv b/rtl/capture_writer.sv
--- a/rtl/capture_writer.sv
+++ b/rtl/capture_writer.sv
@@ -15,7 +15,10 @@
     output logic [7:0]  wr_en,
     output logic [8:0]  wr_addr,
     output logic [63:0] wr_data,
-    output logic [63:0] wr_mask [8]
+    output logic [63:0] wr_mask [8],
+    input  logic        host_up,
+    output logic        clip_toggle,
+    input  logic        clip_ack_toggle
 );
 
     localparam logic [3:0] LAST_SYMBOL      = 4'd13;
@@ -36,6 +39,8 @@
     logic [31:0] write_word;
     logic [7:0]  write_odd;
     logic        write_last;
+    logic        clip_pending;
+    logic        clip_outstanding;
 
     // ========================================================================
     // Idle clock gate
@@ -43,8 +48,11 @@
     logic wake;
     logic gated_clk;
 
-    // Every popped element is clocked in, so that the tag before it is known
-    assign wake = arm | abort | fifo_valid | element_valid | (|wr_en) | write_last | done;
+    // Every popped element is clocked in, so that the tag before it is known.
+    // The clip crossing is clocked while the host link is down, so that its
+    // toggles clear before the link comes up again.
+    assign wake = arm | abort | fifo_valid | element_valid | (|wr_en) | write_last | done
+                | clip_pending | clip_outstanding | ~host_up;
 
     clock_gate u_gate (
         .clk         (clk),
@@ -95,6 +103,7 @@
     logic       in_grid;
     logic       store;
     logic       store_last;
+    logic       full_scale;
     logic [8:0] address;
 
     assign hop    = element_tag[7:4];
@@ -120,6 +129,10 @@
     assign store      = taken & in_grid & ~abort;
     assign store_last = store & (hop[2:0] == last_hop) & (symbol == LAST_SYMBOL) & (subcarrier == LAST_SUBCARRIER);
 
+    // I or Q at -32768 or 32767
+    assign full_scale = (element_i == 16'h8000) | (element_i == 16'h7fff)
+                      | (element_q == 16'h8000) | (element_q == 16'h7fff);
+
     // Word address (72 * symbol + subcarrier) >> 1
     assign address = {symbol, 5'd0} + {3'd0, symbol, 2'd0} + {3'd0, subcarrier[6:1]};
 
@@ -181,11 +194,15 @@
         end
     end
 
-    // Element data into the write register
+    // Element data into the write register, zero for a clipped element
     always_ff @(posedge gated_clk) begin
         if (store) begin
-            wr_addr    <= address;
-            write_word <= {element_i, element_q};
+            wr_addr <= address;
+            if (full_scale) begin
+                write_word <= '0;
+            end else begin
+                write_word <= {element_i, element_q};
+            end
         end
     end
 
@@ -207,4 +224,54 @@
         assign wr_mask[bank] = {{32{write_odd[bank]}}, {32{~write_odd[bank]}}};
     end
 
+    // ========================================================================
+    // Clip event crossing
+    // ========================================================================
+    // A clip only sets the pending flag. The next toggle waits for the
+    // acknowledge of the last one, because two flips between hclk samples
+    // would cancel.
+    logic clip_send;
+    logic clip_ack;
+
+    assign clip_send = clip_pending & ~clip_outstanding;
+
+    toggle_sender u_clip_sender (
+        .clk     (gated_clk),
+        .rst_n   (rst_n),
+        .link_up (host_up),
+        .send    (clip_send),
+        .toggle  (clip_toggle)
+    );
+
+    toggle_receiver u_clip_ack_receiver (
+        .clk         (gated_clk),
+        .rst_n       (rst_n),
+        .link_up     (host_up),
+        .toggle_in   (clip_ack_toggle),
+        .event_pulse (clip_ack)
+    );
+
+    always_ff @(posedge gated_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_pending     <= 1'b0;
+            clip_outstanding <= 1'b0;
+        end else if (!host_up) begin
+            clip_pending     <= 1'b0;
+            clip_outstanding <= 1'b0;
+        end else begin
+            assert (!(clip_ack && !clip_outstanding))
+                else $error("capture_writer: clip acknowledge without a toggle outstanding");
+            if (store && full_scale) begin
+                clip_pending <= 1'b1;
+            end else if (clip_send) begin
+                clip_pending <= 1'b0;
+            end
+            if (clip_send) begin
+                clip_outstanding <= 1'b1;
+            end else if (clip_ack) begin
+                clip_outstanding <= 1'b0;
+            end
+        end
+    end
+
 endmodule
diff -ruN a/rtl/occasion_combiner.sv b/rtl/occasion_combiner.sv
--- a/rtl/occasion_combiner.sv
+++ b/rtl/occasion_combiner.sv
@@ -142,6 +142,8 @@
     logic [2:0]  result_bank;
     logic [7:0]  result_address;
     logic [47:0] result_word;
+    logic [1:0]  result_overflow;
+    logic [47:0] result_sum;
 
     logic        write_back;
 
@@ -283,7 +285,7 @@
             end
         end
         if (forward_result) begin
-            stored_word = stored_word | result_word;
+            stored_word = stored_word | result_sum;
         end
         if (forward_last_write) begin
             stored_word = stored_word | last_write_word;
@@ -319,7 +321,7 @@
         if (write_back) begin
             last_write_bank    <= result_bank;
             last_write_address <= result_address;
-            last_write_word    <= result_word;
+            last_write_word    <= result_sum;
         end
     end
 
@@ -329,23 +331,46 @@
     logic [23:0] sum_i;
     logic [23:0] sum_q;
 
-    // Wraps modulo 2^24
+    // The sums wrap here and are limited to [-2^23, 2^23 - 1] in the result
+    // stage, so that this stage keeps the depth of a plain adder
     always_comb begin
         sum_i = stored_word[47:24] + {{8{operand_i[15]}}, operand_i};
         sum_q = stored_word[23:0] + {{8{operand_q[15]}}, operand_q};
     end
 
+    // A 16-bit pilot overflows only a sum whose bits 22:16 are all ones
+    // (all zeros when negative), with the matching carry out of bit 15
+    // (stored + pilot >= 2^16). The overflow is taken from that carry, which
+    // is ready before the top bits of the sum.
+    function automatic logic overflow_of(input logic [23:0] stored, input logic [15:0] pilot);
+        logic carry;
+        carry       = stored[15:0] > ~pilot;
+        overflow_of = (!stored[23] && !pilot[15] && (&stored[22:16]) && carry)
+                   || (stored[23] && pilot[15] && !(|stored[22:16]) && !carry);
+    endfunction
+
+    // An overflowed sum has the wrong sign, and its limit has the right one
+    function automatic logic [23:0] saturated(input logic [23:0] sum, input logic overflow);
+        saturated = overflow ? {~sum[23], {23{sum[23]}}} : sum;
+    endfunction
+
     always_ff @(posedge combine_clk) begin
         if (operand_valid) begin
             result_address <= operand_address;
             if (operand_correlate) begin
-                result_word <= stored_word;
+                result_word     <= stored_word;
+                result_overflow <= 2'b00;
             end else begin
-                result_word <= {sum_i, sum_q};
+                result_word     <= {sum_i, sum_q};
+                result_overflow <= {overflow_of(stored_word[47:24], operand_i),
+                                    overflow_of(stored_word[23:0], operand_q)};
             end
         end
     end
 
+    assign result_sum = {saturated(result_word[47:24], result_overflow[1]),
+                         saturated(result_word[23:0], result_overflow[0])};
+
     // ========================================================================
     // Bank ports
     // ========================================================================
@@ -367,7 +392,7 @@
         end
     end
 
-    assign write_word = clearing ? '0 : result_word;
+    assign write_word = clearing ? '0 : result_sum;
 
     for (genvar bank = 0; bank < 3; bank++) begin : gen_bank
         // Sweep reads go from the sweep's address register through this mux
diff -ruN a/rtl/otdoa_rx.sv b/rtl/otdoa_rx.sv
--- a/rtl/otdoa_rx.sv
+++ b/rtl/otdoa_rx.sv
@@ -123,6 +123,8 @@
     logic        pack_toggle;
     logic [7:0]  preq_addr;
     logic [31:0] pack_data;
+    logic        clip_toggle;
+    logic        clip_ack_toggle;
 
     logic [11:0] cfg_cell_id;
     logic        cfg_crs;
@@ -165,6 +167,8 @@
         .preq_addr         (preq_addr),
         .pack_toggle       (pack_toggle),
         .pack_data         (pack_data),
+        .clip_toggle       (clip_toggle),
+        .clip_ack_toggle   (clip_ack_toggle),
         .cfg_cell_id       (cfg_cell_id),
         .cfg_crs           (cfg_crs),
         .cfg_subframe      (cfg_subframe),
@@ -308,20 +312,23 @@
     logic [63:0] cap_wr_mask [8];
 
     capture_writer u_writer (
-        .clk          (clk_core),
-        .rst_n        (core_rst_n),
-        .test_enable  (scan_en),
-        .abort        (meas_abort),
-        .arm          (capture_arm),
-        .num_hops     (run_num_hops),
-        .done         (capture_done),
-        .fifo_valid   (fifo_valid),
-        .fifo_pop     (fifo_pop),
-        .fifo_data    (fifo_data),
-        .wr_en        (cap_wr_en),
-        .wr_addr      (cap_wr_addr),
-        .wr_data      (cap_wr_data),
-        .wr_mask      (cap_wr_mask)
+        .clk             (clk_core),
+        .rst_n           (core_rst_n),
+        .test_enable     (scan_en),
+        .abort           (meas_abort),
+        .arm             (capture_arm),
+        .num_hops        (run_num_hops),
+        .done            (capture_done),
+        .fifo_valid      (fifo_valid),
+        .fifo_pop        (fifo_pop),
+        .fifo_data       (fifo_data),
+        .wr_en           (cap_wr_en),
+        .wr_addr         (cap_wr_addr),
+        .wr_data         (cap_wr_data),
+        .wr_mask         (cap_wr_mask),
+        .host_up         (core_host_up),
+        .clip_toggle     (clip_toggle),
+        .clip_ack_toggle (clip_ack_toggle)
     );
 
     logic        eq_rd_en;
