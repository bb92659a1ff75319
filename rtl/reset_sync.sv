// Reset synchronizer: asserts asynchronously, releases on the clock
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out
);

    // Scan controls every register, so the pin reset is held off in test mode.
    logic rst_n_eff;
    assign rst_n_eff = rst_in_n | test_mode;

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n_eff) begin
        if (!rst_n_eff) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out = ~stage2;

endmodule
