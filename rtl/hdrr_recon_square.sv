// Square of one operand from a folded triangle of partial products, left in carry-save form
module hdrr_recon_square #(
    parameter int N      = 16,
    parameter bit SIGNED = 1'b0,
    parameter int P_W    = 32
) (
    input  logic [N-1:0]   x,
    output logic [P_W-1:0] sum,
    output logic [P_W-1:0] carry
);

    // A negative x is squared as its complement z = -x - 1, using
    // x * x = z * z + 2 * z + 1, so the triangle stays unsigned.
    localparam int M     = SIGNED ? N - 1 : N;
    localparam int HALF  = M / 2 + 1;
    localparam int FOLDS = (HALF < M) ? HALF : M;
    localparam int ROWS  = SIGNED ? FOLDS + 1 : FOLDS;

    logic [M-1:0] z;
    logic         negative;

    if (SIGNED) begin : gen_signed
        assign negative = x[N-1];
        assign z = x[M-1:0] ^ {M{negative}};
    end else begin : gen_unsigned
        assign negative = 1'b0;
        assign z = x;
    end

    // Triangle: row i holds z[i] at 2i and z[i] & z[j] at i + j + 1 for j > i.
    logic [M-1:0][P_W-1:0] triangle;

    for (genvar i = 0; i < M; i++) begin : gen_triangle
        wire [M-1:0]   pairs = z & {M{z[i]}};
        wire [P_W-1:0] diagonal = P_W'(z[i]) << (2 * i);
        wire [P_W-1:0] upper = P_W'(pairs >> (i + 1)) << (2 * i + 2);

        assign triangle[i] = diagonal | upper;
    end

    // Row i ends at bit i + M and row i + HALF starts above it, so the pair shares a row.
    logic [ROWS-1:0][P_W-1:0] rows;

    for (genvar i = 0; i < FOLDS; i++) begin : gen_fold
        if (i + HALF < M) begin : gen_pair
            assign rows[i] = triangle[i] | triangle[i+HALF];
        end else begin : gen_single
            assign rows[i] = triangle[i];
        end
    end

    if (SIGNED) begin : gen_correction
        assign rows[FOLDS] = P_W'({z & {M{negative}}, negative});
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
