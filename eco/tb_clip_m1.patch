diff -ruN a/tb/otdoa_rx_tb.sv b/tb/otdoa_rx_tb.sv
--- a/tb/otdoa_rx_tb.sv
+++ b/tb/otdoa_rx_tb.sv
@@ -49,6 +49,10 @@
   localparam logic [31:0] EVENT_IGNORED = 32'h8;
   localparam logic [31:0] BIT_BUSY      = 32'h1;
   localparam logic [31:0] BIT_CORE_DOWN = 32'h20;
+  localparam logic [31:0] BIT_CLIP      = 32'h100;
+
+  localparam int CLIP_MAX    = 1024;
+  localparam int CLIP_SETTLE = 48;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and ports
@@ -181,6 +185,26 @@
   logic [31:0] expected  [0:BINS+3];
   int          element_count;
   int          lanes = 3;
+  logic [31:0] clip_words [0:CLIP_MAX];
+  bit          clip_stored [0:MAX_ELEMENTS-1];
+  int          clip_count;
+  bit          clip_case;
+
+  // STATUS.CLIP is set within CLIP_SETTLE hclk cycles after the port takes
+  // a case element that the writer stores at full scale. Bit 8 is not
+  // compared in that window, nor while clip_known is low.
+  bit clip_expect   = 1'b0;
+  bit clip_known    = 1'b1;
+  bit clip_tracking = 1'b1;
+  int clip_settle   = 0;
+
+  always @(negedge hclk)
+    if (clip_settle > 0)
+      clip_settle--;
+
+  function automatic bit clip_compared();
+    return clip_known && clip_settle == 0;
+  endfunction
 
   task automatic load_case(input string name);
     string directory;
@@ -202,6 +226,22 @@
 
     if (expected[3] != 0)
       lanes = 147456 / expected[3];
