// Forced mixed captures of the elastic buffer's read pointer in clk_rx
module gray_mix_probe;

    function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
        logic [5:0] binary;

        binary[5] = gray[5];
        for (int b = 4; b >= 0; b--) begin
            binary[b] = binary[b + 1] ^ gray[b];
        end
        return binary;
    endfunction

    int moves = 0;
    int mixes = 0;
    int errors = 0;
    bit move_due = 1'b0;

    // Move decided in this cycle
    always @(negedge hdrr_tb.dut.u_eb.rclk) begin
        move_due = hdrr_tb.dut.u_eb.overrun && !hdrr_tb.dut.u_eb.rrst;
    end

    always @(posedge hdrr_tb.dut.u_eb.rclk) begin
        logic [5:0] old_gray;
        logic [5:0] new_gray;
        logic [5:0] changed;
        logic [5:0] mix;
        logic [5:0] level;
        bit found;

        old_gray = hdrr_tb.dut.u_eb.read_gray;
        #0.001;
        new_gray = hdrr_tb.dut.u_eb.read_gray;
        changed = old_gray ^ new_gray;

        // Only the overrun's move may change more than one bit
        if ($countones(changed) > 1 && !hdrr_tb.dut.u_eb.rrst) begin
            if (move_due) begin
                moves++;
            end else begin
                errors++;
                $display("%0.3f ns: GRAY MIX ERROR: read_gray %b to %b, %0d bits, outside an overrun's move",
                         $realtime, old_gray, new_gray, $countones(changed));
            end

            // Mix of some changed bits, the rest old, that reads as full
            found = 1'b0;
            for (int subset = 1; subset < 64 && !found; subset++) begin
                if ((6'(subset) & changed) == 6'(subset) && 6'(subset) != changed) begin
                    mix = old_gray ^ 6'(subset);
                    level = hdrr_tb.dut.u_eb.write_ptr - gray_to_binary(mix);
                    found = level[5];
                end
            end

            // Two-state simulation never mixes the bits, so the first stage
            // of the write side's synchronizer is forced for one clk_rx edge,
            // as a metastable capture would resolve.
            if (found) begin
                $display("%0.3f ns: read_gray %b to %b, write pointer %0d, clk_rx takes %b", $realtime,
                         old_gray, new_gray, hdrr_tb.dut.u_eb.write_ptr, mix);

                @(posedge hdrr_tb.dut.u_eb.wclk);
                #0.01;
                force hdrr_tb.dut.u_eb.g_read_gray_sync[0].u_sync.meta = mix[0];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[1].u_sync.meta = mix[1];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[2].u_sync.meta = mix[2];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[3].u_sync.meta = mix[3];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[4].u_sync.meta = mix[4];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[5].u_sync.meta = mix[5];

                // The next edge resolves to the bits as they are then
                @(posedge hdrr_tb.dut.u_eb.wclk);
                #0.01;
                force hdrr_tb.dut.u_eb.g_read_gray_sync[0].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[0];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[1].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[1];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[2].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[2];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[3].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[3];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[4].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[4];
                force hdrr_tb.dut.u_eb.g_read_gray_sync[5].u_sync.meta = hdrr_tb.dut.u_eb.read_gray[5];
                #0.001;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[0].u_sync.meta;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[1].u_sync.meta;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[2].u_sync.meta;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[3].u_sync.meta;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[4].u_sync.meta;
                release hdrr_tb.dut.u_eb.g_read_gray_sync[5].u_sync.meta;
                mixes++;
            end
        end
    end

    final begin
        $display("GRAY MIX moves %0d mixed captures %0d errors %0d", moves, mixes, errors);
    end

endmodule

bind hdrr_tb gray_mix_probe u_gray_mix_probe ();
