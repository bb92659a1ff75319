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

    // Each level is one process on its own rows, which keeps event-driven
    // simulators from re-evaluating the whole tree on every bit change.
    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int COUNT  = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT   = COUNT - GROUPS;

        logic [COUNT-1:0][WIDTH-1:0] level_in;
        logic [NEXT-1:0][WIDTH-1:0]  level_out;

        if (level == 0) begin : gen_first
            assign level_in = rows;
        end else begin : gen_next
            assign level_in = gen_level[level-1].level_out;
        end

        always_comb begin
            for (int group = 0; group < GROUPS; group++) begin
                level_out[2*group] = level_in[3*group] ^ level_in[3*group+1] ^ level_in[3*group+2];
                level_out[2*group+1] = ((level_in[3*group] & level_in[3*group+1])
                                        | (level_in[3*group] & level_in[3*group+2])
                                        | (level_in[3*group+1] & level_in[3*group+2])) << 1;
            end
            for (int row = 3 * GROUPS; row < COUNT; row++) begin
                level_out[row-GROUPS] = level_in[row];
            end
        end

        if (level == LEVELS - 1) begin : gen_last
            assign sum = level_out[0];
            assign carry = level_out[1];
        end
    end

endmodule
