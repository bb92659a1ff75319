// AHB-Lite register slave and the hclk side of the commit handshake
//
// Each address phase is decoded into a read, a variable or COMMIT write, or a
// two-cycle ERROR. Reads have no wait states. A COMMIT raises commit_req and
// holds the shadow variables until clk_pix has acknowledged and the
// acknowledge has fallen again, and writes that arrive meanwhile wait. DONE is
// set when a completed regeneration returns the sequence number of the latest
// acknowledged commit.
module hdrr_ahb #(
    parameter int NVARS = 69
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 hsel,
    input  logic [11:0]          haddr,
    input  logic [1:0]           htrans,
    input  logic                 hwrite,
    input  logic [2:0]           hsize,
    input  logic                 hready,
    input  logic [31:0]          hwdata,
    output logic [31:0]          hrdata,
    output logic                 hreadyout,
    output logic                 hresp,
    input  logic                 pix_in_reset,
    output logic [NVARS*16-1:0]  shadow_set,
    output logic                 commit_req,
    output logic [1:0]           commit_seq,
    input  logic                 commit_ack,
    input  logic                 done_toggle,
    input  logic [1:0]           done_seq,
    input  logic                 late_flag,
    input  logic                 tables_valid
);

    localparam int INDEX_W = $clog2(NVARS);
    localparam logic [9:0] VAR_BASE = 10'd64;
    localparam logic [31:0] ID_VALUE = 32'h4844_5231;

    // Variable defaults
    function automatic logic [15:0] reset_value(input int n);
        logic [15:0] value;

        value = 16'd0;

        if (n >= 1 && n <= 3) begin
            value = 16'd16384;
        end

        // Transfer polynomial: c0 = 4096 s, c1 = 4096
        if (n >= 39 && n <= 54) begin
            if ((n - 39) % 4 == 0) begin
                value = 16'd4096 * 16'((n - 39) / 4);
            end
            if ((n - 39) % 4 == 1) begin
                value = 16'd4096;
            end
        end

        // BT.709 matrix
        case (n)
            60, 63, 66: value = 16'd4096;
            62: value = 16'd6450;
            64: value = 16'hFD01;
            65: value = 16'hF883;
            67: value = 16'd7600;
            default: ;
        endcase

        return value;
    endfunction

    // Crossings from clk_pix
    logic ack_sync;
    logic done_toggle_sync;
    logic late_sync;
    logic active_sync;

    sync_2ff u_ack_sync (
        .clk (clk),
        .d   (commit_ack),
        .q   (ack_sync)
    );

    sync_2ff u_done_sync (
        .clk (clk),
        .d   (done_toggle),
        .q   (done_toggle_sync)
    );

    sync_2ff u_late_sync (
        .clk (clk),
        .d   (late_flag),
        .q   (late_sync)
    );

    sync_2ff u_active_sync (
        .clk (clk),
        .d   (tables_valid),
        .q   (active_sync)
    );

    // Address phase decode
    logic               transfer;
    logic [9:0]         word_address;
    logic               at_id;
    logic               at_status;
    logic               at_commit;
    logic               at_variable;
    logic               refused;
    logic [INDEX_W-1:0] address_index;

    assign transfer = hsel & hready & htrans[1];
    assign word_address = haddr[11:2];
    assign at_id = word_address == 10'd0;
    assign at_status = word_address == 10'd1;
    assign at_commit = word_address == 10'd2;
    assign at_variable = word_address >= VAR_BASE && word_address < VAR_BASE + 10'(NVARS);
    assign address_index = INDEX_W'(word_address - VAR_BASE);

    assign refused = hsize != 3'd2
                   | haddr[1:0] != 2'd0
                   | ~(at_id | at_status | at_commit | at_variable)
                   | (hwrite & (at_id | at_status));

    // Data phase control
    logic               read_id;
    logic               read_status;
    logic               read_variable;
    logic               write_variable;
    logic               write_commit;
    logic               error_first;
    logic               error_second;
    logic [INDEX_W-1:0] index;
    logic               busy;
    logic               commit_refused;
    logic               write_wait;
    logic               variable_written;
    logic               commit_accepted;

    assign busy = commit_req | ack_sync;
    assign commit_refused = write_commit & pix_in_reset;
    assign write_wait = (write_variable | write_commit) & busy & ~commit_refused;
    assign variable_written = write_variable & ~busy;
    assign commit_accepted = write_commit & ~busy & ~pix_in_reset;

    assign hreadyout = ~(error_first | commit_refused | write_wait);
    assign hresp = error_first | commit_refused | error_second;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_id <= 1'b0;
            read_status <= 1'b0;
            read_variable <= 1'b0;
            write_variable <= 1'b0;
            write_commit <= 1'b0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end else if (hreadyout) begin
            read_id <= transfer & ~refused & ~hwrite & at_id;
            read_status <= transfer & ~refused & ~hwrite & at_status;
            read_variable <= transfer & ~refused & ~hwrite & at_variable;
            write_variable <= transfer & ~refused & hwrite & at_variable;
            write_commit <= transfer & ~refused & hwrite & at_commit;
            error_first <= transfer & refused;
            error_second <= 1'b0;
        end else begin
            write_commit <= write_commit & ~pix_in_reset;
            error_first <= 1'b0;
            error_second <= error_first | commit_refused;
        end
    end

    // Address index
    logic index_clk;

    clock_gate u_index_gate (
        .clk     (clk),
        .en      (hreadyout),
        .scan_en (scan_en),
        .gclk    (index_clk)
    );

    always_ff @(posedge index_clk) begin
        index <= address_index;
    end

    // Shadow variables
    for (genvar n = 0; n < NVARS; n++) begin : g_shadow
        logic        gclk;
        logic [15:0] value;

        clock_gate u_gate (
            .clk     (clk),
            .en      ((variable_written & index == INDEX_W'(n)) | rst),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            if (rst) begin
                value <= reset_value(n);
            end else begin
                value <= hwdata[15:0];
            end
        end

        assign shadow_set[16*n +: 16] = value;
    end

    // Commit request
    always_ff @(posedge clk) begin
        if (rst | pix_in_reset) begin
            commit_req <= 1'b0;
        end else if (commit_accepted) begin
            commit_req <= 1'b1;
        end else if (ack_sync) begin
            commit_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_seq <= 2'd0;
        end else if (commit_accepted) begin
            commit_seq <= commit_seq + 2'd1;
        end
    end

    // Returned sequence, sampled on a toggle edge
    logic       done_toggle_seen;
    logic       returned;
    logic [1:0] returned_seq;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_toggle_seen <= 1'b0;
            returned <= 1'b0;
        end else begin
            done_toggle_seen <= done_toggle_sync;
            returned <= done_toggle_sync ^ done_toggle_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (done_toggle_sync ^ done_toggle_seen) begin
            returned_seq <= done_seq;
        end
    end

    // DONE
    // A return counts only after the commit's own acknowledge, because hresetn
    // restarts the sequence while an older regeneration may still complete.
    logic acknowledged;
    logic done;

    always_ff @(posedge clk) begin
        if (rst | pix_in_reset | commit_accepted) begin
            acknowledged <= 1'b0;
        end else if (commit_req & ack_sync) begin
            acknowledged <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst | pix_in_reset | commit_accepted) begin
            done <= 1'b0;
        end else if (returned & acknowledged & returned_seq == commit_seq) begin
            done <= 1'b1;
        end
    end

    // Read data
    logic [4:0]  status;
    logic [15:0] selected;

    assign status = {busy, pix_in_reset, active_sync, late_sync, done};

    always_comb begin
        selected = 16'd0;
        for (int n = 0; n < NVARS; n++) begin
            selected = selected | (shadow_set[16*n +: 16] & {16{index == INDEX_W'(n)}});
        end
    end

    always_comb begin
        hrdata = 32'd0;
        if (read_id) begin
            hrdata = ID_VALUE;
        end
        if (read_status) begin
            hrdata = {27'd0, status};
        end
        if (read_variable) begin
            hrdata = {16'd0, selected};
        end
    end

endmodule
