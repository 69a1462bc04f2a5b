--- a/rtl/l1d_ahb_regs.sv
+++ b/rtl/l1d_ahb_regs.sv
@@ -206,6 +206,30 @@
     end
   end
 
+  // ALARM SEEN
+  logic status_lane3;                    // the transfer's byte lanes include bit 25
+  logic status_write;                    // data phase of such a SENSOR_STATUS write
+  logic alarm_clear;
+  logic alarm_seen;
+
+  assign status_lane3 = ahb_hsize[1] || (ahb_haddr[1] && (ahb_hsize[0] || ahb_haddr[0]));
+
+  // No reset: a clear carried out of reset meets a flag that reset has
+  // already cleared, so it has no effect.
+  always_ff @(posedge fabric_clk) begin
+    status_write <= transfer && ahb_hwrite && address_word == WORD_SENSOR_STATUS && status_lane3;
+  end
+
+  assign alarm_clear = status_write && ahb_hwdata[25];
+
+  always_ff @(posedge fabric_clk) begin
+    if (!ahb_hresetn) begin
+      alarm_seen <= 1'b0;
+    end else begin
+      alarm_seen <= sensor_alarm || (alarm_seen && !alarm_clear);
+    end
+  end
+
   // FABRIC READ DATA
   logic [31:0] fabric_read_data;
 
@@ -213,7 +237,7 @@
     case (address_word)
       WORD_ID:            fabric_read_data = ID_VALUE;
       WORD_SENSOR_CTRL:   fabric_read_data = control_value;
-      WORD_SENSOR_STATUS: fabric_read_data = {7'b0, sensor_alarm, 7'b0, code_seen, 6'b0, last_code};
+      WORD_SENSOR_STATUS: fabric_read_data = {6'b0, alarm_seen && !alarm_clear, sensor_alarm, 7'b0, code_seen, 6'b0, last_code};
       WORD_SENSOR_COUNT:  fabric_read_data = {16'b0, code_count};
       default:            fabric_read_data = '0;
     endcase
