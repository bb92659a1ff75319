// Table synthesis engine
// A start pulse runs a fixed schedule of four phases that builds the luma and
// chroma tables of the committed set into the idle banks: derived constants,
// the forward curve into the forward-curve memory, the inverse curve by a
// two-pointer walk, and the final tables. Phases 1 and 3 are modulo scheduled
// with one sample every 8 cycles, so the multiply-add and divider latencies
// overlap from sample to sample and every value is read at a fixed cycle.
module hdrr_tse #(
    parameter int NVARS = 69
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                start,
    input  logic [NVARS*16-1:0] vars,
    output logic                busy,
    output logic                done,
    output logic                luma_ce,
    output logic                luma_we,
    output logic [7:0]          luma_addr,
    output logic [63:0]         luma_wdata,
    input  logic [63:0]         luma_rdata,
    output logic                chroma_ce,
    output logic                chroma_we,
    output logic [7:0]          chroma_addr,
    output logic [63:0]         chroma_wdata
);

    localparam int MAC_LATENCY = 6;
    localparam int DIV_LATENCY = 17;

    // Phases
    localparam logic [2:0] IDLE      = 3'd0;
    localparam logic [2:0] CONSTANTS = 3'd1;
    localparam logic [2:0] FORWARD   = 3'd2;
    localparam logic [2:0] INVERSE   = 3'd3;
    localparam logic [2:0] TABLES    = 3'd4;

    // Phase lengths, each ending with the phase's last memory write
    localparam int CONSTANTS_CYCLES = 49;
    localparam int FORWARD_CYCLES   = 8235;
    localparam int INVERSE_CYCLES   = 4114;
    localparam int TABLES_CYCLES    = 8224;

    // Phase 0 times
    localparam int DG_ISSUE        = 0;
    localparam int INTERCEPT_ISSUE = 1;
    localparam int C2_ISSUE        = 2;
    localparam int DEPTH_ISSUE     = 7;
    localparam int XC_ISSUE        = 8;
    localparam int X0_ISSUE        = XC_ISSUE + DIV_LATENCY;
    localparam int FT_KNOT         = 10;
    localparam int SAT_KNOT        = 22;
    localparam int SLOPE_ISSUE     = 2;

    // Phase 2 times. Two reads fill the walk before 2,046 steps of two cycles.
    localparam int WALK_FIRST = 4;
    localparam int WALK_LAST  = WALK_FIRST + 2 * 2046 - 1;

    // Multiply-add operations
    localparam logic [4:0] OP_NONE      = 5'd0;
    localparam logic [4:0] OP_DG        = 5'd1;
    localparam logic [4:0] OP_INTERCEPT = 5'd2;
    localparam logic [4:0] OP_C2        = 5'd3;
    localparam logic [4:0] OP_DEPTH     = 5'd4;
    localparam logic [4:0] OP_X0        = 5'd5;
    localparam logic [4:0] OP_X1        = 5'd6;
    localparam logic [4:0] OP_XS        = 5'd7;
    localparam logic [4:0] OP_LINE      = 5'd8;
    localparam logic [4:0] OP_S2        = 5'd9;
    localparam logic [4:0] OP_BLEND     = 5'd10;
    localparam logic [4:0] OP_TUNE      = 5'd11;
    localparam logic [4:0] OP_H2        = 5'd12;
    localparam logic [4:0] OP_H1        = 5'd13;
    localparam logic [4:0] OP_H0        = 5'd14;
    localparam logic [4:0] OP_SAT       = 5'd15;
    localparam logic [4:0] OP_SAT_P     = 5'd16;

    // Committed variables
    logic [NVARS-1:0][15:0] set;
    logic [15:0]            black;
    logic [15:0]            white_scale;
    logic [15:0]            shadow_gain;
    logic [15:0]            highlight_gain;
    logic [15:0]            midtone_width;
    logic [9:0][15:0]       ft_x;
    logic [9:0][15:0]       ft_y;
    logic [5:0][15:0]       sat_x;
    logic [5:0][15:0]       sat_y;
    logic [15:0][15:0]      tf_c;
    logic [3:0]             ft_points;
    logic [2:0]             sat_points;

    assign set = vars;
    assign black = set[0];
    assign white_scale = set[1];
    assign shadow_gain = set[2];
    assign highlight_gain = set[3];
    assign midtone_width = set[4];
    assign ft_x = set[15:6];
    assign ft_y = set[25:16];
    assign sat_x = set[32:27];
    assign sat_y = set[38:33];
    assign tf_c = set[54:39];

    // Engine clock. The pipelines carry no valid bits, so after busy falls,
    // and after a reset, the clock runs on until the last operation has left
    // the multiply-add and the divider. Every register behind these gates
    // then holds the value it would keep on a free-running clock. The enable
    // and its count sit behind the gate that they open, which is safe because
    // both rest at zero once the window has passed.
    localparam int DRAIN_CYCLES = MAC_LATENCY + DIV_LATENCY;

    logic       engine_on;
    logic [4:0] drain_count;
    logic       engine_enable;
    logic       control_clk;

    assign engine_enable = engine_on || start || rst;

    clock_gate u_control_gate (
        .clk     (clk),
        .en      (engine_enable),
        .scan_en (scan_en),
        .gclk    (control_clk)
    );

    always_ff @(posedge control_clk) begin
        if (rst || start || busy) begin
            engine_on <= 1'b1;
            drain_count <= 5'(DRAIN_CYCLES);
        end else begin
            engine_on <= (drain_count > 5'd1);
            if (drain_count != '0) begin
                drain_count <= drain_count - 5'd1;
            end
        end
    end

    // Derived once from the set. The set changes only on the edge that raises
    // the start pulse, so these registers take it with their gate open.
    logic points_clk;

    clock_gate u_points_gate (
        .clk     (clk),
        .en      (engine_enable),
        .scan_en (scan_en),
        .gclk    (points_clk)
    );

    always_ff @(posedge points_clk) begin
        ft_points <= (set[5] > 16'd10) ? 4'd10 : set[5][3:0];
        sat_points <= (set[26] > 16'd6) ? 3'd6 : set[26][2:0];
    end

    // Sequencer. Phase 0 is shorter than 64 cycles, so its decodes look at
    // the low six bits of the count only.
    logic [2:0]  phase;
    logic [13:0] count;
    logic [5:0]  constants_cycle;
    logic [2:0]  slot;
    logic [10:0] period;
    logic        phase_last;
    logic        phase_end;

    assign constants_cycle = count[5:0];
    assign slot = count[2:0];
    assign period = count[13:3];

    always_comb begin
        case (phase)
            CONSTANTS: phase_last = (constants_cycle == 6'(CONSTANTS_CYCLES - 2));
            FORWARD:   phase_last = (count == 14'(FORWARD_CYCLES - 2));
            INVERSE:   phase_last = (count == 14'(INVERSE_CYCLES - 2));
            TABLES:    phase_last = (count == 14'(TABLES_CYCLES - 2));
            default:   phase_last = 1'b0;
        endcase
    end

    // Phase end is decoded a cycle early
    always_ff @(posedge control_clk) begin
        if (rst || start) begin
            phase_end <= 1'b0;
        end else begin
            phase_end <= phase_last;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            phase <= CONSTANTS;
            busy <= 1'b1;
            done <= 1'b0;
        end else begin
            done <= (phase == TABLES) && phase_end;
            busy <= busy && !done;
            if (phase_end) begin
                phase <= (phase == TABLES) ? IDLE : phase + 3'd1;
            end
        end
    end

    // Cycle within the phase
    logic count_clk;

    clock_gate u_count_gate (
        .clk     (clk),
        .en      (start || (phase != IDLE) || rst),
        .scan_en (scan_en),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (rst || start || phase_end) begin
            count <= '0;
        end else begin
            count <= count + 14'd1;
        end
    end

    // Operation of the multiply-add, decoded a cycle ahead so that the operand
    // multiplexers start from a register. The first cycle of phases 1 and 3
    // serves no sample, so a phase change leaves it idle.
    logic [4:0] mac_op;
    logic [4:0] mac_op_next;
    logic [2:0] next_slot;

    assign next_slot = slot + 3'd1;

    always_comb begin
        mac_op_next = OP_NONE;
        case (phase)
            CONSTANTS: begin
                case (constants_cycle)
                    6'(INTERCEPT_ISSUE - 1): mac_op_next = OP_INTERCEPT;
                    6'(C2_ISSUE - 1):        mac_op_next = OP_C2;
                    6'(DEPTH_ISSUE - 1):     mac_op_next = OP_DEPTH;
                    6'(X0_ISSUE - 1):        mac_op_next = OP_X0;
                    6'(X0_ISSUE):            mac_op_next = OP_X1;
                    default:                 mac_op_next = OP_NONE;
                endcase
            end
            FORWARD: begin
                case (next_slot)
                    3'd0:    mac_op_next = OP_BLEND;
                    3'd1:    mac_op_next = OP_XS;
                    3'd2:    mac_op_next = OP_S2;
                    3'd3:    mac_op_next = OP_TUNE;
                    3'd7:    mac_op_next = OP_LINE;
                    default: mac_op_next = OP_NONE;
                endcase
            end
            TABLES: begin
                case (next_slot)
                    3'd0:    mac_op_next = OP_H2;
                    3'd1:    mac_op_next = OP_SAT;
                    3'd4:    mac_op_next = OP_H0;
                    3'd6:    mac_op_next = OP_H1;
                    3'd7:    mac_op_next = OP_SAT_P;
                    default: mac_op_next = OP_NONE;
                endcase
            end
            default: begin
                mac_op_next = OP_NONE;
            end
        endcase
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            mac_op <= OP_NONE;
        end else if (start) begin
            mac_op <= OP_DG;
        end else if (phase_end) begin
            mac_op <= OP_NONE;
        end else begin
            mac_op <= mac_op_next;
        end
    end

    // Registers feeding the operands, defined further down
    logic [16:0]       dg;
    logic [18:0]       c2;
    logic [16:0]       blend_depth;
    logic [15:0]       x0;
    logic [15:0]       x1;
    logic [15:0]       knot_x;
    logic [15:0]       knot_y;
    logic [15:0]       knot_slope;
    logic              knot_negative;
    logic [16:0]       difference;
    logic [16:0]       x_offset;
    logic [15:0]       sample_0;
    logic [17:0]       sample_1;
    logic              sample_2;
    logic [18:0]       line;
    logic              line_blend;
    logic [15:0]       perceptual_0;
    logic [15:0]       perceptual_1;
    logic [31:0]       mac_result;
    logic [15:0]       quotient;

    // Multiply-add operands
    logic signed [17:0] mac_a;
    logic signed [16:0] mac_b;
    logic signed [18:0] mac_c;
    logic [4:0]         mac_shift;
    logic               mac_negate;
    logic               mac_round;
    logic               mac_saturate;
    logic               mac_times_four;
    logic [1:0]         segment_0;
    logic [1:0]         segment_1;

    assign segment_0 = perceptual_0[15:14];
    assign segment_1 = perceptual_1[15:14];

    always_comb begin
        mac_a = '0;
        mac_b = '0;
        mac_c = '0;
        mac_shift = 5'd0;
        mac_negate = 1'b0;
        mac_round = 1'b0;
        mac_saturate = 1'b0;
        mac_times_four = 1'b0;
        case (mac_op)
            OP_DG: begin
                mac_a = 18'(highlight_gain);
                mac_b = 17'sd1;
                mac_c = 19'(shadow_gain);
                mac_negate = 1'b1;
            end
            OP_INTERCEPT: begin
                mac_a = 18'(highlight_gain);
                mac_b = 17'sd1;
                mac_c = 19'sd16384;
                mac_negate = 1'b1;
                mac_saturate = 1'b1;
            end
            OP_C2: begin
                mac_a = 18'(highlight_gain);
                mac_b = 17'sd4;
                mac_c = 19'sd65536;
                mac_negate = 1'b1;
            end
            OP_DEPTH: begin
                mac_a = 18'($signed(dg));
                mac_b = 17'(midtone_width);
                mac_shift = 5'd15;
            end
            OP_X0: begin
                mac_a = 18'(midtone_width[15:1]);
                mac_b = 17'sd1;
                mac_c = 19'(quotient);
                mac_negate = 1'b1;
                mac_saturate = 1'b1;
            end
            OP_X1: begin
                mac_a = 18'(midtone_width[15:1]);
                mac_b = 17'sd1;
                mac_c = 19'(quotient);
                mac_saturate = 1'b1;
            end
            OP_XS: begin
                mac_a = 18'(white_scale);
                mac_b = $signed(x_offset);
                mac_shift = 5'd14;
                mac_saturate = 1'b1;
            end
            OP_LINE: begin
                mac_a = sample_1[17] ? 18'(highlight_gain) : 18'(shadow_gain);
                mac_b = 17'(sample_1[15:0]);
                mac_c = sample_1[17] ? $signed(c2) : 19'sd0;
                mac_shift = 5'd14;
                mac_saturate = sample_1[17];
            end
            OP_S2: begin
                mac_a = 18'(quotient);
                mac_b = 17'(quotient);
                mac_shift = 5'd16;
            end
            OP_BLEND: begin
                mac_a = line_blend ? 18'(blend_depth) : 18'sd0;
                mac_b = 17'(mac_result[15:0]);
                mac_c = $signed(line);
                mac_shift = 5'd16;
                mac_negate = 1'b1;
                mac_round = 1'b1;
                mac_saturate = 1'b1;
            end
            OP_TUNE, OP_SAT: begin
                mac_a = 18'(knot_slope);
                mac_b = $signed(difference);
                mac_c = 19'(knot_y);
                mac_shift = 5'd12;
                mac_negate = knot_negative;
                mac_saturate = 1'b1;
            end
            OP_H2: begin
                mac_a = 18'($signed(tf_c[{segment_0, 2'd3}]));
                mac_b = 17'(perceptual_0[13:0]);
                mac_c = 19'($signed(tf_c[{segment_0, 2'd2}]));
                mac_shift = 5'd14;
            end
            OP_H1: begin
                mac_a = $signed(mac_result[17:0]);
                mac_b = 17'(perceptual_0[13:0]);
                mac_c = 19'($signed(tf_c[{segment_0, 2'd1}]));
                mac_shift = 5'd14;
            end
            OP_H0: begin
                mac_a = $signed(mac_result[17:0]);
                mac_b = 17'(perceptual_1[13:0]);
                mac_c = 19'($signed(tf_c[{segment_1, 2'd0}]));
                mac_shift = 5'd14;
                mac_saturate = 1'b1;
                mac_times_four = 1'b1;
            end
            OP_SAT_P: begin
                mac_a = 18'(mac_result[15:0]);
                mac_b = 17'(perceptual_0);
            end
            default: begin
                mac_a = '0;
            end
        endcase
    end

    // Multiply-add pipeline
    logic mac_clk;

    clock_gate u_mac_gate (
        .clk     (clk),
        .en      (engine_enable),
        .scan_en (scan_en),
        .gclk    (mac_clk)
    );

    hdrr_tse_mac u_mac (
        .clk        (mac_clk),
        .a          (mac_a),
        .b          (mac_b),
        .c          (mac_c),
        .shift      (mac_shift),
        .negate     (mac_negate),
        .round      (mac_round),
        .saturate   (mac_saturate),
        .times_four (mac_times_four),
        .result     (mac_result)
    );

    // Divider operands. A division started in a cycle that needs none is ignored.
    logic [15:0] numerator_high;
    logic [16:0] delta_x;
    logic [16:0] delta_y;
    logic [15:0] rise;
    logic        ascending;
    logic [15:0] step_num;
    logic [15:0] step_den;
    logic        step_below;
    logic        step_above;
    logic [31:0] div_numerator;
    logic [15:0] div_denominator;
    logic [9:0]  beta_entry;

    assign rise = delta_y[16] ? 16'(-delta_y) : delta_y[15:0];
    assign ascending = !delta_x[16] && (delta_x[15:0] != '0);
    assign beta_entry = period[9:0] - 10'd2;

    always_comb begin
        case (phase)
            CONSTANTS: begin
                if (constants_cycle < 6'(FT_KNOT)) begin
                    div_numerator = {numerator_high, 16'd0};
                    div_denominator = dg[15:0];
                end else if (ascending) begin
                    div_numerator = {4'd0, rise, 12'd0};
                    div_denominator = delta_x[15:0];
                end else begin
                    div_numerator = '0;
                    div_denominator = 16'd1;
                end
            end
            FORWARD: begin
                div_numerator = {numerator_high, 16'd0};
                div_denominator = midtone_width;
            end
            INVERSE: begin
                if (step_below) begin
                    div_numerator = '0;
                    div_denominator = 16'd1;
                end else if (step_above) begin
                    div_numerator = 32'd64;
                    div_denominator = 16'd1;
                end else begin
                    div_numerator = {10'd0, step_num, 6'd0};
                    div_denominator = step_den;
                end
            end
            default: begin
                div_numerator = mac_result;
                div_denominator = {(beta_entry == '0) ? 10'd1 : beta_entry, 6'd0};
            end
        endcase
    end

    // Divider pipeline
    logic div_clk;

    clock_gate u_div_gate (
        .clk     (clk),
        .en      (engine_enable),
        .scan_en (scan_en),
        .gclk    (div_clk)
    );

    hdrr_tse_div u_div (
        .clk         (div_clk),
        .numerator   (div_numerator),
        .denominator (div_denominator),
        .quotient    (quotient)
    );

    // Phase 0 constants
    logic in_constants;
    logic dg_clk;
    logic c2_clk;
    logic depth_clk;
    logic crossing_clk;

    assign in_constants = (phase == CONSTANTS);

    clock_gate u_dg_gate (
        .clk     (clk),
        .en      ((in_constants && constants_cycle == 6'(DG_ISSUE + MAC_LATENCY)) || rst),
        .scan_en (scan_en),
        .gclk    (dg_clk)
    );

    always_ff @(posedge dg_clk) begin
        dg <= mac_result[16:0];
    end

    clock_gate u_c2_gate (
        .clk     (clk),
        .en      ((in_constants && constants_cycle == 6'(C2_ISSUE + MAC_LATENCY)) || rst),
        .scan_en (scan_en),
        .gclk    (c2_clk)
    );

    always_ff @(posedge c2_clk) begin
        c2 <= mac_result[18:0];
    end

    clock_gate u_depth_gate (
        .clk     (clk),
        .en      ((in_constants && constants_cycle == 6'(DEPTH_ISSUE + MAC_LATENCY)) || rst),
        .scan_en (scan_en),
        .gclk    (depth_clk)
    );

    always_ff @(posedge depth_clk) begin
        blend_depth <= mac_result[16:0];
    end

    // x0 and x1 arrive on consecutive cycles and shift in
    logic crossing_load;

    assign crossing_load = in_constants
        && (constants_cycle == 6'(X0_ISSUE + MAC_LATENCY) || constants_cycle == 6'(X0_ISSUE + 1 + MAC_LATENCY));

    clock_gate u_crossing_gate (
        .clk     (clk),
        .en      (crossing_load || rst),
        .scan_en (scan_en),
        .gclk    (crossing_clk)
    );

    always_ff @(posedge crossing_clk) begin
        x0 <= x1;
        x1 <= mac_result[15:0];
    end

    // Knot tables. Index 0 is the origin and any index past the point count is
    // the end point, so phase 0 streams the knots and the segment count of
    // phases 1 and 3 reads the lower knot of its segment.
    logic        knot_sat;
    logic [3:0]  knot_index;
    logic [3:0]  segment;
    logic        stream_sat;
    logic [15:0] knot_x_next;
    logic [15:0] knot_y_next;
    logic [15:0] sat_first;
    logic [15:0] sat_last;

    always_ff @(posedge points_clk) begin
        sat_first <= (sat_points == '0) ? 16'd4096 : sat_y[0];
        sat_last <= (sat_points == '0) ? 16'd4096 : sat_y[sat_points - 3'd1];
    end

    always_comb begin
        knot_sat = in_constants ? stream_sat : (phase == TABLES);
        knot_index = segment;

        if (knot_sat) begin
            if (knot_index == '0) begin
                knot_x_next = 16'd0;
                knot_y_next = sat_first;
            end else if (knot_index > 4'(sat_points)) begin
                knot_x_next = 16'hffff;
                knot_y_next = sat_last;
            end else begin
                knot_x_next = sat_x[knot_index - 4'd1];
                knot_y_next = sat_y[knot_index - 4'd1];
            end
        end else begin
            if (knot_index == '0) begin
                knot_x_next = 16'd0;
                knot_y_next = 16'd0;
            end else if (knot_index > ft_points) begin
                knot_x_next = 16'hffff;
                knot_y_next = 16'hffff;
            end else begin
                knot_x_next = ft_x[knot_index - 4'd1];
                knot_y_next = ft_y[knot_index - 4'd1];
            end
        end
    end

    // Segment slopes, fine-tuning segments 0 to 10 then saturation segments 0 to 6
    logic [17:0][15:0] slopes;
    logic [17:0]       negatives;
    logic              slope_issue;
    logic              slope_load;
    logic              slopes_clk;
    logic              negatives_clk;
    logic [10:0][15:0] ft_slopes;
    logic [6:0][15:0]  sat_slopes;
    logic [10:0]       ft_negatives;
    logic [6:0]        sat_negatives;

    assign slope_issue = in_constants
        && ((constants_cycle >= 6'(FT_KNOT + 1 + SLOPE_ISSUE) && constants_cycle <= 6'(FT_KNOT + 11 + SLOPE_ISSUE))
         || (constants_cycle >= 6'(SAT_KNOT + 1 + SLOPE_ISSUE) && constants_cycle <= 6'(SAT_KNOT + 7 + SLOPE_ISSUE)));
    assign slope_load = in_constants
        && ((constants_cycle >= 6'(FT_KNOT + 1 + SLOPE_ISSUE + DIV_LATENCY) && constants_cycle <= 6'(FT_KNOT + 11 + SLOPE_ISSUE + DIV_LATENCY))
         || (constants_cycle >= 6'(SAT_KNOT + 1 + SLOPE_ISSUE + DIV_LATENCY) && constants_cycle <= 6'(SAT_KNOT + 7 + SLOPE_ISSUE + DIV_LATENCY)));

    clock_gate u_slopes_gate (
        .clk     (clk),
        .en      (slope_load || rst),
        .scan_en (scan_en),
        .gclk    (slopes_clk)
    );

    always_ff @(posedge slopes_clk) begin
        slopes <= {quotient, slopes[17:1]};
    end

    clock_gate u_negatives_gate (
        .clk     (clk),
        .en      (slope_issue || rst),
        .scan_en (scan_en),
        .gclk    (negatives_clk)
    );

    always_ff @(posedge negatives_clk) begin
        negatives <= {delta_y[16], negatives[17:1]};
    end

    assign ft_slopes = slopes[10:0];
    assign sat_slopes = slopes[17:11];
    assign ft_negatives = negatives[10:0];
    assign sat_negatives = negatives[17:11];

    // Knot registers
    logic knot_load;
    logic knot_clk;

    assign knot_load = in_constants
        || (phase == FORWARD && slot == 3'd0)
        || (phase == TABLES && slot == 3'd6);

    clock_gate u_knot_gate (
        .clk     (clk),
        .en      (knot_load || rst),
        .scan_en (scan_en),
        .gclk    (knot_clk)
    );

    always_ff @(posedge knot_clk) begin
        knot_x <= knot_x_next;
        knot_y <= knot_y_next;
        knot_slope <= knot_sat ? sat_slopes[knot_index[2:0]] : ft_slopes[knot_index];
        knot_negative <= knot_sat ? sat_negatives[knot_index[2:0]] : ft_negatives[knot_index];
    end

    // Segment differences of phase 0
    logic [15:0] previous_x;
    logic [15:0] previous_y;
    logic        segment_clk;

    clock_gate u_segment_gate (
        .clk     (clk),
        .en      (in_constants || rst),
        .scan_en (scan_en),
        .gclk    (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
        previous_x <= knot_x;
        previous_y <= knot_y;
        delta_x <= {1'b0, knot_x} - {1'b0, previous_x};
        delta_y <= {1'b0, knot_y} - {1'b0, previous_y};
    end

    // Segment count, the number of knots at or below the value, recomputed every cycle
    function automatic logic [3:0] ones(input logic [9:0] flags);
        logic [3:0] total;
        total = '0;
        for (int m = 0; m < 10; m++) begin
            total = total + 4'(flags[m]);
        end
        return total;
    endfunction

    logic [9:0]  below;
    logic [9:0]  ft_below;
    logic [5:0]  sat_below;

    always_comb begin
        for (int m = 0; m < 10; m++) begin
            ft_below[m] = (ft_x[m] <= mac_result[15:0]) && (m < ft_points);
        end
        for (int m = 0; m < 6; m++) begin
            sat_below[m] = (sat_x[m] <= {period[9:0], 6'd0}) && (m < sat_points);
        end
    end

    always_ff @(posedge control_clk) begin
        below <= (phase == TABLES) ? {4'd0, sat_below} : ft_below;
    end

    // In phase 0 the same register numbers the knots of the stream
    always_ff @(posedge control_clk) begin
        if (!in_constants) begin
            segment <= ones(below);
        end else if (constants_cycle == 6'(FT_KNOT - 1) || constants_cycle == 6'(SAT_KNOT - 1)) begin
            segment <= '0;
        end else begin
            segment <= segment + 4'd1;
        end
        stream_sat <= in_constants && constants_cycle >= 6'(SAT_KNOT - 1);
    end

    // x - black of the sample that starts in this period
    logic x_offset_clk;

    clock_gate u_x_offset_gate (
        .clk     (clk),
        .en      ((phase == FORWARD && slot == 3'd0) || rst),
        .scan_en (scan_en),
        .gclk    (x_offset_clk)
    );

    always_ff @(posedge x_offset_clk) begin
        x_offset <= {1'b0, period[9:0], 6'd0} - {1'b0, black};
    end

    // Distance from the segment's lower knot, for y in phase 1 and the entry's x in phase 3
    logic [15:0] y_value;
    logic        difference_clk;
    logic        y_clk;

    clock_gate u_difference_gate (
        .clk     (clk),
        .en      ((phase == FORWARD && slot == 3'd1) || (phase == TABLES && slot == 3'd7) || rst),
        .scan_en (scan_en),
        .gclk    (difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        difference <= {1'b0, y_value} - {1'b0, knot_x};
    end

    clock_gate u_y_gate (
        .clk     (clk),
        .en      ((phase == FORWARD && slot == 3'd6) || (phase == TABLES && slot == 3'd6) || rst),
        .scan_en (scan_en),
        .gclk    (y_clk)
    );

    always_ff @(posedge y_clk) begin
        if (phase == TABLES) begin
            y_value <= {period[9:0], 6'd0};
        end else begin
            y_value <= mac_result[15:0];
        end
    end

    // Forward samples: xs waits for the line, and the case of xs is added on
    // the way so that the comparisons start from a lightly loaded register
    logic dg_positive;
    logic xs_below;
    logic xs_above;
    logic sample_clk;

    assign dg_positive = !dg[16] && (dg[15:0] != '0);
    assign xs_below = (sample_0 < x0);
    assign xs_above = (sample_0 > x1);

    clock_gate u_sample_gate (
        .clk     (clk),
        .en      ((phase == FORWARD && slot == 3'd7) || rst),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    // sample_1 holds {use highlight line, blend, xs}
    always_ff @(posedge sample_clk) begin
        sample_0 <= mac_result[15:0];
        sample_1 <= {dg_positive && !xs_below && xs_above, dg_positive && !xs_below && !xs_above, sample_0};
        sample_2 <= sample_1[16];
    end

    // Upper numerator half, 16384 - hg in phase 0 and the position in the blend in phase 1
    logic numerator_high_load;
    logic numerator_high_clk;

    assign numerator_high_load = (in_constants && constants_cycle == 6'(INTERCEPT_ISSUE + MAC_LATENCY))
                              || (phase == FORWARD && slot == 3'd0);

    clock_gate u_numerator_high_gate (
        .clk     (clk),
        .en      (numerator_high_load || rst),
        .scan_en (scan_en),
        .gclk    (numerator_high_clk)
    );

    always_ff @(posedge numerator_high_clk) begin
        if (in_constants) begin
            numerator_high <= mac_result[15:0];
        end else begin
            numerator_high <= sample_0 - x0;
        end
    end

    // Line value for the blend
    logic line_clk;

    clock_gate u_line_gate (
        .clk     (clk),
        .en      ((phase == FORWARD && slot == 3'd5) || rst),
        .scan_en (scan_en),
        .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line <= mac_result[18:0];
        line_blend <= sample_2;
    end

    // Memory access requests
    logic luma_read;
    logic luma_write;
    logic chroma_write;
    logic fwd_read;
    logic fwd_write;
    logic luma_read_done;
    logic fwd_read_done;
    logic fwd_ce;
    logic fwd_we;
    logic [7:0]  fwd_addr;
    logic [63:0] fwd_rdata;

    // Phase 3 perceptual values read back from the luma bank
    logic [3:0][15:0] perceptual_word;
    logic             word_clk;
    logic             perceptual_clk;

    clock_gate u_word_gate (
        .clk     (clk),
        .en      (luma_read_done || rst),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
        perceptual_word <= luma_rdata;
    end

    clock_gate u_perceptual_gate (
        .clk     (clk),
        .en      ((phase == TABLES && slot == 3'd7) || rst),
        .scan_en (scan_en),
        .gclk    (perceptual_clk)
    );

    always_ff @(posedge perceptual_clk) begin
        perceptual_0 <= perceptual_word[period[1:0]];
        perceptual_1 <= perceptual_0;
    end

    // Two-pointer walk of phase 2
    logic             walk_init;
    logic             walk_first;
    logic             walk_second;
    logic [15:0]      walk_lo;
    logic [15:0]      walk_hi;
    logic [9:0]       walk_index;
    logic [1:0]       walk_ptr;
    logic [10:0]      target;
    logic [3:0][15:0] walk_word;
    logic [3:0][15:0] walk_next_word;
    logic [15:0]      target_value;
    logic             step_advance;
    logic             step_emit;

    // Walk cycles are decoded a cycle early. A step's first cycle has an even count.
    always_ff @(posedge control_clk) begin
        if (rst || start) begin
            walk_init <= 1'b0;
            walk_first <= 1'b0;
            walk_second <= 1'b0;
        end else begin
            walk_init <= (phase == INVERSE) && count == 14'(WALK_FIRST - 2);
            walk_first <= (phase == INVERSE) && count >= 14'(WALK_FIRST - 1) && count < 14'(WALK_LAST) && count[0];
            walk_second <= (phase == INVERSE) && count >= 14'(WALK_FIRST) && count < 14'(WALK_LAST) && !count[0];
        end
    end

    assign target_value = {target[9:0], 6'd0};

    // First cycle of a step decides and prepares the division
    logic advance;
    logic at_or_below;
    logic at_or_above;
    logic step_clk;

    assign advance = !target[10] && (walk_index < 10'd1022) && (walk_hi <= target_value);
    assign at_or_below = (target_value <= walk_lo);
    assign at_or_above = (target_value >= walk_hi);

    clock_gate u_step_gate (
        .clk     (clk),
        .en      (walk_first || rst),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (rst) begin
            step_advance <= 1'b0;
            step_emit <= 1'b0;
        end else begin
            step_advance <= advance;
            step_emit <= !target[10] && !advance;
        end
        step_below <= at_or_below;
        step_above <= at_or_above;
        step_num <= target_value - walk_lo;
        step_den <= walk_hi - walk_lo;
    end

    // Second cycle advances the pointer or starts the division
    logic walk_clk;
    logic target_clk;
    logic walk_word_clk;
    logic advancing;
    logic emitting;

    assign advancing = walk_second && step_advance;
    assign emitting = walk_second && step_emit;

    clock_gate u_walk_gate (
        .clk     (clk),
        .en      (walk_init || advancing || rst),
        .scan_en (scan_en),
        .gclk    (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (rst) begin
            walk_index <= '0;
            walk_ptr <= '0;
        end else if (walk_init) begin
            walk_index <= '0;
            walk_ptr <= 2'd2;
        end else begin
            walk_index <= walk_index + 10'd1;
            walk_ptr <= walk_ptr + 2'd1;
        end
    end

    always_ff @(posedge walk_clk) begin
        if (walk_init) begin
            walk_lo <= walk_next_word[0];
            walk_hi <= walk_next_word[1];
        end else begin
            walk_lo <= walk_hi;
            walk_hi <= walk_word[walk_ptr];
        end
    end

    clock_gate u_walk_word_gate (
        .clk     (clk),
        .en      (walk_init || (advancing && walk_ptr == 2'd3) || rst),
        .scan_en (scan_en),
        .gclk    (walk_word_clk)
    );

    always_ff @(posedge walk_word_clk) begin
        walk_word <= walk_next_word;
    end

    clock_gate u_target_gate (
        .clk     (clk),
        .en      (walk_init || emitting || rst),
        .scan_en (scan_en),
        .gclk    (target_clk)
    );

    always_ff @(posedge target_clk) begin
        if (rst || walk_init) begin
            target <= '0;
        end else begin
            target <= target + 11'd1;
        end
    end

    // Prefetched forward-curve word
    logic next_word_clk;

    clock_gate u_next_word_gate (
        .clk     (clk),
        .en      (fwd_read_done || rst),
        .scan_en (scan_en),
        .gclk    (next_word_clk)
    );

    always_ff @(posedge next_word_clk) begin
        walk_next_word <= fwd_rdata;
    end

    // Steps in flight through the divider. An advance reaching the end moves
    // the output index on, so each quotient meets the index of its own step.
    logic [DIV_LATENCY-1:0] emit_line;
    logic [DIV_LATENCY-1:0] advance_line;
    logic [9:0]             walk_base;
    logic                   base_clk;
    logic [15:0]            inverse_value;

    always_ff @(posedge control_clk) begin
        if (rst || start) begin
            emit_line <= '0;
            advance_line <= '0;
        end else begin
            emit_line <= {emit_line[DIV_LATENCY-2:0], emitting};
            advance_line <= {advance_line[DIV_LATENCY-2:0], advancing};
        end
    end

    clock_gate u_base_gate (
        .clk     (clk),
        .en      (walk_init || advance_line[DIV_LATENCY-1] || rst),
        .scan_en (scan_en),
        .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
        if (rst || walk_init) begin
            walk_base <= '0;
        end else begin
            walk_base <= walk_base + 10'd1;
        end
    end

    // The quotient is 64 when the target is at or above the upper sample
    assign inverse_value = {walk_base + 10'(quotient[6]), quotient[5:0]};

    // Gathering four entries a word
    logic [63:0] gather_luma;
    logic [63:0] gather_other;
    logic        gather_luma_load;
    logic        gather_other_load;
    logic        gather_luma_clk;
    logic        gather_other_clk;
    logic [1:0]  gathered;

    assign gather_luma_load = emit_line[DIV_LATENCY-1] || (phase == TABLES && slot == 3'd2);
    assign gather_other_load = (phase == FORWARD && slot == 3'd1) || (phase == TABLES && slot == 3'd6);

    clock_gate u_gather_luma_gate (
        .clk     (clk),
        .en      (gather_luma_load || rst),
        .scan_en (scan_en),
        .gclk    (gather_luma_clk)
    );

    always_ff @(posedge gather_luma_clk) begin
        if (phase == TABLES) begin
            gather_luma <= {mac_result[15:0], gather_luma[63:16]};
        end else begin
            gather_luma <= {inverse_value, gather_luma[63:16]};
        end
    end

    clock_gate u_gather_other_gate (
        .clk     (clk),
        .en      (gather_other_load || rst),
        .scan_en (scan_en),
        .gclk    (gather_other_clk)
    );

    always_ff @(posedge gather_other_clk) begin
        if (phase == TABLES) begin
            gather_other <= {quotient, gather_other[63:16]};
        end else begin
            gather_other <= {mac_result[15:0], gather_other[63:16]};
        end
    end

    // Inverse entries are counted because the walk emits them at data-dependent cycles
    always_ff @(posedge clk) begin
        if (rst || walk_init) begin
            gathered <= '0;
        end else if (emit_line[DIV_LATENCY-1]) begin
            gathered <= gathered + 2'd1;
        end
    end

    // Memory schedule. Phase 1 writes word w as its fourth sample leaves the
    // multiply-add. Phase 3 reads word w in the period of entry 4w and writes
    // the luma and chroma words as their fourth L and beta arrive.
    logic [1:0] quarter;
    logic       tables_luma_write;

    assign quarter = period[1:0];

    // Requests tied to a period are decoded one slot early, within the same period
    always_ff @(posedge control_clk) begin
        if (rst || start) begin
            fwd_write <= 1'b0;
            luma_read <= 1'b0;
            tables_luma_write <= 1'b0;
            chroma_write <= 1'b0;
        end else begin
            fwd_write <= (phase == FORWARD) && slot == 3'd0 && quarter == 2'd1
                      && period >= 11'd9 && period <= 11'd1029;
            luma_read <= (phase == TABLES) && slot == 3'd1 && quarter == 2'd0 && period <= 11'd1020;
            tables_luma_write <= (phase == TABLES) && slot == 3'd1 && quarter == 2'd2
                              && period >= 11'd6 && period <= 11'd1026;
            chroma_write <= (phase == TABLES) && slot == 3'd5 && quarter == 2'd3
                         && period >= 11'd7 && period <= 11'd1027;
        end
    end

    assign fwd_read = (phase == INVERSE)
                   && (count == 14'd0 || count == 14'd1 || (advancing && walk_ptr == 2'd3));
    assign luma_write = ((phase == INVERSE) && emit_line[DIV_LATENCY-1] && gathered == 2'd3)
                     || tables_luma_write;

    // Read and write addresses
    logic [8:0] read_address;
    logic [7:0] write_address;
    logic       read_address_clk;
    logic       write_address_clk;
    logic       read_request;
    logic       write_step;

    assign read_request = (fwd_read && !read_address[8]) || luma_read;
    assign write_step = fwd_write || (phase == INVERSE && luma_write) || chroma_write;

    clock_gate u_read_address_gate (
        .clk     (clk),
        .en      (read_request || phase_end || start || rst),
        .scan_en (scan_en),
        .gclk    (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
        if (rst || start || phase_end) begin
            read_address <= '0;
        end else begin
            read_address <= read_address + 9'd1;
        end
    end

    clock_gate u_write_address_gate (
        .clk     (clk),
        .en      (write_step || phase_end || start || rst),
        .scan_en (scan_en),
        .gclk    (write_address_clk)
    );

    always_ff @(posedge write_address_clk) begin
        if (rst || start || phase_end) begin
            write_address <= '0;
        end else begin
            write_address <= write_address + 8'd1;
        end
    end

    // Memory controls, registered at the macro inputs
    always_ff @(posedge control_clk) begin
        if (rst || start) begin
            fwd_ce <= 1'b0;
            fwd_we <= 1'b0;
            luma_ce <= 1'b0;
            luma_we <= 1'b0;
            chroma_ce <= 1'b0;
            fwd_read_done <= 1'b0;
            luma_read_done <= 1'b0;
        end else begin
            fwd_ce <= (fwd_read && !read_address[8]) || fwd_write;
            fwd_we <= fwd_write;
            luma_ce <= luma_read || luma_write;
            luma_we <= luma_write;
            chroma_ce <= chroma_write;
            fwd_read_done <= fwd_ce && !fwd_we;
            luma_read_done <= luma_ce && !luma_we;
        end
    end

    always_ff @(posedge control_clk) begin
        if (rst) begin
            fwd_addr <= '0;
            luma_addr <= '0;
            chroma_addr <= '0;
        end else begin
            fwd_addr <= (phase == FORWARD) ? write_address : read_address[7:0];
            luma_addr <= luma_write ? write_address : read_address[7:0];
            chroma_addr <= write_address;
        end
    end

    assign chroma_we = chroma_ce;
    assign luma_wdata = gather_luma;
    assign chroma_wdata = gather_other;

    // Forward-curve memory
    sram_256x64 u_fwd (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (fwd_ce),
        .we    (fwd_we),
        .addr  (fwd_addr),
        .wdata (gather_other),
        .rdata (fwd_rdata)
    );

endmodule
