--- a/tb/kiamara_dmm_tb.sv
+++ b/tb/kiamara_dmm_tb.sv
@@ -54,6 +54,9 @@
   localparam logic [7:0] OP_EXPECT_READY_FALL = 8'h20;
   localparam logic [7:0] OP_MARK_BEATS = 8'h21;
   localparam logic [7:0] OP_EXPECT_CREDIT_DELAYS = 8'h22;
+  localparam logic [7:0] OP_AXI_READ_BESIDE = 8'h23;
+
+  localparam int STATUS_ERRORS = 6;
 
   // design ports
   logic clk = 1'b0;
@@ -176,9 +179,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 32'h9e3779b9 ^ seed;
     for (int k = 0; k < CMD_DEPTH; k++) cmd_mem[k] = '0;
-    $readmemh($sformatf("tests/cases/%s.cmd.hex", test_name), cmd_mem);
-    $readmemh($sformatf("tests/cases/%s.dat.hex", test_name), dat_mem);
-    $readmemh($sformatf("tests/cases/%s.exp.hex", test_name), exp_mem);
+    $readmemh($sformatf("build/eco1/src/tests/cases/%s.cmd.hex", test_name), cmd_mem);
+    $readmemh($sformatf("build/eco1/src/tests/cases/%s.dat.hex", test_name), dat_mem);
+    $readmemh($sformatf("build/eco1/src/tests/cases/%s.exp.hex", test_name), exp_mem);
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
   end
 
@@ -229,6 +232,7 @@
   bit lane_stalled [0:3];
 
   initial begin
+    for (int k = 0; k < 8; k++) errors_seen[k] = '0;
     for (int k = 0; k < 16384; k++) tag_record[k] = -1;
     for (int k = 0; k < 4; k++) begin
       lane_last[k] = -1;
@@ -304,6 +308,21 @@
   int read_stall_left = 0;
   logic [31:0] read_held;
   logic [1:0] read_held_resp;
+  bit axi_either = 1'b0;
+  bit axi_summary = 1'b0;
+
+  // the latest value read from each error counter
+  logic [15:0] errors_seen [0:7];
+
+  // a read presented beside the next write, a given number of s_axi_aclk edges after it
+  bit beside_armed = 1'b0;
+  int beside_phase = 0;
+  int beside_wait = 0;
+  int beside_delay;
+  logic [11:0] beside_addr;
+  logic [31:0] beside_data;
+  logic [31:0] beside_mask;
+  bit beside_either;
 
   // measurement
   bit window_open = 1'b0;
@@ -336,9 +355,32 @@
 
   function automatic bit is_idle();
     return request_head == request_tail && !req_valid && fill_head == fill_tail && !fill_valid
