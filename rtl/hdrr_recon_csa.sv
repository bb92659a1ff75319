// Carry-save reduction of equal-width rows to a sum and a carry row
module hdrr_recon_csa #(
    parameter int ROWS  = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // Every level turns each group of three rows into two and passes the rest.
    function automatic int rows_after(int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

    assign tree[0] = rows;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT   = COUNT - GROUPS;

        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
            wire [WIDTH-1:0] a = tree[level][3*group];
            wire [WIDTH-1:0] b = tree[level][3*group+1];
            wire [WIDTH-1:0] c = tree[level][3*group+2];
            wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

            assign tree[level+1][2*group] = a ^ b ^ c;
            assign tree[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
            assign tree[level+1][row-GROUPS] = tree[level][row];
        end

        for (genvar row = NEXT; row < ROWS; row++) begin : gen_unused
            assign tree[level+1][row] = '0;
        end
    end

    assign sum = tree[LEVELS][0];
    assign carry = tree[LEVELS][1];

endmodule
