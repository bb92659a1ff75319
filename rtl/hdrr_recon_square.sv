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
    // Row i ends at bit i + M and row i + HALF starts above it, so the pair
    // shares a row.
    logic [M-1:0][M-1:0]   pairs;
    logic [M-1:0][P_W-1:0] triangle;
    logic [ROWS-1:0][P_W-1:0] rows;

    always_comb begin
        for (int i = 0; i < M; i++) begin
            pairs[i] = z & {M{z[i]}};
        end
    end

    always_comb begin
        for (int i = 0; i < M; i++) begin
            triangle[i] = (P_W'(z[i]) << (2 * i)) | ((P_W'(pairs[i]) >> (i + 1)) << (2 * i + 2));
        end
    end

    always_comb begin
        for (int i = 0; i < FOLDS; i++) begin
            rows[i] = (i + HALF < M) ? triangle[i] | triangle[i+HALF] : triangle[i];
        end
        if (SIGNED) begin
            rows[ROWS-1] = P_W'({z & {M{negative}}, negative});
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
