Release 1.3: sticky slip status in SLIP_STATUS at 0x014
diff -ruN a/rtl/hdrr.sv b/rtl/hdrr.sv
--- a/rtl/hdrr.sv
+++ b/rtl/hdrr.sv
@@ -136,6 +136,13 @@
         hresetn_q <= hresetn;
     end
 
+    // SLIP stays 0 through the data phase of the first transfer after hresetn
+    logic hresetn_q2;
+
+    always_ff @(posedge hclk_int) begin
+        hresetn_q2 <= hresetn_q;
+    end
+
     reset_sync u_h_rst_pix_sync (
         .clk       (clk_pix),
         .rst_in_n  (hresetn_q),
@@ -187,18 +194,32 @@
     // Elastic buffer
     logic [32:0] eb_word;
     logic        eb_word_valid;
+    logic        eb_slip;
 
     hdrr_eb u_eb (
-        .wclk       (clk_rx_int),
-        .wrst       (rst_rx | pix_rst_in_rx),
-        .wdata      (rx_word),
-        .wvalid     (rx_word_valid),
-        .rclk       (clk_pix),
-        .rrst       (rst_pix | rx_rst_in_pix),
-        .scan_en    (scan_en),
-        .word       (eb_word),
-        .word_valid (eb_word_valid)
-    );
+        .wclk           (clk_rx_int),
+        .wrst           (rst_rx | pix_rst_in_rx),
+        .wdata          (rx_word),
+        .wvalid         (rx_word_valid),
+        .rclk           (clk_pix),
+        .rrst           (rst_pix | rx_rst_in_pix),
+        .rx_reset_async (rx_rst_in_pix_raw),
+        .scan_en        (scan_en),
+        .word           (eb_word),
+        .word_valid     (eb_word_valid),
+        .slip           (eb_slip)
+    );
+
+    // Slip toggle
+    // The toggle has no reset. Only its changes carry a slip, and hclk takes
+    // its value as the reference while hresetn is low. The event register
+    // powers up at any value, so the toggle ignores it while rst_pix is
+    // asserted, which rst_pix_n does asynchronously before clk_pix runs.
+    logic slip_toggle;
+
+    always_ff @(posedge clk_pix) begin
+        slip_toggle <= slip_toggle ^ (eb_slip & ~rst_pix);
+    end
 
     // Register interface, hclk side
     logic [NVARS*16-1:0] shadow_set;
@@ -234,7 +255,9 @@
         .done_toggle  (done_toggle),
         .done_seq     (done_seq),
         .late_flag    (late_flag),
-        .tables_valid (tables_valid)
+        .tables_valid (tables_valid),
+        .rst_held     (~(hresetn_q & hresetn_q2)),
+        .slip_toggle  (slip_toggle)
     );
 
     // Variable sets, clk_pix side
diff -ruN a/rtl/hdrr_ahb.sv b/rtl/hdrr_ahb.sv
--- a/rtl/hdrr_ahb.sv
+++ b/rtl/hdrr_ahb.sv
@@ -1,11 +1,12 @@
 // AHB-Lite register slave and the hclk side of the commit handshake
 //
-// Each address phase is decoded into a read, a variable or COMMIT write, or a
-// two-cycle ERROR. Reads have no wait states. A COMMIT raises commit_req and
-// holds the shadow variables until clk_pix has acknowledged and the
-// acknowledge has fallen again, and writes that arrive meanwhile wait. DONE is
-// set when a completed regeneration returns the sequence number of the latest
-// acknowledged commit.
+// Each address phase is decoded into a read, a variable, COMMIT or SLIP_STATUS
+// write, or a two-cycle ERROR. Reads have no wait states. A COMMIT raises
+// commit_req and holds the shadow variables until clk_pix has acknowledged and
+// the acknowledge has fallen again, and variable and COMMIT writes that arrive
+// meanwhile wait. Only an acknowledge that rose after the request counts. DONE is set when a completed regeneration returns the
+// sequence number of the latest acknowledged commit, and SLIP when the slip
+// toggle from clk_pix changes.
 module hdrr_ahb #(
     parameter int NVARS = 69
 ) (
@@ -30,7 +31,9 @@
     input  logic                 done_toggle,
     input  logic [1:0]           done_seq,
     input  logic                 late_flag,
-    input  logic                 tables_valid
+    input  logic                 tables_valid,
+    input  logic                 rst_held,
+    input  logic                 slip_toggle
 );
 
     localparam int INDEX_W = $clog2(NVARS);
@@ -75,6 +78,7 @@
     logic done_toggle_sync;
     logic late_sync;
     logic active_sync;
+    logic slip_sync;
 
     sync_2ff u_ack_sync (
         .clk (clk),
@@ -100,12 +104,37 @@
         .q   (active_sync)
     );
 
