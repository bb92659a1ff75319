// Table engine divider: min(65535, numerator / denominator), 65535 when the denominator is 0
// A non-restoring divider with one quotient bit a stage. Each stage adds or
// subtracts the denominator as the sign of the previous remainder says, and
// the remainder stays within plus or minus the denominator, so 17 bits hold
// it. The quotient saturates when the upper numerator half is not below the
// denominator, which covers a zero denominator too. A division can start every
// cycle, and its quotient is valid 17 cycles after the operands are presented.
module hdrr_tse_div (
    input  logic        clk,
    input  logic [31:0] numerator,
    input  logic [15:0] denominator,
    output logic [15:0] quotient
);

    // Operands
    logic [31:0] numerator_0;
    logic [15:0] denominator_0;

    always_ff @(posedge clk) begin
        numerator_0 <= numerator;
        denominator_0 <= denominator;
    end

    // Stage 1: first subtraction and saturation
    logic [17:0] first_remainder;

    always_comb begin
        first_remainder = {1'b0, numerator_0[31:15]} - {2'b00, denominator_0};
    end

    // Each stage holds the partial remainder, the denominator, and the
    // numerator bits still to come followed by the quotient bits found so far.
    logic [15:1][16:0] remainder;
    logic [15:1][15:0] divisor;
    logic [16:1][15:0] bits;
    logic [16:1]       saturated;

    always_ff @(posedge clk) begin
        remainder[1] <= first_remainder[16:0];
        divisor[1] <= denominator_0;
        bits[1] <= {numerator_0[14:0], ~first_remainder[17]};
        saturated[1] <= (numerator_0[31:16] >= denominator_0);
    end

    // Stages 2 to 16
    for (genvar stage = 2; stage <= 16; stage++) begin : g_stage
        logic [16:0] shifted;
        logic [16:0] sum;
        logic [17:0] difference;
        logic [16:0] next_remainder;

        // Both results are formed and the sign picks one at the end, which
        // keeps the sign's fanout off the carry chain. The difference adds
        // the complement with its +1 as an extra low bit, and the pick is
        // written as gates, so synthesis keeps the two adders apart.
        always_comb begin
            shifted = {remainder[stage-1][15:0], bits[stage-1][15]};
            sum = shifted + {1'b0, divisor[stage-1]};
            difference = {shifted, 1'b1} + {1'b1, ~divisor[stage-1], 1'b1};
            next_remainder = ({17{remainder[stage-1][16]}} & sum)
                           | ({17{~remainder[stage-1][16]}} & difference[17:1]);
        end

        always_ff @(posedge clk) begin
            bits[stage] <= {bits[stage-1][14:0], ~next_remainder[16]};
            saturated[stage] <= saturated[stage-1];
        end

        // The last stage keeps only the quotient
        if (stage < 16) begin : g_carry
            always_ff @(posedge clk) begin
                remainder[stage] <= next_remainder;
                divisor[stage] <= divisor[stage-1];
            end
        end
    end

    assign quotient = bits[16] | {16{saturated[16]}};

endmodule
