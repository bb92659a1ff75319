// Reconstruction: scaled chroma and luma value to linear RGB
//
// We form T from the scaled chroma, then run both branches side by side: an
// exact digit-recurrence square root of One - T for T <= One, and an
// interpolated 1/sqrt(T) that scales U' and V' for T > One. The kept branch
// goes through the 3x3 matrix, is squared and is scaled by the luma value.
// Every product is split into a carry-save stage and an adder stage, and the
// sync and valid bits run down a delay line beside the data.
module hdrr_recon #(
    parameter int FRAC_W = 14
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic signed [FRAC_W+1:0] u_scaled,
    input  logic signed [FRAC_W+1:0] v_scaled,
    input  logic [15:0]              luma_value,
    input  logic [2:0]               sync_in,
    input  logic                     valid_in,
    input  logic [2:0][15:0]         k_coef,
    input  logic [8:0][15:0]         m_coef,
    output logic [15:0]              red,
    output logic [15:0]              green,
    output logic [15:0]              blue,
    output logic [2:0]               sync_out,
    output logic                     valid_out
);

    localparam int F = FRAC_W;
    localparam int G = F - 5;

    // Sync and valid delay line, cycles 8 to 29
    logic [29:8][2:0] sync_delay;
    logic [29:8]      valid_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            sync_delay <= '0;
            valid_delay <= '0;
        end else begin
            sync_delay <= {sync_delay[28:8], sync_in};
            valid_delay <= {valid_delay[28:8], valid_in};
        end
    end

    assign sync_out = sync_delay[29];
    assign valid_out = valid_delay[29];

    // Stage clocks, cycles 10 to 29
    // A stage that computes loads only for a word with DE high and holds the
    // last active word through blanking, which is safe because the lanes send
    // 0 for blank words. The gate of cycle N takes DE straight from
    // sync_delay[N-1]. The delay lines of the luma value, U', V', the branch
    // flags, the radicand, the table base and the interpolation fraction are
    // pure delays and stay on the free-running clock.
    logic [29:10] stage_clk;

    for (genvar cycle = 10; cycle < 30; cycle++) begin : gen_stage_gate
        clock_gate u_gate (
            .clk     (clk),
            .en      (sync_delay[cycle-1][0]),
            .scan_en (scan_en),
            .gclk    (stage_clk[cycle])
        );
    end

    // Luma value delay, cycles 8 to 26
    logic [26:8][15:0] luma_delay;

    always_ff @(posedge clk) begin
        luma_delay <= {luma_delay[25:8], luma_value};
    end

    // U' and V' delay, cycles 10 to 20
    logic [20:10][F+1:0] u_delay;
    logic [20:10][F+1:0] v_delay;

    always_ff @(posedge clk) begin
        u_delay <= {u_delay[19:10], u_scaled};
        v_delay <= {v_delay[19:10], v_scaled};
    end

    // Chroma products, cycle 10
    logic [2*F+3:0] uv_sum_next;
    logic [2*F+3:0] uv_carry_next;
    logic [2*F+2:0] uu_sum_next;
    logic [2*F+2:0] uu_carry_next;
    logic [2*F+2:0] vv_sum_next;
    logic [2*F+2:0] vv_carry_next;

    hdrr_recon_booth #(
        .X_W (F + 2),
        .Y_W (F + 2),
        .P_W (2 * F + 4)
    ) u_uv_product (
        .x     (u_scaled),
        .y     (v_scaled),
        .sum   (uv_sum_next),
        .carry (uv_carry_next)
    );

    hdrr_recon_square #(
        .N      (F + 2),
        .SIGNED (1'b1),
        .P_W    (2 * F + 3)
    ) u_uu_square (
        .x     (u_scaled),
        .sum   (uu_sum_next),
        .carry (uu_carry_next)
    );

    hdrr_recon_square #(
        .N      (F + 2),
        .SIGNED (1'b1),
        .P_W    (2 * F + 3)
    ) u_vv_square (
        .x     (v_scaled),
        .sum   (vv_sum_next),
        .carry (vv_carry_next)
    );

    logic [2*F+3:0] uv_sum;
    logic [2*F+3:0] uv_carry;
    logic [2*F+2:0] uu_sum;
    logic [2*F+2:0] uu_carry;
    logic [2*F+2:0] vv_sum;
    logic [2*F+2:0] vv_carry;

    always_ff @(posedge stage_clk[10]) begin
        uv_sum <= uv_sum_next;
        uv_carry <= uv_carry_next;
        uu_sum <= uu_sum_next;
        uu_carry <= uu_carry_next;
        vv_sum <= vv_sum_next;
        vv_carry <= vv_carry_next;
    end

    // UV, UU and VV, cycle 11
    logic [2*F+3:0] uv_full;
    logic [2*F+2:0] uu_full;
    logic [2*F+2:0] vv_full;
    logic [F+3:0]   uv;
    logic [F+2:0]   uu;
    logic [F+2:0]   vv;

    assign uv_full = uv_sum + uv_carry;
    assign uu_full = uu_sum + uu_carry;
    assign vv_full = vv_sum + vv_carry;

    always_ff @(posedge stage_clk[11]) begin
        uv <= uv_full[2*F+3:F];
        uu <= uu_full[2*F+2:F];
        vv <= vv_full[2*F+2:F];
    end

    // k products, cycle 12
    logic [2:0][F+19:0] k_sum_next;
    logic [2:0][F+19:0] k_carry_next;

    hdrr_recon_booth #(
        .X_W (F + 4),
        .Y_W (16),
        .P_W (F + 20)
    ) u_k0_product (
        .x     (uv),
        .y     (k_coef[0]),
        .sum   (k_sum_next[0]),
        .carry (k_carry_next[0])
    );

    hdrr_recon_booth #(
        .X_W (F + 4),
        .Y_W (16),
        .P_W (F + 20)
    ) u_k1_product (
        .x     ({1'b0, uu}),
        .y     (k_coef[1]),
        .sum   (k_sum_next[1]),
        .carry (k_carry_next[1])
    );

    hdrr_recon_booth #(
        .X_W (F + 4),
        .Y_W (16),
        .P_W (F + 20)
    ) u_k2_product (
        .x     ({1'b0, vv}),
        .y     (k_coef[2]),
        .sum   (k_sum_next[2]),
        .carry (k_carry_next[2])
    );

    logic [5:0][F+19:0] k_partial;

    always_ff @(posedge stage_clk[12]) begin
        k_partial <= {k_carry_next, k_sum_next};
    end

    // T before clamping, cycle 13
    logic [F+19:0] t_total_sum;
    logic [F+19:0] t_total_carry;
    logic [F+19:0] t_total;
    logic [F+6:0]  t_raw;

    hdrr_recon_csa #(
        .ROWS  (6),
        .WIDTH (F + 20)
    ) u_t_tree (
        .rows  (k_partial),
        .sum   (t_total_sum),
        .carry (t_total_carry)
    );

    assign t_total = t_total_sum + t_total_carry;

    always_ff @(posedge stage_clk[13]) begin
        t_raw <= t_total[F+19:13];
    end

    // T, branch flags and One - T, cycle 14
    logic         t_negative;
    logic         t_over;
    logic [F+1:0] t_value_next;
    logic         small_next;
    logic         full_next;
    logic [F-1:0] t_low_negated;

    assign t_negative = t_raw[F+6];
    assign t_over = |t_raw[F+5:F+2];
    assign t_value_next = t_negative ? '0 : (t_over ? '1 : t_raw[F+1:0]);
    assign small_next = t_negative || (t_raw[F+5:F+1] == '0 && (!t_raw[F] || t_raw[F-1:0] == '0));
    assign full_next = t_negative || t_raw == '0;
    assign t_low_negated = -t_raw[F-1:0];

    logic [F+1:0] t_value;
    logic         small14;
    logic         full14;
    logic [F-1:0] radicand14;

    always_ff @(posedge stage_clk[14]) begin
        t_value <= t_value_next;
        small14 <= small_next;
        full14 <= full_next;
        radicand14 <= full_next ? '0 : t_low_negated;
    end

    // Branch flags and radicand delay, cycles 15 to 20
    logic [20:15]        small_delay;
    logic [20:15]        full_delay;
    logic [20:15][F-1:0] radicand_delay;
    logic [20:14][F-1:0] radicand_stage;

    always_ff @(posedge clk) begin
        small_delay <= {small_delay[19:15], small14};
        full_delay <= {full_delay[19:15], full14};
        radicand_delay <= {radicand_delay[19:15], radicand14};
    end

    assign radicand_stage = {radicand_delay, radicand14};

    // Square root of (One - T) << F, cycles 15 to 21
    //
    // Restoring digit recurrence, one root bit a step. A step costs about
    // 250 ps at the slow corner, narrow or wide, so a stage holds two. The
    // narrow first steps take up the odd ones in cycle 15, and below FRAC_W 16
    // cycle 21 keeps only the last step, a compare, in front of the branch
    // select. One - T = One is carried as the full flag and becomes the root's
    // top bit.
    localparam int LAST_STEPS = (F > 15) ? 2 : 1;

    function automatic int first_step(int stage);
        if (stage == 0) begin
            return 0;
        end
        return F - 10 - LAST_STEPS + 2 * (stage - 1);
    endfunction

    function automatic bit stage_starts(int step);
        bit starts;
        starts = 1'b0;
        for (int stage = 1; stage < 7; stage++) begin
            if (first_step(stage) == step) begin
                starts = 1'b1;
            end
        end
        return starts;
    endfunction

    function automatic int stage_of(int step);
        int found;
        found = 0;
        for (int stage = 1; stage < 7; stage++) begin
            if (first_step(stage) <= step) begin
                found = stage;
            end
        end
        return found;
    endfunction

    for (genvar step = 0; step < F; step++) begin : gen_root_step
        localparam int STAGE = stage_of(step);
        localparam int PAIR = 2 * (F - 1 - step);

        logic [step:0]   remainder;
        logic [step:0]   root;
        logic [2*F-1:0]  radicand;
        logic [step+2:0] trial;
        logic [step+2:0] subtrahend;
        logic [step+3:0] difference;
        logic            fits;
        logic [step+1:0] remainder_next;
        logic [step+1:0] root_next;

        if (step == 0) begin : gen_first
            assign remainder = '0;
            assign root = '0;
        end else if (stage_starts(step)) begin : gen_held
            always_ff @(posedge stage_clk[14+STAGE]) begin
                remainder <= gen_root_step[step-1].remainder_next;
                root <= gen_root_step[step-1].root_next;
            end
        end else begin : gen_chained
            assign remainder = gen_root_step[step-1].remainder_next;
            assign root = gen_root_step[step-1].root_next;
        end

        assign radicand = {radicand_stage[14+STAGE], {F{1'b0}}};
        assign trial = {remainder, radicand[PAIR+1:PAIR]};
        assign subtrahend = {root, 2'b01};
        assign difference = {1'b0, trial} - {1'b0, subtrahend};
        assign fits = !difference[step+3];
        assign remainder_next = fits ? difference[step+1:0] : trial[step+1:0];
        assign root_next = {root, fits};
    end

    // Interpolation table of 1/sqrt(T), built from the formula at elaboration
    function automatic logic [63:0] isqrt(logic [63:0] value);
        logic [63:0] root;
        logic [63:0] candidate;
        root = '0;
        for (int position = 31; position >= 0; position--) begin
            candidate = root | (64'd1 << position);
            if (candidate * candidate <= value) begin
                root = candidate;
            end
        end
        return root;
    endfunction

    function automatic logic [63:0] rsqrt_base(int index);
        return isqrt((64'd1 << (2 * F + 5)) / 64'(index));
    endfunction

    function automatic int delta_width();
        logic [63:0] largest;
        int width;
        largest = '0;
        for (int index = 32; index < 128; index++) begin
            if (rsqrt_base(index) - rsqrt_base(index + 1) > largest) begin
                largest = rsqrt_base(index) - rsqrt_base(index + 1);
            end
        end
        width = 0;
        while (largest >> width != 0) begin
            width = width + 1;
        end
        return width;
    endfunction

    localparam int DW = delta_width();

    function automatic logic [96*(F+1)-1:0] base_table();
        logic [96*(F+1)-1:0] table_value;
        for (int entry = 0; entry < 96; entry++) begin
            table_value[entry*(F+1)+:F+1] = (F + 1)'(rsqrt_base(entry + 32));
        end
        return table_value;
    endfunction

    function automatic logic [96*DW-1:0] delta_table();
        logic [96*DW-1:0] table_value;
        for (int entry = 0; entry < 96; entry++) begin
            table_value[entry*DW+:DW] = DW'(rsqrt_base(entry + 32) - rsqrt_base(entry + 33));
        end
        return table_value;
    endfunction

    localparam logic [96*(F+1)-1:0] BASE_TABLE  = base_table();
    localparam logic [96*DW-1:0]    DELTA_TABLE = delta_table();

    // Table read, cycle 15
    //
    // Index bit 5 is forced high below index 64 so that the unused entries
    // 0 to 31 (T <= One) alias entries 32 to 63 and the decode stays small.
    logic [6:0] t_index;
    logic [6:0] table_entry;
    logic [F:0]    base;
    logic [DW-1:0] delta;
    logic [G-1:0]  fraction;

    assign t_index = t_value[F+1:G];
    assign table_entry = {t_index[6], t_index[5] | !t_index[6], t_index[4:0]} - 7'd32;

    always_ff @(posedge stage_clk[15]) begin
        base <= BASE_TABLE[table_entry*(F+1)+:F+1];
        delta <= DELTA_TABLE[table_entry*DW+:DW];
    end

    always_ff @(posedge clk) begin
        fraction <= t_value[G-1:0];
    end

    // Interpolation product with rounding, cycle 16
    logic [G+DW-1:0] step_sum_next;
    logic [G+DW-1:0] step_carry_next;

    hdrr_recon_booth #(
        .X_W    (G + 1),
        .Y_W    (DW + 1),
        .P_W    (G + DW),
        .OFFSET (64'd1 << (G - 1))
    ) u_step_product (
        .x     ({1'b0, fraction}),
        .y     ({1'b0, delta}),
        .sum   (step_sum_next),
        .carry (step_carry_next)
    );

    logic [G+DW-1:0] step_sum;
    logic [G+DW-1:0] step_carry;
    logic [17:16][F:0] base_delay;

    always_ff @(posedge stage_clk[16]) begin
        step_sum <= step_sum_next;
        step_carry <= step_carry_next;
    end

    always_ff @(posedge clk) begin
        base_delay <= {base_delay[16], base};
    end

    // Interpolation step, cycle 17
    logic [G+DW-1:0] step_full;
    logic [DW-1:0]   correction;

    assign step_full = step_sum + step_carry;

    always_ff @(posedge stage_clk[17]) begin
        correction <= step_full[G+DW-1:G];
    end

    // r, cycle 18
    logic [F:0] rsqrt;

    always_ff @(posedge stage_clk[18]) begin
        rsqrt <= base_delay[17] - (F + 1)'(correction);
    end

    // U' and V' times r, cycle 19
    logic [2*F+1:0] ur_sum_next;
    logic [2*F+1:0] ur_carry_next;
    logic [2*F+1:0] vr_sum_next;
    logic [2*F+1:0] vr_carry_next;

    hdrr_recon_booth #(
        .X_W (F + 2),
        .Y_W (F + 2),
        .P_W (2 * F + 2)
    ) u_ur_product (
        .x     (u_delay[18]),
        .y     ({1'b0, rsqrt}),
        .sum   (ur_sum_next),
        .carry (ur_carry_next)
    );

    hdrr_recon_booth #(
        .X_W (F + 2),
        .Y_W (F + 2),
        .P_W (2 * F + 2)
    ) u_vr_product (
        .x     (v_delay[18]),
        .y     ({1'b0, rsqrt}),
        .sum   (vr_sum_next),
        .carry (vr_carry_next)
    );

    logic [2*F+1:0] ur_sum;
    logic [2*F+1:0] ur_carry;
    logic [2*F+1:0] vr_sum;
    logic [2*F+1:0] vr_carry;

    always_ff @(posedge stage_clk[19]) begin
        ur_sum <= ur_sum_next;
        ur_carry <= ur_carry_next;
        vr_sum <= vr_sum_next;
        vr_carry <= vr_carry_next;
    end

    // U' r and V' r, cycle 20
    logic [2*F+1:0] ur_full;
    logic [2*F+1:0] vr_full;
    logic [F+1:0]   u_rsqrt;
    logic [F+1:0]   v_rsqrt;

    assign ur_full = ur_sum + ur_carry;
    assign vr_full = vr_sum + vr_carry;

    always_ff @(posedge stage_clk[20]) begin
        u_rsqrt <= ur_full[2*F+1:F];
        v_rsqrt <= vr_full[2*F+1:F];
    end

    // Branch select, cycle 21
    logic [F:0]   s0;
    logic [F+1:0] u_kept;
    logic [F+1:0] v_kept;

    always_ff @(posedge stage_clk[21]) begin
        s0 <= small_delay[20] ? {full_delay[20], gen_root_step[F-1].root_next[F-1:0]} : '0;
        u_kept <= small_delay[20] ? u_delay[20] : u_rsqrt;
        v_kept <= small_delay[20] ? v_delay[20] : v_rsqrt;
    end

    // Matrix, squaring and luma scaling, cycles 22 to 29, one lane per colour
    for (genvar colour = 0; colour < 3; colour++) begin : gen_colour
        // Matrix products, cycle 22
        logic [2:0][F+18:0] product_sum_next;
        logic [2:0][F+18:0] product_carry_next;

        hdrr_recon_booth #(
            .X_W (F + 2),
            .Y_W (16),
            .P_W (F + 19)
        ) u_s0_product (
            .x     ({1'b0, s0}),
            .y     (m_coef[3*colour]),
            .sum   (product_sum_next[0]),
            .carry (product_carry_next[0])
        );

        hdrr_recon_booth #(
            .X_W (F + 2),
            .Y_W (16),
            .P_W (F + 19)
        ) u_u_product (
            .x     (u_kept),
            .y     (m_coef[3*colour+1]),
            .sum   (product_sum_next[1]),
            .carry (product_carry_next[1])
        );

        hdrr_recon_booth #(
            .X_W (F + 2),
            .Y_W (16),
            .P_W (F + 19)
        ) u_v_product (
            .x     (v_kept),
            .y     (m_coef[3*colour+2]),
            .sum   (product_sum_next[2]),
            .carry (product_carry_next[2])
        );

        logic [5:0][F+18:0] partial;

        always_ff @(posedge stage_clk[22]) begin
            partial <= {product_carry_next, product_sum_next};
        end

        // Matrix sum, cycle 23
        logic [F+18:0] total_sum;
        logic [F+18:0] total_carry;
        logic [F+18:0] total;
        logic [F+6:0]  mixed;

        hdrr_recon_csa #(
            .ROWS  (6),
            .WIDTH (F + 19)
        ) u_tree (
            .rows  (partial),
            .sum   (total_sum),
            .carry (total_carry)
        );

        assign total = total_sum + total_carry;

        always_ff @(posedge stage_clk[23]) begin
            mixed <= total[F+18:12];
        end

        // Clamp to [0, 2 One - 1], cycle 24
        logic [F:0] level;

        always_ff @(posedge stage_clk[24]) begin
            if (mixed[F+6]) begin
                level <= '0;
            end else if (|mixed[F+5:F+1]) begin
                level <= '1;
            end else begin
                level <= mixed[F:0];
            end
        end

        // Square, cycles 25 and 26
        logic [2*F+1:0] square_sum_next;
        logic [2*F+1:0] square_carry_next;

        hdrr_recon_square #(
            .N      (F + 1),
            .SIGNED (1'b0),
            .P_W    (2 * F + 2)
        ) u_square (
            .x     (level),
            .sum   (square_sum_next),
            .carry (square_carry_next)
        );

        logic [2*F+1:0] square_sum;
        logic [2*F+1:0] square_carry;
        logic [2*F+1:0] square_full;
        logic [F+1:0]   squared;

        always_ff @(posedge stage_clk[25]) begin
            square_sum <= square_sum_next;
            square_carry <= square_carry_next;
        end

        assign square_full = square_sum + square_carry;

        always_ff @(posedge stage_clk[26]) begin
            squared <= square_full[2*F+1:F];
        end

        // Luma scaling with rounding, cycles 27 to 29
        logic [F+17:0] scale_sum_next;
        logic [F+17:0] scale_carry_next;

        hdrr_recon_booth #(
            .X_W    (F + 3),
            .Y_W    (17),
            .P_W    (F + 18),
            .OFFSET (64'd1 << (F - 1))
        ) u_scale_product (
            .x     ({1'b0, squared}),
            .y     ({1'b0, luma_delay[26]}),
            .sum   (scale_sum_next),
            .carry (scale_carry_next)
        );

        logic [F+17:0] scale_sum;
        logic [F+17:0] scale_carry;
        logic [F+17:0] scale_full;
        logic [17:0]   scaled;
        logic [15:0]   result;

        always_ff @(posedge stage_clk[27]) begin
            scale_sum <= scale_sum_next;
            scale_carry <= scale_carry_next;
        end

        assign scale_full = scale_sum + scale_carry;

        always_ff @(posedge stage_clk[28]) begin
            scaled <= scale_full[F+17:F];
        end

        always_ff @(posedge stage_clk[29]) begin
            result <= (|scaled[17:16]) ? 16'hffff : scaled[15:0];
        end
    end

    assign red = gen_colour[0].result;
    assign green = gen_colour[1].result;
    assign blue = gen_colour[2].result;

endmodule
