// Luma path from the buffer word to the luma table value. The injection term
// a*U + b*V is built from Booth partial products and reduced to carry-save
// form in cycle 4, and cycle 5 adds Y', takes the sign of the term and clamps.
// The table has two banks, the active one read by the pixel path and the idle
// one open to the table synthesis engine.
module hdrr_luma (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [32:0]        word,
    input  logic               word_valid,
    input  logic               active_valid,
    input  logic [15:0]        inj_a,
    input  logic [15:0]        inj_b,
    input  logic               bank_sel,
    output logic [9:0]         index,
    output logic               table_read,
    output logic signed [10:0] u,
    output logic signed [10:0] v,
    output logic [2:0]         sync,
    output logic               valid,
    output logic [15:0]        value,
    input  logic               tse_ce,
    input  logic               tse_we,
    input  logic [7:0]         tse_addr,
    input  logic [63:0]        tse_wdata,
    output logic [63:0]        tse_rdata
);

    localparam int SUM_W = 27;

    // Radix-4 Booth rows of a 16-bit signed multiplicand times a 10-bit signed
    // multiplier, five rows of SUM_W bits. Each row has its sign bit inverted,
    // which leaves a constant for the sign extensions of all rows. The +1 that
    // completes a negative row goes into a free bit of the next row, and the
    // last one comes back in the top bit.
    function automatic logic [5*SUM_W:0] booth_rows(input logic [15:0] multiplicand,
                                                    input logic [9:0] multiplier);
        logic [10:0]        bits;
        logic               one;
        logic               two;
        logic               negative;
        logic [16:0]        row;
        logic [5*SUM_W:0]   rows;

        bits = {multiplier, 1'b0};
        rows = '0;
        for (int k = 0; k < 5; k++) begin
            one = bits[2 * k] ^ bits[2 * k + 1];
            two = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k])
                | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
            negative = bits[2 * k + 2];
            row = ({17{one}} & {multiplicand[15], multiplicand})
                | ({17{two}} & {multiplicand, 1'b0});
            row = row ^ {17{negative}};
            rows[k * SUM_W + 2 * k +: 17] = {~row[16], row[15:0]};
            if (k < 4) begin
                rows[(k + 1) * SUM_W + 2 * k] = negative;
            end else begin
                rows[5 * SUM_W] = negative;
            end
        end
        return rows;
    endfunction

    function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] x,
                                                    input logic [SUM_W-1:0] y,
                                                    input logic [SUM_W-1:0] z);
        logic [SUM_W-1:0] sum;
        logic [SUM_W-1:0] carry;

        sum = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {carry, sum};
    endfunction

    // Cycle 3: fields of the word
    // word_valid is not needed here, because a blank word has DE low.
    logic [9:0]        luma3;
    logic signed [9:0] u3;
    logic signed [9:0] v3;
    logic [2:0]        sync3;

    always_ff @(posedge clk) begin
        luma3 <= word[9:0];
        u3 <= {~word[19], word[18:10]};
        v3 <= {~word[29], word[28:20]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sync3 <= '0;
        end else begin
            sync3 <= word[32:30];
        end
    end

    // Stage clocks
    // A stage that computes loads only for a word with DE high and holds the
    // last active word through blanking, which is safe because the lanes send
    // 0 for blank words. Each gate's enable is the DE bit one cycle earlier,
    // straight from a sync register. The word's fields at cycle 3, the pure
    // delays and the sync and valid bits stay on the free-running clock.
    logic product_clk;
    logic index_clk;
    logic value_clk;

    // Cycle 4: partial products of a*U + b*V
    // Four carry-save levels take the eleven rows down to three, and the fifth
    // level is left to cycle 5 because inj_a and inj_b come a long way.
    localparam logic [SUM_W-1:0] SIGN_CONSTANT =
        SUM_W'(-(2 * (2 ** 16 + 2 ** 18 + 2 ** 20 + 2 ** 22 + 2 ** 24)));

    logic [5*SUM_W:0]      rows_a;
    logic [5*SUM_W:0]      rows_b;
    logic [SUM_W-1:0]      last_row;
    logic [7:0][SUM_W-1:0] level1;
    logic [5:0][SUM_W-1:0] level2;
    logic [3:0][SUM_W-1:0] level3;
    logic [2:0][SUM_W-1:0] level4;

    assign rows_a = booth_rows(inj_a, u3);
    assign rows_b = booth_rows(inj_b, v3);

    // The last +1 of each product both weigh 2^8, so their sum goes in as two bits.
    assign last_row = SIGN_CONSTANT
                    | (SUM_W'({rows_a[5*SUM_W] & rows_b[5*SUM_W], rows_a[5*SUM_W] ^ rows_b[5*SUM_W]}) << 8);

    assign {level1[1], level1[0]} = compress(rows_a[0 +: SUM_W], rows_a[SUM_W +: SUM_W], rows_a[2*SUM_W +: SUM_W]);
    assign {level1[3], level1[2]} = compress(rows_a[3*SUM_W +: SUM_W], rows_a[4*SUM_W +: SUM_W], last_row);
    assign {level1[5], level1[4]} = compress(rows_b[0 +: SUM_W], rows_b[SUM_W +: SUM_W], rows_b[2*SUM_W +: SUM_W]);
    assign level1[6] = rows_b[3*SUM_W +: SUM_W];
    assign level1[7] = rows_b[4*SUM_W +: SUM_W];
    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    assign level2[4] = level1[6];
    assign level2[5] = level1[7];
    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];

    logic [2:0][SUM_W-1:0] product4;
    logic [9:0]            luma4;
    logic signed [9:0]     u4;
    logic signed [9:0]     v4;
    logic [2:0]            sync4;
    logic                  valid4;

    clock_gate u_product_gate (
        .clk     (clk),
        .en      (sync3[0]),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product4 <= level4;
    end

    always_ff @(posedge clk) begin
        luma4 <= luma3;
        u4 <= u3;
        v4 <= v3;
    end

    // The new variable set arrives in the cycle after the first active word
    // has reached cycle 2, so it is sampled here and not earlier.
    always_ff @(posedge clk) begin
        if (rst) begin
            sync4 <= '0;
            valid4 <= 1'b0;
        end else begin
            sync4 <= sync3;
            valid4 <= sync3[0] & active_valid;
        end
    end

    // Cycle 5: Y'post
    // Y' goes into the carry-save sum, so Y' + s comes out of one adder while a
    // second adder beside it gives the sign of s.
    logic [SUM_W-1:0] product_sum;
    logic [SUM_W-1:0] product_carry;
    logic [SUM_W-1:0] luma_sum;
    logic [SUM_W-1:0] luma_carry;
    logic [SUM_W-1:0] product;
    logic [SUM_W-1:0] luma_plus_product;
    logic [12:0]      luma_plus_s;
    logic [9:0]       index_next;

    assign {product_carry, product_sum} = compress(product4[0], product4[1], product4[2]);
    assign {luma_carry, luma_sum} = compress(product_sum, product_carry, SUM_W'(luma4) << 14);
    assign product = product_sum + product_carry;
    assign luma_plus_product = luma_sum + luma_carry;
    assign luma_plus_s = luma_plus_product[SUM_W-1:14];

    assign index_next = product[SUM_W-1] ? luma4
                      : (luma_plus_s[12:10] != 3'd0) ? 10'd1023
                      : luma_plus_s[9:0];

    clock_gate u_index_gate (
        .clk     (clk),
        .en      (sync4[0]),
        .scan_en (scan_en),
        .gclk    (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index <= index_next;
    end

    always_ff @(posedge clk) begin
        u <= {u4[9], u4};
        v <= {v4[9], v4};
    end

    logic [2:0] sync5;
    logic       valid5;

    always_ff @(posedge clk) begin
        if (rst) begin
            sync5 <= '0;
            valid5 <= 1'b0;
        end else begin
            sync5 <= sync4;
            valid5 <= valid4;
        end
    end

    // Table banks
    // The active bank is read at index[9:2] only for a word with DE high, the
    // only words whose table value can reach a pin, and the engine's port goes
    // to the idle bank. In the other cycles the macro holds its last output,
    // which only blank words then carry down the path, and the lanes send 0
    // for them.
    logic [63:0] bank_a_data;
    logic [63:0] bank_b_data;

    assign table_read = sync5[0];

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

    // Cycle 6: macro outputs
    logic       bank_sel6;
    logic [1:0] entry6;
    logic [2:0] sync6;
    logic       valid6;

    always_ff @(posedge clk) begin
        entry6 <= index[1:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_sel6 <= 1'b0;
            sync6 <= '0;
            valid6 <= 1'b0;
        end else begin
            bank_sel6 <= bank_sel;
            sync6 <= sync5;
            valid6 <= valid5;
        end
    end

    // Cycle 7: bank and entry select
    // The selects follow the macro outputs directly, because the table read and
    // the entry select share one cycle in the pipeline.
    logic [63:0] table_word;

    assign table_word = bank_sel6 ? bank_b_data : bank_a_data;
    assign tse_rdata = bank_sel6 ? bank_a_data : bank_b_data;

    clock_gate u_value_gate (
        .clk     (clk),
        .en      (sync6[0]),
        .scan_en (scan_en),
        .gclk    (value_clk)
    );

    always_ff @(posedge value_clk) begin
        value <= table_word[16 * entry6 +: 16];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sync <= '0;
            valid <= 1'b0;
        end else begin
            sync <= sync6;
            valid <= valid6;
        end
    end

endmodule
