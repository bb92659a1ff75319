Release 1.3 testbench: SLIP_STATUS checks in the existing runs and the slip_registers, slip_timing and slip_resets runs
--- a/tb/hdrr_tb.sv	2026-12-23 06:36:05.930921352 +0000
+++ b/tb/hdrr_tb.sv	2026-12-23 08:18:38.281623838 +0000
@@ -8,6 +8,7 @@
     localparam logic [11:0] ADDR_STATUS = 12'h004;
     localparam logic [11:0] ADDR_COMMIT = 12'h008;
     localparam logic [11:0] ADDR_VARS = 12'h100;
+    localparam logic [11:0] ADDR_SLIP = 12'h014;
     localparam logic [31:0] ID_VALUE = 32'h4844_5231;
     localparam int NVARS = 69;
 
@@ -17,6 +18,8 @@
     localparam int PIX_RESET = 3;
     localparam int BUSY = 4;
 
+    localparam int SLIP = 0;
+
     localparam logic [1:0] IDLE = 2'b00;
     localparam logic [1:0] BUSY_TRANS = 2'b01;
     localparam logic [1:0] NONSEQ = 2'b10;
@@ -55,6 +58,52 @@
     // the stop itself
     localparam int PIX_STOP_SPACING = 899;
 
+    // hclk cycles from a clk_rx stop to the read that first shows SLIP. The
+    // buffer runs dry within about 14 clk_pix cycles (12 ns), SLIP follows
+    // within four hclk cycles and the read's data phase adds one.
+    localparam int SLIP_RX_STOP_LIMIT = 11;
+
+    // The same from a clk_pix restart, where the read side sees the full
+    // buffer within three clk_pix cycles
+    localparam int SLIP_PIX_STOP_LIMIT = 7;
+
+    // Refill after a restart or a video reset, with margin
+    localparam int REFILL_CYCLES = 48;
+
+    // Video reset pulses, twice the minimum of 8 cycles of both clocks
+    localparam int RESET_CYCLES = 16;
+
+    // Reads after hresetn that must all show SLIP clear
+    localparam int SLIP_QUIET_READS = 40;
+
+    // Timed slips: hclk edges at this fraction of a clk_pix period after a
+    // clk_pix rise start them, a calibration stream of reads finds the edge
+    // that sets SLIP, and a write of 1 is swept across it.
+    localparam real ALIGN_PHASE = 0.65;
+    localparam int STREAM_MAX = 32;
+    localparam int CALIBRATION_READS = 16;
+    localparam int COLLISION_TRIALS = 6;
+
+    // clk_rx cycles with clk_pix stopped, enough to fill the buffer
+    localparam int FILL_WORDS = 24;
+
+    // hclk cycles from the start of the cycle in which a slip is taken to the
+    // last edge that may set SLIP
+    localparam int SLIP_SET_CYCLES = 4;
+
+    // hresetn while clk_pix is stopped: hclk cycles from its release to the
+    // restart, and reads from the first cycle after it
+    localparam int RESTART_WAIT = 2;
+    localparam int RESTART_READS = 10;
+    localparam int PIX_STOP_RESETS = 8;
+
+    // Slips timed against a short hresetn: hclk edges from the stop to the
+    // first edge that samples hresetn low, the step of the slip's offset, and
+    // reads from the first cycle after hresetn up to the write of 1
+    localparam int HRESETN_LEAD = 6;
+    localparam real NEAR_STEP = 0.9;
+    localparam int NEAR_READS = 10;
+
     // hresetn offsets swept across the commit handshake, 1.6 ns apart so
     // that they fall at different hclk phases
     localparam int HANDOFF_TRIALS = 8;
@@ -946,6 +995,7 @@
         bit [31:0] data;
         int other_waits;
         int response;
+        bit drive_read_data;
     } ahb_request_t;
 
     localparam int OKAY = 0;
@@ -1002,6 +1052,7 @@
         request.data = data;
         request.other_waits = other_waits;
         request.response = response;
+        request.drive_read_data = 1'b0;
         ahb_queue.push_back(request);
         ahb_issued++;
         return ahb_issued - 1;
@@ -1015,6 +1066,15 @@
         return ahb_push(1'b1, NONSEQ, 1'b0, 3'd2, address, 32'h0, 0, OKAY);
     endfunction
 