+
+    // A case of the clip revision lists its expected CLIP and the elements that set it
+    for (int index = 0; index < MAX_ELEMENTS; index++)
+      clip_stored[index] = 1'b0;
+    for (int index = 0; index <= CLIP_MAX; index++)
+      clip_words[index] = '1;
+    clip_count = 0;
+    clip_case  = name.len() > 5 && name.substr(0, 4) == "clip_";
+    if (clip_case) begin
+      $readmemh({directory, "/clip.hex"}, clip_words);
+      while (clip_count < CLIP_MAX && clip_words[clip_count + 1] != '1) begin
+        clip_stored[clip_words[clip_count + 1]] = 1'b1;
+        clip_count++;
+      end
+      $display("case %s: CLIP %0d expected, %0d clipped elements stored", name, clip_words[0], clip_count);
+    end
     $display("case %s: %0d elements, CELL %08h MEASURE %08h DETECT %08h, expected PATH %08h SWEEP_CYCLES %0d",
              name, element_count, case_regs[0], case_regs[1], case_regs[2], expected[0], expected[3]);
   endtask
@@ -428,10 +468,15 @@
       fail($sformatf("%s at %03h: profile read without wait states", item.what, item.address));
     if (!item.write && !reply.error && $isunknown(reply.data))
       fail($sformatf("%s at %03h: read data %h has unknown bits", item.what, item.address, reply.data));
-    if (item.check && !item.write && !reply.error && reply.data !== item.data)
+    if (item.check && !item.write && !reply.error &&
+        (reply.data & compare_mask(item.address)) !== (item.data & compare_mask(item.address)))
       fail($sformatf("%s at %03h: read %08h, expected %08h", item.what, item.address, reply.data, item.data));
   endfunction
 
+  function automatic logic [31:0] compare_mask(input logic [11:0] address);
+    return (address == ADDR_STATUS && !clip_compared()) ? ~BIT_CLIP : '1;
+  endfunction
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
     queue_peek(address);
     ahb_run();
@@ -448,6 +493,7 @@
   // --------------------------------------------------------------------------
 
   int      elements_sent     = 0;
+  int      last_sent         = -1;
   bit      sender_finished   = 1'b1;
   realtime last_element_time = 0.0;
 
@@ -458,8 +504,18 @@
     dm_tag   <= 8'($urandom);
   endtask
 
+  // About one junk element in four has a part at full scale
+  function automatic logic [15:0] junk_part();
+    case ($urandom_range(0, 15))
+      0:       return 16'h8000;
+      1:       return 16'h7FFF;
+      default: return 16'($urandom);
+    endcase
+  endfunction
+
   // With junk set, the elements keep the case's tags and get random values
   task automatic dm_send(input int first, input int count, input bit stalls, input bit junk = 1'b0);
+    last_sent = first - 1;
     dm_edge();
     for (int index = first; index < first + count; index++) begin
       logic [47:0] element;
@@ -487,8 +543,8 @@
 
       dm_valid <= 1'b1;
       dm_tag   <= element[39:32];
-      dm_i     <= junk ? 16'($urandom) : element[31:16];
-      dm_q     <= junk ? 16'($urandom) : element[15:0];
+      dm_i     <= junk ? junk_part() : element[31:16];
+      dm_q     <= junk ? junk_part() : element[15:0];
       do begin
         @(negedge clk_dm);
         taken = dm_ready && rst_dm_n;
@@ -496,6 +552,11 @@
       end while (!taken);
       elements_sent++;
       last_element_time = $realtime;
+      last_sent         = index;
+      if (!junk && clip_tracking && clip_stored[index]) begin
+        clip_expect = 1'b1;
+        clip_settle = CLIP_SETTLE;
+      end
     end
     dm_idle();
   endtask
@@ -548,6 +609,7 @@
   int dm_core_reset_edges = 0;
   int dm_release_edges    = 0;
   bit dm_seen_up          = 1'b0;
+  bit fifo_stall          = 1'b0;
 
   always @(clk_dm) begin
     if (clk_dm) begin
@@ -571,7 +633,9 @@
       end else if (dm_ready) begin
         dm_seen_up = 1'b1;
       end else if (dm_seen_up) begin
-        fail("dm_ready fell while both FIFO sides run");
+        // The FIFO fills while the bench holds clk_core
+        if (!fifo_stall)
+          fail("dm_ready fell while both FIFO sides run");
       end else if (dm_release_edges > 32) begin
         fail("dm_ready still low 32 clk_dm cycles after the resets ended");
       end
@@ -592,7 +656,8 @@
 
   function automatic logic [31:0] status_word(input bit busy, input bit done, input bit aborted,
                                               input bit ignored, input bit detected, input bit core_down);
-    return (32'(lanes) << 16) | {26'd0, core_down, detected, ignored, aborted, done, busy};
+    return (32'(lanes) << 16) | (32'(clip_expect) << 8)
+         | {26'd0, core_down, detected, ignored, aborted, done, busy};
   endfunction
 
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
@@ -635,14 +700,32 @@
       allow_done = 1'b0;
     if (events & EVENT_ABORTED)
       allow_abort = 1'b0;
+    if (events & BIT_CLIP)
+      clip_expect = 1'b0;
     expect_irq(1'b0, "after the events were cleared");
   endtask
 
+  // Waits out a clip event in flight, then clears CLIP
+  task automatic clear_clip(input string what);
+    wait (clip_settle == 0);
+    queue_peek(ADDR_STATUS);
+    queue_write(ADDR_STATUS, BIT_CLIP);
+    queue_peek(ADDR_STATUS);
+    ahb_run();
+    if (clip_known && replies[0].data[8] !== clip_expect)
+      fail($sformatf("CLIP %b %s, %b expected", replies[0].data[8], what, clip_expect));
+    if (replies[2].data[8] !== 1'b0)
+      fail({"CLIP still set after its clear ", what});
+    clip_expect = 1'b0;
+    clip_known  = 1'b1;
+  endtask
+
   task automatic configure(input logic [31:0] detect, input logic [31:0] irq_enable);
     queue_write(ADDR_CELL, case_regs[0]);
     queue_write(ADDR_MEASURE, case_regs[1]);
     queue_write(ADDR_DETECT, detect);
-    queue_write(ADDR_IRQ_ENABLE, irq_enable);
+    // CLIP is no interrupt source, so bit 8 of IRQ_ENABLE must read back 0
+    queue_write(ADDR_IRQ_ENABLE, clip_case ? irq_enable | BIT_CLIP : irq_enable);
     queue_read(ADDR_CELL, case_regs[0] & CELL_MASK, "CELL");
     queue_read(ADDR_MEASURE, case_regs[1] & MEASURE_MASK, "MEASURE");
     queue_read(ADDR_DETECT, detect & DETECT_MASK, "DETECT");
@@ -728,6 +811,8 @@
   // clear, and must be discarded. Those in the clear end on tag 0x01, so
   // the case's first element still opens a run of tag 0x00.
   task automatic measure(input bit stalls, input logic [31:0] irq_enable, input bit early = 1'b0);
+    if (clip_expect || !clip_known)
+      clear_clip("before the measurement");
     configure(case_regs[2], irq_enable);
     if (early)
       dm_send(0, 150, 1'b0, 1'b1);
@@ -740,12 +825,17 @@
         end
       join_none
     #4000;
+    clip_tracking = 1'b1;
     dm_send_background(0, element_count, stalls);
     wait_for_done(irq_enable[1]);
     check_results();
+    if (clip_case && clip_expect !== clip_words[0][0])
+      fail($sformatf("CLIP %b expected from the stored elements, clip.hex says %b", clip_expect, clip_words[0][0]));
     clear_events(EVENT_DONE);
     queue_read(ADDR_STATUS, status_word(0, 0, 0, 0, held[0][16], 0), "STATUS after clearing DONE");
     ahb_run();
+    if (clip_expect)
+      clear_clip("after the measurement");
   endtask
 
   // --------------------------------------------------------------------------
@@ -802,9 +892,10 @@
     core_clock_held = 1'b1;
     wait (!clk_core);
     #7.3;
-    allow_abort = 1'b1;
-    rst_core_n  = 1'b0;
-    asserted    = $realtime;
+    allow_abort   = 1'b1;
+    clip_tracking = 1'b0;
+    rst_core_n    = 1'b0;
+    asserted      = $realtime;
     $display("%0t rst_core_n asserted after %0d elements, clk_core stopped", $time, elements_sent);
 
     wait_status_within(BIT_CORE_DOWN | BIT_BUSY | EVENT_ABORTED, BIT_CORE_DOWN | EVENT_ABORTED, asserted,
@@ -840,6 +931,23 @@
     clear_events(EVENT_ABORTED | EVENT_IGNORED);
     wait_core_up();
     measure(1'b0, EVENT_DONE | EVENT_ABORTED);
+    if (clip_case)
+      core_reset_with_clip_clear();
+  endtask
+
+  // The measurement of a clip case leaves the clip toggles at 1 after an odd
+  // number of events, and CLIP cleared. The core reset clears the toggles,
+  // which must not be taken as an event.
+  task automatic core_reset_with_clip_clear();
+    @(negedge hclk);
+    rst_core_n = 1'b0;
+    #300;
+    @(negedge hclk);
+    rst_core_n = 1'b1;
+    wait_core_up();
+    #2000;
+    queue_read(ADDR_STATUS, status_word(0, 0, 0, 0, held[0][16], 0), "STATUS after a core reset with CLIP clear");
+    ahb_run();
   endtask
 
   task automatic test_reset_dm();
@@ -855,9 +963,10 @@
     dm_clock_held = 1'b1;
     wait (!clk_dm);
     #11.9;
-    allow_abort = 1'b1;
-    rst_dm_n    = 1'b0;
-    asserted    = $realtime;
+    allow_abort   = 1'b1;
+    clip_tracking = 1'b0;
+    rst_dm_n      = 1'b0;
+    asserted      = $realtime;
     $display("%0t rst_dm_n asserted after %0d elements, clk_dm stopped", $time, elements_sent);
     #0.5;
     if (dm_ready !== 1'b0)
@@ -899,12 +1008,14 @@
     busy_look();
 
     // Elements keep arriving during the reset and are discarded
+    clip_tracking = 1'b0;
     dm_send_background(0, element_count < 400 ? element_count : 400, 1'b0);
     #1_000;
     @(posedge hclk);
     #3.1;
     ahb_hresetn     = 1'b0;
     irq_enable_copy = '0;
+    clip_expect     = 1'b0;
     $display("%0t ahb_hresetn asserted during the sweep", $time);
     repeat (9) @(posedge hclk);
 
@@ -968,7 +1079,9 @@
       end
 
     // The first occasion is equalized when ABORT arrives, and the second
-    // one keeps arriving after it
+    // one keeps arriving after it. The junk that these measurements store
+    // sets CLIP at times that the bench does not follow.
+    clip_known = 1'b0;
     configure(other_detect(), EVENT_DONE | EVENT_ABORTED);
     start_measurement();
     #4000;
@@ -976,6 +1089,9 @@
     wait (elements_sent >= occasion_length);
     #2000;
     abort_measurement("in mid-equalization");
+    read_register(ADDR_STATUS, last_status);
+    if (!last_status[8])
+      fail("CLIP not set by the full-scale junk of the aborted measurement");
 
     // The next start captures that second occasion, and is aborted halfway
     start_measurement();
@@ -983,6 +1099,9 @@
     abort_measurement("in mid-capture");
     wait (sender_finished);
 
+    // Nothing of the random occasion below is stored, so CLIP stays clear
+    clear_clip("after the aborted measurements");
+
     // START lands early in the run of tag 0x00 of a whole random occasion,
     // so capture must open only at the next such run, which is the case's
     // own first element
@@ -1255,6 +1374,9 @@
     irq_enable_copy = '0;
     allow_done      = 1'b0;
     allow_abort     = 1'b0;
+    clip_expect     = 1'b0;
+    clip_known      = 1'b1;
+    clip_tracking   = 1'b1;
     repeat (9) @(posedge hclk);
     hclk_edge();
     ahb_hresetn = 1'b1;
@@ -1296,6 +1418,8 @@
             allow_done = 1'b0;
           if (address == ADDR_STATUS && data[2])
             allow_abort = 1'b0;
+          if (address == ADDR_STATUS && data[8])
+            clip_expect = 1'b0;
         end
         STEP_READ: begin
           queue_read(address, data, what);
@@ -1305,6 +1429,11 @@
             allow_done  = data[1];
             allow_abort = data[2];
           end
+
+          // The bench's own account of CLIP, from the stored elements and
+          // the clears, must agree with the sequence. No START clears it.
+          if (address == ADDR_STATUS && clip_compared() && data[8] !== clip_expect)
+            fail($sformatf("%s: the sequence expects CLIP %b, the stored elements give %b", what, data[8], clip_expect));
         end
         // irq is a register, and the steps before end at the edge that loads it
         STEP_IRQ: begin
@@ -1331,6 +1460,110 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Clip events
+  // --------------------------------------------------------------------------
+
+  // The burst of eight clipped elements waits in the full FIFO while
+  // clk_core is stopped, so that the writer stores it in eight core cycles
+  // in a row. Every later clipped element of the case is met by a clear of
+  // CLIP, written one hclk cycle later than at the element before, so that
+  // some clear falls in the cycle in which its event arrives.
+  task automatic test_clip_burst();
+    int          first;
+    int          before_clear;
+    int          with_clear;
+    int          after_clear;
+    int          unseen;
+    logic [31:0] status;
+
+    first = clip_words[1];
+    for (int n = 1; n < 8; n++)
+      if (clip_words[1 + n] != first + n)
+        fatal("clip.hex does not begin with eight elements in a row");
+
+    configure(case_regs[2], EVENT_DONE | EVENT_ABORTED);
+    start_measurement();
+    #4000;
+    clip_tracking = 1'b0;
+    dm_send(0, first, 1'b0);
+    #2000;
+
+    // Burst
+    core_clock_held = 1'b1;
+    wait (!clk_core);
+    fifo_stall = 1'b1;
+    dm_send(first, 8, 1'b0);
+    repeat (3) dm_edge();
+    if (dm_ready !== 1'b0)
+      fail("dm_ready high with eight elements in the FIFO");
+    queue_read(ADDR_STATUS, status_word(1, 0, 0, 0, held[0][16], 0), "STATUS with the burst in the FIFO");
+    ahb_run();
+    core_clock_held = 1'b0;
+    dm_send_background(first + 8, element_count - first - 8, 1'b0);
+    #2000;
+    fifo_stall  = 1'b0;
+    clip_expect = 1'b1;
+    queue_read(ADDR_STATUS, status_word(1, 0, 0, 0, held[0][16], 0), "STATUS after the burst");
+    queue_write(ADDR_STATUS, EVENT_DONE | EVENT_ABORTED | EVENT_IGNORED);
+    queue_read(ADDR_STATUS, status_word(1, 0, 0, 0, held[0][16], 0), "STATUS after clearing the other events");
+    ahb_run();
+    clear_clip("after the burst");
+    #2000;
+    queue_read(ADDR_STATUS, status_word(1, 0, 0, 0, held[0][16], 0), "STATUS 2 us after clearing CLIP");
+    ahb_run();
+
+    // Read, clear and read in three cycles in a row. The first read shows an
+    // event before the clear, the second one an event in the cycle of the
+    // clear, and a read after the settling time an event after the clear.
+    before_clear = 0;
+    with_clear   = 0;
+    after_clear  = 0;
+    unseen       = 0;
+    for (int trial = 0; trial < clip_count - 8; trial++) begin
+      bit first_read;
+      bit second_read;
+      bit late_read;
+      wait (last_sent >= clip_words[9 + trial]);
+      repeat (trial) @(posedge hclk);
+      queue_peek(ADDR_STATUS);
+      queue_write(ADDR_STATUS, BIT_CLIP);
+      queue_peek(ADDR_STATUS);
+      ahb_run();
+      first_read  = replies[0].data[8];
+      second_read = replies[2].data[8];
+      repeat (CLIP_SETTLE) @(posedge hclk);
+      read_register(ADDR_STATUS, status);
+      late_read   = status[8];
+      $display("%0t clip event %0d, clear %0d hclk cycles after the element was taken: CLIP %b, %b, %b",
+               $time, trial, trial, first_read, second_read, late_read);
+      if (first_read && second_read)
+        fail("clear of CLIP lost");
+      if (second_read && !late_read)
+        fail("CLIP fell without a clear");
+      if (first_read)
+        before_clear++;
+      else if (second_read)
+        with_clear++;
+      else if (late_read)
+        after_clear++;
+      else
+        unseen++;
+      if (late_read) begin
+        clip_expect = 1'b1;
+        clear_clip("after a clip event");
+      end
+    end
+    $display("%0t clip events before the clear %0d, in its cycle %0d, after it %0d, between the reads %0d",
+             $time, before_clear, with_clear, after_clear, unseen);
+    if (before_clear == 0 || with_clear == 0 || after_clear == 0 || unseen > 2)
+      fail("the clears did not meet the clip events before, in and after their cycle");
+
+    wait_for_done(1'b1);
+    check_results();
+    clear_events(EVENT_DONE);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
 
@@ -1406,6 +1639,36 @@
         load_case("small");
         test_busy();
       end
+      "clip_full_scale": begin
+        load_case("clip_full_scale");
+        measure(1'b0, EVENT_DONE | EVENT_ABORTED);
+      end
+      "clip_outside": begin
+        load_case("clip_outside");
+        measure(1'b1, EVENT_DONE | EVENT_ABORTED, 1'b1);
+      end
+      "clip_reset_core": begin
+        load_case("clip_i");
+        test_reset_core();
+      end
+      "clip_reset_ahb": begin
+        load_case("clip_both");
+        test_reset_ahb();
+      end
+      "clip_reset_dm": begin
+        load_case("clip_q");
+        test_reset_dm();
+      end
+      "clip_aborts": begin
+        load_case("clip_weak");
+        test_abort();
+        load_case("small");
+        test_abort_window();
+      end
+      "clip_burst": begin
+        load_case("clip_burst");
+        test_clip_burst();
+      end
       default:
         fatal({"unknown test ", test_name});
     endcase
