diff -ruN a/rtl/es_lane.sv b/rtl/es_lane.sv
--- a/rtl/es_lane.sv
+++ b/rtl/es_lane.sv
@@ -15,6 +15,7 @@
   output logic             fg_member,
   output logic [5:0]       fg_head,
   output logic [6:0]       fg_fill,
+  output logic [15:0]      fill_over,
   input  logic             fg_rd,
   input  logic             fg_recentre,
   output logic [8:0]       ram_addr,
@@ -28,6 +29,8 @@
   input  logic             scan_en
 );
 
+  localparam logic [6:0] SAFE_HIGH = 7'd120;
+
   logic [15:0][6:0] wptr_sync_gray;
   logic [15:0][6:0] wptr_sync;
   logic [15:0]      lane_member;
@@ -88,6 +91,14 @@
     end
   end
 
+  // Flag every slot whose fill is above the safe band
+  // This runs in every cycle, whether or not the frame moves. A stopped tx_clk stops the visits
+  // while the add side writes on, and a fill that passed 127 would read as inside the band again.
+  // A member's flag is harmless, because a member's own state always waits in RECENTRE.
+  for (genvar n = 0; n < 16; n++) begin : g_over
+    assign fill_over[n] = slot_fill[n] > SAFE_HIGH;
+  end
+
   // Select by j and let issue choose last, to keep issue off the select lines
   assign next_fill = issue ? slot_fill[j + 4'd1] : slot_fill[j];
 
diff -ruN a/rtl/homux_core.sv b/rtl/homux_core.sv
--- a/rtl/homux_core.sv
+++ b/rtl/homux_core.sv
@@ -215,6 +215,8 @@
   logic [47:0][6:0]      rptr_all;
   logic [2:0][15:0][6:0] rptr_lane;
   logic [2:0][15:0][6:0] wptr_gray_lane;
+  logic [2:0][15:0]      lane_fill_over;
+  logic [47:0]           fill_over;
 
   // memory test
   logic        bist_start;
@@ -235,6 +237,7 @@
     for (genvar index = 0; index < 16; index++) begin : g_slot
       assign wptr_gray_lane[lane][index] = wptr_gray[3*index+lane];
       assign rptr_all[3*index+lane]      = rptr_lane[lane][index];
+      assign fill_over[3*index+lane]     = lane_fill_over[lane][index];
     end
 
     es_lane #(.LANE(lane)) u_es_lane (
@@ -250,6 +253,7 @@
       .fg_member   (fg_member[lane]),
       .fg_head     (fg_head[lane]),
       .fg_fill     (fg_fill[lane]),
+      .fill_over   (lane_fill_over[lane]),
       .fg_rd       (fg_rd[lane]),
       .fg_recentre (fg_recentre[lane]),
       .ram_addr    (lane_ram_addr[lane]),
@@ -301,6 +305,7 @@
   logic [47:0]      ev_dec;
   logic [47:0]      ev_ndf;
   logic [47:0][1:0] slot_state;
+  logic             overfill;
 
   ptr_gen u_ptr_gen (
     .clk           (core_clk),
@@ -317,6 +322,7 @@
     .fill_low      (fill_low),
     .fill_high     (fill_high),
     .recentre_req  (recentre_req),
+    .fill_over     (fill_over),
     .recentre_hold (recentre_hold),
     .gb_ready      (gb_ready),
     .r3_valid      (r3_valid),
@@ -331,6 +337,7 @@
     .ev_dec        (ev_dec),
     .ev_ndf        (ev_ndf),
     .slot_state    (slot_state),
+    .overfill      (overfill),
     .scan_en       (scan_en)
   );
 
@@ -421,6 +428,7 @@
     .bist_pass          (bist_pass),
     .bist_fail          (bist_fail),
     .slot_state         (slot_state),
+    .overfill           (overfill),
     .add_par_count_gray (add_par_count_gray),
     .map_member         (map_member),
     .map_head           (map_head),
diff -ruN a/rtl/ptr_gen.sv b/rtl/ptr_gen.sv
--- a/rtl/ptr_gen.sv
+++ b/rtl/ptr_gen.sv
@@ -15,6 +15,7 @@
   input  logic [6:0]       fill_low,
   input  logic [6:0]       fill_high,
   input  logic [47:0]      recentre_req,
+  input  logic [47:0]      fill_over,
   input  logic             recentre_hold,
   input  logic             gb_ready,
   input  logic [2:0]       r3_valid,
@@ -29,6 +30,7 @@
   output logic [47:0]      ev_dec,
   output logic [47:0]      ev_ndf,
   output logic [47:0][1:0] slot_state,
+  output logic             overfill,
   input  logic             scan_en
 );
 
