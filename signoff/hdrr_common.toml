# Modes, macros, crossings and netlist entries shared by hdrr and hdrr-eco

[[mode]]
name = "func"
sdc = ["flow/sdc/hdrr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hdrr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# Crossings. Register names are those of the synthesized netlist, where each
# flop is named after the net it drives.

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.g_write_gray_sync[*].u_sync.d_reg", "u_eb.g_read_gray_sync[*].u_sync.d_reg"]
reason = "elastic buffer write and read pointers in Gray code, one sync_2ff a bit"

[[crossing]]
scheme = "synchroniser"
from = ["commit_req_reg", "commit_ack_reg", "done_toggle_reg"]
reason = "four-phase commit handshake and the done toggle, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["late_flag_reg", "active_valid_reg"]
reason = "LATE and ACTIVE status levels read over AHB a few hclk cycles late"

# The elastic buffer's words cross inside the register file, which the search
# does not see, so they have no entry. Its read address and enable follow the
# write pointer synchronized above, and no timing arc joins its two ports.

[[crossing]]
scheme = "qualified"
from = ["shadow_set[*]_reg", "commit_seq[*]_reg"]
to = ["u_vars.holding_set[*]_reg", "u_vars.holding_seq[*]_reg"]
reason = "shadow set and commit number are held while commit_req is high, and the holding set's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["done_seq[*]_reg"]
to = ["u_ahb.returned_seq[*]_reg"]
reason = "done_seq is written a cycle before done_toggle and loaded in hclk only when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_rx_n"]
modes = ["func"]
reason = "pin resets assert asynchronously into a reset_sync in each domain that uses them; test_mode holds them off in shift"

[[crossing]]
scheme = "reset"
from = ["hresetn_q_reg"]
to = ["u_h_rst_pix_sync.stage*_reg"]
modes = ["func"]
reason = "the clk_pix copy of hresetn starts from an hclk register and passes its own reset_sync and sync_2ff"

# Netlist structure

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "the upper half of the read data is zero but for the identification value 0x48445231, whose bits 18, 22, 27 and 30 are set"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register holds 16 bits, so the upper half of the write data is not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, the chains are stitched after global placement and stitched again by clock leaf after the clock tree"

[power]
mode = "func"
