// Radix-4 Booth product of two signed operands, left in carry-save form
module hdrr_recon_booth #(
    parameter int          X_W    = 16,
    parameter int          Y_W    = 16,
    parameter int          P_W    = 32,
    parameter logic [63:0] OFFSET = 0
) (
    input  logic [X_W-1:0] x,
    input  logic [Y_W-1:0] y,
    output logic [P_W-1:0] sum,
    output logic [P_W-1:0] carry
);

    // The narrower operand is recoded, so the negation bits always sit below
    // the constant that replaces the sign extension and can share its row.
    localparam int A_W    = (X_W >= Y_W) ? X_W : Y_W;
    localparam int B_W    = (X_W >= Y_W) ? Y_W : X_W;
    localparam int DIGITS = (B_W + 1) / 2;

    function automatic logic [P_W-1:0] negate_mask();
        logic [P_W-1:0] mask;
        mask = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (2 * digit < P_W) begin
                mask[2*digit] = 1'b1;
            end
        end
        return mask;
    endfunction

    // Each row's sign bit is inverted, and the sum of the -2^(A_W+2j) left
    // over is added once as a constant.
    function automatic logic [P_W-1:0] sign_constant();
        logic [P_W-1:0] value;
        logic [P_W-1:0] one;
        value = OFFSET[P_W-1:0];
        one = 1;
        for (int digit = 0; digit < DIGITS; digit++) begin
            if (A_W + 2 * digit < P_W) begin
                value = value - (one << (A_W + 2 * digit));
            end
        end
        return value;
    endfunction

    localparam logic [P_W-1:0] NEGATE_MASK = negate_mask();
    localparam logic [P_W-1:0] CONSTANT    = sign_constant();
    localparam bit             SHARED      = (CONSTANT & NEGATE_MASK) == '0;
    localparam int             ROWS        = DIGITS + (SHARED ? 1 : 2);

    // Operands
    logic signed [A_W-1:0]      multiplicand;
    logic signed [B_W-1:0]      multiplier;
    logic signed [2*DIGITS-1:0] multiplier_wide;
    logic [2*DIGITS:0]          window;
    logic signed [A_W:0]        single;
    logic signed [A_W:0]        double;

    if (X_W >= Y_W) begin : gen_recode_y
        assign multiplicand = x;
        assign multiplier = y;
    end else begin : gen_recode_x
        assign multiplicand = y;
        assign multiplier = x;
    end

    assign multiplier_wide = (2 * DIGITS)'(multiplier);
    assign window = {multiplier_wide, 1'b0};
    assign single = (A_W + 1)'(multiplicand);
    assign double = {multiplicand, 1'b0};

    // Partial products
    localparam logic [A_W:0] SIGN_BIT = 1 << A_W;

    logic [DIGITS-1:0]        take_single;
    logic [DIGITS-1:0]        take_double;
    logic [DIGITS-1:0]        negate;
    logic [DIGITS-1:0][A_W:0] partial;
    logic [P_W-1:0]           negate_bits;
    logic [ROWS-1:0][P_W-1:0] rows;

    always_comb begin
        negate_bits = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            take_single[digit] = window[2*digit+1] ^ window[2*digit];
            take_double[digit] = window[2*digit+:3] == 3'b100 || window[2*digit+:3] == 3'b011;
            negate[digit] = window[2*digit+2];
            negate_bits[2*digit] = window[2*digit+2];
        end
    end

    always_comb begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            partial[digit] = ({(A_W + 1){take_single[digit]}} & single) | ({(A_W + 1){take_double[digit]}} & double);
            partial[digit] = partial[digit] ^ {(A_W + 1){negate[digit]}} ^ SIGN_BIT;
        end
    end

    always_comb begin
        for (int digit = 0; digit < DIGITS; digit++) begin
            rows[digit] = P_W'(partial[digit]) << (2 * digit);
        end
        if (SHARED) begin
            rows[DIGITS] = negate_bits | CONSTANT;
        end else begin
            rows[DIGITS] = negate_bits;
            rows[ROWS-1] = CONSTANT;
        end
    end

    // Reduction
    hdrr_recon_csa #(
        .ROWS  (ROWS),
        .WIDTH (P_W)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
