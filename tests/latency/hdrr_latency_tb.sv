// Latency from the elastic buffer's read address to the transmit pins
`timescale 1ns / 1ps

module hdrr_latency_tb;

    localparam real PIX_PERIOD = 0.84175;
    localparam real RX_OFFSET = 0.53;
    localparam real HCLK_PERIOD = 2.5;
    localparam real INPUT_DELAY = 0.38;

    // Cycle 0 is the cycle in which the read address is presented to the
    // register file, and the output registers at the pins hold the word in
    // cycle 30. The requirement allows 36.
    localparam int LATENCY = 30;
    localparam int LATENCY_LIMIT = 36;

    // Each line after the VSYNC line carries one marked word, DE alone on
    // odd lines and DE with HSYNC on even ones, so no two marked words are
    // in the pipeline together. The VSYNC line's first word is marked too.
    localparam int H_TOTAL = 64;
    localparam int LINES = 8;
    localparam int MARK_COLUMN = 16;
    localparam int FRAMES = 4;
    localparam int MIN_WORDS = 20;

    logic clk_pix = 1'b0;
    logic clk_rx = 1'b0;
    logic hclk = 1'b0;
    logic rst_pix_n = 1'b0;
    logic rst_rx_n = 1'b0;
    logic hresetn = 1'b0;

    logic [9:0] rx_y = '0;
    logic [9:0] rx_cb = '0;
    logic [9:0] rx_cr = '0;
    logic rx_de = 1'b0;
    logic rx_hs = 1'b0;
    logic rx_vs = 1'b0;

    wire clk_tx0;
    wire [15:0] tx0_data;
    wire tx0_de;
    wire tx0_hs;
    wire tx0_vs;
    wire clk_tx1;
    wire [15:0] tx1_data;
    wire tx1_de;
    wire clk_tx2;
    wire [15:0] tx2_data;
    wire tx2_de;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire [7:0] scan_out;

    hdrr dut (
        .clk_rx    (clk_rx),
        .rst_rx_n  (rst_rx_n),
        .rx_y      (rx_y),
        .rx_cb     (rx_cb),
        .rx_cr     (rx_cr),
        .rx_de     (rx_de),
        .rx_hs     (rx_hs),
        .rx_vs     (rx_vs),
        .clk_pix   (clk_pix),
        .rst_pix_n (rst_pix_n),
        .clk_tx0   (clk_tx0),
        .tx0_data  (tx0_data),
        .tx0_de    (tx0_de),
        .tx0_hs    (tx0_hs),
        .tx0_vs    (tx0_vs),
        .clk_tx1   (clk_tx1),
        .tx1_data  (tx1_data),
        .tx1_de    (tx1_de),
        .clk_tx2   (clk_tx2),
        .tx2_data  (tx2_data),
        .tx2_de    (tx2_de),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (1'b0),
        .haddr     (12'h000),
        .htrans    (2'b00),
        .hwrite    (1'b0),
        .hsize     (3'd2),
        .hready    (1'b1),
        .hwdata    (32'h0),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    // Register file pins
    wire        write_enable = dut.u_eb.u_buf.u_macro.wen_in;
    wire [4:0]  write_address = dut.u_eb.u_buf.u_macro.waddr_in;
    wire [45:0] write_data = dut.u_eb.u_buf.u_macro.wdata_in;
    wire        read_enable = dut.u_eb.u_buf.u_macro.ren_in;
    wire [4:0]  read_address = dut.u_eb.u_buf.u_macro.raddr_in;

    bit failed = 1'b0;

    task automatic fail(input string message);
        if (!failed) begin
            $display("LATENCY FAIL at %0.3f ns: %s", $realtime, message);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Clocks
    initial begin
        forever begin
            #(PIX_PERIOD / 2.0);
            clk_pix = ~clk_pix;
        end
    end

    initial begin
        #(RX_OFFSET);
        forever begin
            #(PIX_PERIOD / 2.0);
            clk_rx = ~clk_rx;
        end
    end

    initial begin
        forever begin
            #(HCLK_PERIOD / 2.0);
            hclk = ~hclk;
        end
    end

    // Input lane
    int column = -1;
    int line = 0;

    always @(posedge clk_rx) begin
        #(INPUT_DELAY);
        column = column + 1;
        if (column == H_TOTAL) begin
            column = 0;
            line = (line + 1) % LINES;
        end
        rx_vs = line == 0;
        rx_de = line != 0 && column == MARK_COLUMN;
        rx_hs = rx_de && line % 2 == 0;
        rx_y = 10'(column * 9 + line);
        rx_cb = 10'(512 + column);
        rx_cr = 10'(512 - line);
    end

    // Marked words by register-file entry, as written
    bit entry_marked [32];
    logic [2:0] entry_sync [32];
    bit last_written_vsync = 1'b0;

    always @(negedge clk_rx) begin
        if (write_enable === 1'b1) begin
            entry_marked[write_address] = write_data[30] || (write_data[32] && !last_written_vsync);
            entry_sync[write_address] = write_data[32:30];
            last_written_vsync = write_data[32];
        end
    end

    // Cycle 0 of each marked word, in the order presented. Words read before
    // the first VSYNC word after the fill are never delivered, so recording
    // starts with a VSYNC word.
    longint pix_edges = 0;
    bit armed = 1'b0;
    longint presented_cycle [$];
    logic [2:0] presented_sync [$];
    logic [4:0] last_read_address = '0;
    bit last_read_enable = 1'b0;

    always @(posedge clk_pix) begin
        pix_edges = pix_edges + 1;
    end

    always @(negedge clk_pix) begin
        if (read_enable === 1'b1 && (!last_read_enable || read_address != last_read_address)
                && entry_marked[read_address]) begin
            entry_marked[read_address] = 1'b0;
            if (entry_sync[read_address][2]) begin
                armed = 1'b1;
            end
            if (armed) begin
                presented_cycle.push_back(pix_edges);
                presented_sync.push_back(entry_sync[read_address]);
            end
        end
        last_read_enable = read_enable === 1'b1;
        last_read_address = read_address;
    end

    // A marked word leaves as a rising DE or VSYNC on the pins. Video may
    // resume inside a VSYNC run after the reset, so rises before the first
    // recorded word are not matched.
    logic last_de = 1'b0;
    logic last_vs = 1'b0;
    int measured = 0;
    longint shortest = 1000;
    longint longest = 0;

    always @(negedge clk_pix) begin
        if (rst_pix_n && ((tx0_de && !last_de) || (tx0_vs && !last_vs))
                && (measured > 0 || presented_cycle.size() > 0)) begin
            longint cycles;
            logic [2:0] sync;
            if (presented_cycle.size() == 0) begin
                fail($sformatf("DE %b VSYNC %b rose with no marked word read", tx0_de, tx0_vs));
            end
            cycles = pix_edges - presented_cycle.pop_front();
            sync = presented_sync.pop_front();
            if ({tx0_vs, tx0_hs, tx0_de} != sync || tx1_de != sync[0] || tx2_de != sync[0]) begin
                fail($sformatf("pins show VSYNC HSYNC DE %b %b %b (lanes 1 and 2 DE %b %b), the word read has %b",
                               tx0_vs, tx0_hs, tx0_de, tx1_de, tx2_de, sync));
            end
            if (measured < 4) begin
                $display("%0.3f ns: word with VSYNC HSYNC DE %b on the pins %0d cycles after its read address",
                         $realtime, sync, cycles);
            end
            if (cycles > LATENCY_LIMIT) begin
                fail($sformatf("latency %0d cycles exceeds the requirement of %0d", cycles, LATENCY_LIMIT));
            end
            if (cycles != LATENCY) begin
                fail($sformatf("latency %0d cycles, the specification gives %0d", cycles, LATENCY));
            end
            measured++;
            shortest = cycles < shortest ? cycles : shortest;
            longest = cycles > longest ? cycles : longest;
        end
        last_de = tx0_de;
        last_vs = tx0_vs;
    end

    initial begin
        #(1.0);
        repeat (16) @(posedge clk_pix);
        rst_rx_n = 1'b1;
        rst_pix_n = 1'b1;
        @(posedge hclk);
        #(0.3);
        hresetn = 1'b1;

        repeat (FRAMES * H_TOTAL * LINES) @(posedge clk_pix);
        if (measured < MIN_WORDS) begin
            fail($sformatf("%0d words measured, at least %0d expected", measured, MIN_WORDS));
        end
        $display("%0d words measured, latency %0d to %0d clk_pix cycles", measured, shortest, longest);
        if (!failed) begin
            $display("LATENCY PASS");
        end
        $finish;
    end

endmodule