@@ -50,7 +52,6 @@
 
   localparam logic [9:0] LAST_OFFSET = 10'd782;
   localparam logic [6:0] SAFE_LOW = 7'd8;
-  localparam logic [6:0] SAFE_HIGH = 7'd120;
   localparam logic [6:0] RESUME_FILL = 7'd64;
 
   // Per-head state
@@ -125,7 +126,7 @@
     logic             visit_pointer_j1;
     logic [1:0]       visit_miss;
     logic             visit_reads;
-    logic             out_of_band;
+    logic             below_band;
     logic             recentre;
     logic [1:0]       next_state;
     logic [9:0]       next_pointer;
@@ -196,10 +197,11 @@
     assign visit_pointer_j1 = lane_pointer_j1[j];
     assign visit_miss = lane_miss[j];
 
-    // Re-centre a waiting head, or one whose fill left the safe band
-    assign out_of_band = fill < SAFE_LOW || fill > SAFE_HIGH;
+    // Re-centre a waiting head, or one whose fill fell below the safe band
+    // The top of the band is watched in every cycle instead, and a head above it is already waiting.
+    assign below_band = fill < SAFE_LOW;
     assign visit_reads = visit_state == ACQ || visit_state == LOCK;
-    assign recentre = visit & ((visit_state == RECENTRE & ~recentre_hold) | (visit_reads & out_of_band));
+    assign recentre = visit & ((visit_state == RECENTRE & ~recentre_hold) | (visit_reads & below_band));
     assign fg_recentre[g] = recentre;
 
     // Take the head's state for a member, and path AIS for a head that re-centres now
@@ -443,7 +445,7 @@
 
     assign head_visit[h] = g_lane[G].visit & j == 4'(N);
     assign head_event[h] = g_lane[G].event_valid & g_lane[G].event_select[N];