+    sync_2ff u_slip_sync (
+        .clk (clk),
+        .d   (slip_toggle),
+        .q   (slip_sync)
+    );
+
+    // Acknowledge of the request in progress
+    // After hresetn the clk_pix side can hold the acknowledge of a dropped
+    // handshake until its hresetn copy has run, and at power-up until clk_pix
+    // runs. ack_armed is set once the request sees the acknowledge low, so an
+    // old acknowledge neither ends a new request nor holds a transfer.
+    logic ack_armed;
+    logic ack;
+
+    always_ff @(posedge clk) begin
+        if (rst | pix_in_reset) begin
+            ack_armed <= 1'b0;
+        end else if (~ack_sync) begin
+            ack_armed <= commit_req;
+        end
+    end
+
+    assign ack = ack_sync & ack_armed;
+
     // Address phase decode
     logic               transfer;
     logic [9:0]         word_address;
     logic               at_id;
     logic               at_status;
     logic               at_commit;
+    logic               at_slip;
     logic               at_variable;
     logic               refused;
     logic [INDEX_W-1:0] address_index;
@@ -115,20 +144,23 @@
     assign at_id = word_address == 10'd0;
     assign at_status = word_address == 10'd1;
     assign at_commit = word_address == 10'd2;
+    assign at_slip = word_address == 10'd5;
     assign at_variable = word_address >= VAR_BASE && word_address < VAR_BASE + 10'(NVARS);
     assign address_index = INDEX_W'(word_address - VAR_BASE);
 
     assign refused = hsize != 3'd2
                    | haddr[1:0] != 2'd0
-                   | ~(at_id | at_status | at_commit | at_variable)
+                   | ~(at_id | at_status | at_commit | at_slip | at_variable)
                    | (hwrite & (at_id | at_status));
 
     // Data phase control
     logic               read_id;
     logic               read_status;
+    logic               read_slip;
     logic               read_variable;
     logic               write_variable;
     logic               write_commit;
+    logic               write_slip;
     logic               error_first;
     logic               error_second;
     logic [INDEX_W-1:0] index;
@@ -138,7 +170,7 @@
     logic               variable_written;
     logic               commit_accepted;
 
-    assign busy = commit_req | ack_sync;
+    assign busy = commit_req | ack;
     assign commit_refused = write_commit & pix_in_reset;
     assign write_wait = (write_variable | write_commit) & busy & ~commit_refused;
     assign variable_written = write_variable & ~busy;
@@ -151,17 +183,21 @@
         if (rst) begin
             read_id <= 1'b0;
             read_status <= 1'b0;
+            read_slip <= 1'b0;
             read_variable <= 1'b0;
             write_variable <= 1'b0;
             write_commit <= 1'b0;
+            write_slip <= 1'b0;
             error_first <= 1'b0;
             error_second <= 1'b0;
         end else if (hreadyout) begin
             read_id <= transfer & ~refused & ~hwrite & at_id;
             read_status <= transfer & ~refused & ~hwrite & at_status;
+            read_slip <= transfer & ~refused & ~hwrite & at_slip;
             read_variable <= transfer & ~refused & ~hwrite & at_variable;
             write_variable <= transfer & ~refused & hwrite & at_variable;
             write_commit <= transfer & ~refused & hwrite & at_commit;
+            write_slip <= transfer & ~refused & hwrite & at_slip;
             error_first <= transfer & refused;
             error_second <= 1'b0;
         end else begin
@@ -214,7 +250,7 @@
             commit_req <= 1'b0;
         end else if (commit_accepted) begin
             commit_req <= 1'b1;
-        end else if (ack_sync) begin
+        end else if (ack) begin
             commit_req <= 1'b0;
         end
     end
@@ -257,7 +293,7 @@
     always_ff @(posedge clk) begin
         if (rst | pix_in_reset | commit_accepted) begin
             acknowledged <= 1'b0;
-        end else if (commit_req & ack_sync) begin
+        end else if (commit_req & ack) begin
             acknowledged <= 1'b1;
         end
     end
@@ -270,6 +306,32 @@
         end
     end
 
+    // SLIP
+    // slip_seen follows the synchronizer through hresetn, so a slip whose
+    // change is still in flight sets SLIP after the reset. SLIP is held at 0
+    // for two more cycles (rst_held, from hresetn registered twice), so the
+    // data phase of the first transfer after hresetn reads it at 0. A set
+    // wins over a clear.
+    logic slip_seen;
+    logic slip_set;
+    logic slip_clear;
+    logic slip;
+
+    always_ff @(posedge clk) begin
+        slip_seen <= slip_sync;
+    end
+
+    assign slip_set = slip_sync ^ slip_seen;
+    assign slip_clear = write_slip & hwdata[0];
+
+    always_ff @(posedge clk) begin
+        if (rst | rst_held) begin
+            slip <= 1'b0;
+        end else begin
+            slip <= slip_set | (slip & ~slip_clear);
+        end
+    end
+
     // Read data
     logic [4:0]  status;
     logic [15:0] selected;
