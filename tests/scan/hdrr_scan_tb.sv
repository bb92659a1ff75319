// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module hdrr_scan_tb;

    // Shift runs at 200 MHz from the clk_pix pin in every domain.
    localparam real PERIOD = 5.0;
    localparam int MAX_CHAINS = 8;
    localparam int MAX_LENGTH = 4096;

    // Random bits shifted in ahead of the zeros
    localparam int PATTERN_BITS = 96;

    logic clk_pix = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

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

    // test_mode holds the pin resets off and selects clk_pix for clk_rx and
    // hclk, and scan_en opens every clock gate and selects SI.
    hdrr dut (
        .clk_rx    (1'b0),
        .rst_rx_n  (1'b1),
        .rx_y      (10'h000),
        .rx_cb     (10'h000),
        .rx_cr     (10'h000),
        .rx_de     (1'b0),
        .rx_hs     (1'b0),
        .rx_vs     (1'b0),
        .clk_pix   (clk_pix),
        .rst_pix_n (1'b1),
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
        .hclk      (1'b0),
        .hresetn   (1'b1),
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
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    int chains = 0;
    int length [MAX_CHAINS];
    logic shifted_in [MAX_CHAINS][MAX_LENGTH + PATTERN_BITS];
    logic shifted_out [MAX_CHAINS][MAX_LENGTH + PATTERN_BITS];

    // Rising edges so far. A probe module written from the chain list counts
    // each listed flop whose output is first known after any other number of
    // edges than its place in the list.
    int edges = 0;
    int probed = 0;
    int out_of_place [MAX_CHAINS];

    // Output bits that differ from the input shifted through the given stages
    function automatic int mismatches(input int k, input int stages, input bit inverted, input int cycles);
        int count;
        count = 0;
        for (int cycle = stages - 1; cycle < cycles; cycle++) begin
            if (shifted_out[k][cycle] !== (shifted_in[k][cycle - stages + 1] ^ inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int cycles;
        int failures;
        int listed;
        logic [15:0] lfsr [MAX_CHAINS];

        if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
            $display("SCAN FAIL: +chains=N (1 to %0d) not given", MAX_CHAINS);
            $finish;
        end
        cycles = 0;
        for (int k = 0; k < chains; k++) begin
            int value;
            out_of_place[k] = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1 || value > MAX_LENGTH) begin
                $display("SCAN FAIL: no usable +length%0d", k);
                $finish;
            end
            length[k] = value;
            cycles = length[k] + PATTERN_BITS > cycles ? length[k] + PATTERN_BITS : cycles;
            lfsr[k] = 16'hace1 + 16'(k * 16'h1357);
        end

        // A bit set up while clk_pix is low is taken by the chain's first
        // flop at the rising edge, and the output is read half a period later.
        // A random pattern goes in first and zeros follow it, so only the
        // pattern's stretch of each chain toggles, which keeps the run short.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int k = 0; k < chains; k++) begin
                lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
                scan_in[k] = cycle < PATTERN_BITS ? lfsr[k][0] : 1'b0;
                shifted_in[k][cycle] = scan_in[k];
            end
            #(PERIOD / 2.0);
            clk_pix = 1'b1;
            edges++;
            #(PERIOD / 2.0);
            clk_pix = 1'b0;
            for (int k = 0; k < chains; k++) begin
                shifted_out[k][cycle] = scan_out[k];
            end
        end

        // The flops start unknown, so the first known bit at a chain's output
        // comes after exactly as many edges as it has stages. Every stage is
        // an SDFH, which has only QN, so an odd count inverts the data.
        #(PERIOD / 4.0);
        failures = 0;
        for (int k = 0; k < chains; k++) begin
            int first_known;
            bit inverted;
            first_known = -1;
            for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
                if (shifted_out[k][cycle] === 1'b0 || shifted_out[k][cycle] === 1'b1) begin
                    first_known = cycle + 1;
                end
            end
            inverted = length[k] % 2 == 1;
            if (out_of_place[k] != 0) begin
                $display("chain %0d: %0d listed flops are not at their place in the chain", k, out_of_place[k]);
            end
            if (first_known == length[k] && mismatches(k, length[k], inverted, cycles) == 0
                    && out_of_place[k] == 0) begin
                if (inverted) begin
                    $display("chain %0d: %0d stages, first known bit after %0d edges, %0d bits out inverted, pass",
                             k, length[k], first_known, cycles - length[k] + 1);
                end else begin
                    $display("chain %0d: %0d stages, first known bit after %0d edges, %0d bits out unchanged, pass",
                             k, length[k], first_known, cycles - length[k] + 1);
                end
            end else begin
                $display("chain %0d: %0d stages, first known bit after %0d edges, %0d of %0d bits out wrong, FAIL",
                         k, length[k], first_known, mismatches(k, length[k], inverted, cycles),
                         cycles - length[k] + 1);
                for (int stages = length[k] - 16; stages <= length[k] + 16; stages++) begin
                    for (int flip = 0; flip < 2; flip++) begin
                        if (stages >= 1 && stages != length[k] && mismatches(k, stages, flip, cycles) == 0) begin
                            $display("chain %0d: the data fit %0d stages%s", k, stages,
                                     flip ? ", inverted" : "");
                        end
                    end
                end
                failures++;
            end
        end
        if (!$value$plusargs("listed=%d", listed) || probed != listed) begin
            $display("chain list probe covers %0d flops, %0d listed", probed, listed);
            failures++;
        end
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, chains);
        end
        $finish;
    end

endmodule
