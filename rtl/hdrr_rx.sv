// Input lane capture
module hdrr_rx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [9:0]  rx_y,
    input  logic [9:0]  rx_cb,
    input  logic [9:0]  rx_cr,
    input  logic        rx_de,
    input  logic        rx_hs,
    input  logic        rx_vs,
    output logic [32:0] word,
    output logic        word_valid
);

    // Capture registers take the pins directly, so the lane's setup window is
    // set by the pad-to-flop wire alone. They carry no reset for the same reason.
    always_ff @(posedge clk) begin
        word <= {rx_vs, rx_hs, rx_de, rx_cr, rx_cb, rx_y};
    end

    always_ff @(posedge clk) begin
        word_valid <= ~rst;
    end

endmodule