@@ -294,6 +356,9 @@
         if (read_variable) begin
             hrdata = {16'd0, selected};
         end
+
+        // The data-phase flags are one-hot, so SLIP is ORed into bit 0.
+        hrdata[0] = hrdata[0] | (read_slip & slip);
     end
 
 endmodule
diff -ruN a/rtl/hdrr_eb.sv b/rtl/hdrr_eb.sv
--- a/rtl/hdrr_eb.sv
+++ b/rtl/hdrr_eb.sv
@@ -3,7 +3,11 @@
 // takes one entry a cycle once the write pointer it sees through the
 // synchronizers is 8 entries ahead. Words stay blank until the first VSYNC word
 // after that fill. An underflow, or a level far above the fill after clk_pix
-// has stopped, sends the read side back to the fill.
+// has stopped, sends the read side back to the fill, and slip flags that
+// return once the read side has run since its reset. After the skip on a
+// high level the read pointer follows the write side one entry at a time for
+// seven entries before it fills again, so the fill starts behind every word
+// that the write side dropped while it still saw the old read pointer.
 module hdrr_eb (
     input  logic        wclk,
     input  logic        wrst,
@@ -11,9 +15,11 @@
     input  logic        wvalid,
     input  logic        rclk,
     input  logic        rrst,
+    input  logic        rx_reset_async,
     input  logic        scan_en,
     output logic [32:0] word,
-    output logic        word_valid
+    output logic        word_valid,
+    output logic        slip
 );
 
     localparam int FILL = 8;
@@ -116,6 +122,46 @@
     assign read_level = write_ptr_seen - read_ptr;
     assign overrun = read_level[5] | read_level[4];
 
+    // Follow after an overrun
+    // The skip changes several bits of read_gray at once. Until the write side
+    // has taken the new pointer it can still drop words, for three clk_rx
+    // edges at most with one mixed capture, so up to six entries written
+    // before its last drop lie ahead of the skip's target. The read side
+    // steps one entry for each new write it sees, seven in all, without
+    // reading. A stop of either clock only delays the steps, and every step
+    // changes one bit. An overrun during the follow moves the pointer again
+    // and restarts the count a cycle later.
+    //
+    // The count's flops share the scan chains' leaves far from the buffer, so
+    // they take no input from the level compare: the count waits at 7
+    // outside a follow, and each step is registered before the count takes
+    // it.
+    logic [2:0] follow_count;
+    logic [2:0] follow_remaining;
+    logic       following;
+    logic       restart;
+    logic       write_moved;
+    logic       follow_step;
+    logic       follow_stepped;
+
+    assign write_moved = write_gray_sync != read_gray;
+    assign follow_step = following & write_moved;
+    assign follow_remaining = follow_count - 3'(follow_stepped);
+
+    always_ff @(posedge rclk) begin
+        restart <= overrun & following;
+        follow_stepped <= follow_step;
+        following <= ~rrst & (overrun | (following & ~(follow_step & ~restart & follow_remaining == 3'd1)));
+    end
+
+    always_ff @(posedge rclk) begin
+        if (~following | restart) begin
+            follow_count <= 3'd7;
+        end else begin
+            follow_count <= follow_remaining;
+        end
+    end
+
     // Next read
     always_comb begin
         if (overrun) begin
@@ -131,7 +177,7 @@
 
     clock_gate u_read_ptr_gate (
         .clk     (rclk),
-        .en      (reading | overrun | rrst),
+        .en      (reading | overrun | rrst | follow_step),
         .scan_en (scan_en),
         .gclk    (read_clk)
     );
@@ -158,7 +204,7 @@
             reading <= 1'b0;
             read_pending <= 1'b0;
         end else begin
-            reading <= reading_next;
+            reading <= reading_next & ~following;
             read_pending <= reading;
         end
     end
@@ -175,4 +221,29 @@
         end
     end
 
+    // Slip
+    // A clk_rx reset clears the write pointer before rrst arrives here, so a
+    // zero or mixed pointer seen in between is masked by the reset copy taken
+    // ahead of its two-stage synchronizer.
+    logic armed;
+    logic underflow;
+    logic slip_event;
+
+    always_ff @(posedge rclk) begin
+        if (rrst) begin
+            armed <= 1'b0;
+        end else begin
+            armed <= armed | reading;
+        end
+    end
+
+    assign underflow = reading & ~overrun & (read_level < 6'd2);
+    assign slip_event = (underflow | overrun) & ~following & armed & ~rrst & ~rx_reset_async;
+
+    // The event comes at the end of the level compare, so it is registered
+    // before the toggle. It is 0 throughout a reset, so it needs no reset.
+    always_ff @(posedge rclk) begin
+        slip <= slip_event;
+    end
+
 endmodule
