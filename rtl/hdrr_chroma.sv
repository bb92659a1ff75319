// Chroma path from Y'post to U' and V'. The chroma-correction table is read at
// Y'post in the same cycles as the luma table. U*beta and V*beta are reduced
// from Booth partial products to carry-save form in cycle 8, and cycle 9 adds,
// shifts by 22 - FRAC_W and clamps.
module hdrr_chroma #(
    parameter int FRAC_W = 14
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic [9:0]               index,
    input  logic                     table_read,
    input  logic signed [10:0]       u,
    input  logic signed [10:0]       v,
    input  logic                     bank_sel,
    output logic signed [FRAC_W+1:0] u_scaled,
    output logic signed [FRAC_W+1:0] v_scaled,
    input  logic                     tse_ce,
    input  logic                     tse_we,
    input  logic [7:0]               tse_addr,
    input  logic [63:0]              tse_wdata
);

    localparam int PRODUCT_W = 26;

    // Radix-4 Booth rows of the unsigned 16-bit beta times a 10-bit signed
    // multiplier, five rows of PRODUCT_W bits. Each row has its sign bit
    // inverted, which leaves one constant for the sign extensions of all rows.
    // The +1 that completes a negative row goes into a free bit of the next
    // row, and the last one into the constant row.
    localparam logic [PRODUCT_W-1:0] SIGN_CONSTANT =
        PRODUCT_W'(-(2 ** 17 + 2 ** 19 + 2 ** 21 + 2 ** 23 + 2 ** 25));

    function automatic logic [6*PRODUCT_W-1:0] booth_rows(input logic [15:0] multiplicand,
                                                        input logic [9:0] multiplier);
        logic [10:0]            bits;
        logic                   one;
        logic                   two;
        logic                   negative;
        logic [17:0]            row;
        logic [6*PRODUCT_W-1:0] rows;

        bits = {multiplier, 1'b0};
        rows = '0;
        rows[5 * PRODUCT_W +: PRODUCT_W] = SIGN_CONSTANT;
        for (int k = 0; k < 5; k++) begin
            one = bits[2 * k] ^ bits[2 * k + 1];
            two = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k])
                | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
            negative = bits[2 * k + 2];
            row = ({18{one}} & {2'b00, multiplicand})
                | ({18{two}} & {1'b0, multiplicand, 1'b0});
            row = row ^ {18{negative}};
            rows[k * PRODUCT_W + 2 * k +: 18] = {~row[17], row[16:0]};
            rows[(k + 1) * PRODUCT_W + 2 * k] = negative;
        end
        return rows;
    endfunction

    function automatic logic [2*PRODUCT_W-1:0] compress(input logic [PRODUCT_W-1:0] x,
                                                        input logic [PRODUCT_W-1:0] y,
                                                        input logic [PRODUCT_W-1:0] z);
        logic [PRODUCT_W-1:0] sum;
        logic [PRODUCT_W-1:0] carry;

        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    // Six rows to two in three carry-save levels
    function automatic logic [2*PRODUCT_W-1:0] scale(input logic [15:0] beta,
                                                     input logic [9:0] multiplier);
        logic [6*PRODUCT_W-1:0] rows;
        logic [4*PRODUCT_W-1:0] level1;
        logic [3*PRODUCT_W-1:0] level2;

        rows = booth_rows(beta, multiplier);
        level1[0 +: 2*PRODUCT_W] = compress(rows[0 +: PRODUCT_W], rows[PRODUCT_W +: PRODUCT_W],
                                            rows[2*PRODUCT_W +: PRODUCT_W]);
        level1[2*PRODUCT_W +: 2*PRODUCT_W] = compress(rows[3*PRODUCT_W +: PRODUCT_W],
                                                      rows[4*PRODUCT_W +: PRODUCT_W],
                                                      rows[5*PRODUCT_W +: PRODUCT_W]);
        level2[0 +: 2*PRODUCT_W] = compress(level1[0 +: PRODUCT_W], level1[PRODUCT_W +: PRODUCT_W],
                                            level1[2*PRODUCT_W +: PRODUCT_W]);
        level2[2*PRODUCT_W +: PRODUCT_W] = level1[3*PRODUCT_W +: PRODUCT_W];
        return compress(level2[0 +: PRODUCT_W], level2[PRODUCT_W +: PRODUCT_W],
                        level2[2*PRODUCT_W +: PRODUCT_W]);
    endfunction

    // Clamp of (U * beta) >> (22 - FRAC_W) to FRAC_W + 2 bits. The limits
    // +-2^(FRAC_W+1) after the shift are +-2^23 before it, whatever FRAC_W is.
    function automatic logic [FRAC_W+1:0] clamp_scaled(input logic [PRODUCT_W-1:0] product);
        if (product[25:23] == 3'b000 || product[25:23] == 3'b111) begin
            return product[23:22-FRAC_W];
        end else if (product[25]) begin
            return {1'b1, {(FRAC_W + 1){1'b0}}};
        end else begin
            return {1'b0, {(FRAC_W + 1){1'b1}}};
        end
    endfunction

    // Table banks
    logic [63:0] bank_a_data;
    logic [63:0] bank_b_data;

    // The active bank is read only where the luma path reads, for a word with
    // DE high.
    sram_256x64 u_bank_a (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_sel ? tse_ce : table_read),
        .we    (bank_sel & tse_we),
        .addr  (bank_sel ? tse_addr : index[9:2]),
        .wdata (tse_wdata),
        .rdata (bank_a_data)
    );

    sram_256x64 u_bank_b (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (bank_sel ? table_read : tse_ce),
        .we    (~bank_sel & tse_we),
        .addr  (bank_sel ? index[9:2] : tse_addr),
        .wdata (tse_wdata),
        .rdata (bank_b_data)
    );

    // DE delay line, cycles 6 to 8
    // table_read is DE of the word at cycle 5.
    logic [8:6] de_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            de_delay <= '0;
        end else begin
            de_delay <= {de_delay[7:6], table_read};
        end
    end

    // Stage clocks
    // As in the luma path, a stage that computes loads only for a word with DE
    // high, and the pure delays run on the free-running clock.
    logic beta_clk;
    logic partial_clk;
    logic clamp_clk;

    // Cycle 6: macro outputs
    // U and V fit in 10 bits, so their sign copies are dropped here.
    logic       bank_sel6;
    logic [1:0] entry6;
    logic [9:0] u6;
    logic [9:0] v6;

    always_ff @(posedge clk) begin
        entry6 <= index[1:0];
        u6 <= u[9:0];
        v6 <= v[9:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_sel6 <= 1'b0;
        end else begin
            bank_sel6 <= bank_sel;
        end
    end

    // Cycle 7: beta
    // The selects follow the macro outputs directly, as in the luma path.
    logic [63:0] table_word;
    logic [15:0] beta7;
    logic [9:0]  u7;
    logic [9:0]  v7;

    assign table_word = bank_sel6 ? bank_b_data : bank_a_data;

    clock_gate u_beta_gate (
        .clk     (clk),
        .en      (de_delay[6]),
        .scan_en (scan_en),
        .gclk    (beta_clk)
    );

    always_ff @(posedge beta_clk) begin
        beta7 <= table_word[16 * entry6 +: 16];
    end

    always_ff @(posedge clk) begin
        u7 <= u6;
        v7 <= v6;
    end

    // Cycle 8: carry-save products
    logic [PRODUCT_W-1:0] u_sum8;
    logic [PRODUCT_W-1:0] u_carry8;
    logic [PRODUCT_W-1:0] v_sum8;
    logic [PRODUCT_W-1:0] v_carry8;

    clock_gate u_partial_gate (
        .clk     (clk),
        .en      (de_delay[7]),
        .scan_en (scan_en),
        .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        {u_carry8, u_sum8} <= scale(beta7, u7);
        {v_carry8, v_sum8} <= scale(beta7, v7);
    end

    // Cycle 9: U' and V'
    logic [PRODUCT_W-1:0] u_product;
    logic [PRODUCT_W-1:0] v_product;

    assign u_product = u_sum8 + u_carry8;
    assign v_product = v_sum8 + v_carry8;

    clock_gate u_clamp_gate (
        .clk     (clk),
        .en      (de_delay[8]),
        .scan_en (scan_en),
        .gclk    (clamp_clk)
    );

    always_ff @(posedge clamp_clk) begin
        u_scaled <= clamp_scaled(u_product);
        v_scaled <= clamp_scaled(v_product);
    end

endmodule