+    // A read that drives data on HWDATA in its data phase, which the slave
+    // must ignore
+    function automatic int push_read_driving(input bit [11:0] address, input bit [31:0] data);
+        int id;
+        id = ahb_push(1'b1, NONSEQ, 1'b0, 3'd2, address, data, 0, OKAY);
+        ahb_queue[ahb_queue.size() - 1].drive_read_data = 1'b1;
+        return id;
+    endfunction
+
     task automatic ahb_finish(input bit aborted);
         int slot;
         slot = ahb_completed % AHB_RING;
@@ -1093,7 +1153,8 @@
                     data_waits = 0;
                     data_error_seen = 1'b0;
                     data_shape_bad = 1'b0;
-                    hwdata = address_request.write ? address_request.data : 32'h0;
+                    hwdata = address_request.write || address_request.drive_read_data
+                             ? address_request.data : 32'h0;
                     if (!address_request.select && address_request.trans[1]
                             && address_request.other_waits > 0) begin
                         other_phase = 1'b1;
@@ -1253,6 +1314,71 @@
         ahb_wait(next);
     endtask
 
+    // SLIP_STATUS reads answer OKAY with no wait and show SLIP in bit 0 only
+    task automatic slip_result(input int id, input string what, output bit slip);
+        bit [31:0] data;
+        expect_response(id, 1'b0, 0, what);
+        data = read_data(id);
+        if (data[31:1] != 0) begin
+            fail($sformatf("%s: SLIP_STATUS reads %08h, with bits set above SLIP", what, data));
+        end
+        slip = data[SLIP];
+    endtask
+
+    task automatic expect_slip(input bit value, input string what);
+        bit slip;
+        slip_result(push_read(ADDR_SLIP), what, slip);
+        if (slip != value) begin
+            fail($sformatf("%s: SLIP reads %0d, expected %0d", what, slip, value));
+        end
+    endtask
+
+    task automatic write_slip(input bit [31:0] data);
+        ahb_write(ADDR_SLIP, data);
+    endtask
+
+    task automatic clear_slip(input string what);
+        write_slip(32'h1);
+        expect_slip(1'b0, what);
+    endtask
+
+    // Back-to-back reads until SLIP is set. Returns the number of reads.
+    task automatic wait_slip(input int limit, input string what, output int reads);
+        int id;
+        int next;
+        bit slip;
+        id = push_read(ADDR_SLIP);
+        reads = 1;
+        forever begin
+            next = push_read(ADDR_SLIP);
+            slip_result(id, what, slip);
+            if (slip) begin
+                break;
+            end
+            if (reads >= limit) begin
+                fail($sformatf("%s: SLIP still clear after %0d reads", what, reads));
+            end
+            reads++;
+            id = next;
+        end
+        ahb_wait(next);
+    endtask
+
+    // Back-to-back reads that must all show SLIP clear
+    task automatic expect_slip_quiet(input int count, input string what);
+        int ids [SLIP_QUIET_READS];
+        bit slip;
+        for (int i = 0; i < count; i++) begin
+            ids[i] = push_read(ADDR_SLIP);
+        end
+        for (int i = 0; i < count; i++) begin
+            slip_result(ids[i], what, slip);
+            if (slip) begin
+                fail($sformatf("%s: SLIP set at read %0d of %0d", what, i + 1, count));
+            end
+        end
+    endtask
+
     function automatic bit [11:0] var_address(input int n);
         return ADDR_VARS + 12'(4 * n);
     endfunction
@@ -1366,6 +1492,7 @@
             fail("video not running at the end of the run");
         end
         check_frames(1);
+        expect_slip(1'b0, "SLIP_STATUS at the end of the run");
         for (int lane = 0; lane < 3; lane++) begin
             if (tx_clock_edges[lane] < pix_count - 1 || tx_clock_edges[lane] > pix_count + 1) begin
                 fail($sformatf("clk_tx%0d rose %0d times, clk_pix %0d times", lane,
@@ -1404,11 +1531,25 @@
         end
     endtask
 
+    // SLIP after a clk_pix stop, cleared before the next stop
+    int pix_stop_slips = 0;
+
+    task automatic check_pix_stop_slip();
+        int reads;
+        wait_slip(SLIP_PIX_STOP_LIMIT, $sformatf("clk_pix stop %0d", pix_stop_slips + 1), reads);
+        $display("%0.3f ns: SLIP set by clk_pix stop %0d, read %0d after the restart", $realtime,
+                 pix_stop_slips + 1, reads);
+        clear_slip("SLIP after a write of 1 following a clk_pix stop");
+        pix_stop_slips++;
+    endtask
+
     // rst_rx_n alone, a stopped clk_rx and a stopped clk_pix
     task automatic test_rx_reset();
         longint regen;
         int write_id;
         int read_id;
+        int slip_id;
+        bit slip;
         bit [31:0] status;
         start_up();
         program_and_commit(1, regen);
@@ -1429,16 +1570,22 @@
         resume_max_k = rx_count + 5;
         read_id = push_read(ADDR_STATUS);
         write_id = push_write(var_address(55), {16'h0, set_vars[1][55]});
+        slip_id = push_read(ADDR_SLIP);
         expect_response(read_id, 1'b0, 0, "STATUS read after rst_rx_n");
         expect_response(write_id, 1'b0, 0, "variable write after rst_rx_n");
         status = read_data(read_id);
         if (status[BUSY] || !status[ACTIVE]) begin
             fail($sformatf("STATUS %02h after rst_rx_n", status));
         end
+        slip_result(slip_id, "SLIP_STATUS read after rst_rx_n", slip);
+        if (slip) begin
+            fail("SLIP set by rst_rx_n");
+        end
         check_frames(2);
         if (current_set != 1) begin
             fail("set changed over rst_rx_n");
         end
+        expect_slip(1'b0, "SLIP after rst_rx_n and its refill");
 
         // clk_rx stops mid-line, so the buffer runs dry
         wait_lane(5, 30);
@@ -1448,6 +1595,10 @@
         rx_clock_running = 1'b1;
         resume_min_k = rx_count + 1;
         resume_max_k = resume_limit();
+        expect_slip(1'b1, "SLIP after clk_rx stopped");
+        write_slip(32'h0);
+        expect_slip(1'b1, "SLIP after a write of 0");
+        clear_slip("SLIP after a write of 1");
         check_frames(2);
         if (resumes != 3) begin
             fail($sformatf("video resumed %0d times, expected three", resumes));
@@ -1480,11 +1631,19 @@
             @(posedge clk_pix);
             resume_min_k = rx_count + 2;
             resume_max_k = rx_count + 2;
+
+            // Checked alongside, so that the stops keep their spacing
+            fork
+                check_pix_stop_slip();
+            join_none
         end
         check_frames(2);
         if (resumes != 6) begin
             fail($sformatf("video resumed %0d times, expected six", resumes));
         end
+        if (pix_stop_slips != 3) begin
+            fail($sformatf("SLIP set and cleared after %0d clk_pix stops, expected three", pix_stop_slips));
+        end
     endtask
 
     // clk_pix reset alone, and COMMIT against it
@@ -2099,6 +2258,894 @@
         end
     endtask
 
+    // Slip status
+    // Stops and video resets keep clear of VSYNC runs. There the checker
+    // could take a word in flight for resumed video, and the word sampled
+    // before a stop is written after the restart and may be the first one
+    // delivered.
+    task automatic avoid_vsync();
+        while (lane_line <= VSYNC_LINES) begin
+            @(posedge clk_rx);
+        end
+    endtask
+
+    // clk_rx restarts on its grid after a stop, and the read side refills
+    task automatic restart_rx();
+        rx_clock_running = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        wait_pix(REFILL_CYCLES);
+    endtask
+
+    // clk_rx stops until SLIP is set, then restarts
+    task automatic take_slip(input string what);
+        int reads;
+        avoid_vsync();
+        rx_clock_running = 1'b0;
+        start_drain();
+        wait_slip(SLIP_RX_STOP_LIMIT, what, reads);
+        restart_rx();
+    endtask
+
+    // clk_pix stops with clk_rx running until the buffer is full. The stop
+    // starts at least a line before the next VSYNC run, so the restart stays
+    // clear of it.
+    task automatic stop_pix_full();
+        while (lane_line <= VSYNC_LINES || lane_line >= gen_blank_lines + V_ACTIVE - 1) begin
+            @(posedge clk_rx);
+        end
+        pix_clock_running = 1'b0;
+        start_drain();
+        repeat (FILL_WORDS) @(posedge clk_rx);
+    endtask
+
+    // clk_pix restarts with the buffer full. The read side reads at the first
+    // two edges and sees the full buffer through its synchronizer after the
+    // second, so the slip is taken in the cycle that starts there.
+    task automatic restart_pix_full(output real slip_time);
+        pix_clock_running = 1'b1;
+        @(posedge clk_pix);
+        slip_time = $realtime + pix_period;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+    endtask
+
+    // Reads of SLIP_STATUS in a stream from the first cycle after hresetn.
+    // The first shows SLIP clear, none before the slip shows it set, SLIP
+    // stays set once shown, and it is shown from set_by on. A negative
+    // set_by allows either outcome. Returns whether SLIP was shown.
+    task automatic check_after_hresetn(input int ids [STREAM_MAX], input int count,
+                                       input real release_time, input real slip_time,
+                                       input real set_by, input string what,
+                                       output bit shown, output real shown_at);
+        bit slip;
+        real start;
+        shown = 1'b0;
+        shown_at = -1.0;
+        start = 0.0;
+        for (int j = 0; j < count; j++) begin
+            slip_result(ids[j], $sformatf("SLIP_STATUS read after %s", what), slip);
+            start = ahb_done_time[ids[j] % AHB_RING] - hclk_period;
+            if (j == 0) begin
+                if (start - release_time > hclk_period) begin
+                    fail($sformatf("SLIP_STATUS read after %s was not taken in its first cycle", what));
+                end
+                if (slip) begin
+                    fail($sformatf("SLIP reads 1 in the first cycle after %s", what));
+                end
+            end
+            if (slip && start < slip_time) begin
+                fail($sformatf("SLIP set %0.3f ns before the slip after %s", slip_time - start, what));
+            end
+            if (shown && !slip) begin
+                fail($sformatf("SLIP cleared with no write of 1 after %s", what));
+            end
+            if (!slip && set_by >= 0.0 && start > set_by) begin
+                fail($sformatf("SLIP still clear %0.3f ns after the slip after %s, more than %0d hclk cycles",
+                               start - slip_time, what, SLIP_SET_CYCLES));
+            end
+            if (slip && !shown) begin
+                shown_at = start;
+            end
+            shown |= slip;
+        end
+        if (set_by >= 0.0 && start <= set_by) begin
+            fail($sformatf("reads after %s end before SLIP must be set", what));
+        end
+    endtask
+
+    // hclk edge at ALIGN_PHASE of a clk_pix period after a clk_pix rise. The
+    // phase moves by one step (26 ps) each hclk cycle, so exactly one edge in
+    // each turn of the phase falls in the window, and a slip started from it
+    // reaches hclk at the same edge every time.
+    task automatic align_hclk();
+        real step;
+        real phase;
+        int edges;
+        step = hclk_period - $floor(hclk_period / pix_applied_period + 0.5) * pix_applied_period;
+        if (step < 0.0) begin
+            step = -step;
+        end
+        if (step < 0.005) begin
+            fail("hclk and clk_pix too close to commensurate for timed slips");
+        end
+        edges = 0;
+        forever begin
+            @(posedge hclk);
+            phase = $realtime - pix_rise_time;
+            phase = phase - $floor(phase / pix_applied_period) * pix_applied_period;
+            if (phase >= ALIGN_PHASE * pix_applied_period
+                    && phase < ALIGN_PHASE * pix_applied_period + step) begin
+                break;
+            end
+            edges++;
+            if (real'(edges) * step > 2.0 * pix_applied_period) begin
+                fail("no hclk edge found at the alignment phase");
+            end
+        end
+    endtask
+
+    // From an aligned hclk edge, clk_rx stops at the next clk_pix edge and a
+    // stream of back-to-back SLIP_STATUS transfers starts with the next
+    // address phase. Transfer write_at is a write of 1, the others are
+    // reads, and seen holds what each read showed.
+    task automatic slip_stream(input int write_at, input int count, output bit seen [STREAM_MAX]);
+        int ids [STREAM_MAX];
+        bit slip;
+        if (ahb_completed != ahb_issued) begin
+            fail("transfers still open before a timed slip");
+        end
+        avoid_vsync();
+        align_hclk();
+        for (int j = 0; j < count; j++) begin
+            if (j == write_at) begin
+                ids[j] = push_write(ADDR_SLIP, 32'h1);
+            end else begin
+                ids[j] = push_read(ADDR_SLIP);
+            end
+        end
+        @(posedge clk_pix);
+        rx_clock_running = 1'b0;
+        start_drain();
+        for (int j = 0; j < STREAM_MAX; j++) begin
+            seen[j] = 1'b0;
+        end
+        for (int j = 0; j < count; j++) begin
+            if (j == write_at) begin
+                expect_response(ids[j], 1'b0, 0, "timed write of 1 to SLIP_STATUS");
+            end else begin
+                slip_result(ids[j], "timed SLIP_STATUS read", slip);
+                seen[j] = slip;
+            end
+        end
+        restart_rx();
+    endtask
+
+    // A timed slip, and reads that show SLIP still clear until one hclk
+    // edge before the calibration read that first showed it. The event has
+    // been taken by then, because the toggle needs two hclk edges to pass
+    // u_slip_sync and a third to set SLIP. The caller asserts a reset next.
+    task automatic slip_in_flight(input int set_read, input string what);
+        int ids [STREAM_MAX];
+        bit slip;
+        if (ahb_completed != ahb_issued) begin
+            fail("transfers still open before a timed slip");
+        end
+        avoid_vsync();
+        align_hclk();
+        for (int j = 0; j < set_read - 2; j++) begin
+            ids[j] = push_read(ADDR_SLIP);
+        end
+        @(posedge clk_pix);
+        rx_clock_running = 1'b0;
+        start_drain();
+        repeat (set_read - 1) @(posedge hclk);
+        for (int j = 0; j < set_read - 2; j++) begin
+            slip_result(ids[j], what, slip);
+            if (slip) begin
+                fail($sformatf("%s: SLIP already set before the reset", what));
+            end
+        end
+        #(HRESET_DELAY);
+    endtask
+
+    // Start-up with hresetn released first and SLIP_STATUS read in its first
+    // cycle, so that the fill after the video resets happens with hclk running
+    task automatic start_up_slip();
+        int slip_id;
+        int id;
+        bit slip;
+        wait_pix(16);
+        slip_id = push_read(ADDR_SLIP);
+        id = push_read(ADDR_ID);
+        @(posedge hclk);
+        #(HRESET_DELAY);
+        hresetn = 1'b1;
+        slip_result(slip_id, "SLIP_STATUS read in the first cycle after hresetn", slip);
+        if (slip) begin
+            fail("SLIP set in the first cycle after hresetn");
+        end
+        expect_response(id, 1'b0, 0, "ID read after hresetn");
+        if (read_data(id) != ID_VALUE) begin
+            fail($sformatf("ID reads %08h", read_data(id)));
+        end
+        wait_hclk(20);
+        expect_slip(1'b0, "SLIP before the video resets end");
+
+        wait_pix(1);
+        #(0.13);
+        rst_rx_n = 1'b1;
+        wait_pix(3);
+        #(0.29);
+        rst_pix_n = 1'b1;
+        resume_min_k = rx_count;
+        resume_max_k = resume_limit();
+        check_state = CHECK_HUNT;
+    endtask
+
+    // hresetn over the given hclk edges, with SLIP_STATUS read in the first
+    // cycle after it
+    task automatic slip_hresetn(input int edges, input string what);
+        int id;
+        bit slip;
+        real release_time;
+        hresetn = 1'b0;
+        if (edges > 1) begin
+            wait_hclk(edges - 1);
+        end
+        id = push_read(ADDR_SLIP);
+        release_hresetn();
+        release_time = $realtime;
+        slip_result(id, $sformatf("SLIP_STATUS read in the first cycle after %s", what), slip);
+        if (ahb_done_time[id % AHB_RING] - release_time > 2.0 * hclk_period) begin
+            fail($sformatf("SLIP_STATUS read after %s was not taken in its first cycle", what));
+        end
+        if (slip) begin
+            fail($sformatf("SLIP reads 1 in the first cycle after %s", what));
+        end
+        expect_slip_quiet(SLIP_QUIET_READS, $sformatf("SLIP after %s", what));
+    endtask
+
+    // Register behaviour, the commit handshake and hresetn
+    task automatic test_slip_registers();
+        bit slip;
+        int commit_id;
+        int ids [8];
+        bit [11:0] neighbours [10];
+        bit [15:0] values [NVARS];
+        start_up_slip();
+        check_frames(1);
+        expect_slip(1'b0, "SLIP after the start-up fill");
+
+        // Writes with SLIP clear
+        write_slip(32'h0);
+        expect_slip(1'b0, "write of 0 with SLIP clear");
+        write_slip(32'hffff_fffe);
+        expect_slip(1'b0, "write of ones but bit 0 with SLIP clear");
+        write_slip(32'h1);
+        expect_slip(1'b0, "write of 1 with SLIP clear");
+        write_slip(32'hffff_ffff);
+        expect_slip(1'b0, "write of ones with SLIP clear");
+
+        // Set, and read alone
+        take_slip("SLIP after clk_rx stopped");
+        expect_read(ADDR_SLIP, 32'h1, "SLIP_STATUS with SLIP set");
+        expect_read(ADDR_ID, ID_VALUE, "ID with SLIP set");
+        expect_read(ADDR_STATUS, 32'h0, "STATUS with SLIP set");
+        expect_read(ADDR_COMMIT, 32'h0, "COMMIT with SLIP set");
+        for (int n = 0; n < NVARS; n++) begin
+            values[n] = variable_default(n);
+        end
+        check_all_vars(values, "variables with SLIP set");
+
+        // Writes of 0 and of other bits keep it
+        write_slip(32'h0);
+        expect_slip(1'b1, "write of 0 with SLIP set");
+        write_slip(32'hffff_fffe);
+        expect_slip(1'b1, "write of ones but bit 0 with SLIP set");
+
+        // Errors with bit 0 of the data set change nothing. The neighbours
+        // differ from 0x014 in one address bit each.
+        for (int size = 0; size < 8; size++) begin
+            if (size != 2) begin
+                expect_error(1'b1, ADDR_SLIP, 3'(size), $sformatf("SLIP_STATUS write of size %0d", size));
+                expect_error(1'b0, ADDR_SLIP, 3'(size), $sformatf("SLIP_STATUS read of size %0d", size));
+            end
+        end
+        for (int offset = 1; offset < 4; offset++) begin
+            expect_error(1'b1, ADDR_SLIP + 12'(offset), 3'd2, "misaligned SLIP_STATUS write");
+            expect_error(1'b0, ADDR_SLIP + 12'(offset), 3'd2, "misaligned SLIP_STATUS read");
+        end
+        neighbours = '{12'h010, 12'h01c, 12'h004, 12'h034, 12'h054, 12'h094, 12'h114, 12'h214,
+                       12'h414, 12'h814};
+        foreach (neighbours[i]) begin
+            if (neighbours[i] == ADDR_STATUS) begin
+                expect_error(1'b1, neighbours[i], 3'd2, "write to STATUS");
+            end else if (neighbours[i] == var_address(5)) begin
+                ahb_write(neighbours[i], 32'hffff_ffff);
+                expect_read(neighbours[i], 32'h0000_ffff, "variable 5 beside SLIP_STATUS");
+                ahb_write(neighbours[i], {16'h0, variable_default(5)});
+            end else begin
+                expect_error(1'b1, neighbours[i], 3'd2, $sformatf("write to %03h", neighbours[i]));
+                expect_error(1'b0, neighbours[i], 3'd2, $sformatf("read of %03h", neighbours[i]));
+            end
+        end
+        expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
+        expect_slip(1'b1, "SLIP after errors and writes to other addresses");
+
+        // Not selected, IDLE, BUSY and a read with HWDATA set change nothing
+        void'(ahb_push(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_SLIP, 32'hffff_ffff, 0, OKAY));
+        void'(ahb_push(1'b1, IDLE, 1'b1, 3'd2, ADDR_SLIP, 32'hffff_ffff, 0, OKAY));
+        void'(ahb_push(1'b1, BUSY_TRANS, 1'b1, 3'd2, ADDR_SLIP, 32'hffff_ffff, 0, OKAY));
+        ids[0] = push_read_driving(ADDR_SLIP, 32'hffff_ffff);
+        ids[1] = push_read(ADDR_SLIP);
+        slip_result(ids[0], "SLIP_STATUS read with HWDATA set", slip);
+        if (!slip) begin
+            fail("SLIP cleared by an unselected, IDLE or BUSY write");
+        end
+        slip_result(ids[1], "SLIP_STATUS read", slip);
+        if (!slip) begin
+            fail("SLIP cleared by a read with HWDATA set");
+        end
+
+        // Another slave stretches a write of ones while our write of 0 waits
+        // in its address phase, so a start before HREADY would clear SLIP.
+        ids[0] = ahb_push(1'b0, NONSEQ, 1'b1, 3'd2, ADDR_SLIP, 32'hffff_ffff, 3, OKAY);
+        ids[1] = push_write(ADDR_SLIP, 32'h0);
+        expect_response(ids[0], 1'b0, 3, "other slave's write");
+        expect_response(ids[1], 1'b0, 0, "write of 0 behind another slave's wait");
+        expect_slip(1'b1, "SLIP after a write of 0 behind another slave's wait");
+
+        // Write of 1 clears, whatever the other bits
+        clear_slip("write of 1 with SLIP set");
+        take_slip("SLIP set again");
+        write_slip(32'hffff_ffff);
+        expect_slip(1'b0, "write of ones with SLIP set");
+
+        // Accesses during a commit handshake never wait. The shadow set
+        // holds the defaults, which are set0.
+        load_set(0);
+        allow_set(0);
+        take_slip("SLIP before the handshakes");
+        commit_id = push_write(ADDR_COMMIT, 32'h1);
+        ids[0] = push_write(ADDR_SLIP, 32'hffff_fffe);
+        ids[1] = push_read(ADDR_STATUS);
+        ids[2] = push_read(ADDR_SLIP);
+        expect_response(commit_id, 1'b0, 0, "COMMIT");
+        expect_response(ids[0], 1'b0, 0, "write of 0 to SLIP_STATUS during the handshake");
+        expect_response(ids[1], 1'b0, 0, "STATUS read");
+        if (!read_data(ids[1])[BUSY]) begin
+            fail("handshake over before the STATUS read behind the SLIP_STATUS write");
+        end
+        slip_result(ids[2], "SLIP_STATUS read during the handshake", slip);
+        if (!slip) begin
+            fail("SLIP cleared by COMMIT or by a write of 0 during the handshake");
+        end
+        poll_status(BUSY, 1'b0, WAIT_LIMIT, "BUSY after the handshake");
+
+        commit_id = push_write(ADDR_COMMIT, 32'h1);
+        ids[0] = push_write(ADDR_SLIP, 32'h1);
+        ids[1] = push_read(ADDR_STATUS);
+        ids[2] = push_read(ADDR_SLIP);
+        ids[3] = push_write(var_address(0), {16'h0, variable_default(0)});
+        expect_response(commit_id, 1'b0, 0, "COMMIT");
+        expect_response(ids[0], 1'b0, 0, "write of 1 to SLIP_STATUS during the handshake");
+        expect_response(ids[1], 1'b0, 0, "STATUS read");
+        if (!read_data(ids[1])[BUSY]) begin
+            fail("handshake over before the STATUS read behind the SLIP_STATUS write");
+        end
+        slip_result(ids[2], "SLIP_STATUS read during the handshake", slip);
+        if (slip) begin
+            fail("SLIP kept by a write of 1 during the handshake");
+        end
+        expect_response(ids[3], 1'b0, WAIT_LIMIT, "variable write during the handshake");
+        if (ahb_waits[ids[3] % AHB_RING] == 0) begin
+            fail("variable write during the handshake did not wait");
+        end
+        poll_status(BUSY, 1'b0, WAIT_LIMIT, "BUSY after the handshake");
+
+        // hresetn over one edge with SLIP clear. The first leaves the toggle
+        // at 0, so the second meets it at 1 after one slip, and the copy of
+        // hresetn that clears it after hresetn has ended is no slip.
+        take_slip("SLIP before hresetn");
+        clear_slip("SLIP cleared before hresetn");
+        @(posedge hclk);
+        #(0.9);
+        slip_hresetn(1, "a one-cycle hresetn with SLIP clear");
+        take_slip("SLIP after a one-cycle hresetn");
+        clear_slip("SLIP cleared before the next hresetn");
+        @(posedge hclk);
+        #(0.9);
+        slip_hresetn(1, "a one-cycle hresetn with the toggle at 1");
+
+        // hresetn with SLIP set, then a write of 1 in its first cycle
+        take_slip("SLIP after hresetn");
+        @(posedge hclk);
+        #(1.7);
+        slip_hresetn(3, "hresetn with SLIP set");
+        take_slip("SLIP before the next hresetn");
+        @(posedge hclk);
+        #(0.9);
+        hresetn = 1'b0;
+        wait_hclk(2);
+        ids[0] = push_write(ADDR_SLIP, 32'h1);
+        ids[1] = push_read(ADDR_SLIP);
+        release_hresetn();
+        expect_response(ids[0], 1'b0, 0, "write of 1 in the first cycle after hresetn");
+        slip_result(ids[1], "SLIP_STATUS read after hresetn", slip);
+        if (slip) begin
+            fail("SLIP reads 1 after hresetn and a write of 1");
+        end
+
+        // A slip while hresetn is low is dropped
+        avoid_vsync();
+        @(posedge hclk);
+        #(0.9);
+        hresetn = 1'b0;
+        rx_clock_running = 1'b0;
+        start_drain();
+        wait_hclk(SLIP_RX_STOP_LIMIT + 4);
+        slip_hresetn(1, "a slip during hresetn");
+        restart_rx();
+        expect_slip(1'b0, "SLIP after a slip during hresetn");
+
+        // and the next slip sets SLIP again
+        take_slip("SLIP after the hresetn tests");
+        clear_slip("SLIP at the end");
+        check_frames(1);
+    endtask
+
+    // A slip timed against hresetn over the given hclk edges. clk_pix stops
+    // until the buffer is full and restarts so that the slip is taken at the
+    // offset from the first edge that samples hresetn low. A slip whose
+    // cycle ends before the last three hclk cycles of hresetn is cleared, one
+    // that starts after the release sets SLIP, and one in between may do
+    // either. Each trial adds to one of the counts below.
+    int near_cleared;
+    int near_kept;
+    int near_either_set;
+    int near_either_clear;
+
+    task automatic slip_near_hresetn(input int edges, input real offset);
+        int ids [STREAM_MAX];
+        real first_low;
+        real last_low;
+        real release_time;
+        real slip_time;
+        real set_by;
+        real shown_at;
+        bit cleared;
+        bit kept;
+        bit shown;
+        string what;
+        if (ahb_completed != ahb_issued) begin
+            fail("transfers still open before a slip near hresetn");
+        end
+        stop_pix_full();
+        @(posedge hclk);
+        first_low = $realtime + real'(HRESETN_LEAD) * hclk_period;
+        last_low = first_low + real'(edges - 1) * hclk_period;
+        fork
+            begin
+                #(first_low + offset - 1.25 * pix_period - $realtime);
+                restart_pix_full(slip_time);
+            end
+            begin
+                wait_hclk(HRESETN_LEAD - 1);
+                #(HRESET_DELAY);
+                hresetn = 1'b0;
+                for (int j = 0; j < NEAR_READS; j++) begin
+                    ids[j] = push_read(ADDR_SLIP);
+                end
+                if (edges > 1) begin
+                    wait_hclk(edges - 1);
+                end
+                release_hresetn();
+                release_time = $realtime;
+            end
+        join
+
+        what = $sformatf("hresetn over %0d edges with a slip %0.3f ns from its first edge", edges,
+                         slip_time - first_low);
+        cleared = slip_time + pix_period <= last_low - 3.0 * hclk_period;
+        kept = slip_time >= release_time;
+        set_by = kept ? slip_time + real'(SLIP_SET_CYCLES) * hclk_period : -1.0;
+        check_after_hresetn(ids, NEAR_READS, release_time, slip_time, set_by, what, shown, shown_at);
+        if (cleared && shown) begin
+            fail($sformatf("SLIP set after %s, which it clears", what));
+        end
+        $display("%s: SLIP %s", what, shown ? $sformatf("set, first read %0.3f ns after the slip",
+                                                         shown_at - slip_time) : "clear");
+        if (cleared) begin
+            near_cleared++;
+        end else if (kept) begin
+            near_kept++;
+        end else if (shown) begin
+            near_either_set++;
+        end else begin
+            near_either_clear++;
+        end
+
+        // Nothing sets SLIP again, neither the slip nor the reset
+        clear_slip($sformatf("SLIP after a write of 1 following %s", what));
+        expect_slip_quiet(SLIP_QUIET_READS, $sformatf("SLIP after %s and a write of 1", what));
+        wait_pix(REFILL_CYCLES);
+    endtask
+
+    // Set against clear, and a slip in flight at each reset
+    task automatic test_slip_timing();
+        bit seen [STREAM_MAX];
+        int set_read;
+        int first;
+        int write_at;
+        int count;
+        int hidden;
+        int kept;
+        int ids [3];
+        bit stale;
+        bit slip;
+        bit shown_before;
+        bit shown_after;
+        bit cleared_trial;
+        bit crossed;
+        string outcome;
+        start_up();
+        check_frames(1);
+
+        // Calibration, twice from the same phase
+        set_read = -1;
+        for (int trial = 0; trial < 2; trial++) begin
+            slip_stream(-1, CALIBRATION_READS, seen);
+            first = -1;
+            for (int j = 0; j < CALIBRATION_READS; j++) begin
+                if (seen[j] && first < 0) begin
+                    first = j;
+                end
+                if (!seen[j] && first >= 0) begin
+                    fail("SLIP read as clear after it was set, with no write");
+                end
+            end
+            if (first < 0 || first + 1 > SLIP_RX_STOP_LIMIT) begin
+                fail($sformatf("SLIP not read as set within %0d hclk cycles of a clk_rx stop",
+                               SLIP_RX_STOP_LIMIT));
+            end
+            if (set_read >= 0 && first != set_read) begin
+                fail($sformatf("slips from the same phase first read as set in transfers %0d and %0d",
+                               set_read, first));
+            end
+            set_read = first;
+            if (trial == 0) begin
+                clear_slip("SLIP after a write of 1");
+            end
+        end
+        $display("timed slip: SLIP first read as set in transfer %0d of the stream", set_read);
+
+        // A read right after a write of 1 shows SLIP clear, unless reads show
+        // the register of the cycle before their data phase (stale).
+        ids[0] = push_write(ADDR_SLIP, 32'h1);
+        ids[1] = push_read(ADDR_SLIP);
+        ids[2] = push_read(ADDR_SLIP);
+        expect_response(ids[0], 1'b0, 0, "write of 1 to SLIP_STATUS");
+        slip_result(ids[1], "SLIP_STATUS read right after a write of 1", stale);
+        slip_result(ids[2], "second SLIP_STATUS read after a write of 1", slip);
+        if (slip) begin
+            fail("SLIP still set two reads after a write of 1");
+        end
+        $display("a SLIP_STATUS read right after a write of 1 shows %0d", stale);
+
+        // Write of 1 swept across the set. A write before the set leaves
+        // SLIP set, one after it is seen before the write and cleared. With
+        // reads that show their own cycle one position between the two hides
+        // the slip, where the write's data phase ends at the set; with stale
+        // reads none does. A clear that beats a set in the same cycle hides
+        // the slip at one position more.
+        hidden = 0;
+        kept = -1;
+        cleared_trial = 1'b0;
+        crossed = 1'b0;
+        for (int trial = 0; trial < COLLISION_TRIALS; trial++) begin
+            write_at = set_read - 3 + trial;
+            count = (write_at > set_read ? write_at : set_read) + 6;
+            slip_stream(write_at, count, seen);
+            shown_before = 1'b0;
+            shown_after = 1'b0;
+            for (int j = 0; j < count; j++) begin
+                if (j < write_at) begin
+                    shown_before |= seen[j];
+                end else if (j > write_at) begin
+                    shown_after |= seen[j];
+                end
+            end
+            slip = seen[count - 1];
+            if (shown_before && slip) begin
+                fail($sformatf("write of 1 in transfer %0d after the set left SLIP set", write_at));
+            end
+            if (slip) begin
+                if (cleared_trial) begin
+                    fail($sformatf("write of 1 in transfer %0d left SLIP set, an earlier one cleared it",
+                                   write_at));
+                end
+                kept = write_at;
+                outcome = "SLIP set after the write";
+            end else begin
+                cleared_trial = 1'b1;
+                if (shown_before) begin
+                    crossed = 1'b1;
+                    outcome = "SLIP seen before the write, cleared by it";
+                end else if (shown_after) begin
+                    outcome = "SLIP seen right after the write, cleared by it";
+                end else begin
+                    hidden++;
+                    outcome = "slip never seen";
+                end
+            end
+            $display("write of 1 in transfer %0d: %s", write_at, outcome);
+            if (slip) begin
+                clear_slip("SLIP after a write of 1");
+            end
+        end
+        if (kept < 0 || !crossed) begin
+            fail("write of 1 not swept across the set");
+        end
+        if (hidden > (stale ? 0 : 1)) begin
+            fail($sformatf("%0d write positions hid a slip, so a clear beat a set in the same cycle",
+                           hidden));
+        end
+
+        // rst_pix_n with a slip in flight: SLIP is still set
+        slip_in_flight(set_read, "slip before rst_pix_n");
+        enter_pix_reset();
+        wait_pix(RESET_CYCLES);
+        rx_clock_running = 1'b1;
+        wait_pix(RESET_CYCLES);
+        expect_slip(1'b1, "SLIP in rst_pix_n, from a slip just before it");
+        wait_pix(1);
+        #(0.11);
+        rst_pix_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        expect_slip(1'b1, "SLIP in the first cycle after rst_pix_n");
+        wait_pix(REFILL_CYCLES);
+        clear_slip("SLIP after a write of 1");
+
+        // rst_rx_n with a slip in flight
+        slip_in_flight(set_read, "slip before rst_rx_n");
+        rst_rx_n = 1'b0;
+        wait_pix(RESET_CYCLES);
+        rx_clock_running = 1'b1;
+        wait_pix(RESET_CYCLES);
+        expect_slip(1'b1, "SLIP in rst_rx_n, from a slip just before it");
+        wait_pix(1);
+        #(0.11);
+        rst_rx_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        expect_slip(1'b1, "SLIP in the first cycle after rst_rx_n");
+        wait_pix(REFILL_CYCLES);
+        clear_slip("SLIP after a write of 1");
+
+        // hresetn with a slip in flight that turns the toggle from 0 to 1:
+        // the slip is dropped
+        slip_in_flight(set_read, "slip before hresetn");
+        slip_hresetn(3, "hresetn with a slip in flight");
+        restart_rx();
+        expect_slip(1'b0, "SLIP after hresetn with a slip in flight");
+
+        // and one that turns it from 1 to 0
+        take_slip("SLIP after hresetn");
+        clear_slip("SLIP after a write of 1");
+        slip_in_flight(set_read, "second slip before hresetn");
+        slip_hresetn(3, "hresetn with a second slip in flight");
+        restart_rx();
+        expect_slip(1'b0, "SLIP after hresetn with a second slip in flight");
+
+        // Slips swept from four hclk cycles ahead of a short hresetn to just
+        // after its release
+        for (int edges = 1; edges <= 3; edges++) begin
+            near_cleared = 0;
+            near_kept = 0;
+            near_either_set = 0;
+            near_either_clear = 0;
+            for (int step = 0; -4.0 * hclk_period + real'(step) * NEAR_STEP
+                    <= real'(edges - 1) * hclk_period + 1.2; step++) begin
+                slip_near_hresetn(edges, -4.0 * hclk_period + real'(step) * NEAR_STEP);
+            end
+            $display("hresetn over %0d edges: %0d slips cleared, %0d kept, %0d near the release set SLIP, %0d did not",
+                     edges, near_cleared, near_kept, near_either_set, near_either_clear);
+            if (near_cleared == 0 || near_kept == 0 || near_either_set + near_either_clear == 0) begin
+                fail($sformatf("slips not swept across hresetn over %0d edges", edges));
+            end
+        end
+
+        take_slip("SLIP after the in-flight tests");
+        clear_slip("SLIP at the end");
+        check_frames(1);
+    endtask
+
+    // Video resets alone, each with SLIP read in the first cycle after it
+    task automatic slip_rx_reset(input bit value, input real offset, input string what);
+        int id;
+        bit slip;
+        avoid_vsync();
+        @(posedge clk_pix);
+        #(offset);
+        rst_rx_n = 1'b0;
+        start_drain();
+        wait_pix(RESET_CYCLES);
+        expect_slip(value, $sformatf("SLIP in %s", what));
+        wait_pix(1);
+        #(0.11);
+        rst_rx_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        id = push_read(ADDR_SLIP);
+        slip_result(id, $sformatf("SLIP_STATUS read in the first cycle after %s", what), slip);
+        if (slip != value) begin
+            fail($sformatf("SLIP reads %0d in the first cycle after %s, expected %0d", slip, what, value));
+        end
+        wait_pix(REFILL_CYCLES);
+        expect_slip(value, $sformatf("SLIP after %s and its refill", what));
+    endtask
+
+    task automatic slip_pix_reset(input bit value, input real offset, input string what);
+        int id;
+        bit slip;
+        avoid_vsync();
+        @(posedge clk_pix);
+        #(offset);
+        enter_pix_reset();
+        wait_pix(RESET_CYCLES);
+        expect_slip(value, $sformatf("SLIP in %s", what));
+        wait_pix(1);
+        #(0.11);
+        rst_pix_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        id = push_read(ADDR_SLIP);
+        slip_result(id, $sformatf("SLIP_STATUS read in the first cycle after %s", what), slip);
+        if (slip != value) begin
+            fail($sformatf("SLIP reads %0d in the first cycle after %s, expected %0d", slip, what, value));
+        end
+        wait_pix(REFILL_CYCLES);
+        expect_slip(value, $sformatf("SLIP after %s and its refill", what));
+    endtask
+
+    // clk_pix stops in the fill after a video reset until the buffer is
+    // full. The read side has not read yet, so the recovery is no slip.
+    task automatic fill_pix_stop(input string what);
+        wait_pix(3);
+        pix_clock_running = 1'b0;
+        start_drain();
+        repeat (48) @(posedge clk_rx);
+        pix_clock_running = 1'b1;
+        @(posedge clk_pix);
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        wait_pix(REFILL_CYCLES);
+        expect_slip(1'b0, $sformatf("SLIP after a clk_pix stop in the fill after %s", what));
+    endtask
+
+    // hresetn over the given hclk edges while clk_pix is stopped and the
+    // buffer fills, then clk_pix restarts at the given delay after an hclk
+    // rise and the read side takes a slip. The reset must neither set SLIP
+    // nor lose the slip.
+    task automatic hresetn_pix_stopped(input int edges, input real delay, input bit slip_before,
+                                       input string what);
+        int ids [STREAM_MAX];
+        real release_time;
+        real slip_time;
+        real phase;
+        real shown_at;
+        bit shown;
+        if (ahb_completed != ahb_issued) begin
+            fail($sformatf("transfers still open before %s", what));
+        end
+        stop_pix_full();
+        expect_slip(slip_before, $sformatf("SLIP with clk_pix stopped before %s", what));
+
+        @(posedge hclk);
+        #(HRESET_DELAY);
+        hresetn = 1'b0;
+        if (edges > 1) begin
+            wait_hclk(edges - 1);
+        end
+        for (int j = 0; j < RESTART_READS; j++) begin
+            ids[j] = push_read(ADDR_SLIP);
+        end
+        release_hresetn();
+        release_time = $realtime;
+
+        wait_hclk(RESTART_WAIT);
+        #(delay);
+        restart_pix_full(slip_time);
+        phase = $realtime - hclk_rise_time;
+        check_after_hresetn(ids, RESTART_READS, release_time, slip_time,
+                            slip_time + real'(SLIP_SET_CYCLES) * hclk_period, what, shown, shown_at);
+        $display("%s: clk_pix restarted %0.3f ns after an hclk rise, SLIP first read %0.3f ns after the slip",
+                 what, phase, shown_at - slip_time);
+
+        // One slip sets SLIP once
+        clear_slip($sformatf("SLIP after a write of 1 following %s", what));
+        expect_slip_quiet(SLIP_QUIET_READS, $sformatf("SLIP after %s and a write of 1", what));
+        wait_pix(REFILL_CYCLES);
+    endtask
+
+    task automatic test_slip_resets();
+        start_up();
+        check_frames(1);
+
+        // Toggle at 0 and SLIP clear
+        slip_rx_reset(1'b0, 0.21, "rst_rx_n");
+        slip_pix_reset(1'b0, 0.17, "rst_pix_n");
+
+        // Toggle at 1 and SLIP set
+        take_slip("SLIP after clk_rx stopped");
+        slip_rx_reset(1'b1, 0.33, "rst_rx_n with SLIP set");
+        slip_pix_reset(1'b1, 0.48, "rst_pix_n with SLIP set");
+
+        // Toggle at 1 and SLIP clear, asserted across a clk_pix period
+        clear_slip("SLIP after a write of 1");
+        for (int step = 0; step < 8; step++) begin
+            slip_rx_reset(1'b0, 0.03 + real'(step) * pix_period / 8.0,
+                          $sformatf("rst_rx_n at step %0d", step));
+        end
+        for (int step = 0; step < 4; step++) begin
+            slip_pix_reset(1'b0, 0.07 + real'(step) * pix_period / 4.0,
+                           $sformatf("rst_pix_n at step %0d", step));
+        end
+
+        // Toggle at 0 again
+        take_slip("SLIP after a second clk_rx stop");
+        clear_slip("SLIP after a write of 1");
+        for (int step = 0; step < 4; step++) begin
+            slip_rx_reset(1'b0, 0.09 + real'(step) * pix_period / 4.0,
+                          $sformatf("rst_rx_n at step %0d with the toggle at 0", step));
+        end
+        slip_pix_reset(1'b0, 0.37, "rst_pix_n with the toggle at 0");
+
+        // A full buffer in the fill after each video reset
+        avoid_vsync();
+        @(posedge clk_pix);
+        #(0.19);
+        enter_pix_reset();
+        wait_pix(RESET_CYCLES);
+        #(0.11);
+        rst_pix_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        fill_pix_stop("rst_pix_n");
+        avoid_vsync();
+        @(posedge clk_pix);
+        #(0.23);
+        rst_rx_n = 1'b0;
+        start_drain();
+        wait_pix(RESET_CYCLES);
+        #(0.11);
+        rst_rx_n = 1'b1;
+        resume_min_k = rx_count + 1;
+        resume_max_k = resume_limit();
+        fill_pix_stop("rst_rx_n");
+
+        // hresetn while clk_pix is stopped, over one edge and over five, with
+        // the restart swept across an hclk period. Every other trial ends with
+        // a slip that sets SLIP again, so the toggle meets hresetn at both
+        // values and the next hresetn finds SLIP set.
+        for (int trial = 0; trial < PIX_STOP_RESETS; trial++) begin
+            hresetn_pix_stopped(trial % 2 == 0 ? 1 : 5, 0.1 + real'(trial / 2) * hclk_period / 4.0,
+                                trial % 2 == 0 && trial > 0,
+                                $sformatf("hresetn %0d with clk_pix stopped", trial));
+            if (trial % 2 == 1) begin
+                take_slip($sformatf("SLIP after the slip that follows hresetn %0d", trial));
+            end
+        end
+        clear_slip("SLIP after the hresetn trials");
+
+        // Slips still count after all of it
+        take_slip("SLIP after the video resets");
+        clear_slip("SLIP at the end");
+        check_frames(1);
+    endtask
+
     // Watchdog on simulated time, from the regenerations a test waits for
     function automatic int regenerations(input string name);
         case (name)
@@ -2111,6 +3158,7 @@
             "late": return 5;
             "extremes": return NSETS - 3;
             "handoff": return HANDOFF_TRIALS + 1;
+            "slip_registers": return 1;
             default: return 0;
         endcase
     endfunction
@@ -2154,6 +3202,9 @@
             "late": test_late();
             "extremes": test_extremes();
             "handoff": test_handoff();
+            "slip_registers": test_slip_registers();
+            "slip_timing": test_slip_timing();
+            "slip_resets": test_slip_resets();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_pass();
--- a/design.json	2026-12-23 06:36:05.917261652 +0000
+++ b/design.json	2026-12-23 08:41:15.943453001 +0000
@@ -78,7 +78,10 @@
       "+test=commits +rx_phase=0.66 +hclk_offset=1.6",
       "+test=late +rx_phase=0.49 +hclk_offset=2.3",
       "+test=extremes +rx_phase=0.93 +hclk_offset=0.9",
-      "+test=handoff +rx_phase=0.45 +hclk_offset=1.3"
+      "+test=handoff +rx_phase=0.45 +hclk_offset=1.3",
+      "+test=slip_registers +rx_phase=0.31 +hclk_offset=1.9",
+      "+test=slip_timing +rx_phase=0.71 +hclk_offset=0.6",
+      "+test=slip_resets +rx_phase=0.18 +hclk_offset=2.2"
     ]
   },
   "spec": "doc/specification.rst",
