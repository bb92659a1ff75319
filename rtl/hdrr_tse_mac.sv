// Table engine multiply-add: result = clamp(c + ((+-a * b) >> shift)), six stages.
// The product is formed with radix-4 Booth rows and a carry-save tree, and c
// enters the tree pre-shifted, so every operation costs one carry-propagate add.
// A subtraction c - ((a * b) >> shift) is the negated product plus 2^shift - 1,
// which keeps its rounding toward minus infinity exact. A result is registered
// six cycles after its operands are presented.
module hdrr_tse_mac (
    input  logic               clk,
    input  logic signed [17:0] a,
    input  logic signed [16:0] b,
    input  logic signed [18:0] c,
    input  logic [4:0]         shift,
    input  logic               negate,
    input  logic               round,
    input  logic               saturate,
    input  logic               times_four,
    output logic [31:0]        result
);

    localparam int W = 36;

    // Each Booth row is kept as 19 bits with its sign bit inverted. The -2^18
    // corrections that this needs add up to one constant row.
    function automatic logic [W-1:0] sign_correction();
        logic [W-1:0] sum;
        sum = '0;
        for (int row = 0; row < 9; row++) begin
            sum = sum - (W'(1) << (18 + 2 * row));
        end
        return sum;
    endfunction

    localparam logic [W-1:0] SIGN_ROW = sign_correction();

    function automatic logic [2*W-1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
        logic [W-1:0] sum;
        logic [W-1:0] carry;
        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    // Shift as one-hot (12, 14, 15 or 16, and none for 0) and Booth digits of b,
    // both decoded ahead of the operand register
    logic [3:0]  shift_hot_next;
    logic [17:0] b_window;
    logic [8:0]  sel_one_next;
    logic [8:0]  sel_two_next;
    logic [8:0]  sel_neg_next;

    always_comb begin
        shift_hot_next = {shift == 5'd16, shift == 5'd15, shift == 5'd14, shift == 5'd12};
        b_window = {b, 1'b0};
        for (int row = 0; row < 9; row++) begin
            logic [2:0] digit;
            if (row == 8) begin
                digit = {b[16], b[16], b[15]};
            end else begin
                digit = b_window[2*row +: 3];
            end
            sel_one_next[row] = digit[0] ^ digit[1];
            sel_two_next[row] = (digit == 3'b011) || (digit == 3'b100);
            sel_neg_next[row] = digit[2] ^ negate;
        end
    end

    // Stage 1: operands
    logic signed [17:0] a_1;
    logic [8:0]         sel_one_1;
    logic [8:0]         sel_two_1;
    logic [8:0]         sel_neg_1;
    logic signed [18:0] c_1;
    logic [3:0]         shift_1;
    logic               round_1;
    logic [1:0]         clamp_1;

    always_ff @(posedge clk) begin
        a_1 <= a;
        sel_one_1 <= sel_one_next;
        sel_two_1 <= sel_two_next;
        sel_neg_1 <= sel_neg_next;
        c_1 <= c;
        shift_1 <= shift_hot_next;
        round_1 <= round;
        clamp_1 <= {times_four, saturate};
    end

    // Partial product rows
    logic [10:0][W-1:0] rows;

    always_comb begin
        logic [18:0] single;
        logic [18:0] double;
        logic [W-1:0] neg_bits;
        single = {a_1[17], a_1};
        double = {a_1, 1'b0};
        neg_bits = '0;
        for (int row = 0; row < 9; row++) begin
            logic [18:0] multiple;
            multiple = (sel_one_1[row] ? single : 19'd0) | (sel_two_1[row] ? double : 19'd0);
            multiple = sel_neg_1[row] ? ~multiple : multiple;
            rows[row] = W'({~multiple[18], multiple[17:0]}) << (2 * row);
            neg_bits[2*row] = sel_neg_1[row];
        end
        rows[9] = SIGN_ROW | neg_bits;

        case (shift_1)
            4'b0001: rows[10] = W'($signed({c_1, {12{round_1}}}));
            4'b0010: rows[10] = W'($signed({c_1, {14{round_1}}}));
            4'b0100: rows[10] = W'($signed({c_1, {15{round_1}}}));
            4'b1000: rows[10] = W'($signed({c_1, {16{round_1}}}));
            default: rows[10] = W'(c_1);
        endcase
    end

    // Stage 2: tree down to four rows
    logic [7:0][W-1:0] level_1;
    logic [5:0][W-1:0] level_2;
    logic [3:0][W-1:0] level_3;

    always_comb begin
        {level_1[1], level_1[0]} = compress(rows[0], rows[1], rows[2]);
        {level_1[3], level_1[2]} = compress(rows[3], rows[4], rows[5]);
        {level_1[5], level_1[4]} = compress(rows[6], rows[7], rows[8]);
        level_1[6] = rows[9];
        level_1[7] = rows[10];

        {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
        {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
        level_2[4] = level_1[6];
        level_2[5] = level_1[7];

        {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
        {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);
    end

    logic [3:0][W-1:0] rows_2;
    logic [3:0]        shift_2;
    logic [1:0]        clamp_2;

    always_ff @(posedge clk) begin
        rows_2 <= level_3;
        shift_2 <= shift_1;
        clamp_2 <= clamp_1;
    end

    // Stage 3: tree down to two rows
    logic [2:0][W-1:0] level_4;
    logic [1:0][W-1:0] level_5;

    always_comb begin
        {level_4[1], level_4[0]} = compress(rows_2[0], rows_2[1], rows_2[2]);
        level_4[2] = rows_2[3];
        {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
    end

    logic [1:0][W-1:0] rows_3;
    logic [3:0]        shift_3;
    logic [1:0]        clamp_3;

    always_ff @(posedge clk) begin
        rows_3 <= level_5;
        shift_3 <= shift_2;
        clamp_3 <= clamp_2;
    end

    // Stage 4: carry-select add, both upper sums formed beside the lower one.
    // The carry-in of the second upper sum is an extra low bit, so it becomes
    // one adder and not an adder followed by an incrementer.
    logic [18:0] sum_low;
    logic [17:0] sum_high;
    logic [18:0] sum_high_carry;

    always_comb begin
        sum_low = {1'b0, rows_3[0][17:0]} + {1'b0, rows_3[1][17:0]};
        sum_high = rows_3[0][W-1:18] + rows_3[1][W-1:18];
        sum_high_carry = {rows_3[0][W-1:18], 1'b1} + {rows_3[1][W-1:18], 1'b1};
    end

    logic [18:0] sum_low_4;
    logic [17:0] sum_high_4;
    logic [17:0] sum_high_carry_4;
    logic [3:0]  shift_4;
    logic [1:0]  clamp_4;

    always_ff @(posedge clk) begin
        sum_low_4 <= sum_low;
        sum_high_4 <= sum_high;
        sum_high_carry_4 <= sum_high_carry[18:1];
        shift_4 <= shift_3;
        clamp_4 <= clamp_3;
    end

    // Stage 5: carry select
    logic [W-1:0] sum_5;
    logic [3:0]   shift_5;
    logic [1:0]   clamp_5;

    always_ff @(posedge clk) begin
        sum_5 <= {sum_low_4[18] ? sum_high_carry_4 : sum_high_4, sum_low_4[17:0]};
        shift_5 <= shift_4;
        clamp_5 <= clamp_4;
    end

    // Stage 6: shift and clamp, with the overflow tests taken from the
    // unshifted sum so that they run beside the shift
    logic [47:0]  extended;
    logic [31:0]  shifted;
    logic         negative;
    logic         over_16;
    logic         over_14;
    logic         no_shift;

    always_comb begin
        no_shift = (shift_5 == 4'd0);
        extended = {{48-W{sum_5[W-1]}}, sum_5};
        shifted = ({32{shift_5[0]}} & extended[43:12])
                | ({32{shift_5[1]}} & extended[45:14])
                | ({32{shift_5[2]}} & extended[46:15])
                | ({32{shift_5[3]}} & extended[47:16])
                | ({32{no_shift}} & extended[31:0]);
        negative = sum_5[W-1];
        over_16 = (shift_5[0] & (sum_5[W-2:28] != '0))
                | (shift_5[1] & (sum_5[W-2:30] != '0))
                | (shift_5[2] & (sum_5[W-2:31] != '0))
                | (shift_5[3] & (sum_5[W-2:32] != '0))
                | (no_shift & (sum_5[W-2:16] != '0));
        over_14 = (shift_5[0] & (sum_5[W-2:26] != '0))
                | (shift_5[1] & (sum_5[W-2:28] != '0))
                | (shift_5[2] & (sum_5[W-2:29] != '0))
                | (shift_5[3] & (sum_5[W-2:30] != '0))
                | (no_shift & (sum_5[W-2:14] != '0));
    end

    always_ff @(posedge clk) begin
        case (clamp_5)
            2'b01: begin
                if (negative) begin
                    result <= 32'd0;
                end else if (over_16) begin
                    result <= 32'h0000ffff;
                end else begin
                    result <= {16'd0, shifted[15:0]};
                end
            end
            2'b11: begin
                if (negative) begin
                    result <= 32'd0;
                end else if (over_14) begin
                    result <= 32'h0000ffff;
                end else begin
                    result <= {16'd0, shifted[13:0], 2'b00};
                end
            end
            default: begin
                result <= shifted[31:0];
            end
        endcase
    end

endmodule
