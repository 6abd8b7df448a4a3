diff -ruN a/tb/otdoa_rx_tb.sv b/tb/otdoa_rx_tb.sv
--- a/tb/otdoa_rx_tb.sv
+++ b/tb/otdoa_rx_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h02C;
   localparam logic [11:0] ADDR_PROFILE      = 12'h400;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4F54_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h4F54_0002;
   localparam logic [31:0] MEASURE_RESET = 32'h0000_0101;
   localparam logic [31:0] DETECT_RESET  = 32'h0000_1640;
   localparam logic [31:0] CELL_MASK     = 32'h000F_1FFF;
@@ -394,7 +394,9 @@
           if (transfers[data_index].write && transfers[data_index].size == 3'd2) begin
             if (transfers[data_index].address == ADDR_IRQ_ENABLE)
               irq_enable_copy = transfers[data_index].data[2:1];
-            if (transfers[data_index].address inside {ADDR_IRQ_ENABLE, ADDR_STATUS, ADDR_CTRL})
+            // Of the CTRL writes only an accepted START can lower irq
+            if (transfers[data_index].address inside {ADDR_IRQ_ENABLE, ADDR_STATUS} ||
+                (transfers[data_index].address == ADDR_CTRL && transfers[data_index].data[0]))
               irq_settle = 4;
           end
         end
@@ -1191,6 +1193,144 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Register sequences
+  // --------------------------------------------------------------------------
+
+  localparam int MAX_STEPS = 1024;
+
+  localparam logic [3:0] STEP_END        = 4'h0;
+  localparam logic [3:0] STEP_WRITE      = 4'h1;
+  localparam logic [3:0] STEP_READ       = 4'h2;
+  localparam logic [3:0] STEP_IRQ        = 4'h3;
+  localparam logic [3:0] STEP_MEASURE    = 4'h4;
+  localparam logic [3:0] STEP_WAIT_IDLE  = 4'h5;
+  localparam logic [3:0] STEP_CORE_RESET = 4'h6;
+  localparam logic [3:0] STEP_AHB_RESET  = 4'h7;
+
+  string       sequence_dir  = "eco/m1_cases";
+  string       sequence_name = "";
+  logic [47:0] steps [0:MAX_STEPS-1];
+  realtime     core_reset_time;
+
+  // The measurement started by the steps before gets the case's elements,
+  // and its end can't come before the last element plus one whole sweep
+  task automatic sequence_measure(input string what);
+    realtime earliest;
+
+    #4000;
+    dm_send_background(0, element_count, 1'b0);
+    wait (sender_finished);
+    earliest = last_element_time + expected[3] * core_period;
+    if ($realtime < earliest)
+      #(earliest - $realtime);
+    read_register(ADDR_STATUS, last_status);
+    if (!last_status[0])
+      fail($sformatf("%s: BUSY low before the end of the sweep", what));
+
+    allow_done = 1'b1;
+    wait_status(BIT_BUSY, 32'h0, int'(16_000 * core_period / HCLK_PERIOD) / 3,
+                {what, ": no end of the measurement"});
+  endtask
+
+  task automatic sequence_core_reset(input bit asserted, input string what);
+    @(negedge hclk);
+    if (asserted) begin
+      allow_abort     = 1'b1;
+      rst_core_n      = 1'b0;
+      core_reset_time = $realtime;
+      wait_status_within(BIT_CORE_DOWN, BIT_CORE_DOWN, core_reset_time, LINK_CYCLES,
+                         {what, ": core reset not seen by the register file"});
+    end else begin
+      if ($realtime < core_reset_time + 400.0)
+        #(core_reset_time + 400.0 - $realtime);
+      rst_core_n = 1'b1;
+      wait_core_up();
+    end
+  endtask
+
+  task automatic sequence_ahb_reset();
+    @(posedge hclk);
+    #3.1;
+    ahb_hresetn     = 1'b0;
+    irq_enable_copy = '0;
+    allow_done      = 1'b0;
+    allow_abort     = 1'b0;
+    repeat (9) @(posedge hclk);
+    hclk_edge();
+    ahb_hresetn = 1'b1;
+    wait_core_up();
+  endtask
+
+  // Runs the steps of NAME/sequence.hex in order. Each READ and IRQ holds
+  // the model's value, and the interrupt checker is told which events it
+  // may see from the STATUS values read.
+  task automatic run_sequence(input string name);
+    string path;
+    int    checks;
+
+    path = {sequence_dir, "/", name, "/sequence.hex"};
+    for (int index = 0; index < MAX_STEPS; index++)
+      steps[index] = '1;
+    $readmemh(path, steps);
+
+    checks = 0;
+    for (int index = 0; ; index++) begin
+      logic [3:0]  operation;
+      logic [11:0] address;
+      logic [31:0] data;
+      string       what;
+
+      if (index >= MAX_STEPS)
+        fatal({"no end step in ", path});
+      {operation, address, data} = steps[index];
+      what = $sformatf("%s step %0d", name, index);
+      if (operation == STEP_END)
+        break;
+
+      case (operation)
+        STEP_WRITE: begin
+          if (address == ADDR_CTRL && data[1])
+            allow_abort = 1'b1;
+          write_register(address, data);
+          if (address == ADDR_STATUS && data[1])
+            allow_done = 1'b0;
+          if (address == ADDR_STATUS && data[2])
+            allow_abort = 1'b0;
+        end
+        STEP_READ: begin
+          queue_read(address, data, what);
+          ahb_run();
+          checks++;
+          if (address == ADDR_STATUS) begin
+            allow_done  = data[1];
+            allow_abort = data[2];
+          end
+        end
+        // irq is a register, and the steps before end at the edge that loads it
+        STEP_IRQ: begin
+          if (irq !== data[0])
+            fail($sformatf("%s: irq %b, %b expected", what, irq, data[0]));
+          checks++;
+        end
+        STEP_MEASURE:
+          sequence_measure(what);
+        STEP_WAIT_IDLE:
+          wait_status(BIT_BUSY, 32'h0, 200, {what, ": ABORT did not stop the measurement"});
+        STEP_CORE_RESET:
+          sequence_core_reset(data[0], what);
+        STEP_AHB_RESET:
+          sequence_ahb_reset();
+        default:
+          fatal($sformatf("%s: unknown step %012h in %s", what, steps[index], path));
+      endcase
+    end
+
+    if (checks == 0)
+      fatal({"no checks in ", path});
+    $display("%0t sequence %s: %0d values compared", $time, name, checks);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Runs
   // --------------------------------------------------------------------------
 
@@ -1200,6 +1340,8 @@
     $timeformat(-9, 1, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("sequences=%s", sequence_dir));
+    void'($value$plusargs("sequence=%s", sequence_name));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -1268,6 +1410,13 @@
         fatal({"unknown test ", test_name});
     endcase
 
+    // A register sequence of its own case folder may follow any test
+    if (sequence_name != "") begin
+      cases_dir = sequence_dir;
+      load_case(sequence_name);
+      run_sequence(sequence_name);
+    end
+
     repeat (4) @(posedge hclk);
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN a/tb/xstate_tb.sv b/tb/xstate_tb.sv
--- a/tb/xstate_tb.sv
+++ b/tb/xstate_tb.sv
@@ -34,7 +34,7 @@
 
     localparam int          RESET_CYCLES = 8;
     localparam int          RUN_CYCLES   = 400;
-    localparam logic [31:0] ID_VALUE     = 32'h4F54_0001;
+    localparam logic [31:0] ID_VALUE     = 32'h4F54_0002;
 
     logic clk_core = 1'b0;
     logic hclk     = 1'b0;