-      && fill_credits == 2 && all_retired() && released == accepted && !axi_busy && !axi_hold;
+      && fill_credits == 2 && all_retired() && released == accepted && !axi_busy && !axi_hold
+      && !beside_armed && beside_phase == 0;
+  endfunction
+
+  function automatic bit errors_seen_any();
+    for (int k = 0; k < 8; k++) begin
+      if (errors_seen[k] != 16'h0) return 1'b1;
+    end
+    return 1'b0;
   endfunction
 
+  // a masked read that may also return one more than expected, where an event meets the read
+  function automatic bit read_matches(input logic [31:0] value, input logic [31:0] expected,
+                                      input logic [31:0] mask, input bit either);
+    if ((value & mask) == (expected & mask)) return 1'b1;
+    return either && (value & mask) == ((expected + 32'd1) & mask);
+  endfunction
+
+  function automatic string more_text(input bit either);
+    return either ? " or one more" : "";
+  endfunction
+
+  task automatic read_seen(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp);
+    if (resp == 2'b00 && addr[11:5] == 7'h04) errors_seen[addr[4:2]] = value[15:0];
+  endtask
+
   function automatic bit lanes_all_enabled();
     for (int k = 0; k < 4; k++) begin
       if (lane_mode[2*k +: 2] == 2'd0) return 1'b0;
@@ -533,12 +575,25 @@
               if (arg_d[9]) axi_data = axi_data + forced_credited;
               axi_counting = arg_d[10];
               if (arg_d[11]) counting_floor = 0;
+              axi_either = arg_d[12];
+              axi_summary = arg_d[13];
               read_stall = int'(arg_d[23:16]);
             end
             advance = 1'b1;
           end
         end
-        OP_WAIT_AXI: advance = !axi_busy;
+        OP_AXI_READ_BESIDE: begin
+          if (!axi_busy && !beside_armed && beside_phase == 0) begin
+            beside_armed = 1'b1;
+            beside_addr = arg_a[11:0];
+            beside_data = arg_b;
+            beside_mask = arg_c;
+            beside_either = arg_d[12];
+            beside_delay = int'(arg_d[7:0]);
+            advance = 1'b1;
+          end
+        end
+        OP_WAIT_AXI: advance = !axi_busy && !beside_armed && beside_phase == 0;
         OP_WAIT_FILLS: advance = fill_head == fill_tail && !fill_valid && fill_credits == 2;
         OP_EXPECT_CREDITLESS: begin
           if (forced_creditless == 0)
@@ -851,7 +906,8 @@
 
   task automatic axi_master();
     if (s_axi_aresetn && s_axi_bvalid && axi_phase != 3) fail("AXI write response with no write outstanding");
-    if (s_axi_aresetn && s_axi_rvalid && axi_phase != 5) fail("AXI read data with no read outstanding");
+    if (s_axi_aresetn && s_axi_rvalid && axi_phase != 5 && beside_phase != 2)
+      fail("AXI read data with no read outstanding");
     axi_edges++;
     case (axi_phase)
       1: begin
@@ -926,9 +982,14 @@
               fail($sformatf("AXI read 0x%03h while counting: 0x%08h, earlier 0x%0h, %0d beats sent", axi_addr,
                              s_axi_rdata, counting_floor, beats_sent));
             counting_floor = longint'(s_axi_rdata);
-          end else if ((s_axi_rdata & axi_mask) != (axi_data & axi_mask))
-            fail($sformatf("AXI read 0x%03h: data 0x%08h, expected 0x%08h under mask 0x%08h", axi_addr,
-                           s_axi_rdata, axi_data, axi_mask));
+          end else if (!read_matches(s_axi_rdata, axi_data, axi_mask, axi_either))
+            fail($sformatf("AXI read 0x%03h: data 0x%08h, expected 0x%08h%s under mask 0x%08h", axi_addr,
+                           s_axi_rdata, axi_data, more_text(axi_either), axi_mask));
+          // the error summary agrees with the counters as last read
+          if (axi_summary && s_axi_rdata[STATUS_ERRORS] != errors_seen_any())
+            fail($sformatf("AXI read 0x%03h: error summary %0d, counters last read %s zero", axi_addr,
+                           s_axi_rdata[STATUS_ERRORS], errors_seen_any() ? string'("not all") : string'("all")));
+          read_seen(axi_addr, s_axi_rdata, s_axi_rresp);
           axi_phase = 0;
           axi_busy = 1'b0;
         end else begin
@@ -941,6 +1002,23 @@
       end
       default: ;
     endcase
+
+    // read beside a write
+    if (beside_phase == 2) begin
+      if (!s_axi_rvalid)
+        fail($sformatf("AXI read 0x%03h beside a write: no data in the cycle after the address", beside_addr));
+      else if (s_axi_rresp != 2'b00 || !read_matches(s_axi_rdata, beside_data, beside_mask, beside_either))
+        fail($sformatf("AXI read 0x%03h beside a write: data 0x%08h response %0d, expected 0x%08h%s under mask 0x%08h",
+                       beside_addr, s_axi_rdata, s_axi_rresp, beside_data, more_text(beside_either),
+                       beside_mask));
+      read_seen(beside_addr, s_axi_rdata, s_axi_rresp);
+      beside_phase = 0;
+    end
+    if (beside_phase == 1 && s_axi_arvalid && s_axi_arready) begin
+      s_axi_arvalid <= 1'b0;
+      beside_phase = 2;
+    end
+
     if (axi_phase == 0 && axi_op != 0 && !axi_hold) begin
       if (axi_op == 1) begin
         s_axi_awaddr <= axi_addr;
@@ -953,6 +1031,7 @@
         if (axi_order != 2) s_axi_awvalid <= 1'b1;
         if (axi_order != 1) s_axi_wvalid <= 1'b1;
         axi_phase = 1;
+        beside_wait = beside_delay;
       end else begin
         s_axi_araddr <= axi_addr;
         s_axi_arprot <= 3'b001;
@@ -961,6 +1040,17 @@
       end
       axi_op = 0;
     end
+    if (beside_armed && (axi_phase == 1 || axi_phase == 3)) begin
+      if (beside_wait == 0) begin
+        s_axi_araddr <= beside_addr;
+        s_axi_arprot <= 3'b001;
+        s_axi_arvalid <= 1'b1;
+        beside_armed = 1'b0;
+        beside_phase = 1;
+      end else begin
+        beside_wait--;
+      end
+    end
   endtask
 
 endmodule
