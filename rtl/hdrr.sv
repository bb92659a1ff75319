// HDR reconstructor top: clocks, resets and unit wiring
module hdrr #(
    parameter int FRAC_W = 12
) (
    // input lane
    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic [9:0]  rx_y,
    input  logic [9:0]  rx_cb,
    input  logic [9:0]  rx_cr,
    input  logic        rx_de,
    input  logic        rx_hs,
    input  logic        rx_vs,

    // pixel clock
    input  logic        clk_pix,
    input  logic        rst_pix_n,

    // transmit lanes
    output logic        clk_tx0,
    output logic [15:0] tx0_data,
    output logic        tx0_de,
    output logic        tx0_hs,
    output logic        tx0_vs,
    output logic        clk_tx1,
    output logic [15:0] tx1_data,
    output logic        tx1_de,
    output logic        clk_tx2,
    output logic [15:0] tx2_data,
    output logic        tx2_de,

    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic        hready,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int NVARS = 69;

    // Chains are stitched in the layout; the RTL only reserves the ports.
    assign scan_out = '0;

    // Test clocking
    logic clk_rx_int;
    logic hclk_int;

    clock_mux u_rx_clock_mux (
        .clk_func (clk_rx),
        .clk_test (clk_pix),
        .sel_test (test_mode),
        .clk_out  (clk_rx_int)
    );

    clock_mux u_hclk_mux (
        .clk_func (hclk),
        .clk_test (clk_pix),
        .sel_test (test_mode),
        .clk_out  (hclk_int)
    );

    // Own-domain resets
    logic rst_pix;
    logic rst_rx;

    reset_sync u_rst_pix_sync (
        .clk       (clk_pix),
        .rst_in_n  (rst_pix_n),
        .test_mode (test_mode),
        .rst_out   (rst_pix)
    );

    reset_sync u_rst_rx_sync (
        .clk       (clk_rx_int),
        .rst_in_n  (rst_rx_n),
        .test_mode (test_mode),
        .rst_out   (rst_rx)
    );

    // Reset copies into running domains: the reset_sync releases
    // synchronously and the sync_2ff behind it makes assertion synchronous too.
    logic rx_rst_in_pix_raw;
    logic rx_rst_in_pix;
    logic pix_rst_in_rx_raw;
    logic pix_rst_in_rx;
    logic h_rst_in_pix_raw;
    logic h_rst_in_pix;
    logic pix_rst_in_h_raw;
    logic pix_rst_in_h;

    reset_sync u_rx_rst_pix_sync (
        .clk       (clk_pix),
        .rst_in_n  (rst_rx_n),
        .test_mode (test_mode),
        .rst_out   (rx_rst_in_pix_raw)
    );

    sync_2ff u_rx_rst_pix_2ff (
        .clk  (clk_pix),
        .d    (rx_rst_in_pix_raw),
        .q    (rx_rst_in_pix)
    );

    reset_sync u_pix_rst_rx_sync (
        .clk       (clk_rx_int),
        .rst_in_n  (rst_pix_n),
        .test_mode (test_mode),
        .rst_out   (pix_rst_in_rx_raw)
    );

    sync_2ff u_pix_rst_rx_2ff (
        .clk  (clk_rx_int),
        .d    (pix_rst_in_rx_raw),
        .q    (pix_rst_in_rx)
    );

    // The copy starts from a register, so the crossing bound is timed from a
    // flop and not from the AHB pin with its 1.1 ns input budget.
    logic hresetn_q;

    always_ff @(posedge hclk_int) begin
        hresetn_q <= hresetn;
    end

    reset_sync u_h_rst_pix_sync (
        .clk       (clk_pix),
        .rst_in_n  (hresetn_q),
        .test_mode (test_mode),
        .rst_out   (h_rst_in_pix_raw)
    );

    sync_2ff u_h_rst_pix_2ff (
        .clk  (clk_pix),
        .d    (h_rst_in_pix_raw),
        .q    (h_rst_in_pix)
    );

    reset_sync u_pix_rst_h_sync (
        .clk       (hclk_int),
        .rst_in_n  (rst_pix_n),
        .test_mode (test_mode),
        .rst_out   (pix_rst_in_h_raw)
    );

    sync_2ff u_pix_rst_h_2ff (
        .clk  (hclk_int),
        .d    (pix_rst_in_h_raw),
        .q    (pix_rst_in_h)
    );

    // hresetn is released synchronously by the system, so hclk logic takes it directly.
    logic rst_h;
    assign rst_h = ~hresetn;

    // Receive capture
    logic [32:0] rx_word;
    logic        rx_word_valid;

    hdrr_rx u_rx (
        .clk        (clk_rx_int),
        .rst        (rst_rx | pix_rst_in_rx),
        .scan_en    (scan_en),
        .rx_y       (rx_y),
        .rx_cb      (rx_cb),
        .rx_cr      (rx_cr),
        .rx_de      (rx_de),
        .rx_hs      (rx_hs),
        .rx_vs      (rx_vs),
        .word       (rx_word),
        .word_valid (rx_word_valid)
    );

    // Elastic buffer
    logic [32:0] eb_word;
    logic        eb_word_valid;

    hdrr_eb u_eb (
        .wclk       (clk_rx_int),
        .wrst       (rst_rx | pix_rst_in_rx),
        .wdata      (rx_word),
        .wvalid     (rx_word_valid),
        .rclk       (clk_pix),
        .rrst       (rst_pix | rx_rst_in_pix),
        .scan_en    (scan_en),
        .word       (eb_word),
        .word_valid (eb_word_valid)
    );

    // Register interface, hclk side
    logic [NVARS*16-1:0] shadow_set;
    logic                commit_req;
    logic [1:0]          commit_seq;
    logic                commit_ack;
    logic                done_toggle;
    logic [1:0]          done_seq;
    logic                late_flag;
    logic                tables_valid;

    hdrr_ahb #(
        .NVARS (NVARS)
    ) u_ahb (
        .clk          (hclk_int),
        .rst          (rst_h),
        .scan_en      (scan_en),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hready       (hready),
        .hwdata       (hwdata),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .pix_in_reset (pix_rst_in_h),
        .shadow_set   (shadow_set),
        .commit_req   (commit_req),
        .commit_seq   (commit_seq),
        .commit_ack   (commit_ack),
        .done_toggle  (done_toggle),
        .done_seq     (done_seq),
        .late_flag    (late_flag),
        .tables_valid (tables_valid)
    );

    // Variable sets, clk_pix side
    logic [NVARS*16-1:0] committed_set;
    logic                tse_start;
    logic                tse_busy;
    logic                tse_done;
    logic                bank_sel;
    logic                active_valid;
    logic [15:0]         inj_a;
    logic [15:0]         inj_b;
    logic [2:0][15:0]    k_coef;
    logic [8:0][15:0]    m_coef;

    hdrr_vars #(
        .NVARS (NVARS)
    ) u_vars (
        .clk            (clk_pix),
        .rst            (rst_pix | h_rst_in_pix),
        .rst_pix        (rst_pix),
        .scan_en        (scan_en),
        .shadow_set     (shadow_set),
        .commit_req     (commit_req),
        .commit_seq     (commit_seq),
        .commit_ack     (commit_ack),
        .done_toggle    (done_toggle),
        .done_seq       (done_seq),
        .late_flag      (late_flag),
        .tables_valid   (tables_valid),
        .word           (eb_word),
        .word_valid     (eb_word_valid),
        .committed_set  (committed_set),
        .tse_start      (tse_start),
        .tse_busy       (tse_busy),
        .tse_done       (tse_done),
        .bank_sel       (bank_sel),
        .active_valid   (active_valid),
        .inj_a          (inj_a),
        .inj_b          (inj_b),
        .k_coef         (k_coef),
        .m_coef         (m_coef)
    );

    // Table synthesis engine and its ports into the idle banks
    logic        luma_tse_ce;
    logic        luma_tse_we;
    logic [7:0]  luma_tse_addr;
    logic [63:0] luma_tse_wdata;
    logic [63:0] luma_tse_rdata;
    logic        chroma_tse_ce;
    logic        chroma_tse_we;
    logic [7:0]  chroma_tse_addr;
    logic [63:0] chroma_tse_wdata;

    hdrr_tse #(
        .NVARS (NVARS)
    ) u_tse (
        .clk           (clk_pix),
        .rst           (rst_pix),
        .scan_en       (scan_en),
        .start         (tse_start),
        .vars          (committed_set),
        .busy          (tse_busy),
        .done          (tse_done),
        .luma_ce       (luma_tse_ce),
        .luma_we       (luma_tse_we),
        .luma_addr     (luma_tse_addr),
        .luma_wdata    (luma_tse_wdata),
        .luma_rdata    (luma_tse_rdata),
        .chroma_ce     (chroma_tse_ce),
        .chroma_we     (chroma_tse_we),
        .chroma_addr   (chroma_tse_addr),
        .chroma_wdata  (chroma_tse_wdata)
    );

    // Luma path
    logic [9:0]         luma_index;
    logic               luma_table_read;
    logic signed [10:0] chroma_u;
    logic signed [10:0] chroma_v;
    logic [2:0]         luma_sync;
    logic               luma_valid;
    logic [15:0]        luma_value;

    hdrr_luma u_luma (
        .clk          (clk_pix),
        .rst          (rst_pix),
        .scan_en      (scan_en),
        .word         (eb_word),
        .word_valid   (eb_word_valid),
        .active_valid (active_valid),
        .inj_a        (inj_a),
        .inj_b        (inj_b),
        .bank_sel     (bank_sel),
        .index        (luma_index),
        .table_read   (luma_table_read),
        .u            (chroma_u),
        .v            (chroma_v),
        .sync         (luma_sync),
        .valid        (luma_valid),
        .value        (luma_value),
        .tse_ce       (luma_tse_ce),
        .tse_we       (luma_tse_we),
        .tse_addr     (luma_tse_addr),
        .tse_wdata    (luma_tse_wdata),
        .tse_rdata    (luma_tse_rdata)
    );

    // Chroma path
    logic signed [FRAC_W+1:0] chroma_u_scaled;
    logic signed [FRAC_W+1:0] chroma_v_scaled;

    hdrr_chroma #(
        .FRAC_W (FRAC_W)
    ) u_chroma (
        .clk       (clk_pix),
        .rst       (rst_pix),
        .scan_en   (scan_en),
        .index     (luma_index),
        .table_read (luma_table_read),
        .u         (chroma_u),
        .v         (chroma_v),
        .bank_sel  (bank_sel),
        .u_scaled  (chroma_u_scaled),
        .v_scaled  (chroma_v_scaled),
        .tse_ce    (chroma_tse_ce),
        .tse_we    (chroma_tse_we),
        .tse_addr  (chroma_tse_addr),
        .tse_wdata (chroma_tse_wdata)
    );

    // Reconstruction
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic [2:0]  out_sync;
    logic        out_valid;

    hdrr_recon #(
        .FRAC_W (FRAC_W)
    ) u_recon (
        .clk        (clk_pix),
        .rst        (rst_pix),
        .scan_en    (scan_en),
        .u_scaled   (chroma_u_scaled),
        .v_scaled   (chroma_v_scaled),
        .luma_value (luma_value),
        .sync_in    (luma_sync),
        .valid_in   (luma_valid),
        .k_coef     (k_coef),
        .m_coef     (m_coef),
        .red        (red),
        .green      (green),
        .blue       (blue),
        .sync_out   (out_sync),
        .valid_out  (out_valid)
    );

    // Transmit lanes
    hdrr_tx u_tx (
        .clk       (clk_pix),
        .rst       (rst_pix),
        .red       (red),
        .green     (green),
        .blue      (blue),
        .sync      (out_sync),
        .valid     (out_valid),
        .clk_tx0   (clk_tx0),
        .tx0_data  (tx0_data),
        .tx0_de    (tx0_de),
        .tx0_hs    (tx0_hs),
        .tx0_vs    (tx0_vs),
        .clk_tx1   (clk_tx1),
        .tx1_data  (tx1_data),
        .tx1_de    (tx1_de),
        .clk_tx2   (clk_tx2),
        .tx2_data  (tx2_data),
        .tx2_de    (tx2_de)
    );

endmodule