-    assign head_restart[h] = recentre_req[h] | gb_rise;
+    assign head_restart[h] = recentre_req[h] | gb_rise | fill_over[h];
 
     // Update the state and adjustment
     clock_gate u_status_gate (
@@ -526,6 +528,19 @@
     assign head_miss[h] = miss_q;
   end
 
+  // Report an overfill of a head that reads
+  // A transmit or core reset leaves the fill meaningless until the head re-centres, so none is
+  // reported until the cycle after gb_ready rises, when every head is already waiting. A head in
+  // FILL is left out, because after a transmit reset in mid-column its read pointer can step once
+  // past the write pointer at the end of the re-centring column.
+  logic [47:0] over_reading;
+
+  for (genvar h = 0; h < 48; h++) begin : g_overfill
+    assign over_reading[h] = fill_over[h] & (head_state[h] == ACQ || head_state[h] == LOCK);
+  end
+
+  assign overfill = |over_reading & gb_ready_q;
+
   // Decode the pointer events for the counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -23,6 +23,7 @@
   input  logic                     bist_pass,
   input  logic [11:0]              bist_fail,
   input  logic [47:0][1:0]         slot_state,
+  input  logic                     overfill,
   input  logic [COUNTER_WIDTH-1:0] add_par_count_gray,
   output logic [47:0]              map_member,
   output logic [47:0][5:0]         map_head,
@@ -52,9 +53,10 @@
   localparam logic [14:0] ADDR_PARITY_B0  = 15'h0008;
   localparam logic [14:0] ADDR_PARITY_B1  = 15'h0009;
   localparam logic [14:0] ADDR_PARITY_B2  = 15'h000A;
+  localparam logic [14:0] ADDR_ALARM      = 15'h000B;
 
   localparam logic [7:0] CHIP_ID      = 8'h48;
-  localparam logic [7:0] CHIP_VERSION = 8'h01;
+  localparam logic [7:0] CHIP_VERSION = 8'h02;
 
   // SPI input synchronizers
 
@@ -364,6 +366,28 @@
     end
   end
 
+  // Keep an overfill until a write of 1 clears it
+  // An add reset sets the write pointers to 0, which makes fills meaningless, and the pointers and
+  // the add reset state cross in separate synchronizers that may differ by a cycle. The event
+  // therefore waits one cycle and is dropped under add_in_reset. A new overfill in the cycle of a
+  // clearing write wins.
+  logic overfill_seen_q;
+  logic overfill_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overfill_seen_q <= 1'b0;
+      overfill_q      <= 1'b0;
+    end else begin
+      overfill_seen_q <= overfill;
+      if (overfill_seen_q && !add_in_reset) begin
+        overfill_q <= 1'b1;
+      end else if (write_stb && (addr_q == ADDR_ALARM) && rx_byte[0]) begin
+        overfill_q <= 1'b0;
+      end
+    end
+  end
+
   // Read one staged and one active entry per walk cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -513,6 +537,7 @@
       ADDR_PARITY_B0: reg_rdata = par_count[7:0];
       ADDR_PARITY_B1: reg_rdata = par_snapshot_bytes[15:8];
       ADDR_PARITY_B2: reg_rdata = par_snapshot_bytes[23:16];
+      ADDR_ALARM:     reg_rdata = {7'd0, overfill_q};
       default: begin
         if ((addr_q[14:6] == 9'h001) && (addr_q[5:0] < 6'(SLOTS))) begin
           reg_rdata = {staged_member[addr_q[5:0]], 1'b0, staged_head[addr_q[5:0]]};
diff -ruN a/tb/homux_tb.sv b/tb/homux_tb.sv
--- a/tb/homux_tb.sv
+++ b/tb/homux_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [14:0] REG_FILL_LOW = 15'h0006;
   localparam logic [14:0] REG_FILL_HIGH = 15'h0007;
   localparam logic [14:0] REG_ADD_PARITY_COUNT = 15'h0008;
+  localparam logic [14:0] REG_ALARM = 15'h000B;
   localparam logic [14:0] REG_MAP = 15'h0040;
   localparam logic [14:0] REG_SLOT_STATE = 15'h0080;
   localparam logic [14:0] REG_COUNT = 15'h1000;
@@ -50,7 +51,9 @@
 
   localparam int FILL_LOW_DEFAULT = 56;
   localparam int FILL_HIGH_DEFAULT = 72;
+  localparam int SAFE_LOW = 8;
   localparam int SAFE_HIGH = 120;
+  localparam int STORE_DEPTH = 128;
 
   // Pads
   logic        core_clk = 1'b0;
@@ -668,7 +671,13 @@
     check_pointer_counters(0, 11, 1);
   endtask
 
+  localparam int ADD_RESET_PHASE = 116;
+
   task automatic run_add_reset();
+    int      read_phase;
+    realtime start;
+    realtime drained;
+
     // Start every pointer between 552 and 557, where an add side that kept its valid flag through the
     // reset would take the first pointer after it for an increment from 0
     for (int slot = 0; slot < SLOTS; slot++) begin
@@ -678,8 +687,32 @@
     wait_ready(8);
     check_all();
 
+    // Start the reset when slot 0's read pointer will stand 1 to 7 entries past a multiple of 128
+    // The write pointers restart at 0 in the reset, so the fill of such a head reads above the band, and
+    // it must re-centre without setting OVERFILL. The bytes stored less those not yet on the line give
+    // the read pointer, and the reset takes effect about 16 entries after the write to CONTROL starts.
     relax_all(1'b1);
+    do begin
+      wait_us(0.1);
+      read_phase = (u_source.stored_since_ndf[0] - backlog(0)) % STORE_DEPTH;
+    end while (read_phase < ADD_RESET_PHASE - 1 || read_phase > ADD_RESET_PHASE + 1);
+    $display("%t: add reset with slot 0's read pointer at %0d modulo 128", $time, read_phase);
+
+    // Time the switch of slot 0 to path AIS
+    u_checker.drain_allowed[0] = 1'b1;
+    start = $realtime;
+    drained = 0.0;
+    fork
+      begin
+        wait (u_checker.state[0] == 1);
+        drained = $realtime;
+      end
+    join_none
     domain_reset(CONTROL_ADD_RESET, 15.0, "add");
+    u_checker.drain_allowed[0] = 1'b0;
+    if (drained == 0.0 || drained - start > 4000.0) begin
+      fail("slot 0 did not send path AIS within 4 us of the write of ADD_RESET");
+    end
     arm_relock();
 
     // Justify every head while the add side acquires its pointers again, one third in each of the next three
@@ -691,6 +724,7 @@
     wait_ready(ADD_RELOCK_FRAMES);
     check_all();
     expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS after the add reset");
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after the add reset");
     wait_frames(1);
   endtask
 
@@ -728,6 +762,7 @@
     arm_relock();
     wait_ready(8);
     check_all();
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after the transmit resets");
     wait_frames(1);
   endtask
 
@@ -761,8 +796,18 @@
     wait_ready(8);
     check_all();
     expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS with every clock running");
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after tx_clk starts late");
+    wait_frames(1);
+    stop_tx_in_traffic(0.0, STALL_FEWEST, STALL_MOST, 1'b0);
+
+    $display("%t: tx_clk stops for 20 us", $time);
+    stop_tx_in_traffic(20.0, WRAPPED_FEWEST, WRAPPED_MOST, 1'b1);
+
+    $display("%t: tx_clk stops for more than two wraps of the fill", $time);
+    stop_tx_in_traffic(0.0, TWO_WRAPS_FEWEST, TWO_WRAPS_MOST, 1'b1);
+
+    stop_tx_inside_band();
     wait_frames(1);
-    stop_tx_in_traffic();
   endtask
 
   // Count a head's bytes sent on the add bus and not yet seen on the line
@@ -793,7 +838,17 @@
   localparam int STALL_FEWEST = SAFE_HIGH + 3;
   localparam int STALL_MOST = SAFE_HIGH + 6;
 
-  task automatic stop_tx_in_traffic();
+  // Stop tx_clk past one and past two wraps of the seven-bit fill
+  // The counts are held where the seven-bit fill reads inside the band again, 8 to 120 entries past
+  // a multiple of 128, so that a head which judged the fill only at its visits would read on through
+  // entries that were written over. The second stop is restarted at 64 entries past two wraps.
+  localparam int WRAPPED_FEWEST = STORE_DEPTH + SAFE_LOW + 2;
+  localparam int WRAPPED_MOST = STORE_DEPTH + SAFE_HIGH - 1;
+  localparam int TWO_WRAPS_FEWEST = 2 * STORE_DEPTH + 64;
+  localparam int TWO_WRAPS_MOST = 2 * STORE_DEPTH + SAFE_HIGH - 1;
+
+  // Stop tx_clk for a time, or until every count reaches the least, and check the range at the restart
+  task automatic stop_tx_in_traffic(input real stop_us, input int fewest, input int most, input logic watch);
     realtime stop;
     realtime restart;
     int      ndf_before [SLOTS];
@@ -810,7 +865,7 @@
     end
     arm_relock();
 
-    // Stop tx_clk at the start of a line frame
+    // Stop tx_clk
     backlog_range();
     $display("%t: tx_clk stops in traffic, %0d to %0d bytes between the add bus and the line", $time,
              backlog_fewest, backlog_most);
@@ -818,18 +873,33 @@
     stop = $realtime;
     expect_register(REG_STATUS, 8'hFF, 8'h80, "STATUS while tx_clk is stopped in traffic");
 
-    // Restart tx_clk once every count has passed the band
-    do begin
-      wait_us(0.1);
+    // Check the registers during the stop, 11 us in, once every fill has passed the band
+    if (watch) begin
+      #(stop + 11_000.0 - $realtime);
+      expect_register(REG_ALARM, 8'hFF, 8'h01, "ALARM while tx_clk is stopped past the band");
+      spi_transfer(1'b1, REG_SLOT_STATE, 3);
+      for (int slot = 0; slot < 3; slot++) begin
+        check_equal($sformatf("SLOT_STATE[%0d] while tx_clk is stopped past the band", slot), spi_buffer[slot], 0);
+      end
+    end
+
+    // Restart tx_clk after the stop time, or once every count has reached the least
+    if (stop_us > 0.0) begin
+      #(stop + stop_us * 1000.0 - $realtime);
       backlog_range();
-    end while (backlog_fewest < STALL_FEWEST);
+    end else begin
+      do begin
+        wait_us(0.1);
+        backlog_range();
+      end while (backlog_fewest < fewest);
+    end
     tx_stopped = 1'b0;
     restart = $realtime;
     $display("%t: tx_clk restarts after %0.2f us, %0d to %0d bytes between the add bus and the line", $time,
              (restart - stop) / 1000.0, backlog_fewest, backlog_most);
-    if (backlog_fewest < STALL_FEWEST || backlog_most > STALL_MOST) begin
+    if (backlog_fewest < fewest || backlog_most > most) begin
       fail($sformatf("%0d to %0d bytes between the add bus and the line at the restart, not inside %0d to %0d",
-                     backlog_fewest, backlog_most, STALL_FEWEST, STALL_MOST));
+                     backlog_fewest, backlog_most, fewest, most));
     end
 
     // Check that every head stops its data at once and sends path AIS
@@ -863,7 +933,38 @@
       end
     end
     check_pointer_counters(0, SLOTS - 1, 16);
-    wait_frames(1);
+
+    // Check that ALARM keeps the overfill until a write of 1
+    expect_register(REG_ALARM, 8'hFF, 8'h01, "ALARM after tx_clk restarts");
+    spi_write(REG_ALARM, 8'h01);
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after a write of 1");
+  endtask
+
+  // Stop tx_clk in traffic with every fill kept inside the safe band
+  // A count of at most 119 at the restart keeps every fill at or below 120, so no head may re-centre.
+  // The checks stay strict through the stop and the next frame.
+  localparam int INSIDE_MOST = SAFE_HIGH - 1;
+
+  task automatic stop_tx_inside_band();
+    realtime stop;
+    backlog_range();
+    $display("%t: tx_clk stops inside the band, %0d to %0d bytes between the add bus and the line", $time,
+             backlog_fewest, backlog_most);
+    tx_stopped = 1'b1;
+    stop = $realtime;
+    do begin
+      wait_us(0.1);
+      backlog_range();
+    end while (backlog_most < INSIDE_MOST - 1);
+    tx_stopped = 1'b0;
+    $display("%t: tx_clk restarts after %0.2f us, %0d to %0d bytes between the add bus and the line", $time,
+             ($realtime - stop) / 1000.0, backlog_fewest, backlog_most);
+    if (backlog_most > INSIDE_MOST) begin
+      fail($sformatf("%0d bytes between the add bus and the line at the restart, above %0d", backlog_most,
+                     INSIDE_MOST));
+    end
+    wait_us(2.0);
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after a stop inside the band");
   endtask
 
   // Wait until the fullest (or the emptiest) slot has taken a number of parity errors
@@ -1083,7 +1184,7 @@
     $display("%t: register access", $time);
     spi_transfer(1'b1, REG_ID, 8);
     check_equal("ID", spi_buffer[0], 8'h48);
-    check_equal("VERSION", spi_buffer[1], 8'h01);
+    check_equal("VERSION", spi_buffer[1], 8'h02);
     check_equal("CONTROL", spi_buffer[2], 8'h00);
     check_equal("BIST_FAIL_LO", spi_buffer[4], 8'h00);
     check_equal("BIST_FAIL_HI", spi_buffer[5], 8'h00);
@@ -1109,6 +1210,7 @@
     spi_write(15'h7FFF, 8'hA5);
     expect_register(15'h7FFF, 8'hFF, 8'h00, "unused address 0x7FFF");
     expect_register(REG_COUNT + 15'd3, 8'hFF, 8'h00, "counter byte 3");
+    expect_register(REG_ALARM, 8'hFF, 8'h00, "ALARM after rst_n");
 
     wait_ready(8);
     check_all();
