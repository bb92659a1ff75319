// Elastic buffer between clk_rx and clk_pix. The write side puts every
// captured word into a 32-entry two-clock register file, and the read side
// takes one entry a cycle once the write pointer it sees through the
// synchronizers is 8 entries ahead. Words stay blank until the first VSYNC word
// after that fill. An underflow, or a level far above the fill after clk_pix
// has stopped, sends the read side back to the fill.
module hdrr_eb (
    input  logic        wclk,
    input  logic        wrst,
    input  logic [32:0] wdata,
    input  logic        wvalid,
    input  logic        rclk,
    input  logic        rrst,
    input  logic        scan_en,
    output logic [32:0] word,
    output logic        word_valid
);

    localparam int FILL = 8;

    function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
        logic [5:0] binary;

        binary[5] = gray[5];
        for (int b = 4; b >= 0; b--) begin
            binary[b] = binary[b + 1] ^ gray[b];
        end
        return binary;
    endfunction

    logic [5:0] write_gray;
    logic [5:0] read_gray;

    // Write side
    logic [5:0] write_ptr;
    logic [5:0] read_gray_sync;
    logic [5:0] read_ptr_seen;
    logic [5:0] write_level;
    logic       full;
    logic       write_enable;
    logic [5:0] write_ptr_next;
    logic       write_clk;

    for (genvar b = 0; b < 6; b++) begin : g_read_gray_sync
        sync_2ff u_sync (
            .clk (wclk),
            .d   (read_gray[b]),
            .q   (read_gray_sync[b])
        );
    end

    assign read_ptr_seen = gray_to_binary(read_gray_sync);

    // Full at 32 entries. A word that arrives then is dropped, so an entry is
    // never overwritten before the read side has taken it.
    assign write_level = write_ptr - read_ptr_seen;
    assign full = write_level[5];
    assign write_enable = wvalid & ~full & ~wrst;
    assign write_ptr_next = write_ptr + 6'd1;

    clock_gate u_write_ptr_gate (
        .clk     (wclk),
        .en      (write_enable | wrst),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (wrst) begin
            write_ptr <= '0;
            write_gray <= '0;
        end else begin
            write_ptr <= write_ptr_next;
            write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
        end
    end

    // Register file
    logic [45:0] read_data;
    logic [5:0]  read_ptr;
    logic        reading;

    sram_2c_32x46 u_buf (
        .wclk  (wclk),
        .we    (write_enable),
        .waddr (write_ptr[4:0]),
        .wdata ({13'd0, wdata}),
        .rclk  (rclk),
        .re    (reading),
        .raddr (read_ptr[4:0]),
        .rdata (read_data)
    );

    // Read side
    logic [5:0] write_gray_sync;
    logic [5:0] write_ptr_seen;
    logic [5:0] read_level;
    logic       overrun;
    logic       reading_next;
    logic [5:0] read_ptr_next;
    logic       read_clk;

    for (genvar b = 0; b < 6; b++) begin : g_write_gray_sync
        sync_2ff u_sync (
            .clk (rclk),
            .d   (write_gray[b]),
            .q   (write_gray_sync[b])
        );
    end

    assign write_ptr_seen = gray_to_binary(write_gray_sync);

    // While both clocks run the level stays within one entry of FILL + 1. A
    // level of 16 or more means clk_pix stopped while the buffer filled up, so
    // the read side skips to the write pointer and fills again.
    assign read_level = write_ptr_seen - read_ptr;
    assign overrun = read_level[5] | read_level[4];

    // Next read
    always_comb begin
        if (overrun) begin
            reading_next = 1'b0;
        end else if (reading) begin
            reading_next = read_level >= 6'd2;
        end else begin
            reading_next = read_level >= 6'(FILL);
        end
    end

    assign read_ptr_next = overrun ? write_ptr_seen : read_ptr + 6'd1;

    clock_gate u_read_ptr_gate (
        .clk     (rclk),
        .en      (reading | overrun | rrst),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rrst) begin
            read_ptr <= '0;
            read_gray <= '0;
        end else begin
            read_ptr <= read_ptr_next;
            read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
        end
    end

    // Output word
    // An entry read without a gap since the last VSYNC word is passed on, and
    // any other cycle gives a blank word. The VSYNC bit is taken straight from
    // the macro output here, which the cycle has room for.
    logic read_pending;
    logic deliver;

    always_ff @(posedge rclk) begin
        if (rrst) begin
            reading <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            reading <= reading_next;
            read_pending <= reading;
        end
    end

    assign deliver = read_pending & (word_valid | read_data[32]);

    always_ff @(posedge rclk) begin
        if (rrst) begin
            word <= '0;
            word_valid <= 1'b0;
        end else begin
            word <= read_data[32:0] & {33{deliver}};
            word_valid <= deliver;
        end
    end

endmodule
