// Transmit lane registers and forwarded clocks
module hdrr_tx (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] red,
    input  logic [15:0] green,
    input  logic [15:0] blue,
    input  logic [2:0]  sync,
    input  logic        valid,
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
    output logic        tx2_de
);

    // Colour only on active words of a swapped-in set
    logic show;

    assign show = valid && sync[0] && !rst;

    always_ff @(posedge clk) begin
        tx0_data <= show ? red : '0;
        tx1_data <= show ? green : '0;
        tx2_data <= show ? blue : '0;
    end

    // Lane timing
    //
    // Synthesis would merge the three DE registers into one. Each lane needs
    // its own at its pins, so the group is kept.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            tx0_de <= 1'b0;
            tx0_hs <= 1'b0;
            tx0_vs <= 1'b0;
            tx1_de <= 1'b0;
            tx2_de <= 1'b0;
        end else begin
            tx0_de <= sync[0];
            tx0_hs <= sync[1];
            tx0_vs <= sync[2];
            tx1_de <= sync[0];
            tx2_de <= sync[0];
        end
    end

    // The layout takes each lane clock from the branch that clocks its own registers.
    assign clk_tx0 = clk;
    assign clk_tx1 = clk;
    assign clk_tx2 = clk;

endmodule
