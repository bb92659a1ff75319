// Committed and active variable sets, clk_pix side of the commit handshake
//
// A rising synchronized request captures the shadow set into the holding set.
// If the request is still high eight cycles later the holding set becomes the
// committed set, the engine restarts and the acknowledge rises. A completed
// regeneration returns its sequence number to hclk and is swapped in at the
// first active word of the next frame: the banks change roles and the pixel
// path's coefficients are copied from the committed set.
module hdrr_vars #(
    parameter int NVARS = 69
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 rst_pix,
    input  logic                 scan_en,
    input  logic [NVARS*16-1:0]  shadow_set,
    input  logic                 commit_req,
    input  logic [1:0]           commit_seq,
    output logic                 commit_ack,
    output logic                 done_toggle,
    output logic [1:0]           done_seq,
    output logic                 late_flag,
    output logic                 tables_valid,
    input  logic [32:0]          word,
    input  logic                 word_valid,
    output logic [NVARS*16-1:0]  committed_set,
    output logic                 tse_start,
    input  logic                 tse_busy,
    input  logic                 tse_done,
    output logic                 bank_sel,
    output logic                 active_valid,
    output logic [15:0]          inj_a,
    output logic [15:0]          inj_b,
    output logic [2:0][15:0]     k_coef,
    output logic [8:0][15:0]     m_coef
);

    // INJ_A, INJ_B, K0 to K2 and M00 to M22 are variables 55 to 68
    localparam int ACTIVE_FIRST = 55;
    localparam int ACTIVE_COUNT = 14;

    // Request
    logic req_sync;
    logic req_seen;
    logic capture;

    sync_2ff u_req_sync (
        .clk (clk),
        .d   (commit_req),
        .q   (req_sync)
    );

    // A request still high from before a clk_pix reset is never taken as new,
    // because hclk withdraws it. After an hresetn copy it must be, because hclk
    // may commit again before the copy has ended here.
    always_ff @(posedge clk) begin
        if (rst) begin
            req_seen <= rst_pix;
        end else begin
            req_seen <= req_sync;
        end
    end

    assign capture = req_sync & ~req_seen;

    // Holding set
    logic                holding_gclk;
    logic [NVARS*16-1:0] holding_set;
    logic [1:0]          holding_seq;

    clock_gate u_holding_gate (
        .clk     (clk),
        .en      (capture),
        .scan_en (scan_en),
        .gclk    (holding_gclk)
    );

    always_ff @(posedge holding_gclk) begin
        holding_set <= shadow_set;
        holding_seq <= commit_seq;
    end

    // Accept window
    logic       window_open;
    logic [2:0] window_count;
    logic       accept;

    // An accept in a reset cycle would load the committed set without
    // restarting the engine, so the reset masks it.
    assign accept = window_open & req_sync & window_count == 3'd7 & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            window_open <= 1'b0;
        end else if (capture) begin
            window_open <= 1'b1;
        end else if (accept | ~req_sync) begin
            window_open <= 1'b0;
        end
    end

    // Window count
    logic window_count_clk;

    clock_gate u_window_count_gate (
        .clk     (clk),
        .en      (rst | capture | (window_open & req_sync & ~accept)),
        .scan_en (scan_en),
        .gclk    (window_count_clk)
    );

    always_ff @(posedge window_count_clk) begin
        if (rst | capture) begin
            window_count <= 3'd0;
        end else begin
            window_count <= window_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_ack <= 1'b0;
        end else if (accept) begin
            commit_ack <= 1'b1;
        end else if (~req_sync) begin
            commit_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tse_start <= 1'b0;
        end else begin
            tse_start <= accept;
        end
    end

    // Committed set
    logic       committed_gclk;
    logic [1:0] engine_seq;

    clock_gate u_committed_gate (
        .clk     (clk),
        .en      (accept),
        .scan_en (scan_en),
        .gclk    (committed_gclk)
    );

    always_ff @(posedge committed_gclk) begin
        committed_set <= holding_set;
    end

    // The engine can complete the old set in the cycle of the start pulse, so
    // the number of the set it runs changes with the pulse, not the accept.
    always_ff @(posedge clk) begin
        if (rst) begin
            engine_seq <= 2'd0;
        end else if (tse_start) begin
            engine_seq <= holding_seq;
        end
    end

    // Completion returned to hclk
    logic done_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_seq <= 2'd0;
        end else if (tse_done) begin
            done_seq <= engine_seq;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done_pending <= 1'b0;
            done_toggle <= 1'b0;
        end else begin
            done_pending <= tse_done;
            done_toggle <= done_toggle ^ done_pending;
        end
    end

    // Frame start
    logic frame_armed;
    logic first_active;

    always_ff @(posedge clk) begin
        if (rst_pix) begin
            frame_armed <= 1'b0;
        end else if (word_valid & word[32]) begin
            frame_armed <= 1'b1;
        end else if (word_valid & word[30]) begin
            frame_armed <= 1'b0;
        end
    end

    assign first_active = word_valid & word[30] & frame_armed;

    // Swap decision
    logic tables_ready;
    logic engine_running;
    logic swap;

    assign engine_running = tse_start | tse_busy | tse_done;
    assign swap = first_active & tables_ready & ~accept;

    // A completion in the cycle of a start pulse belongs to the abandoned set.
    always_ff @(posedge clk) begin
        if (rst_pix | accept) begin
            tables_ready <= 1'b0;
        end else if (tse_done & ~tse_start) begin
            tables_ready <= 1'b1;
        end else if (swap) begin
            tables_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_pix | accept) begin
            late_flag <= 1'b0;
        end else if (first_active & engine_running & ~tables_ready) begin
            late_flag <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_pix) begin
            bank_sel <= 1'b0;
            active_valid <= 1'b0;
        end else if (swap) begin
            bank_sel <= ~bank_sel;
            active_valid <= 1'b1;
        end
    end

    assign tables_valid = active_valid;

    // Active coefficients
    logic active_gclk;

    clock_gate u_active_gate (
        .clk     (clk),
        .en      (swap),
        .scan_en (scan_en),
        .gclk    (active_gclk)
    );

    always_ff @(posedge active_gclk) begin
        {m_coef, k_coef, inj_b, inj_a} <= committed_set[16*ACTIVE_FIRST +: 16*ACTIVE_COUNT];
    end

endmodule
