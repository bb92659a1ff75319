// Single-port 256x64 table memory
// The macro's view charges the same energy on every edge of its clock pin,
// accessed or not, so the macro is clocked through a gate of its own that
// opens only in cycles that read or write it. The macro's chip enable stays
// on the same access, so a cycle without an access does the same with the
// clock stopped or running: the array and the output word are held.
module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic gclk;

    clock_gate u_gate (
        .clk     (clk),
        .en      (ce),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    fakeram_256x64 u_macro (
        .clk     (gclk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
