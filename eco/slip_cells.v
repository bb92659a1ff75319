// Release 1.3 ECO: the slip status, the follow after an overrun and the owned
// acknowledge in terms of release 1.2's netlist
//
// Every input is a net of the release 1.2 database or the QN output of a new
// register (SDFHx1 has only QN), and every output drives a new register's D
// pin or replaces a net of the database. flow/scripts/eco_slip.tcl maps this
// module with release 1.2's libraries and places its cells beside their
// logic. The function is that of eco/rtl.patch, and sign-off's equivalence
// check compares the result with the patched RTL's synthesis.
module slip_cells (
    // read side of the elastic buffer, clk_pix
    input  logic        read_gate_enable,
    input  logic        reading_d,
    input  logic        reading_qn,
    input  logic        rst_pix,
    input  logic        rx_rst_in_pix_qn,
    input  logic        rx_rst_in_pix_raw,
    input  logic        armed_qn,
    input  logic        slip_qn_pix,
    input  logic        slip_toggle_qn,
    input  logic        overrun,
    input  logic [5:0]  write_gray_qn,
    input  logic [5:0]  read_gray_qn,
    input  logic        following_qn,
    input  logic        restart_qn,
    input  logic        stepped_qn,
    input  logic        follow_0_qn,
    input  logic        follow_1_qn,
    input  logic        follow_2_qn,
    output logic        armed_d,
    output logic        slip_event,
    output logic        slip_toggle_d,
    output logic        slip_toggle,
    output logic        gate_reading,
    output logic        reading_allowed,
    output logic        following_d,
    output logic        restart_d,
    output logic        stepped_d,
    output logic        follow_0_d,
    output logic        follow_1_d,
    output logic        follow_2_d,

    // register slave, hclk
    input  logic        slip_meta_qn,
    input  logic        slip_sync_qn,
    input  logic        slip_seen_qn,
    input  logic        slip_qn,
    input  logic        read_slip_qn,
    input  logic        write_slip_qn,
    input  logic        hresetn,
    input  logic        hresetn_q_qn,
    input  logic        hresetn_q2_qn,
    input  logic        ack_sync_qn,
    input  logic        ack_armed_qn,
    input  logic        commit_req_qn,
    input  logic        pix_in_reset_qn,
    input  logic        hsel,
    input  logic        hready,
    input  logic        htrans_1,
    input  logic        hwrite,
    input  logic        hwdata_0,
    input  logic [11:0] haddr,
    input  logic [2:0]  hsize,
    input  logic        hreadyout,
    input  logic        error_first_d_old,
    input  logic        hrdata_0_old,
    output logic        slip_sync_d,
    output logic        slip_seen_d,
    output logic        slip_d,
    output logic        read_slip_d,
    output logic        write_slip_d,
    output logic        error_first_d,
    output logic        hrdata_0,
    output logic        hresetn_q2_d,
    output logic        ack_armed_d,
    output logic        ack_n
);

    // Follow after an overrun
    // overrun is the level compare that release 1.2's pointer logic and clock
    // gate take, and only following and restart take it. The read pointer's
    // clock gate also opens for a follow step, when that logic takes
    // read_ptr + 1, and reading_next is held low while following. Both join
    // release 1.2's gates at their early inputs, the gate's reading and
    // reading_next's read-side reset, so the level compare passes no new gate.
    logic read_reset_n;
    logic [2:0] follow_count;
    logic following;
    logic restart;
    logic write_moved;
    logic follow_step;
    logic stepped;
    logic [2:0] follow_remaining;
    logic [2:0] follow_next;

    assign read_reset_n = ~rst_pix & rx_rst_in_pix_qn;
    assign follow_count = ~{follow_2_qn, follow_1_qn, follow_0_qn};
    assign following = ~following_qn;
    assign restart = ~restart_qn;
    assign stepped = ~stepped_qn;
    assign follow_remaining = follow_count - {2'd0, stepped};
    assign write_moved = write_gray_qn != read_gray_qn;
    assign follow_step = following & write_moved;
    assign gate_reading = ~reading_qn | follow_step;
    assign reading_allowed = read_reset_n & ~following;
    assign restart_d = overrun & following;
    assign stepped_d = follow_step;
    assign following_d = read_reset_n & (overrun | (following & ~(follow_step & ~restart & follow_remaining == 3'd1)));
    assign follow_next = (~following | restart) ? 3'd7 : follow_remaining;
    assign follow_0_d = follow_next[0];
    assign follow_1_d = follow_next[1];
    assign follow_2_d = follow_next[2];

    // Slip event
    // read_gate_enable is reading | skip | read_reset and reading_d is
    // ~read_reset & reading_next, so with following low the event is
    // (reading | overrun) & ~reading_next, which is underflow | overrun. Both
    // come late from the level compare, so the last two gates are placed by
    // hand and the late inputs pass one gate each.
    logic armed;
    logic early;
    logic gate_early_n;

    assign armed = ~armed_qn;
    assign early = read_reset_n & armed & ~rx_rst_in_pix_raw;

    NAND2x1_ASAP7_75t_R u_event_early (
        .A (read_gate_enable),
        .B (early),
        .Y (gate_early_n)
    );

    NOR3x1_ASAP7_75t_R u_event (
        .A (gate_early_n),
        .B (reading_d),
        .C (following),
        .Y (slip_event)
    );

    assign armed_d = read_reset_n & (armed | ~reading_qn);

    // Toggle, with no reset, flipped by the registered event outside rst_pix
    assign slip_toggle = ~slip_toggle_qn;
    assign slip_toggle_d = slip_toggle ^ (~slip_qn_pix & ~rst_pix);

    // Synchronized toggle and SLIP
    logic slip_sync;
    logic slip_seen;
    logic slip;
    logic slip_set;
    logic slip_clear;

    assign slip_sync = ~slip_sync_qn;
    assign slip_seen = ~slip_seen_qn;
    assign slip = ~slip_qn;
    assign slip_sync_d = ~slip_meta_qn;
    assign slip_seen_d = slip_sync;
    assign slip_set = slip_sync ^ slip_seen;
    assign slip_clear = ~write_slip_qn & hwdata_0;
    assign hresetn_q2_d = ~hresetn_q_qn;
    assign slip_d = hresetn & ~hresetn_q_qn & ~hresetn_q2_qn & (slip_set | (slip & ~slip_clear));

    // SLIP_STATUS at 0x014
    logic at_slip;
    logic slip_access;

    assign at_slip = haddr == 12'h014 && hsize == 3'd2;
    assign slip_access = hsel & hready & htrans_1 & at_slip;
    assign read_slip_d = hresetn & (hreadyout ? slip_access & ~hwrite : ~read_slip_qn);
    assign write_slip_d = hresetn & (hreadyout ? slip_access & hwrite : ~write_slip_qn);
    assign error_first_d = error_first_d_old & ~at_slip;
    assign hrdata_0 = hrdata_0_old | (~read_slip_qn & slip);

    // Owned acknowledge
    // ack_n replaces the synchronized acknowledge's QN at every functional
    // load, so busy, the request's clear and DONE see ack_sync & ack_armed.
    logic ack_sync;

    assign ack_sync = ~ack_sync_qn;
    assign ack_armed_d = hresetn & pix_in_reset_qn & (ack_sync ? ~ack_armed_qn : ~commit_req_qn);
    assign ack_n = ~(ack_sync & ~ack_armed_qn);

endmodule
