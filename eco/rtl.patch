Release 1.3: sticky slip status in SLIP_STATUS at 0x014
diff -ruN a/rtl/hdrr.sv b/rtl/hdrr.sv
--- a/rtl/hdrr.sv
+++ b/rtl/hdrr.sv
@@ -187,19 +187,32 @@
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
     );
 
+    // Slip toggle
+    // The toggle has no reset. Only its changes carry a slip, and hclk takes
+    // its value as the reference while hresetn is low, so no reset of any
+    // domain can make a change that reads as a slip or drop one in flight.
+    logic slip_toggle;
+
+    always_ff @(posedge clk_pix) begin
+        slip_toggle <= slip_toggle ^ eb_slip;
+    end
+
     // Register interface, hclk side
     logic [NVARS*16-1:0] shadow_set;
     logic                commit_req;
@@ -234,7 +247,9 @@
         .done_toggle  (done_toggle),
         .done_seq     (done_seq),
         .late_flag    (late_flag),
-        .tables_valid (tables_valid)
+        .tables_valid (tables_valid),
+        .rst_held     (~hresetn_q),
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
+// meanwhile wait. DONE is set when a completed regeneration returns the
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
@@ -100,12 +104,19 @@
         .q   (active_sync)
     );
 
+    sync_2ff u_slip_sync (
+        .clk (clk),
+        .d   (slip_toggle),
+        .q   (slip_sync)
+    );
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
@@ -115,20 +126,23 @@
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
@@ -151,17 +165,21 @@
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
@@ -270,6 +288,31 @@
         end
     end
 
+    // SLIP
+    // slip_seen follows the synchronizer through hresetn, so a slip whose
+    // change is still in flight sets SLIP after the reset. SLIP is held at 0
+    // for one more cycle (rst_held, hresetn registered), so the first
+    // transfer after hresetn reads it at 0. A set wins over a clear.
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
@@ -294,6 +337,9 @@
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
@@ -3,7 +3,8 @@
 // takes one entry a cycle once the write pointer it sees through the
 // synchronizers is 8 entries ahead. Words stay blank until the first VSYNC word
 // after that fill. An underflow, or a level far above the fill after clk_pix
-// has stopped, sends the read side back to the fill.
+// has stopped, sends the read side back to the fill, and slip flags that
+// return once the read side has run since its reset.
 module hdrr_eb (
     input  logic        wclk,
     input  logic        wrst,
@@ -11,9 +12,11 @@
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
@@ -175,4 +178,29 @@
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
+    assign slip_event = (underflow | overrun) & armed & ~rrst & ~rx_reset_async;
+
+    // The event comes at the end of the level compare, so it is registered
+    // before the toggle. It is 0 throughout a reset, so it needs no reset.
+    always_ff @(posedge rclk) begin
+        slip <= slip_event;
+    end
+
 endmodule
