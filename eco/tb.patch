diff -ruN a/tb/l1d_bench_pkg.sv b/tb/l1d_bench_pkg.sv
--- a/tb/l1d_bench_pkg.sv
+++ b/tb/l1d_bench_pkg.sv
@@ -109,6 +109,8 @@
     logic [31:0] address;
     logic [31:0] wdata;
     int          tag;
+    logic [2:0]  size;                 // hsize of the transfer when sized, else a random one
+    logic        sized;
   } ahb_request_t;
 
   typedef struct {
diff -ruN a/tb/toliara_l1d_tb.sv b/tb/toliara_l1d_tb.sv
--- a/tb/toliara_l1d_tb.sv
+++ b/tb/toliara_l1d_tb.sv
@@ -30,6 +30,8 @@
   localparam logic [7:0] REG_STORES        = 8'h24;
   localparam logic [7:0] REG_TLB_OPS       = 8'h28;
 
+  localparam logic [31:0] ALARM_SEEN = 32'h0200_0000;    // SENSOR_STATUS[25], release 1.3
+
   // CLOCKS
   // Core edges fall on multiples of the period and fabric edges 300 ps off them,
   // so that no core and fabric edge ever coincide and the bench stays free of races.
@@ -1542,8 +1544,34 @@
   int           ahb_reset_hold = 0;
   bit           ahb_reset_seen = 1'b0;
   bit           ahb_pipelined = 1'b0;
+  bit           ahb_release_access = 1'b0;      // a queued transfer may start in the first cycle after ahb_hresetn
+  int           ahb_release_tag = 0;            // the last transfer that did
+  bit           ahb_decoy = 1'b0;               // cycles without a transfer write SENSOR_STATUS as no transfer
+
+  // SENSOR_STATUS[25] that a read whose address phase ends in this cycle returns, and the
+  // same for the transfer in its data phase (see ALARM SEEN MONITOR)
+  bit           alarm_seen_read = 1'b0;
+  bit           alarm_seen_read_known = 1'b0;
+  bit           alarm_clear_now = 1'b0;         // a clearing write's data phase ends in this cycle
+  bit           ahb_data_seen = 1'b0;
+  bit           ahb_data_seen_known = 1'b0;
+  bit           ahb_data_cleared = 1'b0;        // a clear ended in the transfer's address phase
+  bit           ahb_data_flag = 1'b0;           // the flag in the transfer's address phase
+  bit           alarm_seen_model = 1'b0;
+  bit           alarm_seen_known = 1'b0;        // false before the first ahb_hresetn
+  bit           alarm_clear_last = 1'b0;
+  bit           alarm_clear_undefined = 1'b0;   // a write to SENSOR_STATUS whose lanes the note does not define
+  int           alarm_reads = 0;                // SENSOR_STATUS reads checked
+  int           alarm_clears = 0;               // clears that took the flag from 1 to 0
+  int           alarm_set_wins = 0;             // clears that met the synchronized alarm
+  int           alarm_read_behind_clear = 0;    // reads in the cycle of a clear, with the flag 1
+  int           alarm_read_behind_set = 0;      // the same, with the alarm setting the flag again
+  int           alarm_high_cycles = 0;          // cycles with ts_alarm high
+  int           alarm_run = 0;                  // length of the ts_alarm pulse in progress
+  int           alarm_last_pulse = 0;           // length of the last ended ts_alarm pulse
 
   always @(negedge fabric_clk) begin
+    alarm_seen_step();
     ahb_step();
   end
 
@@ -1555,6 +1583,7 @@
     bit reset_sampled;
     bit reset_edge;
     bit completes;
+    bit release_start;
 
     reset_sampled  = !ahb_hresetn;
     ahb_hresetn    = !(ahb_reset_hold > 0);
@@ -1586,12 +1615,19 @@
       ahb_haddr        = 32'(ahb_random.next());
       ahb_hwrite       = 1'b0;
       ahb_hwdata       = 32'd0;
-      return;
+      // The cycle that ends with ahb_hresetn first sampled high may start a transfer
+      if (reset_edge || !ahb_release_access || ahb_queue.size() == 0) begin
+        return;
+      end
     end
+    release_start = reset_sampled;
 
     // data phase of this cycle
     completes  = ahb_hreadyout;
     ahb_hwdata = (ahb_data_busy && ahb_data_item.write) ? ahb_data_item.wdata : 32'(ahb_random.next());
+    if (ahb_decoy && !(ahb_data_busy && ahb_data_item.write)) begin
+      ahb_hwdata[25] = 1'b1;
+    end
     if (ahb_data_busy) begin
       if (ahb_hreadyout) begin
         if (ahb_hresp != ahb_error_first) begin
@@ -1644,16 +1680,139 @@
     ahb_hburst    = 3'(ahb_random.next());
     ahb_hprot     = 4'(ahb_random.next());
     ahb_hmastlock = 1'(ahb_random.next());
+    if (ahb_address_busy && ahb_address_item.sized) begin
+      ahb_hsize = ahb_address_item.size;
+    end
+    // A write to SENSOR_STATUS that is no transfer: NONSEQ or SEQ to another slave, or IDLE or BUSY
+    if (ahb_decoy && !ahb_address_busy) begin
+      ahb_hwrite = 1'b1;
+      ahb_haddr  = {ahb_haddr[31:8], REG_SENSOR_STATUS[7:2], ahb_haddr[1:0]};
+      ahb_htrans = {!ahb_hsel, ahb_htrans[0]};
+    end
 
     // transfers at the edge that ends this cycle
     if (completes && ahb_address_busy) begin
-      ahb_data_item    = ahb_address_item;
-      ahb_data_busy    = 1'b1;
-      ahb_data_started = cycle;
-      ahb_address_busy = 1'b0;
-      ahb_waits        = 0;
-      ahb_error_first  = 1'b0;
+      ahb_data_item       = ahb_address_item;
+      ahb_data_busy       = 1'b1;
+      ahb_data_started    = cycle;
+      ahb_address_busy    = 1'b0;
+      ahb_waits           = 0;
+      ahb_error_first     = 1'b0;
+      ahb_data_seen       = alarm_seen_read;
+      ahb_data_seen_known = alarm_seen_read_known;
+      ahb_data_cleared    = alarm_clear_now;
+      ahb_data_flag       = alarm_seen_model;
+      if (release_start) begin
+        ahb_release_tag = ahb_address_item.tag;
+      end
+    end
+  endfunction
+
+  // ALARM SEEN MONITOR
+  // SENSOR_STATUS[25] as the interface note gives it, followed in each fabric_clk cycle from the
+  // ts_alarm port: ts_alarm is the synchronized alarm through one more flop, so ts_alarm in a
+  // cycle is the synchronized level of the cycle before, and 0 after ahb_hresetn was sampled low.
+  // The flag in a cycle is then ts_alarm, or the flag of the cycle before less a clear there.
+  // Every read of SENSOR_STATUS is checked against it, and bit 24 against ts_alarm.
+  //
+  // Whether a write's byte lanes include bit 25 (lane 3), from hsize[1:0] and haddr[1:0] as
+  // AHB-Lite gives them; hsize[2] is not decoded. defined is 0 for a size and address that no
+  // AHB-Lite master drives on a 32-bit bus, for which the note gives no lanes.
+  function automatic bit status_lane3(logic [2:0] size, logic [1:0] low, output bit defined);
+    defined = 1'b1;
+    case (size[1:0])
+      2'd0: return low == 2'd3;
+      2'd1: begin
+        defined = !low[0];
+        return low[1];
+      end
+      2'd2: begin
+        defined = low == 2'd0;
+        return 1'b1;
+      end
+      default: begin
+        defined = 1'b0;
+        return 1'b1;
+      end
+    endcase
+  endfunction
+
+  function automatic void alarm_seen_step();
+    bit          reset_sampled;
+    bit          status_data;
+    bit          lane3;
+    bit          defined;
+    logic [31:0] value;
+
+    reset_sampled = !ahb_hresetn;
+    status_data   = !reset_sampled && ahb_data_busy && ahb_hreadyout && !ahb_hresp
+                    && ahb_data_item.address[7:2] == REG_SENSOR_STATUS[7:2];
+
+    // ts_alarm pulses
+    if (!reset_sampled && ts_alarm === 1'b1) begin
+      alarm_high_cycles++;
+      alarm_run++;
+    end else if (alarm_run > 0) begin
+      alarm_last_pulse = alarm_run;
+      alarm_run        = 0;
+    end
+
+    // the flag in this cycle
+    if (reset_sampled) begin
+      alarm_seen_model = 1'b0;
+      alarm_seen_known = 1'b1;
+    end else if ($isunknown(ts_alarm)) begin
+      alarm_seen_known = 1'b0;
+    end else begin
+      if (alarm_clear_last && ts_alarm) begin
+        alarm_set_wins++;
+      end
+      if (alarm_clear_last && alarm_seen_model && !ts_alarm) begin
+        alarm_clears++;
+      end
+      alarm_seen_known = (alarm_seen_known && !alarm_clear_undefined) || ts_alarm;
+      alarm_seen_model = ts_alarm || (alarm_seen_model && !alarm_clear_last);
+    end
+
+    // a read of SENSOR_STATUS in its data phase
+    if (status_data && !ahb_data_item.write) begin
+      value = ahb_hrdata;
+      alarm_reads++;
+      if (value[24] !== ts_alarm) begin
+        fail($sformatf("SENSOR_STATUS reads %h, bit 24 is not the synchronized alarm that ts_alarm shows a cycle later (%0d)",
+                       value, ts_alarm));
+      end
+      if ((value & 32'hFCFE_FC00) != 32'd0) begin
+        fail($sformatf("SENSOR_STATUS reads %h, with unlisted bits set", value));
+      end
+      if (ahb_data_seen_known && value[25] !== ahb_data_seen && ahb_data_cleared) begin
+        fail($sformatf("SENSOR_STATUS reads %h, bit 25 (alarm seen) expected %0d, a clearing write ends in the read's address phase",
+                       value, ahb_data_seen));
+      end else if (ahb_data_seen_known && value[25] !== ahb_data_seen) begin
+        fail($sformatf("SENSOR_STATUS reads %h, bit 25 (alarm seen) expected %0d", value, ahb_data_seen));
+      end
+      if (ahb_data_cleared && ahb_data_flag) begin
+        alarm_read_behind_clear++;
+        if (ts_alarm) begin
+          alarm_read_behind_set++;
+        end
+      end
     end
+
+    // a write of SENSOR_STATUS in its data phase
+    alarm_clear_now       = 1'b0;
+    alarm_clear_undefined = 1'b0;
+    if (status_data && ahb_data_item.write) begin
+      lane3 = status_lane3(ahb_data_item.size, ahb_data_item.address[1:0], defined);
+      if (!ahb_data_item.sized || !defined) begin
+        alarm_clear_undefined = ahb_data_item.wdata[25];
+      end else begin
+        alarm_clear_now = lane3 && ahb_data_item.wdata[25];
+      end
+    end
+    alarm_clear_last      = alarm_clear_now;
+    alarm_seen_read       = alarm_seen_model && !alarm_clear_now;
+    alarm_seen_read_known = alarm_seen_known && !alarm_clear_undefined;
   endfunction
 
   // CORE CLOCK STEP
@@ -1883,7 +2042,7 @@
     int tag;
 
     tag = next_tag++;
-    ahb_queue.push_back('{write, {24'(ahb_random.next()), offset[7:2], 2'(ahb_random.next())}, wdata, tag});
+    ahb_queue.push_back('{write, {24'(ahb_random.next()), offset[7:2], 2'(ahb_random.next())}, wdata, tag, 3'd0, 1'b0});
     while (!ahb_results.exists(tag)) begin
       @(posedge core_clk);
     end
@@ -2722,7 +2881,7 @@
     ahb_reset_hold = 3;
     @(posedge fabric_clk);
     tag = next_tag++;
-    ahb_queue.push_back('{1'b0, {24'd0, REG_ID}, 32'd0, tag});
+    ahb_queue.push_back('{1'b0, {24'd0, REG_ID}, 32'd0, tag, 3'd0, 1'b0});
     while (!ahb_results.exists(tag)) begin
       @(posedge core_clk);
     end
@@ -2812,13 +2971,14 @@
     fail($sformatf("SENSOR_COUNT did not advance by %0d in %0d cycles", count, limit));
   endtask
 
+  // Bit 25, alarm seen, is checked on every read by the ALARM SEEN MONITOR
   task automatic expect_sensor(logic [9:0] code, bit alarm, string when);
     logic [31:0] value;
 
     wait_cycles(12);
     read_ok(REG_SENSOR_STATUS, value);
     $display("sensor: %s: SENSOR_STATUS %h, ts_alarm %0d", when, value, ts_alarm);
-    if (value != {7'd0, alarm, 7'd0, 1'b1, 6'd0, code}) begin
+    if ((value & ~ALARM_SEEN) != {7'd0, alarm, 7'd0, 1'b1, 6'd0, code}) begin
       fail($sformatf("SENSOR_STATUS reads %h %s, expected code %0d, arrived, alarm %0d", value, when, code, alarm));
     end
     if (ts_alarm != alarm) begin
@@ -2911,6 +3071,506 @@
     expect_sensor(10'd100, 1'b0, "after ahb_hresetn, at code 100, threshold 48");
   endtask
 
+  // ALARM SEEN
+  // SENSOR_STATUS[25] of release 1.3 (interface note, section Alarm seen). The sensor reports
+  // code 700 (bits 9:4 are 43) and is disabled after its first codes, so the code, the count and
+  // the alarm keep still unless the threshold moves: 43 raises the alarm and 63 drops it, both
+  // with enable 0. Two back-to-back SENSOR_CTRL writes thus hold the sensor's alarm high for
+  // one fabric_clk cycle. The ALARM SEEN MONITOR checks bit 25 of every read to the cycle; the
+  // cases below check what each rule says directly as well.
+  localparam logic [9:0]  ALARM_CODE  = 10'd700;
+  localparam logic [31:0] CTRL_QUIET  = 32'h003F_5A00;   // threshold 63, disabled: no alarm
+  localparam logic [31:0] CTRL_ALARM  = 32'h002B_5A00;   // threshold 43, disabled: alarm
+  localparam int          ALARM_RESET = 5;               // fabric_clk cycles of ahb_hresetn
+
+  typedef struct {
+    logic [2:0]  size;
+    logic [1:0]  low;                  // haddr[1:0]
+    logic [31:0] wdata;
+    bit          clears;
+    string       name;
+  } status_write_t;
+
+  logic [31:0] alarm_ctrl;             // SENSOR_CTRL as last written
+  logic [31:0] alarm_status;           // SENSOR_STATUS less bit 25, while nothing moves
+  logic [31:0] alarm_count;            // SENSOR_COUNT while the sensor is disabled
+  ahb_result_t alarm_results[$];
+  int          alarm_shown = -1;       // transfer of a burst whose read shows a one-cycle alarm, from the
+                                       // burst's two SENSOR_CTRL writes at 0 and 1
+
+  function automatic ahb_request_t sized_request(bit write, logic [7:0] offset, logic [31:0] wdata,
+                                                 logic [2:0] size = 3'd2, logic [1:0] low = 2'd0);
+    int tag;
+
+    tag = next_tag++;
+    return '{write, {24'(ahb_random.next()), offset[7:2], low}, wdata, tag, size, 1'b1};
+  endfunction
+
+  // Transfers back to back, each address phase in the data phase of the one before; the
+  // results land in alarm_results in the same order
+  task automatic ahb_burst(ahb_request_t items[$]);
+    bit pipelined;
+
+    pipelined     = ahb_pipelined;
+    ahb_pipelined = 1'b1;
+    while (ahb_queue.size() > 0 || ahb_address_busy || ahb_data_busy) begin
+      @(posedge fabric_clk);
+    end
+    foreach (items[i]) begin
+      ahb_queue.push_back(items[i]);
+    end
+    alarm_results.delete();
+    foreach (items[i]) begin
+      while (!ahb_results.exists(items[i].tag)) begin
+        @(posedge core_clk);
+      end
+      alarm_results.push_back(ahb_results[items[i].tag]);
+      ahb_results.delete(items[i].tag);
+      if (alarm_results[i].error || alarm_results[i].dropped) begin
+        fail($sformatf("transfer %0d of a burst, to %h, ends with error=%0d dropped=%0d", i, items[i].address,
+                       alarm_results[i].error, alarm_results[i].dropped));
+      end
+    end
+    ahb_pipelined = pipelined;
+  endtask
+
+  task automatic expect_seen(bit seen, string when);
+    logic [31:0] value;
+
+    read_ok(REG_SENSOR_STATUS, value);
+    if (value != (alarm_status | (seen ? ALARM_SEEN : 32'd0))) begin
+      fail($sformatf("SENSOR_STATUS reads %h %s, expected %h", value, when, alarm_status | (seen ? ALARM_SEEN : 32'd0)));
+    end
+  endtask
+
+  // Raises the flag with a one-cycle alarm and checks it
+  task automatic alarm_set(string when);
+    ahb_burst('{sized_request(1'b1, REG_SENSOR_CTRL, CTRL_ALARM), sized_request(1'b1, REG_SENSOR_CTRL, CTRL_QUIET)});
+    wait_cycles(12);
+    expect_seen(1'b1, when);
+  endtask
+
+  task automatic alarm_clear(string when);
+    ahb_burst('{sized_request(1'b1, REG_SENSOR_STATUS, ALARM_SEEN)});
+    expect_seen(1'b0, when);
+  endtask
+
+  // The other registers read as in release 1.2
+  task automatic check_alarm_registers(string when);
+    logic [31:0] value;
+
+    read_ok(REG_ID, value);
+    if (value != ID_VALUE) begin
+      fail($sformatf("ID reads %h %s", value, when));
+    end
+    read_ok(REG_SENSOR_CTRL, value);
+    if (value != alarm_ctrl) begin
+      fail($sformatf("SENSOR_CTRL reads %h %s, expected %h", value, when, alarm_ctrl));
+    end
+    read_ok(REG_SENSOR_STATUS, value);
+    if ((value & ~ALARM_SEEN) != alarm_status) begin
+      fail($sformatf("SENSOR_STATUS reads %h %s, expected %h besides bit 25", value, when, alarm_status));
+    end
+    read_ok(REG_SENSOR_COUNT, value);
+    if (value != alarm_count) begin
+      fail($sformatf("SENSOR_COUNT reads %h %s, expected %h", value, when, alarm_count));
+    end
+  endtask
+
+  // A one-cycle alarm sets the bit in the cycle after the synchronized alarm, and it holds
+  task automatic alarm_short_pulse();
+    ahb_request_t items[$];
+    logic [31:0]  value;
+    int           high;
+    int           shown;
+
+    items = '{sized_request(1'b1, REG_SENSOR_CTRL, CTRL_ALARM), sized_request(1'b1, REG_SENSOR_CTRL, CTRL_QUIET)};
+    for (int i = 0; i < 8; i++) begin
+      items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+    end
+    high = alarm_high_cycles;
+    ahb_burst(items);
+    wait_cycles(6);
+    if (alarm_high_cycles - high != 1 || alarm_last_pulse != 1) begin
+      fail($sformatf("ts_alarm was high for %0d fabric_clk cycles after a one-cycle alarm, expected 1",
+                     alarm_high_cycles - high));
+    end
+
+    // exactly one read shows the synchronized alarm, and bit 25 is 1 from the next read on
+    shown = -1;
+    for (int i = 2; i < items.size(); i++) begin
+      value = alarm_results[i].rdata;
+      $display("alarm_seen: one-cycle alarm, read %0d: SENSOR_STATUS %h", i - 2, value);
+      if (value[24]) begin
+        if (shown >= 0) begin
+          fail("two back-to-back reads show a one-cycle alarm in bit 24");
+        end
+        shown = i;
+      end
+    end
+    if (shown < 0) begin
+      fail("no back-to-back read shows the one-cycle alarm in bit 24");
+    end
+    alarm_shown = shown;
+    for (int i = 2; i < items.size(); i++) begin
+      value = alarm_results[i].rdata;
+      if ((value & ~32'h0300_0000) != alarm_status || value[25] != (shown >= 0 && i > shown)) begin
+        fail($sformatf("read %0d behind a one-cycle alarm reads %h, expected bit 25 = %0d (bit 24 in read %0d)",
+                       i - 2, value, shown >= 0 && i > shown, shown - 2));
+      end
+    end
+    wait_cycles(200);
+    expect_seen(1'b1, "200 cycles after a one-cycle alarm");
+    if (ts_alarm) begin
+      fail("ts_alarm still high 200 cycles after a one-cycle alarm");
+    end
+  endtask
+
+  // Writes by lanes and data: the read right behind and the next one
+  task automatic alarm_lanes();
+    status_write_t cases[$];
+    logic [31:0]   value;
+    ahb_request_t  items[$];
+
+    cases = '{
+      '{3'd2, 2'd0, ALARM_SEEN,    1'b1, "a word with bit 25"},
+      '{3'd2, 2'd0, ~ALARM_SEEN,   1'b0, "a word with every bit but 25"},
+      '{3'd2, 2'd0, 32'd0,         1'b0, "a word of 0"},
+      '{3'd1, 2'd2, ALARM_SEEN,    1'b1, "a halfword at offset 2 with bit 25"},
+      '{3'd1, 2'd2, ~ALARM_SEEN,   1'b0, "a halfword at offset 2 with every bit but 25"},
+      '{3'd1, 2'd0, 32'hFFFF_FFFF, 1'b0, "a halfword at offset 0 of ones"},
+      '{3'd0, 2'd3, ALARM_SEEN,    1'b1, "a byte at offset 3 with bit 25"},
+      '{3'd0, 2'd3, ~ALARM_SEEN,   1'b0, "a byte at offset 3 with every bit but 25"},
+      '{3'd0, 2'd0, 32'hFFFF_FFFF, 1'b0, "a byte at offset 0 of ones"},
+      '{3'd0, 2'd1, 32'hFFFF_FFFF, 1'b0, "a byte at offset 1 of ones"},
+      '{3'd0, 2'd2, 32'hFFFF_FFFF, 1'b0, "a byte at offset 2 of ones"},
+      '{3'd6, 2'd0, 32'hFFFF_FFFF, 1'b1, "hsize 6 at offset 0 (hsize[2] not decoded: a word)"},
+      '{3'd5, 2'd2, 32'hFFFF_FFFF, 1'b1, "hsize 5 at offset 2 (a halfword)"},
+      '{3'd5, 2'd0, 32'hFFFF_FFFF, 1'b0, "hsize 5 at offset 0 (a halfword)"},
+      '{3'd4, 2'd3, 32'hFFFF_FFFF, 1'b1, "hsize 4 at offset 3 (a byte)"},
+      '{3'd4, 2'd2, 32'hFFFF_FFFF, 1'b0, "hsize 4 at offset 2 (a byte)"}
+    };
+    foreach (cases[c]) begin
+      alarm_set($sformatf("before %s", cases[c].name));
+      ahb_burst('{sized_request(1'b1, REG_SENSOR_STATUS, cases[c].wdata, cases[c].size, cases[c].low),
+                  sized_request(1'b0, REG_SENSOR_STATUS, 32'd0),
+                  sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)});
+      for (int i = 1; i < 3; i++) begin
+        value = alarm_results[i].rdata;
+        if (value != (alarm_status | (cases[c].clears ? 32'd0 : ALARM_SEEN))) begin
+          fail($sformatf("read %0d behind %s reads %h, expected bit 25 = %0d", i, cases[c].name, value,
+                         !cases[c].clears));
+        end
+      end
+      $display("alarm_seen: %s: read right behind %h, next %h", cases[c].name, alarm_results[1].rdata,
+               alarm_results[2].rdata);
+      check_alarm_registers($sformatf("after %s", cases[c].name));
+    end
+
+    // bit 25 written to other registers, and no effect elsewhere
+    alarm_set("before writes to other registers");
+    ahb_burst('{sized_request(1'b1, REG_ID, 32'hFFFF_FFFF),
+                sized_request(1'b1, REG_SENSOR_CTRL, CTRL_QUIET | ALARM_SEEN),
+                sized_request(1'b1, REG_SENSOR_COUNT, 32'hFFFF_FFFF),
+                sized_request(1'b1, 8'h48, 32'hFFFF_FFFF),
+                sized_request(1'b1, REG_CACHE_CTRL, ALARM_SEEN),
+                sized_request(1'b1, REG_LOAD_HITS, 32'hFFFF_FFFF),
+                sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)});
+    if (alarm_results[6].rdata != (alarm_status | ALARM_SEEN)) begin
+      fail($sformatf("SENSOR_STATUS reads %h after writes of bit 25 to other registers", alarm_results[6].rdata));
+    end
+    check_alarm_registers("after writes of bit 25 to other registers");
+    read_ok(REG_CACHE_CTRL, value);
+    if (value != 32'd0) begin
+      fail($sformatf("CACHE_CTRL reads %h after writes to SENSOR_STATUS, expected no flush", value));
+    end
+    check_status_idle("after writes to SENSOR_STATUS");
+    check_counter(REG_LOAD_HITS, "LOAD_HITS after writes to SENSOR_STATUS");
+
+    // reads leave it, and so do writes of SENSOR_STATUS that are no transfer
+    items.delete();
+    for (int i = 0; i < 12; i++) begin
+      items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+    end
+    ahb_burst(items);
+    ahb_decoy = 1'b1;
+    wait_cycles(300);
+    ahb_decoy = 1'b0;
+    expect_seen(1'b1, "after reads, and after writes to another slave and IDLE or BUSY writes");
+
+    // a clearing write behind a core-domain read, which holds its address phase
+    ahb_burst('{sized_request(1'b0, REG_LOAD_REPLAYS, 32'd0),
+                sized_request(1'b1, REG_SENSOR_STATUS, ALARM_SEEN, 3'd0, 2'd3),
+                sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)});
+    if (alarm_results[2].rdata != alarm_status) begin
+      fail($sformatf("SENSOR_STATUS reads %h right behind a clear that waited behind a core-domain read",
+                     alarm_results[2].rdata));
+    end
+
+    // a write of 0 behind a core-domain read: its address phase waits with hready low while hwdata[25]
+    // is 1, and only the cycle that takes the transfer may count
+    alarm_set("before a write of 0 behind a core-domain read");
+    ahb_decoy = 1'b1;
+    ahb_burst('{sized_request(1'b0, REG_LOAD_REPLAYS, 32'd0),
+                sized_request(1'b1, REG_SENSOR_STATUS, 32'd0),
+                sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)});
+    ahb_decoy = 1'b0;
+    if (alarm_results[2].rdata != (alarm_status | ALARM_SEEN)) begin
+      fail($sformatf("SENSOR_STATUS reads %h after a write of 0 that waited behind a core-domain read",
+                     alarm_results[2].rdata));
+    end
+  endtask
+
+  // A clear placed at each distance from a one-cycle alarm: where its data phase meets the
+  // synchronized alarm, the set wins, and the read right behind it still reads 0. Transfer
+  // alarm_shown of such a burst has its address phase in the synchronized alarm's cycle.
+  task automatic alarm_set_against_clear();
+    ahb_request_t items[$];
+    logic [31:0]  value;
+    int           clear;
+    int           met;
+
+    met = 0;
+    for (int gap = 0; gap < 6; gap++) begin
+      if (gap % 2 == 0) begin
+        alarm_set($sformatf("before the clear at distance %0d", gap));
+      end
+      items = '{sized_request(1'b1, REG_SENSOR_CTRL, CTRL_ALARM), sized_request(1'b1, REG_SENSOR_CTRL, CTRL_QUIET)};
+      for (int i = 0; i < gap; i++) begin
+        items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+      end
+      clear = items.size();
+      case (gap % 3)
+        0:       items.push_back(sized_request(1'b1, REG_SENSOR_STATUS, ALARM_SEEN));
+        1:       items.push_back(sized_request(1'b1, REG_SENSOR_STATUS, ALARM_SEEN, 3'd1, 2'd2));
+        default: items.push_back(sized_request(1'b1, REG_SENSOR_STATUS, ALARM_SEEN, 3'd0, 2'd3));
+      endcase
+      for (int i = 0; i < 4; i++) begin
+        items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+      end
+      ahb_burst(items);
+      wait_cycles(8);
+      read_ok(REG_SENSOR_STATUS, value);
+      $display("alarm_seen: clear %0d transfers behind the alarm: read right behind %h, next %h, later %h",
+               gap, alarm_results[clear + 1].rdata, alarm_results[clear + 2].rdata, value);
+
+      // bit 24 in the read of the alarm's cycle alone; bit 25 is 0 right behind the clear, and
+      // after the burst 1 unless the clear came after the alarm
+      for (int i = 2; i < items.size(); i++) begin
+        if (i != clear && alarm_results[i].rdata[24] != (i == alarm_shown)) begin
+          fail($sformatf("read %0d of the burst with a clear at distance %0d reads %h, expected bit 24 = %0d",
+                         i, gap, alarm_results[i].rdata, i == alarm_shown));
+        end
+      end
+      if (alarm_results[clear + 1].rdata[25]) begin
+        fail($sformatf("the read right behind a clear at distance %0d reads %h, expected bit 25 = 0", gap,
+                       alarm_results[clear + 1].rdata));
+      end
+      if (value[25] != (clear + 1 <= alarm_shown)) begin
+        fail($sformatf("SENSOR_STATUS reads %h after a clear at distance %0d, expected bit 25 = %0d", value, gap,
+                       clear + 1 <= alarm_shown));
+      end
+      if (clear + 1 == alarm_shown) begin
+        met++;
+        // the clear's data phase met the synchronized alarm: the set wins
+        if (!alarm_results[clear + 2].rdata[25]) begin
+          fail($sformatf("the read after a clear that met the alarm reads %h, expected the set", alarm_results[clear + 2].rdata));
+        end
+      end
+    end
+    if (met == 0) begin
+      fail("no clear met the synchronized alarm");
+    end
+  endtask
+
+  // Random transfers around short alarms, with random sizes and data
+  task automatic alarm_mix(int rounds);
+    ahb_request_t items[$];
+    logic [31:0]  data;
+    logic [2:0]   size;
+    logic [1:0]   low;
+
+    for (int round = 0; round < rounds; round++) begin
+      items.delete();
+      for (int k = ahb_random.between(1, 6); k > 0; k--) begin
+        case (ahb_random.below(8))
+          0: begin
+            items.push_back(sized_request(1'b1, REG_SENSOR_CTRL, CTRL_ALARM));
+            for (int i = ahb_random.below(3); i > 0; i--) begin
+              items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+            end
+            items.push_back(sized_request(1'b1, REG_SENSOR_CTRL, CTRL_QUIET | (32'(ahb_random.next()) & 32'hFFC0_00FE)));
+          end
+          1, 2: begin
+            size = 3'(ahb_random.below(3)) | (ahb_random.chance(20) ? 3'd4 : 3'd0);
+            low  = size[1] ? 2'd0 : size[0] ? {ahb_random.chance(50), 1'b0} : 2'(ahb_random.below(4));
+            data = 32'(ahb_random.next());
+            items.push_back(sized_request(1'b1, REG_SENSOR_STATUS, data, size, low));
+          end
+          3: items.push_back(sized_request(1'b0, 8'(4 * ahb_random.below(4)), 32'd0));
+          default: items.push_back(sized_request(1'b0, REG_SENSOR_STATUS, 32'd0));
+        endcase
+      end
+      ahb_burst(items);
+      foreach (items[i]) begin
+        if (!items[i].write && items[i].address[7:2] == REG_SENSOR_STATUS[7:2]
+            && (alarm_results[i].rdata & ~32'h0300_0000) != alarm_status) begin
+          fail($sformatf("SENSOR_STATUS reads %h in random transfers, expected %h besides bits 24 and 25",
+                         alarm_results[i].rdata, alarm_status));
+        end
+      end
+      wait_cycles(ahb_random.below(12));
+    end
+    check_alarm_registers("after random transfers");
+  endtask
+
+  // core_rst_n alone leaves the flag, and ahb_hresetn alone clears it, both amid traffic
+  task automatic alarm_resets();
+    ahb_result_t  result;
+    ahb_request_t items[$];
+    longint       reset_cycle;
+    logic [31:0]  value;
+
+    for (int i = 0; i < 6; i++) begin
+      void'(new_page(16'h0066));
+    end
+    hot_sets = '{5, 22, 47};
+    choose_traffic_pages(16'h0066);
+    set_asid(16'h0066);
+    read_latency_min     = 20;
+    read_latency_max     = 80;
+    invalidate_per_mille = 5;
+    random_traffic       = 1'b1;
+    wait_cycles(300);
+
+    // core_rst_n while a core-domain read waits; fabric reads during it and right after it
+    alarm_set("before core_rst_n");
+    access_cut_by_reset(1'b0, REG_LOAD_REPLAYS, 1'b1, result, reset_cycle);
+    if (!result.error && result.ended > reset_cycle + 1) begin
+      fail("a core-domain read cut by core_rst_n ends with OKAY, expected ERROR");
+    end
+    if (core_rst_n) begin
+      fail("core_rst_n ended before the reads meant for its duration");
+    end
+    expect_seen(1'b1, "while core_rst_n is low");
+    check_alarm_registers("while core_rst_n is low");
+    while (core_reset_hold > 0 || !core_rst_n) begin
+      @(posedge core_clk);
+    end
+    reset_cycle = cycle;
+    items = '{sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)};
+    ahb_burst(items);
+    $display("alarm_seen: core reset sampled high from cycle %0d, SENSOR_STATUS read from cycle %0d: %h",
+             reset_cycle, alarm_results[0].started, alarm_results[0].rdata);
+    if (alarm_results[0].rdata != (alarm_status | ALARM_SEEN)) begin
+      fail($sformatf("SENSOR_STATUS reads %h in the first fabric_clk cycle after core_rst_n, expected %h",
+                     alarm_results[0].rdata, alarm_status | ALARM_SEEN));
+    end
+    wait_ready();
+    wait_cycles(200);
+    expect_seen(1'b1, "after core_rst_n");
+
+    // ahb_hresetn while a core-domain read waits. SENSOR_CTRL returns to 0, whose threshold
+    // raises the sensor's alarm at the reset's first edge, so the synchronized alarm is 1 in
+    // its last cycles: the reset wins there, a read in the first cycle after it reads 0, and
+    // the read behind that one sees the set.
+    ahb_release_access = 1'b1;
+    fork
+      ahb_access(1'b0, REG_LOAD_HITS, 32'd0, result);
+      begin
+        while (!(ahb_data_busy && ahb_waits > 0)) begin
+          @(posedge core_clk);
+        end
+        ahb_reset_hold = ALARM_RESET;
+      end
+    join
+    $display("alarm_seen: LOAD_HITS read cut by ahb_hresetn: dropped=%0d error=%0d", result.dropped, result.error);
+    while (ahb_hresetn) begin
+      @(posedge fabric_clk);
+    end
+    alarm_ctrl   = 32'd0;
+    alarm_status = 32'h0100_0000;
+    alarm_count  = 32'd0;
+    items = '{sized_request(1'b0, REG_SENSOR_STATUS, 32'd0), sized_request(1'b0, REG_SENSOR_STATUS, 32'd0)};
+    ahb_burst(items);
+    ahb_release_access = 1'b0;
+    $display("alarm_seen: reads in the first two cycles after ahb_hresetn: %h %h",
+             alarm_results[0].rdata, alarm_results[1].rdata);
+    if (ahb_release_tag != items[0].tag) begin
+      fail("the read offered at the end of ahb_hresetn did not start in the first cycle after it");
+    end
+    if (alarm_results[0].rdata != 32'h0100_0000) begin
+      fail($sformatf("SENSOR_STATUS reads %h in the first cycle after ahb_hresetn, expected 01000000: alarm, not seen",
+                     alarm_results[0].rdata));
+    end
+    if (alarm_results[1].rdata != 32'h0300_0000) begin
+      fail($sformatf("SENSOR_STATUS reads %h in the second cycle after ahb_hresetn, expected 03000000: alarm, seen",
+                     alarm_results[1].rdata));
+    end
+    check_alarm_registers("after ahb_hresetn");
+    check_counter(REG_LOAD_HITS, "LOAD_HITS after ahb_hresetn");
+
+    // quiet again, and cleared
+    ahb_write_simple(REG_SENSOR_CTRL, CTRL_QUIET);
+    alarm_ctrl   = CTRL_QUIET;
+    alarm_status = 32'd0;
+    wait_cycles(12);
+    alarm_clear("after ahb_hresetn and the threshold raised");
+    alarm_set("after ahb_hresetn");
+    alarm_clear("after ahb_hresetn, once more");
+
+    random_traffic = 1'b0;
+    wait_quiet();
+    wait_cycles(100);
+    fence();
+    check_counters_exact();
+  endtask
+
+  task automatic run_alarm_seen();
+    logic [31:0] value;
+    int          reads;
+    int          clears;
+    int          set_wins;
+    int          behind_clear;
+    int          behind_set;
+
+    start_block();
+    reads        = alarm_reads;
+    clears       = alarm_clears;
+    set_wins     = alarm_set_wins;
+    behind_clear = alarm_read_behind_clear;
+    behind_set   = alarm_read_behind_set;
+
+    // codes of 700 with no alarm, then the sensor disabled
+    tsens_env_pkg::temperature_code = ALARM_CODE;
+    ahb_write_simple(REG_SENSOR_CTRL, CTRL_QUIET);
+    ahb_write_simple(REG_SENSOR_CTRL, CTRL_QUIET | 32'd1);
+    wait_codes(2, 1500);
+    ahb_write_simple(REG_SENSOR_CTRL, CTRL_QUIET);
+    wait_cycles(60);
+    read_ok(REG_SENSOR_COUNT, alarm_count);
+    alarm_ctrl   = CTRL_QUIET;
+    alarm_status = {15'd0, 1'b1, 6'd0, ALARM_CODE};
+    wait_cycles(60);
+    check_alarm_registers("with the sensor disabled");
+
+    // a flag left by reset, where a code was there before it, is cleared
+    alarm_clear("at the start");
+    alarm_short_pulse();
+    alarm_lanes();
+    alarm_set_against_clear();
+    alarm_mix(40);
+    alarm_resets();
+
+    $display("alarm_seen: %0d SENSOR_STATUS reads checked, %0d clears, %0d clears met by the alarm, %0d reads right behind a clear, %0d of them with the alarm",
+             alarm_reads - reads, alarm_clears - clears, alarm_set_wins - set_wins, alarm_read_behind_clear - behind_clear,
+             alarm_read_behind_set - behind_set);
+    if (alarm_clears == clears || alarm_set_wins == set_wins || alarm_read_behind_clear == behind_clear
+        || alarm_read_behind_set == behind_set) begin
+      fail("the alarm seen cases did not all occur");
+    end
+  endtask
+
   // FORWARDING
   // Every store-buffer entry forwards every bit of its lanes to both pipes, once as 1
   // over a 0 in the array and once as 0 over a 1. The entries are held in the buffer by
@@ -3955,6 +4615,10 @@
           watchdog_cycles = cycle + 8000;
           run_forwarding();
         end
+        "alarm_seen": begin
+          watchdog_cycles = cycle + 40000;
+          run_alarm_seen();
+        end
         default: begin
           fail($sformatf("unknown test %s", tests[i]));
         end
