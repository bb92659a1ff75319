// Release 1.3 ECO: the slip status logic in terms of release 1.2's netlist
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
    output logic        armed_d,
    output logic        slip_event,
    output logic        slip_toggle_d,
    output logic        slip_toggle,

    // register slave, hclk
    input  logic        slip_meta_qn,
    input  logic        slip_sync_qn,
    input  logic        slip_seen_qn,
    input  logic        slip_qn,
    input  logic        read_slip_qn,
    input  logic        write_slip_qn,
    input  logic        hresetn,
    input  logic        hresetn_q_qn,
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
    output logic        hrdata_0
);

    // Slip event
    // read_gate_enable is reading | overrun | read_reset and reading_d is
    // ~read_reset & reading_next, so the event is (reading | overrun) &
    // ~reading_next, which is underflow | overrun. Both come late from the
    // level compare, so the last two gates are placed by hand and the late
    // inputs pass one gate each.
    logic read_reset_n;
    logic armed;
    logic early;
    logic gate_early_n;

    assign read_reset_n = ~rst_pix & rx_rst_in_pix_qn;
    assign armed = ~armed_qn;
    assign early = read_reset_n & armed & ~rx_rst_in_pix_raw;

    NAND2x1_ASAP7_75t_R u_event_early (
        .A (read_gate_enable),
        .B (early),
        .Y (gate_early_n)
    );

    NOR2x1_ASAP7_75t_R u_event (
        .A (gate_early_n),
        .B (reading_d),
        .Y (slip_event)
    );

    assign armed_d = read_reset_n & (armed | ~reading_qn);

    // Toggle, with no reset, flipped by the registered event
    assign slip_toggle = ~slip_toggle_qn;
    assign slip_toggle_d = slip_toggle ^ ~slip_qn_pix;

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
    assign slip_d = hresetn & ~hresetn_q_qn & (slip_set | (slip & ~slip_clear));

    // SLIP_STATUS at 0x014
    logic at_slip;
    logic slip_access;

    assign at_slip = haddr == 12'h014 && hsize == 3'd2;
    assign slip_access = hsel & hready & htrans_1 & at_slip;
    assign read_slip_d = hresetn & (hreadyout ? slip_access & ~hwrite : ~read_slip_qn);
    assign write_slip_d = hresetn & (hreadyout ? slip_access & hwrite : ~write_slip_qn);
    assign error_first_d = error_first_d_old & ~at_slip;
    assign hrdata_0 = hrdata_0_old | (~read_slip_qn & slip);

endmodule
